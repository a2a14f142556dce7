Clock switch without short pulses
=================================

This is a change after the RTL freeze at ``36aac1f``. Its reason is the clock switch testbench
(``make clock_switch``) on the frozen RTL: a core reset that fell during a change of ``test_mode`` cut a root
pulse short in 19 to 29 of 60 such resets a seed. The frozen switch set its core-side stages and cleared its
scan-side stages asynchronously, so a reset that came while ``scan_clk`` was high ended the scan pulse at
once, and one that came while ``core_clk`` was high started a core pulse in its middle. The short pulse
reached the registers and the SRAM clocks before the reset acted in them. Level L1 of "A Glitch-Free Clock
Mux", section "Three acceptance levels", allows no runt pulse, and the integration notes allowed that order.

Change
------

We changed the switch rather than forbid the order (design review R18):

- The core side has no reset and moves only on its own falling edge.
- Reset still clears the scan-side stages at once, so ``core_clk`` can take the root back with ``scan_clk``
  stopped. The scan-side gate takes its enable through a kit latch (DLLx1) that is open only while
  ``scan_clk`` is low, so a scan pulse under way ends whole, and the core side waits for that latch.
- Each side opens only when the other side's first stage, second stage and enable read closed, so a
  ``test_mode`` that turns back in the middle of a handover can't open both sides.
- The constraints find the latch with the scan-side stages and hold it closed in functional mode. The clock
  tree stage clocks the scan-side stages from the port buffer's net and the latch from its gate's own clock
  net, so that the latch's edges and the gate's differ by wire delay only.
- ``scan_clk`` must idle low. A scan pulse stopped high holds the root until it falls.

Clock switch testbench
----------------------

The testbench now judges every root pulse from the first core reset on, with no exemption around resets, and
counts short pulses. It adds turns of ``test_mode`` at each handshake step, ``core_clk`` pauses with and
without a reset, and ``scan_clk`` stopped high, to the resets at every step of entries and exits. Each seed
runs 130 entries and exits and 90 rounds in switches.

.. list-table::
   :header-rows: 1

   * - switch
     - RTL seeds
     - seeds with cell delays
     - short pulses a seed
   * - frozen (``36aac1f``)
     - 0 of 8 pass
     - not run
     - 7 to 16, with pulses from two sources and root edges on no source edge
   * - changed, without the first-stage terms
     - 2 of 8 pass
     - not run
     - fails on turns of ``test_mode``
   * - changed
     - 8 of 8 pass
     - 8 of 8 pass
     - 0

::

    rtl: CLOCK_SWITCH PASS seed 1, 0 short pulses, 130 entries and exits, 90 rounds in switches (reset in exit
    steps 9 9 3 3 6, entry steps 3 3 3 3 3, turns 3 3 3 3 3, 19 with scan_clk stopped, 11 of them high,
    15 core_clk pauses), 18580 core, 1304 scan and 3 ambiguous rises on the root
    cells, delays to the root up to 29 ps: CLOCK_SWITCH PASS seed 1, 0 short pulses, ...

Rebuild from synthesis
----------------------

The rebuild needed five fixes in the flow, each found in a stage's log or figures:

- The netlist moved the pins, and the grid's removal of stacks beside the pins left a floating M5 and M6
  piece of a VDD stack, which stopped the grid's connectivity check. An edge stack that loses levels beside
  a pin is now removed whole.
- Both core-side stages now hang on one chain net of the tree, which the chain removal destroyed twice. The
  list of nets is now kept unique.
- The tree builder balanced the scan-side stages and the latch against the tree behind the switch, 400 ps
  later than their gate. The stages now hang on the port buffer's net, and the latch on its gate's own clock
  net.
- Synthesis maps 1,071 more instances than at the freeze (101,622, 13.8% SLVT against 11.5%), and the
  floorplan sized its outline from them: 325.566 x 260.550 um, outside the specification's goal for the die
  area. The outline is now a setting, and the netlist is placed inside the frozen one.
- In that denser outline the legalizer moved a trim buffer of bank 7's SRAM clock up to 19 um after
  trimming, and the bank's lead fell from 79.5 ps to 55.9 ps, under the 60 ps of design review R10. Each chain
  and trim buffer is now legalized before its lead is measured. Routing then left WNS at -3.9 ps, and the ECO
  stage's setup margin went from 2 to 10 ps, which resized 58 cells and ended at +5.8 ps.

.. list-table::
   :header-rows: 1

   * - figure
     - frozen RTL, flow of 00:36
     - changed switch, flow of 05:00
   * - synthesized instances
     - 100,551
     - 101,622
   * - routed WNS at SS (ps)
     - +8.7
     - +5.8
   * - routed hold at FF (ps)
     - +6.5
     - +6.8
   * - least SRAM clock lead at FF after routing (ps)
     - 66.1
     - 67.1
   * - cells after routing
     - 127,285
     - 127,315
   * - utilization after routing
     - 63.69%
     - 63.63%
   * - router DRC
     - 0
     - 0

Its estimate now misses the clock by 25 ps instead of 16 ps. The growth is the spread of synthesis's mapping
from one text to the next, not a cost of the switch (section "Where synthesis grew" below).

Checks on the rebuilt design
----------------------------

Partial sign-off runs on the layout of 04:26 (same RTL, the latch still on the port buffer's net) passed
lock, design, size, structure (11 listed latches, the switch's among them), equiv, crossings and rtl (223 of
57,069 compare points rest on 20,000 random cycles). The bench failed 10 of 16 runs there:

::

    fail run/test=workload: BENCH FAIL AXI4-Lite ready high in core cycle 4 of a core reset (pin sampled low
    at 1, high at -1000)

From a start of zeros the changed switch first passes ``core_clk`` at the second core fall of the power-up
reset, two edges later than the frozen one, so the readies monitor of design review R16 counted two cycles
too early. The runs with random start states passed. The interface specification now counts those edges
from the switch's set at power-up and after test mode, and the bench's power-up resets last their minimum
lengths from it. The bench then passed 16 of 16. The own checks (floorplan, macros, Vt mix, collars, port
buffers, scan shift through 16 chains, four-state reset, clock switch) passed on the same layout.

Not checked: the switch's behaviour near a metastable sample (the testbench has no metastability model), and
the reset arriving within the wire skew between the latch's and the gate's clock pins.

Where synthesis grew
--------------------

Between the freeze (``36aac1f``) and release 1.0 (``cae853f``) one commit changed what synthesis reads:
``3b932ed``, with the switch's RTL (``rtl/clock_switch.v``) and the constraints that find its scan side
(``constraints/common.sdc``, ``constraints/func.sdc``). The other commits changed floorplan, grid, clock tree
and ECO settings, a timing command of the views and a testbench argument, none of which synthesis uses. We
synthesized the frozen checkout with each part of the change copied in alone, at 21:02 on the release's
scripts and settings (effort medium, 80 ps synthesis margin, four threads).

.. list-table::
   :header-rows: 1

   * - run of 21:02
     - files from ``cae853f``
     - instances
     - SLVT
     - worst path (start to endpoint)
     - slack (ps)
   * - frozen
     - none
     - 100,551
     - 11.51%
     - ``cfg_awvalid`` to ``u_cfg.aw_word[0]``
     - -189.0
   * - settings only
     - ``flow/config.mk``, ``tools/tools.mk``, ``design.json``
     - 100,551
     - 11.51%
     - ``cfg_awvalid`` to ``u_cfg.aw_word[0]``
     - -189.0
   * - constraints only
     - ``common.sdc``, ``func.sdc``
     - 100,551
     - 11.51%
     - ``cfg_awvalid`` to ``u_cfg.aw_word[0]``
     - -189.0
   * - switch RTL only
     - ``rtl/clock_switch.v``
     - 101,622
     - 13.83%
     - ``u_req1_ingress.read_ptr[1]`` to ``u_tst.same1[1]``
     - -228.9
   * - released
     - all
     - 101,622
     - 13.83%
     - ``u_req1_ingress.read_ptr[1]`` to ``u_tst.same1[1]``
     - -228.9

::

    frozen:   instances 100551   SLVT 11570  11.51 %
    released: instances 101622   SLVT 14052  13.83 %

The first three netlists are the same file byte for byte, as were the two 14:45 runs of the frozen RTL (files
read in either order), and so are the last two, so the whole growth comes with the switch's RTL. The two mixed
runs wrote their netlists and then ended with an error, because each version of the constraints checks the
switch's scan side (two stages in the frozen version, two stages and the latch in the released one). That is
the check doing its job on a mismatched checkout.

The constraints are not the cause. Before mapping the switch's flops are no library cells, so both versions
cut ``scan_clk`` at its port and time the core and configuration paths against the same clocks. The path from
request channel 1's read pointer to ``same1`` is required at 710.4 ps in the frozen run and 710.6 ps in the
released one. Only its arrival changed, from a slack of -73.6 ps to -228.9 ps, in TST logic whose text is
the same in both. We found no constraint that synthesis reads to be wrong, and changed none.

The cells did not grow in the switch. We counted each gate with the first register or SRAM whose input cone
reaches it. Of the 1,071 extra instances, 602 are in the TST, 163 in the egress, 272 in logic that only drives
output ports, and the banks are unchanged (7 fewer).

What moves these figures is the order in which synthesis meets the gates. A change anywhere in the RTL text
draws the mapping again, and so does a seed without any change of text. On scratch copies we split the switch
change into its three parts (21:15, two threads, where the frozen and released texts gave the netlists above
again), and we ran both texts at four more seeds (21:16, two threads).

.. list-table::
   :header-rows: 1

   * - run
     - instances
     - SLVT
     - worst endpoint
     - slack (ps)
   * - frozen, core side without reset (21:15)
     - 101,513
     - 11.10%
     - ``u_tst.same0[29]``
     - -245.2
   * - frozen, with the enable latch (21:15)
     - 101,745
     - 14.47%
     - ``u_cfg.aw_word[7]``
     - -196.7
   * - frozen, with the new cross terms (21:15)
     - 102,124
     - 12.38%
     - ``u_tst.ack_count[13][5]``
     - -282.8
   * - released, latch replaced by a wire (21:15)
     - 100,903
     - 10.30%
     - ``u_tst.same0[31]``
     - -242.7
   * - frozen, seeds 1 to 4 (21:16)
     - 101,119 to 102,585
     - 11.01 to 12.56%
     - ``u_cfg`` at seed 1, ``u_tst`` at seeds 2 to 4
     - -203.0 to -237.3
   * - released, seeds 1 to 4 (21:16)
     - 100,944 to 102,404
     - 11.63 to 12.49%
     - ``u_cfg`` at seed 3, ``u_tst`` at the others
     - -194.5 to -426.8

The two texts give ranges that overlap. Seed 0 happened to give the frozen text its smallest netlist of five
draws and the released text its largest SLVT share, and that pair is what the release compared. At seed 1
the frozen text alone grows by 2,034 instances, 1,028 of them in the banks, so where the cells go is drawn as
well. The TST's address compare and the configuration port's inputs are the two cones nearest the clock, and
one of them holds the worst path at every draw. The growth is therefore the spread of the mapping, about 2% of
the instances, and not a cost of the switch. We now read a size difference between two syntheses below that
spread only across several seeds.

Not checked: none of these netlists was placed or routed, and the per-module counts rest on the cone count
above, in which a gate shared by several modules counts once.
