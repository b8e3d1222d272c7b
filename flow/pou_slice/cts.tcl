source flow/pou_slice/setup.tcl
source flow/pou_slice/change_margin.tcl

set block [ord::get_db_block]

# SRAM CLOCK PINS
# The SRAMs leave the tree while it is built, so that it does not give them a macro branch of their own
# clocked well before the flops. They join the register tree at its nearest leaf afterwards.
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  lappend sram_clock_pins $pin
  $pin disconnect
}

# CLOCK GATES IN ONE FLAVOUR
# The tree is built of LVT buffers. A clock gate in SLVT or RVT scales differently between corners,
# so a gated leaf that matches an ungated one at SS runs ahead of it at FF, and registers beside it
# take hold buffers on setup-critical paths. Every gate is made LVT, and the sizer keeps it so.
set_dont_use {ICG*_ASAP7_75t_SL ICG*_ASAP7_75t_R}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regsub {^(ICG\w+)_ASAP7_75t_(R|SL)$} $name {\1_ASAP7_75t_L} lvt]} continue
  set master [[ord::get_db] findMaster $lvt]
  if {$master eq "NULL"} {
    error "clock gate $name has no LVT twin"
  }
  $inst swapMaster $master
}

# CLOCK TREE
# Skew is bounded so that the port registers stay near the mean arrival, and the slew aim at SS keeps
# the clock pins well under the limit at the typical corner.
set tree_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_L -buf_list $tree_buffers \
  -max_skew 30 -max_slew 60 -apply_ndr root_only
report_cts -out_file $::env(REPORT_DIR)/cts_tree.rpt

# SRAMS ON THE TREE
# Each SRAM clock pin goes onto the output net of the leaf buffer nearest to it.
set leaves {}
foreach inst [$block getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]]} continue
  set output [$inst findITerm Y]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
  set net [$output getNet]
  if {[$net getSigType] ne "CLOCK"} continue
  foreach load [$net getITerms] {
    if {[[$load getMTerm] getName] eq "CLK" && [[$load getInst] findITerm SI] ne "NULL"} {
      lappend leaves $inst
      break
    }
  }
}
foreach pin $sram_clock_pins {
  lassign [$pin getAvgXY] found pin_x pin_y
  set best ""
  set best_distance 0
  foreach leaf $leaves {
    lassign [$leaf getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  $pin connect [[$best findITerm Y] getNet]
  puts [format "sram clock: %s on %s, %.1f um away" [[$pin getInst] getName] [$best getName] \
    [expr {double($best_distance) / [$block getDbUnitsPerMicron]}]]
}

# SCAN ORDER
set ::clock_tree_built 1
read_sdc $::env(SDC)
source flow/pou_slice/change_margin.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set scan_chain_bits {0 1 2 3 4 5 6 7}
source scripts/scan_order.tcl

# CONSTRAINTS BEHIND THE TREE
read_sdc $::env(SDC)
source flow/pou_slice/change_margin.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_stage cts_built
report_corners cts_built
report_clock_skew > $::env(REPORT_DIR)/cts_skew.rpt
report_clock_skew -hold >> $::env(REPORT_DIR)/cts_skew.rpt
foreach corner {slow fast} {
  puts [format "clock latency %s: mean %.1f ps" $corner [mean_clock_arrival clk_core $corner]]
}

# TIMING REPAIR
# Hold keeps 6 ps in hand because flat timing reads hold inside a block 4 to 6 ps worse than the block alone.
repair_design
repair_timing -setup
repair_timing -hold -hold_margin 6
detailed_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_stage cts
report_corners cts
report_clock_skew >> $::env(REPORT_DIR)/cts_skew.rpt
foreach corner {slow fast} {
  puts [format "clock latency %s: mean %.1f ps" $corner [mean_clock_arrival clk_core $corner]]
}

# SAVE
write_db $::env(OUTPUT_DB)
