# SLVT share of the standard cells in a layout: tclsh checks/slvt_share.tcl DEF [LIMIT_PCT]
# Filler, decap and tap cells are not counted; every other cell of the kit is,
# clock and repair buffers too.

lassign $argv def_file limit
if {$limit eq ""} {
    set limit 25.0
}

set text [read [set file [open $def_file]]]
close $file
set first [string first "\nCOMPONENTS " $text]
set last [string first "\nEND COMPONENTS" $text]
if {$first < 0 || $last < 0} {
    puts "FAULT: $def_file has no COMPONENTS section"
    exit 1
}

set counts [dict create R 0 L 0 SL 0]
set unknown 0
foreach {-> master} [regexp -all -inline -line {^\s*-\s+\S+\s+(\S+)} [string range $text $first $last]] {
    if {[regexp {^(FILLER|DECAP|TAPCELL)} $master]} continue
    if {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> flavour]} {
        dict incr counts $flavour
    } elseif {![string match fake* $master]} {
        incr unknown
        puts "FAULT: cell master $master has no threshold flavour"
    }
}
set total [tcl::mathop::+ {*}[dict values $counts]]
if {$total == 0} {
    puts "FAULT: no standard cells in $def_file"
    exit 1
}
set share [expr {100.0 * [dict get $counts SL] / $total}]
puts [format "cells: %d (RVT %d, LVT %d, SLVT %d)" $total [dict get $counts R] [dict get $counts L] [dict get $counts SL]]
puts [format "FIGURE slvt_share_pct %.2f" $share]
if {$share > $limit} {
    puts [format "FAULT: SLVT share %.2f%% is above %.0f%%" $share $limit]
}
if {$share > $limit || $unknown} {
    exit 1
}
puts "SLVT share: pass"
