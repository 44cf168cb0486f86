Greisen-PNM integration notes
=============================

The ``pnm`` block is a hard macro of about 405 to 434 um by 96 um, long and
narrow, placed between the front end on its north side and the OFDM
demodulator on its south side. The sample input enters on the north edge near
the west end, the RxMER stream on the south edge in the east third, the
result stream to the capture DMA on the east edge, and the AXI4-Lite control
port, clocks, resets and scan on the west edge. The exact outline is fixed at
RTL freeze from the synthesized cell area, as the specification derives in
Floorplan.

The block ships in two revisions. The base revision has the pins described
here. The later revision moves the result stream and tightens the sample
input for the front end's decimation stage and the new place of the capture
DMA. Both are handed off, each with its GDS, LEF, Liberty, netlist, SPEF and
SDC, so that either can be used once the neighbours' changes are approved.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 16 16 68

   * - Clock
     - Period
     - Source
   * - ``clk_core``
     - 941 ps
     - Chip clock generator, 1.0625 GHz
   * - ``clk_axi``
     - 1,882 ps
     - The same generator, ``clk_core`` divided by two

The two clocks must be synchronous with their rising edges aligned at the
block's pins. The block times every path between them as a single-cycle path
of 941 ps with both clocks starting at time zero on their pins, and contains
no synchronizer. An offset between the two pins adds to the skew of every
crossing path, so it must stay within the hold margin that the routed block
reports. The block has no other clock and no asynchronous input. In scan
shift both clocks run at 5.0 ns.

Each clock has its own tree inside the block, starting at its pin on the west
edge. The insertion delay is about 300 ps, an estimate until the routed
block is measured. Every register on a port path lies within 30 ps of the
mean arrival at the port registers, and the port budgets below count from
that mean arrival.

Resets
------

Both resets are synchronous and active low, so the clocks must run while a
reset is asserted. Each is registered at its pin and timed as an input at 50%
of its own clock.

.. list-table::
   :header-rows: 1
   :widths: 18 14 22 46

   * - Reset
     - Clock
     - Minimum length
     - Tree latency
   * - ``core_rst_n``
     - ``clk_core``
     - 16 core cycles
     - 3 core cycles from pin to logic
   * - ``axi_rst_n``
     - ``clk_axi``
     - 8 AXI cycles
     - 2 AXI cycles from pin to logic

At power-up assert both resets for at least their minimum lengths with both
clocks running. You can release them in either order. After the core reset
the block clears its accumulator banks for about 2,100 core cycles
(STATUS.SWEEP reads 1), and a capture started meanwhile begins when the clear
ends. Either reset can also be asserted alone at any time. What each reset
alone does at the ports and in the registers is given in the interface
document, section Resets during operation.

Ports and budgets
-----------------

Input and output delays are given as a percentage of the period of the clock
that times the port. The block is timed with a ``BUFx4_ASAP7_75t_L`` driving
every input and a load of 4 fF on every output.

.. list-table::
   :header-rows: 1
   :widths: 22 30 12 18 18

   * - Edge
     - Ports
     - Clock
     - Base revision
     - Later revision
   * - North, west end
     - ``sample_valid``, ``sample_i``, ``sample_q``
     - clk_core
     - input 40%
     - input 52%
   * - South, east third
     - ``rxmer_*``
     - clk_core
     - 40% both ways
     - unchanged
   * - East
     - ``result_valid``, ``result_ready``, ``result_data``,
       ``result_last``
     - clk_core
     - 40% both ways
     - moved, see below
   * - South, west third
     - none in the base revision
     - clk_core
     -
     - ``result_*`` at 50% both ways
   * - West
     - ``s_axi_*``, ``irq``
     - clk_axi
     - 50% both ways
     - unchanged
   * - West
     - ``core_rst_n``, ``axi_rst_n``
     - their own
     - input 50%
     - unchanged
   * - West
     - ``scan_en``, ``scan_mode``, ``scan_in``, ``scan_out``
     - both
     - 40% in shift
     - unchanged

In the neighbours' terms this leaves them the following share of each cycle:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Interface
     - Base revision
     - Later revision
   * - Front end to sample pins
     - 376 ps
     - 489 ps
   * - Demodulator, each direction
     - 376 ps
     - 376 ps
   * - Result pins and DMA, each direction
     - 376 ps
     - 471 ps
   * - AXI master, each direction
     - 941 ps
     - 941 ps

Every data and valid input is registered at its pin with no logic in front,
and every output leaves a flop, so no path runs through the block from an
input to an output. The handshake rules at each port are given in the
interface document, section Handshakes.

Result stream
-------------

Each average leaves as 1,024 beats of 128 bits. Beat k carries the four bins
m, m + 1,024, m + 2,048 and m + 3,072 with m = bitrev10(k), lane L in
``result_data[32L+31:32L]``, and ``result_last`` marks beat 1,023. The
interface document, section Result beats, gives the full layout.

In spectrum mode an average is sent while the next one accumulates, at one
beat every 4 core cycles, so the DMA must take a beat every 4 cycles on
average. The block holds 8 beats, which covers a DMA stall of about 32
cycles. A longer stall in spectrum mode drops beats and counts them, but
``result_last`` still arrives once for every average, as a marker beat if
needed. RxMER averages and the end of every capture are sent by a sweep at up
to one beat every 2 cycles, which waits for the DMA and drops nothing.

Interrupt
---------

``irq`` is an active-high level on ``clk_axi`` that leaves a flop. It stays
high until software clears the events in IRQ_STATUS, and it is low during an
AXI reset.

Power
-----

The supply enters through the M8 and M9 mesh, which covers the whole block.
The estimate is 44 mW for the macros (4 mW for each 256x128 and 2 mW for each
other macro) and 40 to 60 mW for the logic. The static drop is held to 3% per
rail from the block's own supply pins. The drop of the chip grid above those
pins adds to it and must be budgeted at the chip level. Signal routing uses
M1 to M7, so M8 and M9 above the block are taken by its supply.

Scan
----

The netlist has 8 scan chains, chains 0 to 6 on ``clk_core`` and chain 7 on
``clk_axi``, each with its own ``scan_in`` and ``scan_out`` pin. In shift,
``scan_en`` and ``scan_mode`` are held at 1. ``scan_mode`` also enables every
clock gate. In functional operation both are held at 0.

Pin move in the later revision
------------------------------

The later revision is an engineering change on the routed base database. The
result pins (``result_valid``, ``result_ready``, ``result_data`` and
``result_last``, 131 pins) move from the east edge to the west third of the
south edge, which the base revision keeps free, and their budget becomes 50%.
The sample input budget rises to 52%. Nothing else changes. The function is
equivalent to the base revision, and the clock tree cells, every flop and
macro, and the pins on the other edges stay where they are. The change uses
at most 1,500 added, resized, swapped or moved cells.

The result output stage sits about three quarters of the way along the block,
so the moved pins are about 250 um from it. The later revision buffers that
route in a lane kept free in the base revision. Seen from outside, only the
position and budget of the result pins and the sample input budget differ
between the two revisions.
