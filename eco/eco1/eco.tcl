# Reset ECO 1 on the routed base

# Check the settings
foreach name {ECO1_BASE ECO1_DIR ECO1_LOG ECO1_REGISTERS ECO1_THREADS ECO1_SDC_DIR ECO1_RULE_NETS SCRIPTS_DIR FILL_CELLS
              CORNERS RCX_RULES CPMD_ECO_RCX_slow CPMD_ECO_RCX_fast CPMD_ECO_CUT_OHMS CPMD_ECO_LAYERS
              CPMD_ECO_CLOCK_LAYERS CPMD_ECO_ADJUSTMENT CPMD_ECO_ROUTE_ITERATIONS CPMD_ECO_ANTENNAS
              ECO1_SPLIT_PINS ECO1_SPLIT_BUFFER} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    utl::error FLW 970 "Reset ECO: $name is not set."
  }
}
if {$::env(ECO1_RULE_NETS) ni {keep route}} {
  utl::error FLW 980 "Reset ECO: ECO1_RULE_NETS is $::env(ECO1_RULE_NETS), not keep or route."
}
set eco_dir [file dirname [file normalize [info script]]]
set flow_dir [file join [file dirname [file dirname $eco_dir]] flow]
set out $::env(ECO1_DIR)
file mkdir $out
set report [open $out/6_eco1.rpt w]
set started [clock seconds]
set step_start $started

proc eco1_note {line} {
  puts "ECO1 $line"
  puts $::report $line
  flush $::report
}

proc eco1_step {label} {
  set now [clock seconds]
  eco1_note [format "step: %s took %d s" $label [expr {$now - $::step_start}]]
  set ::step_start $now
}

# Read the base
source $::env(SCRIPTS_DIR)/util.tcl
source $flow_dir/unique_names.tcl
read_db $::env(ECO1_BASE)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set_thread_count $::env(ECO1_THREADS)
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
eco1_note "base: $::env(ECO1_BASE), [llength [$block getInsts]] instances, [llength [$block getNets]] nets"
eco1_step "reading the base"

# Record the base
proc eco1_reset_pins {block} {
  set pins [dict create]
  foreach inst [$block getInsts] {
    foreach pin {RESET_B SET_B} {
      set iterm [$inst findITerm $pin]
      if {$iterm ne "NULL"} {
        set net [$iterm getNet]
        dict set pins [$inst getName]/$pin [expr {$net eq "NULL" ? "" : [$net getName]}]
      }
    }
  }
  return $pins
}

proc eco1_open_nets {block} {
  set open [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set drivers 0
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        incr drivers
      } elseif {[$iterm isInputSignal]} {
        incr loads
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        incr drivers
      } else {
        incr loads
      }
    }
    if {$drivers == 0 || $loads == 0} {
      dict set open [$net getName] [list $drivers $loads]
    }
  }
  return $open
}

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
set base_reset_pins [eco1_reset_pins $block]
set base_open [eco1_open_nets $block]
eco1_note "base: [dict size $base_reset_pins] reset and set pins, [dict size $base_open] nets without a driver or a load"

# Find the registers
# A register is named as in the RTL, with dots between the levels of
# hierarchy and an optional bit range; the netlist's flops carry the
# register's name and bit with Yosys's cell suffix.
set by_register [dict create]
foreach inst [$block getInsts] {
  if {[$inst findITerm RESET_B] eq "NULL" && [$inst findITerm SET_B] eq "NULL"} {
    continue
  }
  set name [string map {{\[} {[} {\]} {]}} [$inst getName]]
  regsub {\$_[A-Za-z0-9_]+$} $name {} name
  dict lappend by_register $name $inst
}
set flops {}
foreach register $::env(ECO1_REGISTERS) {
  if {![regexp {^([^\[\]]+)(?:\[(\d+):(\d+)\])?$} $register -> path high low]} {
    utl::error FLW 971 "Reset ECO: register $register is not PATH or PATH\[HIGH:LOW\]."
  }
  set path [string map {. /} $path]
  set keys {}
  if {$high eq ""} {
    lappend keys $path
  } else {
    for {set bit [expr {min($high, $low)}]} {$bit <= max($high, $low)} {incr bit} {
      lappend keys "$path\[$bit\]"
    }
  }
  foreach key $keys {
    if {![dict exists $by_register $key] || [llength [dict get $by_register $key]] != 1} {
      utl::error FLW 972 "Reset ECO: no single flop holds $key."
    }
    set inst [dict get $by_register $key]
    set found {}
    foreach pin {RESET_B SET_B} {
      set iterm [$inst findITerm $pin]
      if {$iterm ne "NULL"} {
        lappend found $iterm
      }
    }
    if {[llength $found] != 1 || [[lindex $found 0] getNet] eq "NULL"} {
      utl::error FLW 973 "Reset ECO: [$inst getName] has no connected RESET_B or SET_B pin."
    }
    set iterm [lindex $found 0]
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver ne "NULL" && [[[$driver getInst] getMaster] getName] eq "sky130_fd_sc_hd__conb_1"} {
      utl::error FLW 974 "Reset ECO: [$inst getName]/[[$iterm getMTerm] getName] is tied already."
    }
    lappend flops [list $inst $iterm]
  }
}
eco1_note "registers: [llength $flops] flops in [llength $::env(ECO1_REGISTERS)] registers"

# Rows and their fill near the flops
# A tie cell takes three sites and keeps one free on each side, because
# conb_1 beside some cells breaks npc.2. Its place must be covered by
# filler cells alone, so that only fill gives way and no other cell moves.
set tie_master [$db findMaster sky130_fd_sc_hd__conb_1]
set rows [dict create]
foreach row [$block getRows] {
  dict set rows [[$row getBBox] yMin] $row
}
set first_row [lindex [$block getRows] 0]
set site_width [[$first_row getSite] getWidth]
set row_height [[$first_row getSite] getHeight]
set tie_sites [expr {[$tie_master getWidth] / $site_width}]
set window [expr {($tie_sites + 2) * $site_width}]
set reach [expr {40 * $dbu}]
set near [dict create]
foreach flop $flops {
  set box [[lindex $flop 1] getBBox]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  dict for {row_y row} $rows {
    if {abs($row_y + $row_height / 2 - $y) <= $reach} {
      dict set near $row_y 1
    }
  }
}
set fill [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $::env(FILL_CELLS)} {
    continue
  }
  set box [$inst getBBox]
  if {[dict exists $near [$box yMin]]} {
    dict lappend fill [$box yMin] [list [$box xMin] [$box xMax] $inst]
  }
}

# Place a tie cell beside each flop
# Each takes the nearest run of fillers that is wide enough, within 40 um
# of the flop's reset pin, and the fillers of its window come out.
set ties {}
set removed_fill 0
foreach flop $flops {
  lassign $flop inst iterm
  set box [$iterm getBBox]
  set px [expr {([$box xMin] + [$box xMax]) / 2}]
  set py [expr {([$box yMin] + [$box yMax]) / 2}]
  set best {}
  foreach row_y [dict keys $near] {
    set dy [expr {abs($row_y + $row_height / 2 - $py)}]
    if {$dy > $reach || ![dict exists $fill $row_y]} {
      continue
    }
    set row [dict get $rows $row_y]
    set origin [lindex [$row getOrigin] 0]
    set runs {}
    set run_start -1
    set run_end -1
    foreach piece [lsort -integer -index 0 [dict get $fill $row_y]] {
      lassign $piece x0 x1
      if {$x0 == $run_end} {
        set run_end $x1
      } else {
        if {$run_start >= 0} {
          lappend runs [list $run_start $run_end]
        }
        set run_start $x0
        set run_end $x1
      }
    }
    if {$run_start >= 0} {
      lappend runs [list $run_start $run_end]
    }
    foreach run $runs {
      lassign $run x0 x1
      if {$x1 - $x0 < $window} {
        continue
      }
      set x [expr {$px - $window / 2}]
      set x [expr {$origin + round(double($x - $origin) / $site_width) * $site_width}]
      set x [expr {max($x0, min($x, $x1 - $window))}]
      set cost [expr {abs($x + $window / 2 - $px) + $dy}]
      if {$best eq "" || $cost < [lindex $best 0]} {
        set best [list $cost $row_y $x]
      }
    }
  }
  if {$best eq ""} {
    utl::error FLW 975 "Reset ECO: no run of fillers $window units wide within 40 um of [$inst getName]."
  }
  lassign $best cost row_y x
  set kept {}
  foreach piece [dict get $fill $row_y] {
    lassign $piece x0 x1 filler
    if {$x0 < $x + $window && $x1 > $x} {
      odb::dbInst_destroy $filler
      incr removed_fill
    } else {
      lappend kept $piece
    }
  }
  dict set fill $row_y $kept
  lappend ties [list $inst $iterm [dict get $rows $row_y] [expr {$x + $site_width}] $row_y $cost]
}
eco1_note "fill: $removed_fill filler cells taken out for [llength $ties] tie cells"
eco1_step "finding the tie places"

# Open the routes for incremental repair
set_routing_layers -clock $::env(CPMD_ECO_CLOCK_LAYERS)
set_routing_layers -signal $::env(CPMD_ECO_LAYERS)
foreach {layer share} $::env(CPMD_ECO_ADJUSTMENT) {
  set_global_routing_layer_adjustment $layer $share
}
global_route -start_incremental

# Keep the guides of the nets of a non-default rule, where ECO1_RULE_NETS
# is route
# The routed ECO routes these nets (the clock trunks and taps) again in
# every round on the guides that they had, because their wide wires, read
# back from the database, left violations that no iteration cleared (eco
# 15). With keep, their wires stay.
set kept_guides [dict create]
foreach net [$block getNets] {
  if {$::env(ECO1_RULE_NETS) ne "route" || [$net getNonDefaultRule] eq "NULL"} {
    continue
  }
  set saved {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend saved [list [$guide getLayer] [$guide getViaLayer] \
      [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] [$guide isCongested] \
      [$guide isJumper] [$guide isConnectedToTerm]]
  }
  dict set kept_guides [$net getName] [list [llength [$net getITerms]] $saved]
}

# Tie each reset pin high
set changed_nets [dict create]
set old_nets [dict create]
set number 0
foreach tie $ties {
  lassign $tie inst iterm row x y cost
  set cell [odb::dbInst_create $block $tie_master eco1_tie_$number]
  $cell setOrient [$row getOrient]
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  set net [odb::dbNet_create $block eco1_tie_${number}_high]
  $net setSigType SIGNAL
  [$cell findITerm HI] connect $net
  set old [$iterm getNet]
  dict set old_nets [$old getName] $old
  set held [$old isDoNotTouch]
  $old setDoNotTouch 0
  $iterm disconnect
  $old setDoNotTouch $held
  $iterm connect $net
  dict set changed_nets [$net getName] $net
  eco1_note [format "tie: %s at %.2f %.2f um for %s/%s (was %s), %.1f um from the pin" [$cell getName] \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [$inst getName] [[$iterm getMTerm] getName] \
    [$old getName] [expr {$cost / double($dbu)}]]
  incr number
}

# Take out the reset buffers left without a load
# A net whose only loads are antenna diodes counts as unloaded, and its
# diodes go with its driver. The driver's input net is then judged in turn.
# The reset trees of flow/fanout_tree.tcl are marked do-not-touch, which
# the database honours in every edit, so the mark is lifted where a cell or
# a net goes.
set buffer_pattern {__(clkbuf|buf|bufinv|clkinvlp|clkinv|inv|clkdlybuf\w+|dlygate\w+|dlymetal\w+)_\d+$}
set removed_cells {}
set pending [dict keys $old_nets]
while {[llength $pending]} {
  set pending [lassign $pending name]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  set loads 0
  set diodes {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    if {[[[$iterm getInst] getMaster] getType] eq "CORE_ANTENNACELL"} {
      lappend diodes [$iterm getInst]
    } else {
      incr loads
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] ne "INPUT"} {
      incr loads
    }
  }
  set driver [$net getFirstOutput]
  if {$loads > 0 || ($driver eq "NULL" && [llength [$net getBTerms]] > 0)} {
    dict set changed_nets [$net getName] $net
    continue
  }
  if {$driver eq "NULL" || ![regexp $buffer_pattern [[[$driver getInst] getMaster] getName]]} {
    utl::error FLW 976 "Reset ECO: net [$net getName] has no load left, and its driver is no buffer."
  }
  set buffer [$driver getInst]
  set input {}
  foreach iterm [$buffer getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      set input [$iterm getNet]
    }
  }
  set input_held 0
  if {$input ne ""} {
    set input_held [$input isDoNotTouch]
    $input setDoNotTouch 0
  }
  $net setDoNotTouch 0
  foreach cell [concat $diodes [list $buffer]] {
    lappend removed_cells "[$cell getName] ([[$cell getMaster] getName])"
    $cell setDoNotTouch 0
    odb::dbInst_destroy $cell
  }
  dict unset changed_nets [$net getName]
  eco1_note "removed: buffer [lindex $removed_cells end] and [llength $diodes] diodes of net [$net getName]"
  odb::dbNet_destroy $net
  if {$input ne ""} {
    $input setDoNotTouch $input_held
    lappend pending [$input getName]
  }
}
eco1_note "cells: [llength $ties] tie cells added, [llength $removed_cells] cells removed"
cpmd_check_net_names $block
eco1_step "tying the reset pins"

# Split the net of the named load pins (ECO1_SPLIT_PINS, or none)
# Sign-off of the base read these pins over the slew limit at the slow
# corner (see eco/eco1/layout.mk). They are the loads of one long net;
# a buffer (ECO1_SPLIT_BUFFER) on a run of filler sites at the mean of
# the net's loads takes every load, diodes included, and the old driver
# then drives the buffer alone. Both nets are routed with the others.
set split {}
if {$::env(ECO1_SPLIT_PINS) ne "none"} {
  set split_net {}
  foreach pin $::env(ECO1_SPLIT_PINS) {
    set slash [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL" || [$inst findITerm [string range $pin [expr {$slash + 1}] end]] eq "NULL"} {
      utl::error FLW 981 "Reset ECO: the design has no pin $pin."
    }
    set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
    if {$net eq "NULL" || ($split_net ne "" && $net ne $split_net)} {
      utl::error FLW 982 "Reset ECO: the pins of ECO1_SPLIT_PINS are not on one net."
    }
    set split_net $net
  }
  set driver [$split_net getFirstOutput]
  if {$driver eq "NULL" || [llength [$split_net getBTerms]] > 0 || [$split_net getNonDefaultRule] ne "NULL"} {
    utl::error FLW 983 "Reset ECO: net [$split_net getName] has no cell driver, or a port, or a non-default rule."
  }
  set loads {}
  set sx 0.0
  set sy 0.0
  set gates 0
  foreach iterm [$split_net getITerms] {
    if {$iterm eq $driver} {
      continue
    }
    lappend loads $iterm
    if {[[[$iterm getInst] getMaster] getType] ne "CORE_ANTENNACELL"} {
      set box [$iterm getBBox]
      set sx [expr {$sx + ([$box xMin] + [$box xMax]) / 2.0}]
      set sy [expr {$sy + ([$box yMin] + [$box yMax]) / 2.0}]
      incr gates
    }
  }
  set buffer_master [$db findMaster $::env(ECO1_SPLIT_BUFFER)]
  if {$buffer_master eq "NULL" || $gates == 0} {
    utl::error FLW 984 "Reset ECO: no master $::env(ECO1_SPLIT_BUFFER), or no load on [$split_net getName]."
  }
  set px [expr {round($sx / $gates)}]
  set py [expr {round($sy / $gates)}]
  # The nearest run of fillers, within 40 um of the mean, as wide as the
  # buffer
  set width [$buffer_master getWidth]
  set by_row [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $::env(FILL_CELLS)} {
      continue
    }
    set box [$inst getBBox]
    if {abs([$box yMin] + $row_height / 2 - $py) <= $reach && [dict exists $rows [$box yMin]]} {
      dict lappend by_row [$box yMin] [list [$box xMin] [$box xMax] $inst]
    }
  }
  set best {}
  dict for {row_y pieces} $by_row {
    set origin [lindex [[dict get $rows $row_y] getOrigin] 0]
    set run_start -1
    set run_end -1
    set runs {}
    foreach piece [lsort -integer -index 0 $pieces] {
      lassign $piece x0 x1
      if {$x0 == $run_end} {
        set run_end $x1
      } else {
        if {$run_start >= 0} {
          lappend runs [list $run_start $run_end]
        }
        set run_start $x0
        set run_end $x1
      }
    }
    if {$run_start >= 0} {
      lappend runs [list $run_start $run_end]
    }
    foreach run $runs {
      lassign $run x0 x1
      if {$x1 - $x0 < $width} {
        continue
      }
      set x [expr {$origin + round(double($px - $width / 2 - $origin) / $site_width) * $site_width}]
      set x [expr {max($x0, min($x, $x1 - $width))}]
      set cost [expr {abs($x + $width / 2 - $px) + abs($row_y + $row_height / 2 - $py)}]
      if {$best eq "" || $cost < [lindex $best 0]} {
        set best [list $cost $row_y $x]
      }
    }
  }
  if {$best eq ""} {
    utl::error FLW 985 "Reset ECO: no run of fillers $width units wide within 40 um of the loads of [$split_net getName]."
  }
  lassign $best cost row_y x
  foreach piece [dict get $by_row $row_y] {
    lassign $piece x0 x1 filler
    if {$x0 < $x + $width && $x1 > $x} {
      odb::dbInst_destroy $filler
      incr removed_fill
    }
  }
  set row [dict get $rows $row_y]
  set cell [odb::dbInst_create $block $buffer_master eco1_split_buffer]
  $cell setOrient [$row getOrient]
  $cell setLocation $x $row_y
  $cell setPlacementStatus PLACED
  set new_net [odb::dbNet_create $block eco1_split_net]
  $new_net setSigType [$split_net getSigType]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $new_net
  }
  foreach iterm [$cell getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect $split_net
    } elseif {[$iterm isOutputSignal]} {
      $iterm connect $new_net
    }
  }
  dict set changed_nets [$split_net getName] $split_net
  dict set changed_nets [$new_net getName] $new_net
  set split [list $cell $x $row_y [lmap iterm $loads {set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}]]
  eco1_note [format "split: %s (%s) at %.2f %.2f um, %.1f um from the mean of the loads of %s, takes its %d loads: %s" \
    [$cell getName] [$buffer_master getName] [expr {$x / double($dbu)}] [expr {$row_y / double($dbu)}] \
    [expr {$cost / double($dbu)}] [$split_net getName] [llength $loads] [join [lindex $split 3] ", "]]
}

# Legalize the tie cells alone
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
set moved 0
for {set index 0} {$index < [llength $ties]} {incr index} {
  lassign [lindex $ties $index] inst iterm row x y
  if {[[$block findInst eco1_tie_$index] getLocation] ne [list $x $y]} {
    incr moved
  }
}
if {$split ne "" && [[lindex $split 0] getLocation] ne [lrange $split 1 2]} {
  incr moved
}
eco1_note "placement: $moved tie and split cells moved by the legalizer"
eco1_step "legalizing"

# Drop the wires of the changed nets and of the nets of a non-default rule
set dropped 0
foreach net [dict values $changed_nets] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr dropped
  }
}
set rule_nets 0
foreach name [dict keys $kept_guides] {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rule_nets
  }
}
eco1_note "routing: [dict size $changed_nets] changed nets ($dropped had wires) and $rule_nets nets of a non-default rule routed again"

# Route the changed nets
global_route -end_incremental -allow_congestion

# Put the nets of a non-default rule back on their kept guides, without
# wires
# This is done before every detailed route of the script, the antenna
# repair's too: a rule net whose wires the router wrote in this script is
# read back from the database by the next route as any other, with the
# violations that no iteration clears (see above). A rule net that the
# antenna repair gave a diode keeps the guides of the repair's reroute.
# A changed net is never a rule net (the split refuses one).
proc eco1_rule_nets_again {} {
  set restored 0
  set rerouted 0
  dict for {name kept} $::kept_guides {
    lassign $kept pins saved
    set net [$::block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    if {[llength [$net getITerms]] != $pins} {
      incr rerouted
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
  }
  return [list $restored $rerouted]
}
lassign [eco1_rule_nets_again] restored rerouted
eco1_note "routing: $restored nets of a non-default rule on their kept guides"
eco1_step "global route"

# Detailed route
set drc_file $out/6_eco1_drc.rpt
set route_args [list -output_drc $drc_file -droute_end_iter $::env(CPMD_ECO_ROUTE_ITERATIONS) \
  -drc_report_iter_step 5 -or_seed 1 -verbose 1]
set pins_seen 0

proc eco1_route {} {
  file delete $::drc_file
  detailed_route {*}$::route_args
}

# The violations of the last route, and the nets that they name
proc eco1_markers {path} {
  set names [dict create]
  set markers 0
  if {[file exists $path]} {
    set stream [open $path]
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
  return [list $markers [dict keys $names]]
}

# One detailed route to the end, and the count of violations left
# A pin left without an access point (DRT-1231) loses its net's wires and
# the route starts again, three times at most, as in the routed ECO. The
# nets left in violation then lose their wires and are routed again, twice
# at most. Each route is told which nets to route by their missing wires.
proc eco1_route_clean {label} {
  set tries 0
  while {[catch {eco1_route} message]} {
    incr tries
    set pins {}
    if {[file exists $::env(ECO1_LOG)]} {
      set stream [open $::env(ECO1_LOG)]
      set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} [read $stream]]
      close $stream
    }
    set pins [lrange $pins $::pins_seen end]
    set ::pins_seen [expr {$::pins_seen + [llength $pins]}]
    if {$tries > 3 || ![string match *DRT-1231* $message] || [llength $pins] == 0} {
      error $message
    }
    foreach {match pin} $pins {
      set slash [string last / $pin]
      set inst [$::block findInst [string range $pin 0 [expr {$slash - 1}]]]
      set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      eco1_note "routing: $pin had no access point, [$net getName] routed again"
    }
  }
  for {set pass 0} {1} {incr pass} {
    lassign [eco1_markers $::drc_file] markers names
    eco1_note "routing: $markers violations after $label, pass [expr {$pass + 1}]"
    if {$markers == 0 || $pass == 2} {
      return $markers
    }
    foreach name $names {
      set net [$::block findNet $name]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    eco1_route
  }
}
set markers [eco1_route_clean "detailed route"]
eco1_step "detailed route"

# Repair antennas as the routed ECO does
# The diodes need free sites, so the fillers all come out once a net breaks
# a rule, and the fill goes back whole. The nets of a non-default rule are
# routed again on their kept guides with the repaired nets.
check_antennas
if {[ant::antenna_violation_count] > 0} {
  remove_fillers
}
for {set pass 1} {$pass <= $::env(CPMD_ECO_ANTENNAS)} {incr pass} {
  check_antennas
  set left [ant::antenna_violation_count]
  eco1_note "antennas: pass $pass, $left nets over the ratio"
  if {$left == 0 || ![repair_antennas -allow_congestion]} {
    break
  }
  lassign [eco1_rule_nets_again] restored rerouted
  eco1_note "routing: $restored nets of a non-default rule on their kept guides, $rerouted on the repair's"
  set markers [eco1_route_clean "the antenna repair's route $pass"]
}
check_antennas -report_file $out/6_eco1_antennas.log
set antennas [ant::antenna_violation_count]
eco1_step "antenna repair"

# Put the fill back and connect the supplies
# global_connect passes by cells marked do-not-touch, so the mark is
# lifted for it.
filler_placement $::env(FILL_CELLS)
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
set placement_failures [catch {check_placement -verbose} message]
eco1_step "fill and supplies"

# Check the result
set failures {}
foreach flop $flops {
  lassign $flop inst iterm
  set net [$iterm getNet]
  set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
  if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ne "sky130_fd_sc_hd__conb_1"
      || [[$driver getMTerm] getName] ne "HI"} {
    lappend failures "[$inst getName]/[[$iterm getMTerm] getName] is not on a tie-high net"
  }
}
if {$split ne ""} {
  set cell [lindex $split 0]
  foreach name [lindex $split 3] {
    set slash [string last / $name]
    set net [[[$block findInst [string range $name 0 [expr {$slash - 1}]]] findITerm [string range $name [expr {$slash + 1}] end]] getNet]
    if {$net eq "NULL" || [$net getFirstOutput] eq "NULL" || [[$net getFirstOutput] getInst] ne $cell} {
      lappend failures "$name is not driven by [$cell getName]"
    }
  }
}
set listed [lmap flop $flops {set name "[[lindex $flop 0] getName]/[[[lindex $flop 1] getMTerm] getName]"}]
set other_changes 0
dict for {pin net} [eco1_reset_pins $block] {
  if {$pin in $listed} {
    continue
  }
  if {![dict exists $base_reset_pins $pin] || [dict get $base_reset_pins $pin] ne $net} {
    lappend failures "$pin changed from [expr {[dict exists $base_reset_pins $pin] ? [dict get $base_reset_pins $pin] : {nothing}}] to $net"
    incr other_changes
  }
}
set new_open {}
dict for {name counts} [eco1_open_nets $block] {
  if {![dict exists $base_open $name]} {
    lappend new_open "$name (drivers, loads: $counts)"
  }
}
if {[llength $new_open]} {
  lappend failures "[llength $new_open] nets without a driver or a load, [lindex $new_open 0] the first"
}
if {![design_is_routed]} {
  lappend failures "the design has unrouted nets"
}
if {$markers > 0} {
  lappend failures "$markers routing violations"
}
if {$antennas > 0} {
  lappend failures "$antennas nets over an antenna ratio"
}
if {$placement_failures} {
  lappend failures "check_placement: $message"
}

# Count what changed
# Fill is counted by name, master and place, since the filler cells take
# their names from their rows and sites.
set added 0
set gone 0
set moved 0
set fill_before [dict create]
set fill_now [dict create]
set now [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set state [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if {[lindex $state 0] in $::env(FILL_CELLS)} {
    dict set fill_now [list $name {*}$state] 1
    continue
  }
  dict set now $name 1
  if {![dict exists $before $name]} {
    incr added
    eco1_note "added: $name ([lindex $state 0])"
  } elseif {[dict get $before $name] ne $state} {
    incr moved
    eco1_note "moved or changed: $name, was [dict get $before $name]"
  }
}
dict for {name was} $before {
  if {[lindex $was 0] in $::env(FILL_CELLS)} {
    dict set fill_before [list $name {*}$was] 1
  } elseif {![dict exists $now $name]} {
    incr gone
  }
}
set fill_gone 0
foreach key [dict keys $fill_before] {
  if {![dict exists $fill_now $key]} {
    incr fill_gone
  }
}
set fill_added 0
foreach key [dict keys $fill_now] {
  if {![dict exists $fill_before $key]} {
    incr fill_added
  }
}
eco1_note "result: $added cells added, $gone removed, $moved moved or changed; $fill_gone filler cells out, $fill_added in"
eco1_note "result: $markers routing violations, $antennas antenna nets, $other_changes other reset pins changed,\
  [llength $new_open] new nets without a driver or a load"

# Write the results
write_db $out/6_final.odb
source $::env(SCRIPTS_DIR)/deleteRoutingObstructions.tcl
deleteRoutingObstructions
write_def $out/6_final.def
write_verilog $out/6_final.v -remove_cells [find_physical_only_masters]
eco1_step "writing the results"

# Sessions beside this one, each on one thread, with their exit status
proc eco1_session {script log} {
  return [open "|[list sh -c "openroad -exit -no_splash -threads 1 $script > $log 2>&1; echo \$?"]" r]
}

proc eco1_wait {channel} {
  set status [string trim [read $channel]]
  catch {close $channel}
  return [expr {[string is integer -strict $status] ? $status : 1}]
}

# Extract each corner in a session of its own
# The slow and fast corners take the kit's rules and resistance per cut,
# as the routed ECO does; the typical SPEF takes the platform's rules, as
# the final report does for 6_final.spef.
set sessions {}
foreach corner {slow fast typical} {
  set script [open $out/extract_$corner.tcl w]
  puts $script "read_db $out/6_final.odb"
  if {$corner eq "typical"} {
    set rules $::env(RCX_RULES)
    set spef $out/6_final.spef
  } else {
    puts $script "foreach \{layer ohms\} \{$::env(CPMD_ECO_CUT_OHMS)\} \{"
    puts $script "  \[\[ord::get_db_tech\] findLayer \$layer\] setResistance \$ohms"
    puts $script "\}"
    set rules $::env(CPMD_ECO_RCX_$corner)
    set spef $out/6_final_$corner.spef
  }
  puts $script "define_process_corner -ext_model_index 0 X"
  puts $script "extract_parasitics -ext_model_file $rules"
  puts $script "write_spef $spef"
  close $script
  file delete $spef
  lappend sessions [list $corner $spef [eco1_session $out/extract_$corner.tcl $out/extract_$corner.log]]
}
foreach session $sessions {
  lassign $session corner spef channel
  if {[eco1_wait $channel] != 0 || ![file exists $spef] || [file size $spef] == 0} {
    utl::error FLW 977 "Reset ECO: extraction at the $corner corner failed (see $out/extract_$corner.log)."
  }
}
eco1_step "extraction"

# Time each mode and corner in a session of its own
set jobs {}
foreach mode {func shift} {
  foreach corner {slow fast} {
    lappend jobs [list $mode $corner]
  }
}
set timing {}
while {[llength $jobs]} {
  set batch [lrange $jobs 0 [expr {$::env(ECO1_THREADS) - 1}]]
  set jobs [lrange $jobs [llength $batch] end]
  set sessions {}
  foreach job $batch {
    lassign $job mode corner
    set ::env(ECO1_MODE) $mode
    set ::env(ECO1_CORNER) $corner
    set ::env(ECO1_ODB) $out/6_final.odb
    set ::env(ECO1_SPEF) $out/6_final_$corner.spef
    set ::env(ECO1_SDC) $::env(ECO1_SDC_DIR)/cpmd_$mode.sdc
    set ::env(ECO1_TIMING) $out/timing_${mode}_$corner.txt
    file delete $::env(ECO1_TIMING)
    lappend sessions [list $mode $corner [eco1_session $eco_dir/timing.tcl $out/timing_${mode}_$corner.log]]
  }
  foreach session $sessions {
    lassign $session mode corner channel
    set result $out/timing_${mode}_$corner.txt
    if {[eco1_wait $channel] != 0 || ![file exists $result]} {
      utl::error FLW 978 "Reset ECO: timing of $mode at the $corner corner failed (see $out/timing_${mode}_$corner.log)."
    }
    set stream [open $result]
    foreach line [split [string trim [read $stream]] \n] {
      eco1_note "timing: $mode $corner: $line"
    }
    close $stream
  }
}
eco1_step "timing"

eco1_note "total: [expr {[clock seconds] - $started}] s"
if {[llength $failures]} {
  foreach failure $failures {
    eco1_note "FAIL $failure"
  }
  close $report
  utl::error FLW 979 "Reset ECO: [llength $failures] checks failed (see $out/6_eco1.rpt)."
}
eco1_note "PASS every listed reset pin tied high, no other reset pin changed, no new open net, routed clean"
close $report
