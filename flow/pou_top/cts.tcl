source flow/pou_top/setup.tcl
source flow/pou_top/change_margin.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { return [expr {round($value * $::dbu)}] }

# SLICE CLOCK PINS
# The slices leave clk_core while the tree of the top's own registers is built, and the trunk
# drives them afterwards.
set slice_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "pou_slice"} continue
  set pin [$inst findITerm clk_core]
  lassign [$pin getAvgXY] found x y
  lappend slice_pins [list $x $y $pin]
  $pin disconnect
}
set slice_pins [lsort -integer -index 0 $slice_pins]
if {[llength $slice_pins] != 8} {
  error "expected eight slice clock pins, found [llength $slice_pins]"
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

# REGISTER TREES
set tree_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_L -buf_list $tree_buffers \
  -max_skew 30 -max_slew 60 -apply_ndr root_only
report_cts -out_file $::env(REPORT_DIR)/cts_tree.rpt

# SCAN ORDER
# The chains follow the leaves of the register trees, before the trunk and the matching, so that the
# matching sees the netlist that stays.
set scan_chain_bits {64 65 66 67 68 69 70 71}
set scan_chain_groups {{64 65 66 67 68 69 70} {71}}
source scripts/scan_order.tcl

# TRUNK
# Balanced by construction: the root at the middle of the slice pins, a buffer at the middle of
# each half, one at the middle of each pair, and a run of repeaters on every leg between them and
# on to each slice's clock pin. Repeaters stand at most 50 um apart, so that the trunk's delay is
# mostly cells, as in the top's own tree and the slice's, and follows them from corner to corner.
# Every slice pin sees the same number of buffers over the same length of wire.
set port_net [$block findNet clk_core]
set tree_root ""
foreach load [$port_net getITerms] {
  if {[$load isInputSignal]} {
    set tree_root $load
  }
}
if {$tree_root eq ""} {
  error "clk_core drives no register tree"
}
set pair_x {}
set pin_y [lindex $slice_pins 0 1]
foreach {first second} $slice_pins {
  lappend pair_x [expr {([lindex $first 0] + [lindex $second 0]) / 2}]
}
set half_x [list [expr {([lindex $pair_x 0] + [lindex $pair_x 1]) / 2}] [expr {([lindex $pair_x 2] + [lindex $pair_x 3]) / 2}]]
set root_x [expr {([lindex $half_x 0] + [lindex $half_x 1]) / 2}]
set trunk_y [expr {$pin_y - [um 12]}]
set pair_y [expr {$pin_y - [um 5]}]

set trunk_nets {}
proc trunk_buffer {name master x y input} {
  set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set net [odb::dbNet_create $::block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  lappend ::trunk_nets $net
  return $net
}
set repeater_spacing [um 50]
proc trunk_run {name input x0 x1 y} {
  set count [expr {int(ceil(abs($x1 - $x0) / double($::repeater_spacing))) - 1}]
  set net $input
  for {set step 1} {$step <= $count} {incr step} {
    set x [expr {round($x0 + ($x1 - $x0) * $step / double($count + 1))}]
    set net [trunk_buffer ${name}_repeater$step BUFx12f_ASAP7_75t_L $x $y $net]
  }
  return $net
}

set root_net [trunk_buffer clk_trunk_root BUFx16f_ASAP7_75t_L $root_x $trunk_y $port_net]
set repeaters {}
foreach side {0 1} name {west east} {
  set half [lindex $half_x $side]
  set leg [trunk_run clk_trunk_${name} $root_net $root_x $half $trunk_y]
  lappend repeaters [$::block findInst clk_trunk_${name}_repeater1]
  set half_net [trunk_buffer clk_trunk_${name} BUFx16f_ASAP7_75t_L $half $trunk_y $leg]
  foreach pair [expr {$side == 0 ? {0 1} : {2 3}}] {
    set leg [trunk_run clk_trunk_pair$pair $half_net $half [lindex $pair_x $pair] $trunk_y]
    set pair_net [trunk_buffer clk_trunk_pair$pair BUFx12f_ASAP7_75t_L [lindex $pair_x $pair] $pair_y $leg]
    foreach slice [list [expr {2 * $pair}] [expr {2 * $pair + 1}]] {
      set leg [trunk_run clk_trunk_slice$slice $pair_net [lindex $pair_x $pair] [lindex $slice_pins $slice 0] $pair_y]
      [lindex $slice_pins $slice 2] connect $leg
    }
  }
}
if {[lsearch $repeaters NULL] >= 0} {
  error "a trunk half has no repeater between the root and its buffer"
}
puts "trunk: [llength $trunk_nets] buffers"

# TRUNK WIRES
# Double spacing on the routing layers of the trunk. The kit's width tables allow no double width on
# M4 to M7 (M6 goes from 0.032 to 0.16 um), and the router draws such a rule at the least width with
# no extra spacing at all, so the rule keeps the default width. It goes on before the matching.
create_ndr -name clock_trunk -spacing {M4:M5 0.048 M6 0.064 M7 0.064}
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}

# BRANCH DELAY
# The top's registers hang on a delay chain from the trunk root, so that they are clocked with
# the slices' registers, that is after the trunk and the slice's own insertion delay.
set branch_net $root_net
set branch_cells {}
proc add_branch_stage {} {
  set index [llength $::branch_cells]
  set inst [odb::dbInst_create $::block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] clk_branch_delay$index]
  $inst setLocation [expr {$::root_x + [um 2] * ($index + 1)}] [expr {$::trunk_y - [um 3]}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $::branch_net
  set net [odb::dbNet_create $::block clk_branch_delay${index}_net]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  lappend ::branch_cells $inst
  set ::branch_net $net
}
# A trunk stage goes between the root and the two repeaters, where the top's registers would
# otherwise be clocked after the slices'.
set trunk_feed $root_net
set trunk_delay_cells {}
proc add_trunk_stage {} {
  set index [llength $::trunk_delay_cells]
  set inst [odb::dbInst_create $::block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L] clk_trunk_delay$index]
  $inst setLocation [expr {$::root_x - [um 3] * ($index + 1)}] $::trunk_y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $::trunk_feed
  set net [odb::dbNet_create $::block clk_trunk_delay${index}_net]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  lappend ::trunk_nets $net
  assign_ndr -ndr clock_trunk -net [$net getName]
  lappend ::trunk_delay_cells $inst
  set ::trunk_feed $net
  foreach repeater $::repeaters {
    [$repeater findITerm A] disconnect
    [$repeater findITerm A] connect $net
  }
}
proc connect_branch {} {
  $::tree_root disconnect
  $::tree_root connect $::branch_net
}
connect_branch

# The last stage of either kind is taken out again where it made the matching worse.
proc remove_last_stage {} {
  if {[llength $::branch_cells]} {
    set inst [lindex $::branch_cells end]
    set ::branch_cells [lrange $::branch_cells 0 end-1]
    set ::branch_net [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    connect_branch
  } elseif {[llength $::trunk_delay_cells]} {
    set inst [lindex $::trunk_delay_cells end]
    set ::trunk_delay_cells [lrange $::trunk_delay_cells 0 end-1]
    set ::trunk_feed [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    set ::trunk_nets [lrange $::trunk_nets 0 end-1]
    foreach repeater $::repeaters {
      [$repeater findITerm A] disconnect
      [$repeater findITerm A] connect $::trunk_feed
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
  }
}

# MATCHING
# The slice's registers are clocked at the slice pin's arrival plus the slice's insertion
# delay, read from its timing view as the mean of the shortest and longest clock tree path.
proc table_value {file type slew} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  set arc_pattern [format {timing_type : %s;\s+cell_rise\((\w+)\)\s+\x7b\s+values\("([^"]+)"} $type]
  if {![regexp $arc_pattern $text -> template values]} {
    error "$file has no $type table"
  }
  set template_pattern [format {lu_table_template\(%s\)\s+\x7b[^\x7d]*?index_1\("([^"]+)"} $template]
  if {![regexp $template_pattern $text -> index]} {
    error "$file has no template $template"
  }
  set index [split $index ,]
  set values [split $values ,]
  for {set point 1} {$point < [llength $index] - 1 && [lindex $index $point] < $slew} {incr point} {}
  set x0 [lindex $index [expr {$point - 1}]]
  set x1 [lindex $index $point]
  set y0 [lindex $values [expr {$point - 1}]]
  set y1 [lindex $values $point]
  return [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
}
# The rising edge's arrival at a pin at one corner, midway between its early and late arrivals, read
# as the sign-off helper reads the registers' own.
proc rise_arrival {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
  set head "(clk_core ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    error "no clock arrival at [get_full_name $pin] at $corner"
  }
  return [expr {($early + $late) / 2}]
}
proc slice_register_arrival {corner} {
  set side [expr {$corner eq "slow" ? "max" : "min"}]
  set library [expr {$corner eq "slow" ? $::env(SLICE_LIB) : $::env(SLICE_FAST_LIB)}]
  set total 0.0
  set pins [get_pins u_slice*/clk_core]
  foreach pin $pins {
    set arrival [rise_arrival $pin $corner]
    set slew [get_property $pin slew_$side]
    set insertion [expr {([table_value $library min_clock_tree_path $slew] + [table_value $library max_clock_tree_path $slew]) / 2}]
    set total [expr {$total + $arrival + $insertion}]
  }
  return [expr {$total / [llength $pins]}]
}
proc report_matching {label} {
  set line $label
  foreach corner {slow fast} {
    lappend line $corner [format "slices %.1f top %.1f" [slice_register_arrival $corner] [mean_clock_arrival clk_core $corner]]
  }
  puts [join $line]
  return $line
}

set ::clock_tree_built 1
read_sdc $::env(SDC)
source flow/pou_top/change_margin.tcl
set_propagated_clock [all_clocks]

# Stages go on the branch where the slices' registers are clocked after the top's, and on the trunk
# where they are clocked before. Every count up to eight is tried, each on a legal placement, and the
# count whose larger gap of the two corners is smallest is kept.
proc matching_gaps {} {
  detailed_placement
  estimate_parasitics -placement
  set gaps {}
  foreach corner {slow fast} {
    lappend gaps [expr {[slice_register_arrival $corner] - [mean_clock_arrival clk_core $corner]}]
  }
  return $gaps
}
proc worst_gap {gaps} {
  return [tcl::mathfunc::max {*}[lmap gap $gaps {expr {abs($gap)}}]]
}
set gaps [matching_gaps]
report_matching "branch without delay:"
set tried [list [list 0 [worst_gap $gaps]]]
set mean [expr {([lindex $gaps 0] + [lindex $gaps 1]) / 2}]
for {set count 1} {$count <= 8} {incr count} {
  if {$mean > 0} {
    add_branch_stage
    connect_branch
  } else {
    add_trunk_stage
  }
  set gaps [matching_gaps]
  puts [format "matching: %d stages, gaps %.1f ps at SS and %.1f ps at FF" $count {*}$gaps]
  lappend tried [list $count [worst_gap $gaps]]
}
set best [lindex [lsort -real -index 1 $tried] 0 0]
while {[llength $branch_cells] + [llength $trunk_delay_cells] > $best} {
  remove_last_stage
}

# Repairs may resize or remove cells that were put in by hand, so the trunk and the delay stages are held.
foreach inst [concat [get_cells clk_trunk_*] [get_cells -quiet clk_branch_delay*]] {
  set_dont_touch $inst
}
foreach net $trunk_nets {
  set_dont_touch [get_nets [$net getName]]
}

detailed_placement
estimate_parasitics -placement
set matching [report_matching "branch [llength $branch_cells] and trunk [llength $trunk_delay_cells] delay stages:"]
set file [open $::env(REPORT_DIR)/cts_matching.rpt w]
puts $file $matching
close $file

# CONSTRAINTS BEHIND THE TREE
read_sdc $::env(SDC)
source flow/pou_top/change_margin.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_stage cts_built
report_corners cts_built
report_clock_skew > $::env(REPORT_DIR)/cts_skew.rpt
report_clock_skew -hold >> $::env(REPORT_DIR)/cts_skew.rpt

# TIMING REPAIR
repair_design
repair_timing -setup
# The top keeps 3 ps of hold in hand, not the slice's 6: flat timing reads the top's own paths as
# the top does, and only the slice's inner paths worse.
repair_timing -hold -hold_margin 3
detailed_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_stage cts
report_corners cts
report_clock_skew >> $::env(REPORT_DIR)/cts_skew.rpt
report_matching "after repair:"

# SAVE
write_db $::env(OUTPUT_DB)
