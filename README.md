# Auklet-DIR

Auklet-DIR is the lock directory slice of a 128-core processor: the home of one sixteenth of physical memory
for 64 dual-core clusters. It tracks who shares each line, or who owns it and who waits for it, and hands a
released lock line straight from its releaser to the next waiter. It is one flat ASAP7 block at 1.2 GHz with
8 directory banks, 32 SRAM macros, memory BIST and 16 scan chains.

![Placed Auklet-DIR: two macro rows in facing pairs, the keep-out in the upper row, logic in the north band](doc/images/placed.png)

The routed clock tree of the same layout, over the macros and the keep-out, is in `doc/images/clock_tree.png`.

The routed GDS is **signed off**: `signoff run` read SIGNOFF PASS on it (28 checks passed, the rest not
applicable), in the `func`, `bist` and `shift` modes at the slow, typical and fast corners, with nothing
pending. The SRAM timing and power rest on the kit's typical-only views, so those figures are estimates.

## Targets and results

The figures come from one layout: the flow run of 00:36 on 24 December, from commit `8bf6929` (power grid
with M7 straps, SRAM clock lead trim, port buffers kept, ECO stage). Later commits change only the
sign-off script's options, the documents and the clock switch's own testbench, and a clean build of commit
`8565140` repeated that layout exactly. "Whole run" is `make signoff SIGNOFF_ARGS=--record` on a clean checkout of `8565140`
(run record "Whole sign-off run on the final layout"); "own checks" is the CI set of scripts on the 00:36
layout.

| target | limit | measured | run |
|---|---|---|---|
| requests per cycle, 8 banks | at least 1.5 | 1.802 | bench `+test=workload` (sign-off bench) |
| requests per cycle, 4 banks | at least 1.2 | 1.357 | `make bench_4bank` |
| request to grant or forward, uncontended | at most 8 cycles | 7 at the port (bench figure 6, counted from acceptance) | bench `+test=latency` |
| BIST, March C- on all 32 macros | under 40,000 cycles | 2,716, every pass/fail bit read | bench `+test=bist` |
| instances (synthesized, 8 banks) | about 85,000 (estimate) | 100,551 (13,670 um2 of cells) | `make synth`, RTL of `36aac1f` |
| SLVT share of instances | at most 28% | 11.5% synthesized, 19.9% routed | `scripts/check_vt_mix.py`, own checks |
| utilization | 62% | 63.7% (routed, taps and macros in) | `scripts/check_floorplan.tcl`, own checks |
| outline | 5:4 | 325.1 x 260.3 um die | `scripts/check_floorplan.tcl` |
| keep-out 30 x 30 um | no cells, no M1 to M4 wires | clear | `scripts/check_floorplan.tcl`, own checks |
| scan chains | 16, longest within 110% of the mean | 16 chains of 1,105 to 1,106 flops, 9 lockup latches, all 16 shift | `scripts/check_floorplan.tcl`, `make scan_shift`, own checks |
| BIST logic within 15 um of its macro | every collar | 32 of 32, farthest cell 11.94 um | `scripts/check_collars.tcl`, own checks |
| every used port buffered | one buffer a port | 492 ports buffered | `scripts/check_port_buffers.tcl`, own checks; sign-off electrical |
| setup and hold, every mode, SS/TT/FF | no negative slack | all 72 slack items pass: setup +18.2 ps (SS), hold +6.0 ps (shift, FF) | whole run |
| setup at SS after routing and ECO (flow) | no negative slack | +8.7 ps (TNS 0) | flow, 00:36 |
| hold at FF after routing and ECO (flow) | no negative slack | +6.5 ps | flow, 00:36 |
| SRAM clock lead at FF (R10) | at least 60 ps | 66.1 ps least (bank 7) | flow, 00:36 |
| clock slew | at most 60 ps | 50.7 ps (flow, SS) | flow, 00:36 |
| router check | no marker | 0 | flow, 00:36 |
| static IR drop | at most 3% per rail | 1.98% VDD, 2.00% VSS (14.0 mV) at 270 mW | whole run |
| DRC, LVS | no marker beyond a stock block's, LVS clean | 0 DRC violations (two draws of 179 of 891 windows), LVS pass | whole run; `--only drc --seed 2` |
| equivalence of the routed netlist to the RTL | proof | proved (290 of 57,141 compare points by 20,000 random cycles in sign-off's `rtl`) | whole run (equiv, rtl), `make equiv` |
| bench on the netlists | pass | 24 of 24 | whole run (gatesim) |
| coverage | 90% lines and branches | 99.5% lines, 98.8% branches | sign-off coverage (run record "Bench checks on the frozen RTL") |
| mutants | 85% of 30, 70% of 20 | 30 of 30, 20 of 20 | sign-off mutants (run record "Bench checks on the frozen RTL") |

SRAM timing and power use the kit's typical-only views (10% derate on timing), so every SRAM figure, and the
power and IR figures, are estimates. The sign-off workload draws 270 mW at the typical corner, about twice the
plan's estimate of 138 mW.

## What is closed and what is open

Closed: specification, interface and integration notes (`doc/`), two protocol models (`make model`), the RTL
at 8 banks (4 accepted), a self-checking testbench with no surviving mutant, a root pulse check of the clock
switch from random start states, through core resets in every handshake step and with cell delays
(`make clock_switch`), constraints for the three modes, and a flow from RTL to GDS in about 7 minutes on this
machine: synthesis, floorplan, macros, pins, power grid (rails, narrow M7 straps on the via columns, M8
and M9 straps; design review R17), scan swap, placement, 16-chain stitch, clock tree
with the SRAM clock lead of the design review, shift-mode hold repair, routing on M2 to M7, an ECO repair on
the routed wires, fill and the GDS merge. The hand-off views (`make views`: abstract LEF, SS and FF timing
models, netlist, SPEF, SDC), the BIST map and the scan chain definition (`doc/handoff/`) are generated by
make. `signoff/pending` is empty.

Open: nothing in `signoff/pending`. The whole run is recorded in the run record "Whole sign-off run on the
final layout", and its figures are in `runs/signoff.csv` for the record check of later runs.

Weaknesses known and not fixed:

- A core reset during a `test_mode` change can cut a root clock pulse short (19 to 29 of 60 resets a seed in
  `make clock_switch`). It happens only after test mode, where the integration notes require a reset anyway,
  but the short pulse reaches the registers and SRAM clocks before the reset acts in them, and the
  specification's wording of it is looser than what happens.
- The clock switch check has no metastability model, and its delays are random rather than the layout's.
- The pipeline model cannot reach the case where the grant queue's limit stops a dispatch (it needs 4 TST
  entries and 4 requests, which runs past five minutes); the bench's held-grant-channel runs cover it.
- Sign-off's `rtl` check leaves 290 of 57,141 compare points (the TST's ack counters) to 20,000 random
  cycles, and the equivalence checks compare with scan_en low only.
- The ECO stage repairs functional mode only; BIST and shift modes are left to sign-off.
- Routing took 18 ps off bank 7's SRAM lead after the tree, more than the 15 ps that the lead target allows
  for, so R10's margin is 6 ps.

Clean clones of commits `4173c21` and `c45a7ee` ran the CI steps (`make ci`) with an empty HOME: 14 passed,
0 failed, in 18 and 21 minutes.

## RTL freeze

The RTL is frozen at commit `36aac1f`. Its synthesis has 100,551 instances (100,519 cells, 13,670 um2 of
standard cells, 11.5% SLVT) and the outline is fixed at 325.134 x 260.280 um. No RTL change has been made
since. A later RTL change needs a reason from a report, a review or a failing test, recorded in `runs/`.

## Using it

Tools needed: the open tools of the ASAP7 flow (OpenROAD, Verilator, KLayout), the team's synthesis,
place-and-route, simulation and equivalence tools (versions and the step each runs in `tools/README.rst`), and
the `signoff` command, which is the project's sign-off.

| command | does |
|---|---|
| `make synth` | synthesis into `build/synth/` |
| `make place` | floorplan, macros, pins, power grid, scan swap, global placement, scan stitch and detailed placement into `build/flow/`, each stage restarting from the last one whose inputs changed |
| `make gds` | the placement, then clock tree, shift-mode hold, global and detailed routing, the ECO repair on the routed wires, final database and GDS |
| `make views` | hand-off views of the final database in `build/flow/views/` |
| `make scan_shift` | shifts a pattern through every chain of the last layout netlist |
| `make bench_4bank` | the 4-bank workload, at least 1.2 requests a cycle |
| `make handoff` | regenerates the BIST map and scan chain pages in `doc/handoff/` |
| `make signoff` | everything from a clean build to GDS, the views, the sign-off command and the own checks (`SIGNOFF_ARGS=--record` renews `runs/signoff.csv`) |
| `make model` | the Murphi protocol models (needs Debian's `rumur`; outside CI) |
| `make reset_x` | four-state reset check of the top |
| `make clock_switch` | root pulse check of the clock switch from random start states |
| `make equiv` | equivalence of the last layout netlist (the routed one after `make gds`) with the RTL |
| `make ci` | the test command: everything CI runs (`.ci/run`) |
| `signoff run signoff/auklet_dir.toml` | sign-off |

`build/` is best made a link to a cache folder. Every result is rebuilt from committed files.

## Layout of the repository

| folder | holds |
|---|---|
| `rtl/` | the RTL, one module per file |
| `tb/`, `model/` | testbench, SRAM simulation models, reference model, Murphi models |
| `tests/` | directed cases from the protocol models, the testbenches of the reset check and the clock switch |
| `constraints/` | SDC by mode |
| `flow/` | layout scripts, one a stage, and their settings |
| `tools/` | everything that names the team's tools |
| `scripts/` | own checks and the CI steps |
| `signoff/` | sign-off configuration, locked limits and pending items |
| `doc/` | specification, interface, microarchitecture, integration notes, design review, protocol models |
| `runs/` | the table of runs and a record of each run that decided something |
