# Settings of the spare-cell base, sourced after flow/settings.tcl. The base
# is the release 1.1 routed layout with islands of spare cells in its free
# sites; nothing here changes a setting that the 1.1 layout was built with.

# SPARE CELLS
# Every spare instance starts with this prefix, so that a metal-only change,
# the frozen check and the own checks find the spares by name.
set spare_prefix spare_

# Island mix: kind, cell, count, the tie that holds its inputs, its inputs.
# The mix is sized from the mapping of release 1.1's change onto one island
# (specification, "Spare-cell base"). Inputs are held through the island's
# own tie cells, never straight to a rail, so that every output stands at a
# fixed level; outputs are open. The ties are split so that each drives
# eighteen inputs. The flop's clock is held low, so the clock tree is not
# changed.
set spare_mix {
  nand2 NAND2x1_ASAP7_75t_R 3 high {A B}
  nor2 NOR2x1_ASAP7_75t_R 3 low {A B}
  inv INVx1_ASAP7_75t_R 3 high {A}
  aoi22 AOI22x1_ASAP7_75t_R 1 high {A1 A2 B1 B2}
  oai22 OAI22x1_ASAP7_75t_R 1 low {A1 A2 B1 B2}
  aoi21 AOI21x1_ASAP7_75t_R 1 high {A1 A2 B}
  oai21 OAI21x1_ASAP7_75t_R 1 low {A1 A2 B}
  xor2 XOR2x1_ASAP7_75t_R 1 high {A B}
  buf BUFx2_ASAP7_75t_R 1 low {A}
  sdff SDFHx1_ASAP7_75t_R 1 low {CLK D SE SI}
  tiehi TIEHIx1_ASAP7_75t_R 1 - {}
  tielo TIELOx1_ASAP7_75t_R 1 - {}
}
set spare_tie_high {tiehi H}
set spare_tie_low {tielo L}

# Islands of each region (specification, "Spare-cell base"): across and
# down in a column's logic region, down the configuration strip, upper and
# lower in an SRAM channel, one in each gap between neighbouring SRAM pairs,
# one in the fill register column and one in each fill port strip.
set spare_column_grid {2 3}
set spare_control_count 3
set spare_channel_count 2

# Fill and decap are taken out in a window around each planned point, grown
# by a step until the free row length in it is this many times the island's
# width, and put back once the tie nets are routed.
set spare_window_start 1.5
set spare_window_step 0.5
set spare_window_room 2.5

# Every cell of the logic region, the SRAM channels and the fill band must
# have an island within this routed (Manhattan) distance, in um.
set spare_reach 20.0
