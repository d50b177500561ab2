# Power grid: met1 rails, met4 straps over the rows, met5 over the whole die

add_global_connection -net VDD -pin_pattern {^VPWR$} -power
add_global_connection -net VDD -pin_pattern {^VPB$}
add_global_connection -net VDD -pin_pattern {^vccd1$}
add_global_connection -net VSS -pin_pattern {^VGND$} -ground
add_global_connection -net VSS -pin_pattern {^VNB$}
add_global_connection -net VSS -pin_pattern {^vssd1$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Rows and channels
# The met5 straps run to the east and west die edges, where the grid goes
# on through the neighbouring slices. Their width is set by the current that
# passes through this slice to its neighbours, not by its own.
define_pdn_grid -name core -voltage_domains CORE -pins $power_top_layer
add_pdn_stripe -grid core -layer met1 -width $pdn(rail_width) -followpins
add_pdn_stripe -grid core -layer met4 -width $pdn(met4_width) \
  -pitch $pdn(met4_pitch) -offset [expr {$pdn(met4_pitch) / 4.0}]
add_pdn_stripe -grid core -layer met5 -width $pdn(met5_width) \
  -spacing $pdn(met5_spacing) -pitch $pdn(met5_pitch) \
  -offset [expr {$pdn(met5_pitch) / 4.0}] -extend_to_boundary
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# SRAM supply pins
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $sram_master \
  -halo [list $floorplan(halo) $floorplan(halo) $floorplan(halo) $floorplan(halo)] \
  -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}

pdngen

# Rail vias in steps
# Each via stack from a met4 strap down to a rail takes about two met3
# tracks and its share of met1 in the strap's gcell column, at every rail
# of its net. A rail meets a stack only at every rail_via_step-th strap of
# its net, staggered from rail to rail, so each strap column keeps that
# share of its horizontal tracks. A rail then carries its current at most
# one strap pitch further, which the IR budget easily allows.
set step $pdn(rail_via_step)
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set rails {}
  set stacks {}
  set straps {}
  set strap_vias {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getBlockVia]
        set bottom [expr {$via ne "NULL" ? [[$via getBottomLayer] getName] : [[[$box getTechVia] getBottomLayer] getName]}]
        if {$bottom eq "met4"} {
          lappend strap_vias [list [$box xCenter] [$box yCenter]]
        } elseif {$bottom in {met1 met2 met3}} {
          dict lappend stacks [list [$box xCenter] [$box yCenter]] $box
        }
        continue
      }
      set layer [[$box getTechLayer] getName]
      if {$layer eq "met1"} {
        lappend rails $box
      } elseif {$layer eq "met4"} {
        lappend straps $box
      } elseif {$layer in {met2 met3}} {
        dict lappend stacks [list [$box xCenter] [$box yCenter]] $box
      }
    }
  }

  # Only stacks under a strap that has its own via up to met5 are thinned.
  # The short met4 pieces that pdngen adds beside macros reach met5 only
  # through the rails, so their stacks all stay.
  set fixed {}
  foreach strap $straps {
    set fed 0
    foreach point $strap_vias {
      lassign $point x y
      if {$x >= [$strap xMin] && $x <= [$strap xMax] && $y >= [$strap yMin] && $y <= [$strap yMax]} {
        set fed 1
        break
      }
    }
    if {$fed} {
      continue
    }
    dict for {center boxes} $stacks {
      lassign $center x y
      if {$x >= [$strap xMin] && $x <= [$strap xMax] && $y >= [$strap yMin] && $y <= [$strap yMax]} {
        dict set fixed $center 1
      }
    }
  }

  # A stack under two overlapping rail pieces stays if either keeps it.
  # Stacks in the lane strips all go, but for one a rail piece if it has no
  # other. The strips are the densest rows, and a strap column's stacks
  # there left its gcells a track or two short (runs R11 and G06 to G11,
  # always at the same strap in B2's strip).
  set band_boxes {}
  foreach region [$block getRegions] {
    if {[string match lane_* [$region getName]]} {
      lappend band_boxes {*}[$region getBoundaries]
    }
  }
  set rail_ys [lsort -integer -unique [lmap rail $rails {$rail yCenter}]]
  set kept {}
  set seen {}
  foreach rail $rails {
    set along {}
    dict for {center boxes} $stacks {
      lassign $center x y
      if {$y >= [$rail yMin] && $y <= [$rail yMax] && $x >= [$rail xMin] && $x <= [$rail xMax]
          && ![dict exists $fixed $center]} {
        lappend along $center
        dict set seen $center 1
      }
    }
    set along [lsort -integer -index 0 $along]
    set phase [expr {[lsearch -exact $rail_ys [$rail yCenter]] % $step}]
    set index 0
    set rail_kept 0
    # The end stacks of a rail piece outside the strips stay too: with a
    # step of 8 alone, rails east of column C hung up to 850 um from their
    # nearest stack and their cells dropped 43 mV (run S04).
    foreach center [list [lindex $along 0] [lindex $along end]] {
      lassign $center x y
      set in_band 0
      foreach band $band_boxes {
        if {$x >= [$band xMin] && $x <= [$band xMax] && $y >= [$band yMin] && $y <= [$band yMax]} {
          set in_band 1
        }
      }
      if {$center ne "" && !$in_band} {
        dict set kept $center 1
        incr rail_kept
      }
    }
    foreach center $along {
      lassign $center x y
      set in_band 0
      foreach band $band_boxes {
        if {$x >= [$band xMin] && $x <= [$band xMax] && $y >= [$band yMin] && $y <= [$band yMax]} {
          set in_band 1
        }
      }
      if {!$in_band && ($index + $phase) % $step == 0} {
        dict set kept $center 1
        incr rail_kept
      }
      incr index
    }
    # A rail piece left with none keeps one, staggered by its phase, so that
    # the rails of a strip do not all take the same strap column: with the
    # middle one each, B3's strip was a track short at that column (run R15).
    if {!$rail_kept && [llength $along]} {
      dict set kept [lindex $along [expr {int(($phase + 0.5) * [llength $along] / $step)}]] 1
    }
  }
  set dropped 0
  foreach center [dict keys $seen] {
    if {![dict exists $kept $center]} {
      foreach box [dict get $stacks $center] {
        odb::dbSBox_destroy $box
      }
      incr dropped
    }
  }
  puts "$net_name: [dict size $stacks] rail via stacks, $dropped dropped"
}

foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}
