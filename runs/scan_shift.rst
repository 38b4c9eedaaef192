Scan shift: tile and top netlists
=================================

Every flip-flop of both levels is an SDFH scan flop with only a QN output, so
each stage of a chain inverts. The scan shift check flushes a pattern through
every chain of a gate netlist with ``scan_en`` and ``test_mode`` high, both
clocks at the shift period of 10 ns and the functional inputs left unknown.
It runs in two steps.

``scripts/scan_shift.py`` traces each chain from ``scan_in`` to ``scan_out``
through buffers and inverters and writes its length, its polarity and its
clock. At the top, a tile instance stands for its own traced chain. The trace
fails the netlist when any of these rules is broken:

- every flop is a scan flop, on exactly one chain, with SE driven from
  ``scan_en`` and SI from a QN or a ``scan_in`` bit
- the width of ``scan_in`` and ``scan_out`` equals the package's chain count
  (3 at the tile, 51 at the top)
- the flops of a chain share one clock root, and chains 48 and 49 are on
  ``core_clk``, chain 50 on ``cfg_clk``
- no chain ends on the first stage of a synchronizer (the register loaded
  from ``async_in`` in every ``snook_sync`` instance that the RTL places under
  the level, four at the top and none in the tile)
- chain 3i+c of the top is chain c of tile i and nothing else
- chains of one clock within a level differ in length by at most 1% of the
  longest, or 2 flops

``tb/scan_shift_tb.sv`` then drives a 32-bit LFSR sequence into every chain
for 2N+64 cycles, N being the longest chain, and compares every bit seen at
``scan_out`` after the traced length with the bit sent, inverted where the
chain has an odd number of stages. Independently of the trace, the bench also
searches for the delay and polarity under which the last 64 bits seen match
the bits sent, and the chain fails unless both equal the trace. The tile runs
on the kit's simulation models in Icarus 13, which start every flop unknown.
The top runs the tile netlist inside the top netlist in Verilator, on models
generated from the kit's Liberty functions with ``tb/asap7_icg.v`` for the
clock gate, because Icarus takes almost an hour and a half for the top (see
Run times).

Netlists
--------

No routed netlist (``6_final.v``) existed yet, so the netlists were written
with ``read_db`` and ``write_verilog`` in ``openroad`` from the flow's
databases into ``build/checks/netlists``:

.. list-table::
   :header-rows: 1

   * - netlist
     - database
     - cells
   * - ``tile_5_1_grt.v``
     - tile after global routing (``5_1_grt.odb``), with its clock tree
     - 28,658 and 955 tap cells, 4,688 flops, 83 clock gates
   * - ``top_3_place.v``
     - top after placement (``3_place.odb``, three-chain tile), no clock tree
     - 5,912 own cells and 16 tiles, 1,665 own flops

The tile's placed and clock-tree netlists (``3_place.odb``, ``4_cts.odb``)
give the same three chains in the trace and were not simulated. The targets
read ``6_final.v`` of each level by default. Run with the defaults before
routing, they fail on the missing input, as they must::

   SCAN SHIFT FAIL: missing input 'build/flow/results/asap7/snook_tile/base/6_final.v'

Commands
--------

.. code-block:: text

   make scan-shift-tile CHECKS_TILE_NETLIST=build/checks/netlists/tile_5_1_grt.v
   make scan-shift-top CHECKS_JOBS=2 CHECKS_TILE_NETLIST=build/checks/netlists/tile_5_1_grt.v \
        CHECKS_TOP_NETLIST=build/checks/netlists/top_3_place.v
   make checks-bad CHECKS_TILE_NETLIST=build/checks/netlists/tile_5_1_grt.v \
        CHECKS_TOP_NETLIST=build/checks/netlists/top_3_place.v

Results
-------

Both levels pass. Every chain shifts with exactly the delay and polarity of
its trace, and the four synchronizers each sit directly in front of their
second stage:

.. code-block:: text

   snook_sod chain 48: 812 flops, inversion 0, core_clk, u_merge/g_slot[3].merge_llr[5]$_DFF_P_ to u_merge/g_slot[7].merge_llr[9]$_DFF_P_
   snook_sod chain 49: 811 flops, inversion 1, core_clk, u_reset/u_core_sync/stage1$_SDFF_PN0_ to u_merge/g_slot[13].merge_llr[13]$_DFF_P_
   snook_sod chain 50: 42 flops, inversion 0, cfg_clk, u_reg_port/_191_ to u_reset/u_cfg_sync/sync_out$_SDFF_PN0_
   snook_sod synchronizer u_regs/u_request_sync/stage1$_SDFF_PN0_: chain 49 position 163, followed by u_regs/u_request_sync/sync_out$_SDFF_PN0_
   chain 50: cfg_clk, trace 42 flops inversion 0, measured 42 inversion 0, 3149 bits checked (1577 ones), 0 errors
   SCAN SHIFT PASS: 51 chains, 3190 shift cycles, longest 1563 flops

.. list-table::
   :header-rows: 1

   * - level
     - chains
     - lengths (flops)
     - shift cycles
     - simulator
     - result
   * - tile
     - 3
     - 1,563, 1,563, 1,562
     - 3,190
     - Icarus 13.0
     - pass, 0 bit errors
   * - top
     - 51
     - 48 tile chains as above, then 812, 811 and 42
     - 3,190
     - Verilator 5.046
     - pass, 0 bit errors

Run times
---------

Measured with four or fewer threads on a shared machine, so the figures
vary by about half between runs.

.. list-table::
   :header-rows: 1

   * - level and simulator
     - trace
     - build
     - shift
     - peak memory
   * - tile, Icarus
     - 2 s
     - 10 s
     - 190 to 301 s
     - 0.5 GB
   * - tile, Verilator (not the default)
     - 2 s
     - 60 s
     - 0.1 s
     - not measured
   * - top, Verilator
     - 2 s
     - 440 to 703 s
     - 0.3 s
     - 4.6 GB
   * - top, Icarus (not the default)
     - 2 s
     - 159 s
     - 4,905 s
     - 3.2 GB in the simulation

The top's Verilator build is almost all the single-threaded conversion (659 s
of the 703 s run), so ``-j`` only shortens the 26 s compile of the C++.

Faulty netlists
---------------

``make checks-bad`` derives each faulty netlist from the good one with
``tests/cases/bad_netlists.py`` and passes only when the check fails with the
expected reason. All five scan cases were rejected:

.. list-table::
   :header-rows: 1

   * - case
     - fault
     - result line
   * - ``tile-si-swap``
     - SI of the second flops of chains 0 and 1 swapped
     - ``trace: chain 0 leaves at scan_out[1]``
   * - ``tile-chain-break``
     - SI of a flop in the middle of chain 2 tied low
     - ``trace: SI of u_llr/pos_q[13]$_DFF_P_ is tied to 1'b0``
   * - ``tile-gate-closed``
     - ENA and SE of the clock gate with most flops (132) tied low
     - ``shift: 2 of 3 chains, chain 0 has 1628 bit errors and delay none,
       the trace gives 1563 inversion 1``
   * - ``top-clock-mix``
     - one flop of chain 48 clocked from ``cfg_clk``
     - ``trace: chain 48 mixes clocks: 1 on cfg_clk, 811 on core_clk``
   * - ``top-synchronizer-end``
     - the first stage of ``u_reg_port/u_acknowledge_sync`` moved to the end
       of chain 50
     - ``trace: snook_sod chain 50 ends on
       u_reg_port/u_acknowledge_sync/stage1$_SDFF_PN1_, the first stage of
       synchronizer u_reg_port/u_acknowledge_sync/stage1``

Only ``tile-gate-closed`` reaches the simulation. The others stop in the
trace, which is where those faults belong.

Changes from the first version
------------------------------

The first version of the check passed once on the placed three-chain tile.
It compared bits only at the traced delay and took the chain count from the
bench, so a wrong trace or a netlist with the old chain count could go
unnoticed.

.. list-table::
   :header-rows: 1

   * - item
     - first version
     - this version
   * - chain length
     - bits compared at the traced delay
     - delay and polarity also found from the bits and compared with the trace
   * - chain count
     - fixed in the bench
     - read from the netlist and compared with the package
   * - clocks
     - one clock root per chain
     - also the clock of chains 48 to 50
   * - synchronizers
     - not checked
     - no chain ends on a first stage
   * - lengths
     - tile chains within 10% of 1,500
     - chains of one clock within 1% of each other
   * - failure line
     - names the log
     - gives the reason
   * - Icarus
     - any version
     - 13 or later (see the four-state record)
   * - faulty netlists
     - none
     - five cases in ``make checks-bad``

Not checked
-----------

- The routed netlists of both levels, and a top with its clock tree. The
  top's netlist comes from placement.
- Shift timing. The simulation has no delays apart from 10 ps on every flop
  output, which keeps a zero-delay clock tree from passing a bit through two
  stages at one edge. Hold in shift mode is left to timing analysis.
- Unknown values at the top, in the target. Verilator is two-state and
  starts each flop at a random value (seed 7), and it runs on Liberty-derived
  models rather than the kit's simulation models. The one Icarus run of the
  top, from a scratch folder, started every flop unknown and passed with 0
  bit errors on all 51 chains.
- A faulty top netlist in simulation. Both top cases stop in the trace, and
  the one case that reaches the simulation is at the tile.
- Synchronizers that are not ``snook_sync`` instances. One inside a generate
  loop would not be found by name, and the trace then fails rather than
  passing.
- The capture of functional data (``scan_en`` low). Only the shift path is
  exercised.

Routed tile
-----------

``make scan-shift-tile`` on the routed tile's ``6_final.v`` (first full
pass) passes: 3 chains of 1,563, 1,563 and 1,562 flops, 3,190 shift cycles,
215 s of shift in Icarus. The top's final netlist was not ready in this pass.

Routed top
----------

``make scan-shift-top`` on the routed top's ``6_final.v`` with the routed
tile's netlist under every instance passes: 51 chains, 3,190 shift cycles,
longest chain 1,563 flops.

Second routed top
-----------------

On the second routed top (flow of commit 55b9b2d) the tile's three chains
pass again, the trace of the top finds all 51 chains (longest 1,563 flops),
and the simulation does not build: Verilator refuses the netlist, where
each split clock-leaf buffer has its net's name (``Instance has the same
name as variable: 'clknet_4_0_0_core_clk_regs_split0'``). The check failed,
as it must, and the shift of the second top was not simulated. The buffers
are renamed in the flow since commit 3466d17.

Second routed tile
------------------

``make scan-shift-tile`` on the final netlist of the second routed tile
(flow of commit fafcba2), whose chains keep each clock gate's flops
together: SCAN SHIFT PASS, 3 chains, 3,190 shift cycles, longest 1,563
flops. The top was not run again, since its stamped netlist still carries
the naming defect of commit 55b9b2d.

Final top
---------

``make scan-shift`` on the third routed tile (flow of commit 6dc72e7) and
the final top (flow of commit 0838e6e): SCAN SHIFT PASS for the tile (3
chains, 3,190 shift cycles) and for the top (51 chains, 3,190 shift cycles,
longest 1,563 flops).
