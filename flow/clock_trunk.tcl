# Clock trees

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# Share the block with the procedures below, since the flow sources this
# file inside a procedure
global block dbu core trunk_master trunk_nets
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Place a clock cell on an input net and give it an output net
proc clock_cell {name master_name x y input_net} {
  global block dbu core
  set master [[ord::get_db] findMaster $master_name]
  set x [expr {min(max(round($x * $dbu), [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max(round($y * $dbu), [$core yMin]), [$core yMax] - [$master getHeight])}]
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  lassign [clock_cell_pins $master_name] input output
  if {$input_net ne ""} {
    [$inst findITerm $input] connect $input_net
  }
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  [$inst findITerm $output] connect $net
  return $net
}

proc clock_cell_pins {master_name} {
  if {[string match *dlclkp* $master_name]} {
    return {CLK GCLK}
  }
  if {[string match *inv* $master_name]} {
    return {A Y}
  }
  return {A X}
}

# Move sinks onto a net
proc move_sinks {sinks net} {
  foreach sink $sinks {
    set iterm [lindex $sink 0]
    $iterm disconnect
    $iterm connect $net
  }
}

proc sink_location {iterm} {
  global dbu
  set box [[$iterm getInst] getBBox]
  if {[[[$iterm getInst] getMaster] isBlock]} {
    set box [$iterm getBBox]
  }
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc centroid {items} {
  set sum_x 0.0
  set sum_y 0.0
  foreach item $items {
    set sum_x [expr {$sum_x + [lindex $item 1]}]
    set sum_y [expr {$sum_y + [lindex $item 2]}]
  }
  return [list [expr {$sum_x / [llength $items]}] [expr {$sum_y / [llength $items]}]]
}

# Split located items by halves along the longer side
# Items are lists whose second and third elements are x and y (um). A group
# ends once it holds at most size items within the diameter.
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

# Copy a clock gate, sharing its clock, enable and test enable
proc copy_gate {gate name} {
  global block
  set copy [odb::dbInst_create $block [$gate getMaster] $name]
  foreach iterm [$gate getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND} || [$mterm getName] eq "GCLK"} {
      continue
    }
    if {[$iterm getNet] ne "NULL"} {
      [$copy findITerm [$mterm getName]] connect [$iterm getNet]
    }
  }
  return $copy
}

# Collect the core clock sinks
# A register behind a clock gate is listed under its gate. The tree below
# is built for gates that the port drives directly.
set port_net [[$block findBTerm core_clk] getNet]
set sinks {}
set gates [dict create]
foreach iterm [$port_net getITerms] {
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  if {[string match *dlclkp* $master]} {
    dict set gates [$inst getName] $inst
    foreach sink [[[$inst findITerm GCLK] getNet] getITerms] {
      if {[$sink getIoType] ne "INPUT"} {
        continue
      }
      if {[string match *dlclkp* [[[$sink getInst] getMaster] getName]]} {
        utl::error FLW 911 "Clock tree: gate [$inst getName] drives another gate."
      }
      lappend sinks [list $sink {*}[sink_location $sink] [$inst getName]]
    }
  } elseif {[[$inst getMaster] isBlock]} {
    lappend sinks [list $iterm {*}[sink_location $iterm] macros]
  } else {
    lappend sinks [list $iterm {*}[sink_location $iterm] registers]
  }
}
puts "Clock tree: [llength $sinks] core_clk sinks, [dict size $gates] clock gates"

# Build the taps and the leaf level
# Each tap region gets a tap buffer at its centre. The tap drives one copy
# of each clock gate with registers in the region and a buffer for its free
# registers, each placed at the centre of the leaves that it drives, so that
# the strong tap drives the long wires and the gate, the weakest cell of the
# tree, only the short ones. A branch drives at most branch_leaves leaves.
# Gates and their copies take the strongest size of their cell. The SRAM
# clock pins hang on a buffer of their own at the tap, with no leaf level,
# which makes theirs the shortest branch.
set branch_leaves 3
set branch_master sky130_fd_sc_hd__clkbuf_8
set leaf_master sky130_fd_sc_hd__clkbuf_8
set tap_master sky130_fd_sc_hd__clkbuf_16
set taps {}
set gate_nets {}
set gate_copies [dict create]
set counts [dict create branches 0 leaves 0 copies 0]
set regions [split_sinks $sinks $::env(CPMD_GATE_SPLIT_SIZE) $::env(CPMD_GATE_SPLIT_DIAMETER)]
foreach region $regions {
  set tap_index [llength $taps]
  lassign [centroid $region] tap_x tap_y
  set tap_net [clock_cell clock_tap_$tap_index $tap_master $tap_x $tap_y ""]
  lappend taps [list [$block findInst clock_tap_$tap_index] $tap_x $tap_y]
  set groups [dict create]
  foreach sink $region {
    dict lappend groups [lindex $sink 3] $sink
  }
  set branch_index 0
  dict for {key members} $groups {
    if {$key eq "macros"} {
      set branch_net [clock_cell clock_branch_${tap_index}_$branch_index $branch_master $tap_x $tap_y $tap_net]
      move_sinks $members $branch_net
      incr branch_index
      dict incr counts branches
      continue
    }
    set leaves [split_sinks $members $::env(CTS_CLUSTER_SIZE) $::env(CTS_CLUSTER_DIAMETER)]
    set located {}
    foreach leaf $leaves {
      lappend located [list $leaf {*}[centroid $leaf]]
    }
    foreach branch [split_sinks $located $branch_leaves 1e9] {
      set name clock_branch_${tap_index}_$branch_index
      lassign [centroid $branch] branch_x branch_y
      if {$key eq "registers"} {
        set branch_net [clock_cell $name $branch_master $branch_x $branch_y $tap_net]
      } else {
        # Keep the gate itself for its first branch
        set gate [dict get $gates $key]
        if {[dict exists $gate_copies $key]} {
          set gate [copy_gate $gate clock_gate_copy_[dict get $counts copies]]
          dict incr counts copies
        }
        dict set gate_copies $key 1
        set master [[ord::get_db] findMaster [regsub {_\d+$} [[$gate getMaster] getName] _4]]
        $gate swapMaster $master
        $gate setLocation [expr {round($branch_x * $dbu) - [$master getWidth] / 2}] \
          [expr {round($branch_y * $dbu) - [$master getHeight] / 2}]
        $gate setPlacementStatus PLACED
        set clock_input [$gate findITerm CLK]
        $clock_input disconnect
        $clock_input connect $tap_net
        set output [$gate findITerm GCLK]
        if {[$output getNet] ne "NULL"} {
          lappend gate_nets [$output getNet]
        }
        set branch_net [odb::dbNet_create $block $name]
        $branch_net setSigType CLOCK
        $output disconnect
        $output connect $branch_net
      }
      foreach leaf $branch {
        lassign $leaf leaf_sinks leaf_x leaf_y
        set leaf_net [clock_cell clock_leaf_${tap_index}_${branch_index}_[dict get $counts leaves] \
          $leaf_master $leaf_x $leaf_y $branch_net]
        move_sinks $leaf_sinks $leaf_net
        dict incr counts leaves
      }
      incr branch_index
      dict incr counts branches
    }
  }
}
foreach net [lsort -unique $gate_nets] {
  if {[llength [$net getITerms]] == 0} {
    odb::dbNet_destroy $net
  }
}
# Split taps with many branches
# A region of many small gated groups (the lanes) gave one tap 34 loads and
# 0.56 ns of slew at the slow corner, which the balancing buffers behind it
# turned into the latest path. Such a tap's loads are shared among taps of
# at most CPMD_TAP_BRANCHES loads, each at the centre of its own.
set tap_count [llength $taps]
for {set index 0} {$index < $tap_count} {incr index} {
  set tap [lindex $taps $index 0]
  set net [[$tap findITerm X] getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      lappend loads [list $iterm {*}[sink_location $iterm]]
    }
  }
  if {[llength $loads] <= $::env(CPMD_TAP_BRANCHES)} {
    continue
  }
  set groups [split_sinks $loads $::env(CPMD_TAP_BRANCHES) 1e9]
  lassign [centroid [lindex $groups 0]] tap_x tap_y
  $tap setLocation [expr {round($tap_x * $dbu)}] [expr {round($tap_y * $dbu)}]
  lset taps $index [list $tap $tap_x $tap_y]
  set part 1
  foreach group [lrange $groups 1 end] {
    lassign [centroid $group] tap_x tap_y
    set name clock_tap_${index}_$part
    move_sinks $group [clock_cell $name $tap_master $tap_x $tap_y ""]
    lappend taps [list [$block findInst $name] $tap_x $tap_y]
    incr part
  }
}

puts "Clock tree: [llength $taps] taps, [dict get $counts branches] branches,\
  [dict get $counts copies] gate copies, [dict get $counts leaves] leaves"

# Build the trunk from the port to the taps
# Inverters cover a millimetre of met3 at the slow corner in 0.34 ns, where
# a buf_16 takes 0.55 ns. Each level splits its taps by halves into as many
# groups as its fanout and places a hub part of the way to each group's
# centre. The shares keep the root's and the first level's nets near 1.2 mm,
# where an inverter's far end still rises within the 0.5 ns limit at the
# slow corner. Every tap sits below the root and three levels, so the clock
# reaches it upright through four inverters.
set trunk_master sky130_fd_sc_hd__inv_16
set trunk_nets {}

# Find the channel between the macro rows
global channel_bottom channel_east
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] \
      {expr {$value / double($dbu)}}]
  }
}
set lower_row [lsort -real -index 1 $macro_boxes]
set channel_bottom [expr {[lindex $lower_row 0 3] + $::env(MACRO_HALO)}]
set channel_east [expr {[tcl::mathfunc::max {*}[lmap box $macro_boxes {lindex $box 2}]] + $::env(MACRO_HALO)}]
set west_gap [expr {([lindex [lsort -real [lmap box $macro_boxes {lindex $box 0}]] 0] + [$core xMin] / double($dbu)) / 2.0}]

proc build_trunk {name x y net taps fanouts shares} {
  global trunk_master trunk_nets
  lappend trunk_nets $net
  if {[llength $fanouts] == 0} {
    foreach tap $taps {
      [[lindex $tap 0] findITerm A] connect $net
    }
    return
  }
  set size [expr {int(ceil([llength $taps] / double([lindex $fanouts 0])))}]
  set index 0
  foreach group [split_sinks $taps $size 1e9] {
    lassign [centroid $group] group_x group_y
    set share [lindex $shares 0]
    set hub_x [expr {$x + $share * ($group_x - $x)}]
    set hub_y [expr {$y + $share * ($group_y - $y)}]
    set hub_net [clock_cell ${name}_$index $trunk_master $hub_x $hub_y $net]
    build_trunk ${name}_$index $hub_x $hub_y $hub_net $group [lrange $fanouts 1 end] [lrange $shares 1 end]
    incr index
  }
}

# Split the taps of the channel from the rest
# A hub net that crosses the lower macro row is routed round it through a
# gap between two columns: in tree 10c's global route such a net, from a hub
# below the row to taps in the channel, rose in 0.85 ns at the slow corner.
# The channel's taps therefore get a trunk of their own: a clkbuf_16 beside
# the root drives a net straight up the west gap to a hub at the channel's
# west end, and two levels of hubs follow along the channel. Both trunks
# have four inverters. A second root on the pin net instead slowed every
# sink by 0.2 ns, since the pin's driver then saw two inv_16 inputs.
set south_taps {}
set channel_taps {}
foreach tap $taps {
  if {[lindex $tap 2] >= $channel_bottom && [lindex $tap 1] < $channel_east} {
    lappend channel_taps $tap
  } else {
    lappend south_taps $tap
  }
}
puts [format "Clock tree: %d taps in the channel (from y %.1f um, west of x %.1f um), %d outside" \
  [llength $channel_taps] $channel_bottom $channel_east [llength $south_taps]]

set port_box [[$block findBTerm core_clk] getBBox]
set root_x [expr {[$core xMin] / double($dbu) + 3}]
set root_y [expr {([$port_box yMin] + [$port_box yMax]) / 2.0 / $dbu}]
set root_net [clock_cell clock_trunk $trunk_master $root_x $root_y $port_net]
build_trunk clock_trunk $root_x $root_y $root_net $south_taps {2 4 4} {0.45 0.35 0.5}
if {[llength $channel_taps] > 0} {
  set channel_root [clock_cell clock_trunk_channel $tap_master $root_x [expr {$root_y + 3}] $root_net]
  lappend trunk_nets $channel_root
  set hub_y [expr {$channel_bottom + 3}]
  set hub_net [clock_cell clock_trunk_channel_0 $trunk_master $west_gap $hub_y $channel_root]
  build_trunk clock_trunk_channel_0 $west_gap $hub_y $hub_net $channel_taps {2 4} {0.6 0.7}
}
puts "Clock tree: [llength $trunk_nets] trunk nets"

# Route the trunk on met3 and met4 at twice the width and spacing
create_ndr -name clock_trunk -width {li1:met2 *1 met3:met4 *2 met5 *1} \
  -spacing {li1:met2 *1 met3:met4 *2 met5 *1}
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}

# Keep the trunk inverters out of repair
# repair_clock_inverters clones a clock inverter for each of its loads and
# places the clones at the loads (113 clones on this trunk), which stretches
# each hub's input net over its whole group.
foreach inst [$block getInsts] {
  if {[string match clock_trunk* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}

# Give pclk a buffer at its pin and a leaf level beside the APB slave
set pclk_net [[$block findBTerm pclk] getNet]
set pclk_sinks {}
foreach iterm [$pclk_net getITerms] {
  lappend pclk_sinks [list $iterm {*}[sink_location $iterm]]
}
set pclk_box [[$block findBTerm pclk] getBBox]
set pclk_x [expr {([$pclk_box xMin] + [$pclk_box xMax]) / 2.0 / $dbu}]
set pclk_y [expr {[$core yMin] / double($dbu)}]
set pclk_root [clock_cell clock_pclk $tap_master $pclk_x $pclk_y $pclk_net]
set pclk_leaves [split_sinks $pclk_sinks $::env(CTS_CLUSTER_SIZE) $::env(CTS_CLUSTER_DIAMETER)]
set index 0
foreach leaf $pclk_leaves {
  lassign [centroid $leaf] leaf_x leaf_y
  move_sinks $leaf [clock_cell clock_pclk_leaf_$index $leaf_master $leaf_x $leaf_y $pclk_root]
  incr index
}
puts "Clock tree: pclk buffer and [llength $pclk_leaves] leaves for [llength $pclk_sinks] registers"

# Leave the finished tree to the tree builder
# The tree builder finds one sink on each port net and builds nothing, so
# that the tree above stays as it is.
set ::env(CTS_ARGS) [list -repair_clock_nets -buf_list $::env(CTS_BUF_LIST) \
  -clk_nets [list core_clk pclk]]

# Balance the tree after it is built
# Delay each tap whose sinks arrive early, and then each branch twice, by a
# chain of buffers ahead of its input, until all come within a step of the
# latest at the slow corner. A chained clkbuf_2 takes 0.15 to 0.22 ns, so
# the chain is never longer than the gap over 0.2 ns, and the latest sink
# stays where the tree put it. The chains are legalized after each pass,
# since a chain stacked at one spot and spread later arrives late.
proc balance_clock_tree {{step 0.2} {buffer_cell sky130_fd_sc_hd__clkbuf_2}} {
  set block [ord::get_db_block]
  set clock [sta::find_clock core_clk]
  foreach level {tap branch branch} {
    sta::worst_slack_cmd max

    # Find the latest arrival below each point
    set latest [dict create]
    set pins [all_registers -clock core_clk -clock_pins]
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock]} {
        lappend pins [sta::find_pin [$inst getName]/clk0]
      }
    }
    foreach pin $pins {
      set net [[sta::sta_to_db_pin $pin] getNet]
      set point ""
      while {$point eq "" && $net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
          break
        }
        set inst [$driver getInst]
        set name [$inst getName]
        set is_gate [string match *dlclkp* [[$inst getMaster] getName]]
        if {$level eq "branch" && ($is_gate || [string match clock_branch_* $name])} {
          set point $name/[expr {$is_gate ? "CLK" : "A"}]
        } elseif {$level eq "tap" && [string match clock_tap_* $name]} {
          set point $name/A
        } else {
          set input [$inst findITerm [expr {$is_gate ? "CLK" : "A"}]]
          set net [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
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
    set earliest [tcl::mathfunc::min {*}[dict values $latest]]

    # Delay the early ones
    set added 0
    dict for {point time} $latest {
      set count [expr {int(floor(($target - $time) / $step))}]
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
    puts [format "Clock balance: %d %s points from %.3f to %.3f ns, %d delay buffers" [dict size $latest] \
      $level $earliest $target $added]

    # Legalize the chains before the next pass times them
    detailed_placement
    estimate_parasitics -placement
  }
}
