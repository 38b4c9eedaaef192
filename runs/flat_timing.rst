Flat timing across the hierarchy
================================

``scripts/flat_timing.tcl`` times the top and its 16 tiles flat in OpenSTA.
The top's routed netlist (``6_final.v``) links the tile's routed netlist for
every ``snook_tile`` instance, so the tile's timing view plays no part. The
top's ``6_final.spef`` is read first and the tile's ``6_final.spef`` then once
for each instance with ``read_spef -path``. Each mode (``snook_sod_func.sdc``
and ``snook_sod_shift.sdc``) is timed at the slow (SS) and fast (FF) corners
of the kit's NLDM libraries in the LVT, RVT and SLVT flavours that the flow
loads, one sta session per mode and corner, with propagated clocks and the
constraints read after ``::clock_tree_built`` is set. The same sessions on
the tile alone, with its own constraints and SPEF, give the block-level
figures for comparison.

``make flat-timing`` writes to ``build/checks/flat_timing``: the table
``flat_timing.txt``, the one-line ``result``, and for every session its log,
the ten worst setup and hold endpoints, the ten worst paths through the tile
boundary each way and the parasitic annotation report. The check fails on
negative setup or hold slack of the flat design in any mode and corner, on a
loaded driver without parasitics or a partly annotated net, on fewer than 16
tiles linked, on a session that stops or leaves a line unread, and on any
missing input. ``FLAT_RUNS`` picks a subset of sessions.

Parasitics at the tile boundary
-------------------------------

OpenSTA joins a tile's networks to the top's at the tile's ports only when
the top's SPEF is already read. In the other order every net that a tile
drives out keeps the tile's part alone and loses the top's wire, without an
error. On development inputs (the tile after global route and the placed
top, both with estimated parasitics, slow corner):

.. list-table::
   :header-rows: 1

   * - SPEF read
     - load at ``g_tile[0].u_tile/output148/Y`` (fF)
     - load at ``u_dealer/_1635_/Y`` (fF)
     - partly annotated drivers, 16 tiles
   * - tile alone
     - 0.53
     - 2.03
     -
   * - top alone
     - 0.53
     - 45.76
     -
   * - tiles, then top
     - 0.53
     - 45.76
     - 1,119
   * - top, then tiles
     - 2.51
     - 46.83
     - 0

``output148`` drives ``llr_data`` bit 3 of slot 0 into the merge rank and
``_1635_`` drives a window-bus bit into column 0. The script reads the top's
SPEF first, and every session of the runs below reported no partly
annotated driver.

The kit has one set of extraction rules, so both corners' sessions read the
same SPEF, and with one corner loaded in each session ``read_spef`` needs no
``-corner``. The M8 and M9 resistances that the flow's power analysis needs
play no part here, since signal nets stop at M7 and every parasitic comes
from the SPEF. The unannotated drivers that remain have no loads and are not
counted: the clock tree's dummy loads (``clkload*``, 363 in each tile) and
the unread bits 5 to 15 of ``reg_wdata``.

Results
-------

``make flat-timing`` on the routed databases of the first full pass, 4
threads, about 45 minutes for the eight sessions (5 GB each for the flat
ones):

.. code-block:: text

   level      mode  corner  setup ps      TNS ps  count   hold ps      TNS ps  count  result
   flat       func  slow      -303.8    -10051.6    137     -93.7     -4665.8    159  FAIL
   flat       func  fast        76.0         0.0      0    -121.9     -6953.5    335  FAIL
   flat       shift slow       574.8         0.0      0    -110.3      -390.8     14  FAIL
   flat       shift fast       712.3         0.0      0    -128.7      -610.8     24  FAIL
   tile alone func  slow       137.5         0.0      0      19.8         0.0      0  -
   tile alone func  fast       492.5         0.0      0       1.7         0.0      0  -
   tile alone shift slow      5305.5         0.0      0      15.3         0.0      0  -
   tile alone shift fast      5386.4         0.0      0       7.7         0.0      0  -
   FLAT TIMING FAIL: snook_sod_func_slow: setup -303.8 ps, hold -93.7 ps

The tile alone gives the tile's own sign-off figures to the tenth of a
picosecond (setup +137.5 ps at SS, hold +1.7 ps at FF). Against the blocks
timed apart, the flat design reads:

.. list-table::
   :header-rows: 1

   * - figure, functional mode
     - blocks apart
     - flat
   * - setup, SS, worst
     - top with the tile's view: -45.8 ps, ``g_column[1].data_q[80]`` to
       ``g_tile[7]`` ``win_data[80]``
     - -303.8 ps, the same bit into ``beat_data[80]`` of tile 7
   * - hold, SS, worst
     - top: -15.8 ps (31 endpoints)
     - -93.7 ps (159 endpoints)
   * - hold, FF, worst
     - top: -52.0 ps, ``scan_in[49]`` to ``u_reset/u_core_sync/stage1`` (106)
     - -121.9 ps, same path (335)
   * - setup inside a tile, SS
     - tile alone: +137.5 ps
     - +121.3 ps
   * - hold inside a tile, SS / FF
     - tile alone: +19.8 / +1.7 ps
     - +5.4 / -10.3 ps

Four causes show in the reports:

- The top's tree does not reach the tile registers at the top registers'
  time. On the worst setup path the column register's clock arrives at
  776.7 ps and the capturing register in tile 7 at 536.9 ps, so the path
  loses 240 ps of skew that the top's own timing, which ends at the tile pin
  against the tile's view, does not see. The window-bus bit also reaches
  the output of tile 7's first hold buffer 910.9 ps after the column
  register's inverter.
- The port budgets count from the mean clock arrival over all registers.
  Flat, these include some 75,000 tile registers that arrive earlier than
  the top's. The sample registers then see their input delay against a
  reference that is early for them, and miss hold by 40 to 50 ps from
  ``smp_data`` and ``smp_first`` at both corners.
- The tile's views give each input pin one setup and one hold value,
  whatever the edge that reaches it (``win_data[80]`` at SS: setup -79.9 ps,
  hold 109.8 ps, scalar). The window bus crosses up to three tile rows on
  M7 with no repeater, since the channels have no rows, and its edge at
  tile 7's pin was 1,821 ps at TT after 610 ps of wire on the first routed top. Flat timing carries
  that edge into the tile's first gates, and the view does not, so the top's
  own run reads the bus too well.
- Inside the tiles hold reads 12 to 14 ps worse flat than alone. The tile's
  clock pin is driven by the top's tree instead of the driving cell of the
  tile's constraints, which is the likely cause; it was not traced further. At FF this takes
  ``u_fwd_acs/norm[9]`` to ``u_regfile/g_entry[38].data[9]`` in tile 4 to
  -10.3 ps, which the tile's 10 ps repair margin does not cover.

The worst paths across the tile boundary are the window bus above (setup)
and tile outputs into the merge rank (hold, -14.0 ps at SS and -42.8 ps at
FF, ``g_tile[5]`` ``out_tag[1]`` to ``merge_tag[1]``). In shift mode the
scan inputs reach the tiles' first scan flops 18 to 36 ps short of hold.
The fixes (balancing the top's tree against the tile registers as the plan
states, repeaters on the window bus, and hold repair with the flat
figures) belong to the flow and were not made here.

Bad inputs
----------

Both run from ``make targets-bad`` on the routed databases:

.. list-table::
   :header-rows: 1

   * - case
     - bad input
     - result
   * - tight clock
     - ``tests/cases/flat_timing_tight.sdc`` read after the functional
       constraints (633 ps of setup uncertainty), functional mode at SS only
     - setup -903.8 ps against -303.8 ps without it, check FAIL
   * - missing SPEF
     - the top's SPEF named as a file that does not exist
     - "missing input", no session run, check FAIL

Because the design already fails setup in functional mode at SS, the
tight-clock case proves the 600 ps shift rather than a change of verdict.

Not run
-------

No ECO or rerun of the flow followed, so the check has not yet been seen to
pass. The flat sessions use the functional and shift constraints as
written, with the port reference taken over all registers, and no variant
that counts from the top's registers alone was run.

Second routed top
-----------------

``make flat-timing`` on the second routed top (flow of commit 55b9b2d) with
the same tile:

.. code-block:: text

   level      mode  corner  setup ps      TNS ps  count   hold ps      TNS ps  count  result
   flat       func  slow      -397.9    -11138.5    155     -44.3     -3119.8    144  FAIL
   flat       func  fast       -38.3       -38.3      1    -110.8     -7892.3    408  FAIL
   flat       shift slow       577.7         0.0      0     -50.8      -136.3     10  FAIL
   flat       shift fast       749.4         0.0      0    -120.1      -609.9     34  FAIL
   FLAT TIMING FAIL: snook_sod_func_slow: 0 loaded drivers without parasitics, 52 partly annotated

The 52 partly annotated nets are the split clock leaves whose buffers
carry their nets' names (see the sign-off record), so the check fails on
its own annotation rule as well as on slack. The worst setup path is again
the window bus into tile 7 (``g_column[1].data_q[95]`` to ``beat_data[95]``,
-397.9 ps), and the worst hold path again a tile output into the merge rank
(``out_llr[10]`` of tile 2, -44.3 ps at SS).

Port reference
--------------

The port budgets of both modes count from ``at_mean_arrival`` of the
sign-off's SDC helper. Flat, the helper took its mean over all 76,631
registers, 75,008 of them inside the tiles, while the top timed with the
tile's views counts only the top's own 1,665 (1,623 on ``core_clk`` and 42
on ``cfg_clk``). The script now replaces ``at_mean_arrival`` once the SDC
has sourced the helper. The mean is taken over the registers of the top
itself, and the register nearest it becomes the reference pin. A session
stops if the helper's procedure is still in place after the constraints
are read. Both means are written to the table.

.. list-table::
   :header-rows: 1

   * - top, corner (``core_clk``)
     - mean, all registers (ps)
     - mean, top's own (ps)
     - reference, flat (ps)
     - reference of the view run
   * - scratch top of commit 3466d17, SS
     - 566.7
     - 668.8
     - ``u_merge/g_slot[7].merge_llr[13]``, 669.1
     - the same register, 669.1
   * - scratch top, FF
     - 365.8
     - 440.4
     - ``u_merge/merge_valid[1]``, 440.5
     - the same register, 440.5
   * - second routed top, SS
     - 590.5
     - 722.0
     - ``u_merge/g_slot[3].merge_tag[0]``, 718.2
     - the same register, 718.2
   * - second routed top, FF
     - 374.8
     - 460.2
     - ``u_merge/g_slot[7].merge_llr[5]``, 460.2
     - the same register, 460.2

On the second routed top the hold from ``smp_data[100]`` to
``u_dealer/sample_data[100]`` at SS went from -36.1 ps to +85.2 ps, which
is the view run's figure. Failing hold endpoints went from 144 to 20 at SS
and from 408 to 280 at FF, and the worst hold at FF from -110.8 ps to
-43.9 ps. Setup is unchanged, since its worst paths are on the window bus.

Clock gates in shift mode
-------------------------

The kit's clock gates make their falling ``CLK`` to ``GCLK`` arc
conditional on ``ENA + !ENA*SE``. With ``scan_en`` held by case analysis,
OpenSTA stops the clock at every gate. The earlier shift sessions therefore
timed 24,415 of the 76,631 registers, and 3,050 of the top's 3,374 setup
endpoints had no path. The sessions now read copies of the sequential
libraries without that condition, as the sign-off's timing does. The shift
figures of the earlier runs above cover the ungated registers only. On the
scratch top, shift now reads setup +267.5 ps and hold -15.9 ps at SS, and
+573.8 ps and -44.2 ps at FF (before the fix: +560.1 and -6.8 ps at SS,
+734.7 and -32.1 ps at FF).

Comparison with the tile's views
--------------------------------

With ``FLAT_VIEW`` set to the top's sign-off folder, every flat session
reads the view run's slack on each endpoint of the same mode and corner
(the sign-off's ``sta.tsv``, which has a row for every endpoint). It lists
the five worst paths into and out of the tiles with both slacks, and sums
up flat slack less view slack on the top's own endpoints, on those fed
from a tile output, and on the tile input pins, which end a path into a
tile in the view run. A missing or truncated ``sta.tsv`` fails the check.

.. list-table::
   :header-rows: 1

   * - flat less view (ps), second routed top
     - SS
     - FF
   * - top's own paths
     - -0.4 to 0.3
     - 0.0
   * - out of a tile, setup / hold
     - -51.1 to -8.3 / -8.2 to 34.1
     - -25.8 to -3.9 / -3.8 to 16.6
   * - into a tile, setup / hold
     - -294.2 to 22.2 / -58.0 to 220.3
     - -190.0 to 9.7 / -29.0 to 87.1
   * - into a tile with an edge within 320 ps, setup / hold
     - -70.1 to 22.2 / -58.0 to 85.5
     - -45.7 to 9.7 / -29.0 to 62.1

The scratch top reads within 5 ps of these figures except at the extremes
of the slowest bus pins (-239.2 ps on setup at SS). The top's own paths
agree because both runs now share the reference, the extraction and the
derates. Out of a tile, the registers launch later flat, because the top's
leaves brought the clock to the tile pins with edges up to 178 ps at SS and
the views were characterized with an ideal edge. Into a tile, the views
give each pin one setup and one hold value. The window bus reached the tile
pins with edges up to 1,586 ps at SS (``win_beat[2]`` of tile 3 on the
scratch top), and that pin read 220 ps too well in the view run. Pins
within the slew limit still read up to 70 ps too well at SS on setup and
58 ps on hold. CRPR is the same in both runs (14.9 ps on the worst path),
since the common point lies in the top's tree. The plan's margin (25 ps on
paths across the tile boundary, 1 ps elsewhere) is a target for the first
top built with repeaters and views characterized with the delivered edges;
the script reports the comparison and does not yet fail on it.

The bad inputs still fail: the tight clock gives setup -802.4 ps on the
scratch top (FAIL), a missing SPEF and a missing view folder stop with
"missing input", and a truncated view ``sta.tsv`` with "unread input".

Final top
---------

``make flat-timing FLAT_VIEW=build/signoff/snook_sod`` on the final top and
the third routed tile (flow of commit 6dc72e7), 4 threads:

.. code-block:: text

   level      mode  corner  setup ps      TNS ps  count   hold ps      TNS ps  count  result
   flat       func  slow        90.8         0.0      0      18.7         0.0      0  PASS
   flat       func  fast       263.1         0.0      0      -2.2        -9.4      8  FAIL
   flat       shift slow       401.9         0.0      0      18.7         0.0      0  PASS
   flat       shift fast       614.3         0.0      0      -2.2        -9.4      8  FAIL
   tile alone func  slow       134.9         0.0      0      25.6         0.0      0  -
   tile alone func  fast       496.1         0.0      0       4.7         0.0      0  -
   FLAT TIMING FAIL: snook_sod_func_fast: setup 263.1 ps, hold -2.2 ps

Setup is met flat in both modes (+90.8 ps at SS against -397.9 ps on the
second routed top), and hold inside the tiles now reads the same flat as
alone (+4.7 ps at FF). The eight misses are tile outputs into the merge
rank at FF (``g_tile[8]`` ``out_llr[4]`` to ``merge_llr[4]``, -2.2 ps),
where the view run reads +8.5 ps after the routed-database stage's 10 ps
margin: flat and view differ by about 11 ps there, and by 21 ps at SS
(25.5 ps flat against 46.7 ps). On tile inputs the two differ by up to
47.5 ps at FF, beyond the plan's 25 ps (review R20). The port reference is
the top's own mean in both runs (525.8 ps at SS, 339.1 ps at FF).

On the top of commit 8b475af (far loads sized before the stage routes
again), the same check reads:

.. code-block:: text

   level      mode  corner  setup ps      TNS ps  count   hold ps      TNS ps  count  result
   flat       func  slow        89.2         0.0      0      22.5         0.0      0  PASS
   flat       func  fast       270.7         0.0      0      -3.3       -19.4     10  FAIL
   flat       shift slow       379.3         0.0      0      22.5         0.0      0  PASS
   flat       shift fast       616.9         0.0      0      -3.3       -19.4     10  FAIL

The misses are again tile outputs into the merge rank at FF, where the
sign-off with the tile's views reads +7.3 ps.

Top on the tile's final views
-----------------------------

``make flat-timing FLAT_VIEW=build/signoff/snook_sod`` on the top of commit
0838e6e (the tile's views with the 256 ps edge on the scan ports, and the
routed-database stage with 20 ps of hold uncertainty behind the tiles) and
the third routed tile, 4 threads, 25 minutes:

.. code-block:: text

   level      mode  corner  setup ps      TNS ps  count   hold ps      TNS ps  count  result
   flat       func  slow        62.4         0.0      0      20.7         0.0      0  PASS
   flat       func  fast       318.0         0.0      0       4.7         0.0      0  PASS
   flat       shift slow       375.1         0.0      0      20.7         0.0      0  PASS
   flat       shift fast       612.3         0.0      0       4.7         0.0      0  PASS
   FLAT TIMING PASS

Flat timing is met in both modes at both corners. The worst hold at FF is
now inside a tile (+4.7 ps, the tile's own figure), and the paths from tile
outputs into the merge rank, which read -3.3 ps on the 8b475af top, have
cleared it. Flat slack less view slack, worst case per group, functional
mode:

.. list-table::
   :header-rows: 1

   * - group
     - SS, setup / hold (ps)
     - FF, setup / hold (ps)
     - allowance, SS / FF (ps)
   * - top's own endpoints
     - 0.0 / 0.0
     - 0.0 / 0.0
     - 1 / 1
   * - out of a tile
     - +7.2 / -21.8
     - -0.4 / -11.1
     - 35 / 25
   * - into a tile
     - -33.1 / -21.3
     - -16.2 / -12.8
     - 35 / 25

Every group is within the plan's allowance. On ``scan_in`` of the tiles
the worst difference fell from -77.2 ps to -24.6 ps at SS, since the views
now take the 256 ps edge there. What remains on the tile inputs is the
missing derate of the views' arcs: at SS the worst setup pin,
``g_tile[5]`` ``win_data[10]``, reaches the tile with a 291.9 ps edge, more
than the 256 ps of the characterization. The hold differences into the
tiles come from edges sharper than the characterized clock edge (11.5 ps at
``g_tile[5]`` ``win_data[109]``). The check fails on negative slack only,
and the comparison is read against the allowance here.

Tile row 3, flat at SS (worst pin of each bus, flat and view slack):

.. list-table::
   :header-rows: 1

   * - input
     - flat (ps)
     - view (ps)
   * - window data, ``g_tile[15]`` ``win_data[91]``
     - +134.8
     - +119.8
   * - window beat, ``g_tile[3]`` ``win_beat[0]``
     - +154.9
     - +157.5
   * - reset, ``g_tile[11]`` ``rst_n``
     - +150.5
     - +162.3

The allowance enforced
----------------------

The check now fails where flat slack on a path into or out of a tile falls
short of the view's slack by more than 35 ps at SS or 25 ps at FF, and it
names the endpoint. Run on the final top of release 1.0 and its sign-off's
view run for the functional mode at SS and FF, it passed with the same
figures as above: the worst shortfall was 33.1 ps at SS into
``g_tile[5]`` ``win_data[10]`` and 16.2 ps at FF into ``g_tile[11]``
``win_data[98]``, both inputs whose edge is over the 256 ps of the
characterization. ``make targets-bad`` gains a case that copies the view
run with the slack of every path across the tile boundary raised by 100 ps
(``tests/cases/flat_timing_view.py``). Flat timing of the functional mode
at SS then fails on the bound alone, four times, for example::

    FLAT TIMING FAIL: snook_sod_func_slow: setup flat slack falls short of view slack by 92.8 ps at u_merge/g_slot[11].merge_llr[3]$_DFF_P_/D on a path out of a tile, beyond the 35 ps allowed at SS

The bad case was run from the lines of ``make -n targets-bad`` on their
own, not through the whole target. A top register that the view run
reaches only from a top register counts as a top path here, although the
plan counts a top register that a tile also feeds as a path out of a tile,
so the bound did not cover those endpoints until the change in "Top
registers that a tile also feeds" below.

Release 2.0
-----------

``make flat-timing-v2`` timed the 2.0 tile's netlist and parasitics in
each of the 16 tiles of the 1.1 ECO's top, in both modes at SS and FF,
against the view run of ``signoff/snook_sod_v2.toml`` (the new tile's
views), and passed. Setup is +47.9 ps at SS, inside a tile on the new path
from ``store_read_addr`` to ``rbm``, and hold +4.0 ps at FF, inside a tile
on the register file's scan path from ``g_entry[22].data[12]``, both as in
the tile's own sign-off. The boundary rows keep the bounds, with the worst
shortfall of flat against view 26.7 ps at SS and 13.6 ps at FF, on
setup into the tiles (26.6 and 13.6 ps in 1.1); the top's own paths agree
with the view run within 0.003 ps.

With the ECO's clock-leaf step (``runs/eco_tile.rst``, Clock leaves), the
same check passed again in the working checkout after commit 9789e3c: setup
+47.9 ps at SS on the same path, and hold +5.8 ps at FF inside a tile, on
the scan path from ``u_bwd_bmu/bm[175]`` to ``bm[148]``, as in the tile's
own sign-off (flat equals the tile alone at both corners). The boundary
rows and their shortfalls are unchanged (26.7 and 13.6 ps).

Top registers that a tile also feeds
------------------------------------

The plan counts a top register that a tile also feeds as a path out of a
tile, and asks flat timing to agree with the top's timing with the views
within 1 ps on the top's own paths. The check took an endpoint's group from
the start of its worst path in the view run alone, so a top register whose
worst path there starts at another top register counted as a top path, and
the top's own group was reported but not judged. The check now puts every
endpoint in the flat fan-out of a tile output (``get_fanout
-endpoints_only`` from the tiles' output pins) in the group out of a tile,
and fails where flat and view slack differ by more than 1 ps either way on
the top's own paths.

``make flat-timing FLAT_VIEW=build/signoff-slack/snook_sod_v2`` ran the
new check in the working checkout on release 2.0 (the 2.0 tile in the 1.1
ECO's top, the view run of ``signoff/snook_sod_v2.toml``), both modes at SS
and FF, and passed. 18 setup and 13 hold endpoints moved from the top's
group to the group out of a tile (496 endpoints in it, against 478 and
483), such as ``u_dealer/credit_return[0]`` and ``u_merge/merge_valid[13]``;
they agree with the view run within 0.003 ps, so no figure of the
boundary rows moved: the worst shortfall stays 26.7 ps at SS and 13.6 ps
at FF (setup into the tiles), out of the tiles 21.8 ps at SS and 11.1 ps
at FF (hold), and the top's own paths agree within 0.003 ps at both
corners.

``make targets-bad`` gains a second view case: the view run copied with
the slack of every row that neither starts nor ends at a tile pin raised
by 100 ps (``tests/cases/flat_timing_view.py --rows top``). Flat timing of
the functional mode at SS must then fail both on the top's own paths and
on a path out of a tile, the second only through the new grouping, since
no raised row starts at a tile. The bad cases now copy the 2.0 top's view
run (``build/signoff/snook_sod_v2``); they copied release 1.0's before.
The whole ``make targets-bad`` ran in the working checkout on the 2.0 top
and passed (every case failed as it must); the new case failed with these
lines and no other::

    fail: snook_sod_func_slow: setup flat slack differs from view slack by up to 100.0 ps on the top's own paths (u_reg_port/read_value[15]$_SDFF_PP0_/SI), beyond the 1 ps allowed
    fail: snook_sod_func_slow: setup flat slack falls short of view slack by 100.0 ps at u_dealer/credit_return[0]$_SDFF_PN0_/D on a path out of a tile, beyond the 35 ps allowed at SS
    fail: snook_sod_func_slow: hold flat slack differs from view slack by up to 100.0 ps on the top's own paths (llr_data[60]), beyond the 1 ps allowed
    fail: snook_sod_func_slow: hold flat slack falls short of view slack by 100.0 ps at u_dealer/credit_return[10]$_SDFF_PN0_/D on a path out of a tile, beyond the 35 ps allowed at SS

Top registers behind a shared input
-----------------------------------

Once the shift mode times ``scan_en`` and ``test_mode``
(``runs/shift_timing.rst``), their nets feed the top's own scan flops and
clock gates and the tiles' pins alike. The view run sees a tile pin's
capacitance where the flat run sees the tile's own net, so the top's
registers on those nets read flat against view by up to 6.9 ps in shift at
SS (hold at ``u_merge/g_slot[4].u_output_gate``), beyond the 1 ps of the
top's own paths. ``scripts/flat_timing.tcl`` now counts a top register
whose worst path in the view run starts at an input that also drives tile
pins as a path into a tile, with that group's 35 ps at SS and 25 ps at FF.
On the 2.0 top at commit a35eeab that group has 3,929 endpoints in shift
(2,192 in func), its worst shortfall is 29.9 ps at SS and 18.4 ps at FF,
and the top's own paths agree within 0.001 ps in both modes.

``make targets-bad`` gains a case for the rule, ``flat_view_shared_input``:
the view run whose top-only rows are 100 ps better, timed flat in shift at
SS, must fail with a shortfall on a path into a tile. It does: setup
100.0 ps at ``u_reg_port/reg_ack`` (SE, from ``scan_en``) and hold 106.9 ps
at ``u_merge/g_slot[4].u_output_gate`` (``test_mode``), beside the top's own
rows and the paths out of the tiles. The whole ``make targets-bad`` passed
(all 8 cases failing as they must) in the working checkout on the 2.0 top,
at commit f2125bc with this case added. The same session run with a copy of
``scripts/flat_timing.tcl`` without the rule put those registers among the
top's own paths (5,054 setup endpoints there against 3,349) and gave no
failure on a path into a tile, so the case's pattern does not match it.
