{
  "top": "oxblood_fb",
  "files": [
    "rtl/oxb_pkg.sv",
    "rtl/oxb_apb_port.sv",
    "rtl/oxb_apb_regs.sv",
    "rtl/oxb_cell_buffer.sv",
    "rtl/oxb_clock_gate.sv",
    "rtl/oxb_clock_mux.sv",
    "rtl/oxb_clock_reset.sv",
    "rtl/oxb_egress_merge.sv",
    "rtl/oxb_fwd_input.sv",
    "rtl/oxb_gate_engine.sv",
    "rtl/oxb_gate_port.sv",
    "rtl/oxb_gate_search.sv",
    "rtl/oxb_ingress.sv",
    "rtl/oxb_qm_allocator.sv",
    "rtl/oxb_qm_arbiter.sv",
    "rtl/oxb_qm_link_arbiter.sv",
    "rtl/oxb_qm_pairing.sv",
    "rtl/oxb_qm_read_scheduler.sv",
    "rtl/oxb_qm_slot.sv",
    "rtl/oxb_qm_table.sv",
    "rtl/oxb_qm_walker.sv",
    "rtl/oxb_queue_manager.sv",
    "rtl/oxb_regfile_64x64.sv",
    "rtl/oxb_sram_256x128.sv",
    "rtl/oxb_sram_256x32.sv",
    "rtl/oxb_sram_256x64.sv",
    "rtl/oxb_staging.sv",
    "rtl/oxb_sync.sv",
    "rtl/oxb_time_input.sv",
    "rtl/oxb_write_xbar.sv",
    "rtl/oxblood_fb.sv"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.8,
      "target_ns": 0.8
    },
    {
      "port": "clk_apb",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "clk_scan",
      "period_ns": null,
      "target_ns": 10.0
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
    "top": "oxblood_fb_tb",
    "files": [
      "tb/macros/AO22x2_ASAP7_75t_R.v",
      "tb/macros/ICGx1_ASAP7_75t_R.v",
      "model/oxb_ref_pkg.sv",
      "model/oxb_ref_gate_pkg.sv",
      "model/oxb_ref_model_pkg.sv",
      "tb/oxb_tb_pkg.sv",
      "tb/oxb_tb_traffic_pkg.sv",
      "tb/oxblood_fb_tb.sv"
    ],
    "inc": [
      "tb",
      "model"
    ],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=preemption +seed=1",
      "+test=gates +seed=1",
      "+test=time_step +seed=1",
      "+test=config_change +seed=1",
      "+test=apb +seed=1",
      "+test=reset_core +seed=1",
      "+test=reset_apb +seed=1",
      "+test=errors +seed=1",
      "+test=hot_spot +seed=1",
      "+test=random_ready +seed=1",
      "+test=corner_cases +seed=1"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/oxb_ref_model_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_256x32",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc",
      "constraints/shift.sdc"
    ]
  },
  "goal": {
    "figure": "line_rate_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "OXBLOOD-FB requirements (statement of work)"
    ]
  }
}