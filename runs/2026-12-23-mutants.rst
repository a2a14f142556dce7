Mutant survivors and the scan shift check
=========================================

The function sign-off on the first complete RTL left five survivors (see the run record "Function sign-off on
the first complete RTL"). The RTL has moved since, and the same draw on the current RTL, before any bench change,
left two of them:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 522 s
           note: survivor 6 (all): rtl/mbist_ctrl.v:44: 'element == 3'd3' stuck at 0 in '(element == 3'd3) | (element == 3'd4)', in the logic of u_mbist.descending
           note: survivor 92 (control): rtl/auklet_dir.v:69: core_rst_n stuck at 0 in 'core_rst_n | test_mode', in the logic of u_clock_switch.rst_n

Neither the draw nor the RTL was changed. Each of the five places got a test in one of the existing runs, so the
bench still has 12 runs, and all 12 take 4 s of simulation together.

Tests
-----

- March order (``test=bist``). In this run the 256x128 macro model gives the tag macros of banks 1 and 3 an
  idempotent coupling fault with its aggressor at a higher address than its victim. A rising aggressor sets the
  victim in bank 1, which only the third element (descending, r0 w1) finds. A falling aggressor clears the
  victim in bank 3, which only the fourth element (descending, r1 w0) finds. Both sit on reserved tag bits that
  traffic only writes as zero, so the traffic before and after BIST is unaffected. The run now expects
  ``BIST_FAIL`` = 0x00001010 and ``STATUS[3]``. The fault-free BIST in ``test=cases`` checks ``BIST_FAIL`` = 0.
- Clock switch reset (``test=testmode``). After test_mode falls, the switch keeps scan_clk on the root until its
  scan side has closed, two scan_clk falling edges later. The edge probe now accepts only scan_clk edges in that
  window, while the initial credits are still being returned. With the reset term stuck, the switch jumps to
  core_clk at once and the credit outputs change on a core_clk edge 5 ns after test_mode fell.
- Victim slots (``test=evict``). In every bank four evictions are held open with victim acks due after 60, 160,
  260 and 360 cycles. A read and an acquire that each need a fifth victim must get retries, and an acquire of
  each victim must be answered after its own victim's ack and within 60 cycles of it. Each of these acquires
  evicts a line of its set, so a freed slot is taken again while the others still wait behind entries of other
  lines.
- Write data first (``test=errors``). Two CONTROL writes send the data three and four cfg_clk cycles ahead of the
  address. ``cfg_wready`` must stay low while the data waits, no response may come before the address, and the
  write must take effect (a counter clear, and a zero-strobe write that changes nothing).

Results
-------

.. list-table::
   :header-rows: 1

   * - draw
     - before
     - after
   * - all (bar 85%)
     - 29 of 30 (96.7%), survivor 6
     - 30 of 30 (100%)
   * - control (bar 70%)
     - 19 of 20 (95%), survivor 92
     - 20 of 20 (100%)
   * - lines (bar 90%)
     - 99.43%
     - 99.43%
   * - branches (bar 90%)
     - 98.73%
     - 98.73%

The after run used the same command, ``signoff run signoff/auklet_dir.toml --only bench,coverage,mutants
-j 4`` (bench 140 s, coverage 141 s, mutants 511 s). A first version of the victim slot test ran in bank 2 only and
moved the random traffic that follows it, which let survivors 25 (``victim_owner[i] == release_id`` stuck at 1)
and 109 (``~room`` stuck at 0 in ``acquire_retry``) through. Both had been caught by chance in that traffic. The
test now runs in every bank, checks the acquire retry with four victims outstanding, and sends a read of the
second victim after the first slot is freed, and catches both directly.

The three places that the current draw no longer picks were checked with hand-made mutants in a scratch copy of
the RTL, built with the bench before and after the change (every run of each):

.. list-table::
   :header-rows: 1

   * - hand mutant
     - bench before
     - bench after
   * - victim slot not freed by the last victim ack
     - caught (workload, races, evict, footprint, cases)
     - caught
   * - victim slots valid from reset
     - caught
     - caught
   * - free slot chosen among valid ones too
     - caught (evict, footprint)
     - caught
   * - victim owner recorded as entry 0
     - caught
     - caught
   * - ``wait_on`` of a blocked request off by one entry
     - caught (workload, evict, footprint)
     - caught
   * - ``wait_on`` of a port 1 request taken from port 0
     - caught
     - caught
   * - a waiting entry wakes at once
     - caught
     - caught
   * - ``cfg_wready`` ignores the write-data full flag
     - missed
     - caught (errors)
   * - write-data full flag stays set after a write
     - caught (errors)
     - caught

Scan shift on the placed layout
-------------------------------

``tools/scan_shift.sh`` writes the netlist of a layout database with the router, checks that the chain file
names exactly the netlist's scan flops, and simulates a shift of a random pattern through all 16 chains in four
states from X, with the platform's cell models, the bench's macro and clock gate models, and no cell timing.
test_mode is raised after a reset of the clock switch, and core_clk keeps running, so a flop left on the core
side shifts at the wrong rate. Each chain's scan_out must carry the pattern delayed by the chain's length in
cycles and with its polarity, both taken from the chain file.

On ``8_place.odb`` of 13:31 with its chain file, the whole check took 15 s, of which the simulation took 10 s,
and every chain passed (chains 0 and 1 with 979 flops, inverted, the others with 978, true). The placement was
run again at 17:15 with the scan outputs gated by test_mode and the lockup latches named in a seventh column of
the chain file. The check took 7 s on it:

.. code-block:: text

   scan_shift: 16 chains of 1071 to 1072 flops, 1168 shift cycles
   chain  0: pass, 1072 flops, 1072 cycles, true
   chain 15: pass, 1071 flops, 1071 cycles, inverted
   scan_shift: PASS, 16 chains

Every SDFH flop passes the shifted value through QN, so a chain of odd length is inverted. Chains 7, 8 and 9
and 11 to 15 begin on the cfg_clk branch and pass a lockup latch into the core_clk branch, which adds no cycle,
as expected.

To see the check fail, the SI pin of position 499 of chain 5 was moved in a copy of the 17:15 netlist from the
QN of position 498 to the QN of position 497, so the chain skips one flop:

.. code-block:: text

   chain  5: FAIL, expected 1072 cycles, true; seen 1071 cycles, inverted; first mismatch at cycle 1072 (1 for 0)
   scan_shift: FAIL, 1 of 16 chains

The script also exits with 1 on a missing layout, on an unparsed chain file line (``0 4 foo core``), and on the
synthesized netlist, whose flops are not scan flops yet.

BIST map
--------

``scripts/bist_map.py`` writes ``doc/handoff/bist_map.rst`` from the DEF's macro and collar instances, the
RTL's ``NUM_BANKS`` and collar wiring, and the bench's BIST figure (2708 cycles). The committed file comes from
the DEF of 17:15. On a DEF with one waiter macro removed it fails with ``31 macros in build/bad_map.def for 8 banks of 4``.

Open
----

- The BIST fault is chosen by instance name in the macro model (``g_bank[1]`` and ``g_bank[3]``, tag), so a
  renamed bank or collar instance switches the fault off. The BIST run then fails on ``BIST_FAIL`` = 0 rather
  than passing silently.
- The run was not repeated on the gate-level netlists. The fault option reads only the run's plusargs and
  ``%m``, which the netlists keep.
- ``rtl/dir_bank.v:614`` (a bounce on a line in transition without a victim hit) and the counter saturation
  branches stay uncovered.
- The scan shift simulation has no cell or wire delays, so it shows the chains' connections, lengths and
  polarities, not the hold races between the clock branches that the lockup latches are there for. That is
  left to timing in the shift mode.
