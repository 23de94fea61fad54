models/fakeram7_2048x39.v
models/fakeram_256x64.v
models/fakeregfile_128x64.v
models/ICGx1_ASAP7_75t_R.v
models/asap7_logic_cells.v
