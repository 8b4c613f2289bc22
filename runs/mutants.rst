Surviving mutants
=================

The sign-off's ``mutants`` check draws 30 mutants over all modules and 20 in
control logic, and reruns the testbench on each. On commit ``de0a4aa`` it
caught 28 of the first 30 and 19 of the other 20, and three mutants
survived. Each of them is now answered by ``make check_mutants``
(``checks/mutants.py``), which applies the mutation as a patch from
``checks/mutants/`` to a copy of ``rtl/`` under ``build/mutants/`` and then
either runs the bench run that catches it or proves it equivalent to the
design. The whole check takes about two minutes.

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
     - ``rtl/cp_core.sv:210``
     - equivalent in functional mode, proved by Yosys and ABC on the top
   * - 96
     - control
     - ``rtl/cp_engine.sv:461`` (at ``de0a4aa``)
     - caught by the ``ahb`` run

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
