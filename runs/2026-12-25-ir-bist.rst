Static IR drop at the BIST run's activity
=========================================

Release 1.2 gates the SRAM and register clocks, so the sustained workload no longer clocks every macro, and
sign-off's IR analysis, which runs at the workload's power, sees far less macro power than before. The BIST run
still clocks all 32 macros in every cycle. Design review finding R21 therefore asks for a static IR analysis of
the same grid at the BIST run's activity, against the same 3% a rail. ``make ir_bist`` does this, and this
record gives its first runs.

Every figure below comes from the routed layout of commit ``3454234`` written at 12:42 on 25 December, which is
also the layout of sign-off's power and IR run of 12:43, with that run's typical-corner SPEF. The check ran at
commit ``7e37261``, with ``IR_DEF``, ``IR_NETLIST`` and ``IR_SPEF`` pointed at a copy of that layout, because
the flow's build folder was being rebuilt meanwhile. All power and IR figures rest on the SRAMs' typical-only
views and on the specification's per-macro figures, so they are estimates.

Setup
-----

- Activity. The simulator runs the locked testbench's ``+test=bist`` on the routed netlist with the kit's cell
  models and every register and SRAM word at 0. The test passes on the netlist (BIST in 2,716 cycles, as on the
  RTL). The window opens at the clock edge that raises the BIST controller's bus chip enable (``bus_q[12]``) and
  closes at the edge that drops it, so it holds every March C- operation of all 32 macros: 595.595 to
  2728.075 ns, 2,560 cycles (256 + 4 x 512 + 256). A second run records the SAIF of the DUT over that window,
  and each net's activity is put on every pin of the net. All 476,587 pins and ports are annotated.
- Power. OpenROAD reads the TT LVT and SLVT views, the kit's SRAM views, the routed DEF and the TT SPEF, and the
  constraints' port environment (driving cells and loads, no clocks, as sign-off's power analysis). The
  specification's 4 mW for each 256x128 macro and 1.5 mW for each 256x32 macro are added to each SRAM view's
  leakage in a copy of the view.
- Grid. The platform's layer and via resistance, with M8 and M9 at M7's 0.401 ohm a square, the same values
  that sign-off sets on every layer and cut.
- Feed points. ``analyze_power_grid`` on ``VDD`` and ``VSS`` with a source file written from ``[power] sources``
  of the sign-off configuration: 35 ``VDD`` and 30 ``VSS`` points, each a 1.8 um square on the M9 strap, at
  0.7 V and 0 V.
- The check fails when a rail's worst drop is above ``ir_drop_pct`` of the sign-off limits file (3%) of 0.7 V,
  and when the analysis did not finish or a rail's report is missing or unparsed.

Validation against sign-off
---------------------------

.. list-table::
   :header-rows: 1

   * - run
     - activity
     - power (mW)
     - VDD worst
     - VSS worst
   * - sign-off, 12:43
     - whole workload run, its own simulation
     - 170.5
     - 8.69 mV, 1.24%
     - 9.09 mV, 1.30%
   * - own script
     - sign-off's activity file
     - 169.9
     - 8.64 mV, 1.23%
     - 9.04 mV, 1.29%
   * - own script and simulation
     - whole workload run (``IR_TEST=workload``)
     - 170.4
     - 8.60 mV, 1.23%
     - 8.98 mV, 1.28%

With sign-off's own activity, our figure is 0.05 mV (0.6%) below sign-off's on each rail, at the same worst
spots (a clock buffer at 226.5, 143.4 um on ``VDD`` and the tag macro of bank 4 on ``VSS``). About 0.6 mW of
power is missing because sign-off's copy of the SRAM views counts the power at the macro outputs and the kit's
views do not. The feed points are modelled differently too. Sign-off makes each point a pin square, and we give
the solver a source file. With sign-off's per-instance power table in a session of our own, the source file
gives 8.66 mV on ``VDD``, where sign-off's pin squares give 8.69 mV. Our own simulation of the workload passes with 1.815 requests a
cycle (sign-off's run: 1.802), so its traffic differs a little, and its drop is 0.04 to 0.06 mV lower again.

The first version of the script gave the macros their figures with ``set_pdnsim_inst_power`` and read
9.35 mV on ``VDD`` and 11.10 mV on ``VSS`` on sign-off's activity, 8% and 22% above sign-off. With the same
62.0 mW of the timer alone, giving the 32 macros their own power that way raised the worst ``VDD`` drop from
6.52 to 6.80 mV and the average from 1.33 to 1.66 mV, while sign-off's method (an explicit table in a session
without Liberty views) gives 6.52 mV. The figures now go into the views' leakage, and the solver spreads them
over the macro pins with the rest of the power from the timer.

BIST figures
------------

.. list-table::
   :header-rows: 1

   * - rail
     - worst drop
     - share of 0.7 V
     - worst spot
     - workload (own run)
   * - VDD
     - 10.90 mV
     - 1.56%
     - waiter macro of bank 6 (254.1, 64.4 um)
     - 8.60 mV
   * - VSS
     - 13.36 mV
     - 1.91%
     - tag macro of bank 4 (8.4, 41.9 um)
     - 8.98 mV

::

    check_ir: VDD worst drop 10.90 mV, 1.557% of 0.7 V (limit 3.0%), 243.0 mW, ok
    check_ir: VSS worst drop 13.40 mV, 1.914% of 0.7 V (limit 3.0%), 243.0 mW, ok
    check_ir: PASS

(The check reads the solver's report, which gives three digits; the voltage file gives 13.36 mV.) The BIST
window draws 243.0 mW: 215.8 mW in the macros (107.8 mW of SRAM views, every macro clocked in every cycle, and
108.0 mW of the specification's figures), 8.1 mW in the registers and 19.2 mW in the other cells and the clock
tree. Both rails pass the 3% limit, with 7.6 mV to spare on ``VSS``. Like release 1.1's 1.92% at the workload,
this leaves the chip about 1.1% of the supply for its own drop to the feed points.

The earlier macro method would have read 17.2 and 19.4 mV (2.46% and 2.77%) here.

The check was seen to fail on a bad limit:

::

    make ir_bist ... IR_LIMIT_PCT=0.1
    check_ir: VDD worst drop 10.90 mV, 1.557% of 0.7 V (limit 0.1%), 243.0 mW, FAIL
    check_ir: VSS worst drop 13.40 mV, 1.914% of 0.7 V (limit 0.1%), 243.0 mW, FAIL
    check_ir: FAIL, 2 rail(s) above 0.1% of the supply
    make: *** [Makefile:149: ir_bist] Error 1

It also fails on a missing log and on a log cut before the solver's reports.

Times
-----

On 2 threads: the BIST simulation 62 s (15 s to find the window, 27 s to record it, the rest for the cell views
and the pin activity), the workload's 88 s, and each IR run about 12 minutes, most of it reading the DEF and
SPEF and the power analysis, with two runs side by side. The run on 4 threads took as long.

What it rests on and what was not run
-------------------------------------

- The SRAM power is the kit's typical-only views plus the specification's figures, so the figures are
  estimates. Only the typical corner was run.
- The drop is static, averaged over the March window. The simulation has no cell delays, so glitches are not
  counted, and nothing was checked for dynamic drop or electromigration.
- The feed points are ideal, at the assumed bumps of the sign-off configuration.
- ``make ir_bist`` was not run on the flow's own outputs (``final.def``, ``final.v`` and ``12_eco.spef``), only on
  the copied layout, and it is not part of ``make signoff`` or CI. The 4-bank configuration was not run.
