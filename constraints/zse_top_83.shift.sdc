# Scan shift keeps its 50 ns at the grade, so the released constraints apply
source [file join [file dirname [info script]] zse_top.shift.sdc]
