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
