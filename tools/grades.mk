# SYNTHESIS OF A DERIVED GRADE
# The standard grade's synthesis rule, run with the grade's folders,
# constraints and settings script. grade_synth_variables NAME
grade_synth_variables = SYNTH_RTL_DIR=build/$(1)/src/rtl SYNTH_DIR=build/$(1)/syn SYNTH_NETLIST=build/$(1)/syn/1_synth.v \
  SYNTH_SDC=$(1)/constraints/flow.sdc SYNTH_GRADE_SCRIPT=tools/synth_$(1).tcl
