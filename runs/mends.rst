Port defects after release 1.1: tests, mends and new layouts
============================================================

Four defects of the frozen RTL were seen at the block's ports, each against
a rule of the interface or the specification. Each has a check in the
testbench that fails on the frozen RTL and passes on the mended one. The
RTL change reaches every revision, so each is laid out again from the
mended RTL.

Defects and mends
-----------------

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Defect
     - Cause
     - Mend
   * - A stale RxMER power in a bin of the first spectrum average after an
       RxMER capture, with gaps in ``sample_valid`` (Interface, Gaps in the
       samples)
     - The lane registers of the accumulator kept the power of the last
       RxMER update, since ``lane_clear`` came only with stage 2 and
       ``lane_set`` has priority. The spectrum engine reads a lane that has
       not arrived as zero, so the first write of row 0 carried it.
     - The lanes are cleared again in stage 3, once the sum has taken them
       (``pnm_acc_rxmer``). The other hand-overs between the engines were
       traced and left as they were: each RxMER update writes all four
       lanes, and each path between the engines passes a sweep that clears
       the sum.
   * - A stop during an RxMER sweep discarded an average finished before
       the stop (Interface, Stop and mode change)
     - State SWEEP cleared ``return_rxmer`` on a stop, so the held skid
       buffer was popped and dropped uncounted after the sweep. A stop in
       RXMER_RUN did the same.
     - The engine stays held through the sweep (``hold_rxmer``). A
       registered ``skid_end`` flags buffered subcarriers that complete the
       average; the sweep then returns to RXMER_STOP, which takes them with
       ``rxmer_ready`` low, sums and sends the average, and ends on an empty
       buffer (``pnm_acc_control``, ``pnm_acc_rxmer``).
   * - With write responses held, a read passed a complete write and
       returned the old value (Interface, Concurrent requests)
     - ``write_go`` needs room for the write's response, and ``read_go``
       only asked that no write start.
     - A read also waits while a complete write is buffered
       (``write_buffered``, ``pnm_ctrl``). A write never waits for a read.
   * - A coefficient written while its row was already fetched was used by
       samples after the write response (Interface, RAM windows)
     - The window reads the fetched row from ``coef_row``, and a write
       changed only the RAM.
     - A write that hits the fetched row is copied into ``coef_row`` one
       cycle later, also in the cycle in which that row is loaded
       (``coef_row_index``, ``coef_row_write``, ``pnm_window``).

Testbench
---------

The bench takes at most 12 runs and held 11, so one run, ``+test=hazards``,
carries the four checks after one start-up. Each can also run alone
(``+test=first_average``, ``stop_sweep``, ``read_after_write``,
``window_write``). The rounded revisions run them with the rounding checks
in ``+test=hazards_round``.

On the frozen RTL with the new bench (``make bench`` in a copy whose
``rtl/`` was checked out at commit d2d8d4d), the hazards run failed with 17
errors at cycle 407,437, and every other run passed. Its summary lines::

   first average, lane 3, valid every second cycle: spectrum averages after the RxMER capture differ from the model (RxMER power of bin 3081 left in lane 3)
   first average, lane 1, valid every third cycle: ... (RxMER power of bin 1041 left in lane 1)
   first average, lane 2, valid every fifth cycle: ... (RxMER power of bin 2065 left in lane 2)
   first average after a mode change, lane 3: ... (RxMER power of bin 3081 left in lane 3)
   stop in the middle of an RxMER sweep: average 1, finished before the stop, was not delivered whole, AVERAGE_COUNT 14 after BUSY fell, expected 15, 1 of 2 averages sent, 1 beats with result_last, ...
   read after held write: 156 of 156 reads were performed ahead of the complete write and returned the old value
   window write: 10 of 22 frames used the old coefficient although its write was answered before the impulse

The stop check failed at all three stop points (start, middle and late in
the sweep). With only the accumulator mended, the first two checks passed
and the last two failed, and with only the control unit and window mended,
the reverse.

On the mended RTL, ``make bench`` passed 16 of 16 items (12 runs, the
hazards run in 1.7 s), and ``make round-bench`` on the patched copy 16 of
16. Coverage and mutants (``signoff run --only coverage,mutants -j 4``):
98.7% of lines, 98.4% of branches, 29 of 30 mutants and 19 of 20 control
mutants killed. The two survivors are the ones listed for release 1.0 (a
bit of a twiddle subtraction in ``pnm_fft_twiddle`` and the reset of
``u_mag.stage_valid``).

What the checks leave out: the first-average check uses the ``tones`` case
and a stale lane in row 0 only, without RxMER gaps or pass 1. The stop
check stops by RUN = 0 alone, with N = 1 and one subcarrier in the skid
buffer. The read check puts only writes in front of the read. The window
check uses the impulse positions of its case, so slots 1, 3 and 5 are not
hit, and with samples every second cycle only odd distances are reached.
The bench builds the RTL without Verilator's ``--assert``, so the RTL's own
assertions are not evaluated in these runs.

Layout of the mended base
-------------------------

Synthesis of the mended RTL gave 79,659 cells (24,688 um2), 588 more than
the frozen RTL's 79,071. Global placement and its repair ended at -10.6 ps
(TNS -832.6 ps), the worst path on the ``scan_en`` fanout, which the clock
tree stage rebuilds.

The first run's repair after the tree opened at -360.7 ps at SS and stalled
at -51.7 ps on 787 endpoints after 900 passes, every one of the worst an
enable pin of the 256 clones of the FFT pipeline enable's clock gate::

   0* |   0 |   0 |  0 | 0 | 0 | +0.0% | -360.713 | -16280.1 | -42485.1 | 787 | _141900__clone_253/ENA
 890* |   6 |  53 | 13 | 4 | 0 | +0.0% |  -51.723 | -14983.4 | -10541.6 | 787 | _141900__clone_253/ENA

The clones share one enable net across the FFT's area, and the placement's
repair had strung it as a chain of twelve buffers, five of them BUFx24 wire
repeaters in series: 870 ps from the enable flop's clock pin to the
farthest gate, which is clocked about 160 ps ahead of the flop. The run was
stopped. The clock tree stage now rebuilds the enable of every cloned gate
family with more than ``CONTROL_MAX_FANOUT`` loads as a tree by location,
from the logic that drives it, with the builder of the test controls' trees
(``build_enable_trees``). On the stalled run's tree database the enable's 315
loads got 17 buffers in two levels, that gate's enable arrived at 1,052 ps
instead of 1,607 ps, and the worst setup before repair rose to -86.3 ps (the
accumulator's write data). In the flow, one of the 48 cloned families
qualified, and the repair after the tree ended at +0.1 ps (release 1.0.1
run: -20.3 ps). Global routing had no overflow, and its repair started at
-42.0 ps.

Detailed routing took 63 minutes at 8 threads and 32 GB and ended with 0
violations (19,229, 1,888, 944, 18, 4, 4 and 0 after its passes). On the
extracted layout the routed ECO found setup +11.8 ps at SS and one hold miss
of -0.4 ps at FF, and added 8 hold cells (5 on scan inputs) on 15 nets. Its
route session reached 0 violations in 1,331 s, and the stage then stopped
on one net that it had not changed::

   Nets with new wires: 16, of 15 changed by the ECO
   Error: eco.tcl, 621 The ECO route changed the wires of 1 nets that the ECO did not change: _012676_

``_012676_`` is a scan net under the macros, 80 um from the nearest new
cell. Its new wire equals the old one less two identical patch shapes that
the old wire held twice, so it gained no metal. The stage now accepts a net
whose every path is one of its old wire's paths, and a net whose pins lie
within ``ECO_REWIRE_MARGIN`` (10 um) of a changed cell, and lists both in
``7_eco_rewired.txt``. Any other re-wired net still stops it: with the
margin rule alone, the amended check stopped on the same net. The route
session was not repeated. One session of the amended step on the saved
``7_eco_partial.odb`` (no net left to route, so only the check ran) wrote
``7_eco.odb``, and the stage's stamp was renewed. A whole run from the
RTL repeats the stage in one go.

Sign-off of the base
--------------------

``signoff run signoff/pnm.toml --record`` on that layout (flow of commit
6263e3b) gave SIGNOFF PASS, 28 checks passed, and wrote its figures to
``runs/signoff.csv``. ``checks/final_checks.sh base`` passed the four-state
reset check, the 48 random-start runs, the SLVT share (9.77% of 87,951
cells) and the scan shift through all 8 chains, and failed the clock-tree
check at SS in both modes::

   clock_tree: clk_core: 18986 tree pins, worst slew 86.5 ps (rise) at sram_clock_buffer_2/A, 1 pins over the 85 ps limit
   CHECK clock_tree FAIL: 1 clock tree pins over the limit at slow, pnm_func.sdc (worst 86.5 ps rise at sram_clock_buffer_2/A, limit 85 ps)

The sign-off's electrical check judges slew against Liberty's 320 ps and
does not see the SDC's clock-path limit, so only the project's check fails.
The pin is the input of the SRAM tap buffer of accumulator bank 2. The tap
step hangs each SRAM clock pin on a tree net whose input slew is fast enough
and whose buffer lies within 60 um, but after the step that centres the
drivers of slow tree nets. The tap on ``clknet_3_7_0_clk_core_regs`` put a
buffer 116 um from the net's driver, and the clock tree stage ended with 13
tree pins over 85 ps on estimated wires (worst 119.6 ps at
``sram_clock_buffer_9/A``), of which extraction left one. On the stage's
database a second centring pass after the taps moved that net's driver and
two others. The flow takes that pass from the next run on (commit that
records this run); this layout does not have it.

The same check reports the port registers of ``clk_core`` within 31.9 ps of
their mean at SS (197 registers, target 30 ps). The sign-off's own port-skew
figure, over its 210 port registers, is 28.1 ps at SS (limit 47.1 ps).

.. list-table::
   :header-rows: 1

   * - Figure (sign-off, extracted)
     - Release 1.0.1
     - Mended RTL
   * - Synthesized cells
     - 79,057
     - 79,645
   * - Die
     - 475.9 x 111.8 um (53,196 um2)
     - 475.0 x 111.5 um (52,971 um2)
   * - Cells after the routed ECO
     - 87,505
     - 87,951
   * - Setup at SS, TT, FF
     - +2.9, +195.9, +272.9 ps
     - +11.8, +191.4, +266.2 ps
   * - Hold at SS, TT, FF
     - +18.2, +11.5, +5.2 ps
     - +16.2, +10.0, +3.2 ps
   * - Port skew at SS (sign-off)
     -
     - 28.1 ps
   * - IR drop VDD, VSS
     - 1.65%, 1.55%
     - 1.64%, 1.80%
   * - Power at TT
     - 120.6 mW
     - 120.6 mW
   * - DRC stock markers
     - 72,734
     - 72,150
   * - Worst clock tree pin at SS (project check)
     - 60.3 ps
     - 86.5 ps, over the 85 ps limit

Second layout of the base
-------------------------

The clock tree stage's second centring pass (commit 26d46fb) changed only
that stage, so ``make views`` (flow of commit 8de6056) reused synthesis,
floorplan and placement by their content stamps and ran again from the
clock tree on. On estimated wires the tree stage ended with 7 tree pins
over 85 ps (worst 105.1 ps at ``sram_clock_buffer_9/A``; 13 pins and
119.6 ps in the first layout). The repair after the tree ended at +0.1 ps.
Detailed routing took 1 h 24 min at 8 threads (peak 33.5 GB) and ended with
0 violations (19,335, 1,973, 973, 25, 4, 4 and 0 after its passes). On the
extracted layout the routed ECO found setup +11.0 ps at SS and one hold miss
of -0.5 ps at FF, added 12 hold cells (7 ``HB1``, 5 ``HB4``) on 23 nets, and
its one route session reached 0 violations in 1,316 s; its extraction after
routing gave setup +11.8 ps at SS and +266.3 ps at FF, hold +16.2 ps at SS
and +3.2 ps at FF.

``checks/final_checks.sh base`` passed every check: the four-state reset
check, 48 random-start runs, the SLVT share (9.67% of 87,904 cells), the
scan shift through all 8 chains and the clock-tree check in all six corner
and mode runs. The worst tree pin is now 68.7 ps at SS
(``clkbuf_leaf_106_clk_core_regs/A``), none over 85 ps. The same check
reports the 197 port registers of ``clk_core`` within 34.3 ps of their
mean at SS (target 30 ps; the check reports it and does not fail on it).

``signoff run signoff/pnm.toml --record`` gave SIGNOFF PASS, 28 checks
passed, and wrote its figures to ``runs/signoff.csv``: setup +11.0 ps at
SS, +196.5 ps at TT, +270.0 ps at FF (shift mode +2,498.8 ps at SS); hold
+19.0, +11.7 and +5.3 ps; port skew 31.1 ps at SS (limit 47.1 ps, 210 port
registers); IR drop 1.64% (VDD) and 1.80% (VSS); 120.6 mW at TT; 72,183
DRC markers, all in stock classes; 87,904 placed cells, 55.9% utilization.

ECO revision on the new base
----------------------------

First layout (``make eco-views`` with the edits of release 1.0.1, started
from the new base's ``7_eco.odb``): the edits added 524 cells, resized 133,
moved 3 and removed 1 (the port buffer ``input171``), and the route session
reached 0 violations in 1,322 s. ``signoff run signoff/pnm_eco.toml
--record`` gave SIGNOFF FAIL on slack alone (28 checks passed, 741 changed
cells counted): 11 endpoints from ``result_ready`` to the result slice's
clock gates, and the ``result_valid`` output by 20.1 ps at SS. The worst
path::

   Startpoint: result_ready (input port clocked by clk_core)
   Endpoint: _141890__clone_1 (rising clock gating-check end-point clocked by clk_core)
     1136.8 v eco_result_ready_4/Y (BUFx12f_ASAP7_75t_SL)
     1184.9 v hold15691/Y (BUFx4_ASAP7_75t_SL)
     1200.5 ^ _074847_/Y (AOI21x1_ASAP7_75t_L)
     1231.5 ^ _074848_/Y (AO21x1_ASAP7_75t_L)
     1261.9 v _074849_/Y (INVx2_ASAP7_75t_SL)
     1281.9 v _141890__clone_1/ENA (ICGx4_ASAP7_75t_L)
                      -89.4   slack (VIOLATED)

The ``pnm_eco`` rows of ``runs/signoff.csv`` are this layout's, written by
``--record``, and must be renewed once the revision passes.

The new base's hold repair had put a hold cell (``hold15691``, HB4 before
the ECO's repair resized it) behind the port buffer. The edits take the
buffers off ``result_ready`` only while the pin's net has one load, and
search three gates deep for the gates in front of the slice's clock-gate
enables, so the three gates behind the hold cell were neither sized up nor
moved, and the clock gates are clocked about 143 ps ahead of the registers'
mean.

Second layout: the edits took every buffer off ``result_ready`` (the port
buffer and the hold cells ``hold15691`` and ``hold16692``) and moved the
three gates. The ECO's hold repair then stopped before routing::

   [WARNING RSZ-3015] insertBufferBeforeLoads: no loads specified
   [ERROR RSZ-3009] insert_buffer failed on drvr_pin 'eco_result_ready_4/Y'.

Third layout: the hold cells stay, and the search passes through them
without counting them (commit fbf16bb). The edits then sized up and moved
the three gates behind ``hold15691`` to the centroid of the four clock
gates they enable. The ECO's repair, on its estimate, brought
``_141890__clone_1/ENA`` from -0.8 to +11.8 ps, and the route session
reached 0 violations in 1,372 s, but the stage's extraction after routing
gave -76.2 ps at SS on 12 endpoints (hold +16.2 ps at SS, +5.1 ps at FF).
Its timing reports from the views (make eco-timing-reports) give -76.8 ps at
SS, +44.9 ps at TT and +112.5 ps at FF, the worst endpoints the slice's
clock-gate enables and ``result_last`` (-38.7 ps). The revision was not
judged by the sign-off.

Reading that layout's paths (extracted, SS) gave four causes. The chain
took 138.5 ps from the pin to its last repeater's output: three of its four
nets ran on M4, not on the M6 guides, since the lane lies under the lowest
pair of M6 straps (3.879 to 4.551 um) and a repeater's pin there had no M6
track above it. The base's hold cell ``hold15691`` stood 72 um north of the
chain, between it and the enable gates, and cost 62 ps, though the
result_ready paths' hold slack was over 140 ps at SS. The moved ``AO21``
still drove the result register's next-state logic beside the old pin, 35
um away, and a two-buffer chain (53 ps) carried the second enable's
inverter to its five clock gates. And the ECO repair had timed every new
net without wires: it had also taken buffers off ``result_valid``'s
register output, which then drove 15.4 fF (135 ps from clock to QN).

Fourth layout on the rebuilt base
---------------------------------

The edits of commit 8de6056 on the second base: every buffer and hold cell
that ``result_ready`` reaches through buffers alone goes (the port buffer
and ``hold15864``), as do the two buffers inside the second enable's cone;
the cones of the slice's clock-gate enables are found to four gates deep,
and the ``AOI21``, ``AO21`` and ``INV`` of the first enable are cloned so
that the clones serve the four clock gates alone and the originals stay
beside the old pin for the register logic; the ``OR4`` and ``INV`` of the
second enable move to their clock gates (``INVx6`` for five); the chain
runs in the row at y 6.885 um, between M6 straps. After the edits every net
is estimated from placement, and the extracted parasitics are read again
for the nets that the edits left as they were, in one SPEF per corner: 275
changed nets were left out of the extracted ones (1,061 coupling
capacitors to them grounded) and 798 of the 802 changed nets were
estimated (the other four were removed).
The edits added 527 cells (3 clones), resized 132, moved 2 and removed 4;
the repair, on that estimate, added 3 buffers and resized 4, and ended at
-79.0 ps at SS on ``_141889__clone_3/ENA`` (the estimate's wire RC, 32
ohm/um, is 1.6 times M4's). Two route sessions (1,503 s, which left 10
markers, and 1,704 s) reached 0 violations.

After routing (the stage's extraction, SS) the chain took 108 ps from the
pin to its last repeater's output on M6 and M7, and every enable path met
(``_141890__clone_3/ENA`` +48.5 ps). Setup was -22.8 ps at SS on two
endpoints, both
outputs whose chains ran on M2 (segments of about 85 um at 65 to 87 ps):
``result_valid`` -22.1 ps, its register again driving five loads (14.0 fF,
135 ps), and ``result_data[12]`` -5.5 ps. Hold was +18.9 ps at SS and +5.3
ps at FF.

Timing round
------------

``eco/eco.mk`` now runs a second round of the ECO stage on the routed
edits, after a whole global route (``eco/round_guides.tcl``). Its first try
ran the stage's own repair, which stopped while rebuffering
``result_valid``::

   [ERROR RSZ-0074] Failed to build tree from global routes for pin '_125723_/Y' and net 'net436' at grid (437475, 76665): found route to 1 pins, expected 3

The round now sources ``eco/pnm_eco_timing.tcl``, which takes each result
output below 15 ps at SS on the extracted layout (``result_data[12]``
-6.2 ps, ``result_data[23]`` +14.8 ps, ``result_data[26]`` +8.3 ps,
``result_valid`` -22.8 ps): it moves the register's other loads behind a
new ``BUFx4f`` (for ``result_valid``, four loads), has the chain's 20 nets
routed again with their guides on M4 and M5, and keeps those paths
dont_touch for the repair, which then changed nothing. One route session
(1,357 s) reached 0 violations, with no net re-wired that the round did not
change. The stage's extraction after routing gave setup +11.0 ps at SS (the
base's own worst path, ``bank_write_data[127]``) and +129.4 ps at FF, hold
+19.0 ps at SS and +5.3 ps at FF. On that extraction ``result_valid`` met by
123.4 ps (69.1 ps from clock to QN), ``result_data[12]`` by 92.9 ps,
``result_last`` by 47.5 ps and the enables by 25.7 ps
(``_141889__clone_3/ENA``) and 49.1 ps (``_141890__clone_3/ENA``).

Both rounds' stamps were renewed by hand once each: ``eco/eco.mk``, whose
content every step's stamp holds, changed twice while the rounds' results
were kept (the new timing round and its edits file). The first try of the
timing round started the edits' round again after the second change and was
stopped within a minute; its database was restored from the copy that the
previous rule had made (``build/eco/7_route.odb``, same bytes). A whole run
from the RTL repeats both rounds in one go.

Sign-off of the ECO revision
----------------------------

``signoff run signoff/pnm_eco.toml --record`` on the timing round's layout
gave SIGNOFF PASS, 29 checks passed (``frozen`` among them: logic, clock
tree, outline and every pin but the result pins kept against the base's
routed database), and wrote its figures to ``runs/signoff.csv``: setup
+11.0 ps at SS, +88.7 ps at TT, +129.6 ps at FF; hold +19.0, +11.7 and
+5.3 ps; port skew 31.7 ps at SS; IR drop 1.64% (VDD) and 1.80% (VSS);
120.7 mW at TT; 71,895 DRC markers, all in stock classes; 743 changed
cells (531 added, 133 resized, 79 moved; 5 removed), within the 1,500 of
the goal. ``checks/final_checks.sh eco`` passed: flops and macros in their
base places, the SLVT share (10.36% of 88,430 cells), the scan shift and
the clock-tree check in all six runs (worst tree pin 68.7 ps at SS; port
registers of ``clk_core`` within 34.6 ps of their mean, reported).

Port-register band
------------------

The project's clock-tree check (``checks/clock_tree.tcl``) now fails when a
register on a port path lies more than 30 ps from the mean arrival over
those registers, the specification's figure (Budgets, Clock); before, it
printed the band without judging it, while the sign-off's clocks check
judges it against 5% of the period (47.1 ps). Run by hand on the signed-off
layouts (their ``8_final.odb`` and ``8_final.spef``, ``func`` SDC), the
check fails at SS for ``clk_core``: 197 port registers, mean 476.5 ps, 32 of
them beyond 30 ps, worst +34.3 ps at ``u_acc.u_output.result_data[14]``
(``pnm``); mean 476.8 ps, the same 32 registers, worst +34.6 ps
(``pnm_eco``). All 32 are ``result_data`` registers of the result slice. A
walk up the tree of ``result_data[14]`` in the base's database gives its
path: the slice's clock gate ``_141890_`` (ICGx4, on leaf net
``clknet_leaf_78_clk_core``), then ``clkbuf_0__074821_`` and
``clkbuf_2_2__f__074821_``, a tree of the gate's own that the other port
registers do not have. At TT the check passes on the base (25.9 ps, and
4.0 ps for ``clk_axi``), and with ``CLOCK_TREE_PORT_TARGET_PS=35`` the SS
run passes too; those two runs show the check judging both ways. The miss
stands in ``signoff/pending`` under ``clock_tree``. Meeting it takes a
change of the base's clock tree and so a new layout of every revision,
which this work did not start.

A probe in a scratch copy of the check (not part of the project) on the
base's final database and SPEF at SS moved the clock pin of ``_141890_`` one
level up, from ``clknet_leaf_78_clk_core`` to ``delaynet_9_clk_core``, the
input net of that leaf buffer, with the new wire of the moved pin left out
of the parasitics. The 32 registers then arrived 51 ps earlier
(``result_data[14]`` at 459.6 ps instead of 510.8 ps) and the band was
14.7 ps at SS, 10.6 ps at TT and 10.4 ps at FF. Setup into the slice's
registers stayed at +222.8 ps at SS, but hold from them on the scan chain
fell to +6.5 ps at SS, -6.6 ps at TT and -12.7 ps at FF (scan input of
``u_acc.u_output.spare_data[13]``; ``spare_data[40]`` at -0.03 ps at FF),
so the edit needs hold cells on those scan paths. That edit in the base's
routed ECO, with its hold repair, is a candidate for the next layout.

Rounded revisions on the mended base
------------------------------------

Both rounded revisions were built by ``make pnm_round`` and ``make
pnm_eco_round`` on the two signed-off layouts above, with the patch applied
to the mended RTL (cones of 354 gates and 4 added flops). The functional
ECO's repair gave the same edits on both starts: 359 cells added, 225
removed, 403 nets changed, the wires of 44 nets removed.

- ``pnm_round``: an earlier run of its functional ECO had routed its first
  session (2 router violations, so three nets named by the markers were
  routed again) and saved the partial database, and was stopped during the
  second session. The stage's stamp was rehashed and found unchanged, and
  the remaining route sessions were run by the same make rule's loop
  (``round_route_sessions``, sessions 2 to 6) on that saved database. The
  second session ended with 0 router violations and accepted 52 untouched
  nets that the router re-wired inside the ECO's area. The timing round
  read +11.0 ps setup and +19.1 ps hold at SS, +5.4 ps hold at FF on the
  extracted result, and its repair changed nothing.
- ``pnm_eco_round``: a whole run of the stage. Its first route session left
  2 router violations (three nets routed again), its second ended with 0
  and accepted 19 re-wired nets inside the ECO's area, among them six
  clock leaf and root nets. The timing round read +11.0 ps setup, +18.9 ps
  hold at SS and +5.3 ps at FF, and its repair changed nothing.

The route sessions of the two revisions ran one at a time: a session that
started while another was running, or while a sign-off ran, was held
stopped until the other ended, so the wall times in their logs include
those waits.

``signoff run signoff/pnm_round.toml --record`` and ``signoff run
signoff/pnm_eco_round.toml --record`` gave SIGNOFF PASS, 29 checks passed
each, after ``eco/round_exceptions.py --write`` had written the ECO's 229
removed gates and added registers into both configurations. Their figures,
now in ``runs/signoff.csv``:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``pnm_round``
     - ``pnm_eco_round``
   * - Setup at SS / TT / FF
     - +11.0 / +196.5 / +270.1 ps
     - +11.0 / +88.3 / +129.1 ps
   * - Hold at SS / TT / FF
     - +19.1 / +11.9 / +5.4 ps
     - +18.9 / +11.8 / +5.3 ps
   * - Port skew at SS (sign-off)
     - 31.1 ps
     - 31.7 ps
   * - IR drop, VDD / VSS
     - 1.64% / 1.80%
     - 1.64% / 1.80%
   * - Power at TT
     - 120.7 mW
     - 120.8 mW
   * - DRC markers, all in stock classes
     - 72,260
     - 71,965
   * - Cells changed against the start (goal at most 1,500)
     - 584
     - 584
   * - Placed cells, cell area
     - 88,038, 12,537 um2
     - 88,564, 12,624 um2

``checks/final_checks.sh round`` passed the reset and random-start checks
on the patched copy, frozen places, the exception list, the change count
(359 added, 225 removed), the SLVT share (9.82%), the scan shift and the
clock-tree check at TT and FF; the clock-tree check failed at SS in both
modes on the port-register band, 34.3 ps, the same 32 ``result_data``
registers as the base. ``checks/final_checks.sh eco_round`` gave the same
verdicts: SLVT 10.51% of 88,564 cells, 1,253 cells changed against the
base (reported), band 34.6 ps at SS. The timing reports of both revisions
(``make pnm_round-timing-reports``, ``make pnm_eco_round-timing-reports``)
equal the sign-off's figures within 0.05 ps (``make timing-summary``, all
24 figures), and ``make clock-window`` on the four revisions' reports gave
the same window for each: ``clk_axi`` at most 19.5 ps later and 26.2 ps
earlier than ``clk_core``. The floorplan pictures are
``runs/pnm_round_final.png`` and ``runs/pnm_eco_round_final.png``.
