#!/usr/bin/env bash
# Full sign-off: the layout from a clean build to GDS, the hand-off views, the sign-off command and the own checks.
set -u
cd "$(dirname "$0")/.."
source scripts/steps.sh

step flow make gds
step views make views
step signoff signoff_step -j 4
source scripts/own_checks.sh
step handoff make handoff HANDOFF_FIGURES=build/signoff/auklet_dir/report.json
finish
