# CPMD functional mode

source /opt/signoff/sdc.tcl

# Clocks
create_clock -name core_clk -period 12.8 [get_ports core_clk]
create_clock -name pclk -period 40.0 [get_ports pclk]
set_clock_uncertainty -setup 0.38 [get_clocks {core_clk pclk}]
set_clock_uncertainty -hold 0.05 [get_clocks {core_clk pclk}]

# Test controls
# Hold scan_en and test_mode low, because the chip raises them only in its
# test modes. The flow sets CPMD_TEST_PORTS_FREE to leave them free, since
# design repair buffers no net that case analysis holds constant. Sign-off
# always holds them.
if { [info exists ::env(SIGNOFF_MODE)] || ![info exists ::env(CPMD_TEST_PORTS_FREE)] } {
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
}

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# SRAM views
# Derate the SRAMs by 10%, because the release ships only their typical view
# and the slow and fast corners read it as well.
set sram_cells [get_lib_cells */sky130_sram_1kbyte_1rw1r_32x256_8]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells

# Slew limit
# The SRAM address and mask pins claim 0.04 ns, the end of their
# characterisation table, which no driver meets. They are held to this
# design-wide limit instead, the one that the SRAM gives its other inputs.
set_max_transition 0.5 [current_design]

# Boundary
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# core_clk: sample input
set core_outside [at_mean_arrival core_clk]
set sample_inputs [get_ports {smp_valid smp_i[*] smp_q[*]}]
set_input_delay {*}$core_outside -max 5.1 $sample_inputs
set_input_delay {*}$core_outside -min 0.0 $sample_inputs
set_output_delay {*}$core_outside -max 5.1 [get_ports smp_ready]
set_output_delay {*}$core_outside -min 0.0 [get_ports smp_ready]

# core_clk: decision output
set decision_outputs [get_ports {dec_valid dec_data[*] dec_count[*]}]
set_input_delay {*}$core_outside -max 6.4 [get_ports dec_ready]
set_input_delay {*}$core_outside -min 0.0 [get_ports dec_ready]
set_output_delay {*}$core_outside -max 6.4 $decision_outputs
set_output_delay {*}$core_outside -min 0.0 $decision_outputs

# core_clk: scan ports
# Leave the scan ports untimed here, because with scan_en low no register
# loads its scan input. The shift mode times them. The flow, which leaves
# scan_en free and repairs hold in this mode only, keeps the hold checks
# from the scan inputs: their clocks, input delays, derates and hold
# uncertainty equal the shift mode's, so its hold repair serves the shift
# mode's hold from the scan inputs as well.
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_outside -max 20.0 [get_ports {scan_in[*]}]
set_input_delay {*}$core_outside -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$core_outside -max 20.0 $core_scan_outputs
set_output_delay {*}$core_outside -min 0.0 $core_scan_outputs
if { [info exists ::env(SIGNOFF_MODE)] || ![info exists ::env(CPMD_TEST_PORTS_FREE)] } {
  set_false_path -from [get_ports {scan_in[*]}]
} else {
  set_false_path -setup -from [get_ports {scan_in[*]}]
}
set_false_path -to $core_scan_outputs

# core_clk: reset
# Bound the reset port in place of a clocked delay, because it is asserted
# asynchronously and released through the core reset synchronizer.
set_max_delay 12.8 -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]

# pclk: APB
set apb_outside [at_mean_arrival pclk]
set apb_inputs [get_ports {apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb_outside -max 18.0 $apb_inputs
set_input_delay {*}$apb_outside -min 0.0 $apb_inputs
set_output_delay {*}$apb_outside -max 18.0 $apb_outputs
set_output_delay {*}$apb_outside -min 0.0 $apb_outputs

# pclk: scan port
# Leave the end of chain 7, a pclk flop, untimed here as well.
set_output_delay {*}$apb_outside -max 20.0 [get_ports {scan_out[7]}]
set_output_delay {*}$apb_outside -min 0.0 [get_ports {scan_out[7]}]
set_false_path -to [get_ports {scan_out[7]}]

# pclk: reset
# Bound the reset port in place of a clocked delay, because it is asserted
# asynchronously and released through the APB reset synchronizer.
set_max_delay 40.0 -ignore_clock_latency -from [get_ports presetn]
set_false_path -hold -from [get_ports presetn]

# Clock domain crossings
# The clocks are asynchronous. Every crossing enters a synchronizer or is data
# held steady while its toggle synchronizes, so bound each path to one core_clk
# period and drop its hold check.
set_max_delay 12.8 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks pclk]
set_max_delay 12.8 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks core_clk]
