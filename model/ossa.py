"""Ossa-SIMT instruction set: encoding, an assembler and the scalar reference executor."""

from functools import lru_cache

import fp32

MEMORY_WORDS = 16384
PROGRAM_WORDS = 4096
REGISTERS = 32
THREADS = 32
WARPS = 8
LAUNCH_RECONV = 0xFFFF
MASK32 = 0xFFFFFFFF
ALL_THREADS = 0xFFFFFFFF

OPCODES = {
    'ffma': 0x00, 'fmul': 0x01, 'fadd': 0x02,
    'iadd': 0x08, 'isub': 0x09, 'and': 0x0A, 'or': 0x0B, 'xor': 0x0C,
    'shl': 0x0D, 'shr': 0x0E, 'sar': 0x0F,
    'seq': 0x10, 'sne': 0x11, 'slt': 0x12, 'sle': 0x13, 'sltu': 0x14, 'sleu': 0x15,
    'min': 0x18, 'max': 0x19, 'minu': 0x1A, 'maxu': 0x1B,
    'ld': 0x20, 'st': 0x21, 'bra': 0x30, 'sync': 0x31, 'exit': 0x32,
}
NAMES = {code: name for name, code in OPCODES.items()}
LD, ST, BRA, SYNC, EXIT = 0x20, 0x21, 0x30, 0x31, 0x32
AND = 0x0A


class GenerationError(Exception):
    """A program breaks a rule of the test cases, so its expected results would depend on timing."""


def is_lane(op):
    return 0 <= op <= 0x1F


def kind(op):
    """Instruction class for mix statistics."""
    if op in (0x00, 0x01, 0x02):
        return NAMES[op]
    if is_lane(op):
        return 'int' if op in fp32.INTEGER_OPS else 'reserved'
    return NAMES.get(op, 'unknown')


# encoding

def encode(op, pc, dst=0, a=0, b=0, c=0, mode=0, imm=0):
    for name, field, width in (('pc', pc, 16), ('dst', dst, 5), ('src_a', a, 5), ('src_b', b, 5),
                               ('src_c', c, 5), ('b_mode', mode, 2)):
        if not 0 <= field < 1 << width:
            raise GenerationError('%s %d does not fit its field' % (name, field))
    if not -0x8000 <= imm <= 0xFFFF:
        raise GenerationError('immediate %d does not fit 16 bits' % imm)
    return ((op << 58) | (pc << 42) | (dst << 37) | (a << 32) | (b << 27) | (c << 22)
            | (mode << 20) | (imm & 0xFFFF))


def encode_branch(pc, cond, target, reconv):
    return (BRA << 58) | (pc << 42) | (cond << 32) | ((target & 0xFFFF) << 16) | (reconv & 0xFFFF)


def encode_sync(pc, reconv):
    return (SYNC << 58) | (pc << 42) | (reconv & 0xFFFF)


class Instruction:
    __slots__ = ('op', 'pc', 'dst', 'a', 'b', 'c', 'mode', 'imm', 'target', 'reconv')

    def __init__(self, word):
        self.op = (word >> 58) & 0x3F
        self.pc = (word >> 42) & 0xFFFF
        self.dst = (word >> 37) & 31
        self.a = (word >> 32) & 31
        self.b = (word >> 27) & 31
        self.c = (word >> 22) & 31
        self.mode = (word >> 20) & 3
        imm = word & 0xFFFF
        self.imm = imm - 0x10000 if imm & 0x8000 else imm
        self.target = (word >> 16) & 0xFFFF
        self.reconv = word & 0xFFFF

    def sources(self):
        """Registers the instruction reads, as the specification's table lists them."""
        op = self.op
        if op == BRA or op == LD:
            return (self.a,)
        if op in (SYNC, EXIT):
            return ()
        reads = [self.a]
        if self.mode == 0:
            reads.append(self.b)
        if op == 0x00 or (is_lane(op) and op not in fp32.INTEGER_OPS and op not in fp32.FLOAT_OPS):
            # reserved lane opcodes are held to all three sources to be safe
            reads.append(self.c)
        return tuple(reads)

    def writes(self):
        return self.op == LD or is_lane(self.op)

    def is_clear(self):
        """AND with immediate zero: a result of 0 that does not depend on operand A."""
        return self.op == AND and self.mode == 1 and self.imm == 0


@lru_cache(maxsize=None)
def decode(word):
    return Instruction(word)


# assembler

class Imm:
    __slots__ = ('value', 'mode')

    def __init__(self, value, mode):
        self.value = value
        self.mode = mode


def imm(value):
    """Operand B: the sign-extended immediate."""
    return Imm(value, 1)


def tid(value=0):
    """Operand B: immediate plus thread index."""
    return Imm(value, 2)


def gid(value=0):
    """Operand B: immediate plus 32 x warp plus thread index."""
    return Imm(value, 3)


class Assembler:
    """Lays instructions at consecutive word PCs from an origin. Branch PCs may be labels."""

    def __init__(self, origin=0):
        self.origin = origin
        self.items = []
        self.junk = []
        self.labels = {}
        self.count = 0

    def here(self):
        return self.origin + len(self.items)

    def add_junk(self, bits):
        """OR bits into unused fields of the last instruction; the caller picks only unused fields."""
        self.junk.extend([0] * (len(self.items) - len(self.junk)))
        self.junk[-1] |= bits

    def label(self, name):
        if name in self.labels:
            raise GenerationError('label %s defined twice' % name)
        self.labels[name] = self.here()
        return name

    def fresh(self, stem='L'):
        """A new unique label name (not yet placed)."""
        self.count += 1
        return '%s%d' % (stem, self.count)

    def lane(self, op, dst, a, b, c=0):
        if isinstance(op, str):
            op = OPCODES[op]
        if isinstance(b, Imm):
            self.items.append(('op', op, dst, a, 0, c, b.mode, b.value))
        else:
            self.items.append(('op', op, dst, a, b, c, 0, 0))

    def raw(self, op, dst=0, a=0, b=0, c=0, mode=0, immediate=0):
        """An instruction with every field given, unused ones included."""
        self.items.append(('op', op, dst, a, b, c, mode, immediate))

    def ffma(self, d, a, b, c):
        self.lane(0x00, d, a, b, c)

    def ld(self, d, a):
        self.items.append(('op', LD, d, a, 0, 0, 0, 0))

    def st(self, a, b):
        if isinstance(b, Imm):
            self.items.append(('op', ST, 0, a, 0, 0, b.mode, b.value))
        else:
            self.items.append(('op', ST, 0, a, b, 0, 0, 0))

    def bra(self, cond, target, reconv):
        self.items.append(('bra', cond, target, reconv))

    def sync(self, reconv):
        self.items.append(('sync', reconv))

    def exit(self):
        self.items.append(('op', EXIT, 0, 0, 0, 0, 0, 0))

    def clear(self, d):
        """d = 0 without depending on its old contents."""
        self.lane(AND, d, d, imm(0))

    def resolve(self, where):
        if isinstance(where, str):
            if where not in self.labels:
                raise GenerationError('label %s is never placed' % where)
            return self.labels[where]
        return where

    def words(self):
        program = {}
        self.junk.extend([0] * (len(self.items) - len(self.junk)))
        for offset, item in enumerate(self.items):
            pc = self.origin + offset
            if item[0] == 'op':
                _, op, dst, a, b, c, mode, immediate = item
                program[pc] = encode(op, pc, dst, a, b, c, mode, immediate)
            elif item[0] == 'bra':
                _, cond, target, reconv = item
                program[pc] = encode_branch(pc, cond, self.resolve(target), self.resolve(reconv))
            else:
                program[pc] = encode_sync(pc, self.resolve(item[1]))
            program[pc] |= self.junk[offset]
        return program


def _lane_method(name, code):
    def method(self, d, a, b):
        self.lane(code, d, a, b)
    method.__name__ = name
    return method


for _name, _code in OPCODES.items():
    if _code in fp32.INTEGER_OPS or _code in (0x01, 0x02):
        setattr(Assembler, _name + ('_' if _name in ('and', 'or', 'min', 'max') else ''),
                _lane_method(_name, _code))


def merge(*assemblers):
    """One program from several assemblers, refusing overlaps."""
    program = {}
    for assembler in assemblers:
        for pc, word in assembler.words().items():
            if pc in program:
                raise GenerationError('program word %d placed twice' % pc)
            if pc >= PROGRAM_WORDS:
                raise GenerationError('program word %d is beyond the program memory' % pc)
            program[pc] = word
    return program


# instruction semantics common to both executors

@lru_cache(maxsize=1 << 16)
def lane_result(op, a, b, c):
    return fp32.lane(op, a, b, c)


def operand_b(inst, regs, warp, thread):
    if inst.mode == 0:
        return regs[inst.b]
    value = inst.imm & MASK32
    if inst.mode == 2:
        value += thread
    elif inst.mode == 3:
        value += 32 * warp + thread
    return value & MASK32


def word_index(address, where):
    if address >= 0x10000:
        raise GenerationError('%s: address %#x is outside the data memory' % (where, address))
    if address & 3:
        raise GenerationError('%s: address %#x is not aligned' % (where, address))
    return address >> 2


# scalar executor

class Launch:
    def __init__(self, warp, pc, mask, fence=None):
        if not 0 <= warp < WARPS:
            raise GenerationError('warp %d does not exist' % warp)
        if not mask:
            raise GenerationError('launch mask of warp %d is zero' % warp)
        self.warp = warp
        self.pc = pc
        self.mask = mask & MASK32
        self.fence = fence


class Machine:
    """Runs every thread of a launch as a scalar program and checks the case rules.

    A launch may name a fence PC: its threads stop when they reach it. This models a warp that stops
    on a stack overflow past the fence, and every thread must reach the fence along one path.
    """

    STEP_LIMIT = 200000

    def __init__(self, program, memory):
        self.program = program
        self.memory = list(memory)
        self.writer = {}
        self.readers = {}
        self.thread_steps = 0
        self.launch_number = 0

    def fetch(self, pc, where):
        if pc not in self.program:
            raise GenerationError('%s: reached pc %d, which holds no instruction' % (where, pc))
        inst = decode(self.program[pc])
        if inst.pc != pc:
            raise GenerationError('program word %d carries pc %d' % (pc, inst.pc))
        return inst

    def run_launch(self, launch):
        self.launch_number += 1
        paths = {}
        for thread in range(THREADS):
            if launch.mask >> thread & 1:
                paths[thread] = self.run_thread(launch, thread)
        if launch.fence is not None:
            reached = set(paths.values())
            if len(reached) != 1 or None in reached:
                raise GenerationError('launch %d of warp %d: threads reach the fence %d along different paths'
                                      % (self.launch_number, launch.warp, launch.fence))

    def run_thread(self, launch, thread):
        warp = launch.warp
        identity = (warp, thread)
        regs = [None] * REGISTERS
        pc = launch.pc
        trace = []
        for _ in range(self.STEP_LIMIT):
            if pc == launch.fence:
                return tuple(trace)
            where = 'warp %d thread %d pc %d' % (warp, thread, pc)
            inst = self.fetch(pc, where)
            trace.append(pc)
            self.thread_steps += 1
            op = inst.op
            if op == EXIT:
                return None
            if op == SYNC:
                pc = inst.reconv
                continue
            if inst.is_clear():
                regs[inst.dst] = 0
                pc += 1
                continue
            for source in inst.sources():
                if regs[source] is None:
                    raise GenerationError('%s: r%d is read before it is written' % (where, source))
            if op == BRA:
                pc = inst.target if regs[inst.a] else pc + 1
                continue
            if is_lane(op):
                regs[inst.dst] = lane_result(op, regs[inst.a], operand_b(inst, regs, warp, thread),
                                             regs[inst.c] if op == 0x00 else 0)
            elif op == LD:
                index = word_index(regs[inst.a], where)
                self.readers.setdefault(index, {}).setdefault(identity, where)
                owner = self.writer.get(index)
                if owner is not None and owner[0] != identity:
                    raise GenerationError('%s: reads word %#x, which %s wrote'
                                          % (where, index * 4, owner[1]))
                regs[inst.dst] = self.memory[index]
            elif op == ST:
                index = word_index(regs[inst.a], where)
                owner = self.writer.get(index)
                if owner is not None and owner[0] != identity:
                    same = ' (two threads of one store)' if owner[2] == (self.launch_number, pc) else ''
                    raise GenerationError('%s: writes word %#x, which %s wrote too%s'
                                          % (where, index * 4, owner[1], same))
                for reader, place in self.readers.get(index, {}).items():
                    if reader != identity:
                        raise GenerationError('%s: writes word %#x, which %s read'
                                              % (where, index * 4, place))
                self.writer[index] = (identity, where, (self.launch_number, pc))
                self.memory[index] = operand_b(inst, regs, warp, thread)
            else:
                raise GenerationError('%s: opcode %#x is reserved' % (where, op))
            pc += 1
        raise GenerationError('warp %d thread %d runs more than %d steps' % (warp, thread, self.STEP_LIMIT))

    def written_words(self):
        return set(self.writer)

    def read_words(self):
        return set(self.readers)


def run_case(program, memory, launches):
    """Expected memory and status words for a list of launches."""
    machine = Machine(program, memory)
    stopped = set()
    completions = 0
    for launch in launches:
        if launch.warp in stopped:
            raise GenerationError('warp %d is launched again after it stopped' % launch.warp)
        machine.run_launch(launch)
        if launch.fence is None:
            completions += 1
        else:
            stopped.add(launch.warp)
    errors = 0
    for warp in stopped:
        errors |= 1 << warp
    return machine, errors, completions
