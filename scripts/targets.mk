TARGETS_DIR ?= build/checks
TARGETS_THREADS ?= 4
TARGETS_TILE_RESULTS ?= $(ECO_TILE_DIR)
TARGETS_TOP_RESULTS ?= $(ECO_TOP_V2_DIR)
TARGETS_TILE_LOGS_DIR ?= build/flow/logs/asap7/snook_tile/base

TARGETS_TILE_ODB ?= $(TARGETS_TILE_RESULTS)/6_final.odb
TARGETS_TILE_FLOORPLAN ?= $(TILE_RESULTS)/2_floorplan.odb
# every stage log from the clock tree on, for the hold buffers that repair reports
TARGETS_TILE_LOGS ?= $(wildcard $(TARGETS_TILE_LOGS_DIR)/[456]_*.log)
TARGETS_TOP_ODB ?= $(TARGETS_TOP_RESULTS)/6_final.odb
TARGETS_TOP_SPEF ?= $(TARGETS_TOP_RESULTS)/6_final.spef

FLAT_TILE_NETLIST ?= $(TARGETS_TILE_RESULTS)/6_final.v
FLAT_TOP_NETLIST ?= $(TARGETS_TOP_RESULTS)/6_final.v
FLAT_TILE_SPEF ?= $(TARGETS_TILE_RESULTS)/6_final.spef
FLAT_TOP_SPEF ?= $(TARGETS_TOP_SPEF)
# a subset of sessions, such as {snook_sod func slow}; empty for all
FLAT_RUNS ?=
# the sign-off folder of the top timed with the tile's views, such as
# build/signoff/snook_sod, for its slack on the same endpoints; empty for none
FLAT_VIEW ?=
# the view run that the bad cases copy with better slack, those of release 2.0
FLAT_BAD_VIEW ?= $(or $(FLAT_VIEW),build/signoff/snook_sod_v2)

# kit libraries
# the platform's NLDM sets for the flavours that the flow uses (ASAP7_USE_VT)
ASAP7_NLDM := $(FLOW_HOME)/platforms/asap7/lib/NLDM
asap7_libs = $(foreach flavour,LVT RVT SLVT,$(addprefix $(ASAP7_NLDM)/asap7sc7p5t_, \
	AO_$(flavour)_$(1)_nldm_211120.lib.gz INVBUF_$(flavour)_$(1)_nldm_220122.lib.gz \
	OA_$(flavour)_$(1)_nldm_211120.lib.gz SEQ_$(flavour)_$(1)_nldm_220123.lib \
	SIMPLE_$(flavour)_$(1)_nldm_211120.lib.gz))
SLOW_LIBS := $(call asap7_libs,SS)
TYPICAL_LIBS := $(call asap7_libs,TT)
FAST_LIBS := $(call asap7_libs,FF)

# A check that stops before its verdict leaves a failing result line.
run_check = rm -rf $(1) && mkdir -p $(1) && { $(2); } 2>&1 | tee $(1)/log; status=$${PIPESTATUS[0]}; \
	test -s $(1)/result || echo "$(3) FAIL: the check stopped with status $$status, see $(1)/log" > $(1)/result; \
	cat $(1)/result; test $$status -eq 0

tile_targets = openroad -no_splash -exit -python flow/check_targets.py --level tile --odb $(1) \
	--floorplan-odb $(TARGETS_TILE_FLOORPLAN) --limits signoff/snook_tile.limits.toml --logs $(2) --out $(3)

top_targets = openroad -no_splash -exit -python flow/check_targets.py --level top --odb '$(1)' --spef '$(2)' \
	--limits signoff/snook_sod.limits.toml --sdc constraints/snook_sod_func.sdc \
	--slow-libs '$(SLOW_LIBS) $(TARGETS_TILE_RESULTS)/snook_tile_slow.lib' \
	--typical-libs '$(TYPICAL_LIBS) $(TARGETS_TILE_RESULTS)/snook_tile_typical.lib' \
	--fast-libs '$(FAST_LIBS) $(TARGETS_TILE_RESULTS)/snook_tile_fast.lib' \
	--threads $(TARGETS_THREADS) --out $(3)

flat_timing = FLAT_OUT=$(abspath $(1)) FLAT_PROJECT=$(CURDIR) FLAT_THREADS=$(TARGETS_THREADS) \
	FLAT_TILE_NETLIST=$(FLAT_TILE_NETLIST) FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) \
	FLAT_TILE_SPEF=$(FLAT_TILE_SPEF) FLAT_TOP_SPEF=$(2) \
	FLAT_SLOW_LIBS='$(SLOW_LIBS)' FLAT_FAST_LIBS='$(FAST_LIBS)' FLAT_RUNS='$(3)' FLAT_EXTRA_SDC=$(4) FLAT_VIEW=$(5) \
	sta -no_splash -exit scripts/flat_timing.tcl

.PHONY: targets targets-tile targets-top flat-timing targets-bad

# floorplan, layer, flavour, hold-buffer and clock targets
targets-tile:
	@$(call run_check,$(TARGETS_DIR)/targets_tile,$(call tile_targets,$(TARGETS_TILE_ODB),$(TARGETS_TILE_LOGS),$(TARGETS_DIR)/targets_tile),TARGETS TILE)

targets-top:
	@$(call run_check,$(TARGETS_DIR)/targets_top,$(call top_targets,$(TARGETS_TOP_ODB),$(TARGETS_TOP_SPEF),$(TARGETS_DIR)/targets_top),TARGETS TOP)

targets: targets-tile targets-top

# both levels timed flat, every mode at both corners
flat-timing:
	@$(call run_check,$(TARGETS_DIR)/flat_timing,$(call flat_timing,$(TARGETS_DIR)/flat_timing,$(FLAT_TOP_SPEF),$(FLAT_RUNS),,$(FLAT_VIEW)),FLAT TIMING)

# bad inputs
# Each case must fail for its own reason, so the rows that have to fail are
# matched as well as the verdict. In flat_view_shared_input the top's own
# rows of the view run are raised, and in shift those that start at scan_en
# or test_mode, which also drive tile pins, must be judged as paths into a
# tile and not as the top's own.
BAD := $(TARGETS_DIR)/targets_bad
expect_fail = if $(1) > $(BAD)/$(strip $(2)).log 2>&1; then echo "$(strip $(2)): passed on a bad input"; failed=1; \
	elif ! grep -Eq '$(strip $(3))' $(BAD)/$(strip $(2)).log; then echo "$(strip $(2)): failed, but not with '$(strip $(3))'"; failed=1; \
	else echo "$(strip $(2)): fails as it must"; fi

targets-bad:
	@rm -rf $(BAD) && mkdir -p $(BAD) && failed=0; \
	openroad -no_splash -exit -python tests/cases/targets_bad.py --level top --odb $(TARGETS_TOP_ODB) \
	  --out $(BAD)/top_bad.odb > $(BAD)/generate_top.log 2>&1 || { echo "no bad top database"; failed=1; }; \
	openroad -no_splash -exit -python tests/cases/targets_bad.py --level tile --odb $(TARGETS_TILE_ODB) \
	  --out $(BAD)/tile_bad.odb > $(BAD)/generate_tile.log 2>&1 || { echo "no bad tile database"; failed=1; }; \
	$(call expect_fail,$(call top_targets,$(BAD)/top_bad.odb,$(TARGETS_TOP_SPEF),$(BAD)/top),top_moved_tile_and_pin, \
	  channels between columns .* FAIL); \
	grep -Eq 'pins, south edge .* FAIL' $(BAD)/top_moved_tile_and_pin.log || { echo "top: the moved pin was not caught"; failed=1; }; \
	grep -Eq 'channel contents .* FAIL' $(BAD)/top_moved_tile_and_pin.log || { echo "top: the register in a channel was not caught"; failed=1; }; \
	$(call expect_fail,$(call tile_targets,$(BAD)/tile_bad.odb,$(TARGETS_TILE_LOGS),$(BAD)/tile),tile_slvt_and_pin, \
	  SLVT cells, tile .* FAIL); \
	grep -Eq 'pins, north edge .* FAIL' $(BAD)/tile_slvt_and_pin.log || { echo "tile: the moved pin was not caught"; failed=1; }; \
	$(call expect_fail,$(call tile_targets,$(TARGETS_TILE_ODB),$(BAD)/no_such.log,$(BAD)/tile_no_log),tile_missing_log, \
	  input: repair log .* FAIL); \
	$(call expect_fail,$(call flat_timing,$(BAD)/flat_tight,$(FLAT_TOP_SPEF),{snook_sod func slow},tests/cases/flat_timing_tight.sdc), \
	  flat_tight_clock,fail: snook_sod_func_slow: setup -); \
	$(call expect_fail,$(call flat_timing,$(BAD)/flat_no_spef,$(BAD)/no_such.spef,,),flat_missing_spef, \
	  missing input: .*no_such.spef); \
	python3 tests/cases/flat_timing_view.py --view $(FLAT_BAD_VIEW) --out $(BAD)/view_better \
	  > $(BAD)/generate_view.log 2>&1 || { echo "no bad view run"; failed=1; }; \
	$(call expect_fail,$(call flat_timing,$(BAD)/flat_view,$(FLAT_TOP_SPEF),{snook_sod func slow},,$(BAD)/view_better), \
	  flat_view_better,fail: snook_sod_func_slow: .* flat slack falls short of view slack by .* allowed at SS); \
	python3 tests/cases/flat_timing_view.py --view $(FLAT_BAD_VIEW) --rows top --out $(BAD)/view_top_better \
	  > $(BAD)/generate_view_top.log 2>&1 || { echo "no bad view run of the top's own paths"; failed=1; }; \
	$(call expect_fail,$(call flat_timing,$(BAD)/flat_view_top,$(FLAT_TOP_SPEF),{snook_sod func slow},,$(BAD)/view_top_better), \
	  flat_view_top_better,fail: snook_sod_func_slow: setup flat slack differs from view slack by up to .* on the top.s own paths); \
	grep -Eq "fail: snook_sod_func_slow: setup flat slack falls short of view slack by .* on a path out of a tile" $(BAD)/flat_view_top_better.log || \
	  { echo "flat_view_top_better: a top register that a tile also feeds was not judged as a path out of a tile"; failed=1; }; \
	$(call expect_fail,$(call flat_timing,$(BAD)/flat_view_shared,$(FLAT_TOP_SPEF),{snook_sod shift slow},,$(BAD)/view_top_better), \
	  flat_view_shared_input,fail: snook_sod_shift_slow: setup flat slack falls short of view slack by .* on a path into a tile); \
	if [ $$failed = 0 ]; then echo "TARGETS BAD PASS" > $(BAD)/result; else echo "TARGETS BAD FAIL" > $(BAD)/result; fi; \
	cat $(BAD)/result; test $$failed = 0
