# ats_checker_1ghz functional mode (ps, fF)

# The released functional constraints hold unchanged but for the period.
# The flow reads a copy of this file from its results folder, and then finds
# them beside the file that FLOW_SDC names.
set released_sdc [file join [file dirname [info script]] func.sdc]
if {![file exists $released_sdc]} {
    set released_sdc [file join [file dirname $::env(FLOW_SDC)] func.sdc]
}
source $released_sdc

# Core clock, 1.0 GHz
# Defining clk again keeps its uncertainty, port delays and derates, and
# moves only its period and waveform.
create_clock -name clk -period 1000 [get_ports clk]
