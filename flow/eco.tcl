# Routed ECO
#
# Sourced before the final report (PRE_FINAL_REPORT_TCL), on the routed and
# filled database. It extracts the parasitics of each corner with the kit's
# rules and, where setup or hold slack is negative, a pin is over its slew
# or capacitance limit or a net breaks an antenna rule, repairs them with
# the fewest changes: the filler cells come out, repair_design and
# repair_timing buffer and resize, only new and resized cells are legalized
# while every other cell stays locked, the nets whose pins changed or moved
# lose their wires and are routed again incrementally, diodes go on the
# nets that still break an antenna rule, and the filler cells go back.
# Each round writes its figures to 6_eco.rpt in the reports folder.

# Settings under names of their own
# The final stage clears the flow's repair, fill and routing variables, so
# config.mk passes them as CPMD_ECO_*.
set block [ord::get_db_block]
foreach name {CPMD_ECO_ROUNDS CPMD_ECO_HOLD_MARGIN CPMD_ECO_FILL_CELLS CPMD_ECO_ROUTE_ITERATIONS
              CPMD_ECO_ANTENNAS CPMD_ECO_SETUP_PASSES CPMD_ECO_SETUP_TNS CPMD_ECO_SLEW_MARGIN
              CPMD_ECO_CAP_MARGIN CPMD_ECO_REPAIR_DESIGN CPMD_ECO_CAP_BUFFER CPMD_ECO_SETUP_MARGIN CPMD_ECO_THREADS CPMD_ECO_LAYERS CPMD_ECO_RCX_slow CPMD_ECO_RCX_fast
              CPMD_ECO_CUT_OHMS CPMD_ECO_REROUTE CPMD_ECO_GLOBAL_ROUTE CPMD_ECO_GLOBAL_ROUTE_ARGS
              CPMD_ECO_CLOCK_LAYERS CPMD_ECO_CLOCK_WINDOW CPMD_ECO_PORT_BUFFER
              CPMD_ECO_SLEW_BUFFER CPMD_ECO_DROP_NETS CPMD_ECO_CLOCK_SWAP CPMD_ECO_CLOCK_GUIDES
              CPMD_ECO_WIRE_BUFFER} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    utl::error FLW 930 "Routed ECO: $name is not set."
  }
}
# Settings per round
# CPMD_ECO_REROUTE, CPMD_ECO_GLOBAL_ROUTE, CPMD_ECO_CLOCK_WINDOW,
# CPMD_ECO_SLEW_MARGIN, CPMD_ECO_CAP_MARGIN, CPMD_ECO_SETUP_MARGIN,
# CPMD_ECO_HOLD_MARGIN, CPMD_ECO_PORT_BUFFER, CPMD_ECO_SLEW_BUFFER,
# CPMD_ECO_DROP_NETS, CPMD_ECO_CLOCK_SWAP, CPMD_ECO_CLOCK_GUIDES,
# CPMD_ECO_WIRE_BUFFER and CPMD_ECO_THREADS hold one value for each
# round, separated by commas; a round past the last value takes the last.
# A buffer setting of none leaves its step out.
proc cpmd_eco_setting {name round} {
  set values [split $::env($name) ,]
  return [string trim [lindex $values [expr {min($round, [llength $values]) - 1}]]]
}
for {set round 1} {$round <= max(1, $::env(CPMD_ECO_ROUNDS))} {incr round} {
  set reroute [cpmd_eco_setting CPMD_ECO_REROUTE $round]
  set window [cpmd_eco_setting CPMD_ECO_CLOCK_WINDOW $round]
  if {$reroute ni {changed all}} {
    utl::error FLW 939 "Routed ECO: CPMD_ECO_REROUTE of round $round is $reroute, not changed or all."
  }
  if {[cpmd_eco_setting CPMD_ECO_GLOBAL_ROUTE $round] ni {incremental full box}} {
    utl::error FLW 941 "Routed ECO: CPMD_ECO_GLOBAL_ROUTE of round $round is not incremental, full or box."
  }
  if {$window ne "none" && ([llength $window] != 2 || $reroute ne "all")} {
    utl::error FLW 943 "Routed ECO: CPMD_ECO_CLOCK_WINDOW of round $round is none, or two times with CPMD_ECO_REROUTE all."
  }
  foreach name {CPMD_ECO_SLEW_MARGIN CPMD_ECO_CAP_MARGIN CPMD_ECO_SETUP_MARGIN CPMD_ECO_HOLD_MARGIN} {
    if {![string is double -strict [cpmd_eco_setting $name $round]]} {
      utl::error FLW 944 "Routed ECO: $name of round $round is not a number."
    }
  }
  if {[cpmd_eco_setting CPMD_ECO_CLOCK_GUIDES $round] ni {global kept}} {
    utl::error FLW 947 "Routed ECO: CPMD_ECO_CLOCK_GUIDES of round $round is not global or kept."
  }
  set wire_buffer [cpmd_eco_setting CPMD_ECO_WIRE_BUFFER $round]
  if {$wire_buffer ne "none" && [[ord::get_db] findMaster $wire_buffer] eq "NULL"} {
    utl::error FLW 948 "Routed ECO: CPMD_ECO_WIRE_BUFFER of round $round is $wire_buffer, which the libraries do not hold."
  }
  set swaps [cpmd_eco_setting CPMD_ECO_CLOCK_SWAP $round]
  if {$swaps ne "none"} {
    if {[llength $swaps] % 2 != 0} {
      utl::error FLW 945 "Routed ECO: CPMD_ECO_CLOCK_SWAP of round $round is none, or instance and master pairs."
    }
    foreach {name master} $swaps {
      if {[$block findInst $name] eq "NULL" || [[ord::get_db] findMaster $master] eq "NULL"} {
        utl::error FLW 946 "Routed ECO: CPMD_ECO_CLOCK_SWAP of round $round names $name or $master, which the database does not hold."
      }
    }
  }
}
foreach corner {slow fast} {
  if {![file readable $::env(CPMD_ECO_RCX_$corner)]} {
    utl::error FLW 938 "Routed ECO: extraction rules $::env(CPMD_ECO_RCX_$corner) cannot be read."
  }
}
set ::cpmd_eco_dir [file dirname [file normalize [info script]]]
set rounds $::env(CPMD_ECO_ROUNDS)

# Resumption after the last finished round (flow/eco_state.tcl)
source [file join $::cpmd_eco_dir eco_state.tcl]
set ::cpmd_eco_scripts [cpmd_eco_scripts [list [file normalize [info script]] \
  [file join $::cpmd_eco_dir clock_rebalance.tcl] [file join $::cpmd_eco_dir eco_state.tcl]]]
lassign [cpmd_eco_resume $::env(RESULTS_DIR)] first resumed
set report [open $::env(REPORTS_DIR)/6_eco.rpt [expr {$first == 1 ? "w" : "a"}]]

proc cpmd_eco_note {report line} {
  puts "ECO $line"
  puts $report "ECO $line"
  flush $report
}

# Extract each corner in a session of its own
# extract_parasitics drops the detailed router's patches from the database
# that it runs on, and this session's database becomes 6_final.odb. So the
# database is written to a scratch file, one openroad session a corner
# extracts it, and this one reads the SPEF of each corner. The slow corner
# takes the kit's maximum rules and the fast one its minimum rules, with the
# kit's resistance per via cut (CPMD_ECO_CUT_OHMS), so that the repair sees
# the parasitics that the sign-off timing reads; the platform's typical
# rules read trial 12's worst setup path 0.25 ns better than those.
proc cpmd_eco_extract {label {keep ""}} {
  set base $::env(RESULTS_DIR)/6_eco_[string map {" " _} $label]
  write_db $base.odb
  foreach corner {slow fast} {
    set script [open $base.$corner.tcl w]
    puts $script "read_db $base.odb"
    puts $script "foreach \{layer ohms\} \{$::env(CPMD_ECO_CUT_OHMS)\} \{"
    puts $script "  \[\[ord::get_db_tech\] findLayer \$layer\] setResistance \$ohms"
    puts $script "\}"
    puts $script "define_process_corner -ext_model_index 0 X"
    puts $script "extract_parasitics -ext_model_file $::env(CPMD_ECO_RCX_$corner)"
    puts $script "write_spef $base.$corner.spef"
    close $script
    file delete $base.$corner.spef
    if {[catch {exec openroad -exit -no_splash -threads 1 $base.$corner.tcl \
          > $base.$corner.log 2>@1} message]} {
      utl::error FLW 931 "Routed ECO: extraction of $base.odb failed: $message (see $base.$corner.log)"
    }
    if {![file exists $base.$corner.spef] || [file size $base.$corner.spef] == 0} {
      utl::error FLW 932 "Routed ECO: extraction wrote no SPEF (see $base.$corner.log)"
    }
    read_spef -corner $corner $base.$corner.spef
    set ::cpmd_eco_spef($corner) $base.$corner.spef
  }
  if {$keep eq ""} {
    file delete $base.odb
  } else {
    file rename -force $base.odb $keep
  }
}

proc cpmd_eco_slacks {report label} {
  set slacks {}
  foreach corner {slow fast} {
    foreach side {max min} {
      set wns [sta::worst_slack -$side -corner $corner]
      set tns [sta::total_negative_slack -$side -corner $corner]
      cpmd_eco_note $report [format "%s: %s corner %s WNS %.3f ns, TNS %.3f ns" $label $corner \
        [expr {$side eq "max" ? "setup" : "hold"}] $wns $tns]
      lappend slacks $wns
    }
  }
  return $slacks
}

# Pins over their slew and capacitance limits, over both corners
proc cpmd_eco_limits {report label} {
  set slew [sta::max_slew_violation_count]
  set cap [sta::max_capacitance_violation_count]
  cpmd_eco_note $report "$label: $slew pins over the slew limit, $cap over the capacitance limit"
  return [expr {$slew + $cap}]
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
  cpmd_eco_note $report "$label: $nets nets break an antenna rule"
  return $nets
}

# Connect every cell's supply pins, the do-not-touch cells' too
# global_connect passes by cells marked do-not-touch (ODB-0383), which left
# the 55 clock trunk cells of trial 12 with no supply nets.
proc cpmd_eco_connect {block} {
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
}

# Nets named like instances would break the written netlist
source [file join $::cpmd_eco_dir unique_names.tcl]
cpmd_unique_net_names $block
cpmd_eco_connect $block

set_propagated_clock [all_clocks]
cpmd_eco_extract "routed"
set slacks [cpmd_eco_slacks $report "routed"]
set limits [cpmd_eco_limits $report "routed"]
# The worst setup path at the slow corner and hold path at the fast one
report_checks -path_delay max -scenes slow -group_path_count 5 -fields {slew cap fanout} \
  -digits 3 > $::env(REPORTS_DIR)/6_eco_setup_slow.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 -fields {slew cap fanout} \
  -digits 3 > $::env(REPORTS_DIR)/6_eco_hold_fast.rpt
report_check_types -max_slew -max_capacitance -violators -digits 3 \
  > $::env(REPORTS_DIR)/6_eco_limits_routed.rpt
set antennas [cpmd_eco_antennas $report "routed"]
if {$resumed ne ""} {
  cpmd_eco_note $report $resumed
}

for {set round $first} {$round <= $rounds} {incr round} {
  set_thread_count [cpmd_eco_setting CPMD_ECO_THREADS $round]
  set timing [expr {[tcl::mathfunc::min {*}$slacks] < 0.0 || $limits > 0}]
  set named [cpmd_eco_setting CPMD_ECO_DROP_NETS $round]
  if {!$timing && $antennas == 0 && $named eq "none" && [cpmd_eco_setting CPMD_ECO_CLOCK_SWAP $round] eq "none"} {
    cpmd_eco_note $report "round $round: no negative slack, no pin over a limit and no antenna violation, nothing changed"
    break
  }
  set start [clock seconds]

  # Take out the fillers and open the routes for incremental repair
  # The final stage sets no routing layers, and both routers would
  # otherwise take met5, which holds the power straps.
  set_routing_layers -clock $::env(CPMD_ECO_CLOCK_LAYERS)
  set_routing_layers -signal $::env(CPMD_ECO_LAYERS)
  # The global router's layer adjustments, as at global route
  # (CPMD_ECO_ADJUSTMENT: layer and share pairs), where given
  if {[info exists ::env(CPMD_ECO_ADJUSTMENT)] && $::env(CPMD_ECO_ADJUSTMENT) ne ""} {
    foreach {layer share} $::env(CPMD_ECO_ADJUSTMENT) {
      set_global_routing_layer_adjustment $layer $share
    }
  }
  remove_fillers
  global_route -start_incremental
  set before [cpmd_eco_state $block]

  # The guides that each clock net and each net of a non-default rule (the
  # clock trunk and tap nets) was routed on, where CPMD_ECO_CLOCK_GUIDES is
  # kept
  # The round routes the nets of a non-default rule again (see below), and
  # a clock net whose cells a swap changes. Eco 17b's incremental global
  # route sent clock_trunk_1_net, whose driver the clock swap had moved by
  # 27 um, on guides of 2,579 um round the ACS's area, where final 16g had
  # routed it on 1,204 um of met3 and met4; its loads then read 0.61 to 0.65
  # ns of slew at the slow corner against the limit of 0.5. With kept, each
  # such net is routed again on the guides it had, joined to any of its
  # cells that moved or changed master.
  set kept_guides [dict create]
  if {[cpmd_eco_setting CPMD_ECO_CLOCK_GUIDES $round] eq "kept"} {
    foreach net [$block getNets] {
      if {[$net getNonDefaultRule] eq "NULL" && [$net getSigType] ne "CLOCK"} {
        continue
      }
      set saved {}
      foreach guide [$net getGuides] {
        set box [$guide getBox]
        lappend saved [list [$guide getLayer] [$guide getViaLayer] \
          [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] [$guide isCongested] \
          [$guide isJumper] [$guide isConnectedToTerm]]
      }
      if {[llength $saved] > 0} {
        dict set kept_guides [$net getName] $saved
      }
    }
    cpmd_eco_note $report "round $round: guides of [dict size $kept_guides] clock nets and nets of a non-default rule kept"
  }

  # Parasitics for the repair
  # Nets that the repair makes or changes get estimates; every other net
  # keeps its extracted values.
  estimate_parasitics -placement
  foreach corner {slow fast} {
    read_spef -corner $corner $::cpmd_eco_spef($corner)
  }

  # Balance the clock tree again on the routed parasitics, where
  # CPMD_ECO_CLOCK_WINDOW gives the window (flow/clock_rebalance.tcl)
  set window [cpmd_eco_setting CPMD_ECO_CLOCK_WINDOW $round]
  if {$window ne "none"} {
    source [file join $::cpmd_eco_dir clock_rebalance.tcl]
    lassign [cpmd_clock_rebalance {*}$window 0.18 sky130_fd_sc_hd__clkbuf_2 $report] \
      out in
    cpmd_eco_note $report "round $round: clock rebalance took $out balancing buffers out and put $in in"
    estimate_parasitics -placement
    foreach corner {slow fast} {
      read_spef -corner $corner $::cpmd_eco_spef($corner)
    }
  }

  # Clock cells on another master (CPMD_ECO_CLOCK_SWAP: instance and master
  # pairs, or none)
  # The slew and capacitance repair leaves the clock tree as built. On final
  # 16g the trunk inverter clock_trunk_1 (inv_16) drove 365 fF of wire and
  # pins, and its rising output reached its four loads at 0.507 to 0.516 ns
  # at the slow corner. sky130's clkinv_16 rises as fast as it falls: 0.36 ns
  # in place of 0.50 at that load in the slow Liberty. The cell keeps its
  # do-not-touch mark and is legalized and routed again with the others.
  set swaps [cpmd_eco_setting CPMD_ECO_CLOCK_SWAP $round]
  if {$swaps ne "none"} {
    foreach {name master} $swaps {
      set inst [$block findInst $name]
      set was [[$inst getMaster] getName]
      set held [$inst isDoNotTouch]
      $inst setDoNotTouch 0
      replace_cell $name $master
      $inst setDoNotTouch $held
      cpmd_eco_note $report "round $round: clock cell $name from $was to $master"
    }
    # A cell changed outside the repair commands leaves the estimator's
    # parasitics out of step with it (EST-0104 in the repair that follows):
    # estimate them again, and read back the extracted values of each net
    # that kept its name
    estimate_parasitics -placement
    foreach corner {slow fast} {
      read_spef -corner $corner $::cpmd_eco_spef($corner)
    }
  }

  if {$timing} {
    if {[info exists ::env(DONT_USE_CELLS)] && $::env(DONT_USE_CELLS) ne ""} {
      set_dont_use $::env(DONT_USE_CELLS)
    }

    # Long nets over the slew limit on their extracted wires, where
    # CPMD_ECO_WIRE_BUFFER names a cell
    # repair_design judges a net on its estimated tree: on final 16g the
    # reset net from eco_slew_buffer67011 (buf_8) ran 1,048 um of route to
    # loads about 450 um up and 360 um across (0.65 ns at the slow corner),
    # and eco 17b's repair put a buf_16 at the driver, which left the far
    # load at 0.525 ns once the net was routed again: the wire itself is too
    # long. Each net that reads over the limit on its extracted wires, whose
    # farthest load lies over 300 um from its driver, gets a buffer halfway
    # between its driver and its loads' centre, before the repair. Clock
    # nets and port nets are left to their own steps.
    set wire_buffer [cpmd_eco_setting CPMD_ECO_WIRE_BUFFER $round]
    if {$wire_buffer ne "none"} {
      set dbu [$block getDbUnitsPerMicron]
      sta::redirect_string_begin
      report_check_types -max_slew -violators -digits 4
      set text [sta::redirect_string_end]
      set long_nets [dict create]
      foreach line [split $text \n] {
        set name [lindex $line 0]
        if {![string match *VIOLATED* $line] || [string first / $name] < 0} {
          continue
        }
        set pin [sta::find_pin $name]
        if {$pin eq "NULL" || $pin eq ""} {
          continue
        }
        set net [[sta::sta_to_db_pin $pin] getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [llength [$net getBTerms]] > 0
            || [$net getNonDefaultRule] ne "NULL"} {
          continue
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || [string match clock_* [[$driver getInst] getName]]} {
          continue
        }
        set on_clock 0
        foreach iterm [$net getITerms] {
          if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
            set on_clock 1
          }
        }
        if {!$on_clock} {
          dict set long_nets [$net getName] $net
        }
      }
      set buffered 0
      foreach net [dict values $long_nets] {
        set driver [$net getFirstOutput]
        set box [$driver getBBox]
        set x0 [expr {([$box xMin] + [$box xMax]) / 2.0}]
        set y0 [expr {([$box yMin] + [$box yMax]) / 2.0}]
        set far 0.0
        set sx 0.0
        set sy 0.0
        set count 0
        foreach iterm [$net getITerms] {
          if {$iterm eq $driver || [$iterm isOutputSignal]} {
            continue
          }
          set box [$iterm getBBox]
          set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
          set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
          set far [expr {max($far, abs($x - $x0) + abs($y - $y0))}]
          set sx [expr {$sx + $x}]
          set sy [expr {$sy + $y}]
          incr count
        }
        if {$count == 0 || $far <= 300 * $dbu} {
          continue
        }
        set x [expr {($x0 + $sx / $count) / 2.0 / $dbu}]
        set y [expr {($y0 + $sy / $count) / 2.0 / $dbu}]
        cpmd_eco_note $report [format "round %d: net %s, farthest load %.0f um from its driver, buffer at %.1f %.1f" \
          $round [$net getName] [expr {$far / $dbu}] $x $y]
        insert_buffer -buffer_cell $wire_buffer -net [sta::find_net [$net getName]] \
          -location [list $x $y] -buffer_name eco_wire_buffer -net_name eco_wire_net
        incr buffered
      }
      cpmd_eco_note $report "round $round: [dict size $long_nets] nets over the slew limit on their extracted wires, $buffered long ones with a buffer halfway"
    }

    # Slew and capacitance
    # Trial 12's sign-off found 684 pins over the slew limit at the slow
    # corner, on nets whose routes ran round an SRAM (about 0.4 pF of wire
    # behind one buffer), and an SRAM output over its capacitance limit.
    # repair_design (CPMD_ECO_REPAIR_DESIGN = 1) buffers from estimated
    # trees, which do not see those detours, and the nets that it changes
    # are routed round the SRAM row again (runs/eco_12.rst). With
    # CPMD_ECO_REPAIR_DESIGN = 0 only the drivers over their capacitance
    # limit get a buffer, at the driver's pin, that takes all their loads.
    if {$::env(CPMD_ECO_REPAIR_DESIGN)} {
      repair_design -slew_margin [cpmd_eco_setting CPMD_ECO_SLEW_MARGIN $round] -cap_margin [cpmd_eco_setting CPMD_ECO_CAP_MARGIN $round] \
        -verbose
    } else {
      sta::redirect_string_begin
      report_check_types -max_capacitance -violators -digits 4
      set text [sta::redirect_string_end]
      set drivers {}
      foreach line [split $text \n] {
        if {[string match *VIOLATED* $line] && [lindex $line 0] ni $drivers} {
          lappend drivers [lindex $line 0]
        }
      }
      set buffered 0
      foreach name $drivers {
        set pin [get_pins $name]
        set net [get_nets -of_objects $pin]
        set loads {}
        foreach load [get_pins -of_objects $net -filter "direction == input"] {
          lappend loads $load
        }
        set box [[sta::sta_to_db_pin $pin] getBBox]
        set dbu [[ord::get_db_block] getDbUnitsPerMicron]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        insert_buffer -buffer_cell $::env(CPMD_ECO_CAP_BUFFER) -load_pins $loads -location [list $x $y] \
          -buffer_name eco_cap_buffer -net_name eco_cap_net
        incr buffered
      }
      cpmd_eco_note $report "round $round: [llength $drivers] drivers over their capacitance limit, $buffered buffers"
    }
    # Output ports over the slew limit
    # repair_design leaves the nets of output ports alone: on final 16 the
    # scan outputs 0, 1 and 4 ran 1.3 to 1.5 mm from a buf_16 to their pins
    # (0.63 to 0.76 ns). Each gets a buffer halfway between its driver and
    # its pin.
    set port_buffer [cpmd_eco_setting CPMD_ECO_PORT_BUFFER $round]
    if {$port_buffer ne "none"} {
      sta::redirect_string_begin
      report_check_types -max_slew -violators -digits 4
      set text [sta::redirect_string_end]
      set ports {}
      foreach line [split $text \n] {
        set name [lindex $line 0]
        if {[string match *VIOLATED* $line] && [string first / $name] < 0 && [get_ports -quiet $name] ne ""
            && $name ni $ports} {
          lappend ports $name
        }
      }
      set dbu [$block getDbUnitsPerMicron]
      foreach name $ports {
        set bterm [$block findBTerm $name]
        if {$bterm eq "NULL" || [$bterm getIoType] ne "OUTPUT"} {
          continue
        }
        set net [$bterm getNet]
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
          continue
        }
        set driver_box [[$driver getInst] getBBox]
        set x0 [expr {([$driver_box xMin] + [$driver_box xMax]) / 2.0}]
        set y0 [expr {([$driver_box yMin] + [$driver_box yMax]) / 2.0}]
        set box [$bterm getBBox]
        set x [expr {(($x0 + ([$box xMin] + [$box xMax]) / 2.0) / 2.0) / $dbu}]
        set y [expr {(($y0 + ([$box yMin] + [$box yMax]) / 2.0) / 2.0) / $dbu}]
        insert_buffer -buffer_cell $port_buffer -net [sta::find_net [$net getName]] \
          -location [list $x $y] -buffer_name eco_port_buffer -net_name eco_port_net
      }
      cpmd_eco_note $report "round $round: [llength $ports] output ports over the slew limit, each with a buffer halfway"
    }

    # Nets still over the slew limit on their extracted wires
    # repair_design judges its fixes on estimated trees, and a net whose
    # route runs two to four times its pin box reads within the limit there:
    # on final 16, 91 pins stayed over after it, most on such nets in the
    # ACS's area, many driven by registers at their largest size. Each such
    # net gets a buffer (CPMD_ECO_SLEW_BUFFER) at its driver that takes all
    # its loads, and both halves are routed again.
    set slew_buffer [cpmd_eco_setting CPMD_ECO_SLEW_BUFFER $round]
    if {$slew_buffer ne "none"} {
      set dbu [$block getDbUnitsPerMicron]
      sta::redirect_string_begin
      report_check_types -max_slew -violators -digits 4
      set text [sta::redirect_string_end]
      set slew_nets [dict create]
      foreach line [split $text \n] {
        set name [lindex $line 0]
        if {![string match *VIOLATED* $line] || [string first / $name] < 0} {
          continue
        }
        set pin [sta::find_pin $name]
        if {$pin eq "NULL" || $pin eq ""} {
          continue
        }
        set net [[sta::sta_to_db_pin $pin] getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [llength [$net getBTerms]] > 0} {
          continue
        }
        # The clock tree stays as built
        set driver [$net getFirstOutput]
        set on_clock [expr {$driver eq "NULL" || [string match clock_* [[$driver getInst] getName]]}]
        foreach iterm [$net getITerms] {
          if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
            set on_clock 1
          }
        }
        if {!$on_clock} {
          dict set slew_nets [$net getName] $net
        }
      }
      set buffered 0
      foreach net [dict values $slew_nets] {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
          continue
        }
        set box [[$driver getInst] getBBox]
        insert_buffer -buffer_cell $slew_buffer -net [sta::find_net [$net getName]] \
          -location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]] \
          -buffer_name eco_slew_buffer -net_name eco_slew_net
        incr buffered
      }
      cpmd_eco_note $report "round $round: $buffered nets still over the slew limit, each with a buffer at its driver"
    }
    cpmd_eco_limits $report "round $round, after the slew and capacitance repair, estimated"

    # Setup by sizing alone, bounded, and only where CPMD_ECO_SETUP_PASSES
    # is above 0
    # Removing a buffer merges two nets and inserting one splits a net, and
    # the resizer then built trees from global routes that no longer reached
    # every pin (RSZ-0074, GRT-0703). A larger cell in place keeps each
    # net's pins.
    if {$::env(CPMD_ECO_SETUP_PASSES) > 0 && [catch {repair_timing -setup -sequence sizeup \
          -setup_margin [cpmd_eco_setting CPMD_ECO_SETUP_MARGIN $round] -repair_tns $::env(CPMD_ECO_SETUP_TNS) \
          -max_passes $::env(CPMD_ECO_SETUP_PASSES) -verbose} message]} {
      cpmd_eco_note $report "round $round: setup repair stopped: $message"
      utl::warn FLW 933 "Routed ECO: setup repair stopped: $message"
    }

    # Hold in the func mode
    if {[catch {repair_timing -hold -hold_margin [cpmd_eco_setting CPMD_ECO_HOLD_MARGIN $round] -verbose} message]} {
      cpmd_eco_note $report "round $round: hold repair stopped: $message"
      utl::warn FLW 934 "Routed ECO: hold repair stopped: $message"
    }
    cpmd_eco_slacks $report "round $round, estimated"
  }

  # Legalize the new and resized cells only
  set locked {}
  set edited {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]
        || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
      lappend edited $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

  # Free the neighbours where a cell finds no site
  # With every other cell locked the legalizer can fail on a cell whose
  # nearest gaps are too narrow (DPL-0036). The cells within 10 um of an
  # edited one are then free to move a little, and their nets are routed
  # again with the others.
  if {[catch {detailed_placement} message]} {
    cpmd_eco_note $report "round $round: legalization with locked neighbours failed: $message"
    set reach [expr {10 * [$block getDbUnitsPerMicron]}]
    set grid [dict create]
    foreach inst $locked {
      set box [$inst getBBox]
      dict lappend grid [expr {[$box xMin] / $reach}],[expr {[$box yMin] / $reach}] $inst
    }
    set freed 0
    foreach inst $edited {
      set box [$inst getBBox]
      for {set x [expr {[$box xMin] / $reach - 1}]} {$x <= [$box xMax] / $reach + 1} {incr x} {
        for {set y [expr {[$box yMin] / $reach - 1}]} {$y <= [$box yMax] / $reach + 1} {incr y} {
          if {![dict exists $grid $x,$y]} {
            continue
          }
          foreach other [dict get $grid $x,$y] {
            if {[$other getPlacementStatus] eq "LOCKED"} {
              $other setPlacementStatus PLACED
              incr freed
            }
          }
        }
      }
    }
    cpmd_eco_note $report "round $round: $freed neighbouring cells free to move"
    detailed_placement
  }
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  # Fillers may stand beside a tie cell, and check_placement would count
  # the padding against them
  set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0

  # Drop the wires of every net whose pins changed or moved
  # Only these nets are routed again, and the router keeps every other
  # wire. Rerouting the nets of all cells within two sites as well (18,451
  # nets) cost as much as a full detailed route.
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
  cpmd_eco_note $report "round $round: $changed cells new, resized or moved, [dict size $nets] nets routed again"

  # Nets named for the round (CPMD_ECO_DROP_NETS, separated by spaces)
  # Eco 16f gave box guides to u_survivor/net61023, whose pins lie on both
  # sides of an SRAM, and the router drew it across the SRAM's obstruction
  # (16 shorts that no iteration cleared); the next round routes such a net
  # again on the global router's guides.
  if {$named ne "none"} {
    foreach name $named {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        utl::error FLW 954 "Routed ECO: round $round names net $name, which the design does not have."
      }
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      dict set nets $name $net
      # Connecting its driver again marks the net for the incremental
      # global route, which the round opened
      set driver [$net getFirstOutput]
      if {$driver ne "NULL"} {
        $driver disconnect
        $driver connect $net
      }
    }
    cpmd_eco_note $report "round $round: [llength $named] named nets routed again"
  }

  # Drop every wire, where CPMD_ECO_REROUTE is all
  # Eco 15's detailed route kept the wires of the nets that the round had
  # not changed, and stalled at 983 violations: 482 of them were spacing
  # between shapes of one clock trunk net on met3, where the wide wires of
  # its non-default rule jog between neighbouring tracks (the detailed route
  # stage had passed them, and so had sign-off's drc), and 406 were shorts
  # on met1 and met2 between kept and rerouted wires in the ACS's area. With
  # every wire dropped, each net is routed again on its own guides (the
  # global route's for every net that the round did not change), as in the
  # detailed route stage.
  if {[cpmd_eco_setting CPMD_ECO_REROUTE $round] eq "all"} {
    set dropped 0
    foreach net [$block getNets] {
      if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
        continue
      }
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr dropped
      }
    }
    cpmd_eco_note $report "round $round: every wire dropped ($dropped nets), the whole block routed again"
  } else {
    # The nets of a non-default rule (the clock trunk) are routed again too:
    # read back from the database, the jogs of their wide wires were 482 of
    # eco 15's violations, which no iteration cleared, although the route
    # that drew them had passed them.
    set dropped 0
    foreach net [$block getNets] {
      if {[$net getNonDefaultRule] ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr dropped
      }
    }
    cpmd_eco_note $report "round $round: $dropped nets of a non-default rule routed again"
  }

  # Route the changed nets
  global_route -end_incremental -allow_congestion

  # Box guides for detoured nets, where CPMD_ECO_GLOBAL_ROUTE is box
  # With the kept wires in place the global router counts them against
  # its capacity: eco 16e's full route saw 40% less met1 than eco 16b's,
  # overflowed, and dropped one trunk net's rule after another in a loop.
  # The incremental route gave eco 16a's changed nets detours of three
  # times their pin box. Here every changed net whose incremental guides run
  # over twice its pin box and 100 um gets, on met1 to met4, one guide over
  # its pin box widened by a gcell on each side, and the detailed router
  # finds its way inside.
  if {[cpmd_eco_setting CPMD_ECO_GLOBAL_ROUTE $round] eq "box"} {
    set dbu [$block getDbUnitsPerMicron]
    set grid [$block getGCellGrid]
    set xs [lsort -integer [$grid getGridX]]
    set ys [lsort -integer [$grid getGridY]]
    set die [$block getDieArea]
    set macros {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
      }
    }
    set boxed 0
    set kept 0
    set clock_kept 0
    foreach net [dict values $nets] {
      # A clock net keeps the global router's guides, which lie on the clock
      # layers (CPMD_ECO_CLOCK_LAYERS): eco 17 gave the trunk net
      # clock_trunk_1_net a box on met1 to met4, and the router drew most of
      # it on met1 and met2, where its loads read 0.52 to 0.74 ns of slew at
      # the slow corner against 0.51 on met3 and met4 before.
      if {[$net getNonDefaultRule] ne "NULL" || [$net getSigType] eq "CLOCK"} {
        incr clock_kept
        continue
      }
      set length 0
      foreach guide [$net getGuides] {
        set box [$guide getBox]
        incr length [expr {max([$box dx], [$box dy])}]
      }
      set box [$net getTermBBox]
      set hpwl [expr {[$box dx] + [$box dy]}]
      if {$length <= 2 * $hpwl + 100 * $dbu} {
        continue
      }
      # Widen the pin box to the gcell lines one gcell beyond it
      set x0 [$die xMin]
      set x1 [$die xMax]
      set y0 [$die yMin]
      set y1 [$die yMax]
      for {set i 0} {$i < [llength $xs]} {incr i} {
        if {[lindex $xs $i] > [$box xMin]} {
          set x0 [lindex $xs [expr {max(0, $i - 2)}]]
          break
        }
      }
      for {set i [expr {[llength $xs] - 1}]} {$i >= 0} {incr i -1} {
        if {[lindex $xs $i] < [$box xMax]} {
          set x1 [lindex $xs [expr {min([llength $xs] - 1, $i + 2)}]]
          break
        }
      }
      for {set i 0} {$i < [llength $ys]} {incr i} {
        if {[lindex $ys $i] > [$box yMin]} {
          set y0 [lindex $ys [expr {max(0, $i - 2)}]]
          break
        }
      }
      for {set i [expr {[llength $ys] - 1}]} {$i >= 0} {incr i -1} {
        if {[lindex $ys $i] < [$box yMax]} {
          set y1 [lindex $ys [expr {min([llength $ys] - 1, $i + 2)}]]
          break
        }
      }
      # A box over a macro lets the router draw the net across the macro's
      # obstruction (eco 16f: u_survivor/net61023, pins on both sides of an
      # SRAM, 16 shorts): such a net keeps the global router's guides
      set over_macro 0
      foreach inst $macros {
        set macro_box [$inst getBBox]
        if {$x0 < [$macro_box xMax] && $x1 > [$macro_box xMin] && $y0 < [$macro_box yMax]
            && $y1 > [$macro_box yMin]} {
          set over_macro 1
          break
        }
      }
      if {$over_macro} {
        incr kept
        continue
      }
      foreach guide [$net getGuides] {
        odb::dbGuide_destroy $guide
      }
      # A wire guide on each layer and a via guide between neighbours, as
      # the global router writes them (li1 to met1 for the cells' pins)
      set rect [odb::Rect]
      $rect init $x0 $y0 $x1 $y1
      set tech [ord::get_db_tech]
      foreach {lower upper} {met1 met1 met2 met2 met3 met3 met4 met4 li1 met1 met1 met2 met2 met3 met3 met4} {
        odb::dbGuide_create $net [$tech findLayer $lower] [$tech findLayer $upper] $rect 0
      }
      incr boxed
    }
    cpmd_eco_note $report "round $round: $boxed changed nets with detoured guides given box guides, $kept over a macro and $clock_kept clock nets kept theirs"
  }
  # Full global route for the guides, where CPMD_ECO_GLOBAL_ROUTE is full
  # The incremental route of eco 16's first form gave 80 of the 536 changed
  # nets guides over three times their pin box and 200 um (234,641 um of
  # guides for 68,725 um of pin boxes), since every kept route held its
  # share of the gcells round them. A full route places every net again,
  # with the global route stage's arguments and adjustments.
  if {[cpmd_eco_setting CPMD_ECO_GLOBAL_ROUTE $round] eq "full"} {
    global_route -congestion_report_file $::env(REPORTS_DIR)/6_eco_congestion.rpt \
      {*}$::env(CPMD_ECO_GLOBAL_ROUTE_ARGS)
  }

  # The kept guides back on the clock nets and the nets of a non-default rule
  # that lost their wires (see above); a net with a new cell among its pins
  # keeps the global router's guides
  # A pin whose cell moved or changed master is joined to the kept guides
  # by a box over the cell's old and new places, widened by a gcell on each
  # side, on met1 to met4 with the vias from li1.
  if {[dict size $kept_guides] > 0} {
    set tech [ord::get_db_tech]
    set pitch [expr {[lindex [lsort -integer [[$block getGCellGrid] getGridX]] 1]
                     - [lindex [lsort -integer [[$block getGCellGrid] getGridX]] 0]}]
    set restored 0
    set joined 0
    dict for {name saved} $kept_guides {
      set net [$block findNet $name]
      if {$net eq "NULL" || [$net getWire] ne "NULL"} {
        continue
      }
      set new_cell 0
      foreach iterm [$net getITerms] {
        if {![dict exists $before [[$iterm getInst] getName]]} {
          set new_cell 1
        }
      }
      if {$new_cell} {
        continue
      }
      foreach guide [$net getGuides] {
        odb::dbGuide_destroy $guide
      }
      foreach entry $saved {
        lassign $entry layer via corners congested jumper to_term
        set rect [odb::Rect]
        $rect init {*}$corners
        set guide [odb::dbGuide_create $net $layer $via $rect $congested]
        $guide setIsJumper $jumper
        $guide setIsConnectedToTerm $to_term
      }
      incr restored
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![dict exists $before [$inst getName]]} {
          continue
        }
        set was [dict get $before [$inst getName]]
        lassign [$inst getLocation] x y
        set dx [expr {[lindex $was 1] - $x}]
        set dy [expr {[lindex $was 2] - $y}]
        if {$dx == 0 && $dy == 0 && [lindex $was 0] eq [[$inst getMaster] getName]} {
          continue
        }
        # The cell's outline covers the pin on either master
        set box [$inst getBBox]
        set rect [odb::Rect]
        $rect init [expr {min([$box xMin], [$box xMin] + $dx) - $pitch}] \
          [expr {min([$box yMin], [$box yMin] + $dy) - $pitch}] \
          [expr {max([$box xMax], [$box xMax] + $dx) + $pitch}] \
          [expr {max([$box yMax], [$box yMax] + $dy) + $pitch}]
        foreach {lower upper} {met1 met1 met2 met2 met3 met3 met4 met4 li1 met1 met1 met2 met2 met3 met3 met4} {
          odb::dbGuide_create $net [$tech findLayer $lower] [$tech findLayer $upper] $rect 0
        }
        cpmd_eco_note $report [format "round %d: %s of %s moved by %.1f %.1f um, joined to its kept guides" \
          $round [[$iterm getMTerm] getName] [$inst getName] [expr {-$dx / double([$block getDbUnitsPerMicron])}] \
          [expr {-$dy / double([$block getDbUnitsPerMicron])}]]
        incr joined
      }
    }
    cpmd_eco_note $report "round $round: $restored clock nets and nets of a non-default rule routed again on their kept guides, $joined moved pins joined"
  }

  # The guides of the changed nets against their pins' bounding boxes; with
  # CPMD_ECO_PROBE = 1 (for trials on a scratch copy) the stage stops here
  set dbu [$block getDbUnitsPerMicron]
  set total 0.0
  set bound 0.0
  set long 0
  foreach net [dict values $nets] {
    set length 0
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      incr length [expr {max([$box dx], [$box dy])}]
    }
    set box [$net getTermBBox]
    set hpwl [expr {[$box dx] + [$box dy]}]
    set total [expr {$total + double($length) / $dbu}]
    set bound [expr {$bound + double($hpwl) / $dbu}]
    if {$length > 3 * $hpwl + 200 * $dbu} {
      incr long
    }
  }
  cpmd_eco_note $report [format "round %d: guides of the %d changed nets %.0f um, their pin boxes %.0f um, %d nets over 3x plus 200 um" \
    $round [dict size $nets] $total $bound $long]
  if {[info exists ::env(CPMD_ECO_PROBE)] && $::env(CPMD_ECO_PROBE)} {
    exit 0
  }
  set route_args [list -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt \
    -droute_end_iter $::env(CPMD_ECO_ROUTE_ITERATIONS) -drc_report_iter_step 5 -or_seed 1 -verbose 1]
  set route_start [clock seconds]

  # A pin left without an access point (DRT-1231) loses its net's wires and
  # the route starts again, three times at most. The router names the pins
  # in the stage's log.
  set tries 0
  set seen 0
  while {[catch {detailed_route {*}$route_args} message]} {
    incr tries
    set pins {}
    set log $::env(LOG_DIR)/6_report.tmp.log
    if {[file exists $log]} {
      set stream [open $log]
      set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} [read $stream]]
      close $stream
    }
    set pins [lrange $pins $seen end]
    set seen [expr {$seen + [llength $pins]}]
    if {$tries > 3 || ![string match *DRT-1231* $message] || [llength $pins] == 0} {
      error $message
    }
    foreach {match pin} $pins {
      set slash [string last / $pin]
      set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
      if {$inst eq "NULL"} {
        error "$message (no instance for pin $pin)"
      }
      set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      cpmd_eco_note $report "round $round: $pin had no access point; [$net getName] routed again"
    }
  }
  # Route the nets left in violation again, with the nets that they meet
  # The router keeps the wires that the round did not drop. On trial 8
  # twelve shorts stayed from its second iteration to the 24th, eleven of
  # them between the rerouted net of a scan input's delay cell and the kept
  # wires of five neighbours on met4; with the eight nets of the report
  # dropped, a second route cleared them in one iteration. This is done
  # twice at most.
  set drc $::env(REPORTS_DIR)/6_eco_drc.rpt
  for {set pass 0} {1} {incr pass} {
    set names [dict create]
    set markers 0
    if {[file exists $drc]} {
      set stream [open $drc]
      set text [read $stream]
      close $stream
      set markers [regexp -all -line {^\s*violation type} $text]
      foreach {match sources} [regexp -all -inline -line {^\s*srcs: (.*)$} $text] {
        foreach source [split [string trim $sources] " "] {
          if {[string match net:* $source]} {
            dict set names [string range $source 4 end] 1
          }
        }
      }
    }
    cpmd_eco_note $report "round $round: detailed route took [expr {[clock seconds] - $route_start}] s,\
      $markers violations left"
    if {$markers == 0 || $pass == 2} {
      break
    }
    set dropped 0
    foreach name [dict keys $names] {
      set net [$block findNet $name]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr dropped
      }
    }
    cpmd_eco_note $report "round $round: $dropped nets in violation routed again"
    set route_start [clock seconds]
    detailed_route {*}$route_args
  }
  # A checkpoint of the routed round, before the antenna repair
  write_db $::env(RESULTS_DIR)/6_eco_round${round}_routed.odb

  # Diodes on the nets that the rerouted wires left over an antenna ratio
  # As in the detailed route stage: each round inserts diodes and routes
  # the changed nets again, up to CPMD_ECO_ANTENNAS rounds.
  # The incremental global route of this session ends with congestion
  # (GRT-0115, allowed above), and the repair's own reroute then marked the
  # guides congested, which the detailed router refused (DRT-0352) in the
  # first form of this round; the repair is told to allow it too.
  for {set pass 1} {$pass <= $::env(CPMD_ECO_ANTENNAS)} {incr pass} {
    check_antennas
    set left [ant::antenna_violation_count]
    cpmd_eco_note $report "round $round: antenna pass $pass, $left nets over the ratio"
    if {$left == 0 || ![repair_antennas -allow_congestion]} {
      break
    }
    set route_start [clock seconds]
    detailed_route {*}$route_args
    cpmd_eco_note $report "round $round: antenna pass $pass routed in [expr {[clock seconds] - $route_start}] s"
  }

  # Put the fillers back
  filler_placement $::env(CPMD_ECO_FILL_CELLS)
  cpmd_eco_connect $block
  check_placement -verbose

  # The round's database becomes the stage's input (see the resumption
  # above)
  cpmd_eco_extract "round $round" $::env(RESULTS_DIR)/6_1_fill.odb
  cpmd_eco_record $::env(RESULTS_DIR) $round
  set slacks [cpmd_eco_slacks $report "round $round"]
  cpmd_eco_limits $report "round $round"
  set antennas [cpmd_eco_antennas $report "round $round"]
  cpmd_eco_note $report "round $round: took [expr {[clock seconds] - $start}] s"
}
close $report
