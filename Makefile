SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF_JOBS ?= 4

.PHONY: all model-test vectors vectors-check error-rates error-rates-check error-rates-bad \
        bench bench-tile bench-top \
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
	diff -r tests/cases/v2/l48 build/vectors-check/v2/l48
	diff -r tests/cases/v2/l64 build/vectors-check/v2/l64

# bit errors of both backward survivor rules, and the targets of release 2.0
error-rates:
	$(PYTHON) model/error_rates.py --jobs $(SIGNOFF_JOBS)

error-rates-check:
	$(PYTHON) model/error_rates.py --check --jobs $(SIGNOFF_JOBS)

# The targets judged on the 1.x rule must fail.
ERROR_RATES_BAD ?= build/checks/error_rates_bad
error-rates-bad:
	@rm -rf $(ERROR_RATES_BAD) && mkdir -p $(ERROR_RATES_BAD)
	@if $(PYTHON) model/error_rates.py --check --candidate 1.x --jobs $(SIGNOFF_JOBS) \
	    > $(ERROR_RATES_BAD)/run.log 2>&1; then \
	  cat $(ERROR_RATES_BAD)/run.log; echo "error-rates-bad: the 1.x rule passed the 2.0 targets"; exit 1; \
	elif ! grep -q "^ERROR RATES FAIL" $(ERROR_RATES_BAD)/run.log; then \
	  cat $(ERROR_RATES_BAD)/run.log; echo "error-rates-bad: failed without a verdict"; exit 1; \
	else grep "^FAIL\|^ERROR RATES" $(ERROR_RATES_BAD)/run.log; echo "error-rates-bad: fails as it must"; fi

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
-include eco/eco.mk
-include eco/tile/tile.mk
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
# The top is placed against views of the tile's global placement, so that
# the tile's placement, its checks and its early sign-off run beside the
# top's floorplan and placement; the tile's half logs to build/ci/flow-tile.log.
ci-flow:
	$(MAKE) tile-abstract TILE_VIEW_SOURCE=3_3_view
	@mkdir -p build/ci
	{ $(MAKE) tile-place && $(MAKE) floorplan-check-tile && $(MAKE) early-tile; } > build/ci/flow-tile.log 2>&1 & tile=$$!; \
	{ $(MAKE) top-place TILE_VIEW_SOURCE=3_3_view && $(MAKE) floorplan-check-top TILE_VIEW_SOURCE=3_3_view && \
	  $(MAKE) early-top TILE_VIEW_SOURCE=3_3_view; }; status=$$?; \
	if ! wait $$tile; then tail -n 30 build/ci/flow-tile.log; echo "ci-flow: the tile's placement or its checks failed"; status=1; fi; \
	exit $$status

# sign-off of every level from the routed layouts
# Release 2.0 hands off the tile after its functional ECO and the top of
# release 1.1 with that tile. The released tile, the top of release 1.0 and
# the top's ECO of release 1.1 are rebuilt on the way and checked against
# their recorded sums (eco/tile/released_tile.sha256, eco/released_top.sha256
# and eco/released_eco.sha256); their own configurations are not run again.
# The tile's ECO and its sign-off run beside the top's flow and ECO, and the
# top's sign-off beside the views and the project's own checks, so that the
# idle cores work while one run signs off. The tile's run must pass for the
# top's check of levels. 'make -k signoff' runs every part and lists the
# failures.
SIGNOFF_OUT := build/signoff
SIGNOFF_PARALLEL ?= 4

.PHONY: signoff signoff-tile signoff-top signoff-eco signoff-eco-slack flat-timing-eco \
        signoff-tile-v2 signoff-top-v2 signoff-top-v2-slack flat-timing-v2 signoff-own signoff-last
signoff_tile = signoff run signoff/snook_tile.toml -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/snook_tile
signoff_tile_v2 = signoff run signoff/snook_tile_v2.toml -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/snook_tile_v2

# releases 1.0 and 1.1
signoff-tile: tile-final
	$(signoff_tile)

signoff-top: top-final
	signoff run signoff/snook_sod.toml -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/snook_sod

signoff-eco: eco
	signoff run signoff/snook_sod_eco.toml -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/snook_sod_eco

# release 2.0
signoff-tile-v2: eco-tile eco-tile-synth
	$(signoff_tile_v2)

signoff-top-v2: eco-top-v2
	signoff run signoff/snook_sod_v2.toml -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/snook_sod_v2

# Flat timing compares with the top timed with the tile's views, which the
# sign-off's slack check alone writes in a minute, so it need not wait for
# the whole sign-off.
SIGNOFF_SLACK_OUT := build/signoff-slack

signoff-eco-slack: eco
	signoff run signoff/snook_sod_eco.toml -j 2 --only slack --out $(SIGNOFF_SLACK_OUT)/snook_sod_eco

flat-timing-eco: signoff-eco-slack
	$(MAKE) flat-timing FLAT_VIEW=$(SIGNOFF_SLACK_OUT)/snook_sod_eco TARGETS_TILE_RESULTS=$(TILE_RESULTS) \
		TARGETS_TOP_RESULTS=$(ECO_DIR)

signoff-top-v2-slack: eco-top-v2
	signoff run signoff/snook_sod_v2.toml -j 2 --only slack --out $(SIGNOFF_SLACK_OUT)/snook_sod_v2

flat-timing-v2: signoff-top-v2-slack
	$(MAKE) flat-timing FLAT_VIEW=$(SIGNOFF_SLACK_OUT)/snook_sod_v2

# The shift coverage reads the top's slack-only run too.
.PHONY: shift-coverage-v2
shift-coverage-v2: signoff-top-v2-slack
	$(MAKE) shift-coverage

SIGNOFF_OWN := scan-shift four-state targets pin-order-check generated-docs-check flat-timing-v2 \
	shift-coverage-v2 eco-tile-bench-released eco-tile-bench-mutants error-rates-check

signoff-own: eco-tile eco-top-v2
	$(MAKE) -j $(SIGNOFF_PARALLEL) $(SIGNOFF_OWN)

signoff-last: signoff-top-v2 views $(SIGNOFF_OWN)

# The tile's ECO and sign-off in the background read only the released
# tile's results, which the first step has made, so that no two makes check
# one stage. The top of release 2.0 is merged before the last phase, whose
# own checks read its database without naming it as a prerequisite (a
# check fails on a missing input).
signoff:
	$(MAKE) tile-final
	@mkdir -p build/release
	{ $(MAKE) eco-tile eco-tile-synth && $(signoff_tile_v2); } > build/release/signoff_tile_v2.log 2>&1 & tile=$$!; \
	$(MAKE) eco-released-check; status=$$?; \
	if ! wait $$tile; then tail -n 30 build/release/signoff_tile_v2.log; echo "signoff: the tile's ECO or sign-off failed"; status=1; fi; \
	grep -h '^SIGNOFF' build/release/signoff_tile_v2.log; exit $$status
	$(MAKE) eco-top-v2
	$(MAKE) -j $(SIGNOFF_PARALLEL) signoff-last

ci:
	bash scripts/ci_lanes.sh

clean:
	rm -rf build/*
