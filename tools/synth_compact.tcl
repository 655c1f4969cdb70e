# Synthesis settings of the compact derivative, sourced by tools/synth.tcl
# after the constraints are read. The derivative synthesizes the release 1.1
# RTL with the standard grade's options at the standard period.
