Power grid with M7 straps and dense M8
======================================

On the routed layout of the frozen RTL (the layout of 20:49 rebuilt from commit ``68be8e3``), static IR drop
read 9.69% on VDD and 7.08% on VSS, against 3%. The average drop was already 19 mV on VDD, so the fault lay
in the whole grid and not only at the edges:

::

    fail drop/VDD: 9.6903 % (at most 3), 67.8 mV at g_bank[7].u_bank.u_sharer0.g_wide.u_sram.u_macro (316.7, 41.904)
    fail drop/VSS: 7.0847 % (at most 3), 49.6 mV at g_bank[4].u_bank.u_tag.g_wide.u_sram.u_macro (8.36, 41.904)

Cause
-----

Sign-off gives M8 and M9 0.401 ohm a square, and a via 6 to 17 ohm a cut. The only horizontal path on the
upper layers was the M8 straps, 0.32 um wide every 3.24 um for each supply, or 4 ohm a square in effect.
They could not be wider, since the rails' via stacks of the other supply rise through M8 one row away. Over
the SRAMs, stacks next to an M8 strap were removed, which also left 64 macro supply stripes without a via.

Fix
---

The rails and the macro stripes now stop at narrow vertical M7 straps (0.16 um every 5 um for each supply),
which lie on the columns that the stacks blocked before. No via stack passes through M8 any more, so the grid
builder draws M8 as plain straps: 0.48 um wide and 0.06 um apart, under the 0.5 um width at which their
spacing rises to 0.5 um. M9 straps widen from 1.2 to 1.8 um, 1 um apart, every 5.6 um. M7 meets M8, and M8
meets M9, at every crossing of the same supply. The grid script lost its own M8 drawing and the stack
removal beside it.

The feed points were written again by ``scripts/power_sources.py`` from the new grid. On the final outline
(325.134 um wide) the bump grid has a seventh VDD column at x = 325 um, 0.13 um inside the east edge, which
the committed list, written on an earlier outline, did not have.

Results
-------

Layout of 23:39 (flow from the grid change on, with the same RTL), sign-off ``--only ir``, ``--only drc,lvs``:

.. list-table::
   :header-rows: 1

   * -
     - before (rebuilt 20:49 layout)
     - after (23:39 layout)
   * - static IR drop, VDD
     - 9.69% (67.8 mV)
     - 2.09% (14.6 mV)
   * - static IR drop, VSS
     - 7.08% (49.6 mV)
     - 2.01% (14.1 mV)
   * - average drop, VDD
     - 19.0 mV
     - 4.0 mV
   * - sign-off power (typical, workload)
     - 269 mW
     - 270 mW
   * - macro supply stripes without a grid via
     - 64 of 6,136
     - 0 of 6,136
   * - router check markers
     - 0
     - 0
   * - flow setup WNS after routing (SS)
     - -0.8 ps
     - -19.6 ps
   * - flow hold WNS after routing (FF)
     - +7.9 ps
     - +6.2 ps
   * - LVS
     - pass
     - pass

The same layout with the seventh VDD column left out of the feed points (a scratch copy of the configuration,
``--only ir``) read 2.29% on VDD, so the figure does not rest on that column. ``--only drc,lvs`` on the same
layout passed both (179 of the die's 891 windows drawn by the deck), with no M7 shape over 640 nm: the
1,538 M7.W.2 markers of the whole run of 19:25, at the old 1.2 um stack landings, are gone.

The power of the sign-off workload is 270 mW, about twice the plan's estimate of 138 mW. Sign-off adds the
specification's 108 mW for the macros to the typical views' own 108.2 mW, and the logic takes 53.7 mW where
30 mW were estimated (on the 00:36 layout, record "Power breakdown of the sign-off workload"). The 162 mW is
the Liberty power of all cells and macros before the specification's figures are added. The drop figures
rest on the typical-only SRAM views and the specification's per-macro figures, and are estimates.

Every stage after the grid ran again, so placement and the tree differ from the earlier layout. The worst
setup path after routing goes from a bank register to an SRAM's write data, whose clock leads by 74 ps.

SRAM clock lead trim
--------------------

Each bank's SRAM clock chain is hung on the deepest tree net that gives its SRAMs a lead of 75 ps over the
bank's registers at FF. One level up adds up to 40 ps, so banks 0, 4 and 7 led by 94 to 113 ps after
routing, and the lead beyond the target is lost to the register to SRAM write paths at SS. Those paths
failed by up to 19.6 ps on the 23:38 layout, all at the write data of bank 7's tag SRAM, and the ECO stage
left them at -6.9 ps in a trial on the same layout.

The tree stage now adds delay buffers (BUFx2) at the head of a chain, one at a time, while the lead stays
more than 10 ps over its target (``SRAM_CLOCK_TRIM``). A buffer that would take the lead under the target
is taken out again.

.. list-table::
   :header-rows: 1

   * -
     - 23:38 layout
     - 00:36 layout (trim)
   * - leads after the tree, FF
     - 74.0 to 113.1 ps after routing
     - 77.1 to 84.4 ps after the tree, 66.1 to 102.5 ps after routing
   * - setup WNS at SS after the tree
     - -20.6 ps
     - +13.0 ps
   * - setup WNS at SS after routing
     - -19.6 ps (TNS -54.2 ps)
     - +8.7 ps (TNS 0)
   * - hold WNS at FF after routing
     - +6.2 ps
     - +6.5 ps
   * - ECO stage changes
     - not run
     - none needed (0 cells)
   * - router check markers
     - 0
     - 0

The least lead after routing, 66.1 ps in bank 7, keeps design review R10's 60 ps at FF. Routing took 18 ps
off that bank's lead (84.0 to 66.1 ps), more than the 15 ps that the target allows for it, so the margin
to R10 is thinner than planned.
