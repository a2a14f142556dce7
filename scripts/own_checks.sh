# The project's own checks on the routed layout, for the CI run and the full sign-off run.
ROUTED_DEF=build/flow/final.def

step check_route python3 scripts/check_route.py build/flow/runs.txt signoff/pending
step check_floorplan env CHECK_DEF="$ROUTED_DEF" SCAN_CHAIN_FILE=build/flow/scan_chains.txt \
  openroad -exit -no_init scripts/check_floorplan.tcl
step check_macros env CHECK_DEF="$ROUTED_DEF" openroad -exit -no_init scripts/check_macros.tcl
step check_vt_mix python3 scripts/check_vt_mix.py "$ROUTED_DEF"
step check_collars env CHECK_DEF="$ROUTED_DEF" openroad -exit -no_init scripts/check_collars.tcl
step check_port_buffers env CHECK_DEF="$ROUTED_DEF" openroad -exit -no_init scripts/check_port_buffers.tcl
step scan_shift make scan_shift
step reset_x make reset_x
step extra_benches make extra_benches
step clock_switch make clock_switch
step switch_crossing make switch_crossing
step bench_4bank make bench_4bank

# HAND-OFF VIEWS
# The abstract as a top sees it, the GDS inside the outline, the timing models against flat timing of the delivered netlist and SPEF,
# and the views in a top-level timing session
step views make views
step check_abstract make check_abstract
step check_outline make check_outline
step model_check make model_check
# The views in a top-level timing session, against flat timing under the delivered SDC
step top_check make top_check

# EQUIVALENCE
# The routed netlist against the RTL
step equiv make equiv
