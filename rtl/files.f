rtl/tsf_pkg.sv
rtl/tsf_sync.sv
rtl/tsf_reset_sync.sv
rtl/tsf_clock_gate.sv
rtl/tsf_spare_bit.sv
rtl/tsf_sram_256x128.sv
rtl/tsf_sram_64x256.sv
rtl/tsf_sram_256x32.sv
rtl/tsf_async_fifo.sv
rtl/tsf_ring_node.sv
rtl/tsf_ingress_assembler.sv
rtl/tsf_ingress_placement.sv
rtl/tsf_ingress_buffer.sv
rtl/tsf_ingress_counters.sv
rtl/tsf_ingress_config.sv
rtl/tsf_ingress.sv
rtl/tsf_egress_buffer.sv
rtl/tsf_egress_slot_tag.sv
rtl/tsf_egress_counters.sv
rtl/tsf_egress.sv
rtl/tsf_slice_timebase.sv
rtl/tsf_slice_registers.sv
rtl/tsf_slice.sv
rtl/tsf_fabric_timebase.sv
rtl/tsf_fabric_registers.sv
rtl/tsf_fabric_calendar.sv
rtl/tsf_fabric_crossbar.sv
rtl/tsf_fabric.sv
rtl/tsf_timebase.sv
rtl/tsf_top.sv
