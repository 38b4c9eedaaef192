Runs
====

Each row is a flow run that decided something; its record names the
commit. Figures are at the slow corner with ideal clocks until the trees are
built. Hold, overflow and DRC are not measured before routing (n/r). Routed
rows give the sign-off's setup at SS, its total negative slack, the worst hold
slack, the global router's overflow, the detailed router's and the sign-off's
DRC result, and the sign-off's cell area; n/r marks a figure that the run
did not keep.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold
     - overflow
     - DRC
     - cell area (um2)
     - record
   * - sizing, L = 48
     - tile
     - synthesis
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - 3,290
     - sizing
   * - sizing, L = 64
     - tile
     - synthesis
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - 3,547
     - sizing
   * - place 1
     - tile
     - detailed placement
     - +115.8
     - 0
     - n/r
     - n/r
     - n/r
     - 3,817.7
     - place
   * - place 1
     - top
     - detailed placement
     - -191.1
     - -65,225
     - n/r
     - n/r
     - n/r
     - 944.6
     - place
   * - place 2, core registers south, output rank sized
     - top
     - detailed placement
     - +22.3
     - 0
     - n/r
     - n/r
     - n/r
     - 956.5
     - place

   * - clock tree, first attempt
     - tile
     - clock tree (failed in legalization)
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - cts_probe
   * - clock tree and global route
     - tile
     - global route
     - met
     - 0
     - +24.2 ps, 3,489 hold buffers
     - 0
     - n/r
     - n/r
     - clock_tree
   * - trial clock tree and global route, tile views from its global route
     - top
     - global route
     - +20.0 (sign-off constraints)
     - 0
     - 3,079 hold buffers
     - 0
     - n/r
     - n/r
     - clock_tree
   * - routed tile, flow of commit 495fac1
     - tile
     - GDS, whole sign-off (OPEN)
     - +137.5
     - 0
     - +1.7 ps at FF
     - 0
     - 0
     - 4,237.6
     - signoff
   * - first routed top, flow of commit 495fac1
     - top
     - GDS, whole sign-off (FAIL)
     - -45.8
     - n/r
     - -52.0 ps at FF
     - 0
     - grid: 334 M6.W.2, 680 M7.W.2, 6,112 V8.S.1-2
     - n/r
     - signoff
   * - second routed top, flow of commit 55b9b2d
     - top
     - GDS, whole sign-off (FAIL)
     - -103.7
     - -376.3
     - -55.3 ps at SS, -50.1 ps at FF
     - 0
     - 0
     - 1,525.9
     - signoff
   * - scratch top, flow of commit 3466d17
     - top
     - GDS, partial sign-off
     - +17.4
     - 0
     - -46.1 ps at FF (364 endpoints)
     - 0
     - not run
     - n/r
     - signoff
   * - second routed tile, flow of commit fafcba2
     - tile
     - GDS, whole sign-off (OPEN)
     - +151.8
     - 0
     - -41.8 ps at FF (25 endpoints)
     - 0
     - 0
     - 4,039.7
     - signoff, tile_route
   * - scratch top with the designed tree, flow of commit af80961 (first routed tile's views)
     - top
     - GDS, partial sign-off
     - met at SS
     - 0
     - -11.6 ps at FF (72 endpoints)
     - 0
     - 0 router violations; sign-off DRC not finished
     - n/r
     - signoff, clock_tree
   * - scratch top with the final keep-out, flow of commit ae76c1e (first routed tile's views)
     - top
     - GDS, partial sign-off
     - met at SS
     - 0
     - -11.7 ps at FF (86 endpoints)
     - 0
     - 0 router violations
     - n/r
     - signoff, power_grid
   * - third routed tile, flow of commit 6dc72e7
     - tile
     - GDS, whole sign-off (PASS)
     - +134.9
     - 0
     - +4.7 ps at FF
     - 0
     - 0
     - 4,026.1
     - signoff, tile_route
   * - final top, flow of commit 6dc72e7 (third routed tile's views)
     - top
     - GDS, whole sign-off (FAIL, electrical)
     - +98.9
     - 0
     - +8.5 ps at FF
     - 0
     - 0
     - 1,896.8
     - signoff
   * - final top, flow of commit 8b475af (third routed tile's views)
     - top
     - GDS, whole sign-off (PASS)
     - +97.9
     - 0
     - +7.3 ps at FF
     - 0
     - 0
     - 1,905.0
     - signoff, flat_timing
   * - top on the final views, flow of commit 1534a73 (one repair round)
     - top
     - GDS, sign-off (FAIL, electrical and hold; stopped)
     - n/r
     - 0
     - -1.7 ps at SS (1 endpoint)
     - 0
     - 0
     - n/r
     - signoff
   * - final top, flow of commit 0838e6e (third routed tile's views, scan ports at 256 ps)
     - top
     - GDS, whole sign-off (PASS)
     - +50.8
     - 0
     - +10.0 ps at FF
     - 0
     - 0
     - 2,029.1
     - signoff, flat_timing
   * - scratch top, second round sizes its new buffers (flow of commit 0838e6e and one change)
     - top
     - GDS, target rows only
     - +61.7 (the stage's extraction)
     - n/r
     - +10.0 ps at FF (the stage's extraction)
     - 0
     - 0
     - n/r
     - targets
   * - release 1.0, clean ``make signoff`` of commit d1c1557
     - tile
     - GDS, whole sign-off (PASS), views
     - +134.9
     - 0
     - +4.7 ps at FF
     - 0
     - 0
     - 4,026.1
     - release
   * - release 1.0, clean ``make signoff`` of commit d1c1557
     - top
     - GDS, whole sign-off (PASS), views
     - +50.8
     - 0
     - +10.0 ps at FF
     - 0
     - 0
     - 2,029.1
     - release, flat_timing
   * - ECO of release 1.1 on the final top (commit b7f1aab)
     - top
     - GDS, whole sign-off (PASS), views
     - +100.3
     - 0
     - +10.0 ps at FF
     - 0
     - 0
     - 2,037.6
     - eco, flat_timing, targets
   * - release 1.1, clean ``make signoff`` of commit 37e5508
     - tile
     - GDS, whole sign-off (PASS), views
     - +134.9
     - 0
     - +4.7 ps at FF
     - 0
     - 0
     - 4,026.1
     - release
   * - release 1.1, clean ``make signoff`` of commit 37e5508 (rebuilt top, ECO)
     - top
     - GDS, whole sign-off of the ECO's top (PASS), views
     - +100.3
     - 0
     - +10.0 ps at FF
     - 0
     - 0
     - 2,037.6
     - release, eco
   * - functional ECO of release 2.0, touched nets alone routed again (commit df2f341 and scripts since)
     - tile
     - detailed route, stopped
     - n/r
     - n/r
     - n/r
     - 0
     - 179 after 12 iterations
     - n/r
     - eco_tile
   * - functional ECO of release 2.0 on the released tile (commit fc0635a)
     - tile
     - GDS, whole sign-off (OPEN on seven goals), views
     - +47.9
     - 0
     - +4.0 ps at FF
     - 0
     - 0
     - 4,069.2
     - eco_tile
   * - top of release 1.1 with the 2.0 tile (commit 2db86c4)
     - top
     - GDS merged again, whole sign-off (OPEN on levels)
     - +101.6
     - 0
     - +10.0 ps at FF
     - 0
     - 0
     - 2,037.6
     - eco_tile
   * - functional ECO of release 2.0 with two clock-leaf drivers given their SLVT twin (working checkout after commit 9789e3c)
     - tile
     - GDS, whole sign-off (PASS), views
     - +47.9
     - 0
     - +5.8 ps at FF
     - 0
     - 0
     - 4,069.2
     - eco_tile
   * - top of release 1.1 with that tile (working checkout after commit 9789e3c)
     - top
     - GDS merged again, whole sign-off (PASS)
     - +101.6
     - 0
     - +10.0 ps at FF
     - 0
     - 0
     - 2,037.6
     - eco_tile
   * - 2.0 tile, shift constraints holding scan_en and test_mode (``make shift-coverage-bad``, at commit 27ac85b)
     - tile
     - sign-off slack alone; no path from either control
     - +47.9
     - 0
     - +5.8 ps at FF
     - n/r
     - n/r
     - 4,069.2
     - shift_timing
   * - 2.0 tile, shift mode timing both controls (commit 27ac85b)
     - tile
     - whole sign-off (PASS)
     - +47.9
     - 0
     - +5.8 ps at FF
     - 0
     - 0
     - 4,069.2
     - shift_timing
   * - 1.0 top, shift mode timing both controls, first constraints (at commit 27ac85b)
     - top
     - sign-off slack and clocks alone (FAIL: 44 cfg_clk pins)
     - -3,676.2 (shift)
     - -160,100 (shift)
     - +10.0 ps at FF
     - n/r
     - n/r
     - n/r
     - shift_timing
   * - 2.0 top, shift constraints holding scan_en and test_mode (at commit 8b32d7c)
     - top
     - sign-off slack alone; no path from either control
     - +101.6
     - 0
     - +10.0 ps at FF
     - n/r
     - n/r
     - 2,037.6
     - shift_timing
   * - 2.0 top, shift mode timing both controls (commit 44018cc)
     - top
     - whole sign-off (PASS), flat timing (PASS at commit a35eeab)
     - +101.6
     - 0
     - +10.0 ps at FF
     - 0
     - 0
     - 2,037.6
     - shift_timing
   * - 2.0 tile and top, one make signoff of a clean clone (commit f2125bc)
     - both
     - whole sign-off of both levels (PASS), every own check (PASS)
     - +101.6 (top), +47.9 (tile)
     - 0
     - +10.0 ps (top), +5.8 ps (tile) at FF
     - 0
     - 0
     - 2,037.6 (top), 4,069.2 (tile)
     - shift_timing

Other records: ``bench`` (bench and workload figures), ``mutants`` (mutant
results and survivors), ``coverage`` (line and branch coverage),
``scan_shift`` (scan shift through every chain of the gate netlists) and
``four_state`` (both resets from an unknown state on the gate netlists),
``targets`` (targets outside the sign-off command), ``flat_timing``
(both levels timed flat), ``tile_route`` (the tile's routing time),
``power_grid`` (the top's grid), ``release`` (the release runs), ``eco``
(the ECO at the tile inputs), ``eco_tile`` (the functional ECO of
release 2.0 in the tile) and ``shift_timing`` (the shift mode timing the
test controls).
