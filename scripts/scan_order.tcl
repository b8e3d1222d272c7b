# Each chain in scan_chain_bits is regrouped once the tree stands, so that the registers of one clock
# leaf follow each other. A shift path between two registers of one leaf shares the whole clock path,
# so reconvergence takes the OCV off it and it needs no hold buffer; only a step from one leaf to the
# next may. The leaves follow each other in the order in which the chain, as stitched by location,
# first meets them, and a leaf's registers lie close together, which keeps the chain's wire short.
# The chains keep their registers, their first and last register and their ports. Buffers that fed
# a scan input and feed nothing afterwards are removed.
set block [ord::get_db_block]

proc scan_input_behind {net} {
  set found {}
  set nets [list $net]
  for {set depth 0} {$depth < 100 && [llength $nets]} {incr depth} {
    set next {}
    foreach current $nets {
      foreach iterm [$current getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        set master [[$inst getMaster] getName]
        if {$pin eq "SI"} {
          lappend found $inst
        } elseif {[regexp {^(BUF|INV|HB)} $master]} {
          lappend next [[$inst findITerm Y] getNet]
        }
      }
    }
    set nets $next
  }
  return $found
}

# Chains of one group share their registers: the leaves are dealt out whole, in the order in which the
# group's chains first meet them, so that each chain takes about the same count. A group of one chain
# keeps its own registers.
if {![info exists scan_chain_groups]} {
  set scan_chain_groups [lmap bit $scan_chain_bits {list $bit}]
}

set removed 0
set moved 0
set left_nets {}
foreach group $scan_chain_groups {
  set heads {}
  set tails {}
  set leaves [dict create]
  set count 0
  foreach bit $group {
    set members {}
    set net [[$block findBTerm "scan_in\[$bit\]"] getNet]
    while {1} {
      set next [scan_input_behind $net]
      if {[llength $next] == 0} break
      if {[llength $next] > 1} {
        error "scan order: chain $bit forks after [llength $members] registers"
      }
      set flop [lindex $next 0]
      lappend members $flop
      set net [[$flop findITerm QN] getNet]
    }
    if {[llength $members] < 3} {
      error "scan order: chain $bit has [llength $members] registers"
    }
    lappend heads [lindex $members 0]
    lappend tails [lindex $members end]
    foreach flop [lrange $members 1 end-1] {
      dict lappend leaves [[[$flop findITerm CLK] getNet] getName] $flop
      incr count
    }
  }

  set share [expr {int(ceil(double($count) / [llength $group]))}]
  set middles {}
  set middle {}
  dict for {leaf members_of_leaf} $leaves {
    lappend middle {*}$members_of_leaf
    if {[llength $middle] >= $share && [llength $middles] < [llength $group] - 1} {
      lappend middles $middle
      set middle {}
    }
  }
  lappend middles $middle

  foreach bit $group head $heads tail $tails middle $middles {
    set order [concat [list $head] $middle [list $tail]]
    set previous [$head findITerm QN]
    foreach flop [lrange $order 1 end] {
      set input [$flop findITerm SI]
      lappend left_nets [$input getNet]
      $input disconnect
      $input connect [$previous getNet]
      incr moved
      set previous [$flop findITerm QN]
    }
    puts "scan order: chain $bit, [llength $order] registers"
  }
  puts "scan order: chains $group on [dict size $leaves] clock leaves"
}

# Buffers left without loads
# Only buffers that fed the old scan inputs are looked at, so that the tree's own dummy loads stay.
set left_nets [lsort -unique $left_nets]
while {[llength $left_nets]} {
  set next {}
  foreach net $left_nets {
    if {[llength [$net getITerms]] != 1 || [llength [$net getBTerms]]} continue
    set driver [[lindex [$net getITerms] 0] getInst]
    if {![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} continue
    set input [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    incr removed
    if {$input ne "NULL"} {
      lappend next $input
    }
  }
  set left_nets [lsort -unique $next]
}
puts "scan order: $moved scan inputs rewired, $removed buffers removed"
