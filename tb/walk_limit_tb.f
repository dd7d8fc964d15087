// ============================================================================
// walk_limit_tb.f  Sources of the walk-limit bench and the design
// ============================================================================

tb/models/AO22x1_ASAP7_75t_R.sv
tb/models/ICGx2_ASAP7_75t_R.sv
tb/models/fakeram7_2048x39.sv
tb/models/fakeram_256x128.sv
rtl/kiviuq_lzwd.sv
rtl/lzwd_async_fifo.sv
rtl/lzwd_clock_gate.sv
rtl/lzwd_decoder.sv
rtl/lzwd_dict_ram.sv
rtl/lzwd_engine.sv
rtl/lzwd_extractor.sv
rtl/lzwd_input_slice.sv
rtl/lzwd_output_core.sv
rtl/lzwd_output_slice.sv
rtl/lzwd_packer.sv
rtl/lzwd_reset_sync.sv
rtl/lzwd_sideband.sv
rtl/lzwd_stack.sv
rtl/lzwd_stack_ram.sv
rtl/lzwd_sync.sv
rtl/lzwd_unpacker.sv
rtl/lzwd_walker.sv
tb/walk_limit_tb.sv
