Clock gating for release 1.2
============================

Release 1.1 clocks every macro and every register in every cycle. Sign-off's workload power of that layout is
270.0 mW, of which the SRAM views charge about 107 mW on clock edges whatever ``ce_in`` does (run record
"Power by unit before clock gating"). These runs add the clock gates of the microarchitecture's section "Clock
gating" and take them through the layout. All runs of 25 December, in ``build/flow/runs.txt`` order.

RTL
---

Each SRAM wrapper has a gate at its macro's clock pin, enabled by the chip enable after the BIST mux. The
register groups of the section's table have a gate each, 222 gates in all with the divider's. The load
multiplexers of the gated groups go, so synthesis gave 89,067 instances, against 101,622 for release 1.1.

The locked bench passed 16 of 16 runs on the gated RTL, with the figures of 1.1 (``signoff run --only
lock,design,bench``, 75 s of bench): 1.802 requests a cycle, uncontended latency 6, BIST in 2,716 cycles.
Coverage and mutants passed as well (``--only ...,coverage,mutants``, mutants 386 s).

Clock tree
----------

The SRAM clock chains of release 1.1 end in a buffer at each macro pin. With the gates, each chain ends at the
macro's gate instead (sized to ICGx4), which drives the macro's pin alone.

The first tree run (12:30) hung several banks' SRAM chains under a register group's gate. The chain search
walks up from the bank register nearest the SRAMs and stops at any cell that is not a buffer, and the nearest
register was now behind a gate. Bank 0 read a lead of -3.8 ps "even from the top of the tree", bank 2 found no
branch at all, and an SRAM hung under the ``a_op`` gate would have been clocked only on dispatch. The search
now takes the nearest register whose branch reaches the root through buffers alone, and fails the stage if a
bank has none.

The placer spreads some groups far: the cycle-5 stage of bank 7 spanned 162 x 204 um, and the TST entries
about 100 um. The tree stage therefore copies a group's gate for each part of the group within 80 um (halving
at the median of the longer side), with the same clock, enable and test enable. Counted on the 12:42
placement:

.. list-table::
   :header-rows: 1

   * - span (um)
     - gates split
     - copies
   * - 50
     - 126
     - 407
   * - 60
     - 114
     - 313
   * - 80
     - 89
     - 171
   * - 100
     - 60
     - 93

80 um was taken, which leaves a leaf buffer and one level above it under each gate.

At 13:56 the four queue-slot loops of the bank were written through one gated register module, which changes
no logic. Synthesis then mapped the TST's cycle-1 compare differently, and the routed layout missed setup by
8.8 ps on ``mesh_req1_flit[35]`` to ``u_tst.same1[19]`` after the ECO. The change was taken back, and the
12:58 layout came out again to the picosecond at detailed routing (+15.9 ps).

.. list-table::
   :header-rows: 1

   * - figure
     - 1.1 (22:14, 24th)
     - gates (12:42)
     - gates with copies (12:58)
   * - setup after routing and ECO, SS
     - +8.0 ps
     - +8.9 ps
     - +15.1 ps
   * - hold at FF
     - +6.4 ps
     - +8.2 ps
     - +7.4 ps
   * - least SRAM lead at FF
     - 67.6 ps
     - 72.8 ps
     - 73.1 ps
   * - skew at FF
     - 20.6 ps
     - 26.7 ps
     - 23.6 ps
   * - shift ECO cells
     - 382
     - 2,179
     - 1,194
   * - placed cells
     - 128,036
     - 126,498
     - 125,177
   * - router DRC
     - 0
     - 0
     - 0

The worst enable of an SRAM gate after routing had 45.3 ps of setup slack at SS in ``func`` (the sharer 1 gate
of bank 1, a path from ``a_op`` through the write-back decode), and 174.4 ps in ``bist``. The BIST repeaters'
gates had 115.5 ps, the least of any register group's gate in both modes. These come from the flow's own
timing of the 12:58 layout with its extraction, not from sign-off.

Sign-off's timing and layout groups on the 12:58 layout (``--only
slack,electrical,clocks,sdc,constrained,exceptions,placement,routing``) passed 66 of 66 slack items, every
clock gating check included, and every other group, but failed ``electrical`` on 12 pins of one branch of the
``scan_en`` tree in bank 7: a BUFx2 drove two BUFx12f and a BUFx3 over a long wire, 0.415 ns of slew at SS
against the library's 0.32 ns, in every mode. The flow judged slew only under the functional constraints,
which hold ``scan_en`` constant, so its timer reported nothing there. The functional ECO now repairs slew,
capacitance and fanout under the layout constraints, which leave ``scan_en`` free: one resize and one buffer
(14:27), and the same session then reports no violation. Setup, hold and the lead are unchanged.

Equivalence
-----------

Without copies the routed netlist was proved equal to the RTL in 31 s. With copies the checker gave exit 2:
it pairs clock gates like registers and found no partner for the 171 copies, also with clock gates read as
enables. The netlist that the check reads now has each copy merged into its original once their clock, enable
and test enable are seen to be one function, and it was proved equal in 36 s. A copy whose enable was moved to
another gate's net stopped the check. Sign-off's ``equiv``, ``rtl``, ``structure`` and ``crossings`` passed on
the 12:58 layout with its copies, and the own checks of floorplan, collars, port buffers, Vt mix (18.5% SLVT),
scan shift (16 chains) and the four-state reset check passed on the 12:42 layout.

Power
-----

Sign-off's power and IR on the 12:42 layout (``--only power,ir``) read 170.55 mW and 1.30%, and on the 14:27
layout 172.40 mW and 1.30% (``--only power,ir`` at 15:30), against 270.0 mW and 1.92% for release 1.1. The
tables by unit come from ``make power_units`` on the 14:27 layout and that sign-off folder
(``runs/power_units_1.2_dev.csv``), against release 1.1's (``runs/power_units_1.1.csv``). The workload is
sign-off's; the latency run, the lightest functional bench run, and the BIST run are the project's own
analysis of simulations of the routed netlist, averaged over the whole run.

.. list-table::
   :header-rows: 1

   * - unit (mW)
     - workload, 1.1
     - workload, gated
     - latency, 1.1
     - latency, gated
     - BIST run, 1.1
     - BIST run, gated
   * - TST
     - 8.8
     - 6.8
     - 5.2
     - 2.7
     - 5.5
     - 3.1
   * - 8 banks' logic
     - 26.4
     - 12.0
     - 19.8
     - 4.2
     - 21.7
     - 6.5
   * - ingress and egress
     - 4.7
     - 4.2
     - 2.1
     - 1.6
     - 2.3
     - 1.9
   * - AXI4-Lite, BIST controller, collars, clock switch
     - 1.1
     - 1.1
     - 0.4
     - 0.2
     - 5.0
     - 5.4
   * - clock tree
     - 12.1
     - 8.6
     - 12.1
     - 7.9
     - 12.1
     - 8.0
   * - port buffers and scan latches
     - 0.6
     - 0.5
     - 0.0
     - 0.0
     - 0.1
     - 0.1
   * - 256x128 SRAM views, estimate
     - 81.3
     - 29.7
     - 80.6
     - 7.0
     - 80.8
     - 47.4
   * - 256x32 SRAM views, estimate
     - 26.9
     - 1.6
     - 26.9
     - 1.1
     - 26.9
     - 13.9
   * - specification's SRAM figures
     - 108.0
     - 108.0
     - 108.0
     - 108.0
     - 108.0
     - 108.0
   * - total
     - 269.9
     - 172.4
     - 255.0
     - 132.7
     - 262.4
     - 194.2

Of the 97.5 mW saved in the workload, 76.9 mW is the SRAM views' clock energy, which they charge on every
edge whatever ``ce_in`` does. That part is an estimate, and an SRAM whose power drops with ``ce_in`` would
save far less of it. The registers' and the clock tree's part, which does not rest on the views, is
20.6 mW: the TST, the banks, ingress and egress and the clock tree. In the workload the tag macros' gates were
closed at 65.8% of clock edges, the sharer macros' at 67.0% and the waiter macros' at 97.8%, the same shares
as ``ce_in`` was low in release 1.1 (the enables are the chip enables), so a bank's 128-bit macros are clocked
in about a third of the cycles (design review R26). BIST clocks every macro while March C- runs, 2,560 of
the run's 5,221 cycles.

Static IR at the BIST run's activity (``make ir_bist``, design review R21), in the March window, on the
14:27 layout: 245.0 mW, 1.74% on ``VDD`` (12.2 mV) and 1.91% on ``VSS`` (13.4 mV), against 3% a rail. All
power and IR figures rest on typical-only SRAM views and are estimates.
