rtl/lzp_pkg.sv
models/fakeram_256x64.v
rtl/lzp_sram_256x64.sv
rtl/lzp_huff_leaves.sv
rtl/lzp_huff_dist.sv
rtl/lzp_huff_merge.sv
rtl/lzp_huff_depth.sv
rtl/lzp_huff.sv
tests/unit/lzp_huff_tb.sv
