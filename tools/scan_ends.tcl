# The stitch moves each top lock-up latch's input from scan_in to the last
# flop of the top's chain segment. For the functional comparison the latch
# takes scan_in again, as in the RTL.
lassign $argv input output
set file [open $input]
set text [read $file]
close $file
set count [regsub -all {(\\g_scan\[(\d)\]\.u_lockup\.u_latch\s+\(\.D\()[^)]*\)} $text {\1scan_in[\2])} text]
if {$count != 8} { error "$count lock-up latches found in $input, not 8" }
set file [open $output w]
puts -nonewline $file $text
close $file
