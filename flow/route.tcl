# Global route hooks

source [file join [file dirname [info script]] gap_buffers.tcl]

# Keep a site free beside each tie cell before any legalization
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# Congestion reports of this stage
# Every route of the stage, the incremental ones within the stock repair
# and the antenna repair among them, writes its overflow to the first
# route's report, and only where gcells overflow. Each route is therefore
# given a fresh file, which is then kept under a name of its own.
set ::cpmd_stage_names [dict create \
  congestion "first route" \
  congestion_post_repair_design "after repair_design" \
  congestion_post_repair_timing "after repair_timing" \
  congestion_post_recover_power "after power recovery" \
  congestion_post_gap_buffers "after the gap buffers" \
  congestion_post_repair_timing_own "after the second repair_timing" \
  congestion_post_antennas "after antenna repair"]

proc cpmd_overflow_gcells {file} {
  if {![file exists $file]} {
    return 0
  }
  set stream [open $file]
  set count [regexp -all {violation type} [read $stream]]
  close $stream
  return $count
}

proc cpmd_path_lines {side scene} {
  set ends [find_timing_paths -path_delay $side -scenes $scene -group_path_count 1 \
    -sort_by_slack]
  if {[llength $ends] == 0} {
    return [list "  no constrained path"]
  }
  set end [lindex $ends 0]
  set points [get_property $end points]
  set start_pin [get_property [lindex $points 0] pin]
  set end_pin [get_property [lindex $points end] pin]
  set lines [list [format "  slack %.3f ns, %d pins" [get_property $end slack] [llength $points]]]
  lappend lines "  from [get_full_name $start_pin] ([get_name [get_property $end startpoint_clock]])"
  lappend lines "  to   [get_full_name $end_pin] ([get_name [get_property $end endpoint_clock]])"

  # Name the slowest transition on the path
  set worst_slew 0
  set worst_pin ""
  foreach point $points {
    set pin [get_property $point pin]
    set slew [get_property $pin slew_max]
    if {$slew > $worst_slew} {
      set worst_slew $slew
      set worst_pin [get_full_name $pin]
    }
  }
  lappend lines [format "  largest slew %.3f ns (slow corner) at %s" $worst_slew $worst_pin]
  return $lines
}

if { ![grt::have_routes] } {
  foreach name [dict keys $::cpmd_stage_names] {
    file delete -force $::env(REPORTS_DIR)/$name.rpt
  }

  # Repair design with margin
  # The diodes, jumpers and reroutes of the antenna repair come after the
  # stock repair_design and left 513 data pins over the slew limit on trial
  # 10 (grt 10a), 111 of them diode pins. A second repair_design after the
  # diodes stopped with EST-0104 (inconsistent parasitics state), so the
  # stock one repairs to 80% of the slew and capacitance limits instead.
  set ::env(SLEW_MARGIN) 20
  set ::env(CAP_MARGIN) 20

  # Repair setup with margin
  # Detailed routing and sign-off's extraction moved trial 13's worst setup
  # path by 0.4 ns from its figure at global route.
  set ::env(SETUP_SLACK_MARGIN) $::env(CPMD_GRT_SETUP_MARGIN)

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

  # Count the overflow of every route
  # The stock step reroutes after each repair with -end_incremental and no
  # -allow_congestion, so a few gcells over by one track stop the stage
  # before it writes its database and guides. With GLOBAL_ROUTE_ARGS holding
  # -allow_congestion, the incremental routes are given it too, with
  # CPMD_GRT_INCREMENTAL_ITERATIONS overflow iterations in place of the first
  # route's 50: each of them otherwise repeats all 50 round any overflow
  # (about 15 minutes each at this size).
  set ::cpmd_incremental_iterations 10
  if {[info exists ::env(CPMD_GRT_INCREMENTAL_ITERATIONS)]} {
    set ::cpmd_incremental_iterations $::env(CPMD_GRT_INCREMENTAL_ITERATIONS)
  }
  set ::cpmd_route_overflow [list]
  if {[info commands ::cpmd_stock_global_route] eq ""} {
    rename ::global_route ::cpmd_stock_global_route
    proc ::global_route {args} {
      if {[lsearch -exact $args -start_incremental] >= 0} {
        return [uplevel 1 [list ::cpmd_stock_global_route {*}$args]]
      }
      set first $::global_route_congestion_report
      set report $first
      set index [lsearch -exact $args -congestion_report_file]
      if {$index >= 0} {
        set report [lindex $args [expr {$index + 1}]]
      }
      if {[lsearch -exact $args -end_incremental] >= 0} {
        grt::set_congestion_iterations $::cpmd_incremental_iterations
        if {[lsearch -exact $::env(GLOBAL_ROUTE_ARGS) -allow_congestion] >= 0
            && [lsearch -exact $args -allow_congestion] < 0} {
          lappend args -allow_congestion
        }
      }
      file delete -force $first $report
      uplevel 1 [list ::cpmd_stock_global_route {*}$args]
      if {$report eq $first} {
        file delete -force $::env(REPORTS_DIR)/congestion_first.rpt
        if {[file exists $first]} {
          file copy $first $::env(REPORTS_DIR)/congestion_first.rpt
        }
      } elseif {![file exists $report] && [file exists $first]} {
        file rename $first $report
      }
      set name [file rootname [file tail $report]]
      if {[dict exists $::cpmd_stage_names $name]} {
        set name [dict get $::cpmd_stage_names $name]
      }
      lappend ::cpmd_route_overflow $name [cpmd_overflow_gcells $report]
    }
  }

  # Route the clock nets at default width and spacing, if asked
  # With overflow, the router dropped the rule of three clock nets after each
  # round of its overflow iterations and started the round again, which did
  # not end within the hour; repair at global route also stopped once with
  # GRT-0183 on a clock net. CPMD_GRT_CLOCK_NDR = 0 removes the rules that
  # the tree builder gave the trunk nets; rules set further down stay.
  if {[info exists ::env(CPMD_GRT_CLOCK_NDR)] && !$::env(CPMD_GRT_CLOCK_NDR)} {
    set dropped 0
    foreach net [[ord::get_db_block] getNets] {
      if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
        incr dropped
      }
    }
    utl::info FLW 947 "Non-default rules removed from $dropped nets (CPMD_GRT_CLOCK_NDR = 0)."
  }

  # Route the clock tree above the cells
  # Clock nets that drive no register (trunk, taps, gate copies' inputs and
  # branches) stay on met3 and met4, where a millimetre of wire has a sixth
  # of the resistance of met1 and met2; trial 8's tree, routed at default
  # width among the detours, grew from 0.396 to 0.751 ns of skew.
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock met3-met4
} else {
  set summary [list]

  # Buffers round the lower macro row
  # After the stock repair, buffers that it legalized away from their nets
  # go back beside their drivers, the nets that cross the lower macro row get
  # buffers at the mouths of their gap (flow/gap_buffers.tcl gives the
  # reasons), and timing is repaired again. repair_design cannot follow:
  # after any incremental route it stops with EST-0104 (inconsistent
  # parasitics state), as it did after the diodes.
  proc cpmd_legalize_and_route {report} {
    detailed_placement
    global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/$report.rpt
    estimate_parasitics -global_routing
  }
  if {$::env(CPMD_GRT_REPAIR)} {
    set line [format "Global route: after the stock repair, %d buffers more than %s um outside the box of their driver and loads" \
      [cpmd_count_stray_buffers $::env(CPMD_STRAY_LIMIT)] $::env(CPMD_STRAY_LIMIT)]
    puts $line
    lappend summary $line
    lappend summary [format "Global route: after the stock repair, setup slow WNS %.3f ns, %d pins over the slew limit" \
      [sta::worst_slack -max -corner slow] [sta::max_slew_violation_count]]

    set start [clock seconds]
    global_route -start_incremental
    set moved [cpmd_move_stray_buffers $::env(CPMD_STRAY_LIMIT)]
    lassign [cpmd_buffer_crossings $::env(CPMD_GAP_LENGTH) $::env(CPMD_GAP_BUFFER)] nets buffers
    # Buffers whose loads the gap buffers took over stand apart now too
    incr moved [cpmd_move_stray_buffers $::env(CPMD_STRAY_LIMIT)]
    cpmd_legalize_and_route congestion_post_gap_buffers
    set line [format "Global route: %d buffers on %d nets across the macro row, %d stray buffers moved (%d s)" \
      $buffers $nets $moved [expr {[clock seconds] - $start}]]
    puts $line
    lappend summary $line
    lappend summary [format "Global route: after the gap buffers, setup slow WNS %.3f ns, %d pins over the slew limit" \
      [sta::worst_slack -max -corner slow] [sta::max_slew_violation_count]]

    set start [clock seconds]
    repair_timing_helper
    global_route -start_incremental
    cpmd_legalize_and_route congestion_post_repair_timing_own
    set line [format "Global route: repair_timing took %d s" [expr {[clock seconds] - $start}]]
    puts $line
    lappend summary $line
  }

  set line [format "Global route: %d buffers more than %s um outside the box of their driver and loads" \
    [cpmd_count_stray_buffers $::env(CPMD_STRAY_LIMIT)] $::env(CPMD_STRAY_LIMIT)]
  puts $line
  lappend summary $line

  # Gate the antenna repair on the stage's routes
  # The report lists gcells that the layer assignment clears afterwards:
  # trial 10's first route listed 2 and its layer table showed no overflow.
  # CPMD_GRT_ANTENNA_GCELLS is the most that the repair lets through, on
  # every route of the stage so far: trial 14's first route had none, the
  # route after the stock repair_design 122, and the antenna repair's own
  # routes then dropped the trunk nets' rules round by round without end.
  set overflow 0
  foreach {name count} $::cpmd_route_overflow {
    set overflow [expr {max($overflow, $count)}]
  }
  set overflow_limit 10
  if {[info exists ::env(CPMD_GRT_ANTENNA_GCELLS)]} {
    set overflow_limit $::env(CPMD_GRT_ANTENNA_GCELLS)
  }

  # Repair antennas with margin
  # The diodes go on before detailed routing, so that the router gets an
  # antenna-clean netlist; each round is followed by an incremental route.
  # With trial 8's 19 gcells over and 50 overflow iterations, the
  # incremental route after the diodes did not end within 25 minutes (maze
  # routing of 4,598 nets round the overflow), so the repair waits for a
  # route with at most a few gcells over.
  check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas_before.log
  set antenna_nets [ant::antenna_violation_count]
  lappend summary "Global route: $antenna_nets nets break an antenna rule before repair"
  if {!$::env(CPMD_GRT_ANTENNAS)} {
    utl::warn FLW 942 "Antenna repair at global route is off (CPMD_GRT_ANTENNAS = 0)."
    lappend summary "Global route: antenna repair off"
  } elseif {$overflow <= $overflow_limit} {
    set start [clock seconds]
    repair_antennas -iterations 5 -ratio_margin 30

    # Route the nets of the last round's diodes
    # repair_antennas routes a round's diodes at the start of the next round,
    # so after the last round their nets have no route, and the parasitics
    # estimate stopped with EST-0005. A full route is the fallback where the
    # incremental one leaves them open.
    global_route -start_incremental
    global_route -end_incremental \
      -congestion_report_file $::env(REPORTS_DIR)/congestion_post_antennas.rpt
    if {[catch {estimate_parasitics -global_routing} message]} {
      utl::warn FLW 948 "Incremental route after the diodes left nets open ($message), routing again."
      global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_post_antennas.rpt \
        {*}$::env(GLOBAL_ROUTE_ARGS)
    }
    set diodes 0
    foreach inst [[ord::get_db_block] getInsts] {
      if {[[$inst getMaster] getType] eq "CORE_ANTENNACELL"} {
        incr diodes
      }
    }
    lappend summary [format "Global route: antenna repair took %d s, %d diodes in all" \
      [expr {[clock seconds] - $start}] $diodes]
  } else {
    utl::warn FLW 940 "Antenna repair at global route skipped: $overflow gcells overflow."
    lappend summary "Global route: antenna repair skipped for overflow"
  }
  check_placement -verbose
  check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
  lappend summary "Global route: [ant::antenna_violation_count] nets break an antenna rule after repair"
  write_guides $::env(RESULTS_DIR)/route.guide

  # Keep the first route's report for the congestion picture
  file delete -force $::global_route_congestion_report
  if {[file exists $::env(REPORTS_DIR)/congestion_first.rpt]} {
    file copy $::env(REPORTS_DIR)/congestion_first.rpt $::global_route_congestion_report
  }
  foreach {name count} $::cpmd_route_overflow {
    lappend summary "Global route: $name, $count gcells over capacity"
  }

  # Report slack and the worst paths at both corners
  estimate_parasitics -global_routing
  foreach corner {slow fast} {
    foreach side {max min} {
      lappend summary [format "Global route: %s corner %s WNS %.3f ns, TNS %.3f ns" $corner \
        [expr {$side eq "max" ? "setup" : "hold"}] [sta::worst_slack -$side -corner $corner] \
        [sta::total_negative_slack -$side -corner $corner]]
    }
  }
  lappend summary [format "Global route: %d pins over the slew limit, %d over the capacitance limit" \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
  foreach corner {slow fast} {
    foreach side {max min} {
      lappend summary "Global route: $corner corner worst [expr {$side eq "max" ? "setup" : "hold"}] path"
      lappend summary {*}[cpmd_path_lines $side $corner]
    }
  }
  set report [open $::env(REPORTS_DIR)/5_1_grt_summary.rpt w]
  foreach line $summary {
    puts $line
    puts $report $line
  }
  close $report
  report_checks -path_delay max -scenes slow -group_path_count 10 -fields {slew cap fanout} \
    -digits 3 > $::env(REPORTS_DIR)/5_1_grt_slow.rpt
  report_checks -path_delay min -scenes fast -group_path_count 10 -digits 3 \
    > $::env(REPORTS_DIR)/5_1_grt_fast_hold.rpt
}
