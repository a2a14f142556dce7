Releases
========

A release is named by the commit that was signed off. Its run record holds the sign-off lines and the figures.

.. list-table::
   :header-rows: 1

   * - version
     - commit
     - date
     - what changed
     - run record
   * - 1.0
     - ``cae853f``
     - 2026-12-24
     - first release: the frozen RTL with the clock switch change, SIGNOFF PASS under the release bars
     - "Release 1.0 runs", second run
   * - 1.1 candidate
     - ``a9b38a7``
     - 2026-12-24
     - layout inside the outline, supply pins clear of obstructions, derated and completed timing models, the
       SPEF of sign-off's extraction, a shift ECO; not signed off (``gatesim`` failed from one power-up state)
     - "Release 1.1 candidate run"
   * - 1.1
     - ``b5d628e``
     - 2026-12-25
     - the candidate's layout and views; the testbench counts the configuration reset's power-up allowance as
       the specification does; SIGNOFF PASS under the release bars
     - "Release 1.1 run"
