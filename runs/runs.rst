Runs
====

Every run that decided something, at the slow corner (SS) with ideal clocks
until the clock tree is built. Slacks are in ps. Overflow and DRC counts come
with routing, which has not run yet.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage
     - WNS
     - TNS
     - hold WNS
     - overflow
     - DRC
     - cell area (um2)
   * - `tile-place-1 <2026-12-22-tile-place.rst>`_
     - tile
     - placement
     - +95.8
     - 0
     - -8.9
     - not run
     - not run
     - 4,412 after the scan swap
   * - `tile-place-2 <2026-12-22-tile-place.rst>`_
     - tile
     - placement
     - +122.7
     - 0
     - -9.1
     - not run
     - not run
     - 59.8% of 89.856 x 89.640
   * - `top-place-1 <2026-12-22-top-place.rst>`_
     - top
     - placement, before the placement repair
     - -217
     - -26,900
     - not read
     - not run
     - not run
     - 
   * - `top-place-2 <2026-12-22-top-place.rst>`_
     - top
     - placement
     - -47.2
     - -47.2
     - -15
     - not run
     - not run
     - 
   * - `top-place-3 <2026-12-22-top-place.rst>`_
     - top
     - placement, top RTL of commit 1a5dd0e
     - +54.0
     - 0
     - -16.8
     - not run
     - not run
     - 742.6 x 247.9 die

The function runs (testbench, mutants) and the sequencer model's derivation
are recorded in `2026-12-22-function.rst <2026-12-22-function.rst>`_ and
`2026-12-22-sequencer-limits.rst <2026-12-22-sequencer-limits.rst>`_.
