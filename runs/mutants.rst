Mutants: tile and top benches
=============================

``signoff run signoff/NAME.toml --only lock,design,bench,mutants`` was run on
both levels at ``WINDOW_LEN`` 64, before and after the tile bench gained the
runs ``tap_sweep``, ``burst`` and ``short_reset`` and the sweep vectors.

.. list-table::
   :header-rows: 1

   * - level
     - all modules, before
     - control, before
     - all modules, after
     - control, after
   * - tile
     - 27/30
     - 18/20
     - 29/30
     - 19/20
   * - top
     - 30/30
     - 17/20
     - 30/30
     - 17/20

The bars are 26/30 and 14/20. The sweep vectors caught mutants 7 (a saturated
backward branch metric for u = +1 read as 62) and 26 (a backward tie
decision), and the burst run caught 97 (a window that completes less than
L+16 cycles after the previous one and must wait for the forward pass).

Three scan chains
-----------------

Both levels were run again at commit c97a5b0, with ``TILE_CHAINS`` 3 and the
benches unchanged, together with coverage (see the coverage record):

.. code-block:: text

   signoff run signoff/snook_tile.toml -j 3 --only lock,design,bench,goals,mutants,coverage --out build/cov/snook_tile_mut
   signoff run signoff/snook_sod.toml -j 3 --only lock,design,bench,goals,mutants,coverage --out build/cov/snook_sod_mut

.. list-table::
   :header-rows: 1

   * - level
     - all modules
     - control
     - proved equivalent and replaced
     - survivors
     - mutants check
   * - tile
     - 29/30
     - 19/20
     - 28
     - 2, 98
     - 128 s
   * - top
     - 30/30
     - 17/20
     - 27
     - 90, 91, 102
     - 949 s

The scores and the survivors are those of the earlier run. In the RTL the
scan outputs are tied to 0 and the scan inputs are unread, since the flow
inserts the chains, so the change widened ports and nothing more. No test was
added, because each survivor below changes nothing at the ports within the
specification. The times are those of the mutants check alone, with three
threads.

Survivors left
--------------

.. list-table::
   :header-rows: 1

   * - level and number
     - change
     - why no test at the ports sees it
   * - tile 2
     - forward tie decision at a distance of exactly 64 stuck
     - The tie only decides a state that ends 63 above the best state. Such a
       state never strictly wins a later compare or an LLR minimum, and the
       state that inherits it is again 63 above the best. About 131,000
       random trials in a scratch copy of the model changed no LLR. A
       second scratch search over 300,000 windows with random taps and
       uniform, extreme or sparse samples found 11,780 whose forward store
       differs and none whose raw LLRs differ. In a further 40,000 windows
       every survivor bit that differed belonged to a state 63 above the
       best.
   * - tile 98
     - lost reset of the store write strobe
     - It adds one store write in the cycle after a one-cycle reset. Every
       later window rewrites each store entry before reading it.
   * - top 90
     - the tile's forward-free condition stuck at 1
     - The dealer cannot complete two windows for one tile less than L+16
       cycles apart, so the condition is already 1 whenever a window
       completes. The tile bench's ``burst`` run catches the same mutant at
       the tile.
   * - top 91
     - a bank slot written without its beat strobe
     - The tile's input register loads only on the strobe and the write bank
       changes only on the last beat, so the extra write repeats the beat
       that the slot already holds.
   * - top 102
     - lost reset of a backward read stage
     - The stage clears itself after three cycles in reset, and the shortest
       core reset keeps every tile in reset for at least three cycles. The
       tile bench's ``burst`` run catches the same mutant at the tile.

These are listed as weaknesses of the benches, not removed. Each reason rests
on reasoning and scratch runs, not on a proof.

Survivors taken up again
------------------------

Each of the five survivors now has a proof that it cannot change a port of
the level where it was drawn. ``tests/cases/mutants/mutate.py`` writes the
mutated unit from the RTL at the line that ``mutants.csv`` names and stops
when that line no longer holds the expected text. In every proof the registers
start at 0, as in the mutants check's own proofs, the clock gates use the ICG
model of the testbench folder under ``multiclock on``, and ``test_mode`` is
held at 0. Every proof file holds at least one task on a bad input that must
fail, and ``make mutant-proofs`` runs every task of every proof:

.. code-block:: text

   make mutant-proofs MUTANT_PROOFS_DIR=<scratch folder>

Top 102 and top 91 are miters of the unit as written and the unit with the
mutation, solved by ``abc scorr; pdr``. Top 90 and tile 98 rest on a count
over a whole window (the dealer deals 80 beats before it comes back to a tile,
and a store entry is written again before it is read), which PDR did not find
on the whole miter in 15 and 30 minutes. Each of them is split. An invariant of
the unit as written is proved first by k-induction (``smtbmc yices``) over
enough steps to span a window. The miter is then proved by PDR with that
invariant as an assumption. The assumption names only ports of the unit as
written, so the two tasks together cover the unit in its place. In the
induction tasks the clock toggles at every step, because a clock that stalls
would let the induction hold an unreachable state for as long as it likes, and
a step is then half a cycle.

.. list-table::
   :header-rows: 1

   * - level and number
     - task
     - what the task proves
     - result
     - bad input, which must fail
   * - top 102
     - ``proof``
     - the window controller of tile 10 with and without the mutation, fed
       through the top's reset pipeline and the tile's reset register, with
       ``core_rst_n`` sampled low at three edges or more and every other
       input free, has matching outputs
     - PASS, PDR at frame 30 in 1 s
     - a core reset of two edges: FAIL at step 157
   * - top 91
     - ``proof``
     - the tile with its branch-metric, ACS and LLR units cut out, so that
       their inputs are compared and their outputs are shared inputs of both
       tiles, every tile input free, has matching outputs
     - PASS, PDR at frame 303 in 581 s
     - slot writes that ignore the bank: FAIL at step 9
   * - top 90
     - ``spacing``
     - tile 10's window controller as written, behind the top's reset
       pipeline and dealer, with the core reset and the credit returns free,
       completes a window only while its forward pass is idle or in its last
       step, and its pending flag never rises
     - PASS, induction at 170 steps (85 cycles) in 24 s
     - a dealer that steps two tiles at a time: FAIL at step 160
   * - top 90
     - ``proof``
     - the window controller with and without the mutation, every input
       free, has matching outputs while a window completes only as
       ``spacing`` proves
     - PASS, PDR at frame 371 in 177 s
     - a forward pass that ignores its last step: FAIL at step 163
   * - tile 98
     - ``store``
     - the window controller as written, every input free, never reads a
       store entry between a reset and the next write of that entry (the
       entry is a free constant, so the proof holds for each of them)
     - PASS, induction at 264 steps (132 cycles) in 43 s
     - a backward pass that starts a cycle earlier: FAIL at step 172
   * - tile 98
     - ``control``
     - the window controller with and without the mutation, every input
       free, has matching outputs except ``store_write``, and the mutant adds
       a store write only in the cycle after a reset cycle
     - PASS, PDR at frame 1 in 0 s
     - a lost reset of ``store_read``: FAIL at step 171
   * - tile 98
     - ``regfile``
     - two register files whose store writes differ as ``control`` proves
       and whose reads meet no entry that ``store`` excludes have matching
       outputs, and their stores differ only in such entries
     - PASS, PDR at frame 6 in 360 s
     - the same without the condition on reads: FAIL at step 5
   * - tile 2
     - ``tile_2_forward.py``
     - the model's forward recursion under the tie rule as written and under
       the mutant rule reaches no pair of states whose metrics differ, or
       whose survivors differ at a state less than 63 above the best, for
       any of the 32 taps
     - PASS, every tap closed without a difference, at most 1,032,418
       pairs and depth 57
     - the upper symbol at every tie: a difference at the first step for
       taps -16, 3 and 15
   * - tile 2
     - ``llr``
     - the LLR unit, given the same inputs except for survivor bits of
       states whose metric is 63, and a metric of 0 for some state, has
       matching outputs
     - PASS, PDR at frame 5 in 14 s
     - survivor bits that also differ at a metric of 62: FAIL at step 4

The three tasks of tile 98 cover the window controller and the register file
together, and the other units of the tile take their inputs from these two
alone, so the tile's ports match. The cut tile of top 91 is sound for the same
reason: two tiles whose datapath inputs match in every cycle also have
matching datapath outputs. Top 91 holds only in functional mode. With
``test_mode`` free the proof fails in 5 cycles: the open clock gates load the
beat registers without a strobe, and the mutant's slot then takes a beat that
the original does not.

Tile 2 takes the upper symbol when both symbols of a subset lie at a distance
of exactly 64, where both branch metrics saturate at 63, so only the survivor
bit of the state that the tie decides can change. For each tap,
``tests/cases/mutants/tile_2_forward.py`` visits every pair of normalized
forward metrics and survivor bits that a pass reaches from its start under
both rules, until no new pair appears. It checks its vectorized step against
the model's ``add_compare_select`` at every depth. The mutant splits a
survivor in 73,774 of the transitions visited, always at a state 63 above
the best, and only at taps that are multiples of 4, since a tie at 64 needs
the tap times an odd symbol to be a multiple of 4. The
``llr`` task shows on the RTL that such a survivor changes no LLR: every path
through that state is at least as long as the path into the same symbol from
the state at 0, since a branch metric is at most 63. The forward half of this
answer rests on the model, which the benches hold bit-exact with the RTL, and
not on a proof of the RTL's forward units. A miter of the forward
branch-metric unit and ACS with and without the mutation did not get past
five steps of BMC in 15 minutes (``smtbmc yices``), and PDR stalled at frame
5, so that half stays on the model. The backward units and the backward
branch metrics that the LLR unit reads are not touched by the mutation.

The mutants check of the sign-off is not changed by these proofs, since its
own proof of each mutant gives up after about a minute. Its scores stay at
29/30 and 19/20 for the tile and 30/30 and 17/20 for the top.

``make mutant-proofs`` ran from the working tree on top of c526222 and took
33 min 19 s for all five proofs, their failing tasks and the forward search. The
SBY tasks ran one after another, with two processes for an induction task, and
the forward search ran on three processes.

.. list-table::
   :header-rows: 1

   * - level
     - survivors before
     - proved
     - left
   * - tile
     - 2, 98
     - 2 (forward half on the model), 98
     - none
   * - top
     - 90, 91, 102
     - 90, 91, 102
     - none

Reset guard of the assertions
-----------------------------

Registers hold their power-up values until a reset reaches them, so the
assertions of eight units wait for a clock edge in reset. The same block stood
in each of them, and the duplicate report paired the copies 27 times (46
pairs in ``rtl/`` in all). The block is now one simulation-only module,
``snook_reset_seen``, instantiated under ```ifndef SYNTHESIS`` in each unit,
and the report finds 31 pairs in ``rtl/``, one of them between two guards.
The top's ``strobe_out_of_reset`` check now waits in the same way, on
``dealer_rst_n``, and moved to ``g_strobe_check[i]``. Its guard must sit in
the same ```ifndef`` block as the assertions: a block that holds the instance
alone fails the design check (``rtl/tool_switches``).

The new file is in the file lists of ``designs/snook_tile.json`` and
``designs/snook_sod.json``, since the bench and the mutants check elaborate
the simulation-only blocks. The flow reads the same lists with ``SYNTHESIS``
defined, where nothing instantiates the module.

The netlists were shown to be unchanged by running the flow's synthesis
(``do-yosys-canonicalize do-yosys``, ``NUM_CORES=1``, the flow's
``DONT_USE_CELLS``, the routed tile's LEF as ``TILE_VIEWS``) on the RTL of
4c03572 and on the changed RTL, in a scratch work folder:

.. list-table::
   :header-rows: 1

   * - level
     - ``1_2_yosys.v`` before and after
     - SHA-256
   * - tile
     - identical, 3,126,258 bytes
     - 70a9f31c...
   * - top
     - identical, 669,684 bytes
     - 3f74fcd8...

``signoff run signoff/NAME.toml --only lock,design,bench,goals`` then passed
lock, design and bench at both levels (tile 10 of 10 items, top 13 of 13,
bench_cycles 11,288 and 1,030). Goals failed at both levels on
``die_area_um2``, which a run without a layout does not measure.

The tile's mutants check was run again on the changed RTL
(``--only lock,design,bench,mutants``, one thread, 260 s). It drew the same
51 mutants with the same verdicts as the last tile run, 29 of 30 over all
modules and 19 of 20 in control, with survivors 2 and 98, so the guard moved
no mutant. With tile 0 held in reset ten cycles longer than the other tiles
in a scratch copy of the RTL, the top's workload run stopped on
``g_strobe_check[0].strobe_out_of_reset`` at 72 ns, after the first reset, as
the check should.

Release 2.0
-----------

The sign-off command's mutant check ran on the patched RTL with the 2.0
bench and vectors (``signoff/snook_tile_v2.toml``, the recorded sign-off
run of the tile): 29 of 30 caught in all modules and 19 of 20 in control,
with one more proved equivalent. The survivors are 2 and 98, as in 1.x,
and their proofs still apply, since the forward branch-metric unit and the
window control are unchanged. The top's run on the patched RTL
(``signoff/snook_sod_v2.toml``) read 30/30 and 17/20, with the survivors
90, 91 and 102 of 1.x.

A first run left mutant 7 too, a saturated backward metric for u = +1
read as 62. The 1.x vectors catch it through the tie windows, where the
62 decides a backward compare. Under 2.0 those windows fall in the stored
span, where the stored survivor replaces the compare, and the mutant then
changed no LLR of the 2.0 vectors. The 2.0 sweep set now carries, in the
tie windows' slots, quiet windows with one burst in the warm-up (samples
L+18 to L+21), at taps -4 to -16, where u = +1 and u = -7 tie at 63 in a
backward compare; ``tap_sweep`` catches the mutant there.

None of the 30 drawn mutants falls in the lines that 2.0 adds, so
``make eco-tile-bench-mutants`` (``eco/tile/bench_mutants.sh``) mutates
them by hand, one at a time, and builds the 2.0 tile bench on each copy.
Every one must fail the bench on LLRs alone, and the check fails on the
unchanged RTL (``--unchanged``), where the bench passes:

.. list-table::
   :header-rows: 1

   * - mutation
     - ``tap_sweep``
     - ``full_rate``
   * - ``store_read`` held at 1 in the select
     - 20 LLR errors
     - 20 LLR errors
   * - survivor bit inverted
     - 20 LLR errors
     - 20 LLR errors
   * - survivor bits of two states swapped
     - 20 LLR errors
     - 20 LLR errors
   * - bits from ``store_read_data`` (review D3)
     - 20 LLR errors
     - 20 LLR errors
   * - bits 23:20 of ``store_next``
     - 20 LLR errors
     - 20 LLR errors
   * - none (``--unchanged``)
     - passes, so the check fails
     - passes

The bench stops at 20 errors. ``make eco-tile-bench-released`` runs the
2.0 bench on the released RTL, which behaves as ``store_read`` held at 0,
and it fails there too.
