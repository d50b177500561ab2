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
set floorplan(side_edge) 30.0
set floorplan(min_column_gap) 70.0

# Floorplan: channel heights
# The north channel only carries the write wires of row 3 to their pins.
# The south band and channels 1-2 and 2-3 get at least the heights below,
# and share by weight what the outline leaves over. Where the outline at the
# target utilization leaves less, the core is made taller and the
# utilization falls. The least heights were settled at global route.
set floorplan(north_channel) 20.0
set floorplan(channel_weights) {south 60 ch12 140 ch23 75}
set floorplan(min_channels) {south 60 ch12 80 ch23 45}

# Top edges of the macros sit 0.8 um above a multiple of 6.9 um, where
# columns of these SRAMs were seen to route; 2.5 and 3.6 overflowed.
set floorplan(macro_top_grid) 6.9
set floorplan(macro_top_offset) 0.8

# A gap under this width beside a macro would hold rows without taps, so
# the macro goes flush with the core edge instead.
set floorplan(min_row_piece) 14.0

# Keep-outs around macros
set floorplan(halo) 6.0
set floorplan(soft_halo) 16.0
set floorplan(mouth_depth) 40.0

# Taps
set floorplan(tap_cell) sky130_fd_sc_hd__tapvpwrvgnd_1
set floorplan(tap_distance) 14

# Pins: south edge, all under the open slot
set pins(layer) met2
set pins(min_pitch) 1.38

# Power grid
set pdn(rail_width) 0.48
set pdn(met4_width) 1.6
set pdn(met4_pitch) 27.6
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
set place(seed) 1
set place(slew_margin) 10
set place(cap_margin) 10
set place(report_corner) ss_100C_1v60

# Global-route layer adjustments for the congestion measurement
set place(route_adjustments) {met1 0.45 met2 0.35 met3 0.1 met4 0.1}

# Query helpers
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
