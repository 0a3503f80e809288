# Pin places of the compact derivative
# Fills ::compact_pins with each signal port's layer, shape and origin (in
# database units) on the derivative's edges. Each pin keeps the frozen
# layout's edge, layer and shape, and its order along the edge. The frozen
# span of each edge is stretched linearly over the new span, each pin is
# snapped to a track of its layer, and a pin that would meet or pass its
# neighbour moves on by whole tracks. The east pins all stay below the
# hold queue's register files, and clk stays at the middle of the south edge.

source $::env(DESIGN_DIR)/frozen_pins_1ghz.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

# Tracks of each pin layer across the edge: offset and pitch in nm
set ::pin_tracks {M4 {12 48} M6 {16 64} M5 {12 48} M7 {16 64}}
# Pins of one layer stand at least two tracks apart, as in the frozen layout
set ::pin_spacing 2

# Frozen edges: the south pins are on the vertical layers, and the west and
# east pins on the horizontal ones, split by their place on the frozen die
set frozen_width 268272
set sides {west {} east {} south {}}
dict for {name pin} $::frozen_pins {
    lassign [dict get $pin origin] x y
    if {[lindex [dict get $pin shape] 0] in {M5 M7}} {
        dict lappend sides south [list $x $name]
    } elseif {$x < $frozen_width / 2} {
        dict lappend sides west [list $y $name]
    } else {
        dict lappend sides east [list $y $name]
    }
}

# New spans along each edge, in nm
# The west edge keeps the frozen margins at both ends. The east pins end 2 um
# below the lowest register file.
set files_bottom Inf
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeregfile_32x46"} {
        set files_bottom [expr {min($files_bottom, [[$inst getBBox] yMin])}]
    }
}
if {$files_bottom == Inf} {
    error "no hold queue register files are placed"
}
set margin 780
set spans [dict create \
    west [list $margin [expr {[$die yMax] - $margin}]] \
    east [list $margin [expr {$files_bottom - 2 * $dbu}]] \
    south [list $margin [expr {[$die xMax] - $margin - ($frozen_width - 245676 - $margin)}]]]

# The frozen span of the south edge ends at scan_out[7], 22.6 um from the
# east corner, under the keep-out; the new one ends as far from its corner.
#
# A pin that would meet its neighbour moves up by whole tracks of its layer.
# Where the frozen pins stand closer than the new span allows, that pushes
# the last ones past the span's end, and a second pass from the end moves
# pins down again in the same way.
proc snap {at layer direction} {
    lassign [dict get $::pin_tracks $layer] offset pitch
    set track [expr {($at - $offset) / double($pitch)}]
    set track [expr {$direction > 0 ? ceil($track) : ($direction < 0 ? floor($track) : round($track))}]
    return [expr {$offset + int($track) * $pitch}]
}

proc spread {layers targets direction} {
    set places {}
    set last Inf
    set last_on {}
    set count [llength $layers]
    for {set step 0} {$step < $count} {incr step} {
        set index [expr {$direction > 0 ? $step : $count - 1 - $step}]
        set layer [lindex $layers $index]
        set pitch [lindex [dict get $::pin_tracks $layer] 1]
        set at [lindex $targets $index]
        if {$step > 0} {
            set bound [expr {$last + $direction}]
            if {[dict exists $last_on $layer]} {
                set bound [expr {$direction > 0 ? max($bound, [dict get $last_on $layer] + $::pin_spacing * $pitch)
                                                : min($bound, [dict get $last_on $layer] - $::pin_spacing * $pitch)}]
            }
            if {($at - $bound) * $direction < 0} {
                set at [snap $bound $layer $direction]
            }
        }
        set last $at
        dict set last_on $layer $at
        lappend places $at
    }
    return [expr {$direction > 0 ? $places : [lreverse $places]}]
}

set ::compact_pins {}
foreach side {west east south} {
    set pins [lsort -integer -index 0 [dict get $sides $side]]
    set frozen_low [lindex $pins 0 0]
    set frozen_high [lindex $pins end 0]
    lassign [dict get $spans $side] low high
    if {$high <= $low} {
        error "the $side edge has no room for pins: span $low to $high nm"
    }
    set scale [expr {double($high - $low) / ($frozen_high - $frozen_low)}]
    set layers {}
    set targets {}
    foreach entry $pins {
        lassign $entry place name
        set layer [lindex [dict get $::frozen_pins $name shape] 0]
        set target [expr {$low + ($place - $frozen_low) * $scale}]
        if {$name eq "clk"} {
            set target [expr {([$die xMin] + [$die xMax]) / 2.0}]
        }
        lappend layers $layer
        lappend targets [snap $target $layer 0]
    }
    set places [spread $layers $targets 1]
    if {[lindex $places end] > $high} {
        set places [spread $layers [lreplace $places end end [snap $high [lindex $layers end] -1]] -1]
    }
    if {[lindex $places 0] < $low || [lindex $places end] > $high} {
        error "the $side edge has no room for its [llength $pins] pins between $low and $high nm"
    }
    foreach entry $pins at $places {
        set name [lindex $entry 1]
        lassign [dict get $::frozen_pins $name shape] layer x0 y0 x1 y1
        lassign [dict get $::frozen_pins $name origin] frozen_x frozen_y
        switch $side {
            west { set origin [list $frozen_x $at] }
            east { set origin [list [expr {[$die xMax] - ($frozen_width - $frozen_x)}] $at] }
            south { set origin [list $at $frozen_y] }
        }
        dict set ::compact_pins $name [list $layer $x0 $y0 $x1 $y1 {*}$origin]
    }
}
