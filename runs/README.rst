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
   * - clock tree 2
     - gate cloning, scan reordering, global routing; detailed routing
       stopped in its third pass
     - -40.9 ps at global route
     - -533 ps
     - -7.9 ps at FF
     - 0
     - 1,816 router violations after the second pass
     - 12,639 um2
     - ``clock_tree.rst``, ``routing.rst``
   * - synthesis 3
     - synthesis, RTL of d64f9f9
     -
     -
     -
     -
     -
     - 10,349 um2 by LEF (79,071 cells)
     - this table
   * - placement 3
     - global placement, repair, legalization
     - -7.0 ps
     - -359 ps
     - not run
     - not run
     - not run
     - 11,575 um2
     - this table
   * - clock tree 3
     - tree, repair (2,717 hold buffers, 18 scan hold cells), global route
     - -17.4 ps at global route
     - -74 ps
     - -3.1 ps at FF
     - 0
     -
     - 12,601 um2
     - ``clock_tree.rst``
   * - route 3
     - detailed routing, fill, GDS, views
     - +6.0 ps, extracted
     - 0
     - -2.9 ps at FF, extracted
     - 0
     - 1 router violation
     - 12,601 um2 (86,081 cells)
     - ``routing.rst``
   * - sign-off 1
     - whole ``signoff run`` on route 3
     - met in both modes at every corner
     - 0
     - -2.9 ps at FF (7 endpoints)
     -
     - see record
     -
     - ``signoff.rst``
   * - clock tree 4 (trial)
     - tree, repair (1,415 scan and 390 functional hold cells), global
       route, on a copy of the placement of placement 3
     - -10.0 ps at global route
     - not reported
     - +5.4 ps at FF
     - 0
     - not run
     - 12,647 um2
     - ``clock_tree.rst``
   * - DRC 2
     - ``signoff run --only drc`` on the route-3 GDS streamed through a hard link
     -
     -
     -
     -
     - no class beyond a stock block's (72,634 markers in 18 stock classes,
       116 of 576 windows)
     -
     - ``signoff.rst``
   * - route 4, sign-off 2
     - clean rebuild by ``make signoff``: synthesis to GDS, views, the whole
       ``signoff run``, the project's checks
     - +3.0 ps, extracted
     - 0
     - -15.5 ps at SS (1 cross-clock endpoint), -4.8 ps at FF
     - 0
     - 0 router violations; DRC no class beyond a stock block's
     - 12,485 um2 (87,493 cells)
     - ``signoff.rst``
   * - ECO 4 (probe)
     - routed ECO on route 4 with the clock nets' rules taken off: 11 hold
       cells, 22 nets routed, the rest untouched
     - +3.0 ps, extracted
     - 0
     - +19.7 ps at SS, +5.3 ps at FF, extracted
     - 0
     - 0 router violations after pass 1
     -
     - ``eco.rst``
   * - route 5, ECO 5, sign-off 3
     - ``make signoff`` from the clock tree on: core-to-AXI hold allowance
       in the repair after the tree, routing, the routed ECO in the chain,
       fill, GDS, views, the whole ``signoff run``, the project's checks
     - +2.9 ps, extracted
     - 0
     - +18.2 ps at SS, +11.5 ps at TT, +5.2 ps at FF, both modes
     - 0
     - 0 router violations (route and ECO); DRC no class beyond a stock
       block's
     - 12,486 um2 (87,505 cells)
     - ``signoff.rst``, ``eco.rst``
   * - ECO revision 1
     - ``pnm_eco`` edits on ECO 5's database, repair, routing stopped at 1
       marker (a new net against an untouched clock leaf net)
     - -34.8 ps before the edits with the revision's budgets
     - not reported
     - +17.8 ps at SS, +5.2 ps at FF before the edits
     - 0
     - 1 router violation
     -
     - ``eco.rst``
   * - ECO revision 2
     - M4/M5 chain for ``result_ready``, buffers off, gates sized up;
       routing stopped at 1 marker on a net without guides
     - -35.9 ps, extracted in a scratch session
     - not reported
     - +19.7 ps at SS, +5.2 ps at FF, extracted
     - 0
     - 1 router violation
     -
     - ``eco.rst``
   * - ECO revision 3
     - M6/M7 chain, enable gates moved; two route sessions (the marker's
       two nets routed again), fill, GDS, views
     - +2.9 ps, extracted (``result_ready`` +9.0 ps)
     - 0
     - +19.7 ps at SS, +5.2 ps at FF, extracted
     - 0
     - 0 router violations
     -
     - ``eco.rst``
   * - release 1.0.1
     - ``make release`` at commit a37a554 in a fresh clone from an empty
       ``build/``: synthesis to GDS and views of both revisions, timing
       reports, ``signoff run --release`` and the project's checks of each,
       4 h 38 min, peak 32.9 GB sampled
     - +2.9 ps, extracted (both revisions)
     - 0
     - +18.2 / +19.6 ps at SS, +5.2 ps at FF, both modes
     - 0
     - SIGNOFF PASS ``pnm`` (29) and ``pnm_eco`` (30) with the release
       bars; record check passed; databases byte-identical to release 1.0's
     - 12,486 um2 (87,505 cells); ``pnm_eco`` 12,572 um2 (88,027 cells)
     - ``signoff.rst``, ``timing.rst``
   * - pnm_round 1
     - functional ECO on the base's ``7_eco.odb`` (rounding cone from the
       patched synthesis), new nets timed with pin loads; two route sessions
     - -229.9 ps, extracted
     - -4,497 ps (stage's report)
     - +17.9 ps at SS, +5.2 ps at FF, extracted
     - 0
     - 0 router violations; 25 untouched nets re-wired inside the ECO's area
     -
     - ``round.rst``
   * - pnm_round 2
     - the same with estimated wire loads on the new nets; two route
       sessions; timing round stopped by RSZ-0074 at -123.7 ps
     - -188.7 ps, extracted
     - -3,512 ps (stage's report)
     - +17.8 ps at SS, +5.2 ps at FF, extracted
     - 0
     - 0 router violations; 125 untouched nets re-wired inside the ECO's area
     -
     - ``round.rst``
   * - pnm_round 3
     - the same with the changed registers' cones from the unit mapped alone
       (300 ps target); two route sessions, timing round with nothing to
       repair, fill, GDS, views, sign-off
     - +2.9 ps, extracted
     - 0
     - +17.9 ps at SS, +5.2 ps at FF, extracted
     - 0
     - 0 router violations; 67 untouched nets re-wired inside the ECO's area
     - 87,640 cells (581 changed against the start)
     - ``round.rst``
   * - mended 1
     - the mended RTL from synthesis: repair after the tree stalled at
       -51.7 ps on the FFT enable's 256 clock-gate clones; stopped
     - -51.7 ps after the tree
     - -14,983 ps
     - not run
     - not run
     - not run
     - 24,688 um2 at synthesis (79,659 cells)
     - ``mends.rst``
   * - mended 2
     - the same with enable trees for the cloned gates: tree, repair,
       global and detailed route, routed ECO (8 hold cells), fill, GDS,
       views, timing reports, sign-off and the project's checks
     - +11.8 ps, extracted
     - 0
     - +16.2 ps at SS, +3.2 ps at FF, both modes
     - 0
     - SIGNOFF PASS (28); 0 router violations; clock-tree check fails (one
       tree pin 86.5 ps at SS)
     - 12,524 um2 (87,951 cells)
     - ``mends.rst``
   * - mended ECO 1
     - ECO revision on mended 2 with the release's edits; one route session,
       fill, GDS, views, sign-off
     - -89.4 ps, extracted
     - -590.8 ps
     - +16.2 ps at SS, +5.1 ps at FF
     - 0
     - SIGNOFF FAIL on slack alone (28 passed); 741 changed cells
     - 12,611 um2
     - ``mends.rst``
   * - mended ECO 2
     - every buffer taken off ``result_ready``; hold repair stopped on
       RSZ-3009
     - not reached
     -
     -
     -
     -
     -
     - ``mends.rst``
   * - mended ECO 3
     - hold cells kept, the gate search passes through them; one route
       session, fill, GDS, views, timing reports
     - -76.8 ps, extracted (timing report)
     -
     - +16.2 ps at SS, +5.1 ps at FF
     - 0
     - 0 router violations; not judged
     -
     - ``mends.rst``
   * - mended 3
     - mended 2 from the clock tree on with the centring pass after the
       SRAM taps: tree, repair, global and detailed route, routed ECO (12
       hold cells), fill, GDS, views, timing reports, sign-off and the
       project's checks
     - +11.0 ps, extracted
     - 0
     - +19.0 ps at SS, +5.3 ps at FF, both modes
     - 0
     - SIGNOFF PASS (28); 0 router violations; every project check passes
       (worst tree pin 68.7 ps at SS) but the port-register band, judged
       from the next run on (34.3 ps at SS against 30 ps)
     - 12,521 um2 (87,904 cells)
     - ``mends.rst``
   * - mended ECO 4
     - ECO revision on mended 3: buffers and hold cells off
       ``result_ready``'s tree, enable gates cloned, chain between M6
       straps, repair on estimated wires; two route sessions
     - -22.8 ps, extracted (``result_valid``, ``result_data[12]``)
     -
     - +18.9 ps at SS, +5.3 ps at FF
     - 0
     - 0 router violations; followed by its timing round
     -
     - ``mends.rst``
   * - mended ECO 4, timing round
     - four result outputs mended (register loads behind a buffer, chains
       on M4 and M5); one route session, fill, GDS, views, timing reports,
       sign-off and the project's checks
     - +11.0 ps, extracted
     - 0
     - +19.0 ps at SS, +5.3 ps at FF, both modes
     - 0
     - SIGNOFF PASS (29); 743 changed cells; every project check passes
       but the port-register band, judged from the next run on (34.6 ps at
       SS)
     - 12,607 um2 (88,430 cells)
     - ``mends.rst``
   * - mended round
     - ``pnm_round`` on mended 3: functional ECO (two route sessions, the
       second run again from the saved partial database), timing round with
       nothing to repair, fill, GDS, views, timing reports, sign-off and the
       project's checks
     - +11.0 ps, extracted
     - 0
     - +19.1 ps at SS, +5.4 ps at FF, both modes
     - 0
     - SIGNOFF PASS (29); 584 changed cells; project checks pass but the
       port-register band at SS (34.3 ps)
     - 12,537 um2 (88,038 cells)
     - ``mends.rst``
   * - mended ECO round
     - ``pnm_eco_round`` on mended ECO 4's timing round: the same stages
     - +11.0 ps, extracted
     - 0
     - +18.9 ps at SS, +5.3 ps at FF, both modes
     - 0
     - SIGNOFF PASS (29); 584 changed cells against its start; project
       checks pass but the port-register band at SS (34.6 ps)
     - 12,624 um2 (88,564 cells)
     - ``mends.rst``
