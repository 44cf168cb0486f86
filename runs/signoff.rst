Sign-off
========

Release 1.0.1 run: make release from an empty build/
-----------------------------------------------------

``make release`` ran once, in one go, in a fresh clone of commit a37a554
(no local change), with ``build/`` linked to an empty folder under
``/var/cache`` and the locked files beside the project for the command's
lock check. Its output went to a log with a ``start`` line before it and an
``end`` line after it, and the machine's used memory (MemTotal less
MemAvailable) was sampled every 30 s. It rebuilt both revisions from the RTL
to GDS and views, made the timing reports of both, ran ``signoff run
--release`` on each and the project's checks after each (``checks/final_checks.sh``).
It ended with exit status 0 at 21:19:38 UTC after 16,704 s (4 h 38 min):
SIGNOFF PASS for both revisions with the release bars, the record check
passing against the committed ``runs/signoff.csv`` (16 of 16 figures for
``pnm``, 17 of 17 for ``pnm_eco``; the file was not written), and every
project check of both revisions passing.

Repeatability: every database of the base from synthesis to the final
layout came out byte-identical to release 1.0's (``1_synth.v`` to
``5_cts.odb``, ``7_route.odb``, ``7_eco.odb``, ``8_final.odb``, ``.def``,
``.v``). Global routing's ``6_groute.odb`` differed from release 1.0's in its
binary (76 bytes longer) with an identical log and identical strings, and
detailed routing then gave a byte-identical ``7_route.odb``. The final GDS
differed only in its date stamps (KLayout's layout diff finds geometry and
hierarchy identical), and ``8_final.spef`` only in its ``*DATE`` line. The
ECO revision's ``route/7_route.odb``, ``7_route.odb``, ``8_final.odb``,
``.def`` and ``.v`` were byte-identical to release 1.0's, and its GDS equal
in geometry and hierarchy. Every main figure equalled the record.

Stages (``flow/scripts/run_stages.py`` on the run's build folder, log and
memory samples, at the commit that records this run). A flow stage ends when
its last log is written and starts where the one before it ended; a
sign-off runs from its folder's marker to its ``report.json``, and the
project's checks fill the time after it. The peak is the largest memory
sample while the stage ran. Until 17:12 the machine also ran the check
probe below and the random-start runs of ``runs/random_start.rst`` (a few
GB), so the early peaks include them. ``/usr/bin/time -v`` around make gave
a largest resident set of 33.8 GB among its processes; the samples peak in
detailed routing.

.. list-table::
   :header-rows: 1

   * - Revision
     - Stage
     - Ends (UTC)
     - Minutes
     - Peak used memory (GB)
   * - ``pnm``
     - synthesis
     - 16:43:56
     - 2.7
     - 4.2
   * - ``pnm``
     - scan flops and floorplan
     - 16:44:17
     - 0.4
     - 3.3
   * - ``pnm``
     - power grid
     - 16:44:28
     - 0.2
     - 3.2
   * - ``pnm``
     - global placement
     - 16:59:43
     - 15.2
     - 5.8
   * - ``pnm``
     - repair and detailed placement
     - 17:02:00
     - 2.3
     - 3.7
   * - ``pnm``
     - clock tree
     - 17:06:15
     - 4.3
     - 4.6
   * - ``pnm``
     - repair after the tree
     - 17:13:21
     - 7.1
     - 4.4
   * - ``pnm``
     - global route
     - 17:29:30
     - 16.2
     - 3.6
   * - ``pnm``
     - detailed route
     - 18:41:25
     - 71.9
     - 32.9
   * - ``pnm``
     - routed ECO
     - 19:10:06
     - 28.7
     - 31.6
   * - ``pnm``
     - fill and GDS
     - 19:12:17
     - 2.2
     - 3.4
   * - ``pnm``
     - views
     - 19:19:45
     - 7.5
     - 3.0
   * - ``pnm_eco``
     - extraction, edits and repair
     - 19:25:03
     - 5.3
     - 3.8
   * - ``pnm_eco``
     - route session 1
     - 19:47:44
     - 22.7
     - 30.7
   * - ``pnm_eco``
     - route session 2
     - 20:09:53
     - 22.1
     - 30.8
   * - ``pnm_eco``
     - fill and GDS
     - 20:11:44
     - 1.9
     - 3.5
   * - ``pnm_eco``
     - views
     - 20:17:38
     - 5.9
     - 3.0
   * - ``pnm``
     - timing reports
     - 20:21:39
     - 4.0
     - 2.3
   * - ``pnm_eco``
     - timing reports
     - 20:25:33
     - 3.9
     - 5.3
   * - ``pnm``
     - sign-off (signoff run --release)
     - 20:40:19
     - 14.8
     - 22.0
   * - ``pnm``
     - project's checks
     - 20:51:15
     - 10.9
     - 4.7
   * - ``pnm_eco``
     - sign-off (signoff run --release)
     - 21:07:23
     - 16.1
     - 24.7
   * - ``pnm_eco``
     - project's checks
     - 21:19:38
     - 12.2
     - 2.8

Whole run: 16:41:14 to 21:19:38 UTC, 4 h 38 min; machine peak 32.9 GB.

The command's lines for ``pnm``::

   signoff 1.6d: pnm (block, asap7); logs in /var/cache/pnm-release/signoff/pnm
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  design       14 of 14 items passed, 1 s
   PASS  bench        15 of 15 items passed, 17 s
   PASS  coverage     3 of 3 items passed, 28 s
   PASS  size         2 of 2 items passed, 30 s
   PASS  structure    7 of 7 items passed, 37 s
   N/A   antenna      the kit has no antenna rules
   PASS  crossings    2 of 2 items passed, 97 s
   PASS  equiv        6 of 6 items passed, 121 s
   PASS  mutants      2 of 2 items passed, 170 s
   PASS  placement    4 of 4 items passed, 258 s
   PASS  grid         7 of 7 items passed, 306 s
   PASS  lvs          7 of 7 items passed, 333 s
   PASS  electrical   13 of 13 items passed, 385 s
   PASS  parasitics   3 of 3 items passed, 386 s
   PASS  corners      11 of 11 items passed, 389 s
   PASS  slack        36 of 36 items passed, 391 s
   PASS  power        4 of 4 items passed, 396 s
   PASS  gatesim      22 of 22 items passed, 416 s
   PASS  macros       27 of 27 items passed, 531 s
   PASS  rtl          6 of 6 items passed, 632 s
   PASS  exceptions   3 of 3 items passed, 653 s
   PASS  clocks       16 of 16 items passed, 654 s
   PASS  constrained  19 of 19 items passed, 654 s
   PASS  sdc          21 of 21 items passed, 654 s
   PASS  drc          3 of 3 items passed, 664 s
   PASS  routing      6 of 6 items passed, 860 s
   PASS  ir           2 of 2 items passed, 885 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS pnm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

the project's checks of ``pnm``::

   CHECK xprop PASS
   CHECK random_start PASS: 44 runs from random starts and all ones
   CHECK vt_share PASS
   CHECK scan_shift PASS
   CHECK clock_tree PASS
   CHECK clock_tree PASS
   CHECK clock_tree PASS
   CHECK clock_tree PASS
   CHECK clock_tree PASS
   CHECK clock_tree PASS
   CHECK final_checks PASS: every check of the base revision passed

the command's lines for ``pnm_eco``::

   signoff 1.6d: pnm_eco (block, asap7); logs in /var/cache/pnm-release/signoff/pnm_eco
   PASS  lock         1 of 1 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 1 s
   PASS  bench        15 of 15 items passed, 15 s
   PASS  coverage     3 of 3 items passed, 42 s
   PASS  size         2 of 2 items passed, 48 s
   N/A   antenna      the kit has no antenna rules
   PASS  structure    7 of 7 items passed, 62 s
   PASS  equiv        6 of 6 items passed, 156 s
   PASS  mutants      2 of 2 items passed, 168 s
   PASS  placement    4 of 4 items passed, 184 s
   PASS  grid         7 of 7 items passed, 218 s
   PASS  frozen       5 of 5 items passed, 231 s
   PASS  crossings    2 of 2 items passed, 263 s
   PASS  parasitics   3 of 3 items passed, 389 s
   PASS  electrical   13 of 13 items passed, 390 s
   PASS  corners      11 of 11 items passed, 396 s
   PASS  slack        36 of 36 items passed, 396 s
   PASS  gatesim      22 of 22 items passed, 415 s
   PASS  lvs          7 of 7 items passed, 435 s
   PASS  power        4 of 4 items passed, 441 s
   PASS  macros       27 of 27 items passed, 459 s
   PASS  exceptions   3 of 3 items passed, 659 s
   PASS  constrained  19 of 19 items passed, 660 s
   PASS  clocks       16 of 16 items passed, 660 s
   PASS  sdc          21 of 21 items passed, 661 s
   PASS  rtl          6 of 6 items passed, 725 s
   PASS  drc          3 of 3 items passed, 739 s
   PASS  routing      6 of 6 items passed, 916 s
   PASS  ir           2 of 2 items passed, 968 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS pnm_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

and the project's checks of ``pnm_eco``::

   CHECK frozen_places PASS
   CHECK vt_share PASS
   CHECK scan_shift PASS
   CHECK clock_tree PASS
   CHECK clock_tree PASS
   CHECK clock_tree PASS
   CHECK clock_tree PASS
   CHECK clock_tree PASS
   CHECK clock_tree PASS
   CHECK final_checks PASS: every check of the eco revision passed

Figures of the run, equal to the record (``runs/signoff.csv``) and to
release 1.0's: setup +2.9 / +195.9 / +272.9 ps (``pnm``) and +2.9 / +78.9 /
+119.9 ps (``pnm_eco``) at SS / TT / FF in func; hold +18.2 / +11.5 / +5.2
ps and +19.6 / +11.5 / +5.2 ps; 120.6 and 120.7 mW at TT; static IR drop
1.65% (VDD) and 1.55% (VSS) for both; DRC 72,734 and 72,297 markers, all in
stock classes; 87,505 and 88,027 cells, SLVT 8.95% and 9.65%; the ECO
revision's change count 734. Clock trees at SS (project's clock-tree check):
worst tree pin 60.3 ps for both, register clock pins 37.8 and 40.4 ps, the
``clk_core`` port registers within 26.6 and 27.9 ps of their mean. Timing
reports of the run: ``runs/timing.rst``.

Checks that never build
-----------------------

The project's checks of a final layout run from ``checks/final_checks.sh``
(``make final-checks``, ``make eco-final-checks``, and inside ``make
signoff``, ``make record`` and ``make release``). It names the built files
that it reads, fails at once if one is missing, and starts no make, so it
cannot start a stage. Before commit a37a554 the clock-tree check was a
sub-make with the final GDS as its prerequisite; under ``make -o`` on
``eco-signoff`` that sub-make began to rebuild the base's routed ECO in a
shared build folder (release 1.0 run record below).

Shown once, in a clone of commit a37a554 whose ``build/`` was linked to the
release 1.0 build folder (databases of commit 6423b8e): with
``flow/scripts/final.tcl`` edited in the clone (one comment line added, so
that the base's final stage stamp hashes a changed input) and ``eco/eco.mk``
changed since 6423b8e (so that every stage stamp of the ECO revision is out
of date), ``make final-checks eco-final-checks`` ran from 16:51:41 to
17:12:18 UTC. Every check of both revisions passed (xprop, random start,
SLVT share, scan shift, six clock-tree runs; frozen places, SLVT share, scan
shift, six clock-tree runs), no stage started, and the md5 sums of every
stamp and the dates and sizes of every database, GDS, SPEF and DEF under
``build/flow`` and ``build/eco`` were the same before and after; no file
there was newer than the start outside ``build/checks``::

   CHECK final_checks PASS: every check of the base revision passed
   CHECK final_checks PASS: every check of the eco revision passed
   end 2026-12-26T17:12:18Z rc=0
   stamps, databases, GDS, SPEF, DEF changed: 0

The script's bad input, in a clone with an empty ``build/``::

   $ bash checks/final_checks.sh eco
   final_checks: build/eco/8_final.odb is missing
   final_checks: build/eco/8_final.spef is missing
   final_checks: build/eco/pnm_func.sdc is missing
   final_checks: build/eco/pnm_shift.sdc is missing
   final_checks: build/eco/route/7_route.odb is missing
   CHECK final_checks FAIL: built files are missing; build the eco revision first

Release 1.0 run: make signoff of both revisions
-----------------------------------------------

``make signoff`` ran once, in one go, in a clean clone of commit 6423b8e
(no local change; ``build/`` linked to the cache of the third whole run and
of the ECO revision's third routed round). The stage stamps hash the content
of each stage's inputs, so the run began where an input had changed: the
base's routed ECO, since ``flow/scripts/eco.tcl`` had changed (11 hold cells,
22 nets, 28 then 0 router violations, as in the third whole run). Its
``7_eco.odb`` came out byte-identical to the third whole run's, so fill, GDS
and views of the base and the whole ECO revision (its edits, repair, two
route sessions, fill, GDS and views, made by ``make eco-signoff`` at commit
f177e1c from the same inputs) kept their stamps and were not built again.
Then the command and the project's checks ran for both revisions. The run
took 85 minutes: the base's ECO 31, the two sign-offs 16 and 17, and the
project's checks 14 and 8. Synthesis, placement and detailed
routing were not rebuilt in this run; they come from the second (synthesis
to placement, from an empty build) and third (clock tree on) whole runs.

A first start of the run at commit 1de01a1 was stopped in its ECO, since
that commit still listed the revision as open (a pending row under which
nothing fails fails the run). During the second start, the project's checks
of the revision's separate ``make -o ... eco-signoff`` in the second clone
(same ``build/``) began to rebuild the base's ECO through the sub-make of
the clock-tree check, which does not inherit ``-o``; that make was stopped
within two minutes. Its extraction of the same database wrote
``7_eco_before.spef``, which the release run's repair reads, at about the
time of that read; which came first is not known. It also overwrote the
build folder's logs of the release run's extraction and repair (the run's
own output keeps them). The release run's repair gave the same
11 hold cells and 22 nets as the third whole run, and its ``7_eco.odb`` is
byte-identical to that run's.

The command's lines for ``pnm``::

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 2 s
   PASS  bench        15 of 15 items passed, 19 s
   PASS  coverage     3 of 3 items passed, 27 s
   PASS  size         2 of 2 items passed, 35 s
   PASS  structure    7 of 7 items passed, 43 s
   N/A   antenna      the kit has no antenna rules
   PASS  crossings    2 of 2 items passed, 101 s
   PASS  equiv        6 of 6 items passed, 131 s
   PASS  mutants      2 of 2 items passed, 170 s
   PASS  grid         7 of 7 items passed, 248 s
   PASS  placement    4 of 4 items passed, 262 s
   PASS  lvs          7 of 7 items passed, 374 s
   PASS  electrical   13 of 13 items passed, 399 s
   PASS  parasitics   3 of 3 items passed, 402 s
   PASS  corners      11 of 11 items passed, 405 s
   PASS  slack        36 of 36 items passed, 406 s
   PASS  gatesim      22 of 22 items passed, 428 s
   PASS  power        4 of 4 items passed, 471 s
   PASS  macros       27 of 27 items passed, 571 s
   PASS  rtl          6 of 6 items passed, 638 s
   PASS  drc          3 of 3 items passed, 656 s
   PASS  exceptions   3 of 3 items passed, 720 s
   PASS  clocks       16 of 16 items passed, 721 s
   PASS  constrained  19 of 19 items passed, 721 s
   PASS  sdc          21 of 21 items passed, 721 s
   PASS  routing      6 of 6 items passed, 924 s
   PASS  ir           2 of 2 items passed, 974 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS pnm: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

and for ``pnm_eco``::

   PASS  lock         1 of 1 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 1 s
   PASS  bench        15 of 15 items passed, 20 s
   PASS  size         2 of 2 items passed, 58 s
   N/A   antenna      the kit has no antenna rules
   PASS  structure    7 of 7 items passed, 77 s
   PASS  coverage     3 of 3 items passed, 108 s
   PASS  placement    4 of 4 items passed, 146 s
   PASS  equiv        6 of 6 items passed, 175 s
   PASS  mutants      2 of 2 items passed, 185 s
   PASS  frozen       5 of 5 items passed, 252 s
   PASS  electrical   13 of 13 items passed, 312 s
   PASS  parasitics   3 of 3 items passed, 312 s
   PASS  slack        36 of 36 items passed, 323 s
   PASS  corners      11 of 11 items passed, 325 s
   PASS  crossings    2 of 2 items passed, 355 s
   PASS  grid         7 of 7 items passed, 380 s
   PASS  gatesim      22 of 22 items passed, 442 s
   PASS  lvs          7 of 7 items passed, 463 s
   PASS  power        4 of 4 items passed, 486 s
   PASS  exceptions   3 of 3 items passed, 599 s
   PASS  clocks       16 of 16 items passed, 600 s
   PASS  constrained  19 of 19 items passed, 600 s
   PASS  sdc          21 of 21 items passed, 600 s
   PASS  macros       27 of 27 items passed, 633 s
   PASS  drc          3 of 3 items passed, 785 s
   PASS  rtl          6 of 6 items passed, 823 s
   PASS  routing      6 of 6 items passed, 930 s
   PASS  ir           2 of 2 items passed, 996 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS pnm_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Figures of the run (``runs/signoff.csv``):

.. list-table::
   :header-rows: 1

   * - Figure
     - ``pnm``
     - ``pnm_eco``
   * - Setup, func, SS / TT / FF
     - +2.9 / +195.9 / +272.9 ps
     - +2.9 / +78.9 / +119.9 ps
   * - Hold, func and shift, SS / TT / FF
     - +18.2 / +11.5 / +5.2 ps
     - +19.6 / +11.5 / +5.2 ps
   * - Setup, shift, SS
     - +2,448.7 ps
     - +2,448.7 ps
   * - Register clock-pin slew at TT, port registers at SS
     - 33.5 ps; within 30.3 ps of the mean (limit 47.05)
     - 36.0 ps; within 30.3 ps of the mean (limit 47.05)
   * - Static IR drop, VDD / VSS
     - 1.65% / 1.55%
     - 1.65% / 1.55%
   * - Power at TT on the workload
     - 120.6 mW
     - 120.7 mW
   * - DRC (markers in stock classes only)
     - 72,734
     - 72,297
   * - Cells, cell area, wire
     - 87,505, 12,486 um2, 437,782 um
     - 88,027, 12,572 um2, 483,318 um
   * - Changes against the routed base (frozen check)
     -
     - 524 added, 135 resized, 75 moved, 2 removed; 796 nets rerouted;
       ``eco_changed_cells`` 734 (at most 1,500)

The project's checks, all PASS. For ``pnm``: xprop (5,714 core cycles), scan
shift through all 8 chains of the final netlist, SLVT 8.95% of 87,505 cells,
and the clock-tree check in all six corner and mode runs (worst tree pin
60.3 ps at SS against the SDC's 85 ps; register clock pins 37.8 ps; the
``clk_core`` registers at 483.4 ps on average with 85.1 ps skew, ``clk_axi``
at 523.4 ps with 21.0 ps; port registers within 26.6 ps and 7.0 ps of their
means). For ``pnm_eco``: every flop, latch and macro in its place against
the routed base (12,572 compared), SLVT 9.65% of 88,027 cells, scan shift
through all 8 chains, and the clock-tree check in all six runs (worst tree
pin 60.3 ps at SS, register clock pins 40.4 ps, port registers of
``clk_core`` within 27.9 ps of their mean).

Third whole run: make signoff with the routed ECO in the chain
--------------------------------------------------------------

The clean clone of the second run was pulled to commit 959cb46, whose repair
after the tree gives paths from ``clk_core`` to ``clk_axi`` 27 ps of extra
hold uncertainty (specification, Clocking) and whose stage stamps hash each
stage's own settings. ``make route`` went on from the clock tree, the first
stage whose stamp changed: the tree (5 min), the repair after it (10 min,
387 functional and 1,415 scan hold cells), global routing (18 min, setup
-9.4 ps and hold +20.0 ps at SS on global-route parasitics) and detailed
routing. The first start of detailed routing was stopped by the machine's
memory limit when a sign-off run started beside it; the restart took 78
minutes at 8 threads and 33 GB and ended with 0 violations (19,228, 1,866,
1,010, 29, 3, 3 and 0 after its passes). The clone was then pulled to commit
bfffbd1, which puts the routed ECO in the chain, and ``make signoff`` ran
the ECO (``runs/eco.rst``: 11 hold cells, 22 nets, 0 router violations, 35
min), fill, GDS, views, the command and the project's checks.

That run's command judged every check but one as passed; it failed only
because nothing failed under the row ``pnm:slack`` of ``signoff/pending``
("remove the row"). The row and the row of the ECO stage were removed
(commit 8900bfe, which also carries a branch of the ECO stage for nets
without guides that the base's round does not take), the clone was pulled,
and ``signoff run signoff/pnm.toml --record`` ran again on the same
databases (1,717 s)::

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 2 s
   PASS  bench        15 of 15 items passed, 24 s
   PASS  coverage     3 of 3 items passed, 47 s
   PASS  size         2 of 2 items passed, 76 s
   PASS  structure    7 of 7 items passed, 89 s
   N/A   antenna      the kit has no antenna rules
   PASS  crossings    2 of 2 items passed, 225 s
   PASS  equiv        6 of 6 items passed, 276 s
   PASS  mutants      2 of 2 items passed, 280 s
   PASS  placement    4 of 4 items passed, 281 s
   PASS  grid         7 of 7 items passed, 398 s
   PASS  lvs          7 of 7 items passed, 630 s
   PASS  gatesim      22 of 22 items passed, 666 s
   PASS  power        4 of 4 items passed, 715 s
   PASS  parasitics   3 of 3 items passed, 723 s
   PASS  electrical   13 of 13 items passed, 724 s
   PASS  slack        36 of 36 items passed, 734 s
   PASS  corners      11 of 11 items passed, 734 s
   PASS  macros       27 of 27 items passed, 907 s
   PASS  rtl          6 of 6 items passed, 1175 s
   PASS  drc          3 of 3 items passed, 1180 s
   PASS  exceptions   3 of 3 items passed, 1187 s
   PASS  clocks       16 of 16 items passed, 1188 s
   PASS  constrained  19 of 19 items passed, 1188 s
   PASS  sdc          21 of 21 items passed, 1189 s
   PASS  routing      6 of 6 items passed, 1534 s
   PASS  ir           2 of 2 items passed, 1688 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS pnm: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Figures of the run (``runs/signoff.csv``):

.. list-table::
   :header-rows: 1

   * - Check
     - SS
     - TT
     - FF
   * - Setup, func
     - +2.9 ps (FFT stage 3 to twiddle 1 multiplier)
     - +195.9 ps
     - +272.9 ps
   * - Hold, func and shift
     - +18.2 ps (``scan_in[0]`` to a stage-8 scan input)
     - +11.5 ps
     - +5.2 ps (histogram, a scan input)
   * - Setup, shift
     - +2,448.7 ps
     - +2,598.3 ps
     - +2,680.2 ps

Static IR drop 1.65% on VDD and 1.55% on VSS (limit 3%), worst at the
stage-5 RAM; power 120.6 mW at TT on the workload run, 100% of pins
annotated. DRC: no class beyond a stock block's (72,734 markers in 18 stock
classes, 116 of 576 windows). LVS, routing, electrical, clocks and the rest
pass. Cell area 12,486 um2, 87,505 cells after the ECO (79,057 after
synthesis), wire 437,780 um.

The project's checks in the first ``make signoff`` of this run (same
databases): xprop PASS (5,714 core cycles), scan shift through all 8 chains
of the final netlist PASS (256 of 256 bits each), SLVT 8.95% of 87,505
cells PASS, and the clock-tree check PASS in all six corner and mode runs.
At SS the worst tree pin is 60.3 ps against the SDC's 85 ps, the register
clock pins at most 37.8 ps, the ``clk_core`` registers arrive at 483.4 ps
on average (skew 85.1 ps), the ``clk_axi`` registers at 523.4 ps (skew
21.0 ps), the 17 SRAM clock pins at 445.1 ps on average, and the port
registers lie within 26.6 ps (``clk_core``) and 7.0 ps (``clk_axi``) of
their means. The ``clk_axi`` registers still arrive 40 ps after the
``clk_core`` mean; the repair after the tree now allows for it, and the
routed ECO mended the endpoints that were left (hold -0.9 ps at FF
in func, -1.2 ps at FF in shift, before the ECO).

Second whole run: make signoff from a clean checkout
----------------------------------------------------

``make signoff`` rebuilt ``pnm`` from the RTL in a fresh clone with
``build/`` linked to an empty folder. The clone started at commit 9c63475.
The scan shift simulation of its routed netlist then failed to compile
(``scan_out`` had two drivers), so the fix of commit 122c4ee was pulled and
``make route`` went on from the clock tree, the first stage whose inputs had
changed. The clone was pulled again at commit 62b12a5 before ``make
signoff``, which changed no input of a stage (the stamps kept every
database up to route), so the figures belong to the flow of commit 62b12a5.
Synthesis and placement gave byte-identical databases to those of route 3.
Detailed routing took 76 minutes at 8 threads, 33 GB, and ended with 0
violations and 0 antenna violations (19,425, 1,942, 20, 2, 2 and 0 after its
passes). ``make signoff`` then took 2,756 s for fill, GDS, views, the command
and the project's checks.

The command's lines::

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  bench        15 of 15 items passed, 18 s
   PASS  coverage     3 of 3 items passed, 30 s
   PASS  size         2 of 2 items passed, 43 s
   PASS  structure    7 of 7 items passed, 53 s
   N/A   antenna      the kit has no antenna rules
   PASS  crossings    2 of 2 items passed, 123 s
   PASS  equiv        6 of 6 items passed, 158 s
   PASS  mutants      2 of 2 items passed, 184 s
   PASS  placement    4 of 4 items passed, 210 s
   PASS  grid         7 of 7 items passed, 377 s
   PASS  lvs          7 of 7 items passed, 435 s
   PASS  gatesim      22 of 22 items passed, 456 s
   PASS  parasitics   3 of 3 items passed, 556 s
   PASS  electrical   13 of 13 items passed, 556 s
   FAIL  slack        30 of 36 items passed, 565 s
   PASS  corners      11 of 11 items passed, 565 s
   PASS  power        4 of 4 items passed, 571 s
   PASS  macros       27 of 27 items passed, 625 s
   PASS  drc          3 of 3 items passed, 759 s
   PASS  rtl          6 of 6 items passed, 766 s
   PASS  exceptions   3 of 3 items passed, 934 s
   PASS  clocks       16 of 16 items passed, 934 s
   PASS  constrained  19 of 19 items passed, 935 s
   PASS  sdc          21 of 21 items passed, 935 s
   PASS  ir           2 of 2 items passed, 1172 s
   PASS  routing      6 of 6 items passed, 1332 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL pnm (not signed off): 27 passed; failed: slack; not applicable: frozen, antenna, rebuilt, levels, faults, record

The failure is one cross-clock hold path, from ``clk_core`` to ``clk_axi``::

   u_ctrl.u_bridge.average_count[0]$_SDFFE_PN0P_/QN to u_ctrl.average_seen[0]$_DFF_P_/D
   clock clk_core network delay 424.7 ps, data arrival 525.5 ps
   clock clk_axi network delay 528.3 ps, required 536.3 ps   slack -15.5 ps (SS)

At SS the ``clk_axi`` registers arrive 39.5 ps after the ``clk_core`` mean
on the extracted tree (523.4 against 483.9 ps), against 12.1 ps on the
estimate of the tree stage (506.0 against 493.9 ps), and the launching
register is one of the earliest ``clk_core`` leaves. The delay buffers that
match the two trees are set on placement parasitics, and the routed core tree
came out faster than estimated while the short AXI tree did not. The second
endpoint at FF is a scan input (-1.0 ps). The routed ECO would mend both (its
repair on this database adds 11 cells), but it is not yet in the chain
(``runs/eco.rst``).

.. list-table::
   :header-rows: 1

   * - Figure
     - First run (route 3, dd8191f)
     - Second run (clean rebuild, 62b12a5)
   * - Setup at SS, TT, FF
     - +6.0, met, met
     - +3.0, +196.4, +273.2 ps
   * - Hold at SS, TT, FF, both modes
     - met, -1.5, -2.9 ps (7 endpoints)
     - -15.5, -9.1, -4.8 ps (1, 1 and 2 endpoints)
   * - Electrical (slew, capacitance, fanout)
     - failed: scan_mode 5.1 ns, 7 scan outputs unbuffered
     - passes
   * - Router violations, DRC, LVS
     - 1, not judged, passes on the GDS streamed again
     - 0, no class beyond a stock block's, passes
   * - Port registers from their mean at SS
     - 29.7 ps
     - 31.4 ps (limit 47.05 ps)
   * - Register clock-pin slew, clock skew
     - 33.2 ps at TT
     - 33.7 ps, skew 77.6 ps
   * - Power, IR drop
     - 120.6 mW, 1.65% / 1.55%
     - 120.6 mW, 1.65%
   * - Cells placed, cell area
     - 86,081, 12,398 um2
     - 87,493, 12,485 um2
   * - Wire length, vias
     - 432,291 um, 807,424
     - 437,846 um, 815,490

The project's checks in the same run: xprop PASS, scan shift through all 8
chains of the final netlist PASS, SLVT 8.96% of cells PASS, and the
clock-tree check PASS in all six runs. At SS the worst tree pin is 60.1 ps
(``clkbuf_leaf_25_clk_core/A``) against the SDC's 85 ps, and 52.9 ps at FF.

.. list-table:: Clock trees on the extracted layout (make signoff, 62b12a5)
   :header-rows: 1

   * - Corner
     - clk_core registers: mean, min to max, skew
     - SRAM clock pins: mean, min to max
     - clk_axi registers: mean, skew
     - Worst tree slew, clk_core / clk_axi
   * - SS
     - 483.9, 439.6 to 524.2, 84.6 ps
     - 445.1, 431.2 to 458.0 ps
     - 523.4, 21.1 ps
     - 60.1 / 45.5 ps
   * - TT
     - 369.4, 337.1 to 398.1, 61.0 ps
     - 342.3, 333.4 to 353.8 ps
     - 386.5, 16.7 ps
     - 53.6 / 38.0 ps
   * - FF
     - 303.7, 276.6 to 326.3, 49.7 ps
     - 282.9, 277.0 to 295.6 ps
     - 305.9, 14.3 ps
     - 52.9 / 35.6 ps

The SRAM clock pins arrive 38.8 ps before the ``clk_core`` register mean at
SS on average (26 to 53 ps), as the tap by arrival aims at 30 ps ahead of the
registers near each macro.

First whole run
---------------

``signoff run signoff/pnm.toml --record -j 8`` ran on the routed database of
route 3 (``build/flow/8_final.odb``, RTL of d64f9f9, flow of commit
dd8191f) in 25 minutes. Its verdict was SIGNOFF FAIL: the pending list of the
run still named 15 checks that now pass ("nothing fails under the pending
row"), and five checks are open on real failures. ``signoff/pending`` now
lists only those. The figures went to ``runs/signoff.csv``.

.. code-block:: text

   PASS  lock, design, bench (15 of 15), coverage, size, exceptions, constrained, sdc, goals
   pass under a stale pending row: gatesim, equiv, rtl, structure, crossings, placement,
        macros, grid, antenna, power, ir, corners, parasitics, clocks, record
   OPEN  slack        32 of 36 items passed
         fail hold/func/FF: -0.002944 ns (at least 0), u_fft.u_stage6.u_butterfly.out_re[0]$_DFFE_PP_/QN
              to u_fft.u_twiddle2.u_multiply.s1_bs_high[11]$_DFFE_PP_/SI; 7 of 27373 endpoints miss
         fail hold/func/TT: -0.001487 ns, 1 of 27373 endpoints (and the same in shift)
   OPEN  electrical   6 of 13 items passed
         fail slew/func/SS: 408 pins over; worst _140742__clone_255/SE 5.111 ns (at most 0.32)
         fail port_buffers: 7 ports meet logic with no buffer or pad between: scan_out[1] ...
   OPEN  routing      5 of 6 items passed
         fail rules/Lef58EolKeepOut/M4: 1: u_fft.u_stage6.macro_rdata[27] and [32] at 275.725 83.124 um
   OPEN  lvs          4 of 7 items passed
         fail opens: 86888 of 86931 nets open
   OPEN  drc          2 of 21 items passed
         fail gds/wires: 1750189 wires, vias or pins of the database are missing from the GDS
   figures: synth_cells=79057 die_area_um2=53196 core_area_um2=48811 cell_area_um2=12398
            wire_length_um=4.3229e+05 power_mw=120.59 period_ns=0.941 setup_slack_ns=0.005954
            hold_slack_ns=-0.002944 timed_endpoints=55108 exceptions=4

.. list-table::
   :header-rows: 1

   * - Item
     - Limit
     - Result
   * - Setup, func and shift, SS, TT and FF
     - 0
     - met; worst +5.95 ps at SS (func)
   * - Hold
     - 0
     - -2.94 ps at FF on 7 scan inputs, -1.49 ps at TT on one
   * - Port registers from their mean, clk_core at SS and TT
     - 47.05 ps (5% of the period)
     - 29.7 ps and 26.2 ps, 209 port registers
   * - Port registers, clk_axi at SS and TT
     - 94.1 ps
     - 5.8 ps and 5.9 ps, 149 port registers
   * - Register clock-pin slew at TT
     - 60 ps
     - 33.2 ps worst, 12,558 pins
   * - Power on the workload, TT
     - recorded
     - 120.6 mW, 100% of 302,142 pins annotated
   * - Static IR drop, VDD and VSS
     - 3%
     - 1.65% (11.6 mV) and 1.55% (10.8 mV), at ``u_fft.u_stage5.u_ram``
   * - Router violations
     - 0
     - 1 (M4 end-of-line keep-out at a macro's pins)

Causes:

- The hold misses are shift paths into flops behind clock gates. The flow
  repairs shift hold with ``scan_mode`` held at 1, where OpenSTA passes no
  edge through a clock gate, so those flops' scan inputs were never timed
  there. Sign-off times them.
- ``scan_mode`` drives the test enables of 474 clock gates through one net.
  Both modes hold it constant, so no repair buffered it. ``scan_out[1]`` to
  ``scan_out[7]`` lost their port buffers when the chains were restitched
  after the tree.
- The GDS of this run lost its vias (see the commit that streams from a hard
  link). The DRC markers above come from that GDS, in which most wires end
  unconnected. DRC and LVS were run again with ``--only`` on the GDS
  streamed the corrected way; see below.

The project's own checks on the same database: the four-state reset check
passes, the scan shift simulation passes through all 8 chains of the final
netlist, the SLVT share is 9.31% of 86,081 cells, and the clock-tree check
fails at TT in both modes with 43 tree pins over 60 ps (worst 128.6 ps at
the input of a register leaf buffer; the register clock pins themselves are
within 33.2 ps).

Rerun of LVS and DRC on the corrected GDS
-----------------------------------------

The GDS was streamed again from the same DEF through a hard link (the
recipe of commit 5002335), which keeps 523,896 shapes on V2 against 64,686,
and ``signoff run signoff/pnm.toml --only drc,lvs`` ran on it.

.. code-block:: text

   FAIL  lvs          7 of 8 items passed, 195 s
           fail pending/*: nothing fails under the pending row pnm:lvs: remove the row
           note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted

Every LVS item passes on that GDS, so its pending row is removed. The DRC
of that rerun had not finished after 30 minutes, and no DRC figure on the
corrected GDS is recorded yet.


DRC on the corrected GDS
------------------------

The GDS of route 3, streamed again through a hard link to the DEF (commit
5002335), was judged with ``signoff run signoff/pnm.toml --only drc``. It
took 396 s. Every DRC item passed except the stale pending row::

   FAIL  drc          3 of 4 items passed, 396 s
           fail pending/*: nothing fails under the pending row pnm:drc: remove the row
           note: the deck ran on 116 of the die's 576 windows; --seed draws others
           note: 72634 markers lie in 18 rules that stock blocks break too, and are not judged

The markers of the earlier run (M2 and M3 area and spacing, M4 to M7 width)
came from the GDS without vias. The row ``pnm:drc`` was removed.
