# Auklet-DIR

Auklet-DIR is the lock directory slice of a 128-core processor: the home of one sixteenth of physical memory
for 64 dual-core clusters. It tracks who shares each line, or who owns it and who waits for it, and hands a
released lock line straight from its releaser to the next waiter. It is one flat ASAP7 block at 1.2 GHz with
8 directory banks, 32 SRAM macros, memory BIST and 16 scan chains.

![Placed Auklet-DIR: two macro rows in facing pairs, the keep-out in the upper row, logic in the north band](doc/images/placed.png)

The routed clock tree of the 19:25 layout, over the macros and the keep-out, is in `doc/images/clock_tree.png`.

The design is **not signed off**. It is synthesized, placed, clocked, routed and streamed to GDS at full
size, and one routed GDS has been through every check of the sign-off command in the `func`, `bist` and
`shift` modes at the slow, typical and fast corners. What failed there, and what is open since, is listed
below and in `signoff/pending`.

## Targets and results

Two layouts give the figures. The whole sign-off run (`signoff run signoff/auklet_dir.toml -j 4`, 19:26 to
about 21:15) read the layout of commit `ca3f252` (flow run of 19:25). Later commits changed the RTL (a third
grant queue entry for the 4-bank throughput), the collar placement after repair and the power grid; the flow
figures and own checks marked "20:49" come from the layout of those commits (flow run of 20:49), which has not
had a whole sign-off run. The routed timing marked "23:14" comes from the flow run of commit `11d3146`, which
keeps the port buffers through repair and adds the ECO stage after detailed routing.

| target | limit | measured | run |
|---|---|---|---|
| requests per cycle, 8 banks | at least 1.5 | 1.802 | bench `+test=workload` (sign-off bench on the RTL of `36aac1f`) |
| requests per cycle, 4 banks | at least 1.2 | 1.357 | `make bench_4bank`, RTL of `36aac1f` |
| request to grant or forward, uncontended | at most 8 cycles | 7 at the port (bench figure 6, counted from acceptance) | bench `+test=latency` |
| BIST, March C- on all 32 macros | under 40,000 cycles | 2,716, every pass/fail bit read | bench `+test=bist` on the frozen RTL |
| instances (synthesized, 8 banks) | about 85,000 (estimate) | 100,551 (13,670 um2 of cells) | `make synth`, RTL of `36aac1f` |
| SLVT share of instances | at most 28% | 11.5% synthesized, 16.1% routed | `scripts/check_vt_mix.py`, 20:49 |
| utilization | 62% | 63.8% (routed, taps and macros in) | `scripts/check_floorplan.tcl`, 20:49 |
| outline | 5:4 | 325.1 x 260.3 um die | `scripts/check_floorplan.tcl` |
| keep-out 30 x 30 um | no cells, no M1 to M4 wires | clear | `scripts/check_floorplan.tcl`, 20:49 |
| scan chains | 16, longest within 110% of the mean | 16 chains of 1,105 to 1,106 flops, 11 lockup latches | `scripts/check_floorplan.tcl`, `make scan_shift` (all 16 shift), 20:49 |
| BIST logic within 15 um of its macro | every collar | 32 of 32, farthest cell 11.95 um | `scripts/check_collars.tcl`, 20:49 |
| setup and hold, every mode, SS/TT/FF | no negative slack | all 72 slack items pass (+26.3 ps setup, +7.8 ps hold on the 23:14 layout) | whole sign-off run, 19:25 layout; `--only electrical,slack`, 23:14 layout |
| setup at SS after routing (flow) | no negative slack | +19.7 ps after the ECO stage | flow, 23:14 |
| hold at FF after routing (flow) | no negative slack | +7.7 ps after the ECO stage | flow, 23:14 |
| SRAM clock lead at FF (R10) | at least 60 ps | 68.4 ps least | flow, 20:49 |
| clock slew | at most 60 ps | 49.6 ps (flow, SS) | flow, 20:49 |
| router check | no marker | 0 | flow, 20:49 |
| static IR drop | at most 3% per rail | 7.22% VDD, 6.09% VSS (open) | `--only grid,ir` on the M8 mesh layout of 20:05 |
| LVS, placement, grid, parasitics, corners | pass | pass | whole sign-off run, 19:25 layout |
| equivalence of the routed netlist to the RTL | proof | proved | whole sign-off run (equiv, rtl), `make equiv` on 20:49 |
| bench on the netlists | pass | 24 of 24 | whole sign-off run (gatesim) |
| coverage | 90% lines and branches | 99.5% lines, 98.8% branches | sign-off coverage on the frozen RTL (run record "Bench checks on the frozen RTL") |
| mutants | 85% of 30, 70% of 20 | 30 of 30, 20 of 20 | sign-off mutants on the frozen RTL (run record "Bench checks on the frozen RTL") |

SRAM timing and power use the kit's typical-only views (10% derate on timing), so every SRAM figure, and the
power and IR figures, are estimates.

## What is closed and what is open

Closed: specification, interface and integration notes (`doc/`), two protocol models (`make model`), the RTL
at 8 banks (4 accepted), a 12-run self-checking testbench with no surviving mutant, a root pulse check of the
clock switch from random start states (`make clock_switch`), constraints for the three modes, and a flow from
RTL to GDS in about 15 minutes: synthesis, floorplan, macros, pins, power grid, scan swap, placement, 16-chain
stitch, clock tree with the SRAM clock lead of the design review, shift-mode hold repair, routing on M2 to M7,
an ECO repair on the routed wires, fill and the GDS merge. The hand-off views (`make views`: abstract LEF, SS and FF timing models, netlist,
SPEF, SDC), the BIST map and the scan chain definition (`doc/handoff/`) are generated by make.

Open, each in `signoff/pending`:

- Static IR drop of 7.2% and 6.1% against 3%. The M8 mesh took the drop from 180% to these figures, and
  64 macro supply stripes lost their grid via with it.
- `make signoff` has not yet been run end to end; its parts (flow, views, the sign-off command, own checks)
  have each been run.
- The results of the whole run for drc, routing, clocks, sdc, constrained, exceptions and mutants are in
  `runs/2026-12-23-full-signoff.rst`.

A clean clone of commit `989b785` ran the CI steps (`make ci`) with an empty HOME in 44 minutes: 12 passed,
0 failed, with `check_macros` open as listed.

## RTL freeze

The RTL is frozen at commit `36aac1f`. Its synthesis has 100,551 instances (100,519 cells, 13,670 um2 of
standard cells, 11.5% SLVT) and the outline is fixed at 325.134 x 260.280 um. The whole sign-off run called
for no RTL change: its failures are in the power grid, the port buffers and the grid's via landings, and its
three mutant survivors have since been caught by better tests. A later RTL change needs a reason from a
report, a review or a failing test, recorded in `runs/`. The frozen RTL has not yet had a whole sign-off run
of its own.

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
| `make signoff` | everything from a clean build to GDS, the views, the sign-off command and the own checks |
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
