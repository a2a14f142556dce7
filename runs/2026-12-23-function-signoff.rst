Function sign-off on the first complete RTL
===========================================

The sign-off command ran the function group on the RTL and testbench of the first complete landing, with
``--only lock,design,bench,coverage,mutants`` and 4 cores, in 11 minutes 47 seconds.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 22 s
   PASS  bench        16 of 16 items passed, 156 s
   PASS  coverage     3 of 3 items passed, 163 s
   PASS  mutants      2 of 2 items passed, 704 s
   figures: bench_requests_per_cycle=1.802 bench_uncontended_latency_cycles=6 bench_bist_cycles=2708

Five mutants survived, within the bars. Each needs a better test, and none has one yet:

.. list-table::
   :header-rows: 1

   * - survivor
     - place
     - why the bench misses it
   * - 5
     - ``mbist_ctrl`` March element decode (``descending``)
     - every macro model is fault-free, so a wrong address order still passes
   * - 27
     - ``dir_bank`` victim slot clear value
     - no run fills the four victim slots and then reuses a freed one while a bounce is due
   * - 93
     - ``auklet_dir`` clock switch reset (``core_rst_n | test_mode``)
     - the bench cannot see the switch's stages, and glitch freedom rests on a unit check
   * - 106
     - ``dir_tst`` ``wait_on`` mux
     - waiters that wait on an entry of another line are rare in the directed runs
   * - 107
     - ``dir_cfg`` write-data full flag
     - the AXI4-Lite master never sends the data phase ahead of the address phase

The 4-bank build of the same bench, run outside the sign-off command, measured 1.343 requests a cycle against
the 1.2 required.
