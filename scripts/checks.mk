# scan shift through every chain
SCAN_NETLIST ?= $(PLACE_DIR)/$(TOP).v
SCAN_CHAINS ?= $(PLACE_DIR)/scan_chains.txt
SCAN_DIR = $(LAYOUT_DIR)/scan_shift
CELL_MODEL_DIR = $(PLATFORM_DIR)/verilog/stdcell
CELL_MODELS = $(addprefix $(CELL_MODEL_DIR)/,asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v \
              asap7sc7p5t_OA_RVT_TT_201020.v asap7sc7p5t_SEQ_RVT_TT_220101.v asap7sc7p5t_SIMPLE_RVT_TT_201020.v empty.v)

# The kit models its cells at regular Vt only, so a run-time copy is renamed
# for each Vt that the netlist uses.
$(SCAN_DIR)/cells.v: $(CELL_MODELS)
	@mkdir -p $(@D)
	for vt in R L SL; do sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $(CELL_MODELS); done > $@.new
	mv $@.new $@

.PHONY: scan_shift loop_report port_skew scan_enable_report memory_read_report
scan_shift: $(SCAN_DIR)/cells.v
	test -s $(SCAN_NETLIST)
	python3 scripts/scan_lengths.py $(SCAN_CHAINS) > $(SCAN_DIR)/lengths.args
	$(call run_netlist_sim,$(SCAN_DIR)/scan_shift.log,scan_shift_tb,tb/scan_shift_tb.sv $(SCAN_NETLIST) tests/models/*.sv -v $(SCAN_DIR)/cells.v $$(cat $(SCAN_DIR)/lengths.args)) \
		|| { tail -25 $(SCAN_DIR)/scan_shift.log; exit 1; }
	@grep "^chain" $(SCAN_DIR)/scan_shift.log
	@grep "SCAN SHIFT PASS" $(SCAN_DIR)/scan_shift.log

# a saved layout for the timing checks: the placement DEF now, the routed DEF and SPEF later
CHECK_DEF ?= $(PLACE_DEF)
CHECK_SPEF ?=
CHECK_SDC ?= $(FUNC_SDC_FILES)
CHECK_DIR = $(LAYOUT_DIR)/checks
CHECK_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(LEFS) $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
FAST_LIBS = $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_LVT_FF_nldm_*.lib*) \
            $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_SLVT_FF_nldm_*.lib*) \
            $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_RVT_FF_nldm_220123.lib \
            $(foreach master,$(MEMORY_MASTERS),$(PLATFORM_DIR)/lib/NLDM/$(master).lib)
FAST_LIBS := $(filter-out %FAKE.lib,$(FAST_LIBS))
CHECK_ENV = CHECK_DEF=$(CHECK_DEF) CHECK_SPEF="$(CHECK_SPEF)" CHECK_LEFS="$(CHECK_LEFS)" CHECK_SDC="$(CHECK_SDC)" \
            CHECK_LIBS_ss="$(SLOW_LIBS)" CHECK_LIBS_ff="$(FAST_LIBS)" PLATFORM_DIR=$(PLATFORM_DIR)

# a routed layout is timed with its clock tree, a placed one with ideal clocks;
# the E7 loop's target applies to a routed one
CLOCK_TREE ?= 0
LOOP_TARGET ?= 0

# E7 loop slack and SLVT share at the slow corner
loop_report:
	@mkdir -p $(CHECK_DIR)
	test -s $(CHECK_DEF)
	CHECK_CORNERS=ss CLOCK_TREE=$(CLOCK_TREE) LOOP_TARGET=$(LOOP_TARGET) $(CHECK_ENV) $(call run_pnr,scripts/loop_report.tcl,$(CHECK_DIR)/loop_report.log)
	@sed -n '/^E7 loop/,$$p' $(CHECK_DIR)/loop_report.log
	@grep -q "^PASS loop" $(CHECK_DIR)/loop_report.log

# scan_en's arrival at the scan enables in the shift mode, at the slow corner,
# with the clock tree on a routed layout (CLOCK_TREE=1)
scan_enable_report:
	@mkdir -p $(CHECK_DIR)
	test -s $(CHECK_DEF)
	CHECK_CORNERS=ss CLOCK_TREE=$(CLOCK_TREE) $(CHECK_ENV) CHECK_SDC="$(SHIFT_SDC_FILES)" $(call run_pnr,scripts/scan_enable_report.tcl,$(CHECK_DIR)/scan_enable_report.log)
	@sed -n '/^scan_en at/,$$p' $(CHECK_DIR)/scan_enable_report.log
	@grep -q "^PASS scan_en" $(CHECK_DIR)/scan_enable_report.log

# clock arrival of the port registers against the mean of their clock
# Before the clock tree the clocks stay ideal, and the check only proves that it runs.
port_skew:
	@mkdir -p $(CHECK_DIR)
	test -s $(CHECK_DEF)
	CHECK_CORNERS="ss ff" CLOCK_TREE=$(CLOCK_TREE) $(CHECK_ENV) $(call run_pnr,scripts/port_skew.tcl,$(CHECK_DIR)/port_skew.log)
	@sed -n '/^port registers/,$$p' $(CHECK_DIR)/port_skew.log
	@grep -q "^PASS port skew" $(CHECK_DIR)/port_skew.log

# hold slack drift from the estimate of the last repair (global route) to a
# sign-off run; for the ECO, its repair database and the start's constraints
DRIFT_SIGNOFF ?= build/signoff/$(LEVEL)
DRIFT_DB ?= $(if $(filter eco,$(LAYOUT_VARIANT)),$(ECO_RESULTS)/eco_5_repair.odb,$(RESULTS)/5_1_grt.odb)
DRIFT_SDC ?= $(if $(filter eco,$(LAYOUT_VARIANT)),$(ECO_RESULTS)/eco_0_start.sdc,$(RESULTS)/5_1_grt.sdc)
.PHONY: hold_drift
hold_drift:
	@mkdir -p $(CHECK_DIR)
	STAGE_DB=$(DRIFT_DB) HOLD_SDC=$(DRIFT_SDC) HOLD_LIBS="$(FAST_LIBS)" HOLD_LIBS_SLOW="$(SLOW_LIBS)" HOLD_PARASITICS=global_route \
		HOLD_TSV=$(CHECK_DIR)/hold_grt_ff.tsv PLATFORM_DIR=$(PLATFORM_DIR) SCAN_EN_FREE=1 \
		$(call run_pnr,scripts/hold_slacks.tcl,$(CHECK_DIR)/hold_slacks.log)
	python3 scripts/hold_drift.py $(CHECK_DIR)/hold_grt_ff.tsv $(DRIFT_SIGNOFF) --corner FF

# insertion delay and skew of the routed clock tree, one corner a session
CLOCK_CORNERS ?= ss ff
.PHONY: clock_report
clock_report:
	@mkdir -p $(CHECK_DIR)
	test -s $(CHECK_DEF)
	@test -s "$(CHECK_SPEF)" || { echo "FAIL: clock_report needs the routed SPEF in CHECK_SPEF"; exit 1; }
	for corner in $(CLOCK_CORNERS); do \
		CHECK_CORNERS=$$corner $(CHECK_ENV) $(call run_pnr,scripts/clock_report.tcl,$(CHECK_DIR)/clock_report_$$corner.log); \
		sed -n '/^clock tree/,$$p' $(CHECK_DIR)/clock_report_$$corner.log; \
		grep -q "^clock report done" $(CHECK_DIR)/clock_report_$$corner.log || exit 1; \
	done

# worst hold slack through each hold buffer of the routed layout, one corner and
# mode a session, in bands beyond sign-off's bound of 0
SURVEY_CORNERS ?= ss ff
.PHONY: hold_survey
hold_survey:
	@mkdir -p $(CHECK_DIR)
	test -s $(CHECK_DEF)
	@test -s "$(CHECK_SPEF)" || { echo "FAIL: hold_survey needs the routed SPEF in CHECK_SPEF"; exit 1; }
	rm -f $(CHECK_DIR)/hold_survey_*.tsv
	for mode in func shift; do for corner in $(SURVEY_CORNERS); do \
		$(CHECK_ENV) CHECK_CORNERS=$$corner CHECK_SDC="constraints/drivers.sdc constraints/$${mode}_timing.sdc" SURVEY_NAMES='hold[0-9]+' \
		SURVEY_TSV=$(CHECK_DIR)/hold_survey_$${mode}_$$corner.tsv \
		$(call run_pnr,scripts/hold_survey.tcl,$(CHECK_DIR)/hold_survey_$${mode}_$$corner.log) || exit 1; \
		grep "^hold survey done" $(CHECK_DIR)/hold_survey_$${mode}_$$corner.log || exit 1; \
	done; done
	python3 scripts/hold_survey.py $(CHECK_DIR)/hold_survey_*.tsv

# the typical-only derate on every macro's read arc, at the slow corner
memory_read_report:
	@mkdir -p $(CHECK_DIR)
	test -s $(CHECK_DEF)
	CHECK_CORNERS=ss CLOCK_TREE=1 $(CHECK_ENV) $(call run_pnr,scripts/memory_read_report.tcl,$(CHECK_DIR)/memory_read_report.log)
	@sed -n '/^memory read arcs/,$$p' $(CHECK_DIR)/memory_read_report.log
	@grep -q "^PASS memory derate" $(CHECK_DIR)/memory_read_report.log

# every port transfer, ready level and ring byte of each bench run, on release
# 2.0's RTL and on the variant's, compared cycle by cycle. TRANSFER_FAULT names
# a patch that is applied to a copy of the variant's RTL in build/.
TRANSFER_FAULT ?=
TRANSFER_JOBS = 4
TRANSFER_DIR = build/transfer$(if $(TRANSFER_FAULT),_$(basename $(notdir $(TRANSFER_FAULT))))
TRANSFER_RUNS := $(shell python3 scripts/transfer_compare.py runs design.json)
BENCH_SECONDS = $(shell python3 -c 'import json; print(json.load(open("design.json"))["bench"]["seconds"])')
design_files = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(1)"))["$(2)"]))')
BENCH_SIM_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
PROBE_FILES = tests/models/*.sv tests/transfer_probe.sv
RELEASE_SIM_FILES = $(BENCH_SIM_FILES) $(call design_files,design.json,files) $(PROBE_FILES)
VARIANT_SIM_FILES = $(BENCH_SIM_FILES) $(addprefix $(if $(TRANSFER_FAULT),$(TRANSFER_DIR)/copy/),$(call design_files,design_256x256.json,files)) $(PROBE_FILES)
TRANSFER_RECORDS = $(foreach side,release variant,$(foreach run,$(TRANSFER_RUNS),$(TRANSFER_DIR)/$(side)/run_$(run).rec))

$(TRANSFER_DIR)/release/run_%.rec: FORCE
	@mkdir -p $(@D)
	$(call run_probe_sim,$(@:.rec=.log),$@,$(@:.rec=.status),$(RELEASE_SIM_FILES),$(shell python3 scripts/transfer_compare.py plusargs design.json $*),$(BENCH_SECONDS))

$(TRANSFER_DIR)/variant/run_%.rec: FORCE
	@mkdir -p $(@D)
	$(call run_probe_sim,$(@:.rec=.log),$@,$(@:.rec=.status),$(VARIANT_SIM_FILES),$(shell python3 scripts/transfer_compare.py plusargs design.json $*),$(BENCH_SECONDS))

.PHONY: transfer_compare transfer_records
transfer_records: $(TRANSFER_RECORDS)

transfer_compare:
	@rm -rf $(TRANSFER_DIR) && mkdir -p $(TRANSFER_DIR)
	$(if $(TRANSFER_FAULT),mkdir -p $(TRANSFER_DIR)/copy && cp -r rtl $(TRANSFER_DIR)/copy/ && patch -s -p1 -d $(TRANSFER_DIR)/copy < $(TRANSFER_FAULT))
	@$(MAKE) --no-print-directory -j $(TRANSFER_JOBS) transfer_records TRANSFER_FAULT=$(TRANSFER_FAULT) > $(TRANSFER_DIR)/runs.log 2>&1
	python3 scripts/transfer_compare.py compare design.json $(TRANSFER_DIR)/release $(TRANSFER_DIR)/variant > $(TRANSFER_DIR)/compare.txt; \
		status=$$?; cat $(TRANSFER_DIR)/compare.txt; exit $$status
