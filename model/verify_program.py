#!/usr/bin/env python3
# ===========================================================================
# verify_program.py  Verifier microcode, executor and program generator
# ===========================================================================

import argparse
import random
import sys

import p256

# ---------------------------------------------------------------------------
# Instruction set
# ---------------------------------------------------------------------------

# The instruction word holds op[23:20] and, for arithmetic, dst[19:14]
# (memory and slot), a[13:7] and b[6:0]. An operand is kind[6:5] and
# index[4:0].
OPCODES = {
    "mulp":   0x0,
    "muln":   0x1,
    "addp":   0x2,
    "subp":   0x3,
    "bits":   0x4,
    "mode":   0x5,
    "setk":   0x6,
    "jump":   0x7,
    "branch": 0x8,
    "loop":   0x9,
    "call":   0xA,
    "ret":    0xB,
    "end":    0xC,
}
ARITHMETIC = ("mulp", "muln", "addp", "subp")

KIND_VA      = 0
KIND_VB      = 1
KIND_CONST   = 2
KIND_ADDEND  = 3

CONDITIONS = {
    "inf":    0,
    "notinf": 1,
    "zero":   2,
    "corr":   3,
    "ebit0":  4,
    "sel0":   5,
    "sel3":   6,
}

R = 1 << 256
MASK32 = (1 << 32) - 1

# Operand constants, Montgomery form where it is used as such
CONSTANTS = {
    "ZERO": (0, 0),
    "ONE":  (1, 1),
    "R2P":  (2, R * R % p256.P),
    "R2N":  (3, R * R % p256.N),
    "GXM":  (4, p256.GX * R % p256.P),
    "GYM":  (5, p256.GY * R % p256.P),
    "ONEM": (6, R % p256.P),
    "NC":   (7, p256.N),
}

ADDENDS = {"AX": 0, "AY": 1, "AZ": 2}

# -n^-1 mod 2^32, the quotient factor of products modulo n
N_PRIME = (-pow(p256.N, -1, 1 << 32)) % (1 << 32)

# ---------------------------------------------------------------------------
# Program
# ---------------------------------------------------------------------------

# The ports write Qx, Qy and e into VA slots 0 to 2 and r and s into VB
# slots 0 and 1. Add and subtract take their operands from different
# memories, a constant or zero. The accumulator is x and z in VA, y in VB.
GLOBALS = {
    "qx":   ("A", 0),
    "qy":   ("A", 1),
    "e":    ("A", 2),
    "u1":   ("A", 3),
    "x":    ("A", 4),
    "z":    ("A", 5),
    "gqx":  ("A", 6),
    "gqy":  ("A", 7),
    "gqz":  ("A", 8),
    "gqz2": ("A", 9),
    "gqz3": ("A", 10),
    "sm":   ("A", 11),
    "wa":   ("A", 12),
    "qxm":  ("A", 13),
    "qym":  ("A", 14),
    "r":    ("B", 0),
    "s":    ("B", 1),
    "w":    ("B", 2),
    "u2":   ("B", 3),
    "y":    ("B", 4),
}
LOCAL_BASE = {"A": 15, "B": 5}

# Temporaries of each routine
LOCALS = {
    "double": {
        "be": "A", "t1": "A", "m": "A", "al": "A", "aa": "A", "t4": "A",
        "d": "B", "gm": "B", "t2": "B", "a2": "B", "b2": "B", "b4": "B",
        "b8": "B", "t3": "B", "gg": "B", "g2": "B", "g4": "B", "g8": "B",
    },
    "madd": {
        "s2": "A", "f": "A", "he": "A", "eee": "A", "ff": "A", "ft": "A",
        "zz": "B", "zzz": "B", "u2m": "B", "ee": "B", "i": "B", "i2": "B",
        "hi": "B", "t": "B", "v": "B",
    },
    "fadd": {
        "u1a": "A", "s2a": "A", "h": "A", "rr": "A", "r2": "A", "hhh": "A",
        "rt": "A",
        "zz": "B", "zzz": "B", "u2a": "B", "s1": "B", "hh": "B", "v": "B",
        "v2": "B", "t": "B", "vx": "B", "sh": "B",
    },
    "check": {
        "z2": "A", "xp": "A", "t": "B", "rn": "B",
    },
}

SOURCE = """
; inverse of s modulo n in Montgomery form, exponent n - 2
            muln   sm, s, R2N
            muln   w, sm, sm
            muln   w, w, sm
            setk   253
exp_loop:   muln   w, w, w
            branch ebit0, exp_next
            muln   w, w, sm
exp_next:   loop   exp_loop

; scalars, plain; w is copied beside r so that no product modulo n
; has both operands in one memory
            muln   u1, e, w
            addp   wa, w, ZERO
            muln   u2, r, wa

; key into Montgomery form, beside the key itself, which stays for the
; next message
            mulp   qxm, qx, R2P
            mulp   qym, qy, R2P

; G + Q from G by a mixed addition
            addp   x, GXM, ZERO
            addp   y, GYM, ZERO
            addp   z, ONEM, ZERO
            mode   2, 0
            call   madd
            addp   gqx, x, ZERO
            addp   gqy, y, ZERO
            addp   gqz, z, ZERO
            mulp   gqz2, gqz, gqz
            mulp   gqz3, gqz, gqz2
            mode   0, 1

; Shamir's trick, bit 255 first
            setk   255
shamir:     bits   u1, u2
            branch inf, add_step
            call   double
add_step:   branch sel0, next
            branch notinf, add_point
            addp   x, AX, ZERO
            addp   y, AY, ZERO
            addp   z, AZ, ZERO
            mode   0, 0
            jump   next
add_point:  branch sel3, full
            call   madd
            jump   next
full:       call   fadd
next:       loop   shamir

; x(R) = r or r + n, compared without an inversion
            branch inf, reject
.scope check
            mulp   z2, z, z
            branch zero, reject
            mulp   xp, x, ONE
            mulp   t, r, z2
            subp   t, t, xp
            branch zero, accept
            addp   rn, r, NC
            branch corr, reject
            mulp   t, rn, z2
            subp   t, t, xp
            branch zero, accept
reject:     end    0
accept:     end    1

; doubling, a = -3
.scope double
double:     mulp   d, z, z
            mulp   gm, y, y
            mulp   be, x, gm
            subp   t1, x, d
            addp   t2, x, d
            mulp   m, t1, t2
            addp   a2, m, m
            addp   al, a2, m
            mulp   aa, al, al
            addp   b2, be, be
            addp   b4, b2, b2
            addp   b8, b4, b4
            subp   x, aa, b8
            mulp   z, y, z
            addp   z, z, z
            subp   t3, b4, x
            mulp   t4, al, t3
            mulp   gg, gm, gm
            addp   g2, gg, gg
            addp   g4, g2, g2
            addp   g8, g4, g4
            subp   y, t4, g8
            ret

; mixed addition of the affine addend (AX, AY)
.scope madd
madd:       mulp   zz, z, z
            mulp   zzz, z, zz
            mulp   u2m, AX, zz
            mulp   s2, AY, zzz
            subp   he, u2m, x
            subp   f, s2, y
            mulp   ee, he, he
            mulp   eee, ee, he
            mulp   i, x, ee
            mulp   z, z, he
            addp   i2, i, i
            addp   hi, eee, i2
            mulp   ff, f, f
            subp   x, ff, hi
            subp   t, i, x
            mulp   ft, f, t
            mulp   v, y, eee
            subp   y, ft, v
            ret

; full addition of G + Q, its Z^2 and Z^3 precomputed
.scope fadd
fadd:       mulp   zz, z, z
            mulp   zzz, z, zz
            mulp   u1a, x, gqz2
            mulp   u2a, gqx, zz
            mulp   s1, y, gqz3
            mulp   s2a, gqy, zzz
            subp   h, u2a, u1a
            subp   rr, s2a, s1
            mulp   hh, h, h
            mulp   hhh, h, hh
            mulp   v, u1a, hh
            mulp   r2, rr, rr
            addp   v2, v, v
            addp   t, hhh, v2
            subp   x, r2, t
            subp   vx, v, x
            mulp   rt, rr, vx
            mulp   sh, s1, hhh
            subp   y, rt, sh
            mulp   z, z, gqz
            mulp   z, z, h
            ret
"""

# ---------------------------------------------------------------------------
# Assembler
# ---------------------------------------------------------------------------


class ProgramError(Exception):
    pass


# Slots that the key and signature ports write
PORT_SLOTS = {"qx": ("A", 0), "qy": ("A", 1), "e": ("A", 2),
              "r": ("B", 0), "s": ("B", 1)}


def slot_map():
    for name, place in PORT_SLOTS.items():
        if GLOBALS[name] != place:
            raise ProgramError(f"{name} must stay in {place}")
    slots = {}
    for name, (memory, slot) in GLOBALS.items():
        slots[(None, name)] = (memory, slot)
    for scope, names in LOCALS.items():
        count = dict(LOCAL_BASE)
        for name, memory in names.items():
            slots[(scope, name)] = (memory, count[memory])
            count[memory] += 1
    for memory in "AB":
        used = [slot for (_, (m, slot)) in slots.items() if m == memory]
        if max(used) > 31:
            raise ProgramError(f"memory {memory} needs {max(used) + 1} slots")
    return slots


def parse():
    lines = []
    scope = None
    for number, text in enumerate(SOURCE.splitlines(), 1):
        text = text.split(";")[0].rstrip()
        if not text.strip():
            continue
        if text.strip().startswith(".scope"):
            scope = text.split()[1]
            continue
        label = None
        if not text[0].isspace():
            label, text = text.split(":", 1)
        words = text.replace(",", " ").split()
        lines.append((number, scope, label, words))
    return lines


def encode_operand(token, scope, slots):
    if token in CONSTANTS:
        return (KIND_CONST << 5) | CONSTANTS[token][0]
    if token in ADDENDS:
        return (KIND_ADDEND << 5) | ADDENDS[token]
    key = (scope, token) if (scope, token) in slots else (None, token)
    if key not in slots:
        raise ProgramError(f"unknown operand {token}")
    memory, slot = slots[key]
    return ((KIND_VA if memory == "A" else KIND_VB) << 5) | slot


def check_locals(lines):
    """Each routine writes its temporaries before it reads them, since the
    routines share their slots."""
    written = set()
    scope = None
    for number, line_scope, _, fields in lines:
        if line_scope != scope:
            scope = line_scope
            written = set()
        if scope is None or fields[0] not in ARITHMETIC:
            continue
        for name in fields[2:]:
            if name in LOCALS[scope] and name not in written:
                raise ProgramError(f"line {number}: {name} read before "
                                   f"it is written")
        written.add(fields[1])


def assemble():
    slots = slot_map()
    lines = parse()
    check_locals(lines)
    labels = {}
    for address, (_, _, label, _) in enumerate(lines):
        if label:
            labels[label] = address
    words = []
    listing = []
    for address, (number, scope, label, fields) in enumerate(lines):
        op = fields[0]
        args = fields[1:]
        word = OPCODES[op] << 20
        if op in ARITHMETIC:
            destination = encode_operand(args[0], scope, slots)
            if destination >> 6:
                raise ProgramError(f"line {number}: destination {args[0]}")
            word |= destination << 14
            word |= encode_operand(args[1], scope, slots) << 7
            word |= encode_operand(args[2], scope, slots)
        elif op == "bits":
            word |= encode_operand(args[0], scope, slots) << 7
            word |= encode_operand(args[1], scope, slots)
        elif op == "mode":
            word |= (int(args[1]) << 2) | int(args[0])
        elif op == "setk":
            word |= int(args[0])
        elif op in ("jump", "loop", "call"):
            word |= labels[args[0]]
        elif op == "branch":
            word |= (CONDITIONS[args[0]] << 8) | labels[args[1]]
        elif op == "end":
            word |= int(args[0])
        words.append(word)
        listing.append((address, label, " ".join(fields)))
    if len(words) > 256:
        raise ProgramError("program longer than 256 words")
    return words, labels, listing

# ---------------------------------------------------------------------------
# Word-level multiplier, as the accumulator computes it
# ---------------------------------------------------------------------------

P_WORDS = [(p256.P >> (32 * j)) & MASK32 for j in range(8)]
N_WORDS = [(p256.N >> (32 * j)) & MASK32 for j in range(8)]

# Reduction term of a product modulo p, in multiples of q per word:
# p = 2^256 - 2^224 + 2^192 + 2^96 - 1
P_TERMS = [0, 0, 0, 1, 0, 0, 1, -1]

CARRY_BITS = 35


def words_of(value):
    return [(value >> (32 * j)) & MASK32 for j in range(8)]


def value_of(words):
    return sum(word << (32 * j) for j, word in enumerate(words))


def check_carry(carry):
    if not -(1 << (CARRY_BITS - 1)) <= carry < (1 << (CARRY_BITS - 1)):
        raise ProgramError(f"carry {carry:#x} out of range")
    return carry


def mont_mul_words(a, b, modulus):
    """Row by row as the hardware does it, with the width of every register
    checked. The result is t before the final subtraction."""
    a_words = words_of(a)
    b_words = words_of(b)
    t = [0] * 10
    for i in range(8):
        if modulus == p256.P:
            carry = 0
            q = 0
            for j in range(8):
                total = t[j] + a_words[j] * b_words[i] + carry
                if j == 0:
                    q = total & MASK32
                else:
                    total += P_TERMS[j] * q
                    t[j - 1] = total & MASK32
                carry = check_carry(total >> 32)
            top = t[8] + carry + q
            t[7] = top & MASK32
            t[8] = top >> 32
            if not 0 <= t[8] <= 1:
                raise ProgramError("top word out of range")
        else:
            carry = 0
            for j in range(8):
                total = t[j] + a_words[j] * b_words[i] + carry
                t[j] = total & MASK32
                carry = check_carry(total >> 32)
            top = t[8] + carry
            t[8] = top & MASK32
            t[9] = top >> 32
            if not 0 <= t[9] <= 3:
                raise ProgramError("pass one top out of range")
            q = (t[0] * N_PRIME) & MASK32
            carry = 0
            for j in range(8):
                total = t[j] + q * N_WORDS[j] + carry
                if j == 0:
                    if total & MASK32:
                        raise ProgramError("quotient does not clear word 0")
                else:
                    t[j - 1] = total & MASK32
                carry = check_carry(total >> 32)
            top = t[8] + carry + (t[9] << 32)
            t[7] = top & MASK32
            t[8] = top >> 32
            t[9] = 0
    result = value_of(t[:8]) + (t[8] << 256)
    if result != a * b * pow(R, -1, modulus) % modulus and \
            result - modulus != a * b * pow(R, -1, modulus) % modulus:
        raise ProgramError("word-level product differs")
    return result

# ---------------------------------------------------------------------------
# Executor
# ---------------------------------------------------------------------------

# Cycles of each instruction from its start to the start of the next, as
# the sequencer runs them. A product whose operands share a memory reads b
# alone ahead of each row modulo p (a square too), ahead of row 0 modulo n
# (not a square).
CYCLES = {
    "mulp":       78,
    "mulp_same":  86,
    "muln":       150,
    "muln_same":  151,
    "add":        18,
    "bits":       4,
    "other":      1,
}


class Machine:
    def __init__(self, words, exact=False):
        self.words = words
        self.exact = exact
        self.va = [None] * 256
        self.vb = [None] * 256
        self.counts = {"mulp": 0, "muln": 0, "add": 0, "same": 0,
                       "control": 0}
        self.cycles = 1
        self.product_cycles = 0
        self.steps = 0

    # Port writes, word 0 most significant
    def load_key(self, qx, qy):
        for index, value in enumerate((qx, qy)):
            self.va[8 * index:8 * index + 8] = words_of(value)

    def load_message(self, e, r, s):
        self.va[16:24] = words_of(e)
        for index, value in enumerate((r, s)):
            self.vb[8 * index:8 * index + 8] = words_of(value)

    def load_inputs(self, qx, qy, e, r, s):
        self.load_key(qx, qy)
        self.load_message(e, r, s)

    def resolve(self, operand, sel):
        kind = operand >> 5
        index = operand & 31
        if kind == KIND_ADDEND:
            if sel == 0:
                raise ProgramError("addend used with no addend selected")
            table = {
                1: [("const", 4), ("const", 5), ("const", 6)],
                2: [("A", GLOBALS["qxm"][1]), ("A", GLOBALS["qym"][1]),
                    ("const", 6)],
                3: [("A", GLOBALS["gqx"][1]), ("A", GLOBALS["gqy"][1]),
                    ("A", GLOBALS["gqz"][1])],
            }
            return table[sel][index]
        if kind == KIND_CONST:
            return ("zero", 0) if index == 0 else ("const", index)
        return ("A" if kind == KIND_VA else "B", index)

    def read(self, source):
        kind, index = source
        if kind == "zero":
            return 0
        if kind == "const":
            for _, (number, value) in CONSTANTS.items():
                if number == index:
                    return value
        memory = self.va if kind == "A" else self.vb
        words = memory[8 * index:8 * index + 8]
        if None in words:
            raise ProgramError(f"read of unwritten slot {source}")
        return value_of(words)

    def write(self, memory, slot, value):
        target = self.va if memory == "A" else self.vb
        target[8 * slot:8 * slot + 8] = words_of(value)

    def run(self, limit=200000):
        pc = 0
        k = 0
        sel = 0
        inf = False
        zero = False
        corr = False
        ret = 0
        bit_pair = 0
        while True:
            self.steps += 1
            if self.steps > limit:
                raise ProgramError("program does not end")
            word = self.words[pc]
            op = word >> 20
            name = [n for n, c in OPCODES.items() if c == op][0]
            target = word & 0xFF
            next_pc = pc + 1
            if name in ARITHMETIC:
                destination = (word >> 14) & 63
                a_source = self.resolve((word >> 7) & 127, sel)
                b_source = self.resolve(word & 127, sel)
                a = self.read(a_source)
                b = self.read(b_source)
                modulus = p256.N if name == "muln" else p256.P
                if name in ("mulp", "muln"):
                    if a_source[0] == "const" and b_source[0] == "const":
                        raise ProgramError("two constants in a product")
                    if b >= modulus and a >= modulus:
                        raise ProgramError("product of unreduced operands")
                    if self.exact:
                        t = mont_mul_words(a, b, modulus)
                    else:
                        t = a * b * pow(R, -1, modulus) % modulus
                    corr = t >= modulus
                    result = t - modulus if corr else t
                    self.counts[name] += 1
                    same = a_source[0] in "AB" and a_source[0] == b_source[0]
                    if name == "muln":
                        same = same and a_source != b_source
                    if same:
                        self.counts["same"] += 1
                        cycles = CYCLES[name + "_same"]
                    else:
                        cycles = CYCLES[name]
                    self.cycles += cycles
                    self.product_cycles += cycles
                else:
                    if a_source[0] in "AB" and a_source[0] == b_source[0] \
                            and a_source != b_source:
                        raise ProgramError(
                            f"pc {pc}: add operands in one memory")
                    if a_source[0] == "const" and b_source[0] == "const":
                        raise ProgramError("two constants in an addition")
                    if a >= modulus or b >= modulus:
                        raise ProgramError(f"pc {pc}: unreduced addend")
                    if name == "addp":
                        total = a + b
                        corr = total >= modulus
                        result = total - modulus if corr else total
                    else:
                        total = a - b
                        corr = total < 0
                        result = total + modulus if corr else total
                    self.counts["add"] += 1
                    self.cycles += CYCLES["add"]
                zero = result == 0
                self.write("A" if destination < 32 else "B",
                           destination & 31, result)
            else:
                self.counts["control"] += 1
                if name == "bits":
                    first = self.resolve((word >> 7) & 127, sel)
                    second = self.resolve(word & 127, sel)
                    bit_pair = ((self.read(second) >> k) & 1) << 1
                    bit_pair |= (self.read(first) >> k) & 1
                    sel = bit_pair
                    self.cycles += CYCLES["bits"]
                else:
                    self.cycles += CYCLES["other"]
                if name == "mode":
                    sel = word & 3
                    inf = bool((word >> 2) & 1)
                elif name == "setk":
                    k = word & 0xFF
                elif name == "jump":
                    next_pc = target
                elif name == "branch":
                    condition = (word >> 8) & 7
                    exponent_bit = ((p256.N - 2) >> k) & 1
                    taken = [inf, not inf, zero, corr, exponent_bit == 0,
                             sel == 0, sel == 3][condition]
                    if taken:
                        next_pc = target
                elif name == "loop":
                    if k != 0:
                        k -= 1
                        next_pc = target
                elif name == "call":
                    ret = pc + 1
                    next_pc = target
                elif name == "ret":
                    next_pc = ret
                elif name == "end":
                    return bool(word & 1)
            pc = next_pc


def run(qx, qy, e, r, s, exact=False):
    words, _, _ = assemble()
    machine = Machine(words, exact)
    machine.load_inputs(qx, qy, e, r, s)
    return machine.run(), machine

# ---------------------------------------------------------------------------
# Cases
# ---------------------------------------------------------------------------


def signature_for_scalars(d, u1, u2):
    """A valid signature whose verify uses the given u1 and u2."""
    q = p256.public_key(d)
    point = p256.add(p256.mul(u1, p256.G), p256.mul(u2, q))
    r = point[0] % p256.N
    s = r * pow(u2, -1, p256.N) % p256.N
    e = u1 * s % p256.N
    return q[0], q[1], e, r, s


def high_x_case(generator):
    """A valid signature whose sum has n <= x < p, so that r = x - n."""
    while True:
        x = generator.randrange(p256.N, p256.P)
        y_squared = (x ** 3 + p256.A * x + p256.B) % p256.P
        y = pow(y_squared, (p256.P + 1) // 4, p256.P)
        if y * y % p256.P == y_squared:
            break
    u1 = generator.randrange(1, p256.N)
    u2 = generator.randrange(1, p256.N)
    partial = p256.add((x, y), p256.negate(p256.mul(u1, p256.G)))
    q = p256.mul(pow(u2, -1, p256.N), partial)
    r = x - p256.N
    s = r * pow(u2, -1, p256.N) % p256.N
    e = u1 * s % p256.N
    return q[0], q[1], e, r, s


def infinity_case(generator):
    """A signature for which u1 G + u2 Q is the point at infinity."""
    u1 = generator.randrange(1, p256.N)
    u2 = generator.randrange(1, p256.N)
    q = p256.mul((-u1 * pow(u2, -1, p256.N)) % p256.N, p256.G)
    r = generator.randrange(1, p256.N)
    s = r * pow(u2, -1, p256.N) % p256.N
    e = u1 * s % p256.N
    return q[0], q[1], e, r, s


def above_n_case(generator):
    """A valid signature presented with its digest plus n."""
    d = generator.randrange(1, p256.N)
    k = generator.randrange(1, p256.N)
    e = generator.randrange((1 << 256) - p256.N)
    qx, qy = p256.public_key(d)
    r, s = p256.sign(d, e, k)
    return qx, qy, e + p256.N, r, s


# All ones but bit 224, the densest scalar below n
DENSE = ((1 << 256) - 1) ^ (1 << 224)


def random_case(generator, valid=True):
    d = generator.randrange(1, p256.N)
    k = generator.randrange(1, p256.N)
    e = generator.getrandbits(256)
    qx, qy = p256.public_key(d)
    r, s = p256.sign(d, e, k)
    if not valid:
        e ^= 1 << generator.randrange(256)
    return qx, qy, e, r, s


def check(count, seed, exact):
    generator = random.Random(seed)
    cases = []
    for message, _, r, s in p256.RFC6979_SIGNATURES:
        e = p256.digest(message)
        cases.append((p256.RFC6979_UX, p256.RFC6979_UY, e, r, s))
        cases.append((p256.RFC6979_UX, p256.RFC6979_UY, e, r,
                      (s * 3) % p256.N))
    for index in range(count):
        cases.append(random_case(generator, valid=index % 2 == 0))
    cases.append(signature_for_scalars(7, DENSE, DENSE))
    cases.append(signature_for_scalars(11, 1, 1 << 200))
    high = high_x_case(generator)
    cases.append(high)
    cases.append(high[:3] + (high[3] + 1,) + high[4:])
    cases.append(infinity_case(generator))
    cases.append(above_n_case(generator))
    failures = 0
    for case in cases:
        expected = p256.verify(*case)
        result, _ = run(*case, exact=exact)
        if result != expected:
            failures += 1
            print(f"MISMATCH {[hex(v) for v in case]} "
                  f"program {result} model {expected}")

    # The key is written once and serves every message after it
    words, _, _ = assemble()
    machine = Machine(words, exact)
    d = generator.randrange(1, p256.N)
    qx, qy = p256.public_key(d)
    machine.load_key(qx, qy)
    for index in range(4):
        e = generator.getrandbits(256)
        r, s = p256.sign(d, e, generator.randrange(1, p256.N))
        if index == 2:
            e ^= 1
        machine.load_message(e, r, s)
        machine.cycles = 1
        machine.steps = 0
        expected = p256.verify(qx, qy, e, r, s)
        if machine.run() != expected:
            failures += 1
            print(f"MISMATCH on message {index} under one key")
    return len(cases) + 4, failures

# ---------------------------------------------------------------------------
# Operation counts
# ---------------------------------------------------------------------------


PASS_CYCLES = 20460


def report(samples=8):
    generator = random.Random(2)
    rows = []
    machines = []
    for _ in range(samples):
        result, machine = run(*random_case(generator))
        assert result
        machines.append(machine)
    keys = ("mulp", "muln", "add", "same", "control")
    mean = {key: sum(m.counts[key] for m in machines) / samples
            for key in keys}
    mean_cycles = sum(m.cycles for m in machines) / samples
    rows.append((f"typical ({samples})", mean, mean_cycles))
    result, worst = run(*signature_for_scalars(7, DENSE, DENSE))
    assert result
    rows.append(("worst", worst.counts, worst.cycles))
    print(f"{'Case':13s} {'mod p':>7s} {'mod n':>7s} {'add/sub':>8s} "
          f"{'one mem':>8s} {'control':>8s} {'cycles':>9s} {'with pass':>10s}")
    for name, count, cycles in rows:
        print(f"{name:13s} {count['mulp']:7.0f} {count['muln']:7.0f} "
              f"{count['add']:8.0f} {count['same']:8.0f} "
              f"{count['control']:8.0f} {cycles:9.0f} "
              f"{cycles + PASS_CYCLES:10.0f}")


# ---------------------------------------------------------------------------
# Generated include
# ---------------------------------------------------------------------------

RULE = "// " + "=" * 75


def write_include(path):
    words, labels, listing = assemble()
    slots = slot_map()
    lines = [
        RULE,
        "// kw_verifier_program.svh  Verifier program, generated by "
        "verify_program.py",
        RULE,
        "",
        "// Written by model/verify_program.py from its program source.",
        "// Edit that source and run it with --write, never this file.",
        "",
        "// Slots of the addend operands",
    ]
    for name in ("qxm", "qym", "gqx", "gqy", "gqz"):
        memory, slot = slots[(None, name)]
        lines.append(f"localparam logic [4:0] SLOT_{name.upper():5s}= "
                     f"5'd{slot};")
    lines += ["", "// Constants that the addends resolve to"]
    for name in ("GXM", "GYM", "ONEM"):
        lines.append(f"localparam logic [4:0] CONSTANT_{name:5s}= "
                     f"5'd{CONSTANTS[name][0]};")
    lines += [
        "",
        "// Exponent of the inverse modulo n",
        f"localparam logic [255:0] INVERSE_EXPONENT = "
        f"256'h{p256.N - 2:064x};",
        "",
        "function automatic logic [23:0] program_word(input logic [7:0] "
        "address);",
        "  case (address)",
    ]
    for (address, label, text), word in zip(listing, words):
        note = f"{label}: {text}" if label else text
        lines.append(f"    8'd{address:<3d}: program_word = 24'h{word:06x};"
                     f"  // {note}")
    lines += [
        "    default: program_word = 24'h000000;",
        "  endcase",
        "endfunction",
        "",
        "function automatic logic [31:0] constant_word(input logic [5:0] "
        "address);",
        "  case (address)",
    ]
    for name, (number, value) in CONSTANTS.items():
        if number == 0:
            continue
        for word in range(8):
            address = number * 8 + word
            lines.append(f"    6'd{address:<2d}: constant_word = "
                         f"32'h{words_of(value)[word]:08x};"
                         f"  // {name} word {word}")
    lines += [
        "    default: constant_word = 32'h00000000;",
        "  endcase",
        "endfunction",
        "",
    ]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))

# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cases", type=int, default=12)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--exact", action="store_true",
                        help="run every product word by word")
    parser.add_argument("--write", metavar="SVH")
    parser.add_argument("--listing", action="store_true")
    args = parser.parse_args()

    words, labels, listing = assemble()
    if args.listing:
        for (address, label, text), word in zip(listing, words):
            print(f"{address:3d} {word:06x} {label or '':12s} {text}")
    print(f"program: {len(words)} words")

    total, failures = check(args.cases, args.seed, args.exact)
    print(f"executor against p256.verify: {total - failures} passed, "
          f"{failures} failed")
    report()
    if args.write:
        write_include(args.write)
        print(f"wrote {args.write}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
