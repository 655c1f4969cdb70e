# Layout settings of the compact derivative: the release 1.1 function at
# 941 ps in the cost-reduced part's slot of 155.520 x 77.760 um. The shared
# settings (flow/settings.tcl) give the platform, pins, power grid and scan;
# this file follows them in every layout session of the derivative and
# changes only what the smaller slot needs. The sizes are derived in the
# specification, section "Compact derivative".

# OUTLINE
# The chip fixes the slot: 2,842 sites by 285 rows inside the same edge
# keep-outs and north and south margins as the standard macro, which gives a
# die of 155.520 x 77.760 um.
set core_width 153.468
set core_height 76.950
# Planned utilization at placement: release 1.1's instances at placement
# (7,288 um2 with the SRAMs and taps) in the 11,809 um2 core, with no credit
# from resynthesis. The floorplan check holds placement to it.
set core_utilization 0.617

# SRAM ROW
# Four pairs at the standard channel (136.0 um), two halos between pairs and
# one at each edge leave 10.99 um in the middle, where the fill register
# column (8.64 um) and its two halos need 10.80 um. The pairs are packed from
# the edges inward, since pairs centred on their columns would overlap.
set sram_row_from_edges 1
set sram_middle_gap 10.80

# CLOCK TREE AND REPAIR
# Hold buffers stay out of the SRAM channels unless they serve an SRAM input
# or a cell of the same channel, as in the fast grade.
set hold_channel_rule 1
