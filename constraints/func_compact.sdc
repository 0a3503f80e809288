# ats_checker_compact functional mode (ps, fF)

# The derivative runs the released functional constraints unchanged: the
# same 1,111 ps clock, port budgets, drivers, loads and derates. The flow
# reads a copy of this file from its results folder, and then finds the
# released file beside the file that FLOW_SDC names.
set released_sdc [file join [file dirname [info script]] func.sdc]
if {![file exists $released_sdc]} {
    set released_sdc [file join [file dirname $::env(FLOW_SDC)] func.sdc]
}
source $released_sdc
