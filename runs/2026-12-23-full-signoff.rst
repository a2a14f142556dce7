Whole sign-off run on the first clean routed layout
====================================================

The sign-off command ran every check (``signoff run signoff/auklet_dir.toml -j 4``, patience 3) on the layout
of the flow run of 19:25, built from commit ``ca3f252``: the cycle-5 responses, the macro gap, shift-mode
hold repair and the switch stages clocked from the port buffer. It started at 19:26. Its lines so far:

.. code-block:: text

   PASS  size         2 of 2 items passed, 101 s
   PASS  design       14 of 14 items passed, 107 s
   PASS  structure    7 of 7 items passed, 119 s
   N/A   antenna      the kit has no antenna rules
   PASS  bench        16 of 16 items passed, 357 s
   PASS  coverage     3 of 3 items passed, 509 s
   PASS  equiv        6 of 6 items passed, 708 s
   PASS  grid         7 of 7 items passed, 1198 s
   PASS  placement    4 of 4 items passed, 1928 s
   PASS  lvs          7 of 7 items passed, 2010 s
   PASS  rtl          7 of 7 items passed, 2089 s
   PASS  gatesim      24 of 24 items passed, 2552 s
   PASS  crossings    9 of 9 items passed, 4272 s
   PASS  power        3 of 3 items passed, 4658 s
   PASS  macros       11 of 11 items passed, 5047 s
   FAIL  ir           0 of 2 items passed, 5282 s
           fail drop/VDD: 180.7 % (at most 3), 1.26e+03 mV at g_bank[7].u_bank.u_waiter.g_narrow.u_sram.u_macro
           error drop/VSS: power.sources: ['M9', 51.25, 50.0] lies on no wire of VSS
   PASS  parasitics   3 of 3 items passed, 5305 s
   FAIL  electrical   18 of 19 items passed, 5306 s
           fail port_buffers: 4 ports meet logic with no buffer or pad between: mesh_req0_flit[37],
           mesh_req0_flit[43], mesh_req1_flit[28], mesh_req1_flit[48]
   PASS  slack        72 of 72 items passed, 5314 s
   PASS  corners      14 of 14 items passed, 5314 s
   FAIL  drc          3 of 4 items passed, 6121 s
           fail rule/M7.W.2: 1538 of 'Max. horizontal width of M7 : 640nm'; stock blocks have none
   PASS  mutants      2 of 2 items passed, 6345 s
           survivor 20 (all): rtl/dir_bank.v:247, bit 163 of '~node_taken' stuck at 0
           survivor 105 (control): rtl/dir_bank.v:495, d_node_ok stuck at 1 in 'acquire_op & d_node_ok'
           survivor 106 (control): rtl/dir_bank.v:495, way_shared[2] stuck at 1

Setup and hold pass in ``func``, ``bist`` and ``shift`` at SS, TT and FF with extracted parasitics, which
is the first time every timing item of the block passes. The SRAM paths rest on typical-only views, so
their slack is an estimate.

What failed, and what followed:

- ``ir``: the SRAM grid's halo cut 4 VDD and 4 VSS M9 straps over both macro rows, and the M8 straps were
  broken into short pieces, so the SRAMs were fed through the 18 nm rails. The power grid was redrawn
  (``2026-12-23-power-grid.rst``). A grid and ir run on the new grid (20:05 layout) read 7.22% on VDD and
  6.09% on VSS, still over 3%.
- ``electrical``: four request flit ports lost their port buffers in repair after the buffering in the clock
  tree stage. Not fixed yet.
- ``drc``: the grid's stacked vias land on M7 with a pad wider than the 640 nm maximum horizontal width.
  Not fixed yet.
- ``mutants``: within the bars, but three new survivors in ``dir_bank`` need better tests. The draw
  differs from the earlier run's because the RTL changed.

The checks ``clocks``, ``sdc``, ``constrained``, ``exceptions``, ``routing``, ``goals`` and ``record`` had not
reported when the session ended at 22:15, after 2 hours 50 minutes. The constraint audit sessions of
``func`` and ``bist`` at SS had run for over 75 minutes on the routed layout without ending, and the routing
check had not started. So these checks have no figure on a routed layout yet. On the placed DEF of the last
layout the early run passed ``sdc`` (30 of 30), ``constrained`` (26 of 26) and ``exceptions`` (3 of 3) in the
clean-clone CI run, and the router's own check on this layout counted 0 markers.

The layout of the last commits (flow run of 20:49: the 3-entry grant queue, collars held after repair and the
M8 mesh) has not had a whole run. Its flow figures are -0.8 ps setup at SS on one endpoint, +7.9 ps hold at FF,
0 router markers and all own checks passing but ``check_macros`` (64 of 6,136 macro supply stripes unreached).
