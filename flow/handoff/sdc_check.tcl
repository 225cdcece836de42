source $::env(LEVEL_CONFIG)
set corner $::env(HANDOFF_CORNER)

read_liberty $CELL_LIB($corner)
if {[info exists MACROS]} {
    foreach macro $MACROS {
        read_liberty [macro_lib $macro $corner]
    }
}
foreach lib $::env(HANDOFF_LIBS) {
    read_liberty $lib
}

# A cell that no Liberty holds, and a pin or port that the constraints name and the netlist lacks, are
# only warnings to STA, so the messages of linking and reading are captured.
sta::redirect_string_begin
read_verilog $::env(HANDOFF_NETLIST)
link_design $DESIGN
read_sdc $::env(HANDOFF_SDC)
set messages [sta::redirect_string_end]
puts $messages
if {[regexp -line {^(Warning|Error).*$} $messages problem]} {
    error "$::env(HANDOFF_NETLIST) with $::env(HANDOFF_SDC): $problem"
}

check_setup -verbose
report_checks -path_delay min_max -fields {slew cap} -digits 3
report_tns
report_wns
