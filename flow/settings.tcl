# PLATFORM
set design mdp_slice
set platform $::env(FLOW_HOME)/platforms/asap7
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set vt_tags {R L SL}
set cell_lefs [lmap vt $vt_tags {string cat $platform/lef/asap7sc7p5t_28_ ${vt}_1x_220121a.lef}]
set sram_master fakeregfile_64x64
set sram_lef $platform/lef/$sram_master.lef
set sram_lib $platform/lib/NLDM/$sram_master.lib
foreach {corner tag} {slow SS fast FF} {
  set ${corner}_libs {}
  foreach vt $vt_tags {
    foreach group {AO_211120 INVBUF_220122 OA_211120 SIMPLE_211120} {
      lassign [split $group _] kind date
      lappend ${corner}_libs $platform/lib/NLDM/asap7sc7p5t_${kind}_${vt}VT_${tag}_nldm_$date.lib.gz
    }
    lappend ${corner}_libs $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_${tag}_nldm_220123.lib
  }
}
set rc_script $platform/setRC.tcl
set rcx_rules $platform/rcx_patterns.rules
set klayout_tech $platform/KLayout/asap7.lyt
set site asap7sc7p5t
# The M4 tracks start where the SRAMs' M4 pins fall, with the SRAMs on the
# core's south edge.
set tracks {
  M1 0.009 0.036 0.009 0.036
  M3 0.009 0.036 0.009 0.036
  M4 0.009 0.036 0.042 0.048
  M5 0.012 0.048 0.012 0.048
  M6 0.012 0.048 0.016 0.064
  M7 0.016 0.064 0.016 0.064
  M8 0.116 0.080 0.116 0.080
  M9 0.116 0.080 0.116 0.080
}
# M2 carries seven tracks a row, so its pattern repeats every row height.
set m2_track_offsets {0.045 0.081 0.117 0.153 0.189 0.225 0.270}
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFL* SDFL* ICGx*DC*}
set thread_count 4

# FLOORPLAN
# The outline is frozen with the RTL: the core below was derived from the
# netlist at 53%, less the row since given to the south margin, and the
# floorplan still reports what it would derive now.
set core_utilization 0.53
set core_aspect 2.0
set core_width 162.162
set core_height 81.270
set edge_keepout 1.0
# Two rows stay free under the north pins, so that the M5 straps reach the
# top rails clear of the pins.
set north_margin 0.54
# One row stays free above the south edge, so that the bottom rail, centred
# on the core's edge, lies inside the die. The SRAMs stand on the core's edge.
set south_margin 0.27
set column_count 4

# SRAMS
# Each pair faces a channel that holds the accumulators of both banks.
# Pair p sits under column p: low halves under 0 and 1, high under 2 and 3.
set sram_name_regex {^u_bank(\d)_(lo|hi)\.u_macro$}
set sram_pairs {
  {lo 0 1}
  {lo 2 3}
  {hi 0 1}
  {hi 2 3}
}
set sram_channel 17.28
set sram_middle_gap 12.96
set sram_halo 1.08
# Set, the pairs are packed from the west and east edges inward instead of
# centred on their columns, and sram_middle_gap is the least middle gap.
set sram_row_from_edges 0

# PLACEMENT GUIDES
# Registers join a guide by name, gates by the registers around them. The
# accumulators have no box, since the SRAM pins hold them in the channels,
# but their names stop the lane guides from taking in their adders.
set lane_column_regex {^column\[(\d)\]\.u_column\.(north_operand|pending_operand|half|lane)}
set accumulator_regex {^column\[\d\]\.u_column\.bank\[}
set control_regex {^(u_issue|u_config)\.}
set control_width 8.0
set fill_regex {^u_port_regs\.fill_(data|valid)}
set fill_column_width 8.64
set accumulator_reach 34.0
set guide_gap 2.0
set guide_rounds 4
set guide_fanout 24

# PINS
set clock_port clk
set north_layers {M5 M3}
set side_layers {M4 M6}
set operand_bus n_op_data
set operand_lane_bits 160
set extract_bus n_ext_data
set extract_lane_bits 32
set north_control_ports {n_rst_n n_scan_en n_op_valid n_ext_valid n_credit[0] n_credit[1]}
set fill_buses {
  {w_fill_valid e_fill_valid}
  {w_fill_data e_fill_data}
}
set upper_buses {
  {w_cmd_valid e_cmd_valid}
  {w_cmd_data e_cmd_data}
  {w_inst_idx e_inst_idx}
  {w_scan_in e_scan_out}
}
set fill_pin_band {1.0 27.0}
set upper_pin_band {40.0 60.0}
set pin_length 0.4

# POWER GRID
set rail_width 0.018
# M5 straps at 5.4 um keep the rails short where they end at the SRAM halos.
set m5_width 0.12
set m5_pitch 5.4
set m5_offset 1.35
set m6_width 0.288
set m6_pitch 5.4
set m6_offset 2.7
set m7_width 0.544
set m7_pitch 10.8
set m7_offset 5.4
set sram_m5_width 0.504
set sram_m5_pitch 2.88
set m6_m7_cut_pitch {0.078 0.078}
set supply_pin_layers {M1 M2 M7}

# TAPS AND SCAN
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25
set plain_flop_regex {^DFFHQNx(\d)_ASAP7_75t_(\w+)$}
set scan_flop_format SDFHx%s_ASAP7_75t_%s
set scan_flop_regex {^SDFHx\d_ASAP7_75t_\w+$}
set scan_enable_port n_scan_en
set scan_in_bus w_scan_in
set scan_out_bus e_scan_out
set scan_chain_count 16

# PLACE
set place_density 0.62
set signal_layers M2-M7
set clock_layers M4-M7
set layer_adjustment 0.25
# The fill bus runs straight over the SRAMs on M6, where no lower layer is
# free, so M6 keeps more of its tracks for global routing.
set m6_adjustment 0.10
set picture_width 1000

# CLOCK TREE
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_wire_layer M5
set sram_clock_pins {rclk wclk}
# Each SRAM's clock buffer is sized from this list to bring its clock pins to
# the middle of the register arrivals. Behind the two 25 fF clock pins, BUFx8
# adds about 10 ps to BUFx12 and BUFx4 over 40 ps, so the list stops at x6f.
set sram_clock_buffers {BUFx12_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L}
set sram_clock_candidates 4
set hold_margin 10
# Where this is set, a hold buffer that repair puts into an SRAM channel and
# that serves neither an SRAM input nor a cell of that channel is moved out
# after each hold repair, so that the channels keep their room for the SRAM
# and accumulator wiring.
set hold_channel_rule 0

# ROUTE
set fill_cells {}
foreach vt $vt_tags {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} { lappend fill_cells ${cell}_ASAP7_75t_$vt }
}
set gds_files [lmap vt $vt_tags {string cat $platform/gds/asap7sc7p5t_28_ ${vt}_220121a.gds}]
# The kit's SRAM has no layout; its cell stays empty in the GDS.
set gds_allow_empty {^fakeregfile_}

# ECO
# A repair round on the routed layout opens below these slacks (ps). Hold
# aims above zero because flat timing of abutted slices reads hold inside a
# block a few ps worse than the block alone, and route-stage repair, which
# works on estimated wires, left only about 5 ps.
# Setup aims at 25 ps, because the SRAM clocks at the register middle left
# the routed layout about 14 ps on this timer and sign-off should keep 20.
set eco_setup_target 25
set eco_hold_target 12
foreach name {eco_setup_target eco_hold_target} {
  if {[info exists ::env([string toupper $name])]} { set $name $::env([string toupper $name]) }
}

# GRADE
# A speed grade's own settings follow the shared ones. Unset, as for the
# standard grade, nothing changes.
if {[info exists ::env(LAYOUT_SETTINGS)] && $::env(LAYOUT_SETTINGS) ne ""} { source $::env(LAYOUT_SETTINGS) }
