Runs
====

Each run that decided something has a record beside this table. Slack is
the worst setup slack at SS on clk_core, with estimated parasitics and ideal
clocks unless the stage says otherwise.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Cell area
     - Record
   * - synthesis 1
     - synthesis
     -
     -
     -
     -
     -
     - about 9,990 um2 (78,624 cells)
     - ``synthesis.rst``
   * - placement 1
     - repair, legalization failed (DPL-0033)
     - -8.3 ps
     - not reported
     - not run
     - not run
     - not run
     -
     - ``placement.rst``
   * - synthesis 2
     - synthesis
     -
     -
     -
     -
     -
     - about 10,010 um2 (78,987 cells)
     - ``synthesis.rst``
   * - placement 2
     - global placement, repair, legalization
     - -12.7 ps
     - -934 ps
     - not run
     - not run
     - not run
     - 11,637 um2 (80,434 cells)
     - ``placement.rst``
   * - clock tree 1
     - global routing; detailed routing stopped after 3 passes (1,058 violations)
     - -31.1 ps
     - not reported
     - -70.1 ps at FF
     - 0
     - not run
     - not reported
     - ``clock_tree.rst``
