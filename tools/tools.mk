# the programs behind the flow's steps; flow/flow.mk and the Makefile use only these names

# synthesis: gatesyn runs tools/synth.tcl with SYNTH_* from the environment
RUN_SYNTHESIS := gatesyn tools/synth.tcl

# layout: laypnr runs an OpenROAD script and exits, with an error code on a Tcl error
RUN_LAYOUT := laypnr -exit

# pictures: openroad draws a DEF without a window
RUN_PICTURE := QT_QPA_PLATFORM=offscreen openroad -no_splash -exit

# scaling and labelling of pictures
RUN_IMAGE := magick

# equivalence of the last netlist of the flow with the RTL
RUN_EQUIVALENCE := bash tools/eqcheck.sh

# settings of the layout tool that the flow's scripts source
LAYOUT_SETTINGS := tools/layout_settings.tcl
