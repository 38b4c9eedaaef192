Snook-SOD design review
=======================

The plan was reviewed before design work by working concrete cases through
it: ordinary operation, limits and mode changes, and the budgets. A second
reading of the plan and the requirements added the cases C1 to C3. Each
finding below names its failing case, the fix taken into the specification
and the test or run that covers it. Where a run belongs to a later stage of
the implementation, the status says so. A review of the closure plan, after
the first routed pass, added R9 to R13, and the runs of the closure added
R14 to R17. A reading of the changed plan sections alone, against the
requirements, added R18 to R27, and the ECO after release 1.0 added R29.
The amendment for release 2.0 (the backward survivor from the forward
store, as a functional ECO in the tile) was reviewed against the
requirements, the amended plan, the specification, the model and the tile
RTL, and added D1 to D3. That review found the decision-bit change bit exact
against the new rule and the tile's abstract unchanged; it left the new
path's setup slack to be measured.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 27 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - The next window's first beat lands in a bank one cycle after the
       backward pass's last read and rewrites the bank's tap and scale while
       the LLR unit still scales the old window's last positions. With SCALE
       written from 8 to 12 between two windows of one bank, a raw LLR of -10
       leaves as -15 instead of -10.
     - serious
     - Each pass copies tap and scale into its own pipeline registers when it
       starts, and the bank is free after the backward pass's last read.
     - Top bench run ``regs_at_rate`` (TAP and SCALE rewritten every few
       windows at full rate, bit exact against the model); register file
       assertion that no beat writes a bank before its last read.
   * - R2
     - The dealer takes beats 0 and 1 of a window, the core is reset, the
       source holds beat 2 and sends it afterwards, and the dealer takes it
       as beat 0. Every later window is two beats out of place.
     - serious
     - ``smp_first`` marks a window's first beat. Beats before a first beat
       are dropped, a first beat in mid-window abandons the partial window,
       and STATUS records both.
     - Top bench run ``core_reset`` (core reset alone at every beat index
       with the source running, framing and bit exactness after, STATUS).
   * - R3
     - If the dealer leaves reset before a tile, beat 0 reaches a tile still
       in reset, its credit never returns and the block slows down or stops.
     - serious
     - Reset pipeline of equal depth to every tile; the dealer enters reset
       two edges after the synchronizer and leaves one cycle after the last
       tile, with two credits for each tile.
     - Top bench runs ``core_reset`` and ``both_resets`` (minimum length, a
       beat offered in the first cycle after release, exact ``smp_ready``
       timing); assertions that no strobe reaches a tile in reset and that
       credits stay within 0 to 2.
   * - R4
     - A top clock tree balanced to the tile clock pins leaves every tile
       register later than the top's registers by the tile's insertion
       delay, so the window-bus nets into the row-0 tiles miss hold by about
       117 ps at SS and 75 ps at FF.
     - serious
     - The top's tree balances its registers against the tile registers,
       using the insertion delay from the tile's timing view.
     - Top clock tree build and sign-off hold at SS and FF in both modes,
       flat timing across the hierarchy, hold buffer count at the top. Not
       run yet: these need the routed levels.
   * - R5
     - If store entry p held the state after sample p+16, M would count that
       sample twice and every LLR would be wrong.
     - minor
     - Entry p holds alpha_{p+15}, the state before the step on sample p+16.
     - Bit-exact comparison with the model on random windows and taps, and
       the directed windows with one strong symbol at position 0 and at
       position L-1 (windows 3 and 4 of the test vectors), in every top and
       tile bench run.
   * - R6
     - The store overwrite margin was stated as at least 16 cycles. The real
       gap depends on the write delay, the read lead and the backward start.
     - minor
     - The plan's schedule table fixes the delays; D = 2 satisfies both the
       ready and the overwrite condition (any D from 2 to 18 would).
     - Register file assertion that no store entry is written between its
       forward write and its backward read; back-to-back windows on one tile
       in the tile bench run ``full_rate``.
   * - R7
     - ``core_rst_n`` was an asynchronous input at the top and a synchronous
       one at the tile, so a tile configuration that treats it as
       asynchronous fails crossings or loses the input budget.
     - minor
     - The tile's reset port is ``rst_n``, synchronous on ``core_clk``, with
       an input delay and no crossing entry.
     - Tile constraints (input delay on ``rst_n``) and the tile's
       ``signoff run --early``; the tile bench run ``reset``.
   * - R8
     - A 92 um tile with a 12 um channel gives a column pitch off the M5
       track grid, so pins of columns 1 to 3 fall between the top's tracks,
       or snapping them widens a channel past 12 um.
     - minor
     - Tile origins on a grid that is a common multiple of the site width
       and the pin layers' pitches (1.728 um in x, 8.64 um in y).
     - Floorplan check in CI (origins on the grid, channels at most 12 um);
       pin access in the top's detailed route, not run yet.
   * - R9
     - Closing flat hold inside the tile by a wider repair margin breaks the
       8% hold-buffer target. Flat, hold in tile 4 reads -10.3 ps at FF
       against +1.7 ps for the tile alone, and a 20 ps margin needed 2,624
       more buffers on the routed tile, about 10% of its cell area.
     - serious
     - The flat-only loss is found first. The tile's constraints drove
       ``core_clk`` from a BUFx4, while the top delivered edges of 22 to
       349 ps at the tile pins. The tile is now constrained, repaired and
       characterized with the edge that the top's tree guarantees at each
       corner (50 ps at SS, 40 ps at TT, 35 ps at FF), and the top's tree
       must deliver it.
     - Tile hold at FF with the delivered edge; flat hold; hold-buffer share
       in the target script; edge at every tile pin in the top's clock
       report.
   * - R10
     - Channel rows against plain channels. Read as free of cells, a plain
       channel leaves a 300 um M7 net with a wire edge of about 330 ps even
       from an ideal driver, over the 320 ps limit.
     - serious
     - A plain channel holds no function logic: repeaters, clock buffers,
       tap, fill and decap cells only, and no registers. The reset
       pipeline's tile stage stays in the south strip.
     - Top slew and setup at SS; the target script holds the channels'
       contents to this reading.
   * - R11
     - Flat timing takes its port reference from a different mean. Flat, the
       mean clock arrival covers some 76,700 registers, 98% of them inside
       tiles, against the top's own 1,665 in the view-based run, so
       ``smp_data`` and ``smp_first`` miss hold by 40 to 50 ps from the
       reference alone.
     - minor
     - The flat script times the port delays against the mean arrival at
       the top's own registers at each corner, as the view-based run does,
       and the plan states the margin between flat and view-based timing.
     - Flat timing record, both references shown.
   * - R12
     - The tile views read the window bus too well. The model writer gives
       scalar arcs and the views were characterized with ideal edges; at SS
       a BUFx8 takes 25 ps at a 5 ps input edge and 66 ps at 320 ps, about
       40 ps optimistic for a slow bus input, and the ideal clock edge hides
       part of the tile's insertion.
     - minor
     - The views are characterized at each corner with the input edge that
       the top's repeaters guarantee (256 ps, 80% of the slew limit, for
       setup) and the clock edge that the top delivers.
     - View against flat on the worst top-to-tile and tile-to-top paths.
   * - R13
     - Lower density in the unit guides was named as the lever for the
       tile's routing time, which cannot reach 90 minutes that way alone:
       the tile routed 27 times slower per millimetre than the top with M2
       at 41% and M3 at 53%, and at least 72 minutes went after 19
       violations were left.
     - minor
     - Closed. Read by phase, the router's violations had the store entries'
       clock nets as sources, whose upper nets took twice the spacing. With
       the tile's tree at the default rule, detailed routing took 11 min
       12 s (4 h 16 min before) and left no violation.
     - Tile route record with the time of each phase before and after.
   * - R14
     - The tile's views carry no slew limit on their pins, so repair never
       saw the column buses. On the scratch top of commit 3466d17
       ``column_tap[7]`` reached tile 7's ``win_tap[2]`` with a 1.75 ns
       edge at SS, and the sign-off's electrical check, which reads only
       the Liberty limits, passed it.
     - serious
     - The top's flow constraints set 256 ps on every pin, the edge with
       which the tile is characterized; a target row holds the edge at
       every tile input.
     - Target script; global route of the scratch top with the new clock
       structure: 13 of 2,224 tile inputs over 256 ps, worst 274 ps.
   * - R15
     - The step that puts repair buffers into the strips' groups pulled
       the channel repeaters back into the south strip: the chain of
       ``tile_rst_n[15]``, placed at y = 97 to 351 um, was legalized to
       y = 13 um and left 1.37 ns at tile 15's ``rst_n``.
     - serious
     - Every buffer between the strips leaves its group before
       legalization and is sized to BUFx12f.
     - Scratch placement: no tile input over 256 ps on the estimate.
   * - R16
     - The global router takes the column buses up the free strips at the
       tile edges on M4 and M5 with detours, instead of straight over the
       tiles on M7 (3.6% used). The reset to row 3 reads 301 ps on the
       estimate after the tree and 587 ps at global route at SS, against
       the tile's 400 ps input budget; the top's setup with the tile's
       views still passes (+136 ps).
     - serious
     - Closed by the channel rows' repeaters. Resistance-aware global
       routing stopped with GRT-0183, and blocking the strips at the tile
       edges on M3 to M5 did not finish, so the bus and the reset are
       judged by timing. On the top of commit 0838e6e the reset reaches row
       3 with flat setup slack of +150.5 ps at SS (+162.3 ps with the views).
     - Flat timing of the top of commit 0838e6e, tile row 3.
   * - R17
     - Delay stages that make up a rib's missing spine stages, placed half
       a pitch along the channel, matched the spine on the estimate and ran
       30 to 40 ps slow once routed.
     - minor
     - Two BUFx4 for each missing stage, beside the spine.
     - Tile pin arrivals by row in each top run.
   * - R18
     - The channel's budget at SS. From a column register at the foot of a
       column to a row 3 pin the plan's items add to about 195 ps, but an
       SDFHx1 driving 15 to 17 fF takes about 140 ps at SS, the launch branch
       and row 3's clock share only the root (about 40 ps of derate), and
       balance in whole stages leaves up to 30 ps; the estimate is 362 to 432
       ps against 400 ps. The credit back to the dealer keeps about 130 to
       170 ps for some seven gate levels.
     - serious
     - Closed. The budgets count from the tile registers' mean arrival (the
       tile's constraints use the sign-off's reference), and the top's timing
       with the tile's views and flat timing judge the whole path. On the top
       of commit 0838e6e the window bus reaches row 3 with flat setup slack
       of +134.8 ps at SS (+119.8 ps with the views), and setup is met flat
       (+62.4 ps at SS) and with the views (+50.8 ps).
     - Top setup at SS with the tile views and flat, on column register to
       row 3 pins and on row 3 slots and credits to the strip.
   * - R19
     - Hold across the tile boundary at FF. Into row 0 the slack is about r -
       s + 20 ps and out of row 0 into the merge rank about 11 - s - r, where
       r is the strip's balance residual (up to one BUFx4 stage, 18 to 20 ps
       at FF) and s half the tile's clock spread (about 15 ps): about -14 ps
       and -23 ps. The tile's own runs cannot see it, because the BUFx4
       driving cell adds 23 to 25 ps to every minimum input arrival and the
       views' hold arcs take no derate.
     - serious
     - Closed. Flat reads hold about 11 ps worse at FF than the views on
       tile outputs into the merge rank (the top of commit 8b475af missed
       by 3.3 ps there). The routed-database stage now repairs the 448
       registers behind the tiles with 20 ps of hold uncertainty, and the
       top of commit 0838e6e meets hold at FF flat (+4.7 ps, inside a tile)
       and with the views (+10.0 ps).
     - Sign-off and flat hold at FF on every tile pin.
   * - R20
     - The 25 ps flat-against-view allowance. On ``rst_n``, whose synchronous
       reset fans out through a buffer tree, 5% of the tile's 236 ps capture
       tree, 5% of a 200 to 300 ps reset cone and the difference between the
       delivered and the characterized edge add to 30 to 37 ps; and inside a
       tile hold already reads 12 to 14 ps worse flat than alone, with no
       rule.
     - serious
     - Closed. The views' arcs take no derate, and the tile's scan ports
       had an ideal edge in the views, which left flat setup on ``scan_in``
       up to 77.2 ps below the view's. The views now take the top's 256 ps
       edge there, and the plan bounds the difference on paths across the
       tile boundary at 35 ps at SS and 25 ps at FF from the derate on the
       tile's own part of the path. On the top of commit 0838e6e the worst
       differences are -33.1 ps at SS and -16.2 ps at FF, and flat slack of
       at least 0 stays the closure criterion at both levels.
     - Flat timing with its per-pin comparison at SS and FF, tile-internal
       hold included.
   * - R21
     - Clock skew across rows and corners. A BUFx4 takes 24.7 ps at TT but 29
       to 33 ps at SS, so the two BUFx4 that replace a spine stage run 11 to
       43 ps late at row 3; the strips are balanced at SS only, in whole
       stages, and only when early.
     - minor
     - The top's clock report measures the 16 tile pins and every strip group
       at SS, TT and FF; port skew and hold at every corner judge the result.
     - Clock rows of the target script and the sign-off's port skew at SS, TT
       and FF.
   * - R22
     - Scan chain heads. If ``scan_in`` is timed from the clock pin, a
       chain's first flop, clocked about 525 ps (SS) or 340 ps (FF) later,
       misses shift hold at FF by some 200 to 300 ps on all 51 chains.
     - serious
     - The scan ports count from the published reference arrival like every
       other port (``at_mean_arrival`` in the shift constraints), so no
       lockup latch is needed inside the block; a head latch clocked from the
       root remains the fallback.
     - Sign-off hold in shift mode at FF and SS; the scan shift simulation.
   * - R23
     - Channel rows without a stated supply. With straps 5.4 um apart over a
       4.32 um band of rows, at most one net's M8 strap lies over the rows,
       and the other net would reach the channel's cells, the clock spine and
       ribs among them, only along the rails.
     - serious
     - The channel rows take the strips' rails and M5 straps, which the grid
       generator lays over every row outside the tiles' halos; the grid check
       judges unconnected supplies and the drop check the channel cells.
     - Confirmed on the routed scratch top once the top's M5 was cut 3 um
       short of the tiles: 37.9% on VSS at the clock spine. The cut now
       covers only the tiles' pins and sides; rebuilt in place, grid passes
       and the drop reads 0.73% VDD and 0.72% VSS (power grid record).
   * - R24
     - The top's drop analysis would miss the tiles' current if the tiles'
       views carry no power.
     - serious
     - The sign-off's drop check gives each tile instance its power on the
       workload (11.52 mW) at its pins, as the power grid record shows.
     - Drop check of the top; power grid record.
   * - R25
     - Port reference and hold at the neighbours. A sample register 55.6 ps
       late against the equalizer, whose clock to output is 35 to 40 ps at
       FF, misses input hold by about 30 ps, and the reference scales from SS
       to FF by about 0.64 where a chip-level chain scales by about 0.61.
     - minor
     - The block publishes the reference arrival and the port skew at each
       corner, and the integration notes state the minimum delays the
       neighbours must give.
     - Top hold at FF with the port constraints; integration notes.
   * - R26
     - The register port under one reset alone. A ``cfg_rst_n`` asserted
       after the core side raised the acknowledge leaves a stale acknowledge
       for the next request; a core reset alone leaves a pending request to
       be applied to freshly reset registers.
     - serious
     - Covered. Three bench runs apply one reset alone in every cycle of a
       read and a write transfer: ``transfer_cfg_reset`` (``cfg_rst_n`` at
       each cfg edge from the request to an idle port),
       ``transfer_core_reset`` (``core_rst_n`` once in each cfg cycle) and
       ``crossing_core_reset`` (``core_rst_n`` at every core cycle while the
       request and its acknowledge cross). All pass: no stale acknowledge
       completes the next request, and an access acknowledged before a core
       reset is not performed again. Minimum-length resets only, and the
       interrupted transfer is always to TAP.
     - Top bench runs ``transfer_cfg_reset``, ``transfer_core_reset`` and
       ``crossing_core_reset``.
   * - R28
     - After a core reset the core takes a held request again at edge 22
       while its synchronized level is still high. An access performed just
       before the reset, whose ``reg_ack`` had not yet risen, is then
       performed again, at any ``cfg_clk`` period, and with ``cfg_clk`` more
       than 10% slower than 100 MHz and the crossings at the constraints'
       bound of one core period, a read repeated after a lone core reset can
       change the read data while the port captures them.
     - minor
     - Closed by the specification: the repeated access is one of two free
       outcomes, an access acknowledged before the reset is never repeated,
       and ``cfg_clk`` runs at 90 to 100 MHz while ``core_rst_n`` can be
       asserted without ``cfg_rst_n`` (interface specification, Clocks and
       Resets; integration notes, Clocks and resets).
     - The bench's reset runs at 100 MHz. No bench run is at 90 MHz or
       sweeps the ``cfg_clk`` phase.
   * - R29
     - A channel repeater feeds both the next channel's repeater and an
       input of the tile row beyond, so about 90 um of wire lies between
       the last repeater and that input. On the released top 10 tile inputs
       read up to 291.6 ps at SS (``g_tile[5]`` ``win_data[10]``) against
       the 256 ps with which the tile is characterized, and the tile's
       views read their setup too well.
     - serious
     - The channels' repeater plan states that no net into a tile row
       crosses another row after its last repeater. The ECO of release 1.1
       gives each tile input over 230.4 ps at SS its own repeater in the
       channel at its row's pin edge.
     - ECO run of release 1.1 (target row of the edge at the tile inputs
       on the ECO's database, sign-off of the ECO), repeated by the clean
       release run of commit 37e5508: 241.6 ps at most, none over 256 ps.
   * - R27
     - Inconsistent figures in the plan's Floorplan: the tile's width in
       sites, the utilization of 3,820 um2 in the stated core, a core height
       that is not a whole number of rows, and a pin buffer placed inside the
       channel's halo.
     - minor
     - The Floorplan section is corrected.
     - Floorplan check in CI.
   * - C1
     - With the credit taken at a window's first beat, each restart of a
       started window takes another credit for the same bank. After two
       restarts tile 0 has none, no complete window ever returns one, and
       in-order dealing stops all 16 tiles.
     - serious
     - The credit is taken when a window's last beat is transferred, so an
       abandoned window takes nothing and ``smp_ready`` stays high through a
       started window.
     - Top bench run ``framing`` (one, two and three restarts of a window,
       then full rate, with ``smp_ready`` checked cycle by cycle against the
       credit rule); assertion that credits stay within 0 to 2.
   * - C2
     - Output registers balanced to the tile registers carry the tile's
       insertion delay (up to about 200 ps) plus the top tree's, which uses
       up the 518 ps that ``llr_*`` has after the 560 ps output delay and
       the 33 ps uncertainty, if the FEC is clocked by the edge at this
       block's clock pin.
     - serious
     - First fix: a separate output rank on an early branch, within 250 ps
       of the pin at SS. It cannot be met with the clock entering north and
       the slots leaving south (the best early branch reached 480 ps, and it
       put the rank 300 ps ahead of the merge rank). Settled instead: the
       budgets count from the block's reference arrival, the mean arrival
       at the top's own registers, as the sign-off's port-budget check does;
       the chip's tree balances the FEC's registers to it, and the block
       publishes it at each corner with the port skew and pin-to-output
       times. The output rank stays on the balanced tree and its own
       budget check is retired.
     - RTL output rank in ``snook_merge``; the sign-off's port budgets and
       port skew on the routed top at SS, TT and FF; the reference arrival
       in the top's timing view and the integration notes.
   * - C3
     - The handshake at ``reg_req`` and ``reg_ack`` was not defined. A pulse
       acknowledge with a four-phase master runs a STATUS clear twice and
       erases an event recorded between; a four-phase block with a pulse
       master loses back-to-back accesses.
     - serious
     - The interface specification fixes a four-phase handshake: request,
       address, data and direction held until ``reg_ack`` rises, ``reg_ack``
       and read data held until ``reg_req`` falls, the next request after
       ``reg_ack`` is low.
     - Top bench run ``reg_protocol`` (request held after the acknowledge is
       performed once, STATUS clear with an event in between, back-to-back
       requests); assertion of one access per request.
   * - D1
     - The expected error rates of the amendment were counted another way
       than the integration notes' table: symbols drawn otherwise, no noise
       draw at zero noise, and a raw LLR of 0 read as an error for either
       bit. That count gave 0.25% at h = +3 where the table gives 0.271%,
       and 2.299% at h = 0 with 2 LSB of noise against 1.477%.
     - minor
     - The amendment quotes figures counted as the table counts: 0.219% to
       0.000% at h = -3 and 0.271% to 0.000% at +3, at zero noise.
     - The error-rate table of both releases in the integration notes,
       written by ``model/error_rates.py`` with the notes' own procedure,
       and its check of the release 2.0 targets.
   * - D2
     - The cause of the floor was misstated at large taps. With the channel's
       clipping removed, 1.x has almost no floor at abs(h) = 4 to 6 (0.000%
       at h = -6), so there the floor comes from the 6-bit samples clipping,
       not from the survivor choice.
     - minor
     - The plan gives the survivor choice as the cause at abs(h) = 3 and
       clipping at abs(h) of 4 and more, which 2.0 reduces but does not
       remove.
     - The same table, with the cause of each row and the rates with
       clipping removed.
   * - D3
     - Wrong signal for the stored bits. ``store_read_data`` is the
       registered read, and in the backward branch-metric unit's second
       stage it still holds the entry for k+1 (at L = 64 and k = 79 the
       previous window's last entry), so tapping it gives u at k instead of
       u at k-1 over the whole stored span. ``store_next`` is local to the
       register file.
     - minor
     - The plan names ``store_next[27:24]`` and ``store_read``, and the
       register file and the backward branch-metric unit gain ports. The ECO
       takes the bits from the D side of ``store_read_data[27:24]``.
     - The 2.0 vectors, with rule differences at the first stored step and
       at the last one that reaches an output (the step on sample 17), in
       both store orders; ``make eco-tile-bench-mutants``, in which the bits
       taken from ``store_read_data`` must fail the 2.0 bench; the bench on
       the ECO's netlist; equivalence of the ECO's netlist with the patched
       RTL synthesised again (``signoff/snook_tile_v2.toml``).

