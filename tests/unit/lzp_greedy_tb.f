rtl/lzp_pkg.sv
rtl/lzp_input.sv
rtl/lzp_greedy.sv
tests/unit/lzp_greedy_tb.sv
