#!/usr/bin/env bash
# Steps of the continuous-integration run.
set -u
cd "$(dirname "$0")/.."
source scripts/steps.sh

# A full disk fails every later step with write errors: stop first, naming the cause.
scripts/check_disk.sh build 12 || exit 1

# FUNCTION
# The bench, coverage, mutants and the planted faults run beside the layout flow, on 4 cores.
background function signoff_step --only lock,design,bench,coverage,mutants,faults --out build/signoff/ci_function -j 4

# LAYOUT TO GDS
step flow make gds
step early signoff_step --early build/flow/8_place.def --out build/signoff/ci_early -j 4

# OWN CHECKS
source scripts/own_checks.sh

collect function
finish
