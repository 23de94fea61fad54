rtl/lzp_pkg.sv
models/fakeram7_2048x39.v
rtl/lzp_sram_2048x39.sv
rtl/lzp_choice_store.sv
rtl/lzp_out_stage.sv
rtl/lzp_trace.sv
tests/unit/lzp_trace_tb.sv
