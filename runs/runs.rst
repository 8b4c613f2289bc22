Runs
====

Each row is one run of the flow at full size, with the commit it was made
from. Setup figures are at SS with OCV and uncertainty, hold at FF. Placed
figures use ideal clocks and estimated wires; routed figures use propagated
clocks and parasitics estimated from the routing, except where the sign-off
command measured them (``signoff``). Area is the cells' area with the 24
macros (9,550 um2) and without taps and fill; the synthesis row has no macros. A record of each run that decided something follows the table, and
``runs/mutants.rst`` answers the mutants that outlived the testbench.

.. list-table::
   :header-rows: 1
   :widths: 6 10 14 9 7 9 8 7 9 21

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
     - decided
   * - R1
     - ``cf2c380``
     - detailed placement
     - +77.6
     - 0
     - -6.2 (unrepaired)
     - n/a
     - n/a
     - 19,301 (synthesis)
     - ``QUEUE_DEPTH`` 28, planned size corrected
   * - R2
     - ``3717635``
     - detailed placement, IR estimate
     - 0.0
     - 0
     - n/a
     - n/a
     - n/a
     - n/a
     - grid too weak (VSS 8.3%)
   * - R3
     - ``303c4d0``
     - detailed placement, IR estimate
     - 0.0
     - 0
     - n/a
     - n/a
     - n/a
     - n/a
     - outline at 62%, denser mesh
   * - R4
     - ``c8bb34b``
     - GDS (outside the repository)
     - +42.4
     - 0
     - +4.5
     - 0
     - 119
     - 22,729
     - macros must sit on pin tracks
   * - R5
     - ``035d536``
     - GDS
     - +30.8
     - 0
     - +5.0
     - 0
     - 0
     - 22,698
     - pin-track placement routes clean
   * - R6
     - ``6d3b6da``
     - whole sign-off
     - +37.1 (signoff)
     - 0
     - +4.7 (signoff)
     - 0
     - 0
     - 22,698
     - open: IR, port buffers, crossings list

   * - R7
     - ``f987033``
     - whole sign-off
     - +51.0 (signoff)
     - 0
     - +2.1 (signoff)
     - 0
     - 0 (router); DRC deck 312
     - 22,753
     - 27 checks pass; DRC open
   * - R8
     - ``f987033`` with wider band straps (not landed)
     - GDS, DRC windows
     - +26.6
     - 0
     - +6.7
     - 0
     - 0 (router)
     - n/a
     - band straps clear M4.W.3 there only
   * - R9
     - ``425480d``
     - whole sign-off
     - +64.9 (signoff)
     - 0
     - +11.5 (signoff)
     - 0
     - 0 (router); DRC deck passes
     - 23,097
     - grid vias legal everywhere; port buffers lost to repair
   * - R10
     - ``f1d6d5e``
     - whole sign-off
     - +52.8 (signoff)
     - 0
     - +8.2 (signoff)
     - 0
     - 0
     - 23,107
     - decoder fixed; port buffers lost in placement
   * - R11
     - ``e866bb8``
     - whole sign-off
     - +45.2 (signoff)
     - 0
     - +1.2 (signoff)
     - 0
     - 0
     - 23,278
     - input hold hidden from the flow's repair
   * - R12
     - ``deb6ca1``
     - GDS, power-cycle check
     - +40.1
     - 0
     - +10.4
     - 0
     - 0
     - 23,273
     - repair rebuilt two clamps
   * - R13
     - ``6eb3a87``
     - whole sign-off, clean build
     - +53.7 (signoff)
     - 0
     - +9.1 (signoff)
     - 0
     - 0
     - 23,169
     - SIGNOFF PASS
   * - R14
     - ``db00c69``
     - GDS, own checks, eleven checks of the sign-off
     - +52.1 (signoff)
     - 0
     - +11.8 (signoff)
     - 0
     - 0
     - 23,305
     - spare cells in, 1,388 more hold buffers
   * - R15
     - ``53c10e5``
     - GDS, sign-off's slack, power, limits, DRC, LVS
     - +29.2 (signoff)
     - 0
     - +8.9 (signoff)
     - 0
     - 0
     - 23,169
     - SLVT cells back to LVT after routing
   * - R16
     - ``af99f37``
     - GDS, sign-off's slack, electrical and clocks
     - +55.5 (signoff)
     - 0
     - +8.9 (signoff)
     - 0
     - 0
     - 21,733
     - chains by clock leaf, hold ECO on the routed wires
   * - R17
     - ``5c1f339``
     - GDS, sign-off's slack
     - +52.4 (signoff)
     - 0
     - +8.2 (signoff)
     - 0
     - 0
     - 21,684
     - hold delay cells for hold repair alone
   * - R18
     - ``bb01417``
     - whole sign-off and own checks
     - +30.2 (signoff)
     - 0
     - +8.2 (signoff)
     - 0
     - 0
     - 21,766
     - spares, leakage stage and hold ECO together: SIGNOFF PASS
   * - R19
     - ``3d857cc``
     - whole sign-off, clean build
     - +30.2 (signoff)
     - 0
     - +8.2 (signoff)
     - 0
     - 0
     - 21,766
     - SIGNOFF PASS; continuous integration then failed
   * - R20
     - ``f4cd6c7``
     - whole sign-off, clean build
     - +30.2 (signoff)
     - 0
     - +8.2 (signoff)
     - 0
     - 0
     - 21,766
     - SIGNOFF PASS, release 1.1
   * - R21
     - ``751ac77``
     - ECO stage on R20's final layout
     - +25.1 (flow)
     - 0
     - +9.5 (flow)
     - n/a
     - 0
     - 21,766
     - the time-out on 40 spares, routed with every other net held
   * - R22
     - ``65f4901``
     - sign-off of the ECO, all but function
     - +30.2 (signoff)
     - 0
     - +8.1 (signoff)
     - n/a
     - 0
     - 21,766
     - slew over at six pins of the time-out net; spares traded for length
   * - R23
     - ``5111c95``
     - sign-off of the ECO, timing and function
     - +30.2 (signoff)
     - 0
     - +8.2 (signoff)
     - n/a
     - 0
     - 21,766
     - electrical passes; the time-out sequence moved into the ahb run
   * - R24
     - ``6a5a7ba``
     - whole sign-off of the ECO, clean build
     - +30.2 (signoff)
     - 0
     - +8.2 (signoff)
     - 0
     - 0
     - 21,766
     - SIGNOFF PASS, release 1.2

R1: first synthesis and placement
---------------------------------

The first synthesis of the whole RTL at ``QUEUE_DEPTH`` 28 gave 56,505 cells
(20,355 registers, 19,301 um2). By module: ten queues of 2,291 cells each, the
engine 9,548, the event unit 6,339, the address map 5,054 and fetch control
3,356. Each queue entry costs about 80 cells, so the largest allowed depth is
still 23,000 cells short of the 80,000-cell estimate. The depth stays at 28
and the plan's size is corrected to about 56,000 synthesized cells and 75,000
after scan, trees and repair. No logic was added.

Placed at 50% utilization with ideal clocks, func met by 77.6 ps at SS. The
worst paths ran from the map stage's hold entry into the reservation counters,
through fetch control's 20-bit ring adders, and from the always-on doorbell
pointer through the ring adder, 795 ps against a 909 ps bound. The last was
mended in the RTL by capturing the pointer behind its synchronizer.

R2 and R3: power grid and outline
---------------------------------

The first grid (M5/M6 straps at 10.8 um, one feed point per bump) gave, at a
0.2 toggle estimate of about 97 mW, a static drop of 6.04% on VDD_SW and 8.29%
on VSS. The west band's VSS reached the main mesh only through the south band's
rows. The fix fed each bump over its whole 16 um pad, halved the M8/M9 pitch
to 5.4 um, paired the M5 straps every 2.7 um and joined the west band's VSS on
M8. The same run showed the west half at 76% after placement, because unnamed
cells of the flat netlist had all been counted in the south-east quarter, and
497 always-on gates had been fenced as switched. Cells are now assigned to
regions and domains by their connections.

.. list-table::
   :header-rows: 1

   * - figure
     - R2
     - R3
   * - die (um)
     - 219.9 x 200.3
     - 204.8 x 186.8
   * - starting utilization of the L
     - 61.8%
     - 61.8%
   * - placed: queues / west half / south-east
     - 67.2 / 76.4 / 67.4%
     - 66.1 / 74.4 / 67.1%
   * - IR estimate VDD_SW / VSS / VDD_AON
     - 6.04 / 8.29 / 2.19%
     - 1.97 / 1.64 / 0.66%

The estimate uses a 0.2 toggle rate, not the workload, so it stood in only
until the sign-off's own measurement (R6).

R4 and R5: routing the macros' pins
-----------------------------------

The first run to GDS stopped in detailed routing with no access point for any
of the 2,596 SRAM pins. The pins are 24 nm squares on M4 whose centres lie
12 nm above a multiple of 48 nm inside the macro, and the macros' origins were
not on that grid. Moving each group down to a multiple of 48 nm let the router
in (R4, outside the repository) with 119 violations, 111 of them in the
channel between the two scratch register files: end-of-line and corner spacing
on M4 between signal stubs and the macros' own supply straps 48 nm inside the
edge. Where an M5 track crossed an R0 macro's pins at their inner edge, the
router dropped its via there.

.. list-table::
   :header-rows: 1

   * - placement of the macro groups
     - router violations
   * - origin on the 48 nm grid in y only
     - 119
   * - pin centres on M5 tracks as well
     - 1,146
   * - R0 macros moved left off the tracks, each macro alone
     - 43 (neighbouring banks no longer abut)
   * - one shift for each group, pairs a whole number of pitches wide
     - 8 (wires at the seam of stacked banks)
   * - stacked banks four pitches apart (R5)
     - 0

R6: whole sign-off
------------------

The whole sign-off command ran on R5's layout with the scan-enable buffers
renamed (``signoff run signoff/carnation_cp.toml -D build=build/int``, 18
minutes on 8 cores). 23 checks passed, among them slack in all three modes at
SS, TT and FF (worst setup +37.1 ps, worst hold +4.7 ps), clocks (skew 27 ps,
port skew 11 ps, clock slew 44.6 ps), sdc, constrained, exceptions, equiv,
rtl, gatesim, coverage, mutants, routing, grid and power (143 mW). Failed:

.. code-block:: text

   FAIL  structure    fail unread_input: ahb_htrans[0]
   FAIL  crossings    fail unlisted/func: 4647 crossings with no [[crossing]] entry
   ERROR drc, lvs     files.gds: there is no file build/int/final.gds
   FAIL  electrical   fail port_buffers: 742 ports meet logic with no buffer or pad between
   FAIL  ir           fail drop/VDD_SW: 2.8501 % (at most 2.4), 20 mV at u_sw.u_shadow.g_bank[2]
                      fail drop/VSS: 2.7737 % (at most 2.4), 19.4 mV at u_sw.u_engine.g_firmware[0]
   ERROR record       runs/signoff.csv has no row for carnation_cp

The unread input is real (the slave serves NONSEQ and SEQ alike) and is listed
with its reason. The crossings were listed by scheme. The crossing check also
found the stream error decoded from the decoder's state straight into a
synchronizer, which the RTL now registers first. The GDS had not been built in
that folder. The measured power is 143 mW, of which 121 mW is in the macros:
their own Liberty power of 3 to 6 mW each plus the specification's 2.0 and 1.2
mW. Both IR hot spots lie in the far west of the switched domain, 40 um from
the nearest VDD_SW and VSS bumps, which sit at x = 51 um because the column
over the west band carries VDD_AON.

R7: whole sign-off with port buffers and the reworked grid
----------------------------------------------------------

Between R6 and R7 the flow gained a buffer at every port (850 buffers, output
buffers in the always-on group of their clamp next to the pin, input buffers
one for each domain of the loads), repair buffers in front of a clamp's data
pin now take the domain of the cell that feeds them, and three always-on
outputs that were driven through switched cells (the inverters in front of
``ahb_irq`` and ``pwr_wake_req`` and the gate in front of ``pwr_sw_rst_n``)
moved into the always-on fence. The RTL registers the core's error bits before
their synchronizers and gates every ``scan_out`` with ``scan_mode``.

The IR misses of R6 came from M8 and M9, which the sign-off takes at 0.401
ohm a square like M7: the west SRAMs drew 28 to 56 mA west on M8 over 45 um of
straps that covered 30% of the layer. M8 and M9 are now 2.0 um straps (M8's
largest width) every 6.0 um for each net, M7 straps sit under each M9 strap
and halfway between, M6 and M5 widths come from their width tables, and the
bump rows sit as far north as the pads allow.

.. list-table::
   :header-rows: 1

   * - figure
     - R6
     - R7
   * - drop VDD_SW / VSS / VDD_AON
     - 2.85 / 2.77 / 0.08%
     - 1.98 / 1.64 / 0.12%
   * - ports meeting logic directly
     - 742
     - 0
   * - worst setup / hold slack (sign-off)
     - +37.1 / +4.7 ps
     - +51.0 / +2.1 ps
   * - power on the workload
     - 143.0 mW
     - 143.1 mW
   * - cells after layout
     - 74,519
     - 76,642

``signoff run signoff/carnation_cp.toml -j 8 --record`` on a clean build
(21 minutes) gave 27 passes, among them every timing check, clocks (skew
33 ps, port skew 15 ps, clock slew 44.4 ps), electrical, ir, power, routing,
gatesim, equiv, rtl, crossings, coverage and mutants. ``lvs`` passed all its
items and failed only because its pending row had nothing left to cover, as
did ``record``, whose figures the run wrote to ``runs/signoff.csv``. Both rows
are gone. The project's own checks (``make signoff_own``) all passed: scan
shift through all sixteen chains, no unknown control output after reset, SLVT
5.6%, clock skew 33.8 ps at SS with every port register near the mean, the
power-cycle simulation, and the UPF. What stays open:

.. code-block:: text

   OPEN  drc   fail rule/M4.W.3: 312 of 'M4 vertical width may not be an even
               integer multiple of its minimum width' at (110.87, 2.70) ...
               note: the deck ran on 80 of the die's 399 windows

R8: the M4.W.3 markers
----------------------

The R7 markers sit in rows 0.27 um apart in the south and west bands, on
96 nm tall M4 pieces of the grid's M2-to-M5 via stacks, and beside the shadow
banks every 0.768 um, the pitch of the SRAMs' own M4 supply pins. The bands'
M5 straps were 120 nm wide against the switched grid's 216 nm. With the bands'
straps widened to 216 nm the flow still routed clean (func setup +26.6 ps,
hold +6.7 ps), and the kit's deck run by hand on clipped windows of the GDS
found:

.. list-table::
   :header-rows: 1

   * - window (um)
     - R7
     - R8
   * - south band, x 105 to 125, y 0 to 10
     - 72
     - 0
   * - west band and shadow bank, x 0 to 10, y 100 to 120
     - 400
     - 104

These count the deck's report entries in each window, which are finer than
the sign-off's markers. The
remaining markers lie where the grid's vias meet the SRAMs' M4 supply pins.
The change was not landed, because it leaves the check open and moves the
timing figures, and a whole run was not made on it.

R9: grid vias at the cause, and the repair margins
--------------------------------------------------

A census of every supply via's M4 piece, by place and height, showed the
pattern of R7 and R8 in far more places than the sign-off's windows sample.
The always-on bands' 120 nm M5 straps gave their M2-to-M5 stacks 108 by 96 nm
M4 pieces, and every via onto an SRAM's 96 nm M4 supply pin took the pin's
height. The SRAMs have no layout, so those pieces stand alone in the GDS. The
grid stage now draws the bands' M5 straps 216 nm wide, like the switched
ones, so their stacks take the same 24 nm pieces. It replaces each SRAM pin
via with one whose 72 nm piece sits on the pin's lower edge, with one cut,
since a taller piece would reach into the macro's M4 obstruction. It removes
the 44 vias where a strap only half covers a pin's end, which were narrower
than their strap. The census is written at every grid stage
(``reports/pdn_via_census.txt``), and the stage fails on an even-height
piece.

.. list-table::
   :header-rows: 1

   * - M4 pieces (width by height, nm)
     - R7
     - R9
   * - always-on bands, 108 by 96 (even)
     - 1,871
     - 0
   * - always-on bands, 216 by 24
     - 285
     - 2,153
   * - SRAM pins, 216 by 96 (even)
     - 9,031
     - 0
   * - SRAM pins, 216 by 72
     - 0
     - 9,031
   * - partial vias at pin ends, 108 by 96 (even)
     - 48
     - 0
   * - core near the bands, 108 by 96 (even)
     - 90
     - 0
   * - all even-height pieces
     - 11,040
     - 0

The kit's deck, run by hand on six clipped windows (the shadow bank's west
edge, the south and west bands, the stream buffer pair, the scratch macros
and the vertical notch band), found no M4.W.3 marker, nor the V3.M4.AUX.2 and
V4.M5.AUX.2 markers that the old stacks and partial vias had drawn. The other
classes there are those that stock blocks break too.

The same run raised the repair margins. In R7 the global routes' hold figure
was +9.9 ps and the sign-off's +2.1 ps, so detailed routing and extraction
took about 8 ps. The worst hold paths were the scan shift paths between
queue entries behind different clock gates. The flow now aims for 16 ps of
hold and 25 ps of setup at the tree and at global routing.

.. list-table::
   :header-rows: 1

   * - figure
     - R7
     - R9
   * - worst setup / hold slack (sign-off)
     - +51.0 / +2.1 ps
     - +64.9 / +11.5 ps
   * - hold buffers
     - 14,982 (1,193 um2)
     - 18,679 (1,559 um2)
   * - drop VDD_SW / VSS / VDD_AON at 143.2 mW
     - 1.98 / 1.64 / 0.12%
     - 1.99 / 1.69 / 0.11%

``signoff run`` on the build of ``425480d`` passed ``drc`` (its pending row
had nothing left to cover) and failed ``electrical``:

.. code-block:: text

   FAIL  electrical   fail port_buffers: 16 ports meet logic with no buffer or
                      pad between: ahb_haddr[0], ahb_haddr[1], ahb_hready, ...

With a setup margin the tree stage's repair had removed the port buffers of
16 AHB inputs, whose path to ``ahb_hreadyout`` is the fabric clock's
tightest. Setup repair after the tree now removes no buffer.

R10: the engine's decoder
-------------------------

The new random instruction run (``engine_random``) found that the engine ran
encodings outside RV32I's base set as base instructions: seed 101 left six
registers and scratch words different from the reference, first at the 516th
instruction, a load with ``funct3`` 7 that wrote x13. The plan states that
such encodings run as no-ops, so the decoder now checks ``funct3`` and
``funct7`` in full (commit ``da4a553``), and the run takes a program with
such encodings for every seed. This is the first RTL change after the freeze
at ``b34c8ce``, and that failing run is its reason.

The whole sign-off on the new layout gave setup +52.8 ps and hold +8.2 ps,
IR 1.99 / 1.65 / 0.13% at 143.1 mW, and passed every check but
``electrical``, the pending row of ``drc`` and ``record``. Placement's own
setup repair had now taken the buffers off 28 input ports, so setup repair
removes no buffer at placement either.

R11: input hold at FF
---------------------

With every port buffer kept, the whole sign-off passed every timing,
electrical, power and IR check (``drc`` and ``lvs`` ran afterwards on the
GDS, which the first run had missed), but hold at FF had only +1.2 ps, on an
input:

.. code-block:: text

   hold/func/FF  0.001221 ns (at least 0), cmd_data[110] to u_sw.u_stream.port_data[110]

The flow's own report gave the same path +16.2 ps. Input budgets count from
the register nearest the mean clock arrival (``-reference_pin``). The
sign-off times one corner at a time and took a queue register that arrived at
120.2 ps at FF. The flow's session holds both corners and took an SRAM's
clock pin, which arrived at 134.6 ps at FF, so every input looked 14 ps
later to the flow's hold repair than to the sign-off. In the flow alone the
inputs' minimum delays now count from the register nearest the mean arrival
at FF, with the SRAMs left out, and the same layout then reads +2.6 ps for
that path in the flow, close to the sign-off's figure. The sign-off's
constraints are unchanged.

The run also took power from the new workload window, in which range writes
and opcode packets take turns: 140.9 mW against 143.1 mW over the whole run
before. The drop was 1.98 / 1.65 / 0.14% on VDD_SW, VSS and VDD_AON. On the
R7 layout, ``--only power`` with the window set to the range writes alone
gave 144.7 mW, and with it set to the new window 140.9 mW, so the engine's
packets lower the power here. The macros' Liberty power hardly depends on
their accesses, and the write path switches more logic than the engine. The
window with both stays, since the specification defines peak draw as the
range-write workload with the sequencer running, and the drop at 144.7 mW
would still be about 2.03% on VDD_SW.

R12: clamps rebuilt by repair
-----------------------------

The layout with the new input budgets (commit ``deb6ca1``) met hold at
FF in the sign-off's timing, and the extended power-cycle check then failed
before its simulation:

.. code-block:: text

   power_cycle: FAIL 2 always-on cell inputs are driven from the switched side
   past the clamps: rebuffer5145/A from load_slew5047, rebuffer5758/A from
   load_slew5042

Setup repair rebuilds cones of logic, and it had replaced the AND clamps of
``scan_out[13]`` and ``scan_out[15]`` (614 clamps were left of 616) with new
cells behind two inverters that joined the always-on side. While the rail is
off those inverters' inputs float. Setup repair now rebuilds no logic, at any
stage.

R13: SIGNOFF PASS
-----------------

``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of ``6eb3a87``
with an empty build folder built the layout from the RTL in about two
minutes on 8 threads, ran the whole sign-off with 8 jobs in 25 minutes, and
then the project's own checks:

.. code-block:: text

   SIGNOFF PASS carnation_cp: 29 passed; not applicable: frozen, antenna,
   levels, faults, record
   scan_shift: PASS all 16 chains
   reset_x: PASS 18 control outputs known
   vt_mix: PASS SLVT share 11.8%, limit 28%
   clock_tree: PASS port registers within their limits of each clock's mean
   power_cycle: PASS workload of 16406 writes before and after, 1000 writes
   per 1000 cycles after the reload
   upf: PASS
   handoff_views: PASS (0 faults)

The run wrote its figures to ``runs/signoff.csv``. Against R7, the last run
before this closure:

.. list-table::
   :header-rows: 1

   * - figure
     - R7
     - R13
   * - worst setup at SS, every mode
     - +51.0 ps
     - +53.7 ps
   * - worst hold at FF, every mode
     - +2.1 ps
     - +9.1 ps
   * - hold buffers
     - 14,982 (1,193 um2)
     - 18,921 (1,566 um2)
   * - DRC with the kit's deck
     - M4.W.3, 312 markers
     - 0
   * - power in the workload's window
     - 143.1 mW (whole run)
     - 141.2 mW (range writes and opcode packets)
   * - drop VDD_SW / VSS / VDD_AON
     - 1.98 / 1.64 / 0.12%
     - 1.99 / 1.65 / 0.13%
   * - clock skew, port-register skew, clock slew
     - 33 ps, 15 ps, 44.4 ps
     - 33.4 ps, 24.1 ps, 43.0 ps
   * - SLVT share
     - 5.6%
     - 11.8%
   * - cells after layout
     - 76,642
     - 81,148
   * - line and branch coverage
     - above 90%
     - 98.7% and 97.6%
   * - mutants caught
     - 28 of 30, 19 of 20
     - 28 of 30, 20 of 20

Hold at FF is now the scan shift path from ``u_sw.u_queue[3].u_sb.sb_offset[6]``
into an entry of the same queue behind another clock gate, at +9.1 ps in
every mode, and setup at SS the fetch unit's ``owed`` counter at +53.7 ps.
The sign-off's deck ran on 80 of the die's 399 windows, and the grid stage's
census found no M4 piece of an even height anywhere (``pdn_via_census.txt``).

R14: spare cells
----------------

The ``spares`` stage (commit ``db00c69``) put 819 spare cells into the
stitched placement, 63 islands of 13, and the flow ran from the RTL to the
GDS on 4 threads. Each stage after it compared the spares with the stage's
list and found them as created, and detailed placement moved none by more
than 2.5 um. The checks on this build:

.. code-block:: text

   spares: 819 spare cells as listed
   Verdict: EQUIVALENT (exit 0) ... mode strict, register by register
   upf: PASS
   power_cycle: 20268 flops, 280 clock gates and 24 SRAMs of u_sw lose their
   state while off, 53 unread flops left out, 614 clamp inputs forced unknown
   power_cycle: PASS workload of 16406 writes before and after
   scan_shift: PASS all 16 chains
   check_floorplan: 8 passed, 0 failed
   check_flow: 18 of 18 items pass or are open
   PASS  placement    4 of 4 items passed
   PASS  structure    7 of 7 items passed
   PASS  grid         9 of 9 items passed
   PASS  lvs          7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        69 of 69 items passed
   PASS  routing      6 of 6 items passed
   PASS  clocks       15 of 15 items passed
   PASS  constrained  26 of 26 items passed
   reset_x: PASS 18 control outputs known
   vt_mix: PASS SLVT share 14.4%, limit 28%
   clock_tree: PASS port registers within their limits of each clock's mean

Before the change the power-cycle check stopped on the first switched spare
flop, whose output the netlist leaves unconnected (``state cell
u_sw.u_spare_r0c0.flop (DFFHQNx1_ASAP7_75t_L) has no QN pin``). It now leaves
such flops out and holds every ``u_aon`` cell to the always-on groups. With
the two ties of ``west0`` taken out of their group in a copy of the DEF, it
failed on them, and with an input of ``u_aon.u_spare_west0.nand2_0`` moved to
a switched island's tie net in a copy of the netlist, it failed on that input.

Against the same build without spares (the flow at ``74f74cd``, equal to R13):

.. list-table::
   :header-rows: 1

   * - figure
     - without spares
     - R14
   * - cells after layout
     - 81,148
     - 83,188
   * - area
     - 23,169 um2
     - 23,305 um2
   * - hold buffers
     - 18,921 (1,566 um2)
     - 20,309 (1,657 um2)
   * - setup at SS, routed estimate
     - +43.4 ps
     - +42.4 ps
   * - hold at FF, routed estimate
     - +8.8 ps
     - +11.8 ps

The spares themselves take about 80 um2. Most of the rest is hold repair
after global routing (5,932 buffers against 4,665), and that count is
chaotic. With every switched island moved 1 um east, the flow up to global
routing inserted 19,549 hold buffers in all, 760 fewer. The SLVT share
rose from 11.8% to 14.4% with the same repair. The sign-off timed setup at
+52.1 ps and hold at +11.8 ps. Its checks of the bench, coverage, mutants,
gate-level simulation, crossings, power, drop and DRC were not run on this
build.

Repair warns at every stage that the 126 tie outputs of the spares hold too
many pins and were left so (RSZ-9918), which is the dont_touch at work.

R15: leakage recovery after detailed routing
--------------------------------------------

R13 left 11.8% of the cells in SLVT, against 5.6% in R7, because setup
repair works to a 25 ps margin while the sign-off then read +53.7 ps. A new
stage, ``leakage``, now runs between detailed routing and fill. It swaps SLVT
cells for their LVT twins, which have the same outline, pins and metal, so the
routes stay as they are and only the GDS changes. Cells are taken by the worst
SS setup slack through them, most slack first, in batches of 1,000 that
shrink by four each pass. After every batch the timer is updated
incrementally, and a cell goes back when a path through it falls under
+25 ps, or when its own hold slack drops below both its value before and the
16 ps hold margin. A pass that keeps no swap ends the stage, as does the pass
of single cells.
Registers and clock-tree cells, the fan-in of the clock gates' enables, the
clamps and the port buffers are left alone (1,159 cells in all).

On the release's final database the flow reads SS setup 10.3 ps worse than
the sign-off (+43.4 against +53.7 ps), and no endpoint under 400 ps of slack
reads better in the flow than at sign-off. The stage therefore adds no guard
to the margin. That held after the swaps:

.. code-block:: text

   leakage: 8431 candidates; left alone: clock 251, clock_gate 266, clamp 316, port 326, spare 0, dont_touch 0, no_twin 0
   leakage: pass 1, batches of 1000, 6181 of 8431 ranked cells swapped, 6181 in all, 10.4 s
   leakage: pass 6, batches of 1, 77 of 977 ranked cells swapped, 7531 in all, 52.9 s
   PASS  slack        69 of 69 items passed, 769 s
   figures: period_ns=0.909 setup_slack_ns=0.029199 hold_slack_ns=0.008947

The stage took 65 s on 4 threads, 53 s of it from extraction to the last
batch, and swapped 7,531 cells. The figures come from the stage's own report
(``leakage.txt``) on the R13 routing, and from ``signoff run`` with
``--only slack``, ``--only electrical,power`` and ``--only drc,lvs`` on the
final layout built from it:

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - setup WNS at SS, flow / sign-off
     - +43.4 / +53.7 ps
     - +25.0 / +29.2 ps
   * - hold WNS at FF, flow / sign-off
     - +8.8 / +9.1 ps
     - +8.8 / +8.9 ps
   * - setup and hold TNS
     - 0
     - 0
   * - SLVT cells
     - 9,590 (11.8%)
     - 2,059 (2.5%)
   * - leakage at TT, cells / with the SRAMs
     - 238 uW / 3.33 mW
     - 144 uW / 3.24 mW
   * - leakage at SS, cells / with the SRAMs
     - 1,840 uW / 4.93 mW
     - 1,301 uW / 4.39 mW
   * - leakage at FF, cells
     - 142 uW
     - 81 uW
   * - sign-off's leakage at TT
     - 3.35 mW
     - 3.26 mW
   * - sign-off's power in the workload's window
     - 141.2 mW
     - 141.0 mW
   * - sign-off's worst slew at SS (limit 320 ps)
     - 227 ps
     - 255 ps

The cells' leakage falls by 40% at TT and 29% at SS, but the SRAMs' typical
views hold 3.09 mW of leakage at every corner, so the whole block's leakage
at TT falls by only 3%, and its power in the workload's window by 0.16 mW.
Worst setup is now the address map's hold entry at +25.0 ps in the flow and
fetch control's ``owed`` counter at +29.2 ps at sign-off.
Hold at FF is the same scan shift path as in R13. A copy of the functional
SDC with 20 ps more setup uncertainty, which starts the design at +23.4 ps,
stops the stage with an error, and so does an SDC without clocks, whose hold
figures cannot be computed.

The sign-off's slack, electrical, power, DRC and LVS checks passed on this
layout. DRC found no violation in the 80 windows of its default draw, with
the same 279,466 markers of stock rules as R13. The sign-off's other checks,
the netlist simulations and the project's own checks apart from the SLVT
share (2.5%) were not run on it.

R16: chains by clock leaf, and hold repaired on the routed wires
-----------------------------------------------------------------

The hold-fix report (``make hold_cells``) on R13's final database, at FF with
extracted parasitics and the scan controls free, traced every one of the
18,921 hold buffers to the pins that its chain feeds:

.. code-block:: text

   class                 chains    BUFx2    BUFx4   cells   area um2   share
   SI of a scan flop      14886    11951     5818   17769     1465.0   93.5%
   D of a flop              208      229      260     489       43.2    2.8%
   other logic              321      330      333     663       58.0    3.7%

   pin  kind                     links    with without  with %
   SI   same clock-tree leaf      6836    2038    4798    29.8
   SI   across a clock gate      12224   12151      73    99.4
   SI   across leaves             1334     697     637    52.2

The midpoint skew of these links is near zero, so the buffers do not come
from the flops' clock arrivals. They come from the 5% derate on the clock
paths that the two flops do not share. On one link across a gate, late
capture minus early launch was 24.6 ps, pessimism removal gave back 13.0 ps,
and the 11.6 ps left took the link under the 16 ps repair margin. The stitch
orders by place alone, so 12,224 of the 20,410 scan links crossed a clock
gate.

The tree stage now builds the tree alone, a new ``scan_order`` stage
restitches every chain leaf by leaf on that database, and ``cts_repair``
repairs after it. The leaves go in falling order of their mean arrival at FF,
so each of the remaining links between leaves launches from a leaf clocked
no earlier than the one that captures. The tree and global-routing stages
repair hold to 7 ps, the difference between R13's global routes and its
sign-off, and a ``hold_eco`` stage repairs the routed database on extracted
parasitics to 7 ps, the 5 ps target plus the 1.4 ps of R11, rounded up.

.. code-block:: text

   scan order: 18 buffers without loads removed, 739 links capture over
   1 ps later than they launch (worst 8.6 ps, inside a leaf)
   hold eco: before_hold_ff 4.5 after_hold_ff 9.1 cells_added 152
   nets_rerouted 292 route_drc 0

.. list-table::
   :header-rows: 1

   * - figure
     - R13
     - R16
   * - hold-fix cells
     - 18,921 (1,566 um2)
     - 1,697 (139.3 um2)
   * - of them after ``cts_repair``
     - not measured
     - 922 (75.7 um2): SI 284, D 182, other logic 456
   * - scan links across a clock gate with a hold-fix cell
     - 12,151 of 12,224
     - 572 of 712
   * - cells after layout
     - 81,148
     - 63,625
   * - setup at SS, flow / sign-off
     - +43.4 / +53.7 ps
     - +48.1 / +55.5 ps
   * - hold at FF, flow / sign-off
     - +8.8 / +9.1 ps
     - +9.1 / +8.9 ps

The sign-off's slack, electrical and clocks checks passed on this layout
(clock skew 34.7 ps, port skew 25.4 ps, clock slew 43.5 ps). The hold delay
cells were meant to be free for repair here, but a filter that matched the
names the wrong way round kept them barred, and none was used. The other
sign-off checks and the own checks but the scan shift were not run.

R17: hold delay cells for hold repair
-------------------------------------

With the filter mended and the kit's LVT hold delay cells free for every
repair, setup repair at placement took HB1xp67 as the rebuffer of 887 nets
and as the size of the AHB read data port buffers. The cells are now barred
again and freed only around each hold repair. The flow then used 955
HB1xp67, 164 HB2xp67 and 3 HB3xp67 with 382 BUFx2 and BUFx4, 1,506 hold-fix
cells in 101.4 um2 (R16: 1,697 in 139.3 um2). The sign-off's slack check
read setup +52.4 ps and hold +8.2 ps at FF, where the flow read +9.5 ps, so
the flow was 1.3 ps kinder than the sign-off on hold, within the ECO's
allowance. No other sign-off check was run.

R18: spares, chain order, leakage recovery and the hold ECO together
---------------------------------------------------------------------

With the spares and the leakage stage merged, the flow runs ``spares``
after the stitch, ``scan_order`` and ``cts_repair`` after the tree, and
``leakage`` and ``hold_eco`` after detailed routing, then fill. ``make
signoff SIGNOFF_FLAGS=--record`` on the development build of ``bb01417``,
whose flow equals that of ``3d857cc``, ended in SIGNOFF PASS (29 checks),
and every own check passed. Hold in the flow, at FF, after each stage that
can change it:

.. code-block:: text

   route_global  hold_wns 7.3
   leakage       hold_wns_before 7.6071 hold_wns_after 7.6071
                 setup_wns_before 40.6953 setup_wns_after 25.0154
                 slvt_cells_before 8003 slvt_cells_after 1992 swaps 6011
                 cell_leakage_tt_uw_before 204.4134 cell_leakage_tt_uw_after 131.0271
   hold_eco      before_hold_ff 7.6 after_hold_ff 9.5 cells_added 153
                 nets_rerouted 300 route_drc 0
   SIGNOFF PASS carnation_cp: 29 passed; not applicable: frozen, antenna,
   levels, faults, record

The leakage stage's swaps left hold where it was, as a slower cell can
only add to a data path, and the ECO then took the 7.6 ps to 9.5 ps with
153 cells. The sign-off read +8.2 ps, 1.3 ps under the flow, within the
ECO's allowance, and setup +30.2 ps, 5.1 ps over the flow. The hold-fix
cells by the pins they serve:

.. list-table::
   :header-rows: 1

   * - class
     - after ``cts_repair``
     - final
   * - SI of a scan flop
     - 306
     - 758
   * - D of a flop
     - 147
     - 238
   * - other logic (SRAM inputs, port and clamp buffers)
     - 528
     - 613
   * - all, and their area
     - 981, 74.4 um2
     - 1,609, 109.6 um2

Of the 20,410 scan links, 19,497 stay inside one leaf and 18 of those need
a hold-fix cell. Of the 695 that cross a clock gate between leaves, 582
still do, one or two cells each. The spare cells passed every stage as
created, and the power-cycle check left out the 53 unread switched spare
flops and held every always-on spare to its group.

The power of each window the workload offers, each from the sign-off's
power check alone (``make power_windows``, and the same runs by hand on
R13's build):

.. list-table::
   :header-rows: 1

   * - window
     - R13 (1.0)
     - R18
   * - sustained range writes, ``steady_from_ns`` to ``steady_to_ns``
     - 145.0 mW
     - 144.7 mW (121.3 in the macros)
   * - range writes and opcode packets, ``power_from_ns`` to ``power_to_ns``
     - 141.2 mW
     - 140.9 mW (121.2 in the macros)

The sustained range writes are the peak in both layouts, so the sign-off
takes its power and IR drop from them. The testbench offers no window with
range writes at full rate while the engine fetches, since the decoder holds
the stream behind each opcode packet.

R19: SIGNOFF PASS on ``3d857cc``
--------------------------------

``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of ``3d857cc``
with an empty build folder built the layout from the RTL on 8 threads, ran
the whole sign-off with 8 jobs and then the project's own checks, in 30
minutes in all:

.. code-block:: text

   SIGNOFF PASS carnation_cp: 29 passed; not applicable: frozen, antenna,
   levels, faults, record
   scan_shift: PASS all 16 chains
   reset_x: PASS 18 control outputs known
   vt_mix: PASS SLVT share 3.1%, limit 28%
   clock_tree: PASS port registers within their limits of each clock's mean
   power_cycle: PASS workload of 16406 writes before and after, 1000 writes
   per 1000 cycles after the reload
   upf: PASS
   handoff_views: PASS (0 faults)
   mutants: PASS 3 of 3 survivors answered

Every figure of its report equals R18's but the RTL simulation's time, and
the final figures are the same (64,458 cells, 1,609 hold-fix cells in
109.6 um2). The run wrote its figures to ``runs/signoff.csv``, and
``runs/layout.png`` is drawn from its final DEF by ``make picture``. Against
release 1.0 (R13):

.. list-table::
   :header-rows: 1

   * - figure
     - R13
     - R19
   * - worst setup at SS, every mode
     - +53.7 ps
     - +30.2 ps
   * - worst hold at FF, every mode
     - +9.1 ps
     - +8.2 ps
   * - hold-fix cells
     - 18,921 (1,566 um2)
     - 1,609 (109.6 um2)
   * - cells after layout, standard-cell area
     - 81,148, 13,619 um2
     - 64,458, 12,215 um2
   * - SLVT share
     - 11.8%
     - 3.1%
   * - power in the sustained range writes
     - 145.0 mW
     - 144.7 mW
   * - leakage at TT
     - 3.35 mW
     - 3.23 mW
   * - drop VDD_SW / VSS / VDD_AON
     - 1.99 / 1.65 / 0.13% at 141.2 mW
     - 2.00 / 1.66 / 0.21% at 144.7 mW
   * - clock skew, port-register skew, clock slew
     - 33.4 ps, 24.1 ps, 43.0 ps
     - 30.2 ps, 19.5 ps, 44.0 ps

R20: SIGNOFF PASS of release 1.1
--------------------------------

The ``--release`` run on R19's build passed, but continuous integration
from a clean clone then failed in the floorplan check, which refused the
summary line that the ``scan_order`` stage had added to the chain table
(``check_floorplan: unread chain line scan order: 18 buffers without loads
removed ...``). The line now goes to ``scan_order.txt``, and the stage's
opening comment was shortened. Neither change touches the database: in the
development build the stage ran again and ``cts_repair`` did not, since its
input was the same.

``make ci`` then passed from a clean clone of ``f4cd6c7`` in 907 s, beside
the next run. ``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of
``f4cd6c7`` ended in SIGNOFF PASS (29 checks) with every own check passing,
and its report equals R19's in every figure but the RTL simulation's time,
as do its final figures and ``runs/signoff.csv``. The ``--release`` run on
the same build passed with nothing open (30 checks).


R21: the bridge time-out on the spares, and routing with every other wire held
------------------------------------------------------------------------------

Release 1.2 adds the bridge time-out to R20's final layout as a metal-only
change. The patched RTL (``eco/timeout_rtl.patch``) was synthesized as the
reference, and ``eco/timeout_plan.py`` mapped the change onto the spare mix by
hand: a 5-bit count, the stale flag, and the changed next states of
``phase``, ``ahb_hresp`` and ``br_req``, with ``switched_open`` gated by the
flag where the slave reads it. That is 34 gates and 6 flops
(``eco/spare_count.txt``, committed before the ECO script). The six flops are
all that the west band holds, so the interrupt bit was left for the next
base-layer release. The eleven existing signals the change reads were found by
function: every net of R20's netlist was simulated over 512 random states and
matched to the RTL's signal, for example ``~switched_open`` on ``_022547_``,
whose one load is the slave's refusal logic. Simulated the same way, the
next states of all 186 always-on registers equal those of the patched RTL's
netlist. The first draft of the plan read ``fabric_rst_n`` where it needed its
inverse, and this check caught it (75 of 512 states differed in
``timeout_count[0]``).

The ECO stage (``eco/timeout.tcl``) rewires the spares, adds and moves no
cell, and routes the 71 nets whose pins changed. No old gate loses its loads,
since each intercepted next-state net keeps its driver and now feeds a spare
gate in place of its flop, so no old input needed tying. Routing decided the method:

.. list-table::
   :header-rows: 1

   * - routing of the touched nets
     - nets rerouted
     - M6 and M7
     - router violations
   * - wires destroyed, incremental global route, detailed route
     - 72 (one neighbour)
     - changed on 16 nets
     - 0
   * - the same with the router's layers set to M2 to M5
     - 9,642
     - changed widely
     - 22,228, setup -81 ps (flow)
   * - guides on M2 to M5, the router's range restored
     - 74 (three neighbours)
     - changed on 17 nets
     - 0
   * - every other net made special, its wires copied as special wires
     - 71
     - only the old wire of ``clknet_leaf_4_fabric_clk``
     - 0

A lower top layer for the router re-routes the whole block, as the notes on
the router warned, and guides alone do not keep the router off M6 and M7. The
last method is the stage's: each untouched net becomes special for the
router, with its wires copied into special wires, so only the touched nets
are routed, on M2 to M5, and the copies are removed afterwards. The leaf of
``fabric_clk`` that reaches the three southern west-band islands had M6 and
M7 wiring and, being touched, was routed again below M6, so its old M6 and M7
pieces are the only change on those layers. The grid layers did not change.
The flow then read setup +25.1 ps at SS and hold +9.5 ps at FF in every mode,
as for R20, with 0 router violations.

R22: slew on the time-out net
-----------------------------

The sign-off of R21's layout (``--only logic,timing,layout,decks``) passed
everything but ``electrical``::

    fail slew/func/SS: 6 pins over; worst u_aon.u_spare_west4.ao21/A2 0.3253 ns (at most 0.32)

The greedy plan had taken the time-out's NOR2 from the southmost island,
``u_aon.u_spare_west0``, because the nearer NOR2s were gone, and that gate
drove the six intercept inputs 125 um away. The flow's own electrical report
had the same six pins, but the ECO stage did not read it. The plan now trades
spares between gates of one function, and with free spares, while the sum of
the nets' half perimeters falls (1,368 um after four sweeps), which puts the
NOR2 in the island of its loads. The ECO stage now fails on any slew, load or
fanout miss. Every other check passed: frozen, equivalence with the patched
RTL's netlist, the RTL check, LVS, DRC, IR drop (2.00% on VDD_SW at
144.66 mW) and timing (setup +30.2 ps, hold +8.1 ps at FF).

R23: the time-out run within twelve runs
----------------------------------------

On the layout of ``5111c95`` the electrical, slack, clock, frozen and
equivalence checks passed, with hold at FF back at +8.2 ps. The sign-off's
design check then refused a thirteenth bench run ("13 runs (at most 12)"), so
the time-out sequence now runs at the end of ``test=ahb``, where the monitor
allows only the eight time-outs that the sequence causes, and also alone as
``test=bridge_timeout`` for make. Two cases were added after a mutant of our
own without the closed-domain term survived: a read timed out before the core
took it, closed once by a core reset and once by a power-off. The function
group on the patched design then passed: twelve runs in the bench, coverage
of 98.7% of lines and 97.7% of branches with every line and branch of the new
logic reached, mutants 28 of 30 and 20 of 20 (the survivors are 1.1's
mutants 12 and 17, in files the change leaves alone, and mutant 93, in the
flag, was caught), and the gate-level simulation of the twelve runs, in which
the ahb run saw its eight time-outs. The own checks passed on the ECO's
database (scan shift on 16 chains, reset, Vt mix 3.1%, clock tree, power
cycle with the spares on ``VDD_AON``, UPF, hand-off views).

Two more mutants of our own survive every run: the request drop without its
core-reset term, and the request drop without ``timeout_stale``. Both look
equivalent, because a core reset longer than one fabric cycle also lowers
``switched_open`` and a transfer in flight already drops the request on its
acknowledge, but neither is proved.

R24: SIGNOFF PASS of release 1.2
--------------------------------

``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of ``6a5a7ba``
with an empty build folder first rebuilt release 1.1's layout, whose final
DEF equals R20's byte for byte, then applied the ECO and signed off the ECO's
configuration: SIGNOFF PASS (30 checks), with the frozen check, the change's
own goals (setup at SS at least +25 ps and hold at FF at least +5 ps in every
mode, no cell added, removed, moved or resized) and every own check passing
on the ECO's database (scan shift on 16 chains, reset, Vt mix 3.1%, clock
tree, power cycle, UPF, hand-off views, mutant answers). The run took 51
minutes beside continuous integration, and its ECO layout equals R23's. It
wrote the ECO configuration's figures to ``runs/signoff.csv``. On the same
build ``make eco_equiv`` passed, and ``runs/layout.png`` is drawn from its
final DEF by ``make eco_picture``. The ``--release`` run of the ECO's
configuration on the same build passed with nothing open (SIGNOFF PASS, 31
checks, its record among them), and ``make signoff_base`` then signed off
release 1.1's configuration on the rebuilt layout (SIGNOFF PASS, 30 checks,
with its record held within 2% of R20's figures) with every own check
passing there too. ``make ci`` passed from a clean clone of
``70c3981`` in 19 minutes (1,159 s), with release 1.2's lock, design, bench,
ECO stage, frozen and equivalence steps, and again from a clean clone of
``8e13767``, the last commit of code, in 18 minutes (1,090 s).

.. list-table::
   :header-rows: 1

   * - figure
     - R20 (1.1)
     - R24 (1.2)
   * - worst setup at SS, every mode
     - +30.2 ps
     - +30.2 ps
   * - worst hold at FF / TT / SS
     - +8.2 / +14.3 / +23.2 ps
     - +8.2 / +14.6 / +23.2 ps
   * - func setup at TT / FF
     - +173.9 / +220.6 ps
     - +173.5 / +220.2 ps
   * - clock skew, port-register skew, clock slew
     - 30.2 ps, 19.5 ps, 44.0 ps
     - 30.3 ps, 19.5 ps, 44.0 ps
   * - ``fabric_clk`` registers, skew at SS (own check)
     - 180, 4.7 ps
     - 186, 6.1 ps
   * - power, drop VDD_SW / VSS / VDD_AON
     - 144.66 mW, 2.00 / 1.66 / 0.21%
     - 144.66 mW, 2.00 / 1.66 / 0.21%
   * - synthesized cells (1.1's RTL, then the patched RTL)
     - 54,763
     - 54,705
   * - nets rerouted, cells added or moved
     - n/a
     - 71, 0
