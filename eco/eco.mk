# ECO on the released top
# The ECO works on a copy of the released routed top and writes its own
# database, GDS and parasitics under the same names as the flow's final
# results, in a folder of its own. The flow's results stay as the flow left
# them, so the flow alone still rebuilds release 1.0.
ECO_DIR := build/eco/snook_sod
ECO_WORK := $(CURDIR)/$(ECO_DIR)
ECO_STAMPS := $(FLOW_WORK)/stamps/snook_sod_eco

# Inputs over 90% of the 256 ps get a last repeater, so that none is near
# the limit once the touched nets are routed.
ECO_SETTINGS := ECO_START=start ECO_EDGE_LIMIT=230.4 ECO_REPEATER=BUFx4_ASAP7_75t_L \
	ECO_STRONG_BUFFER=BUFx12f_ASAP7_75t_L ECO_CHANNEL_DEPTH=6.5 \
	ECO_SETUP_GUARD=20
ECO_SCRIPTS := eco/tile_input_repeaters.tcl eco/reroute_pins.txt eco/read_layout.tcl eco/def_wiring.py eco/changed_nets.py eco/route_touched.tcl eco/eco_final.tcl

eco_orfs = $(call flow_finish,snook_sod) RESULTS_DIR=$(ECO_WORK) LOG_DIR=$(ECO_WORK)/logs \
	REPORTS_DIR=$(ECO_WORK)/reports

# The flow must have rebuilt the released top: eco/released_top.sha256
# holds the sums of its database, DEF, netlist and constraints from the
# release run of release 1.0 (sha256sum of those files).
$(ECO_DIR)/start.odb: $(TOP_RESULTS)/6_final.gds eco/released_top.sha256
	sha256sum -c eco/released_top.sha256
	mkdir -p $(@D)
	cp $(TOP_RESULTS)/6_final.sdc $(ECO_DIR)/start.sdc
	cp $(TOP_RESULTS)/6_final.spef $(ECO_DIR)/start.spef
	cp $(TOP_RESULTS)/6_final.odb $@

$(ECO_STAMPS)/eco.sha256: $(ECO_DIR)/start.odb FORCE
	@$(call flow_stamp,$< $(TOP_SETTINGS) $(TOP_FINISH) $(ECO_SCRIPTS),$(ECO_SETTINGS))

$(ECO_DIR)/6_final.odb: $(ECO_STAMPS)/eco.sha256
	rm -f $(ECO_DIR)/6_final.* $(ECO_DIR)/eco_*
	$(call eco_orfs) run RUN_SCRIPT=$(CURDIR)/eco/tile_input_repeaters.tcl RUN_LOG_NAME_STEM=eco_1_repeaters \
		ECO_START_SPEF=$(ECO_WORK)/start.spef $(ECO_SETTINGS)
	python3 eco/def_wiring.py $(ECO_DIR)/eco_placed.def $(ECO_DIR)/eco_fixed.def \
		--touched $(ECO_DIR)/touched_nets.txt
	$(call eco_orfs) run RUN_SCRIPT=$(CURDIR)/eco/route_touched.tcl RUN_LOG_NAME_STEM=eco_2_route
	python3 eco/changed_nets.py $(ECO_DIR)/eco_placed.def $(ECO_DIR)/eco_routed.def \
		--touched $(ECO_DIR)/touched_nets.txt --out $(ECO_DIR)/routed_nets.txt
	$(call eco_orfs) run RUN_SCRIPT=$(CURDIR)/eco/eco_final.tcl RUN_LOG_NAME_STEM=eco_3_final
	test -s $@

# The ECO's DEF is merged with the tiles' and the kit's layouts by the
# flow's own steps. Their layer map names the LEF files relative to the
# DEF's folder, so it is written again for this one.
$(ECO_DIR)/6_final.gds: $(ECO_DIR)/6_final.odb $(TILE_RESULTS)/6_final.gds
	$(call eco_orfs) OBJECTS_DIR=$(ECO_WORK)/objects do-klayout_tech do-klayout do-gds-merged \
		GDS_MERGED_FILE=$(ECO_WORK)/6_final.gds
	if grep -E 'Invalid via name|Macro not found' $(ECO_WORK)/logs/6_1_merge.log; then rm -f $@; exit 1; fi

.PHONY: eco
eco: $(ECO_DIR)/6_final.gds

# Release 2.0 keeps this ECO's top: eco/released_eco.sha256 holds the sums
# of its database, DEF, netlist and constraints from the release run of
# release 1.1 (sha256sum of those files).
.PHONY: eco-released-check
eco-released-check: $(ECO_DIR)/6_final.gds eco/released_eco.sha256
	sha256sum -c eco/released_eco.sha256
