source [file join [file dirname [info script]] .. lib open.tcl]
source [file join [file dirname [info script]] .. lib eco.tcl]
source [file join [file dirname [info script]] .. lib clock.tcl]
set ::clock_tree_built 1
open_stage 5_route.odb
set_dont_use [get_lib_cells $DONT_USE]
set_routing_layers -signal [join $FP_ROUTING_LAYERS -] -clock [join $CTS_LAYERS -]
set block [ord::get_db_block]

# the routes' parasitics, extracted in a session of their own
foreach corner $CORNERS {
    read_spef -corner $corner $out/5_route_$corner.spef
}

proc fix_line {text} {
    puts $text
    report_line $::reports/5_3_fix.txt $text
}

proc rule_violators {} {
    tee -append -file $::reports/5_3_fix.txt "report_check_types -max_slew -max_capacitance -max_fanout -violators"
}

file delete $reports/5_3_fix.txt
fix_line [slack_line "routed"]
rule_violators
set before [net_pins]
set cells_before [llength [$block getInsts]]

# Nets that carry an antenna diode are left alone, since the repair counts the diodes as fanout and
# would split them off the wires that they protect.
set diode_nets {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $GRT_ANTENNA_DIODE} {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
                lappend diode_nets [get_nets [$net getName]]
            }
        }
    }
}
set diode_nets [lsort -unique $diode_nets]
if {[llength $diode_nets]} {
    set_dont_touch $diode_nets
}

# Placed cells are locked, so that the legalizer moves only new and resized cells. Slew and capacitance
# are repaired with the scan controls released, so that the limits hold in every mode.
set locked [lock_placed]
global_route -start_incremental

# The tree stage trims the registers that take an SRAM's output directly. Those behind a repair buffer on
# a long read data wire went untrimmed, and R48's tiles had 36 of them up to 0.072 ns before their SRAM.
# On the extracted routes every capture register, through buffers, under the lead gets a buffer.
lassign [early_captures slow $ECO_CAPTURE_LEAD 1] early worst
set capture_buffers [expr {[llength $early] ? [buffer_loads $early $CTS_SKEW_BUFFER capture_route] : 0}]
fix_line [format "capture registers less than %.3f ns after their macro: %d, least margin %.3f ns, %d buffers" \
    $ECO_CAPTURE_LEAD [llength $early] $worst $capture_buffers]

# The kit's deck reads a cumulative ratio a little above the router's check, which passed a hold cell's
# input at 198 of 200 that the deck read at 202 (R48). A gate within the margin of a cumulative limit
# gets a diode beside it, and its net is routed again below.
check_antennas -verbose -report_file $reports/antenna_margin.txt
set near {}
set handle [open $reports/antenna_margin.txt]
while {[gets $handle line] >= 0} {
    if {[regexp {^Net: (\S+)} $line -> net]} continue
    if {[regexp {^\s+Pin:\s+(\S+)} $line -> pin]} continue
    if {[regexp {Cumulative area ratio:\s+([0-9.]+)} $line -> ratio]} continue
    if {[regexp {Required ratio:\s+([0-9.]+) \(Cumulative area\)} $line -> limit] && $limit > 0
        && $ratio > $limit * (1.0 - $GRT_ANTENNA_MARGIN / 100.0)} {
        dict set near $pin $net
    }
}
close $handle
set diode_master [[ord::get_db] findMaster $GRT_ANTENNA_DIODE]
set margin_diodes 0
dict for {pin net} $near {
    set gate [$block findInst [file dirname $pin]]
    set wire [$block findNet $net]
    if {$gate eq "NULL" || $wire eq "NULL"} {
        error "antenna report names $pin on $net, which the database does not hold"
    }
    set diode [odb::dbInst_create $block $diode_master antenna_margin_$margin_diodes]
    $diode setLocation {*}[$gate getLocation]
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect $wire
    incr margin_diodes
}
fix_line "diodes beside gates within $GRT_ANTENNA_MARGIN% of a cumulative antenna limit: $margin_diodes"

# The top's wires to an input pin join its net, which this level's check cannot see: R52's route to
# scan_in[0] put the hold cell on that pin at 252 of 200 in the kit's deck. Each input pin's net but the
# clock's gets a diode at the pin.
set pin_diodes 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$bterm getName] eq $CLOCK_PORT} continue
    set protected 0
    foreach iterm [$net getITerms] {
        if {[[$iterm getInst] getMaster] eq $diode_master} {
            set protected 1
        }
    }
    if {$protected} continue
    set box [$bterm getBBox]
    set diode [odb::dbInst_create $block $diode_master antenna_pin_$pin_diodes]
    $diode setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect $net
    incr pin_diodes
}
fix_line "diodes at input pins: $pin_diodes"
set held {}
foreach port $PLACE_CASE_PORTS {
    lappend held $port [sta::pin_case_logic_value [sta::get_port_pin [get_ports $port]]]
}
unset_case_analysis [get_ports $PLACE_CASE_PORTS]
repair_design -slew_margin $ECO_SLEW_MARGIN -cap_margin $ECO_CAP_MARGIN

# the extracted wires were slower than the repair's estimate at the SRAMs' write enables (R13)
size_tight_drivers $ECO_SLEW_MARGIN $ECO_CAP_MARGIN fix_line
foreach {port value} $held {
    if {$value in {0 1}} {
        set_case_analysis $value [get_ports $port]
    }
}
repair_timing -hold -hold_margin $ECO_HOLD_MARGIN
if {[llength $diode_nets]} {
    unset_dont_touch $diode_nets
}

# In shift mode rst_n reaches every flop and clock gate enable through the synchronizer bypass, a path
# that the func-mode repairs never see. R61's reset tree reached the capture gate's enable through a chain
# of the smallest buffers, 0.726 ns over the block's 5.0 ns in flat timing, so the buffers on the worst
# path are sized up until it keeps the margin.
set_case_analysis 1 [get_ports scan_mode]
set reset_sized 0
for {set round 0} {$round < $ECO_RESET_ROUNDS} {incr round} {
    set path [find_timing_paths -from [get_ports rst_n] -path_delay max -corner slow -group_path_count 1]
    set reset_slack [get_property $path slack]
    if {$reset_slack >= $ECO_RESET_MARGIN} break
    set changed 0
    foreach point [get_property $path points] {
        set pin [sta::sta_to_db_pin [get_property $point pin]]
        if {$pin eq "NULL" || ![$pin isOutputSignal] || ![is_buffer_inst [$pin getInst]]} continue
        if {[[[$pin getInst] getMaster] getName] eq $ECO_RESET_BUFFER} continue
        replace_cell [[$pin getInst] getName] $ECO_RESET_BUFFER
        incr changed
    }
    if {!$changed} break
    incr reset_sized $changed
}
set reset_slack [get_property [find_timing_paths -from [get_ports rst_n] -path_delay max -corner slow \
    -group_path_count 1] slack]
set_case_analysis 0 [get_ports scan_mode]
fix_line [format "rst_n in shift mode: %d buffers sized to %s, slack %.3f ns at the slow corner" \
    $reset_sized $ECO_RESET_BUFFER $reset_slack]

# legalize
set resized 0
foreach {inst master} $locked {
    if {[[$inst getMaster] getName] ne $master} {
        $inst setPlacementStatus PLACED
        incr resized
    }
}
detailed_placement
foreach {inst master} $locked {
    $inst setPlacementStatus PLACED
}

# Nets whose pins changed or moved lose their wires. The wide clock trunks lose theirs too and are routed
# afresh, because the router, started on their stored wires, leaves many of them open without a marker.
set touched 0
set trunks 0
dict for {name places} [net_pins] {
    set net [$block findNet $name]
    if {[dict exists $before $name] && [dict get $before $name] eq $places} {
        if {[$net getNonDefaultRule] eq "NULL"} continue
        incr trunks
    } else {
        incr touched
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental
global_connect
fix_line [format "%d cells added, %d resized, %d nets touched by the repair, %d clock trunks" \
    [expr {[llength [$block getInsts]] - $cells_before}] $resized $touched $trunks]
fix_line [slack_line "repaired, with the old parasitics on untouched nets"]
rule_violators

# route them again
detailed_route -output_drc $reports/5_3_fix_drc.rpt -droute_end_iter $DRT_END_ITERATION -verbose 1
if {![design_is_routed]} {
    error "unrouted nets remain"
}

# antennas that the new routes break: diodes, then another routing pass, as after the first route
for {set round 0} {$round < $DRT_ANTENNA_ROUNDS} {incr round} {
    if {![check_antennas]} break
    repair_antennas $GRT_ANTENNA_DIODE -iterations 1 -ratio_margin $GRT_ANTENNA_MARGIN
    detailed_placement
    global_connect
    detailed_route -output_drc $reports/5_3_fix_drc.rpt -droute_end_iter $DRT_END_ITERATION -verbose 1
}
set handle [open $reports/5_3_fix_drc.rpt]
set markers [regexp -all -line {^violation type} [read $handle]]
close $handle
check_antennas -report_file $reports/antenna_fix.txt -report_violating_nets
set antennas [check_antennas]
fix_line "router markers $markers, antenna nets $antennas"
if {$markers || $antennas} {
    error "the routes of the repaired nets break $markers router and $antennas antenna rules"
}
save_stage 5_3_fix.odb
