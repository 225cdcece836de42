{
  "top": "tvd_top",
  "files": [
    "rtl/common/tvd_clock_gate.sv",
    "rtl/common/tvd_reset_sync.sv",
    "rtl/common/tvd_sram_2p.sv",
    "rtl/common/tvd_sync.sv",
    "rtl/tile/tvd_dual.sv",
    "rtl/tile/tvd_linebuf.sv",
    "rtl/tile/tvd_primal.sv",
    "rtl/tile/tvd_rsqrt.sv",
    "rtl/tile/tvd_tile.sv",
    "rtl/tile/tvd_tile_ctrl.sv",
    "rtl/tile/tvd_tile_mbist.sv",
    "rtl/top/tvd_axis_in.sv",
    "rtl/top/tvd_axis_out.sv",
    "rtl/top/tvd_cfg_decoder.sv",
    "rtl/top/tvd_collect.sv",
    "rtl/top/tvd_distribute.sv",
    "rtl/top/tvd_halo.sv",
    "rtl/top/tvd_mbist_ctrl.sv",
    "rtl/top/tvd_sequencer.sv",
    "rtl/top/tvd_tap.sv",
    "rtl/top/tvd_top.sv",
    "rtl/top/tvd_weight.sv"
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
      "tb/tvd_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 5,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=stalls +seed=1",
      "+test=config",
      "+test=frame_end",
      "+test=mbist",
      "+test=resets +seed=1",
      "+test=reset_sweep",
      "+test=tap +tck_phase_ns=31.9",
      "+test=malformed",
      "+test=edge",
      "+test=stalls +seed=2 +case=config",
      "+test=resets +seed=2 +scan_mode=1"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/tvd_model.py",
  "macros": [
    "RM_IHPSG13_2P_1024x32_c2_bm_bist",
    "tvd_tile"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/top/config.tcl",
    "sdc": [
      "constraints/tvd_top.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
