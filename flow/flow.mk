FLOW_WORK := $(CURDIR)/build/flow
FLOW_CORES := 8
FLOW_DESIGNS ?= designs

# The platform overwrites DONT_USE_CELLS, so the list goes on make's command
# line. DFFHQx4 has no scan twin, and flops stay LVT.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL SDF*_ASAP7_75t_R SDF*_ASAP7_75t_SL

flow_orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk WORK_HOME=$(FLOW_WORK) \
	NUM_CORES=$(FLOW_CORES) DONT_USE_CELLS='$(FLOW_DONT_USE)' \
	DESIGN_JSON=$(CURDIR)/$(FLOW_DESIGNS)/$(1).json

flow_run = $(call flow_orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/$(2) RUN_LOG_NAME_STEM=$(3)

# A stage reruns when the content of its inputs changes: the stamp is
# rewritten only when the hash of the files and settings differs.
flow_stamp = mkdir -p $(@D) && { sha256sum $(1) && echo '$(FLOW_DONT_USE) $(FLOW_CORES)'; } | sha256sum > $@.new && \
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# A check keeps its report only when it passes.
flow_check = $(2) || { rm -f $(1); exit 1; }

flow_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(FLOW_DESIGNS)/$(1).json)

FLOW_SCRIPTS := flow/plan.py flow/scan_swap.tcl flow/scan_stitch.tcl flow/guide_cells.tcl
FLOW_CHECKS := flow/check_stage.tcl

# tile
TILE_RESULTS := $(FLOW_WORK)/results/asap7/snook_tile/base
TILE_REPORTS := $(FLOW_WORK)/reports/asap7/snook_tile/base
TILE_STAMPS := $(FLOW_WORK)/stamps/snook_tile
TILE_SDC := flow/snook_tile/flow.sdc constraints/snook_tile_func.sdc constraints/snook_tile_shift.sdc
TILE_SETTINGS := flow/snook_tile/config.mk $(TILE_SDC)

$(TILE_STAMPS)/synth.sha256: FORCE
	@$(call flow_stamp,$(call flow_files,snook_tile) $(TILE_SETTINGS) flow/synth_hierarchy.tcl)

$(TILE_RESULTS)/1_synth.odb: $(TILE_STAMPS)/synth.sha256
	$(call flow_orfs,snook_tile) do-yosys-canonicalize do-yosys do-1_synth

$(TILE_STAMPS)/floorplan.sha256: $(TILE_RESULTS)/1_synth.odb FORCE
	@$(call flow_stamp,$< $(TILE_SETTINGS) $(FLOW_SCRIPTS) flow/snook_tile/floorplan.py)

$(TILE_RESULTS)/2_floorplan.odb: $(TILE_STAMPS)/floorplan.sha256
	$(call flow_run,snook_tile,flow/snook_tile/floorplan.py,2_0_floorplan_plan)
	$(call flow_orfs,snook_tile) do-floorplan

$(TILE_STAMPS)/floorplan_check.sha256: $(TILE_RESULTS)/2_floorplan.odb FORCE
	@$(call flow_stamp,$< $(TILE_SDC) $(FLOW_CHECKS))

$(TILE_REPORTS)/2_floorplan_check.txt: $(TILE_STAMPS)/floorplan_check.sha256
	@$(call flow_check,$@,$(call flow_run,snook_tile,flow/check_stage.tcl,2_5_floorplan_check) \
		CHECK_STAGE=2_floorplan CHECK_SDC='$(addprefix $(CURDIR)/,$(TILE_SDC))')

$(TILE_STAMPS)/place.sha256: $(TILE_RESULTS)/2_floorplan.odb $(TILE_REPORTS)/2_floorplan_check.txt FORCE
	@$(call flow_stamp,$< $(TILE_SETTINGS) $(FLOW_SCRIPTS))

$(TILE_RESULTS)/3_place.odb: $(TILE_STAMPS)/place.sha256
	$(call flow_orfs,snook_tile) do-place

$(TILE_STAMPS)/place_check.sha256: $(TILE_RESULTS)/3_place.odb FORCE
	@$(call flow_stamp,$< $(TILE_SDC) $(FLOW_CHECKS) flow/report_place.tcl)

$(TILE_REPORTS)/3_place_check.txt: $(TILE_STAMPS)/place_check.sha256
	@$(call flow_check,$@,$(call flow_run,snook_tile,flow/check_stage.tcl,3_6_place_check) \
		CHECK_STAGE=3_place CHECK_SDC='$(addprefix $(CURDIR)/,$(TILE_SDC))')
	$(call flow_run,snook_tile,flow/report_place.tcl,3_7_place_report) REPORT_SDC=$(CURDIR)/constraints/snook_tile_func.sdc

# tile views for the top, one corner a session
$(TILE_STAMPS)/abstract.sha256: $(TILE_RESULTS)/3_place.odb $(TILE_REPORTS)/3_place_check.txt FORCE
	@$(call flow_stamp,$< $(TILE_SETTINGS) flow/abstract.tcl)

$(TILE_RESULTS)/snook_tile.lef: $(TILE_STAMPS)/abstract.sha256
	$(call flow_run,snook_tile,flow/abstract.tcl,3_8_abstract_slow) ABSTRACT_CORNER=slow ABSTRACT_SOURCE=3_place
	$(call flow_run,snook_tile,flow/abstract.tcl,3_9_abstract_fast) ABSTRACT_CORNER=fast ABSTRACT_SOURCE=3_place
	$(call flow_run,snook_tile,flow/abstract.tcl,3_9_abstract_typical) ABSTRACT_CORNER=typical ABSTRACT_SOURCE=3_place

.PHONY: tile-synth tile-floorplan tile-place tile-abstract
tile-synth: $(TILE_RESULTS)/1_synth.odb
tile-floorplan: $(TILE_REPORTS)/2_floorplan_check.txt
tile-place: $(TILE_REPORTS)/3_place_check.txt
tile-abstract: $(TILE_RESULTS)/snook_tile.lef

# top
TOP_RESULTS := $(FLOW_WORK)/results/asap7/snook_sod/base
TOP_REPORTS := $(FLOW_WORK)/reports/asap7/snook_sod/base
TOP_STAMPS := $(FLOW_WORK)/stamps/snook_sod
TOP_SDC := flow/snook_sod/flow.sdc constraints/snook_sod_func.sdc constraints/snook_sod_shift.sdc
TOP_SETTINGS := flow/snook_sod/config.mk flow/snook_sod/pdn.tcl flow/snook_sod/pre_detail_place.tcl $(TOP_SDC)
TILE_VIEWS := $(addprefix $(TILE_RESULTS)/,snook_tile.lef snook_tile_slow.lib snook_tile_fast.lib)

$(TOP_STAMPS)/synth.sha256: $(TILE_RESULTS)/snook_tile.lef FORCE
	@$(call flow_stamp,$(call flow_files,snook_sod) $(TOP_SETTINGS) $(TILE_RESULTS)/snook_tile.lef flow/synth_hierarchy.tcl)

$(TOP_RESULTS)/1_synth.odb: $(TOP_STAMPS)/synth.sha256
	$(call flow_orfs,snook_sod) do-yosys-canonicalize do-yosys do-1_synth

$(TOP_STAMPS)/floorplan.sha256: $(TOP_RESULTS)/1_synth.odb FORCE
	@$(call flow_stamp,$< $(TOP_SETTINGS) $(TILE_VIEWS) $(FLOW_SCRIPTS) flow/snook_sod/floorplan.py)

$(TOP_RESULTS)/2_floorplan.odb: $(TOP_STAMPS)/floorplan.sha256
	$(call flow_run,snook_sod,flow/snook_sod/floorplan.py,2_0_floorplan_plan)
	$(call flow_orfs,snook_sod) do-floorplan

$(TOP_STAMPS)/floorplan_check.sha256: $(TOP_RESULTS)/2_floorplan.odb FORCE
	@$(call flow_stamp,$< $(TOP_SDC) $(TILE_VIEWS) $(FLOW_CHECKS))

$(TOP_REPORTS)/2_floorplan_check.txt: $(TOP_STAMPS)/floorplan_check.sha256
	@$(call flow_check,$@,$(call flow_run,snook_sod,flow/check_stage.tcl,2_5_floorplan_check) \
		CHECK_STAGE=2_floorplan CHECK_SDC='$(addprefix $(CURDIR)/,$(TOP_SDC))')

$(TOP_STAMPS)/place.sha256: $(TOP_RESULTS)/2_floorplan.odb $(TOP_REPORTS)/2_floorplan_check.txt FORCE
	@$(call flow_stamp,$< $(TOP_SETTINGS) $(TILE_VIEWS) $(FLOW_SCRIPTS))

$(TOP_RESULTS)/3_place.odb: $(TOP_STAMPS)/place.sha256
	$(call flow_orfs,snook_sod) do-place

$(TOP_STAMPS)/place_check.sha256: $(TOP_RESULTS)/3_place.odb FORCE
	@$(call flow_stamp,$< $(TOP_SDC) $(TILE_VIEWS) $(FLOW_CHECKS) flow/report_place.tcl)

$(TOP_REPORTS)/3_place_check.txt: $(TOP_STAMPS)/place_check.sha256
	@$(call flow_check,$@,$(call flow_run,snook_sod,flow/check_stage.tcl,3_6_place_check) \
		CHECK_STAGE=3_place CHECK_SDC='$(addprefix $(CURDIR)/,$(TOP_SDC))')
	$(call flow_run,snook_sod,flow/report_place.tcl,3_7_place_report) REPORT_SDC=$(CURDIR)/constraints/snook_sod_func.sdc

.PHONY: top-synth top-floorplan top-place
top-synth: $(TOP_RESULTS)/1_synth.odb
top-floorplan: $(TOP_REPORTS)/2_floorplan_check.txt
top-place: $(TOP_REPORTS)/3_place_check.txt

# floorplan and scan targets of each placed level
.PHONY: floorplan-check floorplan-check-tile floorplan-check-top
floorplan-check: floorplan-check-tile floorplan-check-top
floorplan-check-tile: $(TILE_REPORTS)/3_place_check.txt
	$(call flow_run,snook_tile,flow/check_floorplan.py,floorplan_check)
floorplan-check-top: $(TOP_REPORTS)/3_place_check.txt
	$(call flow_run,snook_sod,flow/check_floorplan.py,floorplan_check)

.PHONY: FORCE
FORCE:

# soft-output budget at the pin with the output rank's insertion limit
.PHONY: output-budget-check
output-budget-check: $(TOP_RESULTS)/3_place.odb
	$(call flow_run,snook_sod,flow/check_output_budget.tcl,3_8_output_budget) INSERTION_LIMIT_PS=250 BALANCED_INSERTION_PS=410
