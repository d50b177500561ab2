# Scan replacement: every flop becomes its scan twin, enabled by scan_en
source [file join [file dirname [info script]] settings.tcl]

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_liberty $slow_lib
read_liberty $sram_lib
read_db $results_dir/1_floorplan.odb

set block [ord::get_db_block]
set enable_net [[$block findBTerm $scan(enable_port)] getNet]

# The twin has two more pins, which the database cannot swap in place, so
# each flop is made anew under its own name with the same connections and
# in its lane's group.
set flops {}
foreach inst [$block getInsts] {
  set twin [scan_twin_master [$inst getMaster]]
  if {$twin ne ""} {
    lappend flops [list $inst $twin]
  }
}

foreach entry $flops {
  lassign $entry inst twin
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  set group [$inst getGroup]
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $twin $name]
  if {$group ne "NULL"} {
    $group addInst $flop
  }
  foreach {pin net} $connections {
    [$flop findITerm $pin] connect $net
  }
  [$flop findITerm SCE] connect $enable_net
}
global_connect

puts "scan twins placed for [llength $flops] flops"
write_db $results_dir/2_1_scan_swap.odb
