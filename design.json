{
  "top": "estuary_ec",
  "files": [
    "rtl/ec_clock_gate.sv",
    "rtl/ec_reset_sync.sv",
    "rtl/ec_sram_1p_256x32.sv",
    "rtl/ec_sram_2p_256x32.sv",
    "rtl/ec_sram_1p_64x64.sv",
    "rtl/ec_cmul.sv",
    "rtl/ec_fft.sv",
    "rtl/ec_step.sv",
    "rtl/ec_lane.sv",
    "rtl/ec_queue.sv",
    "rtl/ec_frame.sv",
    "rtl/ec_seq.sv",
    "rtl/estuary_ec.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 7.233, "target_ns": 7.233}],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "bench": {
    "top": "ec_tb",
    "files": ["tb/ec_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=reset",
      "+test=config",
      "+test=freeze",
      "+test=delay",
      "+test=late_ref",
      "+test=intervals",
      "+test=stalls",
      "+test=mon_reset",
      "+test=packets",
      "+test=align",
      "+test=extremes"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/ec_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "logic_cells", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
