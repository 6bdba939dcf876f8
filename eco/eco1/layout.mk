# Reset ECO 1: constraints, synthesis, layout and own checks

ECO1_DIR ?= $(BUILD_DIR)/eco1

# The detailed router repeats its result only at a fixed thread count
ECO1_THREADS = 8

# Nets of a non-default rule (the clock trunks and taps): route (routed
# again on their guides, as every round of the routed ECO on a final
# database did) or keep (their wires stay)
ECO1_RULE_NETS = route

# Load pins over the slew limit on the base, whose net the ECO splits with
# a buffer at the mean of its loads (or none)
# Sign-off of the base, `signoff run signoff/cpmd.toml --only
# electrical,slack` on rebuild 2's final database, read three pins over
# 0.5 ns at the slow corner, all loads of one reset net:
# fanout_tree_rst_n_0_14142/A 0.609 ns, fanout_tree_rst_n_0_9137/A
# 0.5865 ns and the diode beside the second. The final stage's third and
# fourth rounds each put a buffer halfway on this net; its driver now
# stands at (232.8, 783.4) um, south of the SRAMs' rows, and its loads lie
# 356 um apart in the channel between the rows, about 430 um north.
# A base that the route stage lays out differently needs these pins read
# again from its own electrical group.
ECO1_SPLIT_PINS = fanout_tree_rst_n_0_14142/A fanout_tree_rst_n_0_9137/A
ECO1_SPLIT_BUFFER = sky130_fd_sc_hd__buf_8

# Registers that lose their asynchronous reset, named as in the RTL
ECO1_REGISTERS = u_registers.core_rdata[31:0] u_apb.capture_address[11:2] u_apb.capture_write \
	u_apb.capture_wdata[1:0] u_apb.u_core_reset_sync.stage[1:0] u_registers.u_apb_reset_sync.stage[1:0]

.PHONY: eco1-constraints eco1-synth eco1-gds eco1-picture eco1-check-clock-tree-final \
	eco1-check-power-sources eco1-scan-shift eco1-views eco1-check-views eco1-signoff

# Constraints
ECO1_SDC = $(ECO1_DIR)/constraints/cpmd_func.sdc $(ECO1_DIR)/constraints/cpmd_shift.sdc

$(ECO1_SDC) &: $(wildcard constraints/*.sdc) eco/eco1/constraints.patch
	rm -rf $(ECO1_DIR)/constraints $(ECO1_DIR)/constraints.new
	mkdir -p $(ECO1_DIR)/constraints.new
	cp constraints/*.sdc $(ECO1_DIR)/constraints.new
	patch --fuzz=0 --no-backup-if-mismatch -p2 -d $(ECO1_DIR)/constraints.new < eco/eco1/constraints.patch
	mv $(ECO1_DIR)/constraints.new $(ECO1_DIR)/constraints

eco1-constraints: $(ECO1_SDC)

# Synthesis of the patched RTL, in a build folder of its own
eco1-synth: eco1-rtl eco1-constraints
	$(MAKE) --no-print-directory BUILD_DIR=$(ECO1_DIR)/synth DESIGN_JSON=$(CURDIR)/eco/eco1/design.json synth

# Layout
# The ECO runs on the base's final database, so the base is built first.
eco1-gds: gds eco1-constraints
	$(MAKE) --no-print-directory $(ECO1_DIR)/6_final.gds

ECO1_INPUTS = eco/eco1/eco.tcl eco/eco1/timing.tcl eco/eco1/layout.mk flow/config.mk flow/unique_names.tcl

$(ECO1_DIR)/6_final.odb: $(RESULTS_DIR)/6_final.odb $(ECO1_SDC) $(ECO1_INPUTS)
	mkdir -p $(ECO1_DIR)/logs
	ECO1_BASE=$< ECO1_DIR=$(ECO1_DIR) ECO1_LOG=$(ECO1_DIR)/logs/eco1.log ECO1_THREADS=$(ECO1_THREADS) \
		ECO1_REGISTERS="$(ECO1_REGISTERS)" ECO1_SDC_DIR=$(ECO1_DIR)/constraints ECO1_RULE_NETS=$(ECO1_RULE_NETS) \
		ECO1_SPLIT_PINS="$(ECO1_SPLIT_PINS)" ECO1_SPLIT_BUFFER=$(ECO1_SPLIT_BUFFER) \
		$(ORFS) run RUN_SCRIPT=$(CURDIR)/eco/eco1/eco.tcl RUN_LOG_NAME_STEM=eco1 LOG_DIR=$(ECO1_DIR)/logs \
		|| { rm -f $@; exit 1; }

# GDS merged with the SRAMs by the flow's own step, in the ECO's folders
$(ECO1_DIR)/6_final.gds: $(ECO1_DIR)/6_final.odb
	$(ORFS) RESULTS_DIR=$(ECO1_DIR) OBJECTS_DIR=$(ECO1_DIR)/objects LOG_DIR=$(ECO1_DIR)/logs \
		REPORTS_DIR=$(ECO1_DIR)/reports do-gds

# Routed picture
eco1-picture: eco1-gds
	$(MAKE) --no-print-directory $(ECO1_DIR)/6_final.png

$(ECO1_DIR)/6_final.png: $(ECO1_DIR)/6_final.def flow/layout_picture.py
	klayout -zz -r flow/layout_picture.py -rd def_path=$< -rd lefs="$(PICTURE_LEFS)" \
		-rd tech=$(PLATFORM_DIR)/sky130hd.lyt -rd style=routed \
		-rd out=$@ -rd width=1600 -rd height=1000

# Own checks on the ECO's database
eco1-check-clock-tree-final: eco1-gds
	openroad -python -exit -no_splash flow/check_clock_tree.py --odb $(ECO1_DIR)/6_final.odb \
		--parasitics spef --spef $(ECO1_DIR)/6_final.spef --macros $(BUILD_DIR)/macros

eco1-check-power-sources: eco1-gds
	openroad -python -exit -no_splash flow/power_sources.py --odb $(ECO1_DIR)/6_final.odb \
		--out signoff/cpmd_power.toml --check

# The ECO keeps every scan cell and its order, so the base's chain list holds
eco1-scan-shift: eco1-gds
	python3 flow/scan_shift_sim.py --odb $(ECO1_DIR)/6_final.odb \
		--chains $(RESULTS_DIR)/scan_chains.txt --out $(ECO1_DIR)/scan_shift

# Hand-off views from the ECO's results
# flow/views.mk reads the SDC from constraints/ in the folder that make runs
# in, so the views are made in a folder whose constraints/ is the ECO's
# copy and whose flow/ and eco/ are the checkout's.
# That make names another ECO1_DIR, so that this file's rules for the
# ECO's own results (the constraint copies, whose sources would be the
# tree's constraints/, and 6_final.odb, whose source would be itself) name
# nothing that the views use.
ECO1_VIEWS_TREE = $(ECO1_DIR)/views_tree
ECO1_VIEWS_MAKE = $(MAKE) --no-print-directory -C $(ECO1_VIEWS_TREE) -f $(CURDIR)/Makefile BUILD_DIR=$(BUILD_DIR) \
	DESIGN_JSON=$(DESIGN_JSON) RESULTS_DIR=$(ECO1_DIR) VIEWS_DIR=$(ECO1_DIR)/views \
	VIEWS_WORK=$(ECO1_DIR)/views_work VIEWS_AFTER= ECO1_DIR=$(ECO1_VIEWS_TREE)/no_eco

$(ECO1_VIEWS_TREE): | $(ECO1_SDC)
	mkdir -p $@
	ln -sfn $(CURDIR)/flow $@/flow
	ln -sfn $(CURDIR)/eco $@/eco
	ln -sfn $(ECO1_DIR)/constraints $@/constraints

eco1-views: eco1-gds | $(ECO1_VIEWS_TREE)
	$(ECO1_VIEWS_MAKE) views

eco1-check-views: eco1-gds | $(ECO1_VIEWS_TREE)
	$(ECO1_VIEWS_MAKE) check-views

# Everything for the ECO's sign-off, then the sign-off command
ECO1_OWN_CHECKS = check-cases check-floorplan eco1-check-clock-tree-final eco1-check-power-sources \
	eco1-scan-shift eco1-reset-x eco1-check-views

eco1-signoff:
	@status=0; \
	$(MAKE) --no-print-directory -k eco1-build-link eco1-synth $(ECO1_OWN_CHECKS) || status=$$?; \
	signoff run signoff/cpmd_eco1.toml -j 8 || status=$$?; \
	if [ $$status -ne 0 ]; then echo "make eco1-signoff: an own check or the sign-off run failed (exit $$status)"; fi; \
	exit $$status
