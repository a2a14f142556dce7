Power by unit before clock gating
=================================

Release 1.1 clocks every macro and every flop in every cycle. Before we gate clocks we need its power by unit,
the share of macro clock edges at which ``ce_in`` is low, and the power of a light bench run and of BIST, so
that the gated layout can be held against the same tables. ``make power_units`` now writes them for the
current build, and ``make power_compare`` renders two of its summaries side by side.

All figures below are of the release 1.1 layout (run record "Release 1.1 run", commit ``b5d628e``), at the
typical corner with the TT SPEF of that run's sign-off folder. The macros' power rests on typical-only SRAM
views and on the specification's 4 and 1.5 mW a macro, so every total here is an estimate.

How the tables are made
-----------------------

- Sign-off's per-instance power of the sustained workload holds the Liberty power of each instance only.
  Its 161.95 mW plus the specification's 108.0 mW (24 x 4 and 8 x 1.5 mW) give the report's
  ``power_mw`` of 269.95 mW and ``macro_power_mw`` of 216.18 mW exactly, and the script checks both.
- For other runs, ``tools/power_sim.sh`` simulates the routed netlist (``final.v`` with the kit's cell
  models and the bench's SRAM models) on the bench's plusargs from ``design.json``, with no cell delays and
  every register and SRAM word at 0 from the start, and writes a SAIF of the DUT's nets over the whole run.
  From X, the output valids went unknown in the footprint, cases and BIST runs.
- ``scripts/power_units.tcl`` reads the routed DEF, the TT LVT and SLVT libraries and the kit's SRAM views,
  the TT SPEF and the port environment of ``constraints/common.sdc``, gives every one of the 511,223 pins its
  net's activity (it fails if one is left out), and writes the power of each instance. The
  specification's figures are then added as sign-off adds them.
- ``scripts/power_units.py`` places each instance in a unit. 18,849 instances carry a unit in their
  name (flops, macros, collar flags, clock tree, port buffers). The 97,032 cells that synthesis and repair
  named without hierarchy are shared among the units of the pins that they drive, through chains of such
  cells. The gate that drives an SRAM input, with its buffers, counts as the collar's input mux (3,591
  cells). Logic ahead of a mux goes to the registers that drive it, because a mux passes bank data and BIST
  data alike. Repair buffers are placed by the same rule and not given a row of their own. They carry
  6.80 mW of the workload, and the summary gives that figure on its own line. A cell that drives a clock
  pin is part of the clock tree. The gate ahead of the tree's root delay is part of the clock switch.

Sign-off's activity through our analysis gives 269.34 mW, 0.23% below sign-off. Sign-off's SRAM views count
0.52 mW of switching at the macro outputs, which the kit's views, with a clock-edge arc to ``rd_out``, do
not give. Our own workload simulation gives 269.49 mW, 0.17% below. It accepted 29,149 requests in 16,445
cycles (1.815 a cycle), against sign-off's 28,866 in 16,359 (1.802), because the bench draws its traffic
differently in the other simulator. The target fails beyond 1% and 3%.

Power by unit
-------------

Averages over the whole run, resets and the initialisation walk included, in mW.

.. list-table::
   :header-rows: 1

   * - unit
     - workload, sign-off
     - latency (lightest)
     - BIST
   * - TST
     - 8.82
     - 5.19
     - 5.51
   * - bank 0 to bank 7, each
     - 3.16 to 3.49
     - 2.43 to 2.53
     - 2.68 to 2.79
   * - banks, together
     - 26.41
     - 19.78
     - 21.70
   * - ingress (3)
     - 2.90
     - 1.56
     - 1.69
   * - egress
     - 1.81
     - 0.49
     - 0.64
   * - AXI4-Lite slave and registers
     - 0.14
     - 0.14
     - 0.15
   * - BIST controller
     - 0.06
     - 0.05
     - 0.07
   * - BIST collars (32)
     - 0.89
     - 0.21
     - 4.73
   * - clock switch, divider and resets
     - 0.04
     - 0.04
     - 0.04
   * - clock tree
     - 12.07
     - 12.07
     - 12.07
   * - port buffers, scan latches and gates
     - 0.63
     - 0.02
     - 0.09
   * - fakeram_256x128 (24), views
     - 81.30
     - 80.59
     - 80.77
   * - fakeram7_256x32 (8), views
     - 26.87
     - 26.86
     - 26.91
   * - macros, the specification's figures
     - 108.00
     - 108.00
     - 108.00
   * - total
     - 269.95
     - 255.01
     - 262.38

The fill, tap and end-cap cells draw nothing, and no cell was left unattributed. The clock tree does not
move between runs, and the SRAM views move by less than 1%, because both are charged on every clock edge.
The bank rows hold the bank's stage of the BIST broadcast bus, whose flops are named in the bank.

Macro clock edges with ce_in low
--------------------------------

``ce_in`` comes from registers and settles well before the next edge, and the runs have no cell delays, so
the share of time that it is low is the share of clock edges at which it is low. The workload column is
taken from sign-off's own activity, the others from our simulations.

.. list-table::
   :header-rows: 1

   * - macros
     - workload
     - latency
     - BIST
   * - tag (8 x 256x128)
     - 65.8%
     - 86.3%
     - 36.4%
   * - sharer (16 x 256x128)
     - 67.0%
     - 99.3%
     - 46.4%
   * - waiter (8 x 256x32)
     - 97.8%
     - 99.8%
     - 50.6%
   * - all 256x128
     - 66.6%
     - 95.0%
     - 43.1%
   * - all 32
     - 74.4%
     - 96.2%
     - 45.0%

Our workload simulation gives 66.4% and 97.5% for the two macro types.

The lightest run
----------------

We ran every bench entry but the workload's on the routed netlist and took the average power of each. All
finished in 5 to 30 s of simulation.

.. list-table::
   :header-rows: 1

   * - run
     - cycles
     - power (mW)
   * - latency
     - 2,181
     - 255.01
   * - cases
     - 37,627
     - 255.62
   * - races, seed 3
     - 5,967
     - 255.87
   * - evict, seed 4
     - 16,257
     - 256.64
   * - capacity
     - 10,109
     - 258.54
   * - random, seed 7
     - 5,395
     - 259.56
   * - resets, seed 6
     - 5,847
     - 260.14
   * - bist
     - 5,221
     - 262.38
   * - errors, seed 5
     - 3,045
     - 263.11
   * - footprint
     - 10,367
     - 269.04
   * - testmode
     - 5,725
     - 202.37

The testmode run draws least, but ``test_mode`` is high for 43% of it and the root then carries the 100 MHz
scan clock, so it measures scan mode rather than light traffic. We took the latency run, the lightest in
functional mode, and the target runs it with BIST by default (``POWER_RUNS``). Cases and races lie within
0.4% of it.

Times
-----

Two runs of ``make power_units`` took 5 min 57 s and 5 min 35 s with 4 threads: the three simulations 53
and 40 s (workload 30 and 22 s, latency 4 and 3 s, BIST 10 and 8 s), four power sessions side by side 292 and
283 s, and the tables 12 s. The second run, from the committed scripts, wrote both summaries again unchanged.
The twelve candidates took 3 min of simulation and three sessions of 11.5 min.

The target was seen to fail on a missing sign-off folder (``no file .../report.json``), on an instance table
with a line of spaces (``instances.tsv:1000: unparsed line``), on a SAIF line with an unknown field, on a
figure of sign-off's activity that is no number, and on an activity file that left 301,788 pins without
activity.

Not done
--------

- Glitch power: every run is without cell delays.
- The BIST window alone. The BIST figure averages the whole run of 5,221 cycles, of which March C- takes
  2,716, and the rest is reset, traffic and the walk.
- Slow and fast corners, and a TT extraction of our own: the TT SPEF comes from the sign-off folder, so the
  target needs a sign-off power run of the same layout.
- The attribution of unnamed logic is a rule of thumb. Logic that computes a unit's registers counts in that
  unit, so the TST row holds the update logic fed by the banks, and shared decode is split by load count.
