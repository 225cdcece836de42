# ihp sg13g2 views
set KIT_DIR $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set TECH_LEF $KIT_DIR/sg13g2_stdcell/lef/sg13g2_tech.lef
set CELL_LEF $KIT_DIR/sg13g2_stdcell/lef/sg13g2_stdcell.lef
set CELL_LIB(slow) $KIT_DIR/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set CELL_LIB(typ) $KIT_DIR/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
set CELL_LIB(fast) $KIT_DIR/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
set SRAM_LIB_SUFFIX(slow) slow_1p08V_125C
set SRAM_LIB_SUFFIX(typ) typ_1p20V_25C
set SRAM_LIB_SUFFIX(fast) fast_1p32V_m55C
set SITE CoreSite
set SITE_WIDTH 0.48
set ROW_HEIGHT 3.78
set MFG_GRID 0.005

# cells
set TIE_HI {sg13g2_tiehi L_HI}
set TIE_LO {sg13g2_tielo L_LO}
set BUFFER_CELL {sg13g2_buf_1 A X}

# latches, tri-state drivers, clock gates, delay lines and physical cells stay out of mapping
set DONT_USE {
    sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_antennanp
    sg13g2_dlhq_1 sg13g2_dlhr_1 sg13g2_dlhrq_1 sg13g2_dllr_1 sg13g2_dllrq_1
    sg13g2_ebufn_2 sg13g2_ebufn_4 sg13g2_ebufn_8 sg13g2_einvn_2 sg13g2_einvn_4 sg13g2_einvn_8
    sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8 sg13g2_decap_4 sg13g2_decap_8
}
set DONT_USE_SYNTH_FLOPS {
    sg13g2_dfrbp_2 sg13g2_dfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfbbp_1
    sg13g2_sdfrbp_1 sg13g2_sdfrbp_2 sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2
}

# scan twins
set SCAN_TWIN {
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1
    sg13g2_dfrbp_2 sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

# macro views by corner
proc macro_lef {name} {
    return $::KIT_DIR/sg13g2_sram/lef/$name.lef
}

proc macro_lib {name corner} {
    return $::KIT_DIR/sg13g2_sram/lib/${name}_$::SRAM_LIB_SUFFIX($corner).lib
}

# wire parasitics of the kit's reference flow, correlated with its extraction rules
set KIT_RC $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

# layout views and the stream-out technology
set CELL_GDS $KIT_DIR/sg13g2_stdcell/gds/sg13g2_stdcell.gds
set KLAYOUT_TECH $::env(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyt
set KLAYOUT_MAP $::env(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map
# the SRAM layouts hold empty bit-cell wrappers
set GDS_ALLOW_EMPTY {RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)}

proc macro_gds {name} {
    return $::KIT_DIR/sg13g2_sram/gds/$name.gds
}
