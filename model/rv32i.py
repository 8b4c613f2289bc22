"""RV32I reference of the microcode engine, one retired instruction at a time."""

from cp_model import ModelError

MASK = 0xFFFFFFFF
FIRMWARE_BYTES = 0x2000
SCRATCH_BYTES = 0x800
WINDOW_BASE = 0xFFFFF800
WINDOW_BYTES = 0x100

# Engine registers, as offsets from WINDOW_BASE
PKT_STATUS = 0x00
PKT_POP = 0x04
RELEASE = 0x08
CONTEXT = 0x0C
SHADOW_INDEX = 0x10
SHADOW_DATA = 0x14
FENCE_LO = 0x18
FENCE_HI = 0x1C
FENCE_WAIT = 0x20
IB_ADDR_LO = 0x24
IB_ADDR_HI = 0x28
IB_JUMP = 0x2C
ERROR = 0x30
EVT_FIRST = 0x40
EVT_LIMIT = 0xC0
NUM_COUNTERS = 16
SHADOW_SIZE = 4096

MAPPED = (PKT_STATUS, PKT_POP, RELEASE, CONTEXT, SHADOW_INDEX, SHADOW_DATA, FENCE_LO, FENCE_HI,
          FENCE_WAIT, IB_ADDR_LO, IB_ADDR_HI, IB_JUMP, ERROR)

# Major opcodes
LUI = 0x37
AUIPC = 0x17
JAL = 0x6F
JALR = 0x67
BRANCH = 0x63
LOAD = 0x03
STORE = 0x23
OP_IMM = 0x13
OP = 0x33
MISC_MEM = 0x0F
SYSTEM = 0x73

BRANCH_NAMES = {0: "beq", 1: "bne", 4: "blt", 5: "bge", 6: "bltu", 7: "bgeu"}
LOAD_NAMES = {0: "lb", 1: "lh", 2: "lw", 4: "lbu", 5: "lhu"}
STORE_NAMES = {0: "sb", 1: "sh", 2: "sw"}
IMMEDIATE_NAMES = {0: "addi", 2: "slti", 3: "sltiu", 4: "xori", 6: "ori", 7: "andi"}
REGISTER_FORM = {"addi": "add", "slti": "slt", "sltiu": "sltu", "xori": "xor", "ori": "or",
                 "andi": "and", "slli": "sll", "srli": "srl", "srai": "sra"}
OP_NAMES = {(0, 0): "add", (0, 0x20): "sub", (1, 0): "sll", (2, 0): "slt", (3, 0): "sltu",
            (4, 0): "xor", (5, 0): "srl", (5, 0x20): "sra", (6, 0): "or", (7, 0): "and"}


def signed(value, bits=32):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def immediate_i(word):
    return signed(word >> 20, 12)


def immediate_s(word):
    return signed(((word >> 25) << 5) | ((word >> 7) & 0x1F), 12)


def immediate_b(word):
    value = (((word >> 31) & 1) << 12) | (((word >> 7) & 1) << 11) \
        | (((word >> 25) & 0x3F) << 5) | (((word >> 8) & 0xF) << 1)
    return signed(value, 13)


def immediate_j(word):
    value = (((word >> 31) & 1) << 20) | (((word >> 12) & 0xFF) << 12) \
        | (((word >> 20) & 1) << 11) | (((word >> 21) & 0x3FF) << 1)
    return signed(value, 21)


def mnemonic(word):
    """Name of the instruction, or None for one outside RV32I's base set."""
    opcode = word & 0x7F
    funct3 = (word >> 12) & 7
    funct7 = word >> 25
    if opcode == LUI:
        return "lui"
    if opcode == AUIPC:
        return "auipc"
    if opcode == JAL:
        return "jal"
    if opcode == JALR:
        return "jalr" if funct3 == 0 else None
    if opcode == BRANCH:
        return BRANCH_NAMES.get(funct3)
    if opcode == LOAD:
        return LOAD_NAMES.get(funct3)
    if opcode == STORE:
        return STORE_NAMES.get(funct3)
    if opcode == OP_IMM:
        if funct3 == 1:
            return "slli" if funct7 == 0 else None
        if funct3 == 5:
            return {0: "srli", 0x20: "srai"}.get(funct7)
        return IMMEDIATE_NAMES[funct3]
    if opcode == OP:
        return OP_NAMES.get((funct3, funct7))
    if opcode == MISC_MEM and funct3 == 0:
        return "fence"
    if opcode == SYSTEM:
        if funct3 == 0:
            return {0x00000073: "ecall", 0x00100073: "ebreak"}.get(word)
        if funct3 != 4:
            return "csr"
    return None


class Engine:
    """Architectural state of the engine: x0 to x31, the PC, scratch and the
    engine registers that a program may use without a neighbour.

    No opcode packet reaches the engine here, so PKT_STATUS reads 0 and a pop
    waits. The model has no notion of cycles: at such a wait it stops. The
    shadow and the event counters hold what the bench loaded before the run
    and do not change during it, so a fence wait either ends or never does.
    """

    def __init__(self, program, scratch=None, shadow=None, counters=None):
        self.program = [word & MASK for word in program]
        self.x = [0] * 32
        self.pc = 0
        self.scratch = bytearray(SCRATCH_BYTES)
        if scratch is not None:
            for index, word in enumerate(scratch):
                self.scratch[4 * index:4 * index + 4] = (word & MASK).to_bytes(4, "little")
        self.shadow = dict(shadow or {})
        self.counters = list(counters or [0] * NUM_COUNTERS)
        self.context = 0
        self.error_code = None
        self.shadow_index = None
        # Counter whose high word the engine's one latch holds
        self.latched = None
        self.fence = [None, None]
        self.waits = {"shadow": 0, "counter": 0, "fence": 0}
        self.retired = 0
        self.waiting = False
        self.observer = None

    def scratch_words(self):
        return [int.from_bytes(self.scratch[k:k + 4], "little") for k in range(0, SCRATCH_BYTES, 4)]

    # Data map

    def read_register(self, offset):
        if offset == PKT_STATUS:
            return 0
        if offset == PKT_POP:
            return None
        if offset == CONTEXT:
            return self.context
        if offset == SHADOW_DATA:
            if self.shadow_index is None:
                raise ModelError("a SHADOW_DATA load before any SHADOW_INDEX store")
            self.waits["shadow"] += 1
            return self.shadow.get(self.shadow_index, 0)
        if EVT_FIRST <= offset < EVT_LIMIT:
            counter = (offset - EVT_FIRST) // 8
            self.waits["counter"] += 1
            if offset & 4:
                # Only the high word latched by this counter's own low-word read
                if self.latched != counter:
                    raise ModelError("an EVT_HI[%d] load without its EVT_LO[%d] load just before" % (counter, counter))
                self.latched = None
                return self.counters[counter] >> 32
            self.latched = counter
            return self.counters[counter] & MASK
        if offset in MAPPED:
            raise ModelError("no model of a load from engine register 0x%02x" % offset)
        return 0

    def write_register(self, offset, value):
        if offset == CONTEXT:
            self.context = value & 0xF
        elif offset == ERROR:
            # The first code is kept until a flush
            if self.error_code is None:
                self.error_code = value & 0xFF
        elif offset == SHADOW_INDEX:
            self.shadow_index = value & (SHADOW_SIZE - 1)
        elif offset == FENCE_LO:
            self.fence[0] = value & MASK
        elif offset == FENCE_HI:
            self.fence[1] = value & MASK
        elif offset == FENCE_WAIT:
            counter = value & 0xF
            if None in self.fence:
                raise ModelError("a FENCE_WAIT store before both halves of the fence value")
            fence = (self.fence[1] << 32) | self.fence[0]
            if self.counters[counter] < fence:
                raise ModelError("FENCE_WAIT on counter %d waits for events that never come" % counter)
            self.waits["fence"] += 1
        elif offset in (IB_ADDR_LO, IB_ADDR_HI):
            pass
        elif offset == IB_JUMP:
            # A jump of zero dwords does nothing; any other needs a fetch unit
            if value & 0xFFFFF:
                raise ModelError("an IB_JUMP of %d dwords" % (value & 0xFFFFF))
        elif offset in MAPPED or EVT_FIRST <= offset < EVT_LIMIT:
            raise ModelError("no model of a store to engine register 0x%02x" % offset)

    def load(self, address, size):
        """Unsigned value of size bytes; None while a pop waits."""
        address &= ~(size - 1) & MASK
        if address < SCRATCH_BYTES:
            return int.from_bytes(self.scratch[address:address + size], "little")
        if WINDOW_BASE <= address < WINDOW_BASE + WINDOW_BYTES:
            word = self.read_register((address - WINDOW_BASE) & ~3)
            if word is None:
                return None
            shift = 8 * (address & 3)
            return (word >> shift) & ((1 << (8 * size)) - 1)
        return 0

    def store(self, address, size, value):
        address &= ~(size - 1) & MASK
        if address < SCRATCH_BYTES:
            self.scratch[address:address + size] = (value & ((1 << (8 * size)) - 1)).to_bytes(size, "little")
        elif WINDOW_BASE <= address < WINDOW_BASE + WINDOW_BYTES:
            # A store of any size writes the whole register
            self.write_register((address - WINDOW_BASE) & ~3, value)

    # Execution

    def jump(self, target):
        if target & 3:
            raise ModelError("a jump to 0x%x, off a word boundary" % target)
        return target % FIRMWARE_BYTES

    def step(self):
        """Retire one instruction; returns False when a load waits."""
        if self.pc // 4 >= len(self.program):
            raise ModelError("fetch at 0x%04x, past the loaded program" % self.pc)
        word = self.program[self.pc // 4]
        name = mnemonic(word)
        opcode = word & 0x7F
        rd = (word >> 7) & 0x1F
        rs1 = (word >> 15) & 0x1F
        rs2 = (word >> 20) & 0x1F
        funct3 = (word >> 12) & 7
        a = self.x[rs1]
        b = self.x[rs2]
        next_pc = (self.pc + 4) % FIRMWARE_BYTES
        result = None
        taken = None

        if name is None or name in ("fence", "ecall", "ebreak", "csr"):
            pass
        elif opcode == LUI:
            result = word & 0xFFFFF000
        elif opcode == AUIPC:
            result = self.pc + (word & 0xFFFFF000)
        elif opcode == JAL:
            result = next_pc
            next_pc = self.jump(self.pc + immediate_j(word))
        elif opcode == JALR:
            result = next_pc
            next_pc = self.jump((a + immediate_i(word)) & ~1)
        elif opcode == BRANCH:
            taken = {
                "beq": a == b,
                "bne": a != b,
                "blt": signed(a) < signed(b),
                "bge": signed(a) >= signed(b),
                "bltu": a < b,
                "bgeu": a >= b,
            }[name]
            if taken:
                next_pc = self.jump(self.pc + immediate_b(word))
        elif opcode == LOAD:
            size = 1 << (funct3 & 3)
            value = self.load(a + immediate_i(word), size)
            if value is None:
                self.waiting = True
                return False
            result = value if funct3 & 4 else signed(value, 8 * size)
        elif opcode == STORE:
            self.store(a + immediate_s(word), 1 << funct3, b)
        elif opcode == OP_IMM:
            result = self.alu(REGISTER_FORM[name], a, immediate_i(word) & MASK)
        else:
            result = self.alu(name, a, b)

        if self.observer is not None:
            self.observer(self, word, name, taken, next_pc)
        if result is not None and rd != 0:
            self.x[rd] = result & MASK
        self.pc = next_pc
        self.retired += 1
        self.waiting = False
        return True

    @staticmethod
    def alu(name, a, b):
        shift = b & 0x1F
        if name == "add":
            return (a + b) & MASK
        if name == "sub":
            return (a - b) & MASK
        if name == "sll":
            return (a << shift) & MASK
        if name == "slt":
            return int(signed(a) < signed(b))
        if name == "sltu":
            return int(a < b)
        if name == "xor":
            return a ^ b
        if name == "srl":
            return a >> shift
        if name == "sra":
            return (signed(a) >> shift) & MASK
        if name == "or":
            return a | b
        return a & b

    def run(self, limit=100000, stop_pc=None):
        """Run until a load waits, the PC reaches stop_pc, or limit instructions."""
        for _ in range(limit):
            if stop_pc is not None and self.pc == stop_pc:
                return
            if not self.step():
                return
        raise ModelError("still running after %d instructions" % limit)
