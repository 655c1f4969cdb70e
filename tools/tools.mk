# Tool-specific make rules, one fragment for each step.
include tools/synth.mk
include tools/layout.mk
include tools/views.mk
include tools/sim.mk
-include tools/checks.mk
include tools/grades.mk
