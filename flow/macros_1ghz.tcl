# Macro placement of the 1.0 GHz grade: the released bank and tracker, with
# the hold queue's register files in the east strip

source $::env(DESIGN_DIR)/macros.tcl

# Hold queue
# In the released place the two columns stand in the south band across the
# rows where the east pins' nets run west, and M6, the only horizontal layer
# over the files, filled up there. The grade puts the facing pair of columns
# between the last way pair and the east core edge, above the highest east
# pin of that span, beside the queue's own logic.
set hold_bottom 60.0
set east_left [expr {[$core xMax] / double($dbu) - $bank_width}]
set west_left [expr {$east_left - $channel - $bank_width}]
set bank_right -Inf
foreach line $lines {
    set bank_right [expr {max($bank_right, [[[$block findInst $line] getBBox] xMax] / double($dbu))}]
}
if {$west_left < $bank_right + 2.0} {
    error "the hold queue's west column at x $west_left um overlaps the bank, whose east edge is at $bank_right um"
}
foreach bank $hold_banks index {0 1 2 3} {
    set column [expr {$index % 2}]
    set row [expr {$index / 2}]
    set x [expr {$column ? $east_left : $west_left}]
    set y [expr {$hold_bottom + $row * $bank_height}]
    [$block findInst $bank] setPlacementStatus PLACED
    place_macro -macro_name $bank -location [list $x $y] -orientation [expr {$column ? "R0" : "MY"}] -exact
}
