rtl/lzp_pkg.sv
models/ICGx1_ASAP7_75t_R.v
models/fakeregfile_128x64.v
rtl/lzp_clock_gate.sv
rtl/lzp_rf_128x64.sv
rtl/lzp_min_node.sv
rtl/lzp_cost.sv
rtl/lzp_dp.sv
tests/unit/lzp_dp_tb.sv
