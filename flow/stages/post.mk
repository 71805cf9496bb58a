# Layout stages from the clock tree to the hand-off views

POST_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../..)
POST_STAGES := $(POST_ROOT)/flow/stages
POST_BUILD ?= $(POST_ROOT)/build/post
POST_INPUT ?= $(POST_ROOT)/build/pnr/6_scan_stitch.odb
PNR_SETTINGS ?= $(POST_ROOT)/flow/stages/settings.tcl
POST_THREADS ?= 8
POST_PYTHON ?= python3
SRAM_VIEWS ?= $(POST_ROOT)/build/synth/views

PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAMS := RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
POST_LEFS := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
	$(foreach sram,$(SRAMS),$(PLATFORM_DIR)/lef/$(sram).lef)
POST_GDS := $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(foreach sram,$(SRAMS),$(PLATFORM_DIR)/gds/$(sram).gds)

POST_COMMON := $(POST_STAGES)/post_load.tcl $(PNR_SETTINGS)
POST_ENV = POST_BUILD=$(POST_BUILD) PNR_SETTINGS=$(PNR_SETTINGS) SRAM_VIEWS=$(SRAM_VIEWS) POST_THREADS=$(POST_THREADS)
POST_RUN = $(POST_ENV) $(2) /usr/bin/time -f "$(1): %e s elapsed, %M kB" \
	openroad -no_init -no_splash -exit -threads $(POST_THREADS) $(POST_STAGES)/$(1).tcl > $(POST_BUILD)/$(3).log 2>&1 \
	|| { tail -20 $(POST_BUILD)/$(3).log; exit 1; }; tail -1 $(POST_BUILD)/$(3).log

.PHONY: post post-cts post-repair post-global-route post-detail-route post-fill post-final post-gds
.PHONY: post-picture post-eco post-views post-clean

post: post-eco post-picture post-views

post-cts: $(POST_BUILD)/7_cts.odb
post-repair: $(POST_BUILD)/8_repair_timing.odb
post-global-route: $(POST_BUILD)/9_global_route.odb
post-detail-route: $(POST_BUILD)/10_detail_route.odb
post-fill: $(POST_BUILD)/11_fill.odb
post-final: $(POST_BUILD)/final.odb
post-gds: $(POST_BUILD)/final.gds
post-eco: $(POST_BUILD)/final_eco.gds
post-picture: $(POST_BUILD)/final_eco.png
post-views: $(POST_BUILD)/views/fracture_engine.lef

$(POST_BUILD):
	mkdir -p $@

# Take the placed and stitched database
$(POST_BUILD)/6_scan_stitch.odb: $(POST_INPUT) | $(POST_BUILD)
	cp $< $@

# Each stage reads the one before, so make restarts from the stage whose script changed
$(POST_BUILD)/7_cts.odb: $(POST_BUILD)/6_scan_stitch.odb $(POST_STAGES)/cts.tcl $(POST_STAGES)/clock_gates.tcl $(POST_STAGES)/clock_balance.tcl $(POST_STAGES)/clock_trim.tcl \
		$(POST_STAGES)/sram_outputs.tcl $(POST_COMMON)
	@echo "Running $@"
	@$(call POST_RUN,cts,,7_cts)

$(POST_BUILD)/8_repair_timing.odb: $(POST_BUILD)/7_cts.odb $(POST_STAGES)/repair_timing.tcl
	@echo "Running $@"
	@$(call POST_RUN,repair_timing,,8_repair_timing)

$(POST_BUILD)/8_shift_hold.odb: $(POST_BUILD)/8_repair_timing.odb $(POST_STAGES)/shift_hold.tcl
	@echo "Running $@"
	@$(call POST_RUN,shift_hold,,8_shift_hold)

$(POST_BUILD)/9_global_route.odb: $(POST_BUILD)/8_shift_hold.odb $(POST_STAGES)/global_route.tcl $(POST_STAGES)/detours.tcl
	@echo "Running $@"
	@$(call POST_RUN,global_route,,9_global_route)

$(POST_BUILD)/10_detail_route.odb: $(POST_BUILD)/9_global_route.odb $(POST_STAGES)/detail_route.tcl
	@echo "Running $@"
	@$(call POST_RUN,detail_route,,10_detail_route)

$(POST_BUILD)/11_fill.odb: $(POST_BUILD)/10_detail_route.odb $(POST_STAGES)/fill.tcl
	@echo "Running $@"
	@$(call POST_RUN,fill,,11_fill)

$(POST_BUILD)/final.odb: $(POST_BUILD)/11_fill.odb $(POST_STAGES)/final.tcl
	@echo "Running $@"
	@$(call POST_RUN,final,,final)

# Repair the last misses on the routed database
# Each mode is repaired under its own constraints on the flow's extraction, functional mode first,
# then shift hold, then functional setup by sizing and functional hold again, then the closing pass
# below, and final_eco reissues the database, DEF and netlist from the result.
$(POST_BUILD)/12_eco_func.odb: $(POST_BUILD)/final.odb $(POST_STAGES)/eco_fix.tcl $(POST_STAGES)/extract.tcl $(POST_STAGES)/detours.tcl
	@echo "Running $@"
	@$(call POST_RUN,extract,POST_EXTRACT_INPUT=final,final_extract)
	@$(call POST_RUN,eco_fix,POST_ECO_INPUT=final POST_ECO_OUTPUT=12_eco_func POST_ECO_MODE=func,12_eco_func)

$(POST_BUILD)/12_eco.odb: $(POST_BUILD)/12_eco_func.odb $(POST_STAGES)/eco_fix.tcl $(POST_STAGES)/extract.tcl
	@echo "Running $@"
	@$(call POST_RUN,extract,POST_EXTRACT_INPUT=12_eco_func,12_eco_func_extract)
	@$(call POST_RUN,eco_fix,POST_ECO_INPUT=12_eco_func POST_ECO_OUTPUT=12_eco POST_ECO_MODE=shift,12_eco)

$(POST_BUILD)/12_eco_last.odb: $(POST_BUILD)/12_eco.odb $(POST_STAGES)/eco_fix.tcl $(POST_STAGES)/extract.tcl $(POST_STAGES)/sram_pins.tcl \
		$(POST_STAGES)/detours.tcl
	@echo "Running $@"
	@$(call POST_RUN,extract,POST_EXTRACT_INPUT=12_eco,12_eco_extract)
	@$(call POST_RUN,eco_fix,POST_ECO_INPUT=12_eco POST_ECO_OUTPUT=12_eco_last POST_ECO_MODE=last,12_eco_last)

# Route the clock tree again, with every other net's wires in place
# The block's global route took the trunk's northern nets round the SRAM rows (0.52 ns of wire from
# the centre buffer against 0.06 ns to the south); routed alone on the routed database they ran
# straight. clock_route.tcl takes the wires off every clock net and eco_route.tcl routes them.
$(POST_BUILD)/12_clock.odb: $(POST_BUILD)/12_eco_last.odb $(POST_STAGES)/clock_route.tcl $(POST_COMMON)
	@echo "Running $@"
	@$(call POST_RUN,clock_route,ECO_INPUT=12_eco_last ECO_OUTPUT=12_clock,12_clock)

$(POST_BUILD)/12_clock_route.odb: $(POST_BUILD)/12_clock.odb $(POST_STAGES)/eco_route.tcl $(POST_COMMON)
	@echo "Running $@"
	@$(call POST_RUN,eco_route,ECO_INPUT=12_clock ECO_OUTPUT=12_clock_route,12_clock_route)

# Close by a trim of the clock tree, sizing and hold repair on the extraction of the clock route
# Revision B's repair sequence (eco_size.tcl, eco_route.tcl): each mode is repaired in a session of
# its own on the same extraction, and the touched nets are then routed globally and in detail. The
# functional session first trims the clock tree's buffers by drive strength (clock_route_trim.tcl).
$(POST_BUILD)/13_close_func.odb: $(POST_BUILD)/12_clock_route.odb $(POST_STAGES)/eco_size.tcl $(POST_STAGES)/extract.tcl \
		$(POST_STAGES)/clock_balance.tcl $(POST_STAGES)/sram_clocks.tcl $(POST_STAGES)/clock_route_trim.tcl $(POST_STAGES)/clock_trim.tcl \
		$(POST_STAGES)/detours.tcl $(POST_COMMON)
	@echo "Running $@"
	@$(call POST_RUN,extract,POST_EXTRACT_INPUT=12_clock_route,12_clock_route_extract)
	@$(call POST_RUN,eco_size,ECO_MODE=func ECO_INPUT=12_clock_route ECO_OUTPUT=13_close_func ECO_PARASITICS=12_clock_route_parasitics ECO_ROUTED=12_clock_route ECO_CLOCK=1,13_close_func)

$(POST_BUILD)/13_close_shift.odb: $(POST_BUILD)/13_close_func.odb $(POST_STAGES)/eco_size.tcl $(POST_COMMON)
	@echo "Running $@"
	@$(call POST_RUN,eco_size,ECO_MODE=shift ECO_INPUT=13_close_func ECO_OUTPUT=13_close_shift ECO_PARASITICS=12_clock_route_parasitics ECO_ROUTED=12_clock_route,13_close_shift)

$(POST_BUILD)/13_close.odb: $(POST_BUILD)/13_close_shift.odb $(POST_STAGES)/eco_route.tcl $(POST_COMMON)
	@echo "Running $@"
	@$(call POST_RUN,eco_route,ECO_INPUT=13_close_shift ECO_OUTPUT=13_close,13_close)

# Repair once more on the extraction of the closing pass's own route
# The route stage gives every net of a resized buffer new wires, so the timing is read again on
# them: the clock pins' slew, then sizing and hold repair in each mode, then a route of the touched
# nets. The tree is not trimmed again, so that the trim's goal is taken once.
$(POST_BUILD)/14_settle_func.odb: $(POST_BUILD)/13_close.odb $(POST_STAGES)/eco_size.tcl $(POST_STAGES)/extract.tcl \
		$(POST_STAGES)/sram_clocks.tcl $(POST_STAGES)/clock_balance.tcl $(POST_STAGES)/detours.tcl $(POST_COMMON)
	@echo "Running $@"
	@$(call POST_RUN,extract,POST_EXTRACT_INPUT=13_close,13_close_extract)
	@$(call POST_RUN,eco_size,ECO_MODE=func ECO_INPUT=13_close ECO_OUTPUT=14_settle_func ECO_PARASITICS=13_close_parasitics ECO_ROUTED=13_close ECO_CLOCK=2,14_settle_func)

$(POST_BUILD)/14_settle_shift.odb: $(POST_BUILD)/14_settle_func.odb $(POST_STAGES)/eco_size.tcl $(POST_COMMON)
	@echo "Running $@"
	@$(call POST_RUN,eco_size,ECO_MODE=shift ECO_INPUT=14_settle_func ECO_OUTPUT=14_settle_shift ECO_PARASITICS=13_close_parasitics ECO_ROUTED=13_close,14_settle_shift)

$(POST_BUILD)/14_settle.odb: $(POST_BUILD)/14_settle_shift.odb $(POST_STAGES)/eco_route.tcl $(POST_COMMON)
	@echo "Running $@"
	@$(call POST_RUN,eco_route,ECO_INPUT=14_settle_shift ECO_OUTPUT=14_settle,14_settle)

# Reroute the detoured nets of the paths that still fail setup
# detour_route.tcl takes the wires off the nets of those paths that the settle route took round an
# SRAM bank, and eco_route.tcl routes them alone with every other net's wires in place.
$(POST_BUILD)/15_detour_cut.odb: $(POST_BUILD)/14_settle.odb $(POST_STAGES)/detour_route.tcl $(POST_STAGES)/extract.tcl \
		$(POST_STAGES)/detours.tcl $(POST_COMMON)
	@echo "Running $@"
	@$(call POST_RUN,extract,POST_EXTRACT_INPUT=14_settle,14_settle_extract)
	@$(call POST_RUN,detour_route,ECO_INPUT=14_settle ECO_OUTPUT=15_detour_cut ECO_PARASITICS=14_settle_parasitics ECO_ROUTED=14_settle,15_detour_cut)

$(POST_BUILD)/15_detour.odb: $(POST_BUILD)/15_detour_cut.odb $(POST_STAGES)/eco_route.tcl $(POST_COMMON)
	@echo "Running $@"
	@$(call POST_RUN,eco_route,ECO_INPUT=15_detour_cut ECO_OUTPUT=15_detour,15_detour)

# Revision B hands its own repaired database to this rule as POST_ECO_LAST.
POST_ECO_LAST ?= 15_detour
$(POST_BUILD)/final_eco.odb: $(POST_BUILD)/$(POST_ECO_LAST).odb $(POST_STAGES)/final.tcl
	@echo "Running $@"
	@$(call POST_RUN,final,POST_FINAL_INPUT=$(POST_ECO_LAST) POST_FINAL_NAME=final_eco,final_eco)

# Stream the GDS with the SRAM layouts
# The technology file names its LEFs relative to the DEF's folder, and a DEF read from elsewhere
# loses its vias with only a warning, so both lie in the build folder. Four bit-cell edge cells are
# empty in the kit's own SRAM layouts, so they are let through.
$(POST_BUILD)/klayout.lyt: $(PLATFORM_DIR)/sg13g2.lyt | $(POST_BUILD)
	$(POST_PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
		--lef-files $(POST_LEFS) --reference-dir $(POST_BUILD) --map-files $(PLATFORM_DIR)/sg13g2.map

$(POST_BUILD)/%.gds: $(POST_BUILD)/%.odb $(POST_BUILD)/klayout.lyt
	@echo "Running $@"
	cd $(POST_BUILD) && GDS_ALLOW_EMPTY='RM_IHPSG13_1P_BITKIT_16x2_.*' klayout -zz -rd design_name=fracture_engine -rd in_def=$*.def \
		-rd in_files="$(POST_GDS)" -rd seal_file= -rd layer_map= -rd tech_file=klayout.lyt \
		-rd out_file=$*.gds -r $(FLOW_HOME)/util/def2stream.py > $*_gds.log 2>&1 || { tail -20 $*_gds.log; exit 1; }
	@! grep ERROR $(POST_BUILD)/$*_gds.log

# Draw the routed layout
$(POST_BUILD)/final_eco.png: $(POST_BUILD)/final_eco.gds $(POST_STAGES)/routed_picture.py
	klayout -zz -r $(POST_STAGES)/routed_picture.py -rd gds_file=$< -rd out_file=$@ \
		-rd layer_props=$(PLATFORM_DIR)/sg13g2.lyp -rd width=1600

# Write the hand-off views
# Each corner's Liberty and SPEF come from a session with that corner alone, since with both loaded
# the fast view got the slow delays.
$(POST_BUILD)/views/fracture_engine.lef: $(POST_BUILD)/final_eco.odb $(POST_STAGES)/views.tcl $(POST_STAGES)/timing_view.tcl \
		$(POST_STAGES)/mode_view.tcl
	@mkdir -p $(POST_BUILD)/views
	@$(call POST_RUN,mode_view,POST_VIEW_INPUT=final_eco POST_MODE=func,mode_view_func)
	@$(call POST_RUN,mode_view,POST_VIEW_INPUT=final_eco POST_MODE=shift,mode_view_shift)
	@$(call POST_RUN,timing_view,POST_VIEW_INPUT=final_eco POST_CORNERS=slow,timing_view_slow)
	@$(call POST_RUN,timing_view,POST_VIEW_INPUT=final_eco POST_CORNERS=fast,timing_view_fast)
	@$(call POST_RUN,timing_view,POST_VIEW_INPUT=final_eco POST_CORNERS=typ,timing_view_typ)
	@$(call POST_RUN,views,POST_VIEW_INPUT=final_eco,views)

post-clean:
	rm -f $(POST_BUILD)/*.odb $(POST_BUILD)/*.log $(POST_BUILD)/*.rpt $(POST_BUILD)/final.*
	rm -rf $(POST_BUILD)/views
