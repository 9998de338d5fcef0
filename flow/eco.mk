# The start of the frozen check: release 1.3's routed layout (run eco_2),
# rebuilt from that release's commit with its own scripts at six threads;
# that build rebuilds release 1.2, and that one release 1.1, from their own
# commits in turn, from this repository (GIT_DIR). Release 2.0 keeps its
# outline, ports, pins and pin order. The ECO stage below made release 1.3
# from release 1.2's layout and serves a later metal-only change.
START_COMMIT = 19dc33f
START_DIR = build/start
START_RESULTS = $(START_DIR)/src/build/flow/results/asap7/$(TOP)/eco
START_DEF = $(START_DIR)/src/build/final/$(TOP).def
START_NETLIST = $(START_DIR)/src/build/synth/$(TOP).v
START_CHAINS = $(START_DIR)/src/build/final/scan_chains.txt
START_FLOORPLAN = $(START_DIR)/src/build/start/src/build/flow/floorplan

ECO_DIR = $(LAYOUT_DIR)/eco
ECO_RESULTS = $(CURDIR)/$(LAYOUT_DIR)/flow/results/asap7/$(TOP)/eco
ECO_REPORTS = $(CURDIR)/$(LAYOUT_DIR)/flow/reports/asap7/$(TOP)/eco
ECO_ROUTE_DB = $(ECO_RESULTS)/5_route.odb
# the flow's settings for the ECO's own variant, with the start's floorplan
ECO_FLOW_ARGS = FLOW_VARIANT=eco FLOORPLAN_DIR=$(CURDIR)/$(START_FLOORPLAN)
ECO_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(LEFS) $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
ECO_FUNCTION_LIBS = $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_LVT_SS_nldm_*.lib.gz) \
                    $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_SLVT_SS_nldm_*.lib.gz)
# the touched nets are routed on M2 to M4 only, so that V4 and the masks
# above it stay as they are
ECO_BOTTOM_LAYER = M2
ECO_TOP_LAYER = M4

.PHONY: start eco

build/stamps/start: FORCE
	$(call stamp,/dev/null,$(START_COMMIT) threads 6)

$(STAMPS)/eco: FORCE
	$(call stamp,flow/eco_cones.py flow/eco_nets.py flow/eco_metal.tcl flow/eco_route.tcl flow/eco_splice.py flow/eco_load.tcl,$(ECO_BOTTOM_LAYER) $(ECO_TOP_LAYER) threads $(THREADS))

# the start, whose DEF must be the one recorded for eco_2 (flow/start.sha256);
# the hash is checked again by every stage that reads the start
start: $(START_DEF)
	cd $(START_DIR)/src && sha256sum -c $(CURDIR)/flow/start.sha256
$(START_DEF): build/stamps/start
	rm -rf $(START_DIR) && mkdir -p $(START_DIR)/src
	git archive $(START_COMMIT) | tar -x -C $(START_DIR)/src
	# release 1.3's scripts hand their own build GIT_DIR=$$CURDIR/.git, so the
	# exported tree gets a link to this repository's
	ln -s $(realpath .git) $(START_DIR)/src/.git
	GIT_DIR=$(CURDIR)/.git $(MAKE) --no-print-directory -C $(START_DIR)/src final THREADS=6 > $(START_DIR)/build.log 2>&1 \
		|| { tail -30 $(START_DIR)/build.log; exit 1; }

# the derivative's frozen start: release 2.0's routed layout (run route_11),
# rebuilt from its commit with its own scripts at six threads, whose DEF must
# be route_11's (flow/start_2_0.sha256)
START_2_0_COMMIT = a294aea
START_2_0_DIR = build/start_2_0

build/stamps/start_2_0: FORCE
	$(call stamp,/dev/null,$(START_2_0_COMMIT) threads 6)

.PHONY: start_2_0
start_2_0: $(START_2_0_DIR)/src/build/final/$(TOP).def
	cd $(START_2_0_DIR)/src && sha256sum -c $(CURDIR)/flow/start_2_0.sha256
$(START_2_0_DIR)/src/build/final/$(TOP).def: build/stamps/start_2_0
	rm -rf $(START_2_0_DIR) && mkdir -p $(START_2_0_DIR)/src
	git archive $(START_2_0_COMMIT) | tar -x -C $(START_2_0_DIR)/src
	ln -s $(realpath .git) $(START_2_0_DIR)/src/.git
	GIT_DIR=$(CURDIR)/.git $(MAKE) --no-print-directory -C $(START_2_0_DIR)/src final THREADS=6 > $(START_2_0_DIR)/build.log 2>&1 \
		|| { tail -30 $(START_2_0_DIR)/build.log; exit 1; }

# changed registers, the nets that the patch reads, the spare gates wired in,
# the touched nets routed alone, and their wiring put into the start's
eco: $(ECO_ROUTE_DB)
$(ECO_ROUTE_DB): $(START_DEF) $(SYNTH_NETLIST) $(STAMPS)/eco
	cd $(START_DIR)/src && sha256sum -c --quiet $(CURDIR)/flow/start.sha256
	rm -rf $(ECO_RESULTS) $(ECO_REPORTS) $(ECO_DIR) && mkdir -p $(ECO_RESULTS) $(ECO_REPORTS) $(ECO_DIR)
	cp $(START_RESULTS)/6_final.odb $(ECO_RESULTS)/eco_0_start.odb
	cp $(START_RESULTS)/6_final.sdc $(ECO_RESULTS)/5_route.sdc
	cp $(START_CHAINS) $(ECO_REPORTS)/scan_chains_eco.txt
	python3 flow/eco_cones.py --old $(START_NETLIST) --new $(SYNTH_NETLIST) $(foreach lib,$(SYNTH_LIBS),--lib $(lib)) \
		--report $(ECO_DIR)/cones.txt
	python3 flow/eco_nets.py --netlist $(START_DIR)/src/build/final/$(TOP).v --def $(START_DEF) \
		$(foreach lib,$(ECO_FUNCTION_LIBS),--lib $(lib)) --cluster spare_ring_sync --cones $(ECO_DIR)/cones.txt \
		--tcl $(ECO_DIR)/nets.tcl > $(ECO_DIR)/nets.txt
	ECO_START_DB=$(ECO_RESULTS)/eco_0_start.odb ECO_NETS=$(ECO_DIR)/nets.tcl ECO_RESULTS=$(ECO_RESULTS) \
		ECO_REPORTS=$(ECO_REPORTS) ECO_OPEN_DEF=$(ECO_DIR)/open.def $(call run_pnr,flow/eco_metal.tcl,$(ECO_DIR)/metal.log)
	ECO_LEFS="$(ECO_LEFS)" ECO_OPEN_DEF=$(ECO_DIR)/open.def ECO_TOUCHED=$(ECO_REPORTS)/eco_touched.txt \
		ECO_ROUTED_DEF=$(ECO_DIR)/routed.def ECO_REPORTS=$(ECO_REPORTS) ECO_BOTTOM_LAYER=$(ECO_BOTTOM_LAYER) \
		ECO_TOP_LAYER=$(ECO_TOP_LAYER) $(call run_pnr,flow/eco_route.tcl,$(ECO_DIR)/route.log)
	python3 flow/eco_splice.py --open $(ECO_DIR)/open.def --routed $(ECO_DIR)/routed.def \
		--touched $(ECO_REPORTS)/eco_touched.txt --out $(ECO_DIR)/spliced.def
	ECO_LEFS="$(ECO_LEFS)" ECO_SPLICED_DEF=$(ECO_DIR)/spliced.def ECO_ROUTE_DB=$(ECO_RESULTS)/eco_4_spliced.odb \
		$(call run_pnr,flow/eco_load.tcl,$(ECO_DIR)/load.log)
	cp $(ECO_RESULTS)/eco_4_spliced.odb $@
	@grep "^eco" $(ECO_DIR)/metal.log $(ECO_DIR)/route.log
