# Layout settings of the 1.1875 GHz grade. flow/settings.tcl gives the shared
# ones (platform, outline, SRAM places, pins, power grid, scan); this file
# follows it in every layout session of the grade and changes only what the
# grade needs.
