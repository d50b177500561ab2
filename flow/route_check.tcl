# Global-route overflow checks before each detailed route

# Overflow, summed over the congested gcell edges of a congestion report.
# The router writes the report only where edges are over capacity.
proc route_overflow {file} {
  set total 0
  set edges 0
  if {[file exists $file]} {
    set text [read [open $file]]
    foreach {match count} [regexp -all -inline {congestion:([0-9]+)} $text] {
      incr total $count
      incr edges
    }
    if {$edges == 0} {
      error "$file: congestion report without a congested edge that this check can read"
    }
  }
  return [list $total $edges]
}

# Congestion markers of earlier routes
# An update that stores no markers of its own writes the earlier ones into
# its report, so they are removed before each measured update.
proc clear_route_markers {} {
  set category [[ord::get_db_block] findMarkerCategory "Global route"]
  if {$category ne "NULL"} {
    odb::dbMarkerCategory_destroy $category
  }
}

# Incremental routes are accepted with overflow once any route of the
# session allowed congestion, and even without it where the edges over
# capacity still have free tracks, so every update is measured here.
proc end_incremental_route {step} {
  set file $::reports_dir/${step}_congestion.rpt
  file delete $file
  clear_route_markers
  global_route -end_incremental -congestion_report_file $file
  lassign [route_overflow $file] overflow edges
  if {$overflow > 0} {
    error "$step: global route overflows by $overflow tracks on $edges gcell edges; see $file"
  }
}

# Antenna repair updates the routes by itself, so the markers are cleared
# ahead of it and an empty update afterwards reports what it left.
proc check_route_overflow {step} {
  global_route -start_incremental
  end_incremental_route $step
}

# The routed repair command routes its own changes and writes their report
# under the last name given, so an empty update names it first.
proc name_routed_repair_report {step} {
  clear_route_markers
  check_route_overflow $step
}
