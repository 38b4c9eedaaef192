Tile detailed routing time
==========================

The first routed tile (flow of commit 495fac1) took 5 h 01 min in detailed
routing on eight threads, far more than the other stages together (about
25 minutes from synthesis to global route). The router's log gives the time
of each phase:

.. list-table::
   :header-rows: 1

   * - phase
     - elapsed
     - violations after
   * - pin access (3,717 pins, 603 cell patterns)
     - 1 min 38 s
     -
   * - guides and track assignment
     - 9 s
     -
   * - iteration 0
     - 16 min 25 s
     - 16,689
   * - iterations 1 and 2
     - 27 min 16 s, 28 min 49 s
     - 4,231, 3,590
   * - iterations 3 to 6
     - 25 min 39 s, 22 min 45 s, 18 min 02 s, 14 min 37 s
     - 545, 335, 239, 76
   * - iterations 7 and 8 (guide tiles)
     - 24 min 12 s, 20 min 45 s
     - 19, 19
   * - iteration 9 (stubborn tiles)
     - 1 h 23 min 00 s
     - 7
   * - iterations 10 to 12
     - 1 min 00 s, 17 min 42 s, 1 min 06 s
     - 1, 3, 0

Pin access and the final steps cost nothing. The time went into the search
iterations, and 2 h 08 min into the last six, with fewer than 20
violations left. The violations were not spread over the tile. Of the 239
left after iteration 5, 177 lay in a 15 x 10 um area of the forward store
(x 45 to 60 um, y 15 to 25 um), shorts and end-of-line spacing on M3 and
M4 between register-file nets:

.. code-block:: text

   violation type: Short
     srcs: net:u_regfile/_00969_ net:u_regfile/net1049
     bbox = (58.5310, 22.0860) - (58.6310, 22.1040) on Layer M2

The cell density in 4.32 um bins shows why. After placement, 32 of the 374
bins were filled to 80% or more; after the clock tree and hold repair, 93
were, 21 of them to 100%, all in the register file's and the store's fences.
The fences themselves were filled to 56 to 58%. The placer's target density
of 0.75 let each unit pack into part of its fence, and the tree, the hold
buffers on the scan paths and the leaf buffers then went into the packed
part. The same area held the slowest clock leaf of the routed tile
(16 flops over 23 x 19 um, 42 ps at SS on the placement's estimate and
112.6 ps at TT routed).

Second run
----------

The tile's flow was run again from commit fafcba2 (a worktree of that
commit, eight threads), with the target density at 0.70, the clock leaves
held to 16 flops within 15 um, and the scan chains keeping each clock gate's
flops together (plan, Floorplan and Test). At 0.62 and 0.66 the placer
diverged (GPL-0305), because the pin allowance lifts the fences' own target
to 0.65 to 0.68, so 0.70 is the lowest target that converges.

.. list-table::
   :header-rows: 1

   * - figure
     - first run (495fac1)
     - second run (fafcba2)
   * - 4.32 um bins at 80% or more, placed / after the tree / at global route
     - 32 / 93 / 93
     - 11 / 72 / 37
   * - hold buffers at global route (share of cell area)
     - 4,004 (about 6%)
     - 418 (0.75%)
   * - global route: M2 / M3 use, wire
     - 41% / 53%, n/r
     - 49% / 60%, 254.6 mm
   * - pin access
     - 1 min 38 s
     - 2 min 00 s
   * - iteration 0
     - 16 min 25 s, 16,689 violations
     - 18 min 29 s, 16,149
   * - iterations 1 and 2
     - 27 min 16 s, 28 min 49 s; 4,231, 3,590
     - 30 min 42 s, 25 min 52 s; 3,301, 2,873
   * - iterations 3 to 6
     - 81 min; 545, 335, 239, 76
     - 73 min 36 s; 448, 200, 110, 51

The cell density fell, but the router's time did not. Of the 200
violations after iteration 5, 110 again lay in the same 20 x 20 um of the
forward store (x 40 to 60 um, y 10 to 30 um). Cell density there is now
ordinary, and the pin density is not: 20 to 26 signal pins per um2 against
14.3 over the tile. The store's entries and the read multiplexers that
select one of its 64 entries sit together, and their nets fill M2 to M4
there, whatever the placement target. Lower density in the unit guides was
therefore not the lever, as R13 expected, and the grouped scan chains
added 8% of wire.

The next step is local: spread the store's read multiplexers with cell
padding of their own, or give the store's fence room for them, and judge it
at global route by the pin density of that area and by iteration 1's time.
The budget stays pin access 2 min, iteration 0 20 min, iterations 1 to 6
together 50 min and the rest 15 min.

Third run
---------

The third run (flow of commit 62eec51, eight threads) looked at the
violations of the second instead of the cells. Of the 110 left in the store
after iteration 5, most had a clock net as one of their sources:

.. code-block:: text

   violation type: Short
     srcs: net:clknet_0_u_regfile\/g_entry\[8\].entry_clk net:clknet_leaf_15_core_clk
     bbox = (49.5220, 27.3060) - (49.5590, 27.3240) on Layer M2

Each of the store's 64 entries has a clock gate of its own, and the tree
builder gives each gate a root and two leaf buffers for the entry's 28
registers. Synthesis lays the entries out by bit, so every entry's clock
spans the store, and the tree's upper nets took twice the spacing by
default. The global router of the padded run (commit 52c2f66) reported
taking that rule off entry roots to reduce congestion:

.. code-block:: text

   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_u_regfile\/g_entry\[52\].entry_clk

The tile's tree now takes no wider rule (``-apply_ndr none``), and the
store's combinational cells keep two free sites at each side through every
legalization (commit 52c2f66). The placement with the padding alone read
the same in 4 um bins over the store after the tree (14.5 signal pins per um2 against
14.9, cell density 0.80), so the padding is kept as a minor aid and the
rule is the fix.

.. list-table::
   :header-rows: 1

   * - figure
     - second run (fafcba2)
     - third run (62eec51)
   * - global route: M2 / M3 use, wire
     - 49% / 60%, 254.6 mm
     - 44% / 55%, 234.0 mm
   * - hold endpoints and buffers at global route
     - 418 buffers
     - 38 and 38
   * - pin access
     - 2 min 00 s
     - 1 min 21 s
   * - iteration 0
     - 18 min 29 s, 16,149 violations
     - 3 min 40 s, 12,404
   * - iterations 1 and 2
     - 30 min 42 s, 25 min 52 s; 3,301, 2,873
     - 2 min 54 s, 2 min 26 s; 2,102, 2,024
   * - iteration 3
     - n/r
     - 1 min 01 s, 93
   * - detailed routing in all
     - 4 h 16 min
     - 11 min 12 s, no violation left

The routed tile's own extraction read setup +110.2 ps at the slow corner
and hold +24.0 ps (slow) and +4.8 ps (fast), with no slew or load
violation. Sign-off then failed two checks. LVS found five M2 stubs of the
database missing from the GDS, because the routed-database stage had
extracted parasitics before writing the database, and extraction rewrites
the routed wires. The stage now writes each database first. The clock check
found 5 store flops at 66.8 ps at TT against 60 ps, on leaves that read up
to 74 ps at SS once routed. The routed-database stage now splits every leaf
over 60 ps at the slow corner on the extracted wires:

.. code-block:: text

   eco: worst hold 4.8 ps, 0 slew and capacitance violations, 41 clock pins over 60 ps
   eco: 8 clock leaves split
   eco: repaired, slow: setup 121.5 ps, hold 27.5 ps
   eco: repaired, fast: setup 304.7 ps, hold 5.7 ps

With the copies, 19 repeaters and 38 hold buffers placed among the fixed
cells, every signal net was routed again from the updated guides in
11 min 08 s with no violation left. Routing only the changed nets beside
the old wires was tried first on the routed top and drew some 200,000
violations in the first pass. The tile of flow commit 57ffb13 passed every
sign-off check; with the stage keeping the flow's dont-use list (commit
6dc72e7), the rebuilt tile routed the same way and passes every check again
(``runs/signoff.rst``).
