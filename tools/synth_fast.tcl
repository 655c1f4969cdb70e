# Synthesis settings of the 1.1875 GHz grade, sourced by tools/synth.tcl
# after the constraints are read. The trial synthesizes the release 1.1 RTL
# with the standard grade's options at the fast period.
