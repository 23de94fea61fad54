rtl/lzp_pkg.sv
models/ICGx1_ASAP7_75t_R.v
rtl/lzp_clock_gate.sv
rtl/lzp_cost.sv
tests/unit/lzp_cost_tb.sv
