# Stub rows at the row heights that the floorplan leaves empty
# OpenROAD's check_placement stops with a range error on a core that has whole
# row heights without rows, as ours has beside and between the macros. Each
# such height gets a short row in its widest free span, under a hard placement
# blockage so that no cell can go there. The step runs after the power grid is
# built, so the stubs get no followpin rails.

set block [ord::get_db_block]
set core [$block getCoreArea]
set stub_sites 4

set first_row [lindex [$block getRows] 0]
set site [$first_row getSite]
set site_w [$site getWidth]
set row_h [$site getHeight]
set slots [expr {([$core yMax] - [$core yMin]) / $row_h}]
set stub_w [expr {$stub_sites * $site_w}]

# Heights with rows, and the orientation of each row parity
foreach row [$block getRows] {
  set slot [expr {([[$row getBBox] yMin] - [$core yMin]) / $row_h}]
  set has_row($slot) 1
  set parity_orient([expr {$slot % 2}]) [$row getOrient]
}
set empty_slots {}
for {set slot 0} {$slot < $slots} {incr slot} {
  if {![info exists has_row($slot)]} {
    lappend empty_slots $slot
    set taken($slot) {}
  }
}

# Instances with their halos, and signal pins, on the empty heights
proc mark_taken {x0 y0 x1 y1} {
  set first [expr {max(0, ($y0 - [$::core yMin]) / $::row_h)}]
  set last [expr {min($::slots - 1, ($y1 - [$::core yMin] - 1) / $::row_h)}]
  for {set slot $first} {$slot <= $last} {incr slot} {
    if {[info exists ::taken($slot)]} {
      lappend ::taken($slot) [list $x0 $x1]
    }
  }
}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set halo [$inst getHalo]
  if {$halo eq "NULL"} {
    mark_taken [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  } else {
    mark_taken [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
      [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]
  }
}

# Supply pins are left out because they are the met5 straps, which run over every row.
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      mark_taken [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
  }
}

# One stub in the middle of the widest free span
set added 0
foreach slot $empty_slots {
  set y [expr {[$core yMin] + $slot * $row_h}]
  set best_x0 0
  set best_w -1
  set x [$core xMin]
  foreach span [concat [lsort -integer -index 0 $taken($slot)] [list [list [$core xMax] [$core xMax]]]] {
    lassign $span taken_x0 taken_x1
    if {$taken_x0 - $x > $best_w} {
      set best_x0 $x
      set best_w [expr {$taken_x0 - $x}]
    }
    set x [expr {max($x, $taken_x1)}]
  }

  # Sites are counted from the core's west edge, as in every other row.
  set free_x0 [expr {[$core xMin] + ($best_x0 - [$core xMin] + $site_w - 1) / $site_w * $site_w}]
  set free_sites [expr {($best_x0 + $best_w - $free_x0) / $site_w}]
  if {$free_sites < $stub_sites} {
    error "no room for a stub row at y [expr {double($y) / [$block getDefUnits]}] um"
  }
  set x0 [expr {$free_x0 + ($free_sites - $stub_sites) / 2 * $site_w}]
  odb::dbRow_create $block ROW_${slot}_stub $site $x0 $y $parity_orient([expr {$slot % 2}]) \
    HORIZONTAL $stub_sites $site_w
  odb::dbBlockage_create $block $x0 $y [expr {$x0 + $stub_w}] [expr {$y + $row_h}]
  incr added
}
puts "rows: $added stub rows of $stub_sites sites under hard placement blockages, [llength [$block getRows]] rows in all"
