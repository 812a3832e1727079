#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# programs.py : test programs and traces for the testbench
# ----------------------------------------------------------------------------

import os
import sys

from x86_length import MODE_16, MODE_32, MODE_64
from x86_encodings import CLASSES, instance
from x86_length import KIND_NONE, decode
from program import (Program, walk, write_case, RESET_PC, PAGE, FLAG_PROBE, FLAG_EXACT,
                     FLAG_UPDATE_SAME, FLAG_UPDATE_EARLY, FLAG_FORCE, FLAG_WINDOW_START,
                     FLAG_WINDOW_END, FLAG_STOP, FLAG_MISS_PHASE, FLAG_MUST_HIT)

COMMAND = "python3 model/programs.py tests/cases"

# condition codes
JO, JNO, JB, JAE, JE, JNE, JBE, JA, JS, JNS, JP, JNP, JL, JGE, JLE, JG = range(16)


def reset_vector(program, entry, mode):
    program.asm(RESET_PC, MODE_16).far_jmp(entry, mode)


def prologue(program, base, hops, after):
    """Far jump target, then a chain of jumps through fresh pages run four
    times (taken-branch probes), then a loop whose branches always mispredict
    into hot code (redirect latency)."""
    a = program.asm(base, MODE_64)
    a.label("start")
    a.fill_bytes(9)
    a.jmp("hop0")
    for index, address in enumerate(hops):
        hop = program.asm(address, MODE_64)
        hop.label("hop%d" % index)
        if index + 1 < len(hops):
            pc = hop.jmp("hop%d" % (index + 1))
        else:
            pc = hop.jcc(JNP, "hop0", wide=True)
            program.outcome(pc, [1, 1, 1, 0])
            hop.jmp("spin")
        program.flag(pc, FLAG_PROBE)
    a.fill_bytes(12)
    a.label("spin")
    a.fill(3)
    pc = a.jcc(JNO, "spin")
    program.outcome(pc, [0])
    a.fill(4)
    pc = a.jcc(JNP, "spin")
    program.outcome(pc, [1, 1, 0])
    a.jmp(after)


def jump_sweep(program, mode, base, backward, entry, exit):
    """Predicted-taken jumps of every form from every byte of a block, each
    to the next, walking up or down from base."""
    forms = ["short", "jno_short", "near", "jno_near"] + (["opsize"] if mode != MODE_64 else [])
    hops = [(offset, form) for form in forms for offset in range(16)]
    stride = 0x50
    addresses = []
    at = base
    for index, (offset, form) in enumerate(hops):
        step = stride if form.endswith("short") else stride + 0x90 * (index % 4)
        at = at - step if backward else at + step
        addresses.append((at & ~0xF) + offset)
    stub = addresses[-1] - 0x30 if backward else addresses[-1] + 0x30
    program.asm(stub, mode).jmp(exit)
    for index, ((offset, form), address) in enumerate(zip(hops, addresses)):
        hop = program.asm(address, mode)
        if index == 0:
            hop.label(entry)
        target = addresses[index + 1] if index + 1 < len(hops) else stub
        if form == "short":
            hop.jmp(target, wide=False)
        elif form == "near":
            hop.jmp(target)
        elif form == "opsize":
            hop.jmp(target, opsize=True)
        else:
            pc = hop.jcc(JNO, target, wide=form == "jno_near")
            program.outcome(pc, [1])


def end_here(program, assembler):
    assembler.fill(2, label="end")
    program.end = "end"


def pattern(program, count, chance):
    return [int(program.rng.random() < chance) for _ in range(count)]


# ---------------------------------------------------------------------------
# workload: hot straight-line code, varied lengths averaging 8 bytes
# ---------------------------------------------------------------------------
def workload():
    program = Program("workload", 101)
    base = 0x7F3A12000000
    reset_vector(program, "start", MODE_64)
    prologue(program, base, [base + 5 * PAGE + 0x1A3, base + 9 * PAGE + 0x2C0,
                             base + 13 * PAGE + 0x7F5], "region")
    lengths = [3, 8, 11, 11, 10, 11, 11, 5, 5, 5, 1, 15, 2, 14, 6, 9, 4, 12, 7, 10]
    assert sum(lengths) == 8 * len(lengths)
    a = program.asm(base + 20 * PAGE, MODE_64)
    a.label("region")
    starts = [a.fill(lengths[i % len(lengths)]) for i in range(24 * len(lengths))]
    pc = a.jcc(JNP, "region", wide=True)
    program.outcome(pc, [1, 0])
    end_here(program, a)
    program.flag(starts[40], FLAG_WINDOW_START, instance=2)
    program.flag(starts[440], FLAG_WINDOW_END, instance=2)
    return program


# ---------------------------------------------------------------------------
# branches: loops, calls, returns, indirect branches, deep recursion
# ---------------------------------------------------------------------------
def branches():
    program = Program("branches", 102)
    base = 0x5A3C00000000
    reset_vector(program, "start", MODE_64)
    prologue(program, base, [base + 3 * PAGE + 0x040, base + 6 * PAGE + 0x4AD,
                             base + 8 * PAGE + 0x0F0], "main")
    a = program.asm(base + 20 * PAGE, MODE_64)
    a.label("main")
    a.fill_bytes(7)

    # outer loop with an inner LOOP, calls and indirect branches
    a.label("outer")
    a.fill_bytes(6)
    a.label("inner")
    a.fill(3)
    pc = a.jcc(JE, "skip_one")
    program.outcome(pc, pattern(program, 37, 0.6))
    a.fill_bytes(9)
    a.label("skip_one")
    a.call("function")
    a.fill(2)
    pc = a.loop(2, "inner")
    program.outcome(pc, [1, 1, 1, 1, 0])
    pc = a.jcc(JB, "skip_two", wide=True)
    program.outcome(pc, [1, 0, 0, 1, 0, 1, 1])
    a.fill_bytes(20)
    a.label("skip_two")
    a.fill(5)
    a.call_indirect(["poly0", "poly1", "poly2", "poly1"])
    a.fill_bytes(17)
    mono_call = a.call_indirect(["mono_function"])
    program.itb_checked.add(mono_call)
    a.fill_bytes(21)
    mono = a.jmp_indirect(["mono_target"], memory=True)
    program.itb_checked.add(mono)
    a.fill_bytes(30)
    a.label("mono_target")
    a.fill(2)

    # an indirect call behind a not-taken branch of its own block
    a.pad_to(2)
    pc = a.jcc(JO, "second_call_return")
    program.outcome(pc, [0])
    second_call = a.call_indirect(["mono_function"])
    program.itb_checked.add(second_call)
    a.label("second_call_return")
    a.fill(3)

    # returns fired while short instructions keep the queue full
    a.call("crowd_outer")
    a.fill(2)

    # four not-taken branches in one block force a continuation
    a.pad_to(0)
    for _ in range(5):
        pc = a.jcc(JO, "after_run")
        program.outcome(pc, [0])
    a.label("after_run")
    a.fill(3)
    pc = a.jcc(JNE, "outer", wide=True)
    program.outcome(pc, [1, 1, 1, 1, 1, 0])
    pc = a.loop(3, "after_jrcxz")
    program.outcome(pc, [0])
    a.fill(4)
    a.label("after_jrcxz")

    # recursion deeper than the return stack
    a.call("recurse1")
    a.fill_bytes(11)
    a.call("return_run")
    a.fill(2)

    # recursion from one call site: after the stack wraps, a return at
    # depth 0 finds its own address in the stale top entry
    a.call("self_recurse")
    a.fill_bytes(5)
    a.call("function")
    a.fill(3)
    pc = a.loop(3, "jrcxz_taken")
    program.outcome(pc, [1])
    a.fill_bytes(8)
    a.label("jrcxz_taken")
    a.jmp("finish")

    f = program.asm(base + 21 * PAGE + 0x200, MODE_64)
    f.label("function")
    f.fill_bytes(5)
    pc = f.jcc(JL, "function_tail")
    program.outcome(pc, pattern(program, 29, 0.5))
    f.fill_bytes(6)
    f.label("function_tail")
    f.ret()
    for index in range(3):
        g = program.asm(base + 22 * PAGE + 0x100 * index + 0x37, MODE_64)
        g.label("poly%d" % index)
        g.fill_bytes(4 + index)
        g.ret()

    g = program.asm(base + 22 * PAGE + 0x3A1, MODE_64)
    g.label("mono_function")
    g.fill_bytes(9)
    program.ras_checked.add(g.ret())

    c = program.asm(base + 27 * PAGE + 0x31, MODE_64)
    c.label("crowd_outer")
    c.fill_bytes(40, longest=2)
    c.call("crowd_inner")
    c.fill_bytes(40, longest=2)
    program.ras_checked.add(c.ret())
    c.label("crowd_inner")
    c.fill_bytes(90, longest=2)
    program.ras_checked.add(c.ret())

    # four returns in a row, three of them in one 4-byte group of the walk
    g = program.asm(base + 23 * PAGE + 0x1C3, MODE_64)
    g.label("return_run")
    g.fill_bytes(6)
    g.pad_to(8)
    program.ras_checked.add(g.ret())
    for _ in range(3):
        g.ret()

    depth = 20
    for level in range(1, depth + 1):
        r = program.asm(base + 24 * PAGE + 0x40 * level + 5, MODE_64)
        r.label("recurse%d" % level)
        r.fill(3)
        if level < depth:
            r.call("recurse%d" % (level + 1))
            r.fill(2)
        program.ras_checked.add(r.ret())

    r = program.asm(base + 25 * PAGE + 0x123, MODE_64)
    r.label("self_recurse")
    r.fill(4)
    pc = r.jcc(JE, "self_base", wide=True)
    program.outcome(pc, [0] * 17 + [1])
    r.call("self_recurse")
    r.label("self_base")
    r.fill(3)
    r.ret()

    e = program.asm(base + 26 * PAGE + 0x10, MODE_64)
    e.label("finish")
    e.fill_bytes(6)
    end_here(program, e)
    return program


# ---------------------------------------------------------------------------
# misses: wrong-path fills under back-end redirects
# ---------------------------------------------------------------------------
def misses():
    program = Program("misses", 103)
    base = 0x1E2800000000
    reset_vector(program, "start", MODE_64)
    prologue(program, base, [base + 2 * PAGE + 0x300, base + 3 * PAGE + 0x1C5,
                             base + 4 * PAGE + 0x0E0], "sites")
    thrash = 0xA80
    sites = 6
    hot = program.asm(base + 10 * PAGE, MODE_64)
    hot.label("sites")

    # a wrong-path miss under a redirect whose target hits
    for index in range(sites):
        hot.fill(2)
        pc = hot.jcc(JNO, "far%d" % index, wide=True)
        program.outcome(pc, [0])
        program.flag(pc, FLAG_MISS_PHASE)
        hot.fill(3)
        far = program.asm(base + (40 + index) * PAGE + thrash, MODE_64)
        far.label("far%d" % index)
        far.fill_bytes(7)
        far.jmp("sites")
    pc = hot.jcc(JNP, "sites", wide=True)
    program.outcome(pc, [1, 1, 1, 0])
    hot.jmp("wrong_miss0")

    # a redirect whose target misses while the wrong-path fill is outstanding
    rounds = 4
    for index in range(rounds):
        site = program.asm(base + (60 + index) * PAGE + thrash - 0x10, MODE_64)
        site.label("wrong_miss%d" % index)
        site.fill_bytes(10)
        pc = site.jcc(JO, "target_miss%d" % index, wide=True)
        program.outcome(pc, [1])
        program.flag(pc, FLAG_MISS_PHASE)
        assert site.here & 0x3F == 0
        site.fill_bytes(9)
        site.jmp("sites")
        target = program.asm(base + (50 + index) * PAGE + thrash + 0x10, MODE_64)
        target.label("target_miss%d" % index)
        target.fill_bytes(5)
        target.jmp("wrong_miss%d" % (index + 1) if index + 1 < rounds else "again")
    tail = program.asm(base + 11 * PAGE + 0x100, MODE_64)
    tail.label("again")
    tail.fill(3)
    pc = tail.jcc(JNP, "wrong_miss0", wide=True)
    program.outcome(pc, [1, 1, 0])
    tail.fill(4)
    tail.jmp("line0")

    # four lines fill a set, one of them is used again, a fifth misses, and
    # the one used last must still hit; each way in turn, in its own set
    addresses = []
    for way in range(4):
        order = [0, 1, 2, 3, way, 4, way]
        offset = (0x15 + way) * 64
        addresses += [base + (70 + line) * PAGE + offset + 0x8 * step for step, line in enumerate(order)]
    for step, address in enumerate(addresses):
        hop = program.asm(address, MODE_64)
        if step == 0:
            hop.label("line0")
        hop.jmp(addresses[step + 1] if step + 1 < len(addresses) else "replacement_done")
        if step % 7 == 6:
            program.flag(address, FLAG_MUST_HIT)
    done = program.asm(base + 12 * PAGE + 0x200, MODE_64)
    done.label("replacement_done")
    done.fill(5)
    done.jmp("recent_a0")

    # The two lines used last in a set must stay while a fifth line takes
    # the victim way, its page first missing in the ITLB so that the set
    # stands in F1 for several cycles without a hit. The last two uses fall
    # in one half of the PLRU tree, then in both halves.
    groups = [("recent_a", 0x1A, 80, [0, 1, 2, 3, 2, 3, 4, 2, 3], "recent_b0"),
              ("recent_b", 0x22, 90, [0, 1, 2, 3, 3, 0, 4, 3, 0], "recent_done")]
    for name, line_set, first_page, order, after in groups:
        program.map((base + (first_page + 4) * PAGE) >> 12, miss=3)
        addresses = [base + (first_page + line) * PAGE + line_set * 64 + 6 * step
                     for step, line in enumerate(order)]
        for step, address in enumerate(addresses):
            hop = program.asm(address, MODE_64)
            if step == 0:
                hop.label(name + "0")
            hop.jmp(addresses[step + 1] if step + 1 < len(addresses) else after)
            if step >= 7:
                program.flag(address, FLAG_MUST_HIT)
    done = program.asm(base + 12 * PAGE + 0x300, MODE_64)
    done.label("recent_done")
    done.fill(5)
    end_here(program, done)
    return program


# ---------------------------------------------------------------------------
# faults: ITLB miss and fault, straddle, long instruction, return at a block end
# ---------------------------------------------------------------------------
def faults():
    program = Program("faults", 104)
    base = 0x3C5E00000000
    reset_vector(program, "start", MODE_64)
    prologue(program, base, [base + 30 * PAGE + 0x120, base + 31 * PAGE + 0x2D2,
                             base + 32 * PAGE + 0x100], "main")
    page = lambda number: base + number * PAGE
    program.map(page(3) >> 12, miss=3)
    program.map(page(4) >> 12, miss=2)
    for number in (6, 7, 11, 13, 15, 17, 19, 21):
        program.map(page(number) >> 12, fault=True)

    a = program.asm(page(1), MODE_64)
    a.label("main")
    a.fill_bytes(5)
    a.jmp("miss_page")
    m = program.asm(page(3) + 0x2A0, MODE_64)
    m.label("miss_page")
    m.fill_bytes(6)
    m.jmp("main_redirect_miss")

    a.label("main_redirect_miss")
    a.fill(4)
    pc = a.jcc(JO, "miss_target", wide=True)
    program.outcome(pc, [1])
    a.fill_bytes(8)
    t = program.asm(page(4) + 0x513, MODE_64)
    t.label("miss_target")
    t.fill_bytes(6)
    t.jmp("main_jump_fault")

    # jump and redirect into faulting pages
    a.label("main_jump_fault")
    a.fill(3)
    a.jmp(page(6) + 0x345)
    program.handlers[page(6) + 0x345] = ("main_redirect_fault", MODE_64)
    a.fill_bytes(5)
    a.label("main_redirect_fault")
    a.fill(2)
    pc = a.jcc(JO, page(7) + 0x100, wide=True)
    program.outcome(pc, [1])
    program.handlers[page(7) + 0x100] = ("main_straddle", MODE_64)
    a.fill_bytes(6)

    # straddles: six bytes across, one byte before, an exact end
    a.label("main_straddle")
    a.fill(2)
    a.jmp("straddle_six")
    s = program.asm(page(10) + 0xFF0, MODE_64)
    s.label("straddle_six")
    s.fill(4)
    s.fill(4)
    s.fill(2)
    cross = s.fill(7)
    program.handlers[cross] = ("main_straddle_one", MODE_64)
    a.label("main_straddle_one")
    a.fill(3)
    a.jmp("straddle_one")
    s = program.asm(page(12) + 0xFF5, MODE_64)
    s.label("straddle_one")
    s.fill_bytes(10)
    cross = s.fill(5)
    program.handlers[cross] = ("main_third_entry", MODE_64)
    a.label("main_third_entry")
    a.fill(2)
    a.jmp("straddle_pair")
    s = program.asm(page(20) + 0xFE2, MODE_64)
    s.label("straddle_pair")
    s.fill(6)
    s.fill(4)
    s.fill(10)
    cross = s.fill(12)
    program.handlers[cross] = ("main_exact", MODE_64)
    a.label("main_exact")
    a.fill(1)
    a.jmp("exact_end")
    s = program.asm(page(14) + 0xFE9, MODE_64)
    s.label("exact_end")
    s.fill_bytes(23)
    program.handlers[page(15)] = ("main_long", MODE_64)

    # long instructions at a block start and across a block
    long_code = bytes([0x2E, 0x3E, 0x26, 0x64, 0x48, 0x81, 0x84, 0x24, 1, 2, 3, 4, 5, 6, 7, 8])
    legal_code = long_code[1:]
    a.label("main_long")
    a.fill(2)
    a.pad_to(0)
    pc = a.raw(long_code)
    program.handlers[pc] = ("main_long_cross", MODE_64)
    a.fill_bytes(3)
    a.label("main_long_cross")
    a.fill(2)
    a.pad_to(9)
    pc = a.raw(long_code)
    program.handlers[pc] = ("main_long_pair", MODE_64)
    a.fill_bytes(4)

    # long instructions behind a first lane, in its block and across the next
    a.label("main_long_pair")
    a.fill(2)
    a.jmp("long_pair")
    pair = program.asm(page(22) + 0x3A0, MODE_64)
    pair.label("long_pair")
    pair.raw(bytes([0x90]))
    pc = pair.raw(long_code)
    program.handlers[pc] = ("main_long_pair_cross", MODE_64)
    a.label("main_long_pair_cross")
    a.fill(3)
    a.jmp("long_pair_cross")
    pair.org(page(22) + 0x5C5)
    pair.label("long_pair_cross")
    pair.fill(3)
    pc = pair.raw(long_code)
    program.handlers[pc] = ("main_returns", MODE_64)

    # returns at a block end before a faulting and a missing block
    a.label("main_returns")
    a.raw(legal_code)
    a.fill(3)
    a.call("return_before_fault")
    a.fill(2)
    a.call("return_before_miss")
    a.fill(5)
    a.jmp("fault_runs")
    a.label("main_done")
    a.fill_bytes(6)
    end_here(program, a)

    r = program.asm(page(16) + 0xFF1, MODE_64)
    r.label("return_before_fault")
    r.fill_bytes(14)
    program.ras_checked.add(r.ret())
    r = program.asm(page(18) + 0x7F0, MODE_64)
    r.label("return_before_miss")
    r.fill_bytes(15)
    program.ras_checked.add(r.ret())

    # Short instructions run into a faulting page from twelve distances, so
    # the queue holds a backlog and the faulting block sits in every entry.
    run_end = page(25)
    program.map(run_end >> 12, fault=True)
    distances = [16 * k + (5 * k) % 16 for k in range(12, 0, -1)]
    run = program.asm(run_end - distances[0], MODE_64)
    for index, distance in enumerate(distances):
        run.label("fault_run%d" % index)
        following = distances[index + 1] if index + 1 < len(distances) else 0
        run.fill_bytes(distance - following, longest=3)
    program.handlers[run_end] = ("fault_run_next", MODE_64)
    d = program.asm(page(26) + 0x240, MODE_64)
    d.label("fault_runs")
    d.fill(2)
    d.jmp_indirect(["fault_run%d" % index for index in range(len(distances))])
    d.label("fault_run_next")
    d.fill(3)
    pc = d.jcc(JNE, "fault_runs", wide=True)
    program.outcome(pc, [1] * (len(distances) - 1) + [0])
    d.jmp("jump_before_fault")

    r = program.asm(page(19) + 0x000 - 0x0A, MODE_64)
    r.label("jump_before_fault")
    r.fill(5)
    program.flag(r.jmp("main_done"), FLAG_PROBE)
    return program


# ---------------------------------------------------------------------------
# resets and registers: ordinary traffic with misses and branches
# ---------------------------------------------------------------------------
def traffic(program, base, a, iterations):
    a.label("traffic")
    a.fill_bytes(5)
    for index in range(6):
        a.call("leaf%d" % index)
        a.fill_bytes(7)
        leaf = program.asm(base + (40 + index) * PAGE + 0x40 * index + 3, MODE_64)
        leaf.label("leaf%d" % index)
        leaf.fill_bytes(9)
        pc = leaf.jcc(JG, "leaf_out%d" % index)
        program.outcome(pc, pattern(program, 13, 0.5))
        leaf.fill_bytes(5)
        leaf.label("leaf_out%d" % index)
        leaf.ret()
    pc = a.jcc(JNE, "traffic", wide=True)
    program.outcome(pc, [1] * (iterations - 1) + [0])


def resets():
    program = Program("resets", 105)
    base = 0x44D100000000
    reset_vector(program, "start", MODE_64)
    prologue(program, base, [base + 3 * PAGE + 0x0A0, base + 4 * PAGE + 0x3C0,
                             base + 5 * PAGE + 0x0FD], "body")
    a = program.asm(base + 20 * PAGE, MODE_64)
    a.label("body")
    traffic(program, base, a, 24)
    a.fill_bytes(4)
    end_here(program, a)
    return program


def registers():
    program = Program("registers", 106)
    base = 0x2B7700000000
    reset_vector(program, "start", MODE_64)
    prologue(program, base, [base + 3 * PAGE + 0x0A0, base + 4 * PAGE + 0x3C0,
                             base + 5 * PAGE + 0x0FD], "body")
    program.map((base + 9 * PAGE) >> 12, fault=True)
    a = program.asm(base + 20 * PAGE, MODE_64)
    a.label("body")
    traffic(program, base, a, 3)
    a.jmp(base + 9 * PAGE + 0x20)
    program.flag(base + 9 * PAGE + 0x20, FLAG_STOP)
    program.handlers[base + 9 * PAGE + 0x20] = ("static_phase", MODE_64)
    b = program.asm(base + 30 * PAGE + 0x80, MODE_64)
    b.label("static_phase")
    b.fill_bytes(8)
    b.label("static_loop")
    b.fill(3)
    pc = b.jcc(JE, "static_skip")
    program.outcome(pc, [1, 0, 1, 1, 0])
    b.fill_bytes(7)
    b.label("static_skip")
    b.call("leaf2")
    b.call_indirect(["leaf0", "leaf1"])
    b.fill(2)
    pc = b.jcc(JNE, "static_loop", wide=True)
    program.outcome(pc, [1, 1, 1, 1, 0])
    b.jmp(base + 9 * PAGE + 0x400)
    program.flag(base + 9 * PAGE + 0x400, FLAG_STOP)
    program.handlers[base + 9 * PAGE + 0x400] = ("last", MODE_64)
    c = program.asm(base + 31 * PAGE + 0x100, MODE_64)
    c.label("last")
    c.fill_bytes(12)
    end_here(program, c)
    return program


# ---------------------------------------------------------------------------
# lengths: every encoding class in 16, 32 and 64-bit code
# ---------------------------------------------------------------------------

# size prefixes against displacements and immediates, each code size
EDGE_FORMS = {
    MODE_16: ["a11234", "67a112345678", "66a11234", "66b812345678", "b81234", "8b061234", "8b4612",
              "8b861234", "678b0424", "678b442408", "678b842412345678", "678b0512345678",
              "666812345678", "6a12", "c8123456", "9c", "c4061234", "c5f8104612", "62061234",
              "f6c012", "f7c01234", "66f7c012345678", "f7d0", "0f0fc1b4", "66c706123412345678",
              "3e2e2666678b842412345678"],
    MODE_32: ["a112345678", "67a11234", "66a112345678", "66b81234", "b812345678", "8b0512345678",
              "8b0424", "8b042512345678", "8b4424fe", "8b842412345678", "678b061234", "678b4612",
              "66681234", "6812345678", "c8123456", "c40512345678", "c5f9fe0512345678",
              "620512345678", "f6c012", "f7c012345678", "66f7c01234", "f6d0",
              "66c705123456781234", "0f3a0fc108", "f00fb10d12345678",
              "820012", "d40a", "0f20c0", "0f2245", "0f0a", "0fa6c0"],
    MODE_64: ["a11234567812345678", "67a112345678", "48a11234567812345678", "66a11234567812345678",
              "48b81234567812345678", "49bf1234567812345678", "66b81234", "b812345678",
              "4866b81234", "6648b81234567812345678", "8b0512345678", "8b042512345678",
              "4c8b842412345678", "678b0424", "9a", "ea", "678b0512345678", "62", "c4e27918c1", "c5f877",
              "c4c17a1004ac", "48f7c012345678", "66f7c01234", "41ffc0", "63c8", "4863c8",
              "406690", "f348a5", "0f1f840000000000",
              "82c0", "d4", "0f2045", "0f22c0", "0f04", "0f7a4512", "c4e47800c0", "c5f8a2"],
}

# three-byte VEX in map 0F on rows without ModRM
VEX_PLAIN_FORMS = ["c4e17877", "c4e17c77", "c4e17831", "c4e178a2", "c4e178c8"]


def lengths():
    program = Program("lengths", 107)
    sections = [(MODE_16, 0x0000000A1000), (MODE_32, 0x00007E543000), (MODE_64, 0x6D0200117000)]
    base = 0x6D0300000000
    reset_vector(program, "start", MODE_64)
    prologue(program, base, [base + 2 * PAGE + 0x0B0, base + 3 * PAGE + 0x1E7,
                             base + 4 * PAGE + 0x041], "to_sixteen")
    program.asm(base + 6 * PAGE, MODE_64).far_jmp("section0", MODE_16, label="to_sixteen")
    rng = program.rng
    for number, (mode, address) in enumerate(sections):
        a = program.asm(address, mode)
        a.label("section%d" % number)
        # every class starts at every byte of a block
        draws = [(None, bytes.fromhex(code)) for code in EDGE_FORMS[mode]]
        for name, generator in CLASSES:
            for offset in list(range(16)) * 2:
                code = instance(rng, mode, generator)
                if code is not None:
                    draws.append((offset, code))
        if mode != MODE_64:
            draws += [(offset, "far") for offset in list(range(16)) * 2]
        rng.shuffle(draws)
        for count, (offset, code) in enumerate(draws):
            if offset is not None:
                a.pad_to(offset, longest=15)
            if code == "far":
                a.far_pointer(rng.random() < 0.5)
            else:
                a.raw(code)
            if count % 40 == 13:
                pc = a.jcc(rng.randrange(16), "skip%d_%d" % (number, count), wide=rng.random() < 0.5)
                program.outcome(pc, pattern(program, 3, 0.5))
                a.fill_bytes(rng.randrange(1, 12))
                a.label("skip%d_%d" % (number, count))
            if count % 40 == 27:
                a.call("leaf_mode%d" % number)
        for code in VEX_PLAIN_FORMS:
            for offset in range(16):
                a.pad_to(offset, longest=15)
                a.raw(bytes.fromhex(code))

        # 15-byte instructions with every count of segment prefixes, each
        # starting in one block and ending in the next
        for offset in range(2, 16):
            for count in range(15):
                a.pad_to(offset, longest=15)
                a.raw(bytes([0x3E] * count) + program.catalogs[mode].pick(rng, 15 - count))
        a.jmp("sweep_up%d" % number)
        jump_sweep(program, mode, address + 0x4000, False, "sweep_up%d" % number, "sweep_down%d" % number)
        jump_sweep(program, mode, address + 0xEF00, True, "sweep_down%d" % number, "sweep_back%d" % number)
        a.label("sweep_back%d" % number)
        if mode == MODE_16:
            a.jmp("wrap_source")
            a.label("wrap_return")
        if mode != MODE_64:
            a.jmp("opsize%d" % number, opsize=True)
            a.fill_bytes(9)
            a.label("opsize%d" % number)
        a.fill(3)
        pc = a.jcc(JNE, "section%d" % number, wide=True)
        program.outcome(pc, [0])
        leaf = a.here + 0x40
        if number + 1 < len(sections):
            a.far_jmp("section%d" % (number + 1), sections[number + 1][0])
        else:
            end_here(program, a)
        f = program.asm(leaf, mode)
        f.label("leaf_mode%d" % number)
        f.fill_bytes(6)
        f.ret(immediate=number == 1)

    # a 16-bit jump whose sum wraps inside the code segment
    w = program.asm(0x0000000AFFE0, MODE_16)
    w.label("wrap_source")
    w.fill_bytes(5)
    w.jmp(0x0000000A0040)
    w2 = program.asm(0x0000000A0040, MODE_16)
    w2.fill_bytes(4)
    w2.jmp("wrap_return")
    return program


# ---------------------------------------------------------------------------
# predictor: static rule, agree counters, same-cycle update and read
# ---------------------------------------------------------------------------
def predictor():
    program = Program("predictor", 108)
    base = 0x0C1000000000
    reset_vector(program, "start", MODE_64)
    prologue(program, base, [base + 2 * PAGE + 0x210, base + 3 * PAGE + 0x0C4,
                             base + 4 * PAGE + 0x33F], "static_sites")
    a = program.asm(base + 10 * PAGE, MODE_64)
    rng = program.rng

    # static rule: every condition, both directions, short and near forms
    a.label("static_sites")
    for cond in range(16):
        for backward in (False, True):
            a.fill_bytes(96)
            if backward:
                a.jmp("site_%d_b" % cond, wide=False)
                a.label("back_%d" % cond)
                a.fill(2)
                a.jmp("after_%d_b" % cond, wide=False)
                a.label("site_%d_b" % cond)
                a.fill_bytes(88)
                pc = a.jcc(cond, "back_%d" % cond, wide=rng.random() < 0.5)
                a.label("after_%d_b" % cond)
            else:
                pc = a.jcc(cond, "after_%d_f" % cond, wide=rng.random() < 0.5)
                a.fill_bytes(rng.randrange(2, 20))
                a.label("after_%d_f" % cond)
            program.outcome(pc, [rng.randrange(2)])
            program.flag(pc, FLAG_EXACT)
    for cond in range(4):
        a.fill_bytes(96)
        pc = a.loop(cond, "loop_after_%d" % cond)
        program.outcome(pc, [1])
        program.flag(pc, FLAG_EXACT)
        a.fill_bytes(rng.randrange(2, 20))
        a.label("loop_after_%d" % cond)

    # trained sites, each read long after its last update
    a.fill_bytes(96)
    a.label("trained")
    behaviours = [[1], [0, 1], [1, 1, 0], [0], [1, 0, 0, 1], [1]]
    for index, outcomes in enumerate(behaviours):
        a.fill_bytes(96)
        cond = [JE, JL, JA, JNE, JGE, JS][index]
        pc = a.jcc(cond, "trained_after%d" % index, wide=index % 2 == 1)
        program.outcome(pc, outcomes)
        program.flag(pc, FLAG_EXACT)
        a.fill_bytes(rng.randrange(2, 12))
        a.label("trained_after%d" % index)
    a.fill_bytes(96)
    pc = a.jcc(JNP, "trained", wide=True)
    program.outcome(pc, [1] * 9 + [0])

    # update and read of one row in the same cycle, and three cycles apart
    for variant, flag in (("same", FLAG_UPDATE_SAME), ("early", FLAG_UPDATE_EARLY)):
        for index in range(13):
            a.fill_bytes(5)
            pc = a.jcc(JE, "chain_%s%d" % (variant, index))
            program.outcome(pc, [1])
            a.fill(3)
            a.label("chain_%s%d" % (variant, index))
        a.fill(2)
        a.pad_to(0)
        a.label("row_%s" % variant)
        pc = a.jcc(JNE, "row_%s" % variant)
        program.outcome(pc, [1, 0])
        program.flag(pc, FLAG_EXACT)
        program.flag(pc, flag | FLAG_FORCE, instance=1)
        a.fill_bytes(24)
    a.fill_bytes(4)
    end_here(program, a)
    return program


# ---------------------------------------------------------------------------
# offsets: targets at bytes 0, 13 and 15, branches ending at 15 and spanning
# ---------------------------------------------------------------------------
def offsets():
    program = Program("offsets", 109)
    base = 0x7000AB000000
    reset_vector(program, "start", MODE_64)
    prologue(program, base, [base + 2 * PAGE + 0x100, base + 3 * PAGE + 0x20D,
                             base + 4 * PAGE + 0x30F], "chain")

    # predicted-taken jumps landing at 0, 13 and 15, ending at 15 or spanning
    landings = [(0x0, "jmp"), (0xD, "jmp"), (0xF, "jmp"), (0xB, "jmp"), (0xE, "short"),
                (0xA, "jnp"), (0x0, "short"), (0xD, "jnp"), (0xF, "short")]
    a = program.asm(base + 10 * PAGE, MODE_64)
    a.label("chain")
    a.fill(3)
    a.jmp("land0")
    for index, (offset, form) in enumerate(landings):
        page = base + (20 + 2 * index) * PAGE
        following = "land%d" % (index + 1) if index + 1 < len(landings) else "chain_back"
        if form == "short":
            # a short jump reaches another page only backwards, across the page start
            hop = program.asm(page + 0x10 + offset, MODE_64)
            hop.label("land%d" % index)
            pc = hop.jmp(page - 0x30, wide=False)
            program.asm(page - 0x30, MODE_64).jmp(following)
        else:
            hop = program.asm(page + 0x140 + offset, MODE_64)
            hop.label("land%d" % index)
            if form == "jmp":
                pc = hop.jmp(following)
            else:
                pc = hop.jcc(JNP, following, wide=True)
                program.outcome(pc, [1])
        program.flag(pc, FLAG_PROBE)
    a.label("chain_back")
    a.fill(2)
    pc = a.jcc(JNP, "land0", wide=True)
    program.outcome(pc, [1, 0])

    # back-end redirects to 0, 13 and 15 with first instructions crossing
    a.label("targets")
    for index, (offset, first) in enumerate([(0x0, 15), (0xD, 7), (0xF, 3), (0xD, 3), (0xF, 15)]):
        a.fill(4)
        pc = a.jcc(JO, "target%d" % index, wide=True)
        program.outcome(pc, [1])
        a.fill_bytes(10)
        t = program.asm(base + 40 * PAGE + 0x100 * index + 0x40 + offset, MODE_64)
        t.label("target%d" % index)
        t.fill(first)
        t.fill_bytes(6)
        t.jmp("return%d" % index)
        a.label("return%d" % index)
        a.fill(2)
    pc = a.jcc(JNP, "targets", wide=True)
    program.outcome(pc, [1, 0])

    # taken jumps behind a not-taken branch of their own block
    for index in range(3):
        a.pad_to(4 * index + 1)
        pc = a.jcc(JO, "second_back%d" % index)
        program.outcome(pc, [0])
        a.jmp("second_far%d" % index)
        a.label("second_back%d" % index)
        a.fill(2)
        far = program.asm(base + (60 + index) * PAGE + 0x123 * index + 0x40, MODE_64)
        far.label("second_far%d" % index)
        far.fill(3)
        far.jmp("second_back%d" % index)

    # targets across a 4 GB boundary, from the first and the second branch
    # of a block, forward with a carry and backward with a borrow
    a.jmp_indirect(["below"], memory=True)
    below = program.asm(0x1237FFFFFF00, MODE_64)
    above = program.asm(0x123800000040, MODE_64)
    for index in range(2):
        below.label("below" if index == 0 else "below%d" % index)
        below.fill(3)
        below.pad_to(0)
        if index == 1:
            pc = below.jcc(JO, "below_skip%d" % index)
            program.outcome(pc, [0])
            below.label("below_skip%d" % index)
        below.jmp("above%d" % index)
        above.label("above%d" % index)
        above.fill(2)
        above.pad_to(0)
        if index == 1:
            pc = above.jcc(JO, "above_skip%d" % index)
            program.outcome(pc, [0])
            above.label("above_skip%d" % index)
        above.jmp("below%d" % (index + 1) if index == 0 else "boundary_done")
    below.label("boundary_done")
    below.fill(3)
    pc = below.jcc(JNP, "below", wide=True)
    program.outcome(pc, [1, 0])
    end_here(program, below)
    return program


# ---------------------------------------------------------------------------
# review: directed cases for fills, redirects, invalidates, resets, branches
# ---------------------------------------------------------------------------

# scenario marks, the same codes as MARK_* in the testbench
MARK_RESET_MISS = 1
MARK_COLLIDE_BEGIN = 2
MARK_COLLIDE_END = 3
MARK_WITHDRAW = 4
MARK_PATCH = 5
MARK_FILL_INVALIDATE = 6
MARK_FIVE_REDIRECT = 7
MARK_FIVE_TAKEN = 8
MARK_QUEUE_HOLD = 9
MARK_QUEUE_TAKEN = 10
MARK_REFETCH = 11


def replacement(program, code, mode):
    """Another non-branch instruction of the same length."""
    while True:
        other = program.catalogs[mode].pick(program.rng, len(code))
        decoded = decode(other, mode)
        if other != code and decoded.kind == KIND_NONE and decoded.length == len(code):
            return other


def review():
    program = Program("review", 110)
    base = 0x3A6100000000
    page = lambda number: base + number * PAGE
    reset_vector(program, "start", MODE_64)

    # The far jump's redirect makes the next request, which a core reset
    # then abandons. Fetch restarts at the reset vector after it.
    program.mark(RESET_PC, MARK_RESET_MISS)
    a = program.asm(page(1), MODE_64)
    a.label("start")
    a.fill(3)
    a.jmp("collide_loop")

    # Fill against fetch: set 9 holds only the loop line, in way 0, and
    # set 5 is empty, so the wrong-path miss below fills way 0 too. The
    # branch sits at the start of its line, so that it resolves before the
    # wrong path reaches set 5 and the redirect can precede the first beat.
    loop = program.asm(page(4) + 0x240, MODE_64)
    loop.label("collide_loop")
    loop.fill(3)
    pc = loop.jcc(JNE, "collide_loop")
    program.outcome(pc, [1, 1, 0] + [1] * 29 + [0])
    pc = loop.jcc(JO, "collide_site", wide=True)
    program.outcome(pc, [1, 0])
    program.mark(pc, MARK_COLLIDE_END, instance=2)
    loop.jmp("withdraw")
    site = program.asm(page(3) + 0x100, MODE_64)
    site.label("collide_site")
    site.fill(3)
    pc = site.jcc(JO, "collide_loop", wide=True)
    program.outcome(pc, [1])
    program.flag(pc, FLAG_MISS_PHASE)
    program.mark(pc, MARK_COLLIDE_BEGIN)
    site.fill_bytes(0x140 - (site.here & 0xFFF))
    assert (site.here >> 6) & 0x3F == 5
    site.fill_bytes(64)

    # redirect while the decode outputs hold old-path lanes
    w = program.asm(page(5), MODE_64)
    w.label("withdraw")
    w.fill(3)
    pc = w.jcc(JO, "withdraw_target", wide=True)
    program.outcome(pc, [1])
    program.mark(pc, MARK_WITHDRAW)
    w.fill_bytes(60)
    w.label("withdraw_target")
    w.fill(4)
    w.jmp("patched")

    # cached code rewritten, then reached by a redirect that invalidates
    c = program.asm(page(6) + 0x080, MODE_64)
    c.label("patched")
    changed = []
    for length in [3, 7, 5, 2, 8, 4]:
        pc = c.fill(length)
        changed.append((pc, program.read(pc, length)))
    c.jmp("patch_back")
    w.label("patch_back")
    w.fill(2)
    pc = w.jcc(JO, "patched", wide=True)
    program.outcome(pc, [1, 0])
    program.mark(pc, MARK_PATCH, instance=1)
    for address, code in changed:
        program.patch(address, replacement(program, code, MODE_64))
    w.jmp("refill_site")

    # an invalidate while the wrong-path fill of the next line is in flight
    r = program.asm(page(7) + 0x1C0, MODE_64)
    r.label("refill_site")
    r.fill_bytes(0x3A)
    pc = r.jcc(JO, "refill_target", wide=True)
    assert r.here & 0x3F == 0
    program.outcome(pc, [1])
    program.flag(pc, FLAG_MISS_PHASE)
    program.mark(pc, MARK_FILL_INVALIDATE)
    r.label("refill_line")
    pc = r.fill(4)
    program.mark(pc, MARK_REFETCH)
    r.fill_bytes(12)
    r.jmp("five_top")
    t = program.asm(page(7) + 0x800, MODE_64)
    t.label("refill_target")
    t.fill(3)
    t.jmp("refill_line")

    # five short conditional branches in one block, the fifth taken
    q = program.asm(page(8) + 0x100, MODE_64)
    q.label("five_top")
    q.fill(2)
    pc = q.jcc(JO, "five_block", wide=True)
    program.outcome(pc, [0, 0, 1])
    program.mark(pc, MARK_FIVE_REDIRECT)
    q.jmp("five_block")
    b = program.asm(page(9) + 0x010, MODE_64)
    b.label("five_block")
    for index in range(4):
        pc = b.jcc(JO, "five_skip%d" % index)
        program.outcome(pc, [0])
        b.label("five_skip%d" % index)
    pc = b.jcc(JNO, "five_target")
    program.outcome(pc, [1])
    program.flag(pc, FLAG_PROBE)
    program.mark(pc, MARK_FIVE_TAKEN)
    b.fill_bytes(20)
    # a short branch reaches another page only backwards, across its start
    e = program.asm(page(9) - 0x30, MODE_64)
    e.label("five_target")
    e.fill(3)
    pc = e.jcc(JNP, "five_top", wide=True)
    program.outcome(pc, [1] * 8 + [0])
    e.jmp("queue_top")

    # A short decode hold leaves entries queued, then a taken jump that
    # spans the first two blocks of the next page, read first in that page.
    g = program.asm(page(12) - 0x100, MODE_64)
    g.label("queue_top")
    for index in range(33):
        pc = g.fill(8)
        if index == 4:
            program.mark(pc, MARK_QUEUE_HOLD)
    g.fill(5)
    pc = g.jmp("queue_target")
    assert pc & 0xF == 13
    program.mark(pc, MARK_QUEUE_TAKEN)
    h = program.asm(page(13) + 0x040, MODE_64)
    h.label("queue_target")
    h.fill(2)
    pc = h.jcc(JNP, "queue_top", wide=True)
    program.outcome(pc, [1] * 9 + [0])
    h.jmp("stream")

    # Every other block holds three untaken short branches, 5.33 bytes an
    # instruction over the stream.
    s = program.asm(page(14), MODE_64)
    s.label("stream")
    starts = []
    for index in range(24):
        for branch in range(3):
            pc = s.jcc(JO, "stream%d_%d" % (index, branch))
            program.outcome(pc, [0])
            s.label("stream%d_%d" % (index, branch))
            starts.append(pc)
        s.fill(10)
        s.fill(8)
        s.fill(8)
    pc = s.jcc(JNP, "stream", wide=True)
    program.outcome(pc, [1, 0])
    program.flag(starts[6], FLAG_WINDOW_START, instance=2)
    program.flag(starts[63], FLAG_WINDOW_END, instance=2)
    end_here(program, s)
    return program


PROGRAMS = [workload, branches, misses, faults, resets, registers, lengths, predictor, offsets, review]


def main():
    directory = sys.argv[1] if len(sys.argv) > 1 else "tests/cases"
    os.makedirs(directory, exist_ok=True)
    for build in PROGRAMS:
        program = build()
        program.finish()
        trace = walk(program)
        write_case(program, trace, directory, COMMAND)
        print("%-10s %5d trace entries %4d instructions %2d pages" %
              (program.name, len(trace), len(program.starts), len(program.pages)))


if __name__ == "__main__":
    main()
