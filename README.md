# Auklet-DIR

Auklet-DIR is the lock directory slice of a 128-core processor: the home of one sixteenth of physical memory
for 64 dual-core clusters. It tracks who shares each line, or who owns it and who waits for it, and hands a
released lock line straight from its releaser to the next waiter. It is one flat ASAP7 block at 1.2 GHz with
8 directory banks, 32 SRAM macros, memory BIST and 16 scan chains.

![Placed Auklet-DIR: two macro rows in facing pairs, the keep-out in the upper row, logic in the north band](doc/images/placed.png)

The routed clock tree of the same layout, over the macros and the keep-out, is in `doc/images/clock_tree.png`.

Release 1.0 is commit `cae853f`. `make signoff SIGNOFF_ARGS=--release` on a clean checkout of
it, with an empty build folder, read **SIGNOFF PASS** with nothing pending and no check left out: 29 checks
passed in the `func`, `bist` and `shift` modes at the slow, typical and fast corners, and every own check
passed, 20 of 20 steps (run record "Release 1.0 runs", second run, 14:11 to 16:27 on 24 December). An earlier
candidate, commit `865331e`, failed the record check alone, which was then renewed. The SRAM timing
and power rest on the kit's typical-only views, so those figures are estimates.

## Targets and results

Every figure comes from the release run on commit `cae853f`, unless the row names another run. The layout
is the flow run of that checkout (the same DEF as the flow run of 05:00 in `runs/README.rst`, which the pictures
show).

| target | limit | measured | run |
|---|---|---|---|
| requests per cycle, 8 banks | at least 1.5 | 1.802 | release run (bench workload) |
| requests per cycle, 4 banks | at least 1.2 | 1.357 | `make bench_4bank`, own checks |
| BIST, March C- on all 32 macros | under 40,000 cycles | 2,716 | release run (bench) |
| outline | 325.134 x 260.280 um (goal) | 84,626 um2 | release run (goals 5 of 5) |
| SLVT share, utilization, keep-out, scan chains, collars, port buffers | the plan's targets | all pass | own checks of the release run |
| setup, every mode, SS/TT/FF | no negative slack | pass; worst register path +10.7 ps (func, SS); the switch latch borrows in shift (slack 0) | release run (slack 72 of 72) |
| hold, every mode | no negative slack | +6.6 ps (func, FF) | release run |
| SRAM clock lead at FF (R10) | at least 60 ps | 67.1 ps | flow, 05:00 |
| static IR drop | at most 3% | 1.93% VDD, 2.06% VSS at 269.1 mW | release run |
| DRC, LVS | clean | 0 violations, LVS pass | release run |
| equivalence, gatesim, coverage, mutants | pass | pass (lines 99.5%, branches 98.8%, mutants 100%) | release run |
| clock switch root pulses | none short | 0 in 16 seeds | `make clock_switch` |
| record check | within 2% | 20 of 20 figures | release run |

SRAM timing and power use the kit's typical-only views (10% derate on timing), so every SRAM figure, and the
power and IR figures, are estimates. Sign-off adds the specification's 4 mW for each 256x128 macro and 1.5 mW
for each 256x32 macro to the typical views' own SRAM power (run record "Power breakdown of the sign-off
workload").

## Release 1.0

Delivered, by `make handoff_views` into `build/handoff/` with checksums: the routed GDS, the abstract LEF, the
final netlist, the SPEF of each corner, SS and FF Liberty models of the functional and shift modes, the SDC
of each of the three modes, the BIST map and the scan chain definition. The integration notes
(`doc/integration.rst`) say how the chip team uses them and what each was checked against.

Checked, in the release run:

- the sign-off command, every check under the release bars (29 passed, 5 not applicable, none pending)
- the project's own checks: floorplan and scan targets, macros, Vt mix, BIST collar placement, port buffers,
  scan shift through all 16 chains, the four-state reset check, the clock switch's root pulse check (16
  seeds, 0 short pulses), the 4-bank workload, equivalence of the routed netlist to the RTL
- the hand-off views: the abstract in an empty top against the routed DEF (`make check_abstract`), the timing
  models against flat timing of the delivered netlist and SPEF (`make model_check`), and each delivered SDC
  alone on the delivered netlist and SPEF against the run's slack (`make views_check`)

CI passed on a clean clone with an empty HOME (17 steps, 0 failed), on `a60657d` (the release plus the
record's renewed hold figure) and on `b69d28f` (with this README).

Known and not fixed:

- The clock switch check has no metastability model, and its cell delays are random rather than the
  layout's. A core reset that arrives within the wire skew between the scan-side latch's and its gate's clock
  pins, a few ps, is not covered by the latch. A `scan_clk` stopped high holds the root high until it falls,
  so the integration notes require it to idle low.
- The change to the clock switch made synthesis map 1,071 more instances than at the freeze (13.8% SLVT
  against 11.5%). The growth follows the change, but synthesis's worst path moved into the TST's compare
  logic, which the change does not touch; why was not found (run record "Clock switch without short pulses",
  last section).
- The least SRAM clock lead after routing is 67.1 ps at FF (bank 3 or 7), 7 ps over the 60 ps of design
  review R10. Routing takes 5 to 10 ps off the lead that the tree stage sets, and nothing keeps it.
- The timing models' hold on the request flits is up to 9 ps (SS) lower than flat timing, which is
  optimistic, and `mesh_req0_valid`'s setup up to 21 ps higher. Their clock-to-output and insertion delays
  carry no derate, and the reset ports have no usable arc. The integration notes say how the top must
  handle each. The delivered SPEF holds 7.4% more capacitance than sign-off's own extraction.
- The pipeline model cannot reach the case where the grant queue's limit stops a dispatch (it needs 4 TST
  entries and 4 requests, which runs past five minutes); the bench's held-grant-channel runs cover it.
- Sign-off's `rtl` check leaves 284 of 57,143 compare points (the TST's ack counters) to 20,000 random
  cycles, and the equivalence checks compare with `scan_en` low only.
- The ECO stage repairs functional mode only; BIST and shift modes are left to sign-off.
- The sign-off workload draws about 269 mW, twice the plan's 138 mW, because sign-off adds the specification's
  108 mW of SRAM power to the typical views' own 108 mW. The SRAM share is likely overstated by up to that
  much.
- DRC reads 179 of 891 windows a draw. Two draws were clean on the frozen layout, one on the release layout.
- The grid's rails and via stacks reach up to 0.027 um beyond the outline, and the abstract's M9
  obstruction covers its supply pins.

Not run: a top-level session with the delivered views loaded (so the top's handling of derates and of the
reset bound is not exercised), the TT corner for the views, a BIST-mode timing model, metastability in the
clock switch check, and DRC on more than two draws of windows.

## RTL

The RTL was frozen at commit `36aac1f`. One change followed, for a reason from the clock switch testbench:
the clock switch no longer cuts a root pulse short when a core reset meets a change of `test_mode` (run record
"Clock switch without short pulses", design review R18). It was rebuilt from synthesis, and equivalence, the
bench, the four-state reset check, the scan shift and the clock switch check passed again. Its synthesis has
101,622 instances (13,806 um2 of standard cells, 13.8% SLVT), and the outline stays 325.134 x 260.280 um.
Nothing after the release changes its RTL, constraints or scripts without a new release.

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
| `make views_check SIGNOFF_REPORT=...` | each delivered SDC on the delivered netlist and SPEF, against a sign-off run's slack |
| `make handoff_views` | every hand-off file in `build/handoff/` |
| `make handoff` | regenerates the BIST map, scan chain and pin map pages in `doc/handoff/` |
| `make scan_shift` | shifts a pattern through every chain of the last layout netlist |
| `make bench_4bank` | the 4-bank workload, at least 1.2 requests a cycle |
| `make reset_x` | four-state reset check of the top |
| `make clock_switch` | root pulse check of the clock switch, on the RTL and with cell delays |
| `make equiv` | equivalence of the last layout netlist (the routed one after `make gds`) with the RTL |
| `make signoff` | everything from a clean build to GDS, the views, the sign-off command, the own checks and the hand-off (`SIGNOFF_ARGS=--release` for the release bars, `--record` renews `runs/signoff.csv`) |
| `make model` | the Murphi protocol models (needs Debian's `rumur`; outside CI) |
| `make ci` | the test command: everything CI runs (`.ci/run`) |
| `signoff run signoff/auklet_dir.toml` | sign-off |

`build/` is best made a link to a cache folder. Every result is rebuilt from committed files.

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
