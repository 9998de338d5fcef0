TOP = bipred_eval
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
RESULTS = $(CURDIR)/build/flow/results/asap7/$(TOP)/base
REPORTS = $(CURDIR)/build/flow/reports/asap7/$(TOP)/base
FLOORPLAN_DIR = $(CURDIR)/build/flow/floorplan
PLACE_DIR = build/place
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null || ls rtl/*.sv)
# the functional constraints and the files that they read
FUNC_SDC_FILES = constraints/drivers.sdc constraints/func_timing.sdc
FUNC_SDC = constraints/func.sdc $(FUNC_SDC_FILES)

include tools/tools.mk
include flow/cells.mk

LEFS = $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
       $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
       $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
       $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
SLOW_LIBS = $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_LVT_SS_nldm_*.lib*) \
            $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_SLVT_SS_nldm_*.lib*) \
            $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib \
            $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
            $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib
SLOW_LIBS := $(filter-out %FAKE.lib,$(SLOW_LIBS))

.PHONY: all synth floorplan place picture equiv rtl_equiv early flowcheck checks xcheck ci clean FORCE
all: place

# each stage's stamp holds the hashes of its inputs and settings, the thread
# count among them, since a run repeats exactly only at a fixed count. It is
# rewritten only when they change, so a stage is redone only then.
define stamp
@mkdir -p $(@D)
@{ sha256sum $(1); echo '$(2)'; } > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$@ changed"; fi
endef

build/stamps/synth: FORCE
	$(call stamp,$(RTL_FILES) $(FUNC_SDC) tools/synth.tcl tools/tools.mk,$(RTL_FILES) $(SYNTH_DONT_USE) threads $(THREADS))

build/stamps/floorplan: FORCE
	$(call stamp,flow/config.mk flow/cells.mk flow/outline.json flow/floorplan.py flow/macro_place.tcl flow/io.tcl flow/pin_table.txt flow/pdn.tcl flow/scan_swap.tcl flow/measure_floorplan.tcl,$(FLOW_DONT_USE) threads $(THREADS))

build/stamps/place: FORCE
	$(call stamp,flow/scan_procs.tcl flow/scan_stitch.tcl flow/scan_enable.tcl flow/place_repair.tcl flow/write_views.tcl,threads $(THREADS))

# synthesis
SYNTH_NETLIST = build/synth/$(TOP).v
synth: $(SYNTH_NETLIST)
$(SYNTH_NETLIST): build/stamps/synth
	@rm -rf build/synth && mkdir -p build/synth
	$(call run_synth,$@.new,build/synth/stages,build/synth)
	@mv $@.new $@
	@grep -E "FLOW-040" build/synth/synth.log || true

# floorplan on the outline fixed at RTL freeze
FLOORPLAN_DB = $(RESULTS)/2_floorplan.odb
floorplan: $(FLOORPLAN_DB)
$(FLOORPLAN_DB): $(SYNTH_NETLIST) build/stamps/floorplan
	@mkdir -p $(RESULTS) $(FLOORPLAN_DIR)
	@rm -f $(RESULTS)/1_* $(RESULTS)/2_* $(RESULTS)/3_*
	cp $(SYNTH_NETLIST) $(RESULTS)/1_2_yosys.v
	cp constraints/func.sdc $(RESULTS)/1_2_yosys.sdc
	python3 flow/floorplan.py --netlist $(SYNTH_NETLIST) $(foreach lef,$(LEFS),--lef $(lef)) --outline flow/outline.json --out $(FLOORPLAN_DIR)
	$(FLOW_RUN) floorplan > build/flow/floorplan.log 2>&1 || { tail -30 build/flow/floorplan.log; exit 1; }
	FLOORPLAN_DB=$@ MEASURED_JSON=$(FLOORPLAN_DIR)/measured.json $(call run_pnr,flow/measure_floorplan.tcl,build/flow/measure.log)
	python3 scripts/check_outline.py flow/outline.json --measured $(FLOORPLAN_DIR)/measured.json

# global placement with the scan chains stitched
GLOBAL_PLACE_DB = $(RESULTS)/3_3_place_gp.odb
$(GLOBAL_PLACE_DB): $(FLOORPLAN_DB) build/stamps/place
	@rm -f $(RESULTS)/3_*
	$(FLOW_RUN) $@ > build/flow/global_place.log 2>&1 || { tail -30 build/flow/global_place.log; exit 1; }

# placement with timing repair, DEF and netlist
PLACE_DB = $(RESULTS)/3_6_place_repair_timing.odb
PLACE_DEF = $(PLACE_DIR)/$(TOP).def
place: $(PLACE_DEF) checks picture
$(PLACE_DEF): $(GLOBAL_PLACE_DB)
	@mkdir -p $(PLACE_DIR)
	$(FLOW_RUN) $(RESULTS)/3_5_place_dp.odb $(RESULTS)/3_place.sdc > build/flow/place.log 2>&1 || { tail -30 build/flow/place.log; exit 1; }
	$(FLOW_RUN) run RUN_SCRIPT=$(CURDIR)/flow/place_repair.tcl RUN_LOG_NAME_STEM=3_6_place_repair_timing \
		>> build/flow/place.log 2>&1 || { tail -30 build/flow/place.log; exit 1; }
	STAGE_DB=$(PLACE_DB) VIEW_DIR=$(PLACE_DIR) VIEW_SDC=$(RESULTS)/3_place.sdc VIEW_LIBS="$(SLOW_LIBS)" DESIGN_NAME=$(TOP) \
		PLATFORM_DIR=$(PLATFORM_DIR) $(call run_pnr,flow/write_views.tcl,$(PLACE_DIR)/views.log)
	cp $(REPORTS)/scan_chains.txt $(PLACE_DIR)/scan_chains.txt
	@head -3 $(PLACE_DIR)/timing.txt

# checks of the placed design against the floorplan and scan targets
checks: $(PLACE_DEF)
	python3 scripts/check_outline.py flow/outline.json --measured $(FLOORPLAN_DIR)/measured.json
	python3 scripts/check_macros.py $(PLACE_DEF) $(FLOORPLAN_DIR)/floorplan.json
	python3 scripts/check_pins.py $(PLACE_DEF) $(FLOORPLAN_DIR)/floorplan.json
	python3 scripts/check_layers.py $(PLACE_DEF) flow/config.mk
	python3 scripts/check_vt.py $(PLACE_DEF)
	python3 scripts/check_scan.py $(PLACE_DIR)/$(TOP).v

# layout picture
picture: $(PLACE_DIR)/$(TOP).png
$(PLACE_DIR)/$(TOP).png: $(PLACE_DEF)
	QT_QPA_PLATFORM=offscreen DEF=$(PLACE_DEF) LEFS="$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(LEFS) $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef" \
		IMAGE=$@ openroad -exit -no_splash flow/picture.tcl > $(PLACE_DIR)/picture.log 2>&1 || { tail -20 $(PLACE_DIR)/picture.log; exit 1; }

# the flow through global placement, held to the constraints of both modes;
# a name in the constraints that matches nothing shows as a warning of the reader
flowcheck: $(GLOBAL_PLACE_DB)
	STAGE_DB=$(FLOORPLAN_DB) $(call run_pnr,flow/grid_check.tcl,build/flow/flowcheck_grid.log)
	@tail -1 build/flow/flowcheck_grid.log
	for mode in func shift; do \
		STAGE_DB=$(GLOBAL_PLACE_DB) CHECK_MODE=$$mode CHECK_SDC=constraints/$$mode.sdc CHECK_LIBS="$(SLOW_LIBS)" \
			$(call run_pnr,flow/flowcheck.tcl,build/flow/flowcheck_$$mode.log); \
		if grep -E "STA-[0-9]+\] .*(not found|does nothing)" build/flow/flowcheck_$$mode.log; then \
			echo "FAIL: the $$mode constraints name what does not exist"; exit 1; fi; \
		tail -1 build/flow/flowcheck_$$mode.log; \
	done

# equivalence of the placed netlist with the RTL
EQUIV_DIR = $(realpath build)/equiv
equiv: $(PLACE_DEF)
	@rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/in
	cp -r build/synth/stages $(EQUIV_DIR)/in/stages
	python3 flow/strip_scan_outputs.py $(PLACE_DIR)/$(TOP).v $(EQUIV_DIR)/in/net.v
	$(call run_equiv,$(EQUIV_DIR))

# equivalence of the synthesized netlist with the RTL of release 1.0, which
# power recovery must keep; clock gates count as the enables of their
# registers. The memories are compared as boxes at their pins, so their gated
# clocks would differ; they are clocked from clk in the compared copy, and
# the gates are covered by the bench and the wrappers' assertion.
RELEASE_BASE ?= 3cf2201
RTL_EQUIV_DIR = $(realpath build)/rtl_equiv
rtl_equiv: $(SYNTH_NETLIST)
	@rm -rf $(RTL_EQUIV_DIR) && mkdir -p $(RTL_EQUIV_DIR)/in $(RTL_EQUIV_DIR)/golden
	git archive $(RELEASE_BASE) rtl design.json | tar -x -C $(RTL_EQUIV_DIR)/golden
	cp -r build/synth/stages $(RTL_EQUIV_DIR)/in/stages
	python3 flow/strip_scan_outputs.py $(SYNTH_NETLIST) $(RTL_EQUIV_DIR)/full.v
	python3 scripts/bypass_memory_gates.py $(RTL_EQUIV_DIR)/full.v $(RTL_EQUIV_DIR)/in/net.v
	$(call run_rtl_equiv,$(RTL_EQUIV_DIR),$(addprefix $(RTL_EQUIV_DIR)/golden/,$(shell git show $(RELEASE_BASE):design.json | python3 -c 'import json, sys; print(" ".join(json.load(sys.stdin)["files"]))')))

# the sign-off command's early checks on the placed DEF
early: $(PLACE_DEF)
	signoff run signoff/$(TOP).toml --early $(PLACE_DEF)

# the continuous-integration steps, which the README names as the test command
ci:
	python3 scripts/ci_steps.py

# no control output unknown after either reset, in four-state simulation
xcheck:
	@mkdir -p build/xcheck
	$(call run_xcheck,build/xcheck/xcheck.log,) || { tail -20 build/xcheck/xcheck.log; exit 1; }
	@grep "XCHECK PASS" build/xcheck/xcheck.log

# proof that CU_COUNT and REFINE_WINS wrap at 2^32 and that a snapshot
# carries them, on ring_sync from any counter value
.PHONY: wrap_proof
wrap_proof:
	@mkdir -p build/wrap_proof
	sby -f --prefix build/wrap_proof/ring_wrap tb/ring_wrap.sby > build/wrap_proof/sby.log 2>&1 || { grep -E "summary|DONE" build/wrap_proof/sby.log; exit 1; }
	@grep -E "DONE" build/wrap_proof/sby.log

FORCE:

clean:
	rm -rf build/synth build/flow build/place build/equiv build/stamps build/signoff build/handoff
include scripts/checks.mk

include flow/layout.mk
include flow/eco.mk
include flow/handoff.mk
