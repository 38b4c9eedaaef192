Functional ECO in the tile for release 2.0
==========================================

Release 2.0 changes the backward survivor rule (plan, Backward survivor in
release 2.0) as a functional ECO on a copy of the released routed tile
(``make eco-tile``, ``eco/tile/``). The RTL change is ``eco/tile/rtl.patch``,
which make applies to a copy of ``rtl/`` together with the bench patch; the
patched RTL is synthesised again by the flow's own synthesis as the
reference of the equivalence check. The ECO first checks the released
tile's database, DEF, netlist and constraints against the release run's
sums (``eco/tile/released_tile.sha256``). This record is of the ECO scripts
of the commit that adds it, on the released tile of commit 37e5508.

Design from the schedule and the netlist
----------------------------------------

The plan puts the change in the backward branch-metric unit's second stage:
while ``store_read`` is high, each decision bit dec(s, v) is the stored
survivor bit of s from the read mux, and the existing select then picks
BM(y_k, v, u_s), about 32 select cells on the compare outputs. The netlist
does not allow that. For each of the 32 pairs (s, v) the compare's root net
was found by walking back from the ``dec`` register's D pin through
inverters and buffers, and the reduced-metric logic was simulated with that
net forced to random values (64 random register states, the kit's Liberty
functions). In none of the 32 pairs did the six ``rbm`` bits then follow the
forced decision: synthesis built the upper bits of the minimum from partial
compares, and in 16 pairs the ``rbm`` cone reaches the stage's registers
around the root net. A select on the compare alone would leave the reduced
metrics of 1.x.

The ECO therefore overrides each register's D input in the same stage:

.. code-block:: text

   rbm(s, v, b) = upper_s & bm(v, s+4, b) | lower_s & bm(v, s, b) | keep & rbm_released
   dec(s, v)    = upper_s | keep & dec_released
   upper_s = store_read & survivor_s,  lower_s = store_read & !survivor_s,  keep = !store_read

with ``bm(v, u, b)`` the D side of the 384 ``bm`` registers (the same
metrics, registered for the LLR unit) and ``survivor_s`` the D side of
``store_read_data[24+s]``, that is ``store_next[27:24]`` of the plan (review
D3). No register is added, and the add-compare-select loop is unchanged.
The override costs 192 AO222 and 32 AO21 against the plan's 32 cells, and
touches the 384 ``bm`` nets, each of which gains a load.

Cells and placement
-------------------

``eco/tile/survivor_select.tcl`` finds every object by query: the ``rbm``,
``bm`` and ``dec`` registers and ``store_read_data[27:24]`` by name, the read
enable as the ENA net of the store's read clock gate. Every new cell is
SLVT. The read enable and the survivor bits leave the register file through
a BUFx6f beside their released driver. Repair (``repair_design`` at a 50%
slew and capacitance margin) ran with every released cell and net held
(dont_touch), so that it sized and buffered the new nets alone, and its
buffers became their SLVT twins.

.. code-block:: text

   eco tile: 238 cells added on 238 new nets
   [INFO RSZ-0038] Inserted 30 buffers in 9 nets.
   eco tile: 268 cells after repair
   eco tile: 268 cells placed in fill, farthest 2.82 um from its first place, 366 fill cells taken out

.. list-table:: New cells
   :header-rows: 1

   * - cells
     - function
   * - 192 AO222x2
     - reduced metric bits
   * - 32 AO21x1
     - decision bits
   * - 4 AND2x2, 4 NOR2x2, 1 INVx13
     - upper_s, lower_s, keep (the INV sized by repair)
   * - 5 BUFx6f
     - read enable and survivor bits at the register file
   * - 30 BUFx4f to BUFx16f
     - repair's buffers on upper_s, lower_s and keep

Each select starts between its register (counted twice) and the drivers of
its inputs, each decoder at the middle of its loads. A new cell takes the
nearest place that released fill alone covers, with every released cell
LOCKED, and only the fill there is taken out; fill is then placed in the
gaps again. The 366 fill cells taken out are listed in the ECO's
``removed_fill.txt``.

The new path at SS
------------------

On the placed ECO, with every wire estimated from the placement, the worst
path through the new cells ran from the store's read address register
through the read mux, a survivor buffer, ``upper_s``, two buffers and an
AO222 to an ``rbm`` register, with 127.9 ps of setup slack at SS. The first
placement, with the flow's 20% repair margin and RVT cells, had 11.0 ps on
the same path, with one select driving 56 pins at a 235 ps edge; the 50%
margin and SLVT cells were the fix.

Route
-----

The first routes rerouted only the 881 nets with a pin on a new cell, with
the other nets' wiring FIXED beyond 3 um of a new cell, as the top's ECO
does. They stopped at 179 violations after 12 iterations, mostly M2 shorts
and end-of-line keep-outs around the new cells, and the counts were the
same, iteration by iteration, with the FIXED zone at 3 um, at 6 um and with
no wiring FIXED at all. A route of the same placement with every signal net
that has a pin within 3 um of a new cell taken off as well (5,296 nets;
clock nets keep their wires) ended clean. Two such routes with the distant
wiring FIXED, at six and at eight threads, each ended with two violations
between VDD and a clock leaf on M4 after 64 iterations; three without any
FIXED wiring, at six threads, ended clean. The ECO routes the placed DEF as
it is at six threads (``eco/tile/route.tcl``, which also takes the nets of
any violation left off for a second round that none of these routes needed).

.. code-block:: text

   eco route: 5296 nets without wiring, 0 with FIXED wiring
   eco route: pin access 102.7 s
   [INFO GRT-0018] Total wirelength: 67633 um
   eco route: global route 3.8 s
   eco route: detailed route 548.6 s
   violations by iteration: 7068 603 307 18 7 7 1 1 1 1 1 1 1 0

The router also changed the wiring of 18 nets that were not taken off,
five of them clock nets; their wiring comes back with the rest. A first
build of this ECO named each new net as its driving cell, and the
parasitics then read a net's inner nodes (NET:N) as pins of that cell: 1,000
and more warnings, and new nets partly unannotated, which had shown 73.6 ps
of setup slack at SS where the annotated wires give 47.9 ps. New nets now
end in ``_out``.

Clock leaves
------------

The first sign-off of this ECO (below) missed the goals on hold and clock
slew by less than 1.5 ps, on two leaves of the register file's clock. A
session a corner on the routed ECO and on the released tile, each extracted
with the kit's rules as the views are, gave the same figures as the
sign-off and showed:

- The wiring of both leaves, ``clknet_1_0__leaf_u_regfile/g_entry[20].entry_clk``
  and ``..._g_entry[22].entry_clk_split0``, is the released one (their DEF
  entries are equal), and so is their drivers' input edge. The leaf of
  entry 20 even carries 0.05 fF less in all (15.48 against 15.53 fF of
  wire), but its coupling moved along it: 0.79 fF to
  ``u_regfile/_01670_`` is gone, and 0.63 fF to ``u_regfile/net1075`` and
  0.31 fF to ``fwd_norm_surv[1]`` are new, all of them nets that the ECO
  routes again. Its far sinks' wire delay rose from 13.5 to 13.9 ps at TT,
  and their edge from 49.2 to 50.2 ps.
- The scan path from ``g_entry[22].data[12]`` to ``data[19]``'s scan input
  is the only endpoint under the released tile's worst hold at any corner
  (24.7 / 11.8 / 4.0 ps against 25.6 / 12.5 / 4.7 ps); the next ones read
  30.4 / 16.3 / 5.8 ps. Its capture sink is the far end of the second leaf,
  whose edge rose from 48.5 to 50.0 ps and whose arrival came 0.5 ps later
  against its launch.

Keeping the rerouted nets off these leaves would need a route that the
router does not repeat run to run. The ECO's last step changes no wire
instead (``eco/tile/clock_leaves.tcl``, ``make`` stage
``clock_leaves.txt``): it times the routed ECO in the functional mode, one
session a corner, lists each clock sink whose edge at TT exceeds the
released tile's worst (49.2 ps) and each hold endpoint under the released
tile's worst slack at its corner (25.6, 12.5 and 4.7 ps), and gives the
leaf driver of each its SLVT twin, which has the same footprint and pins.
The parasitics are extracted again, and the same timing must then find
nothing, or the step fails (``make eco-tile-leaves-bad`` shows that check
failing on a bound that the tile cannot meet). The shift mode is left to the
sign-off: with the clock gates' test enable held at 1, OpenSTA passes no
clock edge through them. On this route it found eight lines and swapped two
BUFx8 drivers:

.. code-block:: text

   hold slow func 24.746 u_regfile/g_entry[22].data[19]$_DFF_P_/SI clkbuf_1_0__f_u_regfile/g_entry[22].entry_clk_split0
   slew typical func 50.163 u_regfile/g_entry[20].data[3]$_DFF_P_/CLK clkbuf_1_0__f_u_regfile/g_entry[20].entry_clk
   hold fast func 4.046 u_regfile/g_entry[22].data[19]$_DFF_P_/SI clkbuf_1_0__f_u_regfile/g_entry[22].entry_clk_split0
   clock leaves: 2 leaf drivers take their SLVT twin
   done slow func: 0 hold endpoints under 25.6 ps, 0 of 0 clock sinks over no bound
   done typical func: 0 hold endpoints under 12.5 ps, 0 of 4688 clock sinks over 49.2 ps
   done fast func: 0 hold endpoints under 4.7 ps, 0 of 0 clock sinks over no bound

The two drivers stay in their places with their sinks, so ``[frozen]``
lists them under ``except`` for its clock-tree item, with the reason; every
other clock cell is kept. This is a repair outside the new cells, which the
ECO otherwise does not make.

Sign-off of the tile
--------------------

``signoff run signoff/snook_tile_v2.toml --record`` (the tile's locked
limits and modes, equivalence against the patched RTL synthesised again,
bench, coverage and mutants on the patched RTL with the 2.0 vectors, and
``[frozen]`` against the released routed tile) first read SIGNOFF OPEN on
the routed ECO without its last step (commit fc0635a): 27 checks passed,
and the goals that no 1.1 figure may get worse failed on hold (24.7 / 11.8
/ 4.0 ps against 25.6 / 12.5 / 4.7 ps) and clock slew (50.2 against
49.2 ps). With the two leaf drivers swapped (above), the same configuration
with ``--record`` read SIGNOFF PASS in the working checkout: 28 checks
passed, the 13 goals among them. ``[frozen]`` found no change to the ports,
pins, pin order, outline or placement, and none to the clock tree beyond
the two drivers that it lists, with 268 cells added, 2 resized, none
removed or moved, and 4,703 nets whose wiring differs. Equivalence, the RTL
check, gate-level simulation, DRC (0), the router (0), LVS and every slack
item passed.

.. code-block:: text

   PASS  frozen       7 of 7 items passed
           note: clock_tree: frozen.except allows 2 changes
   PASS  equiv        5 of 5 items passed
   PASS  drc          3 of 3 items passed
   PASS  goals        13 of 13 items passed
   SIGNOFF PASS snook_tile_v2: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record

.. list-table:: Tile, release 1.1 against 2.0 (sign-off figures)
   :header-rows: 1

   * - figure
     - 1.1
     - 2.0
   * - setup slack, SS / TT / FF
     - +134.9 / +389.1 / +496.1 ps
     - +47.9 / +321.4 / +460.1 ps
   * - hold slack, SS / TT / FF
     - +25.6 / +12.5 / +4.7 ps
     - +30.9 / +16.3 / +5.8 ps
   * - port skew, SS
     - 8.1 ps
     - 8.1 ps
   * - clock slew, TT
     - 49.2 ps
     - 48.1 ps
   * - clock arrival, SS
     - 256.2 ps
     - 257.2 ps
   * - static drop
     - 0.28%
     - 0.24%
   * - cells placed, cell area
     - 25,666, 4,026.1 um2
     - 25,934, 4,069.2 um2
   * - wire
     - 185,368 um
     - 189,830 um
   * - power
     - 10.95 mW
     - 10.41 mW
   * - mutants, all and control
     - 29/30, 19/20
     - 29/30, 19/20

The worst setup path at SS is the new one: from the store's read address
register through the read mux, the survivor buffer, ``upper_1``, two
buffers and an AO222 to ``rbm[75]``, 47.9 ps. The worst hold paths are now
scan paths in the backward branch-metric unit and the LLR unit
(``bm[240]``, ``tag_q[7]`` and ``bm[148]``'s scan inputs at SS, TT and FF).
The tile's mean clock arrival at SS, from which its port budgets count,
moved from 257.3 ps before the swap to 257.2 ps.

Sign-off of the top
-------------------

The top of release 2.0 is the 1.1 ECO's top, copied after its sums check,
with the GDS merged again with the new tile's (``make eco-top-v2``; the
merge's log shows no unknown via or macro). ``signoff run
signoff/snook_sod_v2.toml --record`` (the top's locked limits and modes,
the new tile's views and GDS, bench and coverage on the patched RTL, and
``[frozen]`` against the 1.1 ECO's top with every item kept) read SIGNOFF
FAIL on a first run: its ``[frozen]`` start was the 1.1 ECO's database,
and the check stops when the start is the final layout itself, which the
2.0 top is by design. The start is now the 1.1 ECO's DEF, which its
release record's sums also cover, and ``--only frozen`` passed all nine
items (ports, netlist, logic, clock tree, placement, base layers, pins,
pin order, outline) with no change. A second whole run with ``--record``
and the DEF start read SIGNOFF OPEN: 29 checks passed, among them
``[frozen]`` and DRC (0 violations), the goals that no 1.1 figure may get
worse passed 23 of 23, and only the check of levels is open, on the tile's
own OPEN verdict (``signoff/pending``).

.. code-block:: text

   PASS  goals        23 of 23 items passed
   OPEN  levels       0 of 1 items passed
           fail snook_tile: build/signoff/snook_tile_v2/report.json says OPEN
   SIGNOFF OPEN snook_sod_v2 (not signed off): 29 passed; open: levels

.. list-table:: Top, release 1.1 against 2.0 (sign-off figures)
   :header-rows: 1

   * - figure
     - 1.1
     - 2.0
   * - setup slack, SS / TT / FF
     - +100.3 / +264.0 / +341.5 ps
     - +101.6 / +265.4 / +341.5 ps
   * - hold slack, SS / TT / FF
     - +24.2 / +15.8 / +10.0 ps
     - +24.2 / +15.8 / +10.0 ps
   * - port skew, clock slew
     - 41.3 ps, 45.4 ps
     - 41.3 ps, 45.4 ps
   * - static drop
     - 1.32%
     - 1.25%
   * - power, the 16 tiles
     - 182.7 mW, 175.2 mW
     - 173.6 mW, 166.5 mW
   * - mutants, all and control
     - 30/30, 17/20
     - 30/30, 17/20

Only the figures that the tile's views feed moved. The new tile's clock
arrival at SS is 1.1 ps later (257.3 against 256.2 ps), so paths into the
tiles, which set the worst setup at SS and TT, gain about 1.3 ps. The
tiles' power is taken from the tile's own sign-off run, whose bench now
runs the 2.0 vectors; that run read 10.41 mW against 10.95 mW, and the
top's power and drop follow it. Hold, skew and slew at the top equal those
of 1.1 to the report's last digit.

The tile's power was traced from the per-instance table of the two tile
runs in the working checkout (the recorded ``snook_tile`` run of release
1.1 and the recorded ``snook_tile_v2`` run with the swapped leaves), summed
by unit, in mW at TT:

.. list-table::
   :header-rows: 1

   * - unit
     - 1.x
     - 2.0
     - internal, switching
   * - ``u_bwd_bmu``
     - 2.668
     - 2.422
     - -0.130, -0.116
   * - ``u_llr``
     - 1.726
     - 1.606
     - -0.064, -0.057
   * - ``u_fwd_bmu``
     - 1.272
     - 1.141
     - -0.070, -0.061
   * - ``u_fwd_acs``
     - 1.262
     - 1.176
     - -0.037, -0.048
   * - ``u_regfile``
     - 1.076
     - 1.030
     - -0.042, -0.004
   * - ``u_bwd_acs``
     - 0.915
     - 0.858
     - -0.025, -0.032
   * - tile level (clock tree, ports, ECO cells)
     - 1.704
     - 1.850
     - +0.091, +0.051

The ECO's 268 new cells take 0.162 mW (the new fill none), and the released
cells at the tile level 0.016 mW less; leakage rose by 0.004 mW. Every unit
of released logic reads less, the forward units too, which the ECO does not
reach and whose netlist is unchanged: the fall comes from the activity of
the bench run, which now plays the 2.0 vectors (other windows, taps and
samples), not from the change. The 1.x vectors on the 2.0 tile were not run
through the power check.

These runs read the tile before its clock leaves were swapped. With the
swapped tile reading SIGNOFF PASS, the top's configuration ran again with
``--record`` on every check but DRC and the mutants, which the swap does
not reach (the top's GDS merged again, the RTL unchanged): all 27 checks
that ran passed, the check of levels among them, and the goals passed 22
of 23, the 23rd being DRC's figure, which this run did not measure
(``SIGNOFF FAIL`` for that alone, as a partial run reads a goal without its
figure). No recorded figure moved but the power, by 0.002 mW. A whole run
with ``--record`` then read SIGNOFF PASS in the working checkout: 30 checks
passed, ``[frozen]`` 9 of 9, the goals 23 of 23, levels, DRC (0, in
4,198 s beside other runs) and the mutants (30/30, 17/20), with the
figures of the table above.

.. code-block:: text

   PASS  frozen       9 of 9 items passed, 48 s
   PASS  drc          3 of 3 items passed, 4198 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        23 of 23 items passed, 0 s
   SIGNOFF PASS snook_sod_v2: 30 passed; not applicable: antenna, rebuilt, faults, record
