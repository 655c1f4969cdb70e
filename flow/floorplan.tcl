source [file dirname [info script]]/stage.tcl

# LIBRARIES AND NETLIST
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_lef $sram_lef
foreach lib $slow_libs { read_liberty $lib }
read_liberty $sram_lib
read_verilog $::env(NETLIST)
link_design $design
read_sdc $::env(SDC_FILE)
source $rc_script
set_dont_use $dont_use

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# OUTLINE
# Cell area counts every flop at its scan size, since the swap comes after
# the outline is set.
foreach lib [$db getLibs] {
  set site_object [$lib findSite $site]
  if {$site_object ne "NULL"} break
}
set site_width [$site_object getWidth]
set row_height [$site_object getHeight]
set cell_area 0.0
set sram_area 0.0
set flop_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set sram_area [expr {$sram_area + $area}]
    continue
  }
  if {[regexp $plain_flop_regex [$master getName] -> drive vt]} {
    set scan_master [$db findMaster [format $scan_flop_format $drive $vt]]
    set area [expr {double([$scan_master getWidth]) * [$scan_master getHeight] / $dbu / $dbu}]
    incr flop_count
  }
  set cell_area [expr {$cell_area + $area}]
}

set tap [$db findMaster $tap_master]
set tap_area [expr {double([$tap getWidth]) * [$tap getHeight] / $dbu / $dbu}]
# The core leaves the keep-outs and the north margin out of the die: with
# die width w = a h, (a h - 2 k) (h - m) is the core area, solved for h.
proc outline_height {area aspect keepout margin} {
  set b [expr {$aspect * $margin + 2 * $keepout}]
  return [expr {($b + sqrt($b * $b - 4 * $aspect * (2 * $keepout * $margin - $area))) / (2 * $aspect)}]
}
set logic_area [expr {$cell_area + $sram_area}]
set margins [expr {$north_margin + $south_margin}]
set height [outline_height [expr {$logic_area / $core_utilization}] $core_aspect $edge_keepout $margins]
set rows [expr {int(ceil(($height - $margins) * $dbu / $row_height / 2.0)) * 2}]
# Every row piece gets an end cap at both ends, and SRAMs cut the rows beside them.
set sram_count [llength [lsearch -all [lmap inst [$block getInsts] {[$inst getMaster] isBlock}] 1]]
set sram_rows [expr {int(ceil(([[$db findMaster $sram_master] getHeight] + $sram_halo * $dbu) / $row_height))}]
set tap_count [expr {$rows * (2 + int(ceil($core_aspect * $height / (2.0 * $tap_distance)))) + 2 * $sram_count * $sram_rows}]
set core_area [expr {($logic_area + $tap_count * $tap_area) / $core_utilization}]
set height [outline_height $core_area $core_aspect $edge_keepout $margins]
set rows [expr {int(round(($height - $margins) * $dbu / $row_height / 2.0)) * 2}]
set derived_height [expr {$rows * $row_height / double($dbu)}]
set sites [expr {int(round(($core_aspect * ($derived_height + $margins) - 2 * $edge_keepout) * $dbu / $site_width))}]
set derived_width [expr {$sites * $site_width / double($dbu)}]
if {$core_width eq ""} {
  set core_width $derived_width
  set core_height $derived_height
}
# Rows start on the site grid, so the core sits a whole number of sites in.
set core_inset [expr {ceil($edge_keepout * $dbu / $site_width) * $site_width / double($dbu)}]
set die_width [expr {$core_width + 2 * $core_inset}]
set die_height [expr {$core_height + $margins}]
set outline [open $reports/2_outline.txt w]
puts $outline [format "cells %d (%d flops at scan size) %.1f um2" [llength [$block getInsts]] $flop_count $cell_area]
puts $outline [format "srams %.1f um2" $sram_area]
puts $outline [format "taps estimated %d, %.1f um2" $tap_count [expr {$tap_count * $tap_area}]]
puts $outline [format "derived core %.3f x %.3f um (%d rows, %d sites) at %.0f%%" \
  $derived_width $derived_height $rows $sites [expr {100 * $core_utilization}]]
puts $outline [format "used core %.3f x %.3f um, die %.3f x %.3f um" $core_width $core_height $die_width $die_height]
close $outline

initialize_floorplan -site $site -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_inset $south_margin [expr {$core_inset + $core_width}] [expr {$south_margin + $core_height}]]

# TRACKS
foreach {layer x_offset x_pitch y_offset y_pitch} $tracks {
  make_tracks $layer -x_offset $x_offset -x_pitch $x_pitch -y_offset $y_offset -y_pitch $y_pitch
}
foreach y_offset $m2_track_offsets {
  make_tracks M2 -x_offset 0.009 -x_pitch 0.036 -y_offset $y_offset -y_pitch 0.270
}

# SRAMS
set column_width [expr {$core_width / $column_count}]
set srams [lsort [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} continue
  set inst
}]]
set sram_width [expr {[[$db findMaster $sram_master] getWidth] / double($dbu)}]
set sram_height [expr {[[$db findMaster $sram_master] getHeight] / double($dbu)}]
set placed_srams 0
set pair_width [expr {2 * $sram_width + $sram_channel}]
set core_middle [expr {$core_inset + $core_width / 2}]
# Packed from the edges, the west half of the row goes east from the west
# edge and the east half west from the east edge, each pair a channel wide and
# two halos from the next, and the middle gap takes what is left. Every edge
# is rounded away from its neighbour onto the site grid.
set site_um [expr {$site_width / double($dbu)}]
proc grid_up {value grid} { return [expr {ceil($value / $grid - 1e-6) * $grid}] }
proc grid_down {value grid} { return [expr {floor($value / $grid + 1e-6) * $grid}] }
set packed_places {}
if {$sram_row_from_edges} {
  set west_cursor [expr {$core_inset + $sram_halo}]
  set east_cursor [expr {$core_inset + $core_width - $sram_halo}]
  for {set column 0} {$column < $column_count / 2} {incr column} {
    set west_x [grid_up $west_cursor $site_um]
    set east_x [grid_up [expr {$west_x + $sram_width + $sram_channel}] $site_um]
    dict set packed_places $column [list $west_x $east_x]
    set west_cursor [expr {$east_x + $sram_width + 2 * $sram_halo}]
    set column_east [expr {$column_count - 1 - $column}]
    set east_x [grid_down [expr {$east_cursor - $sram_width}] $site_um]
    set west_x [grid_down [expr {$east_x - $sram_channel - $sram_width}] $site_um]
    dict set packed_places $column_east [list $west_x $east_x]
    set east_cursor [expr {$west_x - 2 * $sram_halo}]
  }
  set gap [expr {$east_cursor - $west_cursor + 4 * $sram_halo}]
  set outline [open $reports/2_outline.txt a]
  puts $outline [format "sram row packed from the edges: middle gap %.3f um between SRAM edges, planned at least %.3f um" \
    $gap $sram_middle_gap]
  close $outline
  if {$gap < $sram_middle_gap - 1e-6} {
    error [format "the SRAM row leaves a middle gap of %.3f um, under the planned %.3f um" $gap $sram_middle_gap]
  }
}
set column 0
foreach pair $sram_pairs {
  lassign $pair half west_bank east_bank
  if {$sram_row_from_edges} {
    lassign [dict get $packed_places $column] west_x east_x
  } else {
    # The two pairs next to the middle leave the fill column between them.
    if {$column == $column_count / 2 - 1} {
      set middle [expr {$core_middle - $sram_middle_gap / 2 - $pair_width / 2}]
    } elseif {$column == $column_count / 2} {
      set middle [expr {$core_middle + $sram_middle_gap / 2 + $pair_width / 2}]
    } else {
      set middle [expr {$core_inset + ($column + 0.5) * $column_width}]
    }
    set west_x [snap [expr {$middle - $sram_channel / 2 - $sram_width}] $site_width]
    set east_x [snap [expr {$middle + $sram_channel / 2}] $site_width]
  }
  foreach inst $srams {
    if {![regexp $sram_name_regex [plain_name $inst] -> bank inst_half] || $inst_half ne $half} continue
    if {$bank == $west_bank} {
      place_macro -macro_name [$inst getName] -location [list $west_x $south_margin] -orientation MY -exact
    } elseif {$bank == $east_bank} {
      place_macro -macro_name [$inst getName] -location [list $east_x $south_margin] -orientation R0 -exact
    } else {
      continue
    }
    incr placed_srams
  }
  incr column
}
if {$placed_srams != [llength $srams]} {
  error "placed $placed_srams of [llength $srams] SRAMs; check sram_name_regex"
}
check_macros

# PINS
set die_middle [expr {$die_width / 2}]
spread_pins north [list $clock_port] M5 [expr {$die_middle - 0.024}] [expr {$die_middle + 0.024}]

set margin 1.0
for {set column 0} {$column < $column_count} {incr column} {
  set pins {}
  if {$column == 0} {
    set pins $north_control_ports
  }
  for {set bit 0} {$bit < $operand_lane_bits} {incr bit} {
    lappend pins "$operand_bus\[[expr {$column * $operand_lane_bits + $bit}]\]"
  }
  for {set bit 0} {$bit < $extract_lane_bits} {incr bit} {
    lappend pins "$extract_bus\[[expr {$column * $extract_lane_bits + $bit}]\]"
  }
  set low [expr {$core_inset + $column * $column_width + $margin}]
  set high [expr {$core_inset + ($column + 1) * $column_width - $margin}]
  # clock track kept free
  if {$column == $column_count / 2 - 1} { set high [expr {$high - $margin}] }
  if {$column == $column_count / 2} { set low [expr {$low + $margin}] }
  spread_pins north $pins $north_layers $low $high
}

set west_fill {}
set east_fill {}
foreach pair $fill_buses {
  lappend west_fill {*}[bus_bits [lindex $pair 0]]
  lappend east_fill {*}[bus_bits [lindex $pair 1]]
}
set west_upper {}
set east_upper {}
foreach pair $upper_buses {
  lappend west_upper {*}[bus_bits [lindex $pair 0]]
  lappend east_upper {*}[bus_bits [lindex $pair 1]]
}
foreach edge {west east} {
  spread_pins $edge [set ${edge}_fill] $side_layers {*}$fill_pin_band
  spread_pins $edge [set ${edge}_upper] $side_layers {*}$upper_pin_band
}
check_pins_placed

# KEEP-OUTS
create_blockage -region [list 0 0 $core_inset $die_height]
create_blockage -region [list [expr {$die_width - $core_inset}] 0 $die_width $die_height]

# TAPS
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $sram_halo -halo_width_y $sram_halo

# POWER GRID
source [file dirname [info script]]/pdn.tcl
report_fill_band [list 0 0 $die_width [expr {$sram_height + $sram_halo}]] $reports/2_fill_band.txt

# SCAN FLOPS
source [file dirname [info script]]/scan_swap.tcl

global_connect
check_supply_pins

# PLACEMENT GUIDES
source [file dirname [info script]]/guides.tcl

report_design_area
report_utilization $reports/2_floorplan_area.txt
write_db $results/2_floorplan.odb
write_def $results/2_floorplan.def
