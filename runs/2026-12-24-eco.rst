ECO stage after routing, and port buffers
=========================================

The layout of 20:49, and the rebuild of commit ``68be8e3`` at 23:08, left detailed routing with one setup
endpoint at -0.8 ps at SS, and the whole sign-off run on the 19:25 layout found four request flit ports that
met logic without a port buffer. Neither had a stage that could mend it after routing.

Port buffers
------------

The clock tree stage buffers every port, but later repair took some of the buffers away again. On the
23:08 layout, setup repair in the global route stage had removed the buffers of ``mesh_req0_flit[41]``,
``[43]``, ``[44]`` and ``[59]``, and hold repair had then hung its hold buffers on the port net beside the
logic. The ports hit differ from run to run (``mesh_req0_flit[37]``, ``[43]``, ``mesh_req1_flit[28]``,
``[48]`` on the 19:25 layout). ``test_mode`` never had a buffer, because ``buffer_ports`` leaves out inputs
under case analysis.

The clock tree stage now buffers ``test_mode`` by itself and marks every port net that a buffer serves
dont_touch, 490 of them. Repair can still resize a port buffer but can no longer remove it or put other
cells on the port net. A new own check, ``scripts/check_port_buffers.tcl``, reads the routed DEF and wants
every used input to drive exactly one buffer and every output to be driven by exactly one, with nothing else
on the port net. On the 23:08 layout it fails:

::

    check_port_buffers: FAIL, 5 ports without a buffer of their own in .../build/flow/11_detail_route.def:
      mesh_req0_flit[41] (2 cell pins on its net)
      mesh_req0_flit[43] (3 cell pins on its net)
      mesh_req0_flit[44] (3 cell pins on its net)
      mesh_req0_flit[59] (3 cell pins on its net)
      test_mode (9 cell pins on its net)

On the layout of the ECO run below it passes with 492 ports buffered and 239 unused inputs (flit bits that
the directory does not read).

ECO stage
---------

The new stage ``eco`` (``flow/eco.tcl``, database ``12_eco.odb``) sits between detailed routing and the final
stage, which now reads its database. It extracts the routed wires and times both corners on them. Setup is
repaired in functional mode, by resizing first (``-sequence {size vt_swap}``) and by buffering only where
resizing leaves a miss. Hold is repaired with the layout constraints. Each runs only where an endpoint lies
under its margin (``ECO_SETUP_MARGIN`` and ``ECO_HOLD_MARGIN``, 2 ps each). New, resized and moved cells are
legalized with every other cell LOCKED, the wires of their nets and of every net that gained or lost a pin
are destroyed, and global routing (incremental) and detailed routing route them again. The stage then
reconnects the supplies, counts the router check's markers and fails if any remain, and extracts again for
its figures. The route check of CI now takes the figures of the ECO stage when it has run.

On the database of the 23:08 rebuild of ``68be8e3`` (the stage script run on it outside make, with the
settings of ``flow/config.mk``), the failing path ran from ``g_bank[5].u_bank.a_op[29]`` to
``g_bank[5].u_bank.e_grant_type[1]``:

::

    eco: before wns_ps -0.8 tns_ps -0.8 hold_ff_ps 7.9
    [INFO RSZ-0051] Resized 2 instances: 0 up, 0 up match, 1 down, 1 VT
    eco: 2 cells new, resized or moved
    eco: wires of 4 nets destroyed
    [INFO DRT-9903] check_drc: 0 violations.

The repair swapped ``_169760_`` from ``INVx1_ASAP7_75t_L`` to the SLVT cell and sized ``hold34583`` down from
``BUFx4`` to ``BUFx2``, which lightened the net ahead of it.

With the port nets kept, the flow run of the ``eco`` branch (commit ``11d3146``, routing stages from 23:14)
reached detailed routing with +19.7 ps at SS, so its ECO stage found nothing to repair and routed nothing
again. A clean ``make gds`` of commit ``8f8fdfb`` (from 00:10) gave the same figures in 6 min 42 s, of which
38 s were the ECO stage.

.. list-table::
   :header-rows: 1

   * -
     - 23:08 layout, before ECO
     - 23:08 layout, after ECO
     - eco branch, before ECO
     - eco branch, after ECO
   * - worst setup at SS
     - -0.8 ps
     - +2.5 ps
     - +19.7 ps
     - +19.7 ps
   * - total negative slack
     - -0.8 ps
     - 0
     - 0
     - 0
   * - worst hold at FF
     - +7.9 ps
     - +7.9 ps
     - +7.7 ps
     - +7.7 ps
   * - router check markers
     - 0
     - 0
     - 0
     - 0
   * - cells changed, nets routed again
     -
     - 2, 4
     -
     - 0, 0
   * - ECO stage time
     -
     - 36 s
     -
     - 34 s
   * - ports without a buffer of their own
     - 5
     - 5
     - 0
     - 0

The stage was also run on the 23:08 database with margins of 30 ps for setup and 15 ps for hold, to see it
handle a large change. It resized 58 cells and added 6,376 hold buffers, and destroyed and routed again the
wires of 10,606 nets in 66 s, with no router marker (+18.6 ps setup, +16.1 ps hold). No LOCKED cell moved.
The same run with the router held to no iteration (``DRT_END_ITERATION`` = 0) left 3,894 markers, and the
stage failed as it should:

::

    Error: eco.tcl, 168 eco: 3894 router violations remain, see .../logs/eco_check.rpt

A trial merge of this branch (``7dddbfa``) with the power grid commit ``9adf691`` of main, built at 00:16 from
the power grid stage on and not committed, reached detailed routing at -18.1 ps (TNS -178.0 ps, 40 endpoints
under the margin, worst in ``u_tst.same0``). Its ECO stage made 91 resizes, which left 85 cells changed,
routed 178 nets again with no router marker in 34 s, and ended at -6.9 ps (TNS -8.5 ps). Every endpoint left
is write data of bank 7's tag SRAM (``wd_in``). Neither buffering and pin swaps nor a setup repair with all
its other moves gained on them (two trial runs of the stage), so they need a change before routing.

Sign-off
--------

The sign-off command's electrical and slack checks ran on the final layout of the ``eco`` branch run
(``signoff run signoff/auklet_dir.toml --only electrical,slack -j 2``, 23:27 to 00:09):

::

    FAIL  electrical   19 of 20 items passed, 2563 s
            fail pending/port_buffers: nothing fails under the pending row auklet_dir:electrical:port_buffers: remove the row
    PASS  slack        72 of 72 items passed, 2565 s
    figures: period_ns=0.8333 setup_slack_ns=0.026256 hold_slack_ns=0.00775

Every port now has its buffer, so the pending row is removed. Setup and hold pass in every mode at SS, TT
and FF, with +26.3 ps of setup and +7.8 ps of hold.

Not checked
-----------

- The ECO judges setup in functional mode only, and hold with the layout constraints, which time the shift
  paths against ``core_clk``. BIST and shift mode are left to sign-off.
- The ECO on the 23:08 layout ran outside make, on a copy of that database, and its layout had no final
  stage, GDS or sign-off run.
- The other sign-off checks have not run on the ``eco`` branch layout. ``make equiv`` proved its ECO
  database equal to the RTL, and ``make scan_shift`` shifted all 16 chains.
