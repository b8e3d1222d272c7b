set block [ord::get_db_block]

# NETS BEFORE
# Each net's pins before the patch, so that every net whose pins change loses its wire afterwards.
set pins_before {}
foreach net [$block getNets] {
  dict set pins_before [$net getName] [lsort [lmap iterm [$net getITerms] { $iterm getId }]]
}

# PATCH
source $::env(PATCH)
set new_cells [lmap name $::patch_new_cells { $block findInst $name }]

# SEED
# A new cell starts at the mean of the placed cells that drive its inputs and take its output. Cells that
# only meet other new cells take their place in a later pass.
set placed {}
for {set pass 0} {$pass < 4} {incr pass} {
  foreach inst $new_cells {
    if {[dict exists $placed $inst]} {
      continue
    }
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      set output [$iterm isOutputSignal]
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst || [$other isOutputSignal] == $output} {
          continue
        }
        if {![$neighbour isPlaced] && ![dict exists $placed $neighbour]} {
          continue
        }
        lassign [$neighbour getLocation] x y
        lappend xs $x
        lappend ys $y
      }
    }
    if {[llength $xs]} {
      set x [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}]
      set y [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      dict set placed $inst 1
    }
  }
}
set unplaced [llength [lmap inst $new_cells { expr {[dict exists $placed $inst] ? [continue] : $inst} }]]
if {$unplaced} {
  error "eco apply: $unplaced new cells meet no placed cell"
}

# LEGALIZE
# Every other cell is locked while the new ones are legalized, so that only they move.
set statuses {}
foreach inst [$block getInsts] {
  if {[dict exists $placed $inst]} {
    continue
  }
  set status [$inst getPlacementStatus]
  if {$status eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend statuses $inst
  }
}
detailed_placement
foreach inst $statuses {
  $inst setPlacementStatus PLACED
}
puts "eco apply: [llength $new_cells] new cells legalized"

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
puts "eco apply: $touched nets to route again"
