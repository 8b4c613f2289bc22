"""Carnation-CP reference model, written from the interface specification."""

NUM_BUSES = 10
NUM_MAP_ENTRIES = 24
NUM_EVENTS = 16
SHADOW_SIZE = 4096
BUFFER_LEVELS = 2

# Always-on registers
ID = 0x0000
CTRL = 0x0004
POWER_STATUS = 0x0008
IRQ_STATUS = 0x000C
IRQ_ENABLE = 0x0010
DOORBELL = 0x0014
DOORBELL_STATUS = 0x0018
BRIDGE_STATUS = 0x001C
BRIDGE_TIMEOUT_ADDR = 0x0020

# Switched registers
RING_BASE_LO = 0x1000
RING_BASE_HI = 0x1004
RING_SIZE = 0x1008
RING_RPTR = 0x100C
CORE_CONTROL = 0x1010
CORE_STATUS = 0x1014
RING_CONTROL = 0x1018
MAP_BASE = 0x1100
CREDIT_LIMIT_BASE = 0x1200
EVT_BASE = 0x1300
SHADOW_BASE = 0x8000

ID_VALUE = 0x43500002

IRQ_BITS = 0x1F
BRIDGE_TIMEOUT = 1 << 3
BRIDGE_CLOSED = 1 << 4

# BRIDGE_STATUS fields
BRIDGE_OPEN = 1 << 0
BRIDGE_WRITE = 1 << 1
BRIDGE_TAKEN = 1 << 2
BRIDGE_REFUSED = 1 << 3
BRIDGE_DROPPED = 1 << 4

# Outcomes of a timed-out handshake, in the order in which they are decided
OUTCOME_DROPPED = "dropped"
OUTCOME_TAKEN = "taken"
OUTCOME_REFUSED = "refused"

STREAM_ERROR = 1 << 0
ENGINE_ERROR = 1 << 1
STACK_ERROR = 1 << 2

# Packet types
TYPE_RANGE = 0
TYPE_OPCODE = 1
TYPE_FILLER = 2
TYPE_RESERVED = 3

# Firmware opcodes
OP_SET_CONTEXT = 0x01
OP_COND_EXEC = 0x02
OP_WAIT_FENCE = 0x03
OP_INDIRECT = 0x04

# Flag on an expected tag: the bench learns the tag from this request
TAG_ANY = 4


class ModelError(Exception):
    """The stimulus asks for something that the specification leaves open."""


class Stream:
    """A run of consecutive dword addresses that the decoder works through."""

    def __init__(self, kind, addresses):
        self.kind = kind
        self.addresses = list(addresses)
        self.position = 0

    def left(self):
        return len(self.addresses) - self.position

    def next_address(self):
        return self.addresses[self.position]

    def take(self):
        address = self.addresses[self.position]
        self.position += 1
        return address

    def remainder(self):
        return self.addresses[self.position:]


class Write:
    def __init__(self, bus, context, offset, data, source):
        self.bus = bus
        self.context = context
        self.offset = offset
        self.data = data
        self.source = source


class FetchRequest:
    def __init__(self, address, dwords, tag):
        self.address = address
        self.dwords = dwords
        self.tag = tag


class CommandProcessor:
    """State of the block as software and the neighbours see it.

    The model has no notion of cycles. Where the hardware would wait (a fence
    not met, a stream run dry) it stops, and the next call carries on.
    """

    def __init__(self, memory):
        self.memory = memory
        self.writes = []
        self.fetches = []
        self.events = [0] * NUM_EVENTS
        self.ctrl_halt = 1
        self.irq_status = 0
        self.irq_enable = 0
        self.doorbell_wptr = 0
        self.doorbell_pending = False
        self.bridge_status = 0
        self.bridge_timeout_addr = 0
        self.bridge_recorded_open = False
        self.reset_switched()

    # Resets and power

    def reset_switched(self):
        """Core reset, switched reset or power-up: the switched domain restarts."""
        self.shadow = [0] * SHADOW_SIZE
        self.context = 0
        self.map = [(False, 0, 0, 0)] * NUM_MAP_ENTRIES
        self.credit_limit = [0] * NUM_BUSES
        self.ring_base = 0
        self.ring_size = 0
        self.ring_rptr = 0
        self.ring_enable = False
        self.wptr_taken = 0
        self.events = [0] * NUM_EVENTS
        self.event_latch = [0] * NUM_EVENTS
        self.event_staged = 0
        self.stream = None
        self.stack = []
        self.depth = 0
        self.tag = 0
        self.tag_open = True
        self.stream_error = False
        self.engine_error = False
        self.stack_error = False
        self.engine_code = 0
        self.fence = None
        self.context_known = True

    def power_cycle(self):
        self.ctrl_halt = 1
        self.reset_switched()

    def fabric_reset(self):
        """fabric_rst_n: the always-on registers and the time-out record clear,
        and the switched domain restarts with them."""
        self.ctrl_halt = 1
        self.irq_status = 0
        self.irq_enable = 0
        self.doorbell_wptr = 0
        self.doorbell_pending = False
        self.bridge_status = 0
        self.bridge_timeout_addr = 0
        self.bridge_recorded_open = False
        self.reset_switched()

    # Bridge time-out record

    def bridge_timeout(self, write, address):
        """A switched access is answered ERROR by the time-out. It is recorded
        only if BRIDGE_TIMEOUT is clear; the bit is set either way."""
        if self.bridge_status & BRIDGE_OPEN:
            raise ModelError("a time-out while a recorded handshake is open")
        if not self.irq_status & BRIDGE_TIMEOUT:
            self.bridge_status = BRIDGE_OPEN | (BRIDGE_WRITE if write else 0)
            self.bridge_timeout_addr = address & 0xFFFC
            self.bridge_recorded_open = True
        self.irq_status |= BRIDGE_TIMEOUT

    def bridge_closed(self, outcome):
        """The timed-out handshake has closed. outcome is DROPPED when a core
        reset or the closing of the domain was seen before the close, else
        TAKEN or REFUSED by the acknowledge's error bit."""
        if not self.bridge_recorded_open:
            return
        bit = {OUTCOME_DROPPED: BRIDGE_DROPPED, OUTCOME_TAKEN: BRIDGE_TAKEN,
               OUTCOME_REFUSED: BRIDGE_REFUSED}[outcome]
        self.bridge_status = (self.bridge_status & BRIDGE_WRITE) | bit
        self.bridge_recorded_open = False
        self.irq_status |= BRIDGE_CLOSED

    def irq(self):
        return bool(self.irq_status & self.irq_enable)

    # Register access

    def write_register(self, address, data):
        data &= 0xFFFFFFFF
        if address == CTRL:
            self.ctrl_halt = data & 1
        elif address == IRQ_STATUS:
            self.irq_status &= ~data
        elif address == IRQ_ENABLE:
            self.irq_enable = data & IRQ_BITS
        elif address == DOORBELL:
            self.doorbell(data & 0xFFFFF)
        elif address == RING_BASE_LO:
            self.ring_base = (self.ring_base & ~0xFFFFFFFF) | (data & 0xFFFFFFFC)
        elif address == RING_BASE_HI:
            self.ring_base = (self.ring_base & 0xFFFFFFFF) | ((data & 0xFFFF) << 32)
        elif address == RING_SIZE:
            self.ring_size = data & 0xFFFFF
        elif address == RING_RPTR:
            if self.ring_enable:
                raise ModelError("RING_RPTR written with the ring enabled")
            self.ring_rptr = data & 0xFFFFF
            self.wptr_taken = self.ring_rptr
        elif address == RING_CONTROL:
            self.ring_enable = bool(data & 1)
            self.take_doorbell()
        elif address == CORE_CONTROL:
            if data & 1:
                self.flush()
        elif MAP_BASE <= address < MAP_BASE + 4 * NUM_MAP_ENTRIES:
            index = (address - MAP_BASE) // 4
            self.map[index] = (bool(data >> 31), (data >> 24) & 0xF,
                               (data >> 12) & 0xFFF, data & 0xFFF)
        elif CREDIT_LIMIT_BASE <= address < CREDIT_LIMIT_BASE + 4 * NUM_BUSES:
            self.credit_limit[(address - CREDIT_LIMIT_BASE) // 4] = data & 0x3F
        elif EVT_BASE <= address < EVT_BASE + 8 * NUM_EVENTS:
            counter = (address - EVT_BASE) // 8
            if address & 4:
                self.events[counter] = (data << 32) | self.event_staged
            else:
                # One staging register serves every counter
                self.event_staged = data

    def read_register(self, address):
        if address == ID:
            return ID_VALUE
        if address == CTRL:
            return self.ctrl_halt
        if address == IRQ_STATUS:
            return self.irq_status
        if address == IRQ_ENABLE:
            return self.irq_enable
        if address == DOORBELL:
            return self.doorbell_wptr
        if address == DOORBELL_STATUS:
            return int(self.doorbell_pending)
        if address == BRIDGE_STATUS:
            return self.bridge_status
        if address == BRIDGE_TIMEOUT_ADDR:
            return self.bridge_timeout_addr
        if address == RING_CONTROL:
            return int(self.ring_enable)
        if address == CORE_CONTROL:
            return 0
        if address == RING_BASE_LO:
            return self.ring_base & 0xFFFFFFFC
        if address == RING_BASE_HI:
            return (self.ring_base >> 32) & 0xFFFF
        if address == RING_SIZE:
            return self.ring_size
        if address == RING_RPTR:
            return self.ring_rptr
        if address == CORE_STATUS:
            return self.core_status()
        if MAP_BASE <= address < MAP_BASE + 4 * NUM_MAP_ENTRIES:
            enable, bus, limit, base = self.map[(address - MAP_BASE) // 4]
            return (int(enable) << 31) | (bus << 24) | (limit << 12) | base
        if CREDIT_LIMIT_BASE <= address < CREDIT_LIMIT_BASE + 4 * NUM_BUSES:
            return self.credit_limit[(address - CREDIT_LIMIT_BASE) // 4]
        if EVT_BASE <= address < EVT_BASE + 8 * NUM_EVENTS:
            counter = (address - EVT_BASE) // 8
            if address & 4:
                return self.event_latch[counter]
            self.event_latch[counter] = self.events[counter] >> 32
            return self.events[counter] & 0xFFFFFFFF
        if SHADOW_BASE <= address < SHADOW_BASE + 4 * SHADOW_SIZE:
            return self.shadow[(address - SHADOW_BASE) // 4]
        raise ModelError("no model of a read at 0x%04x" % address)

    def core_status(self):
        value = int(self.stream_error) << 1
        value |= int(self.engine_error) << 2
        value |= int(self.stack_error) << 3
        value |= self.depth << 4
        value |= self.engine_code << 8
        return value

    def pulse(self, counter, count):
        self.events[counter] = (self.events[counter] + count) & ((1 << 64) - 1)
        self.run()

    # Fetch control

    def request(self, address, dwords, tag):
        assert 0 < dwords < (1 << 20)
        if self.tag_open:
            tag |= TAG_ANY
            self.tag_open = False
        self.fetches.append(FetchRequest(address >> 2, dwords, tag))

    def ring_segments(self, start, end):
        """Byte addresses and lengths of the ring dwords start..end-1, wrapped."""
        if end >= start:
            spans = [(start, end - start)]
        else:
            spans = [(start, self.ring_size - start), (0, end)]
        return [(self.ring_base + 4 * first, count) for first, count in spans if count]

    def doorbell(self, wptr):
        self.doorbell_wptr = wptr
        self.doorbell_pending = True
        self.take_doorbell()

    def take_doorbell(self):
        """The core takes a pending pointer while the ring is enabled."""
        if not (self.doorbell_pending and self.ring_enable):
            return
        self.doorbell_pending = False
        self.wptr_taken = self.doorbell_wptr
        if self.depth == 0:
            self.request_ring(new_stream=False)
            self.run()

    def request_ring(self, new_stream):
        """Request the ring from RING_RPTR up to the latest pointer taken."""
        segments = self.ring_segments(self.ring_rptr, self.wptr_taken)
        self.ring_rptr = self.wptr_taken
        if not segments:
            return False
        if new_stream:
            self.tag = (self.tag + 1) % 4
            self.stream = None
        addresses = []
        for address, count in segments:
            self.request(address, count, self.tag)
            addresses += [(address >> 2) + k for k in range(count)]
        if self.stream is None or self.stream.kind != "ring":
            self.stream = Stream("ring", addresses)
        else:
            self.stream.addresses += addresses
        return True

    def open_buffer(self, byte_address, dwords):
        self.tag = (self.tag + 1) % 4
        self.request(byte_address, dwords, self.tag)
        first = byte_address >> 2
        self.stream = Stream("buffer", [first + k for k in range(dwords)])

    def jump(self, byte_address, dwords):
        if dwords == 0:
            return
        left = self.stream.remainder()
        if self.depth == 0:
            # The ring is never stacked: it rewinds to the dword after the jump
            if left:
                self.ring_rptr = (left[0] - (self.ring_base >> 2)) % self.ring_size
            self.depth = 1
        elif left:
            if self.depth == BUFFER_LEVELS:
                self.stack_error = True
                self.irq_status |= STACK_ERROR
                return
            if left != list(range(left[0], left[0] + len(left))):
                raise ModelError("a saved buffer that is not contiguous")
            self.stack.append(left)
            self.depth += 1
        self.open_buffer(byte_address, dwords)

    def stream_ended(self):
        """The decoder has used the last dword of the current stream."""
        if self.depth == 0:
            return False
        self.depth -= 1
        if self.stack:
            left = self.stack.pop()
            self.tag = (self.tag + 1) % 4
            self.request(left[0] << 2, len(left), self.tag)
            self.stream = Stream("buffer", left)
            return True
        self.depth = 0
        self.stream = None
        if not self.request_ring(new_stream=True):
            # Whether a later doorbell's request opens a new stream is not stated
            self.tag_open = True
        return True

    def flush(self):
        self.stream = None
        self.stack = []
        self.depth = 0
        self.ring_enable = False
        self.ring_rptr = self.wptr_taken
        self.stream_error = False
        self.engine_error = False
        self.stack_error = False
        self.engine_code = 0
        self.fence = None
        self.context_known = False
        self.tag_open = True

    # Decoder and engine

    def word(self, address):
        return self.memory[address]

    def error(self):
        self.stream_error = True
        self.irq_status |= STREAM_ERROR

    def lookup(self, offset):
        for enable, bus, limit, base in self.map:
            if enable and base <= offset <= limit:
                return bus
        return None

    def register_write(self, offset, data, source):
        if not self.context_known:
            raise ModelError("a register write before the context is set after a flush")
        self.shadow[offset] = data
        bus = self.lookup(offset)
        # An entry with a bus number of 10 to 15 matches but sends to the shadow only
        if bus is not None and bus < NUM_BUSES:
            self.writes.append(Write(bus, self.context, offset, data, source))

    def run(self):
        """Decode packets until the stream runs dry, stops on an error or waits."""
        while not self.stream_error:
            if self.fence is not None:
                counter, value = self.fence
                if self.events[counter] < value:
                    return
                self.fence = None
            if self.stream is None:
                return
            if self.stream.left() == 0:
                if not self.stream_ended():
                    return
                continue
            self.packet()

    def packet(self):
        stream = self.stream
        header = self.word(stream.next_address())
        kind = header >> 30
        count = (header >> 16) & 0x3FFF
        left = stream.left() - 1
        if kind == TYPE_RESERVED:
            self.error()
            return
        if kind == TYPE_RANGE:
            base = header & 0xFFF
            if count == 0 or base + count > SHADOW_SIZE or count > left:
                self.error()
                return
            stream.take()
            for k in range(count):
                source = stream.take()
                self.register_write(base + k, self.word(source), source)
            return
        if kind == TYPE_FILLER:
            if count > left:
                self.error()
                return
            stream.take()
            for _ in range(count):
                stream.take()
            return
        if count > 15 or count > left:
            self.error()
            return
        stream.take()
        payload = [self.word(stream.take()) for _ in range(count)]
        self.engine(header & 0xFF, payload)

    def engine(self, opcode, payload):
        if opcode == OP_SET_CONTEXT:
            self.need(payload, 1)
            self.context = payload[0] & 0xF
            self.context_known = True
        elif opcode == OP_COND_EXEC:
            self.need(payload, 3)
            offset = payload[0] & 0xFFF
            function = (payload[0] >> 16) & 7
            value = self.shadow[offset]
            reference = payload[1]
            outcome = {0: value == reference, 1: value != reference,
                       2: value < reference, 3: value >= reference}
            if function not in outcome:
                raise ModelError("a condition function beyond 3")
            if not outcome[function]:
                skip = payload[2] & 0x3FFF
                if skip > self.stream.left():
                    raise ModelError("a skip past the end of the stream")
                for _ in range(skip):
                    self.stream.take()
        elif opcode == OP_WAIT_FENCE:
            self.need(payload, 3)
            self.fence = (payload[0] & 0xF, (payload[2] << 32) | payload[1])
        elif opcode == OP_INDIRECT:
            self.need(payload, 3)
            byte_address = (payload[0] & 0xFFFFFFFC) | ((payload[1] & 0xFFFF) << 32)
            self.jump(byte_address, payload[2] & 0xFFFFF)
        else:
            self.engine_error = True
            self.engine_code = 1
            self.irq_status |= ENGINE_ERROR

    @staticmethod
    def need(payload, count):
        if len(payload) < count:
            raise ModelError("an opcode packet shorter than its firmware handler reads")
