rtl/lzp_pkg.sv
models/fakeregfile_128x64.v
rtl/lzp_rf_128x64.sv
rtl/lzp_hist.sv
tests/unit/lzp_hist_tb.sv
