source flow/pou_top/setup.tcl

# STRIP SIZE
# Eight slices in one row under the north edge's port band, the centre between slices 3 and 4,
# and the corridor along the south edge under all of them.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set slice_master [[ord::get_db] findMaster pou_slice]
set slice_width [expr {double([$slice_master getWidth]) / $dbu}]
set slice_height [expr {double([$slice_master getHeight]) / $dbu}]
set site_width 0.054
set row_height 0.270
set channel 10.0
set centre 90.0
set corridor 24.0
set end_space 8.0
set edge_space 1.08
# The port band along the north edge holds the descriptor ports' buffers above each slice: the
# 2 um halo and five rows.
set port_band 3.51

set core_width [expr {2 * $end_space + 8 * $slice_width + 6 * $channel + $centre}]
set core_height [expr {$corridor + $slice_height + $port_band}]
set sites [expr {int(ceil($core_width / $site_width))}]
set rows [expr {int(ceil($core_height / $row_height))}]
initialize_floorplan -site asap7sc7p5t -rows $rows -sites $sites -core_space $edge_space
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]
puts [format "floorplan: die %.2f x %.2f um, slice %.2f x %.2f um" $die_width $die_height $slice_width $slice_height]

# SLICES
# Slices 0 to 3 are placed as drawn and 4 to 7 mirrored, so that every slice has its SRAMs on
# its outer side and the south pins of both halves mirror about the centre.
set slice_y [expr {$core_top - $port_band - $slice_height}]
set centre_left [expr {$core_left + $end_space + 4 * $slice_width + 3 * $channel}]
set centre_right [expr {$centre_left + $centre}]
set slices [lsort -dictionary [lmap inst [get_cells u_slice*] {get_full_name $inst}]]
foreach name $slices {
  regexp {u_slice(\d+)} $name -> index
  if {$index < 4} {
    set x [expr {$core_left + $end_space + $index * ($slice_width + $channel)}]
    set orientation R0
  } else {
    set x [expr {$centre_right + ($index - 4) * ($slice_width + $channel)}]
    set orientation MY
  }
  place_macro -macro_name $name -location [list $x $slice_y] -orientation $orientation
  [$block findInst $name] setPlacementStatus FIRM
}

# ROWS AND TAPS
# A 2 um halo keeps rows off the slice edges. The channels and the strip ends beside the
# slices keep no rows, which leaves the centre, the corridor and the port band for cells.
set halo 2.0
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $halo -halo_width_y $halo -row_min_width 14

foreach name $slices {
  set box [[$block findInst $name] getBBox]
  set x0 [expr {max(0.0, double([$box xMin]) / $dbu - $halo)}]
  set y0 [expr {double([$box yMin]) / $dbu - $halo}]
  set x1 [expr {double([$box xMax]) / $dbu + $halo}]
  set y1 [expr {double([$box yMax]) / $dbu + $halo}]
  create_blockage -region [list $x0 $y0 $x1 $y1]
}

# LAYERS
# The slices own M1 to M6 under their outlines; the top routes on M2 to M7.
set_routing_layers -signal M2-M7 -clock M4-M7

# DESCRIPTOR PINS
# Each descriptor port sits on the north edge straight above the slice pin that it feeds.
foreach name $slices {
  foreach iterm [[$block findInst $name] getITerms] {
    if {![string match desc* [[$iterm getMTerm] getName]]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    foreach bterm [$net getBTerms] {
      set box [$iterm getBBox]
      set x [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}]
      place_pin -pin_name [$bterm getName] -layer M5 -location [list $x $die_height] -force_to_die_boundary
    }
  }
}

# OTHER PINS
# Fabric, core clock and core reset at the middle of the south edge, under the centre.
# The region stops 1 um inside the centre, because the placer snaps a pin to the nearest track.
set south {clk_core rst_core_n fab_req0_* fab_req1_* fab_rsp_*}
set_io_pin_constraint -pin_names [get_ports $south] -region bottom:[expr {$centre_left + 1.0}]-[expr {$centre_right - 1.0}]

# Register port, its clock and reset, the test controls, the chains of slices 0 to 3 and
# the top's own chains on the west edge; the chains of slices 4 to 7 on the east edge.
set west {clk_reg rst_reg_n reg_* scan_en test_mode}
set east {}
for {set bit 0} {$bit < 72} {incr bit} {
  if {$bit >= 32 && $bit < 64} {
    lappend east scan_in\[$bit\] scan_out\[$bit\]
  } else {
    lappend west scan_in\[$bit\] scan_out\[$bit\]
  }
}
set_io_pin_constraint -pin_names [get_ports $west] -region left:*
set_io_pin_constraint -pin_names [get_ports $east] -region right:*
place_pins -hor_layers {M4 M6} -ver_layers {M5} -corner_avoidance 2 -min_distance 2 -min_distance_in_tracks

# POWER GRID
source flow/pou_top/power.tcl

# SCAN FLOPS
source scripts/scan_swap.tcl

# CORE RESET
# The core reset synchronizer and its distribution stage stay within 15 um of rst_core_n at the
# south centre, so that the stage register is as far from slice 0 as from slice 7.
set pin_box [[lindex [[$block findBTerm rst_core_n] getBPins] 0] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set reach [expr {int(15 * $dbu)}]
set region [odb::dbRegion_create $block core_reset]
odb::dbBox_create $region [expr {$pin_x - $reach}] [$core yMin] [expr {$pin_x + $reach}] [expr {[$core yMin] + $reach}]
set group [odb::dbGroup_create $region core_reset]
foreach cell [get_cells {u_core_reset_sync.* rst_core_stage_n*}] {
  $group addInst [$block findInst [get_full_name $cell]]
}

# SAVE
write_db $::env(OUTPUT_DB)
write_def [file rootname $::env(OUTPUT_DB)].def
