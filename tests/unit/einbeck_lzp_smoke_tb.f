-f rtl/files.f
-f models/models.f
model/lzp_model_pkg.sv
tests/unit/einbeck_lzp_smoke_tb.sv
