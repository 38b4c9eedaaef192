Shift mode timing of the test controls
======================================

The shift constraints of both levels held ``scan_en`` and ``test_mode`` at 1
by case analysis. A constant removes every path from its port, so no mode
timed the scan enable's net to the scan flip-flops' SE pins, its switch
between shift and capture, or the test enable's net to the clock gates; the
shift mode's 4.0 ns budget on both ports was never judged. Since commit
fe3dbb4 the shift constraints hold neither port, and both are timed at
100 MHz against that budget. The functional constraints still hold both at
0, since neither switches in functional operation. The layouts are those of
release 2.0, unchanged.

Each excerpt below comes from the sign-off's own slack rows
(``timing/shift/CORNER/sta.tsv`` of the run's folder): a row gives the
endpoint, its worst slack and the start of that path. "Held" is the
sign-off of the 2.0 tile with the shift constraints as they were
(``make shift-coverage-bad`` writes them back with
``tests/cases/shift_held.py`` and runs ``signoff run --only slack``); "free"
is the whole sign-off of the same database with the constraints of now.

Tile
----

The 2.0 tile (``build/eco/snook_tile/6_final.odb``, rebuilt bit for bit in
this run: the released tile's sums matched), shift mode:

.. list-table::
   :header-rows: 1

   * - item
     - held
     - free
   * - setup endpoints timed at SS
     - 9,459, the functional mode's 9,459
     - 14,230: those and 4,771 SE pins
   * - paths from ``scan_en`` (4,688 SE pins)
     - none
     - setup +4,904.5 ps at SS (``u_regfile/g_bank[1].g_slot[3].data[60]``),
       hold +23.2 ps at FF (``u_bwd_acs/u_acs.metric[1]``)
   * - paths from ``test_mode`` (83 clock gates' SE)
     - none
     - setup +5,029.3 ps at SS (``u_regfile/g_entry[36].u_gate``),
       hold +77.5 ps at FF (``u_window_ctrl/u_llr_setup_gate``)
   * - flop behind a clock gate: ``u_regfile/g_entry[22].data[19]``, SI
       from ``g_entry[22].data[12]``, hold at FF
     - +6.7 ps
     - +6.7 ps
   * - the same flop, D from ``u_fwd_acs/norm[19]``, setup at SS
     - +9,611.0 ps
     - +9,611.0 ps
   * - the same flop, SE from ``scan_en``, setup at SS; hold at FF
     - no path
     - +5,017.3 ps; +140.8 ps
   * - shift setup slack at SS / TT / FF
     - +5,281.5 / +5,341.9 / +5,374.6 ps
     - +4,904.5 / +5,029.3 / +5,093.4 ps (the ``scan_en`` paths)
   * - shift hold slack at SS / TT / FF
     - +30.9 / +16.3 / +5.8 ps
     - the same: the new paths have more

The held run already timed the flops behind the clock gates: the sign-off
reads the clock gates' Liberty without the condition on the falling
``CLK`` to ``GCLK`` arc, so its shift mode timed all 9,459 endpoints of the
functional mode, the 64 gated store entries among them, with the test
enable held. What it did not time was the two test controls. Their new
paths meet their budgets with some 4.9 ns of setup and at least 23.2 ps of
hold, so nothing needed repair.

The whole sign-off of the tile with the constraints of now, in the
working checkout at commit d60032d, read:

.. code-block:: text

   FAIL  goals        fail port_skew_ns: 0.046679 (at most 0.0082)
   FAIL  record       fail exceptions: 2, recorded as 4 (within 0.02)
                      fail timed_endpoints: 23749, recorded as 18978 (within 380)
   SIGNOFF FAIL snook_tile_v2 (not signed off): 27 passed; failed: goals, record

All three follow from the change. The port skew is the worst over both
modes; in shift every scan flop is now on a port path, and the released
tile timed with these constraints (``signoff run signoff/snook_tile.toml
--only clocks``) reads 46.71 ps in shift at SS, against that mode's limit of
500 ps, and 8.14 ps in func, as in release 1.1. The goal became that
figure, 0.0468 ns. The two case analyses were two of the four exceptions,
and the 4,771 SE pins are the new endpoints; ``signoff run --record --only
constrained,exceptions`` renewed those figures in ``runs/signoff.csv``. The
whole sign-off then, at commit 27ac85b:

.. code-block:: text

   PASS  slack (30 of 30), clocks (10 of 10), constrained, sdc, exceptions, goals (13 of 13),
         record (15 of 15) and every other check
   SIGNOFF PASS snook_tile_v2: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults

``make shift-coverage`` (``scripts/shift_coverage.py``) judges each level's
shift rows: every scan flop's SE and every tile's ``scan_en`` pin timed from
``scan_en``, every clock gate's SE and every tile's ``test_mode`` pin from
``test_mode``, setup and hold at SS and FF, and every functional endpoint
timed in shift. On the free tile it passes. ``make shift-coverage-bad``
shows it failing on the held run (4,688 SE pins and 83 gates without a path
at each corner and side) and on a copy of the free run without the shift
rows of the store entries at FF (3,650 functional endpoints untimed).

Top
---

The 2.0 top (``build/eco/snook_sod_v2/6_final.odb``: the 1.1 ECO's top,
whose sums matched in this run, with the 2.0 tile merged), shift mode. The
tiles are timed through their views, so a tile's ``scan_en`` and
``test_mode`` pins are endpoints there.

.. list-table::
   :header-rows: 1

   * - item
     - held
     - free
   * - setup endpoints timed at SS
     - 5,577, among them the functional mode's 5,552
     - 7,314: those and 1,737 control pins
   * - paths from ``scan_en`` (1,665 SE pins and 16 tile pins)
     - none
     - setup +2,656.7 ps at SS (``u_dealer/sample_data[2]``), hold
       +24.1 ps at FF (``u_reset/u_core_sync/stage1``)
   * - paths from ``test_mode`` (40 clock gates' SE and 16 tile pins)
     - none
     - setup +4,349.1 ps at SS (``u_dealer/u_sample_gate``), hold
       +79.9 ps at FF (``u_reg_port/u_capture_gate``)
   * - flop behind a clock gate: ``u_dealer/g_column[0].scale_q[1]``,
       clocked by its column gate, D from ``u_dealer/window_scale[1]``,
       setup at SS; hold at FF
     - +9,758.4 ps; +17.9 ps
     - +9,758.4 ps; +17.9 ps
   * - the same flop, SE from ``scan_en``, setup at SS; hold at FF
     - no path
     - +3,806.3 ps; +997.5 ps
   * - shift setup and hold slack at SS, worst
     - +375.1 ps; +24.2 ps
     - the same: the new paths have more

The first sign-off of the free constraints, on the rebuilt 1.0 top, failed
on 44 pins:

.. code-block:: text

   FAIL  slack  fail setup/shift/SS: -3.6762 ns (at least 0), scan_en to u_reg_port/held_address[0]$_DFF_P_/SE;
                44 of 7289 endpoints miss

The register port's flops and clock gates are on ``cfg_clk``, and a path
from ``scan_en``, whose input delay counts from the ``core_clk`` edge, to
them is a crossing, which the constraints bound by one core period. The
shift constraints now time the hold of both controls there from the
``cfg_clk`` edge (a second input delay, ``-min`` only) and bound their setup
by one shift period (``set_max_delay 10000 -ignore_clock_latency`` from the
two ports to ``cfg_clk``). Two other forms were tried on the same top and
dropped: false paths through the ports left the crossings unbounded
(``constrained`` failed) and matched no path by the sign-off's count
(``exceptions`` failed), and a ``-through`` of the two nets crashed the
timer (signal 11 in ``ExceptionThru::matches``). With the form kept, slack,
clocks, constrained, exceptions and sdc passed on the 1.0 top, on the 1.1
ECO's top and on the 2.0 top. The 2.0 top's port skew reads 41.37 ps (the
worst, in shift at SS; func 41.35 ps), inside its 41.4 ps goal. Its
recorded figures changed as the new paths imply (timed endpoints 12,074 to
13,811, exceptions 16 to 15, excepted endpoints 108 to 3,626, the longest
max delay 1.111 to 11.111 ns); ``signoff run --record --only
constrained,exceptions,sdc,clocks,slack`` at commit 797981e renewed them,
with all five checks passing. The shift coverage check passes on the free
top and fails on the held one (every control pin without a path).

Runs
----

The machine was new, so the build folder started empty. ``make signoff``,
started at commit fe3dbb4 (the commits up to d60032d that landed while it
ran change comments, documents and own checks), rebuilt the released tile,
the 1.0 top and the 1.1 ECO, each matching its recorded sums, ran the
tile's ECO and sign-off, and stopped with the tile's sign-off failing as
above (02:26 to 05:46 UTC). After the records and the top's constraints
above, ``make eco-top-v2`` merged the 2.0 top, and ``make -j 4
signoff-last`` ran the last phase at commit 44018cc (06:07 to 07:42):

.. code-block:: text

   PASS  crossings (8 of 8), frozen (9 of 9), slack (30 of 30), clocks (16 of 16), constrained,
         exceptions, sdc, drc (4,870 s), levels, goals (23 of 23), record (22 of 22) and every other check
   SIGNOFF PASS snook_sod_v2: 31 passed; not applicable: antenna, rebuilt, faults

In the same phase scan shift (tile and top), four-state simulation, the 9
tile and 32 top target rows, the pin order, the generated tables, both 2.0
bench checks, the error rates and the shift coverage of both levels passed.
Its flat timing failed: a flat-timing run left over from a stopped make
wrote into the same folder, and the shift mode's new paths from
``test_mode`` to the top's clock gates read up to 6.9 ps apart flat and
with the views, beyond the 1 ps of the top's own paths. ``make flat-timing
FLAT_VIEW=build/signoff-slack/snook_sod_v2``, with the grouping of
``runs/flat_timing.rst`` (section "Top registers behind a shared input"),
then ran alone at commit a35eeab and passed (07:03 to 07:45):

.. code-block:: text

   flat       func  slow        47.9   hold 24.2  PASS
   flat       func  fast       341.5   hold  5.8  PASS
   flat       shift slow       375.1   hold 24.2  PASS
   flat       shift fast       612.3   hold  5.8  PASS
   shift slow setup into 3,929 endpoints, worst shortfall 29.9 ps (g_tile[0].u_tile/scan_en), allowed 35
   shift fast setup into 3,929 endpoints, worst shortfall 18.4 ps, allowed 25; the top's own within 0.001 ps

``make ci`` through ``.ci/run`` passed on clean clones with an empty HOME:
commit 27ac85b, 7 passed in 25 min 23 s, and commit 44018cc, 7 passed in
29 min 23 s, each niced beside this run's routing or last phase.

One uninterrupted ``make signoff`` of a clean checkout followed. Commit
f2125bc was cloned into an empty folder outside the working tree, with no
``build/`` link and no locked copy of the limits beside it, and ``make
signoff`` ran there once, from 08:07:22 to 13:06:30 UTC on 28 December 2026
(4 h 59 min, with CI and ``make targets-bad`` beside it for part of the
time), exit status 0. It rebuilt the released tile, the 1.0 top and the
1.1 ECO with their sums matching, ran the tile's ECO, merged the 2.0 top
and read:

.. code-block:: text

   SIGNOFF PASS snook_tile_v2: 28 passed; not applicable: lock, macros, antenna, rebuilt, levels, faults
         drc 786 s; setup +47.87 ps, hold +5.80 ps; timed endpoints 23,749, exceptions 2
   SIGNOFF PASS snook_sod_v2: 30 passed; not applicable: lock, antenna, rebuilt, faults
         drc 4,780 s, record 22 of 22; setup +101.6 ps, hold +9.97 ps;
         timed endpoints 13,811, exceptions 15, excepted endpoints 3,626, longest max delay 11.111 ns

The lock check is not applicable there, since a clean clone has no locked
copy beside it; in the working checkout it passed (29 and 31 checks
above). In the same run every own check passed: scan shift (3 chains in
the tile, 51 in the top, 3,190 shift cycles), four-state simulation of
both levels, the 9 tile and 32 top target rows, the pin order (539 south
and 151 north pins), the generated tables, the shift coverage of both
levels, both 2.0 bench checks (the mutant bench rejects all 5 mutations),
the error rates of rule 2.0, and flat timing with the views (func SS
+47.9 / hold +24.2 ps, func FF +341.5 / +5.8 ps, shift SS +375.1 /
+24.2 ps, shift FF +612.3 / +5.8 ps; FLAT TIMING PASS).

``make ci`` through ``.ci/run`` passed on clean clones with an empty HOME
of commit f2125bc (7 passed, 20 min 23 s) and of commit 56eb293 (7 passed,
20 min 4 s), each niced beside this run. The commits after f2125bc change
``make targets-bad``, which neither ``make signoff`` nor CI runs, and
records.
