#!/usr/bin/env bash
# Full sign-off: the layout from a clean build to GDS, the hand-off views, the sign-off command and the own checks.
set -u
cd "$(dirname "$0")/.."
source scripts/steps.sh

# A full disk fails every later step with write errors: stop first, naming the cause.
scripts/check_disk.sh build 25 || exit 1

step flow make gds
step views make views
# SIGNOFF_ARGS=--record writes the run's figures to runs/signoff.csv, for the record check of later runs.
step signoff signoff_step -j 4 ${SIGNOFF_ARGS:-}
source scripts/own_checks.sh

# The delivered SDC of each mode against this run's slack, then the hand-off pages and folder
step views_check make views_check SIGNOFF_REPORT=build/signoff/auklet_dir/report.json
# Power by unit from this run's workload analysis, and the lightest bench run and BIST on the routed netlist
step power_units make power_units
# Static IR drop at the BIST run's activity, where every macro is clocked in every cycle (R21)
step ir_bist make ir_bist
step handoff make handoff HANDOFF_FIGURES=build/signoff/auklet_dir/report.json
step handoff_views make handoff_views
finish
