# CPMD scan shift mode

source /opt/signoff/sdc.tcl

# Clocks
# The tester drives both clock ports from its one 25 MHz shift clock, so the
# two clocks share a waveform and are timed together. This checks the lockup
# latch where a chain passes from core_clk into pclk.
create_clock -name core_clk -period 40.0 [get_ports core_clk]
create_clock -name pclk -period 40.0 [get_ports pclk]
set_clock_uncertainty -setup 0.38 [get_clocks {core_clk pclk}]
set_clock_uncertainty -hold 0.05 [get_clocks {core_clk pclk}]

# Test controls
# Hold scan_en and test_mode high, which selects the scan inputs, opens every
# clock gate and deselects the SRAMs.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# Resets
# Hold both resets inactive, because with test_mode high the reset
# synchronizers pass the ports straight to the flops.
set_case_analysis 1 [get_ports core_rst_n]
set_case_analysis 1 [get_ports presetn]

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

# core_clk: scan ports
# Every chain starts in core_clk, and chains 0 to 6 end there.
set core_outside [at_mean_arrival core_clk]
set scan_inputs [get_ports {scan_in[*] scan_en test_mode}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_outside -max 20.0 $scan_inputs
set_input_delay {*}$core_outside -min 0.0 $scan_inputs
set_output_delay {*}$core_outside -max 20.0 $core_scan_outputs
set_output_delay {*}$core_outside -min 0.0 $core_scan_outputs

# core_clk: functional ports
# Leave the functional ports untimed, because in shift every register loads
# its scan input and the neighbouring blocks shift as well.
set sample_inputs [get_ports {smp_valid smp_i[*] smp_q[*] dec_ready}]
set sample_outputs [get_ports {smp_ready dec_valid dec_data[*] dec_count[*]}]
set_input_delay {*}$core_outside -max 5.1 $sample_inputs
set_input_delay {*}$core_outside -min 0.0 $sample_inputs
set_output_delay {*}$core_outside -max 5.1 $sample_outputs
set_output_delay {*}$core_outside -min 0.0 $sample_outputs
set_false_path -from $sample_inputs
set_false_path -to $sample_outputs

# pclk: scan port
# The pclk flops close chain 7, after its lockup latch.
set apb_outside [at_mean_arrival pclk]
set_output_delay {*}$apb_outside -max 20.0 [get_ports {scan_out[7]}]
set_output_delay {*}$apb_outside -min 0.0 [get_ports {scan_out[7]}]

# pclk: functional ports
# Leave the APB ports untimed, because in shift every register loads its scan
# input and the neighbouring blocks shift as well.
set apb_inputs [get_ports {apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb_outside -max 18.0 $apb_inputs
set_input_delay {*}$apb_outside -min 0.0 $apb_inputs
set_output_delay {*}$apb_outside -max 18.0 $apb_outputs
set_output_delay {*}$apb_outside -min 0.0 $apb_outputs
set_false_path -from $apb_inputs
set_false_path -to $apb_outputs

# Clock domain crossings
# Drop the hold check from pclk to core_clk. No chain shifts in that
# direction, and the functional paths that do end on data pins that the scan
# enable deselects. Their setup stays timed.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks core_clk]
