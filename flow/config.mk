# DESIGN
export DESIGN_NAME   = auklet_dir
export PLATFORM_DIR  = $(FLOW_HOME)/platforms/asap7
export MACRO_MASTERS = fakeram_256x128 fakeram7_256x32
export NUM_BANKS     = 8

# SYNTHESIS
# Synchronizer and clock modules are listed by module name, so the layout
# can find their registers in the flat netlist.
export SYNC_MODULES  = sync_2ff reset_sync
export CLOCK_MODULES = clock_switch clock_divider
export SLVT_MAX_PCT  = 28
# extra setup uncertainty in synthesis only, in ps, for the scan flops and wires to come
export SYNTH_MARGIN  = 80
export SYNTH_EFFORT  = medium

# FLOORPLAN
# frozen outline, from 62% utilization of the frozen RTL's cells at an aspect of 1.25
export DIE_WIDTH        = 325.134
export DIE_HEIGHT       = 260.280
# keep-out of the tile's process and thermal monitor, centre as a share of the core
export KEEPOUT_SIZE     = 30
export KEEPOUT_X        = 0.40
export KEEPOUT_Y        = 0.55
export KEEPOUT_LAYERS   = M1 M2 M3 M4
# tap pitch along a row, also used to estimate the tap area for the outline
export TAP_DISTANCE     = 25

# MACRO PLACEMENT
# room between the keep-out and the macro pins on either side of it
export KEEPOUT_STRIP    = 4.5
export CHANNEL_MIN      = 6.0
export MACRO_HALO       = 1.0
# in um, between macros side by side: each SRAM's M4 obstruction reaches its
# edge, and the technology LEF asks 72 nm from M4 wider than 25 nm to any M4
export MACRO_GAP        = 0.072
export NORTH_BAND_MIN   = 60

# PINS
export PIN_LAYER_NORTH  = M5
export PIN_LAYER_WEST   = M4

# POWER GRID
export M7_STRAP_WIDTH   = 0.16
export M7_STRAP_PITCH   = 5.0
export M8_STRAP_WIDTH   = 0.48
export M8_STRAP_PITCH   = 1.08
export M9_STRAP_WIDTH   = 1.8
export M9_STRAP_PITCH   = 5.6

# PLACEMENT
export PLACE_DENSITY    = 0.60
export PLACE_SEED       = 1
export SCAN_CHAINS      = 16
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
# DFFHQx4 has no scan twin; the fractional-drive cells are barred as in the platform
export DONT_USE_CELLS   = DFFHQx4_ASAP7_75t_* *x1p*_ASAP7* *xp*_ASAP7*
export SCAN_CHAIN_FILE  = $(FLOW_BUILD)/scan_chains.txt
export COLLAR_REACH     = 12.0

# CLOCK TREE
# LVT buffers only, so that hold and the tree do not depend on the SLVT share
export ROUTE_SDC        = constraints/flow.sdc
export ROUTE_THREADS    = 8
export CTS_ROOT_BUFFER  = BUFx12_ASAP7_75t_L
export CTS_BUFFERS      = BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
# in ps: skew within the port registers' window, slew under the 60 ps limit at the typical corner
export CTS_MAX_SKEW     = 30
export CTS_MAX_SLEW     = 50
# SRAM clock pins ahead of their bank's registers at FF, 60 ps and 15 for routing
export SRAM_CLOCK_LEAD  = 75
# lead beyond the target that delay buffers at the chain head take back, in ps
export SRAM_CLOCK_TRIM  = 10
# SRAM clock chains: one buffer every step (um) from the tree to the SRAMs
export SRAM_CLOCK_BUFFER = BUFx12_ASAP7_75t_L
# in um: a register group spread wider than this gets a copy of its clock gate for each part
export GATE_SPAN        = 80
# each SRAM's clock gate drives its macro's clock pin, about 25 fF with the wire
export SRAM_GATE_CELL   = ICGx4_ASAP7_75t_L
export SRAM_CLOCK_STEP  = 70
# delay at the root ahead of the registers, so that the far banks' SRAMs can lead
export ROOT_DELAY_BUFFER = BUFx2_ASAP7_75t_L
export ROOT_DELAY_COUNT = 4
export CTS_SETUP_PASSES = 2
export HOLD_MARGIN      = 5
# hold in shift mode, repaired in a session of its own after the tree
export SHIFT_SDC        = constraints/shift.sdc

# ROUTING
export MIN_CLOCK_LAYER  = M4
export ROUTE_ADJUSTMENT = 0.25
export GRT_SETUP_PASSES = 1
export DRT_END_ITERATION = 64

# ECO
# in ps: slack that the repair on the routed wires keeps in hand for the nets it routes again
export ECO_SETUP_MARGIN = 10
export ECO_HOLD_MARGIN  = 2

# FINAL
export FILL_CELLS       = FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
# the SRAMs ship no layout and stay black boxes in the GDS
export GDS_ALLOW_EMPTY  = fakeram.*
