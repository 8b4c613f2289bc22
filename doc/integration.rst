Carnation-CP integration notes
==============================

Carnation-CP goes into the GPU as one hard block, ``carnation_cp``, with two
supplies: ``VDD_SW``, which the GPU's power controller switches off when the
graphics queue idles, and ``VDD_AON``, which stays on. The outline is an L of
204.174 by 186.3 um whose north-east quarter, from (139.536, 93.42) um, is
left to the fetch unit. ``make handoff`` writes the views listed in
``doc/handoff.rst`` from the final routed database, and the register map and
protocols are in ``doc/interface.rst``. Coordinates below are in um from the
block's lower-left corner, and figures name the run in ``runs/runs.rst`` that
measured them.

Supplies and bumps
------------------

The block has three supply pins, all on M9, which carries nothing but the
supply straps. M8 and M9 straps are 2.0 um wide, with a strap of each of
``VDD_SW`` and ``VSS`` every 6.0 um over the switched core. ``VDD_AON`` has
one M9 strap down the middle of the west band and a narrow one along the
notch's vertical band, and reaches the south band and the notch's horizontal
band on M8. The GPU's bump array lands on them as follows.

.. list-table::
   :header-rows: 1

   * - pin
     - domain
     - bumps
   * - ``VDD_AON``
     - PD_AON: AHB-Lite registers, doorbell, power sequencer, clamps
     - 4, the column at x 3.8
   * - ``VDD_SW``
     - PD_SW: everything else, the 24 SRAMs among it
     - 6
   * - ``VSS``
     - both
     - 6

The array has a 50 um pitch, with columns at x 3.8, 53.8, 103.8, 153.8 and
203.8 and rows at y 28.3, 78.3, 128.3 and 178.3. The bumps over the notch
belong to the fetch unit. Each bump's 16 um pad feeds every M9 strap of its
net beneath it, and the sign-off fed the nets at exactly those points.

.. list-table::
   :header-rows: 1

   * - row (y)
     - x 3.8
     - x 53.8
     - x 103.8
     - x 153.8
     - x 203.8
   * - 178.3
     - ``VDD_AON``
     - ``VDD_SW``
     - ``VSS``
     - (notch)
     - (notch)
   * - 128.3
     - ``VDD_AON``
     - ``VSS``
     - ``VDD_SW``
     - (notch)
     - (notch)
   * - 78.3
     - ``VDD_AON``
     - ``VDD_SW``
     - ``VSS``
     - ``VDD_SW``
     - ``VSS``
   * - 28.3
     - ``VDD_AON``
     - ``VSS``
     - ``VDD_SW``
     - ``VSS``
     - ``VDD_SW``

Both rails run at 0.7 V. The library has no isolation cells and no level
shifters are needed, so the clamps are plain AND and OR cells on
``VDD_AON``, placed in the always-on bands next to the pins they drive. The
UPF (``constraints/carnation_cp.upf``) states the two domains, the two supply
states and the clamps.

Power and IR drop
~~~~~~~~~~~~~~~~~

The power figure comes from the testbench's workload, simulated on the final
netlist with extracted parasitics at the typical corner, in the higher of
its two windows: the sustained range writes, which draw more than the
window in which range writes and opcode packets take turns. From release
1.7 every SRAM clock pin has a clock gate that opens only in the cycles in
which its port is enabled, so an SRAM draws clock power only when it is
accessed. The SRAM views are placeholders with typical timing only, so each
SRAM counts its own Liberty power plus the specification's estimate (2.0 mW
for each 256x64 or 128x64 macro and 1.2 mW for each 256x32 macro, scaled by
1.2/1.1 at the 1.2 GHz grade). The figures are therefore estimates like the
SRAMs' own. The peak is the sign-off's of release 1.8 (R58), and the other
two windows come from ``make power_windows`` on the same builds (R59):

.. list-table:: Power by window, mW
   :header-rows: 1

   * - window
     - L, 1.2 GHz
     - L, 1.1 GHz
     - rectangle
     - compact derivative
   * - sustained range writes (the peak)
     - 74.5
     - 68.4
     - 68.4
     - 84.0
   * - range writes and opcode packets in turn
     - 69.2
     - 63.5
     - 63.4
     - 80.8
   * - the shadow's clear after a core reset
     - 110.1
     - 101.0
     - 100.8
     - 120.3

The shadow's clear clocks all sixteen banks in each of the 256 cycles after
a core reset, where the sustained window clocks about one, so it draws the
most. It lasts about 0.23 us after every core reset and power-up, and the
specification sets the peak at the sustained workload. The GPU's supply
should still be sized for the clear's current over that time.

The specification allows 3% of static drop per rail at 1.25 times the peak
power. Because static drop scales with current, that is 2.4% at the
measured power. The block's own drop, from the bumps to the cells, was:

.. list-table:: Static drop, VDD_SW / VSS / VDD_AON
   :header-rows: 1

   * - configuration
     - at the peak (R58)
     - in the shadow's clear (R59)
   * - L, 1.2 GHz
     - 0.88 / 0.91 / 0.21%
     - 1.96 / 1.67 / 0.04%
   * - L, 1.1 GHz
     - 0.81 / 0.83 / 0.20%
     - 1.80 / 1.53 / 0.04%
   * - rectangle
     - 0.92 / 0.85 / 0.17%
     - 0.95 / 0.86 / 0.05%
   * - compact derivative
     - 1.41 / 0.88 / 0.13%
     - 1.39 / 0.94 / 0.04%

The drops of the block and of the GPU's grid above it add, so the GPU's
grid and package must keep their share within what 3% leaves at 1.25 times
the peak: 3% less 1.25 times the block's drop, at least 1.2% on every rail
of every configuration (the derivative's ``VDD_SW``).

Power-down and power-up
-----------------------

The power controller and the block follow a four-phase handshake, which
``doc/interface.rst`` gives step by step. In short:

1. The controller raises ``pwr_off_req`` (only while ``pwr_off_ack`` is low).
   The core goes on working and serving doorbells.
2. Once every stage is empty, every credit is back, no doorbell is pending
   and no AHB transfer is in flight, the sequencer commits. It raises
   isolation, asserts the switched reset and sets ``CTRL.ENGINE_HALT``, so
   ``pwr_sw_rst_n`` falls and then ``pwr_off_ack`` rises. If the controller
   drops ``pwr_off_req`` before the commit, the domain stays on.
3. The controller may now switch ``VDD_SW`` off and later on again. A
   doorbell rung at or after the commit raises ``pwr_wake_req``, which stays
   high until the domain is on again.
4. With the rail good, the controller raises ``pwr_rail_good`` and drops
   ``pwr_off_req``. The sequencer holds the switched reset for 16 more
   fabric cycles, releases it (``pwr_sw_rst_n`` rises on the 19th
   ``fabric_clk`` edge), waits until the core reports ready, which takes the
   256-cycle shadow clear, and then drops isolation and ``pwr_off_ack``.
5. Software loads the firmware and the switched registers over AHB, enables
   the ring and clears ``CTRL.ENGINE_HALT``.

The fetch unit and the ten state-bus consumers must be held in reset while
``pwr_sw_rst_n`` or ``core_rst_n`` is low, so that both ends of the credit
and tag protocols restart together. The controller must restart its
handshake, with ``pwr_off_req`` low, whenever ``fabric_rst_n`` is asserted.
``core_clk`` must run during the power-up at 2.5 ns or faster.

Resets
~~~~~~

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - effect
   * - ``core_rst_n``
     - 4 ``core_clk`` and 3 ``fabric_clk`` periods
     - the switched domain, which is ready again 259 ``core_clk`` edges
       after release
   * - ``fabric_rst_n``
     - 4 ``fabric_clk`` periods
     - the always-on domain, and through isolation and the switched reset the
       switched domain too, so firmware must be loaded again
   * - switched reset
     - 16 ``fabric_clk`` periods, applied by the sequencer
     - as ``core_rst_n``, with ``pwr_sw_rst_n`` low throughout

Both reset ports are asserted asynchronously and must be released
synchronously to their own clock, with both clocks running.

Outputs while the switched rail is off
--------------------------------------

Every output of the switched domain passes a clamp on ``VDD_AON``. Isolation
is raised at the commit and dropped at the end of the power-up. At the commit,
``cmd_ready`` and the data outputs fall to their clamp values at the
``fabric_clk`` edge that raises isolation, since the idle core drives
``cmd_ready`` high and the data outputs hold their last values. Every valid is
low then, and ``pwr_sw_rst_n`` falls at the same edge, which resets the fetch
unit and the consumers. The core holds its outputs at the clamp values until
it has seen isolation drop, so no output moves when isolation is released.
The table gives each output from the commit until the rail is good again.

.. list-table::
   :header-rows: 1

   * - output
     - value
   * - ``sbN_valid``, ``sbN_offset``, ``sbN_data``, ``sbN_context``
     - 0
   * - ``cmd_ready``
     - 0
   * - ``fetch_req_valid``, ``fetch_req_addr``, ``fetch_req_dwords``,
       ``fetch_req_tag``
     - 0
   * - ``pwr_off_ack``
     - 1
   * - ``pwr_sw_rst_n``
     - 0
   * - ``pwr_wake_req``
     - 1 after a doorbell rung at or after the commit, else 0
   * - ``ahb_hreadyout``, ``ahb_hresp``, ``ahb_hrdata``, ``ahb_irq``
     - driven by the always-on register file as usual. Switched addresses
       end with ERROR.
   * - ``scan_out``
     - 0 outside scan mode, in every state

Speed grades
------------

From release 1.3 one layout is signed off in two speed grades, ``core_clk``
at 1.2 GHz (833 ps) and at the specification's 1.1 GHz (909 ps), as a binned
part is tested at both. The two grades share the final database, so the LEF
abstract, the pins and their order, the supply grid and the UPF are the
same, and so are ``fabric_clk``, scan shift and the port budgets. The grades
differ in the core period, the power and the timing figures. Release 1.3's
figures come from the sign-off of both grades on one build, run R30.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - figure
     - 1.2 GHz grade
     - 1.1 GHz grade
   * - ``core_clk`` period, ``func`` and ``off`` modes
     - 833 ps
     - 909 ps
   * - port-register skew allowed, every corner
     - 41 ps
     - 45 ps
   * - each SRAM's power estimate for IR analysis (256x64 and 128x64,
       256x32)
     - 2.2 and 1.31 mW
     - 2.0 and 1.2 mW
   * - power in the peak window (release 1.8, R58)
     - 74.5 mW
     - 68.4 mW
   * - worst setup and hold
     - timing table below
     - timing table below

The SRAMs' estimates scale with the clock because their draw is dynamic. At
the 1.2 GHz peak of release 1.8 the static drop on ``VDD_SW`` is 0.88% (VSS
0.91%, ``VDD_AON`` 0.21%), against the 2.4% that the specification's 3% at
1.25 times the peak allows. The 1.1 GHz grade draws less, so the GPU's grid
and package must keep their share within what the 1.2 GHz drop leaves of
that 3%.

``make handoff`` writes the stand-alone SDC and the timing models of both
grades. At the 1.1 GHz grade the core clock and every bound of one core
period read 909 ps instead of 833 ps, and nothing else changes.

Clocks and port budgets
-----------------------

``core_clk`` enters at the notch's inner corner and its tree stays in the
switched domain. ``fabric_clk`` enters on the west edge and its tree stays in
the west band. The clocks are asynchronous to each other, and every crossing
passes a two-flop synchronizer or a handshake that holds its data. Port
budgets count from the mean clock arrival at the port registers, which sit
next to their pins.

.. list-table::
   :header-rows: 1

   * - mode
     - clocks
     - external delays
   * - ``func``
     - ``core_clk`` 833 ps (1.2 GHz grade) or 909 ps (1.1 GHz),
       ``fabric_clk`` 2.5 ns
     - ``cmd_`` and ``fetch_`` 360 ps, state buses and credits 500 ps,
       ``evt_pulse`` 450 ps, AHB-Lite 1.1 ns, in and out, and
       ``fabric_rst_n`` 1.1 ns
   * - ``shift``
     - both at 10 ns, ``scan_mode`` and ``scan_en`` high
     - every port bounded by 5 ns, ``scan_in`` and ``scan_out`` included,
       except ``fabric_rst_n`` at 1.1 ns on ``fabric_clk``
   * - ``off``
     - ``fabric_clk`` 2.5 ns, ``core_clk`` 833 ps or 909 ps as in ``func``,
       the clamps active
     - AHB-Lite and ``fabric_rst_n`` 1.1 ns. The switched domain's inputs
       reach nothing powered and are bounded by one core period.

The core period is the grade's, and the budgets are the same at both grades,
because they are the neighbours' delays and the flight across the GPU.
``fabric_rst_n`` is the synchronous reset of the AHB slave, the doorbell and
the sequencer, so its release is timed like an AHB-Lite input, setup and hold,
and must come from the fabric logic that drives AHB-Lite. ``core_rst_n`` and
the power handshake ports have no budget and are bounded by ``set_max_delay``
alone. ``make handoff`` writes the three modes' SDC with
every budget as a plain number, at each corner.

The block's timing from the sign-off with extracted parasitics and 5% OCV,
for release 1.8 (R58):

.. list-table::
   :header-rows: 1

   * - check
     - L, 1.2 GHz grade
     - L, 1.1 GHz grade
     - rectangle, 1.1 GHz
     - compact derivative, 1.1 GHz
   * - setup at SS, every mode
     - +30.9 ps
     - +106.9 ps
     - +32.2 ps
     - +32.1 ps
   * - hold at FF, every mode
     - +8.7 ps
     - +8.7 ps
     - +9.6 ps
     - +8.4 ps

The 1.2 GHz grade is held to at least +25 ps of setup at SS and +5 ps of hold
at FF in every mode, the margins that release 1.2 kept at 1.1 GHz.

Hold inside a block has read 4 to 6 ps worse in a top's flat timing than
the block alone on this kit, which the hold of +8.4 ps or more in every
configuration covers. Paths into
and out of the SRAMs rest on typical-only views, derated by 10% either way,
and are estimates.

Bridge time-out
~~~~~~~~~~~~~~~

From release 1.2 an AHB access to a switched address waits for the core
only a fixed number of ``fabric_clk`` cycles, which the interface document
gives (Bridge time-out). After that it ends with ERROR, the handshake with
the core finishes in the background, and every switched access ends with
ERROR at once until it has, while the always-on registers answer as usual. A
stopped ``core_clk`` therefore no longer holds the AHB fabric.

From release 1.4 software learns about a time-out and its outcome. The
time-out sets ``IRQ_STATUS.BRIDGE_TIMEOUT`` (bit 3) and records the access in
``BRIDGE_STATUS`` and ``BRIDGE_TIMEOUT_ADDR`` with ``OPEN`` set. When the
handshake has closed, ``BRIDGE_CLOSED`` (bit 4) is set and the record holds
one outcome. An interrupt handler that has both bits enabled works like this:

1. On ``BRIDGE_TIMEOUT``, read the record and clear bit 3. ``OPEN`` still
   stands while the core owes its answer, and clearing bit 3 leaves the
   record alone.
2. On ``BRIDGE_CLOSED``, read the record again and clear bit 4.
3. Act on the outcome. ``TAKEN`` means that the core served the access, so a
   write landed. ``REFUSED`` means that the core answered with an error and
   wrote nothing. ``DROPPED`` means that a core reset or a power-off closed
   the handshake before the core answered, and a write counts as not done.
   Data of a timed-out read is lost in every case.

Only the first time-out after bit 3 was cleared is recorded. A
``fabric_rst_n`` clears the record with every other always-on register, so a
handshake that it cuts leaves no outcome. An ERROR response returns
``ahb_hrdata`` zero from release 1.4 on, and ``ID`` reads 0x43500002, so
software can tell release 1.4 from earlier base layers, which report no
time-out.

``core_clk`` must run at 400 MHz (2.5 ns) or faster whenever the switched
domain is on, which is the limit that the power-up already sets. Down to that
frequency every switched register, the shadow window included, answers
within the time-out with margin (plan, Bridge time-out). Below it a core that
works can be timed out, and software then sees ERROR for accesses that may
still take effect, which the record then shows as ``TAKEN``.

Shadow reads over AHB no longer wait for the command stream's register
writes, so they need no drained state buses and never time out behind a
consumer that withholds credits. A read returns the shadow as it stands,
without the writes still in the splitter. Software that needs a given write
in the answer waits until ``DOORBELL_STATUS`` reads 0 and then until
``POWER_STATUS`` shows the core idle. Each
such read costs the command stream at most one cycle of write rate.

Pins and the notch
------------------

.. list-table::
   :header-rows: 1

   * - edge
     - layer
     - pins
   * - west
     - M4
     - 149: AHB-Lite, events, power handshake, scan, resets, ``fabric_clk``
   * - south
     - M5
     - 500: the ten state buses, bus 0 at the west end
   * - notch, horizontal inner edge
     - M5
     - 133: command input and ``core_clk``
   * - notch, vertical inner edge
     - M4
     - 70: fetch requests

Signals route on M1 to M7 inside the block. The LEF obstructs the L on every
layer up to M9 and leaves the notch free, so the fetch unit's wires reach the
notch pins. The kit's technology LEF has no OVERLAP layer, so a top placer
sees the whole bounding box and must be allowed to place the fetch unit in
the notch.

Scan
----

There are sixteen chains, each within one domain and one clock, so no
lockup latch is needed. Shift is entered with ``scan_mode`` and ``scan_en``
high and both clocks at 100 MHz or slower. In scan mode the isolation
enables and the switched reset are forced inactive, so the chains through
the clamps shift, and ``core_rst_n`` replaces the core's synchronized reset.
ASAP7's scan flop has only an inverted output, so a chain inverts once per
flop. Reset synchronizers are on no chain. In release 1.2 the six flops of the
bridge time-out were spare flops without a scan input, and from release 1.3
they are ordinary flops on the always-on chains.

From release 1.7 each SRAM clock pin has a clock gate whose test pin takes
``scan_en``, as every clock gate of the block does, so the SRAMs are clocked
during shift and shift can write them. Their contents are not kept across a
scan test, as they are not across a power-off. After a scan test the core
must be reset and the firmware loaded again, as after a power-up (Power-down
and power-up).

.. list-table::
   :header-rows: 1

   * - chains
     - domain
     - clock
     - flops each
     - output
   * - 0 and 1
     - PD_AON
     - ``fabric_clk``
     - 79 (R30), 76 in release 1.2
     - as shifted in
   * - 2 to 15
     - PD_SW
     - ``core_clk``
     - 1,447
     - inverted

Spare cells
-----------

The block holds spare cells for metal-only ECOs in 63 islands. The ``spares``
stage places them after the chains are stitched, so no spare is on a chain.
Every island has the same mix of 13 LVT cells, with its own pair of tie
cells, and from release 1.3 the six islands of the west band hold two more
flops each. Release 1.3's layout holds 831: 689 switched and 142
always-on spares, ties included (R30). Releases 1.1 and 1.2 held 819, 1.3% of 64,458 cells
(R20).

.. list-table::
   :header-rows: 1

   * - cell
     - master
     - in each island
     - inputs tied to
   * - ``nand2_0``, ``nand2_1``
     - ``NAND2x1_ASAP7_75t_L``
     - 2
     - ``tielo``
   * - ``nor2_0``, ``nor2_1``
     - ``NOR2x1_ASAP7_75t_L``
     - 2
     - ``tielo``
   * - ``inv_0``, ``inv_1``
     - ``INVx2_ASAP7_75t_L``
     - 2
     - ``tielo``
   * - ``buf``
     - ``BUFx2_ASAP7_75t_L``
     - 1
     - ``tiehi``
   * - ``ao22`` (the kit has no mux)
     - ``AO22x1_ASAP7_75t_L``
     - 1
     - ``tiehi``
   * - ``oa21``
     - ``OA21x2_ASAP7_75t_L``
     - 1
     - ``tiehi``
   * - ``ao21``
     - ``AO21x1_ASAP7_75t_L``
     - 1
     - ``tiehi``
   * - ``flop``, and ``flop_1`` and ``flop_2`` in the west band
     - ``DFFHQNx1_ASAP7_75t_L``
     - 1, 3 in the west band
     - ``tielo`` (``D`` and ``CLK``), ``tiehi`` for ``flop_2``
   * - ``tielo``, ``tiehi``
     - ``TIELOx1_ASAP7_75t_L``, ``TIEHIx1_ASAP7_75t_L``
     - 2
     - none

Outputs are left unconnected. The gates, the ties and the two tie nets of an
island carry dont_touch, so repair leaves them alone, and an ECO must clear
it on the cells and nets that it rewires. The flops carry none, because the
clock tree builder stops on a dont_touch flop. With its clock pin tied, a
spare flop is listed among the unclocked register pins of the timing reports,
and the equivalence check finds it without a partner in the RTL and passes,
since nothing reads it.

A switched island is named ``u_sw.u_spare_rROWcCOLUMN`` after its point on a
grid of 10 by 10 over the switched core, from the west band's edge at x 6.48
and the south band's edge at y 3.24, with a pitch of 19.66 by 18.20 um. Points
on a macro, its halo, a channel between macros or the notch get no island,
and every other island stands within half a pitch of its point. An always-on
island is named ``u_aon.u_spare_BANDINDEX`` and stands in one band, in that
band's group, so it is powered from ``VDD_AON``, and its ties stand there too.
Each cell's name ends in its name from the table, for example
``u_sw.u_spare_r3c4.ao22``.

.. list-table::
   :header-rows: 1

   * - region
     - supply
     - islands
     - cells
   * - switched core
     - ``VDD_SW``
     - 53
     - 689
   * - ``AON_WEST``
     - ``VDD_AON``
     - 6, every 30.7 um of the band's height
     - 90 (78 before release 1.3)
   * - ``AON_SOUTH``
     - ``VDD_AON``
     - 2
     - 26
   * - ``AON_NOTCH_H``
     - ``VDD_AON``
     - 1
     - 13
   * - ``AON_NOTCH_V``
     - ``VDD_AON``
     - 1, in three rows across the 2.16 um band
     - 13

An always-on ECO must take its cells from an always-on island, and a switched
one from a switched island, because a spare has the supply of its own domain.
``reports/spare_cells_final.txt`` lists every spare with its master, supply,
region and lower-left corner in the final layout, and ``spare_summary.txt``
counts them by island and by master. Detailed placement moved a spare by
2.5 um at most from where the stage put it, and 0.3 um on average (R14).

Release 1.2 built the bridge time-out from 40 always-on spares of the six
west-band islands, among them all six flops, which left no always-on flop
within reach of ``fabric_clk``'s leaves. In release 1.3 the time-out is
ordinary logic, and the ``spares`` stage runs again on the new layout, so
every spare is free for later ECOs. With three flops in each west-band
island, 18 always-on flops lie within reach of ``fabric_clk``'s leaves for a
later always-on change with state.

Rectangular derivative
----------------------

The rectangle has the L's function, registers and timing arcs, so every
section above holds for it except where the outline enters. Its die is
204.174 by 157.14 um. The command input, the fetch requests and
``core_clk`` sit on the north edge, where the fetch unit lies: the fetch
requests at x 7 to 81 um, then ``core_clk`` and the command input at x 166
to 202 um, each interface in the L's order. The state buses keep the south
edge and the other pins the west edge, as on the L.

The always-on regions are the west band, the south band and a north band
of eight rows under the north pins, which holds the clamps of ``cmd_ready``
and the fetch requests. ``VDD_AON`` reaches the north band on an M8 strap
from the west band. The bump array has three rows, at y 33.57, 83.57 and
133.57 um, and five columns from x 3.78 um, the first for
``VDD_AON`` (three bumps) and the others alternating ``VDD_SW`` and ``VSS``.
The column at x 203.78 um stands over the east edge, so its pads are part
bumps. The bump feed points are in ``signoff/carnation_cp_rect.sources.toml``.

The rectangle is signed off at 1.1 GHz only, and its hand-off views are
written apart from the L's (the hand-off notes, Rectangular derivative).

Compact derivative
------------------

The compact derivative has the rectangle's function, registers, ports, pin
edges and timing arcs, so what holds for the rectangle holds for it except
where the outline and the queues' storage enter. Its die is 204.174 by
135.54 um, 22 um lower than the rectangle's, with the same north, south and
west edges and the same always-on bands. The ten state-bus queues keep 46
bits of each entry in a two-port register file, so the block has 34 macros.
A write still leaves 5 cycles after its beat reaches an idle path, a full
queue with credits still sends one write every cycle, and each queue still
holds ``QUEUE_DEPTH`` writes. The register files' rows are not on the scan
chains, like the other macros' rows, and their contents after a power-up
are never read.

The bump array keeps the 50 um pitch and five columns in three rows, at y
17.77, 67.77 and 117.77 um, centred on the die, with the ``VDD_AON`` column
over the west band. The bump feed points are in
``signoff/carnation_cp_rfq.sources.toml``. The derivative is signed off at
1.1 GHz only, and its hand-off views are written apart from the other
layouts' (the hand-off notes, Compact derivative).
