model/lzp_model_pkg.sv
tests/model/lzp_model_tb.sv
