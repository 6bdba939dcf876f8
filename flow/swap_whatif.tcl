# What-if of a cell swap on a routed database, one corner and mode a session
#
# Reads a routed database with the parasitics of one corner (a SPEF from
# sign-off's extraction), the mode's SDC as sign-off reads it, and reports
# the worst setup and hold slack, TNS, the pins over the slew limit and the
# worst endpoints before and after the swaps. The nets keep their extracted
# parasitics; only the swapped cells' pin capacitances and tables change, so
# the figures stand until the router moves the cells' wires.
#
# Settings (environment):
#   W_DB      routed database (6_final.odb)
#   W_SPEF    SPEF of the corner
#   W_LIBS    Liberty files of the corner, separated by spaces
#   W_SDC     the mode's SDC
#   W_CORNER  corner name as sign-off gives it (ss_100C_1v60, ...)
#   W_MODE    func or shift
#   W_ROLE    slow, typical or fast
#   W_SWAPS   instance and master pairs, separated by spaces
#
# openroad -exit -no_init -threads 2 flow/swap_whatif.tcl
# Each figure line starts with WHATIF.

foreach name {W_DB W_SPEF W_LIBS W_SDC W_CORNER W_MODE W_ROLE W_SWAPS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts stderr "swap_whatif: $name is not set"
    exit 1
  }
}
set ::env(SIGNOFF_CORNER) $::env(W_CORNER)
set ::env(SIGNOFF_MODE) $::env(W_MODE)
set ::env(SIGNOFF_ROLE) $::env(W_ROLE)
suppress_message STA 1212
foreach lib $::env(W_LIBS) {
  read_liberty $lib
}
read_db $::env(W_DB)
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(W_SPEF)] 1]
read_spef $::env(W_SPEF)
sta::set_path_divider /
set ::clock_tree_built 1
read_sdc $::env(W_SDC)

proc whatif_figures {tag} {
  puts [format "WHATIF %s %s %s setup %.4f tns %.3f hold %.4f" $::env(W_MODE) $::env(W_CORNER) $tag \
    [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min]]
  report_check_types -max_slew -violators -digits 4
  report_checks -path_delay min -group_path_count 3 -digits 3 -format end
  report_checks -path_delay max -group_path_count 5 -digits 3 -format end
}

whatif_figures before
set block [ord::get_db_block]
foreach {name master} $::env(W_SWAPS) {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    puts stderr "swap_whatif: no instance $name"
    exit 1
  }
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  replace_cell $name $master
  $inst setDoNotTouch $held
}
whatif_figures after
