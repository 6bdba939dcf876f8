# Fanout trees

# Buffer the few very wide data nets (scan enable, resets) into trees by
# location before the placer repairs the design. Left whole, each resized
# flop makes the timer reduce the parasitics of a 7,000-pin net again, and
# repair_design stalls for over an hour on the last flop outputs.
proc build_fanout_tree {net_name max_fanout buffer_cell} {
  set block [ord::get_db_block]
  set net [$block findNet $net_name]
  set prefix fanout_tree_[regsub -all {[^A-Za-z0-9_]} $net_name _]
  set level 0
  set buffers {}
  while {1} {
    set loads {}
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [[$iterm getInst] getLocation] x y
        lappend loads [list $iterm $x $y]
        lappend xs $x
        lappend ys $y
      }
    }
    if {[llength $loads] <= $max_fanout} {
      break
    }

    # Group the loads in square bins of about max_fanout each
    set x0 [tcl::mathfunc::min {*}$xs]
    set y0 [tcl::mathfunc::min {*}$ys]
    set width [expr {[tcl::mathfunc::max {*}$xs] - $x0 + 1}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - $y0 + 1}]
    set side [expr {int(ceil(sqrt(double([llength $loads]) / $max_fanout)))}]
    set bins [dict create]
    foreach load $loads {
      lassign $load iterm x y
      set column [expr {int(double($x - $x0) / $width * $side)}]
      set row [expr {int(double($y - $y0) / $height * $side)}]
      dict lappend bins "$column,$row" $load
    }

    # Drive each bin from a buffer at its centre of gravity
    set index 0
    dict for {key members} $bins {
      set sum_x 0
      set sum_y 0
      set pins {}
      foreach load $members {
        lassign $load iterm x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      }
      set x [ord::dbu_to_microns [expr {$sum_x / [llength $members]}]]
      set y [ord::dbu_to_microns [expr {$sum_y / [llength $members]}]]
      set name ${prefix}_${level}_${index}
      insert_buffer -buffer_cell $buffer_cell -net [get_nets $net_name] -load_pins $pins \
        -location [list $x $y] -buffer_name $name -net_name $name
      lappend buffers $name
      incr index
    }
    puts "Fanout tree: $net_name level $level, [llength $loads] loads into $index buffers"
    incr level
  }
  return $buffers
}

# Find the wide data nets
set wide_nets {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial] || [$net getITermCount] <= 200} {
    continue
  }
  set clocked 0
  foreach pin [get_pins -quiet -of_objects [get_nets [$net getName]]] {
    if {[get_property $pin is_clock]} {
      set clocked 1
      break
    }
  }
  if {!$clocked} {
    lappend wide_nets [$net getName]
  }
}

# Build the trees. Hold the buffers and all their nets, so that the
# timing-driven placer neither removes them nor buffers in front of them.
set tree_buffers {}
foreach net_name $wide_nets {
  lappend tree_buffers {*}[build_fanout_tree $net_name 24 sky130_fd_sc_hd__buf_4]
}
if {[llength $tree_buffers]} {
  set_dont_touch [get_cells fanout_tree_*]
  set_dont_touch [get_nets fanout_tree_*]
  set_dont_touch [get_nets $wide_nets]
}
