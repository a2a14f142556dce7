# Auklet-DIR

Auklet-DIR is the lock directory slice of a 128-core processor: the home of one sixteenth of physical memory
for 64 dual-core clusters. It tracks who shares each line, or who owns it and who waits for it, and hands a
released lock line straight from its releaser to the next waiter. It is one flat ASAP7 block at 1.2 GHz with
8 directory banks, 32 SRAM macros, memory BIST and 16 scan chains.

![Placed Auklet-DIR: two macro rows in facing pairs, the keep-out in the upper row, logic in the north band](doc/images/placed.png)

The design is **not signed off**. It is synthesized and placed at full size. Clock tree, routing, GDS and
the whole sign-off run are the next work.

## Targets and results

Figures come from the runs named, made on the RTL and flow of commit `910a2f7` (the later commits change only documents and checks).

| target | limit | measured | run |
|---|---|---|---|
| requests per cycle, 8 banks | at least 1.5 | 1.802 | bench `+test=workload`, sign-off function run |
| requests per cycle, 4 banks | at least 1.2 | 1.343 | `tools/bench_4bank.sh` |
| request to grant or forward, uncontended | at most 8 cycles | 6 | bench `+test=latency` |
| BIST, March C- on all 32 macros | under 40,000 cycles | 2,708 | bench `+test=bist` |
| instances (synthesized, 8 banks) | about 85,000 (estimate) | 98,055 | `make synth` |
| SLVT share of instances | at most 28% | 12.7% (placed), 19.0% (synthesized) | `scripts/check_vt_mix.py` |
| utilization | 62% | 63.2% (placed) | `scripts/check_floorplan.tcl` |
| outline | 5:4 | 322.5 x 258.1 um die, 1.2496 | `scripts/check_floorplan.tcl` |
| keep-out 30 x 30 um | no cells, no M1-M4 | clear (placement) | `scripts/check_floorplan.tcl` |
| scan chains | 16, longest within 110% of the mean | 16, 973 to 974 flops | `scripts/check_floorplan.tcl` |
| BIST logic within 15 um of its macro | every collar | 11 of 32 within, farthest beyond (open) | `scripts/check_collars.tcl` |
| setup at SS, 833 ps, placed | no negative slack | -205.8 ps, TNS -112.6 ns (open) | `make place` |
| setup and hold, every mode, SS and FF | no negative slack | not run (no clock tree yet) | |
| static IR drop | at most 3% per rail | not run | |
| DRC, LVS, antennas | clean | not run | |
| coverage | 90% lines and branches | passed (3 of 3 items) | sign-off function run |
| mutants | 26 of 30, 14 of 20 | passed, 5 survivors | sign-off function run |

SRAM timing uses the kit's typical-only views with a 10% derate, so every SRAM figure is an estimate.

## What is closed and what is open

Closed: the specification and interface (`doc/`), two protocol models (`make model`), the complete RTL at
8 banks (4 accepted), a self-checking testbench of 12 runs that passes on it, constraints for the `func`,
`bist` and `shift` modes, synthesis, floorplan, macro and pin placement, power grid, scan swap and stitching,
and placement at full size.

Open, each in `signoff/pending` or below:

- Placed setup slack (-205.8 ps against the -42 ps bound of the trial netlist). The worst paths are in the TST's cycle 1 and the bank's SRAM
  read-modify-write cycle (see `runs/`).
- 16 of 32 collars have cells beyond 15 um of their macro's pins.
- The 16 scan outputs have no output delay in `func` and `bist`, because the chains end on functional flops.
- The AXI4-Lite readies fall up to two `cfg_clk` cycles after the core domain enters reset, so an access in
  that window can reach logic in reset.
- Clock tree (with the SRAM clock offset of the design review), routing, GDS, IR drop, DRC and LVS, and the
  scan shift simulation of the routed netlist.
- Five surviving mutants need better tests (`runs/2026-12-23-function-signoff.rst`).

## Using it

Tools needed: the open tools of the ASAP7 flow (OpenROAD, Verilator, KLayout), the team's synthesis,
place-and-route, simulation and equivalence tools (versions and the step each runs in `tools/README.rst`), and
the `signoff` command, which is the project's sign-off.

| command | does |
|---|---|
| `make synth` | synthesis into `build/synth/` |
| `make place` | floorplan, macros, pins, power grid, scan swap, global placement, scan stitch and detailed placement into `build/flow/`, each stage restarting from the last one whose inputs changed |
| `make model` | the Murphi protocol models (needs Debian's `rumur`; outside CI) |
| `make reset_x` | four-state reset check of the top |
| `make equiv` | equivalence of the last layout netlist with the RTL |
| `make ci` | the test command: everything CI runs (`.ci/run`) |
| `signoff run signoff/auklet_dir.toml` | sign-off |

`build/` is best made a link to a cache folder. Every result is rebuilt from committed files.

## Layout of the repository

| folder | holds |
|---|---|
| `rtl/` | the RTL, one module per file |
| `tb/`, `model/` | testbench, SRAM simulation models, reference model, Murphi models |
| `tests/` | directed cases from the protocol models, the reset check's testbench |
| `constraints/` | SDC by mode |
| `flow/` | layout scripts, one a stage, and their settings |
| `tools/` | everything that names the team's tools |
| `scripts/` | own checks and the CI steps |
| `signoff/` | sign-off configuration, locked limits and pending items |
| `doc/` | specification, interface, microarchitecture, integration notes, design review, protocol models |
| `runs/` | the table of runs and a record of each run that decided something |
