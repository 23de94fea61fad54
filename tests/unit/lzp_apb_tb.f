rtl/lzp_sync2.sv
rtl/lzp_reset_sync.sv
rtl/lzp_apb.sv
rtl/lzp_ctrl_cdc.sv
rtl/lzp_status_cdc.sv
tests/unit/lzp_apb_tb.sv
models/asap7_logic_cells.v
