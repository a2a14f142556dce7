Delivered SPEF against sign-off's extraction
============================================

The release 1.0 SPEF files held 7.4% more capacitance than sign-off's own extraction of the same layout, and
the views check of the release read up to 6.2 ps less setup slack on them than the sign-off run. We
compared the two extractions of the release layout (commit ``cae853f``), changed the flow to extract as
sign-off does, and wrote the views again from the release database with this flow.

Cause
-----

Sign-off reads the final DEF into OpenROAD, sets the via resistances of ``setRC.tcl`` on the cut layers,
selects model 0 of ``rcx_patterns.rules`` as the process corner and extracts. Its SS, FF and TT files are
byte for byte the same, because the rules file holds one model. The flow extracted in the router's own
session, with the same rules file and no process corner.

The difference is the extractor, not a setting. The router's extraction gave 267.638 pF with and without
the process corner, with sign-off's cut resistances, with the LEF's resistances, with sign-off's coupling
threshold (0.1 fF) and resistance limit (50 ohms), and with a coupling reach of 10 or 30 tracks. Its older
engine versions gave 266.139 pF. Only a coupling reach of one track and one layer moved it far, to
237.396 pF, which no longer describes the layout. The cut resistances change resistance only: OpenROAD's
extraction without them gives the same 249.288 pF, and the sum of its resistors falls from 54.0 to 30.6
megohms.

.. list-table::
   :header-rows: 1

   * - extraction of the release layout
     - nets
     - total (pF)
     - grounded (pF)
     - coupling (pF)
     - resistors
   * - sign-off (SS, FF and TT)
     - 118,735
     - 249.288
     - 108.863
     - 140.425
     - 1,322,539
   * - release 1.0 views (SS and FF)
     - 118,974
     - 267.638
     - 168.160
     - 99.479
     - 1,560,351

Per net the router's extraction is 17% higher at the median (1% to 68% between the 1st and 99th
percentile), about 0.016 fF a pin plus 4% of the net. It also lists the 239 unused input ports
(3.1 fF in all), which sign-off leaves out.

Fix
---

``flow/extract.tcl`` is run by OpenROAD on a routed DEF with sign-off's settings. It takes the cut
resistances from the ``set_layer_rc -via`` lines of the platform's ``setRC.tcl`` (17.2, 11.8, 8.2 and
6.3 ohms), the values sign-off sets, and fails when it finds none. The detailed routing and ECO stages and
``make views`` all extract with it, so the ECO repairs on the parasitics that sign-off times.
``make spef_check`` compares each delivered SPEF's total with sign-off's, within 1%, and the views check
no longer credits any difference to extraction.

Results
-------

``make views_ss views_ff spef_check`` on the release database:

.. code-block:: text

           nets    delivered     nets     sign-off     diff
   SS    118735    249.288 pF   118735    249.288 pF   +0.00%
   FF    118735    249.288 pF   118735    249.288 pF   +0.00%
   check_spef: PASS, 2 corners within 1%

The new SPEF files equal sign-off's SS file apart from the header. On the release 1.0 views the same check
fails (``+7.36%`` at SS and FF). The stricter views check fails on the release 1.0 views:

.. code-block:: text

   func   SS  setup        5.85      10.72    -4.87  reference register +0.26 ps (...); rest -5.14 ps, UNEXPLAINED
   func   FF  setup      207.88     211.18    -3.30  reference register +2.15 ps (...); rest -5.45 ps, UNEXPLAINED
   bist   SS  setup        9.89      12.66    -2.77  reference register +4.31 ps (...); rest -7.08 ps, UNEXPLAINED
   check_views_slack: FAIL, 4 differences over 2 ps that the reference registers do not explain

With the new SPEF and the SDC files written on it, every row is within 0.7 ps, and no reference register
needs to be swapped:

.. code-block:: text

   mode       check   delivered   sign-off     diff  cause
   func   SS  setup       10.72      10.72    +0.00  within 2 ps
   func   SS  hold        17.21      17.21    -0.00  within 2 ps
   func   FF  setup      211.58     211.18    +0.40  within 2 ps
   func   FF  hold         6.60       6.60    -0.00  within 2 ps
   bist   SS  setup       13.19      12.66    +0.53  within 2 ps
   bist   SS  hold        19.44      19.44    +0.00  within 2 ps
   shift  SS  setup        0.00       0.00    +0.00  within 2 ps
   shift  SS  hold        15.54      16.22    -0.68  within 2 ps
   check_views_slack: PASS, 3 modes at 2 corners

(The FF rows of bist and shift repeat those of func and are left out.) The SDC files now name other
reference registers, because their choice follows the SPEF.

In the router's session on the release database, functional setup at SS reads 5.8 ps on its own extraction
and 9.9 ps on the new one, and hold at FF 6.8 and 6.6 ps, against sign-off's 10.7 and 6.6 ps. The rest of the
setup difference is the router's timer.

Routed stages on the new extraction
-----------------------------------

From the release's global route database, ``make final`` ran detailed routing, the ECO and the final stage
again with the new extraction, with ``ROUTE_THREADS=3`` in place of 8. Then ``signoff run --only slack``
timed the new layout, and ``make views`` wrote its views.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - new extraction
   * - detailed routing setup at SS, router's timer (ps)
     - -3.9
     - 2.0
   * - ECO cells new, resized or moved
     - 58
     - 27
   * - ECO nets routed again
     - 161
     - 92
   * - ECO setup at SS after repair, router's timer (ps)
     - 5.8
     - 10.1
   * - sign-off setup, func SS (ps)
     - 10.7
     - 10.2
   * - sign-off hold, func FF (ps)
     - 6.6
     - 6.6

The sign-off slack check passed 72 of 72 items. ``check_spef`` read 249.321 pF in both the delivered SPEF
and sign-off's (+0.00%), and the views check passed with every row within 0.4 ps
(``func SS setup 10.51 10.17 +0.33``). The ECO now changes fewer cells because it no longer repairs
slack that only the router's extraction lacked.

Not checked
-----------

- Only the slack check of the sign-off command ran on the new layout, not the whole run.
- ``make model_check`` was not rerun on the new SPEF. The timing models were written on it.
- Extraction now takes about a minute in each routed stage and each views session.
