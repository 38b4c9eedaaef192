Snook-SOD implementation notes
==============================

Both levels are built with OpenROAD-flow-scripts on the ASAP7 kit, with the
project's configuration, hooks and floorplan scripts in ``flow/``. The tile
``snook_tile`` is built first, from synthesis to GDS, and its abstract
(LEF and timing models at three corners) is written from the routed
database. The top ``snook_sod`` is then built against that abstract, and
its GDS takes in the tile's. ``flow/flow.mk`` runs each stage as a make
target and reruns a stage only when the content of its inputs or settings
changes. Every stage runs on 8 threads (``FLOW_CORES``), and the hand-off
views are written one corner a session on one thread.

Synthesis
---------

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - setting
     - value
     - reason
   * - ``SYNTH_HDL_FRONTEND``
     - slang
     - SystemVerilog as written, one module per file
   * - ``SYNTH_HIERARCHICAL``, ``SYNTH_UNITS``
     - 1; the seven tile units, the five top units
     - cells keep their unit's name, which the placement guides select
   * - ``SYNTH_MINIMUM_KEEP_SIZE``
     - tile 10^9, top none
     - only the named units keep their hierarchy
   * - ``SYNTH_ARGS``, ``ADDER_MAP_FILE``, ``ABC_AREA``
     - ``-noabc``, empty, 0
     - the stock adder map and the built-in ABC pass gave slow arithmetic
       at this size
   * - ``CORNER``
     - WC
     - synthesis maps at the slow corner, where setup is signed off
   * - ``ASAP7_USE_VT``
     - LVT RVT SLVT
     - LVT first, so that flip-flops and clock buffers are LVT; SLVT is
       held to 32% of cells by the target check
   * - ``DONT_USE_CELLS``
     - ``*x1p*``, ``*xp*``, ``ICG*``, ``DFFHQx4*``, RVT and SLVT flops
     - DFFHQx4 has no scan twin; clock gates come only from the wrapper
       ``snook_clock_gate``; flip-flops stay LVT
   * - ``SYNTH_BLACKBOXES`` (top)
     - ``snook_tile``
     - the tile enters the top as its abstract

Floorplan
---------

The outline, the tile places, the unit and strip guides and the pins are
written by ``flow/snook_tile/floorplan.py`` and ``flow/snook_sod/floorplan.py``
from the design plan's floorplan, and read by the stage through
``PRE_FLOORPLAN_TCL`` and ``FOOTPRINT_TCL``. ``flow/scan_swap.tcl``
(``POST_FLOORPLAN_TCL``) replaces every flip-flop by its SDFH scan
equivalent. The tile routes on M2 to M6 and the top on M2 to M7. The top's
rows end 3.024 um and 3.24 um from each tile (``MACRO_ROWS_HALO_X`` and
``_Y``), so that the channels take only the cells that the plan allows.
The tile uses the kit's grid, whose M6 straps are its supply pins; the top's
grid (``flow/snook_sod/pdn.tcl``) adds the M8 and M9 mesh and the via stacks
onto the tile straps.

Placement
---------

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - setting
     - value
     - reason
   * - ``PLACE_DENSITY``
     - tile 0.70, top 0.66
     - the tile's fences hold their units at 56 to 58%; at 0.75 the placer
       packed part of each fence to 75% and the register file's fences
       filled to 90% with tree and hold buffers; at 0.66 and below it
       diverged (GPL-0305)
   * - ``POST_GLOBAL_PLACE_TCL``
     - ``flow/scan_stitch.tcl``
     - chains stitched by location, one clock each (``SCAN_CHAINS``)
   * - ``PRE_DETAIL_PLACE_TCL``
     - scan-output buffers, guide cells; the top's output rank sized to
       SDFHx3
     - the chains are stitched after the flow buffers the ports; the output
       rank drives the south pins
   * - ``SLEW_MARGIN``, ``CAP_MARGIN``
     - tile 20, 20
     - repair to 80% of the limits leaves margin for the routed parasitics;
       the first routed tile, repaired to the limits, had 171 pins over
       320 ps at SS
   * - ``STORE_PADDING_SITES``
     - tile 2
     - the forward store's combinational cells keep two free sites at each
       side whenever the legalizer runs (placement, clock tree, global
       route), where the store's pins crowd (``flow/snook_tile/store_padding.tcl``)

Clock tree
----------

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - setting
     - value
     - reason
   * - ``PRE_CTS_TCL``
     - release the unit guides; clock wires at M5's resistance
     - repair buffers join no group; the platform's clock wire estimate is
       51 ohm/um against 19 on M5
   * - ``CTS_BUF_LIST``
     - BUFx4, BUFx8, BUFx12 (LVT)
     - clock buffers stay LVT with the flops
   * - ``SKIP_CTS_REPAIR_TIMING``, ``POST_CTS_TCL``
     - 1; constraints read again, long leaves split, then repair
     - the port budgets count from the mean clock arrival, which exists
       only once the tree is built
   * - ``CTS_CLUSTER_SIZE``, ``CTS_CLUSTER_DIAMETER``
     - tile 16 sinks, 15 um
     - the builder clustered leaves by load alone, and a register-file
       leaf over 23 x 19 um read 112.6 ps at TT routed
   * - ``CTS_ARGS``
     - tile: the flags above and ``-apply_ndr none``
     - the store's 64 gated entry trees span the store, and with the wider
       rule on their upper nets detailed routing took over four hours
       (11 minutes without it)
   * - ``CLOCK_LEAF_SLEW``
     - tile 45 ps, top 50 ps
     - leaves slower than this at SS on the estimate are split, to meet
       60 ps at TT routed
   * - ``HOLD_SLACK_MARGIN``, ``SETUP_SLACK_MARGIN``
     - 10 ps, 0
     - hold inside a block reads a few ps worse in flat timing than alone
   * - ``CORNERS``
     - slow fast, with the tile views in both
     - repair sees setup at SS and hold at FF

The top's tree balances its own registers against the tile registers, that
is, the tile clock pin's arrival plus the tile's insertion from its timing
model (design plan, Clocking and resets).

Routing and finish
------------------

Clock nets route on M4 and above (``MIN_CLK_ROUTING_LAYER``). After
detailed routing, a stage of its own (``flow/eco.tcl``) extracts the routed
wires and repairs what they show: clock leaves over 60 ps at the slow
corner (tile only) get a copy of their driver, slew and capacitance are
repaired (tile with a 20% margin, top to 10% below the flow constraints'
256 ps), and hold with a 10 ps margin. At the top the registers that tile
outputs feed are repaired with 20 ps of hold uncertainty, because flat
timing reads hold there about 11 ps worse at FF than the tile's views. The
stage may add 5% of the top's cells. Routing again moves long nets, so at
the top nets over 120 um are split, and buffers whose loads read over
200 ps, or weaker than x12 on data nets that span over 80 um, are replaced
by BUFx12f. Unchanged cells stay in place, and every signal net is then
routed again from the updated guides, since routing the first repair's
changed nets beside the old wires drew some 200,000 violations. At the top
a second round then repairs what is still over the limits or under 5 ps of
hold and routes only its changed nets (106 nets in 16 min 48 s on the final
top). A database with nothing to repair passes through with its fill. Each database is written
before its parasitics are extracted, because extraction rewrites the
routed wires. The top's
repair before global routing may add buffers up to 40% of the instances,
because hold repair at the strips stopped at the default limit (RSZ-0060).
``SKIP_REPORT_METRICS`` leaves out the metric reports of every stage. At
the top, M8 and M9 get the extraction rules' sheet resistance ahead of the
final report, since the platform gives them none (PSM-0021), and the tile
GDS is merged into the top's.

ECO on the released top
-----------------------

Release 1.1 changes the released top by an ECO (``make eco``, scripts in
``eco/``), and the flow's results stay as the flow wrote them, so that the
flow alone still rebuilds release 1.0. The ECO copies the released
``6_final.odb``, its constraints and its parasitics into ``build/eco/snook_sod``
and writes its own results there under the flow's names, so that the views
and the project's checks read either folder.

``eco/tile_input_repeaters.tcl`` times the released top on the released
parasitics and lists every tile input whose edge at SS is over 230.4 ps,
10% under the 256 ps of the tile's characterization. An input whose driver
sits in the channel just below its row is left as it is. Every other one
gets a BUFx4 of its own in the channel rows at its row's pin edge, as near
the pin's x as fill alone allows, and the pin moves to that repeater's
output. Only the fill under a new repeater is taken out, no other cell
moves, and the gaps left beside the repeaters are filled again. A driver
weaker than BUFx12f on such a net is resized where fill alone covers the
larger cell. The fill that differs from the released top's is written to
``removed_fill.txt``. The sign-off's ``[frozen]`` placement item does not
compare fill, and it fails on an exception that matches no change, so the
ECO's configuration lists none.

The rerouted nets couple into their neighbours, and on a first run that
cost the scan path into ``g_tile[0]`` ``scan_in[2]``, whose BUFx2 stages
drive long wires, 11.3 ps of setup at SS. Every buffer and inverter on a
path within 20 ps of the released worst setup slack therefore becomes its
SLVT twin, which has the same footprint and pins, so that no net is routed
again for it (24 cells).

The touched nets, those whose pins changed and the scan-enable net named in
``eco/reroute_pins.txt``, lose their wires, and the placed design goes to
the router as DEF. ``eco/def_wiring.py`` marks the wiring of every other
net FIXED, but for the nets within 3 um of a new repeater, which stay
ROUTED so that the router may move them where the repeaters' pins need
room, and only the touched nets get guides (``eco/route_touched.tcl``).
``eco/changed_nets.py`` lists the nets whose wiring the router wrote, and
``eco/eco_final.tcl`` reads that wiring back into the placed database,
which keeps the netlist's hierarchy that a DEF loses, writes the database,
DEF and netlist, extracts the parasitics and times the result. The flow's
GDS step merges the ECO's DEF with the tile's layout.

Destroying the touched nets' wires and keeping everything else does not
make detailed routing work on them alone. Read back from the database, the
released wiring shows violations in the router's own check (130 after
40% of the 0th iteration with nothing changed), and the router then stops
on the ``SE`` pin of ``u_merge/g_slot[11].output_llr[4]``, a pin of the
scan-enable net of slot 11's output rank (DRT-1231). The router's source
gives that error when none of a pin's access points lies in the box of the
worker that reaches the pin through its wiring. It stopped there with
nothing changed, with the guides of the untouched nets cleared, with all
fill taken out, and with every other net FIXED, also with the access points
found before the wires were read. Only with that net routed again as well
did the route converge.

Why the ECO's detailed route still passes over the whole die in its 0th
and 1st iterations was read in the router's source (OpenROAD ``src/drt``:
``strategy()`` and ``FlexDR::main`` in ``dr/FlexDR.cpp``, ``initMarkers``
and ``route_queue_init_queue`` in ``dr/FlexDR_init.cpp``), of a version
whose log messages and iteration order match the installed router's; it
was not tied to the installed build's commit. The strategy rips up every
net (mode ALL) in iterations 0 to 2 and 17. When a net is read with FIXED
wiring, those iterations run in the incremental mode instead, which routes
only the nets without wiring but still builds a worker for every clip of
7 x 7 global-route cells over the whole die, loads the wiring in its box
and checks the box. A worker without a violation is skipped only from
iteration 2 on, since every worker starts iterations 0 and 1 with one
marker. Each of those two iterations is therefore a full pass: 8 min 54 s
and 8 min 43 s at eight threads (about one CPU-hour each) in the
``make eco`` of commit 37e5508, against 15 s for iteration 2. No option of
the installed ``detailed_route`` restricts the workers to a region or to
the nets being routed, so the route becomes local only with a change of
the router, for example one that skips an incremental worker with no net
to route and no marker.

The second round of the flow's routed-database stage (``flow/eco.tcl``)
routes every net although it changes 106, for a related reason. It runs in
the process of the first round, whose detailed route started from no
wiring. Its log shows no reading of the design, and the router marks a net
as having wiring only when it reads the net's wiring from the database.
Without such marks the same iterations 0 to 2 run in mode ALL and route
every net again. Its 0th iteration ends with 5,045 violations and the
round takes 17 min. The flow stays as it is for release 1.0. A second
round in a process of its own, reading the first round's database with the
untouched nets FIXED, as the ECO does, would keep every other net's wiring,
but by the cause above it is not expected to be faster (not run): the
ECO's route of 173 nets took 20 min 39 s at eight threads. A next full
run gains time only with a router that skips the workers with nothing to
route.

Functional ECO in the tile
--------------------------

Release 2.0 changes the backward survivor rule by a functional ECO on the
released routed tile (``make eco-tile``, scripts in ``eco/tile/``,
record in ``runs/eco_tile.rst``). The released RTL and bench stay as they
are. ``eco/tile/rtl.patch`` and ``eco/tile/tb.patch`` are applied to copies
under ``build/eco/snook_tile/src``, from which the flow's own synthesis
writes the reference netlist of the equivalence check and the benches run
the 2.0 vectors. The released tile's database, DEF, netlist and constraints
are checked against the sums of the 1.1 release run before the ECO copies
them.

The change sits in the backward branch-metric unit's second stage, as the
plan puts it, but at the registers' D inputs rather than at the compare:
synthesis formed the upper bits of each reduced metric from partial
compares, so no single net carries the decision that the reduced metric
follows. Each of the 192 ``rbm`` bits takes an AO222 that chooses between
the two metrics of its subset, from the D side of the ``bm`` registers, and
the released select, and each of the 32 ``dec`` bits an AO21. Decoders of
the read enable and the four survivor bits (the D side of
``store_read_data[27:24]``) drive them through repair's buffers. All 268
new cells are SLVT and stand in fill within 2.82 um of their first places;
no released cell moves or changes. Every signal net with a pin within 3 um
of a new cell is routed again with the touched nets, 5,296 in all, since
the touched nets alone did not converge.

Those nets also run beside the register file's clock leaves, whose wiring
stays, but whose coupling moves along them: on the routed ECO, the far
sinks of two leaves read up to 1.4 ps more clock edge at TT than in 1.1,
and one scan path captured on one of them lost 0.8 ps of hold. The ECO's
last step (``eco/tile/clock_leaves.tcl``) times the routed tile at each
corner, and every leaf driver whose sinks exceed the released tile's worst
clock edge or hold slack takes its SLVT twin, same footprint, place and
sinks; the same timing must then find nothing. It swapped two BUFx8 drivers,
which ``[frozen]`` names under ``except`` for its clock-tree item.

The tile's abstract equals the released one, so the top of release 1.1
serves unchanged: ``make eco-top-v2`` copies its database, netlist,
constraints and parasitics and merges its GDS again with the new tile's.

Hand-off views
--------------

``make views`` writes the views of both levels from the final GDS stage
(``scripts/views.mk``). One OpenROAD session on one thread a level and
corner (``flow/views.tcl``) extracts the parasitics, writes the SPEF, reads
the level's flow constraints without their driving cells, checks that every
loaded net is annotated, writes the timing model and adds the reference
arrival and port skew to its clock pins. The slow session also writes the
LEF abstract and the netlist. ``flow/views_gds.py`` checks the GDS (one top
cell, no empty cell, filler and tap cells placed, 16 tiles at the top), and
``flow/views_sdc.tcl`` reads each mode's constraints on the view netlist.
``VIEWS_TILE_RESULTS`` and ``VIEWS_TOP_RESULTS`` point the rules at other
routed results, and ``VIEWS_RUN`` names the run in the views and the
generated tables. The integration notes describe the views.

Stage times
-----------

The tables are generated from the flow logs by ``make stage-times``
(``scripts/stage_times.py``), which fails when a stage log is missing, has
no time line or is older than the stage before it. CPU / wall is the mean
number of busy threads. The routed-database stage writes no time line, so
its wall time is read from its log and its CPU time is not recorded. The
tables come from the clean release run of release 1.1 (commit 37e5508),
which rebuilt the databases of release 1.0 before its ECO. The tile's
sign-off and its ``--release`` run, four jobs each, ran beside the first
18 minutes of the top's flow. In the release run of release 1.0 the top's
flow took 88 min 51 s in its stages and the routed-database stage 45 min,
beside another run of eight threads.

.. include:: implementation_times_tile.generated.rst

.. include:: implementation_times_top.generated.rst

Closing figures
---------------

The figures below are filled from the final run, at every corner where one
applies. The tile's come from the third routed tile (flow of commit
6dc72e7) and its whole sign-off run; the top's from the final top (flow of
commit 0838e6e) and its whole sign-off run. The view figures of both come
from ``make views`` on those databases (flow of commit 0838e6e, whose tile
views take the 256 ps edge on the scan ports). The clean ``make signoff``
of commit d1c1557, release 1.0, rebuilt the same databases and gave the
same figures (``runs/release.rst``).

The ECO of release 1.1 changes the top's figures (``runs/eco.rst``, its
sign-off in the working checkout, equal in the clean release run of commit
37e5508): setup +100.3 / +264.0 / +341.5 ps at SS / TT / FF, hold +24.2 / +15.8 / +10.0 ps, port skew 41.3 ps at SS, clock slew 45.4 ps at TT, drop 1.32%, 2,037.6 um2 of the top's own cells (83 BUFx4 more), 469,368 um of wire, 182.7 mW, and the run adds the ECO's 22 min to the flow time. The table keeps the figures of
release 1.0.

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 34

   * - figure
     - tile
     - top
     - source
   * - setup slack, func and shift, SS
     - +134.9 ps (func), +5,283.5 ps (shift)
     - +50.8 ps (func), +375.1 ps (shift)
     - ``signoff run``, report.json, ``setup_slack_MODE_CORNER_ns``
   * - hold slack, func and shift, SS, TT, FF
     - +25.6 / +12.5 / +4.7 ps in both modes
     - +20.7 / +15.9 / +10.0 ps in both modes
     - ``signoff run``, ``hold_slack_ns`` and the slack items
   * - clock latency, clock skew, clock slew at TT
     - 256.2 ps, 88.2 ps, 49.2 ps
     - 503.7 ps, 55.5 ps, 45.4 ps
     - ``signoff run``, ``clock_latency_ns``, ``clock_skew_ns``,
       ``clock_slew_ps``
   * - reference arrival and port skew, SS, TT, FF
     - 247.9 / 182.7 / 145.3 ps; 8.2 / 6.4 / 5.3 ps
     - core_clk 494.7 / 381.7 / 316.2 ps; 41.3 / 14.9 / 11.7 ps
     - the views' clock pins and the integration notes (``make views``)
   * - slew, capacitance and fanout
     - none over the limits
     - none over the limits
     - ``signoff run``, electrical
   * - static IR drop, VDD and VSS
     - 0.28% (1.95 mV)
     - 1.32% (9.21 mV)
     - ``signoff run``, ir
   * - DRC and LVS
     - clean
     - clean
     - ``signoff run``, drc and lvs
   * - cell area, utilization, SLVT share, hold buffers
     - 4,026.1 um2, 58.3%, 25.2%, 1.0%
     - 2,029.1 um2 of the top's own cells, 6.5% SLVT; utilization and hold buffers not read on this run
     - ``make targets``
   * - power on the workload at TT
     - 10.95 mW
     - 182.7 mW with the 16 tiles
     - ``signoff run``, power
   * - flat timing across both netlists, SS and FF
     - n/a
     - setup +62.4 / +318.0 ps; hold +20.7 / +4.7 ps
     - ``make flat-timing``
   * - scan shift and four-state simulation
     - pass
     - pass (51 chains)
     - ``make scan-shift four-state``
   * - south-edge pin order
     - n/a
     - pass, 539 pins
     - ``make pin-order-check``
   * - run time to GDS
     - 31 min 59 s on eight threads
     - 86 min 59 s on eight threads, 42 min of it in the routed-database stage's two rounds
     - ``make stage-times`` on the clean ``make signoff`` of commit 37e5508
