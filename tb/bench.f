tb/msc_ref_model.sv
tb/msc_controller_model.sv
tb/msc_axi_master.sv
tb/jarrah_msc_tb.sv
rtl/jarrah_msc.v
rtl/msc_clock_gate.v
rtl/msc_clock_reset.v
rtl/msc_data_bank.v
rtl/msc_data_pipe.v
rtl/msc_dirty_rows.v
rtl/msc_event_counters.v
rtl/msc_fill_buffer.v
rtl/msc_link.v
rtl/msc_lookup.v
rtl/msc_merge_node.v
rtl/msc_mshr_file.v
rtl/msc_noc_ingress.v
rtl/msc_pipeline.v
rtl/msc_registers.v
rtl/msc_request_fanout.v
rtl/msc_request_queue.v
rtl/msc_response_queue.v
rtl/msc_scanner.v
rtl/msc_slice.v
rtl/msc_sram_data.v
rtl/msc_sram_rowtable.v
rtl/msc_sram_tag.v
rtl/msc_state_array.v
rtl/msc_sync.v
rtl/msc_tag_store.v
rtl/msc_tag_write_queue.v
rtl/msc_vwq.v
rtl/msc_wait_queue.v
sram/fakeram7_128x64.v
sram/fakeram_256x128.v
sram/fakeregfile_128x64.v
$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
