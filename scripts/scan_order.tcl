# Each chain in scan_chain_bits is put in order of falling clock arrival once the tree stands, a window
# of scan_window registers at a time, so that within a window no shift path launches from a register
# that is clocked before the one that captures it. The windows follow the chain's order by location,
# which keeps the chain's wire short; only a step from one window to the next may still need a hold
# buffer. The chains keep their registers, their first and last register and their ports.
# Buffers that fed a scan input and feed nothing afterwards are removed.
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

proc earliest_arrival {inst} {
  set vertex [lindex [[get_pins [$inst getName]/CLK] vertices] 0]
  set path [sta::vertex_worst_arrival_path $vertex min]
  if {$path eq "NULL" || $path eq ""} {
    error "scan order: no clock arrival at [$inst getName]"
  }
  return [sta::time_sta_ui [$path arrival]]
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

  # Arrivals within 2 ps count as equal, and keep the chain's order by location.
  set middle {}
  set inner [lrange $members 1 end-1]
  for {set first 0} {$first < [llength $inner]} {incr first $scan_window} {
    set keyed {}
    set index 0
    foreach flop [lrange $inner $first [expr {$first + $scan_window - 1}]] {
      lappend keyed [list $flop [expr {-round([earliest_arrival $flop] / 2.0)}] $index]
      incr index
    }
    lappend middle {*}[lmap entry [lsort -integer -index 1 [lsort -integer -index 2 $keyed]] {lindex $entry 0}]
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
  puts "scan order: chain $bit, [llength $members] registers"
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
