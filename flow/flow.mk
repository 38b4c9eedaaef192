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

flow_finish = $(subst /config.mk,/finish.mk,$(call flow_orfs,$(1)))

flow_run = $(call flow_orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/$(2) RUN_LOG_NAME_STEM=$(3)
flow_finish_run = $(call flow_finish,$(1)) run RUN_SCRIPT=$(CURDIR)/$(2) RUN_LOG_NAME_STEM=$(3)

# A stage reruns when the content of its inputs changes: the stamp is
# rewritten only when the hash of the files and settings differs. Only the
# files' contents enter the hash, never their paths, so that another
# checkout of the same commit finds its stages up to date. Settings that a
# recipe passes on the command line are the second argument.
# Each shell writes its own new stamp, since the release run's tile ECO
# checks the tile's stamps in a second make beside the top's flow.
flow_stamp = mkdir -p $(@D) && sums=$$(sha256sum $(1)) && \
	{ echo "$$sums" | cut -d' ' -f1 && echo '$(FLOW_DONT_USE) $(FLOW_CORES)$(if $(2), $(2))'; } | sha256sum > $@.$$$$.new && \
	if cmp -s $@.$$$$.new $@; then rm $@.$$$$.new; else mv $@.$$$$.new $@; fi

# A check keeps its report only when it passes.
flow_check = $(2) || { rm -f $(1); exit 1; }

flow_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(FLOW_DESIGNS)/$(1).json)

FLOW_SCRIPTS := flow/plan.py flow/scan_swap.tcl flow/scan_stitch.tcl flow/guide_cells.tcl
FLOW_CHECKS := flow/check_stage.tcl

# tile
TILE_RESULTS := $(FLOW_WORK)/results/asap7/snook_tile/base
TILE_REPORTS := $(FLOW_WORK)/reports/asap7/snook_tile/base
TILE_STAMPS := $(FLOW_WORK)/stamps/snook_tile
# The flow reads its own SDC, which sources the functional one; the checks
# of the floorplan and the placement read the shift mode's too.
TILE_FLOW_SDC := flow/snook_tile/flow.sdc constraints/snook_tile_func.sdc
TILE_SDC := $(TILE_FLOW_SDC) constraints/snook_tile_shift.sdc
TILE_SETTINGS := flow/snook_tile/config.mk flow/snook_tile/pre_detail_place.tcl flow/snook_tile/store_padding.tcl flow/port_buffers.tcl $(TILE_FLOW_SDC)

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

# tile from the clock tree to GDS
TILE_FINISH := flow/snook_tile/finish.mk flow/pre_cts.tcl flow/snook_tile/pre_cts.tcl flow/snook_tile/pre_global_route.tcl flow/post_cts.tcl flow/snook_tile/post_cts.tcl flow/clock_leaves.tcl

$(TILE_STAMPS)/cts.sha256: $(TILE_RESULTS)/3_place.odb $(TILE_REPORTS)/3_place_check.txt FORCE
	@$(call flow_stamp,$< $(TILE_SETTINGS) $(TILE_FINISH))

$(TILE_RESULTS)/4_cts.odb: $(TILE_STAMPS)/cts.sha256
	$(call flow_finish,snook_tile) do-cts

$(TILE_STAMPS)/grt.sha256: $(TILE_RESULTS)/4_cts.odb FORCE
	@$(call flow_stamp,$< $(TILE_SETTINGS) $(TILE_FINISH))

$(TILE_RESULTS)/5_1_grt.odb: $(TILE_STAMPS)/grt.sha256
	$(call flow_finish,snook_tile) do-5_1_grt

$(TILE_STAMPS)/route.sha256: $(TILE_RESULTS)/5_1_grt.odb FORCE
	@$(call flow_stamp,$< $(TILE_SETTINGS) $(TILE_FINISH))

$(TILE_RESULTS)/5_2_route.odb: $(TILE_STAMPS)/route.sha256
	$(call flow_finish,snook_tile) do-5_2_route

# repair on the routed tile
# The margins are those of repair before routing (20% of the kit's slew and
# capacitance limits, 10 ps of hold), now against the extracted wires. A
# clock leaf over 60 ps at the slow corner is split: sign-off allows 60 ps at
# TT, and the store's leaves of the third routed tile read 74 ps at SS and
# 66.8 ps at TT.
TILE_ECO := ECO_SOURCE=5_2_route ECO_SDC=5_1_grt.sdc ECO_OUTPUT=5_3_fillcell \
	ECO_SLEW_MARGIN=20 ECO_HOLD_MARGIN=10 ECO_BUFFER_PERCENT=2 ECO_CLOCK_SLEW=60

$(TILE_STAMPS)/eco.sha256: $(TILE_RESULTS)/5_2_route.odb FORCE
	@$(call flow_stamp,$< $(TILE_SETTINGS) $(TILE_FINISH) flow/eco.tcl,$(TILE_ECO))

$(TILE_RESULTS)/5_route.odb: $(TILE_STAMPS)/eco.sha256
	$(call flow_finish_run,snook_tile,flow/eco.tcl,5_4_eco) $(TILE_ECO)
	$(call flow_finish,snook_tile) do-5_route do-5_route.sdc

$(TILE_STAMPS)/final.sha256: $(TILE_RESULTS)/5_route.odb FORCE
	@$(call flow_stamp,$< $(TILE_SETTINGS) $(TILE_FINISH))

$(TILE_RESULTS)/6_final.gds: $(TILE_STAMPS)/final.sha256
	$(call flow_finish,snook_tile) do-finish do-gds

# tile views for the top, one corner a session
# They come from the routed tile. CI places the top against views of the
# tile's global placement instead (TILE_VIEW_SOURCE=3_3_view), which are
# estimates: the stage is copied, so that the tile's own placement runs again
# beside the top's floorplan and placement without writing under the views'
# session. TILE_VIEW_SOURCE=3_place takes the placed tile.
TILE_VIEW_SOURCE ?= 6_final
TILE_VIEW_INPUTS := $(strip \
	$(if $(filter 6_final,$(TILE_VIEW_SOURCE)),$(TILE_RESULTS)/6_final.gds, \
	$(if $(filter 3_3_view,$(TILE_VIEW_SOURCE)),$(TILE_RESULTS)/3_3_view.odb, \
	$(TILE_REPORTS)/3_place_check.txt)))

$(TILE_STAMPS)/view_place.sha256: $(TILE_RESULTS)/2_floorplan.odb $(TILE_REPORTS)/2_floorplan_check.txt FORCE
	@$(call flow_stamp,$< $(TILE_SETTINGS) $(FLOW_SCRIPTS))

$(TILE_RESULTS)/3_3_view.odb: $(TILE_STAMPS)/view_place.sha256
	$(call flow_orfs,snook_tile) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	cp $(TILE_RESULTS)/3_3_place_gp.odb $@

# Every tile input comes through the top's repeaters, which bring it an edge
# of at most 256 ps (plan, Clocking and resets).
TILE_ABSTRACT := ABSTRACT_SOURCE=$(TILE_VIEW_SOURCE) ABSTRACT_INPUT_EDGE=256

$(TILE_STAMPS)/abstract.sha256: $(TILE_VIEW_INPUTS) FORCE
	@$(call flow_stamp,$(TILE_RESULTS)/$(TILE_VIEW_SOURCE).odb $(TILE_SETTINGS) flow/abstract.tcl,$(TILE_ABSTRACT))

$(TILE_RESULTS)/snook_tile.lef: $(TILE_STAMPS)/abstract.sha256
	$(call flow_run,snook_tile,flow/abstract.tcl,6_8_abstract_slow) ABSTRACT_CORNER=slow $(TILE_ABSTRACT)
	$(call flow_run,snook_tile,flow/abstract.tcl,6_9_abstract_fast) ABSTRACT_CORNER=fast $(TILE_ABSTRACT)
	$(call flow_run,snook_tile,flow/abstract.tcl,6_9_abstract_typical) ABSTRACT_CORNER=typical $(TILE_ABSTRACT)

.PHONY: tile-synth tile-floorplan tile-place tile-cts tile-grt tile-route tile-final tile-abstract
tile-synth: $(TILE_RESULTS)/1_synth.odb
tile-floorplan: $(TILE_REPORTS)/2_floorplan_check.txt
tile-place: $(TILE_REPORTS)/3_place_check.txt
tile-cts: $(TILE_RESULTS)/4_cts.odb
tile-grt: $(TILE_RESULTS)/5_1_grt.odb
tile-route: $(TILE_RESULTS)/5_route.odb
tile-final: $(TILE_RESULTS)/6_final.gds
tile-abstract: $(TILE_RESULTS)/snook_tile.lef

# top
TOP_RESULTS := $(FLOW_WORK)/results/asap7/snook_sod/base
TOP_REPORTS := $(FLOW_WORK)/reports/asap7/snook_sod/base
TOP_STAMPS := $(FLOW_WORK)/stamps/snook_sod
TOP_FLOW_SDC := flow/snook_sod/flow.sdc constraints/snook_sod_func.sdc
TOP_SDC := $(TOP_FLOW_SDC) constraints/snook_sod_shift.sdc
TOP_SETTINGS := flow/snook_sod/config.mk flow/snook_sod/pdn.tcl flow/snook_sod/pre_detail_place.tcl flow/port_buffers.tcl $(TOP_FLOW_SDC)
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

# top from the clock tree to GDS
TOP_FINISH := flow/snook_sod/finish.mk flow/pre_cts.tcl flow/post_cts.tcl flow/snook_sod/pre_cts.tcl flow/snook_sod/post_cts.tcl \
	flow/snook_sod/pre_final_report.tcl flow/snook_sod/repair_limits.tcl flow/clock_leaves.tcl

$(TOP_STAMPS)/cts.sha256: $(TOP_RESULTS)/3_place.odb $(TOP_REPORTS)/3_place_check.txt FORCE
	@$(call flow_stamp,$< $(TOP_SETTINGS) $(TILE_VIEWS) $(TOP_FINISH))

$(TOP_RESULTS)/4_cts.odb: $(TOP_STAMPS)/cts.sha256
	$(call flow_finish,snook_sod) do-cts

$(TOP_STAMPS)/grt.sha256: $(TOP_RESULTS)/4_cts.odb FORCE
	@$(call flow_stamp,$< $(TOP_SETTINGS) $(TOP_FINISH))

$(TOP_RESULTS)/5_1_grt.odb: $(TOP_STAMPS)/grt.sha256
	$(call flow_finish,snook_sod) do-5_1_grt

$(TOP_STAMPS)/route.sha256: $(TOP_RESULTS)/5_1_grt.odb FORCE
	@$(call flow_stamp,$< $(TOP_SETTINGS) $(TOP_FINISH))

$(TOP_RESULTS)/5_2_route.odb: $(TOP_STAMPS)/route.sha256
	$(call flow_finish,snook_sod) do-5_2_route

# repair on the routed top
# The flow's constraints hold the pins to 256 ps, 80% of the kit's slew
# limit. Routing every net again after the repair moved 10 tile inputs from
# under 256 ps to up to 267.5 ps at SS (final top of commit 8b475af), so slew
# is repaired to 10% below the 256 ps. Hold keeps 10 ps. With that the view
# run read +7.3 ps at FF on tile outputs into the merge rank and flat timing
# -3.3 ps, since flat and view differ there by about 11 ps (flat timing
# record), so the registers behind the tiles are repaired with 20 ps of hold
# uncertainty in place of the constraints' 8 ps. That leaves some 640
# endpoints short, and with the slew repair's 125 buffers the stage ran out
# of 2% of the cells (RSZ-0060), so it may add 5%. Buffers whose loads read
# over 200 ps are replaced by BUFx12f before every net is routed again,
# which stretched five channel nets to 326 to 372 ps, and so are weaker
# buffers whose nets span over 80 um, since a net that repair has just made
# carries no extracted wire. Nets over 120 um are split. The tiles stand
# 86.4 um apart in y and 102 um in x, so only nets that pass a channel
# without a repeater are split. What is still over the limits, or under
# 5 ps of hold, after routing again is repaired in a second round that
# routes only the changed nets.
TOP_ECO := ECO_SOURCE=5_2_route ECO_SDC=5_1_grt.sdc ECO_OUTPUT=5_3_fillcell \
	ECO_SLEW_MARGIN=10 ECO_HOLD_MARGIN=10 ECO_BLOCK_HOLD=20 ECO_BUFFER_PERCENT=5 \
	ECO_FAR_SLEW=200 ECO_FAR_SPAN=80 ECO_STRONG_BUFFER=BUFx12f_ASAP7_75t_L ECO_MAX_WIRE=120 \
	ECO_SECOND_ROUND=5

$(TOP_STAMPS)/eco.sha256: $(TOP_RESULTS)/5_2_route.odb FORCE
	@$(call flow_stamp,$< $(TOP_SETTINGS) $(TOP_FINISH) flow/eco.tcl,$(TOP_ECO))

$(TOP_RESULTS)/5_route.odb: $(TOP_STAMPS)/eco.sha256
	$(call flow_finish_run,snook_sod,flow/eco.tcl,5_4_eco) $(TOP_ECO)
	$(call flow_finish,snook_sod) do-5_route do-5_route.sdc

$(TOP_STAMPS)/final.sha256: $(TOP_RESULTS)/5_route.odb $(TILE_RESULTS)/6_final.gds FORCE
	@$(call flow_stamp,$< $(TILE_RESULTS)/6_final.gds $(TOP_SETTINGS) $(TOP_FINISH))

$(TOP_RESULTS)/6_final.gds: $(TOP_STAMPS)/final.sha256
	$(call flow_finish,snook_sod) do-finish do-gds

.PHONY: top-synth top-floorplan top-place top-cts top-grt top-route top-final
top-synth: $(TOP_RESULTS)/1_synth.odb
top-floorplan: $(TOP_REPORTS)/2_floorplan_check.txt
top-place: $(TOP_REPORTS)/3_place_check.txt
top-cts: $(TOP_RESULTS)/4_cts.odb
top-grt: $(TOP_RESULTS)/5_1_grt.odb
top-route: $(TOP_RESULTS)/5_route.odb
top-final: $(TOP_RESULTS)/6_final.gds

# floorplan and scan targets of each placed level
.PHONY: floorplan-check floorplan-check-tile floorplan-check-top
floorplan-check: floorplan-check-tile floorplan-check-top
floorplan-check-tile: $(TILE_REPORTS)/3_place_check.txt
	$(call flow_run,snook_tile,flow/check_floorplan.py,floorplan_check)
floorplan-check-top: $(TOP_REPORTS)/3_place_check.txt
	$(call flow_run,snook_sod,flow/check_floorplan.py,floorplan_check)

.PHONY: FORCE
FORCE:
