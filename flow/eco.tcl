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
  set ::cpmd_eco_spef $base.spef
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

# Connect the supply pins of the do-not-touch cells
# global_connect passes by cells marked do-not-touch (ODB-0383), which left
# the 55 clock trunk cells of trial 12 with no supply nets.
set held {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    lappend held $inst
  }
}
global_connect
foreach inst $held {
  $inst setDoNotTouch 1
}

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

  # Parasitics for the repair
  # After -start_incremental the resizer builds each net's tree from its
  # global route, which no longer matches the detailed route, and stopped
  # with RSZ-0074 (a route to 1 of 11 pins). Nets that the repair makes or
  # changes get placement estimates; every other net keeps its extracted
  # values.
  estimate_parasitics -placement
  read_spef $::cpmd_eco_spef

  # Repair with the extracted parasitics, with the kit's unusable cells barred
  if {$timing} {
    if {[info exists ::env(DONT_USE_CELLS)] && $::env(DONT_USE_CELLS) ne ""} {
      set_dont_use $::env(DONT_USE_CELLS)
    }
    # Slew and capacitance first: the routed design had 9,043 pins over the
    # slew limit at the slow corner, on nets that global routing detoured
    repair_design -verbose
    # Setup without new buffers: with the detailed routes in place,
    # rebuffering builds its trees from global routes that no longer reach
    # every pin, and stopped the stage (RSZ-0074, GRT-0703). A repair that
    # still stops is reported, and the round goes on with what it changed.
    if {[catch {repair_timing -setup -setup_margin 0.0 -skip_buffering -skip_gate_cloning \
          -repair_tns 100 -verbose} message]} {
      puts $report "ECO round $round: setup repair stopped: $message"
      utl::warn FLW 933 "Routed ECO: setup repair stopped: $message"
    }
    if {[catch {repair_timing -hold -hold_margin $::env(CPMD_ECO_HOLD_MARGIN) -verbose} message]} {
      puts $report "ECO round $round: hold repair stopped: $message"
      utl::warn FLW 934 "Routed ECO: hold repair stopped: $message"
    }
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
  set changed_insts {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} {
      continue
    }
    incr changed
    lappend changed_insts $inst
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set nets [$net getName] $net
      }
    }
  }
  # Cells beside a new, resized or moved one can lose the access to their
  # pins that their old wires used: the first routed ECO stopped with
  # DRT-1231 on a reset pin whose net it had not touched. The nets of every
  # cell within two sites of a changed one are routed again too.
  set dbu [$block getDbUnitsPerMicron]
  set margin [expr {round(0.92 * $dbu)}]
  set bucket [expr {20 * $dbu}]
  set grid [dict create]
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    for {set bx [expr {[$box xMin] / $bucket}]} {$bx <= [$box xMax] / $bucket} {incr bx} {
      for {set by [expr {[$box yMin] / $bucket}]} {$by <= [$box yMax] / $bucket} {incr by} {
        dict lappend grid $bx,$by $inst
      }
    }
  }
  set neighbours 0
  foreach inst $changed_insts {
    set box [$inst getBBox]
    set lx [expr {[$box xMin] - $margin}]
    set ly [expr {[$box yMin] - $margin}]
    set ux [expr {[$box xMax] + $margin}]
    set uy [expr {[$box yMax] + $margin}]
    for {set bx [expr {$lx / $bucket}]} {$bx <= $ux / $bucket} {incr bx} {
      for {set by [expr {$ly / $bucket}]} {$by <= $uy / $bucket} {incr by} {
        if {![dict exists $grid $bx,$by]} {
          continue
        }
        foreach other [dict get $grid $bx,$by] {
          set obox [$other getBBox]
          if {[$obox xMax] < $lx || [$obox xMin] > $ux || [$obox yMax] < $ly || [$obox yMin] > $uy
              || [[$other getMaster] isBlock]} {
            continue
          }
          foreach iterm [$other getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}
                && ![dict exists $nets [$net getName]]} {
              dict set nets [$net getName] $net
              incr neighbours
            }
          }
        }
      }
    }
  }
  puts $report "ECO round $round: $neighbours more nets of the cells beside them"
  flush $report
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
  # A pin that still has no access point (DRT-1231) loses its net's wires
  # and the route starts again, three times at most; the pin is read from
  # the stage's log, where the router names it.
  set tries 0
  while {[catch {detailed_route {*}$route_args} message]} {
    incr tries
    set pin ""
    set log $::env(LOG_DIR)/6_report.tmp.log
    if {[file exists $log]} {
      set stream [open $log]
      set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} [read $stream]]
      close $stream
      set pin [lindex $pins end]
    }
    if {$tries > 3 || ![string match *DRT-1231* $message] || $pin eq ""} {
      error $message
    }
    set slash [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
      error "$message (no instance for pin $pin)"
    }
    set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    puts $report "ECO round $round: $pin had no access point; [$net getName] routed again"
    flush $report
  }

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
