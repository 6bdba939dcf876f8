# Routed timing ECO
#
# Sourced before the final report (PRE_FINAL_REPORT_TCL), on the routed and
# filled database. It extracts the parasitics and, where setup or hold slack
# is negative at either corner or a net breaks an antenna rule, repairs them
# with the fewest changes: the
# filler cells come out, repair_timing resizes and buffers, only new and
# resized cells are legalized while every other cell stays locked, the nets
# whose pins changed or moved lose their wires and are routed again
# incrementally, diodes go on the nets that still break an antenna rule
# (and are routed), and the filler cells go back. Each round writes its slacks
# to the reports folder. The final stage clears the flow's repair, fill and
# routing variables, so config.mk passes them under CPMD_ECO_* names.

set block [ord::get_db_block]
foreach name {CPMD_ECO_ROUNDS CPMD_ECO_HOLD_MARGIN CPMD_ECO_FILL_CELLS CPMD_ECO_ROUTE_ITERATIONS CPMD_ECO_ANTENNAS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    utl::error FLW 930 "Routed ECO: $name is not set."
  }
}
set rounds $::env(CPMD_ECO_ROUNDS)
set report [open $::env(REPORTS_DIR)/6_eco.rpt w]

proc cpmd_eco_extract {} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(RESULTS_DIR)/6_eco.spef
  write_spef $spef
  read_spef $spef
}

proc cpmd_eco_slacks {report label} {
  set slacks {}
  foreach corner {slow fast} {
    foreach side {max min} {
      set wns [sta::worst_slack -$side -corner $corner]
      set tns [sta::total_negative_slack -$side -corner $corner]
      set line [format "ECO %s: %s corner %s WNS %.3f ns, TNS %.3f ns" $label $corner \
        [expr {$side eq "max" ? "setup" : "hold"}] $wns $tns]
      puts $line
      puts $report $line
      lappend slacks $wns
    }
  }
  flush $report
  return $slacks
}

proc cpmd_eco_state {block} {
  set state [dict create]
  foreach inst [$block getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return $state
}

proc cpmd_eco_antennas {report label} {
  set nets [check_antennas -report_file $::env(REPORTS_DIR)/6_eco_antennas_[string map {" " _} $label].log]
  puts $report "ECO $label: $nets nets break an antenna rule"
  flush $report
  return $nets
}

set_propagated_clock [all_clocks]
cpmd_eco_extract
set slacks [cpmd_eco_slacks $report "routed"]
set antennas [cpmd_eco_antennas $report "routed"]

for {set round 1} {$round <= $rounds} {incr round} {
  set timing [expr {[tcl::mathfunc::min {*}$slacks] < 0.0}]
  if {!$timing && ($antennas == 0 || !$::env(CPMD_ECO_ANTENNAS))} {
    puts $report "ECO round $round: no negative slack and no antenna violation, nothing changed"
    break
  }

  # Take out the fillers and open the routes for incremental repair
  remove_fillers
  global_route -start_incremental
  set before [cpmd_eco_state $block]

  # Repair with the extracted parasitics, with the kit's unusable cells barred
  if {$timing} {
    if {[info exists ::env(DONT_USE_CELLS)] && $::env(DONT_USE_CELLS) ne ""} {
      set_dont_use $::env(DONT_USE_CELLS)
    }
    repair_timing -setup -hold -setup_margin 0.0 -hold_margin $::env(CPMD_ECO_HOLD_MARGIN) \
      -repair_tns 100 -verbose
  }

  # Legalize the new and resized cells only
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
      continue
    }
    if {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
      continue
    }
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # Drop the wires of every net whose pins changed or moved
  set nets [dict create]
  set changed 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} {
      continue
    }
    incr changed
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set nets [$net getName] $net
      }
    }
  }
  foreach net [dict values $nets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts $report "ECO round $round: $changed cells new, resized or moved, [dict size $nets] nets routed again"
  flush $report

  # Route the changed nets and put the fillers back
  global_route -end_incremental -allow_congestion
  set route_args [list -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt \
    -droute_end_iter $::env(CPMD_ECO_ROUTE_ITERATIONS) -or_seed 1 -verbose 1]
  detailed_route {*}$route_args

  # Diodes on the nets that still break an antenna rule
  # On the global-routed database the repair stopped with GRT-0183 (heap
  # underflow in 3D maze routing, on an SRAM read-data net) after inserting
  # 2,357 diodes, so it runs only where CPMD_ECO_ANTENNAS is 1.
  if {$::env(CPMD_ECO_ANTENNAS)} {
    puts $report "ECO round $round: antenna repair started at [clock format [clock seconds]]"
    flush $report
    if {[repair_antennas]} {
      detailed_route {*}$route_args
    }
    puts $report "ECO round $round: antenna repair ended at [clock format [clock seconds]]"
  }
  filler_placement $::env(CPMD_ECO_FILL_CELLS)
  global_connect
  check_placement -verbose

  cpmd_eco_extract
  set slacks [cpmd_eco_slacks $report "round $round"]
  set antennas [cpmd_eco_antennas $report "round $round"]
}
close $report
