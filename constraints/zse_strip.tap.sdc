# H-TREE TAP ARRIVAL
# Arrival of the top's H-tree at this partition's clock pin, by corner role, in ns.
# Slow and fast are tap arrivals of a routed top (run r07), and the typical
# value is scaled from them, since the top's flow reports no typical taps.
# The top routed against these views has its taps at 2.65 and 0.94 ns. The
# difference moves only the partition's absolute clock latency, because the
# source latency cancels out of every port path.
set tap_arrival {slow 2.83 typical 1.70 fast 1.01}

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
