Greisen-PNM interface
=====================

The ``pnm`` block captures the downstream spectrum and the RxMER of a
DOCSIS 4.0 cable modem. It takes one complex sample per cycle from the front
end, transforms frames of 4,096 valid samples and sums their power into 4,096
bins. A finished average leaves on a 128-bit result stream to the capture DMA
while the next one accumulates. In RxMER mode the same bins sum the error
power that the OFDM demodulator sends for each subcarrier. A histogram of
sample amplitude runs beside the spectrum path. An AXI4-Lite port loads the
memories, starts and stops captures and reads the status.

This document gives what you see at the ports and in the registers. The
arithmetic that produces the bin values is given in the specification,
section Arithmetic. Every number a testbench needs is stated here once.

Ports
-----

Every data and valid input is registered at its pin with no logic in front,
and every output leaves a flop.

.. list-table::
   :header-rows: 1
   :widths: 22 6 6 10 56

   * - Port
     - Dir
     - Bits
     - Clock
     - Meaning
   * - ``clk_core``
     - in
     - 1
     -
     - Core clock, 1.0625 GHz (941 ps)
   * - ``clk_axi``
     - in
     - 1
     -
     - AXI clock, ``clk_core`` divided by two, rising edges aligned
   * - ``core_rst_n``
     - in
     - 1
     - core
     - Synchronous reset of the core, active low
   * - ``axi_rst_n``
     - in
     - 1
     - axi
     - Synchronous reset of the control unit, active low
   * - ``sample_valid``
     - in
     - 1
     - core
     - A sample is present in this cycle
   * - ``sample_i``, ``sample_q``
     - in
     - 12 each
     - core
     - Signed I and Q of the sample
   * - ``rxmer_valid``
     - in
     - 1
     - core
     - A subcarrier is offered
   * - ``rxmer_ready``
     - out
     - 1
     - core
     - The block can take a subcarrier in this cycle
   * - ``rxmer_index``
     - in
     - 13
     - core
     - Subcarrier number, 0 to 8,191
   * - ``rxmer_power``
     - in
     - 24
     - core
     - Unsigned error power of the subcarrier
   * - ``rxmer_last``
     - in
     - 1
     - core
     - Last subcarrier of a symbol
   * - ``result_valid``
     - out
     - 1
     - core
     - A result beat is offered
   * - ``result_ready``
     - in
     - 1
     - core
     - The DMA takes the beat in this cycle
   * - ``result_data``
     - out
     - 128
     - core
     - Four 32-bit bins, lane L in bits [32L+31:32L]
   * - ``result_last``
     - out
     - 1
     - core
     - Last beat of an average
   * - ``s_axi_awvalid``, ``s_axi_awready``
     - in, out
     - 1 each
     - axi
     - Write address handshake
   * - ``s_axi_awaddr``
     - in
     - 16
     - axi
     - Write byte address
   * - ``s_axi_wvalid``, ``s_axi_wready``
     - in, out
     - 1 each
     - axi
     - Write data handshake
   * - ``s_axi_wdata``
     - in
     - 32
     - axi
     - Write data
   * - ``s_axi_wstrb``
     - in
     - 4
     - axi
     - Byte strobes, must be 4'hF
   * - ``s_axi_bvalid``, ``s_axi_bready``
     - out, in
     - 1 each
     - axi
     - Write response handshake
   * - ``s_axi_bresp``
     - out
     - 2
     - axi
     - Write response
   * - ``s_axi_arvalid``, ``s_axi_arready``
     - in, out
     - 1 each
     - axi
     - Read address handshake
   * - ``s_axi_araddr``
     - in
     - 16
     - axi
     - Read byte address
   * - ``s_axi_rvalid``, ``s_axi_rready``
     - out, in
     - 1 each
     - axi
     - Read data handshake
   * - ``s_axi_rdata``
     - out
     - 32
     - axi
     - Read data
   * - ``s_axi_rresp``
     - out
     - 2
     - axi
     - Read response
   * - ``irq``
     - out
     - 1
     - axi
     - Interrupt, active high level
   * - ``scan_en``, ``scan_mode``
     - in
     - 1 each
     -
     - Test controls, held at 0 in functional operation
   * - ``scan_in``
     - in
     - 8
     -
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 8
     -
     - Scan chain outputs

The AXI4-Lite port has no protection signals. In the RTL, ``scan_in`` and
``scan_en`` are not read and ``scan_out`` is 0. The scan chains exist only in
the netlist, where ``scan_mode`` also drives the test enable of every clock
gate.

Clocks and resets
-----------------

``clk_axi`` is ``clk_core`` divided by two, and its rising edges coincide with
every second rising edge of ``clk_core``. There is no other clock. A
testbench must generate the two clocks with this alignment. In this document
a core cycle is a ``clk_core`` period and an AXI cycle is a ``clk_axi``
period.

Both resets are synchronous and active low. Each is registered at its pin and
fanned out through further register stages, so the logic behind it follows
the pin a fixed number of cycles late.

.. list-table::
   :header-rows: 1
   :widths: 16 14 18 52

   * - Reset
     - Tree latency
     - Minimum length
     - What it resets
   * - ``core_rst_n``
     - 3 core cycles
     - 16 core cycles
     - Every unit on ``clk_core``, and the core side of the AXI bridge
   * - ``axi_rst_n``
     - 2 AXI cycles
     - 8 AXI cycles
     - The control unit, its registers, and the AXI side of the bridge

If ``core_rst_n`` is sampled low at core edges e to e+R-1, the core logic is
reset at edges e+3 to e+R+2 and runs normally from edge e+R+3. The same holds
for ``axi_rst_n`` with a latency of 2, counted in AXI edges. A reset shorter
than its minimum length is not supported. You can assert the two resets in
any order and with any overlap.

While the logic behind a port is in reset, the port takes nothing. During a
core reset ``rxmer_ready`` and ``result_valid`` are low and samples are
ignored. During an AXI reset ``s_axi_awready``, ``s_axi_wready``,
``s_axi_arready``, ``s_axi_bvalid``, ``s_axi_rvalid`` and ``irq`` are low. In
the latency cycles after the pin falls the ports still work. An input taken in
those cycles is then lost in the reset, and a beat or response sent in those
cycles has been delivered. After the reset ends, the ready outputs rise no
earlier than the first edge of normal operation. ``rxmer_ready`` rises within
16 core cycles and the AXI ready outputs within 4 AXI cycles after that edge.
An input that is held valid across the end of a reset is taken once, after
the ready rises.

Handshakes
----------

Sample input
   The front end has no ready. Every cycle in which ``sample_valid`` is 1
   delivers one sample, and the sample path never stalls. Gaps in
   ``sample_valid`` of any length and pattern are allowed.

RxMER input
   A subcarrier is transferred in every cycle in which ``rxmer_valid`` and
   ``rxmer_ready`` are both 1 at the pins, and in no other cycle. The block
   takes at most one subcarrier in any two consecutive cycles. Index, power
   and last are sampled in the cycle of the transfer. ``rxmer_ready`` is
   registered and a two-entry skid buffer sits behind it, so the block keeps
   every subcarrier that it has signalled it will take. The block does not
   depend on how the demodulator drives ``rxmer_valid`` between transfers.

Result output
   A beat is transferred in every cycle in which ``result_valid`` and
   ``result_ready`` are both 1. Once ``result_valid`` is 1, it stays 1 and
   ``result_data`` and ``result_last`` stay unchanged until the beat is
   transferred. The only exception is a core reset, which withdraws it.
   ``result_ready`` drives the enable of a two-entry register slice at the
   port, so every beat is sent exactly once whether the DMA holds ready high,
   toggles it, or raises it only after valid. There is no path from
   ``result_ready`` to ``result_valid`` inside one cycle.

AXI4-Lite
   The five channels follow the AXI4-Lite rules. The write address and the
   write data can arrive in either order or together. ``s_axi_awready``,
   ``s_axi_wready`` and ``s_axi_arready`` are registered with a two-entry skid
   buffer each, and their pattern is not specified. ``s_axi_bready`` and
   ``s_axi_rready`` drive two-entry register slices like ``result_ready``, so
   a response is held until taken and is never sent twice. The block performs
   one access at a time. Write responses come in the order of the writes and
   read responses in the order of the reads.

Registers
---------

Addresses are byte addresses on a 16-bit bus with 32-bit registers. The two
low address bits are ignored. A write with ``s_axi_wstrb`` other than 4'hF
ends with SLVERR and changes nothing. An address outside the map ends with
DECERR, whatever the strobes. A read that ends with an error returns 0, and a
write that ends with an error changes nothing. Reserved bits read 0 and
ignore writes. A write to a read-only register is ignored and ends with OKAY.

.. list-table::
   :header-rows: 1
   :widths: 16 18 8 14 44

   * - Offset
     - Name
     - Access
     - Reset value
     - Use
   * - 0x000
     - ID
     - RO
     - 0x504E4D01
     - Block identity
   * - 0x004
     - CTRL
     - RW
     - 0x00000000
     - Capture and histogram control
   * - 0x008
     - AVERAGE
     - RW
     - 0x00000000
     - Spectra or symbols per average
   * - 0x00C
     - SCALE
     - RW
     - 0x00070FFF
     - FFT stage shifts and magnitude shift
   * - 0x010
     - STATUS
     - RO
     -
     - Engine state
   * - 0x014
     - IRQ_STATUS
     - W1C
     - 0x00000000
     - Interrupt events
   * - 0x018
     - IRQ_ENABLE
     - RW
     - 0x00000000
     - Interrupt enables
   * - 0x01C
     - DROP_COUNT
     - RO
     - 0x00000000
     - Result beats dropped
   * - 0x020
     - AVERAGE_COUNT
     - RO
     - 0x00000000
     - Averages sent
   * - 0x024
     - OVERFLOW_COUNT
     - RO
     - 0x00000000
     - Cycles with an FFT clamp
   * - 0x1000 to 0x13FC
     - HIST[k]
     - RW
     -
     - Histogram count k at 0x1000 + 4k
   * - 0x2000 to 0x27FC
     - TWIDDLE[r]
     - RW
     -
     - Twiddle entry r at 0x2000 + 4r
   * - 0x4000 to 0x5FFC
     - WINDOW[k]
     - RW
     -
     - Window coefficient k at 0x4000 + 4k

The registers up to IRQ_ENABLE live on ``clk_axi`` and are reset by
``axi_rst_n``. The three counters live on ``clk_core`` and are reset by
``core_rst_n`` only. The RAM windows keep their contents through both resets.

CTRL
~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 16 74

   * - Bits
     - Field
     - Meaning
   * - [0]
     - RUN
     - 1 runs a capture. A change from 0 to 1 starts one, a change from 1 to
       0 stops it.
   * - [1]
     - MODE
     - 0 spectrum, 1 RxMER
   * - [2]
     - PASS
     - RxMER pass. Pass P takes subcarriers 4,096P to 4,096P+4,095.
   * - [3]
     - HIST_EN
     - 1 counts every valid sample in the histogram
   * - [4]
     - HIST_CLEAR
     - Writing 1 starts a clear of all 256 counts if HIST_EN is 0 both in the
       register and in the same write. Otherwise the bit is ignored. Reads 0.

A core reset clears RUN and HIST_EN. While the control unit sees the core in
reset (STATUS.CORE_RESET is 1), a write of CTRL ends with OKAY, but RUN and
HIST_EN stay 0 and HIST_CLEAR has no effect.

AVERAGE and SCALE
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 16 10 18 56

   * - Register
     - Bits
     - Field
     - Meaning
   * - AVERAGE
     - [7:0]
     - N-1
     - Number of spectra or symbols per average, less one (N = 1 to 256).
       Latched at each start, so a write while running takes effect at the
       next start.
   * - SCALE
     - [11:0]
     - FFT_SHIFT
     - Bit s-1 set makes FFT stage s shift its sum and difference right by
       one with rounding. Reset 0xFFF.
   * - SCALE
     - [19:16]
     - MAG_SHIFT
     - Right shift of the squared magnitude before it is limited to 24 bits.
       ``pnm`` and ``pnm_eco`` truncate, ``pnm_round`` and ``pnm_eco_round``
       round half up (see below). Reset 7.

A SCALE write takes effect at once. Frames in the FFT at that moment may use
the old setting for part of their operations and the new one for the rest, so
write SCALE only while no capture runs if you check values exactly. In the
rounded revisions MAG_SHIFT reaches the magnitude unit one core cycle later,
which this rule already covers.

With p the squared magnitude of an FFT output and s = MAG_SHIFT, a bin value
is ``min(p >> s, 2**24 - 1)`` in ``pnm`` and ``pnm_eco``, and
``min((p + 2**(s-1)) >> s, 2**24 - 1)`` for s >= 1 (``min(p, 2**24 - 1)`` for
s = 0) in ``pnm_round`` and ``pnm_eco_round``. Truncation biases every value
by -(2^s - 1) / 2^(s+1) LSB on average (-0.496 LSB at s = 7), and averaging
keeps that bias, so bins near the noise floor read low, about 30% (1.5 dB)
at 1.7 LSB. Rounding half up leaves +1 / 2^(s+1) LSB (+0.004 LSB at s = 7).
The specification (Magnitude) derives both figures.

STATUS
~~~~~~

STATUS can be read at any time and always ends with OKAY.

.. list-table::
   :header-rows: 1
   :widths: 10 18 72

   * - Bit
     - Field
     - Meaning
   * - [0]
     - BUSY
     - A capture is running or stopping, or a drain or clear sweep of the
       banks runs
   * - [1]
     - SWEEP
     - A drain or clear sweep of the banks runs, including the automatic clear
       after a core reset
   * - [2]
     - HIST_BUSY
     - A histogram clear runs. It reads 1 from the write response of a
       HIST_CLEAR that is not ignored until the clear ends. It also reads 1
       for 15 AXI cycles after a write that clears HIST_EN.
   * - [3]
     - CORE_RESET
     - The core is in reset as the control unit sees it. The other bits read 0
       meanwhile.
   * - [4]
     - ACTIVE_MODE
     - MODE of the last capture started, 0 after a core reset

Interrupts and counters
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 18 72

   * - Bit
     - IRQ_STATUS field
     - Set when
   * - [0]
     - AVERAGE_DONE
     - AVERAGE_COUNT changes
   * - [1]
     - DROP
     - DROP_COUNT changes
   * - [2]
     - OVERFLOW
     - OVERFLOW_COUNT changes
   * - [3]
     - STOPPED
     - A stop requested by RUN, MODE or PASS has completed and BUSY has fallen

IRQ_ENABLE has the same bits. ``irq`` is the OR of IRQ_STATUS AND IRQ_ENABLE,
registered on ``clk_axi``. Writing 1 to an IRQ_STATUS bit clears it, and
writing 0 leaves it. An event in the same cycle as the clearing write sets
the bit again, so no event is lost. A bit is set no later than 4 AXI cycles
after its counter changes, and ``irq`` follows one AXI cycle later. The
counters returning to 0 in a core reset set no bit.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Counter
     - Counts
   * - DROP_COUNT
     - Result beats dropped, saturating at 2^32-1
   * - AVERAGE_COUNT
     - Beats with ``result_last`` that entered the result FIFO, marker beats
       included, wrapping at 2^32
   * - OVERFLOW_COUNT
     - Core cycles in which at least one FFT adder or rotator clamped a
       value, saturating at 2^32-1

The number of cycles with a clamp depends on how the clamps of one frame
line up in the pipeline. You can therefore check OVERFLOW_COUNT only as zero
where the model has no clamp, and as nonzero and no larger than the model's
number of clamps otherwise. The clamp of the magnitude to 24 bits is not
counted. Only samples taken in a spectrum capture enter the FFT, so
OVERFLOW_COUNT does not change while no spectrum capture runs or stops.

While the control unit sees the core in reset, every access to a counter ends
with SLVERR, and a read returns 0. A read of a counter that changes at the
same time returns the value before or after the change.

RAM windows
-----------

The three RAM windows reach SRAMs on ``clk_core`` through the bridge in the
control unit. An access is answered within 64 core cycles once it reaches the
unit, and each ends with exactly one response. While the control unit sees the
core in reset every window access ends with SLVERR.

.. list-table::
   :header-rows: 1
   :widths: 14 22 24 40

   * - Window
     - Word layout
     - Allowed
     - Against the engine
   * - HIST[k], k = 0 to 255
     - [31:0] count k
     - HIST_EN is 0 and no clear runs
     - SLVERR while HIST_EN is 1 or a clear runs, counts undisturbed. An
       access in the 15 AXI cycles after a write that clears HIST_EN waits
       for them to end.
   * - TWIDDLE[r], r = 0 to 511
     - [15:0] cos, [31:16] sin, both signed
     - RUN is 0 and BUSY is 0
     - SLVERR otherwise, table undisturbed
   * - WINDOW[k], k = 0 to 2,047
     - [15:0] coefficient k, [31:16] read 0
     - Always
     - Order against the engine's reads is free

The twiddle table must hold entry r = (c, s) with
c = min(round(32768 cos(2 pi r/4096)), 32767) and
s = round(32768 sin(2 pi r/4096)) for the FFT to compute the transform that
the specification defines. The window table is loaded in the same way with
the coefficients that you choose. A write to WINDOW[k] changes only
coefficient k. A sample that is windowed while its coefficient is written
uses the old or the new value, and every sample taken at the pins after the
write response has been transferred uses the new one.

A histogram access that is accepted after the write response that clears
HIST_EN is performed once the histogram has stopped counting. The count it
reads is final, so no later sample changes it.

Result beats
------------

An average leaves as 1,024 beats of four bins. Beat k (k = 0 to 1,023)
carries row m = bitrev10(k), the 10-bit bit reversal of k. Lane L of the beat
(``result_data[32L+31:32L]``) holds bin m + 1,024L. ``result_last`` is 1 on
beat 1,023 and on marker beats, and 0 on every other beat.

.. list-table::
   :header-rows: 1
   :widths: 12 12 19 19 19 19

   * - Beat k
     - Row m
     - Lane 0
     - Lane 1
     - Lane 2
     - Lane 3
   * - 0
     - 0
     - bin 0
     - bin 1,024
     - bin 2,048
     - bin 3,072
   * - 1
     - 512
     - bin 512
     - bin 1,536
     - bin 2,560
     - bin 3,584
   * - 2
     - 256
     - bin 256
     - bin 1,280
     - bin 2,304
     - bin 3,328
   * - 1,023
     - 1,023
     - bin 1,023
     - bin 2,047
     - bin 3,071
     - bin 4,095

In spectrum mode bin b is the FFT output for frequency index b (bin 0 is DC).
In RxMER mode bin b is subcarrier 4,096P + b of pass P. Each bin holds the
exact 32-bit sum of its N values. A spectrum bin cannot overflow, because 256
values of 24 bits fit 32 bits. An RxMER bin can only wrap if the
demodulator repeats an index within a symbol, and it then wraps modulo 2^32.

Beats of one average leave in increasing k. Only the fused drain of spectrum
mode can leave beats out, and then DROP_COUNT counts every missing beat. For
every average the DMA receives exactly one beat with ``result_last``, and the
number of beats it receives plus the increase of DROP_COUNT is 1,024 for each
average, counting a marker beat as received in place of beat 1,023, and 1,025
for an average whose last beat was dropped and sent as a marker beat.

Spectrum capture
----------------

Start
   Writing RUN = 1 with MODE = 0 starts a capture with N = AVERAGE + 1. The
   start takes effect within 32 core cycles after the write response, or when
   a stop or sweep in progress ends, whichever is later. From then on BUSY
   reads 1. Frame 0 begins with the first valid sample taken after the start
   takes effect. A frame is 4,096 consecutive valid samples, and gaps between
   them do not matter. To know which sample begins frame 0, hold
   ``sample_valid`` low from the write of RUN until 32 core cycles after its
   response.

Averages
   Average a contains frames aN to aN+N-1. Averages follow each other with no
   gap, and with ``sample_valid`` held at 1 the block takes one spectrum per
   4,096 cycles indefinitely.

Fused drain
   While the first spectrum of average a+1 accumulates, the block reads out
   average a and sends beats 0 to 1,023 in order, one beat for every four FFT
   outputs. The first average of a capture sends nothing at this point,
   because the banks hold no unsent average. The last average of a capture
   is sent by the stop.

Drops
   The result FIFO holds 8 beats, so the DMA can stall for about 32 cycles
   without loss. A fused-drain beat that is not a last beat enters only while
   fewer than 7 entries are in use. A last beat enters while fewer than 8 are
   in use. A beat that cannot enter is dropped and counted in DROP_COUNT.

Marker beats
   A last beat that is dropped is also remembered. Each time the FIFO has a
   free entry and a last beat is owed, one marker beat enters, with
   ``result_data`` all zero and ``result_last`` = 1. Owed markers are sent
   before any beat of a later average. A fused-drain beat that arrives while
   a marker is owed is dropped and counted. A stop or RxMER sweep that finds
   a marker owed waits until it has been sent.

Gaps in the samples
   Gaps in ``sample_valid`` change neither the values nor the number of
   beats. In the first spectrum of an average each row sends exactly one
   beat, even when its four bins arrive so far apart that the row is written
   twice.

RxMER capture
-------------

Start
   Writing RUN = 1 with MODE = 1 starts a capture of pass PASS with
   N = AVERAGE + 1. The start takes effect as in spectrum mode. If the banks
   are not known to be clear, a clear sweep runs first with ``rxmer_ready``
   low.

Resync
   After the start the block takes subcarriers and discards them up to and
   including the next one with ``rxmer_last`` = 1. The first average then
   begins with the following subcarrier, so every average covers whole
   symbols.

Averaging
   An average is N symbols, and a symbol ends with each subcarrier taken with
   ``rxmer_last`` = 1, whatever its index. A subcarrier with index i in the
   pass adds ``rxmer_power`` to bin i - 4,096P. A subcarrier outside the pass
   is taken and ignored.

Rate
   With the demodulator offering a subcarrier every cycle, the block takes
   exactly one every two cycles. An update of a row that is still being
   updated waits with ``rxmer_ready`` low, and both values are added. Two
   subcarriers share a row when their bins differ by a multiple of 1,024, so
   subcarriers in increasing index order never wait.

Sweep
   After the N-th symbol, a drain-and-clear sweep sends beats 0 to 1,023 of
   the average with ``result_last`` on beat 1,023 and zeroes the banks. It
   takes about 2,048 cycles with ``rxmer_ready`` low. It waits while the FIFO
   is full and never drops a beat. The next average then starts with the next
   subcarrier taken, with no resync.

While no RxMER capture runs (the block is idle or in spectrum mode),
``rxmer_ready`` is high at the same rate
of one transfer every two cycles, and every subcarrier taken is discarded.

Stop and mode change
--------------------

A stop ends a capture without needing further input, so it completes even
if the front end or the demodulator has gone quiet. A stop is caused by
writing RUN = 0, by writing a different MODE or PASS while RUN is 1, and by
an AXI reset. A stop by a write takes effect within 32 core cycles after its
response.

In spectrum mode the sample input stops at once. The FFT is then flushed with
internal zero samples until every frame that was completely input has been
accumulated, so an average whose last frame was input before the stop is
completed. A partial frame and an unfinished average are discarded. A
drain-and-clear sweep then sends whatever part of the last finished average
has not been sent, from where the fused drain had reached, with
``result_last`` on beat 1,023, and clears the banks. Which samples within 32
core cycles of the write response are taken is free, so hold
``sample_valid`` low around a stop if you check the number of frames.

In RxMER mode a sweep of a finished average that is running completes and
the unfinished average is discarded. The banks are then cleared. Whether
``rxmer_ready`` is high while a stop runs is free, and every subcarrier taken
during a stop is discarded.

The stop sweeps wait while the FIFO is full and never drop a beat. When the
last beat has entered the FIFO and the banks are clear, BUSY falls and
STOPPED is set. Beats can still be waiting in the FIFO at that time. If the
stop came from a MODE or PASS change, the new capture then starts, and
STOPPED is set for the stop as well. A change of PASS restarts the capture
in spectrum mode too. Writing RUN = 1 while a stop runs starts the new capture
when the stop ends.

Histogram
---------

While HIST_EN is 1, every valid sample adds one to count
min(max(\|I\|, \|Q\|), 2047) >> 3 of the 12-bit input sample, whether or not
a capture runs and in either mode. Counts saturate at 2^32-1. Samples on the
same bin in consecutive or nearby cycles are all counted. Enabling and
disabling take effect within 16 core cycles after the write response, and
which samples near that edge are counted is free.

While HIST_EN is 0 you can read and write the counts through the HIST window.
A HIST_CLEAR that is not ignored zeroes all counts in about 128 core cycles, with
HIST_BUSY set. Setting HIST_EN during a clear starts counting after the clear
ends. A core reset clears HIST_EN and keeps the counts, and an AXI reset
clears HIST_EN as well. A core reset ends a clear that runs, so some counts
may not be cleared. Write HIST_CLEAR again after it. An AXI reset lets the
clear finish.

Resets during operation
-----------------------

Core reset alone
   The engine stops and its state is lost. The result FIFO is emptied and
   owed markers are forgotten, so a DMA that is in the middle of an average
   receives no last beat for it. Subcarriers and samples in the pipeline are
   lost. RUN and HIST_EN are cleared. The counters return to 0, while the
   histogram counts and the window and twiddle tables keep their contents.
   The registers on ``clk_axi`` keep their values, and ID, CTRL, AVERAGE,
   SCALE, STATUS, IRQ_STATUS and IRQ_ENABLE stay accessible throughout. When
   the reset ends, a clear sweep of the banks runs for about 2,100 core
   cycles with SWEEP and BUSY set and sends nothing. ``rxmer_ready`` meanwhile
   follows the idle rule. A start waits for the sweep.

AXI reset alone
   All registers return to their reset values and all AXI outputs and
   ``irq`` are low. RUN returning to 0 stops a running capture exactly as a
   write of RUN = 0 does, so the core sends the rest of the last finished
   average and then idles. Because SCALE also returns to its reset value, the
   beats of that average have the right number and order, but their values
   are exact only if SCALE already held its reset value. The counters, the
   histogram counts and the RAM tables are kept.

Both resets
   Asserted together or overlapping, the two resets have the effects of
   both. The block ends idle, sends nothing, and runs the clear sweep after
   the core reset ends.

AXI access in flight
   An access to a RAM window or a counter that is in flight when the core
   enters reset ends with SLVERR. An AXI reset drops the access in flight
   without a response, and its late completion from the core is discarded,
   so the next access gets its own data. A window write that an AXI reset
   interrupts may or may not have been performed. In the tree latency around
   either edge of a core reset, an access may end with OKAY or SLVERR. A
   write that ends with OKAY was performed. A write that a core reset ends
   with SLVERR may or may not have been performed, because the unit can
   write the RAM in the cycles before the reset reaches the control unit, so
   you must write the word again after the reset. No access hangs, is
   answered twice or returns wrong data.

Concurrent requests
-------------------

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Requests that meet
     - Outcome
   * - AXI write to WINDOW[k] while the engine reads it
     - Each affected sample uses the old or the new coefficient. The order is
       free.
   * - AXI access to TWIDDLE while a capture runs or stops
     - SLVERR, the table is not touched
   * - AXI access to HIST while HIST_EN is 1 or a clear runs
     - SLVERR, the counts are not disturbed and counting goes on
   * - AXI access to HIST in the 15 AXI cycles after a write that clears
       HIST_EN
     - The access waits for them to end
   * - Two samples on one histogram bin within the update window
     - Both are counted
   * - Two RxMER updates of one row in flight
     - The later waits with ``rxmer_ready`` low, and both are added
   * - Two accesses of one spectrum row because of sample gaps
     - The second adds its lanes and sends no beat
   * - DMA stall during the fused drain
     - Beats that find no room are dropped and counted, last beats are kept
       as marker beats
   * - DMA stall during a stop or RxMER sweep
     - The sweep waits, and nothing is dropped
   * - Core reset in the middle of a result beat or a subcarrier transfer
     - ``result_valid`` or ``rxmer_ready`` falls, and the beat or subcarrier
       is lost
   * - Core reset during an AXI window or counter access
     - SLVERR, or OKAY at the reset edges as described above
   * - AXI reset during an AXI access
     - No response, the late completion is discarded
   * - AXI reset during a capture
     - The capture stops as if RUN were cleared, but STOPPED is not set,
       since the reset clears IRQ_STATUS and only a stop that you request
       raises it
   * - Write of MODE or PASS while running
     - The capture stops and the new one starts after STOPPED
   * - Write of RUN = 1 while a stop or sweep runs
     - The start waits for its end
   * - Write of AVERAGE while running
     - Takes effect at the next start
   * - Write of SCALE while running
     - Takes effect at once, frames in flight may use the old value for part
       of their operations and the new one for the rest
   * - HIST_CLEAR and HIST_EN = 1 in the same write
     - HIST_CLEAR is ignored
   * - Read and write waiting together
     - The write is performed first, so the read returns what was written
   * - Read and write arriving in different cycles while the block is idle
     - The first to arrive complete is performed first
   * - A read that waits for room in its response slice, and a write that
       arrives meanwhile
     - The write is performed first
   * - Clearing write of IRQ_STATUS and a new event in the same cycle
     - The bit stays set
   * - Read of a counter while it changes
     - The value before or after the change
