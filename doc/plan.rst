Carnation-CP plan
=================

Carnation-CP is the command processor of the GPU's graphics front end. It
takes the command stream from the fetch unit as 128-bit beats, splits
register-range packets into single register writes and sends them on ten
credit-based state buses. Opcode packets go to a small RV32I microcode engine,
which runs conditional execution against a shadow of the context registers,
fence waits against sixteen event counters, and jumps to indirect buffers. An
always-on part keeps the AHB-Lite register file, the doorbell, the power
sequencer and the isolation clamps alive while the switched rail is off.

The block is one flat level, ``carnation_cp``, in ASAP7. The core clock runs at
1.1 GHz (909 ps) at the SS corner, 0.63 V and 100 C, and from release 1.3 the
same layout also closes a 1.2 GHz grade (833 ps). What the neighbours see at
the ports and registers is in the interface document; this plan covers how the
block is built.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 26 38 10 26

   * - instance
     - module
     - domain
     - owner of registers
   * - ``u_sw``
     - ``cp_core``, everything below
     - PD_SW
     -
   * - ``u_sw.u_stream``
     - ``cp_stream_buffer``, two ``cp_sram_2p_128x64``
     - PD_SW
     -
   * - ``u_sw.u_align``, ``u_sw.u_decode``
     - ``cp_aligner``, ``cp_decoder``
     - PD_SW
     -
   * - ``u_sw.u_split``, ``u_sw.u_map``
     - ``cp_splitter``, ``cp_addr_map``
     - PD_SW
     - ``MAP``, ``CREDIT_LIMIT``
   * - ``u_sw.u_queue[0..9]``
     - ``cp_sb_queue``
     - PD_SW
     -
   * - ``u_sw.u_shadow``
     - ``cp_shadow``, sixteen ``cp_sram_1p_256x32``
     - PD_SW
     - shadow window
   * - ``u_sw.u_engine``
     - ``cp_engine``, four ``cp_sram_1p_256x64``, two ``cp_sram_2p_128x64``
     - PD_SW
     - firmware, scratch
   * - ``u_sw.u_events``
     - ``cp_event_unit``
     - PD_SW
     - ``EVT_LO``, ``EVT_HI``
   * - ``u_sw.u_fetch``
     - ``cp_fetch_ctrl`` with the return stack
     - PD_SW
     - ``RING_*``
   * - ``u_sw.u_bridge``
     - ``cp_bridge_core``
     - PD_SW
     - ``CORE_CONTROL``, ``CORE_STATUS``
   * - ``u_aon``
     - ``cp_aon`` with ``cp_ahb_regs``, ``cp_doorbell``, ``cp_power_seq``,
       ``cp_isolation``
     - PD_AON
     - always-on registers

SRAMs, clock gates, synchronizers and clamps sit behind the wrappers
``cp_sram_1p_256x64``, ``cp_sram_1p_256x32``, ``cp_sram_2p_128x64``,
``cp_clock_gate``, ``cp_sync``, ``cp_reset_sync``, ``cp_clamp_lo`` and
``cp_clamp_hi``. Every other module is plain RTL, one per file under
``rtl/``.

Data path
---------

A beat is taken into the port register and written into the stream buffer, a
128-entry FIFO of two 128x64 register files side by side. When the FIFO is
empty the aligner takes the beat straight from the port register, which saves
the macro's write and read. ``cmd_ready`` is computed from a reservation count
that includes the port register and the beat being accepted, and is raised
only while the FIFO, the port register and that beat together hold at most 125
beats. A two-entry queue sits behind the macro outputs, so the read side can
stall without losing a word that the macro has already read.

The port drops beats whose tag is not the open stream's. Fetch control also
counts, per tag, the beats that the fetch unit still owes. A new stream waits
until none of its tag is owed, so a late beat of an old stream is never taken
under a tag that came round again, and after a flush every owed beat is
dropped.

The aligner keeps an eight-dword buffer and presents a window of two
consecutive dwords. It takes a beat while it holds four dwords or fewer,
before the decoder's consume is known, so a whole beat always fits and the
window holds two dwords again after a cycle that consumed two. The take is
decided from flops alone, because it feeds the stream buffer's queue and the
macros' clock-gate enables behind it. It knows how many dwords each beat carries from a four-entry queue of
request lengths that fetch control fills as it sends requests, so a short last
beat of one request is followed directly by the first dword of the next. Fetch
control sends a continuation request only while that queue has room, two
entries for the first half of a wrapped ring request. The decoder's consume
count selects one of three precomputed shifts, which keeps that path short.

The decoder reads the header in the first slot of the window. A header and its
first payload dword are consumed in one cycle, so a range write of N dwords
takes N cycles. Fillers are skipped at two dwords a cycle. The decoder and
splitter are one stage, whose output register holds one write (offset, data,
context), with one skid entry so the ready signals into the stage come from
flops. The same register writes the shadow bank ``offset[3:0]`` at row
``offset[11:4]`` in the next cycle. A stopped decoder is not idle, so after a
stream error the core reports busy until a flush.

The map stage compares the offset with the 24 base and limit pairs, picks the
lowest matching entry, and checks the chosen queue's reservation count against
``QUEUE_DEPTH``, all in one cycle. A two-entry hold buffer sits in front of the
lookup, and the splitter's register feeds the lookup directly while it is
empty, which keeps the latency. An entry whose bus field is 10 to 15 still
matches but routes the write to the shadow only. A reservation covers the map
register, the queue entries and the output flops, and is released in the cycle
the write is on the bus. The map takes no write before the shadow clear has
finished, so the clear never meets a write. Its output register then broadcasts the
write to the ten queues with a one-hot select. Stages pass backpressure through
registers, with a two-entry skid buffer behind each, so no ready signal
crosses more than one stage in a cycle.

.. list-table::
   :header-rows: 1
   :widths: 20 50 10

   * - stage
     - register
     - cycle
   * - input
     - port register
     - 1
   * - align
     - two-dword window, from the port register when the buffer is empty
     - 2
   * - decode and split
     - offset, data, context
     - 3
   * - map
     - bus select and reservation
     - 4
   * - output
     - queue entry, or the ``sbN_`` flops directly when the queue is empty
     - 5

A beat that reaches an idle path has its first write on the bus 5 cycles after
it is accepted, and its fourth 8 cycles after, inside the bound of 9.

Each queue holds ``QUEUE_DEPTH`` entries of 48 bits in flops, each entry
written through its own clock gate. It counts outstanding credits from zero
and sends its head while the count is below the bus's limit. ``sbN_credit`` is
registered at the port and applied a cycle later, so a bus runs at full rate
only when its ``CREDIT_LIMIT`` is at least the consumer's credit round trip
plus two.

Every port output is driven straight by a flop, through its clamp. While the
port is closed (shadow clear not finished, or isolation not yet seen to drop)
those flops load 0, and the handshake inputs are ignored, so no transfer
completes on one side only. A fetch request waiting when the port closes is
kept and shown again when it reopens. The output data flops are reset, so no
port is unknown after reset.

The shadow has two read sequences, one for the engine and one for AHB, which
share only the bank ports. A splitter write always owns its bank in the
cycle after it leaves the splitter, and where both reads want one bank in
the same cycle the AHB read goes first. Each read answers two cycles after
its bank is read.

The engine's read keeps program order. At its start it counts the writes
still in the splitter, in its output register and its skid entry, and
launches only after that many have left, then retries while the write
register holds a write to its bank. Releases 1.0 to 1.3 waited for one
stalled transfer only, so with a bus short of credits a ``COND_EXEC`` on the
last register of a range could read the register's old value while its write
sat in the skid entry.

The AHB read does not wait for the splitter. It reads the shadow as it
stands, so a write still in the splitter or behind a held bus is not in its
answer. It yields its bank to a write once, and then holds the splitter's
ready low for one cycle. The write that left before the hold is the only one
that can still meet it, so the bank is free a cycle later whatever the state
buses do. The hold costs the splitter at most one cycle for each AHB shadow
read, and none for reads that meet no write. The acknowledge reaches the
bridge 4 core cycles after the accept with nothing in the way and 6 at most.

Fetch control starts with tag 0 after reset. It captures the doorbell pointer
into a core register in the cycle the synchronized pending flag is first seen,
and uses only that copy, so the crossing is a held word qualified by the
synchronizer. A return is made only while the decoder is not held, so an
``INDIRECT`` that is a buffer's last packet is a true tail jump. The firmware
writes ``IB_JUMP`` before ``RELEASE``, and the decoder stays stalled from the
jump until its request has gone out.

Unit interfaces
---------------

All units of the switched domain run on ``core_clk`` and use one synchronous,
active-low reset ``rst_n`` from the core's reset synchronizer. The register
bus from the bridge reaches every unit that owns switched registers.

.. list-table::
   :header-rows: 1
   :widths: 30 10 60

   * - signal
     - from
     - meaning
   * - ``reg_req``
     - bridge
     - one-cycle request; address, direction and data are stable until the ack
   * - ``reg_write``, ``reg_addr[15:2]``, ``reg_wdata[31:0]``
     - bridge
     - the access
   * - ``reg_ack``, ``reg_err``, ``reg_rdata[31:0]``
     - owner
     - one-cycle answer, at least one cycle after the request; read data and
       error are zero outside the ack cycle, so the core ORs the answers

The engine and the stream path meet here:

.. list-table::
   :header-rows: 1
   :widths: 34 12 54

   * - signal
     - from
     - meaning
   * - ``pkt_valid``, ``pkt_data[31:0]``, ``pkt_ready``
     - decoder
     - packet dwords into the engine's 16-dword FIFO
   * - ``rel_valid``, ``rel_skip[13:0]``
     - engine
     - one-cycle release of the held decoder
   * - ``current_context[3:0]``
     - engine
     - current context for the splitter
   * - ``shd_req``, ``shd_index[11:0]``, ``shd_ack``, ``shd_data[31:0]``
     - engine, shadow
     - shadow read; the request is held until the one-cycle ack
   * - ``evt_req``, ``evt_index[3:0]``, ``evt_high``, ``evt_ack``, ``evt_data[31:0]``
     - engine, events
     - counter read, the same handshake
   * - ``fence_valid``, ``fence_index[3:0]``, ``fence_value[63:0]``, ``fence_met``
     - engine, events
     - fence compare, ``fence_met`` registered
   * - ``ib_valid``, ``ib_addr[47:2]``, ``ib_dwords[19:0]``
     - engine
     - one-cycle indirect-buffer jump
   * - ``flush``
     - bridge
     - one-cycle flush of the stream path and the engine

The always-on part and the core exchange these. Signals from the core pass the
clamps in ``cp_isolation``.

.. list-table::
   :header-rows: 1
   :widths: 30 10 60

   * - signal
     - from
     - meaning
   * - ``sw_rst_n``
     - AON
     - switched reset, asynchronous into the core's reset synchronizer
   * - ``iso_hold``
     - AON
     - outputs held at clamp values; synchronized in the core
   * - ``engine_halt``
     - AON
     - ``CTRL.ENGINE_HALT``; synchronized in the core
   * - ``db_pending``, ``db_wptr[19:0]``
     - AON
     - doorbell; the pointer is stable while pending is high
   * - ``db_ack``
     - core
     - level; raised once the pointer is taken, dropped after pending falls
   * - ``br_req``, ``br_write``, ``br_addr[15:2]``, ``br_wdata[31:0]``
     - AON
     - bridge request, four-phase; the fields are stable while it is high
   * - ``br_ack``, ``br_err``, ``br_rdata[31:0]``
     - core
     - bridge answer; the fields are stable while the ack is high
   * - ``core_idle``
     - core
     - registered idle of every stage (OR clamp, reads idle while off)
   * - ``core_ready``
     - core
     - reset released and shadow clear done (AND clamp)
   * - ``core_error[2:0]``
     - core
     - stream, engine and stack errors, sticky until a flush (AND clamp)

Microcode engine
----------------

The engine is a five-stage RV32I pipeline (fetch, decode, execute, memory,
write-back) with full forwarding and a one-cycle load-use stall. Firmware lives
in four 256x64 macros, two instructions a row. The fetch address comes
straight from the PC flop and a taken branch writes the PC at the end of
execute, so the loop through the macros is flop, wire, macro setup. Read data
is registered before decode. Scratch is two 128x64 register files, with the
store's byte enables driving the bit mask in groups of eight.

Memory-mapped accesses that wait (``PKT_POP``, ``SHADOW_DATA``,
``FENCE_WAIT``) hold the memory stage and everything behind it. A fetch takes
two cycles (macro read from the PC flop, then the instruction register), so a
taken branch costs three. While halted the PC flop holds the AHB row address,
so the macro address never passes a multiplexer. The PC covers the 8 KB
firmware and wraps there. Instructions outside RV32I's base set run as no-ops,
and misaligned accesses are aligned down. Scratch is read and written at the
end of execute. A store of any size to a register of the window writes the
whole register.

The firmware pops a packet's payload into scratch before acting on it. It
releases errors with a skip of 0 and reports code 1 for an unknown opcode, 2
for a short payload and 3 for a ``COND_EXEC`` function above 3. From the last
payload dword to the release it takes about 35 cycles for ``SET_CONTEXT``, 65
for ``COND_EXEC`` and 60 for ``INDIRECT``.

Always-on control
-----------------

``cp_aon`` runs on ``fabric_clk``. Its AHB-Lite slave decodes the address
phase, answers always-on registers from flops, and starts a bridge transfer
for switched addresses. The four-phase handshake uses two-flop synchronizers
on both sides. The core side accepts a request only after it has seen the
request low, so a request left high across a core reset is never taken twice.

The doorbell keeps a pending pointer and a newer one written meanwhile. The
core takes a pointer only while the ring is enabled, and lowers its idle bit
in the same registered cycle in which it raises ``db_ack``. The sequencer
counts a kept pointer as pending.

The sequencer follows the power handshake of the interface document. There is
no separate quiesce state in the core. The core keeps taking beats, doorbells
and AHB accesses while ``pwr_off_req`` is high, and the sequencer commits only
in a cycle where the synchronized idle bit is set, no doorbell is pending or
being acknowledged, and no bridge transfer is in flight. Every source of new
work reaches the core through the doorbell or the bridge, which the sequencer
sees directly, so the idle bit cannot go stale between the sample and the
commit.

Any address with ``ahb_haddr[15:12]`` not zero goes to the bridge, which
checks it against the switched map and answers unmapped ones with ERROR
itself, as it answers ``CORE_CONTROL`` and ``CORE_STATUS``. A bridge transfer
is answered only after the full return to zero of the handshake, or by the
time-out below. Release 1.1 has no time-out, so there a stopped ``core_clk``
without a reset hangs a switched access. The switched domain is open to AHB
(``switched_open``) in the on and draining states with the synchronized
``core_ready`` and ``core_rst_n`` high.

Two clamp enables are used. ``iso_status`` clamps the status signals into the
always-on logic. It is active from the commit until the switched reset has
been held for 16 fabric cycles after the synchronized ``pwr_rail_good`` rose,
so no X from an unpowered core reaches the sequencer. ``iso_port`` clamps the
outputs at the ports and is active from the commit until the core reports
ready. The core's synchronizer of ``iso_hold`` resets to held, so a core reset
alone also holds the outputs at 0 until the always-on side releases them.

The sequencer learns of a core reset in two ways. ``core_ready`` falls with
it, and a flag set asynchronously by ``core_rst_n`` marks every bridge
transfer that the reset overlapped, so an acknowledge caught just before the
core's flops were reset still ends with ERROR.

The AHB slave uses ``fabric_rst_n`` directly as a synchronous reset, because
the port is released synchronously and a transfer may start in the first
cycle after it. Only the isolation and switched-reset flops take it
asynchronously, through a reset synchronizer, so they assert at once even
without a clock edge. The port is therefore a synchronous input of
``fabric_clk``, and the constraints give it the AHB-Lite inputs' budget of
1.1 ns, with a hold check, in every mode.

Bridge time-out
~~~~~~~~~~~~~~~

A count of fabric cycles in ``cp_ahb_regs`` bounds the wait. Release 1.2
built it from always-on spare cells as a metal-only change of release 1.1's
layout, and release 1.3 has the same logic as ordinary RTL. The count runs
while the slave is in
``PHASE_BRIDGE_REQUEST`` or ``PHASE_BRIDGE_RELEASE``, that is from the cycle
after ``br_req`` rises until the synchronized acknowledge has been seen low,
and is cleared in every other phase. When it has run ``TIMEOUT_CYCLES`` = 32
cycles, the slave answers with the two-cycle ERROR and returns to idle. The
count has 5 bits because in release 1.2 ``fabric_clk``'s tree reached only
the west band, whose six islands held one spare flop each (integration notes,
Spare cells), and the sixth flop is the stale flag. Releases 1.2 and 1.3 had
no status bit for the time-out, since the bit and its record would have
needed flops that no reachable island had left.

The time-out does not cut the handshake short. ``br_req`` and the request
fields stay as they are, and the stale flag that the time-out sets finishes
the handshake in the background. ``br_req`` drops once the synchronized
acknowledge rises, and the flag clears once ``br_req`` and the synchronized
acknowledge are both low. A core reset seen through the core-reset flag's
synchronizer, ``switched_open`` low (which covers the commit) and
``fabric_rst_n`` also drop ``br_req``, and the flag then clears once the
acknowledge is low. While the flag is set, every switched access is answered
with ERROR at once and raises no request. Dropping the request at the
time-out instead would let the old transfer's late acknowledge answer the
next one, or let the core capture fields that the next transfer is
rewriting.

Release 1.4 records the time-out for software, in 29 always-on flops of
``cp_ahb_regs``. Three flags follow every transfer from its capture: the
first acknowledge seen while the request is up, that acknowledge's error
bit, and a drop flag, set by the synchronized core-reset marker or by
``switched_open`` low in any cycle from the request to the acknowledge or in
the two cycles after it. A time-out
that finds ``IRQ_STATUS`` bit 3 clear copies the direction and ``br_addr``
into the record and sets ``OPEN``. The close is the cycle in which the stale
flag sees the request and the synchronized acknowledge both low, and there
``OPEN`` gives way to one outcome: ``DROPPED`` if the drop flag is set, else
``TAKEN`` or ``REFUSED`` by the acknowledge's error bit. The close also sets
bit 4.

The drop flag wins over an acknowledge seen up to two cycles before it,
because the answer fields are taken without a synchronizer behind the
synchronized acknowledge. A core reset that zeroes ``br_err`` while
``br_ack`` is still in the fabric's synchronizer could make a refused write
look taken. The core-reset marker crosses by a synchronizer of the same
depth, so such a reset reaches the slave at most two cycles after the
acknowledge. A reset after that window leaves a ``TAKEN`` or ``REFUSED``
outcome as it is: the core did answer, and the scratch and firmware macros
keep a taken write through a core reset.

A time-out in the release phase, after the core has answered, is recorded in
the same way, so a write that was served and acknowledged but whose
acknowledge the fabric saw fall too late reads ``TAKEN``. An ERROR answer now
also clears ``ahb_hrdata`` in the time-out's path, where the acknowledge of
the same cycle used to load the read data.

``bridge_busy`` keeps its meaning for the sequencer, so a transfer answered by
the time-out is no longer in flight. The core can still take the stale
request after the sequencer has sampled its idle bit, so here the idle bit
can go stale between the sample and the commit, and the commit may meet a
core that serves the request. The commit drops ``br_req``, isolates the
domain and resets it, and the access is lost, which its ERROR allows.

``TIMEOUT_CYCLES`` must cover the slowest answer of a live core, so that only
a stopped or far too slow ``core_clk`` times out. The wait has the parts in
the first table below, read from the RTL, each in its worst case. A level
that crosses a two-flop synchronizer reaches the flop that acts on it within
three cycles of the receiving clock. That is up to one cycle to the first
sampling edge (the phase uncertainty, which also covers a metastable sample
that resolves to the old value), one to the second flop and one to the
acting flop.

.. list-table::
   :header-rows: 1
   :widths: 50 26 12 12

   * - part of the wait
     - where
     - core cycles
     - fabric cycles
   * - ``br_req`` through the core's synchronizer
     - ``u_sync_req``
     - 3
     -
   * - accept (core side idle, request seen low before, ``core_ready``)
     - ``cp_bridge_core``
     - 0
     -
   * - register bus, slowest target (second table)
     - the target's unit
     - 10
     -
   * - ``br_ack`` through the fabric's synchronizer, ``br_req`` dropped
     - ``u_sync_status``
     -
     - 3
   * - ``br_req`` low through the core's synchronizer, ``br_ack`` dropped
     - ``u_sync_req``
     - 3
     -
   * - ``br_ack`` low through the fabric's synchronizer, wait ended
     - ``u_sync_status``
     -
     - 3
   * - total
     -
     - 16
     - 6

The accept adds no cycle. The core side is back in its idle state before the
fabric side sees the previous acknowledge fall, it saw the request low at the
end of the previous transfer, and a transfer starts only while the
synchronized ``core_ready`` is high. A reset that drops ``core_ready`` meanwhile
is caught by the core-reset flag and ends the transfer with ERROR.

The register bus takes these cycles, from the accept edge to the edge that
raises ``br_ack``:

.. list-table::
   :header-rows: 1
   :widths: 44 32 24

   * - target
     - answered by
     - core cycles
   * - ``CORE_CONTROL``, ``CORE_STATUS``, unmapped addresses
     - ``cp_bridge_core``, at the accept edge
     - 0
   * - ``RING_*``
     - ``cp_fetch_ctrl``
     - 2
   * - ``MAP``, ``CREDIT_LIMIT``
     - ``cp_addr_map``
     - 2
   * - ``EVT_LO``, ``EVT_HI``
     - ``cp_event_unit``
     - 2
   * - firmware, scratch
     - ``cp_engine``
     - 4 halted, 3 refused while running
   * - shadow, nothing in the way
     - ``cp_shadow``
     - 4
   * - shadow, one yield to a write and one cycle of hold
     - ``cp_shadow``
     - 6

Units that hold their registers in flops register ``reg_ack`` at the end of
the cycle of ``reg_req``, and the bridge raises ``br_ack`` at the next edge.
The engine reads its macro in the cycle after ``reg_req``, has the data a
cycle later and registers ``reg_ack`` at the end of that cycle, so ``br_ack``
rises four edges after the accept. A shadow read enters its launch state at
the first edge, reads its bank in the next cycle, captures the data and
answers, four cycles in all. It waits for nothing in the splitter and goes
ahead of the engine's read, so only a write to its bank can delay it. After
one yield it holds the splitter for a cycle, in which it can yield once more
to the write that left before the hold, and then the bank is free, which
gives 6. Releases 1.0 to 1.3 left out a shadow read's wait for the splitter,
which a consumer that withholds credits can stretch without bound, and the
interface then allowed such a read to time out. That exception is gone. The
shadow clear after a reset is no source either, because a switched access
starts only while the synchronized ``core_ready`` is high, and ``core_ready``
rises after the clear.

The slave therefore waits at most W = 6 + (6 + n) T / 2.5 ns fabric cycles,
with n the register bus cycles of the target and T the ``core_clk`` period,
and W = 6 + 12 T / 2.5 ns for the slowest target, the shadow. A handshake
must end within 31 of the count's cycles, because one that ends in the 32nd
is answered by the time-out. W reaches 31 at T = 25 x 2.5 ns / 12 = 5.21 ns,
or 192 MHz. We keep ``TIMEOUT_CYCLES`` at 32 and promise 400 MHz (2.5 ns) as
the lowest ``core_clk``:

.. list-table::
   :header-rows: 1
   :widths: 36 16 20 28

   * - ``core_clk``
     - period
     - worst wait W
     - left of 31
   * - 1.2 GHz grade
     - 0.833 ns
     - 10.0
     - 21 cycles
   * - 1.1 GHz, nominal
     - 0.909 ns
     - 10.4
     - 20 cycles
   * - 400 MHz, lowest promised
     - 2.5 ns
     - 18
     - 13 cycles (32.5 ns)
   * - 192 MHz, where W meets the count
     - 5.21 ns
     - 31
     - none

``core_clk`` could fall to 192 MHz, 52% below the promise, before the worst
answer meets the count. The 13 cycles left cover the flops' clock-to-output and
the clamps' delays, which add a few tens of picoseconds to each crossing, and
drift of ``core_clk``. The power-up already needs ``core_clk`` at 2.5 ns or
less (interface document, Resets and the neighbours), so integration has one
lowest frequency to meet.

Verification
------------

The testbench works through the ports alone, against what the reference
models under ``model/`` have written into ``tests/cases/``. Each run is named
by its plusargs.

The run ``engine_random`` checks the engine instruction by instruction
against an RV32I reference (``model/rv32i.py``). For a seed,
``model/gen_engine.py`` writes a random program, the scratch contents it
starts from and the end state. The program uses every RV32I instruction,
FENCE, ECALL, EBREAK and CSR encodings (which change nothing), loads and
stores of each width on scratch, some of them misaligned, and loads and stores
at unmapped addresses, ``CONTEXT`` and ``PKT_STATUS``. Its branches and jumps
are taken and not taken in both directions, and its loops count down in x30
and x31, which nothing else writes, so every program ends. Results are used
one, two and three instructions after they are made, straight after loads,
in branches, in ``JALR`` and as store data and addresses. At its end the
program stores x0 to x31 from scratch address 0x780, writes the end code 0xA5
to ``ERROR`` and waits on ``PKT_POP`` as the firmware does when idle. The
bench loads program and scratch over AHB, clears ``CTRL.ENGINE_HALT``, polls
``CORE_STATUS`` for the end code, halts the engine and compares every register
and scratch word. The run takes two programs from its ``+seed``: the seed's
own, of base instructions alone, and that of the seed plus 100, which mixes in
encodings outside RV32I's base set (``MUL``, shifts by an immediate with
another ``funct7``, loads with ``funct3`` 3, 6 and 7, stores with ``funct3``
3 to 7).

From release 1.4 the programs also use the engine registers whose reads
stall the memory stage or have side effects, where the reference can predict
them without a packet stream. Before the start the bench writes shadow
registers with range packets that no map entry covers and preloads the
sixteen event counters over AHB (case ``engine_random_<seed>``). The programs
store ``SHADOW_INDEX`` and load ``SHADOW_DATA`` at every width, read
``EVT_LO`` and then ``EVT_HI`` of the same counter, wait on fences that are
already met, and take ``IB_JUMP`` with no dwords. Every stalled result is
used at distance one as an operand, a branch input, store data, a load or
store address and a ``JALR`` target. ``PKT_POP`` (which waits on an empty
FIFO), ``RELEASE`` and ``IB_JUMP`` with dwords need a packet stream and are
left out. Seeds 1 to 4 and 101 to 104 are generated. Seed 1, the
sign-off's, retires 4,324 instructions with 87 shadow loads, 55 counter
loads and 40 fence waits, and seed 101 retires 2,499, in about 3 s of
Verilator together.

Seed 101 found that the engine decoded only the major opcode, ``funct3`` and
bit 30, so that ``MUL`` ran as ``ADD`` and the other encodings above ran as
base instructions. The decoder now checks ``funct3`` and ``funct7`` in full and
runs every other encoding as a no-op, as the section on the engine states.

Test
----

Sixteen scan chains: two in PD_AON on ``fabric_clk`` and fourteen in PD_SW on
``core_clk``. ASAP7's scan flops have no reset, so every flop but the reset
synchronizers and the data synchronizers is reset synchronously. The
synchronizers keep their asynchronous reset and stay off the chains. In scan
mode the isolation enables and the switched reset are forced inactive, and the
core's synchronized reset is replaced by ``core_rst_n``.

The power-cycle simulation runs the final netlist in four states on the kit's
cell models. The workload case from the reference model runs, the block is
powered off and on, and the same case runs again after the firmware reload.
While the rail is off every flop and clock gate of ``u_sw`` reads X and
captures X at its next clock edge, every SRAM reads X and loses its contents,
and the switched-side input of every clamp is forced to X. The check builds
this into its own copy of the netlist, where each switched flop's output and
data input pass an XOR with a net that is X while the rail is off, because
forcing some 20,000 nets slows the simulator about 70 times. Only a flop held
by its asynchronous reset may keep a known value through the off time.

The simulation passes when all of the following hold:

- Every always-on output stays known, and the clamped ports read 0 for the
  whole time that ``pwr_off_ack`` is high or ``pwr_sw_rst_n`` is low.
- While off, always-on registers answer with no wait state, switched
  addresses end with the two-cycle ERROR, and a doorbell raises
  ``pwr_wake_req`` within 8 fabric cycles.
- After the power-up that doorbell is served once the ring is enabled.
- Both runs deliver every write and fetch request that the model expects, at
  1,000 writes per 1,000 cycles before and after.

Size
----

The first synthesis at ``QUEUE_DEPTH`` 28, the largest allowed depth, gave
about 56,000 cells (55,226 in the sign-off's count), far below the
80,000-cell estimate: each queue entry costs about 80 cells, so the ten queues
hold 22,900 cells, the engine 9,500, the event unit 6,300, the address map
5,000 and fetch control 3,400. The depth is therefore 28 and the planned size
is corrected to about 55,000 synthesized cells, with no logic added. Layout
adds the scan flops (20,300 swapped), about 1,600 hold-fix cells, the clock
trees, repair, 850 port buffers and 819 spare cells, for about 64,500 cells
in the routed netlist (R18).

Floorplan
---------

The outline is sized from the synthesized area so that cells and macros
cover 62% of the L at the floorplan. With 19,400 um2 of cells and macros
(9,550 um2 of them macros) the core is 202.3 by 184.1 um and the die 204.5 by
186.3 um, with the north-east quarter from (139.3, 93.4) um cut out. The
always-on regions are the west band (5.4 um of core wide), the south band and
the two notch bands (eight rows each, 2.16 um). Their logic is tiny (150 um2),
so they read 6 to 10%, and the three switched regions share the rest at 65%.

.. list-table::
   :header-rows: 1

   * - region
     - box (core, um)
     - contents
     - starting utilization
   * - queue band
     - x 5.45 to 202.01, y 2.16 to 44.28
     - ten queues, 5,355.5 um2
     - 64.7%
   * - west half
     - x 5.45 to 136.30, y 44.28 to 184.14
     - shadow banks in four facing pairs two high, engine with its six
       macros, 12,060.3 um2
     - 65.9%
   * - south-east quarter at the elbow
     - x 136.30 to 202.01, y 44.28 to 90.18
     - stream buffer pair, aligner, decoder, splitter, map, 1,963.7 um2
     - 65.1%
   * - the L
     - everything
     - 19,554.2 um2
     - 62.3%

The figures are release 1.8's synthesized areas. The regions are the
floorplan's budget for each unit and fence no cell, so a boundary moves with
the units' areas without moving any placement: the elbow's west edge lies
2.2 um west of the stream pair, in line with the west half's notch edge.

Macros keep R0 or MY, so their pins face the channel between a pair. Each
group of macros is moved onto the 48 nm grid of the M4 pins' tracks, with no
M5 track crossing an R0 macro's pins, and stacked banks stay four pitches
apart. Run R5 in the run records shows why.

The 852 signal pins are placed by edge: the 500 state-bus pins along the south
edge (202 um, about 0.4 um a pin on two layers), bus 0 at the west end, the
command pins on the notch's horizontal inner edge and the fetch pins on its
vertical inner edge, and AHB, events, power, scan, resets and ``fabric_clk``
on the west edge. ``core_clk`` enters at the notch's inner corner.

Power
-----

Each domain has its own M1/M2 rails, M5/M6 straps and M7 to M9 mesh, and VSS
is joined in metal. The bump array has a 50 um pitch, one column over the
west band for ``VDD_AON`` and the rest alternating ``VDD_SW`` and ``VSS``.
Each bump feeds every strap under its 16 um pad.

The IR limit is 3% at 1.25 times the peak draw, which the specification
defines as the workload's sustained range writes with the engine running.
Static drop scales with current, so this is 2.4% at the peak power (16.8 mV
at 0.7 V), the figure the sign-off measures. The decoder holds the stream
behind every opcode packet until the firmware releases it, so range writes
and the engine's instruction fetch take turns and never run at full rate
together, and the testbench has no window in which both do. The workload run
has two windows instead:

- the sustained range writes, from ``steady_from_ns`` to ``steady_to_ns``,
  over which throughput is measured;
- 44 groups of the run's last part, each a ``SET_CONTEXT``, a ``COND_EXEC``
  on the last register of the group before, a met ``WAIT_FENCE`` in every
  fourth, and two range writes of 64 dwords, from ``power_from_ns`` to
  ``power_to_ns``. There the buses carry a write in about half the cycles
  and stand behind the engine in the rest.

Peak draw is the higher of the two, and ``make power_windows`` measures both
with the sign-off's power check. On release 1.0's layout the sustained range
writes drew 145.0 mW and the mixed window 141.2 mW, because the macros'
placeholder views draw about the same whatever their accesses (121.3 mW with
the specification's 2.0 and 1.2 mW each) and the write path switches more
logic than the engine. The sign-off therefore takes its power and IR drop
from the sustained range writes. With the SRAM clocks gated from release 1.7
the engine's fetches cost power in the mixed window, and still the
sustained writes draw more on every configuration (68.4 against 63.5 mW on
the L at 1.1 GHz, R58 and R59), so the sign-off keeps that window.

Closure
-------

The layout flow runs these stages, each from the database of the one
before:

.. list-table::
   :header-rows: 1

   * - stage
     - work
   * - ``floorplan``, ``pdn``
     - outline, regions, macros, pins, rows and the grid
   * - ``scan_swap``, ``place_global``, ``scan_stitch``
     - scan flops, first placement, chains stitched by place
   * - ``spares``
     - spare-cell islands, after the chains (see the integration notes)
   * - ``place_detail``
     - port buffers, repair and legalization
   * - ``cts``
     - clock trees, with a buffer behind each SRAM clock gate
   * - ``scan_order``
     - chains ordered by clock leaf, before any hold repair
   * - ``cts_repair``
     - setup and hold repair against the tree
   * - ``route_global``, ``route_detail``
     - routing, with repair on the global routes
   * - ``leakage``
     - SLVT cells back to LVT where setup allows
   * - ``hold_eco``
     - hold repair to its target on extracted parasitics
   * - ``final``
     - fill, checks of the layout, DEF and netlists

Most hold repair in release 1.0 sat on scan links. The stitch orders each
chain by place, so neighbouring flops often hang on different clock-tree
leaves, and nearly always (99%) behind different clock gates. Such a link
sees the 5% derate on the clock paths that the two flops do not share, about
11 ps at FF after pessimism removal, while a link inside one leaf keeps about
20 ps beyond the 8 ps uncertainty. The ``scan_order`` stage therefore keeps
each chain's flops but stitches them leaf by leaf, the leaves in falling
order of their clock arrival at FF and the flops of a leaf in a
nearest-neighbour walk. Only the 600 or so links between leaves are left at
risk, and each of those launches from a leaf clocked no earlier than the one
that captures. The stage runs on the tree before any hold repair, since a
restitch after repair would leave the old links' buffers on the QN nets.

Hold is repaired to its target once, on the routed and extracted database.
The block keeps +5 ps of hold at sign-off, and the flow has read one path
1.4 ps kinder than the sign-off (R11), so the hold ECO aims at 7 ps. The tree
and global-routing stages repair to the same 7 ps, which is what the global
routes' estimate lacks against the sign-off (R13 read 15.7 ps on the global
routes and 9.1 ps at sign-off), and leave the ECO the last paths. Hold
repair alone may use the kit's LVT hold delay cells, since setup repair given
them picked HB1xp67 as its rebuffer. Setup repair keeps its 25 ps margin.

Timing repair reaches for SLVT cells wherever a path is short of its 25 ps
margin, and more of them stay than the final slack needs. Once the routing is
done, the leakage stage therefore swaps SLVT cells back to their LVT twins
wherever every path through them keeps +25 ps of setup at SS. The twins share
outline, pins and metal, so no route changes. At 0.909 ns the flow's SS
setup read below the sign-off's at every endpoint near the margin (10.3 ps on
the worst path in R13), and the stage kept no guard. At 0.833 ns the flow
read the crossing from the port clamps' enable into a state-bus output 1.3 ps
kinder than the sign-off (R28: +24.9 against +23.6 ps), so the stage now
keeps +28 ps, 3 ps beyond the margin, and R30 reads +27.8 ps. The stage leaves
registers, clock-tree cells, the clock gates' enable cones, the clamps and the
port buffers as they are. A slower cell can only give a data path more hold,
but the hold ECO runs after the swaps anyway, and fill after both. The SRAMs'
typical views carry most of the block's leakage, so the swaps save about 40%
of the cells' leakage at TT but only 2 to 3% of the block's (runs R15 and
R18). Sizes change only before detailed routing, in the repair stages.

The functional constraints hold ``scan_mode`` and ``scan_en`` at 0. The flow
frees them in every stage, so that shift paths get their hold repair, and
bounds them by half a shift period (5 ns), as ``shift.sdc`` bounds every
port. The scan controls are steady in every mode that the sign-off times and
change only between shift cycles, so they need no tighter bound. Release
1.2's flow bounded them by one core period. At 0.833 ns that left a path
from ``scan_mode`` to a state-bus output 333 ps after its 500 ps budget, and
in the trial R25 the setup repair spent itself on 904 such paths, which no
sign-off mode has (Speed grade of 1.2 GHz, Trials).

Speed grade of 1.2 GHz
----------------------

Release 1.3 closes the block with ``core_clk`` at 1.2 GHz (0.833 ns) and
signs off one layout twice, at 1.2 GHz under
``signoff/carnation_cp_1200mhz.toml`` and at the specification's 1.1 GHz
under ``signoff/carnation_cp.toml``, as a binned part is tested at both. The
two configurations read the same RTL, testbench, netlists and final database.
What they share is in ``signoff/carnation_cp.common.toml``, and each names
its own limits file, design file and grade. The function is release 1.2's.

The two grades' constraints differ in the core period alone.
``constraints/grade_1200mhz.sdc`` and ``constraints/grade_1100mhz.sdc`` each
set ``core_period`` (833 or 909 ps), and ``func.sdc`` and ``off.sdc`` take
the clock period and every bound of one core period from it. ``shift.sdc``
has no core period, since both clocks shift at 10 ns. The layout flow runs on
the 1.2 GHz grade, so setup repair keeps its 25 ps margin at 0.833 ns, and
the leakage stage keeps 3 ps beyond it, since the flow read one crossing
1.3 ps kinder than the sign-off at this period (R28). The 1.1 GHz constraints serve sign-off only. The
testbench runs at the period of its design file's first clock, so the 1.2 GHz
configuration reads ``design_1200mhz.json``, which differs from
``design.json`` only in ``core_clk``'s period and target. Its bench and its
power workload therefore run at 0.833 ns.

The 1.2 GHz limits are the specification's with two changes. ``core_clk`` is
at 0.833 ns in ``func`` and ``off``, and the macros' power for IR analysis is
scaled by 1.2/1.1, because a macro's draw is dynamic (2.2 mW for each 256x64
and 128x64 macro, 1.31 mW for each 256x32). The uncertainties (27 ps for
setup, 8 ps for hold), the 5% OCV, ``fabric_clk`` at 2.5 ns, shift at 10 ns,
the port budgets, the 2.4% IR bar, the 28% SLVT cap, the cell ceiling, the
testbench's goals and the outline are unchanged. The 1.2 GHz configuration
also holds the layout to the margins that the 1.1 GHz layout keeps, setup at
SS of at least +25 ps and hold at FF of at least +5 ps in every mode.

Register paths
~~~~~~~~~~~~~~

At 0.833 ns a register-to-register path has 833 - 27 = 806 ps before OCV and
the capturing flop's setup, 76 ps less than at 1.1 GHz. A path that keeps
+25 ps at 0.833 ns reads +101 ps at 0.909 ns (the 76 ps of period and the
25 ps margin). R13's routed database read +53.7 ps with 11.8% SLVT cells, and
R24 reads +30.2 ps with 3.1%, after the leakage stage spent what lay beyond
the margin. Measured from R13 the gap is about 50 ps, and from R24 about
70 ps. It was to be shared three ways:

- RTL restructuring for paths short by more than about 30 ps. Such a change
  moves logic between the same registers, or across internal registers where
  no port's cycle timing changes, and names the path report that called
  for it.
- SLVT cells up to the 28% cap, which the leakage stage swaps back wherever
  +25 ps remains at 0.833 ns.
- Sizing and placement for the rest.

The worst paths at 1.1 GHz were counters and compares: fetch control's count
of owed beats with its 20-bit ring adders, and the address map's hold entry
into the reservation counters. Precomputed next values, split compares and
one-hot selects were the first remedies for them. The trials below showed
that none was needed.

Macro paths
~~~~~~~~~~~

The SRAMs' placeholder views give 218 ps clock to output, 50 ps setup and
50 ps hold at every corner, and the sign-off derates an instance with only a
typical view by 10%. The budgets below rest on those views, so they are
estimates.

.. list-table::
   :header-rows: 1
   :widths: 24 22 54

   * - path
     - logic and wire at SS
     - from
   * - macro output to register
     - about 480 to 500 ps
     - 833 - 27 uncertainty - 25 margin - 240 clock to output with the
       derate - 30 flop setup = 511 ps, less the 5% late derate on the path
   * - register to macro input
     - about 660 ps, 580 ps with hold padding
     - 806 ps less the margin, the launching flop and the macro's 50 ps
       setup, then the padding

A macro input's 50 ps hold meets a launching flop whose clock to output is
about 36 ps at FF, so the input needs about 20 ps of padding. That padding
costs 40 to 60 ps at SS, which leaves about 580 ps. Macro addresses were to
be registered wherever the trial showed padding in series with logic (SG-2).
The trial table of R26 has no register-to-macro endpoint under +25 ps, so
every macro address stays as it was.

Ports
~~~~~

The port budgets are the neighbours' delays and the flight across the GPU,
which do not shrink with the core clock, so they stay in ns. What is left
inside the block shrinks by the 76 ps of period:

.. list-table::
   :header-rows: 1

   * - ports
     - budget
     - inside at 0.909 ns
     - inside at 0.833 ns
   * - ``cmd_`` and ``fetch_``, in and out
     - 360 ps
     - 522 ps
     - 446 ps
   * - state buses and credits, in and out
     - 500 ps
     - 382 ps
     - 306 ps
   * - ``evt_pulse``
     - 450 ps
     - 432 ps
     - 356 ps
   * - AHB-Lite, on ``fabric_clk``
     - 1.1 ns
     - 1,325 ps
     - 1,325 ps

The inside figures are the period less the budget and the setup
uncertainty (75 ps for ``fabric_clk``). The sign-off holds the registers on
port paths within 5% of the period of the clock's mean arrival at every
corner, which is 41 ps at 0.833 ns and 45 ps at 0.909 ns, so the tree is held
to 41 ps (SG-1). A tree that left the state-bus port registers 43 ps apart
would pass at 1.1 GHz and fail only at 1.2 GHz. R24's tree kept them within
19.5 ps.

Power and function
~~~~~~~~~~~~~~~~~~

The dynamic part of the power grows with the clock, about 9% at 1.2 GHz, and
the macros' estimates grow with it. From R24's 144.7 mW in the peak window
the 1.2 GHz peak is near 158 mW, and the drop on ``VDD_SW`` near 2.2%
against the 2.4% bar, so the grid stays as it is.

The testbench is the locked one. Every run of it passes at 0.909 ns and at
0.833 ns in both simulators (``make bench_grades``, 13 runs in two simulators
at two periods, 52 passes). In R25's function check the sign-off's function
group of the 1.2 GHz configuration (lock, design, bench, coverage, mutants)
passed at 0.833 ns with 1,000 writes per 1,000 cycles and a write latency of
8 cycles against the limit of 9. The surviving mutants are the known 12 and
17. The time-out count needs no change, because a faster core only shortens
its answer (Bridge time-out, above).

Trials
~~~~~~

Before any RTL work, trials ran the folded RTL at 0.833 ns through global
routing on release 1.2's floorplan. The global-routing stage writes every
setup endpoint under +25 ps to ``route_global_slack_table.txt`` with counts
and worst slack by unit and by path class, and that table was to decide the
RTL work.

R25 ran with the flow as release 1.2 left it. It read -56.2 ps at the global
routes, with 1,150 endpoints under +25 ps, and 904 of them came from
``scan_mode`` (559 at state-bus outputs, 345 at queue registers). No
sign-off mode has those paths. The flow frees the scan controls for hold
repair and bounded them by one core period, and the repair had spent itself
on them. R26 bounds them by half a shift period instead (Closure).

.. list-table::
   :header-rows: 1

   * - endpoints under +25 ps at the global routes
     - R25
     - R26
   * - from ``scan_mode``
     - 904
     - 0
   * - register to register
     - 242, worst -44.2 ps
     - 0
   * - register to macro
     - 2, worst -35.0 ps
     - 0
   * - macro to register, other inputs
     - 0
     - 0
   * - outputs
     - 2, worst +24.9 ps
     - 0
   * - every class, worst setup
     - 1,150, -56.2 ps
     - 0, +35.6 ps

In R25 the register-to-register endpoints were worst in fetch control
(``u_sw.u_fetch``, -44.2 ps), the address map (-39.6 ps), the engine
(-39.0 ps, ``memory_rd`` into the scratch macro's write mask) and the event
unit (-31.3 ps). In R26 no unit and no class has an endpoint under +25 ps,
so no RTL change was called for.

The flow then routed R26's layout with 0 DRC violations. After the leakage
stage it read +25.0 ps of setup at SS in ``func`` and ``off`` on its own
extraction, and +9.1 ps of hold at FF after the hold ECO. The SLVT share was
17.3% before the leakage stage and 4.1% after it (2,718 of 66,046 cells), and
the final layout holds 66,266 cells with 21,957 um2 of standard cells. The
sign-off's figures at both grades are in the integration notes (Speed
grades).

Rectangular derivative
----------------------

The second GPU of the family has its fetch unit along the whole north side
of the command processor, so from release 1.5 the block also comes as a
rectangle. It is the same RTL and the same synthesized netlist (synthesis
always reads the 1.2 GHz grade's constraints), laid out a second time and
signed off at the specification's 1.1 GHz under
``signoff/carnation_cp_rect.toml``, with the 1.2 GHz grade's margins (+25 ps
setup at SS, +5 ps hold at FF) as its goals. The L is unchanged.

Layout descriptions
~~~~~~~~~~~~~~~~~~~

Each layout is described once, in ``layouts/l.toml`` and
``layouts/rect.toml``: core size and margin, notches, always-on regions with
the ports whose clamps they hold, the areas used for the starting
utilization, macro groups, pin edges with their port groups and order, the
bump array, the enable's region and any branch of it, and the region of the
``fabric_clk`` tree. The floorplan, grid, spare, tree and pin stages and the
floorplan, pin and hand-off checks read the description that ``LAYOUT_NAME``
selects (``l`` or ``rect``). ``flow/layout.py`` checks a description's keys
and boxes before any stage uses it.

The L's description holds the values its flow used up to release 1.4. With
it, a build of the L from release 1.4's netlist gave a final DEF byte-equal
to release 1.4's at 8 threads, and so did each stage's database on the way
(R38). That matters because the 1.2 GHz grade keeps only 2.8 ps over its goal.

Outline and edges
~~~~~~~~~~~~~~~~~

The die is as wide as the L's, 204.174 um, since that is the fetch unit's
side, and as tall as gives the L's area on the row-pair grid. The L's die is
38,037.6 um2 less the 5,998.6 um2 notch, 32,039 um2, which needs 156.9 um of
height. The next whole row pair gives a core of 574 rows (154.98 um), a die
of 204.174 by 157.14 um and 32,083.9 um2, so cells and macros start at 62.3%
of the core against the L's 62.2%.

.. list-table::
   :header-rows: 1
   :widths: 14 50 36

   * - edge
     - pins
     - order
   * - north
     - ``fetch_*`` over the engine (x 6 to 80 um of core), then ``core_clk``
       and ``cmd_*`` over the front end and the stream pair
     - as on the L's notch edges: each interface by name and bit
   * - south
     - the ten state buses with their credits, bus 0 at the west end
     - as on the L
   * - west
     - AHB-Lite, events, power handshake, scan, resets, ``fabric_clk``
     - as on the L

That is 203 pins on the north edge, 500 on the south and 149 on the west.

Regions and macros
~~~~~~~~~~~~~~~~~~

The always-on regions are the L's west band (5.4 um) and south band, and a
north band of eight rows under the command and fetch pins, which holds the
clamps of ``cmd_ready`` and the fetch requests. The north band meets the
west band at the north-west corner, and its ``VDD_AON`` comes from the west
band's bumps along an M8 strap on its centre line, as the L's notch band
does. Horizontal boundaries lie on even row edges, so neighbouring rows
share their VSS rail.

The data flow runs north to south. The L's stacking, the engine above a
two-high shadow, needs 133 um of height and the rectangle has 108.5 um above
the queue band, so the rectangle puts the groups side by side:

.. list-table::
   :header-rows: 1
   :widths: 18 30 24 28

   * - group
     - macros
     - size with channels
     - place (core, lower left)
   * - firmware
     - four 256x64 in two facing pairs
     - 75.1 by 42.2 um
     - x 16.3, top at the north band less a halo
   * - scratch
     - two 128x64 register files, one pair
     - 22.9 by 33.8 um
     - x 68.4, under the firmware's east end
   * - shadow
     - sixteen 256x32 in four pairs, two high
     - 83.2 by 84.4 um
     - x 91.9, on the queue band, a halo east of the firmware
   * - stream
     - two 128x64 register files, one pair
     - 22.9 by 33.8 um
     - x 178.6, north-east corner

Every macro keeps a 0.54 um halo, and each pair's channel (4.1 um for the
firmware and shadow, 6.1 um for the register files) leaves room for five
hold buffers an input. From west to east the groups take 75.1, 0.5 and
83.2 um, 158.8 um of the 196.6 um of switched width, and the stream pair
22.9 um more, which leaves 14.7 um. The firmware row stands 10.3 um in from
the west band, where the engine's logic sits beside it, and 3.5 um stay
between the shadow and the stream pair, so the front end fills the space
under the stream pair. The first arrangement had the firmware row at the
west band and the scratch pair under its west end, 45 um from the first
switched bump column, and the sign-off read 2.64% of drop on ``VDD_SW`` at
the scratch pair (R42). Of nine arrangements estimated at placement, this
one read least (R43).

.. list-table::
   :header-rows: 1
   :widths: 22 30 26 22

   * - region
     - box (core, um)
     - contents
     - starting utilization
   * - queue band
     - x 5.45 to 202.01, y 2.16 to 44.28
     - 5,355.5 um2
     - 64.7%
   * - west part
     - x 5.45 to 174.47, y 44.28 to 152.82
     - 12,060.3 um2 (shadow and engine)
     - 65.7%
   * - front end
     - x 174.47 to 202.01, y 44.28 to 152.82
     - 1,963.7 um2
     - 65.7%
   * - core
     - everything
     - 19,554.2 um2
     - 62.5%

Each switched region was to start at 65% at most, but the three together
hold 19,379.5 um2 in 29,613.7 um2, 65.4%, because the north band takes
425 um2 of switched rows that the L had. The queue band keeps the L's height
and its 64.7%, and the west part and front end share the rest equally at
65.7%, as the L's west half and elbow start at 65.9 and 65.1%. The figures
are release 1.8's synthesized areas.

Clamps' enable
~~~~~~~~~~~~~~

The enable register and the shared part of its tree stand in the south band,
as on the L. The north band's 70 clamps are 150 um away across switched core,
where no always-on cell may stand. Their branch is driven from the south band
by a BUFx8 into a BUFx12f in the west band, which drives the north band, so
the branch runs through always-on regions only. Both are fixed in size and
left alone by repair, like their nets. A single strong driver in the south
band read 334 ps of slew at the north clamps on the global routes, over the
320 ps limit; the chain reads 65 ps on the 145 um net in the west band and
183 ps at the clamps, under the 304 ps that 5% below the limit allows (R39,
R40). At 1.1 GHz the north clamps have about 514 ps, so the chain costs no
timing.

Power, clocks and test
~~~~~~~~~~~~~~~~~~~~~~

Each domain keeps the L's rails, straps and mesh. The bump array has the
L's 50 um pitch and five columns, the first over the west band for
``VDD_AON``, three bumps there, and the rest alternating ``VDD_SW`` and
``VSS``, six of each. Its three rows stand at y 33.57, 83.57 and 133.57 um,
5 um north of the die's centre line. Pushed north as on the L they left the
south-west corner's engine logic 45 um from the nearest ``VDD_SW`` bump
(R39), and the 5 um north of centre bring the firmware row and the
north-east corner nearer a row (R43). The east column stands over the die's
edge, so its pads are part bumps. The sources
file ``signoff/carnation_cp_rect.sources.toml`` is the rectangle's own, and
its configuration checks it against the built one.

``core_clk`` enters on the north edge at the west end of the command pins,
and ``fabric_clk`` stays in the always-on regions, the west band and the
enable register in the south band. The sixteen scan chains follow the
rectangle's own placement, each within one domain and one clock, and the
spare stage puts six islands in the west band (18 always-on flops within
reach of ``fabric_clk``), two in each horizontal band and a 10 by 10 grid
over the switched core.

Compact derivative
------------------

A cost-reduced GPU of the family takes the rectangle's place with a shorter
slot, so from release 1.6 the block also comes as a compact derivative whose
state-bus queues keep their entries in two-port register files. The function
at the ports is the rectangle's in every cycle. It is signed off at 1.1 GHz
under ``signoff/carnation_cp_rfq.toml``, with the 1.2 GHz grade's margins as
its goals, and its build folder is ``build/carnation_cp_rfq``
(``LAYOUT_NAME=rfq``). The L and the rectangle are unchanged.

Queue storage
~~~~~~~~~~~~~

The queue is ``cp_sb_queue_rf`` in ``rtl/rfq``. ``cp_core`` instantiates it
in place of ``cp_sb_queue`` when ``CP_QUEUE_RF`` is defined, and only
``design_rfq.json`` and the derivative's make variables define it and read
``rtl/rfq``, so the other layouts' file lists and netlists stay as they were.
Credit counting, the send decision and the ``sbN_`` output flops are the flop
queue's. Each entry keeps 46 bits in one ``fakeregfile_32x46`` and the top
two context bits in a 32-row array of flops beside it.

The macro reads on its clock edge, so the head waits in a two-entry prefetch
of flops ahead of the output flops. A write from the map stage goes straight
into the prefetch when the register file holds no unread row and the
prefetch has room after this cycle's send and the read that lands in it;
otherwise it is written to the row at the write pointer. A read is issued
when a row written at an earlier edge is waiting and the prefetch will hold
at most one entry after this edge. So the prefetch holds two entries, or one
and a read in flight, whenever the register file holds any, and a full queue
with credits sends one write every cycle. The prefetch's entries count
toward the 28, which 32 rows and two prefetch entries hold with room. No row
is read in the cycle it is written, and only written rows reach the prefetch,
so no unknown from the macro reaches a port.

The write port is enabled for every write that might go to the register
file, before the send decision is known, which keeps the credit compare off
its enable. Such a write lands on the free row at the write pointer and
counts only when the entry really goes there; an uncounted row is written
again by the next one. Each port's clock has its own gate, enabled by that
port's access and closed while ``scan_en`` is high. ``hold`` blocks sending
and loads 0 into the output flops and nothing more. A core reset clears the
pointers, the counts, the prefetch and a read in flight, so rows left from
before a power-off are never read. Scan reaches every flop of the queue, but
not the macro rows.

First synthesis
~~~~~~~~~~~~~~~

The derivative's netlist, synthesized at the 1.2 GHz grade's constraints as
the others are, has 42,700 cells and 8,740 registers against the
rectangle's 55,812 and 20,355. By unit, with the macros at their LEF size:

.. list-table::
   :header-rows: 1
   :widths: 30 22 22 26

   * - unit
     - area (um2)
     - of which macros
     - rectangle
   * - queues (ten)
     - 2,452.6
     - 1,021.4
     - 5,372.5
   * - address map
     - 706.4
     - 0
     - with the front end
   * - shadow
     - 5,800.3
     - 5,617.9
     - the same
   * - engine, events, bridge, fetch
     - 6,256.6
     - 3,370.8
     - the same
   * - front end (stream, aligner, splitter, decoder)
     - 1,210.6
     - 561.8
     - 1,908.6 with the map
   * - always-on
     - 175.9
     - 0
     - the same
   * - total
     - 16,602.3
     - 10,571.9
     - 19,500.9

The queues' logic came to 1,431 um2 against the 826 um2 that the plan of the
release estimated. Each queue keeps 48 output flops, 96 prefetch flops, 64
flops of the top bits and its pointers, and the macro's LEF is 102.1 um2
against 82.4 um2 in its Liberty view.

Outline
~~~~~~~

The die is as wide as the rectangle's, 204.174 um. At 62% the 16,602.3 um2
need a core of 26,778 um2, 132.56 um high, and the next whole row pair gives
246 pairs (132.84 um, 61.9%). The always-on bands then take 1,570 um2 of the
core with 176 um2 in them, so the switched regions together start at 65.03%
and one of them would start over 65%. One row pair more gives 247 pairs: a
core of 202.014 by 133.38 um, a die of 204.174 by 135.54 um and 27,673.7 um2,
61.6% of the core and 13.7% under the rectangle's die, against a goal of at
most 28,875 um2. The outline is fixed there.

The edges, pin order, always-on bands and the enable's branch through the
west band are the rectangle's. The west edge holds its 149 pins in 133 um.

Regions and macros
~~~~~~~~~~~~~~~~~~

The ten register files stand in a row at the foot of the queue band, just
above the south band, each under its own bus's pins. They form five facing
pairs, each pair's channel on the boundary between its two buses' pins, at a
pitch of 39.36 um, the pins of two buses on the south edge rounded to the
M4 track pitch. A pair is 20.49 um wide with its 8.33 um channel, which holds
five hold buffers for each of the macro's 104 inputs at half density, so
about 19 um of logic stands between pairs. The band also holds the address
map, which feeds the queues, and is as tall as its contents need at 65%,
24.84 um (46 rows), over the 18.4 um that the macros alone need.

.. list-table::
   :header-rows: 1
   :widths: 18 30 24 28

   * - group
     - macros
     - size with channels
     - place (core, lower left)
   * - queues
     - ten 32x46 register files in five pairs
     - 178.0 by 17.0 um
     - x 14.8, y 2.71
   * - firmware
     - four 256x64 in two facing pairs
     - 75.1 by 42.2 um
     - x 16.3, top at the north band less a halo
   * - scratch
     - two 128x64 register files, one pair
     - 22.9 by 33.8 um
     - x 68.4, under the firmware's east end
   * - shadow
     - sixteen 256x32 in four pairs, two high
     - 83.2 by 84.4 um
     - x 91.9, on the queue band
   * - stream
     - two 128x64 register files, one pair
     - 22.9 by 33.8 um
     - x 178.6, north-east corner

Above the queue band 104.2 um remain, in which the rectangle's groups keep
their west-to-east order and x positions: the shadow two high on the band,
the firmware row under the north band with the scratch pair under its east
end, and the stream pair in the north-east corner.

.. list-table::
   :header-rows: 1
   :widths: 22 30 26 22

   * - region
     - box (core, um)
     - contents
     - starting utilization
   * - queue band
     - x 5.45 to 202.01, y 2.16 to 27.00
     - 3,154.3 um2 (queues and map)
     - 64.6%
   * - west part
     - x 5.45 to 177.98, y 27.00 to 131.22, and x 177.98 to 202.01,
       y 27.00 to 50.76
     - 12,061.4 um2 (shadow and engine)
     - 65.0%
   * - front end
     - x 177.98 to 202.01, y 50.76 to 131.22
     - 1,260.4 um2
     - 65.2%
   * - core
     - everything
     - 16,651.3 um2
     - 61.8%

The front end alone would need only a 19 um column at 65%, narrower than
the stream pair, so it takes the column over the pair from 50.76 um up and
the west part takes the corner under it. The figures are release 1.8's
synthesized areas.

Power, clocks and test
~~~~~~~~~~~~~~~~~~~~~~

The bump array keeps the 50 um pitch, the ``VDD_AON`` column over the west
band and the alternating switched columns, in three rows centred on the die
(y 17.77, 67.77 and 117.77 um), so the first row stands over the register
files. The ten register files count 1.6 mW each in the IR estimate, 16 mW
along the south edge. The sources file
``signoff/carnation_cp_rfq.sources.toml`` is the derivative's own.

The register files' twenty clock pins hang behind their clock gates on the
``core_clk`` tree. The sixteen scan chains follow the derivative's placement,
and the spare stage puts six islands in the west band, as on the rectangle.
The typical-only derate of the constraints selects every kit macro with the
pattern ``*/fake*``, so the register files take it in this layout's sessions
and the other layouts' sessions select what they did before.

SRAM clock gating
-----------------

From release 1.7 every SRAM clock pin sits behind a clock gate of its own.
The placeholder macros' Liberty charges 1.345 pJ on each edge of a clock pin,
rise and fall, whether or not the port is enabled, so each of the 28 pins
drew about 2.96 mW at 1.1 GHz all the time, and the macros drew 121.3 of the
L's 145.0 mW (R49, R50). In the sustained window at most one shadow
bank is written per cycle and the engine waits on a packet pop, so most of
that was spent on idle ports. The function at the ports is unchanged in
every cycle, because a placeholder and its model do nothing on an edge with
the port disabled and hold their read data between reads.

Gates and enables
~~~~~~~~~~~~~~~~~

The gate is ``cp_clock_gate`` (ICGx1, the only clock gate that the locked
cell models hold), one per macro clock pin, inside the SRAM wrappers. Each
wrapper takes a gate enable for each of its clock pins and ``scan_en`` for
the gates' test pins. A gate's enable must be high in every cycle in which
its port is enabled. It is the port's own enable where that arrives in time,
and otherwise a wider term taken straight from flops:

.. list-table::
   :header-rows: 1

   * - Macros
     - Pins
     - Gate enable
     - Why
   * - shadow banks (16)
     - ``clk``
     - the bank's ``ce_in`` (``bank_enable``): the clear while
       ``clear_done`` is low, the registered splitter write, the register
       bus's read and the engine's read
     - every term comes from the shadow's own flops through a few gates
   * - firmware (4)
     - ``clk``
     - the macro's ``ce_in`` (``firmware_enable``): the fetch from the PC
       flop's bank, and the firmware load and read-back over the register
       bus
     - the decode hold that stops the fetch is made from flops, and
       ``fence_met`` is registered in the event unit
   * - scratch (2)
     - ``wclk``, ``rclk``
     - while the engine runs, the execute stage holding a store (write) or
       a load (read), for both banks; while stopped, the register bus's
       write or read of that bank
     - the bank select is bit 10 of the execute stage's address adder, the
       cone of the worst register-to-macro path of R25, too late for a gate
   * - stream (2)
     - ``wclk``, ``rclk``
     - exactly ``fifo_write`` and ``read_issue``
     - the aligner's ``beat_take`` is made from flops, and
       ``stream_flush`` is registered

The gate's clock pin leads the macro pin by the gate and its buffer, and
ICGx1 needs 57 to 71 ps of enable setup at SS where the macro needs 50 ps,
so an enable needs about 90 ps more slack than the same signal has at the
macro pin. At placement on the L at 0.833 ns, with ideal clocks, the worst
enable of each group had +172.9 ps (firmware), +211.8 ps (shadow), +308.1 ps
(stream) and +328.8 ps (scratch), so every exact term was kept. The layout
reports list each gate's enable slack (``*_gate_enables.txt``), and no
enable has a timing exception.

The compact derivative's register files keep their own gates, whose enables
already follow their ports (Compact derivative, Queue storage).

Clock tree
~~~~~~~~~~

Before the tree is built, the tree stage finds the 28 gates as the clock
gates on ``core_clk`` whose output drives an SRAM clock pin. The gate alone
would rise in about 200 ps into the 25 fF pin, so each gate drives its pin
through a BUFx12f, and both are placed beside the pin. The tree builder
balances a branch behind a gate against the rest of the tree, so it takes
the gate's clock pin as a sink about 70 ps deep at SS and hangs it higher
than the register leaves, and the macro pin arrives with the registers. The
stage writes each macro pin's arrival against the registers' mean to
``cts_sram_arrival.txt``. On the L the pins come between -3.1 and +10.4 ps
of the mean at SS, against -4.2 to +26.5 ps before the gates (R49).

A first trial took the gates off the clock net and hung each by hand on the
net above the nearest leaf buffer's input, one level higher where its pin
came more than 20 ps late. Its pins came between -9.6 and +23.3 ps of the
mean, but the long branches to the gates raised the slew at the gates' clock
pins to 70 ps at TT, so the tree builder's own balance replaced it. The own
clock-tree check now reads every pin inside the trees as well, and the first
tree of that kind had 86 ps at TT at the inputs of its second level, where
the root's nets ran across the die, and 60.8 ps at one queue entry's flops.
Tree cells therefore stand at most 50 um apart, and the builder aims a fifth
under the 60 ps limit at the registers (R51).

Scan
~~~~

The gates' test pins take ``scan_en``, as every clock gate of the block does,
so the macros are clocked in scan shift and shift can write them. Their
contents are not kept across a scan test, as across a power-off, so a core
reset and the firmware load must follow it (integration notes). The macros'
inputs stay timed in shift.

Power windows
~~~~~~~~~~~~~

With the gates in, the shadow's clear after each core reset clocks all
sixteen banks for 256 cycles, where the sustained window clocks about one.
The specification sets the peak at the sustained workload, so the targets
stay there. ``make power_windows`` measures every configuration on its
layout's build in three windows: the sustained range writes, the mixed
window and the clear, whose start and end the gating check takes from the
workload run. Each configuration's sign-off takes the higher of the first
two.

Test
~~~~

The locked testbench runs unchanged on the L's and the derivative's RTL. A
gate held open or an enable widened changes power and not function, so the
testbench cannot see it, and two checks of the project's own stand beside it:

- ``make check_gate_enables`` proves for each of the 28 macro ports that its
  gate is open in every cycle in which the port is enabled, on the shadow,
  the engine and the stream buffer with stand-ins for the gate and the
  macros, from any state and with every input free. Its fault run narrows
  the scratch read term and sees the proof fail.
- ``make check_gating`` runs the workload with a monitor that counts each
  gated pin's edges against its accesses, taken at the ungated clock from
  the port's enable pins, or for the scratch from the execute stage and the
  register bus, and fails where a pin is clocked more than its term allows
  or less than its port is enabled. Its fault run holds shadow bank 5's gate
  open and sees the check fail.

RTL freeze
----------

The RTL was frozen at commit ``b34c8ce``, and the outline above follows from
it and is fixed with it. After the freeze an RTL change needs a reason from a
report, a review or a failing test, and the run record that follows it says
which. There has been one: commit ``da4a553`` makes the engine's decoder run
encodings outside RV32I's base set as no-ops, as the engine section states,
after the random instruction run failed on them (run R10).

Release 1.2 kept the bridge time-out as a patch on the frozen RTL and built
it as a metal-only change. Release 1.3 folds it into ``rtl/cp_ahb_regs.sv``
as ordinary RTL, so it is no longer a patch, and the locked testbench
carries its time-out sequence. Its reason is the hang of a switched access on
a stopped ``core_clk`` that the section on always-on control describes. The
1.2 GHz grade needed no RTL change for speed, because R26's trial table
has no path short of the margin (Speed grade of 1.2 GHz, Trials).

Release 1.7 changes the RTL a second time after the freeze, to gate the SRAM
clocks (SRAM clock gating). Its reason is the sign-off's power report by
instance on release 1.6's build (R50), in which the SRAMs' clock pins drew
82.9 of the L's 145.0 mW at 1.1 GHz whether or not their ports were
enabled. The change is in the SRAM wrappers, ``cp_shadow``, ``cp_engine``,
``cp_stream_buffer`` and ``cp_core``, and the function at the ports is
unchanged in every cycle, so the locked testbench passes as it stands.
