Carnation-CP interface
======================

This is what the fetch unit, the state-bus consumers, the AHB-Lite master, the
power controller and the firmware see of the command processor. Everything a
testbench needs to check the block from its ports is stated here. The
floorplan, clocking and unit structure are in the plan.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 26 6 12 56

   * - port
     - dir
     - clock
     - meaning
   * - ``core_clk``
     - in
     -
     - core clock, 833 ps at the 1.2 GHz grade, 909 ps at the 1.1 GHz grade
   * - ``core_rst_n``
     - in
     - async
     - core reset, active low
   * - ``fabric_clk``
     - in
     -
     - fabric clock, 2.5 ns, asynchronous to ``core_clk``
   * - ``fabric_rst_n``
     - in
     - fabric
     - fabric reset, active low
   * - ``cmd_valid``, ``cmd_data[127:0]``, ``cmd_tag[1:0]``
     - in
     - core
     - command beat from the fetch unit
   * - ``cmd_ready``
     - out
     - core
     - beat accepted when ``cmd_valid`` and ``cmd_ready`` are both high
   * - ``fetch_req_valid``, ``fetch_req_addr[47:2]``, ``fetch_req_dwords[19:0]``, ``fetch_req_tag[1:0]``
     - out
     - core
     - fetch request, held until accepted
   * - ``fetch_req_ready``
     - in
     - core
     - request accepted when valid and ready are both high
   * - ``sbN_valid``, ``sbN_offset[11:0]``, ``sbN_data[31:0]``, ``sbN_context[3:0]``
     - out
     - core
     - one register write on state bus N (0 to 9), one cycle per write
   * - ``sbN_credit``
     - in
     - core
     - one credit returned per cycle that it is high
   * - ``evt_pulse[15:0]``
     - in
     - core
     - one increment of event counter N per cycle that bit N is high
   * - ``ahb_hsel``, ``ahb_haddr[15:0]``, ``ahb_htrans[1:0]``, ``ahb_hwrite``, ``ahb_hsize[2:0]``, ``ahb_hwdata[31:0]``, ``ahb_hready``
     - in
     - fabric
     - AHB-Lite slave inputs
   * - ``ahb_hreadyout``, ``ahb_hresp``, ``ahb_hrdata[31:0]``
     - out
     - fabric
     - AHB-Lite slave outputs
   * - ``ahb_irq``
     - out
     - fabric
     - level interrupt, ``IRQ_STATUS & IRQ_ENABLE`` not zero
   * - ``pwr_off_req``, ``pwr_rail_good``
     - in
     - async
     - power controller's request and rail status
   * - ``pwr_off_ack``, ``pwr_wake_req``
     - out
     - fabric
     - power-off acknowledge and wake request
   * - ``pwr_sw_rst_n``
     - out
     - fabric
     - low while the switched domain is held in reset
   * - ``scan_en``, ``scan_mode``, ``scan_in[15:0]``
     - in
     -
     - scan controls and chain inputs
   * - ``scan_out[15:0]``
     - out
     -
     - chain outputs

Every output comes from a flop and, for outputs of the switched domain, its
isolation clamp. Inputs other than the clocks, resets and the power handshake
are sampled on the rising edge of their clock.

Resets and the neighbours
-------------------------

The fetch unit and the state-bus consumers must be reset whenever
``core_rst_n`` is low or ``pwr_sw_rst_n`` is low. Both ends of the credit and
tag protocols then restart together: the consumers are empty, the fetch unit
has no request open, and the command processor counts no credit outstanding.
The power controller must restart its handshake (``pwr_off_req`` low) when
``fabric_rst_n`` is asserted.

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - reset
     - minimum length
     - effect
   * - ``core_rst_n``
     - 4 ``core_clk`` and 3 ``fabric_clk`` periods
     - resets the switched domain. ``cmd_ready``, ``fetch_req_valid`` and
       every ``sbN_valid`` are low from the first ``core_clk`` edge of the
       reset until the shadow clear has finished (256 cycles after release).
       An AHB access to a switched address that is in flight, or starts while
       the reset is asserted, ends with ERROR. Always-on registers keep their
       values.
   * - ``fabric_rst_n``
     - 4 ``fabric_clk`` periods
     - resets the always-on domain. Isolation and the switched reset come up
       asserted, so the switched domain restarts with it, ``pwr_sw_rst_n``
       falls, ``CTRL.ENGINE_HALT`` is 1 and firmware must be loaded again. The
       sequencer then powers the domain up if ``pwr_rail_good`` is high and
       ``pwr_off_req`` is low.
   * - switched reset (internal)
     - 16 ``fabric_clk`` periods, applied by the sequencer
     - the same effect as ``core_rst_n`` on the switched domain, and
       ``pwr_sw_rst_n`` is low for the whole time

Both reset ports are asserted asynchronously and must be released
synchronously to their own clock. The always-on logic takes a transfer in the
first ``fabric_clk`` cycle after ``fabric_rst_n`` rises, because it uses the
port as its synchronous reset. Its release therefore has the AHB-Lite inputs'
budget (1.1 ns after the ``fabric_clk`` edge, with a hold check) in every
mode. No port accepts a
transfer while the logic behind it is in reset: ``cmd_ready`` is low, credits
and event pulses are ignored, and switched AHB addresses end with ERROR.
``core_clk`` and ``fabric_clk`` must both run during any reset. The power-up sequence also needs ``core_clk`` running
at a period of 2.5 ns or less, so that 16 fabric cycles hold at least 16 core
cycles of reset.

After a core reset alone, ``cmd_ready`` rises on the 259th ``core_clk`` edge,
counting as the first the edge that first samples ``core_rst_n`` high.
``pwr_sw_rst_n`` rises on the 19th ``fabric_clk`` edge, counting as the first
the edge that first samples ``fabric_rst_n`` and ``pwr_rail_good`` high and
``pwr_off_req`` low, after a power-off and after a fabric reset alike.

Command input and fetch requests
--------------------------------

A fetch request asks for ``fetch_req_dwords`` dwords (1 to 1,048,575) starting
at dword address ``fetch_req_addr``. The fetch unit answers with
``ceil(dwords / 4)`` beats carrying ``fetch_req_tag``, in request order. Dword
``k`` of the request is in ``cmd_data[32*(k%4)+31 : 32*(k%4)]`` of beat
``k/4``. In the last beat, slots past the request's end are ignored.

``fetch_req_valid`` stays high, with the request stable, until the cycle of
the transfer, and falls in the next cycle unless a new request follows. The
command processor never requests zero dwords.

Each stream has a tag. A jump to an indirect buffer or a return from one opens
a new stream: its request carries the next tag (modulo 4), and from the cycle
in which that request's ``fetch_req_valid`` rises, beats with any other tag are
accepted and dropped. The same request flushes every beat of the old stream
that the command processor holds. A request that continues the current stream
(more of the ring after a doorbell) keeps the tag and flushes nothing. The
first ring request after a flush, or after a return that found no ring dword
left, carries the next tag.

``cmd_ready`` is a register. It is high only while at least three entries of
the 128-entry stream buffer are free, counting the port register and the beat
being accepted.

Packets
-------

A packet is a 32-bit header followed by its payload dwords.

.. list-table::
   :header-rows: 1
   :widths: 12 20 68

   * - type [31:30]
     - name
     - fields
   * - 0
     - range write
     - [29:16] count N, 1 to 16,383; [15:12] ignored, written as zero;
       [11:0] base offset. The
       N payload dwords go to registers base to base + N - 1.
   * - 1
     - opcode packet
     - [29:16] payload count N, 0 to 15; [7:0] opcode. The header and payload
       go to the engine.
   * - 2
     - filler
     - [29:16] count N, 0 to 16,383, of payload dwords that are skipped
   * - 3
     - reserved
     - none

A stream error stops the decoder and sets ``IRQ_STATUS.STREAM_ERROR``. It is
raised by a reserved type, a range write with a count of zero or with base
plus count above 4,096, an opcode packet with more than 15 payload dwords, or
any count larger than the dwords left in the stream. Nothing of the faulty
packet is written. Writing ``CORE_CONTROL.FLUSH`` clears the error, the stream
path and the engine.

A range write of N dwords takes N cycles of the decoder: the header is
consumed in the same cycle as the first payload dword. Its writes leave in
order. Each write goes to the shadow and, through the address map, to at most
one state bus.

State buses
-----------

Each write of a range is looked up in the address map. The lowest-numbered
enabled entry whose base is at or below the offset and whose limit is at or
above it selects the bus. A write that no entry covers updates the shadow
only.

Bus N carries a write in every cycle in which ``sbN_valid`` is high, with the
offset, data and current context. Writes to one bus leave in the order of the
stream. Writes to different buses are not ordered with each other.

The command processor counts outstanding writes on each bus from zero after
reset. It sends only while that count is below ``CREDIT_LIMIT[N]``, and each
cycle with ``sbN_credit`` high takes one off. A limit of zero holds the bus. A
credit in the same cycle as a write leaves the count unchanged. A credit that
arrives with no write outstanding, or during reset, is ignored.

The first write of a beat that reaches an idle path leaves 5 cycles after the
beat is accepted. Every write of such a beat leaves within 9 cycles when its
bus has credit and its queue is empty. Each queue holds ``QUEUE_DEPTH``
writes (28), so a range write of that many dwords to one stalled bus is taken in
without ``cmd_ready`` falling. Sustained range writes leave at one write per
cycle.

Events
------

Counter N (64 bits) adds 1 in the cycle after each cycle in which
``evt_pulse[N]`` is high. A preload writes ``EVT_LO[N]`` (staged) and then
``EVT_HI[N]``, which loads all 64 bits at once. A pulse in the cycle of the
load is lost, and pulses between the two writes count on the old value. A
read of ``EVT_LO[N]`` returns the live low word and latches the high word for
the next ``EVT_HI`` read, so a carry between the two reads is not seen. The
engine and AHB have a latch each, and one latch serves every counter, so an
``EVT_HI`` read returns the high word latched by the last ``EVT_LO`` read of
any counter on the same side. One staging register serves every
counter, so the two writes of a preload must follow each other with no other
``EVT_LO`` write between them. Every counter is 0 after a reset of the
switched domain, and pulses that arrive while the domain is off or in reset
are lost.

AHB-Lite
--------

The slave takes 32-bit transfers (``ahb_hsize`` = 2) with ``ahb_haddr[1:0]``
zero. Other sizes, unmapped addresses, and switched addresses while the
switched domain is not ready end with a two-cycle ERROR response. IDLE and
BUSY transfers get a zero-wait OKAY.

Always-on registers answer with no wait state, except a read whose address
phase falls in the data phase of a write (to any address), which gets one wait
state so that it returns the written value. An ERROR response is two cycles,
with ``ahb_hreadyout`` low in the first. Switched addresses cross to ``core_clk`` one
transfer at a time. ``ahb_hreadyout`` is low until the answer has come back
or the bridge has timed out, and a second access waits in its address phase
meanwhile. A switched access ends with ERROR when the switched domain is
isolated, in reset or committed to power-off, when a core reset overlapped it,
when the core has not answered in time, or while a timed-out handshake is
still open; a write that ends with ERROR may or may not have taken effect.
Every ERROR response drives ``ahb_hrdata`` to zero in both of its cycles, so a
read that is refused or times out returns no stale data.

Always-on registers
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 20 8 62

   * - address
     - name
     - access
     - fields
   * - 0x0000
     - ``ID``
     - R
     - [31:16] 0x4350, [15:0] revision: 0x0002 from release 1.4, 0x0001 in
       releases 1.0 to 1.3
   * - 0x0004
     - ``CTRL``
     - RW
     - [0] ``ENGINE_HALT``, reset 1, and set again at every power-off
   * - 0x0008
     - ``POWER_STATUS``
     - R
     - [2:0] sequencer state (0 on, 1 draining, 2 off, 3 reset hold, 4 waking),
       [3] isolated, [4] switched reset, [5] core ready, [6] core idle
   * - 0x000C
     - ``IRQ_STATUS``
     - R, W1C
     - [0] ``STREAM_ERROR``, [1] ``ENGINE_ERROR``, [2] ``STACK_ERROR``,
       [3] ``BRIDGE_TIMEOUT``, [4] ``BRIDGE_CLOSED`` (see Bridge time-out);
       reset 0
   * - 0x0010
     - ``IRQ_ENABLE``
     - RW
     - [4:0] the same bits, reset 0. ``ahb_irq`` is high while any bit is set
       in both registers.
   * - 0x0014
     - ``DOORBELL``
     - RW
     - [19:0] ring write pointer in dwords. A write sets the doorbell pending.
   * - 0x0018
     - ``DOORBELL_STATUS``
     - R
     - [0] pending
   * - 0x001C
     - ``BRIDGE_STATUS``
     - R
     - record of the last recorded time-out: [0] ``OPEN``, [1] ``WRITE``,
       [2] ``TAKEN``, [3] ``REFUSED``, [4] ``DROPPED``; reset 0 (see Bridge
       time-out)
   * - 0x0020
     - ``BRIDGE_TIMEOUT_ADDR``
     - R
     - [15:2] ``haddr[15:2]`` of the recorded access, other bits 0; reset 0

A doorbell stays pending until the core has taken its write pointer. A write
to ``DOORBELL`` while one is pending is kept and passed on after the first, so
the core always sees the latest pointer.

Switched registers
~~~~~~~~~~~~~~~~~~

These live in the switched domain. Their contents are lost at power-off and
must be written again after every power-up.

.. list-table::
   :header-rows: 1
   :widths: 14 20 8 58

   * - address
     - name
     - access
     - fields
   * - 0x1000
     - ``RING_BASE_LO``
     - RW
     - ring byte address [31:2]
   * - 0x1004
     - ``RING_BASE_HI``
     - RW
     - [15:0] ring byte address [47:32]
   * - 0x1008
     - ``RING_SIZE``
     - RW
     - [19:0] ring size in dwords
   * - 0x100C
     - ``RING_RPTR``
     - RW
     - [19:0] next ring dword that will be requested; written only while the
       ring is disabled, at or before the pointer of every pending doorbell
   * - 0x1018
     - ``RING_CONTROL``
     - RW
     - [0] ``ENABLE``, reset 0. Doorbells are taken only while it is 1.
   * - 0x1010
     - ``CORE_CONTROL``
     - W
     - [0] ``FLUSH``: empties the stream path, drops every requested beat
       still to come and every ring dword taken so far (``RING_RPTR`` becomes
       the last doorbell pointer taken), clears the return stack and the
       errors, disables the ring, and restarts the engine at address 0. Writes already in the
       state-bus queues still leave, and credits are kept.
   * - 0x1014
     - ``CORE_STATUS``
     - R
     - [0] idle, [1] stream error, [2] engine error, [3] stack error,
       [5:4] return-stack depth, [15:8] engine error code, the first since the
       last flush
   * - 0x1100 + 4i
     - ``MAP[i]``, i < 24
     - RW
     - [31] enable, [27:24] bus (0 to 9), [23:12] limit, [11:0] base; reset 0
   * - 0x1200 + 4n
     - ``CREDIT_LIMIT[n]``, n < 10
     - RW
     - [5:0] credits, reset 0. Checked when a write leaves the queue, so a
       change applies from the next write sent.
   * - 0x1300 + 8n
     - ``EVT_LO[n]``, n < 16
     - RW
     - see Events
   * - 0x1304 + 8n
     - ``EVT_HI[n]``
     - RW
     - see Events
   * - 0x2000 to 0x3FFF
     - firmware
     - RW
     - row (addr - 0x2000) / 8. The low word is staged and the high word's
       write stores the whole row. Only while the engine is halted, else ERROR.
   * - 0x4000 to 0x47FF
     - scratch
     - RW
     - word (addr - 0x4000) / 4. Only while the engine is halted, else ERROR.
   * - 0x8000 to 0xBFFF
     - shadow
     - R
     - context register (addr - 0x8000) / 4

A map write takes effect for writes that reach the map stage after it.
Writes already past that stage keep their bus, so the order of a map change
against writes in flight is free. The ring registers must be written only while
``RING_CONTROL.ENABLE`` is 0. Reads of write-only registers return 0, and
writes to read-only registers are ignored. A firmware or scratch access that
follows a ``CTRL`` write is answered under the ``ENGINE_HALT`` that the write
set.

Bridge time-out
~~~~~~~~~~~~~~~

The slave bounds its wait for the core. It counts the ``fabric_clk`` cycles
in which its request to the core is up or the core's acknowledge has not yet
been seen low again, and starts from zero with every switched access. Take
the cycle after the address phase's sampling edge as data-phase cycle 1. The
request rises at the end of cycle 1, so the count runs from cycle 2, and its
32nd cycle is cycle 33. A handshake that has not returned to zero by the end
of cycle 32 ends with ERROR as follows.

.. list-table::
   :header-rows: 1
   :widths: 30 20 20

   * - data-phase cycle
     - ``ahb_hreadyout``
     - ``ahb_hresp``
   * - 1 to 33
     - 0
     - 0
   * - 34
     - 0
     - 1
   * - 35
     - 1
     - 1

A handshake that has returned to zero only by the end of cycle 33 is answered
by the time-out too, although the core has served the access. An access
answered in time has ``ahb_hreadyout`` high by cycle 34 with OKAY, or by cycle
35 with an ERROR from the core side (an unmapped address, for example).

The time-out does not withdraw the request. Its address, direction and data
stay as they are, so the core can still take it, and the handshake finishes
in the background. The request drops once the core acknowledges, and the
handshake is closed once the acknowledge is low again. A core reset, the
switched domain closing to AHB (committed to power-off, isolated, in reset or
not ready) and ``fabric_rst_n`` also drop the request, and the handshake is
then closed once the acknowledge is low. Until it is closed, every access
to a switched address ends with the two-cycle ERROR at once and sends nothing
to the core. Always-on registers answer as usual throughout. Withdrawing the
request at the time-out instead would race across the two clocks with the
core's sampling edge, so the record below is how software learns the outcome.

As with the other switched ERRORs, an access that ends with ERROR by time-out
may or may not take effect in the core. A timed-out write can still land after
its ERROR, when the core takes the request late, and a timed-out read's data
is dropped. For the power handshake a timed-out access is no longer in flight,
so the sequencer may commit while the core still holds the request, and the
commit then closes the handshake.

Time-out record and interrupts
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

``IRQ_STATUS.BRIDGE_TIMEOUT`` (bit 3) is set by the edge that starts the
time-out's ERROR (the end of data-phase cycle 33 above), at every time-out,
and ``ahb_irq`` follows one cycle later if the bit is enabled. A time-out
that finds the bit clear also records its access: it sets
``BRIDGE_STATUS.OPEN``, sets ``WRITE`` to the access's direction, clears
``TAKEN``, ``REFUSED`` and ``DROPPED``, and writes the access's
``haddr[15:2]`` into ``BRIDGE_TIMEOUT_ADDR``. A time-out that finds the bit set changes no
field of the record. No time-out can occur while ``OPEN`` is set, since every
switched access is then refused at once.

When the recorded access's handshake closes (request and acknowledge both low
again), ``OPEN`` clears, exactly one outcome bit is set, and
``IRQ_STATUS.BRIDGE_CLOSED`` (bit 4) is set:

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - outcome
     - how the handshake closed
   * - ``DROPPED``
     - a core reset or the switched domain closing to AHB (the commit to
       power-off among them) closed the handshake without an acknowledge. A
       reset seen by the slave within two ``fabric_clk`` cycles after it saw
       the acknowledge also counts, since the reset can clear the answer's
       error bit before the slave reads it. A write counts as not taken.
   * - ``TAKEN``
     - otherwise, the core acknowledged the access with no error, before or
       after the ERROR. A write took effect, and a later reset or power-off
       does not change the outcome.
   * - ``REFUSED``
     - otherwise, the core acknowledged the access with an error (a firmware
       or scratch access while the engine runs, for example). Nothing was
       written.

A handshake that closes with the acknowledge before the time-out, in the
release phase, is recorded the same way: a write served and acknowledged
whose acknowledge the fabric side saw fall too late is ``TAKEN``.

Writing one to ``IRQ_STATUS`` bit 3 or bit 4 clears that bit and nothing
else: the record stays until a later time-out that finds bit 3 clear
replaces it. ``fabric_rst_n`` clears the record, ``BRIDGE_TIMEOUT_ADDR``, both
bits and their enables with the other always-on registers, and drops the
request; every field then reads zero, since no outcome of a handshake cut by
the always-on reset is recorded.

A handler for ``BRIDGE_TIMEOUT``:

1. reads ``BRIDGE_STATUS`` and ``BRIDGE_TIMEOUT_ADDR``, and clears bit 3,
   which drops ``ahb_irq`` while ``OPEN`` stands;
2. if ``OPEN`` was set, waits for ``BRIDGE_CLOSED`` (by its interrupt, or by
   reading ``IRQ_STATUS``), reads ``BRIDGE_STATUS`` again and clears bit 4;
3. acts on the outcome: a ``TAKEN`` write landed; a ``REFUSED`` or
   ``DROPPED`` write did not, and may be written again once the domain
   answers. A timed-out read's data is lost in every case.

The handler makes no switched access between steps 1 and 2, since once the
handshake has closed a further time-out finds bit 3 clear and replaces the
record.

With ``core_clk`` at or above the lowest frequency that the integration notes
give, every switched register answers within the count, shadow registers
included (see Shadow reads over AHB), so a time-out means a stopped or far
too slow ``core_clk``.

Shadow reads over AHB
^^^^^^^^^^^^^^^^^^^^^

A read of the shadow window (0x8000 to 0xBFFF) returns the shadow as it
stands: every register write that has left the splitter before the read takes
its bank is included, and writes still in the splitter or held behind a state
bus without credits are not waited for. Software that needs a given write in
the answer waits until ``DOORBELL_STATUS`` reads 0 and then until
``POWER_STATUS`` shows the core idle, since a doorbell that the core has not
yet taken is not part of the core's idle.

The read has its own state in the shadow, apart from the engine's shadow
reads, and shares only the banks with them; where both take one bank in the
same cycle the register bus goes first. It yields its bank to a splitter
write in that bank. Once it has yielded, it holds the splitter for one cycle,
so it takes the bank in the cycle after that at the latest. Counted from the
``core_clk`` edge at which the bridge accepts the access, the bridge raises its
acknowledge on the fourth edge with nothing in the way and on the sixth at the
most. Each such read costs the splitter at most one cycle, so the sustained
rate is one write per cycle in any stretch without register-bus shadow reads.

Doorbell and ring
-----------------

The ring holds ``RING_SIZE`` dwords from ``RING_BASE``, of which at most
``RING_SIZE`` - 1 may hold packets not yet read. Software appends packets and
writes the new write pointer to ``DOORBELL``. While ``RING_CONTROL.ENABLE`` is
1 the core takes the pointer and requests the dwords from ``RING_RPTR`` up to
it, as one request or, where they wrap, two. Doorbells must fall on packet
boundaries. A doorbell that arrives while an indirect buffer runs is taken at
once, and its dwords are requested when the ring resumes.

The switched registers, the ring's among them, are lost at every power-off and
core reset, while a pending doorbell is kept. After a power-up, software writes
the ring registers, sets ``RING_RPTR`` to the last write pointer that it had
rung before the power-off (the commit needs every rung dword to have been
read), and then sets ``RING_CONTROL.ENABLE``. After a core reset alone,
software sets ``RING_RPTR`` at or before the pointer of every doorbell still
pending, for example the last pointer that it rang before ``DOORBELL_STATUS``
last read 0, since each kept pointer is requested from ``RING_RPTR`` in turn.
A ``RING_RPTR`` past a pending pointer is read as a nearly full ring.

Fetch control sends a request only while the aligner's four-entry queue of
request lengths has room for it, a wrapped ring request counting as two, so
at most five requests have beats still to come, four queued and the one being
aligned.

Microcode engine
----------------

The engine is an RV32I core (no ``FENCE``, ``ECALL``, ``EBREAK`` or CSR
instructions) that starts at instruction address 0 whenever
``CTRL.ENGINE_HALT`` falls, after a flush, and after a switched reset. These
and every encoding outside RV32I run as no-ops, and a CSR instruction writes
no register. Instruction memory is the 8 KB firmware and is not
readable as data. The program counter wraps at 8 KB, and ``JAL`` and ``JALR``
link the wrapped address, so a link from 0x1FFC is 0.

Software sets ``ENGINE_HALT`` only while the core is idle, or writes
``CORE_CONTROL.FLUSH`` after the engine starts again, since an engine halted
with a packet in hand leaves the decoder waiting for its ``RELEASE``.

.. list-table::
   :header-rows: 1
   :widths: 24 22 8 46

   * - address
     - name
     - access
     - meaning
   * - 0x00000000 to 0x000007FF
     - scratch
     - RW
     - 2 KB, byte, halfword and word accesses
   * - 0xFFFFF800
     - ``PKT_STATUS``
     - R
     - [4:0] dwords in the packet FIFO
   * - 0xFFFFF804
     - ``PKT_POP``
     - R
     - next packet dword; the load waits while the FIFO is empty
   * - 0xFFFFF808
     - ``RELEASE``
     - W
     - [13:0] dwords to skip; lets the decoder continue after the packet
   * - 0xFFFFF80C
     - ``CONTEXT``
     - RW
     - [3:0] context sent with later register writes; reset 0, and cleared by
       a flush
   * - 0xFFFFF810
     - ``SHADOW_INDEX``
     - W
     - [11:0] shadow register for the next ``SHADOW_DATA`` read
   * - 0xFFFFF814
     - ``SHADOW_DATA``
     - R
     - the register's value; the load waits until it is valid
   * - 0xFFFFF818, 0xFFFFF81C
     - ``FENCE_LO``, ``FENCE_HI``
     - W
     - 64-bit fence value
   * - 0xFFFFF820
     - ``FENCE_WAIT``
     - W
     - [3:0] counter; the store waits until that counter is at or above the
       fence value
   * - 0xFFFFF824, 0xFFFFF828
     - ``IB_ADDR_LO``, ``IB_ADDR_HI``
     - W
     - indirect buffer byte address [31:2] and [47:32]
   * - 0xFFFFF82C
     - ``IB_JUMP``
     - W
     - [19:0] dwords; jumps to the indirect buffer
   * - 0xFFFFF830
     - ``ERROR``
     - W
     - [7:0] code; sets the engine error
   * - 0xFFFFF840 + 8n
     - ``EVT_LO[n]``
     - R
     - live low word; latches the high word
   * - 0xFFFFF844 + 8n
     - ``EVT_HI[n]``
     - R
     - latched high word

The decoder stops behind every opcode packet until ``RELEASE`` is written.
Other accesses to unmapped addresses read 0 and are otherwise ignored.

A shadow read returns the value after every register write that the splitter
issued before the load. At its start the read counts the writes still in the
splitter (its output register and its skid entry) and waits until that many
have left, then retries while the splitter writes its bank. If the splitter
writes the same bank in a cycle, the write goes first and the read retries in
the next cycle; a register-bus shadow read on the same bank in the same cycle
also goes first. Releases 1.0 to 1.3 waited for one stalled write only, so a
read could miss a write held in the skid entry. After a switched
reset, shadow reads wait until the 256-cycle clear has finished, and every
register reads 0.

The ring is the bottom level and is never stacked. A jump from the ring
rewinds ``RING_RPTR`` to the dword after the jump packet and requests the
buffer with a new tag. A jump from an indirect buffer saves that buffer's next
dword address and dwords left on the return stack first. A jump with no dwords
left behind it replaces the current buffer and saves nothing. A jump that would
need a third buffer level (ring, buffer 1, buffer 2, then a jump from buffer 2
that has dwords left) sets ``IRQ_STATUS.STACK_ERROR`` and is not taken.

At a buffer's last dword the stack is popped, skipping entries with no dwords
left, and the return request resumes the saved buffer with a new tag. With the
stack empty the ring resumes from ``RING_RPTR`` up to the latest write pointer,
with a new tag, if any dword is left. No request ever asks for zero dwords,
and an ``IB_JUMP`` of zero dwords does nothing. ``CORE_STATUS`` reports the
buffer depth: 0 on the ring, 1 or 2 in a buffer.

Firmware opcodes
----------------

The hardware does not read opcodes. The firmware in this repository handles
these, and treats any other as an error (``ERROR`` code 1, skip 0).

.. list-table::
   :header-rows: 1
   :widths: 10 18 72

   * - opcode
     - name
     - payload
   * - 0x01
     - ``SET_CONTEXT``
     - [3:0] context
   * - 0x02
     - ``COND_EXEC``
     - offset [11:0] and function [18:16] (0 equal, 1 not equal, 2 below,
       3 at or above, unsigned); reference value; dwords to skip when false
   * - 0x03
     - ``WAIT_FENCE``
     - counter [3:0]; value low; value high
   * - 0x04
     - ``INDIRECT``
     - byte address [31:0]; byte address [47:32]; dwords

Power handshake
---------------

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - step
     - what happens
   * - 1
     - The controller raises ``pwr_off_req``. The core keeps working and
       serving doorbells.
   * - 2
     - Once the core reports idle (every stage, buffer, queue and FIFO empty,
       every credit back, no packet running, no request waiting, every rung
       ring dword requested and every requested or stacked dword read), no
       doorbell is pending, kept or being acknowledged and no AHB transfer is
       in flight, the sequencer commits. It raises isolation, asserts the switched reset and
       ``pwr_sw_rst_n``, sets ``CTRL.ENGINE_HALT`` and raises ``pwr_off_ack``.
       If ``pwr_off_req`` falls before the commit, nothing happens. The
       sequencer's set of ``ENGINE_HALT`` wins over an AHB write in the same
       cycle, and the bit reads 1 in every state but on and draining, since the core finishes its work before the commit.
   * - 3
     - The controller may switch the rail off and on. A doorbell pending at
       or after the commit raises ``pwr_wake_req`` until the domain is on
       again.
   * - 4
     - With the rail restored, the controller raises ``pwr_rail_good`` and
       drops ``pwr_off_req``. The sequencer holds the switched reset for 16
       fabric cycles more, releases it, waits until the core reports ready,
       then drops isolation and ``pwr_off_ack``.
   * - 5
     - Software loads the firmware and the switched registers, enables the
       ring, and clears ``CTRL.ENGINE_HALT``.

The controller raises ``pwr_off_req`` only while ``pwr_off_ack`` is low, and
lowers it only after ``pwr_off_ack`` has risen or to withdraw a request.

While isolated, every ``sbN_valid``, ``cmd_ready`` and ``fetch_req_valid`` and
all data outputs of the switched domain read 0. The core holds them at 0 until
it has seen isolation drop through its synchronizer.

Ordering where requests meet
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - meeting
     - outcome
   * - engine or AHB shadow read and splitter write to one bank in one cycle
     - the write goes first, the read retries next cycle and returns the
       written value if the register is the same; an AHB read that has
       yielded holds the splitter for the next cycle
   * - engine and AHB shadow reads on one bank in one cycle
     - the AHB read goes first, the engine's retries next cycle
   * - AHB firmware or scratch access while the engine runs
     - ERROR, nothing written
   * - AHB map write while writes are in flight
     - order free: writes past the map stage keep their old bus
   * - AHB credit-limit write while writes are queued
     - applies from the next write sent
   * - core error and an AHB write-1-to-clear of its ``IRQ_STATUS`` bit
     - the bit is set on a new error, and a set wins over a clear in the same
       cycle; a core error that stays asserted does not set it again
   * - ``CTRL`` write and the commit in one cycle
     - the commit's set of ``ENGINE_HALT`` wins
   * - ``FLUSH`` with requested beats still to come
     - those beats are counted and dropped, and idle stays low until the last
       has arrived
   * - credit pulse during reset
     - ignored
   * - beats of the old stream in flight across a jump or return
     - dropped at the port by tag, and flushed if already taken
   * - doorbell against power-off
     - before the commit it is served and delays the commit; at or after it
       raises ``pwr_wake_req`` and is served after the power-up
   * - counter preload against ``evt_pulse``
     - a pulse in the load cycle is lost; pulses between the two writes count
       on the old value
   * - two AHB accesses during a bridge transfer
     - the second waits in its address phase until the first ends
   * - AHB read directly after a write to the same always-on register
     - one wait state, and the written value is returned
   * - ``core_rst_n`` during an AHB switched access
     - ERROR; a write may or may not have taken effect
   * - AHB shadow read while a state bus is held
     - the read does not wait for the splitter and answers within its bound
       (see Shadow reads over AHB); writes still in the splitter are not in
       its answer
   * - time-out and the acknowledge in one cycle
     - ERROR by time-out; the acknowledge is recorded as the outcome
       (``TAKEN`` or ``REFUSED``) when the handshake closes
   * - time-out while ``IRQ_STATUS.BRIDGE_TIMEOUT`` is set
     - the bit stays set and the record is not changed
   * - write of one to ``IRQ_STATUS`` bit 3 or 4 and the same bit's setting
     - the set wins
