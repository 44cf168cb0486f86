Greisen-PNM integration notes
=============================

The ``pnm`` block is a hard macro of 475.038 by 111.510 um (as
written in its LEF), long and narrow, placed between the front end on its
north side and the OFDM demodulator on its south side. The sample input
enters on the north edge near the west end and the RxMER stream on the south
edge in the east third. The AXI4-Lite control port, the clocks, the resets
and the scan pins enter on the west edge. The result stream to the capture
DMA leaves on the east edge in the base revision.

The block ships in two revisions, and each is handed off with its own GDS,
LEF, Liberty, netlist, SPEF and SDC, so that you can use either once the
neighbours' changes are approved. The base revision ``pnm`` is the block as
built from the frozen RTL. The ECO revision ``pnm_eco`` is a change on the
routed base for the front end's decimation stage and the new place of the
capture DMA. It moves the result stream to the west third of the south edge
and loosens the budgets of the sample input and of the result stream.
Everything else is the same in both.

Pin map
-------

Every signal pin is a 0.024 um wide shape, 0.084 um deep, on the edge of the
die. The pins of the west and east edges are on M4 and those of the north and
south edges on M5. Pins of one group are 0.096 um apart, on every second
routing track, so each group takes only a few micrometres of its edge. The
positions below are pin centres measured from the south-west corner of the
die. They come from the final databases of both revisions on the second
layout of the mended RTL.

.. list-table::
   :header-rows: 1
   :widths: 14 30 8 24 24

   * - Edge
     - Ports
     - Pins
     - ``pnm``
     - ``pnm_eco``
   * - West
     - ``scan_*``, then ``clk_*`` and ``*_rst_n``, then ``irq`` and
       ``s_axi_*``, from south to north
     - 137
     - M4, y 48.204 to 86.796
     - unchanged
   * - North
     - ``sample_i``, ``sample_q``, ``sample_valid``
     - 25
     - M5, x 23.724 to 26.028
     - unchanged
   * - South, west third
     - ``result_data``, ``result_last``, ``result_ready``,
       ``result_valid``
     - 131
     - none
     - M5, x 146.124 to 158.604
   * - South, east third
     - ``rxmer_*``
     - 40
     - M5, x 364.236 to 367.980
     - unchanged
   * - East
     - ``result_data``, ``result_last``, ``result_ready``,
       ``result_valid``
     - 131
     - M4, y 44.268 to 56.748
     - none

The sample pins lie over the input stage, west of the first macro, and the
RxMER pins south of the west edge of accumulator bank 0. In the base revision
the result pins lie near the middle of the east edge. In the ECO revision
they take the easternmost slots of the south edge's west third, on the layer,
size and spacing of the RxMER pins.

The tables below give one row to each bus or single port, in order along
the edge. They are written by ``flow/scripts/pin_map.tcl`` from a database,
with the commit of the checkout in their captions. To write them again, for
example from the base's final database, run:

.. code-block:: sh

   PIN_MAP_DB=build/flow/8_final.odb PIN_MAP_SOURCE="pnm (build/flow/8_final.odb)" \
     PIN_MAP_FILE=doc/pin_map_pnm.rst openroad -exit -no_init flow/scripts/pin_map.tcl

You can also source the script in an OpenROAD session after another script
has edited the database there, with ``PIN_MAP_SOURCE`` set to describe it.

Base revision
~~~~~~~~~~~~~

.. include:: pin_map_pnm.rst

ECO revision
~~~~~~~~~~~~

These tables come from the final database of the ECO revision on the second
layout of the mended RTL. Only the edit script places pins, and the ECO stage
around it moves none.

.. include:: pin_map_pnm_eco.rst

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
no synchronizer. The block has no other clock and no asynchronous input. In
scan shift both clocks run at 5.0 ns.

An offset between the two pins shifts the slack of every crossing path. A
later ``clk_axi`` takes it from the hold of the ``clk_core`` to ``clk_axi``
paths and from the setup of the ``clk_axi`` to ``clk_core`` paths, and an
earlier one from the other two. The hand-off Liberty models hold only port
arcs, so a chip-level run on the views cannot see these paths. Keep the
offset at the pins inside the window below, in which the SDC's uncertainty
(30 ps setup, 8 ps hold) is still held. The figures are the worst slack of
the crossing paths in the functional mode on the second layout of the
mended RTL (``make clock-window`` on the timing reports of all four
revisions, which gave the same figures).

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup, ``clk_core`` to ``clk_axi``
     - Hold, ``clk_core`` to ``clk_axi``
     - Setup, ``clk_axi`` to ``clk_core``
     - Hold, ``clk_axi`` to ``clk_core``
   * - SS
     - 217.6 ps
     - 23.1 ps
     - 19.8 ps
     - 109.4 ps
   * - TT
     - 417.3 ps
     - 19.5 ps
     - 268.0 ps
     - 60.9 ps
   * - FF
     - 519.4 ps
     - 19.7 ps
     - 401.2 ps
     - 26.2 ps

``clk_axi`` may therefore arrive at most 19.5 ps later (bound by the hold
of the ``clk_core`` to ``clk_axi`` paths at TT) and at most 26.2 ps earlier
(bound by the hold of the ``clk_axi`` to ``clk_core`` paths at FF) than
``clk_core`` at the block's pins.

Each clock has its own tree inside the block, starting at its pin on the west
edge. On the second layout of the mended RTL (extracted, at SS) the
``clk_core`` registers are clocked 430.8 to 528.8 ps after the pin (mean
477.6 ps) and the ``clk_axi`` registers 515.5 to 535.3 ps (mean 522.1 ps).
The root of the ``clk_axi`` tree is delayed to match on the estimate of the
tree stage, and the routed block keeps it 44.5 ps later. The port budgets below count from the
mean clock arrival over the registers of each clock. The specification holds
every register on a port path to within 30 ps of that mean, and the final
layouts miss it for ``clk_core`` at SS: its port registers lie up to
34.3 ps (``pnm`` and ``pnm_round``) and 34.6 ps (``pnm_eco`` and
``pnm_eco_round``) from their mean, by the project's clock-tree check
(31.1 ps and 31.7 ps by the sign-off's own measure over its 210 port
registers). The 32 registers beyond 30 ps are all
``result_data`` registers of the result slice, which are clocked through the
slice's clock gate and two buffer levels below it and arrive late. At TT
and FF the ``clk_core`` port registers of every revision lie within 26.2 ps
and 21.3 ps of their mean, and the ``clk_axi`` port registers within 4.1 ps
at every corner.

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

Port budgets
------------

Each budget is the input or output delay outside the block as a percentage
of the period of the clock that times the port. It counts from the mean clock
arrival over the registers of that clock, and every minimum delay is 0. The
block is timed with a ``BUFx4_ASAP7_75t_L`` driving every input and a load
of 4 fF on every output. The ECO revision changes only the sample input and
the result stream.

.. list-table::
   :header-rows: 1
   :widths: 26 14 8 12 10 10 10 10

   * - Ports
     - Edge
     - Mode
     - Clock
     - ``pnm`` input
     - ``pnm`` output
     - ``pnm_eco`` input
     - ``pnm_eco`` output
   * - ``sample_valid``, ``sample_i``, ``sample_q``
     - North
     - func
     - clk_core
     - 40%
     -
     - 52%
     -
   * - ``rxmer_valid``, ``rxmer_index``, ``rxmer_power``, ``rxmer_last``,
       ``rxmer_ready``
     - South, east third
     - func
     - clk_core
     - 40%
     - 40%
     - 40%
     - 40%
   * - ``result_ready``, ``result_valid``, ``result_data``,
       ``result_last``
     - East in ``pnm``, south, west third in ``pnm_eco``
     - func
     - clk_core
     - 40%
     - 40%
     - 50%
     - 50%
   * - ``s_axi_*``, ``irq``
     - West
     - func
     - clk_axi
     - 50%
     - 50%
     - 50%
     - 50%
   * - ``core_rst_n``
     - West
     - func
     - clk_core
     - 50%
     -
     - 50%
     -
   * - ``axi_rst_n``
     - West
     - func
     - clk_axi
     - 50%
     -
     - 50%
     -
   * - ``scan_en``, ``scan_mode``, ``scan_in[0]`` to ``[6]``,
       ``scan_out[0]`` to ``[6]``
     - West
     - func
     - clk_core
     - 40%
     - 40%
     - 40%
     - 40%
   * - ``scan_in[7]``, ``scan_out[7]``
     - West
     - func
     - clk_axi
     - 40%
     - 40%
     - 40%
     - 40%
   * - Every port
     - all
     - shift
     - its own clock, at 5.0 ns
     - 40%
     - 40%
     - 40%
     - 40%

``scan_en`` and ``scan_mode`` are held constant in each mode (0 in func, 1 in
shift), so their budgets never time a path. In the neighbours' terms the
budgets leave them these times of each cycle, in each direction:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Interface
     - ``pnm``
     - ``pnm_eco``
   * - Front end to the sample pins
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
   * - Core reset, AXI reset
     - 471 ps, 941 ps
     - 471 ps, 941 ps
   * - Scan pins in shift
     - 2,000 ps
     - 2,000 ps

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
Signal routing uses M1 to M7, so M8 and M9 above the block are taken by its
supply. The two revisions share the grid, and the LEF of either gives these
supply pins:

.. list-table::
   :header-rows: 1
   :widths: 10 10 50 30

   * - Net
     - Layer
     - Shape
     - Place
   * - ``VDD``
     - M9
     - 43 straps, 1.6 um wide, across the whole height
     - every 10.8 um, west edges at x 6.98 to 460.58 um
   * - ``VSS``
     - M9
     - 44 straps, 1.6 um wide, across the whole height
     - every 10.8 um, west edges at x 4.98 to 469.38 um
   * - ``VDD``
     - M8
     - 10 stubs, 1.6 um tall, on each of the west and east edges
     - every 10.8 um, south edges at y 6.98 to 104.18 um
   * - ``VSS``
     - M8
     - 10 stubs, 1.6 um tall, on each of the west and east edges
     - every 10.8 um, south edges at y 4.98 to 102.18 um

The M8 straps run the whole width of the block, but the LEF gives them as an
obstruction and shows only their ends as pins, so connect the chip grid to
the M9 straps.

The specification gives the block a static drop of 3% per rail, measured from
its own supply pins, for 4 mW in each 256x128 macro and 2 mW in every other
macro. The drop of the chip grid above those pins adds to it and must fit in
what the chip's budget leaves after the block's share. On the second layout
of the mended RTL the sign-off measured 1.64% (11.5 mV) on VDD and 1.80%
(12.6 mV) on VSS in both revisions, worst at the FFT's stage 5 regfile, and
120.6 mW (``pnm``) and 120.7 mW (``pnm_eco``) on the testbench's workload at
TT. Count 1.80% per
rail as the block's share, or the full 3% if the chip allows for a later
revision.

Macros
------

The block contains 14 SRAM macros in one row along its north edge. Their
masters are the ASAP7 platform's ``fakeram`` and ``fakeregfile``
abstracts, whose timing views are typical only, so every timing figure that
rests on them is an estimate.

.. list-table::
   :header-rows: 1
   :widths: 22 40 18 20

   * - Master
     - Instances
     - Size (um)
     - Role
   * - ``fakeram_256x128``
     - ``u_window.u_coef_ram.u_macro``
     - 16.72 x 84.0
     - Window coefficients
   * - ``fakeram_256x128``
     - ``u_fft.u_stage1.u_ram_lo.u_macro``,
       ``u_fft.u_stage1.u_ram_hi.u_macro``
     - 16.72 x 84.0
     - FFT stage 1 delay
   * - ``fakeram_256x128``
     - ``u_fft.u_stage2.u_ram.u_macro``
     - 16.72 x 84.0
     - FFT stage 2 delay
   * - ``fakeram7_64x256``
     - ``u_fft.u_stage3.u_ram.u_macro``
     - 33.25 x 46.8
     - FFT stage 3 delay
   * - ``fakeram_256x64``
     - ``u_fft.u_twiddle1.u_ram.u_macro``
     - 16.72 x 42.0
     - FFT group 1 twiddles
   * - ``fakeram7_128x64``
     - ``u_fft.u_stage4.u_ram.u_macro``
     - 16.72 x 21.6
     - FFT stage 4 delay
   * - ``fakeregfile_64x64``
     - ``u_fft.u_stage5.u_ram.u_macro``,
       ``u_fft.u_stage6.u_ram.u_macro``
     - 8.36 x 28.0
     - FFT stage 5 and 6 delays
   * - ``fakeram_256x128``
     - ``u_acc.u_bank0.u_macro`` to ``u_acc.u_bank3.u_macro``
     - 16.72 x 84.0
     - Accumulator banks
   * - ``fakeregfile_128x64``
     - ``u_hist.u_count_ram.u_macro``
     - 8.36 x 33.6
     - Histogram

Scan
----

The netlist has 8 scan chains, chains 0 to 6 on ``clk_core`` and chain 7 on
``clk_axi``, each with its own ``scan_in`` and ``scan_out`` pin. In shift,
``scan_en`` and ``scan_mode`` are held at 1. ``scan_mode`` also enables every
clock gate. In functional operation both are held at 0.

Hand-off views
--------------

``make views`` builds the base revision's views from its final database into
``build/views``. ``make eco-revision`` builds the ECO revision from the
base's routed database, through its own routing, fill and GDS, into
``build/eco/views`` (the rules are in ``eco/eco.mk``). Both folders hold the
same files.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - File
     - Content
   * - ``pnm.gds``
     - Layout, streamed from the final DEF
   * - ``pnm.lef``
     - Abstract with the signal and supply pins and the obstructions
   * - ``pnm_slow.lib``, ``pnm_typical.lib``, ``pnm_fast.lib``
     - Timing models at SS, TT and FF, from the routed layout with the
       functional constraints
   * - ``pnm.v``
     - Final netlist, with the macros as instances of their masters
   * - ``pnm_slow.spef``, ``pnm_typical.spef``, ``pnm_fast.spef``
     - Extracted parasitics of the routed layout
   * - ``pnm_func.sdc``, ``pnm_shift.sdc``
     - Constraints of each mode as resolved on the routed tree

In the SDC files of the views every port delay names the clock pin of the
register whose arrival is nearest the mean (``-reference_pin``), so the
budgets stay tied to the routed tree when you read them outside the block's
own flow. The views of the ECO revision are written from its patched SDC
files.

``make signoff`` builds both revisions' views. The extraction rules hold one
model, so the three SPEF files of a revision are the same extraction; the
Liberty files differ by corner. ``make timing-reports`` and
``make eco-timing-reports`` write, for each corner and mode, the setup and
hold summaries (worst slack, total negative slack, failing endpoints), the
20 worst endpoints and the worst path of each check into
``build/views/timing`` and ``build/eco/views/timing``, one session a corner.
They hold ``scan_en`` and ``scan_mode`` by each mode's case analysis, as the
SDC files and the sign-off do. Each report ends with the worst setup and
hold slack of the clock crossings in each direction. Excerpts are in the run
record of the timing reports.

Differences between the revisions
---------------------------------

Seen from outside, only the place and budget of the result pins and the
budget of the sample input differ. The function is equivalent to the base
revision, and the clock tree cells, every flop and macro, and the pins on the
other edges stay where they are.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Item
     - ``pnm``
     - ``pnm_eco``
   * - Result pins (131)
     - East edge, M4, y 43.980 to 56.460 um
     - South edge, west third, M5, x 145.836 to 158.316 um
   * - Result budget
     - 40% in and out
     - 50% in and out
   * - Sample input budget
     - 40%
     - 52%
   * - Cells changed against the base
     -
     - 531 added, 133 resized, 79 moved and 5 removed, 743 counted against
       the 1,500 that the specification allows
   * - Sign-off configuration
     - ``signoff/pnm.toml``
     - ``signoff/pnm_eco.toml``
   * - Views
     - ``build/views``
     - ``build/eco/views``

The base's result port buffers stand at the east end of the block (x 441 to
472 um), and the ECO revision leaves them there. Each result
output's old port buffer is resized and drives a chain of four repeaters to
the south edge and along a buffer lane that the base keeps free there, 330 to
373 um in all, and ``result_ready`` gets a chain of four on M6 and M7 back to the result
slice, whose last repeater drives the slice's gates; the base's hold cell and
port buffer on it are taken off, and the gates of the slice's enables are
sized up and moved beside the clock gates they enable. The ECO revision's
notes, section Repeater plan, derive these chains and give what came out.
