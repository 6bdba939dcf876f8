# Reset ECO 1 timing, one mode and corner

# Read the layout at one corner
read_db $::env(ECO1_ODB)
foreach lib $::env([string toupper $::env(ECO1_CORNER)]_LIB_FILES) {
  read_liberty $lib
}
read_spef $::env(ECO1_SPEF)

# Read the mode's constraints as sign-off does
# The flow leaves the test ports free; sign-off holds them.
unset -nocomplain ::env(CPMD_TEST_PORTS_FREE)
set ::clock_tree_built 1
source $::env(ECO1_SDC)
set_propagated_clock [all_clocks]

# Write the slacks and limits
set result [open $::env(ECO1_TIMING) w]
foreach side {max min} check {setup hold} {
  puts $result [format "%s WNS %.3f ns, TNS %.3f ns" $check [sta::worst_slack -$side] \
    [sta::total_negative_slack -$side]]
}
puts $result [format "%d pins over the slew limit, %d over the capacitance limit" \
  [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]

# Bound from presetn into core_clk
if {$::env(ECO1_MODE) eq "func"} {
  set ends [find_timing_paths -from [get_ports presetn] -to [get_clocks core_clk] -path_delay max]
  if {[llength $ends] == 0} {
    puts $result "presetn to core_clk: no path"
  } else {
    set end [lindex $ends 0]
    puts $result [format "presetn to core_clk: slack %.3f ns at %s" [get_property $end slack] \
      [get_full_name [get_property $end endpoint]]]
  }
}
close $result

# Write the worst paths
set base [file rootname $::env(ECO1_TIMING)]
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 3 > $base.setup.rpt
report_checks -path_delay min -group_path_count 3 -fields {slew cap fanout} -digits 3 > $base.hold.rpt
report_check_types -max_slew -max_capacitance -violators -digits 3 > $base.limits.rpt
if {$::env(ECO1_MODE) eq "func"} {
  report_checks -from [get_ports presetn] -to [get_clocks core_clk] -path_delay max -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > $base.presetn.rpt
}
