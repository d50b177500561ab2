# Antenna check of a routed DEF with OpenROAD's checker, which sign-off runs
# The place-and-route tool's own check passed a net into an SRAM pin at a
# ratio of 7,162 against 400 that this checker finds (run S03), so the flow
# judges its routed stages with this one, on the same LEF views.
set platform_dir $::env(FLOW_HOME)/platforms/sky130hd
read_lef $platform_dir/lef/sky130_fd_sc_hd.tlef
read_lef $platform_dir/lef/sky130_fd_sc_hd_merged.lef
read_lef $::env(SRAM_LEF)
read_def $::env(ANTENNA_DEF)

set wired 0
foreach net [[ord::get_db_block] getNets] {
  incr wired [expr {[$net getWire] ne "NULL"}]
}
if {!$wired} {
  puts "FAIL antenna: [file tail $::env(ANTENNA_DEF)] has no routed net"
  exit 1
}
set violations [check_antennas -report_file $::env(ANTENNA_REPORT)]

# Violating nets, for the reroute step
set net ""
set nets {}
foreach line [split [read [open $::env(ANTENNA_REPORT)]] "\n"] {
  if {[regexp {^Net:\s+(\S+)} $line -> name]} {
    set net $name
  } elseif {[string match *VIOLATED* $line] && $net ne "" && $net ni $nets} {
    lappend nets $net
  }
}
set out [open [file rootname $::env(ANTENNA_REPORT)].nets w]
puts $out [join $nets "\n"]
close $out
if {[llength $nets] != $violations} {
  puts "FAIL antenna: the report names [llength $nets] nets for $violations violations"
  exit 1
}
if {$violations > 0} {
  puts "FAIL antenna: $violations nets over the ratio in [file tail $::env(ANTENNA_DEF)], see $::env(ANTENNA_REPORT)"
  exit 1
}
puts "PASS antenna: no violation in [file tail $::env(ANTENNA_DEF)] ($wired routed nets)"
