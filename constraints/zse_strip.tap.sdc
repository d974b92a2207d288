# H-TREE TAP ARRIVAL
# Arrival of the top's H-tree at this partition's clock pin, by corner role, in ns.
# Slow and fast are the tap arrivals of the routed top (run r07). The
# typical value is scaled from them, since the top's flow reports no typical
# taps.
set tap_arrival {slow 3.08 typical 1.85 fast 1.10}

# Sign-off names the corner of each session. The flow loads no corner name and
# takes the slow value.
set tap_role slow
if {[info exists ::env(SIGNOFF_ROLE)] && [dict exists $tap_arrival $::env(SIGNOFF_ROLE)]} {
    set tap_role $::env(SIGNOFF_ROLE)
} elseif {[info exists ::env(SIGNOFF_CORNER)]} {
    set tap_role [dict get {ss slow tt typical ff fast} [string range $::env(SIGNOFF_CORNER) 0 1]]
}

# The partition's timing views count from its clock pin, where the top's own
# tree arrives, so they are written without the tap arrival.
if {![info exists ::env(PARTITION_VIEWS)]} {
    set_clock_latency -source [dict get $tap_arrival $tap_role] [get_clocks clk]
}
