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
