source [file join [file dirname [info script]] flat_load.tcl]

# WORST SLACK
# Setup and hold are both judged in every session. A session in which a
# check finds no path at all cannot vouch for it and fails.
set output_dir $::env(OUTPUT_DIR)
file mkdir $output_dir
set misses 0
foreach check {setup hold} side {max min} {
    set slack [sta::worst_slack_cmd $side]
    if {abs($slack) > 1.0} {
        puts "ERROR: no $check path is timed"
        incr misses
        continue
    }
    set slack [sta::time_sta_ui $slack]
    puts [format "FIGURE flat_%s_slack_ns_%s_%s %.3f" $check $mode $corner $slack]
    if {$slack < 0} { incr misses }
}

# REPORTS
set report $output_dir/$mode.$corner.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 > $report
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 3 >> $report
report_tns -digits 3 >> $report
puts "paths: $report"

if {$misses} {
    puts "FAIL"
    exit 1
}
puts "PASS"
