# Self-test of flow/route_check.tcl on written congestion reports, with a
# stand-in for the router's global_route
set work [lindex $argv 0]
file mkdir $work
set ::reports_dir $work
source [file join [file dirname [info script]] .. .. flow route_check.tcl]

set failures 0
proc expect {name condition} {
  if {[uplevel 1 [list expr $condition]]} {
    puts "pass $name"
  } else {
    puts "FAIL $name"
    incr ::failures
  }
}

# Stand-ins for the database: no earlier congestion markers
namespace eval ord {
  proc get_db_block {} { return test_block }
}
proc test_block {method args} { return NULL }

# The stand-in writes the report that the test names, as the router does
# when gcell edges are over capacity, and none otherwise.
set ::next_report ""
proc global_route {args} {
  set index [lsearch $args -congestion_report_file]
  if {$index >= 0 && $::next_report ne ""} {
    set out [open [lindex $args [expr {$index + 1}]] w]
    puts -nonewline $out $::next_report
    close $out
  }
}

set congested "violation type: Horizontal congestion
	srcs: net:a net:b
	comment: capacity:16 usage:17 congestion:1
	bbox = (910.8, 503.7) - (917.7, 510.6) on Layer -
violation type: Vertical congestion
	srcs: net:c
	comment: capacity:15 usage:17 congestion:2
	bbox = (1131.6, 607.2) - (1138.5, 614.1) on Layer -
"

# No report: no overflow
set ::next_report ""
expect no_report {[route_overflow $work/none.rpt] eq {0 0}}
expect clean_update {![catch {end_incremental_route clean}]}

# Two congested edges: three tracks, and the update stops
set ::next_report $congested
expect overflow_counted {[catch {end_incremental_route congested} message] && [string match "*by 3 tracks on 2 gcell edges*" $message]}
expect empty_update_stops {[catch {check_route_overflow antenna} message] && [string match "antenna:*" $message]}

# A report that the check can't read fails
set ::next_report "violation type: something else\n"
expect unreadable_report {[catch {end_incremental_route unreadable} message] && [string match "*can read*" $message]}

if {$failures > 0} {
  puts "FAIL route check self-test: $failures cases"
  exit 1
}
puts "PASS route check self-test"
