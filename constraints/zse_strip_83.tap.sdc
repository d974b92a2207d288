# H-TREE TAP ARRIVAL
# Arrival of the top's H-tree at this partition's clock pin, by corner
# role, in ns: the taps of the final top as its clock-tree check measures
# them. That check fails where a measured tap differs from this table by
# more than 0.05 ns.
set tap_arrival {slow 2.95 typical 1.61 fast 1.07}

# Only the partition's sign-off and timing sessions, which name a corner,
# take the tap arrival. The layout flow and the timing views count from
# the partition's clock pin, where the top's own tree arrives, so the
# layout never depends on this table. The source latency cancels out of
# every port path, because the port budgets count from the mean clock
# arrival at the registers.
set tap_role ""
if {[info exists ::env(SIGNOFF_ROLE)] && [dict exists $tap_arrival $::env(SIGNOFF_ROLE)]} {
    set tap_role $::env(SIGNOFF_ROLE)
} elseif {[info exists ::env(SIGNOFF_CORNER)]} {
    set tap_role [dict get {ss slow tt typical ff fast} [string range $::env(SIGNOFF_CORNER) 0 1]]
}
if {$tap_role ne "" && ![info exists ::env(PARTITION_VIEWS)]} {
    set_clock_latency -source [dict get $tap_arrival $tap_role] [get_clocks clk]
}
