Surviving mutants
=================

The sign-off's ``mutants`` check draws 30 mutants over all modules and 20 in
control logic, and reruns the testbench on each. On commit ``de0a4aa`` it
caught 28 of the first 30 and 19 of the other 20, and three mutants
survived. Each of them is now answered by ``make check_mutants``
(``checks/mutants.py``), which applies the mutation as a patch from
``checks/mutants/`` to a copy of ``rtl/`` under ``build/mutants/`` and then
either runs the bench run that catches it or proves it equivalent to the
design. The three drawn survivors take about two minutes, and the time-out
mutant below adds about two more.

.. list-table::
   :header-rows: 1
   :widths: 8 10 30 52

   * - mutant
     - draw
     - place
     - answer
   * - 12
     - all
     - ``rtl/cp_power_seq.sv:100``
     - equivalent, proved by the equivalence checker on ``cp_power_seq``
   * - 17
     - all
     - ``rtl/cp_core.sv:212``
     - equivalent in functional mode, proved by Yosys and ABC on the top
   * - 20
     - all, 1.2 GHz
     - ``rtl/cp_sram_1p_256x32.sv:11``, bank 0
     - caught by the ``credits_events`` run at 0.833 and 0.909 ns
   * - 96
     - control
     - ``rtl/cp_engine.sv:461`` (at ``de0a4aa``)
     - caught by the ``ahb`` run
   * - ``timeout_drop_reset``
     - by hand
     - ``rtl/cp_ahb_regs.sv:290``
     - equivalent under the interface's reset and clock rules, proved by
       Yosys and ABC on the top
   * - ``timeout_drop_stale``
     - by hand
     - ``rtl/cp_ahb_regs.sv:290``
     - open: differs at ``br_req`` of the AHB registers, not shown to reach a
       port, and left out of the check

Mutant 96: a kill that leaves execute valid
-------------------------------------------

On a kill (a flush, or the engine stopped) the mutant sets ``execute_valid``
where the design clears it. While the engine is halted the PC flop sits at 0,
so decode and execute keep loading the low word of whatever bank 0's
firmware macro put out last, and at the release that stale instruction runs
once. In the eleven runs the stale word was always one whose extra run shows
nowhere at the ports. The ``ahb`` run, for example, releases the halt after
reading back the image's last row, whose low word is ``j next_packet``, and
that jump only skips ``li s0``.

The ``ahb`` run now writes row 255 of bank 0, past the 40 rows of the image,
with ``sw zero, -2000(zero)`` (0x82002823) in its low word, a store to the
engine's ``ERROR`` register that needs no register value. It reads the row
back while halted, so that the row is the last one on the macro's output,
releases the halt and expects ``IRQ_STATUS`` to read 0 sixteen fabric cycles
later.

.. list-table::
   :header-rows: 1

   * - RTL
     - Verilator, ``ahb`` run
     - the simulator, ``ahb`` run
   * - design
     - pass
     - pass
   * - mutant 96
     - fails: ``AHB read 0x000c: seen 0x00000002``, ``ENGINE_ERROR`` set
     - fails earlier, in the probe case (4 writes awaited, none seen)

All eleven runs of the design still pass in both simulators
(``make -f tools/bench.mk bench BENCH_THREADS=2``).

Mutant 12: hold count with bit 2 inverted
-----------------------------------------

The mutant inverts bit 2 of the next value of ``hold_count`` in every cycle
out of reset. ``STATE_OFF`` therefore loads 4 instead of 0,
``STATE_RESET_HOLD`` loads the count plus one with bit 2 inverted, and the
other states toggle bit 2. The count is read only by ``hold_done``, which
needs ``STATE_RESET_HOLD`` and a count of 15, and that state is entered only
from ``STATE_OFF``. From 4 the mutant steps through 4, 1, 6, 3, 0, 5, 2, 7, 12,
9, 14, 11, 8, 13, 10 and 15, so it reaches 15 in the sixteenth cycle of the
hold, as the design does counting from 0. The two counts differ in value, so
no bench run can tell them apart, and the sign-off's own proof, which runs
for about a minute, left it undecided.

The equivalence holds only from a reset. Entered with a count of 0 from some
other start, the mutant would reach 15 after 11 cycles.

The equivalence checker compares ``cp_power_seq`` and its mutated copy with
every input free, which covers whatever the top drives, with registers free
and both designs starting from ``rst_n`` and ``clamp_rst_n`` held low for four
cycles. It ends ``EQUIVALENT`` (exit 0) in under a second, its certificate
accepted by its checker. Given bit 0 in place of bit 2, which leaves the count
stuck at 0, the same check ends ``NOT-EQUIVALENT`` (exit 1).

Mutant 17: port flag open out of reset
--------------------------------------

The mutant loads ``port_open`` with 1 in every cycle out of reset, where the
design loads ``port_open_next``, so the flag rises in the cycle after a reset
and stays up through the shadow clear and the isolation hold. The flag is
read only by the two gates in front of ``cmd_valid`` and ``fetch_req_ready``.
A beat is taken only with the stream buffer's ``cmd_ready``, a register that
is loaded with 0 unless ``port_open_next`` was set, and a request waits in
``request_valid`` only after an issue, which needs ``port_open_next`` too. That
signal falls only in a reset or when ``iso_hold`` reaches the core, and
``iso_hold`` rises only together with the switched reset, in the same
``cp_power_seq`` flops, whose reset reaches the core at once through the
asynchronous side of its reset synchronizer. So whenever the two flags
differ, neither gate has anything to pass.

This holds in functional mode only. Scan mode forces the isolation off, and a
change of ``scan_mode`` in operation opens and shuts the gate with no reset.
With ``scan_mode`` free, the equivalence checker finds such a difference in
the cut top described below.

The equivalence checker gave no answer with ``scan_en`` and ``scan_mode`` held
at 0: on the whole top its 1,800-second budget ran out, and on the cut top it
stopped after 821 seconds of search for a relation between the registers (exit
2 both times). The proof is therefore made with Yosys and ABC, on the top with
``scan_en`` and ``scan_mode`` tied to 0 and with the ten units that have no
part in the gate cut out (engine, queues, event unit, address map, aligner,
splitter, decoder, bridge core, AHB registers and doorbell), along with the
macros. A cut unit's inputs become outputs that are compared, and its outputs
become inputs that both designs share, which only adds behaviour. Both clocks
are free inputs at every step, so their edges come in any order, every
register starts at 0, and the resets are free.

.. list-table::
   :header-rows: 1
   :widths: 30 45 25

   * - step
     - claim
     - result
   * - lemma, on the design
     - ``request_valid`` or the stream buffer's ``cmd_ready`` high implies
       ``port_open`` high
     - proved by ABC's IC3, an invariant of 11 clauses over 14 flops, under a
       second
   * - both designs, lemma assumed of the design
     - all 448 outputs, cut-unit inputs and register words agree except
       ``port_open``, and the design's ``port_open`` implies the mutant's
     - proved by Yosys's induction in one step, about 30 seconds

The lemma holds in every state that the design reaches, so assuming it takes
no behaviour away, and the two designs agree at every output.

Three runs by hand show that these steps can fail. On a copy of the design
with a shadow clear of four rows, IC3 reaches ``request_valid`` high in frame
67 and still proves the lemma. With ``port_open`` also dropped in each cycle
after a beat is offered, it finds the lemma false in frame 62. Given the
mutation ``port_open <= port_open_next && !cmd_valid``, which does change the
design, the check fails at the second step.

Time-out request drop
---------------------

Two mutants of the bridge time-out's request drop were written by hand and
survive every bench run. The design drops a timed-out request with
``timeout_stale && (ack_sync || core_reset_sync || !switched_open)``. Mutant
``timeout_drop_reset`` leaves out ``core_reset_sync``, and mutant
``timeout_drop_stale`` leaves out ``timeout_stale``, so that it drops the
request in every cycle out of reset. Their patches are in
``checks/mutants/``, named by the mutation.

``br_req`` goes only to the core, so neither mutant can be judged at the AHB
registers or at ``cp_aon``. The top is the smallest module whose outputs are
all ports. Both proofs run on it with ``scan_en`` and ``scan_mode`` tied to 0
and with ten units cut out (engine, queues, event unit, address map, aligner,
splitter, decoder, doorbell, stream buffer and fetch control), which have no
part in the handshake, the core's ready flag or the clamps. The shadow stays
in, because its clear holds ``core_ready`` low after a reset.

The clocks are free inputs at every step, as for mutant 17. With nothing
more, ``timeout_drop_reset`` can differ at the AHB port. A core reset pulse
that no fabric edge samples, with ``core_clk`` stopped through it and for two
fabric cycles after, sets the reset marker but leaves ``switched_open`` high.
The design then drops the request and clears its stale flag, while the mutant
keeps both, so the next switched access ends with the immediate ERROR where
the design starts a transfer. This case was worked out from the RTL and not
run as a trace. The interface forbids it twice over, since such a reset is
too short and both clocks must run during it. The lemma is therefore proved
under the rules of Resets and the neighbours in the interface document, which
the check states as assumptions.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - rule
     - assumed as
   * - both resets asserted at the start
     - ``core_rst_n`` and ``fabric_rst_n`` low in the first step
   * - ``core_rst_n`` at least 4 ``core_clk`` and 3 ``fabric_clk`` periods
     - released only after 4 core and 3 fabric edges have sampled it low
   * - ``fabric_rst_n`` at least 4 ``fabric_clk`` periods
     - released only after 4 fabric edges have sampled it low
   * - both clocks run during any reset and the power-up
     - at least one core edge in each fabric period while ``core_rst_n``,
       ``fabric_rst_n`` or ``pwr_sw_rst_n`` is low
   * - ``core_clk`` no faster than its limit
     - at most 4 core edges in a fabric period (3 at 909 ps)

Outside a reset ``core_clk`` may stop, as it does in the bench's time-out
sequence. The AHB and power controller inputs are free.

For ``timeout_drop_reset`` the two conditions differ only in a cycle with the
stale flag and the reset marker high, the acknowledge low and
``switched_open`` high. The lemma says that such a cycle never comes. A core
reset that a fabric edge samples lowers ``switched_open`` through
``core_rst_sync_n`` in the same cycle that the marker's synchronizer rises.
The marker can stay high one cycle after the release, and by then the core
has cleared ``core_ready``, which stays low for the 256-cycle shadow clear.

.. list-table::
   :header-rows: 1
   :widths: 30 45 25

   * - step
     - claim
     - result
   * - lemma, on the design, under the rules above
     - never ``timeout_stale``, ``core_reset_sync`` and ``switched_open``
       high with ``ack_sync`` low
     - proved by ABC's IC3, 100 to 113 seconds in two runs
   * - both designs, lemma assumed of the design
     - all 405 outputs, cut-unit inputs and registers agree
     - proved by Yosys's induction in one step, 4 to 7 seconds

Every register agrees, so the mutant is equivalent to the design at every
signal, not only at the ports. The whole survivor takes about two minutes
(``checks/mutants.py timeout_drop_reset``). Given the mutation
``timeout_stale && (core_reset_sync || !switched_open)``, which keeps the
request up after the core has acknowledged it, the lemma is still proved and
the second step fails (``Reached maximum number of time steps``, 33 seconds).

``timeout_drop_stale`` is not proved. Its lemma, that the extra drop never
meets a request that is up or about to be raised, fails under the same rules
in frame 599. In the trace a core reset is asserted in the fabric cycle
before the address phase of a switched read, so the transfer is taken with
``switched_open`` still high. In its capture cycle ``core_reset_sync`` is
high, the mutant keeps ``br_req`` low, and the design raises it for one
fabric cycle before it drops it with the ERROR. Both designs answer the
access alike. The core is in reset all through that cycle, its request
synchronizer reads high until it has seen the request low, and it takes
nothing until ``core_ready`` rises after the shadow clear, so the pulse
should reach no port. The proof of that over both designs did not finish.
IC3 on the whole product (1,367 latches) was still undecided after 1,200
seconds at frame 603, so the mutant stays out of ``make check_mutants``.

The trace also shows that this failure is reached in about 600 steps, with a
power-up and an AHB transfer, under the rules above. So the rules leave
real behaviour to the first proof and do not make it vacuous. Which of the
rules the first proof needs was not checked one by one.

Release 1.4 keeps the drop's statement as it was, and both patches were
written again for its new line. ``timeout_drop_reset`` is proved on the new
RTL as before: the lemma in 24 seconds and 417 outputs and registers alike
by induction in 9 seconds, on the RTL before the record's acknowledge
window (R36). R37's ``make check_mutants`` answered it again on release
1.4's final RTL, the lemma in 15 seconds and 418 outputs and registers by
induction in 8 seconds, and caught mutant 96 at both periods. For ``timeout_drop_stale`` the time-out record gave a first
difference at the ports. With ``core_rst_n`` asserted in the same time step
as a fabric edge two edges before a time-out, in a development copy of the
bench only, ``ahb_irq`` with ``BRIDGE_CLOSED`` enabled rose one cycle after
the transfer ended in the mutant and two cycles after in the design, in
both simulators. The interface does not give the cycle in which
``BRIDGE_CLOSED`` is set after a core reset, and it lets a closing domain
drop the request, so both timings are legal and no test written from the
interface can fail the mutant on it. It stays listed, out of
``make check_mutants``, until the interface states that cycle.

The sign-off's rerun
--------------------

``signoff run signoff/carnation_cp.toml --only mutants -j 2 --out
build/signoff_mutants`` drew the same mutants again after these changes (368
seconds, against 461 before), and both items passed.

.. list-table::
   :header-rows: 1

   * - draw
     - before
     - after
   * - all modules (at least 26 of 30)
     - 28 of 30, survivors 12 and 17
     - 28 of 30, survivors 12 and 17 (proved equivalent above)
   * - control logic (at least 14 of 20)
     - 19 of 20, survivor 96
     - 20 of 20, mutant 96 caught by the ``ahb`` run

The sign-off's own proof still cannot decide mutants 12 and 17, so it keeps
listing them as survivors. Their proofs stand in ``make check_mutants``.

The whole sign-off of run R13, on the decoder change of ``da4a553``, drew the
same mutants and gave the same counts (28 of 30, and 20 of 20), and
``make check_mutants`` on that RTL answered all three again.

Mutant 20: shadow bank 0 clocked on the falling edge
----------------------------------------------------

The 1.2 GHz configuration's draw inverts the clock at the macro of shadow
bank 0 alone (``g_bank[0]``). Every input of the bank comes from core flops,
so at the falling edge the macro sees what it would see at the next rising
edge, and each access takes effect half a cycle early. That shows only in the
read data. A read's data now appear in the middle of its launch cycle, and an
access to the same bank in the next cycle replaces them half a cycle before
the shadow captures them. The read then returns the old value of the row
that the next access touched.

The ``opcodes`` case was meant to catch this. Its shadow-only writes
alternate banks 15 and 0 at one a cycle while ``0xE00`` of bank 0 is read
five times. A register-bus read that meets a bank-0 write yields, holds the
splitter for a cycle and launches in that held cycle, so no write follows it.
Only a read that arrives in a bank-15 cycle launches just ahead of a bank-0
write, and which of the two it meets depends on the phase of the clocks. At
0.909 ns four of the five reads launched ahead of a write, and the first of
them read 0x53BE4721 for 0x600DF00D. At 0.833 ns all five met a bank-0 write
and launched with nothing behind them. No other run reads bank 0 with an
access in the next cycle (the engine's seven bank-0 reads in
``engine_random`` included).

The ``shadow_banks`` case, which the ``credits_events`` and ``shadow_reads``
runs play after ``shadow_stream``, takes the phase out. For each of the 16
banks it sends 160 writes to rows of that bank at one a cycle, rotating over
the buses, and reads two registers of the bank that the stream leaves alone.
Such a read yields, holds the splitter, yields once more to the write that
left before the hold and launches in the next cycle, and the splitter's next
write to the same bank follows it one cycle later. All 32 reads did so at
both periods. The interface promises the register's value (Shadow reads over
AHB), and the mutant returns the old value of the row being written.

.. list-table::
   :header-rows: 1

   * - RTL
     - Verilator, 0.833 and 0.909 ns
     - the simulator, 0.833 and 0.909 ns
   * - design
     - pass
     - pass
   * - mutant 20 (``checks/mutants/20.patch``)
     - fails: ``AHB read 0xb880: seen 0x00000000, expected 0x85a0bcc1``
     - fails, the same read

The mutation is applied by hand to bank 0's instance in ``cp_shadow``, since
the wrapper serves all sixteen banks. ``make check_mutants`` now runs it
against the ``credits_events`` run at both periods in both simulators, as for
mutant 96. Alone it took 34 minutes on a shared machine, nearly all of it in
the four Verilator builds.

All 14 runs of the design pass at both periods in both simulators
(``make -f tools/bench.mk bench`` at each ``BENCH_PERIOD_NS``). The sign-off's
``mutants`` check drew the same mutants again:

.. list-table::
   :header-rows: 1

   * - configuration, draw
     - before
     - after
   * - 1.2 GHz, all modules (at least 26 of 30)
     - 27 of 30, survivors 12, 17 and 20
     - 28 of 30, survivors 12 and 17, mutant 20 caught by ``credits_events``
   * - 1.2 GHz, control logic (at least 14 of 20)
     - 20 of 20
     - 20 of 20
   * - 1.1 GHz, all modules
     - 28 of 30, mutant 20 caught by ``opcodes`` (R37)
     - 28 of 30, mutant 20 caught by ``opcodes``
   * - 1.1 GHz, control logic
     - 20 of 20 (R37)
     - 20 of 20

The sign-off names the first run in its order that fails, so at 1.1 GHz it
still names ``opcodes``, whose bank-0 reads catch the mutant at 0.909 ns by
the phase of the clocks.

The compact derivative's draw
-----------------------------

The compact derivative's RTL differs from the L's in its queues, so the
sign-off draws its own mutants there. In R47 and R48 the draw caught 26 of
30 and 20 of 20 in control logic; mutant 10 (a firmware address bit) was
set aside by the sign-off's own rule. Four survived then (12, 17, 18 and
22). On release 1.7's RTL (R51) the draw caught 27 of 30: its mutant 18 is
now the clock pin of shadow bank 14's gate stuck at 1, which the
``opcodes`` run catches, so release 1.6's mutant 18 (queue 6's read-port
gate held open) is no longer drawn, and its proof has left the check. Three
survive, and ``make check_mutants LAYOUT_NAME=rfq`` answers them from
``checks/mutants/rfq/`` (about a minute and a half, under
``build/mutants_rfq/``):

.. list-table::
   :header-rows: 1
   :widths: 8 30 62

   * - mutant
     - place
     - answer
   * - 12
     - ``rtl/cp_power_seq.sv:100``
     - the L's mutant 12; equivalent, proved by the equivalence checker on
       ``cp_power_seq``
   * - 17
     - ``rtl/cp_core.sv:212``
     - the L's mutant 17; equivalent in functional mode, proved by Yosys and
       ABC on the derivative's top with ``CP_QUEUE_RF`` defined and
       ``cp_sb_queue_rf`` cut in place of ``cp_sb_queue``
   * - 22
     - ``rtl/rfq/cp_sram_2p_32x46.sv:13``, queue 5's read enable
     - caught by the lockstep check of the two queues

Mutant 22 ties queue 5's read enable low, so an entry that goes through the
register file comes back as the macro's old output. No run of the locked
testbench catches it, although coverage shows every line of the queue
reached, since coverage counts a module's instances as one. The testbench is locked for this release, so the answer is the lockstep
check: with the same change at the queue module it fails on every seed,
the first at cycle 28 on ``sb_offset``, while it passes on the design in
the same run.

Each answer was seen to fail on a change that does alter the outputs: the
equivalence of mutant 12 fails on a hold count that ends at 11, the
induction of mutant 17 does not close on a port flag set from the wrong
condition, and the lockstep check fails on its planted fault
(``make check_queue_lockstep_fault``). In release 1.6 the proof of the old
mutant 18 was also seen not to close on a read address off by one.

Release 1.7's draws
-------------------

Release 1.7 puts a clock gate in front of every SRAM clock pin. The draws
were run on its RTL before the layouts (R51, ``signoff run ... --only
lock,design,bench,coverage,mutants``), since the derivative's stood exactly
at its bar. The new gates and their enables moved the line numbers and a few
mutants:

.. list-table::
   :header-rows: 1

   * - configuration, draw
     - release 1.6 (R49)
     - release 1.7 (R51)
   * - L at 1.1 GHz, all modules (at least 26 of 30)
     - 28 of 30, survivors 12 and 17
     - 28 of 30, survivors 12 and 17
   * - L at 1.2 GHz, all modules
     - 28 of 30, survivors 12 and 17
     - 28 of 30, survivors 12 and 17
   * - derivative, all modules
     - 26 of 30, survivors 12, 17, 18 and 22
     - 27 of 30, survivors 12, 17 and 22
   * - every configuration, control logic (at least 14 of 20)
     - 20 of 20
     - 20 of 20

Mutant 20 of the L's draws is now the output of shadow bank 0's gate
inverted at its macro, and the ``opcodes`` run catches it at both periods.
``checks/mutants/20.patch`` inverts bank 0's clock at the wrapper's input in
``cp_shadow``, as before. A gate held open or an enable widened changes power
and not function, so the locked testbench cannot see it. None was drawn, and
the gating check (``make check_gating``) stands for that case.


Release 1.8's draws
-------------------

Release 1.8 changes the aligner and the shadow's answer to a write and adds
three tests to the testbench. The draws of R57 are release 1.7's in count
and survivors: 28 of 30 on the L at both grades and on the rectangle, with
12 and 17 surviving, 27 of 30 on the derivative, with 12, 17 and 22, and 20
of 20 in control logic everywhere. Mutant 1 lies in the aligner's shift
(``position < kept``) and the ``latency`` run catches it. The answers of
``make check_mutants`` passed on the L and the derivative.
