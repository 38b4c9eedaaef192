Tile clock tree: first attempt
==============================

After the placement record, the stock clock-tree step was run once on the
placed tile (``do-cts`` of the flow with the tile's configuration, 6
threads, commit 722fcf4) to see what the first full pass will meet. It was
not added to the flow.

.. code-block:: text

   [INFO CTS-0011]  Clock net "core_clk" for macros has 83 sinks.
   [INFO CTS-0011]  Clock net "core_clk_regs" for registers has 1516 sinks.
   [INFO CTS-0010]  Clock net "u_window_ctrl/beat_clk" has 132 sinks.
   [INFO DPL-0035]  clkbuf_4_2_0_u_window_ctrl\/beat_clk
   [ERROR DPL-0036] Detailed placement failed.
   Error: cts.tcl, 53 Detailed placement failed in CTS: DPL-0036

The tree builder put the 83 clock gates on a tree of their own, as it does
for macros, and the gated registers on trees below them. Its clock buffers
belong to no unit guide, and the guides are exclusive regions, so the
legalizer could not place them: the detailed-placement hook that lets new
cells join the group of their neighbours runs before placement's own
legalization, not inside the clock-tree step.

What follows for the first full pass: run the same group assignment for
clock buffers before the tree's legalization (or make the guides soft), and
balance the gates' tree against the registers' trees, since the two are
built apart. No timing figure was produced.
