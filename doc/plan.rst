Snook-SOD design plan
=====================

Snook-SOD is a soft-output PAM8 sequence detector for one lane share of a
75-GBd optical DSP. It takes equalized 6-bit samples in windows, runs a
max-log forward-backward detector on a four-state reduced-state trellis in
each of 16 identical tiles, and delivers three 5-bit LLRs per data symbol to
the FEC deinterleaver. It is built in ASAP7 at 900 MHz (1,111 ps) as a
hierarchy of two levels: the tile ``snook_tile``, hardened once and placed 16
times, and the top ``snook_sod``, which holds the dealer, the output merge,
the register port and the reset and clock distribution. What is seen at the
ports is specified in the Snook-SOD interface specification.

Algorithm
---------

Symbols are x in {-7, -5, -3, -1, +1, +3, +5, +7}. The symbol index is
i = (x+7)/2, and the Gray labels by index are 000, 001, 011, 010, 110, 111,
101 and 100. The state of a symbol is s = i mod 4, so the subsets are
S0 {-7, +1}, S1 {-5, +3}, S2 {-3, +5} and S3 {-1, +7}. A survivor bit b names
the symbol x = -7 + 2s + 8b of subset s.

The main cursor is 4 LSB per symbol unit and the tap h (5-bit two's
complement) is in sixteenths of the main cursor. The branch metric of sample
y, symbol x and previous symbol u is

.. code-block:: text

   d  = 4y - 16x - h*u                      (-352 to 348)
   BM = 63 if |d| >= 64, else (d*d) >> 6     (0 to 63)

which is the squared distance in LSB, shifted right two bits and saturated.

The forward recursion over sample k is

.. code-block:: text

   alpha_k(t) = min over s in 0..3, x in St of alpha_{k-1}(s) + BM(y_k, x, u_s)

where u_s is the survivor symbol of state s at k-1. The survivor of t becomes
the x chosen. The backward recursion is

.. code-block:: text

   beta_{k-1}(s) = min over t in 0..3, u in Ss of beta_k(t) + BM(y_k, v_t, u)

where v_t is the backward survivor symbol of t at k, and the survivor of s
becomes the u chosen. Among equal candidates the lower state wins, then the
lower symbol. State metrics are 8-bit and wrap modulo 256. Because branch
metrics lie in 0 to 63, the metrics of one step span at most 63 and every
candidate of a step lies within 126 of the others, so the modulo compare
(a beats b when a-b modulo 256, read as a signed byte, is negative) gives the
true order. Forward metrics and survivor bits start at 0 before sample 0, and
backward metrics and survivor bits start at 0 after sample L+31. The first
backward step therefore matches the last sample only against the four
initial survivor symbols, which the 16 warm-up steps absorb.

A metric vector is normalized by subtracting its minimum modulo 256, which
gives 6-bit values from 0 to 63. At data position p (sample k = p+16) the LLR
unit forms

.. code-block:: text

   M(s, x) = a(s) + BM(y_k, x, u_s) + b(state of x)     (0 to 189)

over the 32 pairs of state s and symbol x, where a is the normalized
alpha_{k-1}, u_s the forward survivor symbol of s at k-1, and b the
normalized beta_k. For each label bit, the raw LLR is the minimum of M over
the 16 pairs whose bit is 1 minus the minimum over the 16 whose bit is 0
(-189 to 189). It is scaled as (raw * SCALE + 4) >> 3 with an arithmetic
shift, which rounds half up, and saturated to -15 to +15.

The reference model (``model/snook_model.py``) implements exactly this and is
the bit-exact reference for every test.

Backward survivor in release 2.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In releases 1.0 and 1.1 the backward step chooses the survivor u of each new
state at k-1 on the tap term h*u of sample k alone, since the main term of
sample k-1 is not in that branch metric. A wrong u then enters beta and the
LLR sums even without noise. Release 2.0 takes u from the forward pass
wherever the store holds it. In the stored span, the backward steps on
samples k = L+15 down to 16, the survivor of new state s at k-1 is the
forward survivor u_s at k-1, which store entry k-16 holds (the bits that the
LLR unit reads for position k-16):

.. code-block:: text

   beta_{k-1}(s) = min over t in 0..3 of beta_k(t) + BM(y_k, v_t, u_s)

and the survivor of s becomes u_s. Among equal candidates the lower t wins.
The 16 warm-up steps, on samples L+31 down to L+16, keep the rule of 1.x,
since the store holds nothing for them. The step on sample 16 gives beta_15,
which no LLR uses, so the last step whose result reaches an output is the
step on sample 17. The forward pass, the LLR unit, the formats, the ports,
the schedule and the latency are those of 1.x. The reference model computes
either rule, chosen by its ``rule`` argument.

The stored bits are used in the cycle in which the store entry is read
(Schedule). In that cycle the backward branch-metric unit's second stage
forms the reduced metrics of sample k, and the register file's read mux
(``store_next``) holds entry k-16, which the read register
``store_read_data`` takes only at the end of the cycle. While ``store_read``
is high, each decision bit dec(s, v) is the survivor bit s of that entry,
``store_next[27:24]``, instead of the compare of the two previous-symbol
metrics, and the reduced metric is BM(y_k, v, u_s). ``store_read`` is low in
both warm-ups and after the last stored step. The add-compare-select loop is
unchanged and its operands stay registered.

Window and throughput
---------------------

A window has L data symbols and 16 overlap symbols at each end, L+32 samples
in B = ceil((L+32)/20) beats. L is the parameter ``WINDOW_LEN`` of the RTL
package. Only 48 and 64 keep the input at one beat a cycle while 16 tiles
each finish a window every L+16 cycles (64 beats in 64 cycles, or 80 in 80),
so these are the two legal values. Throughput is 16L/(L+16) soft symbols a
cycle.

Tile
----

.. list-table::
   :header-rows: 1

   * - unit
     - instance
     - function
   * - window control
     - ``u_window_ctrl``
     - bank states, pass counters and schedule, credit, tag and position
   * - register file
     - ``u_regfile``
     - two sample banks of B*20 samples with a tap and scale register each,
       and the forward store of L entries of four 6-bit normalized metrics
       and four survivor bits; write ports for beats and for the store, read
       ports for the forward sample, the backward sample and the store
   * - forward branch-metric unit
     - ``u_fwd_bmu``
     - 64 branch metrics of a sample, reduced over the two symbols of each
       next-state subset for each previous symbol
   * - forward add-compare-select
     - ``u_fwd_acs``
     - one forward step a cycle, and the normalized metrics for the store
   * - backward branch-metric unit
     - ``u_bwd_bmu``
     - as forward, reduced over the two previous symbols of each state, and
       the 64 metrics for the LLR unit
   * - backward add-compare-select
     - ``u_bwd_acs``
     - one backward step a cycle
   * - LLR unit
     - ``u_llr``
     - normalization of beta, 32 sums, six 16-way minimum trees, scale,
       round, saturate, and the tile's output register

Critical loop
~~~~~~~~~~~~~

Each add-compare-select unit closes its recursion in one cycle: from the
metric and survivor registers, through the add, the four-way modulo compare
and the select, back to the registers. The branch-metric unit delivers, for
every next state and every possible survivor of every previous state, the
metric already reduced over the two parallel symbols, with the decision bit.
Both sums for the two survivor hypotheses of a previous state are formed at
the start of the cycle and chosen by its survivor bit, so the survivor mux
follows the adder instead of preceding it. At the last step of a pass the
registers load the initial values (0) instead of the step's result, which no
one uses, so that the next pass can start in the following cycle.

Tile ports
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - use
   * - ``core_clk``
     - in
     - clock
   * - ``rst_n``
     - in
     - synchronous reset on ``core_clk`` from the top's reset pipeline,
       registered once inside the tile
   * - ``win_data[119:0]``, ``win_beat[2:0]``, ``win_tap[4:0]``,
       ``win_scale[3:0]``
     - in
     - broadcast window bus: beat data, beat index, the window's tap and scale
   * - ``win_write``
     - in
     - this tile's beat strobe
   * - ``win_credit``
     - out
     - one-cycle pulse, a bank will be free
   * - ``out_valid``, ``out_tag[3:0]``, ``out_pos[5:0]``, ``out_llr[14:0]``
     - out
     - the tile's slot, registered; tag, position and LLRs are 0 while
       ``out_valid`` is low
   * - ``scan_en``, ``test_mode``, ``scan_in[2:0]``, ``scan_out[2:0]``
     - in/out
     - three scan chains; ``test_mode`` opens the clock gates

A beat with ``win_write`` high in cycle c is registered at the tile's input
and written into the write bank at the end of cycle c+1. Beat 0 also loads
the bank's tap and scale register. A beat whose index is B-1 completes the
window: the write bank toggles and the forward pass is scheduled. A beat 0 in
the middle of a window rewrites the same bank from the start, which is how an
abandoned window leaves no trace. The tile is in reset in every cycle that
follows a cycle with ``rst_n`` low. After reset the write bank is bank 0, both
banks are free and the window count is 0.

Schedule
~~~~~~~~

Times are cycles relative to c, the cycle in which the last beat of the
window is at the tile's ports. The pipeline depths below are those of the
RTL.

.. list-table::
   :header-rows: 1

   * - event
     - cycle
   * - forward pass reads sample j (j = 0 to L+15)
     - Tf + j, with Tf = c + 2
   * - sample register, branch-metric unit (2 stages), forward step on sample j
     - Tf + j + 3
   * - normalized alpha_j written to store entry j-15 (j = 15 to L+14)
     - Tf + j + 5
   * - backward pass reads sample k (k = L+31 down to 16)
     - Tb + (L+31-k), with Tb = Tf + L + D
   * - store entry p read, for sample k = p+16
     - Tb + L + 17 - p
   * - backward step on sample k, and the LLR unit's inputs for position k-16
     - Tb + L + 34 - k
   * - tile output of position p (LLR unit, 4 stages)
     - Tb + L + 22 - p
   * - last read of the bank (sample 16)
     - R = Tb + L + 15
   * - credit pulse on ``win_credit``
     - R - 5

D is 2, the least value for which each store entry is written before it is
read: entry L-1 is written at the end of cycle Tf+L+19 and read in cycle
Tf+L+D+18. Windows alternate the store's address order, so the next forward
pass, which starts L+16 or more cycles later, writes physical entry A no
earlier than Tf+2L+35-A, while this window reads it in cycle Tf+2L+D+17-A.
Any D from 2 to 18 keeps both orders, and an assertion in the register file
checks that no entry is written between its forward write and its backward
read. The last LLR (position 0) leaves the tile at c+2L+26.

Each pass copies the bank's tap (and the backward pass the bank's scale) into
its own pipeline registers when it starts, so the bank is free once the
backward pass has read sample 16 in cycle R. The credit pulse is 5 cycles
early: the top needs at least 4 cycles from a credit pulse to a beat at the
tile's ports, and that beat is written at the end of the following cycle,
which is R or later. At full rate the next window for the same bank reaches
the tile 2(L+16) cycles after the previous one, that is, at c+2L+33-B, which
is no earlier than R-1 = c+2L+D+16 for D up to 17-B, so the credit never
stalls the source.

The window count (tag) advances when a forward pass starts; tag and position
travel with the backward pass to the output.

Top
---

.. list-table::
   :header-rows: 1

   * - unit
     - instance
     - function
   * - dealer
     - ``u_dealer``
     - sample registers, framing, credits, ``smp_ready``, TAP and SCALE
       attachment, column registers and strobes
   * - output merge
     - ``u_merge``
     - one register rank for the 16 slots, then the output rank
   * - register port
     - ``u_reg_port``
     - ``cfg_clk`` handshake logic and synchronizers
   * - registers
     - ``u_regs``
     - TAP, SCALE, WINDOW_LENGTH and STATUS in the core domain
   * - reset control
     - ``u_reset``
     - reset synchronizers and the core reset pipeline
   * - tiles
     - ``g_tile[i].u_tile``
     - the 16 tiles

A beat transferred at edge A is in the sample registers after A, in the column
register at the foot of its tile's column after A+1, and at the tile's ports in
the following cycle. The dealer's state (beat count, target tile, credits,
waiting for a first beat) updates at edge A from the port signals, and
``smp_ready`` is registered from the updated state, so the ready decision
includes the beat of the same cycle. A tile's credit pulse is registered
once at the column foot and counted in the following cycle, so the earliest
beat for the freed bank reaches the tile 4 cycles after the pulse.

The tile's output is registered in the merge rank at the south edge and again
in the output rank, whose registers sit on an early branch of the clock tree
next to the pins (see Clocking).

Clocking and resets
-------------------

``core_clk`` enters at the middle of the north edge and feeds a trunk of
placed buffers that the flow builds from the floorplan. The tree builder
makes only the strips' leaves, below the taps that the trunk hands it. The
root buffer (BUFx16f) stands in the north strip at the pin. A spine runs
down the middle column channel with one BUFx16f in each channel row. Each
tile's clock pin lies at the middle of its north edge, so a row's four pins
face the channel above that row, and the top row's pins face the north
strip. Each row has a rib in that channel: a BUFx24 at the middle, a
BUFx12f midway between each pair of columns, and a BUFx12f for each tile
pin in the channel's first row above it. Every pin therefore hangs 152.9 um of rib from the
middle. Rib r leaves the spine r channel stages short of row 0 and makes
each one up with two BUFx4 beside the spine. Delay stages placed half a
pitch along the channel matched the spine on the placement's estimate but
ran 30 to 40 ps slow once routed.

The farthest tile pins (tiles 0 and 12) lie 272.7 um south and 152.9 um
across from the clock pin, 425.6 um in all. Buffers can stand only in the
strips and in the channel rows, 86.4 um apart, so the path takes seven
stages: the root, one buffer in each channel crossed, the rib's middle, the
half and the pin buffer. At SS a spine stage with its pitch of wire takes
45.6 ps and the rib about 120 ps, which puts row 0's pins at 289.6 ps. This
is the least insertion that the floorplan allows with the pin edges below.
The pin buffer costs about 27 ps but keeps the edge at the pin off the rib's
wire; without it the edge at the pin was 85 ps at SS.

The strips' registers are balanced against the tile registers, that is,
the tile pin's arrival plus the tile's own insertion, the midpoint of the
shortest and longest clock-tree path of the tile's view (235.9, 177.4 and
144.3 ps at SS, TT and FF in the views of the first routed tile). Balancing
to the tile pins instead would leave every top-to-tile path some 100 to
200 ps short of hold. The south branch leaves rib 0's feed point and splits
like a rib into four quarters under the tile columns. Each quarter has a tap
for its clock gates and one for its free registers at the end of five BUFx4.
Every clock gate is moved to the middle of its registers before the tree is
built. The north strip's registers hang on eleven BUFx4 from rib 3's feed
point. Once the tree exists, each gate's registers and each tap's free
registers are measured at SS without derates, and every group that is early
gets whole BUFx4 stages of 24.7 ps in front of its gate or tree. Clock
buffers are LVT, and the tile's views come from its routed database with
its extracted parasitics.

The top's tree delivers the clock to every tile pin with an edge of at most
50 ps at SS, 40 ps at TT and 35 ps at FF, and the top's repeaters bring the
window bus, the reset and the scan links to the tile pins with an edge of at most 256 ps,
80% of the 320 ps slew limit. The tile's constraints drive its pins from a
BUFx4 that receives these edges, which stands for the top's last buffer, and
the tile is timed and repaired so. Its timing views are characterized with
the same edges at the pins and no driving cell, whose delay would enter
every arc. On the first routed tops the edges at the tile pins ranged from
22 to 349 ps, and hold inside a tile read 12 to 14 ps worse flat than
alone. The views take the slow bus edge for setup and the clock's edge for
hold.

Flat timing, with the tiles' routed netlists and parasitics in place and
the port budgets counted from the same reference, must agree with the top's
timing with the tile's views within 1 ps on the top's own paths. On every
path into or out of a tile, flat slack may fall short of the view's by at
most 35 ps at SS and 25 ps at FF, and it may exceed it by any amount,
because the views take the slow bus edge for setup. The arcs of a view take
no derate, so the 5% on the tile's own part of the path is missing from
them: the capture or launch insertion (236 ps at SS, 144 ps at FF) and the
gates between the pin and the first register (about 170 ps at SS and
100 ps at FF on the window bus) give about 20 ps at SS and 12 ps at FF. A
hold edge at the tile pin sharper than the characterized clock edge, and a
clock edge that differs from the characterized one, add up to 10 ps more.
A top register that a tile also feeds counts as a path out of a tile.
The flat timing check fails on negative slack and on any endpoint into or
out of a tile whose flat slack falls short of the view's by more than these
bounds.

The port budgets count from the block's reference arrival, the mean clock
arrival at the top's own registers with the tiles left out, and every port
register must lie within 55.6 ps of it. This is how the sign-off's
port-budget check counts the 450 ps on the samples and the 560 ps on the
soft output. The chip's tree balances the equalizer's and the FEC's
registers to that arrival, which the block publishes at each corner in its
timing view and in the integration notes, with the port skew and the
pin-to-output times. The output rank therefore stays on the balanced tree
with the merge rank that feeds it.

An earlier target put the output rank on an early branch, clocked within
about 250 ps of the edge at the block's pin, on the assumption that the FEC
is clocked by that edge. With the clock entering north and the slots
leaving south it cannot be met: the branch must cross the tile array (about
350 um), and the best early branch, with a repeater in each channel between
tile rows, every 50 um along the south strip and ICGx4 gates driving their
flops directly, reached 480 ps on the trial placement. It also put the rank
300 ps ahead of the merge rank and of its neighbours on the scan chains,
which hold repair could not absorb. The target is withdrawn in favour of
the published reference.

``core_rst_n`` is synchronized by two flip-flops in the north strip and then
passes through a register pipeline of equal depth (three stages: one in the
north strip, then one for each column and one for each tile, both in the
south strip, since a channel holds no register) to every tile's ``rst_n``. The dealer, the column registers, the merge and output ranks
and the core registers enter reset two edges after the synchronizer and are
released one cycle after the last tile. ``cfg_rst_n`` is synchronized by two
``cfg_clk`` flip-flops and resets only the register port's ``cfg_clk`` logic.

Floorplan
---------

The tile is wider than tall. The forward branch-metric and add-compare-select
units sit in the west, the sample banks west of the middle with the window
control under them, the forward store in the middle, the backward
add-compare-select unit above it, and the backward branch-metric unit and
LLR unit in the east. The window-bus pins are on the south edge under the
banks, the slot pins on the south edge under the LLR unit, and the clock,
reset and scan pins at the middle of the north edge. Signals route on M1 to
M6.

The tile's size follows from its synthesis. At ``WINDOW_LEN`` 64 the
synthesized tile, with its scan flops, holds about 25,000 cells of
3,889 um2, so a utilization of 56% at the floorplan gives a core of
94.608 x 73.44 um (1,752 sites by 272 rows) and an outline of
96.768 x 75.6 um, 56 steps of the 1.728 um grid wide.

Each unit is placed inside its own fence, sized to its cells at the same
56%. The placer's target density is 0.70, just above what the fences need
once the placer's pin allowance is added (0.65 to 0.68), so each unit
spreads over its fence instead of packing into part of it. The tree's leaves
hold at most 16 flops within 15 um, and a leaf whose edge still reads over
45 ps at SS on the placement's estimate gets a copy of its driver, a clock
gate included, for its far half. Electrical repair works to 80% of the slew
and load limits, which leaves room for the routed parasitics.

Each of the forward store's 64 entries has its own clock gate, and since
synthesis arranges the entries by bit, every entry's clock net spans the
store. The tile's tree therefore uses the default width and spacing on all
its nets: with the wider rule on the entries' upper nets the store's wiring
crowded M2 to M5 and detailed routing took over four hours. The store's
combinational cells keep two free sites at each side through every
legalization.

The top is a 4 x 4 array of tiles. Tile i sits in column i div 4 and row
i mod 4 from the south. Tile origins lie on a grid of 1.728 um in x (the
least common multiple of the 0.054 um site and the 0.048 um M5 and 0.064 um
M7 pitches) and 8.64 um in y (row height 0.27 um, M4 0.048 um, M6 0.064 um),
so every tile's pins fall on the top's tracks. With the tile outline above,
the channels are 5.18 um between columns and 10.80 um between rows, both
within the 12 um limit. A strip along the south edge holds the sample
registers, the dealer, the core registers, the column registers and the
merge and output ranks. The core registers sit there because the dealer
reads TAP and SCALE and sets STATUS, and one reset net serves all of them; on
the first placement, with the core registers in the north strip, that net
crossed the die twice and missed setup by 191 ps. A strip along the north
edge holds the register port, the reset synchronizers and the clock entry.
The outline is 416.4 x 365.6 um, an aspect of 1.14 with the long side south.
The top routes signals up to M7 and has its power mesh on M8 and M9.

A plain channel is a routing channel that holds no function logic. Each
10.8 um channel between tile rows holds 16 standard-cell rows, with 3.24 um
of halo to each tile, and the 5.18 um channels between columns hold none.
The channel rows hold only repeaters, clock buffers, taps, fill and decap,
and never a register, so the reset pipeline's tile stage stays in the south
strip with the column stage. The tile's views carry no slew limit on their
pins, so the top's flow constraints set 256 ps on every pin, the edge with
which the tile is characterized, and repair works to 80% of that edge and of
the load limits. Global placement leaves one repeater in each channel that a
net crosses, and before legalization each repeater leaves its strip's group
and is sized to BUFx12f. The target script holds every cell between the
strips to these kinds and the edge at every tile input to 256 ps at SS.

No net into a tile row crosses another tile row after its last repeater:
a tile input is driven from the channel just below its row, or for row 0
from the south strip. A repeater that feeds both the next channel's
repeater and an input of the row beyond leaves about 90 um of wire in front
of that input, which even a BUFx12f does not bring under 256 ps at SS on
every pin. Such an input gets a repeater of its own in the channel at its
row's pin edge, at the pin's x, and the wire across the row ends at that
repeater's input, where the kit's 320 ps apply.

The tile's input budget of 400 ps assumes the bus and the reset reach the
top row through repeaters. From a column register at the foot of a column
to a row 3 pin, 263 um away, a repeater in each of the three channels gives
about 300 ps at SS on the placement's estimate (clock to output 60 ps, three
stages of about 45 ps and 90 um of M7 between them). The tile keeps its
output budget of 500 ps for the slots and the credit on the same grounds.

The south edge carries, from west to east, ``smp_valid``, ``smp_ready``,
``smp_first``, ``smp_data`` from bit 0 to bit 119, and then slots 0 to 15,
each in the order valid, tag, position and LLR data with the least
significant bit first. The flops of the output rank are sized to SDFHx3 at
placement, because their clock to output is part of the soft output's
560 ps budget.

Both outlines are fixed from the RTL freeze on (see RTL freeze): the tile
at 96.8 x 75.6 um and the top at 416.4 x 365.6 um.

Power grid
----------

The static drop of 3% is shared out as 1% in the tile and 2% in the top. The
tile's cells sit on M1 and M2 rails every row (0.54 um pitch), joined to M5
straps of 0.12 um every 5.4 um, which meet M6 straps of 0.288 um at the same
pitch. The M6 straps are the tile's supply pins and run its whole width.

The top's strips have the same rails and M5 straps. The mesh over the whole
die has M8 and M9 straps of 2.0 um, the widest the rules allow, every 10.8 um
for each net. No signal is routed above M7, so the mesh may take that much
of both layers. The M9 straps run north to south and cross the tiles' M6
pins, where via stacks join them. The M8 straps run over the tiles as well.
A tile's M6 pins come in VSS and VDD pairs every 5.4 um, and every tile sits
on the same phase of that pitch, so the M8 straps lie in the 4.7 um gaps
between pairs, 1.36 um from the nearest stack, where wide M8 needs 1 um.
The stacks onto the tile pins are built after the mesh, from its finished
shapes, because a macro grid for the tiles blocks every layer inside its
stack, M8 included, over each tile and its halo. The halo of 3 um around
each tile keeps the strips' M5 straps off its edge. The stacks leave pads
on M6 and M7, which may be at most 0.64 um wide across their direction, so
the stack from M5 to M8 has at most six rows of cuts, and the stack onto a
tile's pin has two columns 0.34 um apart, which leaves a 0.628 um M7 pad.
The first routed top had wider pads and V8 cuts 80 nm apart (40 nm of
space, against 57 nm), which the sign-off deck rejected. VDD and VSS bumps
each stand on a 50 um grid, the VSS grid offset by 25 um in both
directions, and every bump's 16 um pad covers at least one M9 strap of its
net, because the straps of one net repeat every 10.8 um. The drop analysis
feeds each net at three points on every strap under each of its pads (56
bumps a net).

Test
----

Every flip-flop is an ASAP7 SDFH scan flip-flop. Chains of about 1,500 flops
never mix clocks: three chains in each tile, each its own top-level chain, two
chains of the top's ``core_clk`` flops and one of its ``cfg_clk`` flops. The
tile has 4,688 flops, so its three chains hold 1,563, 1,563 and 1,562 (with
two, as first planned, they held 2,344 each); the top's chains hold 812, 811
and 42. Chains follow the placement in bands, and the flops behind one
clock gate follow each other, because a gated leaf is clocked later than
the free leaves around it and every shift path between the two needs hold
buffers. Clock
gates are ICG cells behind the wrapper ``snook_clock_gate``, one for every
register group with an enable, and ``test_mode`` holds them open.

RTL freeze
----------

The RTL is frozen. The last change before the freeze gave each tile three
scan chains instead of two, because the floorplan check of the placed tile
reported two chains of 2,344 flops against chains of about 1,500
(``TILE_CHAINS`` in ``snook_pkg``). The first full pass through routing
called for no other RTL change. From now on an RTL change needs a reason
from a report, a review or a failing test, and the reason is given with
the change.

After the freeze the concurrent assertions of every unit were made to wait
for a clock edge with the reset asserted, in simulation only. The top's
gate-level runs stopped at the first edge on the tile's ``alpha_span``
assertion, because the tiles' reset comes through the top's synchronizer and
the assertions judged registers that held their power-up values. The change
lies below the synthesizable code of each unit, and the tile's synthesized
database is unchanged byte for byte. The duplicate report then paired the
eight copies of that guard 27 times, so it became one simulation-only module
instantiated in each unit, and the top's check that no strobe reaches a tile
in reset waits in the same way. Both synthesized netlists are unchanged byte
for byte (mutants record).

The outlines are fixed with the freeze. The tile's follows from its
synthesis at 56% utilization (see Floorplan) and the top's from the tile
pitch on the 1.728 x 8.64 um grid, the strips at their least height of
12 um and a margin of 1.08 um. Both floorplan scripts hold the outlines as
constants, so that a later netlist cannot move them, and stop when a
netlist no longer fits: the tile's cells must fill its core to within two
points of 56%, and the top's tiles and strips must fit its outline.

