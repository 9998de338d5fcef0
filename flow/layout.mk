CTS_DB = $(RESULTS)/4_cts.odb
GRT_DB = $(RESULTS)/5_1_grt.odb
ROUTE_DB = $(RESULTS)/5_route.odb
FINAL_DIR = $(LAYOUT_DIR)/final
FINAL_DEF = $(FINAL_DIR)/$(TOP).def
# the layout that sign-off takes: a whole layout from the netlist (base), or
# a metal-only ECO on the start's layout (eco)
LAYOUT_VARIANT ?= base
FINAL_RESULTS = $(CURDIR)/$(LAYOUT_DIR)/flow/results/asap7/$(TOP)/$(LAYOUT_VARIANT)
FINAL_REPORTS = $(CURDIR)/$(LAYOUT_DIR)/flow/reports/asap7/$(TOP)/$(LAYOUT_VARIANT)
FINAL_ROUTE_DB = $(FINAL_RESULTS)/5_route.odb
FINAL_FLOORPLAN = $(if $(filter eco,$(LAYOUT_VARIANT)),$(START_FLOORPLAN),$(FLOORPLAN_DIR))
FINAL_FLOW_ARGS = $(if $(filter eco,$(LAYOUT_VARIANT)),$(ECO_FLOW_ARGS),FLOW_VARIANT=base)
FINAL_CHAINS = $(if $(filter eco,$(LAYOUT_VARIANT)),$(FINAL_REPORTS)/scan_chains_eco.txt,$(FINAL_REPORTS)/scan_chains_cts.txt)
FLOW_LOGS = $(LAYOUT_DIR)/flow/logs/asap7/$(TOP)/base
NLDM_DIR = $(PLATFORM_DIR)/lib/NLDM
MEMORY_LIBS = $(foreach master,$(MEMORY_MASTERS),$(NLDM_DIR)/$(master).lib)

# timing views by corner, every Vt in use and the macros' typical views
corner_libs = $(filter-out %FAKE.lib,$(wildcard $(NLDM_DIR)/asap7sc7p5t_*_LVT_$(1)_nldm_*.lib*) \
              $(wildcard $(NLDM_DIR)/asap7sc7p5t_*_SLVT_$(1)_nldm_*.lib*)) \
              $(NLDM_DIR)/asap7sc7p5t_SEQ_RVT_$(1)_nldm_220123.lib $(MEMORY_LIBS)

.PHONY: cts grt route final signoff layout_picture

$(STAMPS)/cts: FORCE
	$(call stamp,flow/config.mk flow/cts.tcl flow/post_cts.tcl flow/scan_procs.tcl flow/scan_restitch.tcl $(FUNC_SDC),$(PNR_CTS_ARGS) $(PNR_HOLD_ARGS) threads $(THREADS))

$(STAMPS)/route: FORCE
	$(call stamp,flow/config.mk flow/route.tcl,$(PNR_HOLD_ARGS) threads $(THREADS))

$(STAMPS)/final: FORCE
	$(call stamp,flow/config.mk flow/final.tcl,$(LAYOUT_VARIANT) threads $(THREADS))

# clock tree with timing repair on the propagated clocks; the flow's tree
# step reads 3_place.odb, so the repaired placement takes that name
cts: $(CTS_DB)
$(CTS_DB): $(PLACE_DEF) $(STAMPS)/cts
	@rm -f $(RESULTS)/4_* $(RESULTS)/5_* $(RESULTS)/6_*
	cp $(PLACE_DB) $(RESULTS)/3_place.odb
	$(FLOW_RUN) do-cts > $(LAYOUT_DIR)/flow/cts.log 2>&1 || { tail -30 $(LAYOUT_DIR)/flow/cts.log; exit 1; }
	@grep -E "^(worst slack|memory clock|clock spine)" $(FLOW_LOGS)/4_1_cts.log

# global route with repair on its parasitics, in a step of the project's own
grt: $(GRT_DB)
$(GRT_DB): $(CTS_DB) $(STAMPS)/route
	@rm -f $(RESULTS)/5_* $(RESULTS)/6_*
	$(FLOW_RUN) run RUN_SCRIPT=$(CURDIR)/flow/route.tcl RUN_LOG_NAME_STEM=5_1_grt > $(LAYOUT_DIR)/flow/grt.log 2>&1 \
		|| { tail -30 $(LAYOUT_DIR)/flow/grt.log; exit 1; }
	@grep -E "GRT-0096|GRT-0101|overflow" $(FLOW_LOGS)/5_1_grt.log | tail -3

# detailed route and fill
route: $(ROUTE_DB)
$(ROUTE_DB): $(GRT_DB)
	@rm -f $(RESULTS)/5_2_* $(RESULTS)/5_3_* $(RESULTS)/5_route.* $(RESULTS)/6_*
	$(FLOW_RUN) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc > $(LAYOUT_DIR)/flow/route.log 2>&1 \
		|| { tail -30 $(LAYOUT_DIR)/flow/route.log; exit 1; }

# final report and GDS merged with the cell layouts
final: $(FINAL_DEF)
$(FINAL_DEF): $(FINAL_ROUTE_DB) $(STAMPS)/final
	@rm -rf $(FINAL_RESULTS)/6_* $(FINAL_DIR) && mkdir -p $(FINAL_DIR)
	$(FLOW_RUN) $(FINAL_FLOW_ARGS) do-finish > $(LAYOUT_DIR)/flow/final.log 2>&1 || { tail -30 $(LAYOUT_DIR)/flow/final.log; exit 1; }
	$(FLOW_RUN) $(FINAL_FLOW_ARGS) do-gds > $(LAYOUT_DIR)/flow/gds.log 2>&1 || { tail -30 $(LAYOUT_DIR)/flow/gds.log; exit 1; }
	cp $(FINAL_RESULTS)/6_final.gds $(FINAL_DIR)/$(TOP).gds
	cp $(FINAL_RESULTS)/6_final.v $(FINAL_DIR)/$(TOP).v
	cp $(FINAL_RESULTS)/6_final.spef $(FINAL_DIR)/$(TOP).spef
	cp $(FINAL_RESULTS)/6_final.sdc $(FINAL_DIR)/$(TOP).sdc
	cp $(FINAL_CHAINS) $(FINAL_DIR)/scan_chains.txt
	cp $(FINAL_FLOORPLAN)/floorplan.json $(FINAL_DIR)/floorplan.json
	cp $(FINAL_RESULTS)/6_final.def $@

# the whole sign-off of the three layouts. The frozen starts and the layouts
# are built first, one after the other, since they share the netlists and
# release 2.0's start; release 2.0's frozen check reads release 1.3's layout
# (make start), the other two read release 2.0's (make start_2_0). The three
# sign-offs then run side by side, each with five cores and followed by its
# own checks of its routed layout.
LEVEL_OUTLINES = 5x1 3x1 256x256
FROZEN_START = $(if $(filter 5x1,$(OUTLINE)),start,start_2_0)
SIGNOFF_CORES ?= 5
# --release applies the release bars in the same run
SIGNOFF_FLAGS ?=
.PHONY: signoff_level
signoff:
	$(MAKE) --no-print-directory start start_2_0
	$(foreach outline,$(LEVEL_OUTLINES),$(MAKE) --no-print-directory final OUTLINE=$(outline) &&) true
	@mkdir -p build/signoff
	for outline in $(LEVEL_OUTLINES); do \
		{ $(MAKE) --no-print-directory signoff_level OUTLINE=$$outline SIGNOFF_BUILT=1 > build/signoff/$$outline.log 2>&1; \
		  echo $$? > build/signoff/$$outline.status; } & \
	done; wait
	@status=0; for outline in $(LEVEL_OUTLINES); do \
		echo "== $$outline"; cat build/signoff/$$outline.log; \
		test "$$(cat build/signoff/$$outline.status)" = 0 || status=1; \
	done; exit $$status

# SIGNOFF_BUILT leaves out the build steps, which make signoff has run
signoff_level: $(if $(SIGNOFF_BUILT),,$(FINAL_DEF) $(FROZEN_START))
	signoff run signoff/$(LEVEL).toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out build/signoff/$(LEVEL); status=$$?; \
	$(MAKE) --no-print-directory loop_report port_skew scan_shift memory_read_report LOOP_TARGET=25 CHECK_DEF=$(FINAL_DEF) CHECK_SPEF=$(FINAL_DIR)/$(TOP).spef \
		CHECK_SDC=$(FINAL_DIR)/$(TOP).sdc CLOCK_TREE=1 SCAN_NETLIST=$(FINAL_DIR)/$(TOP).v \
		SCAN_CHAINS=$(FINAL_DIR)/scan_chains.txt || status=1; \
	$(MAKE) --no-print-directory xcheck || status=1; \
	python3 scripts/check_outline.py $(OUTLINE_FILE) --def $(FINAL_DEF) || status=1; \
	python3 scripts/check_macros.py $(FINAL_DEF) $(FINAL_DIR)/floorplan.json || status=1; \
	python3 scripts/check_pins.py $(FINAL_DEF) $(FINAL_DIR)/floorplan.json || status=1; \
	python3 scripts/check_layers.py $(FINAL_DEF) flow/config.mk || status=1; \
	python3 scripts/check_vt.py $(FINAL_DEF) || status=1; \
	python3 scripts/check_scan.py $(FINAL_DIR)/$(TOP).v || status=1; \
	exit $$status

# picture of the routed layout for the README, one for each layout; the
# ECO's picture marks the spare cells, those that the change used in red
PICTURE = $(if $(filter 5x1,$(OUTLINE)),doc/layout.png,doc/layout_$(OUTLINE).png)
layout_picture: $(PICTURE)
$(PICTURE): $(FINAL_DEF)
ifeq ($(LAYOUT_VARIANT),eco)
	python3 flow/eco_picture.py --gds $(FINAL_DIR)/$(TOP).gds --def $(FINAL_DEF) --used $(ECO_REPORTS)/eco_gates.txt \
		--out $@ --width 900 \
		> $(FINAL_DIR)/picture.log 2>&1 || { tail -20 $(FINAL_DIR)/picture.log; exit 1; }
else
	QT_QPA_PLATFORM=offscreen DEF=$(FINAL_DEF) IMAGE=$@ IMAGE_WIDTH=900 \
		LEFS="$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(LEFS) $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef" \
		openroad -exit -no_splash flow/layout_picture.tcl > $(FINAL_DIR)/picture.log 2>&1 || { tail -20 $(FINAL_DIR)/picture.log; exit 1; }
endif

# worst setup paths of a placement stage at SS, triaged by unit and class
# below TRIAL_SETUP_PS of slack
# (scripts/timing_triage.py): TRIAL_STAGE is the saved stage, by default the
# placement before timing repair, which shows the logic as synthesized
TRIAL_STAGE ?= $(RESULTS)/3_5_place_dp.odb
TRIAL_DIR ?= $(LAYOUT_DIR)/trial
TRIAL_SETUP_PS ?= 100
.PHONY: trial_paths
trial_paths:
	@mkdir -p $(TRIAL_DIR)
	STAGE_DB=$(TRIAL_STAGE) TRIAL_LIBS="$(SLOW_LIBS)" TRIAL_SDC="$(FUNC_SDC_FILES)" TRIAL_DIR=$(TRIAL_DIR) \
		TRIAL_SLACK_MAX=$(TRIAL_SETUP_PS) PLATFORM_DIR=$(PLATFORM_DIR) $(call run_pnr,flow/trial_paths.tcl,$(TRIAL_DIR)/paths.log)
	python3 scripts/timing_triage.py --report $(TRIAL_DIR)/setup.rpt --setup $(TRIAL_SETUP_PS) > $(TRIAL_DIR)/triage.txt
	@head -3 $(TRIAL_DIR)/triage.txt
