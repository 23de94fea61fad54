rtl/lzp_pkg.sv
rtl/lzp_sched.sv
tests/unit/lzp_sched_tb.sv
