Reset from an unknown state: tile and top netlists
==================================================

Both resets of Snook-SOD are synchronized in their own clock domain and the
logic behind them is reset synchronously, so a reset of minimum length must
bring every control output out of the unknown state on its own. The
four-state check shows this in Icarus 13 on the gate netlists, starting with
every flop and clock-gate latch unknown. The RTL does not compile in Icarus
13 (variable indices into multi-dimensional packed arrays in several units),
so the RTL itself is not simulated here.

``tb/four_state_tb.sv`` runs ``core_clk`` at 1,112 ps and ``cfg_clk`` at
10 ns, holds ``smp_valid``, ``reg_req``, ``scan_en`` and ``test_mode`` low
and asserts each reset for its minimum low time of 3 rising edges. Before
reset it requires the control outputs to be unknown, so a run that does not
start from an unknown state fails. Edges are counted as in the interface
specification, from edge 0 at which the reset is sampled low, and the outputs
are sampled half a cycle after each edge:

.. list-table::
   :header-rows: 1

   * - output
     - checked from
     - expected
   * - ``smp_ready``
     - ``core_clk`` edge 3
     - low, and high from edge 7 after ``core_rst_n`` is sampled high
   * - ``llr_valid``
     - ``core_clk`` edge 3
     - low
   * - ``llr_tag``, ``llr_pos``, ``llr_data``
     - ``core_clk`` edge 3
     - 0
   * - ``reg_ack``
     - ``cfg_clk`` edge 2
     - low
   * - ``reg_rdata``
     - ``cfg_clk`` edge 2
     - 0
   * - ``win_credit``, ``out_valid`` (tile)
     - edge 3
     - low
   * - ``out_tag``, ``out_pos``, ``out_llr`` (tile)
     - edge 3
     - 0

The tile's ``rst_n`` is held low for 3 edges, which is what the top's reset
pipeline passes on from a core reset of minimum length. The checks continue
for 400 ``core_clk`` cycles after the release at the top and 300 at the tile,
longer than the latency limit of 2L+42 = 170 cycles, so a pass started from
unknown state would reach the outputs while they are checked.

Netlists and commands
---------------------

The netlists are those of the scan shift record, written from the tile's
database after global routing (``5_1_grt.odb``) and the top's after placement
(``3_place.odb``, no clock tree), since no routed ``6_final.v`` existed yet.
The top simulation holds 16 copies of the tile netlist, about 464,500 cells
with the top's own.

.. code-block:: text

   make four-state-tile CHECKS_TILE_NETLIST=build/checks/netlists/tile_5_1_grt.v
   make four-state-top CHECKS_TILE_NETLIST=build/checks/netlists/tile_5_1_grt.v \
        CHECKS_TOP_NETLIST=build/checks/netlists/top_3_place.v

Results
-------

Both levels pass:

.. code-block:: text

   before reset: smp_ready x, llr_valid xxxxxxxxxxxxxxxx, reg_ack x
   core_rst_n low for edges 39 to 41, released at edge 42
   cfg_rst_n low for edges 5 to 7
   FOUR STATE PASS: outputs checked at 401 core_clk and 42 cfg_clk cycles

.. list-table::
   :header-rows: 1

   * - level
     - cycles checked
     - build
     - simulation
     - peak memory
     - result
   * - tile
     - 297 ``core_clk``
     - 14 s
     - 6 s
     - 0.5 GB
     - pass
   * - top
     - 401 ``core_clk``, 42 ``cfg_clk``
     - 185 s
     - 120 s
     - 7 GB
     - pass

The top finishes in about 5 minutes with Icarus, well inside 30 minutes.

Icarus version
--------------

The machine also carries Icarus 12.0 on ``/usr/bin``. With it on the path, the
good tile netlist fails with ``891 errors, first win_credit is x at 13000
ps``. Icarus 12 leaves the ``delayed_*`` nets of the kit's timing checks
undriven when timing checks are off, so every flop of the kit models stays
unknown. A single flop shows it:

.. list-table::
   :header-rows: 1

   * - Icarus
     - ``delayed_D`` of an SDFH flop
     - QN after a clock edge
     - good tile netlist
   * - 12.0
     - z
     - x
     - fail, 891 errors
   * - 13.0
     - follows D
     - 1 (D low)
     - pass

Both scripts now refuse an Icarus older than 13 with ``Icarus 13 or later is
needed`` and write the version into ``run.log``.

Faulty netlists
---------------

``make checks-bad`` rejected all three four-state cases with the expected
reason:

.. list-table::
   :header-rows: 1

   * - case
     - fault
     - result line
   * - ``tile-reset-tied``
     - D of the tile's reset register ``tile_rst_n`` tied high
     - ``FOUR STATE FAIL: 891 errors, first win_credit is x at 13000 ps``
   * - ``tile-output-uninitialized``
     - the flop that drives ``out_valid`` loads its own QN, so it is never
       initialized
     - ``FOUR STATE FAIL: 297 errors, first out_valid is x at 13000 ps``
   * - ``top-reset-tied``
     - D of the first stage of ``u_reset/u_core_sync`` tied high
     - ``FOUR STATE FAIL: 13233 errors, first smp_ready is x at 47000 ps``

Not checked
-----------

- The routed netlists, and a top with its clock tree.
- Any reset sequence but one: both resets together from an unknown state,
  with idle inputs. Each reset alone, a reset during traffic or with a
  register request pending, and the order of release are covered only by
  the RTL benches.
- Outputs other than the control and data outputs above. ``scan_out`` is
  not checked, and data outputs are checked only while idle.
- Internal state that does not reach an output during idle. A register left
  unknown after reset passes here if nothing reads it.
- Timing. The simulation has no delays apart from 10 ps on every flop
  output. Pessimism of the gate models could also report unknowns that the
  silicon would not have, though none were seen.

Routed tile
-----------

``make four-state-tile`` on the routed tile's ``6_final.v`` (first full
pass) passes, with the outputs checked at 297 ``core_clk`` cycles. The top's
final netlist was not ready in this pass.

Routed top
----------

``make four-state-top`` on the routed netlists of both levels passes, with
the outputs checked at 401 ``core_clk`` and 42 ``cfg_clk`` cycles.

Second routed top
-----------------

On the second routed top (flow of commit 55b9b2d) Icarus stops on the same
netlist defect as the scan shift (``'clknet_4_0_0_core_clk_regs_split0' has
already been declared in this scope``), so ``FOUR STATE FAIL`` was reported
and the second top was not simulated. The tile's run passed again.

Second routed tile
------------------

``make four-state-tile`` on the final netlist of the second routed tile
(flow of commit fafcba2): FOUR STATE PASS, outputs checked at 297
``core_clk`` cycles. The top was not run again.

Final top
---------

``make four-state`` on the third routed tile (flow of commit 6dc72e7) and
the final top (flow of commit 0838e6e): FOUR STATE PASS at both levels, the
top's outputs checked at 401 ``core_clk`` and 42 ``cfg_clk`` cycles.
