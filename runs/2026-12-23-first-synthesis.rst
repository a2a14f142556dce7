First synthesis and the bank count
==================================

The first synthesis of the complete RTL ran at ``NUM_BANKS`` = 8 on the slow-corner LVT and SLVT libraries,
with registers kept as written and the 833 ps clock from the start.

.. list-table::
   :header-rows: 1

   * - setting
     - instances
     - cell area (um2)
     - SLVT share
   * - 8 banks, first synthesis (09:13)
     - 98,335
     - 12,983
     - 15.5%
   * - 8 banks, after the TST and bank area cuts (11:47)
     - 98,055
     - 13,089
     - 19.0%
   * - 4 banks, trial synthesis of the same RTL
     - about 56,300
     -
     -

The specification expects about 85,000 instances. Eight banks land 13,000 above it and four banks 29,000 below
it, so we keep ``NUM_BANKS`` = 8, the layout's planned setting. The 13,000 um2 of cells match the plan's
estimate, so the outline stays at the planned size (322.5 x 258.1 um die, 62% utilization).

The first placement then showed the known risk. The worst paths ran from the tag and sharer SRAM read data
through the tag compare into the waiter free bitmap (2,042 endpoints, fanout 191 at the end) and the
response queues, all in cycle 4.

.. code-block:: text

   detail_place  wns_ps -290.7 tns_ps -406940.8 util_pct 62.86 cells 120330

The RTL moved the free-bitmap update and the response-queue writes off the SRAM read cycle, so that cycle 4
feeds only the SRAM write-back. Later placements of the same outline gave:

.. code-block:: text

   09:43  detail_place  wns_ps  -88.6 tns_ps -40670.4 util_pct 62.91 cells 118411
   10:06  detail_place  wns_ps  -95.4 tns_ps -47840.0 util_pct 63.17 cells 120099
   11:35  detail_place  wns_ps -128.0 tns_ps -53733.9 util_pct 62.91 cells 119069

What is left after these runs is the TST's cycle 1 (the 34-bit match over 32 entries into acceptance and the
entry state) and the ingress credit counter.
