"""Warp-level replay of a case with the reconvergence stack of the specification.

The expected files come from the scalar executor alone. This replay only measures what a warp does:
the warp instructions it is sent, its stack depth and where it overflows. Its final memory must equal
the scalar executor's, which shows that a program's branches and SYNCs are structured as intended.
"""

from collections import Counter

import ossa
from ossa import BRA, EXIT, GenerationError, LD, ST, SYNC, THREADS

STACK_LIMIT = 8


class Entry:
    __slots__ = ('mask', 'pc', 'reconv')

    def __init__(self, mask, pc, reconv):
        self.mask = mask
        self.pc = pc
        self.reconv = reconv


class LaunchTrace:
    def __init__(self, launch):
        self.launch = launch
        self.instructions = 0
        self.mix = Counter()
        self.max_depth = 1
        self.overflow_pc = None
        self.branches = 0
        self.divergent = 0
        self.rows = Counter()
        self.same_bank = 0
        self.two_sources = 0
        self.lane_rows = 0
        self.memory_rows = 0


class WarpTrace:
    STEP_LIMIT = 100000

    def __init__(self, program, memory):
        self.program = program
        self.memory = list(memory)

    def run_launch(self, launch):
        record = LaunchTrace(launch)
        warp = launch.warp
        regs = [[0] * ossa.REGISTERS for _ in range(THREADS)]
        stack = [Entry(launch.mask, launch.pc, ossa.LAUNCH_RECONV)]
        for _ in range(self.STEP_LIMIT):
            top = stack[-1]
            pc = top.pc
            if pc not in self.program:
                raise GenerationError('warp %d reaches pc %d, which holds no instruction' % (warp, pc))
            inst = ossa.decode(self.program[pc])
            active = top.mask
            threads = [t for t in range(THREADS) if active >> t & 1]
            record.instructions += 1
            record.mix[ossa.kind(inst.op)] += 1
            self.count_rows(record, inst, active)

            if inst.op == BRA:
                record.branches += 1
                taken = 0
                for t in threads:
                    if regs[t][inst.a]:
                        taken |= 1 << t
                if taken in (0, active):
                    self.uniform_branch(stack, inst.target if taken else pc + 1, warp, pc)
                    continue
                record.divergent += 1
                not_taken = active & ~taken
                paths = [Entry(m, p, inst.reconv) for m, p in ((not_taken, pc + 1), (taken, inst.target))
                         if p != inst.reconv]
                nested = top.reconv == inst.reconv
                depth = len(stack) - nested + len(paths)
                if depth > STACK_LIMIT:
                    record.overflow_pc = pc
                    return record
                if nested:
                    self.pop(stack, warp, pc)
                    if not paths:
                        self.check_top(stack, warp, pc)
                else:
                    stack[-1] = Entry(active, inst.reconv, top.reconv)
                stack.extend(paths)
                record.max_depth = max(record.max_depth, len(stack))
                continue

            if inst.op == SYNC:
                if top.reconv == inst.reconv:
                    self.pop(stack, warp, pc)
                    self.check_top(stack, warp, pc)
                else:
                    top.pc = inst.reconv
                continue

            if inst.op == EXIT:
                for entry in stack:
                    entry.mask &= ~active
                while stack and not stack[-1].mask:
                    stack.pop()
                if not stack:
                    return record
                continue

            for t in threads:
                self.execute(inst, regs[t], warp, t)
            top.pc = pc + 1
        raise GenerationError('warp %d runs more than %d warp instructions' % (warp, self.STEP_LIMIT))

    def uniform_branch(self, stack, target, warp, pc):
        """A path that reaches its region's reconvergence PC has arrived, so its entry goes."""
        if target == stack[-1].reconv:
            self.pop(stack, warp, pc)
            self.check_top(stack, warp, pc)
        else:
            stack[-1].pc = target

    @staticmethod
    def pop(stack, warp, pc):
        if len(stack) == 1:
            raise GenerationError('warp %d pc %d pops the launch entry' % (warp, pc))
        stack.pop()

    @staticmethod
    def check_top(stack, warp, pc):
        if not stack[-1].mask:
            raise GenerationError('warp %d pc %d: a pop leaves an empty entry on top' % (warp, pc))

    def execute(self, inst, regs, warp, thread):
        op = inst.op
        if ossa.is_lane(op):
            regs[inst.dst] = ossa.lane_result(op, regs[inst.a], ossa.operand_b(inst, regs, warp, thread),
                                              regs[inst.c] if op == 0x00 else 0)
        elif op == LD:
            regs[inst.dst] = self.memory[regs[inst.a] >> 2]
        elif op == ST:
            self.memory[regs[inst.a] >> 2] = ossa.operand_b(inst, regs, warp, thread)
        else:
            raise GenerationError('opcode %#x is reserved' % op)

    @staticmethod
    def count_rows(record, inst, active):
        """Rows sent, and a rough count of dispatch-port cycles: a partial lane row costs two, and a
        lane instruction with two sources in one bank costs twice."""
        if inst.op in (ossa.SYNC, ossa.EXIT):
            return
        full = partial = 0
        for row in range(8):
            nibble = active >> (4 * row) & 15
            if nibble == 15:
                full += 1
            elif nibble:
                partial += 1
        record.rows['full'] += full
        record.rows['partial'] += partial
        sources = inst.sources()
        one_bank = False
        if len(sources) >= 2 and not inst.is_clear():
            record.two_sources += 1
            one_bank = len({s % 4 for s in sources}) < len(sources)
            record.same_bank += one_bank
        if ossa.is_lane(inst.op):
            record.lane_rows += (full + 2 * partial) * (2 if one_bank else 1)
        else:
            record.memory_rows += full + partial
