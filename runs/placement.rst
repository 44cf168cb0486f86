Floorplan and placement
=======================

The floorplan script sized the core from the synthesized area at 53%
utilization, with the height raised above the planned 96 um so that the
outline stays near 4.5 to 1. It placed the fourteen macros flush with the
north edge in data-flow order, facing pairs in MY and R0, and the pins by
interface and edge.

.. code-block:: text

   [INFO IFP-0100] Die BBox:  (  0.000  0.000 ) ( 475.416 111.780 ) um
   [INFO IFP-0101] Core BBox: (  3.780  3.780 ) ( 471.636 108.000 ) um
   [INFO IFP-0104] Effective utilization:                0.530
   [INFO TAP-0005] Inserted 1547 tapcells.

At 96 um the larger cell area would have given an aspect of 5.3, so the
height follows max(96 um, sqrt(area / 4.5)) and came to 104.2 um. The lane
under the 84 um macros is about 18 um instead of the planned 10.

First placement
---------------

Global placement and repair ran, and legalization then stopped.

.. code-block:: text

   worst slack max -107.13
   final |  8 |  1027 |  63 |  13 |  91 |  +0.1% |  -8.267 |  -3878.6 | ...
   [WARNING DPL-0004] Placed in rows check failed (3554).
   [ERROR DPL-0033] detailed placement checks failed.

The partial blockages along the macros' pin edges and along the south buffer
lane were read by the detailed placer as hard, so 3,554 cells that global
placement had put there could not be legalized. The strips and the lane were
made soft blockages, which keep global placement off them without a density
cap.

Second placement
----------------

.. code-block:: text

   Scan chain 0..6: 1726 flops, Scan chain 7: 456 flops
   worst slack max -122.13            (after global placement)
   [INFO RSZ-0051] Resized 914 instances: 108 up, 0 up match, 0 down, 806 VT
   [WARNING RSZ-0062] Unable to repair all setup violations.
   Design area 26241 um^2 54% utilization.
   Worst setup slack clk_core: -12.696011
   Worst setup slack clk_axi: 34.728554

The worst path runs from ``u_fft.u_rotate2.s2_re_low[11]`` to
``u_fft.u_rotate2.out_re[14]``: the last stage of a W8 rotation adds the two
products, rounds and clamps in 27 gates, 893 ps against 880 ps required.
The 260 failing endpoints sit in the FFT butterflies of stages 1 to 4, the
W8 rotations, the twiddle multipliers, three in the accumulator datapath and
two in the histogram count. The clock is ideal here, so the tree will move
these figures. A rerun on the same RTL gave identical slack.

After this run ``signoff run --early`` passed every judged item on
``4_place.odb`` (placement, sdc, constrained, exceptions), the floorplan and
scan check passed, and the scan shift simulation passed through all eight
chains of the placed netlist.

.. list-table::
   :header-rows: 1

   * - Figure
     - First placement
     - Second placement
   * - Setup after global placement, clk_core
     - -107.1 ps
     - -122.1 ps
   * - Setup after repair, clk_core
     - -8.3 ps (before legalization)
     - -12.7 ps
   * - Setup after repair, clk_axi
     - not reported
     - +34.7 ps
   * - Cells after repair
     - not reached
     - 80,434, 6.7% SLVT

Not run: hold (no clock tree), global routing and its overflow, IR drop.
