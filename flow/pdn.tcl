# Cpmd power grid

# Join cell and SRAM supplies to the core nets
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VPWR$} -power
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VPB$}
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^vccd1$}
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VGND$} -ground
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VNB$}
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^vssd1$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Static drop, for 3% of 1.6 V (48 mV) on each rail. The load is 8 x 4 mW
# of SRAM and about 40 mW of logic, 45 mA a rail. A met5 strap (0.0285
# ohm/sq, 1.6 um wide, 2.77 mm long, 49 ohm) fed at both ends serves a
# 27.2 um band of the 1.72 mm core, 0.7 mA, and drops 0.7 mA x 49 ohm / 8 =
# 4.4 mV. A met1 rail (0.26 ohm/um) between met4 straps 27.14 um apart
# drops under 0.1 mV. Three times the logic estimate still stays under 1%,
# so the drop does not set the met4 pitch: the 60 um gaps beside the SRAM
# columns do, since their short rows need a strap of each net.

# Standard cell grid
define_pdn_grid -name core -voltage_domains CORE -pins met5
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core -layer met4 -width 1.6 -pitch 27.14 -offset 13.57
add_pdn_stripe -grid core -layer met5 -width 1.6 -pitch 27.2 -offset 13.6
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# SRAM grid: met5 straps run over each macro and drop onto its met4 ring
set sram_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend sram_masters [[$inst getMaster] getName]
  }
}
define_pdn_grid -name sram -voltage_domains CORE -macro \
  -cells [lsort -unique $sram_masters] -halo {2 2 2 2} -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}
