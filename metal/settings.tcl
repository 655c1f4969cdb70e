# Settings of the metal-only change, sourced after flow/settings.tcl. The
# start is the release 1.4 spare-cell base; nothing here changes a setting
# that the base was built with.

# EDITS
# Every pin that the change connects, with the net that it leaves.
set metal_mapping metal/mapping.csv

# ROUTE
# The global route takes the touched nets on these layers alone, so that the
# masks above them stay as the base has them (specification, "Metal-only
# change").
set metal_route_layers M2-M4

# The router adds a branch to a kept wire where it can. Touched nets that
# match this pattern lose their wires first and are routed whole: the tie
# nets of the used islands, which keep few of their pins, so that their
# wires free the island's tracks.
set metal_rip_nets spare_*_tie_*
