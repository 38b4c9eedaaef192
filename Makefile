SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF_JOBS ?= 4

.PHONY: all model-test vectors vectors-check bench bench-tile bench-top \
        mutants mutants-tile mutants-top early early-tile early-top ci ci-flow clean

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
	signoff run signoff/snook_tile.toml -j $(SIGNOFF_JOBS) --only lock,design,bench,goals --out build/signoff-bench/snook_tile

bench-top:
	signoff run signoff/snook_sod.toml -j $(SIGNOFF_JOBS) --only lock,design,bench,goals --out build/signoff-bench/snook_sod

bench: bench-tile bench-top

mutants-tile:
	signoff run signoff/snook_tile.toml -j $(SIGNOFF_JOBS) --only lock,design,bench,goals,mutants --out build/signoff-mutants/snook_tile

mutants-top:
	signoff run signoff/snook_sod.toml -j $(SIGNOFF_JOBS) --only lock,design,bench,goals,mutants --out build/signoff-mutants/snook_sod

mutants: mutants-tile mutants-top

-include flow/flow.mk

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
	$(MAKE) top-place
	$(MAKE) floorplan-check-top
	$(MAKE) early-top
	$(MAKE) output-budget-check

ci:
	bash scripts/ci_lanes.sh

clean:
	rm -rf build/*
