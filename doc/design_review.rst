Design review
=============

The plan was reviewed before design work by reviewers who had no part in it
and were given only the requirements and the plan. Each finding below came
with a concrete failing case. The plan was fixed as the table says, and the
last column names the testbench run or flow run that shows the fix. Testbench
runs are named by their plusargs (``test=NAME``).

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - The ring has 40 beats buffered past a jump packet. The buffer stores
       no tag, so those dwords are decoded as the start of the indirect buffer
       and again after the return, and while ``fetch_req_ready`` is low the
       old tag still matches at the port.
     - serious
     - Every jump and return request flushes the port register, buffer,
       aligner and decoder, and the accepted tag changes when the request's
       ``fetch_req_valid`` rises. A continuation of the same stream keeps its
       tag and flushes nothing.
     - ``test=opcodes``: jump with a full buffer of prefetched ring beats, and
       a jump while ``fetch_req_ready`` is held low
   * - DR-2
     - A buffer that ends with a jump saves a stream with 0 dwords left. The
       pop then sends a 0-dword return, nothing arrives and the ring never
       resumes. Three tail jumps also raise a false third-level error.
     - serious
     - A jump with nothing left behind it replaces the current stream, pops
       skip empty entries, and no request asks for zero dwords.
     - ``test=opcodes``: tail-jump chain ring, 1, 2, 3, and a true third
       level that raises the stack error
   * - DR-3
     - A 1-dword write sits in the decode, split and map stages while the
       buffer, queues and engine read idle, and the sequencer cuts power under
       it. An AHB read that starts after the decision hangs, and a doorbell
       written between decision and acknowledge raises no wake request.
     - serious
     - One registered idle bit that covers every stage, skid buffer, FIFO,
       queue, credit, the fetch control and the bridge; ERROR for switched
       accesses from the commit on; a pending doorbell flag that holds
       ``pwr_wake_req``.
     - ``test=power_handshake``: power-off requested in each cycle of a short
       range write's pipeline, an AHB access and a doorbell in each cycle
       around the commit
   * - DR-4
     - The engine was to be held in reset during the firmware load, yet every
       switched access during the switched reset ends with ERROR, so firmware
       could not be loaded.
     - serious
     - ``CTRL.ENGINE_HALT`` in the always-on domain resets to 1 and is set at
       every commit. The bridge opens once the switched reset is released and
       the shadow cleared.
     - ``test=power_cycle``: no fetch request or state-bus write between
       power-up and the end of the firmware load
   * - DR-5
     - A consumer holds 3 of 4 entries when the core resets alone. A credit
       counter reloaded to 4 lets 7 entries go to 4 places, the fetch unit
       keeps an old tag, and an AHB read completes OKAY with reset data.
     - serious
     - Consumers and the fetch unit share the core's reset, credits count
       outstanding from zero, and a bridge transfer that overlapped a core
       reset ends with ERROR.
     - ``test=resets_traffic``: ``core_rst_n`` alone in mid-traffic with the
       consumers reset alongside, and in each cycle of a bridge read and write
   * - DR-6
     - With the rail off, a fabric reset that brings isolation up inactive
       lets X reach the outputs, and ``pwr_off_ack`` falls while
       ``pwr_off_req`` is still high.
     - serious
     - Isolation and the switched reset come from flops that reset active, so
       a fabric reset restarts the switched domain.
     - ``test=power_handshake``: ``fabric_rst_n`` alone with the rail on and
       off; ``test=resets_traffic``: in each cycle of a bridge transfer
   * - DR-7
     - With three entries free and a beat every cycle, a ready registered from
       a count of two admits a beat that lands at minus one free.
     - serious
     - The port register and the accepted beat count as reserved, and ready
       is raised only at three free entries or more.
     - ``test=backpressure``: buffer filled with the read side stalled and
       ``cmd_valid`` high every cycle, every beat scoreboarded
   * - DR-8
     - A fully registered AHB slave returns stale read data or adds a wait
       state to IDLE transfers, and a registered ``fetch_req_valid`` lets a
       request be taken twice.
     - serious
     - Inputs reach their first flop through a few gates, outputs still come
       from flops.
     - ``test=ahb``: back-to-back reads, writes and IDLE cycles under the
       protocol monitor; ``test=opcodes``: fetch requests with
       ``fetch_req_ready`` high and toggling
   * - DR-9
     - A row of shadow banks and the engine's six macros do not fit the
       north-west quarter, and a horizontal channel cannot reach pins on the
       banks' vertical edges.
     - serious
     - The engine alone in the north-west, the shadow as four facing pairs
       two high in the west half, and the box sized from per-region area.
     - first placement, per-region utilization
   * - DR-10
     - At depth 28 the queues fill a 40 um band to 80%.
     - serious
     - The queue band's height comes from the synthesized area.
     - first placement, queue band utilization and congestion
   * - DR-11
     - The eight-stage path sent the fourth write of a beat at cycle 11.
     - serious
     - A five-stage path: the aligner reads the port register when the
       buffer is empty, decode and split share a stage, and an empty queue
       feeds its output flops.
     - ``test=latency``: ``FIGURE write_latency_cycles``
   * - DR-12
     - Credit counters loaded from a fabric register at reset start at zero
       on first boot, and a multi-bit register sampled by the core can tear.
     - minor
     - Credits count outstanding from zero against limits held in switched
       registers written over the bridge.
     - ``test=credits_events``: limit 0 holds a bus, limit change in traffic
   * - DR-13
     - Base 4,090 with a count of 10 wraps to registers 0 to 3, and a count
       past the stream's end takes payload from the next stream.
     - minor
     - Both are stream errors.
     - ``test=errors``
   * - DR-14
     - A stream error or an endless fence keeps the idle bit low, so power-off
       never completes.
     - minor
     - ``CORE_CONTROL.FLUSH`` clears the stream path and the engine.
     - ``test=power_handshake``: power-off after an error and a flush
   * - DR-15
     - A low-word preload, a pulse, then the high word leaves the counter
       short by 2^32.
     - minor
     - The low word is staged and the high-word write loads 64 bits.
     - ``test=credits_events``: preload with pulses between the writes
   * - DR-16
     - ``cmd_ready`` reaches the pin mid-cycle when isolation drops.
     - minor
     - The core holds its outputs at the clamp values until it has seen
       isolation drop through a synchronizer.
     - ``test=power_cycle``
   * - DR-17
     - A condition on a register not written since power-up compares against
       random data.
     - minor
     - The sixteen banks are cleared in parallel after every switched reset.
     - ``test=power_cycle``: conditional packet on an unwritten register
   * - DR-18
     - Depth 28 gives 45,000 to 57,000 cells, not 80,000.
     - minor
     - Depth set from the first synthesis and the planned size corrected.
     - first synthesis, cell count by module
   * - DR-19
     - About 18,000 switched flops need chains of over 1,200, and ASAP7's scan
       flops have no reset.
     - minor
     - Chains of at most about 1,400 flops, synchronous reset everywhere but
       the synchronizers.
     - chain report after stitching
   * - DR-20
     - M8 is horizontal, so it cannot follow the vertical notch band.
     - minor
     - An M9 strap there on a track left free by the switched mesh.
     - grid check and IR run

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R2-1
     - A doorbell written during the quiesce is never acknowledged by the
       quiesced core, and the sequencer waits for it forever.
     - serious
     - No quiesce state. The core keeps serving doorbells, and the sequencer
       commits only with no doorbell pending or being acknowledged.
     - ``test=power_handshake``: doorbell in each cycle around the commit
   * - R2-2
     - A packet running in the engine is not in the idle bit, and a quiesced
       core that refuses beats never drains a request already sent.
     - serious
     - The idle bit covers a held decoder, the engine's FIFO and waits, and
       requested or stacked dwords. Beats keep being taken.
     - ``test=power_handshake``: opcode packet running when ``pwr_off_req``
       rises
   * - R2-3
     - ``fabric_rst_n`` alone restarts the switched domain and its credit
       counts while the consumers keep theirs.
     - serious
     - The output ``pwr_sw_rst_n``, low while the switched domain is in
       reset, resets the consumers and the fetch unit alongside.
     - ``test=resets_traffic``: ``fabric_rst_n`` in mid-traffic, consumers
       reset by ``pwr_sw_rst_n``
   * - R2-4
     - A read in the data phase of a write to the same register returns the
       old value.
     - minor
     - One wait state for a read whose address phase falls in a write's data
       phase.
     - ``test=ahb``: read right after write

Review of the revised plan
--------------------------

The plan without a quiesce state, with ``pwr_sw_rst_n`` and with two clamp
enables was reviewed again in the same way.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R3-1
     - A doorbell kept across a power-off is served at power-up against ring
       registers that were just reset, requesting from base 0 with size 0.
     - serious
     - ``RING_CONTROL.ENABLE`` resets to 0 and doorbells wait for it;
       ``RING_RPTR`` is writable so software resumes the ring.
     - ``test=power_handshake``: doorbell at the commit, served after reload
   * - R3-2
     - A taken pointer whose dwords are not yet requested, or a kept second
       pointer, reads as idle, and the sequencer commits over them.
     - serious
     - Idle covers unrequested ring dwords and a waiting request, falls with
       ``db_ack``, and a kept pointer counts as pending.
     - ``test=power_handshake``: doorbell in each cycle around the commit;
       ``test=backpressure``: random fetch timing (the idle bit with a request
       held at the port is not a directed case)
   * - R3-3
     - After ``FLUSH`` the rest of a long request arrives with the current tag
       and is decoded from the middle of a packet.
     - serious
     - Fetch control counts the requested beats still to come and the port
       drops them after a flush.
     - ``test=errors``: a flush with beats still owed
   * - R3-4
     - A ring stacked as (address, dwords left) resumes past its end after a
       wrap, and a tail jump from the ring loses doorbells rung meanwhile.
     - serious
     - The ring is the bottom level, never stacked, and resumes from
       ``RING_RPTR`` up to the latest pointer, split at the wrap.
     - ``test=opcodes``, and ``test=credits_events`` with a small ring that
       wraps
   * - R3-5
     - Five short requests need five entries in the aligner's four-entry
       length queue.
     - serious
     - Fetch control sends only while the queue has room.
     - ``test=backpressure``: random streams with short ring requests under
       random fetch timing (not a directed case)
   * - R3-6
     - A core reset just after ``br_ack`` rises lets the always-on side take
       zeroed read data with OKAY.
     - serious
     - An asynchronously set flag marks transfers that a core reset overlapped.
     - ``test=resets_traffic``: core reset in each fabric cycle of a bridge
       read and write
   * - R3-7
     - An AHB write in the first cycle after ``fabric_rst_n`` rises is lost
       behind a reset synchronizer.
     - serious
     - The port is released synchronously and the AHB slave uses it directly.
     - ``test=resets_traffic``: access in the first fabric cycle after the
       release
   * - R3-8
     - A ``CTRL`` write in the commit cycle clears ``ENGINE_HALT`` for the whole
       off period.
     - serious
     - The sequencer wins, and the bit reads 1 in every state but on.
     - ``test=power_handshake``: a halt clear meeting the commit
   * - R3-9
     - ``iso_status`` could end before the rail is back.
     - minor
     - It ends 16 fabric cycles after the synchronized ``pwr_rail_good`` rose.
     - ``test=power_cycle``: switched-reset hold measured at the pins
   * - R3-10
     - The credit-limit rule differed between the plan and the interface.
     - minor
     - The limit is checked when a write leaves the queue.
     - ``test=credits_events``: limit change in traffic
   * - R3-11
     - Meetings of an error with its clear, of an AHB shadow read with a
       splitter write, and ring writes while running had no stated outcome.
     - minor
     - Stated in the interface document's ordering table.
     - ``test=ahb``, ``test=errors``
   * - R3-12
     - A full ring reads as empty, and a zero-dword jump was undefined.
     - minor
     - At most ``RING_SIZE`` - 1 dwords pending; a zero-dword jump does nothing.
     - ``test=opcodes``

Release 1.1 review
------------------

The plan for the first respin of the base layers (scan order, hold and
leakage recovery, the peak-power window, spare cells) was reviewed in the
same way, against the flow's stages. Five findings were taken in. A sixth
claim, that shift-mode timing passes no clock edge through a clock gate held
open by ``scan_en``, was not: R13's shift-mode hold report times the same
gated queue links as the functional mode (+9.1 ps in both), so no fix
follows from it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - RR-1
     - The tree stage builds the tree and repairs hold in one step, so a
       restitch on its database leaves every old buffer chain on its QN net,
       still counted and still toggling.
     - serious
     - The tree stage builds the tree alone; ``scan_order`` restitches on it,
       and ``cts_repair`` repairs after.
     - R16: hold-fix cells by pin class after ``cts_repair`` and at the end
   * - RR-2
     - A routed hold ECO aimed at 0 or at +5 ps in the flow lands short,
       since the flow read one path 1.4 ps kinder than the sign-off (R11).
     - serious
     - The ECO aims at 7 ps on extracted parasitics.
     - R18: the whole sign-off's worst hold at FF in every mode
   * - RR-3
     - Downsizing a gate on a QN net speeds its clock-to-output and can take
       an unbuffered link under its target; a size change on the routed
       database also needs new wires.
     - serious
     - The leakage stage swaps thresholds only, and the hold ECO runs after
       it, then fill.
     - R18: hold reported after the leakage and hold ECO stages
   * - RR-4
     - The scan swap turns every plain flop into a scan flop and the stitch
       traces every clock pin to its port, so a spare flop with a tied clock
       stops them; a dont_touch spare flop stops the tree builder.
     - serious
     - Spares are created after the stitch, and their flops carry no
       dont_touch.
     - R14 and R18: the whole flow with spares, the chain report and the
       scan shift check
   * - RR-5
     - A tie cell has no input net, so the rule that joins new cells to a
       domain by their inputs leaves it switched, and an always-on spare then
       takes a switched input; a spare named outside both hierarchies lands
       in the wrong UPF domain.
     - serious
     - Each always-on island has its own ties in its always-on group, and
       switched spares are named under ``u_sw``.
     - R14 and R18: the power-cycle check with the spares in, which also
       failed with an island's ties taken out of their group

Release 1.2 review
------------------

The plan for release 1.2, the bridge time-out built from spare cells as a
metal-only change of release 1.1's layout, was reviewed in the same way.
Five findings were taken in.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - EC-1
     - With ``br_req`` dropped at the time-out, the stale flag would clear at
       once in the commonest time-out, where the core waits on its register
       bus with ``br_ack`` still low, and the old read's late acknowledge
       would answer the next access.
     - serious
     - ``br_req`` and the request fields stay up after the time-out, and the
       stale flag finishes the handshake in the background.
     - the time-out sequence of ``test=ahb`` (also run alone as
       ``test=bridge_timeout``): the core waiting on its register bus, then a
       new access after the clock restarts; runs R23 and R24
   * - EC-2
     - A live core is timed out under ordinary backpressure (a shadow read
       behind held state buses), and no lowest ``core_clk`` was promised.
     - serious
     - ``TIMEOUT_CYCLES`` is derived for a core whose buses are not held, at
       a stated lowest ``core_clk``, and the interface states that a shadow
       read can time out while a bus is held.
     - the monitor of every testbench run, which fails on a time-out outside
       the time-out sequence; runs R23 and R24
   * - EC-3
     - Ten always-on spare flops are not ten usable ones, because
       ``fabric_clk``'s tree reaches only the six islands of the west band.
     - serious
     - The shadow clear is left out of the derivation, the count is sized to
       the reachable flops, and the status bit is added only if flops remain.
     - the spare count of the ECO (``eco/spare_count.txt``, run R21)
   * - EC-4
     - Rerouting the touched nets would change M6 and M7.
     - serious
     - Only the grid (M8, M9, V7, V8) is held as a requirement. M6 and M7 are
       kept where possible, by tapping nets wired on M2 to M5 and routing the
       touched nets with every other wire held, and the layers that changed
       are listed.
     - the sign-off's frozen check, with its layers; runs R21 to R24
   * - EC-5
     - An ECO configuration of another name fails the lock, since a
       configuration must include the locked limits file of its own name.
     - minor
     - The locked files hold a limits file for the ECO's configuration with
       the block's limits, and the ECO configuration includes it.
     - the sign-off's lock check on the ECO configuration; run R24

Release 1.3 review
------------------

The plan for release 1.3, one layout signed off at 1.2 GHz and at 1.1 GHz,
was reviewed in the same way, with the two locked limits files, and its
budgets were recomputed at 0.833 ns. Three findings were taken in. The
time-out count at a faster core, the locked testbench at 0.833 ns, one
layout under two configurations, the state-bus output budget and the IR
estimate were worked through and held.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - SG-1
     - The port-register skew target was 1.1 GHz's 45 ps. A tree that leaves
       the state-bus port registers 43 ps apart passes that target and the
       1.1 GHz configuration, and fails only the 1.2 GHz sign-off, which
       holds them within 5% of the period at every corner.
     - serious
     - The target is 5% of the period at every corner, 41 ps at 0.833 ns.
     - the port skew at each corner in the own clock-tree check, runs R28
       and R30; the 1.2 GHz configuration's clocks check, run R30
   * - SG-2
     - The macro budgets (about 560 ps after a macro output, 750 ps before a
       macro input) left out the capturing flop's setup, the 10% derate of a
       typical-only instance and the padding for the macro's 50 ps hold.
     - serious
     - Budgets restated as estimates on the placeholder views: about 480 to
       500 ps after a macro output, and about 580 ps before a macro input
       once the padding is paid. Macro addresses are registered where the
       trial shows padding in series with logic. R26's table has no
       register-to-macro endpoint under +25 ps, so none is.
     - the trial's table by path class, runs R25 and R26
   * - SG-3
     - The lock holds release 1.3's limits and testbench and no longer the
       ECO's limits, so a rebuild of release 1.2 from its commit fails the
       lock, and so does release 1.1, whose RTL also fails the locked
       testbench's time-out sequence.
     - minor
     - An earlier release is rebuilt from its own commit, with the lock of
       its release kept beside the checkout, or with none, when the sign-off
       compares nothing.
     - none needed; the README's table of releases says how each release is
       rebuilt

Release 1.4 review
------------------

The plan for release 1.4, the time-out record and shadow reads that no
longer wait for the splitter, was worked through the released RTL of
``cp_shadow``, ``cp_splitter``, ``cp_decoder``, ``cp_addr_map``,
``cp_ahb_regs``, ``cp_bridge_core`` and ``cp_aon``, with a time-out, a
register-bus shadow read and a ``COND_EXEC`` under backpressure, resets and
an interrupt handler. Five findings were taken in. One of them, FN-3, is a
fault of every release before 1.4.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - FN-1
     - Bus 3 withholds credits, so the splitter's output register holds a
       write. The firmware loads ``SHADOW_DATA`` for a ``COND_EXEC`` and the
       one shared read sequence waits in its launch state. A host read of
       0x8000 cannot start behind it and ends with ERROR by time-out. A run
       of same-bank writes does the same.
     - serious
     - The register-bus read has its own state and index and shares only
       the bank ports, going first where both reads meet. It yields once to
       a write and then holds the splitter for a cycle, so it is answered on
       the sixth core edge at the most. ``TIMEOUT_CYCLES`` stays 32, derived
       again with no exception for shadow reads.
     - run ``test=credits_events`` (the held-bus round of case ``shadow_skid``, with the engine's read waiting, and case ``shadow_stream``, 1,608 same-bank writes with 27 reads) and the bench's own run ``test=shadow_reads``, each read held to the bound; R36
   * - FN-2
     - A write is served and acknowledged and the core's clock stops before
       it sees the request fall, so the time-out comes in the release phase
       although the write took effect, and ``TAKEN`` as first planned stayed
       0. A scratch write refused while the engine runs would have set it.
     - serious
     - ``TAKEN`` is an acknowledge with no error before or after the ERROR,
       and ``REFUSED`` records an acknowledge with an error. A core reset
       that the slave sees within two cycles after the acknowledge still
       makes it ``DROPPED``, since the reset can clear the error bit before
       it is read.
     - run ``test=ahb``: the release-phase time-out of a read and a write, a refused scratch write, and the sweep of 160 restart points across the acknowledge
   * - FN-3
     - Bus 2 is short of credits, the splitter's output register holds
       W(0x1FE) and the skid entry W(0x1FF). A ``COND_EXEC`` on 0x1FF starts,
       its read's wait clears when W(0x1FE) leaves, and it reads the old
       value of 0x1FF.
     - serious
     - The engine's read counts the writes in the output register and the
       skid entry at its start and launches after that many have left. The
       README lists the fault as an erratum of releases 1.0 to 1.3.
     - run ``test=credits_events``, rounds A and B of case ``shadow_skid``, which fail on release 1.3's RTL (bus 7, write 69) and pass on 1.4's
   * - FN-4
     - ``BRIDGE_TIMEOUT`` and ``OPEN`` rise together and ``ahb_irq`` is a
       level, so a handler clears bit 3 while the outcome is still unknown.
       As first planned that also cleared the record, and nothing told
       software when the handshake closed.
     - serious
     - Clearing bit 3 clears the interrupt only. ``BRIDGE_CLOSED``
       (``IRQ_STATUS`` bit 4, with its enable) is set when the recorded
       handshake closes.
     - run ``test=ahb``: the handler sequence with both enables, and a second time-out while bit 3 stands
   * - FN-5
     - ``fabric_rst_n`` resets ``cp_ahb_regs`` with the rest of the always-on
       control, so a planned run that expected ``DROPPED`` after it could
       never pass.
     - minor
     - ``DROPPED`` covers a core reset or the commit only, and
       ``fabric_rst_n`` clears the record with the other always-on
       registers.
     - run ``test=ahb``: a time-out cut by ``fabric_rst_n`` with ``OPEN`` set, every field zero after it

The testbench's earlier expectations changed in two places only, both with
the function: ``ID`` reads 0x43500002, and the monitor counts addresses up to
0x0020 as always-on registers answered without wait states. Two changes are
not expectations. The engine's random run gained the shadow registers,
counters and fences that release 1.4's test list asks for, and the power
inputs change 50 ps after a fabric edge rather than on it, because Verilator
applied a non-blocking assignment from a resumed task at once and its
toggle-coverage build counted one edge more than the other builds (the check
stays at 19 edges).

Release 1.5 review
------------------

The plan for the rectangular derivative was worked through with the
requirements, the proposed limits, the released flow, the floorplan
documents and the run records: the outline, the macro groups, the enable
tree, the sign-off files and the L's rebuild, in numbers. Five findings were
taken in. The pin edges, the port budgets at 1.1 GHz, the clock entry on the
north edge, the bump counts, the north band's M8 strap, the spares and the
scan rules were worked through and found sound.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DV-1
     - The outline's width was the L's first estimate, 204.5 um, and a
       height of 156.7 um is off the row-pair grid. Rounded up, the die is
       204.552 by 157.14 um, 32,143 um2, over the 32,100 um2 goal, while an
       area goal alone passes any width.
     - serious
     - The die is 204.174 by 157.14 um (574 rows), 32,083.9 um2, with goals
       on die width (at most 204.18 um) and die area.
     - the sign-off's ``die_width_um`` and ``die_area_um2`` on the
       rectangle, R42, R44, R45
   * - DV-2
     - No always-on cell may stand between the south band and the north
       band, and repair's buffers join their driver's fence, so the north
       branch of the clamps' enable is one 150 um net. R34 read 0.3265 ns of
       slew on such a net against 0.32 ns.
     - serious
     - The branch runs through always-on regions only: a BUFx8 in the south
       band and a BUFx12f in the west band, fixed in size, with its nets
       left alone by repair. A strong driver alone read 334 ps in R39.
     - slew on the branch after global routing (R39, R40: 65 and 183 ps),
       and the sign-off's electrical check on the rectangle, R40 to R42,
       R44, R45
   * - DV-3
     - Above the queue band the rectangle leaves about 108 by 197 um. The
       engine over a two-high shadow needs 133 um of height, and the three
       groups side by side 204 um of width. Only a two-high shadow beside the
       firmware row with the scratch pair under it fits, and a west region
       sized by its macros then starts at 69.1%.
     - serious
     - The arrangement, the region widths and their starting utilizations
       are derived in the plan (Rectangular derivative) before the first
       run. The switched regions together start at 65.4% with release 1.8's
       synthesized areas, so not every one can be held to 65%: the queue
       band starts at 64.7%, the west part and the front end at 65.7%.
     - the floorplan stage's region report and the floorplan check's
       placed utilization, R39, R43, R45, R58
   * - DV-4
     - The shared sign-off settings carried the check that the committed
       bump feed points equal the built ones, with the L's file, and
       included files cannot override each other, so the rectangle's
       configuration would hold its bumps to the L's.
     - serious
     - Each configuration names its layout's committed sources and their
       check; the rectangle has ``signoff/carnation_cp_rect.sources.toml``.
     - ``signoff validate`` and the ``lock`` and ``rebuilt`` checks on each
       of the three configurations (R42), and each sign-off, R45
   * - DV-5
     - The 1.2 GHz grade keeps 2.8 ps over its +25 ps goal, and the record's
       tolerance at 0.833 ns is 16.7 ps, so an L that differs from 1.4 by a
       reordered region or pin could pass the record and fail the goal.
     - serious
     - The described flow must rebuild the L's final DEF byte-equal to
       1.4's before derivative work lands, and the L's target is SIGNOFF
       PASS with the grade's goals.
     - R38 (byte-equal at every stage compared), and the clean build of
       R45

Release 1.6 review
------------------

The plan for the compact derivative was worked through with the
requirements, the proposed limits, the released queue, stream buffer,
address map and core, the rectangle's description and floorplan table, the
constraints, flow and make files, the run records and the kit's register-file
views: the outline, the regions, the queue's prefetch, hold and resets, the
macro paths and the IR budget, in numbers. Four findings were taken in. The
capacity of 32 rows and a two-entry prefetch, the prefetch rule, the macro
read with its derate, the IR budget, the die against its goal, the cell
count, the macro groups' fit, the grid over the macros' M4 supply pins and
the lock with a new SRAM model beside the locked ones were found sound.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - RQ-1
     - At 62% the core leaves no legal split of the regions: a queue band
       holding the queues alone starts near 40% and the part above it over
       the floorplan stage's 70% stop, against the floorplan check's 62%
       within 5 points.
     - serious
     - The queue band also holds the address map, which feeds the queues,
       and the region boxes are derived in the plan (Compact derivative)
       before the first run. With the first synthesis the queues' logic came
       out larger than estimated, so the band is 24.84 um tall, and one row
       pair more than 62% alone gives keeps every switched region at 65% or
       below (64.7, 64.8 and 64.8%).
     - the floorplan stage's region report and the floorplan check on the
       derivative, R46, R48, R49
   * - RQ-2
     - The typical-only derate in the func, off and shift constraints, the
       IR estimate's macro figures, the make variables and the sign-off's
       macro models named only the three released macro types, so the
       register files would be timed underated and counted at 0 mW.
     - serious
     - The derate selects every kit macro by the pattern ``*/fake*``, which
       matches in every layout's session; the IR estimate counts
       ``fakeregfile_32x46`` at 1.6 mW; ``MACROS`` and the derivative's
       configuration name it. The L's and the rectangle's final DEFs stayed
       byte-equal to R45's after the change.
     - the sign-off's constraint checks on the derivative (R47 to R49), the
       IR estimate at placement with 34 SRAMs at their figures (R46), and
       the DEF comparison of the other two layouts (R46)
   * - RQ-3
     - Clearing the pointers on ``hold`` would drop up to 28 entries that
       the flop queue sends once ``hold`` falls.
     - serious
     - ``hold`` blocks sending and loads 0 into the output flops and nothing
       more; pointers, prefetch and a read in flight clear on reset only.
     - the lockstep check, with ``hold`` raised on full and part-full queues
       (``make check_queue_lockstep``, among the derivative's own checks in
       R48 and R49)
   * - RQ-4
     - One module name for both queues cannot hold them in one simulation,
       and a second file in ``rtl/`` would be read by the L's synthesis.
     - serious
     - The new queue is ``cp_sb_queue_rf`` in ``rtl/rfq``, selected by the
       define ``CP_QUEUE_RF`` that only the derivative sets. CI runs the
       bench, coverage and mutants on the derivative's design as well.
     - the lockstep check builds both queues in one simulation; the L's and
       the rectangle's synthesized netlists byte-equal to R45's (R46, R49);
       the derivative's function group in ``make ci``

Release 1.7 review
------------------

The plan to gate the SRAM clocks was worked through with the requirements,
the released RTL, testbench, constraints, flow, checks and run records, the
placeholder macros' Liberty and the sign-off's rules on power, timing and
mutants: the macro clock power, each port's access sources, the gate enables'
timing, the tree stage, the power measurement and the mutant bars, in
numbers. Five findings were taken in. The macro clock power (2.96 mW a pin at
1.1 GHz, 82.9 mW on 28 pins), the savings expected in the sustained window,
the mixed window staying below the sustained one, every enable source on
``core_clk`` through flops, the models acting only on an enabled edge and
holding their read data, hold at a gate's enable, equivalence, reset, the
power cycle and IR were found sound.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - PW-1
     - The gate's clock pin leads the macro pin by the gate and its buffer,
       and ICGx1 needs 57 to 71 ps of enable setup at SS against the macro's
       50 ps, so an enable needs about 90 ps more slack than the same signal
       at the macro pin. The scratch's enables depend on the execute stage's
       address adder, and a wrapper with only its SRAM pins cannot take a
       wider term.
     - serious
     - Each wrapper takes a gate enable per clock pin and ``scan_en``. The
       scratch gates take the execute stage's load or store, straight from
       flops, and every other gate its port's own enable. Each enable's slack
       was read at placement at 0.833 ns before the terms were settled: the
       worst, the firmware's, had +172.9 ps with ideal clocks and +84.7 ps
       routed.
     - the gate enable reports of each layout's trial (R51) and the
       sign-off's timing in every configuration (R52)
   * - PW-2
     - The tree stage found SRAM clock pins only on the clock port nets, so
       behind a gate it would build no macro buffer. ICGx1 alone rises in
       about 203 ps into a 25 fF pin against the 60 ps limit, and a gate
       taken for a leaf puts its macro pin 45 to 70 ps late at SS.
     - serious
     - The stage finds the gates by query and drives each macro pin
       through a BUFx12f beside it, with the gate placed there too. The tree
       builder balances the branch behind each gate against the registers,
       so it hangs the gate above the register leaves. The stage reports
       each macro pin's arrival against the registers' mean (-3.1 to
       +10.4 ps at SS on the L).
     - the tree stage's arrival report and the own clock-tree check, which
       now holds every pin inside the trees to the slew limit too, on each
       layout (R51, R52)
   * - PW-3
     - A wider term built from the plan's list of access sources would miss
       the shadow's clear of all sixteen banks, AHB's scratch reads and
       writes and its firmware read-back, so after a power-up a
       ``COND_EXEC`` would compare against old contents. With the gates in,
       the clear draws more than the sustained window.
     - serious
     - Each enable is its port's own enable pins, or for the scratch a
       wider term that the proof shows covers them. The clear's window is
       measured and given in the integration notes with its IR estimate,
       and the targets stay at the specification's peak.
     - ``make check_gate_enables`` with its fault run; the locked
       testbench's AHB read-backs and the power-cycle check on the final
       netlists; ``make power_windows`` with the clear's window (R53)
   * - PW-4
     - ``make power_windows`` ran the L's 1.1 GHz configuration with only the
       build folder changed, so on the derivative's build the register files
       had no model or fixed figure, and the 1.2 GHz grade was never measured
       at 0.833 ns.
     - minor
     - It runs each configuration through its own configuration file on its
       layout's build, in three windows.
     - ``make power_windows`` on the three layouts (R53)
   * - PW-5
     - Closing the gates in shift with ``!scan_en`` in the enable makes a
       term that the locked testbench, which holds ``scan_en`` low, cannot
       test, at a mutant bar with no slack on the derivative (26 of 30).
     - serious
     - The gates' test pins take ``scan_en``, as every clock gate of the
       block does, and the macros are clocked in shift; their contents are
       not kept across a scan test (integration notes, Scan). The draws ran
       on the new RTL before the layouts, and the gating check counts each
       pin's edges against its accesses.
     - the mutant draws of the four configurations and ``make
       check_mutants`` (R51, R52); ``make check_gating`` with its fault run
