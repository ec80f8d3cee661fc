{
  "top": "ambd",
  "files": [
    "build/revision_2_1/rtl/ambd_derate_pkg.sv",
    "build/revision_2_1/rtl/ambd_sram_512x32.sv",
    "build/revision_2_1/rtl/ambd_sram_256x64.sv",
    "build/revision_2_1/rtl/ambd_sram_2p_256x32.sv",
    "build/revision_2_1/rtl/ambd_clock_gate.sv",
    "build/revision_2_1/rtl/ambd_sync.sv",
    "build/revision_2_1/rtl/ambd_reset_sync.sv",
    "build/revision_2_1/rtl/ambd_butterfly.sv",
    "build/revision_2_1/rtl/ambd_acs_array.sv",
    "build/revision_2_1/rtl/ambd_bmu.sv",
    "build/revision_2_1/rtl/ambd_best4.sv",
    "build/revision_2_1/rtl/ambd_traceback.sv",
    "build/revision_2_1/rtl/ambd_crc.sv",
    "build/revision_2_1/rtl/ambd_survivor.sv",
    "build/revision_2_1/rtl/ambd_sched.sv",
    "build/revision_2_1/rtl/ambd_decoder.sv",
    "build/revision_2_1/rtl/ambd_ingest.sv",
    "build/revision_2_1/rtl/ambd_softbuf.sv",
    "build/revision_2_1/rtl/ambd_result_fifo.sv",
    "build/revision_2_1/rtl/ambd_regs.sv",
    "build/revision_2_1/rtl/ambd_cdc.sv",
    "build/revision_2_1/rtl/ambd_mbist_collar.sv",
    "build/revision_2_1/rtl/ambd_mbist.sv",
    "build/revision_2_1/rtl/ambd_tac.sv",
    "build/revision_2_1/rtl/ambd.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8.0,
      "target_ns": 8.0
    },
    {
      "port": "clk_apb",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_apb_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ambd_tb",
    "files": [
      "build/revision_2_1/tb/ambd_mem_fault_pkg.sv",
      "build/revision_2_1/tb/ambd_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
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
    "config": "flow/config_125.mk",
    "sdc": [
      "constraints/ambd_125_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_subframe_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
