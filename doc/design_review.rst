Auklet-DIR design review
========================

The plan was reviewed against the requirements before any design work. Every finding came with a concrete
case that breaks the plan, and each was fixed in the plan before the units were written. Findings R1 to R11
come from that review. R12 to R16 come from a second review of the plan with those fixes in place. R17 comes from the sign-off IR
analysis of the routed layout, and changed the plan's power grid. R18 comes from a read of the clock switch
testbench's counts on the frozen RTL, and changed the switch and its specification. R20 and R21 come from the
review of the power-recovery plan of release 1.2, and R22 to R28 from a review of its microarchitecture
section "Clock gating" by reviewers who got only the requirements and the microarchitecture.

A finding is closed when the test or run named for it has passed. Until then it is open, and the row says
so. The bench runs are named by the behaviour they cover. The protocol models run with ``make model``.

.. list-table::
   :header-rows: 1
   :widths: 5 28 7 28 20 12

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - state
   * - R1
     - After a core reset the divider could start on either parity of core edges, and the tile's master
       could not tell which. On the wrong parity an AXI4-Lite input launched 830 ps before the port was
       captured 833 ps after launch, 3 ps of margin. With the divider held in reset, ``cfg_clk`` also
       stopped, so a ready or valid left high was counted twice by the running master.
     - high
     - The tile gives the phase on ``cfg_clk_phase`` (core clock, 330 ps). The divider flop registers it
       and has no reset, so ``cfg_clk`` runs through both resets and always in the tile's phase.
     - Bench run covering resets (AXI4-Lite traffic across a core reset alone). Bench run covering the clock
       switch (random start state of the divider).
     - closed: the bench runs passed on the RTL of this landing
   * - R2
     - With all four stages of the clock switch cleared by reset, the root clock stopped for the whole
       reset, so no synchronous reset could act. With the scan side left selected and ``scan_clk`` idle, the
       core side never opened.
     - high
     - ``core_rst_n``, held off in test mode, sets the core-side stages and clears the scan-side stages, so
       ``core_clk`` reaches the root through any reset. ``scan_clk`` must run for a few cycles around every
       change of ``test_mode``, which the integration notes require. R18 later took the reset off the core
       side and put a latch on the scan side's enable.
     - Clock switch testbench (reset from a random start with ``scan_clk`` idle, 40 ``test_mode``
       entries and exits, and 60 core resets (90 since R18) at every step of an entry or exit with
       ``scan_clk`` running or stopped, with every root pulse checked against half a source period), on the
       RTL and on the switch's cells with random delays. Bench run covering the clock switch (random start, ``scan_clk``
       idle through the first core reset and walk).
     - closed: ``make clock_switch`` passed on 8 RTL seeds and 8 seeds with cell delays, and the test-mode
       bench run passed in the function sign-off of the run record "Bench checks on the frozen RTL"
       (``--only bench,coverage,mutants``). A switch that changes its select at once, or whose reset opens
       both sides, failed on every seed
   * - R3
     - A release with waiters writes the sharer SRAM in cycle 4 but reads the head waiter node in cycle 5.
       The operation that completes the handoff therefore had no data to make the head waiter the owner
       and its successor the head, and the second waiter waited forever.
     - high
     - A second TST update in cycle 5 carries the head waiter's requester and next pointer. The completion
       writes owner and head from the TST entry and reads no waiter node.
     - Bench run covering races (a queue of five waiters released in turn). Bench run covering the model
       cases. Protocol models (MC3, MC10).
     - closed: the models passed, and the bench runs covering races and the cases passed in the whole
       sign-off run of ``412babc`` (run record "Grant order between banks")
   * - R4
     - A read of X evicts line V from S. A later acquire of V matched nothing in the TST, missed in the set
       and was granted exclusive while V's old sharers still held it.
     - high
     - The evicting entry counts V's acks, and X is installed in the way at once. The bank keeps V in its
       victim table until the last ack and sends every request for V back to the TST to wait behind the
       evicting entry (R12). The second match address in the TST that the plan first gave proved redundant
       and was dropped.
     - Bench run covering eviction (a request for the victim in each cycle of its eviction, and a workload
       that keeps sets full). Protocol models (MC1).
     - closed: the models passed, and the bench run covering eviction passed in the whole sign-off run of
       ``412babc`` (run record "Grant order between banks")
   * - R5
     - The mesh stop still held request credits when BIST started, so flits reached the banks during the
       March test. With ack credits withheld as well, invalidation acks stopped and the TST never emptied.
     - high
     - BIST stops TST allocation from the request buffers and withholds request credits only. Acks drain,
       the collars take the macros once the TST is empty, and the request ports stay closed until the next
       core reset.
     - BIST run (start with a full TST and outstanding invalidations, then requests offered to the closed
       ports).
     - closed: the bench run covering BIST passed
   * - R6
     - A core reset cleared the ingress buffers while the mesh stop kept its credits, so the next burst
       overflowed a buffer, or credits were lost for good.
     - high
     - A core reset clears both ends of every channel. After its walk the slice returns exactly 8 credits on
       each ingress channel (fewer on the request channels when BIST starts first), and its egress counters
       start at zero.
     - Bench run covering resets (a core reset in mid-traffic with full buffers, then a burst of 8 flits on
       each port).
     - closed: the bench run covering resets passed
   * - R7
     - A read's grant waited for grant credits while a later acquire's invalidation of the same line left
       on the forward channel. The cluster acked an invalidation for a line it did not yet hold, and then
       cached the line without the directory knowing.
     - high
     - An entry with a grant retires only when that grant has left the output register. A cluster that
       receives an invalidation for a line whose read it has outstanding acks it, uses the grant once and
       does not cache the line. The message model keeps the two channels unordered.
     - Bench run covering races (grant channel back-pressure during a read and acquire race). Protocol
       models (MC2, MC8).
     - closed: the models passed, and the bench run covering races passed in the whole sign-off run of
       ``412babc`` (run record "Grant order between banks")
   * - R8
     - With uniform reads over more than 8,192 lines nearly every read evicts, and each eviction costs a
       forward flit and at least one ack, so the slice stops near 1.0 request a cycle.
     - high
     - The specification fixes the sustained workload (4,096 lines) and derives the load on every
       resource from it. An eviction needs no completion operation at the bank.
     - Workload run (requests a cycle on the fixed workload). Bench run covering a large footprint (16,384
       lines, evictions working).
     - closed: the workload run measured 1.802 requests a cycle and the over-capacity run passed
   * - R9
     - The upper macro row came to 217.36 + 6 x 10 + 42 = 319.4 um against a core of 317.8 um, with the
       keep-out channel fixed at 104 to 146 um.
     - high
     - Channels of 9 um and a row starting at 3 um, so the row ends at 316.36 um. Column positions are
       recomputed from the first synthesis.
     - Floorplan check (keep-out, channels, pin sides and macro orientation on the placed design).
     - closed: the floorplan check passed on the placement of 13:31
   * - R10
     - SRAM hold needs 58 ps with uncertainty. A flop and the BIST mux give about 40 ps at FF, and a 60 ps
       clock offset set at SS shrinks to about 29 ps at FF after OCV.
     - medium
     - The SRAM clocks lead their bank's registers by at least 60 ps at FF (about 105 ps at SS), and the
       register-to-SRAM paths are budgeted for that.
     - Hold at FF after the tree (SRAM inputs).
     - closed: the SRAM clock branches lead their bank's registers by at least 60 ps at FF, and hold passes
       at FF in every mode in the whole sign-off run on the routed layout (an estimate, since the SRAM
       views are typical only)
   * - R11
     - At 4 banks the outline is about 235 x 188 um, and the two macro rows leave a north band of 20 um.
     - low
     - The layout is built at 8 banks. 4 banks is an RTL and testbench configuration unless the first
       synthesis selects it, and then the floorplan is redrawn.
     - Workload run at 4 banks (1.2 requests a cycle).
     - closed: the 4-bank workload run measured 1.357 requests a cycle (``make bench_4bank``)
   * - R12
     - A request already past the TST match when another request evicted its line reached the bank after
       the eviction, missed and could be granted exclusive while the victim's sharers still held the line.
     - high
     - Each bank keeps up to 4 victim lines until their last ack and compares every operation with them. A
       match goes back to the TST and waits behind the evicting entry. A request that needs a victim while
       all 4 are in use gets a retry grant.
     - Bench run covering eviction (a request for the victim in each cycle around the eviction, and all 4
       victim slots in use). Pipeline model (MC7).
     - closed: the pipeline model passed, and the bench run covering eviction passed in the whole sign-off
       run of ``412babc`` (run record "Grant order between banks")
   * - R13
     - Forward and grant credits sent by the mesh stop right after a core reset reached the slice while its
       egress counters were still held in reset. They were lost, and the output channels stalled for good.
     - high
     - The mesh stop sends its first forward and grant credits only after it has seen the slice's first
       request credit.
     - Bench run covering resets (the mesh stop model credits the slice only after the first request
       credit, and the bench checks that no credit arrives earlier).
     - closed: the bench run covering resets passed
   * - R14
     - After a core reset the directory forgets every line, but a cluster that was not reset still holds its
       lock in E. A new acquire of that line is granted exclusive, and the lock has two owners.
     - high
     - Every cluster must be reset, or drop every line homed in this slice, before the slice returns its first
       request credit. The interface specification and the integration notes state the rule.
     - Bench run covering resets (the cluster models drop their lines on a core reset, and the reference
       model checks one owner a line afterwards). The rule itself is a chip-level obligation.
     - closed: the bench run covering resets passed
   * - R15
     - With 4 credits a request port sends at most 4 flits in a credit loop of 6 cycles (credit at the port in
       cycle 2, mesh-stop turnaround of 4), which is 0.67 flits a cycle a port and 1.33 for the slice, below
       the required 1.5.
     - high
     - Request and ack buffers of 8 flits with 8 credits. 8 credits cover a mesh-stop turnaround of up to 6
       cycles, and the integration notes say so.
     - Workload run, with the testbench's 3-cycle mesh-stop turnaround. The same workload at the 6-cycle
       turnaround that the integration notes allow (``make extra_benches``, turnaround bench).
     - closed: 1.802 requests a cycle at 3 cycles (sign-off workload) and 1.813 at 6. With every ingress
       credit 3 cycles late the main bench still passed and the run at 6 cycles failed at 1.437 (planted
       fault ``ingress_credit_late``)
   * - R16
     - The AXI4-Lite slave accepted accesses while the core domain was in reset or walking, so a ``CONTROL``
       write could be lost and a counter read could return a value being cleared.
     - medium
     - ``cfg_awready``, ``cfg_wready`` and ``cfg_arready`` stay low while the core domain is in reset or
       in its initialisation walk. The core logic's reset lags its synchronizer by two flops, and the
       slave's busy flag samples the synchronizer, so the readies are low before the first core register is
       cleared. An access taken before they fall completes in the slave, and its effect on the core may be
       lost in the reset.
     - Bench run covering resets (an AXI4-Lite read issued inside a core reset, held and taken after its
       walk, on both ``cfg_clk`` phases). The resets monitor of every bench run (the three readies low in every core
       cycle from the start of the core logic's reset, two flops behind its synchronizer, to the end of the
       walk).
     - closed: every bench run passed the monitor in the function sign-off of the run record "Bench checks
       on the frozen RTL" (``--only bench,coverage,mutants``). Readies that follow the core logic's reset
       instead of the synchronizer failed it in every run
   * - R17
     - With the plan's grid (rails stacked straight to the M9 straps, M8 straps between the other supply's
       stacks), sign-off's 0.4 ohm a square on M8 and M9 and the plan's bump feed gave a static drop of
       9.69% on VDD and 7.08% on VSS, with 19 mV on average. The M8 straps could only be 0.32 um wide every
       3.24 um for each supply.
     - high
     - The rails and the macro stripes stop at 0.16 um M7 straps on the columns the stacks blocked before.
       M8 becomes 0.48 um straps 0.06 um apart, M9 1.8 um straps every 5.6 um.
     - Sign-off ir on the routed layout.
     - closed: 2.09% on VDD and 2.01% on VSS (run record "Power grid with M7 straps and dense M8"), and
       2.29% on VDD without the bump column at the east edge
   * - R18
     - A core reset that fell during a change of ``test_mode`` set the switch's core-side stages and cleared
       its scan-side stages at once. The root pulse under way was cut short in 19 to 29 of 60 such resets a
       seed, and the short pulse reached the registers and the SRAM clocks before the reset acted there.
       Level L1 of "A Glitch-Free Clock Mux" allows no runt pulse, and the integration notes allowed that
       order. A ``test_mode`` that turned back in the middle of a handover could also open both sides.
     - high
     - The switch is changed, not the order. The core side has no reset and moves only on its own falling
       edge. Reset still clears the scan-side stages at once, but the scan-side gate takes its enable through
       a latch open only while ``scan_clk`` is low, and the core side waits for that latch. The core side opens
       only when the scan side's first stage and latched enable read closed, and the scan side only when both
       core-side stages read closed. ``scan_clk`` must idle
       low, since a scan pulse stopped high holds the root until it falls.
     - Clock switch testbench: every root pulse after the first reset judged against half a source period,
       resets at every handshake step of entries and exits with ``scan_clk`` running, stopped low and
       stopped high, turns of ``test_mode`` at every step, ``core_clk`` pauses with and without a reset, on
       the RTL and on the switch's cells with random delays. Sign-off bench runs covering resets and test
       mode on the changed RTL.
     - closed: ``make clock_switch`` passed on 8 RTL seeds and 8 seeds with cell delays with 0 short pulses
       (run record "Clock switch without short pulses"). The frozen switch failed all 8 RTL seeds with 7 to
       16 short pulses each, and the changed switch without the first-stage terms failed 6 of 8
   * - R20
     - A read that adds cluster 5 to an S line in way 2 changes only sharer macro 1. Which macros change is
       known only after the tag compare (read data about 240 ps after the edge, way select about 390 ps), so
       no register loaded at the read edge can gate the write-back clocks, and the plan's 705 ps budget for
       the one-cycle SRAM path held neither the gate's delay nor its setup.
     - high
     - Write-back enables decoded way by way from the compare, the state and the operation, in parallel with
       the merge. The SRAM gate's enable ends the one-cycle path, timed at SS in ``func`` and ``bist``. Read
       enables and the waiter's stay registered. If the path does not close, every write-back cycle clocks
       all three 128-bit macros.
     - Slack of the SRAM gates' enables at SS in ``func`` and ``bist`` (sign-off slack). Locked bench runs.
     - closed by the sign-off run of ``d2184f2``: slack 66 of 66 items, every gating check included (run
       record "Routed connectivity and the clock switch crossing"); the flow's worst SRAM gate enable had
       45 ps at SS
   * - R21
     - After gating, the sustained workload clocks tag and sharer macros in about 45% of cycles and waiter
       macros in far fewer, so the macro power that sign-off's IR analysis sees falls from about 216 to
       about 150 mW, while BIST still clocks all 32 macros in every cycle. Sign-off's IR figure then no
       longer bounds BIST mode.
     - medium
     - A static IR analysis of the same grid at the BIST run's activity, against 3% a rail, recorded
       beside sign-off's.
     - The project's own IR run at BIST activity (``make ir_bist``).
     - closed by the sign-off run of ``d2184f2``: 1.74% on ``VDD`` and 1.91% on ``VSS`` at 245.0 mW in the
       March window (estimate), against sign-off's 1.30% at the workload
   * - R22
     - Were the case flags of cycle 5 (``e_grant``, ``e_forward``, ``e_evict``, ``e_queue``, ``e_handoff``,
       the node flags) in the cycle-5 group gated by ``d_valid``, they would hold from one operation to the
       next. An acquire that enqueues, then a release with waiters two cycles later, would write the
       acquire's tail node again in the release's cycle 4 and read the wrong head; a full grant queue with
       ``e_grant`` held would overwrite the oldest grant.
     - high
     - The groups hold data fields only. Every valid bit, case flag and pointer stays free-running and is
       loaded in every cycle, as in release 1.1, and the section says so.
     - Locked bench runs covering races, cases and random traffic on the gated RTL. Equivalence of the
       routed netlist to the RTL.
     - closed for the RTL: the bench passed 16 of 16 runs on the gated RTL (1.802 requests a cycle,
       latency 6, BIST 2,716 cycles)
   * - R23
     - A waiter read enable taken from the operation type held in ``a_op`` stays high from cycle 3 until the
       next dispatch, which clocks the waiter macro up to 18 times for one release.
     - low
     - The read enable is ``d_valid`` with the operation type, high in cycle 4 only.
     - The share of cycles in which each macro's gate is enabled, from the workload's activity.
     - closed by the power tables of the sign-off run of ``d2184f2``: a waiter macro's enable is high at 2.2%
       of the workload's clock edges
   * - R24
     - The BIST repeater's enable (the bus differs from the repeater) puts a 14-bit compare and the gate's
       setup at the end of the bus wire from the controller to the farthest bank, the path the repeater
       exists to shorten.
     - low
     - Kept, because the compare is exact and its slack is large. After routing its enable had 115 ps of
       setup slack at SS, against 45 ps at the worst SRAM gate.
     - Sign-off slack in ``func`` and ``bist``.
     - closed by the sign-off run of ``d2184f2`` (slack 66 of 66); 115 ps of setup slack in the flow
   * - R25
     - The target needs 54 mW off 270 mW, while registers, clock tree and other logic draw 53.8 mW together,
       so nearly the whole saving comes from the SRAM views' clock energy, 1.345 pJ on every edge whatever
       ``ce_in`` does. An SRAM whose power drops with ``ce_in`` would save far less than sign-off shows.
     - medium
     - The saving is reported in two parts: the part that rests on the SRAM views' clock energy, marked as
       an estimate, and the registers' and the clock tree's part.
     - Power tables of release 1.2, before and after, by unit and macro type.
     - closed by the power tables of the sign-off run of ``d2184f2``: of the 97.6 mW saved, 76.9 mW rests on
       the SRAM views' clock energy and is given as an estimate
   * - R26
     - 45% is not an upper bound on a macro's clocked cycles: acquire and handoff completions and replays
       after a bounce are bank operations beyond the 1.802 requests a cycle, and each reads all three 128-bit
       macros.
     - low
     - The share of clocked cycles is measured for each macro kind in the sustained workload, and the power
       figure is sign-off's, not derived from 45%.
     - Power tables of release 1.2.
     - closed by the power tables of the sign-off run of ``d2184f2``: tag macros are clocked at 34.2% and
       sharer macros at 33.0% of the workload's edges, and the power figure is sign-off's
   * - R27
     - The rule for a gate's enable left out the insertion delay of the tree below the gate. A group of a few
       hundred registers needs two buffer levels under its gate, 50 to 70 ps at SS, so its enable must settle
       about 100 ps before the registers' edge, not 45.
     - low
     - The rule includes the insertion delay, and every gated enable comes from registers through a few
       gates. Enables from the TST's cycle-1 accept and from the valid inputs stay ungated.
     - Sign-off slack at every clock gating check in every mode.
     - closed by the sign-off run of ``d2184f2`` (slack 66 of 66 in every mode and corner)
   * - R28
     - The section gave the one-cycle SRAM path's margin as about 80 ps without the 25 ps setup uncertainty
       and without saying what the 705 ps budget holds.
     - low
     - The section gives the measured enable slack after the tree and after routing in place of the
       budget arithmetic.
     - Slack of the SRAM gates' enables in the flow and in sign-off.
     - closed by the sign-off run of ``d2184f2`` (slack 66 of 66)
