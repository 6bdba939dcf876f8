# Post-tree balancing and timing repair

# Balance the branches below the trunk
set_propagated_clock [all_clocks]
estimate_parasitics -placement
balance_clock_tree

# Read the SDC again, so that the port budgets count from the built tree
set ::clock_tree_built 1
source $::env(CPMD_FUNC_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Repair setup and hold
repair_timing_helper

# Legalize the repair buffers
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Report slack at both corners
set report [open $::env(REPORTS_DIR)/4_cts_repaired.rpt w]
foreach corner {slow fast} {
  foreach side {max min} {
    set wns [sta::worst_slack -$side -corner $corner]
    set tns [sta::total_negative_slack -$side -corner $corner]
    set line [format "Clock tree: %s corner %s WNS %.3f ns, TNS %.3f ns" $corner \
      [expr {$side eq "max" ? "setup" : "hold"}] $wns $tns]
    puts $line
    puts $report $line
  }
}
close $report
report_checks -path_delay max -scenes slow -group_path_count 5 -fields {slew cap fanout} \
  -digits 3 > $::env(REPORTS_DIR)/4_cts_slow.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 -digits 3 \
  > $::env(REPORTS_DIR)/4_cts_fast_hold.rpt
