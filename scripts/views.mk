VIEWS_DIR ?= build/views
VIEWS_TILE_RESULTS ?= $(ECO_TILE_DIR)
VIEWS_TOP_RESULTS ?= $(ECO_TOP_V2_DIR)
VIEWS_THREADS ?= 1
VIEWS_PYTHON ?= $(or $(PYTHON_EXE),python3)
VIEWS_RUN ?= flow and ECO of commit $(shell git describe --always --dirty --abbrev=7)
VIEWS_RULES ?= $(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
VIEWS_CORNERS := slow typical fast
VIEWS_MODES := func shift

# kit libraries
# The flavours that the flow uses, each at the newest release the platform
# ships for the corner.
VIEWS_NLDM := $(FLOW_HOME)/platforms/asap7/lib/NLDM
views_process = $(word 2,$(subst :, ,$(filter $(1):%,slow:SS typical:TT fast:FF)))
views_kit_libs = $(foreach group,AO INVBUF OA SEQ SIMPLE,$(foreach flavour,LVT RVT SLVT,\
	$(lastword $(sort $(wildcard $(VIEWS_NLDM)/asap7sc7p5t_$(group)_$(flavour)_$(call views_process,$(1))_nldm_*.lib*)))))

# The top is timed against the tile views that its own flow read.
views_libs = $(call views_kit_libs,$(2)) $(if $(filter snook_sod,$(1)),$(abspath $(VIEWS_TILE_RESULTS))/snook_tile_$(2).lib)

# One session writes the Liberty, SPEF and port times of a corner into a
# folder of its own, and only a session that ends cleanly, with a Liberty
# that a fresh timer reads, moves them into the views.
views_session = rm -f $(VIEWS_DIR)/$(1)/MANIFEST; test $(words $(call views_kit_libs,$(2))) -eq 15 || { echo "views: expected 15 $(2) kit libraries"; exit 1; }; \
	rm -rf $(VIEWS_DIR)/$(1)/$(2).work && mkdir -p $(VIEWS_DIR)/$(1)/$(2).work && cd $(VIEWS_DIR)/$(1)/$(2).work && \
	{ VIEWS_LEVEL=$(1) VIEWS_CORNER=$(2) VIEWS_OUT=$(abspath $(VIEWS_DIR))/$(1)/$(2).work \
	  VIEWS_ODB=$(abspath $(3))/6_final.odb VIEWS_SDC=$(CURDIR)/flow/$(1)/flow.sdc \
	  VIEWS_LIBS='$(call views_libs,$(1),$(2))' VIEWS_RULES=$(VIEWS_RULES) VIEWS_RUN='$(VIEWS_RUN)' \
	  PROJECT_ROOT=$(CURDIR) ABSTRACT_CORNER=$(2) $(if $(filter snook_tile,$(1)),VIEWS_INPUT_EDGE=256) \
	  openroad -threads $(VIEWS_THREADS) -no_splash -exit $(CURDIR)/flow/views.tcl > session.log 2>&1 && \
	  echo 'read_liberty $(1)_$(2).lib' > read_back.tcl && sta -no_splash -exit read_back.tcl > read_back.log 2>&1; } || \
	{ tail -n 20 session.log read_back.log 2>/dev/null; echo "views: the $(1) $(2) session failed, see $(VIEWS_DIR)/$(1)/$(2).work"; exit 1; }; \
	grep '^$(2) .*reference arrival' session.log; \
	for file in $(1)_$(2).lib $(1)_$(2).spef $(1)_$(2)_inputs.csv $(1)_$(2)_outputs.csv $(if $(filter slow,$(2)),$(1).lef $(1).v); do \
	  test -s $$file || { echo "views: the $(1) $(2) session wrote no $$file"; exit 1; }; \
	done; \
	mv $(1)_$(2).lib $(1)_$(2).spef $(1)_$(2)_inputs.csv $(1)_$(2)_outputs.csv $(if $(filter slow,$(2)),$(1).lef $(1).v) .. && \
	mv session.log ../$(1)_$(2).log && cd .. && rm -rf $(2).work

# Each mode's constraints are read on the view netlist, and a name that
# matches nothing stops the view.
views_sdc = rm -f $(VIEWS_DIR)/$(1)/MANIFEST; mkdir -p $(VIEWS_DIR)/$(1) && \
	VIEWS_LIBS='$(call views_libs,$(1),slow)' VIEWS_NETLIST=$(VIEWS_DIR)/$(1)/$(1).v VIEWS_LEVEL=$(1) \
	VIEWS_SDC=constraints/$(1)_$(2).sdc PROJECT_ROOT=$(CURDIR) ABSTRACT_CORNER=slow \
	sta -no_splash -exit flow/views_sdc.tcl > $(VIEWS_DIR)/$(1)/$(1)_$(2).sdc.log 2>&1 || \
	{ tail -20 $(VIEWS_DIR)/$(1)/$(1)_$(2).sdc.log; echo "views: constraints/$(1)_$(2).sdc could not be read"; exit 1; }; \
	if grep -E 'not found|STA-[0-9]+.*(no match|cannot find)' $(VIEWS_DIR)/$(1)/$(1)_$(2).sdc.log; then \
	  echo "views: constraints/$(1)_$(2).sdc names objects that the netlist does not have"; exit 1; fi; \
	cp constraints/$(1)_$(2).sdc $(VIEWS_DIR)/$(1)/$(1)_$(2).sdc

views_gds = rm -f $(VIEWS_DIR)/$(1)/MANIFEST; mkdir -p $(VIEWS_DIR)/$(1) && \
	$(VIEWS_PYTHON) flow/views_gds.py --level $(1) --gds $(2)/6_final.gds $(3) --out $(VIEWS_DIR)/$(1)/$(1).gds

.PHONY: views views-tile views-top views-timing stage-times pin-order-check pin-order-bad layout-picture

# tile
$(VIEWS_DIR)/snook_tile/snook_tile_%.lib: $(VIEWS_TILE_RESULTS)/6_final.gds flow/views.tcl $(TILE_SDC)
	@$(call views_session,snook_tile,$*,$(VIEWS_TILE_RESULTS))

$(VIEWS_DIR)/snook_tile/snook_tile.lef $(VIEWS_DIR)/snook_tile/snook_tile.v: $(VIEWS_DIR)/snook_tile/snook_tile_slow.lib
	@test -s $@

$(VIEWS_DIR)/snook_tile/snook_tile.gds: $(VIEWS_TILE_RESULTS)/6_final.gds flow/views_gds.py
	@$(call views_gds,snook_tile,$(VIEWS_TILE_RESULTS),)

$(VIEWS_DIR)/snook_tile/snook_tile_%.sdc: constraints/snook_tile_%.sdc $(VIEWS_DIR)/snook_tile/snook_tile.v flow/views_sdc.tcl
	@$(call views_sdc,snook_tile,$*)

views-tile: $(addprefix $(VIEWS_DIR)/snook_tile/snook_tile, .gds .lef .v \
	$(foreach corner,$(VIEWS_CORNERS),_$(corner).lib) $(foreach mode,$(VIEWS_MODES),_$(mode).sdc))

# top
$(VIEWS_DIR)/snook_sod/snook_sod_%.lib: $(VIEWS_TOP_RESULTS)/6_final.gds $(VIEWS_TILE_RESULTS)/snook_tile.lef flow/views.tcl $(TOP_SDC)
	@$(call views_session,snook_sod,$*,$(VIEWS_TOP_RESULTS))

$(VIEWS_DIR)/snook_sod/snook_sod.lef $(VIEWS_DIR)/snook_sod/snook_sod.v: $(VIEWS_DIR)/snook_sod/snook_sod_slow.lib
	@test -s $@

$(VIEWS_DIR)/snook_sod/snook_sod.gds: $(VIEWS_TOP_RESULTS)/6_final.gds flow/views_gds.py
	@$(call views_gds,snook_sod,$(VIEWS_TOP_RESULTS),--tile snook_tile --tiles 16)

$(VIEWS_DIR)/snook_sod/snook_sod_%.sdc: constraints/snook_sod_%.sdc $(VIEWS_DIR)/snook_sod/snook_sod.v flow/views_sdc.tcl
	@$(call views_sdc,snook_sod,$*)

views-top: $(addprefix $(VIEWS_DIR)/snook_sod/snook_sod, .gds .lef .v \
	$(foreach corner,$(VIEWS_CORNERS),_$(corner).lib) $(foreach mode,$(VIEWS_MODES),_$(mode).sdc))

# clock and port figures of the integration notes
# The tables are written into the build, and generated-docs-copy puts them
# into the notes, so that a release run changes no file of the checkout.
views-timing: views-top
	python3 scripts/port_times.py --views $(VIEWS_DIR)/snook_sod --level snook_sod \
	  --run '$(VIEWS_RUN)' --out $(VIEWS_DIR)/integration_timing.generated.rst

# The list of views is written last, and every rule that writes a view
# removes it first, so that it stands only beside a whole set.
views: views-tile views-top views-timing
	@for level in snook_tile snook_sod; do \
	  rm -f $(VIEWS_DIR)/$$level/MANIFEST; \
	  (cd $(VIEWS_DIR)/$$level && sha256sum $$level.gds $$level.lef $$level.v \
	    $(foreach corner,$(VIEWS_CORNERS),$$level\_$(corner).lib $$level\_$(corner).spef \
	      $$level\_$(corner)_inputs.csv $$level\_$(corner)_outputs.csv) \
	    $(foreach mode,$(VIEWS_MODES),$$level\_$(mode).sdc) > MANIFEST.new) && mv $(VIEWS_DIR)/$$level/MANIFEST.new $(VIEWS_DIR)/$$level/MANIFEST || exit 1; \
	  echo "views: $(VIEWS_DIR)/$$level"; cat $(VIEWS_DIR)/$$level/MANIFEST; \
	done

# stage times of both levels' flow runs
VIEWS_LOGS ?= $(FLOW_WORK)/logs/asap7
stage-times:
	python3 scripts/stage_times.py --logs $(VIEWS_LOGS) --level snook_tile --run '$(VIEWS_RUN)' \
	  --out doc/implementation_times_tile.generated.rst
	python3 scripts/stage_times.py --logs $(VIEWS_LOGS) --level snook_sod --run '$(VIEWS_RUN)' \
	  --out doc/implementation_times_top.generated.rst

# south-edge order of the top's pins
pin-order-check: $(VIEWS_TOP_RESULTS)/6_final.gds
	mkdir -p $(VIEWS_DIR)
	python3 scripts/pin_table.py --def $(VIEWS_TOP_RESULTS)/6_final.def --run '$(VIEWS_RUN)' \
	  --out $(VIEWS_DIR)/integration_pins.generated.rst

# The notes' generated tables must be those of the views, but for the
# line that names the run.
GENERATED_DOCS := integration_timing.generated.rst integration_pins.generated.rst

.PHONY: generated-docs-check generated-docs-copy
generated-docs-check: views-timing pin-order-check
	@failed=0; for file in $(GENERATED_DOCS); do \
	  if diff <(tail -n +2 doc/$$file) <(tail -n +2 $(VIEWS_DIR)/$$file) > $(VIEWS_DIR)/$$file.diff; then \
	    echo "doc/$$file: as generated"; \
	  else echo "doc/$$file differs from $(VIEWS_DIR)/$$file:"; head -20 $(VIEWS_DIR)/$$file.diff; failed=1; fi; \
	done; test $$failed = 0

generated-docs-copy: views-timing pin-order-check
	for file in $(GENERATED_DOCS); do cp $(VIEWS_DIR)/$$file doc/$$file; done

# The check must fail on a layout with two south pins swapped and on one
# with a south pin moved to another edge.
PIN_BAD ?= build/checks/pin_order_bad
pin-order-bad: $(VIEWS_TOP_RESULTS)/6_final.gds
	@rm -rf $(PIN_BAD) && mkdir -p $(PIN_BAD) && failed=0; \
	python3 tests/cases/pin_order_bad.py --def $(VIEWS_TOP_RESULTS)/6_final.def --out $(PIN_BAD) || failed=1; \
	for case in swapped moved; do \
	  if python3 scripts/pin_table.py --def $(PIN_BAD)/$$case.def --run bad --out $(PIN_BAD)/$$case.rst > $(PIN_BAD)/$$case.log 2>&1; then \
	    echo "$$case: passed on a bad input"; failed=1; \
	  elif ! grep -q "^PIN ORDER FAIL" $(PIN_BAD)/$$case.log; then \
	    echo "$$case: failed without a verdict"; cat $(PIN_BAD)/$$case.log; failed=1; \
	  else grep -A3 "^PIN ORDER FAIL" $(PIN_BAD)/$$case.log; echo "$$case: fails as it must"; fi; \
	done; \
	test $$failed = 0

# The top's layout picture leaves out the mesh on M8 and M9 and draws the
# tiles as frames, so that channels, repeaters and strips show. It writes
# into runs/, so it is made by hand and never by a release run.
layout-picture: $(VIEWS_TOP_RESULTS)/6_final.gds
	$(VIEWS_PYTHON) flow/layout_picture.py $(VIEWS_TOP_RESULTS)/6_final.gds runs/route/snook_sod_route.png \
	  --depth 1 --hide M8,M9,V8,BOUNDARY
