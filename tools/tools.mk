# tool commands for synthesis, place and route, and equivalence
SYNTH_EXE ?= gatesyn
PNR_EXE ?= /usr/local/bin/laypnr
EQUIV_EXE ?= eqcheck
THREADS ?= 6

NLDM = $(FLOW_HOME)/platforms/asap7/lib/NLDM
SYNTH_LIBS = $(NLDM)/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz \
             $(NLDM)/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz \
             $(NLDM)/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz \
             $(NLDM)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
             $(NLDM)/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz \
             $(NLDM)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib \
             $(foreach master,$(MEMORY_MASTERS),$(NLDM)/$(master).lib)

# DFFHQx4 has no scan twin, so flops map to DFFHQN; the RVT library only
# serves the instantiated clock gate
SYNTH_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* *_ASAP7_75t_R

# RTL to netlist: run_synth NETLIST STAGES REPORTS
define run_synth
SYNTH_THREADS=$(THREADS) SYNTH_LIBS="$(SYNTH_LIBS)" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
DESIGN_TOP=$(TOP) SYNTH_RTL="$(RTL_FILES)" SYNTH_SDC="$(FUNC_SDC_FILES)" \
SYNTH_NETLIST=$(1) SYNTH_STAGES=$(2) SYNTH_REPORTS=$(3) \
$(SYNTH_EXE) tools/synth.tcl > $(3)/synth.log 2>&1 || { tail -20 $(3)/synth.log; exit 1; }
endef

# options that laypnr has and OpenROAD lacks, which the layout scripts take
# through their variables: CTS_ARGS bounds the tree's skew in ps, so that gated
# branches are balanced against the rest (laypnr's tree builder spends skew on
# timing without it); HOLD_REPAIR_ARGS lets repair_timing pad only the ends
# that miss the hold margin, where by default it also keeps slack in hand at
# ends that meet it
PNR_CTS_ARGS = -max_skew 20
PNR_HOLD_ARGS = -hold_missed_only

# the stock flow Makefile with the router as its OpenROAD; the copied netlist
# and constraints count as made, so that no stage synthesizes again
FLOW_RUN = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
           DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(CURDIR)/$(LAYOUT_DIR)/flow FLOORPLAN_DIR=$(FLOORPLAN_DIR) \
           OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(THREADS) DONT_USE_CELLS="$(FLOW_DONT_USE)" \
           CTS_ARGS="$(PNR_CTS_ARGS)" HOLD_REPAIR_ARGS="$(PNR_HOLD_ARGS)" \
           PROJECT_NETLIST=$(SYNTH_NETLIST) MEMORY_MASTERS="$(MEMORY_MASTERS)" \
           -o $(RESULTS)/1_2_yosys.v -o $(RESULTS)/1_2_yosys.sdc

# a Tcl script of the layout's commands on a saved database: run_pnr SCRIPT LOG
define run_pnr
$(PNR_EXE) -exit -no_splash -threads $(THREADS) $(1) > $(2) 2>&1 || { tail -30 $(2); exit 1; }
endef

# equivalence of the placed netlist to the RTL, with scan held off: run_equiv FOLDER
# the job lets an x of the reference take any value, which would also hide an
# undriven net or a z, so the findings must name neither
define run_equiv
$(SYNTH_EXE) ref --top $(TOP) $(foreach lib,$(SYNTH_LIBS),--lib $(lib)) --remove-port scan_out \
	-o $(1)/in/ref.v --findings $(1)/in/ref.found $(RTL_FILES) > $(1)/ref.log 2>&1 || { tail -20 $(1)/ref.log; exit 1; }
grep -E '^(undriven|z) ' $(1)/in/ref.found; test $$? -eq 1 || { echo "FAIL: undriven nets or z in the reference"; exit 1; }
sed -e 's|@TOP@|$(TOP)|g' -e 's|@LIBS@|$(subst $(eval) ,$(comma) ,$(strip $(EQUIV_LIBS)))|' \
	-e 's|@THREADS@|$(THREADS)|' tools/equiv.yaml > $(1)/job.yaml
cd $(1) && $(EQUIV_EXE) --config job.yaml > equiv.log 2>&1; status=$$?; tail -5 equiv.log; exit $$status
endef
comma := ,
EQUIV_LIBS = $(NLDM)/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz \
             $(NLDM)/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz \
             $(NLDM)/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz \
             $(NLDM)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
             $(NLDM)/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz \
             $(NLDM)/asap7sc7p5t_AO_SLVT_SS_nldm_211120.lib.gz \
             $(NLDM)/asap7sc7p5t_INVBUF_SLVT_SS_nldm_220122.lib.gz \
             $(NLDM)/asap7sc7p5t_OA_SLVT_SS_nldm_211120.lib.gz \
             $(NLDM)/asap7sc7p5t_SEQ_SLVT_SS_nldm_220123.lib \
             $(NLDM)/asap7sc7p5t_SIMPLE_SLVT_SS_nldm_211120.lib.gz \
             $(NLDM)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib \
             $(foreach master,$(MEMORY_MASTERS),$(NLDM)/$(master).lib)

# four-state reset check of the RTL: run_xcheck LOG EXTRA_ARGS
SIM_EXE ?= poppy
SEQ_MODEL = $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
define run_xcheck
$(SIM_EXE) sim tb/xcheck_tb.sv $(RTL_FILES) tests/models/*.sv -v $(SEQ_MODEL) --top xcheck_tb --seed 1 $(2) > $(1) 2>&1
endef

# gate-level run of a netlist from X with the cell models untimed: run_netlist_sim LOG TOP FILES
define run_netlist_sim
$(SIM_EXE) sim $(3) --top $(2) --seed 1 -nospecify > $(1) 2>&1
endef

# equivalence of a synthesized netlist with an earlier release's RTL, clock
# gates taken as the enables of their registers: run_rtl_equiv FOLDER GOLDEN_FILES
# the golden's assertions are left out, because the reference writer does not
# take the concurrent ones
define run_rtl_equiv
$(SYNTH_EXE) ref --top $(TOP) $(foreach lib,$(SYNTH_LIBS),--lib $(lib)) --remove-port scan_out --ignore-assertions \
	-o $(1)/in/golden.v --findings $(1)/in/golden.found $(2) > $(1)/ref.log 2>&1 || { tail -20 $(1)/ref.log; exit 1; }
grep -E '^(undriven|z) ' $(1)/in/golden.found; test $$? -eq 1 || { echo "FAIL: undriven nets or z in the reference"; exit 1; }
sed -e 's|@TOP@|$(TOP)|g' -e 's|@LIBS@|$(subst $(eval) ,$(comma) ,$(strip $(EQUIV_LIBS)))|' \
	-e 's|@THREADS@|$(THREADS)|' tools/rtl_equiv.yaml > $(1)/job.yaml
cd $(1) && $(EQUIV_EXE) --config job.yaml > equiv.log 2>&1; status=$$?; tail -3 equiv.log; exit $$status
endef

# equivalence of surviving sign-off mutants with the RTL, beside a control
# mutant that has to differ; this file is read ahead of the Makefile's first
# target, so the default goal is put back
mutant_equiv_goal := $(.DEFAULT_GOAL)
.PHONY: mutant_equiv
mutant_equiv:
	SYNTH_EXE=$(SYNTH_EXE) EQUIV_EXE=$(EQUIV_EXE) THREADS=$(THREADS) \
	SYNTH_LIBS="$(SYNTH_LIBS)" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" tools/mutant_equiv.sh
.DEFAULT_GOAL := $(mutant_equiv_goal)

# bench run with the port probe bound into the top, on one thread, with its
# exit status beside the log (124 at the time limit):
# run_probe_sim LOG RECORD STATUS FILES PLUSARGS SECONDS
define run_probe_sim
timeout $(6) $(SIM_EXE) sim $(4) -v $(SEQ_MODEL) --top bipred_eval_tb --seed 1 --threads 1 --build-threads 1 \
	+transfer_record=$(2) $(5) > $(1) 2>&1; echo $$? > $(3)
endef
