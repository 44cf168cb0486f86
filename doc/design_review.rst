Greisen-PNM design review
=========================

The plan was reviewed against the requirements before any design work, by
working concrete cases through it step by step: area and pin counts against
the floorplan, budgets across boundaries and corners, the clock and power
plans, and the design's own hazards at limits, errors and mode changes.
Nothing was run at that time. Each finding came with its failing case and was
fixed in the plan before the RTL. A second reading of the plan later brought
four more cases, found the same way, and each of them held for the plan as it
then stood. The rows R2-1 to R2-4 keep them. Row S-1 came from the
synthesized size at RTL freeze. Rows DR-17 to DR-21 came from the same kind
of reading of the plan for the functional ECO that rounds the magnitude,
after release 1.0.1, before its patch was written.

Every serious finding is covered by a testbench run (``+test=NAME``) or a
layout run that shows it fixed. The table names the run. It records what
covers each finding, not its result, which stands in the run records.

.. list-table::
   :header-rows: 1
   :widths: 7 33 9 31 20

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - ``result_ready`` sampled at its pin tells the output stage of a
       transfer one cycle late, so with ready held high a beat is sent twice.
       Withdrawing valid instead livelocks with a DMA that raises ready after
       valid. The AXI B and R channels fail the same way.
     - serious
     - Each ready input enables a two-entry register slice at its port, and
       each registered ready has a two-entry skid buffer behind it.
     - ``+test=drain``, ``+test=registers``
   * - DR-2
     - With the count read at edge 3 and written at edge 5 or 6, bins A, B, A
       on three cycles count A once, and a noise input loses several percent
       of its counts.
     - serious
     - Every read is compared with all updates in flight, up to four, and the
       newest match wins.
     - ``+test=hist``
   * - DR-3
     - After reset the first fused drain sends power-up SRAM data as an
       average, a stop and restart sends the last average twice, and RxMER
       sums start from spectrum data.
     - serious
     - A flag for an unsent average gates the fused drain. Stops run a
       drain-and-clear sweep, and a clear sweep runs after core reset and
       before the first RxMER average.
     - ``+test=resets``, ``+test=drain``, ``+test=rxmer`` (spectrum, RxMER, spectrum)
   * - DR-4
     - With samples valid every cycle both histogram ports are busy, so an
       AXI read of a count hangs or steals a cycle and loses a count.
     - serious
     - A histogram enable. Readout and clear are allowed only while it is off,
       and an access while it is on ends with SLVERR.
     - ``+test=hist``
   * - DR-5
     - The FFT moves only on valid samples, so at a stop with the front end
       paused the last spectrum stays in the delay lines and is later added to
       the next span's average.
     - serious
     - A frame marker travels with the data from the window input, and a stop
       flushes the FFT with internal zero samples before the sweep.
     - ``+test=drain``
   * - DR-6
     - RxMER started at subcarrier 2,000 with N = 4 gives the lower bins three
       symbols and the rest four, all reported as four.
     - serious
     - After a start, a mode or pass change or a reset, subcarriers are
       discarded up to and including the next ``rxmer_last``.
     - ``+test=rxmer``
   * - DR-7
     - A core reset one cycle after an AXI window write is accepted loses the
       response or answers OKAY for a lost write. An AXI reset during a RAM
       read lets the late completion answer the next read.
     - serious
     - Cross-clock requests carry tags that either reset clears, an access in
       flight at core reset ends with SLVERR, and the tree latencies and
       minimum reset lengths are specified.
     - ``+test=resets``, ``+test=random_reset``
   * - DR-8
     - With samples every second cycle the lanes of a row arrive over 6
       cycles and lane 0 writes back after 8. Gaps can also put a read and a
       write on one bank in one cycle.
     - serious
     - A row is written within 5 cycles of its first lane with the lanes
       present, a late lane starts a second read-modify-write, and the bank
       schedule is free of collisions for every pattern.
     - ``+test=gaps``, RTL assertions on write-back latency and bank access
   * - DR-9
     - An SRAM clock pin is about 50 flop clock pins. On a BUFx4 leaf it
       raises the slew from 43 ps to 90 ps at TT and shifts the leaf's flops
       by 33 to 65 ps at SS, outside the 30 ps port-register band.
     - serious
     - Each of the 17 SRAM clock pins has its own leaf buffer, fed one
       buffer above the nearest register leaf so that the macro is clocked
       ahead of the flops around it.
     - ``make cts_tree`` prints each SRAM pin's arrival and slew; the routed
       run's clock slew and port-register figures come from the sign-off
       check ``clocks`` and from the project's clock-tree check, which holds
       the port registers to the 30 ps band, at every corner
   * - DR-10
     - At 425 by 95 um the lane under the 84 um macros is 9 um after the row
       halo, and at aspect 4.8 it is 5 um.
     - minor
     - Core height of 96 um or more, width from 53% utilization, aspect
       about 4.2 to 4.5.
     - Floorplan figures, floorplan check script
   * - DR-11
     - The 14 um channel minimum assumed a tap rule that does not apply,
       because the kit's endcaps are tap cells.
     - minor
     - Channel widths follow from pins and logic.
     - Floorplan figures, early sign-off tap check, floorplan check script
   * - DR-12
     - The RxMER pins were placed in two different thirds of the south edge.
     - minor
     - The east third of the south edge, under the accumulator.
     - Floorplan figures, pin sides in the floorplan check script
   * - DR-13
     - A rate figure that includes the sweep gives (N x 8,192 + 2,048) /
       (N x 4,096) = 2.5 for N = 1.
     - minor
     - The figure counts cycles per accepted subcarrier from the first to the
       last subcarrier of a symbol.
     - ``+test=workload``, its ``rxmer_cycles`` figure
   * - DR-14
     - A dropped beat can be an average's last beat, and the DMA then joins
       two averages.
     - minor
     - One FIFO entry is kept for last beats.
     - ``+test=drain``, a stall across the end of an average
   * - DR-15
     - Exponents such as 512 in W4096 need cos = sin = 1/sqrt(2), which a
       table of one octant without its edge lacks. W512 and W64 have the same
       gap.
     - minor
     - The octant edge takes the W8 constant.
     - ``+test=overflow``, the edge and impulse cases bit-exact against the
       model
   * - DR-16
     - I = Q = 32,752 rotated by W8 gives about 46,317, beyond 16 bits.
     - minor
     - W8 and twiddle multipliers limit and flag like the adders.
     - ``+test=overflow``, full-scale input with no stage shifts
   * - R2-1
     - With samples every second cycle a row is accessed twice in the first
       spectrum of an average. Each access sent a beat and replaced the row,
       so an average gave 2,048 beats, one of them mixed, and lost three
       lanes.
     - serious
     - In the first spectrum only the first access to a row sends a beat and
       replaces the row, writing zero in the missing lanes. A later access
       adds and sends nothing.
     - ``+test=gaps``
   * - R2-2
     - A DMA that takes one beat every 4 cycles keeps up with the fused drain,
       but a sweep sends one beat every 2 cycles, so the FIFO fills after
       about 32 cycles and about 500 beats of an RxMER average or of the last
       spectrum average are dropped.
     - serious
     - Drain-and-clear sweeps wait while the FIFO is full and never drop.
       Only the fused drain drops.
     - ``+test=rxmer``, ``+test=drain``, with the DMA at one beat per 4 cycles
   * - R2-3
     - RxMER averages 256 symbols and the demodulator stops after 100. A mode
       change waits for an average boundary that never comes, and only a core
       reset recovers. A quiet front end hangs spectrum mode the same way.
     - serious
     - A stop ends either mode without further input. It sends the unsent
       part of the last finished average, discards the unfinished one and
       clears the banks, and then a pending mode change starts.
     - ``+test=drain``, with the source quiet in mid-average
   * - R2-4
     - With one-spectrum averages and a 5,000-cycle DMA stall, the last beat
       of average A takes the kept entry and the last beat of B finds no room,
       so a DMA that counts averages by ``result_last`` files every later one
       a place early.
     - serious
     - Last beats that find no room are counted, and one marker beat with
       ``result_last`` is sent for each when room returns, before any beat of
       a later average.
     - ``+test=drain``, a stall across several averages
   * - S-1
     - The requirements accept 2,048 to 4,096 FFT points after a trial
       synthesis, and ``FFT_POINTS`` in the package reads as that setting. No
       unit reads it, because the radix-2^3 grouping, the pipeline offsets and
       the macro map are drawn for 4,096 points. A trial at 2,048 points would
       synthesize the 4,096-point design again and report its size as the
       smaller one.
     - minor
     - ``FFT_POINTS`` and ``FFT_LOG2`` are plain constants, commented as the
       size that the units are drawn for. The specification estimates the
       2,048-point size from the synthesized size of each unit, and keeps
       4,096 points.
     - Flow synthesis of the RTL before and after the change, compared
       netlist to netlist, and the testbench
   * - DR-17
     - The rounding carry sits on the path from ``cfg_mag_shift``, a
       ``clk_axi`` flop at the west end about 260 to 330 um from the
       magnitude unit, timed as one 941 ps period across the two trees. A
       decode of 2^(s-1), a 32-bit carry, the shift and the limit need about
       18 to 22 gate levels, up to about 220 ps more than the wire leaves.
     - serious
     - The rounding bit is selected beside the shift and added as a 25-bit
       increment. The path's slack is read on the base's extracted layout
       first, and MAG_SHIFT is registered on ``clk_core`` beside the unit if
       the increment cannot fit (four scan flops, listed as added).
     - The slack from ``cfg_mag_shift`` to ``mag_power`` at SS on the base's
       extracted layout and on both rounded revisions, and scan shift through
       every chain of their final netlists
   * - DR-18
     - ``pnm_eco`` used 734 of its 1,500 changed cells. A cone of about 450
       to 550 added and 160 to 190 removed cells on top would bring the
       rounded ECO revision to about 1,350 to 1,470 against the base.
     - serious
     - ``pnm_eco`` stays as released, with its count against the base.
       ``pnm_eco_round`` is a later ECO with a changed function and is
       counted against its own start. Its total against the base is reported
       beside it.
     - The change counts of both rounded revisions and the total against the
       base
   * - DR-19
     - A whole-die route session costs 22 to 29 minutes at 31 to 33 GB and a
       sign-off 22 to 25 GB, so the two cannot overlap on 48 GB. Run one
       after the other, two more revisions bring a release run from an empty
       build to about 6 h 56 min.
     - minor
     - The target is 6 h 30 min. Only the changed nets are routed, with
       every other wire held, and views, timing reports and checks run beside
       the routes.
     - The release run's stage table
   * - DR-20
     - The plan started the rounded revisions from the final routed
       database, but ``8_final.odb`` holds fill, and the frozen placement
       then counts every removed filler as a removed start cell.
     - minor
     - Each rounded revision starts from the database that its start
       revision's final stage reads (``7_eco.odb`` for the base, the routed
       ECO for ``pnm_eco``).
     - The frozen check of both rounded revisions
   * - DR-21
     - Documents that state rounding alone would be wrong for ``pnm`` and
       ``pnm_eco``, which keep truncating. With s = 7 and p = 64 those give
       0 and the rounded revisions 1.
     - minor
     - Each rule in the specification and the interface names the revisions
       it holds for.
     - The testbench of each revision against its own model and cases (the
       frozen bench for ``pnm`` and ``pnm_eco``, the patched bench with
       ``+test=hazards_round`` for the rounded revisions), and the model's self-test
