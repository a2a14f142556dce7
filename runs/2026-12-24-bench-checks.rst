Bench checks on the frozen RTL
==============================

The frozen RTL (commit ``36aac1f``) left three mutant survivors in ``dir_bank``, and two findings of the design
review open on bench checks: R16 (the order of the AXI4-Lite readies and the core logic's reset) and R2 (the
clock switch from a random start and through ``test_mode`` changes). The pipeline model also still gave both
response queues 2 places, where the RTL's grant queue has 3. The RTL and the mutant draw were not changed.

Mutant survivors
----------------

The mutant check alone (``signoff run signoff/auklet_dir.toml --only mutants -j 4 -v``, 398 s) reproduced the
survivors of the whole sign-off run:

.. code-block:: text

   note: survivor 20 (all): rtl/dir_bank.v:247: bit 163 of '~node_taken' stuck at 0 in 'node_free & ~node_taken',
         in the logic of g_bank[3].u_bank.node_view
   note: survivor 105 (control): rtl/dir_bank.v:495: g_bank[7].u_bank.d_node_ok stuck at 1 in 'acquire_op & d_node_ok',
         in the logic of g_bank[7].u_bank.sharer_hit_change
   note: survivor 106 (control): rtl/dir_bank.v:495: g_bank[7].u_bank.way_shared[2] stuck at 1 in
         'way_shared[j] | (way_owned[j] & ~way_mine[j])', in the logic of g_bank[7].u_bank.sharer_hit_change

Each mutant sits in one bank, and the last two in one way of it:

- Survivor 20 loses waiter node 163 of bank 3 for good. The capacity run filled the nodes of bank 7 only, and
  did not require each of its 256 acquires to be granted. The reference model accepts a retry while the bank
  is busy, so a missing node showed nowhere.
- Survivor 105 rewrites the sharer half of a way on an acquire that is retried for want of a node. On an owned
  line the tail moves to node 0 (the encoder's answer when no node is free), so the owner's next release
  becomes a handoff to a waiter that does not exist. On a shared line the vector is overwritten with owner
  fields. The capacity run tried this only on lines in way 0, and the mutant is in another way.
- Survivor 106 rewrites the tail of an owned line in way 2 when its owner acquires it again, which is an error
  grant. The only such acquires in the bench were on lines in way 0.

The capacity run now ends with a check of the node pool in every bank. A line in set 252 takes node 0 first,
so that a tail moved to node 0 differs from every head. Four owned lines fill set 251 and four shared lines
(two readers each) fill set 250, so every way is tried. Each owner acquires its own line once (an error, with
nodes free). Then 251 more lines are acquired in every bank, and all 2,048 must be owned. With every node in use,
a 257th line, and acquires of each owned and shared line, must all be retried (13 a bank). After the fill
lines are released, each owned line must release without a handoff, and an acquire of each shared line must
invalidate exactly its two readers. The capacity run grew from 1,701 to 10,109 cycles.

We checked the test with hand-made mutants in a scratch copy of the RTL, selected by a plusarg, with every run
of the bench before (``main``) and after (commit ``9789e9f``):

.. list-table::
   :header-rows: 1

   * - hand mutant
     - bench before
     - bench after
   * - node 163 of bank 3 never free (as survivor 20)
     - missed
     - caught (capacity: ``1 of 2048 lines not owned with 256 nodes a bank in use``)
   * - ``d_node_ok`` stuck at 1 in the sharer change, bank 7, way 0
     - caught (capacity)
     - caught
   * - the same in way 1, 2 or 3 (way 3 is survivor 105)
     - missed
     - caught (capacity: forward names a waiter with no acquire open)
   * - ``way_shared`` stuck at 1 in the sharer change, bank 7, way 0, 1, 2 or 3 (way 2 is survivor 106)
     - missed
     - caught (capacity)

The function sign-off at the end, on commit ``44415fd`` with every bench change of this record
(``signoff run signoff/auklet_dir.toml --only bench,coverage,mutants -j 4 -v``), caught all three, each in the
capacity run. An earlier run on commit ``a9bd098`` gave the same figures.

.. code-block:: text

   PASS  bench        16 of 16 items passed, 94 s
   PASS  coverage     3 of 3 items passed, 97 s
           pass lines: 99.46 % (at least 90), 737 of 741 covered
           pass branches: 98.765 % (at least 90), 400 of 405 covered
   PASS  mutants      2 of 2 items passed, 419 s
           pass all: 100 % (at least 85), 30 of 30 caught (1 others proved equivalent)
           pass control: 100 % (at least 70), 20 of 20 caught (1 others proved equivalent)

.. list-table::
   :header-rows: 1

   * - figure
     - before (``main``)
     - after (``44415fd``)
   * - mutants, all (bar 85% of 30)
     - 29 of 30 (96.7%), survivor 20
     - 30 of 30 (100%)
   * - mutants, control (bar 70% of 20)
     - 18 of 20 (90%), survivors 105 and 106
     - 20 of 20 (100%)
   * - lines (bar 90%)
     - not run
     - 99.46%
   * - branches (bar 90%)
     - not run
     - 98.77%
   * - bench runs
     - 12 pass
     - 12 pass, 4.0 s of simulation

The uncovered lines and branches are the bank's bounce of a request that meets a way in T, which the protocol
models show unreachable, and the saturation of the three error counters.

AXI4-Lite reset order (R16)
---------------------------

The core logic's reset is held two flops behind the core reset synchronizer, whose output the AXI4-Lite
slave's busy flag samples. The resets monitor of the bench only looked at transfers (valid and ready) at the
``cfg_clk`` sampling points, from the fourth cycle after the pin was sampled low, and it took the end of the
window from the previous release, so during a reset it checked nothing and after a release it stopped three
cycles before the walk ended.

The monitor now checks ``cfg_awready``, ``cfg_wready`` and ``cfg_arready`` in every core cycle, with or without
a valid. They must be low from the third cycle after the edge that first samples ``core_rst_n`` low, which is
the cycle in which the core logic's reset is first high, for as long as the pin is low, and until the walk of
256 cycles has ended behind the core logic's release. The interface specification now gives this window, and
the specification's reset length count includes the two delay flops (7 core edges to clear, 9 cycles of
margin over the 16-cycle minimum).

.. list-table::
   :header-rows: 1

   * - hand mutant in the slave's busy flag
     - bench before
     - bench after
   * - busy from the core logic's reset and the walk, not the synchronizer
     - missed
     - caught in all 12 runs (``AXI4-Lite ready high in core cycle 4 of a core reset``)
   * - busy from the walk alone
     - missed
     - caught in all 12 runs
   * - never busy
     - caught (transfer taken)
     - caught in all 12 runs

On the frozen RTL every run passes, so the readies are low by the cycle in which the core logic's reset
starts. For one ``cfg_clk`` phase they fall with the very edge that raises it, one edge before the first core
register is cleared, as the microarchitecture note's table gives.

Clock switch (R2)
-----------------

The top-level bench cannot see the root clock, and its test-mode run started with ``scan_clk`` running and
from a start of zeros. It did check, through the port outputs, that every output change falls on a source
edge, and the at-once switch below already failed there on leaving test mode. A short high pulse on the
root clocks no flop early in a simulation without delays, so only a check on the root itself finds it.

- The test-mode run of the bench now starts from a random state (``+verilator+rand+reset+2``, seed 9) with
  ``scan_clk`` idle through the first core reset, the walk and the first traffic.
- The clock switch has a testbench of its own (``tests/clock_switch``, ``make clock_switch``, run with the
  own checks). From a random two-state start of the four stages, with ``scan_clk`` idle at a random level,
  ``core_rst_n`` falls at a random time, and the root must follow ``core_clk`` through the reset and 200
  cycles after it. Then ``test_mode`` rises and falls 40 times at random times, with ``scan_clk`` running
  for a few cycles around each change and stopped after every second exit. Every root edge must be an edge
  of a source. A high pulse must rise and fall with one source and last its high time, and a low pulse must
  last at least half the period of the source whose rise ends it. Only the pulse cut by the set at the first
  reset is exempt, as the specification's reset count allows. Eight seeds run in under a second.

.. list-table::
   :header-rows: 1

   * - switch
     - ``make clock_switch`` (8 seeds)
   * - frozen RTL
     - pass, about 4,800 core and 350 scan rises on the root a seed
   * - select changed at once (``clk_out = sel ? clk_b : clk_a``)
     - fail on 8 of 8 seeds (``root rises on no source edge``, ``short low pulse``, ``high pulse on the root
       rises and falls with different sources``)
   * - reset clears all four stages
     - fail on 4 of 4 seeds tried (``in reset with scan_clk idle: root does not follow core_clk``)
   * - reset leaves the scan side alone
     - fail on 3 of 4 seeds tried. Seed 3 started with the scan side closed, which is why several seeds run

Clock switch in resets and with cell delays (R2)
------------------------------------------------

The switch's testbench asserted ``core_rst_n`` only at its start, and it ran without delays, so an enable
changed in the same time step as the clock edge that set it. The specification's reset count says that the pin
sets the core-side stages and clears the scan-side stages at once, so the root carries ``core_clk``, and that
the first pulse after the set can be short. The switch sees ``core_rst_n`` ORed with ``test_mode``, so the
reset is held off in test mode, and the integration notes count its length from the later of its fall and the
fall of ``test_mode``. ``cfg_rst_n`` does not reach the switch. The testbench now holds the RTL to that.

- After the 40 plain switches, 60 rounds assert ``core_rst_n`` in four kinds in turn: during an exit with
  ``scan_clk`` running, after ``scan_clk`` stopped too early in an exit (the root is then stuck until the
  reset), during an entry (held off, then released in test mode, or still low when ``test_mode`` falls, with
  ``scan_clk`` running or idle), and before an entry, whose rise then releases the switch.
- Each round aims at one of five steps of the handshake: the two stage edges of the closing side, the two of
  the opening side, and a finished switch. A seed fails unless every step met a reset in an exit and in an
  entry.
- From the set to the first ``core_clk`` rise after it reaches the root, only the set and ``core_clk`` edges
  may move the root, and the pulse under way is not timed. Every other pulse is checked as before. In and after each reset
  the root must carry every ``core_clk`` pulse, and after an entry that released the reset it must follow
  ``scan_clk``.

The RTL has no specify paths, so the simulator's SDF annotation has nothing to act on there. The runner
therefore also synthesizes the switch alone (13 cells: four set/reset flops on inverted clocks and an OAI22
at the output) and runs the same testbench on that netlist. Each seed draws 10 to 25 ps for every cell arc and
0 to 4 ps for every wire. Wires are kept below the shortest arc on purpose, because a clock pin of the output
gate that lags a flop's clock by more than the flop's clock-to-output delay breaks the clock gating check,
which timing analysis covers at the switch. A root edge may then trail its source edge by up to the longest
path from a clock pin to the root (46 to 53 ps). The widths get the same tolerance, so a core pulse must last
at least 362 ps with the longest delay, against 415 ps on the RTL.

``make clock_switch`` on commit ``1d21479``, 7.8 s:

.. list-table::
   :header-rows: 1

   * - run
     - seeds
     - root rises checked (core, scan, either)
     - resets during switches that cut a root pulse
   * - RTL, random two-state start
     - 8 of 8 pass
     - 107,671, 7,835, 21
     - 19 to 29 of 60 a seed
   * - cells with random delays, random start
     - 8 of 8 pass
     - 107,247, 7,362, 918
     - 19 to 27 of 60 a seed

Every seed has 100 entries and exits and 60 resets, 9, 9, 3, 3 and 6 of the exit resets in the five steps and
3 in each step of an entry, and 16 to 22 resets with ``scan_clk`` idle. The "either" rises have a source edge
of each kind within the delay window. A longer run of 64 seeds of each kind also passed, in 50 s.

Scratch copies of the switch, through the whole check, against the testbench before this change (``main``):

.. list-table::
   :header-rows: 1

   * - switch
     - testbench before (8 seeds)
     - testbench after (8 RTL and 8 cell seeds)
   * - reset opens both sides
     - fail 8 of 8
     - fail 16 of 16 (``root falls in a reset on no core_clk edge`` among others)
   * - reset clears all four stages
     - fail 8 of 8
     - fail 16 of 16
   * - reset leaves the scan side alone
     - fail 7 of 8
     - fail 16 of 16
   * - reset leaves the first scan stage alone
     - fail 4 of 8
     - fail 16 of 16
   * - scan side cleared on ``clk_b`` edges only
     - fail 7 of 8
     - fail 16 of 16
   * - reset clears the first core stage, so the root loses a pulse at the release
     - missed
     - fail 16 of 16 (``after a reset during an exit: root does not follow core_clk``)
   * - select changed at once
     - fail 8 of 8
     - fail 16 of 16

The checks of the cell runs were each seen to fail on a bad input:

- The clock pins of the output gate made 80 ps late in each seed's SDF failed 8 of 8 seeds (``root rises on
  no source edge`` and a high pulse of 67 ps). Wires of 0 to 60 ps failed 1 of 8.
- An SDF with one instance renamed passes the testbench, and the runner fails it on the annotation line.
- The netlist of the switch that leaves its scan side alone, started unknown instead of random, gives ``root
  is unknown`` from the first checked edge.
- 8 rounds instead of 60 (``-GRESET_ROUNDS=8``) give ``no reset in step 2 of an exit or an entry``.

A reset that falls while the switch is not settled on ``core_clk`` cuts a root pulse, as the specification
allows. That happens only after test mode, when the integration notes require a reset anyway, but the cut
pulse reaches the registers, the SRAM clock pins and the ``cfg_clk`` gate before any synchronous reset acts.

Pipeline model with 3 grant places
----------------------------------

The pipeline model now has a grant queue of 3 places and a forward queue of 2, as the RTL, with a new cover
for three grants queued at once. At ``pipe_a`` (2 TST entries) the state count is unchanged, because two
entries never hold more than two grant reservations. At ``pipe_b`` the third place is used (the cover was hit
9,844 times), but with 3 TST entries a bank never has a fourth operation to hold back, so the grant limit
never stops a dispatch. A variant that dispatches past the grant limit explored the same 14,761,594 states as
``pipe_b`` and found no error. Reaching the limit needs 4 TST entries and 4 requests, beyond the five
minutes, so the protocol model notes list it as left out. The bench holds the grant channel in its random and
resets runs, which fills the grant queues.

.. list-table::
   :header-rows: 1

   * - run
     - before (2 grant places)
     - after (3 grant places)
   * - ``pipe_a``
     - 5,714,643 states, 82 s
     - 5,714,643 states, 71 s
   * - ``pipe_b``
     - 14,538,774 states, 214 s
     - 14,761,594 states, 193 s
   * - all of ``make model``
     - about 11 minutes, pass
     - 592 s, pass (every size passes, all 12 fault variants give their error trace)

The figures before are those of the protocol model notes. Both sets of times were taken with other work on the
machine, so they compare only roughly.

Quiet mesh outputs in reset
---------------------------

The bench's check that no flit valid or credit is high while the core is in reset had the same gap as the
AXI4-Lite monitor: it began at the pin's release. It now also runs from the fourth cycle after the pin is
sampled low. A credit register whose reset value is 1 (hand mutant in ``dir_ingress``) failed every run at
the release (cycle 16) before, and fails in cycle 5 now.

Not run
-------

- Gate-level simulation of the new runs (``gatesim``), and a whole sign-off run. The RTL did not change.
- The 4-bank bench runs only the workload, so the node pool check runs at 8 banks only.
- The bench cannot see the core logic's reset and takes its lag from the microarchitecture note. An RTL whose
  core logic entered reset earlier than the note gives, with the readies unchanged, would pass.
- The clock switch testbench models no metastability. Timing checks are off in its cell runs, so a flop
  that samples an input changing at its clock edge takes one value or the other. Its cell delays are drawn,
  not taken from the layout.
