Whole sign-off run on the final layout
======================================

``make signoff SIGNOFF_ARGS=--record`` ran on a clean checkout of commit ``8565140`` with an empty build
folder, from 00:43 to 03:24 on 24 December (the command itself from 00:50 to 03:15), beside a CI run. It rebuilt the layout (flow run of 00:49,
the same figures as the flow run of 00:36 from commit ``8bf6929``: setup +8.7 ps at SS, hold +6.5 ps at FF,
0 router markers, 127,285 cells), wrote the hand-off views, ran every check of the sign-off command with
``-j 4`` (patience 3), then the own checks and the hand-off pages. ``signoff/pending`` was empty.

The command's lines, with the run's time in seconds:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 45 s
   PASS  design       14 of 14 items passed, 46 s
   PASS  structure    7 of 7 items passed, 63 s
   N/A   antenna      the kit has no antenna rules
   PASS  bench        16 of 16 items passed, 362 s
   PASS  coverage     3 of 3 items passed, 369 s
   PASS  placement    4 of 4 items passed, 796 s
   PASS  gatesim      24 of 24 items passed, 1357 s
   PASS  crossings    9 of 9 items passed, 1757 s
   PASS  equiv        6 of 6 items passed, 1856 s
   PASS  rtl          7 of 7 items passed, 1878 s
   PASS  lvs          7 of 7 items passed, 1884 s
   PASS  power        3 of 3 items passed, 2584 s
   PASS  grid         7 of 7 items passed, 2684 s
   PASS  parasitics   3 of 3 items passed, 2986 s
   PASS  electrical   19 of 19 items passed, 2986 s
   PASS  slack        72 of 72 items passed, 2990 s
   PASS  corners      14 of 14 items passed, 2990 s
   PASS  ir           2 of 2 items passed, 3088 s
   PASS  mutants      2 of 2 items passed, 3594 s
   PASS  drc          3 of 3 items passed, 3614 s
   PASS  macros       11 of 11 items passed, 5473 s
   PASS  exceptions   3 of 3 items passed, 8035 s
   PASS  constrained  26 of 26 items passed, 8036 s
   PASS  clocks       21 of 21 items passed, 8036 s
   PASS  sdc          30 of 30 items passed, 8037 s
   PASS  routing      5 of 5 items passed, 8699 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS auklet_dir: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

This is the first SIGNOFF PASS of the block. Setup and hold pass in ``func``, ``bist`` and ``shift`` at SS,
TT and FF with extracted parasitics and 5% OCV:

.. list-table::
   :header-rows: 1

   * - mode
     - setup SS / TT / FF (ps)
     - hold SS / TT / FF (ps)
   * - func
     - +18.2 / +150.2 / +217.2
     - +20.6 / +12.2 / +6.3
   * - bist
     - +18.2 / +150.2 / +217.2
     - +20.6 / +12.2 / +6.3
   * - shift
     - +3,937.8 / +4,192.6 / +4,321.1
     - +9.7 / +9.2 / +6.0

Other figures of the run: static IR drop 1.98% on VDD and 2.00% on VSS (14.0 mV), power 269.9 mW at the
typical corner (216.2 mW of it in the macros, the typical views' 108.2 mW with the specification's 108 mW
added, record "Power breakdown of the sign-off workload"), 0 DRC violations beyond the 126,305 stock
markers on 179 of 891 windows, 1.40 m of signal wire, coverage 99.46% of lines and 98.77% of branches, mutants 100% and 100%.
The SRAM timing and power rest on typical-only views, so their paths, the power and the IR drop are
estimates.

The constraint audits (``sdc``, ``constrained``, ``exceptions``) had not reported in the whole run of the
19:25 layout before that session ended. Here the ``func`` and ``bist`` audits at SS took about 55 minutes
each (01:39 to about 02:35) and the ``shift`` audit about 42 minutes after them (02:21 to 03:03). The audit searches from and
to each of the 731 ports one at a time, before and after the path exceptions, at about two seconds a search.

Notes of the command worth keeping in mind:

- ``rtl``: 290 of 57,141 compare points (the TST's ack counters) rest on 20,000 random cycles and are not
  proved; ``make equiv`` and sign-off's ``equiv`` compare the routed netlist with scan_en low only.
- ``drc`` reads a fifth of the die's windows. A second draw (``--only drc --seed 2`` on the same GDS, 1,306 s)
  passed on another 179 windows, with 122,835 stock markers.
- ``record`` wrote 18 figures to ``runs/signoff.csv``, which later runs compare within 2%. The file is
  written by ``signoff run --record`` and is committed as written.
- ``levels``, ``faults``, ``rebuilt`` and ``frozen`` had nothing to judge, and the kit has no antenna rules.

All 15 steps of ``make signoff`` passed: the flow, the views, the sign-off command, the own checks (route
figures, floorplan and scan, macros and supplies, Vt mix, collars, port buffers, scan shift of 16 chains,
four-state reset, clock switch, 4-bank throughput, equivalence) and the hand-off pages. The CI steps on a
clean clone of commit ``4173c21`` (empty HOME) passed 14 of 14 in 21 minutes.
A clean clone of commit ``c45a7ee``, with this run's record, passed them again, 14 of 14, in 18 minutes.
