# Writes the compact level's bad placed DEF and a frozen DEF with two west pins swapped
# Usage: tclsh compact_floorplan_bad.tcl COMPACT_PLACED_DEF FROZEN_PLACED_DEF OUTPUT_DIR

lassign $argv compact_def frozen_def output_dir
foreach file [list $compact_def $frozen_def] {
    if {![file readable $file]} {
        puts stderr "$file is missing"
        exit 1
    }
}

proc read_text {file} {
    set channel [open $file]
    set text [read $channel]
    close $channel
    return $text
}

proc write_text {file text} {
    set channel [open $file w]
    puts -nonewline $channel $text
    close $channel
}

# Replaces the one match of pattern, or stops the script
proc replace_once {pattern replacement textName what} {
    upvar $textName text
    if {[regsub -line $pattern $text $replacement text] != 1} {
        puts stderr "no single $what found"
        exit 1
    }
}

set text [read_text $compact_def]

# Places of way pair 0's tag macro and of a hold queue register file
set component {^(\s+- %s \S+ \+ (?:FIXED|PLACED) \( )(\d+) (\d+)( \))}
set tag_name {g_pair\\\[0\\\]\.u_way_pair\.u_tag\.u_ram}
set file_name {u_hold_queue\.g_bank\\\[1\\\]\.u_rf\.u_rf}
if {![regexp -line [format $component $tag_name] $text -> - tag_x tag_y]
    || ![regexp -line [format $component $file_name] $text -> - file_x file_y]} {
    puts stderr "way pair 0's tag macro or register file 1 is not in $compact_def"
    exit 1
}

# Tracker macro moved onto the tag macro
replace_once [format $component {u_inv_tracker\.u_side\.u_ram}] "\\1[expr {$tag_x + 10000}] [expr {$tag_y + 10000}]\\4" text "tracker macro"

# Register file 1 moved 1 um down, off the file above it
replace_once [format $component $file_name] "\\1$file_x [expr {$file_y - 1000}]\\4" text "register file 1"

# The first channel row east of the tag macro (16.72 um wide) cut to 200 sites
set channel_left [expr {$tag_x + 16720}]
foreach {row name x y} [regexp -all -inline -line {^ROW (\S+) \S+ (\d+) (\d+) } $text] {
    if {$x > $channel_left && $x <= $channel_left + 2500 && $y >= $tag_y} break
    set name {}
}
if {$name eq ""} {
    puts stderr "no row in the channel of way pair 0"
    exit 1
}
replace_once "^(ROW $name \\S+ \\d+ \\d+ \\S+ DO )\\d+" {\1200} text "row $name"

# East pin mmu_desc[0] moved up beside the register files
set pin {^(\s+- %s \+ NET [^;]*?\+ (?:FIXED|PLACED) \( \d+ )\d+}
regsub -line -all {\n(?=\s+\+)} $text "\x01" text
replace_once [format $pin {mmu_desc\[0\]}] "\\1[expr {$file_y + 5000}]" text "pin mmu_desc\[0\]"
set text [string map [list \x01 \n] $text]
write_text [file join $output_dir placed_bad.def] $text

# Frozen DEF with the places of tl_rx_hdr[0] and tl_rx_hdr[2] (both on M6) swapped
set text [read_text $frozen_def]
regsub -line -all {\n(?=\s+\+)} $text "\x01" text
set place {^\s+- %s \+ NET [^;]*?\+ (?:FIXED|PLACED) \( (\d+ \d+) \)}
if {![regexp -line [format $place {tl_rx_hdr\[0\]}] $text -> first]
    || ![regexp -line [format $place {tl_rx_hdr\[2\]}] $text -> second]} {
    puts stderr "tl_rx_hdr\[0\] or tl_rx_hdr\[2\] has no place in $frozen_def"
    exit 1
}
set swap {^(\s+- %s \+ NET [^;]*?\+ (?:FIXED|PLACED) \( )\d+ \d+}
replace_once [format $swap {tl_rx_hdr\[0\]}] "\\1$second" text "pin tl_rx_hdr\[0\]"
replace_once [format $swap {tl_rx_hdr\[2\]}] "\\1$first" text "pin tl_rx_hdr\[2\]"
write_text [file join $output_dir frozen_swapped.def] [string map [list \x01 \n] $text]
