# functional ECO of the tile for release 2.0
# The released tile's RTL and bench stay as they are. Their patched copies
# go under the ECO's folder, from which the patched RTL is synthesised again
# for the equivalence check and the bench runs on the 2.0 vectors.
ECO_TILE_DIR := build/eco/snook_tile
ECO_TILE_WORK := $(CURDIR)/$(ECO_TILE_DIR)
ECO_TILE_SRC := $(ECO_TILE_DIR)/src
ECO_TILE_STAMPS := $(FLOW_WORK)/stamps/snook_tile_eco
ECO_TILE_PATCHES := eco/tile/rtl.patch $(wildcard eco/tile/tb.patch)

$(ECO_TILE_STAMPS)/src.sha256: FORCE
	@$(call flow_stamp,$(sort $(wildcard rtl/*.sv tb/*)) $(ECO_TILE_PATCHES))

$(ECO_TILE_SRC)/rtl/snook_tile.sv: $(ECO_TILE_STAMPS)/src.sha256
	rm -rf $(ECO_TILE_SRC)
	mkdir -p $(ECO_TILE_SRC)
	cp -r rtl tb $(ECO_TILE_SRC)/
	for patch in $(ECO_TILE_PATCHES); do patch -p1 -s -d $(ECO_TILE_SRC) < $$patch || exit 1; done
	test -z "$$(find $(ECO_TILE_SRC) -name '*.rej' -o -name '*.orig')"

.PHONY: eco-tile-src
eco-tile-src: $(ECO_TILE_SRC)/rtl/snook_tile.sv

# patched RTL synthesised again, the reference of the equivalence check
ECO_TILE_SYNTH := $(ECO_TILE_DIR)/synth/results/asap7/snook_tile/base

$(ECO_TILE_STAMPS)/synth.sha256: $(ECO_TILE_SRC)/rtl/snook_tile.sv FORCE
	@$(call flow_stamp,$(call flow_files,snook_tile_v2) designs/snook_tile_v2.json $(TILE_SETTINGS) flow/synth_hierarchy.tcl)

$(ECO_TILE_SYNTH)/1_2_yosys.v: $(ECO_TILE_STAMPS)/synth.sha256
	$(call flow_orfs,snook_tile) WORK_HOME=$(ECO_TILE_WORK)/synth DESIGN_JSON=$(CURDIR)/designs/snook_tile_v2.json \
		do-yosys-canonicalize do-yosys do-1_synth

.PHONY: eco-tile-synth
eco-tile-synth: $(ECO_TILE_SYNTH)/1_2_yosys.v

# ECO on a copy of the released routed tile
# eco/tile/released_tile.sha256 holds the sums of the released tile's
# database, DEF, netlist and constraints from the release run of release
# 1.1 (sha256sum of those files), so the flow must have rebuilt it.
ECO_TILE_SCRIPTS := eco/tile/survivor_select.tcl eco/read_layout.tcl eco/changed_nets.py \
	eco/route_touched.tcl eco/tile/route.tcl eco/eco_final.tcl

# Every signal net with a pin on a cell within ECO_TILE_RIP um of a new cell
# is routed again with the touched nets (eco/tile/survivor_select.tcl).
ECO_TILE_SETTINGS := ECO_TILE_MARGIN=50 ECO_TILE_RIP=3

eco_tile_orfs = $(call flow_finish,snook_tile) RESULTS_DIR=$(ECO_TILE_WORK) LOG_DIR=$(ECO_TILE_WORK)/logs \
	REPORTS_DIR=$(ECO_TILE_WORK)/reports

$(ECO_TILE_DIR)/start.odb: $(TILE_RESULTS)/6_final.gds eco/tile/released_tile.sha256
	sha256sum -c eco/tile/released_tile.sha256
	mkdir -p $(@D)
	cp $(TILE_RESULTS)/6_final.sdc $(ECO_TILE_DIR)/start.sdc
	cp $(TILE_RESULTS)/6_final.spef $(ECO_TILE_DIR)/start.spef
	cp $(TILE_RESULTS)/6_final.odb $@

$(ECO_TILE_STAMPS)/eco.sha256: $(ECO_TILE_DIR)/start.odb FORCE
	@$(call flow_stamp,$< $(TILE_SETTINGS) $(TILE_FINISH) $(ECO_TILE_SCRIPTS),$(ECO_TILE_SETTINGS) $(ECO_TILE_ROUTE_CORES))

# The route and the final step are the top's ECO's own, with a second round
# for violations that the route leaves (eco/tile/route.tcl), and the routed
# nets come back into the placed database, which keeps the hierarchy. The
# router gets the placed DEF as it is, with no wiring marked FIXED: two
# routes with the wiring away from the new cells FIXED, at six and eight
# threads, each ended with two violations between VDD and a clock leaf on M4
# after 64 iterations, and three routes without, at six threads, ended clean
# after 21 to 25. Eight threads were not tried without.
ECO_TILE_ROUTE_CORES := 6

$(ECO_TILE_DIR)/6_final.odb: $(ECO_TILE_STAMPS)/eco.sha256
	rm -rf $(ECO_TILE_DIR)/6_final.* $(ECO_TILE_DIR)/eco_* $(ECO_TILE_DIR)/routed
	$(call eco_tile_orfs) run RUN_SCRIPT=$(CURDIR)/eco/tile/survivor_select.tcl RUN_LOG_NAME_STEM=eco_1_select \
		ECO_START=start ECO_START_SPEF=$(ECO_TILE_WORK)/start.spef $(ECO_TILE_SETTINGS)
	cp $(ECO_TILE_DIR)/eco_placed.def $(ECO_TILE_DIR)/eco_fixed.def
	$(call eco_tile_orfs) run RUN_SCRIPT=$(CURDIR)/eco/tile/route.tcl RUN_LOG_NAME_STEM=eco_2_route \
		NUM_CORES=$(ECO_TILE_ROUTE_CORES)
	python3 eco/changed_nets.py $(ECO_TILE_DIR)/eco_placed.def $(ECO_TILE_DIR)/eco_routed.def \
		--touched $(ECO_TILE_DIR)/touched_nets.txt --out $(ECO_TILE_DIR)/routed_nets.txt
	$(call eco_tile_orfs) run RUN_SCRIPT=$(CURDIR)/eco/eco_final.tcl RUN_LOG_NAME_STEM=eco_3_final
	test -s $@

.PHONY: eco-tile-place eco-tile
eco-tile-place: $(ECO_TILE_STAMPS)/eco.sha256
	rm -f $(ECO_TILE_DIR)/eco_*
	$(call eco_tile_orfs) run RUN_SCRIPT=$(CURDIR)/eco/tile/survivor_select.tcl RUN_LOG_NAME_STEM=eco_1_select \
		ECO_START=start ECO_START_SPEF=$(ECO_TILE_WORK)/start.spef $(ECO_TILE_SETTINGS)

# clock leaves
# The leaf drivers whose sinks read a clock edge above the released tile's
# worst at TT, or clock a hold endpoint below the released tile's worst slack
# at a corner, take their SLVT twin (eco/tile/clock_leaves.tcl). The bounds
# are the released tile's figures at its sign-off in release 1.1: hold 25.6,
# 12.5 and 4.7 ps at SS, TT and FF in both modes, and a clock edge of
# 49.2 ps at TT. They are measured in the functional mode; the tile's sign-off
# times the shift mode (eco/tile/clock_leaves.sh). The routed ECO is kept in routed/, and this step always
# starts from it, so that it runs again on the same database.
ECO_TILE_LEAVES_SETTINGS := LEAVES_HOLD_PS_slow=25.6 LEAVES_HOLD_PS_typical=12.5 LEAVES_HOLD_PS_fast=4.7 \
	LEAVES_SLEW_PS=49.2
ECO_TILE_ROUTED := 6_final.odb 6_final.def 6_final.v 6_final.spef

$(ECO_TILE_STAMPS)/leaves.sha256: $(ECO_TILE_DIR)/6_final.odb FORCE
	@$(call flow_stamp,$(ECO_TILE_STAMPS)/eco.sha256 eco/tile/clock_leaves.tcl eco/tile/clock_leaves.sh \
		constraints/snook_tile_func.sdc,$(ECO_TILE_LEAVES_SETTINGS))

eco_tile_leaves = $(ECO_TILE_LEAVES_SETTINGS) LEAVES_ODB=$(ECO_TILE_WORK)/6_final.odb LEAVES_SPEF=$(ECO_TILE_WORK)/6_final.spef \
	LEAVES_LIBS_slow='$(call views_kit_libs,slow)' LEAVES_LIBS_typical='$(call views_kit_libs,typical)' \
	LEAVES_LIBS_fast='$(call views_kit_libs,fast)' $(3) bash eco/tile/clock_leaves.sh $(1) $(ECO_TILE_WORK)/leaves/$(2)

$(ECO_TILE_DIR)/clock_leaves.txt: $(ECO_TILE_STAMPS)/leaves.sha256
	rm -f $@
	if [ -d $(ECO_TILE_DIR)/routed ]; then \
	  cd $(ECO_TILE_DIR)/routed && cp $(ECO_TILE_ROUTED) ..; \
	else \
	  mkdir -p $(ECO_TILE_DIR)/routed.new && cd $(ECO_TILE_DIR) && cp $(ECO_TILE_ROUTED) routed.new && mv routed.new routed; \
	fi
	$(call eco_tile_leaves,find,found)
	$(call eco_tile_orfs) run RUN_SCRIPT=$(CURDIR)/eco/tile/clock_leaves.tcl RUN_LOG_NAME_STEM=eco_4_leaves \
		LEAVES_STEP=swap LEAVES_LISTS="$$(ls $(ECO_TILE_WORK)/leaves/found/*.txt)"
	$(call eco_tile_leaves,check,after)
	mv $(ECO_TILE_DIR)/clock_leaves.txt.new $@

.PHONY: eco-tile-leaves-bad
# The check after the swap must fail where a sink stays beyond its bound:
# here with bounds that the released tile itself misses.
eco-tile-leaves-bad: $(ECO_TILE_DIR)/clock_leaves.txt
	! $(call eco_tile_leaves,check,bad,LEAVES_HOLD_PS_fast=400)
	@echo "clock leaves: the check failed on bounds beyond reach, as it must"

# GDS and views of the ECO's tile
# The flow's own steps merge the ECO's DEF with the kit's layouts. Their
# layer map names the LEF files relative to the DEF's folder, so it is
# written again for this one. The views come one corner a session, with the
# released tile's input edge.
$(ECO_TILE_DIR)/6_final.gds: $(ECO_TILE_DIR)/clock_leaves.txt
	$(call eco_tile_orfs) OBJECTS_DIR=$(ECO_TILE_WORK)/objects do-klayout_tech do-klayout do-gds-merged \
		GDS_MERGED_FILE=$(ECO_TILE_WORK)/6_final.gds
	if grep -E 'Invalid via name|Macro not found' $(ECO_TILE_WORK)/logs/6_1_merge.log; then rm -f $@; exit 1; fi

eco_tile_abstract = $(call flow_orfs,snook_tile) RESULTS_DIR=$(ECO_TILE_WORK) LOG_DIR=$(ECO_TILE_WORK)/logs \
	run RUN_SCRIPT=$(CURDIR)/flow/abstract.tcl RUN_LOG_NAME_STEM=6_8_abstract_$(1) ABSTRACT_CORNER=$(1) \
	ABSTRACT_SOURCE=6_final ABSTRACT_INPUT_EDGE=256

$(ECO_TILE_DIR)/snook_tile.lef: $(ECO_TILE_DIR)/clock_leaves.txt flow/abstract.tcl
	$(call eco_tile_abstract,slow)
	$(call eco_tile_abstract,fast)
	$(call eco_tile_abstract,typical)

# The top's routed database of release 1.1 serves unchanged only while the
# tile's abstract equals the released one.
$(ECO_TILE_DIR)/lef_check.txt: $(ECO_TILE_DIR)/snook_tile.lef $(TILE_RESULTS)/snook_tile.lef
	cmp $(TILE_RESULTS)/snook_tile.lef $(ECO_TILE_DIR)/snook_tile.lef
	echo "snook_tile.lef equals the released abstract" > $@

eco-tile: $(ECO_TILE_DIR)/6_final.gds $(ECO_TILE_DIR)/lef_check.txt

# the top of release 1.1 with the tile of release 2.0
# The top's database, netlist, constraints and parasitics are copies of
# the 1.1 ECO's, and its GDS is merged again with the new tile's.
ECO_TOP_V2_DIR := build/eco/snook_sod_v2
ECO_TOP_V2_WORK := $(CURDIR)/$(ECO_TOP_V2_DIR)

$(ECO_TOP_V2_DIR)/6_final.odb: $(ECO_DIR)/6_final.gds eco/released_eco.sha256 $(ECO_TILE_DIR)/lef_check.txt
	sha256sum -c eco/released_eco.sha256
	rm -rf $(ECO_TOP_V2_DIR)
	mkdir -p $(ECO_TOP_V2_DIR)/logs
	cp $(addprefix $(ECO_DIR)/6_final.,def v sdc spef) $(ECO_TOP_V2_DIR)/
	cp $(ECO_DIR)/6_final.odb $@

$(ECO_TOP_V2_DIR)/6_final.gds: $(ECO_TOP_V2_DIR)/6_final.odb $(ECO_TILE_DIR)/6_final.gds
	$(call flow_finish,snook_sod) RESULTS_DIR=$(ECO_TOP_V2_WORK) LOG_DIR=$(ECO_TOP_V2_WORK)/logs \
		REPORTS_DIR=$(ECO_TOP_V2_WORK)/reports OBJECTS_DIR=$(ECO_TOP_V2_WORK)/objects TILE_VIEWS=$(ECO_TILE_WORK) \
		do-klayout_tech do-klayout do-gds-merged GDS_MERGED_FILE=$(ECO_TOP_V2_WORK)/6_final.gds
	if grep -E 'Invalid via name|Macro not found' $(ECO_TOP_V2_WORK)/logs/6_1_merge.log; then rm -f $@; exit 1; fi

.PHONY: eco-top-v2
eco-top-v2: $(ECO_TOP_V2_DIR)/6_final.gds

# The 2.0 bench must reject the released RTL, or it cannot tell the rules apart.
ECO_TILE_BENCH_RELEASED ?= $(ECO_TILE_DIR)/bench_released

.PHONY: eco-tile-bench-released
eco-tile-bench-released: $(ECO_TILE_SRC)/rtl/snook_tile.sv
	bash eco/tile/bench_released.sh --out $(ECO_TILE_BENCH_RELEASED)

# The 2.0 bench must also reject each mutation of the lines that the 2.0
# rule adds, or those lines go untested.
ECO_TILE_BENCH_MUTANTS ?= $(ECO_TILE_DIR)/bench_mutants

.PHONY: eco-tile-bench-mutants
eco-tile-bench-mutants: $(ECO_TILE_SRC)/rtl/snook_tile.sv
	bash eco/tile/bench_mutants.sh --out $(ECO_TILE_BENCH_MUTANTS)
