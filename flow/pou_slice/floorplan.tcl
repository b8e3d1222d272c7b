source flow/pou_slice/setup.tcl

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# SIZE
# The outline and every signal pin are kept from an earlier layout (outline.tcl and pins.tcl below), since
# the top is laid out against them. The outline was sized for the cells at 57% after every flop becomes its
# scan twin, beside the SRAMs and their halos, as a 9:1 strip of eight slices (w x h) plus 180 um of channels,
# centre and ends along it, and 26 um of corridor and pin margin across it: 8w + 180 = 9 (h + 26).
source flow/pou_slice/outline.tcl
set halo 2.0
set row_height 0.27
set margin 1.08
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set width [expr {double([$master getWidth]) / $dbu}]
  set height [expr {double([$master getHeight]) / $dbu}]
  set scan [scan_master_of $master]
  if {$scan ne ""} {
    set width [expr {double([$scan getWidth]) / $dbu}]
  }
  set cell_area [expr {$cell_area + $width * $height}]
}
puts [format "floorplan: cells %.0f um2 with scan, die %.3f x %.3f um" $cell_area $die_width $die_height]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# MACROS
# Both SRAMs stand against the west edge, stacked and centred, mirrored so that their pins face the logic.
# The record RAM takes the lower place, next to the release port in the south band.
set record_ram [get_full_name [get_cells -filter "ref_name == fakeram_256x64"]]
set waiter_ram [get_full_name [get_cells -filter "ref_name == fakeram7_256x32"]]
set record_height [expr {double([[[$block findInst $record_ram] getMaster] getHeight]) / $dbu}]
set waiter_height [expr {double([[[$block findInst $waiter_ram] getMaster] getHeight]) / $dbu}]
set stack_height [expr {$record_height + 2 * $halo + $waiter_height}]
set stack_bottom [expr {round(($die_height - $stack_height) / 2 / $row_height) * $row_height}]
place_macro -macro_name $record_ram -location [list $margin $stack_bottom] -orientation MY
place_macro -macro_name $waiter_ram -orientation MY \
  -location [list $margin [expr {$stack_bottom + $record_height + 2 * $halo}]]
foreach name [list $record_ram $waiter_ram] {
  [$block findInst $name] setPlacementStatus FIRM
}

# TAPS
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $halo -halo_width_y $halo

# POWER GRID
source flow/pou_slice/pdn.tcl

# PINS
# Descriptors enter from the north and the centre buses leave south, with the clock in the middle.
# Scan inputs sit on the west edge below the SRAMs and scan outputs above them, clear of the macros' sides.
set_routing_layers -signal M2-M6 -clock M4-M6
set all_ports [lmap bterm [$block getBTerms] { $bterm getName }]
set north [lsearch -all -inline -glob $all_ports desc_*]
set south [lsearch -all -inline -regexp $all_ports {^(rel_|ack_|cfg_|rst_core_n$)}]
set scan_inputs [lsearch -all -inline -regexp $all_ports {^scan_(en|in)}]
set scan_outputs [lsearch -all -inline -glob $all_ports scan_out*]
set middle [expr {$die_width / 2}]
set stack_top [expr {$stack_bottom + $stack_height}]
set_io_pin_constraint -pin_names $north -region top:*
set_io_pin_constraint -pin_names $south -region bottom:*
set_io_pin_constraint -pin_names clk_core -region bottom:[expr {$middle - 2}]-[expr {$middle + 2}]
set_io_pin_constraint -pin_names $scan_inputs -region left:0-[expr {$stack_bottom - $halo}]
set_io_pin_constraint -pin_names $scan_outputs -region left:[expr {$stack_top + $halo}]-$die_height
# The late changes read ports that the base leaves unread, ack_status[1] and cfg_wdata[5:3]. Left free, the
# pin placer put them at the die's corners, up to 70 um from their buses' registers, and the late slice's
# pin registers on spare flops missed setup from cfg_wdata[5]. Each bus stays together, in bit order.
set_io_pin_constraint -group -order -pin_names [lsort -dictionary [lsearch -all -inline -glob $all_ports cfg_wdata*]]
set_io_pin_constraint -group -order -pin_names [lsort -dictionary [lsearch -all -inline -glob $all_ports ack_status*]]

# The pin placer moves most pins on any change of the netlist, so it places only a pin that pins.tcl lacks.
source flow/pou_slice/pins.tcl
place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 1.0 -exclude right:*

# SAVE
write_db $::env(OUTPUT_DB)
