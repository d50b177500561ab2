# scan_en buffer tree, placed by lane strip
# Both modes hold scan_en constant, so no repair sees its 5,500 loads as a
# timed net, and a tree left to the repairs reached 1.7 ns of slew at ss
# (run S03). We build it here from the placed loads: a leaf buffer for each
# cluster of nearby enable pins, a strip buffer for each lane half and each
# bin of the other logic, and the port net to the strip buffers. Global
# placement then moves the buffers to their loads, and the later stages time
# scan_en in shift mode and repair the tree there.
set enable_tree(leaf_cell) sky130_fd_sc_hd__buf_4
set enable_tree(strip_cell) sky130_fd_sc_hd__buf_8
set enable_tree(leaf_loads) 24
set enable_tree(bin_w) 300.0
set enable_tree(bin_h) 200.0

proc enable_tree_cell {name master_name x y net_in} {
  set master [[ord::get_db] findMaster $master_name]
  set inst [odb::dbInst_create $::block $master $name]
  $inst setLocation [expr {round($x - [$master getWidth] / 2)}] [expr {round($y - [$master getHeight] / 2)}]
  $inst setPlacementStatus PLACED
  set net_out [odb::dbNet_create $::block ${name}_out]
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect $net_in
    } elseif {[$iterm isOutputSignal]} {
      $iterm connect $net_out
    }
  }
  return $net_out
}

proc centre_of {iterms} {
  set sx 0.0
  set sy 0.0
  foreach iterm $iterms {
    set box [[$iterm getInst] getBBox]
    set sx [expr {$sx + [$box xCenter]}]
    set sy [expr {$sy + [$box yCenter]}]
  }
  return [list [expr {$sx / [llength $iterms]}] [expr {$sy / [llength $iterms]}]]
}

# Lane strips from the SRAMs, other logic by bins
set enable_macro_box {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master
      && [regexp {^g_bank\[([0-9]+)\]} [string map {\\ ""} [$inst getName]] -> bank]} {
    dict set enable_macro_box $bank [$inst getBBox]
  }
}

# The enable pins hang on the port's net, or behind the port buffer.
set enable_net [[$block findBTerm $scan(enable_port)] getNet]
set port_loads {}
foreach iterm [$enable_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend port_loads $iterm
  }
}
if {[llength $port_loads] == 1} {
  set port_buffer [[lindex $port_loads 0] getInst]
  foreach iterm [$port_buffer getITerms] {
    if {[$iterm isOutputSignal]} {
      set enable_net [$iterm getNet]
    }
  }
}
set enable_groups {}
foreach iterm [$enable_net getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  set inst [$iterm getInst]
  set box [$inst getBBox]
  if {[regexp {^g_bank\[([0-9]+)\]} [string map {\\ ""} [$inst getName]] -> bank]} {
    set macro [dict get $enable_macro_box $bank]
    set side [expr {[$box xCenter] < [$macro xCenter] ? "west" : "east"}]
    set group lane_${bank}_$side
  } else {
    set column [expr {int([$box xCenter] / ($enable_tree(bin_w) * $dbu))}]
    set row [expr {int([$box yCenter] / ($enable_tree(bin_h) * $dbu))}]
    set group bin_${column}_$row
  }
  dict lappend enable_groups $group $iterm
}

# Leaves in x order along the strip, then the strip buffer
set leaf_count 0
dict for {group iterms} $enable_groups {
  set iterms [lsort -command {apply {{a b} {
    expr {[[[$a getInst] getBBox] xCenter] - [[[$b getInst] getBBox] xCenter]}
  }}} $iterms]
  set clusters [expr {int(ceil(double([llength $iterms]) / $enable_tree(leaf_loads)))}]
  set size [expr {int(ceil(double([llength $iterms]) / $clusters))}]
  if {$clusters == 1} {
    set strip_net $enable_net
  } else {
    lassign [centre_of $iterms] x y
    set strip_net [enable_tree_cell scan_enable_$group $enable_tree(strip_cell) $x $y $enable_net]
  }
  for {set first 0} {$first < [llength $iterms]} {incr first $size} {
    set cluster [lrange $iterms $first [expr {$first + $size - 1}]]
    lassign [centre_of $cluster] x y
    foreach iterm $cluster {
      $iterm disconnect
    }
    set leaf_net [enable_tree_cell scan_enable_${group}_[expr {$first / $size}] $enable_tree(leaf_cell) \
      $x $y $strip_net]
    foreach iterm $cluster {
      $iterm connect $leaf_net
    }
    incr leaf_count
  }
}
puts [format "scan_en tree: %d groups, %d leaf buffers" [dict size $enable_groups] $leaf_count]
