Power grid straps and M8 mesh
=============================

Sign-off on the routed layout of 18:01 failed static IR drop. VDD read 180.74% (1.27 V) at the waiter SRAM
of bank 7, and VSS could not be analysed because one of its feed points lay on no wire:

::

    fail drop/VDD: 180.74 % (at most 3), 1.27e+03 mV at g_bank[7].u_bank.u_waiter.g_narrow.u_sram.u_macro (253.606, 21.168)
    error drop/VSS: power.sources: ['M9', 51.25, 50.0] lies on no wire of VSS

Cut M9 straps
-------------

Four VDD and four VSS M9 straps (x = 93.75, 208.75, 248.75, 283.75 and 51.25, 166.25, 206.25, 281.25) were
missing over both SRAM rows. Each one crosses the 0.072 um gap between two SRAMs of a row. The SRAM grid
gave every SRAM a 1 um halo on all sides, so each halo covered the neighbour's edge, and the grid builder
found every via from such a strap to either SRAM obstructed:

::

    violation type: Obstructed - srams - g_bank\[0\].u_bank.u_sharer0.g_wide.u_sram.u_macro - M4 -> M9
        srcs: net:VSS
        bbox = (50.6500, 86.4000) - (50.7460, 86.4960) on Layer -

With no via left, the strap piece over the SRAM rows was floating and the builder dropped it. The SRAM grid
now keeps its halo above and below only. All 129 straps run the full die height, and every SRAM has vias to
straps of both nets (at least one VDD and two VSS straps on each waiter SRAM, three or more on the others).

M8 straps
---------

The M8 straps were meant to tie the M9 straps together across the die. The grid builder took the M8
landings of the rails' own via stacks for obstructions, so only 77 short pieces over the SRAMs were left,
and no M8 crossed the standard cell area. A bump then fed a single M9 strap, and current reached the
others only through the 18 nm rails. The straps are now drawn by the grid script: 0.32 um wide, on a rail of
their own net every 12 rows (6 rows between a VDD and a VSS strap), 160 in all, across the whole core. The
rails' stacks land on them, which joins each strap to every M9 strap of its net. Over the SRAMs, a stack
whose M8 landing comes within a strap's spacing is removed whole. For the other net it would short, and
for the own net a landing that reaches past the strap's edge leaves a notch (the first try had 1,720 router
markers, M8 min step and spacing, from these).

The feed points did not move, since every bump's strap now runs under it. The feed point script now picks
the nearest strap of the rail that covers the bump's height, so that a missing strap piece can no longer
give a point on no wire. On the 18:01 DEF it moves the VSS points at x = 51.25 to 46.25.

Results
-------

.. list-table::
   :header-rows: 1

   * -
     - before (18:01)
     - after (20:05, 20:26)
   * - M9 straps at full height
     - 121 of 129
     - 129 of 129
   * - M8 straps across the core
     - 0
     - 160
   * - static IR drop, VDD
     - 180.74%
     - 7.22% (20:05)
   * - static IR drop, VSS
     - not analysed
     - 6.09% (20:05)
   * - grid check
     - 7 of 7
     - 7 of 7
   * - router check markers
     - 0
     - 0
   * - worst setup at SS
     - +8.4 ps
     - -48.5 ps
   * - total negative slack
     - 0
     - -4.2 ns
   * - worst hold at FF
     - 4.5 ps
     - 3.2 ps

The IR figure comes from the layout of 20:05, which had the same straps but kept the SRAM stacks that
reach past an M8 strap's edge (1,720 router markers). The layout of 20:26 removes those stacks and was not
run through IR. Sign-off read:

::

    Worstcase IR drop: 5.06e-02 V
    Percentage drop  : 7.22 %
    fail drop/VDD: 7.2237 % (at most 3), 50.6 mV at g_bank[7].u_bank.u_sharer0.g_wide.u_sram.u_macro (315.89, 41.904)
    fail drop/VSS: 6.0866 % (at most 3), 42.6 mV at g_bank[4].u_bank.u_tag.g_wide.u_sram.u_macro (8.36, 41.904)

Both worst points are on SRAMs at the die's east and west edges, midway up the lower SRAM row.

Open
----

- Drop is 7.22% on VDD and 6.09% on VSS, over the 3% limit. The M8 straps are 0.32 um wide
  every 3.24 um per net, limited by the other net's rail stacks 0.27 um away. A denser or wider horizontal
  path, or more feed points per bump, is still needed.
- Setup after routing moved from +8.4 ps to -48.5 ps (the first try, with the same straps, read -0.6 ps).
  Every stage after the grid ran again, so placement and the tree differ. The failing paths have not been
  looked at yet.
