# Routing steps that the tile and the top share
#
# Each level's stage script sets its layers and reserves, then calls these in order: a global route that must
# end without overflow, the repair on the global routes, and after detailed routing the count of what the
# router left.

# Route globally, or stop with the congested database kept
# The router stops with an error while any edge overflows, so a return means no overflow.
proc global_route_clean {label congestion_report} {
  global build_dir
  puts "$label: global route"
  if {[catch {global_route -congestion_report_file $congestion_report -verbose} message]} {
    write_db $build_dir/route_congested.odb
    error "global route overflows ($message), congestion in $congestion_report"
  }
  puts "$label: global route finished without overflow"
}

# Legalize the cells that a repair added or moved, and let the router follow
proc legalize_on_global_routes {congestion_report} {
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $congestion_report
  estimate_parasitics -global_routing
}

# Repair on the global routes
# Slew, load and fanout come first with the given options of repair_design, then setup and the hold of both
# modes at the stage's margins (repair_both_modes). The router follows each repair incrementally, and the
# moved cells are legalized in between.
proc repair_on_global_routes {label congestion_report args} {
  puts "$label: repair design"
  repair_design {*}$args
  legalize_on_global_routes $congestion_report
  repair_both_modes $label -global_routing
  legalize_on_global_routes $congestion_report
}

# Count the detailed router's violations in its report, which it writes only when some remain
proc count_router_violations {drc_file} {
  set violations 0
  if {[file exists $drc_file]} {
    set stream [open $drc_file]
    foreach line [split [read $stream] \n] {
      if {[string match "violation type:*" [string trim $line]]} {
        incr violations
      }
    }
    close $stream
  }
  return $violations
}
