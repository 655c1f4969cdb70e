source [file dirname [info script]]/settings.tcl
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_lef $sram_lef
read_def $::env(DEF_FILE)

# Cells, SRAMs, pins and the guide boxes; the grid would hide them.
save_image -width $picture_width \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Instances/Physical/* false} \
  -display_option {Misc/Instances/Names false} -display_option {Misc/Regions true} \
  [file normalize $::env(PICTURE)]
