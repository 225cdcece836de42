{
  "top": "tvd_top",
  "files": [
    "build/eco/src/rtl/common/tvd_clock_gate.sv",
    "build/eco/src/rtl/common/tvd_reset_sync.sv",
    "build/eco/src/rtl/common/tvd_sram_2p.sv",
    "build/eco/src/rtl/common/tvd_sync.sv",
    "build/eco/src/rtl/tile/tvd_dual.sv",
    "build/eco/src/rtl/tile/tvd_linebuf.sv",
    "build/eco/src/rtl/tile/tvd_primal.sv",
    "build/eco/src/rtl/tile/tvd_rsqrt.sv",
    "build/eco/src/rtl/tile/tvd_tile.sv",
    "build/eco/src/rtl/tile/tvd_tile_ctrl.sv",
    "build/eco/src/rtl/tile/tvd_tile_mbist.sv",
    "build/eco/src/rtl/top/tvd_axis_in.sv",
    "build/eco/src/rtl/top/tvd_axis_out.sv",
    "build/eco/src/rtl/top/tvd_cfg_decoder.sv",
    "build/eco/src/rtl/top/tvd_collect.sv",
    "build/eco/src/rtl/top/tvd_distribute.sv",
    "build/eco/src/rtl/top/tvd_halo.sv",
    "build/eco/src/rtl/top/tvd_mbist_ctrl.sv",
    "build/eco/src/rtl/top/tvd_sequencer.sv",
    "build/eco/src/rtl/top/tvd_tap.sv",
    "build/eco/src/rtl/top/tvd_top.sv",
    "build/eco/src/rtl/top/tvd_weight.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 9.708,
      "target_ns": 9.708
    },
    {
      "port": "tck",
      "period_ns": 50,
      "target_ns": 50
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tvd_tb",
    "files": [
      "build/eco/src/tb/tvd_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/src/tests/cases"
    ],
    "seconds": 5,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +cases=build/eco/src/tests/cases",
      "+test=stalls +seed=1 +cases=build/eco/src/tests/cases",
      "+test=config +cases=build/eco/src/tests/cases",
      "+test=frame_end +cases=build/eco/src/tests/cases",
      "+test=mbist +cases=build/eco/src/tests/cases",
      "+test=resets +seed=1 +cases=build/eco/src/tests/cases",
      "+test=reset_sweep +cases=build/eco/src/tests/cases",
      "+test=tap +tck_phase_ns=31.9 +cases=build/eco/src/tests/cases",
      "+test=malformed +cases=build/eco/src/tests/cases",
      "+test=edge +cases=build/eco/src/tests/cases",
      "+test=stalls +seed=2 +case=config +cases=build/eco/src/tests/cases",
      "+test=resets +seed=2 +scan_mode=1 +cases=build/eco/src/tests/cases"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco/src/model/tvd_model.py",
  "macros": [
    "RM_IHPSG13_2P_1024x32_c2_bm_bist",
    "tvd_tile"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/top/config.tcl",
    "sdc": [
      "constraints/tvd_top.sdc",
      "constraints/tvd_top_eco.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
