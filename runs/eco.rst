ECO at the tile inputs
======================

Release 1.0 left one target of the top open: 10 tile inputs read edges of
up to 291.6 ps at SS against the 256 ps with which the tile is
characterized. Each was fed by a repeater in the channel below the row
beneath its own, across a tile row, about 90 um of wire that even a
BUFx12f does not bring under 256 ps (review R29). The ECO gives every such
input a repeater of its own in the channel at its row's pin edge, on a
copy of the released routed top (``make eco``, ``eco/``). This record is
of the ECO of commit b7f1aab on the released top of commit d1c1557, whose
database, DEF, netlist and constraints the ECO first checks against the
release run's sums (``eco/released_top.sha256``).

Repeaters
---------

On the released parasitics, 83 of the 2,224 tile inputs read over
230.4 ps at SS, 10% under 256 ps, and every one of them crosses a tile row
after its last repeater. Each got a BUFx4 in the channel rows below its
row's south edge, at most 10.9 um from its pin in x and 3.5 to 4.1 um
below it. The
BUFx2 in the south strip that drives the worst input's net
(``wire12775``) had no room for a BUFx12f in fill alone and stays as it
was. The inputs by tile:

.. list-table::
   :header-rows: 1
   :widths: 10 8 82

   * - tile
     - inputs
     - pins, worst first
   * - 1
     - 2
     - ``win_data`` 17, 54
   * - 2
     - 2
     - ``win_data`` 35, 53
   * - 3
     - 14
     - ``win_data`` 86, 69, 99, ``win_scale[3]``, ``win_data`` 88, 92, 63,
       74, 34, 64, 76, 75, 42, 38
   * - 5
     - 3
     - ``win_data`` 10, 28, 59
   * - 6
     - 7
     - ``win_data`` 80, 75, 71, 73, 48, 40, 85
   * - 7
     - 12
     - ``win_data`` 119, 79, 92, 84, 73, 67, ``win_tap[1]``, ``win_data``
       102, 110, 65, 46, 112
   * - 9
     - 1
     - ``win_data`` 38
   * - 10
     - 15
     - ``win_data`` 62, 80, 36, 94, 55, 75, 31, 39, 49, 72, 46, 37, 57, 71,
       41
   * - 11
     - 10
     - ``win_data`` 98, 71, 64, 86, 93, 107, 62, 69, 45, 66
   * - 13
     - 9
     - ``win_data`` 28, 24, 35, 55, 78, 21, 16, 15, 12
   * - 14
     - 6
     - ``win_data`` 37, 39, 59, 32, 36, 34
   * - 15
     - 2
     - ``win_data`` 59, 57

Each repeater took the place of fill only: 97 fill cells of the released
top were taken out, the gaps beside the repeaters were filled again, and no
other cell moved. The touched nets are the 83 nets from the old drivers,
now ending at the repeaters, the 83 new nets from the repeaters to the
pins, and the scan-enable net of slot 11's output rank (below), 167 in
all.

Worst paths
-----------

A first run of the ECO closed the edge but read the worst setup slack at SS
11.3 ps lower, 39.0 ps, on the scan path into ``g_tile[0]``
``scan_in[2]``. Nothing on that path was touched. Its BUFx2 stages drive
23 to 28 fF of long wire with edges of 114 to 141 ps, and one of those
wires gained 1.8 fF of coupling to a rerouted net beside it::

   before  22.7  114.4   45.3 1019.6 v wire12818/Y (BUFx2_ASAP7_75t_L)
   after   24.5  123.1   44.3 1018.5 v wire12818/Y (BUFx2_ASAP7_75t_L)
           ...
   before   6.3   41.7  127.4 1146.9 v wire11991/Y (BUFx2_ASAP7_75t_L)
   after    6.3   42.5  139.9 1158.4 v wire11991/Y (BUFx2_ASAP7_75t_L)

A second run sized the weak buffers of that path up to BUFx4. Their long
nets were then routed again, came out slower, and the slack fell to
33.3 ps. The ECO now gives every buffer and inverter on a path within
20 ps of the released worst setup slack its SLVT twin, which has the same
footprint and pins, so that no cell moves and no net is routed again:
24 cells, all on the scan paths into ``g_tile[0]`` and the sample inputs
into the dealer's credit counters.

Route
-----

Destroying the touched nets' wires and routing the released database
again did not work. Read back, the released wiring shows violations in the
router's own check (130 after 40% of the 0th iteration with nothing
changed), the router works on the nets around them, and it stopped every
time on the same pin::

   [ERROR DRT-1231] Pin u_merge/g_slot\[11\].output_llr\[4\]$_SDFF_PN0_/SE does not have access point

It stopped there with nothing changed, with the guides of the untouched
nets cleared, with all fill taken out, and with every other net FIXED, also
with the access points found before the wires were read. The ECO therefore
routes from DEF (``eco/route_touched.tcl``). The nets away from the new
repeaters carry FIXED wiring, the nets within 3 um of one stay ROUTED
(1,633), the scan-enable net of that pin is routed again with the touched
nets (``eco/reroute_pins.txt``), and only the touched nets get guides. The
nets whose wiring the router wrote, the 167 touched ones and 6 that it
moved beside the repeaters (``net8084``, ``net8140``, ``net8182``,
``net8586``, ``net8683``, ``u_dealer/net11859``), are then read back into
the placed database, which keeps the netlist's hierarchy
(``eco/changed_nets.py``, ``eco/eco_final.tcl``).

Three routes failed on the way. With every other net FIXED and the access
points found among the wires, one violation was left after 64 iterations.
With the access points found with the wires set aside, the route converged,
but reading back only the touched nets left the moved nets' old wiring in
place, and the sign-off's routing check found it::

   fail shorts: 4 shorts: net11821 to net8140 on M2 at 127.341 100.251 um, net8182 to tile_input_net_62 on M2 at 133.479 100.287 um, net8547 to net8683 on M2 at 238.662 186.183 um, net8531 to net8683 on M2 at 234.851 186.111 um

The first sign-off of the result also failed its grid check on 222
supply pins of fill cells placed after the supply nets were tied. The
final step now ties them again before it writes the database. The GDS of
that run had no vias at all, since the flow's layer map names the LEF
files relative to the flow's results folder, and the ECO now writes a map
of its own.

The recorded route ran at six threads in a folder of its own, beside
another route, on the same input DEF as ``make eco`` writes, and its DEF was
read back in the ECO's folder by the final step of commit b7f1aab. The
comments of ``eco/def_wiring.py`` and ``eco/route_touched.tcl`` and the
wording of the route's report check were edited after that run, and no
``make eco`` of commit b7f1aab has run from its start. The clean release
run will be the first. The same route at eight threads took
20 min 17 s on an earlier input with every other net FIXED.

.. list-table::
   :header-rows: 1

   * - phase
     - wall time
   * - repeaters, placement, fill, DEF (eight threads)
     - about 1 min
   * - pin access, with the wires set aside (six threads)
     - 59.9 s
   * - global route, 167 nets
     - 3.9 s
   * - detailed route, 1,888 guides (six threads)
     - 30 min 10 s
   * - reading back, database, extraction, timing
     - about 1 min
   * - GDS merge
     - 9 s

The detailed route's 0th and 1st iterations still cover the whole die
(13 min 52 s and 12 min 27 s at six threads; the 0th ends with 5,469
violations), the 1st leaves 68, and eight violations then take iterations
3 to 22 to clear. The implementation notes give the cause, read in the
router's source: with FIXED wiring in the design those iterations run in
the incremental mode, which routes only the nets without wiring but builds
and checks a worker over every part of the die, and a worker without a
violation is skipped only from iteration 2 on::

   [INFO DRT-0199]   Number of violations = 5469.
   [INFO DRT-0199]   Number of violations = 68.
   ...
   [INFO DRT-0199]   Number of violations = 0.
   eco route: detailed route 1809.8 s

The wire length went from 469,088 um to 469,368 um.

Result
------

The sign-off command on the ECO's database, in the working checkout with
``--record`` (``signoff/snook_sod_eco.toml``: the same locked limits, modes
and tile views as the released top, a ``[frozen]`` table against the
released routed top and goals that no figure of release 1.0 may get worse)::

   PASS  frozen       7 of 7 items passed, 42 s
   PASS  drc          3 of 3 items passed, 3039 s
   PASS  goals        23 of 23 items passed, 0 s
   SIGNOFF PASS snook_sod_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

The ``[frozen]`` figures: 83 cells added, 0 moved, 0 removed, 24 resized
(the SLVT twins), 173 nets routed again. The fill taken out is not among
what the placement item compares, so the configuration names none of it.

Before and after, at SS unless named:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - ECO
   * - edge at the tile inputs
     - 291.6 ps at ``g_tile[5]`` ``win_data[10]``, 10 over 256 ps
     - 241.6 ps at ``g_tile[7]`` ``win_data[59]``, none over 256 ps
   * - setup, SS / TT / FF
     - +50.8 / +223.0 / +318.0 ps
     - +100.3 / +264.0 / +341.5 ps
   * - hold, SS / TT / FF
     - +20.7 / +15.9 / +10.0 ps (15.852 ps at TT)
     - +24.2 / +15.8 / +10.0 ps (15.836 ps at TT)
   * - port skew at SS
     - 41.32 ps
     - 41.35 ps
   * - clock slew at TT
     - 45.4 ps
     - 45.4 ps
   * - static drop
     - 1.32%
     - 1.32%
   * - DRC, LVS
     - clean, 97,459 stock markers
     - clean, 97,042 stock markers
   * - cell area of the top's own cells, SLVT share
     - 2,029.1 um2, 6.5%
     - 2,037.6 um2, 6.7%
   * - wire length
     - 469,088 um
     - 469,368 um
   * - power on the workload at TT
     - 182.73 mW
     - 182.73 mW
   * - flat timing, setup at SS and hold at FF
     - +62.4 / +4.7 ps
     - +115.3 / +4.7 ps
   * - flat short of the views, SS / FF
     - 33.1 / 16.2 ps
     - 26.6 / 13.6 ps

Two figures moved the wrong way, by less than the 0.1 ps to which the goals
round: hold at TT by 0.016 ps and port skew by 0.02 ps. Both were traced in
the sign-off reports of the two databases. The worst hold path at TT is the
same in both (``scan_in[49]`` to ``u_reset/u_core_sync/stage1``, with the
input delay taken from a register of ``u_dealer`` column 1), and so is the
worst port register at SS (``u_reset/u_core_sync/stage1``, 545.1 ps against
a mean of 503.7 ps). Their cells and wires are not among what the ECO
touched, and no clock net was routed again. What changed is the extracted
ground capacitance of two clock wires on those paths: ``clock_root_out``
rose from 6.7230 fF to 6.7253 fF and ``clock_north_delay4_out`` from
0.1746 fF to 0.1769 fF (``start.spef`` against the ECO's
``6_final.spef``), with the coupling capacitances named in their SPEF
sections unchanged. That moves the capture clock of the register by 0.1 ps
at most. Since neither wire changed, the cause is the extraction of the
wires routed again around them; which of the 173 nets lies beside them was
not looked up. The SLVT twins are not on either path.

The worst data edge of the top moved from the tile pin's 291.6 ps to a new
repeater's input, below.

The new repeaters' inputs, where the wires across the rows now end, read
up to 295.6 ps at SS (``tile_input_repeater_12``, in front of
``g_tile[10]`` ``win_data[75]``), against the kit's 320 ps, and 8 of the 83
are over 256 ps. The worst data edge of the top so rose from 291.6 ps to
295.6 ps. Its cause is that the rerouted wires into those repeaters are
slower than the released wires into the pins (244.1 ps at that pin
before), and that a repeater stands up to 10.9 um from its pin where the
rows nearer were full.

The project's own checks on the ECO's database passed: all 32 target rows
of the top and the 9 of the tile, scan shift through every chain, the
four-state simulation of both levels, flat timing in both modes at SS and
FF within the views' bounds, and the south-edge pin order (539 pins). Scan
shift, the four-state simulation and flat timing read the netlist and the
parasitics written before the final step tied the new fill's supply pins,
a step that changes no signal net. The target rows and the pin order were
run again on the final database. The views of the top were built from it,
and the integration notes' generated tables come from them.

A full ``make eco`` of commit 37e5508, the release commit of release 1.1,
ran in the working checkout into a scratch folder (``ECO_DIR`` and
``ECO_STAMPS`` given on make's command line) at the flow's eight threads.
It took 22 min 42 s and wrote the same database, DEF, netlist,
constraints, touched and routed net lists as the recorded ECO, bit for bit,
and the same SPEF apart from its date line. Its detailed route took
20 min 39 s at eight threads: the 0th iteration 8 min 54 s (5,469
violations), the 1st 8 min 43 s (68 left), and iterations 2 to 22 about
4 min for the last eight. Pin access took 34.7 s and global route 3.5 s.

The merge-log check of the ECO's GDS rule was seen to fail on a bad input:
the same ECO DEF streamed from a scratch folder with the flow's own layer
map, whose LEF paths count from the flow's results folder, made KLayout
exit 0 with 122,470 warnings (the first ``Macro not found in LEF file:
snook_tile``, then ``Invalid via name: VIA34``), and the rule's
``grep -E 'Invalid via name|Macro not found'`` on that log matched, which
fails the rule. The case was run by hand and is not a make target.

The route's log line ``eco route: 178 nets without wiring, 0 with FIXED
wiring`` is wrong in its second figure. ``eco/route_touched.tcl`` reads
each net's wire type, which the DEF reader leaves unset, while the DEF that
it reads holds 10,013 nets with FIXED wiring and 1,633 with ROUTED wiring
(counted in ``eco_fixed.def``). Nothing depends on the line, and it stays
as it is in the scripts of release 1.1.

Not run: ``make mutant-proofs``, whose inputs the ECO does not change.
