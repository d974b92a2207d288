set ::clock_tree_built 1
source [file join [file dirname [info script]] .. zse_top corners.tcl]

# GLOBAL ROUTE
# The route stage's own layers and adjustments, so that the overflow
# compares with that stage's first figure.
lassign $top_layers bottom_layer top_layer
set_routing_layers -signal $bottom_layer-$top_layer -clock $clock_bottom_layer-$top_layer
set_global_routing_layer_adjustment met1 0.5
set_global_routing_layer_adjustment met2 0.4
set_global_routing_layer_adjustment met3 0.2
set_global_routing_layer_adjustment met4-met5 0.15
set_placement_padding -masters $tie_master -left 1 -right 1

set report $output_dir/congestion.rpt
file delete $report
global_route -congestion_iterations 100 -congestion_report_file $report -guide_file $output_dir/route.guide -verbose

# The report is written only when an edge overflows.
set edges 0
if {[file exists $report]} {
    set handle [open $report]
    set text [read $handle]
    close $handle
    set edges [regexp -all -line {^violation type: } $text]
    if {$edges == 0 && [string trim $text] ne ""} { stage_fail "$report could not be read" }
}
if {![file exists $output_dir/route.guide]} { stage_fail "no route guides written" }
puts "overflow: $edges gcell edges over their adjusted capacity after global route"
