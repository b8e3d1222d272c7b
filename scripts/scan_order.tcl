# Each chain in scan_chain_bits is regrouped once the tree stands, so that the registers of one clock
# leaf follow each other. A shift path between two registers of one leaf shares the whole clock path,
# so reconvergence takes the OCV off it and it needs no hold buffer; only a step from one leaf to the
# next may. The leaves follow each other by the mean place of their registers in the chain as stitched
# by location, which keeps the chain's wire short. The chains keep their registers, their first and last
# register and their ports. Buffers that fed a scan input and feed nothing afterwards are removed.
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

set removed 0
set moved 0
foreach bit $scan_chain_bits {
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

  set leaves [dict create]
  set rank [dict create]
  set index 0
  foreach flop [lrange $members 1 end-1] {
    set leaf [[[$flop findITerm CLK] getNet] getName]
    dict lappend leaves $leaf $flop
    dict lappend rank $leaf $index
    incr index
  }
  set keyed {}
  dict for {leaf indices} $rank {
    lappend keyed [list $leaf [expr {[tcl::mathop::+ {*}$indices] / double([llength $indices])}]]
  }
  set middle {}
  foreach entry [lsort -real -index 1 $keyed] {
    lappend middle {*}[dict get $leaves [lindex $entry 0]]
  }
  set order [concat [lrange $members 0 0] $middle [lrange $members end end]]

  set previous [[lindex $order 0] findITerm QN]
  foreach flop [lrange $order 1 end] {
    set input [$flop findITerm SI]
    set old [$input getNet]
    $input disconnect
    $input connect [$previous getNet]
    incr moved
    set previous [$flop findITerm QN]
  }
  puts "scan order: chain $bit, [llength $members] registers on [dict size $leaves] clock leaves"
}

# Buffers left without loads
set changed 1
while {$changed} {
  set changed 0
  foreach inst [$block getInsts] {
    if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} continue
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL"} continue
    if {[llength [$output getITerms]] == 1 && [llength [$output getBTerms]] == 0} {
      set input [[$inst findITerm A] getNet]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
      incr removed
      set changed 1
    }
  }
}
puts "scan order: $moved scan inputs rewired, $removed buffers removed"
