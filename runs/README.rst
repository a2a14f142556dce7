Runs
====

Every layout run of the full 8-bank design, at the slow corner with 5% OCV and 25 ps setup uncertainty.
Hold is the flow's worst hold slack at FF, overflow the global router's last count of tracks over capacity,
and DRC the router checker's markers. They stay empty until the clock tree and routing run. Cell area counts standard cells
without taps.

.. list-table::
   :header-rows: 1

   * - time
     - RTL
     - stage reached
     - WNS (ps)
     - TNS (ns)
     - hold
     - overflow
     - DRC
     - cells
     - utilization
   * - 09:16
     - first complete RTL
     - detailed placement
     - -290.7
     - -406.9
     -
     -
     -
     - 120,330
     - 62.86%
   * - 09:43
     - free bitmap and response queues moved off cycle 4
     - detailed placement
     - -88.6
     - -40.7
     -
     -
     -
     - 118,411
     - 62.91%
   * - 10:06
     - bank and TST area cuts
     - detailed placement
     - -95.4
     - -47.8
     -
     -
     -
     - 120,099
     - 63.17%
   * - 11:35
     - TST without second match address, arrival order
     - detailed placement
     - -128.0
     - -53.7
     -
     -
     -
     - 119,069
     - 62.91%
   * - 12:36
     - as 11:35, with bank protocol fixes
     - detailed placement
     - -218.8
     - -140.1
     -
     -
     -
     - 120,487
     - 63.02%
   * - 13:31
     - TST match moved ahead of cycle 1
     - detailed placement
     - -205.8
     - -112.6
     -
     -
     -
     - 119,147
     - 63.17%
   * - 15:56
     - bank responses built in cycle 5 (commit 2b199a6)
     - detailed placement
     - +8.0
     - 0.0
     -
     -
     -
     - 120,119
     - 62.89%
   * - 17:15
     - as 15:56, with collars pulled to their macros and gated scan outputs
     - detailed placement
     - -27.5
     - -0.05
     -
     -
     -
     - 120,275
     - 62.89%
   * - 17:57
     - as 17:15, with the ports buffered
     - detailed placement
     - +6.2
     - 0.0
     -
     -
     -
     - 119,864
     - 62.86%
   * - 18:01
     - as 17:57, first clock tree and routing
     - detailed routing
     - -219.9 (flow constraints)
     - -3.9
     - +6.8
     - 1,724
     - 5,264
     - 127,312
     - 63.70%
   * - 19:25
     - cycle-5 responses, macro gap, shift hold, switch stages (whole sign-off run)
     - GDS
     - +8.4
     - 0.0
     - +4.5
     -
     - 0
     - 126,968
     - 63.83%
   * - 20:49
     - 3-entry grant queue, collars held after repair, M8 mesh
     - GDS
     - -0.8
     - -0.0008
     - +7.9
     -
     - 0
     - 128,185
     - 63.77%
   * - 23:14
     - as 20:49, with the port nets kept and the ECO stage (commit 11d3146)
     - GDS
     - +19.7
     - 0.0
     - +7.7
     -
     - 0
     - 127,569
     - 63.67%
   * - 23:38
     - power grid with M7 straps, dense M8 and wider M9 (commit 9adf691)
     - GDS
     - -19.6
     - -0.054
     - +6.2
     -
     - 0
     - 129,167
     - 63.83%
   * - 00:36 (24th)
     - SRAM clock lead trimmed, port nets kept, ECO stage (commit 8bf6929; whole sign-off run)
     - GDS
     - +8.7
     - 0.0
     - +6.5
     -
     - 0
     - 127,285
     - 63.69%
   * - 04:26 (24th)
     - clock switch without short pulses (commit 3b932ed)
     - GDS
     - +9.5
     - 0.0
     - +8.4
     -
     - 0
     - 127,430
     - 63.52%
   * - 04:49 (24th)
     - as 04:26, the switch latch on its gate's clock net (commit c745615); outline grown to 325.566 x 260.550 um
     - GDS
     - +11.9
     - 0.0
     - +7.8
     -
     - 0
     - 128,883
     - 63.60%
   * - 04:58 (24th)
     - frozen outline, SRAM clock trim legalized, ECO setup margin 2 ps
     - GDS
     - +2.0
     - 0.0
     - +6.8
     -
     - 0
     - 127,315
     - 63.63%
   * - 05:00 (24th)
     - as 04:58, ECO setup margin 10 ps (commit ac2c6ec, release layout)
     - GDS
     - +5.8
     - 0.0
     - +6.8
     -
     - 0
     - 127,315
     - 63.63%
   * - 22:02 (24th)
     - rows off the south and north die edges, routed stages on sign-off's extraction
     - GDS
     - +10.9
     - 0.0
     - +3.7
     -
     - 0
     - 127,490
     - 63.68%
   * - 22:14 (24th)
     - as 22:02, with the shift ECO ahead of the functional ECO (release 1.1 layout)
     - GDS
     - +8.0
     - 0.0
     - +6.4
     -
     - 0
     - 128,036
     - 63.74%
   * - 12:22 (25th)
     - release 1.1 RTL with SRAM clock gates only
     - clock tree
     - +2.3
     - 0.0
     - +5.4
     -
     -
     - 126,034
     - 63.44%
   * - 12:30 (25th)
     - SRAM and register clock gates; SRAM chains hung under register gates (fault)
     - clock tree
     - +3.7
     - 0.0
     - +5.9
     -
     -
     - 120,258
     - 62.84%
   * - 12:42 (25th)
     - as 12:30, SRAM chains from ungated register branches
     - GDS
     - +8.9
     - 0.0
     - +8.2
     -
     - 0
     - 126,498
     - 63.60%
   * - 12:58 (25th)
     - as 12:42, spread register groups' gates copied within 80 um
     - GDS
     - +15.1
     - 0.0
     - +7.4
     -
     - 0
     - 125,177
     - 63.62%
   * - 13:56 (25th)
     - as 12:58, with the queue slots written through one gated register module (reverted)
     - GDS
     - -8.8
     - -0.070
     - +7.9
     -
     - 0
     - 125,964
     - 63.66%
   * - 14:27 (25th)
     - as 12:58, with slew repaired under the layout constraints in the ECO
     - GDS
     - +15.1
     - 0.0
     - +7.4
     -
     - 0
     - 125,178
     - 63.62%
   * - 00:36 (26th)
     - as 14:27, with the wiring check after every routing stage (0 faults)
     - GDS
     - +15.1
     - 0.0
     - +7.4
     -
     - 0
     - 125,178
     - 63.62%
   * - 00:50 (26th)
     - the sign-off run's flow on a clean checkout of ``d2184f2``, the same layout as 00:36
     - GDS
     - +15.1
     - 0.0
     - +7.4
     -
     - 0
     - 125,178
     - 63.62%
   * - 08:54 (27th)
     - the flow of the run under the release bars on a clean checkout of ``c5f5f9e``, the same layout as 00:36
       on the 26th
     - GDS
     - +15.1
     - 0.0
     - +7.4
     -
     - 0
     - 125,178
     - 63.62%

Records:

- First synthesis and the bank count: ``2026-12-23-first-synthesis.rst``
- Function sign-off on the first complete RTL: ``2026-12-23-function-signoff.rst``
- The TST's cycle 1 and the placed slack: ``2026-12-23-tst-cycle1.rst``
- Cycle-5 responses and the placed slack: ``2026-12-23-cycle5-split.rst``
- Mutant survivors and the scan shift check: ``2026-12-23-mutants.rst``
- Router check, shift-mode hold and the clock switch: ``2026-12-23-route-drc.rst``
- 4-bank throughput: ``2026-12-23-four-bank-throughput.rst``
- Power grid and IR drop: ``2026-12-23-power-grid.rst``
- Whole sign-off run on the 19:25 layout: ``2026-12-23-full-signoff.rst``
- Bench checks on the frozen RTL (mutant survivors, reset order, clock switch, pipeline model):
  ``2026-12-24-bench-checks.rst``
- ECO stage after routing, and port buffers: ``2026-12-24-eco.rst``
- Power grid with M7 straps, and the SRAM clock lead trim: ``2026-12-24-grid-m7-straps.rst``
- Whole sign-off run on the final layout (SIGNOFF PASS): ``2026-12-24-final-signoff.rst``
- Clock switch without short pulses (change after freeze, and the rebuild): ``2026-12-24-clock-switch.rst``
- Power breakdown of the sign-off workload, and what the IR drop counts: ``2026-12-24-power-breakdown.rst``
- Release 1.0 runs (candidate 865331e: SIGNOFF FAIL on the record check only; release cae853f: SIGNOFF PASS): ``2026-12-24-release.rst``
- The delivered SPEF from sign-off's extraction: ``2026-12-24-spef-extraction.rst``
- Layout inside the outline, supply pins the top can reach, and the shift ECO: ``2026-12-24-outline-and-pins.rst``
- Releases, by commit: ``releases.rst``
- Release 1.1 candidate run (a9b38a7: SIGNOFF FAIL on gatesim only): ``2026-12-24-release-1.1.rst``
- Release 1.1 run (b5d628e: SIGNOFF PASS): ``2026-12-25-release-1.1.rst``
- Top-level timing session with the delivered views of release 1.1: ``2026-12-25-top-check.rst``
- Clock gating for release 1.2 (RTL, clock tree through the gates, gate copies, equivalence, power):
  ``2026-12-25-clock-gating.rst``
- Power by unit before clock gating (release 1.1): ``2026-12-25-power-before.rst``
- Timing models completed for a driven port and clock (``make top_check`` passes): ``2026-12-25-model-completion.rst``
- Static IR drop at the BIST run's activity (``make ir_bist``): ``2026-12-25-ir-bist.rst``
- Routed connectivity and the clock switch crossing, and the sign-off run of ``d2184f2`` (SIGNOFF PASS):
  ``2026-12-26-connectivity-and-switch-crossing.rst``
- Grant order between banks (the grant order bench and the planted fault), and the sign-off run of ``412babc``
  (SIGNOFF PASS): ``2026-12-27-grant-order.rst``
- Order between banks on both egress channels (the ordering rules made consistent, the forward channel's order
  stated and tested, a second planted fault), the run of ``c5f5f9e`` under the release bars (SIGNOFF PASS),
  the credit loop at the longest covered turnaround, and the other statements of the documents that disagreed
  with each other, the RTL or the run records: ``2026-12-27-egress-order.rst``
