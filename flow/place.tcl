# Placement report

# Report utilization and slow-corner timing
report_design_area
set wns [sta::worst_slack -max -corner slow]
set tns [sta::total_negative_slack -max -corner slow]
puts [format "Placement: slow corner WNS %.3f ns, TNS %.3f ns" $wns $tns]
report_checks -path_delay max -scenes slow -group_path_count 3 -fields {slew cap fanout} \
  -digits 3 > $::env(REPORTS_DIR)/3_place_slow.rpt

# Write the placed layout for the checks and the picture
write_def $::env(RESULTS_DIR)/3_place.def
