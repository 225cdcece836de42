source $::env(LEVEL_CONFIG)
if {[info exists ::env(HANDOFF_LEVEL_SDC)]} {
    set SDC $::env(HANDOFF_LEVEL_SDC)
}
set corner $::env(HANDOFF_CORNER)

# one corner per session, since with several loaded every view gets the slow clock-to-output
read_db $::env(HANDOFF_DB)
read_liberty $CELL_LIB($corner)
if {[info exists MACROS]} {
    foreach macro $MACROS {
        read_liberty [macro_lib $macro $corner]
    }
}
foreach lib $::env(HANDOFF_LIBS) {
    read_liberty $lib
}

# a cell without a timing view would be timed as a black box after no more than a warning
set masters [lsort -unique [lmap inst [[ord::get_db_block] getInsts] {[$inst getMaster] getName}]]
foreach master $masters {
    if {![llength [get_lib_cells -quiet $master]]} {
        error "no timing view of $master"
    }
}
read_spef $::env(HANDOFF_SPEF)
