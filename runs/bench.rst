Benches and workload figures
============================

``signoff run signoff/snook_sod.toml --only lock,design,bench,goals`` at
commit 274d67c (``WINDOW_LEN`` 64), with the top bench's nine runs and the
tile bench's seven runs both passing.

.. code-block:: text

   PASS  bench        13 of 13 items passed, 34 s
   PASS  goals        4 of 4 items passed, 0 s
           pass throughput_shortfall: 0 (at most 0)
           pass latency_margin_cycles: 12 (at least 0)
   figures: bench_window_length=64 bench_soft_symbols=6144
            bench_measured_cycles=480 bench_worst_latency_cycles=158

The workload run offers one beat in every cycle. Over six tile periods of
L+16 = 80 cycles in steady state, 6,144 soft symbols left the output, 12.8 a
cycle, which is exactly 16L/(L+16). The worst latency from the last beat of a
window to its position 0 was 158 cycles, against the limit of 2L+42 = 170,
and equals the 2L+30 of the interface specification.

The nine top runs took 8 s of simulation together and the seven tile runs
under 1 s, within the bench limit of 40 s.

Not run at this commit: coverage (it joins CI at RTL freeze), gate-level
simulation and every check after placement.
