Snook-SOD integration notes
===========================

``snook_sod`` is a hard block of 416.448 x 365.580 um in ASAP7 that sits
between the equalizer and the FEC decoder of one lane share. Samples enter
and soft output leaves on the south edge, in the neighbours' pin order. The
register port, the clocks, the resets and the scan ports are on the north
edge. Inside, 16 copies of the hardened tile ``snook_tile`` stand in a
4 x 4 array between a south strip (dealer, output merge, core registers) and
a north strip (register port, reset synchronizers, clock entry). What is
seen at the ports is specified in the Snook-SOD interface specification.

Hand-off views
--------------

``make views`` writes the views of both levels from their routed databases
into ``build/views/snook_sod/`` and ``build/views/snook_tile/``. Each view is
written and checked by a script. A view that cannot be written stops the
build, and the file ``MANIFEST`` with the checksums of the whole set is
written last, so a folder without it holds no complete set.

.. list-table::
   :header-rows: 1
   :widths: 18 30 52

   * - view
     - file
     - content
   * - layout
     - ``LEVEL.gds``
     - the flow's final GDS, with the cells' layouts merged in and, at the
       top, the 16 tile layouts; filler, decap and tap cells are placed
   * - abstract
     - ``LEVEL.lef``
     - outline, pins and obstructions of every layer that the level uses
   * - timing
     - ``LEVEL_slow.lib``, ``LEVEL_typical.lib``, ``LEVEL_fast.lib``
     - timing model of the routed level with its extracted parasitics, one
       corner a session
   * - parasitics
     - ``LEVEL_slow.spef``, ``LEVEL_typical.spef``, ``LEVEL_fast.spef``
     - extracted from the routed layout
   * - netlist
     - ``LEVEL.v``
     - gate-level netlist, without the cells that have no signal pins
   * - constraints
     - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - the level's constraints of each mode
   * - port times
     - ``LEVEL_CORNER_inputs.csv``, ``LEVEL_CORNER_outputs.csv``
     - setup and hold at every input pin, earliest and latest clock to
       output at every output pin, derated

.. list-table:: Corners
   :header-rows: 1

   * - corner
     - cells
     - supply
     - temperature
   * - slow
     - SS
     - 0.63 V
     - 100 C
   * - typical
     - TT
     - 0.70 V
     - 25 C
   * - fast
     - FF
     - 0.77 V
     - 0 C

The kit has one set of extraction rules, so the three SPEF files are
extracted with the same nominal rules and carry the same parasitics. The
corners differ in their cells alone. The sign-off times every corner with
the same single set.

Each timing model is written in a session that has only its own corner
loaded, because with several corners loaded the fast view takes the slow
corner's clock to output. The constraints are read without their driving
cells, whose delay the timing model would otherwise add to every arc.
The arcs of the timing model are not derated, and its setup and hold
constraints are single values. Where the constraints give a driving cell an
input edge, the model is characterized with that edge at the pin. The
tile's clock pin takes 50, 40 and 35 ps at SS, TT and FF, and its other
inputs 256 ps for setup, the edge that the top's repeaters deliver, and the
clock's edge for hold, with an ideal edge for hold on the scan ports. The
top's constraints give its inputs a driving cell and no edge, so the top's
input arcs are characterized with an ideal edge at the pins. The port times below come from the timer
in the same session, in the functional mode, with the constraints' 5%
derates and loads.

The kit has no density rules and no fill deck. The flow's fill step
therefore copies the routed database, and the GDS holds no metal fill.

The constraints of both modes call ``at_mean_arrival``, a procedure of the
sign-off tools that returns ``-clock core_clk -reference_pin PIN`` for the
register nearest the mean clock arrival once the clock tree is built. A
timer outside this environment must provide the same procedure, or replace
the call by the reference pin that the sign-off reports.

Pins
----

The tables below are generated from the final DEF, with positions at the
centre of each pin shape from the block's origin. The pin-order check, part of ``make signoff`` as ``make pin-order-check``,
fails unless the south edge carries exactly the following pins from west to
east and every other signal pin is on the north edge:

#. ``smp_valid``, ``smp_ready``, ``smp_first``;
#. ``smp_data[0]`` to ``smp_data[119]``;
#. for each slot j from 0 to 15: ``llr_valid[j]``, ``llr_tag[4j]`` to
   ``llr_tag[4j+3]``, ``llr_pos[6j]`` to ``llr_pos[6j+5]`` and
   ``llr_data[15j]`` to ``llr_data[15j+14]``.

The equalizer drives the first 123 pins and the FEC reads the remaining 416.
``make pin-order-bad`` runs the check on a copy with two pins of slot 3
exchanged and on a copy with ``smp_first`` moved to the north edge, and
passes only when both fail.

.. include:: integration_pins.generated.rst

Clocks and resets
-----------------

``core_clk`` (900 MHz) and ``cfg_clk`` (100 MHz) enter near the middle of the
north edge and are asynchronous to each other. ``core_clk`` feeds one tree
that balances the top's own registers against the tile registers. The
resets ``core_rst_n`` and ``cfg_rst_n`` are asynchronous and active low.
Each is synchronized in its own domain by two flip-flops, and each must be
held low for at least three rising edges of its clock while both clocks run
(interface specification, Resets). The constraints bound each reset input
by one core period to its synchronizer.

An access caught by a core reset before its ``reg_ack`` rose may be
performed again after the reset (interface specification, Resets). With
``cfg_clk`` more than 10% slower than 100 MHz, a read repeated after a lone
core reset can change the read data while the port captures them, since
the constraints let each crossing take up to one core period, 1,111 ps. So
``cfg_clk`` must not run slower than 90 MHz while ``core_rst_n`` can be
asserted without ``cfg_rst_n``, and never faster than 100 MHz, at which the
port's budgets are signed off.

The port budgets count from the reference arrival: the mean clock arrival
at the top's own registers, with the tiles left out, measured from the edge
at the block's clock pin. The specification's limit puts every register on
a port path within 55.6 ps (5% of the period) of it, and the port skew in
the tables below is the measured distance. The chip's tree must clock the
equalizer's and the FEC's registers that face these ports at the arrival at
this block's pin plus the reference arrival. The sign-off times the ports
against these budgets of the block's constraints:

.. list-table:: Port budgets from the reference (func mode)
   :header-rows: 1

   * - ports
     - clock
     - outside the block
   * - ``smp_valid``, ``smp_first``, ``smp_data``
     - ``core_clk``
     - input delay 0 to 450 ps
   * - ``smp_ready``
     - ``core_clk``
     - output delay 0 to 450 ps, 4 fF
   * - ``llr_valid``, ``llr_tag``, ``llr_pos``, ``llr_data``
     - ``core_clk``
     - output delay 0 to 560 ps, 10 fF
   * - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``
     - ``cfg_clk``
     - input delay 0 to 4,500 ps
   * - ``reg_ack``, ``reg_rdata``
     - ``cfg_clk``
     - output delay 0 to 4,500 ps, 10 fF
   * - ``scan_in[49:0]``
     - ``core_clk``
     - input delay 0 to 200 ps
   * - ``scan_en``, ``test_mode``
     - ``core_clk``
     - held at 0 by case analysis, so not timed in this mode; the shift
       mode times them with an input delay of 0 to 4,000 ps
   * - ``scan_out[49:0]``
     - ``core_clk``
     - output delay 0 to 300 ps, 10 fF
   * - ``scan_in[50]``, ``scan_out[50]``
     - ``cfg_clk``
     - 200 ps in, 300 ps out

Inputs are driven by a BUFx2 and the clocks by a BUFx4 in the constraints.
The constraints name the register nearest the mean as the reference pin,
so under the 5% derate the sign-off counts each delay from that register's
late arrival for setup and its early arrival for hold, not from the mean
itself.

Each timing model publishes the reference arrival on its clock pins, since
Liberty has no attribute for it. The library defines five attributes and
its comment names them and the run:

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - attribute on the clock pin
     - content
   * - ``reference_clock_arrival``
     - mean arrival at the level's own registers for an ideal edge at the
       pin (ps), the frame of the model's arcs
   * - ``port_skew``
     - largest distance of a port register's arrival from that mean (ps)
   * - ``port_registers``
     - number of registers on port paths
   * - ``driven_reference_clock_arrival``
     - the same mean with the constraints' BUFx4 driving the pin, the
       figure that the sign-off reports
   * - ``driven_port_skew``
     - the port skew in that frame

In the tables below, setup and hold at the pin count from the edge at the
block's clock pin, like the model's constraints: the worst path from the
pin with the register's setup or hold time, against the capture clock's
arrival. Setup before the reference is the time that an input must arrive
ahead of the registers' mean edge, and hold after the reference the time
that it must stay. The resets are bounded by a maximum delay and have no
check. Output times count from the edge at the pin and from the reference.

.. include:: integration_timing.generated.rst

Power
-----

VDD and VSS are the only supplies, at the corner voltages above. Their pins
are the M9 straps of the top's mesh, which run north to south over the
whole die every 10.8 um for each net (table Supply pins). The M8 and
M9 mesh joins the tiles' M6 supply straps by via stacks where the M9 straps
cross them.

The block is fed at package bumps on a 50 um grid for each net, VDD at
(25 + 50i, 25 + 50j) um and VSS at (50 + 50i, 50 + 50j) um from the block's
origin, 56 bumps a net. Each bump has a 16 um pad that covers at least one
M9 strap of its net, since the straps of one net repeat every 10.8 um. The
static drop analysis of the sign-off feeds each net at three points along
every strap under each pad (``flow/bump_sources.py`` writes them into the
top's sign-off configuration).

The static drop limit of 3% per rail is shared out between the levels,
because their drops add: 1% in the tile and 2% in the top.

Test
----

Scan is full and every flip-flop is an ASAP7 SDFH scan flip-flop, whose
output is inverted, so each chain inverts its data at every stage. In test
both clocks run at 100 MHz, ``test_mode`` is held high, which opens every
clock gate, and ``scan_en`` is high while the chains shift and low for a
capture cycle. The shift mode's constraints hold neither port: both are
timed at 100 MHz with an input delay of 0 to 4,000 ps from the ``core_clk``
edge, so the scan enable's net to every scan flip-flop, the switch between
shift and capture, the test enable's net to every clock gate and every
flip-flop behind a gate are timed. At the register port's ``cfg_clk``
flip-flops and gates their hold counts from the ``cfg_clk`` edge, and their
setup, a crossing, is bounded by one shift period. In functional operation
both are held low, and the functional mode's constraints hold them at 0.

.. list-table:: Scan chains
   :header-rows: 1

   * - chain
     - clock
     - flip-flops
     - length
   * - 3i + c (0 to 47)
     - ``core_clk``
     - chain c of tile i
     - 1,563, 1,563 and 1,562 for c = 0, 1 and 2
   * - 48, 49
     - ``core_clk``
     - the top's own
     - 812 and 811
   * - 50
     - ``cfg_clk``
     - the register port
     - 42

Chain n runs from ``scan_in[n]`` to ``scan_out[n]``, and no chain mixes
clocks. The shift constraints
(``snook_sod_shift.sdc``) time the chains at 100 MHz with 4,000 ps budgets
on every port from the reference.

Tile abstract
-------------

The top uses the tile through its abstract: the LEF of its outline, its
signal pins on M5 and its VDD and VSS straps on M6, and its timing models
at the three corners. The models come from the routed tile with its
extracted parasitics, one corner a session, with the constraints' edges at
the tile pins (50, 40 and 35 ps on the clock at SS, TT and FF, 256 ps on the
window bus and the reset) in place of driving cells. The top's flow places
the 16 copies on a 1.728 x 8.64 um grid, so that every tile pin is on the
top's tracks, repairs and times the top at the slow and the fast corner
against the tile models, balances its tree against the tile registers with
the tile's insertion from the models, and merges the tile's GDS into its
own. The top's own views are written against the same tile models. The tile
views are handed off with the top so that the hierarchy can be timed again;
they are not needed to place the block.

Known limitations
-----------------

Releases 1.0 and 1.1 have an error floor at zero noise for every tap of
magnitude 3 and more. At abs(h) = 3 the backward recursion chooses each
state's survivor symbol on the tap term alone, so a wrong survivor enters
the LLR sums even without noise. At abs(h) of 4 and more the floor comes
mainly from the 6-bit samples clipping: with the channel's samples widened
to 8 bits the 1.x floor there falls to 0.06% or less. Release 2.0 takes the
backward survivor from the forward store (design plan, Backward survivor in
release 2.0), which lowers the floor at abs(h) = 3 to about 0.005% (16, 16
and 20 errors in 384,000 bits at h = -3 and 24, 11 and 10 at +3, from 2,000
windows each with seeds 7, 8 and 9) and reduces it at larger taps, where
clipping remains. Each release's hardware matches the reference
model bit for bit with its own rule, so the floors belong to the algorithm.

The reference model, 200 windows of L = 64 (38,400 bits) for each tap and
noise level, random generator seed 7, scale 8, a bit counted in error when
the sign of its LLR disagrees with the bit sent (a 0 read as bit 0), gave:

.. include:: integration_error_rates.generated.rst

The release 2.0 targets are at most 0.01% at h = -3 and +3 at zero noise,
fewer errors than 1.x at h = -6 and +6, and no tap of the table worse than
1.x at 0 and 1 LSB of noise. ``make error-rates-check`` judges them and
passes; the same check judged on the 1.x rule fails, as it must
(``make error-rates-bad``).

Release 2.0 changes the tile alone, by a functional ECO on its released
routed database (``runs/eco_tile.rst``). The tile's abstract is the
released one, so the top's database of release 1.1 is used unchanged, with
the new tile's GDS merged again and the new tile's timing views. A chip
that holds release 1.1 takes release 2.0 by the new GDS and views; the
ports, the floorplan, the pin order and the clock entry are those of 1.1.
The tile's own clock arrival moved by 1.0 ps at SS (256.2 to 257.2 ps),
and the top's timing tables above come from the views of release 2.0.

The hand-off views of the top of release 1.1 come from the ECO of release
1.1 on the routed top of release 1.0 (``runs/eco.rst``). It gives the 83 tile inputs
whose edge read over 230.4 ps at SS a repeater of their own in the channel
at their row's pin edge. The worst tile input now reads 241.6 ps at SS,
so every tile input receives an edge within the 256 ps with which the tile
is characterized. The wires across the tile rows now end at
those repeaters' inputs, which read up to 295.6 ps at SS, under the kit's
320 ps. Release 1.1 is commit 37e5508 (tag v1.1); its clean release run
signed off the tile and the ECO's top and built these views
(``runs/release.rst``). Release 1.0 (commit d1c1557, tag v1.0), with 10
tile inputs at up to 291.6 ps, is superseded by it and still builds at its
tag. The timing tables above
come from the views of the run that they name and change with every run.
