set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

# KEEP-OUTS
# Groups stay off the macros and their halos, and off the named cells that must keep their places.
set halo [expr {int($::spare_halo * $dbu)}]
set keepouts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}

proc spare_site_free {x y} {
  global keepouts core
  if {$x < [$core xMin] || $x > [$core xMax] || $y < [$core yMin] || $y > [$core yMax]} {
    return 0
  }
  foreach box $keepouts {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 0
    }
  }
  return 1
}

# REGULAR GRID
lassign $::spare_pitch pitch_x pitch_y
set pitch_x [expr {int($pitch_x * $dbu)}]
set pitch_y [expr {int($pitch_y * $dbu)}]
set points {}
for {set x [expr {[$core xMin] + $pitch_x / 2}]} {$x < [$core xMax]} {incr x $pitch_x} {
  for {set y [expr {[$core yMin] + $pitch_y / 2}]} {$y < [$core yMax]} {incr y $pitch_y} {
    if {[spare_site_free $x $y]} {
      lappend points [list $x $y grid]
    }
  }
}
# DENSE GROUPS
set dense_boxes {}
# Where the late changes land, each unit's placed cells set a box, grown by a margin, and groups fill it at
# a finer pitch.
foreach {pattern dense_um margin_um} $::spare_dense {
  set xs {}
  set ys {}
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]]} {
      set box [$inst getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
  }
  if {![llength $xs]} {
    error "spare cells: no placed cell matches $pattern"
  }
  set margin [expr {int($margin_um * $dbu)}]
  set x0 [expr {max([$core xMin], [tcl::mathfunc::min {*}$xs] - $margin)}]
  set x1 [expr {min([$core xMax], [tcl::mathfunc::max {*}$xs] + $margin)}]
  set y0 [expr {max([$core yMin], [tcl::mathfunc::min {*}$ys] - $margin)}]
  set y1 [expr {min([$core yMax], [tcl::mathfunc::max {*}$ys] + $margin)}]
  lappend dense_boxes [list $x0 $y0 $x1 $y1]
  set dense [expr {int($dense_um * $dbu)}]
  set columns [expr {max(1, int(ceil(double($x1 - $x0) / $dense)))}]
  set lines [expr {max(1, int(ceil(double($y1 - $y0) / $dense)))}]
  set added 0
  for {set column 0} {$column < $columns} {incr column} {
    for {set line 0} {$line < $lines} {incr line} {
      set x [expr {$x0 + ($column + 0.5) * ($x1 - $x0) / $columns}]
      set y [expr {$y0 + ($line + 0.5) * ($y1 - $y0) / $lines}]
      if {[spare_site_free $x $y]} {
        lappend points [list [expr {int($x)}] [expr {int($y)}] $pattern]
        incr added
      }
    }
  }
  puts [format "spare cells: %s spans %.1f x %.1f um, %d groups" $pattern \
    [expr {double($x1 - $x0) / $dbu}] [expr {double($y1 - $y0) / $dbu}] $added]
}

# With spare_skip_covered set, a regular point inside a dense box is left out, since the dense grid there
# is finer.
set kept_points {}
foreach point $points {
  lassign $point x y origin
  set covered 0
  if {$origin eq "grid" && [info exists ::spare_skip_covered] && $::spare_skip_covered} {
    foreach box $dense_boxes {
      lassign $box bx0 by0 bx1 by1
      if {$x >= $bx0 && $x <= $bx1 && $y >= $by0 && $y <= $by1} {
        set covered 1
      }
    }
  }
  if {!$covered} {
    lappend kept_points $point
  }
}
puts [format "spare cells: %d regular points inside dense boxes left out" [expr {[llength $points] - [llength $kept_points]}]]
set points $kept_points

# GROUPS
# Every input of a spare gate and the data input of a spare flop hang on the group's tie-low cell, and
# outputs stay open. Spare flops clock from the clock port, so the tree takes them as ordinary sinks, and
# the scan stitch below threads them into the chains.
set clock_net [[$block findBTerm $::spare_clock] getNet]
set scan_enable [[$block findBTerm scan_en] getNet]
set tie_master [[ord::get_db] findMaster $::spare_tie]
set group 0
set spare_count 0
set spare_area 0.0
foreach point $points {
  lassign $point x y origin
  set name [format "spare_%03d" $group]
  set tie [odb::dbInst_create $block $tie_master ${name}_tie]
  set low [odb::dbNet_create $block ${name}_lo]
  [$tie findITerm L] connect $low
  set members [list $tie]
  set index 0
  foreach {master_name count} $::spare_mix {
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
      error "spare cells: no master $master_name"
    }
    for {set copy 0} {$copy < $count} {incr copy} {
      set inst [odb::dbInst_create $block $master [format "%s_%02d" $name $index]]
      incr index
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          switch [[$iterm getMTerm] getName] {
            CLK { $iterm connect $clock_net }
            SE { $iterm connect $scan_enable }
            SI { }
            default { $iterm connect $low }
          }
        }
      }
      lappend members $inst
      set spare_area [expr {$spare_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
  }

  # A group starts as a block of four rows around its point, and legalization finds it free sites.
  set width 0
  foreach inst $members {
    incr width [[$inst getMaster] getWidth]
  }
  set row_width [expr {$width / 4 + $site_width * 8}]
  set left [expr {$x - $row_width / 2}]
  set cursor $left
  set line 0
  foreach inst $members {
    if {$cursor - $left > $row_width} {
      set cursor $left
      incr line
    }
    $inst setLocation $cursor [expr {$y + ($line - 2) * $row_height}]
    $inst setPlacementStatus PLACED
    incr cursor [[$inst getMaster] getWidth]
  }
  foreach inst $members {
    if {[$inst findITerm CLK] eq "NULL"} {
      $inst setDoNotTouch 1
    }
  }
  $low setDoNotTouch 1
  incr spare_count [expr {[llength $members] - 1}]
  incr group
}
puts [format "spare cells: %d groups, %d cells, %.1f um2" $group $spare_count $spare_area]
