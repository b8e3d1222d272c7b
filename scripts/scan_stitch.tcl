set block [ord::get_db_block]
set dbu [$block getDefUnits]
set chain_count [llength [lsearch -all [lmap bterm [$block getBTerms] { $bterm getName }] {scan_in\[*}]]
set band_height [expr {int(5.4 * $dbu)}]

# ORDER
# Flops are taken in a serpentine over bands of 5.4 um from south to north, then cut into equal chains.
set keyed {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] eq "NULL" || [$inst findITerm QN] eq "NULL"} {
    continue
  }
  lassign [$inst getLocation] x y
  set band [expr {$y / $band_height}]
  set sweep [expr {$band % 2 ? -$x : $x}]
  lappend keyed [list $band $sweep $inst]
}
set flops [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }]
set per_chain [expr {int(ceil(double([llength $flops]) / $chain_count))}]

# CHAINS
# A chain runs from scan_in[i] to the buffer that drives scan_out[i], in place of that buffer's tie-low input.
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set members [lrange $flops [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
  set input [$block findBTerm "scan_in\[$chain\]"]
  set previous [$input getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in_$chain"]
    $input connect $previous
  }
  foreach flop $members {
    [$flop findITerm SI] disconnect
    [$flop findITerm SI] connect $previous
    set output [$flop findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_link_[$flop getName]"]
      $output connect $previous
    }
  }
  set port [$block findBTerm "scan_out\[$chain\]"]
  set driver NULL
  foreach iterm [[$port getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver ne "NULL" && [$driver findITerm A] ne "NULL"} {
    [$driver findITerm A] disconnect
    [$driver findITerm A] connect $previous
  } else {
    $port disconnect
    $port connect $previous
  }
  puts "scan chain $chain: [llength $members] flops"
}

# TIE CLEANUP
# Ties left without a load go with their nets.
foreach inst [$block getInsts] {
  if {![string match TIELO* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm L] getNet]
  if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
  }
}
