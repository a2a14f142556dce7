Layout inside the outline, supply pins the top can reach
=======================================================

Release 1.0's layout reached past its outline on the south and north edges, and its abstract put every pin
under an obstruction. This record covers the layout changes of release 1.1 that remove both, and the shift
hold repair that the new rows made necessary. The flow runs of 21:56 and 22:07 on 24 December, four layout
threads and eight for routing, are the ones the figures come from.

Shapes past the die
-------------------

We measured the 1.0 GDS layer by layer, cells included. Shapes crossed the die only on the south and north
edges, on 20 layers. The grid's rails and via stacks reached 0.009 to 0.027 um past, and the cells of the
edge rows, whose rails are centred on the row boundary, reached up to 0.063 um past (P_SUB pin).

The rows on the south and north die edges are now removed after the floorplan is made. The core stays the
die, so the macros, pins and site grid keep their places, but no rail, via stack or cell is drawn on those
edges. The grid stage stops on any grid shape outside the die. Run on the 1.0 grid it stops with "13143 grid
shapes lie outside the die". The pin clearance step removes no stack now, because the stacks beside the north
pins went with the edge row.

Shapes still touch the outline without crossing it. These are the M7 straps on the south edge, the M5 pins
on the north edge, and the rails, M8 straps and row-end cells on the west and east edges.

Supply pins under the M9 obstruction
------------------------------------

The abstract's writer merged the M9 straps and their vias into one obstruction that covered all 115 supply
pins, and the signal pins on M4 and M5 lay under the obstructions of their layers as well. The abstract step
now rewrites the obstructions with every pin's shape cut out on its own layer. On M9 only two bands at the
west and east edges stay obstructed, and elsewhere the obstruction keeps the wide-metal spacing of 1.0 um
from the straps. A top via can then land anywhere on a strap.

Checks
------

``make check_abstract`` now fails on any abstract shape or routed supply wire past the outline, on a pin
under an obstruction, and on a top-level grid that cannot reach a strap. It draws Pad straps over the placed
abstract with V9 vias onto every M9 pin, and checks each via's landing against the block's obstructions
itself, because the grid generator ignores them. ``make check_outline`` holds every shape of the routed
GDS, cells included, to the die.

On release 1.0's files (from its release run):

.. code-block:: text

   FAIL DEF: M7 supply wires reach 0.027 um beyond the die
   FAIL M5: 588 pin shapes lie under an obstruction
   FAIL M9: 115 pin shapes lie under an obstruction
   FAIL top grid: 1495 of 1495 vias land on an M9 obstruction of the block
   check_abstract: FAIL, 731 signal pins compared, 0 differ, 36 failures
   FAIL 3/251 P_SUB pin: shapes past the die by (um) south 0.063

On the layout of 22:07:

.. code-block:: text

   check_abstract: PASS, 731 signal pins compared, 0 differ, 0 failures
   check_outline: PASS, 47 layers of build/flow/final.gds against the die (0.000, 0.000) (325.134, 260.280) um, 0 with shapes past it

Shift hold after routing
------------------------

The new rows moved the tree, and a partial sign-off run of the slack check on the first routed result missed
shift-mode hold at SS by 10.8 ps (19 endpoints) and at TT by 4.2 ps. The worst path ran from ``scan_en`` to
``g_bank[4].u_bank.upd_data_q[14]/SE``. The shift budgets count from a reference register whose ``scan_clk``
arrives 100 ps before the endpoint's at SS. Shift mode had been repaired only before routing, on placement
estimates, so in 1.0 it passed on a margin that the layout happened to leave.

A shift ECO stage now runs between detailed routing and the functional ECO. It times the shift constraints at
both corners on the extracted wires, repairs hold to the ECO's 2 ps margin and routes the changed nets again.
It found 59 endpoints under the margin, worst -13.4 ps, and inserted 305 hold buffers. Some of them sit on
capture paths into the TST, so the functional ECO after it had to repair a setup miss of 75 ps, which it did
by resizing 1,116 cells and adding 241 buffers.

.. list-table::
   :header-rows: 1

   * - after the ECO
     - release 1.0
     - release 1.1 (22:07)
   * - setup, flow timer, SS
     - +5.8 ps
     - +8.0 ps
   * - hold at FF, layout constraints
     - +6.8 ps
     - +6.4 ps
   * - shift hold, SS and FF
     - not timed after routing
     - +6.8 ps (shift ECO)
   * - cells changed by the ECO stages
     - 58
     - 382 and 1,422
   * - router DRC
     - 0
     - 0
   * - SRAM clock lead at FF
     - 67.0 ps
     - 67.6 ps

The BIST mode is still not repaired after routing. Sign-off times it, and it shares the functional paths.
