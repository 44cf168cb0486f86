ECO revision
============

The ECO revision ``pnm_eco`` is the base layout with two late changes from
the neighbours. The front end adds a decimation stage, so the sample inputs
arrive later, and the capture DMA moves from the east end to the west third
of the south edge. The function, the clock tree, every flop and macro and
every other pin stay as they are in the routed base. The revision is a
script on the base's routed database, and the base's RTL and scripts are
not touched.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Ports
     - Base
     - Revision
     - Edge in the revision
   * - ``sample_valid``, ``sample_i``, ``sample_q`` (input delay)
     - 40%
     - 52%
     - north, unchanged
   * - ``result_valid``, ``result_data``, ``result_last`` (output delay)
     - 40%
     - 50%
     - south, west third
   * - ``result_ready`` (input delay)
     - 40%
     - 50%
     - south, west third

The budgets are shares of the ``clk_core`` period in functional mode. Shift
mode keeps its budgets.

Building it
-----------

The rules are in ``eco/eco.mk``, which the top Makefile includes after the
flow's own. Everything goes to ``build/eco``.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Command
     - What it does
   * - ``make eco-route``
     - Copies the database that the base's final stage reads (its routed
       timing ECO ``7_eco.odb``) to ``build/eco/route``, patches
       copies of both SDC files with ``eco/pnm_func.sdc.patch`` and
       ``eco/pnm_shift.sdc.patch``, runs the flow's ECO stage with
       ``eco/pnm_eco.tcl`` as its edits (``build/eco/route``), then a
       timing round of the same stage on that routed result, after a whole
       global route (``eco/round_guides.tcl``), with
       ``eco/pnm_eco_timing.tcl`` as its edits: each result output below
       ``ECO_OUTPUT_MARGIN`` (15 ps) at SS gets its register's other loads
       behind a buffer and its chain routed again on M4 and M5
       (``build/eco/timing``)
   * - ``make eco-final``, ``make eco-views``
     - Fill, GDS and the hand-off views of the revision, with the flow's own
       final and view scripts
   * - ``make eco-signoff``
     - ``signoff run signoff/pnm_eco.toml``, then the placement check of
       flops and macros, the SLVT share and the scan shift simulation on the
       revision

Each step reruns when the content of its inputs changes. A patch that no
longer applies exactly stops the build.

The edits
---------

``eco/pnm_eco.tcl`` finds everything by query. It moves the 131 result pins,
in bit order, to the easternmost slots of the south edge's west third, on
the layer, size and every-second-track pattern of the base's RxMER pins.
Each of the 130 outputs then gets a chain of repeaters from its port
buffer, which stays beside its register at the east end, down to the buffer
lane that the floorplan keeps along the south edge and along it to the pin.
``result_ready`` gets a chain from its pin to the result slice, whose last
repeater drives the slice's gates. Every buffer and hold cell that the base
put on it behind the old pin is taken off, and the gates on its way to the
slice's clock gates are cloned, sized up and moved (Repeater plan).

The script lists every net it changed in ``eco_touched_nets``, so that the
ECO stage removes their wires, and prints every cell it adds, clones,
resizes, moves or removes. New cells stand at their planned points, and the
ECO stage legalizes them.

The ECO stage reads the extracted parasitics before the edits, so a new
net would have none and a changed net would keep its old route's. At its
end the script therefore estimates every net from placement and reads, for
each corner, one SPEF that holds the extracted sections of the unchanged
nets and the estimated sections of the changed ones (the timer replaces a
corner's parasitics at each read). The repair then times the new nets with
wires and estimates each net that it changes itself. The estimate uses the
platform's wire RC (32 ohm/um), so it is pessimistic for a net routed on M4
or above. The repeaters, ``result_ready``'s chain nets and the gates on the
chain's last net are dont_touch, and the stage frees them after
legalization; the other enable gates and the outputs' chains are the
repair's.

Repeater plan
-------------

The plan takes the platform's wire RC and the SS Liberty of the cells.
Global routing puts the lane's nets on M2 and M4, so both are planned for.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Outputs
     - ``result_ready``
   * - Path length, port buffer or pin to the far end
     - 330 to 373 um
     - 355 um
   * - Cell
     - ``BUFx6f_ASAP7_75t_SL``
     - ``BUFx12f_ASAP7_75t_SL``
   * - Cell at SS: intrinsic delay, drive, input
     - 15.5 ps, 0.73 kohm, 1.2 fF
     - 15.9 ps, 0.38 kohm, 2.3 fF
   * - Wire: M2, M4 (per um)
     - 46.2 and 20.3 ohm, 0.185 and 0.189 fF
     - same
   * - Stage of 90 um: M2, M4
     - 56 ps, 41 ps
     - 54 ps, 37 ps
   * - Longest spacing
     - 100 um
     - 100 um
   * - Repeaters a net
     - 4 (83 to 93 um apart)
     - 4 (89 um apart)
   * - Budget for the repeated wire
     - 0.79 ps/um
     - 0.51 ps/um

A stage is the cell's delay into the next segment and that segment's Elmore
delay (0.69 RC). The spacing is near the optimum of both cells on both
layers, so a shorter one would add cells and save little.

An output has 941 - 470.5 - 30 = 440.5 ps from the registers' mean clock
arrival to its pin. The register's clock to QN and its inverter take about
130 ps, which leaves (440.5 - 130) / 1.05 = 296 ps after the 5% derate for
at most 373 um. All on M2 the chain takes 373 x 0.62 = 231 ps. The old port
buffer gets the repeaters' size, since it drives the first segment. In
the third routed round the outputs stayed on M2 and the worst,
``result_data[123]``, met its budget by 11.7 ps at SS on the stage's own
extraction (its four repeaters and their wire 310 ps).

``result_ready`` has the same 470.5 ps input delay, but it also enables the
result slice's clock gates, whose clock arrives 135.5 ps before the
registers' mean at SS (base, extracted timing); with their 58.3 ps of setup
and 30 ps of uncertainty, 246.6 ps are left from the pin. In the base, the
hold cell and the port buffer at the old pin took 101.4 and 45.6 ps of
that, and the gates of the slice's enable (``AOI21x1``, ``AO21x1``,
``INVx2`` driving five clock gates 12 to 60 um apart) 119 ps. The revision
therefore:

- takes off every buffer and hold cell that ``result_ready`` reaches
  through buffers alone (the port buffer and the hold cells behind it),
  since the new route is far longer than the hold delay they gave (input
  delay 0 at the minimum), and the buffers inside the enable cones;
- finds the cones of the slice's clock-gate enables: the gates on a path
  from ``result_ready`` to a clock gate's ``ENA`` within four gates,
  buffers not counted. A cone gate that also feeds other logic (the
  registers' next-state logic beside the old pin), or a gate that stays in
  place for such logic, gets a clone that serves the enables alone and
  reads the clones in front of it; the original keeps its place and its
  other loads. In the mended RTL's base the ``AOI21``, ``AO21`` and ``INV``
  of one enable are cloned, and the ``OR4`` and ``INV`` of the other serve
  the enables alone;
- makes every enable gate SLVT, an x1 gate x2 where the library has one,
  and an inverter that drives the enables ``INVx4`` for up to four clock
  gates and ``INVx6`` for more;
- moves each enable gate to the centroid of the clock gates it reaches,
  since in the base they stand beside the old pin, up to 60 um from the
  clock gates;
- runs the chain in the middle row of the first gap of over 1 um between M6
  straps above the lane (y 6.9 um on the mended RTL's base), not in the
  lane, which lies under the lowest pair of M6 straps: there a repeater's
  pin had no M6 track above it, and in the third layout on the mended base
  the router took three of the chain's four nets along M4 despite their M6
  guides;
- routes the chain's four nets on M6 (horizontal) and M7 (vertical). The
  global router puts the lane's nets on M2, where the chain would take
  about 0.60 ps/um. The ECO stage moves the chain's guides up after global
  routing, with a stack of guides at each pin, and widens them by 2.7 um,
  half the M6 strap pitch, so that they hold free tracks between the power
  straps.

With the gates at about 50 ps and the pin's first repeater at about 16 ps,
the 355 um may take (246.6 - 66) / 355 = 0.51 ps/um. The plan was first
made with M4 and M5 (about 0.41 ps/um estimated). In that round
(``runs/eco.rst``, second routed round) the chain took 0.51 ps/um there,
the ``OR4x2`` 51.9 ps and the inverter's wire to the distant clock gates 23
ps, and ``result_ready`` missed by 35.9 ps. M6 and M7 have about 0.6 times
M4's resistance. In the third round the chain took 110.3 ps from the pin to
its last repeater's output (0.31 ps/um), and ``result_ready`` met the slice's
clock gates by 9.0 ps at SS on the stage's own extraction.

Cell count
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Change
     - Cells
   * - Repeaters added (130 x 4 + 4)
     - 524
   * - Port buffers resized
     - 130
   * - Enable gates cloned (mended RTL's base)
     - 3
   * - Enable gates resized and moved (mended RTL's base)
     - 2
   * - Buffers and hold cells removed (mended RTL's base: the port buffer,
       one hold cell, two buffers inside an enable cone)
     - 4
   * - Buffer added by the timing round (``result_valid``'s register
       output)
     - 1
   * - Limit of the specification
     - 1,500

The ECO stage's repairs add, resize and remove a few more (runs/mends.rst);
the sign-off's goal ``eco_changed_cells`` counts them all. The resized
cells may also move in legalization. All new and resized cells are SLVT,
which adds less than one point to the SLVT share.

Sign-off
--------

``signoff/pnm_eco.toml`` includes ``signoff/pnm_eco.limits.toml`` first and
the base's locked limits after it, so the revision's port entries bind. Its
``[frozen]`` table starts from ``build/eco/route/7_route.odb`` and keeps the
logic, the clock tree, the outline and every pin but the result pins. The
goal ``eco_changed_cells`` adds the cells added, resized and moved, and must
be at most 1,500. ``checks/frozen_places.tcl`` holds every flop, latch and
macro to its place in the start. To judge a trial layout, give the folder
that holds its ``8_final.odb``, SDC files and ``route/7_route.odb``:

.. code-block:: sh

   signoff run signoff/pnm_eco.toml -D build=FOLDER --only frozen

Rounded-magnitude revisions
===========================

``pnm_round`` and ``pnm_eco_round`` carry the block's first change of
function after the netlist freeze: the magnitude unit rounds half up before
its limit instead of truncating (specification, Magnitude). ``pnm_round``
is the change on the database that the base's final stage reads
(``build/flow/7_eco.odb``), ``pnm_eco_round`` the same change on the one
that the ECO revision's final stage reads (``build/eco/7_route.odb``).
``pnm`` and ``pnm_eco`` stay as released, and are built and signed off by
the same targets.

The patch
---------

``eco/round.patch`` changes the frozen RTL, the reference model, the case
generator and the testbench. ``make round-src`` copies ``rtl/``, ``model/``
and ``tb/`` to ``build/round/src``, applies the patch with no fuzz, runs the
patched model's self-test and writes its cases under
``build/round/src/tests/cases``. A frozen file that no longer matches the
patch stops the build there. ``eco/round_design.json`` names the copy, and
the patched bench reads its cases through ``+cases=``. Both revisions use
the copy and one synthesis of it, with the base's synthesis script and
settings (``build/round/1_synth.v``).

The change in ``pnm_mag`` selects the highest dropped bit beside the shift
and adds it as a 25-bit increment ahead of the limit. It also registers
MAG_SHIFT in four ``clk_core`` flops beside the unit (``u_mag.shift_core``):
on the base's extracted layout the cross-clock path from ``cfg_mag_shift``
to ``mag_power`` had +78.9 ps at SS, which the increment does not fit
(``runs/round.rst``).

The edits
---------

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Step
     - What it does
   * - ``eco/round_registers.py``
     - Reads the frozen and the patched RTL with Yosys, turns every register
       into a free input and a next-state output, and proves each next-state
       function equal between the two. The ones left unproven are the
       changed registers; registers that only the patched RTL has are
       added. Output: ``build/round/registers.txt``
   * - ``eco/round_cone_synth.tcl``
     - Maps the patched magnitude unit alone with the base's synthesis steps
       and a delay target of 300 ps (``ROUND_CONE_DELAY``). The whole
       synthesis maps every path against the 941 ps period without wires or
       the trees' offsets, and made the rounding increment nine gates in a
       row that missed setup by 188.7 ps after routing (``runs/round.rst``).
       Output: ``build/round/pnm_mag.json``
   * - ``eco/round_cones.py``
     - Takes the fan-in cones of the changed registers' data pins from the
       unit mapped alone, and those of the added registers from the patched
       synthesis, up to register, macro and port outputs, with every leaf
       checked against the patched synthesis's names and kinds. Output:
       ``build/round/cones.json``
   * - ``eco/round_edits.tcl``
     - The edits of the flow's ECO stage on the start database. It traces
       the old cone back from the changed registers, adds the new
       registers as scan flops on the nearest ungated ``clk_core`` leaf and
       stitches them into that leaf's chain, copies the new cone's gates and
       nets in, joins the registers' data pins to it, removes the old
       gates that then drive nothing, and places the new cells next to what
       they connect to. A leaf that the old cone read through buffers is
       read at the buffer nearest to the unit, so no new wire crosses the
       die. It writes the list of removed gates and added registers to
       ``route/7_round_edits.txt``
   * - Flow's ECO stage (``flow/scripts/eco.tcl``)
     - Extraction of the start, the edits, setup, hold and slew repair on
       extracted parasitics with every other cell locked (the new nets with
       an estimated wire load), and routing of the changed nets only, each in
       a session of its own, as for the ECO revision. The route sessions run
       ``eco/round_route.tcl``, which also accepts nets that the router
       re-wired inside the ECO's area and lists them
   * - Timing round
     - The same stage without edits on the extracted result, after a whole
       global route has given every net its guides again
       (``eco/round_guides.tcl``)

Every object is found by query, so the same script serves both start
databases. ``make pnm_round`` and ``make pnm_eco_round`` build each
revision to its views under ``build/round/LEVEL``, and
``make LEVEL-timing-reports`` writes its timing reports.

Sign-off
--------

``signoff/pnm_round.toml`` includes ``signoff/pnm_round.limits.toml`` and
the base's locked limits; ``signoff/pnm_eco_round.toml`` puts the ECO
revision's limits ahead of those, so its port entries bind. ``files.synth``
is the patched synthesis and the design is the patched copy, so ``equiv``
and ``rtl`` prove the new function. The ``[frozen]`` table of each keeps the
clock tree, the placement of every start cell, every pin with its edge and
order, and the outline against the revision's start. Its exceptions are the
removed gates and the added registers, written by
``eco/round_exceptions.py --write`` from the ECO's list; the revision's
final checks fail if the two differ. The goal ``round_changed_cells`` adds
the cells added, removed, resized and moved against the start and must be
at most 1,500; ``checks/change_count.tcl`` counts the same from the two
databases, each cell once, and for ``pnm_eco_round`` also reports the total
against the base.
