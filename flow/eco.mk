# Release 1.2 is an ECO on the routed layout of release 1.1 (run route_7),
# rebuilt from that release's commit with its own scripts at six threads.
START_COMMIT = 07f72be
START_DIR = build/start
START_RESULTS = $(START_DIR)/src/build/flow/results/asap7/$(TOP)/base
START_DEF = $(START_DIR)/src/build/final/$(TOP).def
START_NETLIST = $(START_DIR)/src/build/synth/$(TOP).v
START_CHAINS = $(START_DIR)/src/build/final/scan_chains.txt

ECO_DIR = build/eco
ECO_RESULTS = $(CURDIR)/build/flow/results/asap7/$(TOP)/eco
ECO_REPORTS = $(CURDIR)/build/flow/reports/asap7/$(TOP)/eco
ECO_ROUTE_DB = $(ECO_RESULTS)/5_route.odb
# the flow's settings for the ECO's own variant, with the start's floorplan
ECO_FLOW_ARGS = FLOW_VARIANT=eco FLOORPLAN_DIR=$(CURDIR)/$(START_DIR)/src/build/flow/floorplan
# hold margin of the repair on the changed paths (specification, "Hold repair margin")
ECO_HOLD_MARGIN = 10

.PHONY: start eco

build/stamps/start: FORCE
	$(call stamp,flow/start.sha256,$(START_COMMIT))

build/stamps/eco: FORCE
	$(call stamp,flow/eco_cones.py flow/eco.tcl flow/scan_procs.tcl flow/config.mk,$(ECO_HOLD_MARGIN) $(PNR_HOLD_ARGS) threads $(THREADS))

# the start, whose DEF must be the one recorded for route_7 (flow/start.sha256,
# written by sha256sum from the rebuild of runs/eco_1.rst)
start: $(START_DEF)
$(START_DEF): build/stamps/start
	rm -rf $(START_DIR) && mkdir -p $(START_DIR)/src
	git archive $(START_COMMIT) | tar -x -C $(START_DIR)/src
	$(MAKE) --no-print-directory -C $(START_DIR)/src final THREADS=6 > $(START_DIR)/build.log 2>&1 \
		|| { tail -30 $(START_DIR)/build.log; exit 1; }
	cd $(START_DIR)/src && sha256sum -c $(CURDIR)/flow/start.sha256

# patch, placement, clock and scan hook-up, repair and routing of the change
eco: $(ECO_ROUTE_DB)
$(ECO_ROUTE_DB): $(START_DEF) $(SYNTH_NETLIST) build/stamps/eco
	rm -rf $(ECO_RESULTS) $(ECO_REPORTS) $(ECO_DIR) && mkdir -p $(ECO_RESULTS) $(ECO_REPORTS) $(ECO_DIR)
	cp $(START_RESULTS)/6_final.odb $(ECO_RESULTS)/eco_0_start.odb
	cp $(START_RESULTS)/6_final.sdc $(ECO_RESULTS)/eco_0_start.sdc
	python3 flow/eco_cones.py --old $(START_NETLIST) --new $(SYNTH_NETLIST) $(foreach lib,$(SYNTH_LIBS),--lib $(lib)) \
		--tcl $(ECO_DIR)/patch.tcl --report $(ECO_DIR)/cones.txt
	ECO_PATCH=$(CURDIR)/$(ECO_DIR)/patch.tcl ECO_CHAINS=$(CURDIR)/$(START_CHAINS) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
		$(FLOW_RUN) $(ECO_FLOW_ARGS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=eco \
		> $(ECO_DIR)/eco.log 2>&1 || { tail -30 $(ECO_DIR)/eco.log; exit 1; }
	@grep "^eco:" $(ECO_DIR)/eco.log
