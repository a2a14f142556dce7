Router check, shift-mode hold and the clock switch
==================================================

The routed layout of 18:01 came out of the router with no markers, but the router's own check on the
written database found 5,264, and sign-off had hold misses in shift mode and setup misses on the reset
and scan-lockup paths.

Macro spacing
-------------

Every marker but two lay between SRAMs that stand back to back:

::

    violation type: Metal Spacing
        srcs: net:VSS inst:g_bank\[4\].u_bank.u_sharer1.g_wide.u_sram.u_macro
        bbox = (50.4700, 0.0000) - (50.5380, 0.0960) on Layer M4

Each SRAM's M4 obstruction covers its whole outline, and its M4 supply stripes (96 nm wide) stop 48 nm
short of its edge. The technology LEF asks 72 nm between M4 wider than 25 nm and any other M4, and the
columns were placed 10 to 20 nm apart, so every stripe end broke the rule against the neighbour's
obstruction. The columns now keep a gap of 72 nm (``MACRO_GAP``), rounded up to whole sites, which also
clears the obstruction-to-obstruction spacing on M1 to M4. The channels lose under 0.1 um.

The other two markers were grid via stacks on a rail just above the keep-out, whose M4 landing came within
29 nm of the keep-out's M4 obstruction. Removing them cut off the short rail pieces beside the keep-out,
so the power grid step now moves such a stack along its rail, clear of the obstruction, and stretches the
M8 landing under the strap via to meet it. Today's floorplan has no such stack. On the previous
floorplan the step moved two and the check went from 5,266 to 5,264 markers, which were all macro markers.

Shift-mode hold
---------------

The functional constraints take the reset inputs off hold, so the flow never repaired the path from
``cfg_rst_n`` and ``core_rst_n`` to the first synchronizer stages, which shift mode times against
``scan_clk``. A stage after the clock tree now reads only the shift constraints, in a session of its own,
and repairs hold. Its first report showed the reset path at -51 ps at FF, and 139 buffers fixed it and 79
other endpoints.

Clock switch and cfg_clk
------------------------

The worst setup paths after the tree (-169 ps) ran from a scan lockup latch on ``cfg_clk`` to a scan
input on ``core_clk``. The tree builder had balanced the switch's two core-side stages against the whole
tree behind the switch, with a chain of 12 buffers from the port (400 ps), and the timer takes ``cfg_clk``'s
source latency through those stages. The same chain delayed the stages' enables and broke the switch's
clock gating check by 49 ps. The stages are now clocked from the first buffer after the port, and the chain
is removed. The ``cfg_clk`` gate, which the tree builder had sized to an SLVT cell, is swapped back to the LVT
cell of that size and kept from repair. ``cfg_rst_n`` is now referenced to ``core_clk``, so that
``cfg_clk``'s source latency no longer counts into its 400 ps bound.

Results
-------

.. list-table::
   :header-rows: 1

   * - after detailed routing
     - before (18:01)
     - after (18:51)
   * - worst setup at SS
     - -219.9 ps
     - +8.4 ps
   * - total negative slack
     - -3.9 ns
     - 0
   * - worst hold at FF
     - 6.8 ps
     - 4.5 ps
   * - router check markers
     - 5,264
     - 0
   * - least SRAM clock lead at FF
     - 72.9 ps
     - 74.1 ps
   * - largest clock slew
     - 48.7 ps
     - 52.2 ps

On the routed layout with extracted parasitics, a session of each mode gives a worst hold of +1.5 ps at FF in
shift mode (-4.9 ps at SS, from ``scan_en`` to ``u_tst.line``, which routing took below the 5 ps margin of the
repair after the tree) and +7.5 ps in BIST mode, where nothing was repaired. The reset paths in shift mode now
pass. Setup in BIST mode is +14.0 ps.

Still open:

- The timer still takes ``cfg_clk``'s source latency through the switch's core-side stages, which is now
  only their clock-to-output and two gates longer than the direct path. A combinational generated clock
  on the switch output, or a disabled clock-to-output arc on those stages in functional mode, would
  remove it.
- Repair turns registers into SLVT cells: 238 after placement and 768 after routing, against the plan's LVT
  registers. The clock buffers and the ``cfg_clk`` gate are LVT.
- Shift-mode hold is not repaired again after global routing.

