{
  "top": "ambd",
  "files": [
    "rtl/ambd_derate_pkg.sv",
    "rtl/ambd_sram_512x32.sv",
    "rtl/ambd_sram_256x64.sv",
    "rtl/ambd_sram_2p_256x32.sv",
    "rtl/ambd_clock_gate.sv",
    "rtl/ambd_sync.sv",
    "rtl/ambd_reset_sync.sv",
    "rtl/ambd_butterfly.sv",
    "rtl/ambd_acs_array.sv",
    "rtl/ambd_bmu.sv",
    "rtl/ambd_best4.sv",
    "rtl/ambd_traceback.sv",
    "rtl/ambd_crc.sv",
    "rtl/ambd_survivor.sv",
    "rtl/ambd_sched.sv",
    "rtl/ambd_decoder.sv",
    "rtl/ambd_ingest.sv",
    "rtl/ambd_softbuf.sv",
    "rtl/ambd_result_fifo.sv",
    "rtl/ambd_regs.sv",
    "rtl/ambd_cdc.sv",
    "rtl/ambd_mbist_collar.sv",
    "rtl/ambd_mbist.sv",
    "rtl/ambd_tac.sv",
    "rtl/ambd.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 8.7, "target_ns": 8.7},
    {"port": "clk_apb", "period_ns": 20.0, "target_ns": 20.0}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "rst_apb_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "ambd_tb",
    "files": ["tb/ambd_mem_fault_pkg.sv", "tb/ambd_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=hits",
      "+test=flow +seed=1",
      "+test=regions",
      "+test=config",
      "+test=reset_core",
      "+test=reset_apb",
      "+test=reset_cross",
      "+test=apb",
      "+test=mbist",
      "+test=rows",
      "+test=restart"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/ambd_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": ["constraints/ambd_func.sdc"]
  },
  "goal": {"figure": "bench_subframe_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
