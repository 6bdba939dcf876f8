# Cpmd build

FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk
export FLOW_HOME PDK_ROOT

BUILD_DIR ?= $(CURDIR)/build
DESIGN_JSON ?= $(CURDIR)/design.json
MACROS := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["macros"]))' $(DESIGN_JSON))
RESULTS_DIR := $(BUILD_DIR)/flow/results/sky130hd/cpmd/base
REPORTS_DIR := $(BUILD_DIR)/flow/reports/sky130hd/cpmd/base
LOG_DIR := $(BUILD_DIR)/flow/logs/sky130hd/cpmd/base

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk BUILD_DIR=$(BUILD_DIR) DESIGN_JSON=$(DESIGN_JSON)

.PHONY: all macros synth floorplan place check-floorplan cts check-clock-tree grt check-clock-tree-routed \
	route final gds clean check-power-sources \
	model cases check-cases check-eco-state bench bench-lanes64 early ci reset-x scan-shift check-clock-tree-final signoff base-signoff

all: place check-floorplan

# Run-time SRAM views
macros:
	python3 flow/make_macros.py --out $(BUILD_DIR)/macros --need $(MACROS)

# Flow stages
synth: macros
	$(ORFS) synth

floorplan: synth
	$(ORFS) floorplan

place: floorplan
	$(ORFS) place
	$(MAKE) --no-print-directory $(REPORTS_DIR)/3_place.png

# Placed layout picture
PLATFORM_DIR := $(FLOW_HOME)/platforms/sky130hd
PICTURE_LEFS := $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef \
	$(foreach macro,$(MACROS),$(BUILD_DIR)/macros/$(macro).lef)

$(REPORTS_DIR)/3_place.png: $(RESULTS_DIR)/3_place.def flow/layout_picture.py
	klayout -zz -r flow/layout_picture.py -rd def_path=$< -rd lefs="$(PICTURE_LEFS)" \
		-rd tech=$(PLATFORM_DIR)/sky130hd.lyt \
		-rd out=$@ -rd width=1600 -rd height=1000

check-floorplan: place
	openroad -python -exit -no_splash flow/check_floorplan.py --config flow/config.mk \
		--floorplan $(RESULTS_DIR)/2_1_floorplan.odb --placed $(RESULTS_DIR)/3_place.odb

# Clock tree and global route
cts: place
	$(ORFS) cts

check-clock-tree: cts
	openroad -python -exit -no_splash flow/check_clock_tree.py --odb $(RESULTS_DIR)/4_cts.odb

check-clock-tree-routed: grt
	openroad -python -exit -no_splash flow/check_clock_tree.py --odb $(RESULTS_DIR)/5_1_grt.odb \
		--parasitics global_route

grt: cts
	$(ORFS) grt
	$(MAKE) --no-print-directory $(BUILD_DIR)/5_1_grt_congestion.png

# Congestion picture
$(BUILD_DIR)/5_1_grt_congestion.png: $(RESULTS_DIR)/5_1_grt.odb flow/congestion_picture.py
	openroad -python -exit -no_splash flow/congestion_picture.py --odb $< \
		--report $(REPORTS_DIR)/congestion.rpt --out $@

# Later stages
route: grt
	$(ORFS) route

# A final stage that stopped part way leaves its log behind, and the flow
# would take the stage as done: the log goes unless 6_final.odb is newer
# than the stage's input, which each finished ECO round rewrites
# (flow/eco.tcl resumes after the last finished round).
final: route
	@if [ -f $(LOG_DIR)/6_report.log ] && [ ! $(RESULTS_DIR)/6_final.odb -nt $(RESULTS_DIR)/6_1_fill.odb ]; then \
		echo "Final stage unfinished: its log is removed"; rm -f $(LOG_DIR)/6_report.log; fi
	$(ORFS) finish

gds: final
	$(ORFS) $(RESULTS_DIR)/6_final.gds
	$(MAKE) --no-print-directory $(REPORTS_DIR)/6_final.png

# Routed layout picture
$(REPORTS_DIR)/6_final.png: $(RESULTS_DIR)/6_final.def flow/layout_picture.py
	klayout -zz -r flow/layout_picture.py -rd def_path=$< -rd lefs="$(PICTURE_LEFS)" \
		-rd tech=$(PLATFORM_DIR)/sky130hd.lyt -rd style=routed \
		-rd out=$@ -rd width=1600 -rd height=1000

check-clock-tree-final: gds
	openroad -python -exit -no_splash flow/check_clock_tree.py --odb $(RESULTS_DIR)/6_final.odb \
		--parasitics spef --spef $(RESULTS_DIR)/6_final.spef

# Supply feed points of the sign-off configuration
check-power-sources: gds
	openroad -python -exit -no_splash flow/power_sources.py --odb $(RESULTS_DIR)/6_final.odb \
		--out signoff/cpmd_power.toml --check

# Scan shift through every chain of the final netlist
scan-shift: gds
	python3 flow/scan_shift_sim.py --odb $(RESULTS_DIR)/6_final.odb \
		--chains $(RESULTS_DIR)/scan_chains.txt --out $(BUILD_DIR)/scan_shift

# Four-state simulation after reset
reset-x:
	python3 tb/run_reset_x.py --out $(BUILD_DIR)/reset_x

# The delivered release from a clean checkout, then the sign-off command
# The release is ECO 1 on the base's final database, so this builds the base
# first (see eco/eco1/layout.mk).
signoff: eco1-signoff

# The base alone (release 1.0), with its own checks and configuration
# The project's own checks run with -k, so that one that fails does not keep
# the sign-off run from its verdict; the target still fails if any of them
# failed.
BASE_OWN_CHECKS = check-cases check-floorplan check-clock-tree-final check-power-sources scan-shift \
	reset-x check-views

base-signoff:
	@status=0; \
	$(MAKE) --no-print-directory -k $(BASE_OWN_CHECKS) || status=$$?; \
	signoff run signoff/cpmd.toml -j 8 || status=$$?; \
	if [ $$status -ne 0 ]; then echo "make base-signoff: an own check or the sign-off run failed (exit $$status)"; fi; \
	exit $$status

clean:
	rm -rf $(BUILD_DIR)/flow $(BUILD_DIR)/macros

# Reference model and cases
model:
	python3 model/check_model.py

cases:
	python3 model/gen_cases.py

check-cases:
	rm -rf $(BUILD_DIR)/cases
	python3 model/gen_cases.py $(BUILD_DIR)/cases
	diff -r $(BUILD_DIR)/cases tests/cases
	@echo "committed cases equal a fresh run of the generator"

# Sign-off groups that need only the sources
bench:
	signoff run signoff/cpmd.toml --only lock,design,bench,coverage,mutants -j 6 --out $(BUILD_DIR)/signoff-bench

# Bench runs at the other lane count
bench-lanes64:
	python3 tb/run_bench.py --lanes 64 --out $(BUILD_DIR)/bench_lanes

# Constraints and taps on the placed database
early: place
	signoff run signoff/cpmd.toml --early $(RESULTS_DIR)/3_place.odb -j 4

# The routed ECO's resumption after its last finished round
check-eco-state:
	mkdir -p $(BUILD_DIR)
	cd $(BUILD_DIR) && openroad -no_splash -exit $(CURDIR)/flow/test_eco_state.tcl

# Continuous integration
ci: check-cases check-eco-state eco1-bench eco1-bench-lanes64 eco1-reset-x check-floorplan early


# Hand-off views
include flow/views.mk
include eco/eco1/function.mk
include eco/eco1/layout.mk
