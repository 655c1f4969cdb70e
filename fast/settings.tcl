# Layout settings of the 1.1875 GHz grade. flow/settings.tcl gives the shared
# ones (platform, outline, SRAM places, pins, power grid, scan); this file
# follows it in every layout session of the grade and changes only what the
# grade needs.

# CLOCK TREE AND REPAIR
# The fast grade keeps hold buffers out of the SRAM channels unless they serve
# an SRAM input or a cell of the same channel.
set hold_channel_rule 1
