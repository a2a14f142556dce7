Routed connectivity and the clock switch crossing
=================================================

Two checks of the routed layout were weaker than the requirements and the specification ask. CI could not
fail on an open or unrouted net, and the wires between the clock switch's two sides had no maximum delay.
This record gives both fixes, the runs that show each check failing on a bad input, and the whole sign-off
run on the resulting layout.

Connectivity after every routing stage
--------------------------------------

Commit ``2d27d03``, which moved the routed stages to written and read parasitics, also dropped the router's
wiring check from detailed routing and its figure from ``scripts/check_route.py``, with no reason given and
nothing in their place. From then on nothing that CI runs could see an open net. The router's DRC check
reports spacing and shorts only, the floorplan check skips a net without a wire, equivalence and scan shift
read the logical netlist, and CI's sign-off run reads no routing. Both ECO stages destroy and route again the
wires of every net they touch (2,724 nets in the shift ECO of this layout).

The fix runs the router's own wiring check after detailed routing, after the shift and functional ECO stages,
and after the final stage, which places the fillers among the wires. It counts opens, dead ends and nets with
pins but no wire. OpenROAD has no such command, so it stands in a hook in ``tools/`` that the four stage
scripts source. Each stage prints the count as ``wiring_faults``, and ``check_route`` fails when any of the
four stages has a fault, or has no such figure, unless ``signoff/pending`` lists ``routed_wiring``.

Failing on a bad input. The wire of one signal net (``_005000_``, a queue slot register's output in bank 2)
was removed from the routed database of detailed routing, and the hook run again. It counted 0 faults before
and 1 after, an open at the net's M1 pin at (236.158, 179.415) um; the router's lines are in
``tools/README.rst``. ``check_route`` on a copy of the runs file whose two ECO lines carry that count:

.. code-block:: text

   PASS wiring_faults of detail_route 0
   FAIL wiring_faults of shift_eco 1 (not listed as routed_wiring)
   FAIL wiring_faults of eco 1 (not listed as routed_wiring)
   PASS wiring_faults of final 0

exit status 1. On the layout itself every stage reads 0 faults, and the check takes under a second a stage.

The clock switch crossing
-------------------------

The specification's section "Timing budgets" bounds the crossing between the switch's two sides by a maximum
delay with no hold check. In every mode the case analysis holds one side closed and ``test_mode`` constant, so
these wires carried constants and were timed nowhere: the scan side's first stage and enable latch into the core
side's first stage, the core side's two stages into the scan side's first stage, and ``test_mode`` into both
first stages. The switch's handover rests on each first stage seeing the other side within a period of its own
clock.

``constraints/switch.sdc`` defines both clocks at their ports, holds neither side, and bounds the six paths at
400 ps with clock latency ignored, as for the reset pins: about half a core period, which leaves each first
stage most of a period of its own clock to settle. ``test_mode`` is given a zero input delay against
``core_clk`` so that its paths start at the pin. ``make switch_crossing`` reads the routed database and the
ECO stage's extraction in one session a corner, times each of the six paths, and fails when one is missing,
is not bounded by the maximum delay, or has negative slack. It is among the own checks of CI and of the full
sign-off run. Only setup is read, so the sessions check no hold on these paths.

.. list-table::
   :header-rows: 1

   * - path
     - arrival SS (ps)
     - slack SS (ps)
     - arrival FF (ps)
     - slack FF (ps)
   * - ``a_stage1`` to ``b_stage1``
     - 92.3
     - +288.6
     - 48.8
     - +342.6
   * - ``a_stage2`` to ``b_stage1``
     - 78.5
     - +302.4
     - 43.6
     - +347.8
   * - ``b_stage1`` to ``a_stage1``
     - 112.3
     - +277.5
     - 64.7
     - +332.9
   * - scan-side enable latch to ``a_stage1``
     - 150.1
     - +251.7
     - 80.3
     - +317.3
   * - ``test_mode`` to ``a_stage1``
     - 285.4
     - +104.4
     - 179.6
     - +218.0
   * - ``test_mode`` to ``b_stage1``
     - 288.6
     - +92.3
     - 165.7
     - +225.7

``test_mode`` is the latest. Its port buffer drives 8 loads at 114 ps of slew, and two repair buffers of its
fanout tree follow before the switch's input gates (62, 73 and 99 ps at SS). Placement read 117 ps to
``a_stage1`` at SS, before the repairs.

Failing on a bad input. With the bound set to 250 ps in a copy of the SDC, the check failed at SS:

.. code-block:: text

   FAIL SS test_mode -> u_clock_switch.a_stage1$_DFF_N_/D arrival 285.4 ps slack -45.6 ps
   FAIL SS test_mode -> u_clock_switch.b_stage1$_DFF_NP0_/D arrival 288.6 ps slack -57.7 ps
   switch crossing at SS: 2 failures

The clock switch's root pulse check (``make clock_switch``) still draws random cell delays rather than the
layout's, and has no metastability model.

Sign-off run of ``d2184f2``
--------------------------

``make signoff SIGNOFF_ARGS=--record`` ran on a clean checkout of commit ``d2184f2`` with an empty build
folder, from 00:37 to 04:59 on 26 December. A first start with ``--release --record`` had built the layout and
the views when the sign-off command refused the pair ("CI and releases compare figures with the record; write
it in a run of your own"). The run was stopped and started again with ``--record`` alone on the same build
folder at 01:18, where the flow and the views were up to date. ``signoff/pending`` was empty.

The layout equals the development layout of 14:27 on 25 December in every stage's figures: setup +15.1 ps and
hold +7.4 ps in the flow's timing, an SRAM lead of 73.1 ps, 1,194 shift ECO cells, 0 router markers and 0
wiring faults in each of the four stages.

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 59 s
   PASS  bench        16 of 16 items passed, 242 s
   PASS  lvs          7 of 7 items passed, 1019 s
   PASS  power        3 of 3 items passed, 1513 s
   PASS  gatesim      24 of 24 items passed, 1970 s
   PASS  ir           2 of 2 items passed, 2904 s
   PASS  electrical   19 of 19 items passed, 3261 s
   PASS  slack        66 of 66 items passed, 3268 s
   PASS  drc          3 of 3 items passed, 3842 s
   PASS  exceptions   3 of 3 items passed, 9281 s
   PASS  routing      5 of 5 items passed, 10048 s
   PASS  goals        6 of 6 items passed, 0 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   figures: bench_requests_per_cycle=1.802 bench_uncontended_latency_cycles=6 bench_bist_cycles=2716
   synth_cells=89035 die_area_um2=84626 core_area_um2=84450 cell_area_um2=16396 wire_length_um=1.3971e+06
   power_mw=172.4 period_ns=0.8333 setup_slack_ns=0 hold_slack_ns=0.007426 timed_endpoints=1.372e+05
   exceptions=10 excepted_endpoints=16 max_delays_ns=0.4
   SIGNOFF PASS auklet_dir: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The other groups (size, structure, coverage, crossings, grid, placement, equiv, macros, rtl, parasitics,
corners, mutants, constrained, clocks, sdc) passed as well. ``electrical`` passes now: the ``scan_en`` branch of
bank 7 that it failed on the 12:58 layout, at 0.415 ns of slew, is repaired by the functional ECO.

Figures of the run: setup +14.9 ps (func and bist, SS), slack 0 in shift (the switch latch borrows); hold
+7.4 ps (func, bist and shift, FF); power 172.4 mW (139.3 in the macros, of which 108.0 are the
specification's per-macro figures; the SRAM figures are estimates); IR drop 1.23% on VDD and 1.30% on VSS;
DRC 0 on 179 of 891 windows; 89,035 cells after synthesis, 112,991 placed, 16,396 um2 of cell area, 1.397 m
of wire; 137,195 timed endpoints, 16 excepted; lines 99.5%, branches 98.4%, mutants 100%. ``runs/signoff.csv``
holds these figures now. The run does not apply the release bars.

Own checks
----------

All 25 steps passed: the flow, the views and the sign-off command, then the routed-stage figures with the
four wiring counts, floorplan, macros, Vt mix (SLVT 18.48%), collars, port buffers, scan shift through all 16
chains, the four-state reset check, the clock switch (0 short pulses in 8 seeds on the RTL and 8 with cell
delays), the switch crossing, the 4-bank workload, the views, the abstract, the outline, the model check, the
top-level session, equivalence of the routed netlist, the views check, the power tables, the IR drop at BIST
activity and the hand-off pages and folder.

.. code-block:: text

   PASS wiring_faults of detail_route 0
   PASS wiring_faults of shift_eco 0
   PASS wiring_faults of eco 0
   PASS wiring_faults of final 0
   switch crossing at SS: 6 paths within their bound
   switch crossing at FF: 6 paths within their bound
   power_units: workload 172.30 mW against sign-off's 172.40 mW, -0.06%, within 3.0%
   power_units: latency 132.68 mW, bist 194.24 mW
   check_ir: VDD worst drop 12.20 mV, 1.743% of 0.7 V (limit 3.0%), 245.0 mW, ok
   check_ir: VSS worst drop 13.40 mV, 1.914% of 0.7 V (limit 3.0%), 245.0 mW, ok
   bench_4bank: 1.357 requests per cycle, at least 1.2: PASS
   failed steps: none
   25 passed, 0 failed

The power tables equal ``runs/power_units_1.2_dev.csv`` and ``runs/power_enables_1.2_dev.csv`` in every
figure. The hand-off pages that the run wrote are committed as written. The pin map and the scan chain page had
still shown the release 1.1 layout: the pins follow the placement, and on the gated netlist 14 port groups
moved, request port 0 by 46.8 um along the north edge and the others by 3.4 to 15.2 um. Their headers name the commit as modified, because the
record had just rewritten ``runs/signoff.csv`` in the checkout.

CI passed on a clean clone of ``d2184f2`` with an empty HOME, run beside the sign-off run (20 steps, 0
failed, among them ``check_route`` and ``switch_crossing``).
