# Timing views

# Read the libraries of each corner
foreach lef $::env(VIEW_LEFS) {
  read_lef $lef
}
set corners $::env(VIEW_CORNERS)
define_corners {*}$corners
foreach corner $corners {
  foreach lib $::env(VIEW_LIBS_$corner) {
    read_liberty -corner $corner $lib
  }
}

# Read the final netlist and its parasitics
read_verilog $::env(VIEW_NETLIST)
link_design $::env(VIEW_TOP)
foreach corner $corners {
  read_spef -corner $corner $::env(VIEW_SPEF_$corner)
}

# Read the constraints as sign-off does
# The port budgets count from the built tree, and the test ports are held
# by case analysis, as sign-off holds them.
set clock_tree_built 1
unset -nocomplain ::env(CPMD_TEST_PORTS_FREE)
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

# Write the views asked for
if {[info exists ::env(VIEW_LIBERTY)]} {
  write_timing_model -scene [lindex $corners 0] -library_name $::env(VIEW_LIBRARY) \
    -cell_name $::env(VIEW_TOP) $::env(VIEW_LIBERTY)
}
if {[info exists ::env(VIEW_SDC_OUT)]} {
  write_sdc -no_timestamp $::env(VIEW_SDC_OUT)
}
