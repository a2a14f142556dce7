# Auklet-DIR

Auklet-DIR is the lock directory slice of a 128-core processor: the home of one sixteenth of physical memory
for 64 dual-core clusters. It tracks who shares each line, or who owns it and who waits for it, and hands a
released lock line straight from its releaser to the next waiter. It is one flat ASAP7 block at 1.2 GHz with
8 directory banks, 32 SRAM macros, memory BIST and 16 scan chains.

![Placed Auklet-DIR: two macro rows in facing pairs, the keep-out in the upper row, logic in the north band](doc/images/placed.png)

The routed clock tree of the same layout, over the macros and the keep-out, is in `doc/images/clock_tree.png`.

Release 1.1, commit `b5d628e`, is the signed-off release: `make signoff SIGNOFF_ARGS=--release` on a clean
checkout of it, with an empty build folder, read **SIGNOFF PASS** with nothing pending, and every own step
passed (run record "Release 1.1 run"). Release 1.0, commit `cae853f`, stays buildable from its commit; the table
of releases in `runs/` ("Releases") lists both. The SRAM timing and power rest on the kit's typical-only
views, so those figures are estimates. Since the release one own check has been added: the top-level timing
session with the delivered views (`make top_check`, run record "Top-level timing session with the delivered
views"), which found release 1.1's timing models up to 3.7 ps optimistic in functional mode and 7.3 ps in
shift mode. The models are now completed for the delivered SDC's driven ports and clock, and the check passes
(run record "Timing models completed for a driven port and clock").

## Release 1.2 in progress: power recovery by clock gating

The main branch carries release 1.2, which is not yet signed off: its release run has not been made. It gates
the SRAM and register clocks with the function unchanged cycle for cycle at every port
(microarchitecture, section "Clock gating"; design review R20 to R28). Each SRAM has a gate at its clock pin,
enabled by its chip enable after the BIST mux, and 12,900 of the 17,700 registers sit behind gates in groups
with registered enables. The figures below come from development runs of the layout of 14:27 on 25 December
(run record "Clock gating for release 1.2", which names each run), not from a release run.

| figure | release 1.1 | 1.2, development | run |
|---|---|---|---|
| sign-off workload power | 270.0 mW | 172.4 mW (goal: at most 216) | `signoff run --only power,ir` |
| of it, SRAM views' clock energy (estimate) | 108.2 mW | 31.3 mW | `make power_units` |
| of it, logic and clock tree | 53.7 mW | 33.1 mW | `make power_units` |
| lightest bench run (latency), own analysis | 255.0 mW | 132.7 mW | `make power_units` |
| BIST run, own analysis | 262.4 mW | 194.2 mW | `make power_units` |
| static IR, workload / BIST March window | 1.92% / not run | 1.30% / 1.91% | sign-off / `make ir_bist` |
| setup, func SS (flow) | +8.0 ps | +15.1 ps | flow, 14:27 |
| hold at FF (flow) | +6.4 ps | +7.4 ps | flow, 14:27 |
| least SRAM clock lead at FF | 67.6 ps | 73.1 ps (a routed-stage check fails under 60) | flow, 14:27 |
| requests a cycle, latency, BIST cycles | 1.802, 7, 2,716 | 1.802, 7, 2,716 | locked bench |

Checked on the gated design so far:

- the locked bench (16 of 16), coverage and mutants, on the gated RTL
- equivalence of the routed netlist to the RTL (`make equiv`, with the clock gate copies merged, see
  `tools/README.rst`)
- sign-off's `equiv`, `rtl`, `structure`, `crossings`, `placement`, `routing`, `clocks`, `sdc`,
  `constrained`, `exceptions` and `slack` (66 of 66, every clock gating check included) on the 12:58 layout.
  Its `electrical` group failed there on 12 pins of one `scan_en` branch (0.415 ns of slew against 0.32 ns),
  which the ECO now repairs (14:27 layout); the flow's timer, which had read the same 0.415 ns, then read no
  violation, and sign-off's `electrical` was not run again
- the floorplan, collar, port buffer, Vt mix, scan shift and four-state reset checks, and CI on a clean
  clone with an empty HOME (19 steps, 0 failed, `top_check` among them passing, in 65 minutes)
- the timing models, now completed for the delivered SDC's driven ports and clock: `make top_check` passes on
  the views of the 14:27 layout in every mode and corner (0 failures, 17:00), and `make model_check` passes

Open for the release: the release run itself (`make signoff SIGNOFF_ARGS=--release` on a clean checkout,
about 3.5 hours with the slower views), `runs/signoff.csv` renewed with `--record`, and the README's figures
from that run. Not run on the gated design: sign-off's `gatesim`, `drc`, `lvs`, `antenna`, `grid` and the
record check, and `make views_check`.

## Targets and results

Every figure comes from the release run of release 1.1, commit `b5d628e` (25 December, 03:35 to 06:40),
unless the row names another run. The layout is the flow run of that checkout, the same as the flow run of
22:14 on 24 December in the table of runs, which the pictures show.

| target | limit | measured | run |
|---|---|---|---|
| requests per cycle, 8 banks | at least 1.5 | 1.802 | release run (bench workload) |
| requests per cycle, 4 banks | at least 1.2 | 1.357 | `make bench_4bank`, own checks |
| latency without contention | at most 8 cycles | 7 | release run (bench latency run, whose figure of 6 counts from the edge that takes the flit) |
| BIST, March C- on all 32 macros | under 40,000 cycles | 2,716 | release run (bench) |
| outline | 325.134 x 260.280 um (goal) | 84,626 um2, no shape past it | release run (goals 5 of 5), `make check_outline` |
| SLVT share, utilization, keep-out, scan chains, collars, port buffers | the plan's targets | all pass | own checks of the release run |
| setup, every mode, SS/TT/FF | no negative slack | pass; worst register path +8.2 ps (func, SS); the switch latch borrows in shift (slack 0) | release run (slack 72 of 72) |
| hold, every mode | no negative slack | +6.4 ps (func, FF); shift +18.8 ps at SS | release run |
| SRAM clock lead at FF (R10) | at least 60 ps | 67.6 ps | flow, 22:14 |
| static IR drop | at most 3% | 1.92% at 270.0 mW | release run |
| DRC, LVS | clean | 0 violations, LVS pass | release run |
| equivalence, coverage, mutants | pass | pass (lines 99.5%, branches 98.8%, mutants 100%) | release run |
| gate-level simulation | pass | pass: 24 of 24, both netlists from the all-ones state and random states 1 to 3 | release run |
| clock switch root pulses | none short | 0 in 16 seeds | `make clock_switch`, own checks |
| record check | within 2% | 20 of 20 figures | release run |

SRAM timing and power use the kit's typical-only views (10% derate on timing), so every SRAM figure, and the
power and IR figures, are estimates. Sign-off adds the specification's 4 mW for each 256x128 macro and 1.5 mW
for each 256x32 macro to the typical views' own SRAM power (run record "Power breakdown of the sign-off
workload").

## Release 1.1

Delivered, by `make handoff_views` into `build/handoff/` with checksums: the routed GDS, the abstract LEF, the
final netlist, the SPEF of each corner, SS and FF Liberty models of the functional and shift modes, the SDC
of each of the three modes, the BIST map and the scan chain definition. The integration notes
(`doc/integration.rst`) say how the chip team uses them and what each was checked against.

Checked, in the release run:

- the sign-off command, every check under the release bars (29 passed, 5 not applicable, nothing pending)
- the project's own checks: floorplan and scan targets, macros, Vt mix, BIST collar placement, port buffers,
  every shape of the routed GDS inside the die, scan shift through all 16 chains, the four-state reset
  check, the clock switch's root pulse check, the 4-bank workload, equivalence of the routed netlist to the RTL
- the hand-off views: the abstract in an empty top against the routed DEF, with a top-level grid landing on
  every supply pin (`make check_abstract`), the timing models against flat timing of the delivered netlist
  and SPEF (`make model_check`), each SPEF against sign-off's extraction (`make spef_check`), and each
  delivered SDC alone on the delivered netlist and SPEF against the run's slack (`make views_check`)

All 21 own steps passed. CI passed on a clean clone of `b5d628e` with an empty HOME (18 steps, 0 failed).

### What changed since 1.0

The RTL, the constraints' intent, the outline and every target are those of release 1.0.

- The testbench counts the configuration reset's allowance at power-up from the clock switch's set plus one
  `cfg_clk` cycle, as the specification's minimum-length table does. It had counted from cycle 0, which the
  specification does not ask, and the routed netlist failed it from one random start state: its AXI4-Lite
  valids were low at cycle 7, against the specification's cycle 11 and the old count's cycle 6 (run record
  "Release 1.1 candidate run", section "Cause, confirmed by simulation"). Every later `cfg_rst_n` keeps the
  6-cycle allowance.
- The rows on the south and north die edges are removed, so no rail, via stack or cell reaches past the
  outline, and the grid stage stops on any grid shape outside the die (run record "Layout inside the outline,
  supply pins the top can reach").
- The abstract cuts every pin's shape out of the obstruction on its layer. On M9 the top may land vias from
  its own grid anywhere on the straps and route nothing else over the block.
- The routed stages and the delivered SPEF use the same extraction as sign-off, OpenROAD's extractor with the
  platform's rules and via resistances, in place of the router's own (run record "The delivered SPEF from
  sign-off's extraction").
- Every arc of the timing models carries the block's derates, and the models are completed against flat
  timing where the model writer drops the full adders' carry-to-sum arcs, so the top sets no derate on the
  block (hand-off page "Timing models").
- A shift ECO stage repairs shift-mode hold on the routed wires, ahead of the functional ECO.
- Synthesis's growth at the clock switch change is the spread of its mapping from one RTL text to the next,
  not a cost of the switch (run record "Clock switch without short pulses", section "Where synthesis grew").
  No constraint that synthesis reads was wrong, and none changed.

| figure | release 1.0 | release 1.1 |
|---|---|---|
| shapes past the outline | up to 0.063 um (cells), 0.027 um (grid) | none |
| supply pins under an obstruction | 115 of 115 | 0 |
| worst optimism of a timing model arc | 47.2 ps (clock to output, SS) | under 1 ps |
| delivered SPEF against sign-off's extraction | +7.36% | +0.00% |
| views check, worst row not explained by the reference register | -7.1 ps (allowed as extraction) | none; every row within 0.8 ps |
| setup, func SS | +10.7 ps | +8.2 ps |
| hold, func FF | +6.6 ps | +6.4 ps |
| hold, shift SS | +16.2 ps | +18.8 ps |
| placed cells | 115,105 | 115,849 |
| wire length | 1.416 m | 1.415 m |
| power | 269.1 mW | 270.0 mW |
| IR drop | 2.06% | 1.92% |
| gate-level simulation | 24 of 24 | 24 of 24 |

Known and not fixed:

- At power-up the testbench allows the configuration reset the specification's count, to cycle 11, while
  the routed netlist has its AXI4-Lite outputs low at cycle 7; the 4 cycles between are not checked.
- The clock switch check has no metastability model, and its cell delays are random rather than the
  layout's. A core reset that arrives within the wire skew between the scan-side latch's and its gate's clock
  pins, a few ps, is not covered by the latch. A `scan_clk` stopped high holds the root high until it falls,
  so the integration notes require it to idle low.
- The least SRAM clock lead after routing is 67.6 ps at FF, 7.6 ps over the 60 ps of design review R10.
  Routing takes 5 to 10 ps off the lead that the tree stage sets, and nothing keeps it.
- Release 1.1's timing models are optimistic under the delivered SDC's driving cells, by up to 3.7 ps at the
  functional hold of the `mesh_ack` inputs and 7.3 ps in shift mode (`make top_check` on its views). The
  models of the main branch are completed for those drivers and pass the check on the release 1.1 layout and
  on the development layout of 1.2. A top with another driver, or its own clock tree at the clock pins, reads
  the tables away from the completed point and may be optimistic by up to 3.7 ps (`mesh_ack`) or 4.5 ps
  (`scan_clk`). Loads above 20 fF were not checked. The reset ports have no arc in the functional models: the
  top applies the SDC's 400 ps bound, which `make model_check` gives at the pin.
- The models relate the AXI4-Lite pins to `core_clk`, so a top needs multicycle paths on them, which the
  integration notes give; without them the top-level session reads -414 ps of setup slack there.
- The shift ECO puts hold buffers on capture paths into the TST, which the functional ECO then repairs for
  setup (1,422 cells changed). BIST mode is not repaired after routing; sign-off times it.
- The pipeline model cannot reach the case where the grant queue's limit stops a dispatch (it needs 4 TST
  entries and 4 requests, which runs past five minutes); the bench's held-grant-channel runs cover it.
- Sign-off's `rtl` check leaves 271 of 57,143 compare points (the TST's ack counters) to 20,000 random
  cycles, and the equivalence checks compare with `scan_en` low only.
- The sign-off workload draws about 270 mW, twice the plan's 138 mW, because sign-off adds the specification's
  108 mW of SRAM power to the typical views' own 108 mW. The SRAM share is likely overstated by up to that
  much.
- DRC reads 179 of 891 windows a draw.
- Shapes touch the outline without crossing it: the M7 straps and their pins on the south edge, the M5 pins on
  the north edge, and the rails, M8 straps and row-end cells on the west and east edges.

Not run: a top-level session with the views and a real top's clock tree, the TT corner for the views, a
BIST-mode timing model, metastability in the clock switch check, and DRC on more than a few draws of windows.

## RTL

The RTL was frozen at commit `36aac1f`. One change followed, for a reason from the clock switch testbench:
the clock switch no longer cuts a root pulse short when a core reset meets a change of `test_mode` (run record
"Clock switch without short pulses", design review R18). It was rebuilt from synthesis, and equivalence, the
bench, the four-state reset check, the scan shift and the clock switch check passed again. Its synthesis has
101,622 instances (13,806 um2 of standard cells, 13.8% SLVT), and the outline stays 325.134 x 260.280 um.

After release 1.1 the clock gates of release 1.2 were added (microarchitecture, section "Clock gating"). The
registers behind a gate drop their load multiplexers, so synthesis gives 89,067 instances (12,597 um2 of
standard cells, 11.7% SLVT) in the same outline. The testbench and the reference model are unchanged.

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
| `make clock_switch` | root pulse check of the clock switch, on the RTL and with cell delays |
| `make switch_crossing` | the wires between the clock switch's sides, and from `test_mode` to both, against their 400 ps bound on the routed layout at SS and FF, with neither side held by case analysis |
| `make equiv` | equivalence of the last layout netlist (the routed one after `make gds`) with the RTL |
| `make power_units` | power by unit and macro type of a sign-off run's workload, and the own analysis of the latency and BIST bench runs on the routed netlist (`make power_compare` puts two summaries side by side) |
| `make ir_bist` | static IR drop of the grid at the BIST run's activity, at most 3% a rail |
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
| `tests/` | directed cases from the protocol models, the testbenches of the reset check and the clock switch |
| `constraints/` | SDC by mode, and the timing models' SDC |
| `flow/` | layout scripts, one a stage, the views and their checks, and the settings |
| `tools/` | everything that names the team's tools |
| `scripts/` | own checks, hand-off page generators and the CI steps |
| `signoff/` | sign-off configuration, locked limits and pending items |
| `doc/` | specification, interface, microarchitecture, integration notes, design review, protocol models, hand-off pages |
| `runs/` | the table of runs and a record of each run that decided something |
