# Abstract of a routed database with the monitor keep-out left open

# Boxes (x0 y0 x1 y1) less a hole: the parts below and above it, then west and east of it
proc cut_box {boxes hole} {
    lassign $hole left bottom right top
    set pieces {}
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {$left >= $x1 || $right <= $x0 || $bottom >= $y1 || $top <= $y0} {
            lappend pieces $box
            continue
        }
        if {$y0 < $bottom} {
            lappend pieces [list $x0 $y0 $x1 $bottom]
        }
        if {$top < $y1} {
            lappend pieces [list $x0 $top $x1 $y1]
        }
        set low [expr {max($y0, $bottom)}]
        set high [expr {min($y1, $top)}]
        if {$x0 < $left} {
            lappend pieces [list $x0 $low $left $high]
        }
        if {$right < $x1} {
            lappend pieces [list $right $low $x1 $high]
        }
    }
    return $pieces
}

# Abstract as the other views are written
# The writer obstructs the whole outline on every layer that the block uses.
set ::env(VIEW) lef
source [file join [file dirname [info script]] handoff.tcl]

# Keep-out from the floorplan's own routing obstructions
# They cover the keep-out on M1 to M5 out to the die edge, where the block
# has no shapes, so the root port can place the monitor there and route its
# signals out. The power mesh and signal wires cross the corner on M6 to M9,
# which stay obstructed.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set openings {}
foreach obstruction [$block getObstructions] {
    if {[$obstruction getInstance] ne "NULL"} continue
    set box [$obstruction getBBox]
    dict lappend openings [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
if {![dict size $openings]} {
    error "the database has no keep-out obstruction to open in the abstract"
}

# Obstructions rewritten without the keep-out
set file [open $::env(VIEW_FILE)]
set lines [split [string trimright [read $file] \n] \n]
close $file
set text {}
set inside 0
set layer ""
set opened {}
foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} {
        set inside 1
    } elseif {$inside && [regexp {^\s*END\s*$} $line]} {
        set inside 0
    } elseif {$inside} {
        regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer
    }
    if {$inside && [dict exists $openings $layer]
            && [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;\s*$} $line -> indent x0 y0 x1 y1]} {
        set boxes [list [lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $dbu)}}]]
        foreach hole [dict get $openings $layer] {
            set boxes [cut_box $boxes $hole]
        }
        foreach box $boxes {
            lappend text "${indent}RECT  [join [lmap value $box {format %.10g [expr {$value / double($dbu)}]}]] ;"
        }
        dict set opened $layer 1
        continue
    }
    lappend text $line
}
set missing [lmap layer [dict keys $openings] {
    if {[dict exists $opened $layer]} continue
    set layer
}]
if {[llength $missing]} {
    error "the abstract has no obstruction to open on $missing"
}

set file [open $::env(VIEW_FILE) w]
puts $file [join $text \n]
close $file
dict for {layer holes} $openings {
    foreach hole $holes {
        puts "abstract open on $layer at [join [lmap value $hole {expr {$value / double($dbu)}}]] um"
    }
}
