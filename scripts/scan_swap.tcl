set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# SCAN INPUT TIE
# Every SI is tied low until the chains are stitched after global placement.
set tie_low [odb::dbNet_create $block scan_tie_low]
set tie [odb::dbInst_create $block [[ord::get_db] findMaster TIELOx1_ASAP7_75t_R] scan_tie_low_cell]
[$tie findITerm L] connect $tie_low

# SWAP
# A flop is rebuilt as its scan twin under the same name, so that register names and nets stay as synthesized.
set swapped 0
foreach inst [$block getInsts] {
  set scan [scan_master_of [$inst getMaster]]
  if {$scan eq ""} {
    continue
  }
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set twin [odb::dbInst_create $block $scan $name]
  foreach {pin net} $connections {
    [$twin findITerm $pin] connect $net
  }
  [$twin findITerm SE] connect $scan_enable
  [$twin findITerm SI] connect $tie_low
  incr swapped
}
puts "scan swap: $swapped flops replaced"
