The TST's cycle 1 and the placed slack
======================================

After the bank changes, synthesis still reported the TST's cycle 1 as the worst logic: the 34-bit line
compare of both port heads against 32 entries, then acceptance, then the write enables of the new entry's
state and ``wait_on``. The ingress credit counter followed it.

We moved the compare ahead by one cycle. It now runs on the flit that the ingress is loading into its head
register, and 32 equality bits per port are kept current while the head waits. Cycle 1 only qualifies them
with ``valid`` and ``has_next``. Free entries are one-hot, and the ingress credit pulse is chosen between two
precomputed values. The cycle behaviour is unchanged, and every bench run passes with the same figures.

.. list-table::
   :header-rows: 1

   * - unit (synthesis, worst slack in ps)
     - before
     - after
   * - TST
     - -172
     - -162
   * - request 1 ingress
     - -88
     - -7
   * - banks
     - -184
     - -159

The placement of 13:31 gives -205.8 ps and a TNS of -112.6 ns. Its worst path is no longer in the TST:

.. code-block:: text

   The worst path runs from g_bank[7].u_bank.u_tag...u_macro/clk to g_bank[7].u_bank.forward_slots[1][39]/D,
   with slack -202.730. It needs a period of 1036.030 of core_clk.

The forward header is registered at the end of cycle 4 straight from the tag compare, and bank 7 lies in the
lower row, so the path also carries the wire to the bank's queue. The next RTL step is to register only the
way-select and case bits in cycle 4 and to build the forward header from them in cycle 5, as the grant path
already allows. A gating of the AXI4-Lite readies by the core's reset state was tried in the same round and
taken back, because a core-clock signal inside a ``cfg_clk`` cycle left 3 ps of the 830 ps port budget and
cost every unit 100 to 250 ps in synthesis.
