# Core clock trunk

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# Share the floorplan with the procedures below, since the flow sources
# this file inside a procedure
global block dbu trunk_master halo core_lx lower_y lower_top top_y macro_ux columns \
  east_x east_y south_width south_y
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]
set halo $::env(MACRO_HALO)

# The tree builder leaves a net alone when a cell of its buffer list drives
# it, so the trunk uses the plain buffer.
set trunk_master [$db findMaster sky130_fd_sc_hd__buf_16]

# Find the core, the macro rows and the channel between them
set core [$block getCoreArea]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ly [expr {[$core yMin] / double($dbu)}]
set core_ux [expr {[$core xMax] / double($dbu)}]
set core_uy [expr {[$core yMax] / double($dbu)}]
set columns {}
set rows {}
set macro_ux 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  lappend columns [expr {[$box xMin] / double($dbu)}]
  lappend rows [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]
  set macro_ux [expr {max($macro_ux, [$box xMax] / double($dbu))}]
}
set columns [lsort -real -unique $columns]
set rows [lsort -real -unique $rows]
if {[llength $columns] != 4 || [llength $rows] != 4} {
  utl::error FLW 910 "Clock trunk: expected four macro columns in two rows."
}
lassign $rows lower_y lower_top top_y
set macro_width [expr {$macro_ux - [lindex $columns end]}]
set channel_y [expr {($lower_top + $top_y) / 2}]
set south_y [expr {($core_ly + $lower_y - $halo) / 2}]
set east_x [expr {($macro_ux + $core_ux) / 2}]
set east_y [expr {($lower_y + $core_uy) / 2}]

# Define the regions, each with a tap point
# Four channel segments serve the SRAM clock pins with the traceback
# registers beside them, four regions the block east of the macros, and
# eight the south band.
set regions {}
foreach x $columns index {0 1 2 3} {
  lappend regions [list channel_$index [expr {$x + $macro_width / 2}] $channel_y]
}
foreach column {0 1} {
  foreach row {0 1} {
    lappend regions [list east_${column}_$row \
      [expr {($column ? ($east_x + $core_ux) : ($macro_ux + $east_x)) / 2}] \
      [expr {($row ? ($east_y + $core_uy) : ($lower_y + $east_y)) / 2}]]
  }
}
set south_width [expr {($core_ux - $core_lx) / 4}]
foreach column {0 1 2 3} {
  foreach row {0 1} {
    lappend regions [list south_${column}_$row \
      [expr {$core_lx + ($column + 0.5) * $south_width}] \
      [expr {$row ? ($south_y + $lower_y - $halo) / 2 : ($core_ly + $south_y) / 2}]]
  }
}

# Pick the region of a point
proc clock_region {x y} {
  global lower_y lower_top top_y macro_ux halo core_lx columns east_x east_y south_width south_y
  if {$x < $macro_ux + $halo && $y > $lower_y - $halo} {
    set index 0
    foreach column [lrange $columns 1 end] {
      if {$x >= $column - $halo} {
        incr index
      }
    }
    return channel_$index
  }
  if {$y > $lower_y - $halo} {
    return east_[expr {$x >= $east_x}]_[expr {$y >= $east_y}]
  }
  set column [expr {min(3, max(0, int(($x - $core_lx) / $south_width)))}]
  return south_${column}_[expr {$y >= $south_y}]
}

# Place a trunk buffer on a new net
proc trunk_buffer {name x y input_net} {
  global block dbu trunk_master
  set inst [odb::dbInst_create $block $trunk_master clock_trunk_$name]
  set x [expr {round($x * $dbu) - [$trunk_master getWidth] / 2}]
  set y [expr {round($y * $dbu)}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input_net
  set output_net [odb::dbNet_create $block clock_trunk_$name]
  $output_net setSigType CLOCK
  [$inst findITerm X] connect $output_net
  return $output_net
}

# Split wide clock gates into local copies
# One gate per enable spreads its registers over up to 0.97 x 0.6 mm (a
# correlator's 384 flops), so that the tree behind the gate took 1.1 to
# 1.5 ns at the slow corner on top of the gate. Each gate whose registers
# are more than a cluster, or wider than a cluster's diameter, gets a copy
# for each cluster of its registers, split by halves along the longer side
# and placed at the cluster's centre. The copies share the gate's clock,
# enable and test enable, so they are the same function; the tree then
# reaches each copy like a register, and each copy drives a short local
# net.
proc split_sinks {sinks size diameter} {
  set xs {}
  set ys {}
  foreach sink $sinks {
    lappend xs [lindex $sink 1]
    lappend ys [lindex $sink 2]
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $sinks] <= $size && max($width, $height) <= $diameter} {
    return [list $sinks]
  }
  set index [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -real -index $index $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_sinks [lrange $sorted 0 [expr {$half - 1}]] $size $diameter] \
    [split_sinks [lrange $sorted $half end] $size $diameter]]
}

proc split_clock_gates {size diameter} {
  global block dbu
  set copies 0
  set split 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match *dlclkp* [$master getName]]} {
      continue
    }
    set output [[$inst findITerm GCLK] getNet]
    if {$output eq "NULL"} {
      continue
    }
    set sinks {}
    foreach iterm [$output getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set box [[$iterm getInst] getBBox]
      if {[[[$iterm getInst] getMaster] isBlock]} {
        set box [$iterm getBBox]
      }
      lappend sinks [list $iterm [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
        [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    }
    if {[llength $sinks] == 0} {
      continue
    }
    set clusters [split_sinks $sinks $size $diameter]
    set first 1
    foreach cluster $clusters {
      set sum_x 0.0
      set sum_y 0.0
      foreach sink $cluster {
        set sum_x [expr {$sum_x + [lindex $sink 1]}]
        set sum_y [expr {$sum_y + [lindex $sink 2]}]
      }
      set x [expr {round($sum_x / [llength $cluster] * $dbu) - [$master getWidth] / 2}]
      set y [expr {round($sum_y / [llength $cluster] * $dbu)}]
      if {$first} {
        $inst setLocation $x $y
        set first 0
        continue
      }
      set copy [odb::dbInst_create $block $master clock_gate_copy_$copies]
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND} || [$mterm getName] eq "GCLK"} {
          continue
        }
        if {[$iterm getNet] ne "NULL"} {
          [$copy findITerm [$mterm getName]] connect [$iterm getNet]
        }
      }
      set net [odb::dbNet_create $block clock_gate_copy_$copies]
      $net setSigType CLOCK
      [$copy findITerm GCLK] connect $net
      foreach sink $cluster {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect $net
      }
      $copy setLocation $x $y
      $copy setPlacementStatus PLACED
      incr copies
    }
    if {[llength $clusters] > 1} {
      incr split
    }
  }
  puts "Clock trunk: $split clock gates split, $copies copies"
}
split_clock_gates $::env(CPMD_GATE_SPLIT_SIZE) $::env(CPMD_GATE_SPLIT_DIAMETER)

# Sort the core clock loads by region and kind
set port [$block findBTerm core_clk]
set port_net [$port getNet]
set port_y [expr {([[$port getBBox] yMin] + [[$port getBBox] yMax]) / 2.0 / $dbu}]
set groups [dict create]
foreach iterm [$port_net getITerms] {
  set inst [$iterm getInst]
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock]} {
    set box [$iterm getBBox]
  }
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set kind registers
  if {[string match *dlclkp* [[$inst getMaster] getName]]} {
    set kind gates
  } elseif {[[$inst getMaster] isBlock]} {
    set kind macros
  }
  dict lappend groups "[clock_region $x $y] $kind" $iterm
}

# Build the trunk from roots beside the port
# Each branch runs as one long net between buffers. The north branch climbs
# the strip west of column 0 and turns east along the channel, so that the
# SRAMs and the traceback registers share it. The block east of the macros
# has a branch of its own, which is two stages shorter than the way round
# by the channel.
set root_x [expr {$core_lx + 5}]
set nets [dict create]
dict set nets north [trunk_buffer north_root $root_x $port_y $port_net]
dict set nets south [trunk_buffer south_root $root_x [expr {$port_y + 6}] $port_net]
dict set nets southeast [trunk_buffer southeast_root $root_x [expr {$port_y + 12}] $port_net]
dict set nets channel [trunk_buffer channel [expr {$core_lx + 30}] $channel_y [dict get $nets north]]
dict set nets channel_east [trunk_buffer channel_east [lindex $columns 3] $channel_y [dict get $nets channel]]
dict set nets east_root [trunk_buffer east_root $root_x [expr {$port_y + 18}] $port_net]
dict set nets east_repeater [trunk_buffer east_repeater [expr {($root_x + $east_x) / 2}] \
  [expr {($port_y + $channel_y) / 2}] [dict get $nets east_root]]
dict set nets east [trunk_buffer east $east_x $channel_y [dict get $nets east_repeater]]
dict set nets south_west [trunk_buffer south_west [expr {$core_lx + $south_width}] $south_y [dict get $nets south]]
dict set nets south_east [trunk_buffer south_east [expr {$core_lx + 3 * $south_width}] $south_y \
  [dict get $nets southeast]]

# Hang the taps on the trunk
# Each region has one tap for its clock gates and one for its free
# registers, and the tree builder makes a tree below each, so that the
# balancing below can delay the free registers by the gate's delay.
set feeds {channel_0 channel channel_1 channel channel_2 channel_east channel_3 channel_east
  east_0_0 east east_0_1 east east_1_0 east east_1_1 east
  south_0_0 south_west south_0_1 south_west south_1_0 south_west south_1_1 south_west
  south_2_0 south_east south_2_1 south_east south_3_0 south_east south_3_1 south_east}
set tap_nets {}
foreach region $regions {
  lassign $region name x y
  foreach kind {gates registers macros} {
    if {![dict exists $groups "$name $kind"]} {
      continue
    }
    set loads [dict get $groups "$name $kind"]
    set offset [dict get {gates 0 registers 6 macros 12} $kind]
    set net [trunk_buffer ${name}_$kind $x [expr {$y + $offset}] [dict get $nets [dict get $feeds $name]]]
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $net
    }
    lappend tap_nets [$net getName]
    puts [format "Clock trunk: tap %s %s, %d loads at (%.0f, %.0f)" $name $kind [llength $loads] $x $y]
  }
}

# Build the trees below the taps
# The copies of each clock gate drive their registers directly, since a
# tree of its own behind a gate of at most a cluster took two more levels
# (0.48 ns at the slow corner) for a few registers.
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -buf_list $::env(CTS_BUF_LIST) -clk_nets [join $tap_nets " "]]
puts "Clock trunk: [llength $tap_nets] taps"

# Balance the taps and the clock gates after the tree is built
# The tree builder balances no net listed in -clk_nets against another, so
# a gated register would see the gate on top of what a free one sees, and
# the SRAMs' short branches would arrive early. Delay each register or
# macro tap and each clock gate whose sinks arrive early, by a chain of
# buffers ahead of its clock input, until all come within a step of the
# latest at the slow corner.
proc balance_clock_tree {{step 0.2} {buffer_cell sky130_fd_sc_hd__clkbuf_2}} {
  set block [ord::get_db_block]
  set clock [sta::find_clock core_clk]
  sta::worst_slack_cmd max

  # Find the latest arrival below each tap and gate
  set latest [dict create]
  set pins [all_registers -clock core_clk -clock_pins]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend pins [sta::find_pin [$inst getName]/clk0]
    }
  }
  foreach pin $pins {
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {$net eq "NULL"} {
      continue
    }
    set point ""
    while {$point eq ""} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        break
      }
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]
      if {[string match *dlclkp* $master]} {
        set point [$inst getName]/CLK
      } elseif {[regexp {^clock_trunk_.*_(registers|macros)$} [$inst getName]]} {
        set point [$inst getName]/A
      } elseif {[$inst findITerm A] ne "NULL" && [[$inst findITerm A] getNet] ne "NULL"} {
        set net [[$inst findITerm A] getNet]
      } else {
        break
      }
    }
    if {$point eq ""} {
      continue
    }
    set time -1e9
    set paths [[lindex [$pin vertices] 0] path_iterator rise max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ slow \S+ core_clk \^ } [$path tag]]} {
        set time [expr {max($time, [sta::time_sta_ui [expr {[$path arrival] - [$clock time rise]}]])}]
      }
    }
    $paths finish
    if {![dict exists $latest $point] || $time > [dict get $latest $point]} {
      dict set latest $point $time
    }
  }
  set target [tcl::mathfunc::max {*}[dict values $latest]]
  foreach {point time} [lrange [lsort -stride 2 -index 1 -real -decreasing $latest] 0 9] {
    puts [format "Clock balance: %.3f ns below %s" $time $point]
  }

  # Delay the early ones
  set added 0
  dict for {point time} $latest {
    set count [expr {int(round(($target - $time) / $step))}]
    if {$count <= 0} {
      continue
    }
    set iterm [$block findITerm $point]
    set box [[$iterm getInst] getBBox]
    set dbu [$block getDbUnitsPerMicron]
    set location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
    for {set index 0} {$index < $count} {incr index} {
      insert_buffer -buffer_cell $buffer_cell -load_pins [sta::find_pin $point] -location $location \
        -buffer_name clock_balance -net_name clock_balance
      incr added
    }
  }
  puts [format "Clock balance: %d points, latest %.3f ns, %d delay buffers" [dict size $latest] $target $added]
}
