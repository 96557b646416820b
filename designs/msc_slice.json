{
  "top": "msc_slice",
  "files": [
    "rtl/msc_clock_gate.v",
    "rtl/msc_data_bank.v",
    "rtl/msc_data_pipe.v",
    "rtl/msc_dirty_rows.v",
    "rtl/msc_fill_buffer.v",
    "rtl/msc_lookup.v",
    "rtl/msc_mshr_file.v",
    "rtl/msc_pipeline.v",
    "rtl/msc_request_queue.v",
    "rtl/msc_response_queue.v",
    "rtl/msc_scanner.v",
    "rtl/msc_slice.v",
    "rtl/msc_sram_data.v",
    "rtl/msc_sram_rowtable.v",
    "rtl/msc_sram_tag.v",
    "rtl/msc_state_array.v",
    "rtl/msc_sync.v",
    "rtl/msc_tag_store.v",
    "rtl/msc_tag_write_queue.v",
    "rtl/msc_vwq.v",
    "rtl/msc_wait_queue.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "jarrah_msc_tb",
    "files": [
      "rtl/jarrah_msc.v",
      "rtl/msc_clock_gate.v",
      "rtl/msc_clock_reset.v",
      "rtl/msc_event_counters.v",
      "rtl/msc_link.v",
      "rtl/msc_merge_node.v",
      "rtl/msc_noc_ingress.v",
      "rtl/msc_registers.v",
      "rtl/msc_request_fanout.v",
      "rtl/msc_sync.v",
      "tb/msc_ref_model.sv",
      "tb/msc_controller_model.sv",
      "tb/msc_axi_master.sv",
      "tb/jarrah_msc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_slice0",
    "plusargs": [
      "+test=basic",
      "+test=collide",
      "+test=scan",
      "+test=counters",
      "+test=regs",
      "+test=resets",
      "+test=flow",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3",
      "+test=random +seed=4",
      "+test=workload"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "tb/msc_ref_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram7_128x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/msc_slice/config.mk",
    "sdc": [
      "constraints/msc_slice.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
