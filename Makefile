SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF_JOBS ?= 4

.PHONY: all model-test vectors vectors-check bench bench-tile bench-top \
        mutants mutants-tile mutants-top coverage coverage-tile coverage-top \
        early early-tile early-top ci ci-flow clean

all: bench

# reference model and vectors
model-test:
	$(PYTHON) -m pytest -q model

vectors:
	$(PYTHON) tests/cases/gen_vectors.py tests/cases

vectors-check:
	rm -rf build/vectors-check
	$(PYTHON) tests/cases/gen_vectors.py build/vectors-check
	diff -r tests/cases/l48 build/vectors-check/l48
	diff -r tests/cases/l64 build/vectors-check/l64

# function checks of the sign-off command
bench-tile:
	signoff run signoff/snook_tile.toml -j $(SIGNOFF_JOBS) --only lock,design,bench --out build/signoff-bench/snook_tile

bench-top:
	signoff run signoff/snook_sod.toml -j $(SIGNOFF_JOBS) --only lock,design,bench --out build/signoff-bench/snook_sod

bench: bench-tile bench-top

mutants-tile:
	signoff run signoff/snook_tile.toml -j $(SIGNOFF_JOBS) --only lock,design,bench,mutants --out build/signoff-mutants/snook_tile

mutants-top:
	signoff run signoff/snook_sod.toml -j $(SIGNOFF_JOBS) --only lock,design,bench,mutants --out build/signoff-mutants/snook_sod

mutants: mutants-tile mutants-top

coverage-tile:
	signoff run signoff/snook_tile.toml -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage --out build/signoff-coverage/snook_tile

coverage-top:
	signoff run signoff/snook_sod.toml -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage --out build/signoff-coverage/snook_sod

coverage: coverage-tile coverage-top

-include flow/flow.mk
-include scripts/targets.mk
-include scripts/checks.mk
-include scripts/views.mk

# early sign-off: constraints and taps before routing
early-tile: $(TILE_RESULTS)/3_place.odb
	signoff run signoff/snook_tile.toml -j $(SIGNOFF_JOBS) --early $(TILE_RESULTS)/3_place.odb --out build/signoff-early/snook_tile

early-top: $(TOP_RESULTS)/3_place.odb
	signoff run signoff/snook_sod.toml -j $(SIGNOFF_JOBS) --early $(TOP_RESULTS)/3_place.odb --out build/signoff-early/snook_sod

early: early-tile early-top

# the flow lane of CI
ci-flow:
	$(MAKE) tile-place
	$(MAKE) floorplan-check-tile
	$(MAKE) early-tile
	$(MAKE) top-place TILE_VIEW_SOURCE=3_place
	$(MAKE) floorplan-check-top TILE_VIEW_SOURCE=3_place
	$(MAKE) early-top TILE_VIEW_SOURCE=3_place

# sign-off of every level from the routed layouts
# The tile's run must pass for the top's check of levels, so the top follows
# it. The views come before the project's own checks, so that a target row
# that is open still leaves every view built. 'make -k signoff' runs every
# part and lists the failures at the end.
SIGNOFF_OUT := build/signoff

.PHONY: signoff signoff-tile signoff-top signoff-own
signoff-tile: tile-final
	signoff run signoff/snook_tile.toml -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/snook_tile

signoff-top: top-final
	signoff run signoff/snook_sod.toml -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/snook_sod

signoff-own: tile-final top-final
	$(MAKE) scan-shift four-state flat-timing targets FLAT_VIEW=$(SIGNOFF_OUT)/snook_sod

signoff: signoff-tile signoff-top views signoff-own

ci:
	bash scripts/ci_lanes.sh

clean:
	rm -rf build/*
