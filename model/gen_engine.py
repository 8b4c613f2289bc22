#!/usr/bin/env python3
"""Write a random instruction test of the microcode engine under tests/cases/."""

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import cp_model as cp  # noqa: E402
import gen_cases  # noqa: E402
import rv32i  # noqa: E402
from rv32i import MASK, immediate_i, immediate_s  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
COMMAND = "python3 model/gen_engine.py"
# Committed programs: seed and whether encodings outside RV32I are mixed in
CASES = ((1, False), (2, False), (3, False), (4, False), (101, True), (102, True), (103, True), (104, True))

FIRMWARE_WORDS = rv32i.FIRMWARE_BYTES // 4
SCRATCH_WORDS = rv32i.SCRATCH_BYTES // 4
BODY_WORDS = 1300

# Scratch below DUMP is the program's data; the registers are stored from DUMP up
DUMP = 0x780
DATA_END = DUMP
END_CODE = 0xA5

# Loop counters, which nothing else writes
OUTER = 31
INNER = 30
LINKS = (1, 5)

# Engine registers as offsets from x0
WINDOW = rv32i.WINDOW_BASE - (1 << 32)
WINDOW_UNMAPPED = (0x34, 0x38, 0x3C, 0xC0, 0xD4, 0xFC)

# Shadow registers and event counters that the bench loads before the run:
# runs of neighbouring registers with data, and single registers added as the
# program needs them, holding scratch or code addresses
SHADOW_RUNS = 4
SHADOW_RUN_LENGTH = 10
RING_DWORDS = 256
WINDOW_LOADS = ("lw", "lw", "lw", "lh", "lhu", "lb", "lbu")
STALLED_ROLES = ("alu", "store", "address", "branch")

BRANCHES = ("beq", "bne", "blt", "bge", "bltu", "bgeu")
LOADS = {"lb": (0, 1), "lh": (1, 2), "lw": (2, 4), "lbu": (4, 1), "lhu": (5, 2)}
STORES = {"sb": (0, 1), "sh": (1, 2), "sw": (2, 4)}
REGISTER_OPS = {"add": (0, 0), "sub": (0, 0x20), "sll": (1, 0), "slt": (2, 0), "sltu": (3, 0),
                "xor": (4, 0), "srl": (5, 0), "sra": (5, 0x20), "or": (6, 0), "and": (7, 0)}
IMMEDIATE_OPS = {"addi": 0, "slti": 2, "sltiu": 3, "xori": 4, "ori": 6, "andi": 7}
SHIFT_OPS = {"slli": (1, 0), "srli": (5, 0), "srai": (5, 0x20)}
BRANCH_CODES = {"beq": 0, "bne": 1, "blt": 4, "bge": 5, "bltu": 6, "bgeu": 7}

EDGE_VALUES = (0, 1, 2, 0x7FF, 0x800, 0xFFF, 0x7FFFFFFF, 0x80000000, 0x80000001,
               0xFFFFFFFF, 0xFFFFFFFE, 0x0000FFFF, 0xFFFF0000, 0x1F, 0x20)


# Encoding

def encode_r(funct7, rs2, rs1, funct3, rd, opcode):
    return (funct7 << 25) | (rs2 << 20) | (rs1 << 15) | (funct3 << 12) | (rd << 7) | opcode


def encode_i(imm, rs1, funct3, rd, opcode):
    assert -2048 <= imm < 2048 or 0 <= imm < 4096
    return ((imm & 0xFFF) << 20) | (rs1 << 15) | (funct3 << 12) | (rd << 7) | opcode


def encode_s(imm, rs2, rs1, funct3):
    assert -2048 <= imm < 2048
    imm &= 0xFFF
    return ((imm >> 5) << 25) | (rs2 << 20) | (rs1 << 15) | (funct3 << 12) | ((imm & 0x1F) << 7) | rv32i.STORE


def encode_b(offset, rs2, rs1, funct3):
    assert -4096 <= offset < 4096 and offset % 4 == 0, offset
    imm = offset & 0x1FFF
    return (((imm >> 12) & 1) << 31) | (((imm >> 5) & 0x3F) << 25) | (rs2 << 20) | (rs1 << 15) \
        | (funct3 << 12) | (((imm >> 1) & 0xF) << 8) | (((imm >> 11) & 1) << 7) | rv32i.BRANCH


def encode_j(offset, rd):
    assert -(1 << 20) <= offset < (1 << 20) and offset % 4 == 0, offset
    imm = offset & 0x1FFFFF
    return (((imm >> 20) & 1) << 31) | (((imm >> 1) & 0x3FF) << 21) | (((imm >> 11) & 1) << 20) \
        | (((imm >> 12) & 0xFF) << 12) | (rd << 7) | rv32i.JAL


def split(value):
    """Upper and lower parts of a value for lui or auipc and a 12-bit addend."""
    value &= MASK
    lower = rv32i.signed(value, 12)
    return ((value - lower) >> 12) & 0xFFFFF, lower


class Assembler:
    """Instruction words with label references, resolved at the end."""

    def __init__(self):
        self.items = []
        self.labels = {}
        self.count = 0

    def here(self):
        return 4 * len(self.items)

    def label(self):
        self.count += 1
        return self.count

    def place(self, label):
        self.labels[label] = self.here()

    def emit(self, item):
        self.items.append(item)

    def words(self):
        return [item(4 * index, self.labels) if callable(item) else item
                for index, item in enumerate(self.items)]

    # Instructions

    def register_op(self, name, rd, rs1, rs2):
        funct3, funct7 = REGISTER_OPS[name]
        self.emit(encode_r(funct7, rs2, rs1, funct3, rd, rv32i.OP))

    def immediate_op(self, name, rd, rs1, imm):
        if name in SHIFT_OPS:
            funct3, funct7 = SHIFT_OPS[name]
            self.emit(encode_r(funct7, imm & 0x1F, rs1, funct3, rd, rv32i.OP_IMM))
        else:
            self.emit(encode_i(imm, rs1, IMMEDIATE_OPS[name], rd, rv32i.OP_IMM))

    def upper(self, name, rd, imm20):
        self.emit(((imm20 & 0xFFFFF) << 12) | (rd << 7) | (rv32i.LUI if name == "lui" else rv32i.AUIPC))

    def load(self, name, rd, rs1, imm):
        self.emit(encode_i(imm, rs1, LOADS[name][0], rd, rv32i.LOAD))

    def store(self, name, rs2, rs1, imm):
        self.emit(encode_s(imm, rs2, rs1, STORES[name][0]))

    def branch(self, name, rs1, rs2, label):
        self.emit(lambda pc, labels: encode_b(labels[label] - pc, rs2, rs1, BRANCH_CODES[name]))

    def jal(self, rd, label, wrap=0):
        self.emit(lambda pc, labels: encode_j(labels[label] - pc + wrap, rd))

    def jalr(self, rd, rs1, imm):
        self.emit(encode_i(imm, rs1, 0, rd, rv32i.JALR))

    def pc_relative(self, rd, label, upper, extra=0):
        """auipc rd to a label: its upper part now, the addend for the next jalr."""
        position = self.here()
        self.emit(lambda pc, labels: (((split(labels[label] - pc + extra)[0] + upper) & 0xFFFFF) << 12)
                  | (rd << 7) | rv32i.AUIPC)
        return lambda labels: split(labels[label] - position + extra)[1]

    def jalr_to(self, rd, rs1, addend):
        self.emit(lambda pc, labels: encode_i(addend(labels), rs1, 0, rd, rv32i.JALR))

    def absolute(self, rd, label, high_bits=0):
        """lui and addi of a label's address, with bits above the firmware's 8 KB."""
        self.emit(lambda pc, labels: (split(labels[label] + (high_bits << 13))[0] << 12)
                  | (rd << 7) | rv32i.LUI)
        self.emit(lambda pc, labels: encode_i(split(labels[label] + (high_bits << 13))[1], rd, 0, rd, rv32i.OP_IMM))


class Generator:
    def __init__(self, seed, foreign=False):
        self.foreign = foreign
        self.random = random.Random(seed)
        self.asm = Assembler()
        self.protected = {OUTER, INNER}
        self.recent = []
        self.functions = []
        self.loop_styles = []
        self.branch_names = []
        # Outcomes and accesses that the first few snippets force, so that
        # every seed has them whatever its data
        self.forced_branches = [(name, taken) for name in BRANCHES for taken in (False, True)]
        self.random.shuffle(self.forced_branches)
        self.forced_misaligned = {"lh", "lw", "lhu", "sh", "sw"}
        self.forced = {"loaded base", "link use", "absolute target", "shadow twice", "index behind read",
                       "shadow sub-word", "counter sub-word", "fence equal", "stalled behind stalled"}
        self.outside_kinds = []
        self.pointer_kinds = []
        self.stalled_roles = list(STALLED_ROLES)
        self.random.shuffle(self.stalled_roles)

        # Contents of the shadow and the counters, from a generator of their own
        images = random.Random(seed * 104729 + 29)
        self.shadow = {}
        for _ in range(SHADOW_RUNS):
            base = images.randrange(0, rv32i.SHADOW_SIZE - SHADOW_RUN_LENGTH + 1)
            for offset in range(base, base + SHADOW_RUN_LENGTH):
                value = 0
                while value == 0:
                    value = images.choice(EDGE_VALUES) if images.random() < 0.3 else images.getrandbits(32)
                self.shadow[offset] = value
        self.data_offsets = sorted(self.shadow)
        self.empty_offsets = set()
        self.counters = []
        for _ in range(rv32i.NUM_COUNTERS):
            kind = images.random()
            if kind < 0.15:
                self.counters.append(images.getrandbits(32))
            elif kind < 0.25:
                self.counters.append((images.getrandbits(32) << 32) | MASK)
            elif kind < 0.3:
                self.counters.append(0)
            else:
                self.counters.append(images.getrandbits(64))

    def first(self, feature):
        """True the first time a forced feature is asked for."""
        if feature in self.forced:
            self.forced.discard(feature)
            return True
        return False

    # Registers

    def destination(self, avoid=()):
        if 0 not in avoid and self.random.random() < 0.04:
            return 0
        choices = [r for r in range(1, 32) if r not in self.protected and r not in avoid]
        register = self.random.choice(choices)
        self.recent = (self.recent + [register])[-6:]
        return register

    def source(self):
        if self.recent and self.random.random() < 0.5:
            return self.random.choice(self.recent)
        return self.random.randrange(32)

    def value(self):
        if self.random.random() < 0.3:
            return self.random.choice(EDGE_VALUES)
        return self.random.getrandbits(32)

    def immediate(self):
        return self.random.choice((0, 1, -1, 2047, -2048, self.random.randrange(-2048, 2048),
                                   self.random.randrange(-16, 16)))

    # Straight-line instructions

    def alu(self, rd, sources=None):
        rng = self.random
        rs1 = self.source() if sources is None else sources[0]
        rs2 = self.source() if sources is None else sources[-1]
        if rng.random() < 0.55:
            self.asm.register_op(rng.choice(list(REGISTER_OPS)), rd, rs1, rs2)
        elif rng.random() < 0.3:
            self.asm.immediate_op(rng.choice(list(SHIFT_OPS)), rd, rs1, rng.randrange(32))
        else:
            self.asm.immediate_op(rng.choice(list(IMMEDIATE_OPS)), rd, rs1, self.immediate())

    def upper(self, rd):
        self.asm.upper(self.random.choice(("lui", "auipc")), rd, self.random.getrandbits(20))

    def scratch_access(self, size, misaligned=False):
        """An offset from x0 into the data part of scratch."""
        step = 1 if misaligned else size
        return self.random.randrange(0, DATA_END - 3, step)

    def simple(self, avoid=()):
        """One instruction with no control flow that writes none of avoid."""
        rng = self.random
        choice = rng.random()
        if choice < 0.55:
            self.alu(self.destination(avoid))
        elif choice < 0.65:
            self.upper(self.destination(avoid))
        elif choice < 0.85:
            name = rng.choice(list(LOADS))
            self.asm.load(name, self.destination(avoid), 0, self.scratch_access(LOADS[name][1]))
        else:
            name = rng.choice(list(STORES))
            self.asm.store(name, self.source(), 0, self.scratch_access(STORES[name][1]))

    def junk(self, count):
        for _ in range(count):
            self.simple()

    # Addresses in scratch

    def address(self, size, misaligned=False, loaded_base=False):
        """Emit what forms a scratch address; returns (base register, offset)."""
        rng = self.random
        step = 1 if misaligned else size
        mode = 1.0 if loaded_base else rng.random()
        if mode < 0.3:
            return 0, self.scratch_access(size, misaligned)
        if mode < 0.7:
            # Base from data: a mask keeps it inside the data part
            low_bits = 3 if misaligned else 3 ^ (size - 1)
            masks = [mask | low_bits for mask in (0x77C, 0x3FC, 0x1FC, 0x0FC, 0x07C, 0x03C, 0x70C)
                     if (mask | low_bits) + size <= DATA_END]
            mask = rng.choice(masks)
            base = self.destination(avoid=(0,))
            self.asm.immediate_op("andi", base, self.source(), mask)
            for _ in range(rng.choice((0, 0, 1, 2))):
                self.simple(avoid=(base,))
            return base, rng.randrange(0, DATA_END - size - mask + 1, step)
        if mode < 0.85:
            # Base from a constant, with a negative offset
            start = rng.randrange(0x100, DATA_END - 4, 4)
            base = self.destination(avoid=(0,))
            self.asm.immediate_op("addi", base, 0, start)
            return base, rng.randrange(-start, DATA_END - size - start + 1, step)
        # Base from a byte just loaded
        base = self.destination(avoid=(0,))
        self.asm.load("lbu", base, 0, self.scratch_access(1))
        return base, rng.randrange(0, DATA_END - size - 255 + 1, step)

    # Snippets

    def alu_snippet(self):
        for _ in range(self.random.randrange(1, 4)):
            self.alu(self.destination())

    def constant(self):
        rd = self.destination()
        high, low = split(self.value())
        self.asm.upper("lui", rd, high)
        self.asm.immediate_op("addi", rd, rd, low)

    def consumer(self, register, role=None):
        """An instruction that reads register, in a random role or the given one."""
        rng = self.random
        if role is None:
            role = rng.random()
        else:
            role = {"alu": 0.0, "store": 0.5, "address": 0.7, "branch": 0.85}[role]
        if role < 0.5:
            sources = rng.choice(((register, self.source()), (self.source(), register), (register, register)))
            self.alu(self.destination(), sources)
        elif role < 0.7:
            name = rng.choice(list(STORES))
            self.asm.store(name, register, 0, self.scratch_access(STORES[name][1]))
        elif role < 0.85:
            # As an address, kept inside scratch by a mask first
            base = self.destination(avoid=(0,))
            self.asm.immediate_op("andi", base, register, 0x3FC)
            name = rng.choice(list(LOADS) + list(STORES))
            if name in LOADS:
                self.asm.load(name, self.destination(), base, 0x100)
            else:
                self.asm.store(name, self.source(), base, 0x100)
        else:
            self.forward_branch(first=register)

    def dependent_chain(self):
        rng = self.random
        distance = rng.choice((1, 2, 3))
        producer = self.destination(avoid=(0,))
        if rng.random() < 0.8:
            self.alu(producer)
        else:
            self.upper(producer)
        for _ in range(distance - 1):
            self.simple(avoid=(producer,))
        self.consumer(producer)

    def zero_destination(self):
        """Results written to x0 are dropped, also on the forwarding paths."""
        self.alu(0)
        self.alu(self.destination(), (0, self.source()))

    def misaligned_address(self, name, size):
        """An address off the access's size from x0, the first time for each name."""
        self.forced_misaligned.discard(name)
        return 0, self.random.randrange(0, DATA_END - 4, size) + self.random.randrange(1, size)

    def load_snippet(self):
        rng = self.random
        name = rng.choice(list(LOADS))
        size = LOADS[name][1]
        if name in self.forced_misaligned:
            base, offset = self.misaligned_address(name, size)
        else:
            base, offset = self.address(size, size > 1 and rng.random() < 0.2)
        rd = self.destination()
        self.asm.load(name, rd, base, offset)
        if rd and rng.random() < 0.7:
            self.consumer(rd)

    def store_snippet(self):
        rng = self.random
        name = rng.choice(list(STORES))
        size = STORES[name][1]
        misaligned = size > 1 and rng.random() < 0.2
        data = self.source()
        if rng.random() < 0.4:
            data = self.destination(avoid=(0,))
            self.alu(data)
        if name in self.forced_misaligned:
            base, offset = self.misaligned_address(name, size)
        else:
            base, offset = self.address(size, misaligned, self.first("loaded base"))
        self.asm.store(name, data, base, offset)

    def store_then_load(self):
        """A load of bytes that a store has just written, in another width."""
        rng = self.random
        store = rng.choice(list(STORES))
        load = rng.choice(list(LOADS))
        word = rng.randrange(0, DATA_END, 4)
        self.asm.store(store, self.source(), 0, word + rng.randrange(0, 4, STORES[store][1]))
        for _ in range(rng.choice((0, 0, 1, 2))):
            self.simple()
        rd = self.destination()
        self.asm.load(load, rd, 0, word + rng.randrange(0, 4, LOADS[load][1]))
        if rd and rng.random() < 0.5:
            self.consumer(rd)

    def outside_scratch(self):
        """Unmapped addresses read 0 and ignore stores; CONTEXT keeps four bits."""
        rng = self.random
        if not self.outside_kinds:
            self.outside_kinds = [(place, write) for place in ("above scratch", "far", "top", "window")
                                  for write in (False, True)] + [("context", None), ("status", None)]
            rng.shuffle(self.outside_kinds)
        place, write = self.outside_kinds.pop()
        load = rng.choice(list(LOADS))
        store = rng.choice(list(STORES))
        if place == "above scratch":
            base = self.destination(avoid=(0,))
            self.asm.upper("lui", base, 1)
            offset = rng.randrange(-2048, 0)
        elif place == "far":
            base = self.destination(avoid=(0,))
            self.asm.upper("lui", base, rng.randrange(1, 0xFFFFF))
            offset = rng.randrange(-2048, 2048)
        elif place == "top":
            base, offset = 0, rng.randrange(0x900 - 0x1000, 0)
        elif place == "window":
            base, offset = 0, WINDOW + rng.choice(WINDOW_UNMAPPED)
        elif place == "context":
            base = 0
            offset = WINDOW + rv32i.CONTEXT + rng.randrange(0, 4, STORES[store][1])
            self.asm.store(store, self.source(), 0, offset)
            offset = WINDOW + rv32i.CONTEXT + rng.randrange(0, 4, LOADS[load][1])
        else:
            base, offset = 0, WINDOW + rv32i.PKT_STATUS
        if write:
            self.asm.store(store, self.source(), base, offset & ~(STORES[store][1] - 1))
        else:
            self.asm.load(load, self.destination(), base, offset & ~(LOADS[load][1] - 1))

    # Engine registers that hold the memory stage

    def load_constant(self, rd, value):
        value &= MASK
        if value < 0x800 or value >= 0xFFFFF800:
            self.asm.immediate_op("addi", rd, 0, rv32i.signed(value))
        else:
            high, low = split(value)
            self.asm.upper("lui", rd, high)
            self.asm.immediate_op("addi", rd, rd, low)

    def window_base(self, avoid=()):
        """Base and offset for the engine registers: x0, or a register set just before."""
        if self.random.random() < 0.7:
            return 0, WINDOW
        base = self.destination(avoid=(0,) + tuple(avoid))
        self.asm.immediate_op("addi", base, 0, WINDOW)
        return base, 0

    def stalled_use(self, register):
        """Use a result straight after the load that waited for it, first in
        each role once."""
        if self.stalled_roles:
            role = self.stalled_roles.pop()
        elif self.random.random() < 0.8:
            role = None
        else:
            return
        self.consumer(register, role)

    def shadow_offset(self):
        """A shadow register with data, or one that the bench leaves at zero."""
        rng = self.random
        if rng.random() < 0.75:
            return rng.choice(self.data_offsets)
        offset = rng.randrange(rv32i.SHADOW_SIZE)
        if offset not in self.shadow:
            self.empty_offsets.add(offset)
        return offset

    def free_offset(self):
        while True:
            offset = self.random.randrange(rv32i.SHADOW_SIZE)
            if offset not in self.shadow and offset not in self.empty_offsets:
                return offset

    def index_register(self, offset, avoid=()):
        """A register holding offset, sometimes with bits above the index's twelve."""
        register = self.destination(avoid=(0,) + tuple(avoid))
        value = offset
        if self.random.random() < 0.3:
            value |= self.random.getrandbits(20) << 12
        self.load_constant(register, value)
        return register

    def store_index(self, register):
        base, offset = self.window_base(avoid=(register,))
        self.asm.store("sw", register, base, offset + rv32i.SHADOW_INDEX)

    def shadow_load(self, rd, name=None):
        name = name or self.random.choice(WINDOW_LOADS)
        size = LOADS[name][1]
        base, offset = self.window_base()
        self.asm.load(name, rd, base, offset + rv32i.SHADOW_DATA + self.random.randrange(0, 4, size))

    def shadow_snippet(self):
        """SHADOW_INDEX, then SHADOW_DATA, whose load waits for the shadow."""
        rng = self.random
        self.store_index(self.index_register(self.shadow_offset()))
        for _ in range(rng.choice((0, 0, 1, 2))):
            self.simple()
        style = rng.random()
        if self.first("shadow twice") or style < 0.15:
            # The same register twice, straight after each other
            first = self.destination()
            self.asm.load(rng.choice(WINDOW_LOADS), first, 0, WINDOW + rv32i.SHADOW_DATA)
            rd = self.destination()
            self.asm.load("lw", rd, 0, WINDOW + rv32i.SHADOW_DATA)
        elif self.first("index behind read") or style < 0.3:
            # The next index stored right behind a read, then its read
            following = self.index_register(self.shadow_offset())
            first = self.destination(avoid=(following,))
            self.asm.load(rng.choice(WINDOW_LOADS), first, 0, WINDOW + rv32i.SHADOW_DATA)
            self.asm.store("sw", following, 0, WINDOW + rv32i.SHADOW_INDEX)
            rd = self.destination()
            self.shadow_load(rd)
        elif self.first("shadow sub-word"):
            rd = self.destination()
            self.shadow_load(rd, rng.choice(("lh", "lhu", "lb", "lbu")))
        else:
            rd = self.destination()
            self.shadow_load(rd)
        if rd:
            self.stalled_use(rd)

    def shadow_pointer(self):
        """A shadow register holding an address, loaded and used at once as a
        load or store base or as a jump target."""
        rng = self.random
        if not self.pointer_kinds:
            self.pointer_kinds = ["load", "store", "jump"]
            rng.shuffle(self.pointer_kinds)
        kind = self.pointer_kinds.pop()
        offset = self.free_offset()
        if kind == "jump":
            target = self.asm.label()
            high_bits = rng.getrandbits(19) if rng.random() < 0.4 else 0
            self.shadow[offset] = lambda labels: (labels[target] + (high_bits << 13)) & MASK
        else:
            self.shadow[offset] = rng.randrange(0x100, 0x600, 4)
        self.store_index(self.index_register(offset))
        pointer = self.destination(avoid=(0,))
        self.asm.load("lw", pointer, 0, WINDOW + rv32i.SHADOW_DATA)
        if kind == "jump":
            self.asm.jalr(self.destination(), pointer, 0)
            self.junk(rng.randrange(1, 3))
            self.asm.place(target)
        elif kind == "load":
            name = rng.choice(list(LOADS))
            self.asm.load(name, self.destination(), pointer, rng.randrange(-0x100, 0x100, LOADS[name][1]))
        else:
            name = rng.choice(list(STORES))
            self.asm.store(name, self.source(), pointer, rng.randrange(-0x100, 0x100, STORES[name][1]))

    def counter_snippet(self):
        """EVT_LO of a counter, which latches its high word, and often EVT_HI."""
        rng = self.random
        counter = rng.randrange(rv32i.NUM_COUNTERS)
        low = rv32i.EVT_FIRST + 8 * counter
        name = rng.choice(("lh", "lhu", "lb", "lbu")) if self.first("counter sub-word") else rng.choice(WINDOW_LOADS)
        behind = self.first("stalled behind stalled")
        if behind:
            self.store_index(self.index_register(self.shadow_offset()))
        base, offset = self.window_base()
        rd = self.destination()
        self.asm.load(name, rd, base, offset + low + rng.randrange(0, 4, LOADS[name][1]))
        if behind:
            # A shadow read straight behind the counter read
            self.asm.load("lw", self.destination(avoid=(rd,)), 0, WINDOW + rv32i.SHADOW_DATA)
        if rd:
            self.stalled_use(rd)
        if rng.random() < 0.6:
            name = rng.choice(WINDOW_LOADS)
            high = self.destination()
            self.asm.load(name, high, 0, WINDOW + low + 4 + rng.randrange(0, 4, LOADS[name][1]))
            if high:
                self.stalled_use(high)

    def fence_snippet(self):
        """A fence value at or below a counter, so that FENCE_WAIT ends."""
        rng = self.random
        counter = rng.randrange(rv32i.NUM_COUNTERS)
        count = self.counters[counter]
        choice = rng.random()
        if self.first("fence equal") or choice < 0.35:
            fence = count
        elif choice < 0.5:
            fence = 0
        elif choice < 0.75:
            fence = count - rng.randrange(min(count, 1 << 32) + 1)
        else:
            fence = (count & ~MASK) | rng.randrange((count & MASK) + 1)
        halves = [(rv32i.FENCE_LO, fence & MASK), (rv32i.FENCE_HI, fence >> 32)]
        rng.shuffle(halves)
        for register, value in halves:
            data = self.destination(avoid=(0,))
            self.load_constant(data, value)
            base, offset = self.window_base(avoid=(data,))
            self.asm.store("sw", data, base, offset + register)
        index = self.destination(avoid=(0,))
        self.load_constant(index, counter | (rng.getrandbits(28) << 4 if rng.random() < 0.3 else 0))
        self.asm.store("sw", index, 0, WINDOW + rv32i.FENCE_WAIT)
        if rng.random() < 0.7:
            self.consumer(index)

    def empty_jump(self):
        """An indirect buffer address and a jump of zero dwords, which does nothing."""
        rng = self.random
        for register in (rv32i.IB_ADDR_LO, rv32i.IB_ADDR_HI):
            if rng.random() < 0.6:
                data = self.destination(avoid=(0,))
                self.load_constant(data, rng.getrandbits(32))
                self.asm.store("sw", data, 0, WINDOW + register)
        if rng.random() < 0.5:
            self.asm.store("sw", 0, 0, WINDOW + rv32i.IB_JUMP)
        else:
            # Bits above the 20-bit count are not part of it
            dwords = self.destination(avoid=(0,))
            self.load_constant(dwords, rng.randrange(1, 1 << 12) << 20)
            self.asm.store("sw", dwords, 0, WINDOW + rv32i.IB_JUMP)

    def forced_operands(self, name, taken):
        """Two constants whose comparison gives the wanted outcome."""
        rng = self.random
        while True:
            first = rng.randrange(-2048, 2048)
            second = first if rng.random() < 0.3 else rng.randrange(-2048, 2048)
            outcome = {
                "beq": first == second,
                "bne": first != second,
                "blt": first < second,
                "bge": first >= second,
                "bltu": first & MASK < second & MASK,
                "bgeu": first & MASK >= second & MASK,
            }[name]
            if outcome == taken:
                break
        rs1 = self.destination(avoid=(0,))
        self.asm.immediate_op("addi", rs1, 0, first)
        rs2 = self.destination(avoid=(0, rs1))
        self.asm.immediate_op("addi", rs2, 0, second)
        return rs1, rs2

    def forward_branch(self, first=None):
        rng = self.random
        if not self.branch_names:
            self.branch_names = list(BRANCHES)
            rng.shuffle(self.branch_names)
        name = self.branch_names.pop()
        mode = rng.random()
        if first is None and self.forced_branches:
            name, taken = self.forced_branches.pop()
            rs1, rs2 = self.forced_operands(name, taken)
        elif first is not None:
            rs1, rs2 = (first, self.source()) if rng.random() < 0.6 else (self.source(), first)
        elif mode < 0.2:
            rs1 = rs2 = self.source()
        elif mode < 0.45:
            rs1, rs2 = (self.source(), 0) if rng.random() < 0.5 else (0, self.source())
        elif mode < 0.6:
            rs1 = self.destination(avoid=(0,))
            self.alu(rs1)
            rs2 = self.source()
        elif mode < 0.75:
            rs1 = self.destination(avoid=(0,))
            self.asm.load(rng.choice(list(LOADS)), rs1, 0, self.scratch_access(4))
            rs2 = self.source()
        else:
            rs1, rs2 = self.source(), self.source()
        skip = self.asm.label()
        self.asm.branch(name, rs1, rs2, skip)
        self.junk(rng.randrange(1, 5))
        self.asm.place(skip)

    def forward_jal(self):
        rng = self.random
        use = self.first("link use")
        rd = self.destination(avoid=(0,) if use else ())
        target = self.asm.label()
        # An offset 8 KB short reaches the same target, since the PC wraps there
        wrap = -rv32i.FIRMWARE_BYTES if rng.random() < 0.2 else 0
        self.asm.jal(rd, target, wrap)
        self.junk(rng.randrange(1, 4))
        self.asm.place(target)
        if use:
            self.alu(self.destination(), (rd, self.source()))
        elif rd and rng.random() < 0.5:
            self.consumer(rd)

    def jalr_computed(self):
        rng = self.random
        target = self.asm.label()
        base = self.destination(avoid=(0,))
        rd = self.destination()
        if not self.first("absolute target") and rng.random() < 0.5:
            # Bits of the sum above the firmware's 8 KB are dropped
            addend = self.asm.pc_relative(base, target, 2 * rng.randrange(0x80000) if rng.random() < 0.4 else 0)
            self.asm.jalr_to(rd, base, addend)
        else:
            self.asm.absolute(base, target, rng.getrandbits(19) if rng.random() < 0.4 else 0)
            self.asm.jalr(rd, base, 0)
        self.junk(rng.randrange(1, 4))
        self.asm.place(target)

    def jalr_loaded(self):
        rng = self.random
        target = self.asm.label()
        base = self.destination(avoid=(0,))
        slot = self.scratch_access(4)
        addend = self.asm.pc_relative(base, target, 0)
        self.asm.emit(lambda pc, labels: encode_i(addend(labels), base, 0, base, rv32i.OP_IMM))
        self.asm.store("sw", base, 0, slot)
        pointer = self.destination(avoid=(0,))
        self.asm.load("lw", pointer, 0, slot)
        self.asm.jalr(self.destination(), pointer, 0)
        self.junk(rng.randrange(1, 3))
        self.asm.place(target)

    def call(self):
        rng = self.random
        if len(self.functions) < 6 and (not self.functions or rng.random() < 0.3):
            self.functions.append((self.asm.label(), rng.choice(LINKS)))
        entry, link = rng.choice(self.functions)
        if rng.random() < 0.5:
            self.asm.jal(link, entry)
        else:
            base = self.destination(avoid=(0, link))
            addend = self.asm.pc_relative(base, entry, 0)
            self.asm.jalr_to(link, base, addend)

    def no_operation(self):
        """FENCE, ECALL, EBREAK and CSR instructions change nothing."""
        rng = self.random
        kinds = ["fence", "ecall", "ebreak", "csr"]
        rng.shuffle(kinds)
        for kind in kinds:
            rd = self.destination()
            if kind == "fence" and rng.random() < 0.5:
                self.asm.emit((rng.getrandbits(8) << 20) | rv32i.MISC_MEM)
            elif kind == "fence":
                # Base implementations ignore the reserved rs1 and rd fields
                self.asm.emit((rng.getrandbits(8) << 20) | (self.source() << 15) | (rd << 7) | rv32i.MISC_MEM)
            elif kind == "ecall":
                self.asm.emit(0x00000073)
            elif kind == "ebreak":
                self.asm.emit(0x00100073)
            else:
                csr = rng.choice((0x001, 0x300, 0x340, 0xC00, 0xF14, rng.getrandbits(12)))
                funct3 = rng.choice((1, 2, 3, 5, 6, 7))
                self.asm.emit(encode_i(csr, self.source(), funct3, rd, rv32i.SYSTEM))

    def foreign_encoding(self):
        """An encoding outside RV32I's base set, which runs as a no-op."""
        rng = self.random
        rd = self.destination()
        rs1 = self.source()
        rs2 = self.source()
        kind = rng.randrange(7)
        if kind == 0:
            funct3 = rng.randrange(8)
            funct7 = rng.choice((0x01, 0x02, 0x04, 0x40) + ((0x20,) if funct3 not in (0, 5) else ()))
            self.asm.emit(encode_r(funct7, rs2, rs1, funct3, rd, rv32i.OP))
        elif kind == 1:
            funct3 = rng.choice((1, 5))
            funct7 = rng.choice((0x01, 0x10, 0x40) + ((0x20,) if funct3 == 1 else ()))
            self.asm.emit(encode_r(funct7, rng.randrange(32), rs1, funct3, rd, rv32i.OP_IMM))
        elif kind == 2:
            self.asm.emit(encode_i(self.scratch_access(4), 0, rng.choice((3, 6, 7)), rd, rv32i.LOAD))
        elif kind == 3:
            self.asm.emit(encode_s(self.scratch_access(4), rs2, 0, rng.randrange(3, 8)))
        elif kind == 4:
            skip = self.asm.label()
            funct3 = rng.choice((2, 3))
            self.asm.emit(lambda pc, labels: encode_b(labels[skip] - pc, rs2, rs1, funct3))
            self.junk(rng.randrange(1, 3))
            self.asm.place(skip)
        elif kind == 5:
            self.asm.emit(encode_i(rng.getrandbits(12), rs1, rng.randrange(1, 8), rd, rv32i.MISC_MEM))
        else:
            opcode = rng.choice((0x00, 0x07, 0x0B, 0x1B, 0x27, 0x2B, 0x2F, 0x3B, 0x43, 0x53, 0x5B, 0x7B))
            self.asm.emit((rng.getrandbits(25) << 7) | opcode)

    def loop(self, depth):
        """A counted loop, closed by one of the six branches or a jal."""
        rng = self.random
        counter = OUTER if depth == 0 else INNER
        # Styles are dealt from a shuffled deck, so every closer is used
        if not self.loop_styles:
            self.loop_styles = list(BRANCHES + ("jal",))
            rng.shuffle(self.loop_styles)
        style = self.loop_styles.pop()
        self.asm.immediate_op("addi", counter, 0, rng.randrange(2, 6))
        top = self.asm.label()
        self.asm.place(top)
        for _ in range(rng.randrange(3, 9)):
            self.snippet(depth + 1)
        self.asm.immediate_op("addi", counter, counter, -1)
        if style == "bne":
            self.asm.branch("bne", counter, 0, top)
        elif style == "blt":
            self.asm.branch("blt", 0, counter, top)
        elif style == "bltu":
            self.asm.branch("bltu", 0, counter, top)
        elif style == "bge":
            self.asm.branch("bge", counter, 0, top)
        elif style == "beq":
            done = self.destination(avoid=(0,))
            self.asm.immediate_op("sltiu", done, counter, 1)
            self.asm.branch("beq", done, 0, top)
        elif style == "bgeu":
            one = self.destination(avoid=(0,))
            self.asm.immediate_op("addi", one, 0, 1)
            self.asm.branch("bgeu", counter, one, top)
        else:
            leave = self.asm.label()
            self.asm.branch("beq", counter, 0, leave)
            self.asm.jal(0, top)
            self.asm.place(leave)

    def snippet(self, depth=0, in_function=False):
        rng = self.random
        kinds = [
            (10, self.alu_snippet),
            (3, self.constant),
            (12, self.dependent_chain),
            (2, self.zero_destination),
            (12, self.load_snippet),
            (8, self.store_snippet),
            (4, self.store_then_load),
            (4, self.outside_scratch),
            (8, self.forward_branch),
            (3, self.forward_jal),
            (3, self.jalr_computed),
            (2, self.jalr_loaded),
            (2, self.no_operation),
            (4, self.shadow_snippet),
            (2, self.shadow_pointer),
            (3, self.counter_snippet),
            (2, self.fence_snippet),
            (1, self.empty_jump),
        ]
        if self.foreign:
            kinds.append((4, self.foreign_encoding))
        if not in_function:
            kinds.append((3, self.call))
            if depth == 1:
                kinds.append((2, lambda: self.loop(depth)))
        total = sum(weight for weight, _ in kinds)
        pick = rng.uniform(0, total)
        for weight, build in kinds:
            pick -= weight
            if pick <= 0:
                build()
                return
        kinds[-1][1]()

    # Program

    def build(self):
        asm = self.asm
        for register in range(1, 32):
            high, low = split(self.value())
            asm.upper("lui", register, high)
            asm.immediate_op("addi", register, register, low)

        while asm.here() < 4 * BODY_WORDS:
            for _ in range(8):
                self.snippet()
            self.loop(0)

        # Every register into scratch, then the end code and the firmware's idle wait
        dump_pc = asm.here()
        for register in range(32):
            asm.store("sw", register, 0, DUMP + 4 * register)
        asm.immediate_op("addi", 1, 0, WINDOW)
        asm.immediate_op("addi", 2, 0, END_CODE)
        asm.store("sw", 2, 1, rv32i.ERROR)
        idle = asm.label()
        asm.place(idle)
        asm.load("lw", 3, 1, rv32i.PKT_POP)
        asm.jal(0, idle)

        for entry, link in self.functions:
            asm.place(entry)
            self.protected.add(link)
            for _ in range(self.random.randrange(0, 5)):
                self.snippet(in_function=True)
            self.protected.discard(link)
            asm.jalr(self.random.choice((0, 0, self.destination(avoid=(link,)))), link, 0)

        words = asm.words()
        if len(words) % 2:
            words.append(encode_i(0, 0, 0, 0, rv32i.OP_IMM))
        assert len(words) <= FIRMWARE_WORDS, "program of %d words" % len(words)
        self.shadow = {offset: value(asm.labels) if callable(value) else value
                       for offset, value in self.shadow.items()}
        return words, dump_pc


class Coverage:
    """What a run exercised: instructions, branch outcomes and hazards."""

    KINDS = {"lui": "upper", "auipc": "upper", "jal": "link", "jalr": "link",
             "lb": "load", "lh": "load", "lw": "load", "lbu": "load", "lhu": "load"}

    def __init__(self):
        self.instructions = {}
        self.branches = {}
        self.hazards = {}
        self.accesses = {}
        self.writer = {}
        self.index = 0
        self.previous = ()

    @staticmethod
    def window_places(engine, load, register, size, data):
        """What an access to an engine register exercised, seen after it ran."""
        if load and register == rv32i.SHADOW_DATA:
            places = ["shadow data" if engine.shadow.get(engine.shadow_index, 0) else "shadow zero"]
            return places + (["shadow sub-word"] if size < 4 else [])
        if load and rv32i.EVT_FIRST <= register < rv32i.EVT_LIMIT:
            places = ["counter high" if register & 4 else "counter low"]
            return places + (["counter sub-word"] if size < 4 else [])
        if not load and register == rv32i.SHADOW_INDEX:
            return ["shadow index"]
        if not load and register in (rv32i.FENCE_LO, rv32i.FENCE_HI):
            return ["fence value"]
        if not load and register == rv32i.FENCE_WAIT:
            fence = (engine.fence[1] << 32) | engine.fence[0]
            return ["fence wait"] + (["fence equal"] if engine.counters[data & 0xF] == fence else [])
        if not load and register in (rv32i.IB_ADDR_LO, rv32i.IB_ADDR_HI, rv32i.IB_JUMP):
            return ["empty jump" if register == rv32i.IB_JUMP else "indirect buffer address"]
        return ["engine register"]

    def observe(self, engine, word, name, taken, next_pc):
        name = name or "other"
        result_kind = self.KINDS.get(name, "alu")
        self.instructions[name] = self.instructions.get(name, 0) + 1
        if name in BRANCHES or name in ("jal", "jalr"):
            key = (name, taken is not False, taken is not False and next_pc <= engine.pc)
            self.branches[key] = self.branches.get(key, 0) + 1

        if name in LOADS or name in STORES:
            size = LOADS[name][1] if name in LOADS else STORES[name][1]
            offset = immediate_i(word) if name in LOADS else immediate_s(word)
            address = (engine.x[(word >> 15) & 0x1F] + offset) & MASK
            if address < rv32i.SCRATCH_BYTES:
                places = ["misaligned" if address % size else "scratch"]
            elif rv32i.WINDOW_BASE <= address < rv32i.WINDOW_BASE + rv32i.WINDOW_BYTES:
                register = (address - rv32i.WINDOW_BASE) & ~3
                places = self.window_places(engine, name in LOADS, register, size, engine.x[(word >> 20) & 0x1F])
            else:
                places = ["unmapped"]

            # Pairs of accesses straight after each other
            stalled = {"shadow data", "shadow zero", "counter low", "counter high"}
            if "shadow index" in places and ({"shadow data", "shadow zero"} & set(self.previous)):
                places.append("index behind read")
            if {"shadow data", "shadow zero"} & set(places) and {"shadow data", "shadow zero"} & set(self.previous):
                places.append("shadow twice")
            if stalled & set(places) and stalled & set(self.previous):
                places.append("stalled behind stalled")
            self.previous = places
            for place in places:
                key = ("load" if name in LOADS else "store", place)
                self.accesses[key] = self.accesses.get(key, 0) + 1
            if stalled & set(places):
                result_kind = "stalled"
        else:
            self.previous = ()

        rs1 = (word >> 15) & 0x1F
        rs2 = (word >> 20) & 0x1F
        roles = []
        if name in BRANCHES:
            roles = [(rs1, "branch"), (rs2, "branch")]
        elif name == "jalr":
            roles = [(rs1, "jalr")]
        elif name in LOADS:
            roles = [(rs1, "load address")]
        elif name in STORES:
            roles = [(rs1, "store address"), (rs2, "store data")]
        elif name in REGISTER_OPS:
            roles = [(rs1, "alu"), (rs2, "alu")]
        elif name in IMMEDIATE_OPS or name in SHIFT_OPS:
            roles = [(rs1, "alu")]
        for register, role in roles:
            if register and register in self.writer:
                written, kind = self.writer[register]
                distance = self.index - written
                if distance <= 3:
                    key = (kind, role, distance)
                    self.hazards[key] = self.hazards.get(key, 0) + 1

        rd = (word >> 7) & 0x1F
        writes = name in self.KINDS or name in REGISTER_OPS or name in IMMEDIATE_OPS or name in SHIFT_OPS
        if writes and rd:
            self.writer[rd] = (self.index, result_kind)
        self.index += 1

    def missing(self):
        wanted = set(REGISTER_OPS) | set(IMMEDIATE_OPS) | set(SHIFT_OPS) | set(LOADS) | set(STORES) \
            | set(BRANCHES) | {"lui", "auipc", "jal", "jalr", "fence", "ecall", "ebreak", "csr"}
        gaps = sorted(name for name in wanted if name not in self.instructions)
        for name in BRANCHES:
            for taken, backward in ((False, False), (True, False), (True, True)):
                if (name, taken, backward) not in self.branches:
                    gaps.append("%s %s%s" % (name, "taken" if taken else "not taken",
                                             " backward" if backward else ""))
        for name in ("jal", "jalr"):
            for backward in (False, True):
                if (name, True, backward) not in self.branches:
                    gaps.append("%s %s" % (name, "backward" if backward else "forward"))
        needed = [("alu", "alu", 1), ("alu", "alu", 2), ("alu", "alu", 3),
                  ("load", "alu", 1), ("load", "branch", 1), ("alu", "branch", 1),
                  ("upper", "jalr", 1), ("alu", "jalr", 1), ("load", "jalr", 1),
                  ("load", "store data", 1), ("alu", "store data", 1),
                  ("load", "load address", 1), ("alu", "load address", 1),
                  ("alu", "store address", 1), ("load", "store address", 1), ("link", "alu", 1),
                  ("stalled", "alu", 1), ("stalled", "branch", 1), ("stalled", "jalr", 1),
                  ("stalled", "store data", 1), ("stalled", "load address", 1), ("stalled", "store address", 1)]
        gaps += ["%s to %s at %d" % key for key in needed if key not in self.hazards]
        gaps += ["%s %s" % (kind, place) for kind in ("load", "store")
                 for place in ("misaligned", "engine register", "unmapped")
                 if (kind, place) not in self.accesses]
        gaps += ["load %s" % place for place in ("shadow data", "shadow zero", "shadow sub-word", "shadow twice",
                                                 "counter low", "counter high", "counter sub-word",
                                                 "stalled behind stalled")
                 if ("load", place) not in self.accesses]
        gaps += ["store %s" % place for place in ("shadow index", "index behind read", "fence value", "fence wait",
                                                  "fence equal", "indirect buffer address", "empty jump")
                 if ("store", place) not in self.accesses]
        return gaps

    def summary(self):
        lines = ["%d instructions retired" % self.index]
        names = sorted(self.instructions)
        lines.append("  " + " ".join("%s %d" % (name, self.instructions[name]) for name in names))
        for name in BRANCHES + ("jal", "jalr"):
            counts = [self.branches.get((name, taken, backward), 0)
                      for taken, backward in ((False, False), (True, False), (True, True))]
            lines.append("  %-5s not taken %4d, taken forward %4d, taken backward %4d" % ((name,) + tuple(counts)))
        for key in sorted(self.hazards):
            if key[2] == 1 or key[0] == key[1] == "alu":
                lines.append("  %-6s to %-13s at %d: %d" % (key + (self.hazards[key],)))
        for key in sorted(self.accesses):
            lines.append("  %-5s %-23s %d" % (key + (self.accesses[key],)))
        return lines


def scratch_image(seed):
    rng = random.Random(seed * 7919 + 17)
    return [rng.getrandbits(32) for _ in range(SCRATCH_WORDS)]


def preload_case(seed, shadow, counters):
    """Range writes that fill the shadow, and preloads of the counters, for
    the bench to run before it starts the program. With no map entry
    enabled the writes reach the shadow only."""
    case = gen_cases.Case("engine_random_%d" % seed, seed)
    ring = case.allocate(RING_DWORDS)
    case.ring, case.ring_size = ring, RING_DWORDS
    address = case.byte_address(ring)
    case.write(cp.RING_BASE_LO, address & MASK)
    case.write(cp.RING_BASE_HI, address >> 32)
    case.write(cp.RING_SIZE, RING_DWORDS)
    case.write(cp.RING_CONTROL, 1)

    words = []
    offsets = sorted(shadow)
    start = 0
    for k in range(1, len(offsets) + 1):
        if k == len(offsets) or offsets[k] != offsets[k - 1] + 1:
            words += gen_cases.range_write(offsets[start], [shadow[offset] for offset in offsets[start:k]])
            start = k
    assert len(words) < RING_DWORDS
    case.submit(words)

    for counter, value in enumerate(counters):
        case.write(cp.EVT_BASE + 8 * counter, value & MASK)
        case.write(cp.EVT_BASE + 8 * counter + 4, value >> 32)
    for offset in offsets[::7]:
        case.read(cp.SHADOW_BASE + 4 * offset)
    for counter in (0, 15):
        case.read(cp.EVT_BASE + 8 * counter)
        case.read(cp.EVT_BASE + 8 * counter + 4)
    return case


def build_case(seed, foreign=False):
    generator = Generator(seed, foreign)
    program, dump_pc = generator.build()
    scratch = scratch_image(seed)
    engine = rv32i.Engine(program, scratch, generator.shadow, generator.counters)
    coverage = Coverage()
    engine.observer = coverage.observe
    engine.run(stop_pc=dump_pc)
    registers = list(engine.x)
    engine.run()
    if not engine.waiting or engine.error_code != END_CODE:
        raise rv32i.ModelError("the program did not end in its idle wait with code 0x%02x" % END_CODE)
    gaps = coverage.missing()
    if foreign and "other" not in coverage.instructions:
        gaps.append("encodings outside RV32I")
    if gaps:
        raise rv32i.ModelError("seed %d leaves out: %s" % (seed, ", ".join(gaps)))
    return program, scratch, registers, engine, coverage, preload_case(seed, generator.shadow, generator.counters)


def write_case(seed, out, foreign=False):
    program, scratch, registers, engine, coverage, preload = build_case(seed, foreign)
    header = "// Generated by %s --seed %d%s from the RV32I reference; do not edit\n" % (
        COMMAND, seed, " --foreign" if foreign else "")
    name = os.path.join(out, "engine_random_%d" % seed)
    rows = [(program[k + 1] << 32) | program[k] for k in range(0, len(program), 2)]
    with open(name + ".fw.hex", "w") as handle:
        handle.write(header)
        handle.write("".join("%016x\n" % row for row in rows))
    with open(name + ".scratch.hex", "w") as handle:
        handle.write(header)
        handle.write("".join("%08x\n" % word for word in scratch))
    with open(name + ".state.hex", "w") as handle:
        handle.write(header)
        handle.write("// seed, firmware rows, instructions, end code, dump address, shadow loads, counter loads,"
                     " fence waits, x0 to x31, scratch\n")
        waits = [engine.waits[kind] for kind in ("shadow", "counter", "fence")]
        fields = [seed, len(rows), engine.retired, END_CODE, DUMP] + waits + registers + engine.scratch_words()
        handle.write("".join("%08x\n" % word for word in fields))
    for kind, lines in preload.files().items():
        with open("%s.%s.hex" % (name, kind), "w") as handle:
            handle.write(header)
            handle.write("\n".join(lines) + "\n")
    print("engine_random seed %d: %d instructions in %d rows, %d retired, %d shadow loads, %d counter loads, "
          "%d fence waits" % ((seed, len(program), len(rows), engine.retired) + tuple(waits)))
    return coverage


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seed", type=int, action="append",
                        help="seed of one program; repeat for more (default: the committed programs)")
    parser.add_argument("--foreign", action="store_true",
                        help="mix in encodings outside RV32I's base set")
    parser.add_argument("--out", default=os.path.join(ROOT, "tests", "cases"))
    parser.add_argument("--coverage", action="store_true", help="print what each program exercised")
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)
    cases = [(seed, arguments.foreign) for seed in arguments.seed] if arguments.seed else CASES
    for seed, foreign in cases:
        coverage = write_case(seed, arguments.out, foreign)
        if arguments.coverage:
            print("\n".join(coverage.summary()))


if __name__ == "__main__":
    main()
