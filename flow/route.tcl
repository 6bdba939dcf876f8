# Global route hooks

# Keep a site free beside each tie cell before any legalization
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

if { ![grt::have_routes] } {
  # Reserve track share for detailed routing
  # The lower layers hold the cell pins and most local wires, so they keep
  # more tracks back. CPMD_GRT_ADJUSTMENT lists layer and share pairs
  # (flow/config.mk gives the reasons for the values).
  set adjustment $::env(CPMD_GRT_ADJUSTMENT)
  if {[llength $adjustment] == 0 || [llength $adjustment] % 2} {
    utl::error FLW 941 "CPMD_GRT_ADJUSTMENT needs layer and share pairs: '$adjustment'"
  }
  foreach {layer share} $adjustment {
    set_global_routing_layer_adjustment $layer $share
  }

  # Let the incremental routes accept the overflow that the first route left
  # The stock step reroutes after power recovery with -end_incremental and
  # no -allow_congestion, so a few gcells over by one track stop the stage
  # before it writes its database and guides. With GLOBAL_ROUTE_ARGS holding
  # -allow_congestion, the incremental routes are given it too; the first
  # route's congestion report still lists every overflowing gcell, and the
  # detailed router resolves them or reports them as violations.
  if {[lsearch -exact $::env(GLOBAL_ROUTE_ARGS) -allow_congestion] >= 0
      && [info commands ::cpmd_stock_global_route] eq ""} {
    rename ::global_route ::cpmd_stock_global_route
    proc ::global_route {args} {
      if {[lsearch -exact $args -end_incremental] >= 0
          && [lsearch -exact $args -allow_congestion] < 0} {
        lappend args -allow_congestion
      }
      uplevel 1 [list ::cpmd_stock_global_route {*}$args]
    }
  }

  # Route the clock nets at default width and spacing
  # With overflow, the router drops the rule of three clock nets after each
  # round of its overflow iterations and starts the round again, which did
  # not end within the hour.
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
      $net setNonDefaultRule NULL
    }
  }
} else {
  # Repair antennas with margin
  # Each round of diodes is followed by an incremental route, which repeats
  # the router's overflow iterations (50 by default, 15 minutes each at this
  # size, one thread). Two rounds of two iterations each are enough here:
  # the nets whose diodes do not suffice gain nothing from more rounds
  # (GRT-0243), and detailed routing repairs what its wires add.
  # With overflow left, the incremental route after the diodes did not end
  # within 25 minutes (maze routing of 4,598 nets round the overflow), so
  # the repair waits for a route without overflow and is otherwise left to
  # detailed routing.
  set overflow 0
  if {[file exists $::global_route_congestion_report]} {
    set stream [open $::global_route_congestion_report]
    set overflow [regexp -all {violation type} [read $stream]]
    close $stream
  }
  if {!$::env(CPMD_GRT_ANTENNAS)} {
    utl::warn FLW 942 "Antenna repair at global route is off (CPMD_GRT_ANTENNAS = 0)."
  } elseif {$overflow == 0} {
    grt::set_congestion_iterations 2
    repair_antennas -iterations 2 -ratio_margin 30
  } else {
    utl::warn FLW 940 "Antenna repair at global route skipped: $overflow gcells overflow."
  }
  check_placement -verbose
  check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
  write_guides $::env(RESULTS_DIR)/route.guide

  # Report overflow and slack at both corners
  estimate_parasitics -global_routing
  set report [open $::env(REPORTS_DIR)/5_1_grt_summary.rpt w]
  foreach corner {slow fast} {
    foreach side {max min} {
      set line [format "Global route: %s corner %s WNS %.3f ns, TNS %.3f ns" $corner \
        [expr {$side eq "max" ? "setup" : "hold"}] [sta::worst_slack -$side -corner $corner] \
        [sta::total_negative_slack -$side -corner $corner]]
      puts $line
      puts $report $line
    }
  }
  close $report
  report_checks -path_delay max -scenes slow -group_path_count 10 -fields {slew cap fanout} \
    -digits 3 > $::env(REPORTS_DIR)/5_1_grt_slow.rpt
}
