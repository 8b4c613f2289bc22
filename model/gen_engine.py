#!/usr/bin/env python3
"""Write a random instruction test of the microcode engine under tests/cases/."""

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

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
        self.forced = {"loaded base", "link use", "absolute target"}
        self.outside_kinds = []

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

    def consumer(self, register):
        """An instruction that reads register, in a random role."""
        rng = self.random
        role = rng.random()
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

    def observe(self, engine, word, name, taken, next_pc):
        name = name or "other"
        self.instructions[name] = self.instructions.get(name, 0) + 1
        if name in BRANCHES or name in ("jal", "jalr"):
            key = (name, taken is not False, taken is not False and next_pc <= engine.pc)
            self.branches[key] = self.branches.get(key, 0) + 1

        if name in LOADS or name in STORES:
            size = LOADS[name][1] if name in LOADS else STORES[name][1]
            offset = immediate_i(word) if name in LOADS else immediate_s(word)
            address = (engine.x[(word >> 15) & 0x1F] + offset) & MASK
            if address < rv32i.SCRATCH_BYTES:
                place = "misaligned" if address % size else "scratch"
            elif rv32i.WINDOW_BASE <= address < rv32i.WINDOW_BASE + rv32i.WINDOW_BYTES:
                place = "engine register"
            else:
                place = "unmapped"
            key = ("load" if name in LOADS else "store", place)
            self.accesses[key] = self.accesses.get(key, 0) + 1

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
            self.writer[rd] = (self.index, self.KINDS.get(name, "alu"))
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
                  ("alu", "store address", 1), ("load", "store address", 1), ("link", "alu", 1)]
        gaps += ["%s to %s at %d" % key for key in needed if key not in self.hazards]
        gaps += ["%s %s" % (kind, place) for kind in ("load", "store")
                 for place in ("misaligned", "engine register", "unmapped")
                 if (kind, place) not in self.accesses]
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
            lines.append("  %-5s %-15s %d" % (key + (self.accesses[key],)))
        return lines


def scratch_image(seed):
    rng = random.Random(seed * 7919 + 17)
    return [rng.getrandbits(32) for _ in range(SCRATCH_WORDS)]


def build_case(seed, foreign=False):
    program, dump_pc = Generator(seed, foreign).build()
    scratch = scratch_image(seed)
    engine = rv32i.Engine(program, scratch)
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
    return program, scratch, registers, engine, coverage


def write_case(seed, out, foreign=False):
    program, scratch, registers, engine, coverage = build_case(seed, foreign)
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
        handle.write("// seed, firmware rows, instructions, end code, dump address, x0 to x31, scratch\n")
        fields = [seed, len(rows), engine.retired, END_CODE, DUMP] + registers + engine.scratch_words()
        handle.write("".join("%08x\n" % word for word in fields))
    print("engine_random seed %d: %d instructions in %d rows, %d retired" % (
        seed, len(program), len(rows), engine.retired))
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
