HANDOFF_DIR ?= $(LAYOUT_DIR)/handoff
HANDOFF_DB ?= $(FINAL_RESULTS)/6_final.odb
HANDOFF_NETLIST ?= $(FINAL_RESULTS)/6_final.v
HANDOFF_GDS ?= $(FINAL_RESULTS)/6_final.gds
HANDOFF_CHAINS ?= $(FINAL_DIR)/scan_chains.txt
HANDOFF_SIGNOFF ?= build/signoff/$(LEVEL)
# sign-off's extraction of each corner, which the views and the SPEF copies take
signoff_spef = $(HANDOFF_SIGNOFF)/parasitics/$(1).spef
# the stage that writes the files above; empty where they are given from elsewhere
HANDOFF_FROM ?= $(FINAL_DEF)
HANDOFF_MODES = func shift
HANDOFF_CORNERS = SS TT FF
HANDOFF_REPORTS = $(HANDOFF_DIR)/reports
HANDOFF_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(LEFS) $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef

lower = $(shell echo $(1) | tr A-Z a-z)
handoff_lib = $(HANDOFF_DIR)/$(TOP)_$(1)_$(call lower,$(2)).lib
HANDOFF_LIBS = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_lib,$(mode),$(corner))))
HANDOFF_SDCS = $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/$(TOP)_$(mode).sdc)
HANDOFF_LEF = $(HANDOFF_DIR)/$(TOP).lef
HANDOFF_SPEFS = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(TOP)_$(call lower,$(corner)).spef)
HANDOFF_COPIES = $(HANDOFF_DIR)/$(TOP).gds $(HANDOFF_DIR)/$(TOP).v $(HANDOFF_SPEFS) $(HANDOFF_DIR)/scan_chains.txt
HANDOFF_INPUTS = $(HANDOFF_FROM) $(HANDOFF_DB) $(foreach corner,$(HANDOFF_CORNERS),$(call signoff_spef,$(corner))) flow/handoff_views.tcl \
	constraints/drivers.sdc

# the environment of a session in a mode at some corners: view_env MODE CORNERS
view_env = DESIGN_NAME=$(TOP) VIEW_MODE=$(1) VIEW_CORNERS="$(2)" VIEW_CONSTRAINTS=constraints/$(1)_timing.sdc \
	VIEW_DRIVERS=constraints/drivers.sdc VIEW_DB=$(HANDOFF_DB) \
	$(foreach corner,$(2),VIEW_SPEF_$(corner)=$(call signoff_spef,$(corner)) VIEW_LIBS_$(corner)="$(call corner_libs,$(corner))")

# the abstract and a mode's Liberty views read in a top with the kit's libraries: read_back MODE
read_back = DESIGN_NAME=$(TOP) VIEW_MODE=$(1) VIEW_CORNERS="$(HANDOFF_CORNERS)" VIEW_DIR=$(HANDOFF_DIR) VIEW_LEFS="$(HANDOFF_LEFS)" \
	$(foreach corner,$(HANDOFF_CORNERS),VIEW_LIBS_$(corner)="$(filter-out $(MEMORY_LIBS),$(call corner_libs,$(corner)))") \
	VIEW_SUMMARY=$(HANDOFF_REPORTS)/read_views_$(1).slack $(call run_pnr,flow/read_views.tcl,$(HANDOFF_DIR)/read_views_$(1).log)

.PHONY: handoff handoff_level

# the views of the three layouts, each into its own folder
handoff:
	$(foreach outline,$(LEVEL_OUTLINES),$(MAKE) --no-print-directory handoff_level OUTLINE=$(outline) &&) true

# views, their read-back and the comparison with sign-off
handoff_level: $(HANDOFF_LIBS) $(HANDOFF_SDCS) $(HANDOFF_LEF) $(HANDOFF_COPIES)
	$(foreach mode,$(HANDOFF_MODES),$(call read_back,$(mode));)
	python3 scripts/compare_views.py --views $(HANDOFF_REPORTS) --signoff $(HANDOFF_SIGNOFF) --gds $(HANDOFF_DIR)/$(TOP).gds \
		--modes $(HANDOFF_MODES) --corners $(HANDOFF_CORNERS) --out $(HANDOFF_DIR)/compare.txt

# Liberty views, one corner a session; the first also writes the abstract
define handoff_lib_rule
$(call handoff_lib,$(1),$(2)) $(if $(filter func_SS,$(1)_$(2)),$(HANDOFF_LEF)) &: $(HANDOFF_INPUTS) constraints/$(1)_timing.sdc
	@mkdir -p $(HANDOFF_REPORTS)
	VIEW_LIB=$(call handoff_lib,$(1),$(2)).new $(if $(filter func_SS,$(1)_$(2)),VIEW_LEF=$(HANDOFF_LEF).new) \
		VIEW_SUMMARY=$(HANDOFF_REPORTS)/$(1)_$(call lower,$(2)).slack $(call view_env,$(1),$(2)) \
		$(call run_pnr,flow/handoff_views.tcl,$(HANDOFF_REPORTS)/$(1)_$(call lower,$(2)).log)
	mv $(call handoff_lib,$(1),$(2)).new $(call handoff_lib,$(1),$(2))
	$(if $(filter func_SS,$(1)_$(2)),mv $(HANDOFF_LEF).new $(HANDOFF_LEF))
endef
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_lib_rule,$(mode),$(corner)))))

# constraints of each mode, written with the corners together, so that each port
# reference is the register nearest the mean arrival at every corner
$(HANDOFF_DIR)/$(TOP)_%.sdc: $(HANDOFF_INPUTS) constraints/%_timing.sdc
	@mkdir -p $(HANDOFF_REPORTS)
	VIEW_SDC=$@.new VIEW_SUMMARY=$(HANDOFF_REPORTS)/$*.slack $(call view_env,$*,$(HANDOFF_CORNERS)) \
		$(call run_pnr,flow/handoff_views.tcl,$(HANDOFF_REPORTS)/$*.log)
	mv $@.new $@

$(HANDOFF_DIR)/$(TOP).gds: $(HANDOFF_FROM) $(HANDOFF_GDS)
	@mkdir -p $(@D)
	cp $(HANDOFF_GDS) $@

$(HANDOFF_DIR)/$(TOP).v: $(HANDOFF_FROM) $(HANDOFF_NETLIST)
	@mkdir -p $(@D)
	cp $(HANDOFF_NETLIST) $@

define handoff_spef_rule
$(HANDOFF_DIR)/$(TOP)_$(call lower,$(1)).spef: $(HANDOFF_FROM) $(call signoff_spef,$(1))
	@mkdir -p $$(@D)
	cp $(call signoff_spef,$(1)) $$@
endef
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_spef_rule,$(corner))))

$(HANDOFF_DIR)/scan_chains.txt: $(HANDOFF_FROM) $(HANDOFF_CHAINS)
	@mkdir -p $(@D)
	cp $(HANDOFF_CHAINS) $@
