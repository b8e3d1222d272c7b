set block [ord::get_db_block]
set dbu [$block getDefUnits]

# FUNCTIONS
# A spare serves a new cell of the same function at any drive, so a family is the master's name without its
# drive and flavour.
proc spare_family {master_name} {
  if {[regexp {^(.*?)x[0-9p]+f?_ASAP7_75t_[A-Z]+$} $master_name -> family]} {
    return $family
  }
  return $master_name
}

# SPARES
# A spare is free while every input but a flop's clock, scan enable and scan input hangs on a tie net.
set free_spares {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name] || [string match *_tie $name]} {
    continue
  }
  set used 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [lsearch -exact {CLK SE SI} [[$iterm getMTerm] getName]] >= 0} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || ![string match spare_*_lo [$net getName]]} {
      set used 1
    }
  }
  if {!$used} {
    dict lappend free_spares [spare_family [[$inst getMaster] getName]] $inst
  }
}

# NEAREST TIE
# A retired cell's inputs go to the tie-low net of the nearest group.
proc nearest_tie_net {x y} {
  set best NULL
  set best_distance -1
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_*_tie [$inst getName]]} {
      lassign [$inst getLocation] tx ty
      set distance [expr {abs($tx - $x) + abs($ty - $y)}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best_distance $distance
        set best $inst
      }
    }
  }
  return [[ord::get_db_block] findNet "[string range [$best getName] 0 end-4]_lo"]
}

proc tie_input {iterm net} {
  set dont_touch [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $dont_touch
}

proc untie_input {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return
  }
  set dont_touch [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm disconnect
  $net setDoNotTouch $dont_touch
}

# RETIRED CELLS
# A cell that the change leaves without loads stays in place with its inputs tied and its outputs open.
set retired {}
proc patch_retire {inst} {
  global retired
  if {[$inst findITerm CLK] ne "NULL"} {
    error "eco spare: [$inst getName] is a register, and a retired register would break its scan chain"
  }
  lassign [$inst getLocation] x y
  set tie [nearest_tie_net $x $y]
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      tie_input $iterm $tie
    } elseif {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set net [$iterm getNet]
      $iterm disconnect
      if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
        odb::dbNet_destroy $net
      }
    }
  }
  lappend retired [$inst getName]
}

# NETS BEFORE
set pins_before {}
foreach net [$block getNets] {
  dict set pins_before [$net getName] [lsort [lmap iterm [$net getITerms] { $iterm getId }]]
}

# PATCH
# The patch's new cells are made as unplaced cells first, and each then hands its connections to a spare.
source $::env(PATCH)
set new_cells [lmap name $::patch_new_cells { $block findInst $name }]

# MAPPING
# Cells are mapped in passes, each taking the cells that meet placed cells, so that a cell that only meets
# other new cells follows the spares that they took. A cell goes to the free spare of its function that lies
# nearest to the mean of the placed cells that it meets, with 2 um added for another drive.
set mapped {}
set spare_of {}
for {set pass 0} {$pass < 8 && [dict size $mapped] < [llength $new_cells]} {incr pass} {
  foreach inst $new_cells {
    if {[dict exists $mapped $inst]} {
      continue
    }
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst} {
          continue
        }
        if {[dict exists $spare_of $neighbour]} {
          set neighbour [dict get $spare_of $neighbour]
        } elseif {[lsearch -exact $new_cells $neighbour] >= 0} {
          continue
        }
        lassign [$neighbour getLocation] x y
        lappend xs $x
        lappend ys $y
      }
    }
    if {![llength $xs]} {
      continue
    }
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    set master_name [[$inst getMaster] getName]
    set family [spare_family $master_name]
    if {![dict exists $free_spares $family] || ![llength [dict get $free_spares $family]]} {
      error "eco spare: no free spare for $family ([$inst getName])"
    }
    set best ""
    set best_cost -1
    foreach spare [dict get $free_spares $family] {
      lassign [$spare getLocation] sx sy
      set cost [expr {abs($sx - $x) + abs($sy - $y)}]
      if {[[$spare getMaster] getName] ne $master_name} {
        incr cost [expr {2 * $dbu}]
      }
      if {$best_cost < 0 || $cost < $best_cost} {
        set best_cost $cost
        set best $spare
      }
    }
    dict set free_spares $family [lsearch -all -inline -not -exact [dict get $free_spares $family] $best]
    dict set mapped $inst $best
    dict set spare_of $inst $best
    puts [format "eco spare: %s (%s) on %s (%s) %.1f um from its seed" [$inst getName] $master_name \
      [$best getName] [[$best getMaster] getName] [expr {double($best_cost) / $dbu}]]
  }
}
if {[dict size $mapped] < [llength $new_cells]} {
  error "eco spare: [expr {[llength $new_cells] - [dict size $mapped]}] new cells meet no placed cell"
}

# REGISTER NAMES
# Each spare flop that a new register takes is listed with the register's name, for the proofs against the RTL.
set register_file [open [file rootname $::env(OUTPUT_NETLIST)].registers w]
dict for {inst spare} $mapped {
  if {[$spare findITerm CLK] ne "NULL"} {
    puts $register_file "[$spare getName] [string map {\\ {}} [$inst getName]]"
  }
}
close $register_file

# CONNECTIONS
# A spare gate's tied inputs take the new cell's nets. A spare flop keeps its clock, scan enable and chain, its
# data input takes the new flop's, and its output net, which drives the next flop's scan input, takes the
# new flop's loads. The spare keeps its name, since sign-off's frozen clock tree knows its sinks by name.
dict for {inst spare} $mapped {
  $spare setDoNotTouch 0
  set flop [expr {[$spare findITerm CLK] ne "NULL"}]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    set target [$spare findITerm $pin]
    if {$target eq "NULL"} {
      error "eco spare: [$spare getName] has no pin $pin"
    }
    $iterm disconnect
    if {$flop && $pin eq "QN"} {
      set chain [$target getNet]
      foreach load [$net getITerms] {
        $load disconnect
        $load connect $chain
      }
      foreach port [$net getBTerms] {
        $port disconnect
        $port connect $chain
      }
      odb::dbNet_destroy $net
      continue
    }
    untie_input $target
    $target connect $net
  }
  odb::dbInst_destroy $inst
}
puts "eco spare: [dict size $mapped] new cells on spares, [llength $retired] cells retired"

# NEAREST COPY
# A base signal that the base's repair buffered reaches its loads through copies: the root net, nets behind
# buffers and nets behind pairs of inverters. Where the copies form a tree of more than eight, as a reset's or
# a wide select's do, the root and the copies near it carry the repair's sizing for the loads they had, and a
# reset's root net loaded with new inputs slowed every reset path by 30 to 50 ps: a spare's input then takes
# the copy with the most setup slack less 0.5 ps for each um from the spare to its nearest pin (an x1 spare's
# wire on M2 and M3 at SS). Where there are fewer, the new path matters more than the load: the input takes the
# copy whose signal arrives first, with the same wire counted, which is mostly the root (one behind a pair of
# inverters cost a new compare register's path 58 ps).
set ::copy_wire_ps_per_um 0.5
set ::copy_tree 8
proc signal_copies {net} {
  set copies [list [list $net 0 0]]
  set queue [list [list $net 0 0]]
  set seen [dict create [$net getName] 1]
  while {[llength $queue] && [llength $copies] < 200} {
    set queue [lassign $queue item]
    lassign $item current polarity depth
    if {$depth >= 12} {
      continue
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match spare_* [$inst getName]] || ![regexp {^(BUF|INV)x[0-9p]+f?_ASAP7} $master -> kind]} {
        continue
      }
      foreach out [$inst getITerms] {
        if {![$out isOutputSignal] || [$out getNet] eq "NULL"} {
          continue
        }
        set next [$out getNet]
        if {[dict exists $seen [$next getName]] || [$next getSigType] eq "CLOCK"} {
          continue
        }
        dict set seen [$next getName] 1
        set entry [list $next [expr {$polarity ^ ($kind eq "INV")}] [expr {$depth + 1}]]
        lappend queue $entry
        if {![lindex $entry 1]} {
          lappend copies $entry
        }
      }
    }
  }
  return $copies
}

proc net_distance {net x y} {
  set best -1
  foreach iterm [$net getITerms] {
    lassign [[$iterm getInst] getLocation] px py
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    if {$best < 0 || $distance < $best} {
      set best $distance
    }
  }
  return $best
}

# The worst setup slack through a net, over its pins.
proc net_slack {net} {
  set worst 1e9
  foreach pin [get_pins -quiet -of_objects [get_nets -quiet [list [$net getName]]]] {
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack] && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# The latest arrival at a net's driver.
proc net_arrival {net} {
  set latest 0
  foreach pin [get_pins -quiet -of_objects [get_nets -quiet [list [$net getName]]]] {
    if {[get_property $pin direction] ne "output"} {
      continue
    }
    foreach edge {arrival_max_rise arrival_max_fall} {
      set arrival [get_property $pin $edge]
      if {[string is double -strict $arrival] && $arrival > $latest} {
        set latest $arrival
      }
    }
  }
  return $latest
}

set retapped 0
dict for {inst spare} $mapped {
  lassign [$spare getLocation] sx sy
  foreach iterm [$spare getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [lsearch -exact {CLK SE SI} [[$iterm getMTerm] getName]] >= 0
        || ![dict exists $pins_before [$net getName]] || [string match spare_*_lo [$net getName]]} {
      continue
    }
    $iterm disconnect
    set copies [signal_copies $net]
    set tree [expr {[llength $copies] > $::copy_tree}]
    set best $net
    set best_score {}
    foreach copy $copies {
      set candidate [lindex $copy 0]
      set distance [net_distance $candidate $sx $sy]
      if {$distance < 0} {
        continue
      }
      set wire [expr {$::copy_wire_ps_per_um * double($distance) / $dbu}]
      if {$tree} {
        set score [expr {[net_slack $candidate] - $wire}]
      } else {
        set score [expr {-[net_arrival $candidate] - $wire}]
      }
      if {$best_score eq {} || $score > $best_score} {
        set best $candidate
        set best_score $score
      }
    }
    $iterm connect $best
    if {$best ne $net} {
      incr retapped
      puts "eco spare: [$spare getName]/[[$iterm getMTerm] getName] takes [$best getName], one of [llength $copies] copies of [$net getName]"
    }
  }
}
puts "eco spare: $retapped inputs moved to a nearer copy of their signal"

# WIRES OF CHANGED NETS
set touched 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq [lsort [lmap iterm [$net getITerms] { $iterm getId }]]} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr touched
}
puts "eco spare: $touched nets to route again"
