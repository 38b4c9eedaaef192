# Snook-SOD

Snook-SOD is a soft-output PAM8 sequence detector for one lane share of a
75-GBd optical DSP. It takes equalized 6-bit samples in windows of 64 data
symbols plus 16 overlap symbols at each end, deals them round-robin to 16
identical tiles, each a max-log forward-backward detector on a four-state
reduced-state trellis, and delivers three 5-bit LLRs per symbol on 16 output
slots, 12.8 soft symbols a cycle at 900 MHz. A request/acknowledge register
port on a 100 MHz clock holds the channel tap and the LLR scale. It is built
in ASAP7 as two levels: the tile `snook_tile`, hardened once and placed 16
times, and the top `snook_sod`.

![routed top after the ECO, without the mesh on M8 and M9](runs/route/snook_sod_route.png)

The specification is `doc/plan.rst` (algorithm, schedule, floorplan and
clocking) with `doc/interface.rst` (ports, register map, handshakes and
resets); `doc/design_review.rst` is the review table, `doc/integration.rst`
the integration notes for the chip and `doc/implementation.rst` the
implementation notes of both levels. The NumPy reference
model is `model/snook_model.py`.

## Status

The shift mode of both levels now times the test controls (since commit
fe3dbb4; `runs/shift_timing.rst`). Its constraints hold neither `scan_en`
nor `test_mode` by case analysis, as they did up to release 2.0, so the
scan enable's net to every scan flop and its switch between shift and
capture, the test enable's net to every clock gate, and both to every tile
pin get setup and hold at 100 MHz against the 4.0 ns budget; the register
port's `cfg_clk` pins take their hold from the `cfg_clk` edge and their
setup, a crossing, within one shift period. The flops behind the clock
gates were timed in shift before as well: the sign-off's shift mode timed
every functional endpoint with the old constraints too. The layouts of
release 2.0 are unchanged: the new paths meet their budgets with at least
+2,656.7 ps of setup (top, SS) and +23.2 ps of hold (tile, FF), so nothing
was repaired. Sign-off of the 2.0 configurations with these constraints,
in the working checkout on a new machine whose build folder started empty:
`make signoff`, started at commit fe3dbb4 (the commits up to d60032d that
landed while it ran change comments, documents and own checks), rebuilt
the released tile, the 1.0 top and the 1.1 ECO, all three matching their
sums, and failed, as the change
implied, on the tile's port-skew goal (the shift mode puts all 4,688 scan
flops on port paths: 46.7 ps against that mode's 500 ps) and its record
(timed endpoints and exceptions). With the goal set to the released
tile's own figure under these constraints and the records renewed by
`signoff run --record --only`, `snook_tile_v2` read SIGNOFF PASS (29
checks, commit 27ac85b). The top's constraints then gained the `cfg_clk`
terms above, and its configuration the shift mode's crossings.
`make -j 4 signoff-last` at commit 44018cc then read SIGNOFF PASS on
`snook_sod_v2` (31 checks: crossings 8 of 8, frozen 9 of 9, slack, clocks,
DRC, goals 23 of 23, record 22 of 22), with scan shift, four-state
simulation, all target rows, the pin order, the generated tables, both 2.0
bench checks, the error rates and the shift coverage passing. Its flat
timing failed, spoilt by a second flat-timing run writing into the same
folder and by the new paths; run alone with the grouping of
`runs/flat_timing.rst`, it passed at commit a35eeab (into the tiles in
shift: 29.9 ps at SS and 18.4 ps at FF of the 35 and 25 ps allowed). Both
2.0 configurations are therefore signed off with these constraints. One
uninterrupted `make signoff` of a clean clone of commit f2125bc then ran
from 08:07 to 13:06 UTC on 28 December 2026 and passed (exit 0): SIGNOFF
PASS on `snook_tile_v2` (28 checks) and `snook_sod_v2` (30 checks; the
lock check is not applicable without a locked copy beside the clone), with
the rebuilt tile, 1.0 top and 1.1 ECO matching their sums and every own
check passing, flat timing among them. Release 2.0's layouts are signed off
with the shift mode timing the scan enable, the test enable and every gated
flop; the figures here come from that run (`runs/shift_timing.rst`, Runs).

Release 2.0 is commit abf4192 (tag v2.0). It changes the backward
survivor rule (plan, Backward survivor in release 2.0), which lowers the
error floor at zero noise at taps of +/-3 from 0.219% and 0.271% in 1.x to
about 0.005% in 2.0 (reference model, 2,000 windows of L = 64 with seeds 7,
8 and 9: 16, 16 and 20 errors in 384,000 bits at h = -3, 24, 11 and 10 at
+3) and lowers it at larger taps, by a functional ECO on the released
routed tile (`make eco-tile`, `eco/tile/`, `runs/eco_tile.rst`). The RTL
change is a patch that make applies to a copy of `rtl/`; the model computes
both rules. The ECO adds 268 SLVT cells in fill (192 AO222 and 32 AO21 at
the backward branch-metric registers' inputs, decoders and buffers), moves
no released cell, routes 5,296 nets again, and then gives the two
register-file clock-leaf drivers whose far sinks the new wiring slowed
their SLVT twins; the tile's abstract equals the released one, so the top
of release 1.1 serves unchanged with the new tile's GDS and views. The
release run (`runs/release.rst`) checked out the tag v2.0 in a clean clone
and ran `make signoff` once, from 13:16 to 17:18:46 UTC on 27 December 2026
(4 h 2 min), with every part passing (exit 0). It read SIGNOFF PASS on
`snook_tile_v2` (28 checks: equivalence with the patched RTL, `[frozen]`
against the released tile with the two drivers listed, DRC, bench,
coverage, mutants, and every goal that no 1.1 figure may get worse: setup
+47.9 ps at SS on the new path, hold +30.9 / +16.3 / +5.8 ps against
1.1's +25.6 / +12.5 / +4.7, clock slew 48.1 ps against 49.2) and
SIGNOFF PASS (30 checks) on `snook_sod_v2` (the top of release 1.1 with the new tile,
`[frozen]` against the 1.1 ECO's top with every item kept, goals that no
1.1 figure may get worse). The error-rate targets, scan shift, four-state
simulation, all 9 tile and 32 top target rows, the pin order, flat timing
(setup +47.9 ps at SS, hold +5.8 ps at FF, both inside a tile) and both
2.0 bench checks passed in the same run, and `signoff run --release`
then passed on both configurations in the same folder. The tile's databases of that run equal the working
checkout's bit for bit. The figures in the table below are still those of
release 1.1 unless a row names 2.0.

Release 1.1 is commit 37e5508 (tag v1.1). It is release 1.0 with an ECO
on the released top (`make eco`, `eco/`, `runs/eco.rst`) that closes the
one target that 1.0 left open: every tile input whose edge read over
230.4 ps at SS, 83 of the 2,224, now takes a repeater of its own in the
channel at its row's pin edge, and the worst tile input reads 241.6 ps at
SS against the 256 ps with which the tile is characterized (291.6 ps in
1.0). The ECO moves no released cell: it adds 83 BUFx4, takes fill out only
where they stand, gives the 24 buffers on the paths nearest the worst setup
slack their SLVT twins, and routes 173 nets again. One `make signoff` from
a clean clone of commit 37e5508 (`runs/release.rst`, 3 h 30 min) rebuilt
both levels, found the rebuilt top equal to release 1.0's, applied the ECO
(the same database as the working checkout's, bit for bit) and read
SIGNOFF PASS on the tile `snook_tile` (27 checks) and on the ECO's top with
`signoff/snook_sod_eco.toml` (30 checks: the same limits, modes and tile
views, a `[frozen]` table against the released top, and goals that no 1.0
figure may get worse). All 32 target rows of the top and 9 of the tile,
scan shift, four-state simulation, flat timing and the south-edge pin order
passed in the same run, and `signoff run --release` passes on both
configurations. The top's figures below are those of the ECO's top.

Release 1.0 is commit d1c1557 (tag v1.0), and `git checkout v1.0` followed
by `make signoff` still builds it. From a clean clone of that commit,
`make signoff` rebuilt both levels to GDS, the same databases as the
working build bit for bit, and the sign-off command read SIGNOFF PASS on
the tile `snook_tile` (27 checks) and on the top `snook_sod` (29 checks).
Scan shift, four-state simulation and flat timing passed, and the target
rows passed on the tile and on 31 of 32 rows of the top. The edge at 10
tile inputs reached 291.6 ps at SS against the 256 ps with which the tile
is characterized, after four attempts in the flow (`runs/targets.rst`).
`signoff run --release` passes on both levels (`runs/release.rst`). The
flow of release 1.0 is unchanged, and release 1.1's clean run rebuilt the
same databases: every tile figure below comes from the
flow of commit 6dc72e7 and the top's flow from that of commit 0838e6e. The
RTL is frozen, with the tile and top outlines fixed as constants of the
floorplan scripts (plan, RTL freeze).

Closure of the tile, all committed and described in `runs/` and
`doc/plan.rst`:

- The store's 64 gated entry trees span the forward store, and with the
  tree's wider rule on their upper nets detailed routing took 4 h 16 min.
  The tile's tree now uses the default rule, and the store's combinational
  cells keep free sites beside them. Detailed routing takes 11 min 12 s
  with no violation left (`runs/tile_route.rst`).
- A stage after detailed routing extracts the routed wires and repairs what
  they show: clock leaves over 60 ps at SS are split, slew and hold are
  repaired, and every signal net is routed again (`flow/eco.tcl`). On the
  tile it split 8 store leaves and added 38 hold buffers and 19 repeaters.
- Sign-off of the tile: setup +134.9 ps at SS, hold +25.6 / +12.5 / +4.7 ps
  at SS / TT / FF, clock slew 49.2 ps at TT, no data slew over the limit,
  static drop 0.28%, DRC and LVS clean. Scan shift, four-state simulation
  and the target rows pass on the same database.

The top: a placed clock trunk balanced against the tile registers,
repeaters in the channel rows with a 256 ps edge limit on the tile pins,
the grid with M8 over the tile array, and the same routed-database stage.
On the top that stage repairs the 448 registers behind the tiles with
20 ps of hold uncertainty, since flat timing reads hold there about 11 ps
worse at FF than the tile's views, repairs slew to 10% below 256 ps, splits
nets over 120 um and gives weak buffers on long nets a BUFx12f, routes
every net again, and repairs what is left in a second round that routes
only the changed nets. The tile's views take the top's 256 ps edge on the
scan ports, where they had an ideal edge. Sign-off of release 1.0 read
setup +50.8 ps at SS, hold +20.7 / +15.9 / +10.0 ps at SS / TT / FF, port
skew 41.3 ps, drop 1.32% and DRC clean, and flat timing setup +62.4 ps at
SS and hold +4.7 ps at FF (inside a tile). After the ECO the sign-off reads
setup +100.3 ps at SS, hold +24.2 / +15.8 / +10.0 ps at SS / TT / FF, port
skew 41.3 ps, drop 1.32% and DRC clean, and flat timing setup +115.3 ps at
SS and hold +4.7 ps at FF (inside a tile). The bench covers each reset
alone in every cycle of a register-port transfer (review R26).

Figures in the table below name their run: "third routed tile" (flow of
commit 6dc72e7) and "final top" (flow of commit 0838e6e, release 1.0),
both signed off with `--record`, and
"ECO top" (the ECO on the final top: signed off with `--record` in the
working checkout at commit b7f1aab, and rebuilt bit for bit by the release
run of commit 37e5508, which read the same figures).

![routed tile](runs/route/snook_tile_route.png)

| target | specification | measured | record |
|---|---|---|---|
| core clock, setup at SS with 5% OCV and 33 ps uncertainty | 1,111 ps | tile +134.9 ps (third routed tile); top +100.3 ps (ECO top; +50.8 ps on the final top) | `runs/signoff.rst`, `runs/clock_tree.rst` |
| hold | met at SS, TT and FF | tile +25.6 / +12.5 / +4.7 ps (third routed tile); top +24.2 / +15.8 / +10.0 ps (ECO top) | `runs/signoff.rst`, `runs/clock_tree.rst` |
| throughput | 16L/(L+16) = 12.8 symbols a cycle | 12.8 (6,144 symbols in 480 cycles) | `runs/bench.rst` |
| latency, last sample in to last LLR out | at most 2L+42 = 170 cycles | 158 | `runs/bench.rst` |
| window length | 48 or 64, nearest 26,000 cells a tile | 64 (25,006 cells at synthesis, 23,849 at 48) | `runs/sizing.rst` |
| tile utilization | 56% | 56.0% at floorplan | `runs/place.rst` |
| outlines | tile 96.768 x 75.600 um, top 416.448 x 365.580 um | as specified, constants of the floorplan scripts | `runs/place.rst` |
| channels between tiles | at most 12 um | 5.18 um between columns, 10.80 um between rows | `runs/place.rst` |
| SLVT share | at most 32% of cells | tile 25.2% (third routed tile), top's own cells 6.7% (ECO top) | `runs/place.rst`, `runs/targets.rst` |
| hold buffers | under 8% of the tile's cell area | 1.0% (third routed tile) | `runs/targets.rst`, `runs/tile_route.rst` |
| port skew | 55.6 ps | tile 8.1 ps (third routed tile); top 41.3 ps at SS (ECO top) | `runs/signoff.rst`, `runs/clock_tree.rst` |
| flat timing across both final netlists | met in every mode at SS and FF, flat within 35 ps (SS) and 25 ps (FF) of the views on tile-boundary paths | met: setup +115.3 ps at SS, hold +4.7 ps at FF; flat short of the views by at most 26.6 ps at SS and 13.6 ps at FF, and the check now fails beyond the bounds (ECO top and third routed tile) | `runs/flat_timing.rst` |
| scan chains | about 1,500 flops, one clock each | tile 1,563, 1,563 and 1,562, shift passes (third routed tile); top 51 chains, shift passes (ECO top) | `runs/scan_shift.rst` |
| no control output unknown after reset | four-state simulation | passes on the third routed tile and the ECO top | `runs/four_state.rst` |
| coverage | 90% of lines and branches | 100% and 100% at both levels | `runs/coverage.rst` |
| mutants | 26/30 and 14/20 | tile 29/30 and 19/20, top 30/30 and 17/20; the five survivors (top 90, 91, 102, tile 2, 98) proved equivalent, tile 2 in part on the model | `runs/mutants.rst` |
| static IR drop | tile 1%, top 2% | tile 0.28% (third routed tile); top 1.32% (ECO top) | `runs/signoff.rst`, `runs/power_grid.rst` |
| DRC, LVS, antenna | clean | tile and top clean (third routed tile, ECO top); the kit has no antenna rules | `runs/signoff.rst` |
| slew | 320 ps data, 60 ps clock; 256 ps at the tile inputs, with which the tile is characterized | tile none over, clock 49.2 ps at TT (third routed tile); top none over, clock 45.4 ps at TT, tile inputs at most 241.6 ps at SS, the new repeaters' inputs up to 295.6 ps (ECO top; 291.6 ps at 10 tile inputs on the final top) | `runs/signoff.rst`, `runs/clock_tree.rst` |
| one clean rebuild signs off both levels | SIGNOFF PASS on the tile and the top | with the shift mode timing the test controls: SIGNOFF PASS on `snook_tile_v2` and `snook_sod_v2`, every own check passing, in one `make signoff` of a clean clone of commit f2125bc (4 h 59 min, `runs/shift_timing.rst`); release 2.0 as tagged: SIGNOFF PASS on `snook_tile_v2` and `snook_sod_v2`, every own check passing, in one `make signoff` of 4 h 2 min (release run of the tag v2.0, commit abf4192); release 1.1: SIGNOFF PASS on the tile and the ECO's top, and `--release` passes on both (release run of commit 37e5508); release 1.0: the same on the tile and the top (release run of commit d1c1557) | `runs/release.rst` |
| the shift mode times the scan enable, the test enable and every gated flop | setup and hold in every mode at SS and FF, the shift budget of 0 to 4.0 ns on every port | tile: all 4,688 SE pins from `scan_en` (setup +4,904.5 ps at SS, hold +23.2 ps at FF), all 83 clock gates from `test_mode` (hold +77.5 ps at FF), every functional endpoint timed in shift; top: all 1,681 SE and tile pins from `scan_en` (setup +2,656.7 ps at SS, hold +24.1 ps at FF), all 56 gate and tile pins from `test_mode` (hold +79.9 ps at FF), every functional endpoint timed in shift (2.0 layouts, constraints of commit 797981e) | `runs/shift_timing.rst`, `make shift-coverage` |
| bit errors at zero noise, release 2.0 (own targets) | at most 0.01% at h = -3 and +3, fewer than 1.x at h = -6 and +6, no tap of -8 to +8 worse than 1.x at 0 and 1 LSB of noise | 0.000% at -3 and +3 in the table's 38,400 bits a tap, about 0.005% in 384,000 bits with each of seeds 7, 8 and 9 (1.x 0.219% and 0.271%), 1.378% and 0.917% at -6 and +6 (1.x 1.760% and 1.294%), no tap worse; reference model, 38,400 bits a tap | `doc/integration.rst`, `make error-rates-check` |
| detailed routing time of the tile | about 90 minutes on 8 threads | 11 min 12 s (third routed tile; 4 h 16 min before) | `runs/tile_route.rst` |

Open: no item of the requirements. Weaknesses that stand are listed in
the records: the `test_mode` crossing at the register port is declared
static on its reason alone, and the mutant proofs hold `test_mode` at 0.
Closed: the shift mode's timing of `scan_en`, `test_mode` and every gated
flop, with one uninterrupted `make signoff` of a clean checkout (commit
f2125bc) and a bad case for flat timing's rule on top registers behind a
shared input (`runs/shift_timing.rst`, `runs/flat_timing.rst`), the register port's cfg_clk range (R28; the specification gives 90
to 100 MHz while core_rst_n can be asserted without cfg_rst_n), the edge at
the tile inputs (R29, by the ECO of
release 1.1), one `make signoff` from a clean checkout (releases 1.0 and
1.1), flat hold at FF behind the tiles
(R19), the flat-against-view difference, which the plan bounds at 35 ps at
SS and 25 ps at FF and the flat timing check now enforces (R20; since
commit 2bb2179 it also counts a top register that a tile feeds as a path
out of a tile and holds the top's own paths to the plan's 1 ps, and it
passes on release 2.0 in the working checkout), and the
window bus and reset to tile row 3 (R16, R18). The five mutant survivors
are proved equivalent, tile 2 in part on the model (`runs/mutants.rst`).
The review findings are in `doc/design_review.rst`.

## Building and testing

The project needs the installed tools of this machine: the sign-off command
`signoff` (only its SIGNOFF PASS counts as signed off), OpenROAD-flow-scripts in
`$FLOW_HOME` with the ASAP7 platform, Yosys with `read_slang`, OpenROAD,
OpenSTA, Verilator, Icarus Verilog 13, KLayout's Python module
(`$PYTHON_EXE`), and Python 3 with NumPy and pytest.

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the model tests and the vector check, `signoff run --only
lock,design,bench,mutants,coverage` on both levels and on the 2.0 tile,
`--only lock,design,bench,coverage` on the 2.0 top (whose mutants run in
`make signoff`), `--only lock,design` on the 1.1 ECO's configuration, the tile flow through placement with its stage
checks, the floorplan and scan check, and `signoff run --early` on both
levels, in parallel lanes, and ends with a line `N passed, N failed`.
The flow lane places the top against views of the tile's global placement
(`make ci-flow`), so that the tile's own placement, its checks and its
early sign-off run beside the top's floorplan and placement, and the top
grid's keep-out edit takes seconds (it took 5.5 minutes, with the same
database). A clean clone of commit 55a0fdb passed CI with an empty HOME and the
machine to itself (7 passed, 0 failed, 14 min 51 s: the flow lane 11 min,
the top's function lane with its mutants 14 min 51 s). A clean clone of
commit ec654ea passed it in 21 min 25 s while the release run of 2.0 used
the same machine; with the flow lane of the commit before, CI took
28 min 32 s beside a release run.

Other targets:

| target | what it does |
|---|---|
| `make model-test` | pytest of the reference model |
| `make vectors` | regenerates `tests/cases/` from the model |
| `make bench` | `signoff run --only lock,design,bench` on both levels |
| `make mutants` | the same with mutants |
| `make coverage` | `signoff run --only lock,design,bench,coverage` on both levels |
| `make tile-place`, `make top-place` | the flow of each level through placement |
| `make tile-final`, `make top-final` | the flow of each level through clock tree, routing, fill and GDS |
| `make tile-abstract` | the tile's LEF and Liberty views, one corner a session, from its routed database |
| `make views` | hand-off views of both levels into `build/views/` |
| `make pin-order-check`, `make pin-order-bad` | the south-edge pin order from the final DEF against the specification, and on faulty copies |
| `make stage-times` | the flow's stage times for the implementation notes |
| `make flat-timing`, `make targets`, `make targets-bad` | flat timing, the targets outside the sign-off command, and both on faulty inputs |
| `make mutant-proofs` | equivalence proofs of the five mutant survivors, each with a bad input that must fail |
| `make floorplan-check` | floorplan and scan targets of both placed levels |
| `make scan-shift`, `make four-state` | scan shift and reset simulations of the final netlists |
| `make checks-bad` | both simulations on faulty netlists, which must fail |
| `make shift-coverage`, `make shift-coverage-bad` | the shift mode's sign-off rows of both 2.0 levels must time `scan_en` to every scan flop and tile, `test_mode` to every clock gate and tile, and every functional endpoint; and the check on the tile signed off with the old held constraints and on a run with the gated store's rows taken out, which must both fail |
| `make eco` | the ECO of release 1.1 on a copy of the released routed top, into `build/eco/snook_sod` |
| `make signoff-eco` | `signoff run` on the ECO's top (`signoff/snook_sod_eco.toml`) |
| `make signoff-top` | `signoff run` on the top of release 1.0 |
| `make generated-docs-check`, `make generated-docs-copy` | compare the integration notes' generated tables with those of the views, or copy them in |
| `make layout-picture` | the routed top's picture in `runs/route/`, without the mesh |
| `make eco-tile-src`, `make eco-tile-synth` | the patched copies of `rtl/` and `tb/` for release 2.0, and their synthesis |
| `make eco-tile` | the functional ECO of release 2.0 on a copy of the released routed tile, with its GDS and views, into `build/eco/snook_tile` |
| `make eco-tile-leaves-bad` | the ECO's clock-leaf check on bounds that the tile cannot meet, which must fail |
| `make eco-top-v2` | the top of release 1.1 with the new tile's GDS, into `build/eco/snook_sod_v2` |
| `make signoff-tile-v2`, `make signoff-top-v2` | `signoff run` on the 2.0 configurations |
| `make error-rates`, `make error-rates-check`, `make error-rates-bad` | the error-rate table of both rules, the 2.0 targets, and the targets judged on the 1.x rule, which must fail |
| `make eco-tile-bench-released`, `make eco-tile-bench-mutants` | the 2.0 tile bench on the released RTL and on hand-made mutants of the new lines, which must all fail it |
| `make signoff` | every level from a clean checkout to GDS, the checks that the rebuilt tile, top and 1.1 ECO are the released ones, the tile's ECO and its `signoff run` beside the top's flow and ECO, then `signoff run` on the 2.0 top beside the hand-off views and the project's own checks |

`build/` holds every result. It may be a link to a folder elsewhere; stages
rerun when the content of their inputs changes.

## Repository

| folder | content |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | top and tile testbenches |
| `model/` | NumPy reference model and its tests |
| `tests/cases/` | test vectors and their generator |
| `constraints/` | SDC by level and mode |
| `flow/` | flow configuration, hooks, floorplan and pin generators, checks |
| `designs/`, `signoff/` | sign-off configuration; the `*.limits.toml` files are the specification's locked limits |
| `doc/` | specification and review |
| `runs/` | run table and records |
