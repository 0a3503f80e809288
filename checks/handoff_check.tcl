# Hand-off views present and not empty, and the abstract's pins equal to the netlist's ports:
# tclsh checks/handoff_check.tcl VIEW_DIR

lassign $argv view_dir
set faults 0
proc fault {text} {
    puts "FAULT: $text"
    incr ::faults
}

# Every view
set views {ats_checker.gds ats_checker.v ats_checker.spef ats_checker.lef
    ats_checker_ss.lib ats_checker_tt.lib ats_checker_ff.lib ats_checker_func.sdc ats_checker_shift.sdc}
foreach view $views {
    set path [file join $view_dir $view]
    if {![file exists $path]} {
        fault "$view is missing"
    } elseif {[file size $path] == 0} {
        fault "$view is empty"
    } else {
        puts [format "%-24s %12d bytes" $view [file size $path]]
    }
}

# Ports of the top module, one name a bit
set ports {}
set netlist [file join $view_dir ats_checker.v]
if {[file exists $netlist]} {
    set file [open $netlist]
    set inside 0
    while {[gets $file line] >= 0} {
        if {[regexp {^\s*module\s+ats_checker\M} $line]} {
            set inside 1
        } elseif {$inside && [regexp {^\s*endmodule} $line]} {
            break
        } elseif {$inside && [regexp {^\s*(?:input|output|inout)\s*(\[(\d+):(\d+)\])?\s*(\S+)\s*;} $line -> range msb lsb name]} {
            if {$range eq ""} {
                lappend ports $name
                continue
            }
            for {set bit [expr {min($msb, $lsb)}]} {$bit <= max($msb, $lsb)} {incr bit} {
                lappend ports "$name\[$bit\]"
            }
        }
    }
    close $file
    if {!$inside} {
        fault "ats_checker.v has no module ats_checker"
    }
}

# Signal pins of the abstract, supply pins apart
set pins {}
set supplies {}
set lef [file join $view_dir ats_checker.lef]
if {[file exists $lef]} {
    set file [open $lef]
    set inside 0
    set pin ""
    while {[gets $file line] >= 0} {
        if {[regexp {^\s*MACRO\s+ats_checker\s*$} $line]} {
            set inside 1
        } elseif {!$inside} {
            continue
        } elseif {[regexp {^\s*END\s+ats_checker\s*$} $line]} {
            break
        } elseif {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
            lappend pins $pin
        } elseif {$pin ne "" && [regexp {^\s*USE\s+(POWER|GROUND)} $line]} {
            lappend supplies $pin
            set pins [lrange $pins 0 end-1]
        } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $pin} {
            set pin ""
        }
    }
    close $file
    if {!$inside} {
        fault "ats_checker.lef has no macro ats_checker"
    }
}

# Pins against ports
if {![llength $ports]} {
    fault "no ports read from ats_checker.v"
}
if {![llength $pins]} {
    fault "no signal pins read from ats_checker.lef"
}
set port_set [dict create {*}[concat {*}[lmap port $ports {list $port 1}]]]
set pin_set [dict create {*}[concat {*}[lmap pin $pins {list $pin 1}]]]
foreach pin [lsort -unique $pins] {
    if {![dict exists $port_set $pin]} {
        fault "LEF pin $pin is no port of ats_checker"
    }
}
foreach port [lsort -unique $ports] {
    if {![dict exists $pin_set $port]} {
        fault "port $port has no LEF pin"
    }
}
puts "ports: [llength $ports], LEF signal pins: [llength $pins], supply pins: [join $supplies {, }]"

if {$faults} {
    puts "hand-off check: $faults faults"
    exit 1
}
puts "hand-off check: pass"
