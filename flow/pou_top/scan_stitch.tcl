# Stitch the top's own flops into chains scan_in[64..71] -> scan_out[64..71] by location.
# Chains never mix clocks: chain 71 takes the clk_reg flops, and the clk_core flops are cut by
# height into seven bands of equal count. Both ends of every chain sit at the west edge, beside
# its ports: a chain runs east along the lower half of its band and back west along the upper half.
set block [ord::get_db_block]

# The clock port behind a clock pin, through buffers and clock gates, before the tree is built.
proc clock_port_of {iterm} {
  for {set depth 0} {$depth < 8} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set iterm [$driver findITerm CLK]
    if {$iterm eq "NULL"} {
      set iterm [$driver findITerm A]
    }
    if {$iterm eq "NULL"} {
      return ""
    }
  }
  return ""
}

# Flops sorted by one coordinate of their location: 0 for x, 1 for y.
proc sorted_by {flops axis {order -increasing}} {
  set keyed [lmap inst $flops {list $inst [lindex [$inst getLocation] $axis]}]
  return [lmap entry [lsort -integer $order -index 1 $keyed] {lindex $entry 0}]
}

# The lower half of a band eastwards, then the upper half westwards.
proc out_and_back {flops} {
  set rising [sorted_by $flops 1]
  set half [expr {[llength $rising] / 2}]
  set outward [sorted_by [lrange $rising 0 [expr {$half - 1}]] 0]
  set back [sorted_by [lrange $rising $half end] 0 -decreasing]
  return [concat $outward $back]
}

# FLOPS BY CLOCK
set flops [dict create clk_core {} clk_reg {}]
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] eq "NULL" || [$inst findITerm QN] eq "NULL"} {
    continue
  }
  set clock [clock_port_of [$inst findITerm CLK]]
  if {![dict exists $flops $clock]} {
    error "scan stitch: [$inst getName] is clocked from '$clock'"
  }
  dict lappend flops $clock $inst
}

# CHAINS
set core_flops [sorted_by [dict get $flops clk_core] 1]
set per_chain [expr {int(ceil([llength $core_flops] / 7.0))}]
set chains {}
for {set chain 0} {$chain < 7} {incr chain} {
  set band [lrange $core_flops [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
  lappend chains [expr {64 + $chain}] [out_and_back $band]
}
lappend chains 71 [out_and_back [dict get $flops clk_reg]]

# No chain may end on a synchronizer's first stage, which would then drive a port.
set fixed {}
foreach {bit members} $chains {
  while {[string match *sync.stage1* [[lindex $members end] getName]]} {
    set members [linsert [lrange $members 0 end-1] 0 [lindex $members end]]
  }
  lappend fixed $bit $members
}
set chains $fixed

foreach {bit members} $chains {
  set input [$block findBTerm "scan_in\[$bit\]"]
  set previous [$input getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in_$bit"]
    $input connect $previous
  }
  foreach flop $members {
    [$flop findITerm SI] disconnect
    [$flop findITerm SI] connect $previous
    set previous [[$flop findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_link_[$flop getName]"]
      [$flop findITerm QN] connect $previous
    }
  }
  # The chain ends in the buffer that drives its scan_out port; a new buffer stands in where none does.
  set port [$block findBTerm "scan_out\[$bit\]"]
  set driver NULL
  if {[$port getNet] ne "NULL"} {
    foreach iterm [[$port getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
  }
  if {$driver eq "NULL" || [$driver findITerm A] eq "NULL"} {
    set net [$port getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_out_$bit"]
      $port connect $net
    } elseif {$driver ne "NULL"} {
      foreach iterm [$driver getITerms] {
        if {[$iterm isOutputSignal]} {
          $iterm disconnect
        }
      }
    }
    set driver [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] "scan_out_buffer_$bit"]
    [$driver findITerm Y] connect $net
  }
  [$driver findITerm A] disconnect
  [$driver findITerm A] connect $previous
  puts "scan chain $bit: [llength $members] flops"
}

# TIE CLEANUP
foreach inst [$block getInsts] {
  if {![string match TIELO* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm L] getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] == 1} {
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
  }
}
