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

# Extract in a session of its own
# extract_parasitics drops the detailed router's patches from the database
# that it runs on, and this session's database becomes 6_final.odb. So the
# database is written to a scratch file, a second openroad session extracts
# it, and this one reads the SPEF.
proc cpmd_eco_extract {label} {
  set base $::env(RESULTS_DIR)/6_eco_[string map {" " _} $label]
  write_db $base.odb
  set script [open $base.tcl w]
  puts $script "read_db $base.odb"
  puts $script "define_process_corner -ext_model_index 0 X"
  puts $script "extract_parasitics -ext_model_file $::env(RCX_RULES)"
  puts $script "write_spef $base.spef"
  close $script
  if {[catch {exec openroad -exit -no_splash -threads $::env(NUM_CORES) $base.tcl \
        > $base.log 2>@1} message]} {
    utl::error FLW 931 "Routed ECO: extraction of $base.odb failed: $message (see $base.log)"
  }
  if {![file exists $base.spef] || [file size $base.spef] == 0} {
    utl::error FLW 932 "Routed ECO: extraction wrote no SPEF (see $base.log)"
  }
  read_spef $base.spef
  file delete $base.odb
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

# Nets named like instances would break the written netlist
source [file join [file dirname [file normalize [info script]]] unique_names.tcl]
cpmd_unique_net_names $block

set_propagated_clock [all_clocks]
cpmd_eco_extract "routed"
set slacks [cpmd_eco_slacks $report "routed"]
# The worst setup path at the slow corner and hold path at the fast one
report_checks -path_delay max -scenes slow -group_path_count 5 -fields {slew cap fanout} \
  -digits 3 > $::env(REPORTS_DIR)/6_eco_setup_slow.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 -fields {slew cap fanout} \
  -digits 3 > $::env(REPORTS_DIR)/6_eco_hold_fast.rpt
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

  cpmd_eco_extract "round $round"
  set slacks [cpmd_eco_slacks $report "round $round"]
  set antennas [cpmd_eco_antennas $report "round $round"]
}
close $report
