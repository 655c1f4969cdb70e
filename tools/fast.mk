# SYNTHESIS OF THE FAST GRADE
# The standard grade's synthesis rule, run with the fast grade's folders,
# constraints and settings script.
FAST_SYNTH_VARIABLES = SYNTH_RTL_DIR=$(FAST_SRC)/rtl SYNTH_DIR=$(FAST_DIR)/syn SYNTH_NETLIST=$(FAST_DIR)/syn/1_synth.v \
  SYNTH_SDC=fast/constraints/flow.sdc SYNTH_GRADE_SCRIPT=tools/synth_fast.tcl
