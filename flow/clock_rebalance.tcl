# Balance the core_clk tree again on extracted parasitics
#
# flow/clock_trunk.tcl balances the tree after placement, from placement
# estimates: each tap and branch whose sinks arrive early gets a chain of
# clkbuf_2 ahead of its input. On final 15 the routed tree read 3.511 ns of
# insertion and 0.702 ns of skew at the slow corner, and the latest sinks
# (the ACS's leaves below clock_tap_39) carried three such buffers that
# the routed wires no longer called for, while the earliest (history
# unit leaves below clock_tap_85, 2.81 ns) carried none.
#
# cpmd_clock_rebalance takes the slow corner's arrival at every core_clk
# sink with the parasitics that the session holds, and moves them into a
# window [low, high]:
# - while the latest sink is above high, one balancing buffer comes out of
#   a chain on its clock path, at the point nearest the root whose sinks
#   all stay at or above low once that buffer's delay is gone;
# - while the earliest sink is below low, one clkbuf_2 goes in ahead of the
#   point on its clock path nearest the root that is a tap, branch, gate
#   or leaf buffer and whose sinks all stay at or below high with it.
# The delay of a buffer taken out is read from the arrivals at its input
# and at its load; a buffer put in counts as CPMD_CLOCK_ADDED_DELAY. Every
# net that changes loses its wires. It returns the number of buffers taken
# out and put in.

proc cpmd_clock_arrival {pin} {
  set clock [sta::find_clock core_clk]
  set time ""
  foreach vertex [$pin vertices] {
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ slow \S+ core_clk \^ } [$path tag]]} {
        set arrival [sta::time_sta_ui [expr {[$path arrival] - [$clock time rise]}]]
        if {$time eq "" || $arrival > $time} {
          set time $arrival
        }
      }
    }
    $paths finish
  }
  return $time
}

proc cpmd_iterm_name {iterm} {
  return [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

proc cpmd_clock_input {inst} {
  set master [[$inst getMaster] getName]
  if {[string match *dlclkp* $master]} {
    return [$inst findITerm CLK]
  }
  return [$inst findITerm A]
}

# Shift the estimate of every sink below a node
proc cpmd_clock_shift {estvar belowvar node delta} {
  upvar $estvar est $belowvar below
  foreach sink [dict get $below $node] {
    dict set est $sink [expr {[dict get $est $sink] + $delta}]
  }
}
proc cpmd_clock_range {estvar belowvar node} {
  upvar $estvar est $belowvar below
  set times {}
  foreach sink [dict get $below $node] {
    lappend times [dict get $est $sink]
  }
  return [list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}

proc cpmd_clock_rebalance {low high added_delay buffer_cell report} {
  set block [ord::get_db_block]
  sta::worst_slack_cmd max

  # Sinks: register clock pins and the SRAMs' clk0
  set sinks {}
  foreach pin [all_registers -clock core_clk -clock_pins] {
    lappend sinks [sta::sta_to_db_pin $pin]
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set iterm [$inst findITerm clk0]
      if {$iterm ne "NULL"} {
        lappend sinks $iterm
      }
    }
  }

  # Each sink's arrival and its clock path, root first, as instance names
  set est [dict create]
  set untimed {}
  set path_of [dict create]
  set below [dict create]
  foreach iterm $sinks {
    set name [cpmd_iterm_name $iterm]
    set time [cpmd_clock_arrival [sta::find_pin $name]]
    if {$time eq ""} {
      # A pin that core_clk does not reach (an SRAM's read clock on pclk)
      lappend untimed $name
      continue
    }
    dict set est $name $time
    set path {}
    set net [$iterm getNet]
    while {$net ne "NULL"} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        break
      }
      set inst [$driver getInst]
      set path [linsert $path 0 [$inst getName]]
      set input [cpmd_clock_input $inst]
      if {$input eq "NULL"} {
        break
      }
      set net [$input getNet]
    }
    dict set path_of $name $path
    foreach node $path {
      dict lappend below $node $name
    }
  }

  puts $report "Clock rebalance: no core_clk arrival at [llength $untimed] pins: $untimed"
  set times [dict values $est]
  puts $report [format "Clock rebalance: %d sinks from %.3f to %.3f ns before, window %.3f to %.3f ns" \
    [dict size $est] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] $low $high]

  # Take balancing buffers out above the latest sinks
  set removed 0
  set stuck [dict create]
  while {1} {
    set worst ""
    dict for {sink time} $est {
      if {![dict exists $stuck $sink] && ($worst eq "" || $time > [dict get $est $worst])} {
        set worst $sink
      }
    }
    if {$worst eq "" || [dict get $est $worst] <= $high} {
      break
    }
    set done 0
    foreach node [dict get $path_of $worst] {
      set inst [$block findInst $node]
      if {$inst eq "NULL" || [string match clock_balance* $node]} {
        continue
      }
      set input [cpmd_clock_input $inst]
      set net [$input getNet]
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        continue
      }
      set buffer [$driver getInst]
      if {![string match clock_balance* [$buffer getName]] || [llength [$net getITerms]] != 2} {
        continue
      }
      set buffer_input [$buffer findITerm A]
      set upstream [$buffer_input getNet]
      sta::worst_slack_cmd max
      set delta [expr {[cpmd_clock_arrival [sta::find_pin [cpmd_iterm_name $input]]] \
        - [cpmd_clock_arrival [sta::find_pin [cpmd_iterm_name $buffer_input]]]}]
      lassign [cpmd_clock_range est below $node] first last
      if {$first - $delta < $low} {
        continue
      }
      # The node's input moves to the buffer's input net
      set buffer_name [$buffer getName]
      $input disconnect
      $input connect $upstream
      $buffer_input disconnect
      [$buffer findITerm X] disconnect
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $net
      if {[$upstream getWire] ne "NULL"} {
        odb::dbWire_destroy [$upstream getWire]
      }
      cpmd_clock_shift est below $node [expr {-$delta}]
      puts $report [format "Clock rebalance: %s out ahead of %s (%.3f ns), %d sinks from %.3f-%.3f ns" \
        $buffer_name $node $delta [llength [dict get $below $node]] $first $last]
      incr removed
      set done 1
      break
    }
    if {!$done} {
      dict set stuck $worst 1
    }
  }

  # Put delay buffers in above the earliest sinks
  set added 0
  set stuck [dict create]
  while {1} {
    set first_sink ""
    dict for {sink time} $est {
      if {![dict exists $stuck $sink] && ($first_sink eq "" || $time < [dict get $est $first_sink])} {
        set first_sink $sink
      }
    }
    if {$first_sink eq "" || [dict get $est $first_sink] >= $low} {
      break
    }
    set done 0
    foreach node [dict get $path_of $first_sink] {
      set inst [$block findInst $node]
      if {$inst eq "NULL"} {
        continue
      }
      set master [[$inst getMaster] getName]
      if {!([string match clock_tap_* $node] || [string match clock_branch_* $node]
            || [string match clock_leaf_* $node] || [string match *dlclkp* $master])} {
        continue
      }
      lassign [cpmd_clock_range est below $node] first last
      if {$last + $added_delay > $high} {
        continue
      }
      set input [cpmd_clock_input $inst]
      set upstream [$input getNet]
      if {[$upstream getWire] ne "NULL"} {
        odb::dbWire_destroy [$upstream getWire]
      }
      set box [$inst getBBox]
      set dbu [$block getDbUnitsPerMicron]
      insert_buffer -buffer_cell $buffer_cell -load_pins [sta::find_pin [cpmd_iterm_name $input]] \
        -location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]] \
        -buffer_name clock_rebalance -net_name clock_rebalance
      cpmd_clock_shift est below $node $added_delay
      puts $report [format "Clock rebalance: %s in ahead of %s, %d sinks from %.3f-%.3f ns" \
        $buffer_cell $node [llength [dict get $below $node]] $first $last]
      incr added
      set done 1
      break
    }
    if {!$done} {
      dict set stuck $first_sink 1
    }
  }

  set times [dict values $est]
  puts $report [format "Clock rebalance: %d buffers out, %d in; estimated %.3f to %.3f ns after" \
    $removed $added [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
  flush $report
  return [list $removed $added]
}
