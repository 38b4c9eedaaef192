CHECKS_DIR ?= build/checks
CHECKS_TILE_NETLIST ?= $(ECO_TILE_DIR)/6_final.v
CHECKS_TOP_NETLIST ?= $(ECO_DIR)/6_final.v
CHECKS_TIMEOUT ?= 3600
CHECKS_JOBS ?= 4
SCAN_SIMULATOR_TILE ?= icarus
SCAN_SIMULATOR_TOP ?= verilator

CHECKS_KIT_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CHECKS_KIT_LIBERTY := $(foreach group,AO INVBUF OA SIMPLE SEQ,$(foreach flavour,LVT RVT SLVT,\
	$(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group)_$(flavour)_TT_nldm_*.lib*)))
CHECKS_MODELS := $(CHECKS_DIR)/models

.PHONY: scan-shift scan-shift-tile scan-shift-top four-state four-state-tile four-state-top checks-bad

# cell models
# The kit ships RVT models alone, so each flavour is a renamed copy. Flop
# outputs get 10 ps, or a zero-delay clock tree lets the next stage of a chain
# take the new bit at the same edge.
$(CHECKS_MODELS)/kit_cells.v:
	@test -n "$(FLOW_HOME)" && test -s $(CHECKS_KIT_MODELS)/empty.v || { echo "no ASAP7 cell models under '$(CHECKS_KIT_MODELS)'"; exit 1; }
	mkdir -p $(@D)
	for flavour in R L SL; do \
	  for file in $(CHECKS_KIT_MODELS)/asap7sc7p5t_*.v $(CHECKS_KIT_MODELS)/empty.v; do \
	    sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavour/g" \
	        -e 's/^\(\s*\)buf (\(QN\?\), \(int_fwire_IQN\?\));/\1buf #0.01 (\2, \3);/' $$file || exit 1; \
	  done; \
	done > $@.new
	grep -q 'module SDFHx1_ASAP7_75t_L' $@.new && test $$(grep -c 'buf #0.01' $@.new) -gt 0
	mv $@.new $@

# Verilator can't read the kit's primitive tables, so the top's shift runs on
# models from the Liberty functions, with the physical cells added.
$(CHECKS_MODELS)/liberty_cells.v:
	@test $(words $(CHECKS_KIT_LIBERTY)) -eq 15 || { echo "expected 15 TT Liberty files, found '$(CHECKS_KIT_LIBERTY)'"; exit 1; }
	mkdir -p $(@D)
	yosys -q -l $@.log -p "$(foreach file,$(CHECKS_KIT_LIBERTY),read_liberty -ignore_miss_func $(file);) write_verilog -noattr $@.new"
	for flavour in R L SL; do sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavour/g" $(CHECKS_KIT_MODELS)/empty.v || exit 1; done >> $@.new
	grep -q 'module SDFHx1_ASAP7_75t_L' $@.new
	mv $@.new $@

# scan shift
scan-shift-tile: $(CHECKS_MODELS)/kit_cells.v $(CHECKS_MODELS)/liberty_cells.v
	bash scripts/scan_shift.sh --level tile --tile $(CHECKS_TILE_NETLIST) \
	  --kit-models $(CHECKS_MODELS)/kit_cells.v --liberty-models $(CHECKS_MODELS)/liberty_cells.v \
	  --simulator $(SCAN_SIMULATOR_TILE) --jobs $(CHECKS_JOBS) --timeout $(CHECKS_TIMEOUT) \
	  --out $(CHECKS_DIR)/scan_shift_tile
	grep -q '^SCAN SHIFT PASS' $(CHECKS_DIR)/scan_shift_tile/result

scan-shift-top: $(CHECKS_MODELS)/kit_cells.v $(CHECKS_MODELS)/liberty_cells.v
	bash scripts/scan_shift.sh --level top --tile $(CHECKS_TILE_NETLIST) --top $(CHECKS_TOP_NETLIST) \
	  --kit-models $(CHECKS_MODELS)/kit_cells.v --liberty-models $(CHECKS_MODELS)/liberty_cells.v \
	  --simulator $(SCAN_SIMULATOR_TOP) --jobs $(CHECKS_JOBS) --timeout $(CHECKS_TIMEOUT) \
	  --out $(CHECKS_DIR)/scan_shift_top
	grep -q '^SCAN SHIFT PASS' $(CHECKS_DIR)/scan_shift_top/result

scan-shift: scan-shift-tile scan-shift-top

# reset from an unknown state
four-state-tile: $(CHECKS_MODELS)/kit_cells.v
	bash scripts/four_state.sh --level tile --tile $(CHECKS_TILE_NETLIST) \
	  --kit-models $(CHECKS_MODELS)/kit_cells.v --timeout $(CHECKS_TIMEOUT) \
	  --out $(CHECKS_DIR)/four_state_tile
	grep -q '^FOUR STATE PASS' $(CHECKS_DIR)/four_state_tile/result

four-state-top: $(CHECKS_MODELS)/kit_cells.v
	bash scripts/four_state.sh --level top --tile $(CHECKS_TILE_NETLIST) --top $(CHECKS_TOP_NETLIST) \
	  --kit-models $(CHECKS_MODELS)/kit_cells.v --timeout $(CHECKS_TIMEOUT) \
	  --out $(CHECKS_DIR)/four_state_top
	grep -q '^FOUR STATE PASS' $(CHECKS_DIR)/four_state_top/result

four-state: four-state-tile four-state-top

# both checks on netlists with a known fault
checks-bad: $(CHECKS_MODELS)/kit_cells.v $(CHECKS_MODELS)/liberty_cells.v
	mkdir -p $(CHECKS_DIR)/checks_bad
	python3 tests/cases/bad_netlists.py --tile $(CHECKS_TILE_NETLIST) --top $(CHECKS_TOP_NETLIST) \
	  --kit-models $(CHECKS_MODELS)/kit_cells.v --liberty-models $(CHECKS_MODELS)/liberty_cells.v \
	  --tile-simulator $(SCAN_SIMULATOR_TILE) --top-simulator $(SCAN_SIMULATOR_TOP) \
	  --jobs $(CHECKS_JOBS) --timeout $(CHECKS_TIMEOUT) --out $(CHECKS_DIR)/checks_bad > $(CHECKS_DIR)/checks_bad/run.log 2>&1; \
	status=$$?; cat $(CHECKS_DIR)/checks_bad/run.log; exit $$status

# equivalence proofs of surviving mutants
# Each proof also runs a task on a bad input that must fail, so a proof that
# passes for every input shows up. An undecided or timed-out task fails.
MUTANT_PROOFS_DIR ?= build/mutant-proofs
MUTANT_PROOFS ?= top_102 top_91 top_90 tile_98 tile_2
MUTANT_SOURCES := top_91 top_102 top_90 tile_98 tile_2 bad_slot_bank bad_fwd_free bad_dealer_stride \
                  bad_backward_delay bad_store_read
MUTANT_FORWARD_JOBS ?= 3

.PHONY: mutant-proofs

mutant-proofs:
	rm -rf $(MUTANT_PROOFS_DIR)
	mkdir -p $(MUTANT_PROOFS_DIR)
	for name in $(MUTANT_SOURCES); do \
	  python3 tests/cases/mutants/mutate.py $$name $(MUTANT_PROOFS_DIR)/$$name.sv --tile $(MUTANT_PROOFS_DIR)/$${name}_tile.sv || exit 1; \
	done
	for proof in $(MUTANT_PROOFS); do \
	  MUTANT_DIR=$(abspath $(MUTANT_PROOFS_DIR)) sby -f --sequential --prefix $(MUTANT_PROOFS_DIR)/$$proof tests/cases/mutants/$$proof.sby || exit 1; \
	done
	python3 tests/cases/mutants/tile_2_forward.py --rule any_tie --taps -16 3 15
	python3 tests/cases/mutants/tile_2_forward.py --jobs $(MUTANT_FORWARD_JOBS)

# shift coverage
# The shift mode of each level's sign-off must time the scan enable to every
# scan flop, the test enable to every clock gate, both to every tile pin, and
# every endpoint of the functional mode (scripts/shift_coverage.py). The
# tile is read from its sign-off and the top from its slack-only run, which
# the flat timing also reads.
SHIFT_COVERAGE_RUNS ?= $(SIGNOFF_OUT)/snook_tile_v2 $(SIGNOFF_SLACK_OUT)/snook_sod_v2
SHIFT_BAD ?= $(CHECKS_DIR)/shift_coverage_bad

.PHONY: shift-coverage shift-coverage-bad
shift-coverage:
	@mkdir -p $(CHECKS_DIR) && failed=0; \
	for run in $(SHIFT_COVERAGE_RUNS); do \
	  python3 scripts/shift_coverage.py --run $$run > $(CHECKS_DIR)/shift_coverage_$$(basename $$run).txt 2>&1; \
	  cat $(CHECKS_DIR)/shift_coverage_$$(basename $$run).txt; \
	  grep -q '^SHIFT COVERAGE PASS' $(CHECKS_DIR)/shift_coverage_$$(basename $$run).txt || failed=1; \
	done; test $$failed = 0

# The check must fail on the tile's sign-off timed with the shift
# constraints that held scan_en and test_mode at 1 (tests/cases/shift_held.py),
# and on the tile's own run with the shift rows of the register file's
# entries, which sit behind clock gates, taken out.
shift-coverage-bad:
	@rm -rf $(SHIFT_BAD) && mkdir -p $(SHIFT_BAD)/dropped/timing && failed=0; \
	python3 tests/cases/shift_held.py --config signoff/snook_tile_v2.toml --out $(SHIFT_BAD)/held && \
	signoff run $(SHIFT_BAD)/held/snook_tile_v2.toml -j $(SIGNOFF_JOBS) --only slack --out $(SHIFT_BAD)/held/run \
	  > $(SHIFT_BAD)/held/signoff.log 2>&1 || { tail -5 $(SHIFT_BAD)/held/signoff.log; failed=1; }; \
	cp -r $(SIGNOFF_OUT)/snook_tile_v2/layout $(SHIFT_BAD)/dropped/ && \
	cp -r $(SIGNOFF_OUT)/snook_tile_v2/timing/func $(SIGNOFF_OUT)/snook_tile_v2/timing/shift $(SHIFT_BAD)/dropped/timing/ && \
	grep -v '^slack.*u_regfile/g_entry' $(SIGNOFF_OUT)/snook_tile_v2/timing/shift/FF/sta.tsv > $(SHIFT_BAD)/dropped/timing/shift/FF/sta.tsv || failed=1; \
	for case in held/run dropped; do \
	  if python3 scripts/shift_coverage.py --run $(SHIFT_BAD)/$$case > $(SHIFT_BAD)/$${case%/run}.log 2>&1; then \
	    echo "$$case: passed on a bad input"; failed=1; \
	  elif ! grep -q '^SHIFT COVERAGE FAIL' $(SHIFT_BAD)/$${case%/run}.log; then \
	    echo "$$case: failed without a verdict"; cat $(SHIFT_BAD)/$${case%/run}.log; failed=1; \
	  else grep '^FAIL' $(SHIFT_BAD)/$${case%/run}.log | head -4; echo "$$case: fails as it must"; fi; \
	done; test $$failed = 0
