model/lzp_model_pkg.sv
tb/lzp_tb_pkg.sv
tb/einbeck_lzp_tb.sv
