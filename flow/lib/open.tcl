source $::env(LEVEL_CONFIG)
set out $::env(BUILD_DIR)
set reports $out/reports
file mkdir $reports
set_thread_count $THREADS

proc read_corners {} {
    define_corners {*}$::CORNERS
    foreach corner $::CORNERS {
        read_liberty -corner $corner $::CELL_LIB($corner)
        foreach macro $::MACROS {
            read_liberty -corner $corner [macro_lib $macro $corner]
        }
    }
}

proc read_constraints {} {
    if {![info exists ::env(SIGNOFF_MODE)]} {
        set ::env(SIGNOFF_MODE) $::SDC_MODE
    }
    # a constraint that matches nothing only warns, so any warning while reading fails the stage
    utl::teeStringBegin
    set failed [catch {read_sdc $::SDC} message]
    set text [utl::teeStringEnd]
    if {$failed} {
        error $message
    }
    if {[regexp {\[WARNING [A-Z]+-[0-9]+\][^\n]*} $text warning]} {
        error "$::SDC: $warning"
    }
}

proc check_constraints {} {
    if {![check_setup -verbose]} {
        error "check_setup found unconstrained or unclocked paths"
    }
}

proc open_stage {database} {
    read_db $::out/$database
    read_corners
    source $::KIT_RC
    read_constraints
}

proc save_stage {database} {
    write_db $::out/$database.tmp
    file rename -force $::out/$database.tmp $::out/$database
}

proc report_line {file text} {
    set handle [open $file a]
    puts $handle $text
    close $handle
}

proc report_stage {name} {
    set file $::reports/$name.txt
    file delete $file
    report_line $file "mode $::env(SIGNOFF_MODE)"
    set count 0
    set area 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock]} {
            incr count
            set area [expr {$area + [$master getWidth] * [$master getHeight] / 1e6}]
        }
    }
    report_line $file [format "standard cells %d, %.0f um2" $count $area]
    foreach corner $::CORNERS {
        set setup [sta::worst_slack -max -corner $corner]
        set tns [sta::total_negative_slack -max -corner $corner]
        set hold [sta::worst_slack -min -corner $corner]
        report_line $file [format "corner %s: setup WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns" $corner $setup $tns $hold]
    }
    set slow [lindex $::CORNERS 0]
    set fast [lindex $::CORNERS end]
    set clock [get_full_name [lindex [all_clocks] 0]]
    report_line $file "\nworst paths at $slow"
    tee -quiet -append -file $file "report_checks -path_delay max -scenes $slow -path_group $clock -group_path_count 10 -format summary"
    tee -quiet -append -file $file "report_checks -path_delay max -scenes $slow -group_path_count 3 -format end"
    tee -quiet -append -file $file "report_checks -path_delay max -scenes $slow -path_group $clock -fields {slew cap fanout} -digits 3"
    report_line $file "\nworst hold path at $fast"
    tee -quiet -append -file $file "report_checks -path_delay min -scenes $fast -digits 3"
    report_line $file "\ndesign rules"
    tee -quiet -append -file $file "report_check_types -max_slew -max_capacitance -max_fanout -violators"
    tee -quiet -append -file $file "report_design_area"
}
