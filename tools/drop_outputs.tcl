lassign $argv input output
set ports [lrange $argv 2 end]
set file [open $input]
set text [read $file]
close $file

# PORT LIST OF THE FIRST MODULE
if {![regexp -indices {module\s+\S+\s*\(([^;]*)\);} $text -> header]} {
    error "no module header in $input"
}
lassign $header first last
set names [string range $text $first $last]

# Each port leaves the list, and its output declaration becomes a wire.
# Both edits lie behind the header or inside it, so its indices still hold.
foreach port $ports {
    set before $names
    regsub -all "(^|,)\\s*[string map {\\ \\\\} $port]\\s*(?=,|$)" $names {\1} names
    if {$names eq $before} { error "$port is not in the port list of $input" }
    if {![regsub -all "(^|\n)(\\s*)output(\\s+(\\\[\[^\]\]*\\\])?\\s*$port\\s*;)" $text "\\1\\2wire\\3" text]} {
        error "$port is not declared as an output in $input"
    }
}
regsub -all {,\s*,} $names , names
regsub {^\s*,} $names {} names
regsub {,\s*$} $names {} names
set text [string replace $text $first $last $names]

set file [open $output w]
puts -nonewline $file $text
close $file
