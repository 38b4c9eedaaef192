Releases
========

Release 2.0
-----------

Release 2.0 is commit abf4192 (tag ``v2.0``): release 1.1 with the
backward survivor rule of the plan's release 2.0 section, made by a
functional ECO in the tile (``runs/eco_tile.rst``). Its ``make signoff``
rebuilds both levels with the flow of release 1.0, checks the rebuilt tile
(``eco/tile/released_tile.sha256``), the rebuilt top of release 1.0
(``eco/released_top.sha256``) and the 1.1 ECO's top
(``eco/released_eco.sha256``) against their recorded sums, applies the
tile's ECO, and signs off two configurations: ``snook_tile_v2`` and
``snook_sod_v2``. The configurations of releases 1.0 and 1.1
(``snook_tile``, ``snook_sod``, ``snook_sod_eco``) are checked by those
sums only. The tile's ECO, the resynthesis of the patched RTL and the
tile's sign-off run beside the top's flow and ECO; the 2.0 top is merged;
then the top's sign-off runs beside the views and the project's own checks
on release 2.0: the target rows of both levels, flat timing against the new
tile's views, scan shift, four-state simulation, the south-edge pin order,
the generated tables, the 2.0 bench against the released RTL and against
the hand-made mutants of the new lines, and the error-rate targets.

The release run
~~~~~~~~~~~~~~~

The release run cloned the working repository into an empty folder
outside the working tree, checked out the tag ``v2.0`` (commit abf4192),
with no ``build/`` link, and ran ``make signoff`` there from 13:16:37 to
17:18:46 UTC on 27 December 2026 (4 h 2 min), at the flow's pinned thread
counts. It ran through to the end without a failing part (exit 0), in one
make, and the checkout was still clean after it (``git describe --dirty``
read ``v2.0``). CI runs and the working checkout's own checks shared the
machine with it until about 16:10.

.. list-table::
   :header-rows: 1

   * - phase
     - wall time
     - result
   * - tile flow to GDS
     - 50 min 30 s (13:16:37 to 14:07:07)
     - ``5_route.odb``, ``6_final.odb``, DEF, netlist and constraints equal
       to release 1.1's (``sha256sum -c eco/tile/released_tile.sha256``)
   * - tile's ECO through GDS and views, the patched RTL's synthesis and
       the tile's sign-off, beside the top's flow
     - 34 min (14:07 to 14:41:04; the ECO's route: pin access 123.9 s,
       global route 5.3 s, detailed route 669.6 s)
     - database, DEF, netlist and abstract equal to the working checkout's,
       bit for bit, and the GDS but for the dates of its library and
       structure records; SIGNOFF PASS, 28 checks (DRC 720 s)
   * - top flow to GDS, with the released tile's abstract
     - 1 h 47 min (14:07:50 to 15:55:11)
     - equal to release 1.0's (``sha256sum -c eco/released_top.sha256``)
   * - 1.1 ECO (``make eco``) and the 2.0 top merged
     - 23 min (15:55 to 16:18:28)
     - equal to its record (``sha256sum -c eco/released_eco.sha256``); the
       merged top's GDS equal to the working checkout's but for the dates
   * - the top's sign-off, with views, scan shift, four-state simulation,
       target rows, pin order, generated tables, flat timing, bench and
       error-rate checks beside it
     - 1 h 0 min (16:18:28 to 17:18:46; DRC 3,352 s)
     - SIGNOFF PASS, 30 checks; every own check passes

.. code-block:: text

   SIGNOFF PASS snook_tile_v2: 28 passed; not applicable: lock, macros, antenna, rebuilt, levels, faults
   TARGETS TILE PASS: 9 rows
   TARGETS TOP PASS: 32 rows
   SCAN SHIFT PASS: 3 chains, 3190 shift cycles, longest 1563 flops
   SCAN SHIFT PASS: 51 chains, 3190 shift cycles, longest 1563 flops
   FOUR STATE PASS: outputs checked at 297 core_clk cycles
   FOUR STATE PASS: outputs checked at 401 core_clk and 42 cfg_clk cycles
   PIN ORDER PASS: 539 south pins in the specified order, x from 11.916 to 380.940 um; 151 pins on the north edge
   doc/integration_timing.generated.rst: as generated
   doc/integration_pins.generated.rst: as generated
   FLAT TIMING PASS
   RELEASED BENCH PASS: the 2.0 bench rejects the RTL of designs/snook_tile.json on LLRs alone
   MUTANT BENCH PASS: the 2.0 bench rejects all 5 mutations on LLRs alone
   ERROR RATES PASS for rule 2.0
   PASS  frozen       9 of 9 items passed, 42 s
   PASS  drc          3 of 3 items passed, 3352 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        23 of 23 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS snook_sod_v2: 30 passed; not applicable: lock, antenna, rebuilt, faults

The lock check reads N/A in that folder, since it has no locked copy beside
it; the working checkout passes it. The main figures equal those of the
working checkout's sign-off, every figure of both reports
(``runs/eco_tile.rst``): on the tile, setup +47.9 / +321.4 / +460.1 ps and
hold +30.9 / +16.3 / +5.8 ps at SS / TT / FF, port skew 8.1 ps, clock slew
48.1 ps at TT, drop 0.24%, 25,934 cells, 4,069.2 um2, 10.41 mW, mutants
29/30 and 19/20; at the top, setup +101.6 / +265.4 / +341.5 ps and hold
+24.2 / +15.8 / +10.0 ps, port skew 41.3 ps, clock slew 45.4 ps, drop
1.25%, 173.6 mW, mutants 30/30 and 17/20. The comparison of the GDS files
skipped the dates by reading their records (by hand, not a make target).

The first run, resumed
~~~~~~~~~~~~~~~~~~~~~~

A first release run cloned commit f5c73c6 into an empty folder outside the
working tree, with no ``build/`` link, and ran ``make signoff`` there from
07:29:00 UTC on 27 December 2026, at the flow's pinned thread counts. Every
part passed up to the last phase, which failed at 10:42:09 (3 h 13 min):
the target rows, which read the merged 2.0 top's database without naming it
as a prerequisite, ran beside the top's sign-off before make had merged
that top, and failed on the missing input. Commit abf4192 makes
``make signoff`` merge the top before the last phase; it and the commits
between change only records, notes, CI's lane script and that recipe. The
same folder was brought to abf4192 (``git pull --ff-only``, the checkout
clean) and ``make signoff`` ran again from 10:56:08 to 12:42:51: make found
every stage of both levels and both ECOs current by their stamps and ran
none again, checked the sums again, ran the tile's sign-off again, merged
the top, and ran the last phase through to the end (exit 0). This is not
the one uninterrupted run from a clean checkout that a release run is
meant to be: it is that run's stages, made in one folder, with the last
phase made again on the corrected recipe.

.. list-table::
   :header-rows: 1

   * - phase
     - wall time
     - result
   * - tile flow to GDS
     - 43 min 20 s
     - ``6_final.odb``, DEF, netlist and constraints equal to release 1.1's
       (``sha256sum -c eco/tile/released_tile.sha256``)
   * - tile's ECO through GDS and views, the patched RTL's synthesis and
       the tile's sign-off, beside the top's flow
     - 29 min 5 s (08:12:20 to 08:41:25; the ECO's route: pin access
       92.5 s, detailed route 592.9 s)
     - database, DEF and netlist equal to the working checkout's, bit for
       bit, and the SPEF but for its date line; the same two leaf drivers
       swapped; abstract equal to the released one; SIGNOFF PASS, 28 checks
   * - top flow to GDS, with the released tile's abstract
     - 1 h 55 min (08:13:52 to 10:08:23)
     - equal to release 1.0's (``sha256sum -c eco/released_top.sha256``)
   * - 1.1 ECO (``make eco``)
     - 32 min 36 s (detailed route 29 min 36 s, beside CI)
     - equal to its record (``sha256sum -c eco/released_eco.sha256``)
   * - first last phase
     - under 1 min
     - failed: target rows of the top on a missing database
   * - second run: sums, the tile's sign-off again, the 2.0 top merged
     - 14 min 35 s
     - SIGNOFF PASS on the tile, 28 checks
   * - the top's sign-off, with views, scan shift, four-state simulation,
       target rows, pin order, generated tables, flat timing, bench and
       error-rate checks beside it
     - 1 h 32 min (11:10:43 to 12:42:51; DRC 5,046 s beside the ``--release`` run's)
     - SIGNOFF PASS, 30 checks; every own check passes

The first run's phases shared the machine with the working checkout's
sign-off of the 2.0 top and its own checks (niced) until about 09:00, and
with a CI run from 10:35 to 11:04. Its own checks and both sign-offs gave
the same lines and figures as the release run above (the top's DRC took
5,046 s there). The generated tables of the integration notes are that
run's, labelled ``v1.1-19-gabf4192``; the release run's check found them
as generated.

Release bars
~~~~~~~~~~~~

``signoff run --release`` ran in the release run's folder after it, each
with its own ``--out``, side by side: on ``snook_tile_v2`` from 17:37:42
to 17:46:25 and on ``snook_sod_v2`` from 17:37:42 to 18:29:02. Both
passed, with nothing open:

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 49 s
   PASS  drc          3 of 3 items passed, 494 s
   PASS  goals        13 of 13 items passed, 0 s
   PASS  record       15 of 15 items passed, 0 s
   SIGNOFF PASS snook_tile_v2: 28 passed; not applicable: lock, macros, antenna, rebuilt, levels, faults
   PASS  frozen       9 of 9 items passed, 30 s
   PASS  drc          3 of 3 items passed, 3077 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        23 of 23 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS snook_sod_v2: 30 passed; not applicable: lock, antenna, rebuilt, faults

Before, it had passed in the first run's folder, on ``snook_tile_v2`` from
08:42:40 to 08:54:30, on commit f5c73c6's databases, and on
``snook_sod_v2`` from 11:12:13 to 12:37:09, at abf4192:

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 76 s
   PASS  goals        13 of 13 items passed, 0 s
   PASS  record       15 of 15 items passed, 0 s
   SIGNOFF PASS snook_tile_v2: 28 passed; not applicable: lock, macros, antenna, rebuilt, levels, faults
   PASS  frozen       9 of 9 items passed, 58 s
   PASS  drc          3 of 3 items passed, 5091 s
   PASS  goals        23 of 23 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS snook_sod_v2: 30 passed; not applicable: lock, antenna, rebuilt, faults

The tag ``v2.0`` is local and annotated, on commit abf4192; the records of
the run are in the commit after it.

CI and what was not run
~~~~~~~~~~~~~~~~~~~~~~~

``make ci`` through ``.ci/run`` passed on a clean clone of commit ec654ea
with an empty HOME, from 13:44:56 to 14:06:21 (7 passed, 0 failed,
21 min 25 s), beside the release run's tile flow and tile ECO. Its lanes
run ``--only lock,design,bench,mutants,coverage`` on ``snook_tile_v2`` and
``--only lock,design,bench,coverage`` on ``snook_sod_v2`` (the top's
mutants only in the release run), beside the 1.x function lanes, the model
and the flow lane. The flow lane now places the top against views of the
tile's global placement, so that the tile's placement, its checks and its
early sign-off run beside the top's half, and the top grid's keep-out edit
takes 4 s instead of 331 s (the database after the grid stage equal bit
for bit on the released top's input, old script against new). The flow
lane ended at 14:06:21 and the top's function lane, with its mutants, at
14:05:21; the other lanes by 13:49. With the flow lane of commit 0b63b08,
CI took 28 min 32 s beside the first run. After the release run, CI passed
on a clean clone of commit 55a0fdb (flat timing's new grouping and the
records on top of ec654ea) with an empty HOME and the machine to itself,
from 17:19:23 to 17:34:14 (7 passed, 0 failed, 14 min 51 s): the flow
lane ended at 17:30:21, the top's function lane with its mutants at
17:34:14, the other lanes by 17:21:23.

``make mutant-proofs`` (15:34 to 16:07, every proof passing and each bad
input failing), ``make checks-bad`` (8 of 8 faulty netlists rejected for
the expected reason) and ``make targets-bad`` (every case failing as it
must) ran in the working checkout on the 2.0 databases, beside the release
run, with the scripts of commit 2bb2179; the release run does not run them.
``make eco-tile-leaves-bad`` ran in the working checkout only, where it
failed as it must.

The closing notes of the sign-off command's help ask that a block's
timing views be written in a session a corner, since with several corners
loaded the fast view takes the slow clock-to-output and hides hold at the
top. The tile's abstract (``flow/abstract.tcl``) and hand-off views
(``flow/views.tcl``) are written so, and from constraints without driving
cells. The 2.0 tile's views read a clock-to-output of 388.8, 281.0 and
219.1 ps at SS, TT and FF on ``scan_out[0]`` (first table entry), read from
the ECO's Liberty files in the working checkout.

Release 1.1
-----------

Release 1.1 is commit 37e5508 (tag ``v1.1``): release 1.0 with the ECO at
the tile inputs (``runs/eco.rst``) applied to its routed top. Its
``make signoff`` rebuilds both levels with the flow of release 1.0, checks
that the rebuilt top equals the released one (``eco/released_top.sha256``),
applies the ECO, signs off the tile and the ECO's top
(``signoff/snook_sod_eco.toml``), builds the views and runs the project's
own checks. The tile's sign-off runs beside the top's flow and the ECO, and
the ECO's sign-off beside the views and the own checks, which run side by
side (``SIGNOFF_PARALLEL``, 4).

The release run cloned commit 37e5508 into an empty folder outside the
working tree, with no ``build/`` link, and ran ``make signoff`` there from
18:48:01 to 22:18:02 UTC on 26 December 2026, 3 h 30 min, at the flow's
pinned eight threads. It ran through to the end without a failing part
(exit 0), and the checkout was still clean after it (``git describe
--dirty`` read ``37e5508``). The lock check reads N/A in that folder, since
it has no locked copy beside it; the working checkout passes it.

.. list-table::
   :header-rows: 1

   * - phase
     - wall time
     - result
   * - tile flow to GDS and the tile's abstract
     - 34 min 38 s
     - ``5_route.odb``, ``6_final.odb``, DEF, netlist, LEF and the three
       Liberty views equal to the working build's, bit for bit
   * - tile sign-off, beside the top's flow
     - 8 min 6 s
     - SIGNOFF PASS, 27 checks
   * - top flow to GDS
     - 89 min 20 s
     - ``5_route.odb``, ``6_final.odb``, ``6_final.def``, ``6_final.v``
       and ``6_final.sdc`` equal to release 1.0's (``sha256sum -c
       eco/released_top.sha256`` passed)
   * - ECO (``make eco``)
     - 23 min 11 s (detailed route 20 min 55 s)
     - database, DEF, netlist, constraints and routed nets equal to the
       recorded ECO's, bit for bit, and the SPEF but for its date line
   * - ECO's sign-off, with views, scan shift, four-state simulation,
       target rows, pin order, generated tables and flat timing beside it
     - 62 min 52 s (DRC 3,550 s)
     - SIGNOFF PASS, 30 checks; every own check passes
   * - in all
     - 3 h 30 min
     -

The last phase shared the machine with the ``--release`` run of the ECO's
configuration from its sixth minute on, and its DRC took 3,550 s against
3,039 s in the working checkout.

.. code-block:: text

   SIGNOFF PASS snook_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
   TARGETS TILE PASS: 9 rows
   TARGETS TOP PASS: 32 rows
   SCAN SHIFT PASS: 3 chains, 3190 shift cycles, longest 1563 flops
   SCAN SHIFT PASS: 51 chains, 3190 shift cycles, longest 1563 flops
   FOUR STATE PASS: outputs checked at 297 core_clk cycles
   FOUR STATE PASS: outputs checked at 401 core_clk and 42 cfg_clk cycles
   PIN ORDER PASS: 539 south pins in the specified order, x from 11.916 to 380.940 um; 151 pins on the north edge
   doc/integration_timing.generated.rst: as generated
   doc/integration_pins.generated.rst: as generated
   FLAT TIMING PASS
   PASS  frozen       7 of 7 items passed, 39 s
   PASS  drc          3 of 3 items passed, 3550 s
   PASS  goals        23 of 23 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS snook_sod_eco: 30 passed; not applicable: lock, antenna, rebuilt, faults

The main figures of the ECO's top, equal to those of the ECO's sign-off in
the working checkout (``runs/eco.rst``): setup +100.3 / +264.0 / +341.5 ps
and hold +24.2 / +15.8 / +10.0 ps at SS / TT / FF, port skew 41.35 ps at
SS, clock slew 45.4 ps at TT, static drop 1.32%, DRC and LVS clean,
2,037.6 um2 of the top's own cells, 469,368 um of wire, 182.73 mW. The
worst tile input reads 241.6 ps at SS (``g_tile[7]`` ``win_data[59]``),
none over 256 ps, and flat timing reads the same bounds as in the working
checkout (flat short of the views by at most 26.6 ps at SS and 13.6 ps at
FF). ``[frozen]``: 83 cells added, 0 moved, 0 removed, 24 resized, 173
nets rerouted. The tile's figures are those of release 1.0.

The views carry the clean commit's label, "flow and ECO of commit
37e5508", and the generated tables of the integration notes were taken
from this run's views. The stage-time tables of the implementation notes
come from its flow logs.

Release bars
~~~~~~~~~~~~

``signoff run --release`` then ran in the same folder, each with its own
``--out``: on the tile from 19:36:32 to 19:46:22, beside the top's flow,
and on the ECO's configuration from 21:21:52 to 22:21:49, beside the last
phase. Both passed, with nothing open:

.. code-block:: text

   SIGNOFF PASS snook_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
   PASS  frozen       7 of 7 items passed, 47 s
   PASS  drc          3 of 3 items passed, 3593 s
   PASS  goals        23 of 23 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS snook_sod_eco: 30 passed; not applicable: lock, antenna, rebuilt, faults

In the working checkout, where the lock check has the locked copy to
compare, the tile's configuration read 28 checks passed and the ECO's 30
with ``--record`` (the lock among them, the record check not applicable
while recording), on the same databases. The ``[frozen]``
table names no fill under ``except``: the placement item does not compare
fill, and the command, version 1.6d, fails an ``except`` list of the 97
fill cells taken out (``frozen.except names that match no change``), as
an earlier version did. The fill that the ECO took out is in its
``removed_fill.txt``.

CI and what was not run
~~~~~~~~~~~~~~~~~~~~~~~

``make ci`` through ``.ci/run`` passed on a clean clone of commit e0995bd,
which adds the records of this run to the release commit, with an empty
HOME (5 passed, 0 failed, 20 min 29 s).

The release run did not repeat ``make mutant-proofs`` (33 minutes), whose
inputs the ECO does not change.

Phase times
~~~~~~~~~~~

Expected phase times on this machine, at the flow's eight threads and
``-j 4`` for the sign-off, as measured in the release run above, and the
worst case on a host 2.5 times slower, as a clean clone of commit f1663c1
was on another machine of the same kind (tile flow 97 min, tile sign-off
23 min, the top's flow still in its routed-database stage after
3 h 50 min):

.. list-table::
   :header-rows: 1

   * - phase
     - expected (release run of 1.1)
     - worst
   * - tile flow to GDS and abstract
     - 35 min
     - 97 min
   * - top flow to GDS, with the tile's sign-off beside it (8 min, 23 min)
     - 89 min
     - 230 min
   * - ECO (``make eco``)
     - 23 min
     - 58 min
   * - ECO's sign-off, with views, scan shift, four-state simulation,
       target rows, pin order and flat timing beside it
     - 63 min
     - 158 min
   * - in all
     - 3 h 30 min
     - 9 h 3 min

On the slow host the run does not fit an eight-hour session. Every stage
keeps its database and reruns only when the content of its inputs changes,
so ``make signoff`` started again in the same folder goes on from the last
stage that finished. The own checks that ran one after another in release
1.0 (39 min) now run beside the sign-off, and the tile's sign-off beside the
top's flow. About half of the top's flow time is the routed-database stage,
whose second round routes every net again; the implementation notes give
the cause, and release 1.0's flow keeps it so that it rebuilds the released
databases.

Release 1.0
-----------

Release 1.0 is commit d1c1557. The release run cloned that commit into an
empty folder outside the working tree, with no ``build/`` link, and ran
``make signoff`` there from 01:32 to 05:25 UTC on 26 December 2026: the
flow of both levels at a pinned eight threads, ``signoff run`` at ``-j 4``
on the tile and then the top, and the project's own checks. The lock check
reads N/A in that folder, since it has no locked copy beside it. The
working checkout passes it.

.. list-table::
   :header-rows: 1

   * - phase
     - wall time
     - result
   * - tile flow to GDS and the tile's abstract
     - 36 min
     - ``5_route.odb`` equal to the working build's, bit for bit
   * - tile sign-off
     - 9 min 32 s
     - SIGNOFF PASS, 27 checks (DRC 536 s)
   * - top flow to GDS
     - 91 min
     - ``5_route.odb``, ``6_final.def`` and ``6_final.v`` equal to the
       working build's
   * - top sign-off
     - 56 min
     - SIGNOFF PASS, 29 checks (DRC 3,375 s)
   * - scan shift, four-state simulation
     - 12 min
     - PASS on both levels (3 and 51 chains)
   * - flat timing
     - 25 min
     - PASS, with a report equal to that of the working build
   * - target rows
     - 1 min
     - tile PASS (9 rows), top FAIL on 1 of 32 rows, the listed miss
   * - hand-off views (``make views``, run after)
     - 5 min 8 s
     - both levels: GDS, LEF, netlist, Liberty and SPEF at SS, TT and FF,
       SDC of both modes, port timing tables and a checksum manifest

The stage times of both flows are in the implementation notes. The top's
routed-database stage (45 min) shared the machine with a scratch run of
eight more threads for most of its time.

.. code-block:: text

   SIGNOFF PASS snook_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS snook_sod: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   SCAN SHIFT PASS: 51 chains, 3190 shift cycles, longest 1563 flops
   FOUR STATE PASS: outputs checked at 401 core_clk and 42 cfg_clk cycles
   FLAT TIMING PASS
   TARGETS TILE PASS: 9 rows
   TARGETS TOP FAIL: 1 of 32 rows
   make: *** [Makefile:85: signoff-own] Error 2

The record check passed on both levels (15 and 22 items), so every main
figure lies within 2% of ``runs/signoff.csv``. The figures are those of
the third routed tile and the final top in ``runs/signoff.rst``:

.. code-block:: text

   snook_tile: cell_area_um2=4026.1 wire_length_um=1.8537e+05 power_mw=10.95 setup_slack_ns=0.13486 hold_slack_ns=0.004669
   snook_sod:  cell_area_um2=2029.1 wire_length_um=4.6909e+05 power_mw=182.73 setup_slack_ns=0.050845 hold_slack_ns=0.009965

``make signoff`` stops at the first part that fails, and the top's target
row for the edge at the tile inputs is open (291.6 ps at SS on
``g_tile[5]`` ``win_data[10]``, 10 of 2,224 pins over 256 ps, the same
as in the working build). The hand-off views, which ``make signoff``
builds last, were therefore built by ``make views`` in the same folder
right after:

.. code-block:: text

   views: build/views/snook_tile/snook_tile.gds: snook_tile, 397270 instances, 31172 filler and decap, 955 tap cells
   views: build/views/snook_sod/snook_sod.gds: snook_sod, 252811 instances, 56484 filler and decap, 6244 tap cells, 16 x snook_tile

The pin table and the port timing tables that ``make views`` generates
equal the committed ones except for the run named in their first line. That
line reads "flow of commit d1c1557-dirty", because the stage-time tables were
generated in the same folder while it ran, and no other file differed from
the commit.

Release bars
~~~~~~~~~~~~

``signoff run --release`` then ran on both levels in the same folder, each
with its own ``--out``:

.. code-block:: text

   SIGNOFF PASS snook_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
   PASS  drc          3 of 3 items passed, 3484 s
   SIGNOFF PASS snook_sod: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

In the working checkout, on the same databases, the same runs read 28 and
30 checks passed, the lock check among them. The sign-off command passes
the design. The project's own target for the
edge at the tile inputs is not met, so release 1.0 is made with that miss
listed in ``signoff/pending``, and the design is not signed off against
every target of the project.

CI and what was not run
~~~~~~~~~~~~~~~~~~~~~~~

``make ci`` through ``.ci/run`` passed on another clean clone of commit
d1c1557 with an empty HOME (4 passed, 0 failed, 19 min 53 s). The release
run did not repeat ``make mutant-proofs`` (33 minutes), whose inputs have
not changed since the mutant record.

After the release, ``make signoff`` builds the views ahead of the project's
own checks, so that an open target row no longer stops it before them. The
new order was read from ``make -n signoff`` only, and no clean run has used
it.
