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

![placed top](runs/place/snook_sod_place.png)

The specification is `doc/plan.rst` (algorithm, schedule, floorplan and
clocking) with `doc/interface.rst` (ports, register map, handshakes and
resets); `doc/design_review.rst` is the review table. The NumPy reference
model is `model/snook_model.py`.

## Status

The design is not signed off. The RTL, model, benches, constraints and the
flow through placement of both levels are in place; the clock trees,
routing, GDS and every sign-off check after placement are not built yet, and
the RTL is not frozen. Figures below come from commit c562832 (placement) and
274d67c (benches); each names its record in `runs/`.

| target | specification | measured | record |
|---|---|---|---|
| core clock, setup at SS with 5% OCV and 33 ps uncertainty | 1,111 ps | tile +115.8 ps, top +22.3 ps worst slack at placement, ideal clocks | `runs/place.rst` |
| throughput | 16L/(L+16) = 12.8 symbols a cycle | 12.8 (6,144 symbols in 480 cycles) | `runs/bench.rst` |
| latency, last sample in to last LLR out | at most 2L+42 = 170 cycles | 158 | `runs/bench.rst` |
| window length | 48 or 64, nearest 26,000 cells a tile | 64 (25,005 cells at synthesis, 23,849 at 48) | `runs/sizing.rst` |
| tile utilization | 56% | 56.0% at floorplan, 54.9% placed | `runs/place.rst` |
| channels between tiles | at most 12 um | 5.18 um between columns, 10.80 um between rows | `runs/place.rst` |
| top outline | aspect at most 1.3, long side south | 416.4 x 365.6 um, 1.14 | `runs/place.rst` |
| SLVT share | at most 32% of cells | tile 26.5%, top 12.1% | `runs/place.rst` |
| soft-output budget at the pin | 560 ps output delay | +39.4 ps with the output rank's branch at its 250 ps limit | `runs/place.rst` |
| scan chains | about 1,500 flops, one clock each | tile 2 x 2,344; top 812, 811 and 42 (cfg_clk) | `runs/place.rst` |
| mutants | 26/30 and 14/20 | tile 29/30 and 19/20, top 30/30 and 17/20 | `runs/mutants.rst` |
| static IR drop, hold buffers, clock skew and insertion, DRC, LVS | see the specification | not run | |

Closed: the specification, review table, model and vectors, RTL of both
levels, both benches (all runs pass, goals met), constraints by mode with
early sign-off passing at both levels, and placement of both levels on their
designed floorplans. Open: scan shift simulation, clock trees, power grids
beyond the placement stage, routing, GDS, the tile's hand-off views from a
routed database, `make signoff`, coverage in CI and the RTL freeze. The
open sign-off items are listed in `signoff/pending`.

## Building and testing

The project needs the installed tools of this machine: the sign-off command
`signoff` (only its SIGNOFF PASS counts as signed off), OpenROAD-flow-scripts in
`$FLOW_HOME` with the ASAP7 platform, Yosys with `read_slang`, OpenROAD,
OpenSTA, Verilator, and Python 3 with NumPy and pytest.

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the model tests and the vector check, `signoff run --only
lock,design,bench,mutants` on both levels, the tile flow through placement
with its stage checks, the floorplan and scan check, and `signoff run --early`
on both levels, in parallel lanes, and ends with a line `N passed, N failed`.

Other targets:

| target | what it does |
|---|---|
| `make model-test` | pytest of the reference model |
| `make vectors` | regenerates `tests/cases/` from the model |
| `make bench` | `signoff run --only lock,design,bench` on both levels |
| `make mutants` | the same with mutants |
| `make tile-place`, `make top-place` | the flow of each level through placement |
| `make tile-abstract` | the tile's LEF and Liberty views from its placed database |
| `make floorplan-check` | floorplan and scan targets of both placed levels |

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
