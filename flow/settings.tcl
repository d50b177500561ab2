# Layout settings for rast_slice, by stage

proc setting_from_env {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# Design and files
set design rast_slice
set platform_dir $::env(FLOW_HOME)/platforms/sky130hd
set sram_master sky130_sram_2kbyte_1rw1r_32x512_8

set netlist [setting_from_env NETLIST build/synth/rast_slice.v]
set sdc_file [setting_from_env SDC_FILE constraints/func.sdc]
set results_dir [setting_from_env RESULTS_DIR build/flow]
set reports_dir [setting_from_env REPORTS_DIR $results_dir/reports]

set tech_lef $platform_dir/lef/sky130_fd_sc_hd.tlef
set cell_lef $platform_dir/lef/sky130_fd_sc_hd_merged.lef
set sram_lef [setting_from_env SRAM_LEF build/kit/$sram_master.lef]
set slow_lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
set sram_lib [setting_from_env SRAM_LIB build/kit/${sram_master}_TT_1p8V_25C.lib]

# Cells kept out of every step
set dont_use_cells {
  sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_*
  sky130_fd_sc_hd__lpflow_*
}

# Routing layers
set signal_layers met1-met4
set clock_layers met3-met4
set power_top_layer met5

# Floorplan: outline
# Utilization is standard-cell area after scan replacement over core area
# less macro area, taps and fill excluded. The core keeps that utilization
# and the aspect where the macro grid allows it, and is otherwise made as
# wide as the grid needs at its least spacing.
set floorplan(utilization) 44.0
set floorplan(aspect) 1.5
set floorplan(core_margin) 5.44
set floorplan(site) unithd

# Floorplan: macro grid, slots listed in bank order (column A..C, row 1..3)
# The south centre slot B1 is left open for the front end: with the open
# slot at A1 every bus to the banks left it through one corner, and global
# route overflowed twice as much.
set floorplan(bank_slots) {A1 C1 A2 B2 C2 A3 B3 C3}
set floorplan(row_orient) {1 R0 2 MX 3 MX}

# Column C is mirrored about its vertical axis (R0 becomes MY, MX becomes
# R180). Its write port and port 0 control pins then face the east side
# channel, as column A's face the west one, and the gap between B and C
# carries only port 1 addresses instead of a second 41-wire write bus.
set floorplan(mirrored_columns) {C}

# Side channels carry the write buses of columns A and C round their macros
# to the port 0 pins on the outer edges, and the broadcast and control wires
# that climb to the outer lanes of row 3. At 40 um the side channel beside
# row 2 was a track short along its whole height.
set floorplan(side_edge) 50.0
set floorplan(min_column_gap) 70.0

# Gap B-C carries the port 1 address buses of B2 and C2 and the clock trunk's
# climb to channel 2-3 beside row 2. At 69 um it was a track short there
# (run G05), so it gets one gcell more.
set floorplan(extra_gap) {AB 0.0 BC 6.9}

# A gap that a write bus runs through is wider by the bus: 41 wires at about
# 1.6 vertical tracks a micron (met2 and met4 after the route adjustments)
# take 26 um. The gap between columns A and B also carries most of the
# broadcast to and the gather from the lanes of channel 2-3, so it gets
# two gcells more: at 30 um it was a track short in most of its gcells,
# beside the whole height of row 2, once the clock trees were in.
set floorplan(write_bus_width) 44.0

# Floorplan: channel heights
# A channel holds the lane strips of the rows whose read edges face it, each
# as deep as the largest lane needs at the lane density, and, on top of them,
# the route space below: the soft rings on both sides, the run of the write
# buses to their pins and the buses from the front end along the channel.
# Whatever the outline leaves over is shared by weight. The lane density is
# the placer's, so a strip holds its lane without spreading it out of its
# box; at 0.45 the broadcast to the far lanes lost half a nanosecond.
set floorplan(lane_density) 0.50

# Channel 1-2 carries the broadcast and the gather of the lanes west of the
# front end past the foot of the A-B gap; with 40 um of route space it was
# a track short across most of its height there.
set floorplan(min_channels) {south 30 ch12 54 ch23 54 north 24}
set floorplan(channel_weights) {south 60 ch12 140 ch23 75}

# Port 0 register band
# The port 0 register of a lane (the W stage) keeps to a band of rows next
# to the read edge over this share of the strip, from the end beside the
# write pins. Half the macro covers the write pins and the near half of the
# read data pins, and four rows hold the 42 flops at about a third full.
set floorplan(write_register_reach) 0.5
set floorplan(write_band_rows) 4
set floorplan(write_registers) {w_write_q w_addr_q w_data_q}

# The write bus leaves the band round the macro's corner on the write side
# and turns up the gap or side channel there. With the band's cells in that
# corner, global route overflowed by up to five horizontal tracks in its
# gcells (B2's corner, run R07), so the strip's first four gcells from the
# corner hold routes only, over the band and six rows more.
set floorplan(write_corner_width) 27.6
set floorplan(write_corner_rows) 10

# Rows of the gap feet kept for the clock trunk's nodes (floorplan.tcl)
set floorplan(gap_band_rows) 8

# Top edges of the macros sit 0.8 um above a multiple of 6.9 um, where
# columns of these SRAMs were seen to route; 2.5 and 3.6 overflowed. The
# step is the router's gcell, and the vertical edges sit on its lines.
set floorplan(macro_top_grid) 6.9
set floorplan(macro_top_offset) 0.8

# Row pieces under this width would get no tap, so they are dropped, and a
# south band under it would go.
set floorplan(min_row_piece) 14.0

# Keep-outs around macros
# Vertical channels beside macros hold routes only, with no rows. The lanes
# fit in the horizontal channels, and logic in the gaps took the tracks that
# the write buses, the broadcast and the gather need there.
set floorplan(halo) 6.0
set floorplan(soft_halo) 10.0

# Between a macro's read edge and its lane strip the ring is deeper: the
# write bus leaves the W band along it to the corner where it turns, and
# with the 10 um ring the band's gcells were a track short along B2's strip
# (runs R11 and G03).
set floorplan(read_ring) 17.0

# Taps
set floorplan(tap_cell) sky130_fd_sc_hd__tapvpwrvgnd_1
set floorplan(tap_distance) 14

# Pins: south edge, all under the open slot
set pins(layer) met2
set pins(min_pitch) 1.38

# Power grid
set pdn(rail_width) 0.48
set pdn(met4_width) 1.6
# A strap every 55.2 um (a VDD and VSS pair every 110.4). Each strap takes
# a via stack down to the rails it crosses, and those stacks cut the
# horizontal tracks of the strap's gcell column. With a strap every 13.8 um
# global route overflowed in strap columns all across channel 1-2; each
# halving of the strap count took about half of that overflow away. A rail
# is joined only to every rail_via_step-th strap of its net (pdn.tcl). A
# step of 4 took the strap columns off the overflow list at first, but once
# the other hot spots were gone, B2's strip was still a track short at one
# strap column; at 6 and 8 global route had no overflow (runs G20 and G21).
# At 8 the rails east of column C hung too far from their stacks (43 mV in
# the slice, run S04); at 6, with the end stacks of each rail piece kept,
# the row of four reads 25.6 and 25.8 mV (run F6).
set pdn(met4_pitch) 110.4
set pdn(rail_via_step) 6
set pdn(met5_width) 10.0
set pdn(met5_spacing) 2.5
set pdn(met5_pitch) 25.0

# Scan
set scan(enable_port) scan_en
set scan(clock_order) {clk_rast hclk}
set scan(in_port) scan_in
set scan(out_port) scan_out
set scan(sync_cone_depth) 3
set scan(sync_patterns) {
  *.u_req_sync.* *.u_ack_sync.*
  u_rast_reset.* u_hclk_reset.* u_rast_clear_h.* u_hclk_clear_rast.*
}
set scan(async_ports) {rst_rast_n hresetn}
set scan(strip_height) 40.0

# Scan twins of the flops: plain name to scan name, same drive where the
# library has it
set scan(twins) {
  dfxtp sdfxtp
  dfxbp sdfxbp
  edfxtp sedfxtp
  edfxbp sedfxbp
  dfrtp sdfrtp
  dfrbp sdfrbp
  dfstp sdfstp
  dfsbp sdfsbp
  dfbbp sdfbbp
  dfbbn sdfbbn
  dfrtn sdfrtn
}

# Placement
set place(density) 0.50
set place(routability_check) 0.05
set place(seed) 1
set place(slew_margin) 10
set place(cap_margin) 10
set place(report_corner) ss_100C_1v60

# Spare cells, added on the routed layout by the final stage
# Front groups sit around the arbiter's hand-over registers, which the ECO
# changes, and hold twice the gates, flops and buffers that its cone takes
# once mapped onto these types.
# One tile group stands at the centre of the cells of every tile of the
# core that holds some logic, so that a later change elsewhere finds a few
# gates of each kind nearby. Each group has its own tie cell.
set spare(prefix) spare
set spare(front_module) u_bank_arbiter
set spare(front_registers) {phase drain owner_q dep_grant sweep_grant}
set spare(front_clusters) 4
set spare(front_offset) 20.0
set spare(front_mix) {
  inv_2 7 nand2_1 12 nor2_1 11 nand3_1 5 nor3_1 4 a21oi_1 3 o21ai_1 6
  a22oi_1 1 o22ai_1 2 xor2_1 1 xnor2_1 1 mux2i_1 1
  buf_2 3 buf_4 4 dlygate4sd1_1 1 dlygate4sd3_1 1 sdfxtp_1 2
}
set spare(group_size) 16
set spare(tile) 230.0
set spare(tile_min_cells) 60
set spare(tile_mix) {
  inv_2 2 nand2_1 2 nor2_1 2 nand3_1 1 a21oi_1 1 o21ai_1 1 xor2_1 2 mux2i_1 1
  buf_4 1 dlygate4sd3_1 1 sdfxtp_1 1
}
set spare(tie) sky130_fd_sc_hd__conb_1

proc is_front_register {name} {
  set module $::spare(front_module)
  set register [regsub {[\\[$].*} [string range $name [string length $module]+1 end] ""]
  return [expr {[string match "$module.*" $name] && [lsearch -exact $::spare(front_registers) $register] >= 0}]
}

# Global-route layer adjustments for the congestion measurement
set place(route_adjustments) {met1 0.45 met2 0.35 met3 0.1 met4 0.1}

# Shift constraints of the repair stages
# Sign-off holds scan_en and test_mode at 1 in shift (and at 0 in func),
# which leaves their nets out of every repair: scan_en's tree reached 1.7 ns
# of slew at ss (run S03), and test_mode's inverter drove seven mux selects
# at 1.4 ns (run R12). The stages after placement read a copy without those
# two lines, so that both are timed from their port budgets and repaired in
# shift.
proc flow_shift_sdc {sdc} {
  set text [read [open $sdc]]
  set kept {}
  set dropped 0
  foreach line [split $text "\n"] {
    if {[regexp {^\s*set_case_analysis\s+1\s+\[get_ports\s+(scan_en|test_mode)\]\s*$} $line]} {
      incr dropped
      continue
    }
    lappend kept $line
  }
  if {$dropped != 2} {
    error "$sdc: expected case analysis on scan_en and test_mode, found $dropped lines"
  }
  set copy $::results_dir/shift_flow.sdc
  set out [open $copy w]
  puts -nonewline $out [join $kept "\n"]
  close $out
  return $copy
}

# Query procs
proc port_bits {name} {
  set bits {}
  foreach bterm [$::block getBTerms] {
    set port [string map {\\ ""} [$bterm getName]]
    if {$port eq $name} {
      return [list $port]
    }
    if {[regexp {^(.+)\[([0-9]+)\]$} $port -> base index] && $base eq $name} {
      lappend bits [list $index $port]
    }
  }
  if {$bits eq {}} {
    error "no port $name"
  }
  return [lmap bit [lsort -integer -decreasing -index 0 $bits] {lindex $bit 1}]
}

proc scan_twin_master {master} {
  if {![regexp {^(sky130_fd_sc_hd__)([a-z]+)_([0-9]+)$} [$master getName] -> lib base drive]} {
    return ""
  }
  if {![dict exists $::scan(twins) $base]} {
    return ""
  }
  set twin_base [dict get $::scan(twins) $base]
  foreach name [list ${lib}${twin_base}_$drive ${lib}${twin_base}_1] {
    set twin [[ord::get_db] findMaster $name]
    if {$twin ne "NULL"} {
      return $twin
    }
  }
  error "no scan twin for [$master getName]"
}

# Outline
# The sizes above are release 1.0's outline (r10). Release 1.1's smaller
# outline (r11, the default) changes only those in flow/outline_r11.tcl.
set floorplan(outline) [setting_from_env FLOORPLAN_OUTLINE r11]
switch -- $floorplan(outline) {
  r10 {}
  r11 {
    source [file join [file dirname [info script]] outline_r11.tcl]
  }
  default {
    error "unknown outline $floorplan(outline), expected r10 or r11"
  }
}
