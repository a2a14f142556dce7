Bank responses moved to cycle 5, and the AXI4-Lite reset window
================================================================

The placement of 13:31 (commit ``115477e``, rerun unchanged in this round with the same figures) missed the
-42 ps bound by far. We reported the placed database with the platform loaded as the flow does, and counted the
endpoints worse than -42 ps:

.. list-table::
   :header-rows: 1

   * - endpoints (all banks)
     - count
     - worst (ps)
   * - forward queue slots
     - 454
     - -205.8
   * - grant queue slots
     - 266
     - -199.2
   * - free bitmap
     - 256
     - -100.5
   * - queue counters, reservations, U4, forward index
     - 31
     - -172.4
   * - ``d_node`` (free node encoder)
     - 3
     - -110.2
   * - TST ``same1`` (port to line compare)
     - 25
     - -74.5
   * - sharer SRAM ``we_in`` and ``ce_in``
     - 3
     - -54.8
   * - forward output register
     - 1
     - -54.4

.. code-block:: text

   g_bank[7].u_bank.u_tag...u_macro/rd_out[111]         239.8
   ... tag compare and way select                        367.9
   ... case select                                       718.7
   rebuffer16967/Y  fanout 24  37.2 fF                   855.9
   g_bank[7].u_bank.forward_slots[1][39]/D               977.5   required 771.7   slack -205.8

The SRAM data arrives 240 ps after the clock, and the tag compare and case select reach about 720 ps. All the
failing bank endpoints hang off that point through wide fan-out: 66 grant bits and 120 forward bits in each
of two slots, 256 bitmap flops, the counters and U4. The free node encoder was synthesized as a chain of 16
AO331 cells from the bitmap flops.

Fix
---

- Cycle 4 now only writes the tag and sharer SRAMs back, reads the waiter SRAM and registers the outcome
  (case flags, grant type, selected sharer half and tag, head and tail node). Cycle 5 writes the grant and
  forward queue entries, U4, the victim slot, the free bitmap and the enqueue's waiter SRAM write from those
  registers. Grants reach the port in cycle 7 instead of 6. Forwards are still at the port in cycle 7,
  because the forward entry was already completed in cycle 5 with the waiter data.
- The write-back itself stays in cycle 4, so the next operation's SRAM read needs no bypass. The victim slot
  and the free bitmap move to cycle 5, which is the next operation's cycle 3. That operation compares its
  line with the registered victim too, counts its slot as taken, and searches the bitmap with the pending
  take and free applied.
- The free node is found in 16 groups of 16 in parallel.
- The SRAM write enables are formed way by way, so the hit select and the sharer population count are off
  them.
- The forward queue drives a registered valid into the egress arbiter.
- U4 is applied in the TST a cycle later, so the victim release now clears the entry's flag in a third
  stage. With two stages a bounce naming the evicting entry could be applied after that entry retired and
  its index was reused. The pipeline model carries the new timing and has a fault switch (7) for the
  two-stage release.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - 13:31 (``115477e``)
     - 15:56 (``2b199a6``)
   * - placed WNS at SS (ps)
     - -205.8
     - +8.0
   * - placed TNS (ns)
     - -112.6
     - 0.0
   * - cells after placement
     - 119,147
     - 120,119
   * - registers in synthesis
     - 15,655
     - 17,151
   * - utilization
     - 63.17%
     - 62.89%
   * - SRAM write enable, worst slack (ps)
     - -54.8
     - +67.8
   * - sustained requests per cycle (bench)
     - 1.802
     - 1.748
   * - uncontended latency (bench figure)
     - 6
     - 6
   * - BIST cycles (bench)
     - 2,708
     - 2,716

The worst five paths after the change, all met:

.. list-table::
   :header-rows: 1

   * - start
     - end
     - slack (ps)
   * - ``mesh_req1_flit[54]`` (330 ps input)
     - ``u_tst.same1[23]``
     - 8.0
   * - ``g_bank[6].u_bank.e_head[5]``
     - ``g_bank[6].u_bank.d_node[2]``
     - 10.9
   * - ``g_bank[6].u_bank.e_head[5]``
     - ``g_bank[6].u_bank.d_node[3]``
     - 14.0
   * - ``u_tst.bank[22][2]``
     - ``u_tst.int_op_q[48]``
     - 14.8
   * - ``g_bank[4].u_bank.e_head[2]``
     - ``g_bank[4].u_bank.d_node[1]``
     - 15.0

The bench passed all 16 runs on the RTL. Equivalence proved the placed database of 15:56 equal to the RTL.
The pipeline model passed both sizes (``pipe_a`` 5,714,643 states in 82 s, ``pipe_b`` 14,538,774 states in
214 s) and gave an error trace with each of the fault switches 1 to 6. Fault switch 7 (the two-stage release)
gives "bounce names a free entry" at the ``pipe_b`` size within a second, and no error at the ``pipe_a``
size, which has too few entries to reuse one. It was run by hand and is not yet part of ``make model``. The sustained rate is
3% lower, because the unused queue reservations and the TST entries are now freed a cycle later.

AXI4-Lite reset window
----------------------

The readies fell on the first ``cfg_clk`` edge that saw the synchronized core reset, on the core edge that
cleared the first core registers or one edge later. Gating them with the core reset met only 3 ps of the 830 ps port
budget. The core logic's reset now follows the synchronizer output through two more flops, and the slave
samples the synchronizer output. The readies are low one or two core edges before the first core register is
cleared, for either phase of ``cfg_clk``, and stay driven from ``cfg_clk`` registers only. The bench's resets
run passed, including a reset asserted on each core cycle of a ``cfg_clk`` transfer.

Not checked
-----------

- The placed figures use ideal clocks. The SRAM clock offset will take about 105 ps from register-to-SRAM
  paths after the clock tree. The cycle-5 waiter write keeps the shape of the old one (one flop, the address
  mux and the collar).
- Synthesis still reports -193 ps on the ``cfg_`` inputs, because it captures them at the next core edge
  instead of the next ``cfg_clk`` edge. The placed analysis of the same paths gives +216 ps.
- The TST's port-to-compare path is now the worst at +8 ps and has no margin for the clock tree.
- The readies still fall on the third or fourth core edge after ``core_rst_n`` falls, as before. What changed
  is their order against the core logic's reset. An access taken before they fall completes in the slave,
  and its effect on the core is lost in the reset.
