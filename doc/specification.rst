Greisen-PNM specification
=========================

The ``pnm`` block is the downstream spectrum and RxMER capture engine of the
DOCSIS 4.0 cable-modem chip. Samples from the front end's band tap enter at
one complex 12-bit sample per cycle. Each is windowed by one multiply per
component, transformed by a 4,096-point streaming radix-2^3 FFT with 16-bit
data, squared and scaled to a 24-bit power, and added into 4,096 bins of 32
bits. An average of 1 to 256 spectra drains on a 128-bit result stream while
the next average accumulates in the same banks, so averages follow each other
with no gap. In RxMER mode the bins sum the per-subcarrier error power from
the OFDM demodulator instead. A histogram of sample amplitude runs beside the
spectrum path, and an AXI4-Lite port loads the memories and controls the
block.

The block is hardened flat in ASAP7 as one level of 79,071 cells at
synthesis, 14 of them SRAM macros, at 1.0625 GHz (941 ps) at SS, 0.63 V and
100 C. The plan's estimate was about 50,000 cells, and the section Size at RTL
freeze gives where the difference lies. What you see at
the ports and in the registers is given in the interface document, and the
placement of the block in the chip in the integration notes. This document
gives the design behind them, its floorplan, its clocking and its budgets.

The transform length is fixed at 4,096 points. The FFT's radix-2^3 stage
grouping, its pipeline offsets and the macro map are drawn for that length.
``FFT_POINTS`` in the package ``pnm_pkg`` is a plain constant that records it,
and no unit reads it, so changing it changes no logic. The requirements accept
2,048 to 4,096 points, and the section Size at RTL freeze gives what a
2,048-point transform would save.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 14 12 42 20 12

   * - Unit
     - Instance
     - Function
     - Memories
     - Clock
   * - ``pnm_ctrl``
     - ``u_ctrl``
     - AXI4-Lite slave, registers, bridge to the RAM windows, counters,
       interrupt
     - none
     - clk_axi, bridge core side on clk_core
   * - ``pnm_reset``
     - ``u_reset``
     - Registers each reset at its pin and fans it out to one leaf per unit
       through a pipelined tree
     - none
     - both
   * - ``pnm_input``
     - ``u_input``
     - Sample flops at the pins, histogram bin of each sample
     - none
     - clk_core
   * - ``pnm_hist``
     - ``u_hist``
     - 256 amplitude counts, read-modify-write every cycle with forwarding,
       clear sweep
     - 128x64 two-port
     - clk_core
   * - ``pnm_window``
     - ``u_window``
     - Frame counter, symmetric coefficient multiply on I and Q, zero
       samples for a flush
     - 256x128
     - clk_core
   * - ``pnm_fft``
     - ``u_fft``
     - Radix-2^3 single-path delay feedback FFT, 12 butterfly stages in 4
       groups, rotations, overflow flag
     - seven delay-line macros, 256x64 twiddles
     - clk_core
   * - ``pnm_mag``
     - ``u_mag``
     - I^2 + Q^2, shifted and limited to 24 bits
     - none
     - clk_core
   * - ``pnm_acc``
     - ``u_acc``
     - Capture sequencer, bin engine for both modes, fused drain, sweeps,
       result FIFO and output stage
     - four 256x128 banks
     - clk_core

Each SRAM sits behind a wrapper ``pnm_sram_*`` with one clock, and the macro
inside each wrapper is the instance ``u_macro``. Every SRAM read data is
registered in a flop before any logic. There are no synchronizers, and the
RTL contains no clock gate, because synthesis infers the clock gates on
register enables.

Data path
---------

``pnm_input`` registers ``sample_valid``, ``sample_i`` and ``sample_q`` at the
pins and passes them to the window and to the histogram. The spectrum path
moves only on valid samples. A frame is 4,096 valid samples, however far
apart they arrive, so gaps in ``sample_valid`` stall nothing upstream and the
sample path never stalls.

The capture sequencer in ``pnm_acc`` controls the window and the FFT with
four signals. ``seq_start`` restarts the frame counter of the window, and
``fft_start`` restarts the counters of the FFT while no sample enters.
``seq_accept`` lets valid samples enter frames. ``seq_flush`` makes the window
inject zero samples, one per cycle. The window reports ``win_frame_done``
when a complete frame of real samples has entered. A frame marker is attached
to the first sample of each frame at the window input and travels with the
data, so the FFT emits only real output positions. After ``fft_start`` its
first output is position 0 of frame 0, marked ``fft_first``, and position
4,095 is marked ``fft_last``. The magnitude unit passes both marks on to the
accumulator.

Pipelines and latencies
~~~~~~~~~~~~~~~~~~~~~~~

The bounds in the table are part of the specification and are checked by RTL
assertions where marked. The other depths are those of the RTL as it stands and change with it.

.. list-table::
   :header-rows: 1
   :widths: 46 22 32

   * - Path
     - Cycles
     - Status
   * - Sample pin to window multiplier input
     - 1
     - pin register
   * - Window multiply and rounding
     - 4
     - coefficient select, carry-save product, 28-bit add, output
   * - FFT input to output, in valid samples beyond the 4,095 of the delay
       lines
     - 32, then 2 cycles
     - pipeline registers of 12 stages and 11 rotations
   * - Butterfly, 17-bit sum, shift and clamp
     - 1
     - planned
   * - Twiddle multiply after groups 1 to 3
     - 3
     - planned
   * - W8 constant multiply
     - 3
     - pre-add, constant products, round and clamp
   * - Magnitude
     - 4
     - 8x8 partial products, squares, sum, shift and clamp (shift, rounding
       increment and clamp in the rounded revisions)
   * - Bin write-back after acceptance by the accumulator
     - at most 6
     - assertion
   * - Row write after the first lane of the row is accepted
     - at most 5
     - assertion
   * - Accesses to one bank in one cycle
     - at most 1
     - assertion
   * - Accumulator acceptance to ``result_valid``
     - 7
     - result FIFO at 5, output slice, with the FIFO empty
   * - RxMER pin to acceptance by the accumulator
     - 2 or more
     - pin register, skid buffer, one pop per two cycles
   * - Histogram sample to count write-back
     - at most 5
     - assertion
   * - Core reset tree, pin to leaf
     - 3 core cycles
     - fixed
   * - AXI reset tree, pin to leaf
     - 2 AXI cycles
     - fixed
   * - Start or stop after the write response
     - at most 32
     - fixed
   * - Histogram enable or disable after the write response
     - at most 16
     - fixed
   * - RAM window access inside the unit
     - at most 64
     - fixed
   * - Drain-and-clear or clear sweep of the banks
     - about 2,048
     - plus FIFO waits
   * - Clear sweep after a core reset
     - about 2,100
     -
   * - Histogram clear
     - about 128
     -

Arithmetic
----------

The reference model and the RTL agree bit for bit. In this section sat16(x)
limits x to -32,768 to 32,767, and ">>" is an arithmetic shift that rounds
towards minus infinity. A limit that changes a value is an overflow event.

Window
~~~~~~

The coefficient table holds coef[k] for k = 0 to 2,047, unsigned 16-bit.
Sample n of a frame (n = 0 to 4,095) uses w = coef[n] for n < 2,048 and
w = coef[4,095 - n] otherwise, and the same w is applied to I and Q::

   out = (s * w + 2048) >> 12

Here s is the signed 12-bit sample. The result lies in -32,767 to 32,752, so
it needs no limit. A flush sample is 0 and stays 0.

FFT
~~~

The FFT is a 4,096-point decimation-in-frequency transform in 12 radix-2
stages. Stage s (1 to 12) has the half-span D = 2,048 >> (s-1). Stages 1 to
3, 4 to 6, 7 to 9 and 10 to 12 form groups 1 to 4, and group g works on
sub-transforms of length M = 4,096 >> 3(g-1), that is 4,096, 512, 64 and 8.
The pipeline is defined by the following array model, which it must match
exactly.

The array x[0..4,095] holds complex values with 16-bit parts. Stage s takes,
for every block start b (a multiple of 2D) and every n from 0 to D-1, the
pair a = x[b+n] and c = x[b+n+D], and writes the following on each part::

   x[b+n]   = sat16((a + c + r) >> sh)
   x[b+n+D] = sat16((a - c + r) >> sh)

Here sh is the shift bit of stage s (FFT_SHIFT bit s-1), and r is 1 when sh
is 1 and 0 otherwise. The sum and the difference are formed in 17 bits before
the shift.

A rotation follows every stage except stage 12. For element x[j]
take t = j mod M, the position inside the group's sub-transform, and split
it into the digits t = (M/2) n1 + (M/4) n2 + (M/8) n3 + n4. After the
butterflies of a stage, the digit of that stage holds its output digit, so
the difference half has n1 = 1 after the first stage of a group.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - After
     - Applied where
     - Rotation
   * - Stage 1 of a group
     - n1 = 1 and n2 = 1
     - minus_j
   * - Stage 2 of a group
     - n3 = 1
     - w8 with e = n1 + 2 n2
   * - Stage 3 of groups 1, 2, 3
     - every element
     - twiddle_M with e = n4 (n1 + 2 n2 + 4 n3)

This is the usual radix-2^3 factorization, with the rotations (-j)^(n2 k1),
W8^(n3 (k1 + 2 k2)) and W_M^(n4 (k1 + 2 k2 + 4 k3)). Group 4 has no twiddle.
After stage 12, position p of the array holds bin bitrev12(p), and the FFT
emits positions 0 to 4,095 in order.

Rotations
~~~~~~~~~

minus_j(a + jb) = (b, sat16(-a)). Only -(-32,768) is limited, to 32,767.

cmul((a, b), c, s) multiplies by c - js with c and s in Q1.15::

   re = sat16((a*c + b*s + 16384) >> 15)
   im = sat16((b*c - a*s + 16384) >> 15)

The products are exact 32-bit values and their sum is exact before the
rounding. w8(v, e) leaves v unchanged for e = 0, is minus_j(v) for e = 2,
cmul(v, C, C) for e = 1 and cmul(v, -C, C) for e = 3, with C = 23,170. A
full-scale input rotated by W8 can exceed 16 bits (32,752 + j32,752 gives
46,317), so the W8 and twiddle multipliers limit and flag like the adders.

Twiddles
~~~~~~~~

twiddle_M(v, e) for 0 <= e < M is cmul(v, c, s) with W_M^e = c - js, and is
applied for e = 0 as well, so that element is scaled by 32,767/32,768. The
pair (c, s) is built from a one-octant table T_M[r] = (c_r, s_r), r = 0 to
M/8 - 1. With q = e div (M/4) and u = e mod (M/4):

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - (cu, su)
   * - u < M/8
     - T_M[u]
   * - u = M/8
     - (C, C), the W8 constant
   * - u > M/8
     - (s, c) of T_M[M/4 - u], the two values swapped

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Quadrant q
     - (c, s)
   * - 0
     - (cu, su)
   * - 1
     - (-su, cu)
   * - 2
     - (-cu, -su)
   * - 3
     - (su, -cu)

The octant edge u = M/8 needs cos = sin = 1/sqrt(2), which a table of 0 to
M/8 - 1 lacks, so it takes the W8 constant. Negating a table value never
overflows, because every value is at most 32,767. The tables are computed
as follows::

   c_r = min(round(32768 * cos(2*pi*r/M)), 32767)
   s_r = round(32768 * sin(2*pi*r/M))

The computation uses float64 arithmetic and round half to even. T_512 (group 2) and T_64
(group 3) are constants in logic. T_4,096 (group 1) is the twiddle RAM, which
software loads over the control port with the same formula, and the
testbench and the model load it in the same way.

Magnitude
~~~~~~~~~

The power of an FFT output is computed from ``p = re*re + im*im``, which is
exact and at most 2^31, and s = MAG_SHIFT (SCALE[19:16], reset 7). The
revisions differ in how the shift treats the dropped bits:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Revisions
     - Power
   * - ``pnm``, ``pnm_eco``
     - ``min(p >> s, 2**24 - 1)`` (truncation)
   * - ``pnm_round``, ``pnm_eco_round``
     - ``min((p + 2**(s-1)) >> s, 2**24 - 1)`` for s >= 1, and
       ``min(p, 2**24 - 1)`` for s = 0 (round half up)

The limit to 24 bits is silent and is not an overflow event. In the rounded
revisions a value that rounds up to 2^24 is limited to 2^24 - 1. For example,
p = 64 at s = 7 gives 0 in ``pnm`` and ``pnm_eco`` and 1 in the rounded
revisions.

Rounding half up equals adding the highest dropped bit after the shift,
``(p + 2**(s-1)) >> s = (p >> s) + p[s-1]``, so the rounded revisions select
that bit beside the shift and add it as a 25-bit increment ahead of the limit.
It stays in the last stage of the unit, so no latency changes. These
revisions also register MAG_SHIFT on ``clk_core`` beside the magnitude unit
(four flops, ``shift_core``), because the cross-clock path from the SCALE
register at the west end had too little slack for the increment (see Clocking).

Each value summed into a bin carries the error of its own rounding, and an
average of N spectra keeps the mean of that error. With the dropped part
d = p mod 2^s spread evenly over 0 to 2^s - 1, truncation gives a mean error
of -(2^s - 1) / 2^(s+1) LSB, which is -0.496 LSB at s = 7. Round half up
gives ``-d / 2**s`` for d below 2^(s-1) and ``1 - d / 2**s`` otherwise, whose
mean is +1 / 2^(s+1) LSB, +0.004 LSB at s = 7. A bin 70 dB below full scale
holds about 1.7 LSB at s = 7 (full scale gives p = 2^31, 2^24 after the
shift), so truncation reads it about 30% (1.5 dB) low. At such low levels p
is a sum of two small squares and d is not spread evenly. The reference
model's self-test measures both rules on noise averaged over N = 256 spectra
with a mean bin of 1.70 LSB at s = 7: -0.443 LSB truncating and -0.003 LSB
rounding, with a standard error of 0.0003 LSB. It expects -0.4425 and
-0.0031 LSB for Gaussian integer components at that level, and fails if the
rounding error exceeds that expectation by more than five standard errors.

Accumulation and histogram
~~~~~~~~~~~~~~~~~~~~~~~~~~

A bin is the exact 32-bit sum of its N values. N is at most 256 and each
value has 24 bits, so a spectrum sum cannot overflow. An RxMER sum wraps
modulo 2^32 only if the demodulator repeats an index within a symbol.

The histogram bin of a sample is min(max(\|I\|, \|Q\|), 2,047) >> 3, taken
from the 12-bit input sample before the window. Counts are 32-bit and
saturate. Clamping each component to 2,047 and shifting it first gives the
same bin with an 8-bit compare.

Bin map and beat order
----------------------

Bin b lives in bank b[1:0], row b[9:2] and lane b[11:10] of the four
accumulator banks, 32 bits per lane and four lanes per 128-bit row. Because
b = bitrev12(p), the four consecutive FFT outputs p = 4g to 4g+3 share the row
of b[9:0] = bitrev10(g) and arrive in lanes 0, 2, 1 and 3. Spectrum mode
therefore gathers them and does one row read and one row write per four
outputs. The bank changes only every 256 rows, so one bank takes a read and a
write every 4 cycles while the other three are idle.

Beat k of a drain carries row m = bitrev10(k), and lane L holds bin
m + 1,024L. The fused drain emits beat g when row group g is first read, so
it emits in beat order with no reordering buffer. Subcarriers in increasing
index order fall in the four banks in turn, so in RxMER mode each bank sees
one read and one write per 8 cycles. The layout of a beat on
``result_data`` is given in the interface document, section Result beats.

Accumulator
-----------

Spectrum mode
~~~~~~~~~~~~~

A row is read when its first lane is accepted and is written no later than 5
cycles after that, with the lanes that have arrived. The banks have no write
mask, so a row write always carries all four lanes. With samples valid every
cycle all four lanes arrive in 4 cycles. With gaps (a decimating front end
sends one sample every second cycle, so the lanes arrive at 0, 2, 4 and 6) a
lane that arrives after the write starts a second read-modify-write of the
row, paid for by the gap. A bin therefore writes back at most 6 cycles after
acceptance for every pattern of ``sample_valid``. The bank schedule has no
read and write on one bank in one cycle for any valid pattern, and both
rules are RTL assertions.

The first spectrum of each average replaces the rows instead of adding. In
that spectrum only the first access to a row replaces it, writing zero in the
lanes that have not arrived, and only that access sends what it read, the
previous average's finished row, to the result FIFO as one beat. A later
access to the same row adds its lanes and sends nothing. A flag records
whether the banks hold an unsent average, and the fused drain emits only while
it is set, so the first average after a reset, a start or a mode change
emits nothing.

RxMER mode
~~~~~~~~~~

The accumulator takes at most one subcarrier every two cycles. Subcarrier i
of pass P goes to bin i - 4,096P when that lies in 0 to 4,095, and is
otherwise taken and ignored. An update that meets an in-flight update of the
same row waits with ``rxmer_ready`` low, so no value is lost. A symbol ends
with every subcarrier that carries ``rxmer_last``, whatever its index, and an
average is N symbols. Before the first average a clear sweep runs if the
banks are not known to be clear, and subcarriers are discarded up to and
including the next ``rxmer_last``.

Sweeps
~~~~~~

A drain-and-clear sweep reads the 1,024 rows in beat order, sends each as a
beat and writes it to zero. A row read and a row write on one bank take two
cycles, so a sweep takes about 2,048 cycles. It waits while the result FIFO
has no room and never drops a beat. A 4K RxMER symbol lasts 21,250 cycles, of
which its 4,096 subcarriers take 8,192, so the sweep fits in the
demodulator's idle time of about 13,000 cycles. A clear sweep is the same
without beats. It runs after a core reset, before an RxMER average when the
banks are not known to be clear, and as part of every stop.

Stop
~~~~

A stop ends either mode without further input. In spectrum mode the sample
input closes and the window injects zero samples until every frame that was
completely input has left the FFT and been accumulated, which takes up to one
frame of zeros plus the FFT pipeline. The outputs of a partial frame are not
accumulated, and an unfinished average is discarded. The drain-and-clear
sweep then sends the rows of the last finished average that the fused drain
has not reached, from where it stopped, and clears the banks. In RxMER mode a
running sweep completes, and the banks are cleared. Subcarriers held in the
skid buffer that finish an average are summed and that average is sent
first. BUSY then falls and stays
low for at least two core cycles, so the control unit sees every stop. A
pending mode change then starts.

Result FIFO
~~~~~~~~~~~

The result FIFO holds 8 beats. The fused drain sends one beat per 4 cycles,
so the DMA can stall for about 32 cycles without loss. Because the sample path
never stalls, a fused-drain beat that finds no room is dropped and counted.
One entry is kept for last beats, so a beat that is not last enters only
while fewer than 7 entries are in use. A last beat that still finds no room
is counted and remembered, and one marker beat (data zero, ``result_last``
set) is sent for each remembered last beat as soon as an entry is free, before
any beat of a later average. A fused-drain beat that arrives while a marker is
owed is dropped. The DMA thus sees one ``result_last`` for every average,
even through a stall of several averages. The output stage is a two-entry
register slice enabled by ``result_ready``.

Histogram unit
--------------

The histogram takes one bin per cycle from ``pnm_input``. Its two-port
regfile holds two counts per row. The read port reads the row of every valid
sample, and the write port writes the incremented count back with the word
mask, at most 5 cycles after the sample. Every read is compared with all
updates still in flight (up to four), and the newest match supplies the
count, so hits on one bin within the window are all counted. This includes
the write cycle itself, because a read of the row being written returns the
old data.

While HIST_EN is 0 the control unit owns both ports. A read or write of a
count goes through the bridge, and a clear writes 128 rows of zero in about
128 cycles. While HIST_EN is 1 the bridge refuses every histogram access.

Control unit
------------

``pnm_ctrl`` receives AXI4-Lite on ``clk_axi``. The address, write data and
read address channels have two-entry skid buffers behind registered ready
outputs, and the response channels have two-entry register slices enabled by
their ready inputs. The unit performs one access at a time and takes a
complete write before a waiting read, also while the write waits for room in
its response slice. The registers up to IRQ_ENABLE are
``clk_axi`` flops.

The bridge reaches the RAM windows and the counters on ``clk_core``. Its core
side drives a register port on each unit with a RAM window (``u_hist``,
``u_window`` and the twiddle RAM in ``u_fft``). ``cfg_req`` is a one-cycle
pulse with ``cfg_write``, ``cfg_addr[10:0]`` (the word index in the window)
and ``cfg_wdata``. The unit answers with exactly one ``cfg_ack`` pulse within
64 cycles and ``cfg_rdata`` valid with it. The bridge, not the unit, decides
every refusal. A window write is performed in the same cycle as its
acknowledgement, so a write answered with SLVERR was not performed. The
window unit writes a coefficient by reading its row and writing it back with
one coefficient replaced, in cycles in which the sample path does not read.
The sample path reads one row per 8 samples, so at least 7 of every 8 cycles
are free.

Each request from the AXI side carries a tag, and either reset clears the
tags, so a completion that arrives after an AXI reset, or after the core
entered reset, matches no request and is dropped. An access in flight when
the core enters reset ends with SLVERR. The AXI side sees the core reset from
the last stage of the core reset tree (``rst_core_to_ctrl_n``) and shows it
in STATUS.CORE_RESET.

The core side of the bridge counts the pulses ``fft_overflow``, ``acc_drop``
and ``acc_average_done`` into the three 32-bit counters. The AXI side sets an
IRQ_STATUS bit when the value it samples differs from the one it sampled
before. ``engine_busy``, ``engine_sweep``, ``engine_mode`` and ``hist_busy``
are levels.

Clocking
--------

``clk_core`` (941 ps) and ``clk_axi`` (1,882 ps) enter at the west end. The
chip's clock generator makes ``clk_axi`` by dividing ``clk_core`` by two with
rising edges aligned, so both clocks are created on their ports at time zero
and are timed together as related clocks. Every path between them is a
timed single-cycle path of 941 ps, and there is no synchronizer. A
``clk_axi`` flop launches at an aligned edge and is captured by the next
``clk_core`` edge 941 ps later, and a ``clk_core`` flop launched at the edge
between two ``clk_axi`` edges is captured 941 ps later.

``clk_axi`` samples the core only at every second core edge. A one-cycle core
pulse can therefore fall between two samples and is never sent to the AXI
side. Events cross instead as counters or as levels that last at least two
core cycles, and the AXI side compares each sample with the previous one.
Commands from the AXI side are levels (``cfg_run``, ``cfg_mode``,
``cfg_pass``, ``cfg_average``, ``cfg_fft_shift``, ``cfg_mag_shift``,
``cfg_hist_enable``) or toggles (``cfg_hist_clear``, where each change asks
for one clear), and every ``clk_axi`` flop is seen by two consecutive core
edges. Because the paths are timed, a multi-bit value such as a counter is
sampled whole and needs no Gray code.

In ``pnm`` and ``pnm_eco``, ``cfg_mag_shift`` feeds the shift of the
magnitude unit directly. On the base's extracted layout that path, about
260 to 330 um long, had +78.9 ps of setup slack at SS (to
``u_mag.mag_power[1]``, with ``clk_axi`` arriving 124 ps after ``clk_core``
at the two flops), too little for the rounding increment of the rounded
revisions. Those revisions capture it in four ``clk_core`` flops beside the
unit (``u_mag.shift_core``), which take one more core cycle, as the
interface allows after a SCALE write.

The control unit does not read the core's copy of the toggle. A write that
asks for a clear or clears HIST_EN instead starts a count of 15 AXI cycles,
which covers the 16 core cycles that the histogram may take to start the
clear or finish counting. HIST_BUSY reads 1 during the count and then shows
the histogram's busy level (``hist_busy``), and a HIST access waits for the
count to end. In a core reset the core side loads its copy of the toggle
from ``cfg_hist_clear`` instead of clearing it, so a core reset never starts
a clear.

Each clock has its own tree, and the two insertion delays are matched within
half a buffer at SS by delay buffers at the root of the ``clk_axi`` tree.

Both SDC files limit the slew at every pin of both trees to 85 ps
(``set_max_transition -clock_path``). The registers' clock pins need 60 ps at
TT, the sign-off limit. For the tree's BUFx12 stages the Liberty gives 1.46
times the TT output slew at SS over the loads that the tree drives (55.8 ps
against 38.2 ps at 46 fF), so 60 ps at TT is 87.6 ps at SS, and the limit is
rounded down to 85 ps. One limit serves every corner because the SDC cannot
name a corner, and it binds at SS. The tree is built to meet it at SS. After
the tree builder, a tree net whose estimated slew at SS is over 65 ps has its
driver moved to the middle of its loads, or, when the net is a link of the
repeater chain from the port, a repeater halfway along it. The 20 ps below
the limit cover the rise from estimated to extracted wires, which was about
a third on the first routed tree. The project's clock-tree check measures
every pin of both trees at SS, TT and FF in both modes on the final layout.

Each of the 17 SRAM clock pins (25 fF each, two per regfile) has its own
BUFx12 beside the macro, so no register leaf carries an SRAM pin. The macros
need 50 ps of hold on every input (fakeram Liberty), so each SRAM clock pin
aims at 30 ps ahead of the mean arrival of the registers within 40 um of it
at SS. That covers most of the input hold without delay cells, costs the
paths into the macro the same setup, and gives it to the read paths, whose
data is registered at once. The buffer's input shares the net of the tree
buffer, within 60 um, whose arrival is nearest that target once the offset
of the buffer and its wire, measured on a first choice, is added. The run
record of the clock tree gives each macro's arrival against its registers.

The hold repair after the tree keeps 15 ps of margin at FF on placement
parasitics. On the first routed tree the worst FF hold path lost 10.1 ps
from that stage to the extracted layout (+7.2 ps after the repair, -2.9 ps
after extraction), and the margin covers that step with 5 ps to spare. The
routed ECO repairs what is left on extracted parasitics with a 5 ps margin.

The step is not the same for both trees. On the clean rebuild of the
present tree (route 4) the registers' mean arrivals were:

.. list-table::
   :header-rows: 1

   * - Mean arrival, ps
     - Placement estimate
     - Global route
     - Extracted
   * - ``clk_core`` at SS
     - 494.0
     - 506.8
     - 453.9
   * - ``clk_axi`` at SS
     - 506.0
     - 517.0
     - 492.5
   * - ``clk_axi`` after ``clk_core``, SS
     - 12.0
     - 10.2
     - 38.6
   * - ``clk_axi`` after ``clk_core``, FF
     - -16.0
     - -17.2
     - 3.1

Extraction speeds the larger core tree by about 40 ps and the AXI tree by
about 14 ps, and neither estimate sees it; a single clock wire resistance
and capacitance taken from the extracted clock nets (53.5 ohm and 0.143 fF
per um, vias included) did not reproduce it either. A path from
``clk_core`` to ``clk_axi`` therefore loses 26.6 ps of hold at SS and
19.1 ps at FF beyond the step that the margin covers, and one such path
(``u_ctrl.average_seen[0]``) missed by 15.5 ps. For the hold repair after
the tree only, paths from ``clk_core`` to ``clk_axi`` carry the SDC's 8 ps
of hold uncertainty plus 27 ps; paths the other way gain the step and keep
the common margin. Scan-input paths within one clock lost up to 23.7 ps at
FF (0.1% of them more than 16 ps), so a few may still miss after routing;
the routed ECO mends them.

Synthesis gives one clock gate to each register enable, so the FFT's
pipeline enable alone gates 4,682 registers across the core. Before the tree
is built, every gate with more than 32 registers is cloned by location into
copies of at most 32 registers, each an ICGx4 at the centre of its group with
the gate's clock, enable and test enable. Each gate is then a leaf of the one
register tree, and gated and free registers sit at the same depth.

After the tree each scan chain is reordered so that the flops of one leaf net
follow each other. A shift path between two flops of one leaf has almost its
whole clock path in common, so only the steps between leaf nets need hold
delay.

Resets
------

``core_rst_n`` and ``axi_rst_n`` are synchronous and active low. Every flop
has a synchronous reset or none, because ASAP7 has no scan flop with an
asynchronous reset, and no flop has an initial value. Data flops at the pins
and in the data path have no reset. Every valid flag, counter and state
register has one.

``pnm_reset`` registers each reset at its pin and fans it out through
register stages to one leaf per unit. The core tree has the pin register and
two more stages, 3 core cycles in all, with leaves ``rst_input_n``,
``rst_hist_n``, ``rst_window_n``, ``rst_fft_n``, ``rst_mag_n``,
``rst_acc_n``, ``rst_bridge_n`` and ``rst_core_to_ctrl_n``. The AXI tree has
the pin register and one more stage, 2 AXI cycles, with the leaf
``rst_ctrl_n``. The same leaf, as ``rst_axi_to_bridge_n``, resets the core
side of the bridge.

The minimum reset lengths cover what each reset must clear:

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Need
     - core_rst_n
     - axi_rst_n
   * - One edge of the leaf low clears every flop that has a reset
     - 1 core cycle
     - 1 AXI cycle
   * - The other domain sees the leaf at one of its edges
     - 2 core cycles
     - 1 AXI cycle
   * - The control unit answers the access in flight with SLVERR and
       holds RUN and HIST_EN at 0
     - 2 core cycles
     -
   * - Specified minimum, with margin over the above
     - 16 core cycles
     - 8 AXI cycles

No handshake needs more than one edge, because every ready and valid output
leaves a flop that the leaf resets. A core reset clears the engine, the FIFO,
the counters and the core side of the bridge. It keeps the SRAM contents,
and after it the accumulator runs a clear sweep of the banks. An AXI reset
returns the registers to their reset values. The core sees RUN fall and
stops the capture as a write of RUN = 0 would.

Scan and clock gating
---------------------

Scan is full. Every flop becomes a scan flop, and 8 chains are stitched by
location within one clock domain each, chains 0 to 6 on ``clk_core`` and
chain 7 on ``clk_axi``, so no chain needs a lockup latch. Chains 0 to 6 hold
1,726 flops each and chain 7 holds 456 in the first placed run. Shift runs at 200 MHz with both
clocks at 5.0 ns. The mode ``shift`` holds ``scan_en`` and ``scan_mode`` at 1
by case analysis, and the mode ``func`` holds them at 0. In the RTL
``scan_in`` and ``scan_en`` are unread and ``scan_out`` is 0.

Clock gates are integrated clock-gating cells that synthesis infers on
register enables, mainly the delay-line shift registers, the accumulator
lanes and the AXI register file. Each gate's test enable is driven by
``scan_mode``, so every flop is clocked during shift.

Inferring the gates is the design's choice, and the RTL therefore
instantiates no clock gate and has no gate wrapper. The reasons:

- The enables are already in the RTL as register enables. Synthesis gives
  one gate to each distinct enable, so every register that holds its value
  is gated, and none is missed or gated twice by hand.
- The flow clones every gate with more than 32 registers by location before
  the clock tree (see Clocking), 97 gates after synthesis becoming 474. A
  gate instantiated in the RTL would fix one instance per enable in the
  hierarchy, which the cloning would have to undo.
- The RTL names no cell of the kit and simulates without a cell model. The
  gates first appear in the synthesized netlist; sign-off's RTL check
  compares the final netlist with the RTL, and its equivalence check proves
  each register's clock against the synthesized netlist.

The ICG latches its enable while the clock is low, so a gated clock has no
glitch. Synthesis ties each gate's test enable low and the scan insertion
joins it to ``scan_mode``. A wrapper would be needed only if an integration
had to name its gates in the RTL, for power intent or another kit's cell;
this block has none.

Both modes hold ``scan_en`` and ``scan_mode`` constant, so no timing repair
ever buffers them. Their trees are built on purpose before the clock tree:
the loads (12,558 scan enables and 474 clock-gate test enables) are split by
recursive bisection into groups of at most 24, each group gets a BUFx4 at its
centre, and the group buffers are grouped the same way with BUFx8 up to one
root that the port drives. The slew at every load must stay within the
Liberty's 320 ps at SS. After the chains are reordered, every output port
whose net has another load or a driver other than a buffer gets a BUFx2 of
its own beside the port, which gives ``scan_out[0]`` to ``scan_out[7]`` their
port buffers.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 20 22 14 44

   * - Role
     - Macro and wrapper
     - Words x bits
     - Packing and access
   * - Window coefficients
     - ``fakeram_256x128``, ``u_window/u_coef_ram``
     - 2,048 x 16
     - Row r holds coef 8r+i in bits [16i+15:16i]. One read per 8 samples,
       AXI writes by row read and write in free cycles.
   * - FFT stage 1 delay
     - 2 x ``fakeram_256x128``, ``u_fft/u_stage1`` low and high
     - 2,048 x 32
     - A row pair holds 8 words, 0 to 3 in the low macro. One read and one
       write per 8 cycles.
   * - FFT stage 2 delay
     - ``fakeram_256x128``, ``u_fft/u_stage2``
     - 1,024 x 32
     - 4 words per row, one read and one write per 4 cycles
   * - FFT stage 3 delay
     - ``fakeram7_64x256``, ``u_fft/u_stage3``
     - 512 x 32
     - 8 words per row, one read and one write per 8 cycles
   * - FFT stage 4 delay
     - ``fakeram7_128x64``, ``u_fft/u_stage4``
     - 256 x 32
     - 2 words per row, reads and writes alternate
   * - FFT stage 5 delay
     - ``fakeregfile_64x64``, ``u_fft/u_stage5``
     - 128 x 32
     - 2 words per row on the two ports
   * - FFT stage 6 delay
     - ``fakeregfile_64x64``, ``u_fft/u_stage6``
     - 64 x 32
     - 1 word per row in bits [31:0], half of the macro
   * - FFT group 1 twiddles
     - ``fakeram_256x64``, ``u_fft/u_twiddle1``
     - 512 x 32
     - Entry 2r in bits [31:0] and 2r+1 in [63:32] of row r. One read per
       cycle, AXI access only while no capture runs.
   * - Accumulator banks
     - 4 x ``fakeram_256x128``, ``u_acc/u_bank0`` to ``u_bank3``
     - 4,096 x 32
     - Lane L in bits [32L+31:32L], as on ``result_data``
   * - Histogram
     - ``fakeregfile_128x64``, ``u_hist/u_count_ram``
     - 256 x 32
     - Count 2r in bits [31:0] and 2r+1 in [63:32] of row r, written with
       the word mask

An FFT delay word holds the real part in bits [15:0] and the imaginary part in
bits [31:16]. Delay lines of 32 words and shorter (stages 7 to 12, 63 words in
all) are flops, about 2,000 of them. The single-port wrappers return read data
in the cycle after the read edge, and the data is undefined after a write
cycle. A read of the row that the two-port regfile writes in the same cycle
returns the old data. The ``fakeram7`` and ``fakeregfile`` views ship without
a usable simulation model, so the project has its own behavioural models with
the pin names of the LEF.

Size at RTL freeze
------------------

The plan estimated about 50,000 cells and 6,000 to 7,500 um2 of standard
cells. Synthesis of the frozen RTL (commit d64f9f9) gives 79,071 cells, of
which 12,558 are flops, 97 clock gates and 14 macros, and 10,349 um2 of
standard cells. Liberty and LEF give the same area for the ASAP7 cells.

The tables below count the flat netlist ``1_synth.v`` by unit. Flops and
macros keep their hierarchical names there, so they are counted by name. Every
other cell is counted with the unit of the nearest flop or macro that its
output reaches, and the 180 cells that reach none, such as those in front of
output ports, with the unit that drives them. The units therefore add up
exactly to the synthesis report. Cells include macros, and the cell area
leaves them out. The tables are generated by ``flow/scripts/unit_area.py``,
which you run on the netlist with the commit that it was synthesized from::

   python3 flow/scripts/unit_area.py build/flow/1_synth.v --commit d64f9f9

.. list-table:: Synthesized size by unit (1_synth.v of commit d64f9f9, Liberty area)
   :header-rows: 1
   :widths: 30 14 12 12 10 18

   * - Unit
     - Cells
     - Flops
     - Clock gates
     - Macros
     - Cell area (um2)
   * - ``u_input``
     - 122
     - 34
     - 0
     - 0
     - 19
   * - ``u_hist``
     - 974
     - 290
     - 3
     - 1
     - 146
   * - ``u_window``
     - 3,556
     - 528
     - 4
     - 1
     - 480
   * - ``u_fft``
     - 60,924
     - 8,183
     - 50
     - 8
     - 7,731
   * - ``u_mag``
     - 2,363
     - 216
     - 4
     - 0
     - 296
   * - ``u_acc``
     - 8,733
     - 2,589
     - 23
     - 4
     - 1,314
   * - ``u_ctrl``
     - 2,379
     - 703
     - 13
     - 0
     - 358
   * - ``u_reset``
     - 20
     - 15
     - 0
     - 0
     - 5
   * - Total
     - 79,071
     - 12,558
     - 97
     - 14
     - 10,349

.. list-table:: Synthesized size of the FFT (1_synth.v of commit d64f9f9, Liberty area)
   :header-rows: 1
   :widths: 30 14 12 12 10 18

   * - Unit
     - Cells
     - Flops
     - Clock gates
     - Macros
     - Cell area (um2)
   * - ``u_fft.u_stage1``
     - 3,552
     - 919
     - 10
     - 2
     - 498
   * - ``u_fft.u_stage2``
     - 2,338
     - 533
     - 6
     - 1
     - 318
   * - ``u_fft.u_rotate1``
     - 2,252
     - 174
     - 1
     - 0
     - 265
   * - ``u_fft.u_stage3``
     - 3,394
     - 914
     - 10
     - 1
     - 481
   * - ``u_fft.u_twiddle1``
     - 9,729
     - 855
     - 8
     - 1
     - 1,206
   * - ``u_fft.u_stage4``
     - 2,245
     - 468
     - 6
     - 1
     - 301
   * - ``u_fft.u_stage5``
     - 1,696
     - 336
     - 4
     - 1
     - 224
   * - ``u_fft.u_rotate2``
     - 2,154
     - 174
     - 0
     - 0
     - 257
   * - ``u_fft.u_stage6``
     - 1,731
     - 301
     - 4
     - 1
     - 221
   * - ``u_fft.u_twiddle2``
     - 8,760
     - 407
     - 0
     - 0
     - 1,048
   * - ``u_fft.u_stage7``
     - 3,157
     - 1,072
     - 0
     - 0
     - 466
   * - ``u_fft.u_stage8``
     - 1,947
     - 559
     - 0
     - 0
     - 277
   * - ``u_fft.u_rotate3``
     - 2,181
     - 174
     - 0
     - 0
     - 260
   * - ``u_fft.u_stage9``
     - 1,578
     - 303
     - 0
     - 0
     - 204
   * - ``u_fft.u_twiddle3``
     - 8,314
     - 404
     - 0
     - 0
     - 995
   * - ``u_fft.u_stage10``
     - 1,311
     - 176
     - 0
     - 0
     - 162
   * - ``u_fft.u_stage11``
     - 1,196
     - 111
     - 0
     - 0
     - 141
   * - ``u_fft.u_rotate4``
     - 2,169
     - 174
     - 0
     - 0
     - 261
   * - ``u_fft.u_stage12``
     - 1,065
     - 79
     - 0
     - 0
     - 123
   * - ``u_fft.u_output_position``
     - 67
     - 14
     - 0
     - 0
     - 9
   * - u_fft, own registers
     - 88
     - 36
     - 1
     - 0
     - 14
   * - ``u_fft``
     - 60,924
     - 8,183
     - 50
     - 8
     - 7,731

The FFT holds 60,924 cells, 77% of the block, and 8,183 of the 12,558 flops.
Most of the difference from the estimate lies in these parts of it:

- The three general twiddle multipliers take 8,314 to 9,729 cells each, 26,803
  in all. Each complex multiply is split into eight 16x8 partial products
  over three pipeline registers to fit a stage of about 760 ps (see Budgets),
  and each limits and flags its result. The counts include the tables T_512
  and T_64 in logic and the RAM access path of group 1.
- The four W8 rotations take about 2,200 cells each, 8,756 in all. They are
  pipelined and limited in the same way.
- The delay lines of 64 words and longer read and write whole macro rows, so
  each has flop buffers for the words of a row. They hold 2,592 flops, 768
  each in stages 1 and 3, which have eight words to a row.
- The flop delay lines of stages 7 to 12 hold 63 words, 2,016 flops.

Outside the FFT the accumulator is the largest unit, with 8,733 cells and
2,589 flops, and the other units together take 9,414 cells. The outline is
sized from the synthesized area (see Outline), and the estimate stays here
only for comparison.

2,048-point transform
~~~~~~~~~~~~~~~~~~~~~

A 2,048-point transform has 11 radix-2 stages, one fewer, and the delay line
of stage s becomes 1,024 >> (s-1) words. Every delay line therefore halves,
so that the present lines of stages 2 to 12 serve stages 1 to 11 unchanged,
and the 2,048-word line of stage 1 goes. With the first group cut to radix-2^2
(2, 3, 3 and 3 stages), groups 2 to 4 stay exactly as they are. The first
group needs only the trivial -j rotation, so its W8 rotation goes, and its
twiddle table T_2,048 has 256 entries, half of T_4,096. Estimated from the
tables above:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Part
     - 4,096 points
     - 2,048 points
   * - Stage 1, 2,048-word delay line
     - 3,552 cells, two ``fakeram_256x128``
     - none
   * - W8 rotation of group 1
     - 2,252 cells
     - none
   * - Group 1 twiddle table
     - ``fakeram_256x64``
     - ``fakeram7_128x64``, whose 128 rows of 64 bits hold 256 entries
   * - Window coefficients, accumulator banks
     - five ``fakeram_256x128``
     - the same macros, half filled, because the kit has no 128-word macro
       of 128 bits
   * - Cells, macros included
     - 79,071
     - about 73,270
   * - Standard-cell area
     - 10,349 um2
     - about 9,590 um2
   * - Macros, area by LEF
     - 14, 14,604 um2
     - 12, 11,454 um2

The counters of the window, the FFT and the accumulator would lose a bit
each, which is left out of the estimate. A grouping of 3, 3, 3 and 2 stages
would save about as much, since it drops the W8 rotation of the last group
instead and halves the constant tables T_512 and T_64.

The shorter transform saves about 5,800 cells (7%) and about 3,900 um2 (16%)
of cells and macros together. It leaves the block near 73,000 cells, because
the twiddle multipliers and the remaining rotations stay, and it doubles the
bin width and the RxMER passes (a 4K channel would take two, an 8K channel
four). The 4,096-point transform is therefore kept.

Floorplan
---------

Outline
~~~~~~~

The block lies long and narrow between the front end on the north and the
demodulator on the south. Its core area follows from 53% utilization of
cells and macros together. The macros are listed below.

.. list-table::
   :header-rows: 1
   :widths: 30 12 24 34

   * - Macro
     - Count
     - Size (um)
     - Area (um2)
   * - ``fakeram_256x128``
     - 8
     - 16.72 x 84.0
     - 11,235.8
   * - ``fakeram_256x64``
     - 1
     - 16.72 x 42.0
     - 702.2
   * - ``fakeram7_64x256``
     - 1
     - 33.25 x 46.8
     - 1,556.1
   * - ``fakeram7_128x64``
     - 1
     - 16.72 x 21.6
     - 361.2
   * - ``fakeregfile_64x64``
     - 2
     - 8.36 x 28.0
     - 468.2
   * - ``fakeregfile_128x64``
     - 1
     - 8.36 x 33.6
     - 280.9
   * - Total
     - 14
     - 225.5 wide in a row
     - 14,604.4

With 6,000 to 7,500 um2 of cells after synthesis the core area is::

   (14604 + 6000) / 0.53 = 38880 um2
   (14604 + 7500) / 0.53 = 41710 um2

The macros are not rotated by 90 degrees, because that would turn their
devices across the poly direction of the cells. A 256x128 therefore stands
84 um tall. The height is fixed first::

   84 um macro + 2 um row halo + 10 um lane = 96 um or more

The 10 um lane under the macros holds 37 rows of 0.27 um. The height is
rounded up to whole rows. The width and the aspect then follow::

   width   38880 / 96 = 405 um      41710 / 96 = 434 um
   aspect  405 / 96 = 4.2           434 / 96 = 4.5

The outline is fixed at RTL freeze from the synthesized cell area. The
first synthesis at full size gave about 11,240 um2 of cells after the swap to
scan flops, well above the estimate, so the floorplan script computes the
height as the larger of 96 um and the height of a 4.5 to 1 outline::

   (14604 + 11237) / 0.53 = 48757 um2
   height  sqrt(48757 / 4.5) = 104.1 um, on whole rows 104.2 um
   width   48757 / 104.2 = 467.9 um, aspect 4.49

The lane under the macros is then about 18 um.

Macro row
~~~~~~~~~

The macros stand in one row along the north edge, flush with it, in data-flow
order from west to east. Every macro has its signal pins on its west side on
M4. Two macros that share logic face each other across a channel, the west
one mirrored (MY, pins east) and the east one unmirrored (R0, pins west), and
the channel between them holds that logic.

.. list-table::
   :header-rows: 1
   :widths: 8 38 14 40

   * - Order
     - Macro
     - Orient
     - Channel logic
   * - 1
     - window coefficients
     - MY
     - window multiply, histogram
   * - 2
     - histogram
     - R0
     -
   * - 3
     - stage 1 low
     - MY
     - stage 1 butterfly and rotation
   * - 4
     - stage 1 high
     - R0
     -
   * - 5
     - stage 2
     - MY
     - stages 2 and 3, W8 rotation
   * - 6
     - stage 3
     - R0
     -
   * - 7
     - group 1 twiddles
     - MY
     - twiddle multiply, stage 4
   * - 8
     - stage 4
     - R0
     -
   * - 9
     - stage 5
     - MY
     - stages 5 and 6
   * - 10
     - stage 6
     - R0
     -
   * -
     - macro-free stretch
     -
     - FFT groups 3 and 4, magnitude
   * - 11
     - bank 0
     - MY
     - bank pair 0 and 1, readout register
   * - 12
     - bank 1
     - R0
     -
   * - 13
     - bank 2
     - MY
     - bank pair 2 and 3, readout register
   * - 14
     - bank 3
     - R0
     -

The macros take 225.5 um of the 405 to 434 um, which leaves 180 to 210 um for
the channels, the macro-free stretch and the west end. A continuous lane along
the south edge under the row carries the spine of the pipeline. Routing
crosses the macros on M5 to M7. The kit's endcaps are tap cells, so a
channel's width follows from its pins and its logic, not from a tap rule.

Pins
~~~~

Each port has one pin on the die edge. The pins of a group are placed in
bit order on every second track (0.096 um apart), on M4 along the west and
east edges and on M5 along the north and south edges. The two revisions
differ only in the result stream, which the ECO revision moves from the east
edge to the west third of the south edge. Positions are pin centres in um
from the south-west corner, from the final databases of route 5 for the
base revision and of the ECO revision's third routed round (the integration
notes, section Pin map, list every pin).

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - Edge
     - Base revision (``pnm``)
     - ECO revision (``pnm_eco``)
   * - West
     - ``scan_*`` (18) at y 48.2 to 49.8, clocks and resets (4) at y 55.7
       to 56.0, ``irq`` and ``s_axi_*`` (115) at y 75.9 to 86.8
     - unchanged
   * - North
     - ``sample_*`` (25) at x 23.7 to 26.0, over the input stage west of
       the first macro
     - unchanged
   * - South
     - ``rxmer_*`` (40) at x 364.2 to 368.0 in the east third, under
       accumulator bank 0. The west third is kept free.
     - ``result_*`` (131) at x 146.1 to 158.6, the east end of the west
       third, and ``rxmer_*`` unchanged
   * - East
     - ``result_*`` (131) at y 44.3 to 56.7
     - none

The floorplan keeps a buffer lane four rows high along the south edge of the
core, from the west third to the stretch reserved for the result output
stage, three quarters of the way east. In the base the result port buffers
stand at the east end (x 441 to 472 um) near the east pins, so in the ECO
revision each result net runs 330 to 373 um from its port buffer through
that lane to its new pin (the ECO revision notes, section Repeater plan);
the repeaters of ``result_ready`` use M6 and M7 there.

Power grid
~~~~~~~~~~

Signals use M1 to M7. The grid has rails on M1 and M2, straps on the lower
layers where the cells and macros need them, and a mesh on M8 and M9 over the
whole block whose pins feed it. Each macro has its own grid reaching its M4
supply pins.

Budgets
-------

Figures that rest on the typical-only SRAM views are estimates.

Logic per stage
   At SS the 5% derate applies early and late to cells and nets. The clock
   paths of two flops can diverge over the whole insertion of about 300 ps,
   which costs 2 x 5% x 300 = 30 ps. With 30 ps of uncertainty, 25 ps of
   setup and 50 ps of clock to Q::

      (941 - 30 - 30 - 25) / 1.05 - 50 = 765 ps, taken as about 760 ps

   A 16x16 multiply therefore takes 2 stages, a complex twiddle multiply 3,
   and a 32-bit add or a butterfly 1. A net longer than about 150 um gets a
   pipeline register, so the readout mux is registered at each bank pair and
   the result bus before its pins.

SRAM read
   The access time is 218 ps in the typical view, and 218 x 1.10 = 240 ps
   with the 10% derate on a typical-only instance. That leaves
   941 - 30 - 240 - 25 = 646 ps, less than a full stage of logic, so read data
   is registered in the adjacent channel before any logic.

Sample input
   An input delay of 40% leaves 941 x 0.60 - 30 = 535 ps from pin to flop,
   and 52% in the later revision leaves 941 x 0.48 - 30 = 422 ps, or
   (422 - 25) / 1.05 = 378 ps of wire and buffer after setup and derate. The
   input flops sit under their pins with no logic in front.

Result output
   An output delay of 40% leaves 941 x 0.60 - 30 - 50 = 485 ps after clock to
   Q. At 50% in the later revision it leaves 941 x 0.50 - 30 - 50 = 390 ps,
   or 370 ps after derate, for about 250 um from the output stage to the
   middle of the west third of the south edge. A buffer lane is kept free
   along that route.

RxMER and control ports
   The RxMER ports at 40% have the same 535 ps and 485 ps as the sample input
   and the base result output. The AXI ports at 50% of ``clk_axi`` leave
   1,882 x 0.50 - 30 = 911 ps.

Clock
   Insertion was planned at about 300 ps for a tree that runs from the west
   end to the far east end. The built tree has 484 ps at SS and 369 ps at TT
   on the extracted layout (clean rebuild of commit 62b12a5), because clock
   gates and the SRAM taps add levels. Where two clock paths part at the
   root, the derate then costs 2 x 5% x 484 = 48 ps instead of 30 ps. Setup
   is met all the same, with +3.0 ps at SS, as sign-off times each path with
   its own common clock path. Port budgets count from the mean arrival at the port
   registers, so every register on a port path must lie within 30 ps of
   that mean. That is the smaller of 5% of 941 ps (47 ps) and 30 ps. Clock-pin
   slew is at most 60 ps at TT, and every tree pin at most 85 ps (Clocking).

Power and IR drop
   The macros take 8 x 4 + 6 x 2 = 44 mW and the logic an estimated 40 to 60
   mW, 84 to 104 mW in all. At 0.7 V that is 120 to 149 mA, and the static
   drop of 3% allows 21 mV on each rail. The current cannot flow along the
   440 um length on the lower layers, so the M8 and M9 mesh covers the whole
   block and feeds every part of it from above.

Vt mix
   SLVT is at most 25% of the cells, about 19,800 of the 79,071 at
   synthesis. LVT is the main library, and SLVT is used only where timing
   needs it.

Later revision
   At most 1,500 cells may be added, resized, swapped or moved. Moving the
   result stream takes about 130 nets of 4 or 5 buffers each, 520 to 650
   cells, which leaves 850 to 980 cells for resizing on the sample input and
   the result paths. The SLVT limit still holds, counted with the new cells.

Verification
------------

The bit-exact reference model came before the RTL, and the self-checking
testbench is written from the interface document, not from the RTL. Its workload run keeps samples valid every cycle through
several averages and then runs an RxMER burst with the demodulator offering a
subcarrier every cycle. It prints ``FIGURE spectrum_cycles N``, the cycles per
spectrum sustained over consecutive averages, and ``FIGURE rxmer_cycles N``,
the cycles per accepted subcarrier from the first to the last subcarrier of a
symbol. The limits hold these to 4,096 and 2. The latency rules marked as
assertions in Pipelines and latencies are SVA properties in the RTL.
