# Hand-off check case: a GDS whose top cell is misnamed and lacks the label of reg_addr[1]
# tclsh write_gds.tcl FILE

proc record {type data} {
    return [binary format Su [expr {[string length $data] + 4}]][binary format H4 $type]$data
}
proc text {value} {
    if {[string length $value] % 2} {
        append value \0
    }
    return $value
}
set date [binary format Su12 {126 12 20 0 0 0 126 12 20 0 0 0}]

set gds [record 0002 [binary format Su 600]]
append gds [record 0102 $date] [record 0206 [text handoff_bad]]
append gds [record 0305 [binary format H16H16 3e4189374bc6a7ef 3944b82fa09b5a51]]
append gds [record 0502 $date] [record 0606 [text ats_checker_eco]]
set x 0
foreach label {clk reg_ack {reg_addr[0]} scan_en VDD} {
    append gds [record 0c00 ""] [record 0d02 [binary format Su 20]] [record 1602 [binary format Su 16]]
    append gds [record 1003 [binary format I2 [list $x 0]]] [record 1906 [text $label]] [record 1100 ""]
    incr x 1000
}
append gds [record 0700 ""] [record 0400 ""]

set file [open [lindex $argv 0] wb]
puts -nonewline $file $gds
close $file
