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

foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}
