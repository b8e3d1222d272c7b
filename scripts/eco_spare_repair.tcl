set block [ord::get_db_block]
set dbu [$block getDefUnits]

# ENDPOINTS BELOW A MARGIN
proc spare_endpoints {side scene margin} {
  with_output_to_variable ends {report_checks -path_delay $side -scenes $scene -slack_max $margin \
    -group_path_count 100000 -format end}
  set found {}
  foreach line [split $ends "\n"] {
    if {[regexp {^(\S+/\S+)\s.*\s(-?[\d.]+) \((VIOLATED|MET)\)} $line -> endpoint slack]} {
      lappend found [list $endpoint $slack]
    }
  }
  return $found
}

proc spare_iterm {pin_name} {
  set slash [string last / $pin_name]
  set inst [[ord::get_db_block] findInst [string map {\\ {}} [string range $pin_name 0 [expr {$slash - 1}]]]]
  if {$inst eq "NULL"} {
    return NULL
  }
  return [$inst findITerm [string range $pin_name [expr {$slash + 1}] end]]
}

# FREE BUFFERS
proc free_buffers {} {
  set buffers {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$inst getName]] && [string match BUF* [[$inst getMaster] getName]]} {
      set input [$inst findITerm A]
      if {[$input getNet] ne "NULL" && [string match spare_*_lo [[$input getNet] getName]]} {
        lappend buffers $inst
      }
    }
  }
  return $buffers
}

proc nearest_of {insts x y} {
  set best NULL
  set best_distance -1
  foreach inst $insts {
    lassign [$inst getLocation] sx sy
    set distance [expr {abs($sx - $x) + abs($sy - $y)}]
    if {$best_distance < 0 || $distance < $best_distance} {
      set best_distance $distance
      set best $inst
    }
  }
  return [list $best $best_distance]
}

# INPUT PORTS
# Every input port of the base meets a buffer first. A port that the base left unread and a change now reads
# (the slice's ack_status[1] and cfg_wdata[5:3]) would drive a spare directly, so those spare loads take the
# free spare buffer that adds the least wire between the port's pin and them, a BUFx4 if one adds at most
# 10 um more, since the port's own budget leaves the buffer little time. Scan and clock pins of spare flops
# stay as the base wired them.
set port_buffers 0
global_route -start_incremental
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set loads [lmap iterm [$net getITerms] {
    expr {[regexp {^spare_\d+_\d+$} [[$iterm getInst] getName]] && ![string match BUF* [[[$iterm getInst] getMaster] getName]]
          && [lsearch -exact {CLK SE SI} [[$iterm getMTerm] getName]] < 0 ? $iterm : [continue]}
  }]
  if {![llength $loads]} {
    continue
  }
  set box [$bterm getBBox]
  set px [expr {([$box xMin] + [$box xMax]) / 2}]
  set py [expr {([$box yMin] + [$box yMax]) / 2}]
  set lx 0
  set ly 0
  foreach iterm $loads {
    lassign [[$iterm getInst] getLocation] x y
    incr lx $x
    incr ly $y
  }
  set lx [expr {$lx / [llength $loads]}]
  set ly [expr {$ly / [llength $loads]}]
  set spare NULL
  set best -1
  set wires {}
  foreach buffer [free_buffers] {
    lassign [$buffer getLocation] bx by
    set wire [expr {abs($bx - $px) + abs($by - $py) + abs($bx - $lx) + abs($by - $ly)}]
    lappend wires [list $buffer $wire]
    if {$best < 0 || $wire < $best} {
      set best $wire
      set spare $buffer
    }
  }
  foreach entry [lsort -integer -index 1 $wires] {
    lassign $entry buffer wire
    if {$wire > $best + 10 * $dbu} {
      break
    }
    if {[string match BUFx4* [[$buffer getMaster] getName]]} {
      set spare $buffer
      break
    }
  }
  if {$spare eq "NULL"} {
    error "spare repair: no free spare buffer for input port [$bterm getName]"
  }
  lassign [$spare getLocation] bx by
  set distance [expr {abs($bx - $px) + abs($by - $py)}]
  set branch [odb::dbNet_create $block "${::spare_report}_port_net_[incr port_buffers]"]
  $spare setDoNotTouch 0
  set input [$spare findITerm A]
  set tie [$input getNet]
  $tie setDoNotTouch 0
  $input disconnect
  $tie setDoNotTouch 1
  $input connect $net
  [$spare findITerm Y] connect $branch
  foreach iterm $loads {
    set load [$iterm getInst]
    set kept [$load isDoNotTouch]
    $load setDoNotTouch 0
    $iterm disconnect
    $iterm connect $branch
    $load setDoNotTouch $kept
  }
  $spare setDoNotTouch 1
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  puts [format "spare repair: input port %s meets %s, %.1f um away, ahead of %d loads" [$bterm getName] \
    [$spare getName] [expr {double($distance) / $dbu}] [llength $loads]]
}
global_route -end_incremental
puts "spare repair: $port_buffers spare buffers at input ports"

# FANOUT
# A spare gate that drives more than 10 loads for each unit of its drive (an INVx1 at 26 loads gave 0.364 ns
# of slew at SS, against 0.32) hands them to free spare buffers, so that no spare drives past the limit: the loads are split in halves across the longer side of their box until each part holds at
# most 8, and each part takes the free spare buffer nearest the middle of its loads. The gate then drives
# only the buffers. A rewired base net can have dozens of loads across the slice (49 on one decode). A base
# cell that the patch gave more than four spare gate loads hands those to spare buffers the same way and
# keeps its own: the top's answered decode, an AOI21x1, took 18 spare AND4s and 192 ps at SS.
proc load_parts {loads limit} {
  if {[llength $loads] <= $limit} {
    return [list $loads]
  }
  set xs [lmap iterm $loads { lindex [[$iterm getInst] getLocation] 0 }]
  set ys [lmap iterm $loads { lindex [[$iterm getInst] getLocation] 1 }]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set sorted [lsort -integer -index 1 [lmap iterm $loads { list $iterm [lindex [[$iterm getInst] getLocation] $axis] }]]
  set half [expr {[llength $sorted] / 2}]
  set low [lmap entry [lrange $sorted 0 [expr {$half - 1}]] { lindex $entry 0 }]
  set high [lmap entry [lrange $sorted $half end] { lindex $entry 0 }]
  return [concat [load_parts $low $limit] [load_parts $high $limit]]
}

set split 0
global_route -start_incremental
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [string match spare_*_lo [$net getName]]} {
    continue
  }
  set driver NULL
  set loads {}
  set spare_loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } else {
      lappend loads $iterm
      if {[regexp {^spare_\d+_\d+$} [[$iterm getInst] getName]] && [[$iterm getInst] findITerm CLK] eq "NULL"} {
        lappend spare_loads $iterm
      }
    }
  }
  if {$driver eq "NULL"} {
    continue
  }
  if {[regexp {^spare_\d+_\d+$} [[$driver getInst] getName]]} {
    set drive 1
    regexp {x(\d+)f?_ASAP7} [[[$driver getInst] getMaster] getName] -> drive
    if {[llength $loads] <= 10 * $drive} {
      continue
    }
  } elseif {[llength $spare_loads] > 4} {
    set loads $spare_loads
  } else {
    continue
  }
  set before $split
  set buffers [free_buffers]
  foreach members [load_parts $loads 8] {
    set x 0
    set y 0
    foreach iterm $members {
      lassign [[$iterm getInst] getLocation] lx ly
      incr x $lx
      incr y $ly
    }
    set x [expr {$x / [llength $members]}]
    set y [expr {$y / [llength $members]}]
    lassign [nearest_of $buffers $x $y] spare distance
    if {$spare eq "NULL"} {
      puts "spare repair: no free spare buffer for [llength $members] loads of [$net getName]"
      continue
    }
    set buffers [lsearch -all -inline -not -exact $buffers $spare]
    set branch [odb::dbNet_create $block "${::spare_report}_fanout_net_[incr split]"]
    $spare setDoNotTouch 0
    set input [$spare findITerm A]
    set tie [$input getNet]
    $tie setDoNotTouch 0
    $input disconnect
    $tie setDoNotTouch 1
    $input connect $net
    [$spare findITerm Y] connect $branch
    foreach iterm $members {
      $iterm disconnect
      $iterm connect $branch
    }
    $spare setDoNotTouch 1
    puts [format "spare repair: %d loads of %s behind %s, %.1f um from their middle" [llength $members] \
      [$net getName] [$spare getName] [expr {double($distance) / $dbu}]]
  }
  if {$split > $before && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
if {$split || $port_buffers} {
  detailed_route -output_drc $::env(REPORT_DIR)/${::spare_report}_fanout_drc.rpt -verbose 1
}
puts "spare repair: $split spare buffers for fanout"

# SETUP ROUNDS
# A spare gate on a path that misses setup at the slow corner hands its connections to the nearest free SLVT
# spare of its function within 15 um. Its inputs go back to its group's tie net.
proc spare_gate_free {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![string match spare_*_lo [$net getName]]} {
        return 0
      }
    }
  }
  return 1
}

proc spare_swap {used spare} {
  regexp {^(spare_\d+)_} [$used getName] -> group
  set tie [[ord::get_db_block] findNet ${group}_lo]
  $spare setDoNotTouch 0
  $used setDoNotTouch 0
  foreach iterm [$used getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set target [$spare findITerm [[$iterm getMTerm] getName]]
    $iterm disconnect
    if {[$target getNet] ne "NULL"} {
      set old [$target getNet]
      $old setDoNotTouch 0
      $target disconnect
      $old setDoNotTouch 1
    }
    $target connect $net
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    if {[$iterm isInputSignal]} {
      $tie setDoNotTouch 0
      $iterm connect $tie
      $tie setDoNotTouch 1
    }
  }
  $used setDoNotTouch 1
}

set swapped 0
for {set round 1} {$round <= 3} {incr round} {
  extract_parasitics -for_timing
  set misses [spare_endpoints max slow $::spare_setup_margin]
  puts "spare repair: setup round $round, [llength $misses] endpoints below $::spare_setup_margin ps of setup"
  if {![llength $misses]} {
    break
  }
  set slow_spares {}
  foreach miss $misses {
    foreach path [find_timing_paths -path_delay max -group_path_count 1 -to [get_pins [lindex $miss 0]]] {
      foreach point [get_property $path points] {
        set name [get_full_name [get_cells -of_objects [get_property $point pin]]]
        if {[regexp {^spare_\d+_\d+$} $name] && [lsearch -exact $slow_spares $name] < 0} {
          set inst [$block findInst $name]
          if {![string match *_SL [[$inst getMaster] getName]] && [$inst findITerm CLK] eq "NULL"} {
            lappend slow_spares $name
          }
        }
      }
    }
  }
  set free {}
  foreach inst [$block getInsts] {
    if {[regexp {^spare_\d+_\d+$} [$inst getName]] && [string match *_SL [[$inst getMaster] getName]] && [spare_gate_free $inst]} {
      lappend free $inst
    }
  }
  global_route -start_incremental
  set changed 0
  foreach name $slow_spares {
    set used [$block findInst $name]
    set family [spare_family [[$used getMaster] getName]]
    set candidates [lmap inst $free { expr {[spare_family [[$inst getMaster] getName]] eq $family ? $inst : [continue]} }]
    lassign [$used getLocation] x y
    lassign [nearest_of $candidates $x $y] spare distance
    if {$spare eq "NULL" || $distance > 15 * $dbu} {
      puts "spare repair: no SLVT $family within 15 um of $name"
      continue
    }
    set free [lsearch -all -inline -not -exact $free $spare]
    spare_swap $used $spare
    puts [format "spare repair: %s (%s) moved to %s (%s), %.1f um away" $name [[$used getMaster] getName] \
      [$spare getName] [[$spare getMaster] getName] [expr {double($distance) / $dbu}]]
    incr swapped
    incr changed
  }
  global_route -end_incremental
  if {!$changed} {
    break
  }
  detailed_route -output_drc $::env(REPORT_DIR)/${::spare_report}_repair_drc.rpt -verbose 1
}
puts "spare repair: $swapped spares moved to SLVT spares for setup"

# SIDE LOADS
# Where a path still misses the margin after the swaps, a base net on it that drives new spare inputs off the
# path hands those side loads to the free spare buffer nearest its driver, within 15 um, so that the base
# driver sees one pin close by in place of the patch's wires.
set shielded 0
for {set round 1} {$round <= 2} {incr round} {
  extract_parasitics -for_timing
  set misses [spare_endpoints max slow $::spare_setup_margin]
  puts "spare repair: side-load round $round, [llength $misses] endpoints below $::spare_setup_margin ps of setup"
  if {![llength $misses]} {
    break
  }
  set on_path {}
  set nets {}
  foreach miss $misses {
    foreach path [find_timing_paths -path_delay max -group_path_count 1 -to [get_pins [lindex $miss 0]]] {
      foreach point [get_property $path points] {
        set pin_name [get_full_name [get_property $point pin]]
        dict set on_path $pin_name 1
        set iterm [spare_iterm $pin_name]
        if {$iterm ne "NULL" && [$iterm isOutputSignal] && ![string match spare_* [[$iterm getInst] getName]]
            && [$iterm getNet] ne "NULL" && [lsearch -exact $nets [$iterm getNet]] < 0} {
          lappend nets [$iterm getNet]
        }
      }
    }
  }
  set buffers [free_buffers]
  global_route -start_incremental
  set changed 0
  foreach net $nets {
    set driver NULL
    set side {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[regexp {^spare_\d+_\d+$} [$inst getName]]
                && ![dict exists $on_path "[$inst getName]/[[$iterm getMTerm] getName]"]} {
        lappend side $iterm
      }
    }
    if {$driver eq "NULL" || ![llength $side]} {
      continue
    }
    lassign [[$driver getInst] getLocation] x y
    lassign [nearest_of $buffers $x $y] buffer distance
    if {$buffer eq "NULL" || $distance > 15 * $dbu} {
      puts "spare repair: no free spare buffer within 15 um of [[$driver getInst] getName]"
      continue
    }
    set buffers [lsearch -all -inline -not -exact $buffers $buffer]
    set branch [odb::dbNet_create $block "${::spare_report}_side_net_[incr shielded]"]
    foreach iterm $side {
      set load [$iterm getInst]
      set kept [$load isDoNotTouch]
      $load setDoNotTouch 0
      $iterm disconnect
      $iterm connect $branch
      $load setDoNotTouch $kept
    }
    $buffer setDoNotTouch 0
    untie_input [$buffer findITerm A]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $branch
    $buffer setDoNotTouch 1
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    puts [format "spare repair: %d side loads of %s behind %s, %.1f um from its driver" [llength $side] \
      [$net getName] [$buffer getName] [expr {double($distance) / $dbu}]]
    incr changed
  }
  global_route -end_incremental
  if {!$changed} {
    break
  }
  detailed_route -output_drc $::env(REPORT_DIR)/${::spare_report}_repair_drc.rpt -verbose 1
}
puts "spare repair: $shielded spare buffers for side loads"

# HOLD ROUNDS
# Each round puts the nearest free spare buffer ahead of every endpoint that misses the hold margin at the
# fast or the slow corner, where the endpoint's setup slack at the slow corner can give 25 ps, and routes
# the changes.
set inserted 0
for {set round 1} {$round <= 3} {incr round} {
  extract_parasitics -for_timing
  set misses [spare_endpoints min fast $::spare_hold_margin]
  set seen [lmap miss $misses { lindex $miss 0 }]
  foreach miss [spare_endpoints min slow $::spare_hold_margin] {
    if {[lsearch -exact $seen [lindex $miss 0]] < 0} {
      lappend misses $miss
    }
  }
  puts "spare repair: hold round $round, [llength $misses] endpoints below $::spare_hold_margin ps of hold"
  if {![llength $misses]} {
    break
  }
  set buffers [free_buffers]
  global_route -start_incremental
  set changed 0
  foreach miss $misses {
    lassign $miss endpoint slack
    set iterm [spare_iterm $endpoint]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set setup [get_property [get_pins $endpoint] slack_max]
    if {$setup < 25} {
      puts "spare repair: $endpoint keeps $slack ps of hold, with $setup ps of setup"
      continue
    }
    lassign [[$iterm getInst] getLocation] x y
    lassign [nearest_of $buffers $x $y] spare distance
    if {$spare eq "NULL"} {
      puts "spare repair: no free spare buffer for $endpoint"
      continue
    }
    set buffers [lsearch -all -inline -not -exact $buffers $spare]
    set net [$iterm getNet]
    set delayed [odb::dbNet_create $block "${::spare_report}_hold_net_[incr inserted]"]
    $spare setDoNotTouch 0
    set input [$spare findITerm A]
    set tie [$input getNet]
    $tie setDoNotTouch 0
    $input disconnect
    $tie setDoNotTouch 1
    $iterm disconnect
    $iterm connect $delayed
    [$spare findITerm Y] connect $delayed
    $input connect $net
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    puts [format "spare repair: %s (%s ps) behind %s, %.1f um away" $endpoint $slack [$spare getName] \
      [expr {double($distance) / $dbu}]]
    incr changed
  }
  global_route -end_incremental
  if {!$changed} {
    break
  }
  detailed_route -output_drc $::env(REPORT_DIR)/${::spare_report}_repair_drc.rpt -verbose 1
}
puts "spare repair: $inserted spare buffers for hold"

# SETUP
# A path that misses setup at the slow corner is written down with the free spares within 20 um of its cells.
extract_parasitics -for_timing
set report [open $::env(REPORT_DIR)/${::spare_report}_spares.rpt w]
set misses [spare_endpoints max slow $::spare_setup_margin]
puts $report "setup endpoints below $::spare_setup_margin ps: [llength $misses]"
foreach miss [lrange $misses 0 9] {
  lassign $miss endpoint slack
  puts $report "endpoint $endpoint $slack"
  with_output_to_variable path {report_checks -path_delay max -scenes slow -to [get_pins $endpoint] -fields {input}}
  puts $report $path
}
set hold_misses [spare_endpoints min fast 0]
puts $report "hold endpoints below 0 ps: [llength $hold_misses]"
foreach miss $hold_misses {
  puts $report "endpoint [join $miss]"
}
close $report
puts "spare repair: [llength $misses] setup endpoints below $::spare_setup_margin ps, [llength $hold_misses] hold endpoints below 0 ps"
