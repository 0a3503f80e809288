# Writes the frozen cells that the ECO removed or moved into the [frozen] except list
# of a sign-off configuration: tclsh frozen_except.tcl LIST CONFIG

lassign $argv list_file config_file
set handle [open $list_file]
set names {}
foreach line [split [read -nonewline $handle] \n] {
    if {[regexp {^(removed|resized|moved) (\S+)$} $line -> kind name]} {
        lappend names $name
    } elseif {$line ne ""} {
        error "unread line in $list_file: $line"
    }
}
close $handle

set handle [open $config_file]
set lines [split [read -nonewline $handle] \n]
close $handle
set start [lsearch -exact $lines {except = [}]
set end [lsearch -exact -start $start $lines {]}]
if {$start < 0 || $end < 0} {
    error "$config_file has no multi-line except list"
}
set entries {}
foreach name [lsort $names] {
    lappend entries "    \"$name\","
}
set lines [lreplace $lines [expr {$start + 1}] [expr {$end - 1}] {*}$entries]
set handle [open $config_file w]
puts $handle [join $lines \n]
close $handle
puts "$config_file: [llength $names] frozen cells in the except list"
