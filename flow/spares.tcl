# Spare cells: groups of tied gates and flops for a later metal-only change
# Sourced by the final stage on the routed layout, with $block set. The
# spares take the free sites nearest their group's place, and every other
# cell stays where it is.
set dbu [$block getDefUnits]
set library_prefix sky130_fd_sc_hd__

proc spare_group {name x y mix} {
  set master_db [ord::get_db]
  set tie [odb::dbInst_create $::block [$master_db findMaster $::spare(tie)] ${name}_tie]
  set low [odb::dbNet_create $::block ${name}_low]
  [$tie findITerm LO] connect $low
  set cells [list $tie]
  set index 0
  foreach {type count} $mix {
    set master [$master_db findMaster $::library_prefix$type]
    if {$master eq "NULL"} {
      error "no spare master $type"
    }
    for {set i 0} {$i < $count} {incr i} {
      set inst [odb::dbInst_create $::block $master ${name}_$index]
      incr index
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] || [$iterm getSigType] eq "CLOCK"} {
          $iterm connect $low
        }
      }
      lappend cells $inst
    }
  }
  foreach inst $cells {
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
    $inst setPlacementStatus PLACED
    lappend ::spare_cells $inst
    # A held flop stops the clock tree builder, so only gates and ties are held.
    if {![[$inst getMaster] isSequential]} {
      $inst setDoNotTouch 1
    }
  }
  $low setDoNotTouch 1
  lappend ::spare_groups [list $name $x $y [expr {[llength $cells] - 1}]]
}

# Split a mix into groups of at most group_size cells
proc spare_split {mix} {
  set flat {}
  foreach {type count} $mix {
    for {set i 0} {$i < $count} {incr i} {
      lappend flat $type
    }
  }
  set groups [expr {([llength $flat] + $::spare(group_size) - 1) / $::spare(group_size)}]
  set parts {}
  for {set g 0} {$g < $groups} {incr g} {
    set part {}
    for {set i $g} {$i < [llength $flat]} {incr i $groups} {
      dict incr part [lindex $flat $i]
    }
    lappend parts $part
  }
  return $parts
}

set spare_groups {}
set spare_cells {}
set logic_cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && [$master getName] ne $floorplan(tap_cell)} {
    lappend logic_cells $inst
  }
}

# Front groups around the arbiter's hand-over registers
set sx 0.0
set sy 0.0
set count 0
foreach inst $logic_cells {
  set name [$inst getName]
  if {[is_front_register $name]} {
    set box [$inst getBBox]
    set sx [expr {$sx + [$box xCenter]}]
    set sy [expr {$sy + [$box yCenter]}]
    incr count
  }
}
if {$count == 0} {
  error "no cell of $spare(front_module) to place the front spares by"
}
set front_x [expr {$sx / $count}]
set front_y [expr {$sy / $count}]
set offset [expr {$spare(front_offset) * $dbu}]
set parts [spare_split $spare(front_mix)]
for {set c 0} {$c < $spare(front_clusters)} {incr c} {
  set x [expr {$front_x + (($c % 2) ? $offset : -$offset)}]
  set y [expr {$front_y + (($c / 2) ? $offset : -$offset)}]
  set g 0
  foreach part $parts {
    spare_group $spare(prefix)_front${c}_$g [expr {$x + ($g % 2) * 10 * $dbu}] [expr {$y + ($g / 2) * 10 * $dbu}] $part
    incr g
  }
}

# One group at the centre of the logic of each tile
set tile [expr {round($spare(tile) * $dbu)}]
set core [$block getCoreArea]
set tiles [dict create]
foreach inst $logic_cells {
  set box [$inst getBBox]
  set key [list [expr {([$box xCenter] - [$core xMin]) / $tile}] [expr {([$box yCenter] - [$core yMin]) / $tile}]]
  dict lappend tiles $key [list [$box xCenter] [$box yCenter]]
}
foreach key [lsort [dict keys $tiles]] {
  set points [dict get $tiles $key]
  if {[llength $points] < $spare(tile_min_cells)} {
    continue
  }
  set sx 0.0
  set sy 0.0
  foreach point $points {
    set sx [expr {$sx + [lindex $point 0]}]
    set sy [expr {$sy + [lindex $point 1]}]
  }
  set cx [expr {$sx / [llength $points]}]
  set cy [expr {$sy / [llength $points]}]

  # The centre of a tile across two strips can fall on a macro or in a
  # route-only gap, so the group goes to the logic cell nearest it.
  set best ""
  foreach point $points {
    set distance [expr {abs([lindex $point 0] - $cx) + abs([lindex $point 1] - $cy)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $point
      set best_distance $distance
    }
  }
  lassign $key column row
  spare_group $spare(prefix)_tile_${column}_$row {*}$best $spare(tile_mix)
}
global_connect

# Keep-out of the clock routes
# A spare in a gcell that a clock route crosses made the router move that
# wire, and with it the clock arrival of the registers and the port budgets
# that count from it (run K05: 183 nets moved, 11 clock leaves and three
# trunk segments among them, 1.3 ps of setup lost). The gcells of every
# clock route are blocked while the spares find their sites.
set keepouts {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    set key "[$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    if {![info exists blocked($key)]} {
      set blocked($key) 1
      lappend keepouts [odb::dbBlockage_create $block {*}$key]
    }
  }
}

# Legal sites for the spares alone
set locked {}
foreach inst $logic_cells {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach blockage $keepouts {
  odb::dbBlockage_destroy $blockage
}

# Report
set spare_report [open $reports_dir/6_spares.rpt w]
set total 0
foreach group $spare_groups {
  lassign $group name x y cells
  puts $spare_report [format "%-24s %9.1f %9.1f %4d" $name [expr {$x / $dbu}] [expr {$y / $dbu}] $cells]
  incr total $cells
}
puts $spare_report "groups [llength $spare_groups], spares $total, tie cells [llength $spare_groups], logic cells [llength $logic_cells]"
close $spare_report
