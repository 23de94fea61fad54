# simulator commands
SIM := poppy sim
SIM_ARGS :=
VERILATOR := verilator
VERILATOR_ARGS := --binary --timing -Wno-fatal -j 4
