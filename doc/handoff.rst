Carnation-CP hand-off views
===========================

Chip integration takes ``carnation_cp`` as a hard block: an L-shaped
outline of 204.174 by 186.3 um with the north-east quarter from
(139.536, 93.42) um left to the fetch unit, two supply domains and 852
signal pins. One layout serves two speed grades, ``core_clk`` at 1.2 GHz
(833 ps) and at 1.1 GHz (909 ps). ``make handoff`` writes the views below
from the final routed database into ``handoff/`` beside it, and ``make
check_handoff`` holds the timing models, the constraints and the abstract to
the block they stand for.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - file
     - content
   * - ``carnation_cp.odb``
     - the final routed database, in the layout tool's own format (the
       final DEF holds the same layout for other tools)
   * - ``carnation_cp.gds``
     - the merged GDS
   * - ``carnation_cp.lef``
     - the LEF abstract
   * - ``lib/carnation_cp_GRADE_CORNER.lib``
     - timing models of each grade at SS (0.63 V, 100 C), TT (0.70 V, 25 C)
       and FF (0.77 V, 0 C)
   * - ``netlist/carnation_cp.v``
     - the final netlist without supplies
   * - ``netlist/carnation_cp_supplies.v``
     - the final netlist with ``VDD_AON``, ``VDD_SW`` and ``VSS`` as ports
       and every cell's supply pins connected
   * - ``spef/carnation_cp.spef``
     - parasitics of the routed block
   * - ``sdc/carnation_cp_GRADE_MODE_CORNER.sdc``
     - constraints of the ``func`` and ``off`` modes of each grade at each
       corner, each complete in itself
   * - ``sdc/carnation_cp_shift_CORNER.sdc``
     - constraints of the ``shift`` mode at each corner, for both grades
   * - ``carnation_cp.upf``
     - the power intent, as the block was signed off with it

Taps and fill are left out of both netlists. The SRAMs (``fakeram_256x64``,
``fakeregfile_128x64`` and ``fakeram7_256x32``) have no layout in the kit, so
the GDS holds them as empty cells of their names, which integration fills
with the memories' own layout.

Both netlists and the layout also hold 831 spare cells for metal-only ECOs,
in 63 islands named ``u_sw.u_spare_*`` and ``u_aon.u_spare_*``, each in its
own domain. Their inputs are tied, their outputs are left open, and the
spare flops appear as unclocked registers. The integration notes (Spare
cells) give the mix and the places.

Speed grades
------------

The layout, the abstract, both netlists, the SPEF and the UPF are written
once and serve both grades. The timing models and the ``func`` and ``off``
constraints are written for each grade, with the grade in the file name,
and each of the files below exists for ``CORNER`` ``ss``, ``tt`` and ``ff``:

.. list-table::
   :header-rows: 1
   :widths: 12 10 34 44

   * - grade
     - ``core_clk``
     - timing models
     - constraints
   * - ``1200mhz``
     - 833 ps
     - ``lib/carnation_cp_1200mhz_CORNER.lib``
     - ``sdc/carnation_cp_1200mhz_func_CORNER.sdc``,
       ``sdc/carnation_cp_1200mhz_off_CORNER.sdc``
   * - ``1100mhz``
     - 909 ps
     - ``lib/carnation_cp_1100mhz_CORNER.lib``
     - ``sdc/carnation_cp_1100mhz_func_CORNER.sdc``,
       ``sdc/carnation_cp_1100mhz_off_CORNER.sdc``
   * - both
     -
     -
     - ``sdc/carnation_cp_shift_CORNER.sdc``

A top that runs the block at 1.1 GHz and signs off at SS, for example,
reads ``lib/carnation_cp_1100mhz_ss.lib`` and, for the block alone,
``sdc/carnation_cp_1100mhz_func_ss.sdc``.

The two grades' constraints differ in the core clock's period, in every
bound of one core period and in the bounds between the clocks that are
restated for the budgeted ports (see Constraints). The ``shift`` mode has
its own 10 ns clocks and reads no core period, so its files would be the
same at both grades and are written once.

The two grades' models hold the same arcs, apart from rounding in the
fourth decimal place of a picosecond. Setup, hold, clock to output,
clock insertion and the least period are the block's own delays, and none
of them depends on the core period, which the top sets with its own clock.
We still write a model for each grade, so that each grade's views are
complete, and the library name tells them apart (``carnation_cp_1200mhz_ss``
and ``carnation_cp_1100mhz_ss``). The cell is ``carnation_cp`` in both.

Abstract
--------

The macro's size is the bounding box of the L. Every routing and cut layer
up to M9 is obstructed over the L, as two rectangles, and nothing is
obstructed above M9, so the top can drop vias and bumps onto the supply pins.
The notch is free on every layer, so the fetch unit's wires can reach the
203 pins on the notch's edges from there. The kit's technology LEF defines
no OVERLAP layer (a macro that names one loses all its obstructions in
OpenROAD), so the L is not stated as an overlap shape. A top placer reads the
macro as its whole bounding box and must be allowed to place the fetch unit
in the notch, for instance with an OVERLAP layer in the top's own technology
LEF and the two rectangles above as the macro's overlap shapes.

.. list-table::
   :header-rows: 1

   * - edge
     - layer
     - pins
   * - west
     - M4
     - 149 (AHB, events, power handshake, scan, resets, ``fabric_clk``)
   * - south
     - M5
     - 500 (the ten state buses)
   * - notch, south edge
     - M5
     - 133 (command input and ``core_clk``)
   * - notch, west edge
     - M4
     - 70 (fetch requests)

The supply pins are the M9 straps, where the GPU's bump array lands:

.. list-table::
   :header-rows: 1

   * - pin
     - use
     - M9 straps
   * - ``VDD_AON``
     - power
     - 2 (the west band and the notch band)
   * - ``VDD_SW``
     - power
     - 32
   * - ``VSS``
     - ground
     - 34

The database gives only ``VDD_SW`` and ``VSS`` pins, from the switched grid,
and the ``VSS`` pin there lacks the two 0.5 um straps over the west band. The
abstract and the netlist with supplies take every M9 strap of each net.

Timing models
-------------

Each model was written in a session that held its corner's libraries
alone, the block's parasitics and its grade's functional constraints with
plain budgets and no driving cells, so no port's driver counts into an arc.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - arcs
     - content
   * - setup and hold
     - every input against the clock of the registers it reaches, in tables
       over the clock and data slews
   * - clock to output
     - every output from each clock that launches it, early (the arc with
       ``sdf_cond``) and late, over clock slew and load
   * - clock ports
     - clock tree insertion, least and greatest, minimum pulse width and
       period

The setup and hold arcs carry the block's sign-off derates (5% early and
late on cells and wires, 10% on the SRAMs). The clock-to-output arcs carry
none, and take the top's derates like any cell. With the block's 5% they
give its own arrivals. Clock uncertainty is left to the top. Inputs whose
sign-off bound is a ``set_max_delay`` from the port (the resets, the power
handshake and the chain inputs) have setup arcs against their capturing
clock in place of that bound, which Liberty cannot carry, and no hold arcs,
as the constraints give them none. The top restates those bounds. ``scan_en`` and ``scan_mode`` have no arcs, since the
functional constraints hold them at 0.

Each pin names its supply. Every output and every input that reaches an
always-on cell relates to ``VDD_AON``, which covers the clamped outputs of
the switched domain. The switched inputs relate to ``VDD_SW``: the command
input, ``fetch_req_ready``, the credits, the event pulses, ``core_clk`` and
``scan_in[15:2]``. ``VSS`` is every pin's ground.

Parasitics
----------

The kit's extraction rules hold one model, which sign-off uses at every
corner, so one SPEF serves SS, TT and FF. The timing models were written
from it.

Constraints
-----------

The committed constraints count each port budget from the mean clock
arrival at the registers, through a script of the sign-off tools. The
hand-off files hold the same constraints as the timer evaluated them on the
final layout, one file for each grade, mode and corner (``shift`` once), with
each budget turned into a plain number against the clock port. An input
budget takes the reference register's late arrival for ``-max`` and its
early arrival for ``-min``, and an output budget the early one for ``-max``
and the late one for ``-min``.

The bounds between the clocks ignore clock latency, and a plain budget no
longer shows which part of it is latency, so each bound is restated for the
budgeted ports with their arrival folded in. Input timing then matches the
committed constraints. Output timing loses the clock reconvergence credit
between the launching register and the reference register, so an output's
slack can only fall. On release 1.4's layout it falls by up to 16 ps in
setup and 39 ps in hold, both at SS in ``func``, and no output's slack under
the hand-off files is below +30 ps in setup or +29 ps in hold at any corner
of either grade. The ``shift`` mode has no budget but that of
``fabric_rst_n``.

Check
-----

``make check_handoff`` times the flat block at SS and FF from the same
database with a fresh extraction, under each grade's functional constraints
with ideal drivers and no clock uncertainty, and holds that grade's models
to it. It compares each setup and hold arc at zero slews, each
clock-to-output arc at the constraints' 3 fF load and each clock's insertion
delays, the last two with the block's derates applied, and each clock's
least period with its setup uncertainty. It fails at a difference over
5 ps, at an arc on one side only, or at a pin without the supply named
above. The pulse widths are not compared, and the TT models are read for
their name and supplies only.

Because both grades' models hold the same arcs, the arcs cannot show a model
of one grade copied over the other's. The check therefore also fails where a
model's library name is not ``carnation_cp_GRADE_CORNER`` of its file, where
a grade's constraints clock ``core_clk`` at another period than the grade's
file sets, and where ``lib/`` or ``sdc/`` holds a file that the flow does
not write. ``make handoff`` removes such files, left from an older run.

It times each grade's ``func`` and ``off`` constraints and the ``shift``
constraints at every corner, under the committed files and under the
hand-off files, and fails where an input's slack through its port moves by
more than 0.05 ps or an output's rises by more than that.

It also holds the abstract to the final DEF: the size against the die,
every signal pin's shapes, layer and edge, the supply pins against the M9
straps and the bump feed points of the power grid, the L closed on every
layer up to M9, and the notch free on every layer. A missing file or a line
that it cannot read fails the check.

Release 1.4 for software
------------------------

Release 1.4 changes the AHB-Lite register file and the shadow reads. No port
changed, so the abstract, the pins and the models' pins are those of
release 1.3. The Carnation-CP interface (Always-on registers, Bridge
time-out, Shadow reads over AHB) gives the full rules.

.. list-table::
   :header-rows: 1
   :widths: 10 22 68

   * - address
     - register
     - change
   * - 0x0000
     - ``ID``
     - reads 0x43500002 (revision 2), 0x43500001 in releases 1.0 to 1.3
   * - 0x000C
     - ``IRQ_STATUS``
     - new bits 3 ``BRIDGE_TIMEOUT`` and 4 ``BRIDGE_CLOSED``, cleared by
       writing one
   * - 0x0010
     - ``IRQ_ENABLE``
     - enables for bits 3 and 4
   * - 0x001C
     - ``BRIDGE_STATUS``
     - new, the record of the last recorded time-out: [0] ``OPEN``,
       [1] ``WRITE``, [2] ``TAKEN``, [3] ``REFUSED``, [4] ``DROPPED``
   * - 0x0020
     - ``BRIDGE_TIMEOUT_ADDR``
     - new, ``haddr[15:2]`` of the recorded access

A bridge time-out sets ``BRIDGE_TIMEOUT`` and, when that bit was clear,
records the access with ``OPEN`` set. When the handshake with the core has
closed, ``OPEN`` clears, one outcome bit is set and ``BRIDGE_CLOSED`` is set.
Every ERROR response now drives ``ahb_hrdata`` to zero, so a refused or
timed-out read returns no stale data.

Shadow reads over AHB (0x8000 to 0xBFFF) no longer wait for the state
buses. A read returns the shadow as it stands, without the register writes
still in the splitter. Counted from the ``core_clk`` edge at which the core
takes the read, its acknowledge rises on the sixth edge at the most, so it
never times out behind a consumer that withholds credits. Software that
needs a given write in the answer waits until ``DOORBELL_STATUS`` reads 0
and then until ``POWER_STATUS`` shows the core idle.

Since release 1.3 the bridge time-out is ordinary logic of ``cp_ahb_regs``,
and its flops are on the always-on scan chains like the rest.

Release 1.8 for software and integration
----------------------------------------

A write to the shadow window (0x8000 to 0xBFFF) ends with OKAY and changes
nothing, where releases 1.0 to 1.7 ended it with ERROR. Range writes of one
or a few dwords now leave at one write per cycle from any dword slot of a
beat.

``fabric_rst_n`` is the synchronous reset of the always-on registers and now
has the AHB-Lite inputs' budget, 1.1 ns after the ``fabric_clk`` edge with a
hold check, in every mode. The hand-off SDC carries it, and the timing
models hold its setup and hold arcs against ``fabric_clk``, so the top must
release it from the fabric logic that drives AHB-Lite. Every pin, its place
and its order stay as in release 1.7.

Rectangular derivative
----------------------

From release 1.5 the same block also comes as a rectangle,
``carnation_cp`` built with ``LAYOUT_NAME=rect`` for a GPU whose fetch unit
lies along the whole north side. Its function, registers, ports and timing
arcs are those of the L: the same RTL and the same synthesized netlist, laid
out again. Only the outline, the pins' places and the layout differ, and it
is signed off at the specification's 1.1 GHz only.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - item
     - rectangle
   * - outline
     - 204.174 by 157.14 um, a plain rectangle; the LEF obstructs all of it
       on every layer up to M9
   * - north edge
     - ``fetch_*`` (x 7 to 81 um), then ``core_clk`` and ``cmd_*`` (x 166
       to 202 um), on M5
   * - south edge
     - the ten state buses, bus 0 at the west end, on M5, as on the L
   * - west edge
     - AHB-Lite, events, power handshake, scan, resets and ``fabric_clk``
       on M4, in the L's order
   * - supply pins
     - on M9 as on the L; the bump feed points are
       ``signoff/carnation_cp_rect.sources.toml``
   * - timing models and constraints
     - ``lib/carnation_cp_1100mhz_CORNER.lib``,
       ``sdc/carnation_cp_1100mhz_MODE_CORNER.sdc`` and the shift
       constraints; no 1.2 GHz views
   * - spare cells
     - 948 in 72 islands, 142 of them always-on (18 flops in the west band)

``make handoff LAYOUT_NAME=rect`` writes these views into
``build/carnation_cp_rect/handoff``, under the same file names as the L's, so
the two sets must not share a folder. ``make check_handoff LAYOUT_NAME=rect``
holds them to the rectangle's own layout and bump feed points.

Compact derivative
------------------

From release 1.6 the block also comes as a compact derivative,
``carnation_cp`` built with ``LAYOUT_NAME=rfq``, whose ten state-bus queues
keep their entries in register files. Its function at the ports is the
rectangle's in every cycle, and so are its registers, ports, pin edges and
pin order and its timing arcs. What differs is the queues' storage: each
queue holds 46 bits of its entries in a ``fakeregfile_32x46`` with its two
ports behind their own clock gates, and scan does not reach those rows. It
has 34 macros (the rectangle's 24 and the ten register files) on a smaller
die, and is signed off at the specification's 1.1 GHz only.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - item
     - compact derivative
   * - outline
     - 204.174 by 135.54 um, a plain rectangle; the LEF obstructs all of it
       on every layer up to M9
   * - north edge
     - ``fetch_*`` (x 7 to 81 um), then ``core_clk`` and ``cmd_*`` (x 166
       to 202 um), on M5, as on the rectangle
   * - south edge
     - the ten state buses, bus 0 at the west end, on M5
   * - west edge
     - AHB-Lite, events, power handshake, scan, resets and ``fabric_clk``
       on M4, in the rectangle's order
   * - macros
     - the rectangle's 24 SRAMs and register files, and ten
       ``fakeregfile_32x46`` in a row along the south edge
   * - supply pins
     - on M9; the bump feed points are
       ``signoff/carnation_cp_rfq.sources.toml``
   * - timing models and constraints
     - ``lib/carnation_cp_1100mhz_CORNER.lib``,
       ``sdc/carnation_cp_1100mhz_MODE_CORNER.sdc`` and the shift
       constraints; no 1.2 GHz views
   * - spare cells
     - 662 in 50 islands, 142 of them always-on (18 flops in the west band)

``make handoff LAYOUT_NAME=rfq`` writes these views into
``build/carnation_cp_rfq/handoff`` under the same file names as the other
layouts' views, so no two sets may share a folder. ``make check_handoff
LAYOUT_NAME=rfq`` holds them to the derivative's own layout and bump feed
points.
