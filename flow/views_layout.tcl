# Layout views

read_db $::env(VIEW_ODB)

# Write the netlists
# The plain netlist leaves out the cells without signal pins (fill, taps,
# decaps), as the final stage's netlist does. The netlist with supply pins
# keeps every cell, so that it serves layout-versus-schematic at the top.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {$signals == 0} {
      lappend physical [$master getName]
    }
  }
}
puts "Views: [llength $physical] masters without signal pins left out of the plain netlist"
write_verilog -remove_cells $physical $::env(VIEW_NETLIST)
write_verilog -include_pwr_gnd $::env(VIEW_NETLIST_SUPPLY)

# Write the abstract
write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF).full

# Keep the obstructions of the routing layers
# The bloated abstract covers every occupied layer, met5 and the wells
# included. The top joins the grid on met5 and places nothing over the
# block, so only the routing layers stay obstructed and met5 keeps its
# supply pins alone.
set keep $::env(VIEW_OBS_LAYERS)
set source [open $::env(VIEW_LEF).full]
set target [open $::env(VIEW_LEF) w]
set section ""
set layer ""
set kept {}
while {[gets $source line] >= 0} {
  set words [regexp -inline -all {\S+} $line]
  if {[lindex $words 0] eq "OBS"} {
    set section OBS
  } elseif {$section eq "OBS" && [lindex $words 0] eq "END"} {
    set section ""
  } elseif {$section eq "OBS" && [lindex $words 0] eq "LAYER"} {
    set layer [lindex $words 1]
    if {$layer in $keep} {
      lappend kept $layer
    }
  }
  if {$section eq "OBS" && $layer ne "" && $layer ni $keep} {
    continue
  }
  if {$section eq ""} {
    set layer ""
  }
  puts $target $line
}
close $source
close $target
file delete $::env(VIEW_LEF).full
foreach layer $keep {
  if {$layer ni $kept} {
    utl::error FLW 960 "Views: the abstract has no obstruction on $layer."
  }
}
puts "Views: obstructions kept on [join $kept {, }]"
