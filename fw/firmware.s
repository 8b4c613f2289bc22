# Command processor firmware: takes each opcode packet from the engine's
# packet FIFO, carries it out and releases the decoder.

        # Engine registers, as offsets from 0xFFFFF800 held in s0
        .equ PKT_POP,          0x04
        .equ RELEASE,          0x08
        .equ CONTEXT,          0x0c
        .equ SHADOW_INDEX,     0x10
        .equ SHADOW_DATA,      0x14
        .equ FENCE_LO,         0x18
        .equ FENCE_HI,         0x1c
        .equ FENCE_WAIT,       0x20
        .equ IB_ADDR_LO,       0x24
        .equ IB_ADDR_HI,       0x28
        .equ IB_JUMP,          0x2c
        .equ ERROR,            0x30

        # Opcodes
        .equ OP_SET_CONTEXT,   0x01
        .equ OP_COND_EXEC,     0x02
        .equ OP_WAIT_FENCE,    0x03
        .equ OP_INDIRECT,      0x04

        # Error codes
        .equ ERROR_OPCODE,     1
        .equ ERROR_SHORT,      2
        .equ ERROR_FUNCTION,   3

        # Payload copy in scratch
        .equ PAYLOAD,          0x000

        .text
        .globl _start
_start:
        li      s0, -2048

# Header: a1 payload count, a2 opcode
next_packet:
        lw      a0, PKT_POP(s0)
        slli    a1, a0, 2
        srli    a1, a1, 18
        andi    a2, a0, 0xff

# The whole payload is popped before anything else, so an error never leaves
# dwords of this packet in the FIFO.
        li      t0, 0
        slli    t1, a1, 2
copy_payload:
        beq     t0, t1, dispatch
        lw      t2, PKT_POP(s0)
        sw      t2, PAYLOAD(t0)
        addi    t0, t0, 4
        j       copy_payload

dispatch:
        li      t0, OP_SET_CONTEXT
        beq     a2, t0, set_context
        li      t0, OP_COND_EXEC
        beq     a2, t0, cond_exec
        li      t0, OP_WAIT_FENCE
        beq     a2, t0, wait_fence
        li      t0, OP_INDIRECT
        beq     a2, t0, indirect
        li      a3, ERROR_OPCODE
        j       report_error

set_context:
        li      t0, 1
        bltu    a1, t0, short_payload
        lw      t1, PAYLOAD+0(zero)
        sw      t1, CONTEXT(s0)
        j       release_all

# Shadow register against the reference; skip the payload's count if false
cond_exec:
        li      t0, 3
        bltu    a1, t0, short_payload
        lw      t1, PAYLOAD+0(zero)
        lw      t2, PAYLOAD+4(zero)
        lw      a4, PAYLOAD+8(zero)
        sw      t1, SHADOW_INDEX(s0)
        lw      t3, SHADOW_DATA(s0)
        srli    t4, t1, 16
        andi    t4, t4, 7
        beq     t4, zero, cond_equal
        li      t0, 1
        beq     t4, t0, cond_not_equal
        li      t0, 2
        beq     t4, t0, cond_below
        li      t0, 3
        beq     t4, t0, cond_at_or_above
        li      a3, ERROR_FUNCTION
        j       report_error

cond_equal:
        beq     t3, t2, release_all
        j       release_skip
cond_not_equal:
        bne     t3, t2, release_all
        j       release_skip
cond_below:
        bltu    t3, t2, release_all
        j       release_skip
cond_at_or_above:
        bgeu    t3, t2, release_all
        j       release_skip

# The store to FENCE_WAIT completes once the counter has reached the value
wait_fence:
        li      t0, 3
        bltu    a1, t0, short_payload
        lw      t1, PAYLOAD+0(zero)
        lw      t2, PAYLOAD+4(zero)
        lw      t3, PAYLOAD+8(zero)
        sw      t2, FENCE_LO(s0)
        sw      t3, FENCE_HI(s0)
        sw      t1, FENCE_WAIT(s0)
        j       release_all

# The jump goes out before the release, so the decoder never resumes on
# dwords of the old stream. A buffer of zero dwords is not requested.
indirect:
        li      t0, 3
        bltu    a1, t0, short_payload
        lw      t1, PAYLOAD+0(zero)
        lw      t2, PAYLOAD+4(zero)
        lw      t3, PAYLOAD+8(zero)
        slli    t4, t3, 12
        beq     t4, zero, release_all
        sw      t1, IB_ADDR_LO(s0)
        sw      t2, IB_ADDR_HI(s0)
        sw      t3, IB_JUMP(s0)
        j       release_all

short_payload:
        li      a3, ERROR_SHORT
report_error:
        sw      a3, ERROR(s0)

release_all:
        sw      zero, RELEASE(s0)
        j       next_packet

release_skip:
        sw      a4, RELEASE(s0)
        j       next_packet

        .balign 8, 0
