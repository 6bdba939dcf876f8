# Flow settings for cpmd

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_DIR := $(PROJECT_DIR)/flow
DESIGN_JSON ?= $(PROJECT_DIR)/design.json
BUILD_DIR ?= $(PROJECT_DIR)/build

# Design
design_field = $(shell python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print($(1))' $(DESIGN_JSON))
in_project = $(foreach file,$(1),$(if $(filter /%,$(file)),$(file),$(PROJECT_DIR)/$(file)))

export DESIGN_NAME := $(call design_field,d["top"])
export DESIGN_NICKNAME = cpmd
export PLATFORM = sky130hd
export VERILOG_FILES := $(call in_project,$(call design_field," ".join(d["files"])))
export SDC_FILE := $(call in_project,$(call design_field,d["flow"]["sdc"][0]))
export WORK_HOME = $(BUILD_DIR)/flow

# Constraints
# Leave scan_en and test_mode free in the flow's SDC, so that shift paths
# get repaired as well.
export CPMD_TEST_PORTS_FREE = 1

# Threads and seed
export NUM_CORES = 8
export OR_SEED = 1

# Macros
# The release ships a typical view only, so the slow and fast corners read it
# too. Figures on paths into and out of the SRAMs are estimates.
export MACRO_DIR = $(BUILD_DIR)/macros
export MACROS := $(call design_field," ".join(d["macros"]))
export ADDITIONAL_LEFS = $(foreach macro,$(MACROS),$(MACRO_DIR)/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(MACROS),$(MACRO_DIR)/$(macro)_TT_1p8V_25C.lib)
export ADDITIONAL_GDS = $(foreach macro,$(MACROS),$(MACRO_DIR)/$(macro).gds)

# Corners
KIT_LIB_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(KIT_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(KIT_LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(ADDITIONAL_LIBS)

# Synthesis
# The hierarchy is kept, so that the report counts cells by unit. The stock
# adder map is left out because its ripple adders missed the clock by 9.7 ns
# before placement. Yosys's own ABC pass stays in (no -noabc): without it the
# netlist grew from 102,000 to 127,000 cells, past the size ceiling, for no
# gain in slack.
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export ABC_AREA = 1
export ADDER_MAP_FILE :=
export SYNTH_ARGS :=
export ABC_CLOCK_PERIOD_IN_PS = 12800

# Floorplan
# The core counts standard cells and macros at the starting utilization,
# 1.6:1 wide. flow/floorplan.tcl sizes it again from the synthesized
# netlist so that the north edge meets the SRAM routing offset.
export CORE_UTILIZATION = 45
export CORE_ASPECT_RATIO = 0.625
export CORE_MARGIN = 10
export MACRO_GAP = 60
# The channel holds the ring control and the traceback, and carries every
# macro pin's wire and the clock trunk along it. At 120 um its met1 and met2
# overflowed in global routing, so it is 150 um (at least 120 is asked).
export MACRO_CHANNEL = 150
export MACRO_HALO = 10
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/pdn_trim.tcl

# Scan flops go in once the floorplan exists, before the power grid
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)/scan_replace.tcl

# Routing layers
export MIN_ROUTING_LAYER = met1
export MAX_ROUTING_LAYER = met4

# Placement
# Routability mode saw the macros' blocked layers as congestion, inflated
# the cells by 150% with the channel region in place and diverged
# (GPL-0307), so congestion is judged at global route instead.
export PLACE_DENSITY = 0.50
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 0
# The placer's timing-driven passes run repair_design on the spread-out
# placement of their iteration. With their changes kept, trial 6's second
# pass (at overflow 0.19, wire length 1.7 times the final one) resized
# 24,004 cells and inserted 64,213 buffers, +438,554 um2 (+55% of the cells'
# area), and the placer then diverged and stopped at overflow 0.14: the
# south band ended at 60 to 74% cell density against the target of 50%, the
# ACS box at 68%. With 0 the passes only weight the nets, and the buffers
# come from repair_design on the placed cells.
export GPL_KEEP_OVERFLOW = 0
# Trial 14's global placement stopped at iteration 370 on a divergence test
# (GPL-0324: the top level's overflow rose from 0.24 to 0.27 as the channel
# region reached its target) and went back to iteration 368, where the
# correlator areas stood at an overflow of 0.36 to 0.37; legalization then
# spread them, and global routing overflowed in correlator 0's area. With
# -disable_revert_if_diverge a divergence stops the stage (GPL-0307) in
# place of going on from the poorer snapshot: the first placement of trial
# 15 stopped so, and placing the snapshot registers in the ACS's area
# (flow/floorplan.tcl) cured it.
export GLOBAL_PLACEMENT_ARGS = -disable_revert_if_diverge

# Scan chains are stitched by location after the first global placement
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch.tcl

# The channel region made by flow/floorplan.tcl is removed after global
# placement
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/channel_release.tcl

# Placement hooks
export PRE_GLOBAL_PLACE_TCL = $(FLOW_DIR)/fanout_tree.tcl
export PRE_RESIZE_TCL = $(FLOW_DIR)/resize.tcl
export PRE_DETAIL_PLACE_TCL = $(FLOW_DIR)/cell_padding.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/place.tcl

# Clock tree
# flow/clock_trunk.tcl builds both trees whole: an inverter trunk, a tap for
# each region of at most CPMD_GATE_SPLIT_SIZE sinks within
# CPMD_GATE_SPLIT_DIAMETER um, a copy of each clock gate below the tap, and
# leaves of at most CTS_CLUSTER_SIZE registers within CTS_CLUSTER_DIAMETER
# um, sized for the 150 ps clock-pin slew. Balancing and timing repair run
# in POST_CTS_TCL, after the SDC is read again so that the port budgets
# count from the built tree.
export PRE_CTS_TCL = $(FLOW_DIR)/clock_trunk.tcl
export POST_CTS_TCL = $(FLOW_DIR)/cts.tcl
export CPMD_FUNC_SDC := $(SDC_FILE)
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_BUF_LIST = sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16
export CTS_CLUSTER_SIZE = 16
export CTS_CLUSTER_DIAMETER = 50
export HOLD_SLACK_MARGIN = 0.05
export CPMD_GATE_SPLIT_SIZE = 600
export CPMD_GATE_SPLIT_DIAMETER = 350
# A tap drives at most this many branches
export CPMD_TAP_BRANCHES = 12

# Global routing
# Congestion is allowed, so that a run with overflow still reports its
# timing and congestion and writes its guides, and the router gets 50 extra
# iterations. Design and timing are repaired on global-route parasitics
# before detailed routing: with the south band placed by units, trial 10
# routed without overflow in 10 minutes, and the stock incremental repair
# took setup at the slow corner from -0.887 to -0.113 ns in another 11. The
# stock antenna repair gives way to the one in flow/route.tcl, which keeps a
# ratio margin.
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/route.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/route.tcl
export SKIP_ANTENNA_REPAIR = 1
export SKIP_INCREMENTAL_REPAIR = 0
# With CPMD_GRT_REPAIR = 1, flow/route.tcl follows the stock repair by
# moving buffers that stand more than CPMD_STRAY_LIMIT um outside the box of
# their driver and loads back beside their drivers, giving nets that cross
# the lower macro row buffers at the mouths of their gap where their path
# through it is longer than CPMD_GAP_LENGTH um, and repairing timing again.
# Trial 12's stock repair left 187 buffers more than 200 um from their nets
# (up to 560 um, legalized off the macros), and every slew miss of its
# sign-off and its worst setup path were on such nets. The step is off
# until a routed trial shows that it gains (runs/trial_14.rst).
export CPMD_GRT_REPAIR = 0
export CPMD_GAP_LENGTH = 500
export CPMD_GAP_BUFFER = sky130_fd_sc_hd__buf_8
export CPMD_STRAY_LIMIT = 50
# Setup margin of the repair at global route, on top of the uncertainty
export CPMD_GRT_SETUP_MARGIN = 0.2
export GLOBAL_ROUTE_ARGS = -congestion_iterations 50 -congestion_report_iter_step 5 -allow_congestion -verbose
# Track share that global routing leaves to detailed routing, per layer
# (flow/route.tcl sets it before the first route). With 0.3 and 0.2 on met1
# and met2, detailed routing of trial 6 met 118,233 violations at its first
# iteration (60,000 met1 shorts) and ran for 2.5 hours; 0.4 and 0.3 routed
# trial 8 clean in 17 iterations. met3 and met4 keep 0.05.
export CPMD_GRT_ADJUSTMENT ?= met1 0.4 met2 0.3 met3 0.05 met4 0.05
# Antenna repair at global route (flow/route.tcl), once the first route's
# report lists at most CPMD_GRT_ANTENNA_GCELLS gcells over (the report lists
# gcells that the layer assignment clears afterwards: trial 10's first route
# listed 2 and its layer table showed no overflow)
export CPMD_GRT_ANTENNAS ?= 1
export CPMD_GRT_ANTENNA_GCELLS = 10
# Overflow iterations of each incremental route after a repair; each
# otherwise repeats the first route's 50 round any overflow
export CPMD_GRT_INCREMENTAL_ITERATIONS = 10
# Keep the trunk nets' rule of twice the width and spacing (0 removes it)
export CPMD_GRT_CLOCK_NDR = 1

# Detailed routing
# Iterations are bounded so that a run that does not converge still writes
# its database and DRC report. flow/detail_route.tcl routes, writes the
# routed database, and then repairs antennas with diodes in up to
# MAX_REPAIR_ANTENNAS_ITER_DRT rounds, each followed by a detailed route of
# the changed nets: trial 10 left 79 nets over the ratio with no repair
# after detailed routing.
export DETAILED_ROUTE_END_ITERATION = 24
# The router gets the cores that the other stages leave free. Its result
# repeats exactly at a fixed thread count, so the count is pinned here.
export PRE_DETAIL_ROUTE_TCL = $(FLOW_DIR)/detail_route.tcl
export CPMD_ROUTE_THREADS = 12
export MAX_REPAIR_ANTENNAS_ITER_DRT = 3
export SKIP_ANTENNA_REPAIR_POST_DRT = 0

# Routed ECO
# flow/eco.tcl repairs the setup, hold, slew, capacitance and antenna
# misses that the routed database still has, with extracted parasitics,
# before the final report writes it.
# The final stage clears the flow's own repair, fill and routing variables,
# so the script takes them under names of its own.
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/eco.tcl
# The sign-off run times every mode and corner from the final layout, and
# flow/eco.tcl writes the slacks and the worst paths; the stock metrics
# report would time the design once more at each stage.
export SKIP_REPORT_METRICS = 1
# Two rounds (runs/eco_16.rst). The first (eco 16b) made final 16 from
# trial 15's routed database: the core_clk tree balanced again on the
# round's extraction, repair_design with a 10% slew margin, sizing for
# setup with a 0.1 ns margin, hold where negative, then a full global route
# and a detailed route of every net. The second (eco 16g) made final 16g
# from final 16: repair_design with 5% slew and 10% capacitance margins, a
# buffer halfway along each output port over the slew limit and one at the
# driver of each net still over it, sizing with a 0.05 ns margin, and a
# route of the changed nets and the clock trunk alone, with box guides for
# the changed nets that the incremental global route sends on detours.
# Trial 12's four forms of a round rerouted the changed nets alone on
# incremental guides, which sent them on detours round the SRAM row and made
# setup worse each time (runs/eco_12.rst); eco 15's route of the changed
# nets alone stalled at 983 violations (runs/trial_15.rst). Each setting below that is a comma list gives one
# value a round; a later round takes the last value.
export CPMD_ECO_ROUNDS = 5
# Rounds of diodes and routes after the round's detailed route, as in the
# detailed route stage
export CPMD_ECO_ANTENNAS = $(MAX_REPAIR_ANTENNAS_ITER_DRT)
# Hold is repaired only where it is negative in the first two rounds. The
# third round's clock cell swap moves the launch of clock_trunk_1's sinks at
# the fast corner: on final 16g's sign-off parasitics it read shift hold at
# -0.008 ns (u_registers/core_rdata[30] SCD), so that round keeps 0.05 ns.
export CPMD_ECO_HOLD_MARGIN = 0,0,0.05
export CPMD_ECO_FILL_CELLS = $(FILL_CELLS)
# A 10% slew margin in the first round: with every net routed again, the
# repair judges the nets that it does not change on final 15's routes.
# Trial 12's round with the 20% margins of the repair at global route
# changed 1,228 cells, and its incremental guides sent 112 nets on detours
# of up to 4 mm (eco 12b). The second keeps every other route and takes 5%.
# The capacitance margin of 10% in the second round covers the difference
# between the round's extraction and sign-off's, which read an SRAM output
# of final 16 at 28.52 fF against its limit of 27.56 fF. The third round
# keeps the second's margins.
export CPMD_ECO_SLEW_MARGIN = 10,5
export CPMD_ECO_CAP_MARGIN = 0,10
export CPMD_ECO_REPAIR_DESIGN = 1
# A driver over its capacitance limit gets this buffer at its pin where
# CPMD_ECO_REPAIR_DESIGN is 0
export CPMD_ECO_CAP_BUFFER = sky130_fd_sc_hd__buf_4
# The buffer halfway along an output port's net that is over the slew
# limit, or none
export CPMD_ECO_PORT_BUFFER = none,sky130_fd_sc_hd__buf_16,sky130_fd_sc_hd__buf_16
# The buffer at the driver of a net that repair_design leaves over the slew
# limit, or none
export CPMD_ECO_SLEW_BUFFER = none,sky130_fd_sc_hd__buf_8,sky130_fd_sc_hd__buf_8
# The second round's 0.05 ns read one ACS state's paths met on estimates and
# final 16g's sign-off read them at -0.147 ns; the third takes 0.1 ns.
export CPMD_ECO_SETUP_MARGIN = 0.1,0.05,0.1
# The global router's layer adjustments of the global route stage
export CPMD_ECO_ADJUSTMENT = $(CPMD_GRT_ADJUSTMENT)
export CPMD_ECO_SETUP_PASSES = 20
export CPMD_ECO_SETUP_TNS = 100
# The second and third rounds ran at 8 threads beside other runs
export CPMD_ECO_THREADS = $(CPMD_ROUTE_THREADS),8,8
export CPMD_ECO_LAYERS = $(MIN_ROUTING_LAYER)-$(MAX_ROUTING_LAYER)
# Extraction per corner with the kit's rules: maximum at the slow corner,
# minimum at the fast one, and the resistance per cut of the kit's nominal
# technology LEF
export CPMD_ECO_RCX_slow = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
export CPMD_ECO_RCX_fast = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.min.calibre
export CPMD_ECO_CUT_OHMS = mcon 9.30 via 4.50 via2 3.41 via3 3.41 via4 0.38
export CPMD_ECO_ROUTE_ITERATIONS = $(DETAILED_ROUTE_END_ITERATION)
# Nets that the round's detailed route takes again: changed (the nets whose
# pins changed or moved, and the clock trunk's) or all (every wire dropped,
# each net routed on its guides; flow/eco.tcl gives eco 15's reasons)
export CPMD_ECO_REROUTE = all,changed
# Guides of the round's nets: incremental (the changed nets alone), full
# (every net routed globally again, only with every wire dropped: the kept
# wires take capacity, eco 16e) or box (incremental, with a box guide for a
# changed net that the incremental route sends on a detour)
export CPMD_ECO_GLOBAL_ROUTE = full,box
export CPMD_ECO_GLOBAL_ROUTE_ARGS = $(GLOBAL_ROUTE_ARGS)
# Clock nets on met3 and met4, as in the global route stage
export CPMD_ECO_CLOCK_LAYERS = met3-met4
# Nets that a round routes again by name, separated by spaces, or none
export CPMD_ECO_DROP_NETS = none
# Slow-corner window for the core_clk sinks, in ns (flow/clock_rebalance.tcl),
# or none. Final 15's sinks read 2.949 to 3.636 ns with the round's
# extraction; the window takes the latest in by 0.26 ns and leaves 0.5 ns
# for the spread, against the 0.6 ns skew limit.
export CPMD_ECO_CLOCK_WINDOW = 2.88 3.38,none,none
# Clock cells put on another master: instance and master pairs, or none.
# Final 16g's trunk inverter clock_trunk_1 (inv_16, 365 fF) brought its four
# loads to 0.507-0.516 ns at the slow corner, over the 0.5 ns limit. With
# clkinv_16 on final 16g's sign-off parasitics they read under it, and the
# rising edge reaches its sinks about 0.16 ns sooner at the slow corner,
# which took that corner's worst setup slack from -0.147 to +0.017 ns
# (runs/eco_17.rst). With the trunk net on its own guides again (final 18b)
# the sinks of clock_tap_91 (u_correlator_2) came first, at 2.672 ns at the
# slow corner against 3.297 for the last (skew 0.625 ns on the flow's SPEF);
# the fifth round puts that tap on a buf_8, which takes them to 2.755-2.969
# ns (skew 0.567) and leaves every worst slack as it was (runs/eco_18.rst).
export CPMD_ECO_CLOCK_SWAP = none,none,clock_trunk_1 sky130_fd_sc_hd__clkinv_16,none,clock_tap_91 sky130_fd_sc_hd__buf_8
# Guides of the nets of a non-default rule, which every round with changed
# routes again, and of the clock nets that a round routes again: global (the
# incremental global route's) or kept (the guides that each was routed on
# before the round, joined to the cells that moved or changed master).
# Eco 17b's incremental route sent clock_trunk_1_net, whose driver the swap
# had moved by 27 um, on 2,579 um of guides where final 16g had 1,204 um
# of wire; its loads read 0.61 to 0.65 ns at the slow corner.
export CPMD_ECO_CLOCK_GUIDES = global,global,kept
# The buffer halfway along a net over 300 um long that reads over the slew
# limit on its extracted wires ahead of the repair, or none. Final 16g's
# reset net to fanout_tree_rst_n_0_14142 read 0.65 ns; eco 17b's repair put
# a buf_16 at its driver, and the 1,190 um route left 0.525 ns. The fourth
# round takes the third's settings without the swap: the third's new reset
# buffer added 4.9 fF of coupling to u_registers/net64703, whose 748 um
# then read 0.5045 ns at the slow corner (runs/eco_18.rst).
export CPMD_ECO_WIRE_BUFFER = none,none,sky130_fd_sc_hd__buf_8

# Stage inputs
# ORFS redoes a stage when a file that it knows of is newer. The hooks and
# the settings above are added by a stamp per stage, which holds their
# checksums and values and is rewritten only when they change. The stamp
# holds file names and settings without the checkout's folder, so that a
# build folder serves a checkout in another folder.
STAGE_DIR = $(WORK_HOME)/results/$(PLATFORM)/$(DESIGN_NICKNAME)/base
STAMP_DIR = $(WORK_HOME)/stamps

synth_inputs = $(VERILOG_FILES) $(SDC_FILE) $(ADDITIONAL_LIBS)
synth_settings = SYNTH_HDL_FRONTEND SYNTH_HIERARCHICAL SYNTH_MINIMUM_KEEP_SIZE ABC_AREA \
	ADDER_MAP_FILE SYNTH_ARGS ABC_CLOCK_PERIOD_IN_PS VERILOG_TOP_PARAMS
floorplan_inputs = $(POST_FLOORPLAN_TCL) $(POST_MACRO_PLACE_TCL) $(ADDITIONAL_LEFS)
floorplan_settings = CORE_UTILIZATION CORE_ASPECT_RATIO CORE_MARGIN MACRO_GAP MACRO_CHANNEL \
	MACRO_HALO MIN_ROUTING_LAYER MAX_ROUTING_LAYER CORNERS SLOW_LIB_FILES FAST_LIB_FILES
pdn_inputs = $(PDN_TCL) $(POST_PDN_TCL)
place_inputs = $(POST_GLOBAL_PLACE_SKIP_IO_TCL) $(POST_GLOBAL_PLACE_TCL) $(PRE_GLOBAL_PLACE_TCL) $(PRE_RESIZE_TCL) \
	$(PRE_DETAIL_PLACE_TCL) $(POST_DETAIL_PLACE_TCL)
place_settings = PLACE_DENSITY GPL_TIMING_DRIVEN GPL_ROUTABILITY_DRIVEN GPL_KEEP_OVERFLOW GLOBAL_PLACEMENT_ARGS NUM_CORES
cts_inputs = $(PRE_CTS_TCL) $(POST_CTS_TCL) $(CPMD_FUNC_SDC)
cts_settings = SKIP_CTS_REPAIR_TIMING CTS_BUF_LIST CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER \
	CPMD_GATE_SPLIT_SIZE CPMD_GATE_SPLIT_DIAMETER CPMD_TAP_BRANCHES \
	HOLD_SLACK_MARGIN MACRO_HALO NUM_CORES
grt_inputs = $(PRE_GLOBAL_ROUTE_TCL) $(POST_GLOBAL_ROUTE_TCL) $(FLOW_DIR)/gap_buffers.tcl
grt_settings = SKIP_ANTENNA_REPAIR SKIP_INCREMENTAL_REPAIR GLOBAL_ROUTE_ARGS CPMD_GRT_ADJUSTMENT \
	CPMD_GRT_ANTENNAS CPMD_GRT_ANTENNA_GCELLS CPMD_GRT_INCREMENTAL_ITERATIONS CPMD_GRT_CLOCK_NDR \
	CPMD_GRT_REPAIR CPMD_GAP_LENGTH CPMD_GAP_BUFFER CPMD_STRAY_LIMIT CPMD_GRT_SETUP_MARGIN NUM_CORES
route_inputs = $(POST_GLOBAL_ROUTE_TCL) $(PRE_DETAIL_ROUTE_TCL)
route_settings = DETAILED_ROUTE_END_ITERATION MAX_REPAIR_ANTENNAS_ITER_DRT SKIP_ANTENNA_REPAIR_POST_DRT NUM_CORES \
	CPMD_ROUTE_THREADS
final_inputs = $(PRE_FINAL_REPORT_TCL) $(FLOW_DIR)/unique_names.tcl $(FLOW_DIR)/clock_rebalance.tcl $(FLOW_DIR)/eco_state.tcl
final_settings = CPMD_ECO_ROUNDS CPMD_ECO_ANTENNAS CPMD_ECO_HOLD_MARGIN CPMD_ECO_FILL_CELLS CPMD_ECO_ROUTE_ITERATIONS \
	CPMD_ECO_SLEW_MARGIN CPMD_ECO_CAP_MARGIN CPMD_ECO_REPAIR_DESIGN CPMD_ECO_CAP_BUFFER CPMD_ECO_SETUP_MARGIN CPMD_ECO_SETUP_PASSES CPMD_ECO_SETUP_TNS CPMD_ECO_THREADS \
	CPMD_ECO_LAYERS CPMD_ECO_RCX_slow CPMD_ECO_RCX_fast CPMD_ECO_CUT_OHMS CPMD_ECO_ADJUSTMENT CPMD_ECO_REROUTE \
	CPMD_ECO_GLOBAL_ROUTE CPMD_ECO_GLOBAL_ROUTE_ARGS CPMD_ECO_CLOCK_LAYERS CPMD_ECO_CLOCK_WINDOW CPMD_ECO_PORT_BUFFER CPMD_ECO_SLEW_BUFFER CPMD_ECO_DROP_NETS CPMD_ECO_CLOCK_SWAP CPMD_ECO_CLOCK_GUIDES CPMD_ECO_WIRE_BUFFER NUM_CORES

$(STAMP_DIR)/%.stamp: FORCE
	@mkdir -p $(STAMP_DIR)
	@{ for input in $($*_inputs); do echo "$$(sha256sum < $$input | cut -c1-64)  $$(basename $$input)"; done; \
		echo '$(subst $(PROJECT_DIR),.,$(foreach name,$($*_settings),$(name)=$($(name))))'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "Stage $* inputs changed"; fi

FORCE:

$(STAGE_DIR)/1_1_yosys_canonicalize.rtlil: $(STAMP_DIR)/synth.stamp
$(STAGE_DIR)/2_1_floorplan.odb: $(STAMP_DIR)/floorplan.stamp
$(STAGE_DIR)/2_4_floorplan_pdn.odb: $(STAMP_DIR)/pdn.stamp
$(STAGE_DIR)/3_1_place_gp_skip_io.odb: $(STAMP_DIR)/place.stamp
$(STAGE_DIR)/4_1_cts.odb: $(STAMP_DIR)/cts.stamp
$(STAGE_DIR)/5_1_grt.odb: $(STAMP_DIR)/grt.stamp
$(STAGE_DIR)/5_2_route.odb: $(STAMP_DIR)/route.stamp
$(WORK_HOME)/logs/$(PLATFORM)/$(DESIGN_NICKNAME)/base/6_report.log: $(STAMP_DIR)/final.stamp
