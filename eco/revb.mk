# Revision B: the north strip given to the dose-correction block

REVB_BUILD ?= $(POST_ROOT)/build/revb
REVB_INPUT ?= $(POST_ROOT)/build/post/final_eco.odb
REVB_ECO := $(POST_ROOT)/eco
REVB_CONFIG := signoff/fracture_engine_revb.toml
REVB_SIGNOFF_JOBS ?= 4

# The final, GDS, picture and view rules of revision A run again in a make of their own
# with POST_BUILD set to this folder, so this file's rules stay out of that make.
ifneq ($(abspath $(POST_BUILD)),$(abspath $(REVB_BUILD)))

REVB_ENV = POST_BUILD=$(REVB_BUILD) PNR_SETTINGS=$(PNR_SETTINGS) SRAM_VIEWS=$(SRAM_VIEWS) POST_THREADS=$(POST_THREADS)
REVB_RUN = $(REVB_ENV) $(2) \
	/usr/bin/time -f "$(1): %e s elapsed, %M kB" \
	openroad -no_init -no_splash -exit -threads $(POST_THREADS) $(or $(4),$(REVB_ECO))/$(3).tcl > $(REVB_BUILD)/$(1).log 2>&1 \
	|| { tail -20 $(REVB_BUILD)/$(1).log; exit 1; }; tail -1 $(REVB_BUILD)/$(1).log
# The repair and route stages are the flow's own routed ECO stages
REVB_STAGE = $(call REVB_RUN,$(1),$(2),$(3),$(POST_STAGES))

.PHONY: revb revb-outline revb-repair revb-post revb-check revb-test revb-signoff revb-clean

revb: revb-post revb-check

revb-outline: $(REVB_BUILD)/2_outline_route.odb
revb-repair: $(REVB_BUILD)/5_repair_route.odb

$(REVB_BUILD):
	mkdir -p $@

# Keep the revision A database and DEF that revision B starts from, for its sign-off and check
$(REVB_BUILD)/revision_a.odb: $(REVB_INPUT) | $(REVB_BUILD)
	cp $(basename $<).def $(REVB_BUILD)/revision_a.def
	cp $< $@

# Cut the strip, move the north pins and the strip's cells
$(REVB_BUILD)/1_outline.odb: $(REVB_BUILD)/revision_a.odb $(REVB_ECO)/revb_outline.tcl $(POST_COMMON)
	@echo "Running $@"
	@$(call REVB_RUN,1_outline,REVB_INPUT=$<,revb_outline)

# Reroute the changed nets
$(REVB_BUILD)/2_outline_route.odb: $(REVB_BUILD)/1_outline.odb $(POST_STAGES)/eco_route.tcl
	@echo "Running $@"
	@$(call REVB_STAGE,2_outline_route,ECO_INPUT=1_outline ECO_OUTPUT=2_outline_route,eco_route)

# Extract the rerouted database with revision A's final stage, which also reports its timing
$(REVB_BUILD)/2_outline_final.odb: $(REVB_BUILD)/2_outline_route.odb $(POST_STAGES)/final.tcl
	@echo "Running $@"
	@$(REVB_ENV) POST_FINAL_INPUT=2_outline_route POST_FINAL_NAME=2_outline_final /usr/bin/time -f "2_outline_final: %e s elapsed, %M kB" \
		openroad -no_init -no_splash -exit -threads $(POST_THREADS) $(POST_STAGES)/final.tcl > $(REVB_BUILD)/2_outline_final.log 2>&1 \
		|| { tail -20 $(REVB_BUILD)/2_outline_final.log; exit 1; }; tail -1 $(REVB_BUILD)/2_outline_final.log

# Repair each mode on the extracted parasitics, then reroute and fill
$(REVB_BUILD)/3_repair_func.odb: $(REVB_BUILD)/2_outline_final.odb $(POST_STAGES)/eco_size.tcl $(POST_STAGES)/detours.tcl
	@echo "Running $@"
	@$(call REVB_STAGE,3_repair_func,ECO_MODE=func ECO_INPUT=2_outline_route ECO_OUTPUT=3_repair_func ECO_PARASITICS=parasitics ECO_ROUTED=2_outline_final,eco_size)

$(REVB_BUILD)/4_repair_shift.odb: $(REVB_BUILD)/3_repair_func.odb $(POST_STAGES)/eco_size.tcl
	@echo "Running $@"
	@$(call REVB_STAGE,4_repair_shift,ECO_MODE=shift ECO_INPUT=3_repair_func ECO_OUTPUT=4_repair_shift ECO_PARASITICS=parasitics ECO_ROUTED=2_outline_final,eco_size)

$(REVB_BUILD)/5_repair_route.odb: $(REVB_BUILD)/4_repair_shift.odb $(POST_STAGES)/eco_route.tcl
	@echo "Running $@"
	@$(call REVB_STAGE,5_repair_route,ECO_INPUT=4_repair_shift ECO_OUTPUT=5_repair_route,eco_route)

# Hand the repaired database to revision A's final, GDS, picture and view rules
# Make is told that 12_eco.odb is old, so it never reaches for revision A's stages in this folder,
# and a newer ECO database removes the final stage's output instead.
$(REVB_BUILD)/12_eco.odb: $(REVB_BUILD)/5_repair_route.odb
	cp $< $@

revb-post: $(REVB_BUILD)/12_eco.odb
	@if [ $(REVB_BUILD)/final_eco.odb -ot $< ]; then rm -f $(REVB_BUILD)/final_eco.odb; fi
	$(MAKE) --no-print-directory POST_BUILD=$(REVB_BUILD) POST_ECO_LAST=12_eco -o $< post-eco post-picture post-views

# Hold revision B to revision A's macros, pins and cells
revb-check: revb-post
	$(POST_PYTHON) $(POST_ROOT)/scripts/check_revb.py $(REVB_BUILD)/revision_a.def $(REVB_BUILD)/final_eco.def

# Show that the check fails on each bad case
revb-test:
	$(POST_PYTHON) $(POST_ROOT)/tests/unit/revb/run_tests.py

# Sign off revision B
revb-signoff: revb
	signoff run $(REVB_CONFIG) --out build/signoff/fracture_engine_revb -j $(REVB_SIGNOFF_JOBS) $(SIGNOFF_FLAGS); \
	status=$$?; $(SCAN_ENABLE_CHECK) --odb $(REVB_BUILD)/final_eco.odb --tree --extract --name final_revb || status=1; \
	exit $$status

revb-clean:
	rm -rf $(REVB_BUILD)

endif
