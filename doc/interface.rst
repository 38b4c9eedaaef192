Snook-SOD interface specification
=================================

Snook-SOD is a soft-output PAM8 sequence detector. It accepts windows of
equalized 6-bit samples on a valid/ready port, deals them round-robin to 16
identical detector tiles and delivers three 5-bit LLRs per data symbol on 16
output slots. A request/acknowledge register port on its own clock holds the
channel tap and the LLR scale factor. This document gives what is seen at the
ports and registers of the top level ``snook_sod``. The detector algorithm and
the internal schedule are given in the Snook-SOD design plan.

``WINDOW_LEN`` (written L below) is a parameter of the RTL package and takes
the value 48 or 64. The value built is read back from the WINDOW_LENGTH
register.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - frequency
     - use
   * - ``core_clk``
     - 900 MHz (1,111 ps)
     - sample port, soft output, tiles, registers TAP to STATUS
   * - ``cfg_clk``
     - 100 MHz at most, and at least 90 MHz while ``core_rst_n`` can be
       asserted without ``cfg_rst_n``
     - register port

Either clock may stop, low, outside a reset. The logic on it then holds its
state and carries on when the clock restarts.

The two clocks are asynchronous. In scan shift both run at 100 MHz.
All ports other than the clocks and resets are sampled or driven on the
rising edge of their own clock.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - function
   * - ``core_clk``
     - in
     - 1
     -
     - core clock
   * - ``cfg_clk``
     - in
     - 1
     -
     - register port clock
   * - ``core_rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``cfg_rst_n``
     - in
     - 1
     - async
     - register port reset, active low
   * - ``smp_valid``
     - in
     - 1
     - core
     - a beat is offered
   * - ``smp_ready``
     - out
     - 1
     - core
     - the port takes a beat in this cycle if one is offered
   * - ``smp_first``
     - in
     - 1
     - core
     - the offered beat is the first of a window
   * - ``smp_data``
     - in
     - 120
     - core
     - 20 samples, sample i at ``smp_data[6i+5:6i]``, two's complement
   * - ``llr_valid``
     - out
     - 16
     - core
     - bit j: slot j carries a symbol in this cycle
   * - ``llr_tag``
     - out
     - 64
     - core
     - slot j: window tag at ``llr_tag[4j+3:4j]``
   * - ``llr_pos``
     - out
     - 96
     - core
     - slot j: data position at ``llr_pos[6j+5:6j]``
   * - ``llr_data``
     - out
     - 240
     - core
     - slot j: three LLRs at ``llr_data[15j+14:15j]``
   * - ``reg_req``
     - in
     - 1
     - cfg
     - register request
   * - ``reg_write``
     - in
     - 1
     - cfg
     - 1 for a write, 0 for a read
   * - ``reg_addr``
     - in
     - 8
     - cfg
     - register address
   * - ``reg_wdata``
     - in
     - 16
     - cfg
     - write data
   * - ``reg_ack``
     - out
     - 1
     - cfg
     - register acknowledge
   * - ``reg_rdata``
     - out
     - 16
     - cfg
     - read data, valid while ``reg_ack`` is high after a read
   * - ``scan_en``
     - in
     - 1
     - static
     - scan shift enable
   * - ``test_mode``
     - in
     - 1
     - static
     - test mode, opens every clock gate
   * - ``scan_in``
     - in
     - 51
     - static
     - scan chain inputs
   * - ``scan_out``
     - out
     - 51
     - static
     - scan chain outputs

``scan_en`` and ``test_mode`` are held low in functional operation.

Sample port
-----------

A window is L+32 samples: 16 overlap samples, the L data samples and 16 more
overlap samples. It is delivered in B = ceil((L+32)/20) beats (4 at L = 48, 5
at L = 64), sample 20b+i of the window in sample i of beat b. Sample
positions past L+31 in the last beat are ignored.

A beat is transferred at a rising edge of ``core_clk`` at which both
``smp_valid`` and ``smp_ready`` are high. ``smp_first``, ``smp_data`` and
``smp_valid`` may change freely while ``smp_ready`` is low, and a beat that is
offered need not be held until it is taken. ``smp_ready`` is registered and
does not depend on ``smp_valid`` in the same cycle.

Framing follows ``smp_first``:

- A transferred beat with ``smp_first`` high starts a window and is its beat 0.
  The next B-1 transferred beats with ``smp_first`` low are beats 1 to B-1.
  After beat B-1 the window is complete and the port waits for a first beat.
- A transferred beat with ``smp_first`` low while the port waits for a first
  beat is dropped, and sets STATUS.DROPPED.
- A transferred beat with ``smp_first`` high in the middle of a window abandons
  the partial window and starts a new one in its place, and sets
  STATUS.ABANDONED. An abandoned window produces no output and does not
  count as a window.

Complete windows are numbered w = 0, 1, 2 and so on from the last core
reset, and window w is dealt to tile w mod 16, whose results leave on slot
w mod 16. A restarted window keeps the tile of the window that it replaces.

Each tile holds two credits after reset. A tile's credit is taken when the
last beat of a window for it is transferred, and returned when the tile
frees a sample bank. ``smp_ready`` is high in a cycle exactly when the tile
that the next beat goes to holds a credit, so a started window never
stalls on credit and a restarted window costs nothing. At full rate (one beat
offered in every cycle) ``smp_ready`` stays high and every tile receives one
window every L+16 cycles.

The credit that window w took returns so that, where ``smp_ready`` waits on
that tile, it is high in the cycle that follows edge A + 2L + 17, A being the
edge at which the last beat of window w was transferred. The source therefore
sees ``smp_ready`` as a function of its own past transfers alone: with the
dealer's target tile, beat count and credit counts tracked from the last
core reset, ``smp_ready`` in the cycle after an edge is high exactly when the
tile that the next beat goes to holds a credit after that edge's transfer and
returns.

The tap and the scale factor of a window are the values of TAP and SCALE in
the cycle in which its first beat is transferred. A restarted window takes
them again from its own first beat.

Soft output
-----------

Slot j carries the results of tile j. Each cycle in which ``llr_valid[j]`` is
high, slot j carries one data symbol of one window:

.. list-table::
   :header-rows: 1

   * - field
     - bits of slot j
     - content
   * - valid
     - ``llr_valid[j]``
     - the slot carries a symbol
   * - tag
     - ``llr_tag[4j+3:4j]``
     - window count of tile j modulo 16
   * - position
     - ``llr_pos[6j+5:6j]``
     - data position p, 0 to L-1 (sample p+16 of the window)
   * - LLR, label bit 2
     - ``llr_data[15j+14:15j+10]``
     - 5-bit two's complement, -15 to +15
   * - LLR, label bit 1
     - ``llr_data[15j+9:15j+5]``
     - as above
   * - LLR, label bit 0
     - ``llr_data[15j+4:15j]``
     - as above

The tag of window w is (w div 16) mod 16, so slot and tag together give w
modulo 256. The LLR of a label bit is positive where the bit is more likely 0.
The values are defined bit for bit by the algorithm of the design plan and by
the reference model. There is no backpressure.

Release 2.0 chooses the backward survivor symbol from the forward pass
(design plan, Backward survivor in release 2.0), so its LLRs differ from
those of releases 1.0 and 1.1 for the same input wherever that choice
differs. At a tap of 0 they are equal. Every other field, the order, the
timing and the latency are the same in all releases.

The L symbols of a window leave on consecutive cycles in descending position
order, L-1 first. If the last beat of window w is transferred at edge A,
position p of window w appears at the output in the cycle that follows edge
A + 2L + 29 - p. Counted from the cycle in which the last beat is transferred
to the cycle in which position 0 leaves, the latency is therefore 2L+30
cycles (126 at L = 48, 158 at L = 64), within the limit of 2L+42. ``llr_tag``, ``llr_pos`` and ``llr_data`` of a slot are 0 in every
cycle in which its valid is low.

Throughput is 16L/(L+16) soft symbols a cycle (12 at L = 48, 12.8 at L = 64)
while the source offers a beat in every cycle.

Register port
-------------

The port uses a four-phase handshake on ``cfg_clk``:

1. The master raises ``reg_req`` with ``reg_write``, ``reg_addr`` and, for a
   write, ``reg_wdata``, and holds all four unchanged until ``reg_ack`` rises.
2. The block performs the access once and raises ``reg_ack``. For a read,
   ``reg_rdata`` is valid from the cycle in which ``reg_ack`` is high and holds
   until ``reg_ack`` falls.
3. The master lowers ``reg_req``. It may change the other inputs from then on.
4. The block lowers ``reg_ack``. The next request may rise in the cycle after
   ``reg_ack`` is seen low.

A request that is still high after ``reg_ack`` has risen is the same request
and is never performed twice. A request that rises while ``reg_ack`` is still
high is not taken until ``reg_ack`` has fallen, and its 8 cycles count from
that fall. ``reg_ack`` rises within 8 ``cfg_clk`` cycles of ``reg_req`` and
falls within 8 cycles of ``reg_req`` falling, while ``core_clk`` runs and the
core is out of reset. These bounds count rising edges of ``cfg_clk`` from the
first one that samples ``reg_req`` at its new level. ``reg_rdata`` is 0
whenever ``reg_ack`` is low or the access was a write.

Registers
---------

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - content
   * - 0x00
     - TAP
     - read/write
     - 0
     - bits 4:0, post-cursor tap, two's complement, in sixteenths of the
       main cursor
   * - 0x01
     - SCALE
     - read/write
     - 8
     - bits 3:0, LLR scale factor, unsigned, in eighths
   * - 0x02
     - WINDOW_LENGTH
     - read only
     - L
     - bits 6:0, data symbols per window
   * - 0x03
     - STATUS
     - read, write 1 to clear
     - 0
     - bit 0 DROPPED, bit 1 ABANDONED
   * - other
     -
     -
     -
     - read 0, writes ignored

Bits above those listed read 0 and are ignored on writes. The registers live
in the core clock domain and are reset by the core reset only.

An access to TAP or SCALE takes effect in one ``core_clk`` cycle between the
rise of ``reg_req`` and the rise of ``reg_ack``. A window whose first beat is
transferred before ``reg_req`` rises uses the old value; one whose first beat
is transferred after ``reg_ack`` rises uses the new value; a window in between
may use either, and once one window has used the new value every later window
does. A beat transferred at edge A that is dropped or that abandons a window sets
its STATUS bit at edge A+1. When a STATUS write and a new event meet in one
cycle, the event wins
and its bit stays set. A STATUS read returns the bits as they were before
the ``core_clk`` edge at which it takes effect.

Resets
------

Both resets are asynchronous inputs, active low. Each is synchronized in its
own clock domain by two flip-flops, and the logic behind it is reset
synchronously.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum low time
     - clears
     - leaves running
   * - ``core_rst_n``
     - 3 rising edges of ``core_clk``
     - dealer, credits (to 2 a tile), tiles and every window in them, output
       slots, TAP, SCALE, STATUS, the core side of the register handshake
     - the register port's ``cfg_clk`` logic
   * - ``cfg_rst_n``
     - 3 rising edges of ``cfg_clk``
     - the register port's ``cfg_clk`` logic
     - sample traffic, soft output and every register

Both clocks must run during a reset. At power-up both resets must be low
together for at least their minimum lengths. Edges below are rising edges of the
named clock, counted from edge 0, the first one that samples the reset at its
new level.

Core reset:

- After ``core_rst_n`` is sampled low at edge 0, ``smp_ready`` and every
  ``llr_valid`` are low from the cycle that follows edge 3. ``smp_ready``
  rises again at edge 7 after ``core_rst_n`` is sampled high, also where the
  reset is asserted again before then. Edge 0 is the edge at which the first
  synchronizer flip-flop samples the low level, so the count includes both
  synchronizer stages. In earlier cycles both ports behave as in normal
  operation, except after power-up, when they are undefined. The last beat
  can therefore be transferred at edge 3, and a beat transferred at edge 3 or
  earlier is lost with the windows in flight.
- After ``core_rst_n`` is sampled high at edge 0, ``smp_ready`` rises at edge
  7, so the first beat can be transferred at edge 8. A beat offered from the
  first cycle after the reset is held off by ``smp_ready`` until then.
- The port then waits for a first beat, each tile holds two credits and
  window numbering, tags and STATUS start again from 0.
- A request that is pending or arrives while the core is in reset is held
  without acknowledge until edge 22 after ``core_rst_n`` is sampled high, and
  the bound of 8 ``cfg_clk`` cycles on ``reg_ack`` counts from that edge. An
  access that was performed before the reset, but whose ``reg_ack`` had not
  risen when ``core_rst_n`` fell, is either acknowledged as performed, with
  read data from before the reset and a write cleared by the reset, or
  performed again at edge 22, with read data and a write after the reset.
  Which one happens is free. An access whose ``reg_ack`` rose before
  ``core_rst_n`` fell is never performed again.

Register port reset:

- From edge 2 after ``cfg_rst_n`` is sampled low, while it stays low, and
  until the handshake is idle again, ``reg_ack`` is low and ``reg_rdata`` is
  0. A request that was in progress is
  dropped without acknowledge. A dropped write may take effect until three
  ``core_clk`` cycles after edge 2, and never later.
- After ``cfg_rst_n`` is sampled high at edge 0, a request that is high from
  the first cycle on is taken at edge 4 at the earliest and acknowledged within
  12 ``cfg_clk`` cycles of edge 0.

With both resets low together, each behaves as above and neither depends on
the order of release.

Test
----

In scan shift ``scan_en`` and ``test_mode`` are high and both clocks run at
100 MHz. Chain 3i+c (0 to 47) is chain c of tile i, chains 48 and 49 hold the
top's own ``core_clk`` flip-flops and chain 50 its ``cfg_clk`` flip-flops.
Every flip-flop is an inverting scan flip-flop, so a chain inverts the data at
each stage. ``test_mode`` high opens every clock gate.
