Rounded magnitude: patch and functional ECO
===========================================

This record covers the patch that makes the magnitude unit round half up,
its tests, and the functional ECO that puts it into the routed layouts of
both released revisions as ``pnm_round`` and ``pnm_eco_round``. The method
is in ``eco/README.rst`` (Rounded-magnitude revisions); the rules and their
bias in the specification (Magnitude).

Shift path before the patch
---------------------------

The slack of the paths from ``cfg_mag_shift`` to ``mag_power`` was read on
the base's final layout with the parasitics of its slow view, before the RTL
patch was written (``eco/shift_paths.tcl``, report
``build/round/shift_paths/pnm.rpt``)::

   Endpoint                              Delay  Delay  Slack
   u_mag.mag_power[1]$_SDFFCE_PP1P_/D (SDFHx1_ASAP7_75t_L) 1296.2 1217.3   78.9 (MET)
   u_mag.mag_power[12]$_SDFFCE_PP1P_/D (SDFHx1_ASAP7_75t_L) 1295.6 1210.8   84.8 (MET)

The worst path launches at 529.3 ps (``clk_axi`` tree) and is captured at
1,346.0 ps less 30 ps of uncertainty (``clk_core`` tree at 405.0 ps), so the
trees alone take 124 ps of the period. Of its 610 ps of data delay, three
wire repeaters from the west end take 227 ps and nine gates of the shift and
limit the rest. The rounding increment adds a carry over 24 bits (about 5
levels of prefix logic and an XOR, 100 to 150 ps at SS) to the shift and
limit, more than the 78.9 ps left. The patch therefore registers MAG_SHIFT
in four ``clk_core`` flops beside the unit, which also takes the wire and
the tree offset off the increment's path.

Patch and tests
---------------

``make round-src`` applies ``eco/round.patch`` to copies of ``rtl/``,
``model/`` and ``tb/``. The patched model's self-test measures the mean
error of averaged bins on noise (256 spectra, 68 LSB rms at the input, mean
bin 1.702 LSB at s = 7), against the exact power::

   truncating -0.4428 LSB (expected -0.4425), rounding -0.0029 LSB (expected -0.0031, bound 0.0045)

The bound is the expectation for Gaussian integer components plus five
standard errors (0.00028 LSB). The generated cases hold every special value
that the bench must see, and the generator stops if a case set loses them:

.. list-table::
   :header-rows: 1
   :widths: 40 20 10 30

   * - Value
     - Case
     - s
     - Bins
   * - Dropped bits exactly one half
     - ``round7``, ``round15``, ``impulse``, ``fullscale``
     - 7, 15, 6, 3
     - 208, 32, 1,792, 1,493
   * - s = 0
     - ``noise``, ``clamp``
     - 0
     - every bin
   * - s = 15
     - ``round15``
     - 15
     - 12,364 rounded up
   * - Rounds up to 2^24 and is limited
     - ``limit``
     - 6
     - 28

The patched bench adds ``+test=round``: the three new cases at one spectrum
an average and averages of 3 and 2, then a SCALE write in the middle of
frame 2 of 6, in both directions between s = 7 and 15. Frame 0 must match
the old setting, frames 3 to 5 the new one, and each bin of frames 1 and 2
either.
The bench takes at most 12 runs, so the patched design file runs these
checks after the four hazard checks of the frozen bench, in one run
(``+test=hazards_round``). ``+test=round`` runs them alone.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Run
     - Result
   * - Patched bench on the patched copy (``make round-bench``)
     - 12 of 12 runs pass
   * - Patched bench on the frozen RTL (``make round-bench-frozen``)
     - 6 of 12 runs fail, as they must: ``average``, ``rxmer``, ``drain``,
       ``resets``, ``overflow`` and ``round`` (first line of ``average``:
       "average 0 beat 155 lane 2 (bin 2916): expected 00000020, got
       0000001f", case tones, s = 7). The runs that pass use s = 0 or
       check the histogram.
   * - Coverage on the patched copy (``signoff``)
     - 98.2% of lines, 97.7% of branches
   * - Mutants on the patched copy (``signoff``)
     - 29 of 30 and 19 of 20 caught
   * - Random starts on the patched copy (``checks/random_start.sh``)
     - 48 runs pass (12 runs x 3 random starts and all ones); the planted
       histogram fault is caught
   * - Four-state reset check on the patched copy (``checks/xprop.sh``)
     - passes

The two surviving mutants cannot be caught by a test within the
interface's rules. In ``pnm_fft_twiddle.sv`` bit 5 of -cos stuck at 0 in the
third group's twiddle changes nothing, since the only exponent of that
twiddle in its fourth quadrant is 49, whose value (-32,610) already has bit
5 at 0. In ``pnm_mag.sv`` a lost reset of ``stage_valid`` is flushed by the
FFT's cleared output valid within 3 of the 16 cycles of the shortest core
reset, while the accumulator is held in reset. No rounding mutant was
drawn, so five were made by hand in scratch copies (limit removed, wrong
rounding bit, a 1 added at s = 0, bit 14 dropped from the rounding select,
ties rounded down), and the bench caught each.

Changed registers and cones
---------------------------

``eco/round_registers.py`` compared the next-state function of every
register of the frozen and the patched RTL with Yosys: 58,341 points, 58,165
proven equal and 176 not. The 176 are the 24 bits of ``u_mag.mag_power``
under each of the six names that its wires carry through the hierarchy, and
the 32 bits of the wire ``u_mag.power_shifted``. ``u_mag.shift_core`` is
added and no register is removed. ``eco/round_cones.py`` took the cones of
the 24 ``mag_power`` flops and the four new flops from the patched
synthesis: 349 gates. Two synthesis runs of the patched copy gave the same
netlist.

First functional ECO on the base
--------------------------------

The first ECO on ``build/flow/7_eco.odb`` traced 235 gates behind the 24
``mag_power`` flops, added the 349 gates of the new cone and the four
``shift_core`` flops (on the ungated leaf ``clknet_leaf_107_clk_core_regs``,
stitched ahead of ``u_acc.u_rxmer.stage1_lane[1]``), and removed 223 old
gates; 12 still drive other logic. The repair after the edits saw 10
endpoints at -5.6 ps and mended them with one Vt swap, since the new nets had
no parasitics and were timed with pin loads alone.

Two route sessions of 24 and 22 minutes (31 GB) routed the changed nets. The
first left three router markers, and the four nets they named were routed
again in the second. The flow's route step then stopped, because the
router's repair passes had also re-wired 25 nets that the ECO did not change,
among them four clock nets, all beside the new cone::

   Error: eco.tcl, 621 The ECO route changed the wires of 25 nets that the ECO did not change:
   _001694_ _001697_ ... clknet_2_2_0_clk_core_regs clknet_3_5_0_clk_core_regs ...

``eco/round_route.tcl`` is therefore the route step of the rounded revisions:
the flow's step, which still refuses any re-wired net whose pins lie away
from the ECO's cells (10 um round them), and which lists the others in
``7_eco_rewired.txt`` as changed nets. The 25 nets lay within the ECO's area
(344 to 372 um by 13.5 to 48.6 um) and were accepted. Extracted, the layout
missed setup by 229.9 ps at SS on 24 endpoints, all ``mag_power``::

   Startpoint: u_mag.shift_core[0]$_DFF_P_
   Endpoint: u_mag.mag_power[19]$_SDFFCE_PP1P_
   461.3  launch clock      531.9  shift_core QN
   1528.2 data arrival      1298.3 data required     -229.9 slack (VIOLATED)

The path runs through 27 gates: buffers of the shift, the shift's muxes, then
nine ``AND3x1`` and ``AND2x2`` gates in a row that ABC made of the
increment's carry, each 40 to 60 ps at SS with slews of 50 to 70 ps. With
pin loads alone the same gates had timed about 220 ps faster. Two changes
follow:

- ``eco/round_edits.tcl`` gives every net that a new cell drives the
  capacitance of a wire as long as its pins' half-perimeter (0.19 fF/um), so
  that the repair after the edits sees the cone's loads. With it the repair
  saw -34.1 ps on 10 endpoints before its moves.
- A second round of the flow's ECO stage, without edits, repairs setup, hold
  and slew on the extracted layout of the first and routes what it changes
  (``timing/`` in the revision's folder), as the base's own routed ECO
  does.

With the estimated wire loads the first ECO was made again. Its repair saw
-34.1 ps on 10 endpoints and mended them with 7 resizes (3 up, 4 Vt swaps)
on the new cells. The same edits came out (349 gates and 4 flops added, 223
gates removed, 395 nets changed). Routing took two sessions of 28 and 27
minutes; the first left four markers, whose nets the second routed again.
The router re-wired 125 nets that the ECO did not change, all within the
ECO's area, and ``eco/round_route.tcl`` accepted them. Extracted, setup at
SS missed by 188.7 ps on the same 24 endpoints; hold, the fast corner and
shift mode were met (hold +17.8 ps at SS, +5.2 ps at FF)::

   After the ECO
   Functional mode
   Worst setup slack slow: -188.7 ps, 24 failing endpoints
   Worst hold slack slow: 17.8 ps, 0 failing endpoints
   Worst setup slack fast: 273.1 ps, 0 failing endpoints
   Worst hold slack fast: 5.2 ps, 0 failing endpoints

Timing round
------------

The second round started with a whole global route of the first round's
output (``eco/round_guides.tcl``, about a minute) and extracted it
(-188.7 ps, as above). Its repair resized 9 gates in its first 10 moves and
reached -123.7 ps, then stopped on a net of the new cone::

   [ERROR RSZ-0074] Failed to build tree from global routes for pin 'eco_round_292/Y'
   and net 'eco_round_n292' at grid (357675, 28785): found route to 2 pins, expected 10

The same stop came without the whole global route, so the guides are not its
cause; the repair's buffering move cannot rebuild that 10-pin net from the
incremental global route.

Two trials on the same database, in a scratch folder and not part of the
flow, gave the same stop after the same 9 resizes: a sizing-only repair
(``repair_timing -skip_buffering``) ahead of the stage's own, and a repair
with the incremental global route ended first. The repair therefore rebuilds
the resized gates' nets from the global router's routes whatever the moves,
and the 10-pin net of ``eco_round_292`` cannot be rebuilt from them.

What stands and what is next
----------------------------

``pnm_round`` is routed but not signed off: setup at SS is 188.7 ps short on
the 24 ``mag_power`` endpoints. ``pnm_eco_round`` was taken to its ECO's
repair (the same edits: 349 gates and 4 flops added, 223 gates removed) and
not routed, since it would meet the same path. Neither revision was judged
by ``signoff``. The next steps:

- Give the increment a shallower structure than nine AND gates in a row:
  synthesis maps the cone against the whole period without the wires or the
  tree's offsets, so it trades depth for area there. A cone that meets the
  path on the extracted layout, still proved by ``equiv`` against the
  patched synthesis, or the rounding constant added one stage earlier (the
  stage into ``power_full`` had +43.0 ps at SS on the base), are the
  candidates.
- Make the timing round's repair work on the routed cone (RSZ-0074 above).
- Then route ``pnm_eco_round``, sign off both, ``make record`` for their
  rows, and ``make release``.

CI with the rounded revisions' steps (``.ci/run`` on a clean clone of commit
9a500ab, beside a route session of ``pnm_round``): 13 steps passed in
1,615 s, among them the copy's lock, design and bench under ``signoff``
and ``signoff run --early`` of all four revisions on the base's placement.

Cone mapped for its path
------------------------

The whole synthesis maps every path against the 941 ps period, with no wire
and no clock offset, so the rounding path looked short to it and it traded
depth for area. ``eco/round_cone_synth.tcl`` maps the patched magnitude unit
alone with the base's synthesis steps and a delay target of 300 ps, and its
cones of the 24 ``mag_power`` flops replace those of the whole synthesis
(354 gates with the four flops' inverters, against 349). ``equiv`` proves the
result against the whole patched synthesis, as for any other cone.

The third ECO on the base's database made the same edits with these cones:
354 gates and 4 flops added, 223 gates removed, 400 nets changed. Its repair
found no setup violation with the estimated wire loads. The first route
session (25 minutes) left seven markers, one of them between
``scan_en_tree_net_0_594`` and a VSS rail, and the flow's step stopped on
the supply net, which has no routed wire (``A router marker names VSS, which
has no wire``). ``eco/round_route.tcl`` now routes a marker's signal nets
again in the next session and skips the supply net. For this run the
saved database of that session was given the same treatment by a scratch
script, with pin-area guides for the five nets, instead of routing the
first session again; a clean run takes the new step in its first session.
The second session (25 minutes) routed the five nets with no violation. The
router re-wired 67 nets that the ECO did not change, all within the ECO's
area, and setup was met::

   After the ECO
   Functional mode
   Worst setup slack slow: 2.9 ps, 0 failing endpoints
   Worst hold slack slow: 17.9 ps, 0 failing endpoints
   Worst setup slack fast: 273.1 ps, 0 failing endpoints
   Worst hold slack fast: 5.2 ps, 0 failing endpoints

The worst setup path is the base's own (+2.9 ps at SS in release 1.0.1).

Sign-off of pnm_round
---------------------

The timing round found nothing to repair (0 cells, 0 nets) and routed
nothing. ``make pnm_round`` then filled, streamed and wrote the views, and
``signoff run signoff/pnm_round.toml --record`` judged the revision (its
stages up to the first route were run by hand with the same commands, and
the stamps renewed, as the record above says; a whole run from an empty
``build/`` is still to come)::

   PASS  frozen       6 of 6 items passed        (358 added, 223 removed, 0 resized, 0 moved; 679 nets rerouted)
   PASS  equiv        6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   PASS  slack        36 of 36 items passed      (setup +2.9 ps SS, +195.6 ps TT; hold +18.3 ps SS, +11.5 ps TT, +5.2 ps FF)
   PASS  ir           2 of 2 items passed        (1.65% VDD, 1.55% VSS)
   PASS  drc          3 of 3 items passed        (72,656 markers in stock classes only)
   PASS  goals        4 of 4 items passed        (round_changed_cells 581, at most 1,500)
   SIGNOFF PASS pnm_round: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``--record`` wrote the revision's 15 figures to ``runs/signoff.csv``. The
project's checks (``checks/final_checks.sh round``) all passed: the
four-state reset check and 48 random-start runs on the patched copy, flop
and macro places against the start, the exception list equal to the ECO's,
581 changed cells (358 added, 223 removed) by ``checks/change_count.tcl``,
SLVT 9.10% of 87,640 cells, scan shift through all 8 chains of the final
netlist, and the clock-tree check at SS, TT and FF in both modes.

The paths of DR-17 on the final layout, with its slow view's parasitics
(``make round-shift-paths``, report ``build/round/shift_paths/pnm_round.rpt``)::

   u_mag.shift_core[2]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1292.2  875.0  417.2 (MET)    from cfg_mag_shift
   u_mag.mag_power[21]$_SDFFCE_PP1P_/D (SDFHx1_ASAP7_75t_L) 1303.6 1156.5  147.0 (MET)    into mag_power

``pnm_eco_round`` was not built past its first ECO's repair with the earlier
cones, since its routes could not run beside this sign-off in 47 GB; it is
left for the next run.

.. image:: pnm_round_final.png
   :width: 640
   :alt: Floorplan of pnm_round with the ECO's cells in orange beside the first accumulator bank

The floorplan of ``pnm_round`` from its final database, drawn by the steps
of ``make round-pictures``: the 358 cells that its start lacks are orange,
west of the first accumulator bank, where the magnitude unit's flops stand.
