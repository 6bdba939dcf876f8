# Detailed route hook: the router's thread count, a checkpoint before the
# antenna repair, and the antenna repair itself

if {![info exists ::env(CPMD_ROUTE_THREADS)] || ![string is integer -strict $::env(CPMD_ROUTE_THREADS)]} {
  utl::error FLW 945 "CPMD_ROUTE_THREADS must be a whole number of threads."
}
set_thread_count $::env(CPMD_ROUTE_THREADS)
utl::info FLW 946 "Detailed routing with $::env(CPMD_ROUTE_THREADS) threads."

# Route here, with the stock step's arguments
# The stock step routes and then repairs antennas in one session, so a stop
# in the repair loses the route (75 minutes at this size). This hook routes,
# writes the routed database as 5_2_route_routed.odb, repairs antennas with
# diodes and routes the changed nets again, and then sets
# SKIP_DETAILED_ROUTE, after which the stock step writes the database that
# the hook leaves.
if {![grt::have_routes]} {
  utl::error FLW 949 "Detailed route: the database has no global routes."
}
set_propagated_clock [all_clocks]
set route_args [list -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/maze.log]
foreach {name flag} {dbProcessNode -db_process_node OR_SEED -or_seed OR_K -or_k \
  VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer \
  DISABLE_VIA_GEN -disable_via_gen REPAIR_PDN_VIA_LAYER -repair_pdn_vias \
  DETAILED_ROUTE_END_ITERATION -droute_end_iter} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    lappend route_args $flag $::env($name)
  }
}
lappend route_args -verbose 1 -drc_report_iter_step 5
set start [clock seconds]
detailed_route {*}$route_args
utl::info FLW 950 [format "Detailed route took %d s." [expr {[clock seconds] - $start}]]
write_db $::env(RESULTS_DIR)/5_2_route_routed.odb

# Repair antennas with diodes
# Trial 10 reached sign-off with 79 nets over the ratio, each left by the
# detailed route after the repair at global route (ratios up to 470 on
# met1). Each round inserts diodes where the routed wires break the rule
# and routes the changed nets again; rerouted nets can break the rule once
# more, hence up to MAX_REPAIR_ANTENNAS_ITER_DRT rounds.
check_antennas -report_file $::env(REPORTS_DIR)/drt_antennas_routed.log
set antenna_nets [ant::antenna_violation_count]
utl::info FLW 951 "Detailed route: $antenna_nets nets break an antenna rule before repair."
if {!$::env(SKIP_ANTENNA_REPAIR_POST_DRT)} {
  for {set round 1} {$round <= $::env(MAX_REPAIR_ANTENNAS_ITER_DRT) && $antenna_nets > 0} {incr round} {
    set start [clock seconds]
    if {![repair_antennas]} {
      break
    }
    detailed_route {*}$route_args
    check_antennas
    set antenna_nets [ant::antenna_violation_count]
    utl::info FLW 952 [format "Detailed route: antenna round %d took %d s, %d nets left." \
      $round [expr {[clock seconds] - $start}] $antenna_nets]
  }
}
check_antennas -report_file $::env(REPORTS_DIR)/drt_antennas.log
if {![design_is_routed]} {
  utl::error FLW 953 "Design has unrouted nets."
}
set ::env(SKIP_DETAILED_ROUTE) 1
