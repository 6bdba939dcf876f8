# Give every net a name that no instance has
#
# insert_buffer numbers its buffers and their nets from one counter, so the
# clock balancing of flow/clock_trunk.tcl left nets named like other
# buffers (net clock_balance90614 beside instance clock_balance90614). A
# Verilog module has one name space for both, and Yosys and Icarus refuse
# the written netlist. Each such net takes the suffix _net (or _net2, ...),
# before extraction and before the final netlist, DEF and SPEF are written.

proc cpmd_unique_net_names {block} {
  set instances [dict create]
  foreach inst [$block getInsts] {
    dict set instances [$inst getName] 1
  }
  set renamed 0
  foreach net [$block getNets] {
    set name [$net getName]
    if {![dict exists $instances $name]} {
      continue
    }
    set suffix _net
    set count 1
    while {[dict exists $instances $name$suffix] || [$block findNet $name$suffix] ne "NULL"} {
      incr count
      set suffix _net$count
    }
    if {![$net rename $name$suffix]} {
      utl::error FLW 950 "Net $name could not be renamed to $name$suffix."
    }
    incr renamed
  }
  cpmd_check_net_names $block
  utl::info FLW 952 "Renamed $renamed nets that shared a name with an instance."
  return $renamed
}

# Fail where any net still shares its name with an instance
proc cpmd_check_net_names {block} {
  set instances [dict create]
  foreach inst [$block getInsts] {
    dict set instances [$inst getName] 1
  }
  set shared {}
  foreach net [$block getNets] {
    if {[dict exists $instances [$net getName]]} {
      lappend shared [$net getName]
    }
  }
  if {[llength $shared]} {
    utl::error FLW 951 "[llength $shared] nets share their name with an instance,\
      [lindex $shared 0] the first."
  }
}
