# Mapping of an ECO cone onto the spare-cell types of the base
# Words: cone Verilog, mapped netlist, spare masters.
lassign $argv cone mapped
set spares [lrange $argv 2 end]

set pdk [file join $::env(PDK_ROOT) $::env(PDK)]
read_liberty [file join $pdk libs.ref sky130_fd_sc_hd lib sky130_fd_sc_hd__ss_100C_1v60.lib]

# Only the pool's gate types may be used, since the layout change connects
# spares and adds no cell.
set barred {}
foreach cell [get_lib_cells *] {
  if {[get_name $cell] ni $spares} {
    lappend barred $cell
  }
}
set_dont_use $barred

read_rtl -top eco_cone $cone
synthesize -goal area
write_netlist $mapped
report_cell_usage
