Runs
====

Each row is one run of the flow or the bench that decided something. Slack
figures are at the slow corner (SS, 0.63 V, 100 C) in ps, hold at the fast
corner. A dash means that the stage was not reached or the figure was not
measured. The records below the table give the cause and the fix.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS clk_core / clk_h / clk_q
     - TNS
     - Hold
     - Overflow
     - DRC
     - Cell area (um2)
   * - trial-synth-12
     - scratch, before the first commit
     - global placement, stopped
     - not measured
     - not measured
     - not measured
     - 0.98, not converging
     - not measured
     - 35,587 (with 5,850 of SRAM)
   * - ci-65300d1
     - 65300d1
     - detailed placement, scan stitched
     - -226.9 / -103.6 / met
     - -253,229 / -954 / 0
     - not run
     - 0.0999 (placement), routing estimate 0
     - not run
     - 29,842 (59%)
   * - ci-fd41a09 (same figures as place-2037e79)
     - fd41a09
     - detailed placement, scan stitched
     - -51.1 / -36.6 / met
     - -5,805 / -354 / 0
     - not run
     - not recorded
     - not run
     - 30,554 (59%)

Records
-------

- ``trial-synthesis.rst``: first synthesis at 12 channels and the choice of
  ``NUM_CHANNELS``
- ``placement.rst``: the stalled global placement, and the two RTL paths
  that set placed timing
- ``bench.rst``: the bench's build time, the lost PASS command, and the
  mutants
