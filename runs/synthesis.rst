Synthesis at full size
======================

The whole RTL was synthesized at the slow corner (CORNER = WC) with LVT first
and SLVT allowed, no full-adder map, ``-noabc``, DFFHQx4 left out and clock
gates inferred on register enables. The run takes under three minutes in
Yosys.

.. code-block:: text

   synth_stat.txt, second run
       78987 2.46E+04 cells
       12538 3.66E+03   DFFHQNx1_ASAP7_75t_L
          97   25.457   ICGx1_ASAP7_75t_L
   Chip area for module '\pnm': 24613.560540

The cell area without the fourteen macros (14,604 um2) is about
10,000 um2, against the 6,000 to 7,500 um2 of the architecture's estimate,
and the cell count is 78,987 against about 50,000. The FFT accounts for
most of it: a unit synthesis of ``pnm_fft`` alone gave about 49,000 cells,
with each of the three general twiddle multipliers near 6,600 cells and the
8,184 flops of its pipeline and short delay lines. The count stays inside
the locked ceiling of 100,000.

``FFT_POINTS`` stays at 4,096. A 2,048-point transform was not built: its
eleven radix-2 stages do not fall into groups of three, and the macro map,
the spectrum period and the RxMER passes of the plan are drawn for 4,096.
Only one candidate was therefore counted.

The first run (78,624 cells) differs from the second by the RTL changes in
between: the control unit registers the core status levels, and
``result_last`` gained its reset after the four-state check.

Nothing in this record was checked beyond the tool's report.
