# Auklet-DIR

Auklet-DIR is the lock directory slice of a 128-core processor: the home of one sixteenth of physical memory
for 64 dual-core clusters. It tracks who shares each line, or who owns it and who waits for it, and hands a
released lock line straight from its releaser to the next waiter. It is one flat ASAP7 block at 1.2 GHz with
8 directory banks, 32 SRAM macros, memory BIST and 16 scan chains.

![Placed Auklet-DIR: two macro rows in facing pairs, the keep-out in the upper row, logic in the north band](doc/images/placed.png)

The routed clock tree of the same layout, over the macros and the keep-out, is in `doc/images/clock_tree.png`.

Commit `c5f5f9e` passed the whole sign-off run under the release bars on 27 December: `make signoff
SIGNOFF_ARGS=--release` on a clean checkout with an empty build folder read **SIGNOFF PASS** (30 passed, 4 not
applicable, nothing pending), all 26 own steps passed, and every figure of the layout equals that of
`d2184f2` (run record "Order between banks on both egress channels"). No release was named at it, because later commits correct the
documents and add a test; those commits change documents, tests and the pipeline model only, and CI passed on
them.

Commit `d2184f2` of the main branch passed the whole sign-off run on 26 December: `make signoff
SIGNOFF_ARGS=--record` on a clean checkout with an empty build folder read **SIGNOFF PASS** (28 passed,
nothing pending), and every own step passed (run record "Routed connectivity and the clock switch crossing").
It carries the clock gating that recovers power (microarchitecture, section "Clock gating"; design review R20
to R28). The run renewed `runs/signoff.csv`, because the gating moved power, cell count and wire length, and a
run that records can't apply the release bars, so this commit is no named release. Release 1.1, commit
`b5d628e`, is the last named release (run record "Release 1.1 run"), and release 1.0, commit
`cae853f`, stays buildable; the table of releases in `runs/` ("Releases") lists both. The SRAM timing and
power rest on the kit's typical-only views, so those figures are estimates.

## Targets and results

Every figure comes from the sign-off run of commit `d2184f2` (26 December, 00:37 to 04:59), unless the row
names another run. Its layout equals the development layout of 14:27 on 25 December to the last figure of
every stage, and the pictures show it. The run of `c5f5f9e` under the release bars gave every sign-off figure
of the table again, and its own steps gave the 4-bank workload, the switch crossing and the SRAM lead again.

| target | limit | measured | run |
|---|---|---|---|
| requests per cycle, 8 banks | at least 1.5 | 1.802 | sign-off run (bench workload) |
| requests per cycle, 4 banks | at least 1.2 | 1.357 | `make bench_4bank`, own checks |
| latency without contention | at most 8 cycles | 7, counted from the cycle in which the flit is valid at its port | sign-off run (bench latency run) |
| BIST, March C- on all 32 macros | under 40,000 cycles | 2,716 | sign-off run (bench) |
| sustained workload power | at most 216 mW (goal) | 172.4 mW | sign-off run (goals 6 of 6) |
| outline | 325.134 x 260.280 um (goal) | 84,626 um2, no shape past it | sign-off run, `make check_outline` |
| SLVT share, utilization, keep-out, scan chains, collars, port buffers | the plan's targets | all pass | own checks of the run |
| setup, every mode, SS/TT/FF | no negative slack | pass; worst register path +14.9 ps (func and bist, SS); the switch latch borrows in shift (slack 0) | sign-off run (slack 66 of 66) |
| hold, every mode | no negative slack | +7.4 ps (func, bist and shift, FF) | sign-off run |
| SRAM clock lead at FF (R10) | at least 60 ps | 73.1 ps | flow of the run, `check_route` |
| routed connectivity | no open, dead end or unrouted net | 0 after detailed routing, both ECO stages and the final stage | flow of the run, `check_route` |
| clock switch crossing | at most 400 ps | 288.6 ps (`test_mode` to the scan side, SS) | `make switch_crossing`, own checks |
| static IR drop | at most 3% a rail | 1.30% at 172.4 mW; 1.91% (VSS) at the BIST run's activity, 245.0 mW | sign-off run; `make ir_bist` |
| DRC, LVS | clean | 0 violations, LVS pass | sign-off run |
| equivalence, coverage, mutants | pass | pass (lines 99.5%, branches 98.4%, mutants 100%) | sign-off run |
| gate-level simulation | pass | pass: 24 of 24, both netlists from the all-ones state and random states 1 to 3 | sign-off run |
| clock switch root pulses | none short | 0 in 16 seeds | `make clock_switch`, own checks |

The latency limit counts from the request flit accepted, where the bench's figure is 6, and the
specification counts from the cycle in which the flit is valid at its port, where it is 7. SRAM timing and
power use the kit's typical-only views (10% derate on timing), so every SRAM figure, and the power and IR
figures, are estimates. Sign-off adds the specification's 4 mW for each 256x128 macro and 1.5 mW for each
256x32 macro to the typical views' own SRAM power (run record "Power breakdown of the sign-off workload").

## Since release 1.1

Each SRAM has a clock gate at its clock pin, enabled by its chip enable after the BIST mux, and 12,900 of the
17,700 registers sit behind gates in groups with registered enables. The function is unchanged cycle for cycle
at every port: the locked bench gives 1.1's figures in every run. The clock tree is built through the gates,
a gate whose group is spread over more than 80 um is copied, and the SRAM chains end at each macro's gate
(run record "Clock gating for release 1.2"). The timing models are completed for the delivered SDC's driven
ports and clock, and a top-level session with the delivered views passes (`make top_check`, run record
"Timing models completed for a driven port and clock"). Every routing stage now checks the wires'
connectivity, and the wires between the clock switch's sides are bounded and timed on the layout (run record
"Routed connectivity and the clock switch crossing").

| figure | release 1.1 | `d2184f2` |
|---|---|---|
| sign-off workload power | 270.0 mW | 172.4 mW |
| of it, SRAM views' clock energy (estimate) | 108.2 mW | 31.3 mW |
| of it, logic and clock tree | 53.8 mW | 33.1 mW |
| lightest bench run (latency), own analysis | 255.0 mW | 132.7 mW |
| BIST run, own analysis | 262.4 mW | 194.2 mW |
| static IR, workload / BIST March window | 1.92% / not run | 1.30% / 1.91% |
| setup, func SS | +8.2 ps | +14.9 ps |
| hold, func FF | +6.4 ps | +7.4 ps |
| least SRAM clock lead at FF | 67.6 ps | 73.1 ps |
| cells after synthesis | 101,590 | 89,035 |
| placed cells, as sign-off counts them | 115,849 | 112,991 |
| wire length | 1.415 m | 1.397 m |
| timed endpoints | 135,671 | 137,195 |

The power by unit and macro type is in `runs/power_units_1.1.csv` and `runs/power_units_1.2_dev.csv`. The
run's `make power_units` reproduced the second in every figure. Of the 97.6 mW saved, 76.9 mW comes from the SRAM
views' clock energy, which charges every clock edge whatever `ce_in` does and is an estimate; the rest comes
from the registers, the clock tree and the other logic.

## Delivered and checked

Delivered, by `make handoff_views` into `build/handoff/` with checksums: the routed GDS, the abstract LEF, the
final netlist, the SPEF of each corner, SS and FF Liberty models of the functional and shift modes, the SDC
of each of the three modes, the BIST map and the scan chain definition. The integration notes
(`doc/integration.rst`) say how the chip team uses them and what each was checked against.

Checked, in the sign-off run of `d2184f2`:

- the sign-off command, every check (28 passed, 6 not applicable, nothing pending); the record check wrote the
  run's figures to `runs/signoff.csv` and compared none
- the project's own checks: the routed-stage figures with the wiring check of every routing stage, floorplan
  and scan targets, macros, Vt mix, BIST collar placement, port buffers, every shape of the routed GDS inside
  the die, scan shift through all 16 chains, the four-state reset check, the clock switch's root pulse check
  and its crossing, the 4-bank workload, and the power tables and IR drop at BIST activity
- the hand-off views: the abstract in an empty top against the routed DEF, with a top-level grid landing on
  every supply pin (`make check_abstract`), the timing models against flat timing of the delivered netlist
  and SPEF (`make model_check`), a top-level session with the views (`make top_check`), each SPEF against
  sign-off's extraction (`make spef_check`), and each delivered SDC alone on the delivered netlist and SPEF
  against the run's slack (`make views_check`)

All 25 own steps passed. CI passed on clean clones of `d2184f2` and of `8dcde94`, which adds only documents
and the renewed record, with an empty HOME (20 steps, 0 failed each).

Commit `412babc` adds a bench of the grant channel's round-robin order between banks, which the interface now
states, and plants the fault that starts the search at the bank of the last slot (run record "Grant order
between banks"). The RTL and the layout are unchanged. The whole sign-off run of `412babc` on 27 December
(`make signoff` on a clean checkout with an empty build folder) read **SIGNOFF PASS** (30 passed, 4 not
applicable). Its faults check passed, and its record check passed 20 of 20 items against `runs/signoff.csv`.
All 26 of its steps passed, the own checks, `make extra_benches` and the IR check at BIST activity among
them. CI on a clean clone of `412babc` with an empty HOME passed 21 of 21 steps.

Commit `6bcbcf3` makes the interface's ordering rules agree: requests to different lines complete in any
order, and the grants and forward channel flits then waiting leave in queue order within a bank and round
robin between banks, on both channels. Commits `26ac8e5` and `c5f5f9e` extend the bench to the forward
channel's order, with invalidations and forwards, and plant the fault that starts its search at the bank just
sent, which passed every test before (run record "Order between banks on both egress channels"). Later
commits correct statements in the interface, the microarchitecture, the integration notes, the specification
and this README that disagreed with each other, with the RTL or with the run records (same record). Commit
`653accb` runs the sustained workload at the 6-cycle mesh-stop turnaround that the integration notes allow
(1.813 requests a cycle), and plants a slice that returns its credits 3 cycles late, which passed the main
bench and fails that run. The RTL and the layout are unchanged.

Known and not fixed:

- At power-up the testbench allows the configuration reset the specification's count, to cycle 11, while
  the routed netlist has its AXI4-Lite outputs low at cycle 7; the 4 cycles between are not checked.
- The clock switch check has no metastability model, and its cell delays are random rather than the
  layout's. A core reset that arrives within the wire skew between the scan-side latch's and its gate's clock
  pins, a few ps, is not covered by the latch. A `scan_clk` stopped high holds the root high until it falls,
  so the integration notes require it to idle low.
- The timing models are completed at the delivered SDC's driving cells. A top with another driver, or its own
  clock tree at the clock pins, reads the tables away from the completed point and may be optimistic by up to
  3.7 ps (`mesh_ack`) or 4.5 ps (`scan_clk`). Loads above 20 fF were not checked. `make top_check` can't see
  output-setup optimism under about 80 ps, because the reference registers' virtual clocks differ early and
  late. The reset ports have no arc in the functional models: the top applies the SDC's 400 ps bound, which
  `make model_check` gives at the pin.
- The models relate the AXI4-Lite pins to `core_clk`, so a top needs multicycle paths on them, which the
  integration notes give; without them the top-level session read -414 ps of setup slack there on the
  release 1.1 views (not run so on the current views).
- The shift ECO changes 1,194 cells, hold buffers on capture paths into the TST among them, and the
  functional ECO then changes 4 for setup and slew. BIST mode is not repaired after routing; sign-off times it.
- The pipeline model cannot reach the case where the grant queue's limit stops a dispatch (it needs 4 TST
  entries and 4 requests, which runs past five minutes); the bench's held-grant-channel runs cover it.
- Sign-off's `rtl` check leaves 276 of 57,181 compare points (the TST's ack counters) to 20,000 random
  cycles, and the equivalence checks compare with `scan_en` low only. The routed netlist's equivalence merges
  each clock gate copy into its original after a structural check of its inputs (`tools/README.rst`).
- Sign-off adds the specification's 108 mW of SRAM power to the typical views' own SRAM power, so the SRAM
  share of the 172.4 mW is likely overstated by up to the views' part.
- The round-robin order between banks on the grant and forward channels is judged only by the egress order
  bench, which sign-off counts for coverage and mutants outside a release, and by the two planted faults that
  run it. It checks the order only where every waiting flit is queued before the credits come, at 8 banks. On
  the forward channel it queues invalidations of acquires and forwards of releases, not an eviction's
  invalidation, and it does not check the order within a bank.
- The model fault `pipe_fault7` has no directed bench case, because the bench was frozen before it. Its
  RTL counterpart passes the bench; by reading, it can only delay a bounced request.
- DRC reads 179 of 891 windows a draw.
- Shapes touch the outline without crossing it: the M7 straps and their pins on the south edge, the M5 pins on
  the north edge, and the rails, M8 straps and row-end cells on the west and east edges.
- A small refactor of the queue slots that changed no logic moved synthesis, and the routed layout then
  missed setup by 8.8 ps at the TST's cycle-1 path, so small repeated blocks remain in the RTL.

Not run: a run of the latest commit under the release bars (the run of `c5f5f9e` has the same RTL,
constraints and flow), a top-level session with the views and a real top's
clock tree, the TT corner for the views, a BIST-mode timing model, metastability in the clock switch check,
and DRC on more than a few draws of windows.

## RTL

The RTL was frozen at commit `36aac1f`. One change followed, for a reason from the clock switch testbench:
the clock switch no longer cuts a root pulse short when a core reset meets a change of `test_mode` (run record
"Clock switch without short pulses", design review R18). It was rebuilt from synthesis, and equivalence, the
bench, the four-state reset check, the scan shift and the clock switch check passed again. Its synthesis has
101,622 instances (13,806 um2 of standard cells, 13.8% SLVT), and the outline stays 325.134 x 260.280 um.

After release 1.1 the clock gates were added (microarchitecture, section "Clock gating"). The registers
behind a gate drop their load multiplexers, so synthesis gives 89,067 instances (12,597 um2 of standard cells,
11.7% SLVT) in the same outline. The testbench and the reference model are unchanged.

## Using it

Tools needed: the open tools of the ASAP7 flow (OpenROAD, Verilator, KLayout), the team's synthesis,
place-and-route, simulation and equivalence tools (versions and the step each runs in `tools/README.rst`), and
the `signoff` command, which is the project's sign-off.

| command | does |
|---|---|
| `make synth` | synthesis into `build/synth/` |
| `make place` | floorplan, macros, pins, power grid, scan swap, global placement, scan stitch and detailed placement into `build/flow/`, each stage restarting from the last one whose inputs changed |
| `make gds` | the placement, then clock tree, shift-mode hold, global and detailed routing, the shift-mode and functional ECO repairs on the routed wires, final database and GDS |
| `make views` | hand-off views of the final database in `build/flow/views/`: abstract, netlist, SPEF, timing models and SDC |
| `make check_abstract` | the abstract in an empty top, against the routed DEF, every shape inside the outline and every supply pin reached by a top-level grid |
| `make check_outline` | every shape of the routed GDS, cells included, inside the die |
| `make spef_check SIGNOFF_REPORT=...` | each delivered SPEF against sign-off's extraction, within 1% of total capacitance |
| `make model_check` | the timing models against flat timing of the delivered netlist and SPEF; fails on any arc more than 1 ps optimistic |
| `make top_check` | a top-level timing session with the delivered views, each port's slack against flat timing under the delivered SDC; fails on a port more than 1 ps optimistic |
| `make views_check SIGNOFF_REPORT=...` | each delivered SDC on the delivered netlist and SPEF, against a sign-off run's slack |
| `make handoff_views` | every hand-off file in `build/handoff/` |
| `make handoff` | regenerates the BIST map, scan chain and pin map pages in `doc/handoff/` |
| `make scan_shift` | shifts a pattern through every chain of the last layout netlist |
| `make bench_4bank` | the 4-bank workload, at least 1.2 requests a cycle |
| `make ir_bist` | static IR drop of the routed layout at the BIST run's activity, at most 3% a rail (`IR_TEST=workload` for the workload) |
| `make reset_x` | four-state reset check of the top |
| `make extra_benches` | every run of the sign-off configuration's extra benches on the RTL (the order between banks on the grant and forward channels, and the workload at a 6-cycle mesh-stop turnaround) |
| `make clock_switch` | root pulse check of the clock switch, on the RTL and with cell delays |
| `make switch_crossing` | the wires between the clock switch's sides, and from `test_mode` to both, against their 400 ps bound on the routed layout at SS and FF, with neither side held by case analysis |
| `make equiv` | equivalence of the last layout netlist (the routed one after `make gds`) with the RTL |
| `make power_units` | power by unit and macro type of a sign-off run's workload, and the own analysis of the latency and BIST bench runs on the routed netlist (`make power_compare` puts two summaries side by side) |
| `make signoff` | everything from a clean build to GDS, the views, the sign-off command, the own checks and the hand-off (`SIGNOFF_ARGS=--release` for the release bars, `--record` renews `runs/signoff.csv`) |
| `make model` | the Murphi protocol models (needs Debian's `rumur`; outside CI) |
| `make ci` | the test command: everything CI runs (`.ci/run`) |
| `signoff run signoff/auklet_dir.toml` | sign-off |

`build/` is best made a link to a cache folder. Every result is rebuilt from committed files. CI needs 12 GB
free there and the full sign-off run 25 GB; each stops first, naming the cause, when less is free.

## Layout of the repository

| folder | holds |
|---|---|
| `rtl/` | the RTL, one module per file |
| `tb/`, `model/` | testbench, SRAM and cell simulation models, reference model, Murphi models |
| `tests/` | directed cases from the protocol models, the testbenches of the reset check and the clock switch, the egress order and turnaround benches, and the faults planted by sign-off's faults check |
| `constraints/` | SDC by mode, and the timing models' SDC |
| `flow/` | layout scripts, one a stage, the views and their checks, and the settings |
| `tools/` | everything that names the team's tools |
| `scripts/` | own checks, hand-off page generators and the CI steps |
| `signoff/` | sign-off configuration, locked limits and pending items |
| `doc/` | specification, interface, microarchitecture, integration notes, design review, protocol models, hand-off pages |
| `runs/` | the table of runs and a record of each run that decided something |
