Carnation-CP release notes
==========================

Carnation-CP is the command processor of a GPU's graphics front end. Its
netlist is laid out as the L from release 1.0 and also as a rectangle from
release 1.5, and from release 1.6 a compact derivative keeps its state-bus
queues in register files. Release 1.7 gates the SRAMs' clocks, and release
1.8 mends three faults of 1.7. Each release below was signed off by the run
that the table names. The present figures are in the block's README
(Carnation-CP, Targets).

.. list-table::
   :header-rows: 1
   :widths: 8 12 8 72

   * - release
     - commit
     - run
     - what changed
   * - 1.8
     - ``c1b5609``
     - R58
     - one register write per cycle for short range writes, shadow-window
       writes ignored with OKAY, and ``fabric_rst_n`` timed as a
       synchronous input
   * - 1.7
     - ``db451ff``
     - R52
     - a clock gate in front of every SRAM clock pin, which cuts the peak
       power of every configuration by about half
   * - 1.6
     - ``7291544``
     - R49
     - the compact derivative: the rectangle's edges on a die 22 um lower,
       with the ten state-bus queues in two-port register files
   * - 1.5
     - ``dc61994``
     - R45
     - the rectangular derivative for a fetch unit along the whole north
       side, and each layout described once
   * - 1.4
     - ``19d76f8``
     - R37
     - the bridge time-out's record and interrupts, shadow reads over AHB
       within a bound, and the fix of the skid-entry erratum
   * - 1.3
     - ``a6c0d58``
     - R30
     - the time-out as ordinary RTL, and the L closed at 1.2 GHz beside
       1.1 GHz
   * - 1.2
     - ``6a5a7ba``
     - R24
     - the bridge time-out, as a metal-only ECO on release 1.1's spare cells
   * - 1.1
     - ``f4cd6c7``
     - R20
     - the first respin of the base layers: chains by clock leaf, the hold
       ECO, leakage recovery and 819 spare cells
   * - 1.0
     - ``6eb3a87``
     - R13
     - the first release

The RTL was frozen at ``b34c8ce`` for release 1.0. Release 1.2 carries the
time-out as patches in ``eco/``, and release 1.3 folds it into
``cp_ahb_regs``. Release 1.4 changes ``cp_ahb_regs``, ``cp_shadow``,
``cp_splitter``, ``cp_addr_map`` and ``cp_core`` for the record and the
shadow reads, and nothing for timing: no path report called for an RTL
change once the clamps' enable register stood in the south band (R34).
Release 1.5 changes no RTL. Release 1.6 adds ``cp_sb_queue_rf`` and its
register file's wrapper in ``rtl/rfq``, and ``cp_core`` selects that queue
under ``CP_QUEUE_RF``, which only the compact derivative defines; the L's
and the rectangle's netlists are unchanged. Release 1.7 changes the three
SRAM wrappers and ``cp_shadow``, ``cp_engine``, ``cp_stream_buffer`` and
``cp_core`` by wiring and the scratch's gate enables, with the sign-off's
power report by instance as its reason (R50). Release 1.8 changes
``cp_aligner`` and ``cp_shadow``.

Rebuilding a release
--------------------

Each release is rebuilt from its own commit, in a checkout that has beside
it the locked files as they stood at that release, or none, in which case the
sign-off's lock check compares nothing. The present locked files hold
release 1.6's four limits files (the L's two, the rectangle's and the
compact derivative's), which releases 1.7 and 1.8 keep, and release 1.5's
testbench but its top file, whose locked pending list of one row ``*`` lets
``tb/pending`` list any item. The top file ``tb/carnation_cp_tb.sv`` left
the locked files at release 1.8 to take that release's tests; each earlier
commit holds the top file that was locked at its release. Release 1.5 is
rebuilt with the locked files as they stood at 1.5, its three limits files
and no testbench, release 1.4 with them as they stood at 1.4, the L's two
limits files alone, release 1.3 with them as they stood at 1.3, its
testbench among them, and earlier releases with theirs.

.. list-table::
   :header-rows: 1
   :widths: 8 42 50

   * - release
     - configuration
     - rebuilt by
   * - 1.8
     - the four configurations of 1.7
     - ``make signoff`` on a clean checkout, empty build folder, the four
       configurations now in one lane and the own checks after them
   * - 1.7
     - the L's two, ``signoff/carnation_cp_rect.toml`` on the rectangle,
       ``signoff/carnation_cp_rfq.toml`` on the compact derivative, each
       with its power goal
     - ``make signoff`` on a clean checkout, empty build folder, as 1.6;
       ``make power_windows`` for the other windows
   * - 1.6
     - the L's two, ``signoff/carnation_cp_rect.toml`` on the rectangle,
       ``signoff/carnation_cp_rfq.toml`` on the compact derivative
     - ``make signoff`` on a clean checkout of ``7291544``, empty build
       folder, with the locked files as they stand (release 1.7 changed
       none): the three layouts' flows side by side, the configurations in
       two lanes
   * - 1.5
     - ``signoff/carnation_cp_1200mhz.toml`` and ``signoff/carnation_cp.toml``
       on the L, ``signoff/carnation_cp_rect.toml`` on the rectangle
     - ``make signoff`` on a clean checkout, empty build folder: both
       layouts' flows side by side, each configuration on its layout's build
   * - 1.4
     - ``signoff/carnation_cp_1200mhz.toml`` and ``signoff/carnation_cp.toml``
     - ``make signoff`` on a clean checkout, empty build folder, both
       configurations on one build
   * - 1.3
     - ``signoff/carnation_cp_1200mhz.toml`` and ``signoff/carnation_cp.toml``
     - ``make signoff`` on a clean checkout, empty build folder, both
       configurations on one build
   * - 1.2
     - ``signoff/carnation_cp_eco.toml``
     - ``make signoff`` (rebuilds 1.1's layout, then the ECO);
       ``make signoff_base`` signs off 1.1's configuration on it
   * - 1.1
     - ``signoff/carnation_cp.toml``
     - ``make signoff`` on a clean checkout, empty build folder
   * - 1.0
     - ``signoff/carnation_cp.toml``
     - ``make signoff`` on a clean checkout, empty build folder

Release 1.8
-----------

Release 1.8 is commit ``c1b5609``, signed off by run R58. It mends three
faults of release 1.7 and adds no function. Every outline, always-on region,
macro place and pin stays where it was, and the three layouts were run again
from synthesis. The boundary between the stream and west areas, the
floorplan's budget for each unit, moved by 2.2 um on the L, 0.6 um on the
rectangle and 2.7 um on the compact derivative, since the aligner's larger
area put the stream area's starting utilization over the floorplan check's
band; the areas fence no cell, so no placement moved.

- Short range writes left one cycle in three empty. The aligner took a beat
  only while it held two dwords or fewer, before the decoder's consume was
  known, so with one-dword range writes and an odd count it ran 3, 1, 5, 3,
  1, and at 1 no range header could start. It now holds eight dwords and
  takes a beat while it holds four or fewer, so the window holds two dwords
  after every cycle that consumed two. The take still comes from flops,
  because it feeds the stream buffer's queue and the SRAM clock-gate enables
  behind it.
- A write to the shadow window (0x8000 to 0xBFFF) ended with ERROR. The
  shadow now acknowledges it without the error and drops it, as the
  interface has always said of read-only registers.
- ``fabric_rst_n`` had only a 2.5 ns bound that ignored clock latency and no
  hold check, although the always-on registers take it as their synchronous
  reset. It now has the AHB-Lite inputs' budget of 1.1 ns on ``fabric_clk``
  in every mode, setup and hold, in the constraints, the hand-off SDC and
  the sign-off configuration, and the sign-off takes it as a synchronous
  input instead of an unverified crossing.

The testbench, which has left the locked files, gained three tests of the
first two faults at the end of the ``latency`` and ``ahb`` runs. Each fails
on release 1.7's RTL and passes on this one (Runs, R54). The third fault is
shown by the sign-off's timing, which now checks ``fabric_rst_n``'s setup
and hold in every mode and corner. The interface also states what
release 1.7 left open, among them the wait before a shadow read, the ring's
resume after a core reset and the clamp edge at the commit.

The L's synthesized netlist grew by 272 cells. Setup at 1.2 GHz went from
+29.1 to +30.9 ps and hold from +9.1 to +8.7 ps, peak power from 73.9 to
74.5 mW, and every other target held. ``make signoff`` now runs the four
configurations one after the other and the own checks after them, since
with two sign-off runs side by side the out-of-memory killer took the
rectangle's run in R52, R55 and R56. The figures before and after are in the run
record (Runs, R57, R58).

Release 1.7
-----------

Release 1.7 is commit ``db451ff``, signed off by run R52. It puts a clock
gate in front of each of the 28 SRAM clock pins, so that a pin is clocked
only in the cycles in which its port is enabled, and cuts the peak power of
every configuration by more than a third. The function at the ports is
release 1.6's in every cycle, the testbench is release 1.6's, locked and
unchanged, and every outline, region, macro place and pin stays where it was.
Its reason was the sign-off's power report by instance on release 1.6's
build (R50): each placeholder SRAM's Liberty charges 1.345 pJ on every edge
of every clock pin, enabled or not, 82.9 of the L's 145.0 mW at 1.1 GHz.

- Each SRAM wrapper instances ``cp_clock_gate`` (ICGx1) per clock pin and
  takes a gate enable for each pin and ``scan_en`` for the gates' test pins
  (PW-1). The shadow banks, the firmware macros and the stream pair are
  gated on their ports' own enables. The scratch pair is gated on the
  execute stage's load or store, for both banks, because its bank select
  comes from the address adder (Carnation-CP plan, SRAM clock gating).
- ``make check_gate_enables`` proves for each of the 28 ports that its gate
  is open whenever the port is enabled, covering every access source, the
  shadow's clear and the register bus's accesses among them (PW-3), and its
  fault run narrows the scratch's read term and fails.
- ``make check_gating`` counts each gated pin's edges against its accesses
  in the workload, fails where a pin is clocked more than its term allows,
  writes the shadow's clear window, and fails on a gate held open (PW-5).
- The tree stage finds the gates by query and drives each SRAM pin through a
  BUFx12f beside it. The tree builder balances each gate's branch, so the
  SRAM pins arrive within about 11 ps of the registers' mean at SS. The own
  clock-tree check now reads every pin inside the trees (PW-2, R51).
- ``make power_windows`` measures every configuration on its own build in
  the sustained, mixed and clear windows (PW-4), and ``flow/power_table.py``
  splits each run by class, SRAM group and clock port.
- The gates' test pins take ``scan_en``, so the SRAMs are clocked in shift
  and lose their contents in a scan test (integration notes, Scan).

The mutant draws ran on the new RTL before the layouts (R51). The L's caught
28 of 30 at both grades as before, and the derivative's 27 of 30, one more
than release 1.6's, since its mutant 18 is now a gate's clock pin that the
``opcodes`` run catches (Surviving mutants, Release 1.7's draws).

.. list-table:: Power in the sustained window by class and SRAM group, mW, release 1.6 (R49) / release 1.7 (R52)
   :header-rows: 1

   * - part
     - L, 1.2 GHz
     - L, 1.1 GHz
     - rectangle
     - derivative
   * - SRAM Liberty
     - 93.6 / 9.7
     - 86.1 / 9.2
     - 86.1 / 9.2
     - 87.4 / 10.5
   * - SRAM fixed figures
     - 38.6 / 38.6
     - 35.2 / 35.2
     - 35.2 / 35.2
     - 51.2 / 51.2
   * - clock tree
     - 5.6 / 5.5
     - 5.2 / 5.1
     - 5.0 / 5.4
     - 4.8 / 4.9
   * - registers
     - 14.9 / 14.7
     - 13.7 / 13.5
     - 13.5 / 13.5
     - 13.5 / 13.4
   * - logic
     - 5.3 / 5.4
     - 4.9 / 4.9
     - 5.1 / 5.5
     - 4.1 / 4.0
   * - total
     - 158.1 / 73.9
     - 145.0 / 67.8
     - 144.9 / 68.8
     - 160.9 / 83.9
   * - of which leakage
     - 3.2 / 3.2
     - 3.2 / 3.2
     - 3.2 / 3.2
     - 4.5 / 4.5
   * - shadow banks, Liberty
     - 53.8 / 5.4
     - 49.5 / 5.1
     - 49.5 / 5.1
     - 49.5 / 5.1
   * - firmware, Liberty
     - 13.4 / 0.5
     - 12.4 / 0.5
     - 12.4 / 0.5
     - 12.4 / 0.5
   * - scratch, Liberty
     - 13.2 / 0.3
     - 12.1 / 0.3
     - 12.1 / 0.3
     - 12.1 / 0.3
   * - stream, Liberty
     - 13.2 / 3.6
     - 12.1 / 3.3
     - 12.1 / 3.3
     - 12.1 / 3.3
   * - register files, Liberty
     - -
     - -
     - -
     - 1.3 / 1.3

Almost all of the saving is the SRAMs' clock power: in the sustained window
only the shadow bank being written (one a cycle) and the stream pair's ports
(each about one cycle in four) are clocked, and the firmware and scratch
wait with the engine on a packet pop. What is left is mostly the
specification's fixed per-macro figures, which do not follow the accesses.
The clock tree grew from 798 to 1,703 buffers on the L and its power stayed
about the same, because the tree no longer drives the SRAM pins in every
cycle.

The flow's guards were measured again (``make gap_table``, R51, R52). On
the L at 0.833 ns the flow reads every class of endpoint slower than the
sign-off or the same (register to register +0.0 to -20.3 ps, inputs -1.3 to
-9.9, outputs -0.4 to -5.2, register to macro -5.4 to -8.4), with the
clamp-enable guard in place, so the guards stand. On the derivative at 0.909 ns every class reads slower in the flow too
(register to register -3.5 to -19.4 ps, register to macro -10.6 to -17.3 ps,
its one input -5.1 ps), so its 13 ps guard stands as well. The rectangle's
table was not measured again in this release.

Setup at SS, hold at FF and the other figures before and after are in the
run record (Runs, R52). Setup at 1.2 GHz went from +27.8 to +29.1 ps, hold
from +7.4 to +9.1 ps, and port-register skew at the sign-off from 23.5 to
7.5 ps on the L. The L's cells after layout went from 66,033 to 67,438,
leakage stayed at 3.2 mW, and the IR drop fell with the power (0.91% on
``VDD_SW`` at 1.2 GHz, against 2.18%). Release 1.6's own table of targets
stands in the README at ``7291544``.

Release 1.6
-----------

Release 1.6 is commit ``7291544``, signed off by run R49. It adds a compact
derivative for a GPU whose slot is shorter than the rectangle's: the
rectangle's edges, bands and pin order on a die 22 um lower, with the ten
state-bus queues keeping their entries in two-port register files. It is the
same function at the ports in every cycle, signed off at the specification's
1.1 GHz with the 1.2 GHz grade's margins as goals, and the L and the
rectangle are rebuilt unchanged beside it.

.. image:: ../runs/layout_rfq.png
   :alt: The compact derivative: placed cells by domain, macros and the spare-cell islands

The compact derivative is as wide as the rectangle and 22 um lower. Its ten
queue register files stand in five facing pairs along the south edge, each
under its own bus's pins, in a band that also holds the address map. Above
it the rectangle's groups keep their order: the firmware row under the
north band with the scratch pair under its east end, the shadow banks two
high, and the stream pair in the north-east corner.

- ``cp_sb_queue_rf`` keeps 46 bits of each entry in a ``fakeregfile_32x46``
  and two in flops, and the head in a two-entry prefetch of flops, so a full
  queue still sends every cycle and a write to an empty queue still goes
  straight to the output flops. Each macro port has its own clock gate,
  closed in scan shift. ``hold`` keeps every entry (RQ-3).
- The lockstep check (``make check_queue_lockstep``) drives the flop queue
  and the register-file queue with the same random legal traffic and
  compares every output in every cycle, over 8 seeds of 2 million cycles
  with a minimum count for each kind of traffic; a deliberate fault makes
  it fail (``make check_queue_lockstep_fault``). The locked testbench passes
  on the derivative's RTL unchanged.
- The plan derives the outline from the first synthesis (Compact
  derivative): 204.174 by 135.54 um, 27,674 um2, the register files in five
  facing pairs under their buses' pins, the address map in the queue band,
  and every switched region at 64.7 to 64.8% (RQ-1).
- Every place that names the macro types takes the new one: the derate's
  pattern, the IR estimate, the make variables and the configuration
  (RQ-2). The new queue has a name of its own and is read by the derivative
  alone (RQ-4). After these changes the L's and the rectangle's netlists and
  final DEFs were byte-equal to R45's (R46).
- The flow's guards were measured on the derivative (R47): 13 ps on the
  enable crossing and a 6 ps hold ECO margin.
- The flow check counts apart the inputs of macros whose clock gates are
  shut in a mode, and allows them in shift alone, where the register files'
  gates close.
- ``make signoff`` runs the four configurations in two lanes beside the own
  checks, 101 minutes in R49 against 161 for two layouts in R45. ``make
  ci`` runs the bench, coverage and mutants on the derivative's design as
  well as the L's (33 minutes from a clean clone of ``7291544``, with the
  sign-off running beside it).

The compact derivative beside the rectangle at 1.1 GHz (R45 for the
rectangle, R48 for the derivative, both rebuilt byte-equal in R49):

.. list-table::
   :header-rows: 1

   * - figure
     - the rectangle
     - the compact derivative
   * - die
     - 204.174 by 157.14 um, 32,084 um2
     - 204.174 by 135.54 um, 27,674 um2
   * - synthesized cells, as the sign-off counts them
     - 55,788
     - 42,666
   * - cells after layout
     - 65,279
     - 50,245
   * - standard-cell area
     - 12,324 um2
     - 7,324 um2
   * - macros and their area
     - 24, 9,550 um2
     - 34, 10,572 um2
   * - setup at SS / hold at FF, every mode
     - +29.7 / +8.6 ps
     - +31.0 / +8.5 ps
   * - SLVT share
     - 1.4%
     - 3.8%
   * - power at the peak
     - 144.9 mW
     - 160.9 mW
   * - leakage at TT
     - 3.21 mW
     - 4.48 mW
   * - IR drop VDD_SW / VSS / VDD_AON
     - 1.69 / 1.88 / 0.15%
     - 1.66 / 2.03 / 0.14%
   * - port-register skew, clock slew (sign-off)
     - 20.8, 45.4 ps
     - 20.8, 43.6 ps
   * - spares
     - 948; 142 always-on, 18 flops in the west band
     - 662; 142 always-on, 18 flops in the west band
   * - wire length
     - 568,717 um
     - 435,768 um

The register files' placeholder views charge their clock and leakage
figures whatever the accesses, so the derivative draws more than the
rectangle although it has fewer cells. Its flops fall from 20,355 to 8,740.

Closed in R49 for the compact derivative, with the figures of R48, whose
final DEF it equals: every check of ``signoff/carnation_cp_rfq.toml``, among
them the locked testbench on the derivative's RTL, coverage (99.4% of lines,
98.6% of branches), mutants (26 of 30 and 20 of 20 in control logic),
gate-level simulation, equivalence, timing in the three modes, IR drop, DRC,
LVS and its goals (die width and area, and the 1.2 GHz grade's margins), and
every own check on its build: scan shift through sixteen chains, reset and
power cycle at 0.909 ns with its 34 macros and the spares in, SLVT 3.8%, the
clock tree with the register files' twenty clock pins, the UPF, the hand-off
views, the outline and pins against its description, the lockstep of the two
queues with its fault run, and the answers to its four surviving mutants (12
and 17 proved as on the L, 18 proved equivalent at the queue, 22 caught by
the lockstep check). ``make bench_grades LAYOUT_NAME=rfq`` passed all 56
runs, in both simulators at 0.909 and 0.833 ns.

.. image:: ../runs/congestion_rfq.png
   :alt: The compact derivative: global-route congestion over the south 40 um

The map shows the derivative's south 40 um, drawn by ``make
congestion_map`` from R48's placement and routed again by OpenROAD's global
router. The macros read full, since they block their layers, the channels
of the pairs and the gaps between pairs read under 60%, and the crowding
lies along the top of the queue band under the shadow banks. The router's
tightest spot in R46 was 120% at the pins of queue 7's register file, with
1.7% of the die over 100%.

Slack by mode and corner of the four configurations at release 1.6, in R45
(R48 for the compact derivative), from the sign-off's timing with extracted
parasitics (worst setup and hold in ps; every slack is positive, so TNS is 0):

.. list-table::
   :header-rows: 1

   * - layout, grade, mode
     - setup SS
     - setup TT
     - setup FF
     - hold SS
     - hold TT
     - hold FF
   * - L, 1.2 GHz, func
     - +27.8
     - +118.3
     - +162.7
     - +23.1
     - +15.0
     - +7.4
   * - L, 1.2 GHz, shift
     - +4418.0
     - +4595.0
     - +4693.4
     - +23.1
     - +15.0
     - +7.4
   * - L, 1.2 GHz, off
     - +27.8
     - +219.2
     - +292.3
     - +23.1
     - +15.0
     - +7.4
   * - L, 1.1 GHz, func
     - +103.8
     - +194.3
     - +238.7
     - +23.1
     - +15.0
     - +7.4
   * - L, 1.1 GHz, shift
     - +4418.0
     - +4595.0
     - +4693.4
     - +23.1
     - +15.0
     - +7.4
   * - L, 1.1 GHz, off
     - +103.8
     - +295.2
     - +368.3
     - +23.1
     - +15.0
     - +7.4
   * - rectangle, 1.1 GHz, func
     - +29.7
     - +146.1
     - +208.3
     - +22.7
     - +14.9
     - +8.6
   * - rectangle, 1.1 GHz, shift
     - +4430.4
     - +4606.9
     - +4702.5
     - +22.7
     - +14.9
     - +8.6
   * - rectangle, 1.1 GHz, off
     - +29.7
     - +236.1
     - +324.3
     - +22.7
     - +14.9
     - +8.6
   * - compact derivative, 1.1 GHz, func (R48)
     - +31.0
     - +180.3
     - +229.8
     - +20.9
     - +13.9
     - +8.5
   * - compact derivative, 1.1 GHz, shift (R48)
     - +4448.6
     - +4615.2
     - +4706.4
     - +20.9
     - +13.9
     - +8.5
   * - compact derivative, 1.1 GHz, off (R48)
     - +31.0
     - +262.7
     - +363.4
     - +20.9
     - +13.9
     - +8.5

Release 1.5
-----------

Release 1.5 is commit ``dc61994``, signed off by run R45. It adds a
rectangular derivative for a GPU whose fetch unit lies along the whole north
side, a second layout of the same level from the same RTL and netlist,
signed off at the specification's 1.1 GHz with the 1.2 GHz grade's margins
as goals, and keeps the L rebuilt and signed off at both grades beside it.
The function does not change.

.. image:: ../runs/layout_rect.png
   :alt: The rectangle: placed cells by domain, macros and the spare-cell islands

The rectangle is as wide as the L and as large in area. Its command, fetch
and ``core_clk`` pins sit on the north edge, under which a third always-on
band holds their clamps. West to east, the firmware row stands along that
band with the scratch pair under its east end, the shadow banks stand two
high on the queue band, and the stream pair takes the north-east corner.

- Each layout is described once (``layouts/l.toml``, ``layouts/rect.toml``)
  and every floorplan, grid, spare, tree and pin stage and the floorplan,
  pin and hand-off checks read the description that ``LAYOUT_NAME`` selects.
  A build of release 1.4's netlist from the described flow gave a final DEF
  byte-equal to release 1.4's (R38), and so did R45's clean build.
- The plan derives the rectangle before its first run (Rectangular
  derivative): 204.174 by 157.14 um on the row-pair grid, command, fetch and
  ``core_clk`` pins on the north edge, a north always-on band for their
  clamps, the macro groups side by side, and the clamps' enable reaching the
  north band through a repeater in the west band. The review table has DV-1
  to DV-5 with the runs that cover them.
- R39 to R44 took the rectangle from its first description to a passing
  sign-off: the enable's north branch from 334 ps of slew to 183 ps, a
  spacing fault between two macro groups, ``core_rst_n``'s port buffer in
  the wrong domain, the IR drop on ``VDD_SW`` from 2.64% to 1.69% by moving
  the firmware and scratch macros nearer the first bump column and the bump
  rows 5 um north, and the repeater fixed where the placer had once put it
  150 um from its loads. The flow's guards were measured on the rectangle
  (R41): 4 ps on the enable crossing and a 6 ps hold ECO margin.
- The rectangle's hand-off views (a plain rectangular LEF, models and
  constraints at 1.1 GHz) are written and checked like the L's, apart from
  them, and the hand-off and integration notes describe it.
- From release 1.4: mutant 20 of the 1.2 GHz draw is caught at both periods,
  and the shadow-read bound is checked in core edges.
- ``make ci`` builds both layouts side by side and runs the bench and the
  mutants once (22 minutes from a clean clone, with the sign-off running
  beside it).

The rectangle beside the L, both at 1.1 GHz (R45):

.. list-table::
   :header-rows: 1

   * - figure
     - the L
     - the rectangle
   * - die
     - 204.174 by 186.3 um less the notch, 32,039 um2
     - 204.174 by 157.14 um, 32,084 um2
   * - setup at SS, every mode
     - +103.8 ps
     - +29.7 ps
   * - hold at FF, every mode
     - +7.4 ps
     - +8.6 ps
   * - SLVT share (cells)
     - 4.7% (3,071)
     - 1.4% (903)
   * - cells after layout
     - 66,033
     - 65,279
   * - standard-cell area
     - 12,384 um2
     - 12,324 um2
   * - utilization of the core less its notch, cells, macros and taps
     - 70.7%
     - 70.6%
   * - power at the peak
     - 145.0 mW
     - 144.9 mW
   * - leakage at TT
     - 3.25 mW
     - 3.21 mW
   * - IR drop VDD_SW / VSS / VDD_AON
     - 2.00 / 1.73 / 0.19%
     - 1.69 / 1.88 / 0.15%
   * - port-register skew (sign-off)
     - 23.5 ps
     - 20.8 ps
   * - clock slew (sign-off)
     - 44.5 ps
     - 45.4 ps
   * - spares
     - 831; 142 always-on, 18 flops in the west band
     - 948; 142 always-on, 18 flops in the west band
   * - wire length
     - 569,731 um
     - 568,717 um

The L spends its setup margin at 1.2 GHz, where it keeps +27.8 ps; the
rectangle is built at 1.1 GHz, and the leakage stage gives back its margin
above +25 ps in SLVT cells. Its worst ``VSS`` drop lies in the north-east
corner under the part bump.

Closed in R45, for release 1.5, and rebuilt byte-equal in R49: every check
of the sign-off command in the three configurations, the L's two on the L's
build and the rectangle's on its own, among them the testbench on the RTL
(the sign-off's twelve runs at each configuration's period), coverage (99.4%
of lines, 98.6% of branches), mutants (28 of 30 and 20 of 20 in control
logic in each configuration, mutant 20 of the 1.2 GHz draw now caught at
both periods by the ``shadow_banks`` case; the survivors 12 and 17 are
proved equivalent by ``make check_mutants``, see Surviving mutants),
gate-level simulation, equivalence, crossings, timing in the three modes at
SS, TT and FF, clocks, electrical limits, routing, the grid, power, IR drop,
DRC, LVS and each configuration's goals (the rectangle's die width and area,
and the 1.2 GHz grade's margins on the L at 1.2 GHz and on the rectangle).
The project's own checks passed on both builds: scan shift through all
sixteen chains, the four-state reset simulation and the power-cycle
simulation (the L at 0.909 and 0.833 ns, the rectangle at 0.909 ns), the
SLVT share, the clock tree in func and off at each grade and in shift, at
SS, TT and FF, with clock-pin slew, the outline and pins (the L against
release 1.3's, the rectangle against its description), the UPF, the
hand-off views against each block, and the answers to the surviving
mutants. ``make bench_grades`` ran every testbench run in both simulators at
both periods (56 passes).

Release 1.4
-----------

Release 1.4 is commit ``19d76f8``, signed off by run R37 at both grades on
one build. It is a functional base-layer release on release 1.3's outline,
pins, pin order, regions, macro places and grid, which ``make
check_abstract_pins`` holds to 1.3's final DEF. No port changed.

- The interface comes first (Carnation-CP interface, Always-on registers
  and Bridge time-out): ``IRQ_STATUS`` bit 3 ``BRIDGE_TIMEOUT`` and bit 4
  ``BRIDGE_CLOSED`` with their enables, ``BRIDGE_STATUS`` (``OPEN``,
  ``WRITE``, ``TAKEN``, ``REFUSED``, ``DROPPED``) and ``BRIDGE_TIMEOUT_ADDR``
  with the recording rule, zero ``ahb_hrdata`` on every ERROR, ``ID``
  0x43500002, and shadow reads over AHB that answer within a bound. The
  reference model took the record before the RTL, and the plan derives the
  read's bound (6 core cycles) and ``TIMEOUT_CYCLES`` again with no exception
  for shadow reads: the count of 32 stays, with 13 fabric cycles to spare at
  400 MHz. The integration and hand-off notes give software's handler
  sequence.
- ``cp_ahb_regs`` holds the record in 29 always-on flops. ``cp_shadow`` has a
  register-bus read of its own that yields its bank once and then holds the
  splitter for a cycle, and the engine's read counts the writes in the
  splitter's output register and skid entry before it launches (FN-3, the
  erratum of releases 1.0 to 1.3). With a state bus short of credits, an
  engine shadow read (a ``COND_EXEC``, say) could miss a register write held
  in the splitter's skid entry and read the old value. The case
  ``shadow_skid`` in ``test=credits_events`` fails on 1.3's RTL and passes
  on 1.4's.
- The testbench lock is lifted. New runs and sequences cover the record, the
  interrupt and every close of a time-out (``test=ahb``,
  ``test=bridge_timeout``), the shadow reads behind a held bus and a run of
  same-bank writes, the skid-entry case and the rate with reads interleaved
  (``test=credits_events``, ``test=shadow_reads``), and the engine's shadow,
  counter and fence registers (``test=engine_random``). The review table has
  FN-1 to FN-5 and the changed expectations.
- R31 found the cause of R28's 1.3 ps: the flow's parasitics read the long
  nets of the port clamps' enable tree up to 4.6 ps faster than the
  sign-off's, and every other class of endpoint slower (``make
  gap_table``). The leakage stage's 3 ps guard on every path gave way to a
  bound 8 ps tighter on that crossing alone, and the enable register moved
  to the south band with most of its clamps (R33, R34). The hold ECO gained
  a setup round, and switched slew buffers stay switched (R34, R35).
- The hand-off SDC and timing models are written for both grades, and the
  hand-off check reads both.

Before and after, each from a whole ``make signoff`` on a clean build:

.. list-table::
   :header-rows: 1

   * - figure
     - 1.3 (R30)
     - 1.4 (R37)
   * - setup at SS, every mode, 1.2 GHz
     - +27.8 ps
     - +27.8 ps
   * - setup at SS, every mode, 1.1 GHz
     - +103.8 ps
     - +103.8 ps
   * - hold at FF, every mode
     - +9.0 ps
     - +7.4 ps
   * - SLVT share (cells)
     - 4.5% (2,953)
     - 4.7% (3,071 cells)
   * - cells after layout
     - 65,573 (831 spares)
     - 66,033 (831 spares)
   * - standard-cell area
     - 12,287 um2
     - 12,384 um2
   * - power at the peak, 1.2 GHz / 1.1 GHz
     - 157.8 / 144.8 mW
     - 158.1 / 145.0 mW
   * - leakage at TT
     - 3.24 mW
     - 3.25 mW
   * - IR drop VDD_SW / VSS / VDD_AON at the 1.2 GHz peak
     - 2.18 / 1.88 / 0.25%
     - 2.18 / 1.89 / 0.20%
   * - IR drop VDD_SW / VSS / VDD_AON at the 1.1 GHz peak
     - 2.00 / 1.72 / 0.23%
     - 2.00 / 1.73 / 0.19%
   * - port-register skew (sign-off) / worst from the mean at SS, TT, FF (own check)
     - 20.0 ps / +20.9, +15.5, +11.9 ps
     - 23.5 ps / +21.7, +18.1, +16.0 ps
   * - clock slew (sign-off) / at TT, registers and macros (own check)
     - 44.9 ps / 46.6, 34.8 ps
     - 44.5 ps / 45.9, 35.4 ps
   * - spares
     - 831; 142 always-on, 18 flops in the west band
     - 831; 142 always-on, 18 flops in the west band
   * - coverage, lines / branches (1.2 GHz, 1.1 GHz)
     - 98.7 / 97.8%, 98.7 / 97.7%
     - 99.4 / 98.6% at both
   * - mutants, all / control
     - 28 of 30, 20 of 20
     - 27 of 30 (1.2 GHz), 28 of 30 (1.1 GHz); 20 of 20

Closed with this release, each by the run or test named: shadow reads that
timed out behind a held bus or a run of same-bank writes (``test=shadow_reads``
and ``test=credits_events``), the missing time-out status and stale read
data on ERROR (``test=ahb``), the untested close by ``fabric_rst_n`` and the
time-out on the edge of the acknowledge (``test=ahb``), the cause of R28's
1.3 ps gap between the flow and the sign-off, found in the parasitics of
the clamps' enable tree, and the leakage stage's blanket 3 ps guard (R31 to
R36), hand-off views at one grade only (``make check_handoff`` in R37), the
toggle-coverage build's failure, whose cause lay in Verilator (the power
inputs now change 50 ps after the edge), and a random instruction run
without stalls or side-effect registers (``test=engine_random``). Not
closed: the 1.2 GHz grade's setup margin stayed +27.8 ps, 2.8 ps above its
goal, as in release 1.3; the gap's cause was found and bounded, the margin
was not widened.

Release 1.3
-----------

Release 1.3 is commit ``a6c0d58``, signed off by run R30 at both grades on
one build. It is the block's next base-layer release: the same function as
release 1.2, with the time-out as ordinary RTL, closed at 1.2 GHz on release
1.2's outline, pins and floorplan.

- The two grades' constraints differ in the core period alone:
  ``constraints/grade_1200mhz.sdc`` and ``grade_1100mhz.sdc`` set
  ``core_period``, which ``func.sdc`` and ``off.sdc`` read. The flow runs on
  the 1.2 GHz grade. ``design_1200mhz.json`` differs from ``design.json`` in
  ``core_clk``'s period and target alone, so the 1.2 GHz configuration's
  bench and power workload run at 0.833 ns. What both configurations share
  is ``signoff/carnation_cp.common.toml``.
- The trial at 0.833 ns (R25) read -56.2 ps at the global routes, but 904 of
  its 1,150 endpoints under +25 ps started at ``scan_mode``, which the flow
  frees for hold repair and had bounded by one core period. Bounded by half
  a shift period, as ``shift.sdc`` bounds every port, the trial read +35.6
  ps with no endpoint under +25 ps (R26), so no RTL change and no registered
  macro address was needed. The table by unit and path class is in R25's
  record.
- The floorplan stage had sized the outline from the netlist's area, which
  the folded RTL grew; the outline fixed at RTL freeze now stands as
  numbers, and an own check holds the outline, pins and pin order to
  release 1.2's final DEF (R26).
- Each west-band island carries three spare flops, 18 always-on flops within
  reach of ``fabric_clk``; the hold ECO repairs slew after its hold cells
  (R26); every SRAM clock buffer is the tree's largest (R27); the leakage
  stage keeps a 3 ps guard against the flow's optimism (R28).

Before and after, each from a whole ``make signoff`` on a clean build:

.. list-table::
   :header-rows: 1

   * - figure
     - 1.2 (R24)
     - 1.3 (R30)
   * - setup at SS, every mode, 1.2 GHz
     - not signed off
     - +27.8 ps
   * - setup at SS, every mode, 1.1 GHz
     - +30.2 ps
     - +103.8 ps
   * - hold at FF, every mode
     - +8.2 ps
     - +9.0 ps at 1.2 GHz, +9.0 ps at 1.1 GHz
   * - SLVT share (cells)
     - 3.1% (1,992)
     - 4.5% (2,953 cells)
   * - cells after layout
     - 64,458 (819 spares)
     - 65,573 (831 spares)
   * - standard-cell area
     - 12,215 um2
     - 12,287 um2
   * - power at the peak, 1.2 GHz
     - n/a
     - 157.8 mW
   * - power at the peak, 1.1 GHz
     - 144.7 mW
     - 144.8 mW
   * - leakage at TT
     - 3.23 mW
     - 3.24 mW
   * - IR drop VDD_SW / VSS / VDD_AON
     - 2.00 / 1.66 / 0.21% at 144.7 mW
     - 2.18 / 1.88 / 0.25% at 157.8 mW (1.2 GHz); 2.00 / 1.72 / 0.23% at 144.8 mW (1.1 GHz)
   * - port-register skew (sign-off)
     - 19.5 ps
     - 20.0 ps at 1.2 GHz, limit 41.65 ps
   * - clock slew at TT (sign-off, registers)
     - 44.0 ps
     - 44.9 ps
   * - spares
     - 819, 40 used; 90 always-on and 689 switched left
     - 831, none used; 142 always-on (18 flops in the west band) and 689 switched

Release 1.2
-----------

Release 1.2 is commit ``6a5a7ba``, signed off by run R24 on the ECO's
layout. It adds a time-out to the AHB bridge: a switched access whose
handshake the core has not finished within 32 ``fabric_clk`` cycles ends with
ERROR, the handshake finishes in the background, and switched accesses end
with ERROR at once until it has (Carnation-CP interface, Bridge time-out).
The count is derived from the core's worst answer time at the lowest
``core_clk`` that the integration notes now promise, 400 MHz (Carnation-CP
plan, Bridge time-out).

The release run, ``signoff run signoff/carnation_cp_eco.toml --release`` on
the same clean build, passed with nothing open (SIGNOFF PASS, 31 checks), and
release 1.1's configuration passed on the rebuilt 1.1 layout of that build
(``make signoff_base``, 30 checks, its figures within 2% of R20's). The two
commits after it, ``9a4c2ae`` and ``70c3981``, add the ECO's equivalence
target and its step in continuous integration, make the ECO's sub-makes
read the patched RTL, and extend the notes in ``tools/``. They change no
input of the sign-off. On R24's build at ``70c3981`` ``make eco_equiv``
passed, and ``make ci`` passed from a clean clone of ``70c3981`` in 19
minutes. Later commits change documents, records and the ``eco_bench``
target, and continuous integration was run again on the last of them.

The release is built as a metal-only change of release 1.1's final layout,
which make rebuilds first, and the 1.1 configuration still passes on that
rebuilt layout (``make signoff_base``). The RTL and testbench changes are patches in
``eco/``. ``eco/timeout_plan.py`` maps the change onto the always-on spare mix
(34 gates and 6 flops, ``eco/spare_count.txt``), finds the signals it reads
by simulating the netlist, and checks the mapped registers against the
patched RTL's netlist. ``eco/timeout.tcl`` rewires 40 spares of the six
west-band islands, connects the six flops to the nearest ``fabric_clk``
leaves, and routes the 71 touched nets with every other net held as special
wires. The sign-off's frozen check holds the base layers, ports, pins, pin
order, outline and the grid (M8, M9, V7, V8) to 1.1. The changed layers are
M1 to M5 (the touched nets) and M6 and M7 (the old wire of one rerouted clock
leaf, R21). ``make eco_equiv`` proves the ECO's netlist equal to the patched
RTL's reference, and the hand-off views are the ECO's own
(Carnation-CP hand-off views). The review of the plan is EC-1 to EC-5
(Design review, Release 1.2 review). The scripts stay in ``eco/`` for the
next change on this layout. They last ran in R24, and ``eco/eco.mk``, which
the Makefile no longer includes, says how.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.1 (R20)
     - 1.2 (R24)
   * - worst setup at SS, every mode
     - +30.2 ps
     - +30.2 ps
   * - worst hold at FF, every mode
     - +8.2 ps
     - +8.2 ps
   * - cells after layout
     - 64,458 with 819 spares
     - the same cells, 40 spares in use
   * - spares left, always-on / switched
     - 130 / 689
     - 90 / 689
   * - ``fabric_clk`` registers, skew at SS
     - 180, 4.7 ps
     - 186, 6.1 ps
   * - power in the peak window
     - 144.7 mW
     - 144.7 mW
   * - IR drop VDD_SW / VSS / VDD_AON
     - 2.00 / 1.66 / 0.21%
     - 2.00 / 1.66 / 0.21%
   * - longest switched data phase in the bench
     - 12 cycles
     - 12 cycles outside the time-out sequence

Release 1.1
-----------

Release 1.1 is commit ``f4cd6c7``, signed off by run R20; the release run,
``signoff run signoff/carnation_cp.toml --release`` on the same clean build,
passed with nothing open (SIGNOFF PASS, 30 checks), and ``make ci`` passed
from a clean clone of the same commit in 15 minutes. Later commits change
only documents and records. The release is the block's first respin of the
base layers. It keeps the function, the constraints, the outline and every
target, and changes the layout flow:

- The tree stage builds the tree alone, and a new stage orders each chain
  leaf by leaf before any hold repair, so scan links no longer cross clock
  gates and leaves at random (R16).
- Hold is repaired to 7 ps at the tree and on the global routes, and to its
  target on the routed database with extracted parasitics by a hold ECO
  stage, which aims at the 5 ps that the block keeps at sign-off plus the
  flow's measured optimism (R16).
- Hold repair alone may use the kit's LVT hold delay cells (R17).
- A leakage stage swaps SLVT cells back to LVT on the routed database
  wherever setup keeps +25 ps at SS, before the hold ECO and fill (R15, R18).
- 819 spare cells in 63 islands serve later metal-only ECOs, each island in
  its own domain with its own ties (R14; Carnation-CP integration notes,
  Spare cells).
- The sign-off takes power and IR drop from the workload's peak window, the
  sustained range writes, and ``make power_windows`` measures both windows.
- The layout picture is drawn by KLayout and marks the spare islands.

Before and after, in the same window (the sustained range writes) and the
same kind of run, a whole ``make signoff`` on a clean build (R13's power in
this window from a ``--only power`` run on its build):

.. list-table::
   :header-rows: 1

   * - figure
     - 1.0 (R13)
     - 1.1 (R20)
   * - power in the peak window
     - 145.0 mW
     - 144.7 mW
   * - of it in the macros / in the logic
     - 121.3 / 23.7 mW
     - 121.3 / 23.4 mW
   * - leakage at TT (the sign-off's power corner)
     - 3.35 mW
     - 3.23 mW
   * - hold-fix cells
     - 18,921 (1,566 um2)
     - 1,609 (109.6 um2)
   * - cells after layout, standard-cell area
     - 81,148, 13,619 um2
     - 64,458, 12,215 um2 (with 819 spares)
   * - SLVT share
     - 11.8% (9,590 cells)
     - 3.1% (1,992 cells)
   * - worst setup at SS, every mode
     - +53.7 ps
     - +30.2 ps
   * - worst hold at FF, every mode
     - +9.1 ps
     - +8.2 ps
   * - IR drop VDD_SW / VSS / VDD_AON
     - 1.99 / 1.65 / 0.13% at 141.2 mW
     - 2.00 / 1.66 / 0.21% at 144.7 mW

Release 1.0
-----------

Release 1.0 is commit ``6eb3a87``, signed off by run R13. The release run,
``signoff run signoff/carnation_cp.toml --release`` on the same clean build,
passed with nothing open (SIGNOFF PASS, 30 checks). Later commits of that
release changed only documents, records, and the own check of the surviving
mutants with its make lines, not the RTL, the testbench, the constraints or
the layout flow. Its power and IR drop came from the window in which range
writes and opcode packets take turns (141.2 mW), its layout held 81,148
cells with 18,921 hold buffers, and its slack by mode and corner was:

.. list-table::
   :header-rows: 1

   * - mode
     - setup SS
     - setup TT
     - setup FF
     - hold SS
     - hold TT
     - hold FF
   * - func
     - +53.7
     - +184.1
     - +225.7
     - +18.6
     - +12.2
     - +9.1
   * - shift
     - +4477.9
     - +4636.5
     - +4722.1
     - +18.6
     - +12.2
     - +9.1
   * - off
     - +53.7
     - +276.6
     - +363.4
     - +18.6
     - +12.2
     - +9.1

An earlier version of this table gave func setup at TT as +209.6 ps; R13's
report gives +184.1 ps, and the other figures above are taken from that
report again.

The earlier runs give the figures that decided the plan: ``QUEUE_DEPTH`` 28
and 56,505 cells at the first synthesis (R1), a first IR estimate at
placement (R3), and, for release 1.3, the trial at 0.833 ns (R25, R26).
