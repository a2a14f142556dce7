Power breakdown of the sign-off workload
========================================

The whole sign-off run gives 269.9 mW for the sustained workload at the typical corner. Two records split
that figure differently, so we ran the power and IR checks again and split it by group. All figures below
come from the layout of 00:36 (flow run from commit ``8bf6929``, which the whole run's rebuild from commit
``8565140`` repeated), checked at commit ``3341e2d``. The layout will be rebuilt after the change to the
clock switch, and these figures must then be taken again.

Runs
----

- ``signoff run signoff/auklet_dir.toml --only power,ir -j 3``: power PASS in 610 s, IR PASS in 1,115 s, with
  the workload simulated again on the routed netlist (100% of 511,714 pins annotated, core_clk at 0.833 ns).
- ``report_power`` in a separate OpenROAD session on the sign-off folder's own inputs (netlist database,
  TT SPEF, port loads and pin activity), once with the SRAM views that the power check reads and no clocks,
  and once with the kit's SRAM views and the mode's SDC, so that the clock network forms a group of its own.

Breakdown
---------

The power check writes the power of each instance and adds up four groups: registers, cells that drive a
clock, other standard cells, and macros. The macro group is the typical Liberty view's own power plus the
specification's per-macro figure (``power.macro_mw``, 4 mW for each 256x128 and 1.5 mW for each 256x32
macro). The per-macro figures are added to the views' power and do not replace it.

.. list-table::
   :header-rows: 1

   * - group
     - power (mW)
     - share
   * - macros, typical views (24 x 3.37 to 3.43 mW and 8 x 3.36 mW, estimate)
     - 108.2
     - 40.1%
   * - macros, the specification's figures (24 x 4 mW and 8 x 1.5 mW, estimate)
     - 108.0
     - 40.0%
   * - clock network (tree buffers, clock gates, the switch)
     - 11.9
     - 4.4%
   * - registers
     - 27.9
     - 10.3%
   * - combinational logic
     - 13.9
     - 5.2%
   * - total
     - 269.9
     - 100%

The standard cells take 53.7 mW in all. The views' 108.2 mW is almost all the internal power of the SRAM
clock pins (103.5 mW), with 4.1 mW of leakage and 0.5 mW at the outputs. The check's report lines:

::

    power_mw=269.89  internal 138.79  switching 18.56  leakage 4.54
    clock 11.91  sequential 27.87  combinational 13.90  macro 216.21  pad 0.00
    workload_ns=13625.797  workload_energy_nj=3677.48

Internal, switching and leakage add up to 161.9 mW, the Liberty power of every instance with the macros'
views included. The 108 mW of the per-macro figures stand only in the macro group and in the total.

``report_power`` on the same inputs agrees. With the check's SRAM views and no clocks it gives 161.9 mW:
registers 27.87 mW, macros 108.21 mW and the clock network counted with the combinational cells
(25.81 mW). With the kit's views and the ``func`` SDC it gives 161.2 mW: registers 27.87 mW, clock network
11.92 mW, combinational 13.79 mW and macros 107.67 mW (with the kit's views the 0.5 mW at the SRAM
outputs is not counted). Neither adds the per-macro figures.

The power is averaged over the whole workload run (13.6 us, reset and the initialisation walk included),
since the configuration sets no window.

IR drop
-------

The IR check gives every instance its power from the check above, the per-macro figures included, so the
drop is computed at 269.9 mW with 216.2 mW in the macros. Each net is fed at the 35 VDD and 30 VSS points of
``[power] sources``, held ideal.

::

    pass drop/VDD: 1.9783 % (at most 3), 13.8 mV at sram_clk_bank6_pin21601 (259.902, 84.51)
    pass drop/VSS: 2.0029 % (at most 3), 14 mV at clkbuf_leaf_202__021657_ (265.032, 9.72)

Both figures are those of the whole run. They are estimates, as the macros' power rests on typical-only views
and the specification's estimates.

Not checked
-----------

- The drop with the per-macro figures in place of the views' power was not computed, since the check can
  only add them.
- Power at the slow and fast corners, and glitch power (the workload runs without cell delays).
