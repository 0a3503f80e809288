# Instances that an ECO adds, removes, resizes or moves:
# tclsh eco_count.tcl FROZEN.def ECO.def LIMIT_PERCENT [LIST]
# LIST gets every frozen instance that was removed, resized or moved, a name a line.

if {[llength $argv] < 3 || [llength $argv] > 4} {
    puts "usage: tclsh eco_count.tcl FROZEN.def ECO.def LIMIT_PERCENT \[LIST\]"
    exit 2
}
lassign $argv frozen_def eco_def limit list_file

# Filler, decap and tap cells are left out: the filler step lays them anew around the new cells
set physical {^(FILLER|DECAP|TAPCELL)}

proc read_components {path} {
    global physical
    if {![file readable $path]} {
        error "$path cannot be read"
    }
    set handle [open $path]
    set components {}
    set declared -1
    set statement ""
    set inside 0
    while {[gets $handle line] >= 0} {
        if {!$inside} {
            if {[regexp {^\s*COMPONENTS\s+(\d+)\s*;} $line -> declared]} {
                set inside 1
            }
            continue
        }
        if {[regexp {^\s*END\s+COMPONENTS} $line]} {
            set inside 2
            break
        }
        append statement " " $line
        if {[string index [string trimright $statement] end] ne ";"} continue
        set fields [string trim $statement]
        set statement ""
        if {![regexp {^-\s+(\S+)\s+(\S+)(.*);$} $fields -> name master rest]} {
            error "$path: unread component: [string range $fields 0 80]"
        }
        if {[regexp {\+\s*(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)} $rest -> status x y orient]} {
            set place [list $x $y $orient]
        } elseif {[regexp {\+\s*UNPLACED} $rest] || ![regexp {\+} $rest]} {
            set place unplaced
        } else {
            error "$path: unread placement of $name"
        }
        if {[dict exists $components $name]} {
            error "$path: component $name is listed twice"
        }
        dict set components $name [list $master $place]
    }
    close $handle
    if {$inside != 2} {
        error "$path has no complete COMPONENTS section"
    }
    if {$declared != [dict size $components]} {
        error "$path declares $declared components and lists [dict size $components]"
    }
    return [dict filter $components script {name entry} {expr {![regexp $physical [lindex $entry 0]]}}]
}

if {[catch {
    set frozen [read_components $frozen_def]
    set eco [read_components $eco_def]
} message]} {
    puts "FAULT: $message"
    puts "ECO count check: FAIL"
    exit 1
}

# Each instance counts once: added, removed, resized (another master) or moved
set added {}
set removed {}
set resized {}
set moved {}
dict for {name entry} $eco {
    if {![dict exists $frozen $name]} {
        lappend added $name
    }
}
dict for {name entry} $frozen {
    if {![dict exists $eco $name]} {
        lappend removed $name
        continue
    }
    lassign $entry master place
    lassign [dict get $eco $name] eco_master eco_place
    if {$master ne $eco_master} {
        lappend resized $name
    } elseif {$place ne $eco_place} {
        lappend moved $name
    }
}

if {$list_file ne ""} {
    set handle [open $list_file w]
    foreach {figure names} [list removed $removed resized $resized moved $moved] {
        foreach name [lsort $names] {
            puts $handle "$figure [string map {\\ {}} $name]"
        }
    }
    close $handle
}

set total [dict size $frozen]
set touched [expr {[llength $added] + [llength $removed] + [llength $resized] + [llength $moved]}]
set share [expr {$total > 0 ? 100.0 * $touched / $total : 100.0}]
puts "frozen: $frozen_def, $total instances"
puts "ECO: $eco_def, [dict size $eco] instances"
foreach {figure names} [list added $added removed $removed resized $resized moved $moved] {
    puts "FIGURE eco_instances_$figure [llength $names]"
    foreach name [lrange [lsort $names] 0 4] {
        puts "  $figure $name"
    }
}
puts [format "FIGURE eco_instances_touched %d (%.2f%% of %d)" $touched $share $total]

if {$total == 0 || $share > $limit} {
    puts [format "FAULT: %d of %d frozen instances touched (%.2f%%), above %s%%" $touched $total $share $limit]
    puts "ECO count check: FAIL"
    exit 1
}
puts "ECO count check: PASS"
