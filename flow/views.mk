# Hand-off views

VIEWS_DIR = $(BUILD_DIR)/views
VIEWS_WORK = $(BUILD_DIR)/views_work
VIEWS_TOP := $(shell python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["top"])' $(DESIGN_JSON))
VIEWS_THREADS = 2

# Corners and their parasitic rules
# The platform's rcx_patterns.rules, which the final stage extracts with,
# holds one typical model. Each corner takes the kit's rules instead, the
# maximum at the slow corner and the minimum at the fast one, as sign-off does.
VIEW_CORNERS = ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
VIEW_MODES = func shift
VIEW_RCX_DIR = $(PDK_ROOT)/sky130A/libs.tech/openlane
VIEW_RCX_ss_100C_1v60 = $(VIEW_RCX_DIR)/rules.openrcx.sky130A.max.calibre
VIEW_RCX_tt_025C_1v80 = $(VIEW_RCX_DIR)/rules.openrcx.sky130A.nom.calibre
VIEW_RCX_ff_n40C_1v95 = $(VIEW_RCX_DIR)/rules.openrcx.sky130A.min.calibre

# Libraries
# The SRAMs have a typical view only, which every corner reads.
VIEW_PLATFORM_DIR = $(FLOW_HOME)/platforms/sky130hd
VIEW_LEFS = $(VIEW_PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef $(VIEW_PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef \
	$(foreach macro,$(MACROS),$(BUILD_DIR)/macros/$(macro).lef)
VIEW_MACRO_LIBS = $(foreach macro,$(MACROS),$(BUILD_DIR)/macros/$(macro)_TT_1p8V_25C.lib)
view_libs = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$(1).lib $(VIEW_MACRO_LIBS)
view_corner_env = $(foreach corner,$(1),VIEW_LIBS_$(corner)="$(call view_libs,$(corner))" \
	VIEW_SPEF_$(corner)=$(VIEWS_DIR)/$(VIEWS_TOP)_$(corner).spef)
VIEW_OBS_LAYERS = met1 met2 met3 met4

VIEW_FILES = $(addprefix $(VIEWS_DIR)/$(VIEWS_TOP),.gds .lef .v _supply.v \
	$(foreach corner,$(VIEW_CORNERS),_$(corner).spef _func_$(corner).lib) \
	$(foreach mode,$(VIEW_MODES),_$(mode).sdc))

# Each view's log begins with the command that wrote it
define view_command
@mkdir -p $(VIEWS_DIR)/logs
@echo '$(strip $(1))'
@echo '$(strip $(1))' > $(VIEWS_DIR)/logs/$(notdir $@).log
@$(1) >> $(VIEWS_DIR)/logs/$(notdir $@).log 2>&1 || { tail -20 $(VIEWS_DIR)/logs/$(notdir $@).log; rm -f $@; exit 1; }
endef

OPENROAD_VIEW = openroad -exit -no_splash -threads $(VIEWS_THREADS)

.PHONY: views check-views

views: $(VIEW_FILES)

# The views follow the GDS stage, which is left out with VIEWS_AFTER= on a
# build folder that holds only the final results
VIEWS_AFTER = gds
$(VIEW_FILES): | $(VIEWS_AFTER)

# GDS of the final database
$(VIEWS_DIR)/$(VIEWS_TOP).gds: $(RESULTS_DIR)/6_final.gds
	$(call view_command,cp $< $@)

# Abstract and netlists
$(VIEWS_DIR)/$(VIEWS_TOP).lef $(VIEWS_DIR)/$(VIEWS_TOP).v $(VIEWS_DIR)/$(VIEWS_TOP)_supply.v &: \
		$(RESULTS_DIR)/6_final.odb flow/views_layout.tcl
	$(call view_command,VIEW_ODB=$< VIEW_LEF=$(VIEWS_DIR)/$(VIEWS_TOP).lef \
		VIEW_OBS_LAYERS="$(VIEW_OBS_LAYERS)" VIEW_NETLIST=$(VIEWS_DIR)/$(VIEWS_TOP).v \
		VIEW_NETLIST_SUPPLY=$(VIEWS_DIR)/$(VIEWS_TOP)_supply.v $(OPENROAD_VIEW) flow/views_layout.tcl)

# Parasitics at each corner
$(VIEWS_DIR)/$(VIEWS_TOP)_%.spef: $(RESULTS_DIR)/6_final.odb flow/views_spef.tcl
	$(call view_command,VIEW_ODB=$< VIEW_CORNER=$* VIEW_RULES=$(VIEW_RCX_$*) VIEW_OUT=$@ \
		$(OPENROAD_VIEW) flow/views_spef.tcl)

# Constraints for the timing models
# write_timing_model counts the clock port's driving cell into every arc, so
# the models are written from a copy of the func constraints without
# set_driving_cell. The copy fails if there is no such line to drop.
$(VIEWS_WORK)/$(VIEWS_TOP)_func_undriven.sdc: constraints/$(VIEWS_TOP)_func.sdc
	@mkdir -p $(VIEWS_WORK)
	awk '/^[ \t]*set_driving_cell/ { skip = 1; dropped++ } !skip { print } \
		skip && !/\\$$/ { skip = 0 } END { exit dropped ? 0 : 1 }' $< > $@ || { rm -f $@; exit 1; }

# Timing models, one corner in each OpenROAD run
$(VIEWS_DIR)/$(VIEWS_TOP)_func_%.lib: $(VIEWS_DIR)/$(VIEWS_TOP).v $(VIEWS_DIR)/$(VIEWS_TOP)_%.spef \
		$(VIEWS_WORK)/$(VIEWS_TOP)_func_undriven.sdc flow/views_timing.tcl
	$(call view_command,VIEW_TOP=$(VIEWS_TOP) VIEW_LEFS="$(VIEW_LEFS)" VIEW_NETLIST=$< \
		VIEW_CORNERS=$* $(call view_corner_env,$*) VIEW_SDC=$(VIEWS_WORK)/$(VIEWS_TOP)_func_undriven.sdc \
		VIEW_LIBRARY=$(VIEWS_TOP)_func_$* VIEW_LIBERTY=$@ $(OPENROAD_VIEW) flow/views_timing.tcl)

# Constraints of each mode, with every corner loaded
$(VIEWS_DIR)/$(VIEWS_TOP)_%.sdc: constraints/$(VIEWS_TOP)_%.sdc $(VIEWS_DIR)/$(VIEWS_TOP).v \
		$(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(VIEWS_TOP)_$(corner).spef) flow/views_timing.tcl
	$(call view_command,VIEW_TOP=$(VIEWS_TOP) VIEW_LEFS="$(VIEW_LEFS)" VIEW_NETLIST=$(VIEWS_DIR)/$(VIEWS_TOP).v \
		VIEW_CORNERS="$(VIEW_CORNERS)" $(call view_corner_env,$(VIEW_CORNERS)) VIEW_SDC=$< \
		VIEW_SDC_OUT=$@ $(OPENROAD_VIEW) flow/views_timing.tcl)

# Read-back checks
check-views: views
	python3 flow/check_views.py --views $(VIEWS_DIR) --work $(VIEWS_WORK)/check --top $(VIEWS_TOP) --results $(RESULTS_DIR) \
		--design $(DESIGN_JSON) --floorplan flow/floorplan.tcl --lefs "$(VIEW_LEFS)" \
		--corners "$(VIEW_CORNERS)" --modes "$(VIEW_MODES)" --obs-layers "$(VIEW_OBS_LAYERS)" \
		$(foreach corner,$(VIEW_CORNERS),--libs $(corner)="$(call view_libs,$(corner))")
