Clock tree and global routing, first pass
=========================================

The clock trees were built on a copy of the second placement's database
(``4_place.odb`` as of that run), each of the 17 SRAM clock pins on its own
leaf buffer of the register tree, with BUFx12 buffers, clusters of up to 30
registers within 80 um, and ``clk_axi`` delayed at its root to the core
tree's insertion. Timing was repaired after the tree with the SDC sourced
again, then the design was routed globally. Detailed routing was started
from the global route and ended without a result after its third pass
(router violations 18,941, then 1,862, then 1,058; peak memory 34 GB, about
47 minutes), when the process that ran it was stopped. No routed database,
GDS, DRC count or sign-off run exists yet.

.. code-block:: text

   [INFO CTS-0036]  inserted 63 delay buffers
   [WARNING RSZ-0062] Unable to repair all setup violations.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 15712 hold buffers.
   Total          6190821        769924           12.44%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 593638 um
   worst slack max -50.08
   worst slack min -87.34

The figures below use placement parasitics after the tree and global-route
parasitics after routing.

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - Result
   * - Mean insertion, clk_core and clk_axi at SS
     - about 300 ps, matched
     - 521.4 and 520.0 ps
   * - Register arrival spread, clk_core at SS
     -
     - 455.5 to 606.2 ps
   * - Port registers from their mean
     - 30 ps at every corner
     - 45.5 ps at SS, 28.7 ps at TT, 21.7 ps at FF
   * - SRAM clock pins at SS
     - balanced with the flops
     - 530 to 576 ps, slew 30 to 33 ps
   * - Clock-pin slew at TT
     - 60 ps
     - 148.7 ps worst, 93 pins over on 16 leaf nets
   * - Setup at SS after repair
     - 0
     - -30.6 ps after the tree, -31.1 ps after global route
   * - Hold at FF
     - 0
     - -21.5 ps after the tree, -70.1 ps after global route
   * - Global-route overflow
     - 0
     - 0 on every layer

Causes found in the reports:

- One clock gate drives 4,682 registers, so its subtree is six levels deep,
  and the tree builder delays the ungated registers to match it with 63 delay
  buffers. That sets the insertion near 520 ps and spreads the registers by
  150 ps, which costs the worst setup path
  (``u_acc.u_datapath.bank_write_data[127]``) about 52 ps.
- Leaf nets drive 8 to 15 leaf buffers over long M5 runs, which gives the
  slow clock edges at TT.
- The SRAM clock pins arrive 10 to 55 ps after the register mean, and with
  the macros' 50 ps hold time that gives most of the hold misses: at global
  route 875 of the 1,447 failing endpoints at FF are SRAM inputs, 429 are
  scan inputs and 143 data inputs. The hold repair after the tree inserted
  15,712 buffers, about a fifth of the cells, which is not acceptable.

Next: split the large gated group into several clock gates in the RTL
enables or in synthesis, so the gated and free branches balance; drive the
SRAM clock pins from buffers taken earlier in the tree; shorten the leaf
nets; then repair hold after detailed routing only.

Clock tree and global routing, second pass
==========================================

The second pass ran ``make cts_tree``, ``make cts`` and ``make groute`` on the
same placement (commit 124ac98, RTL of 7aec959). Three changes answer the
causes above:

- Clock gates with more than 32 registers are cloned by location before the
  tree (``flow/scripts/clock_gates.tcl``). 48 gates that held 9,465
  registers became 425 ICGx4 gates of at most 32 registers, and the FFT's
  enable alone became 256.
- Each SRAM clock pin is fed one buffer above its nearest register leaf, so
  the macros are clocked 20 to 45 ps ahead of the flops.
- Each scan chain is reordered by leaf net after the tree
  (``flow/scripts/scan_reorder.tcl``), and shift hold is mended at the scan
  inputs only, with the shift SDC, before the functional hold repair.

.. code-block:: text

   Cloned 48 clock gates
   [INFO CTS-0036]  inserted 51 delay buffers
   Scan chain 0: 1726 flops on 241 leaf nets
   Scan chain 7: 456 flops on 48 leaf nets
   Inserted 15 scan hold cells
   [INFO RSZ-0032] Inserted 73 hold buffers.
   Total          6190539        767401           12.40%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 582704 um

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - First pass
     - Second pass
   * - Register arrivals, clk_core at SS
     -
     - 455.5 to 606.2 ps
     - 446.6 to 526.2 ps, mean 483.0
   * - Mean arrival, clk_axi at SS
     - matched to clk_core
     - 520.0 ps
     - 484.1 ps
   * - Port registers from their mean
     - 30 ps at every corner
     - 45.5 ps at SS
     - 28.6 ps at SS, 23.1 ps at FF (clk_axi 5.2 and 4.6)
   * - SRAM clock pins at SS
     - ahead of the flops
     - 10 to 55 ps late
     - 19.7 to 44.6 ps early
   * - Register clock-pin slew at SS
     - 60 ps at TT
     - 148.7 ps at TT
     - 65.3 ps worst, 10 pins over 60 ps (TT not loaded in the flow)
   * - Hold cells after the tree
     -
     - 15,712
     - 88 (15 scan, 73 functional)
   * - Setup at SS after repair
     - 0
     - -30.6 ps
     - -39.9 ps, 56 endpoints
   * - Hold at FF after repair (10 ps margin)
     - 0
     - -21.5 ps
     - +10.5 ps
   * - After global route: setup at SS, hold at FF
     - 0
     - -31.1 ps, -70.1 ps
     - -40.9 ps, -7.9 ps
   * - Global-route overflow
     - 0
     - 0
     - 0

The figures use placement parasitics after the tree and global-route
parasitics after routing. The worst setup paths were the accumulator's
sum select into its lane add (-39.9 ps, about 20 endpoints) and
``result_ready`` into the result slice (-24.2 ps, about 30 endpoints), which
led to the RTL change of d64f9f9.
