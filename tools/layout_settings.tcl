# laypnr settings sourced by the layout steps (flow.mk passes this file as LAYOUT_SETTINGS).
# Placement and repair keep the synthesized logic and pin order, and only size and buffer,
# so that eqcheck follows the netlist with the stages of synthesis as hints.
set_opt_config -keep_logic 1
