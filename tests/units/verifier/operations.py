#!/usr/bin/env python3
# ===========================================================================
# operations.py  Operation cases for the multiplier unit bench
# ===========================================================================

import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "..",
                                "model"))

import p256             # noqa: E402
import verify_program   # noqa: E402

COUNT = 1200

MULP = 0
MULN = 1
ADDP = 2
SUBP = 3

SOURCE_VA = 0
SOURCE_VB = 1
SOURCE_ROM = 2
SOURCE_ZERO = 3

MEMORIES = (SOURCE_VA, SOURCE_VB)


def pick_source(generator):
    source = generator.choices((SOURCE_VA, SOURCE_VB, SOURCE_ROM, SOURCE_ZERO),
                               (4, 4, 1, 1))[0]
    if source in MEMORIES:
        return source, generator.randrange(32)
    if source == SOURCE_ROM:
        return source, generator.randrange(8)
    return source, 0


# Operand pairs that the verifier's program never issues: two constants,
# and an addition from two slots of one memory, which has a single port
def legal(op, a, b):
    if a[0] not in MEMORIES and b[0] not in MEMORIES:
        return False
    if op in (ADDP, SUBP) and a[0] == b[0] and a[0] in MEMORIES:
        return a[1] == b[1]
    return True


def pick_value(generator, modulus, unreduced):
    if unreduced:
        return generator.randrange(modulus, 1 << 256)
    special = generator.randrange(16)
    if special == 0:
        return generator.choice((0, 1, modulus - 1, modulus - 2))
    return generator.randrange(modulus)


def operation(generator):
    op = generator.choice((MULP, MULP, MULN, ADDP, SUBP))
    modulus = p256.N if op == MULN else p256.P
    while True:
        a = pick_source(generator)
        b = pick_source(generator)
        if generator.randrange(8) == 0 and a[0] in MEMORIES:
            b = a
        if legal(op, a, b):
            break

    # A product can take one operand at or above the modulus, as the
    # digest can be
    product = op in (MULP, MULN)
    unreduced = generator.randrange(2) if product and generator.randrange(10) == 0 else None
    a_value = 0 if a[0] == SOURCE_ZERO else pick_value(generator, modulus, unreduced == 0 and a != b)
    b_value = 0 if b[0] == SOURCE_ZERO else pick_value(generator, modulus, unreduced == 1 and a != b)
    if a == b:
        b_value = a_value

    if product:
        t = verify_program.mont_mul_words(a_value, b_value, modulus)
        corrected = t >= modulus
        result = t - modulus if corrected else t
        same = a[0] == b[0] and a[0] in MEMORIES
        if op == MULN:
            same = same and a != b
        cycles = verify_program.CYCLES[("mulp", "muln")[op] + ("_same" if same else "")]
    elif op == ADDP:
        total = a_value + b_value
        corrected = total >= modulus
        result = total - modulus if corrected else total
        cycles = verify_program.CYCLES["add"]
    else:
        total = a_value - b_value
        corrected = total < 0
        result = total + modulus if corrected else total
        cycles = verify_program.CYCLES["add"]

    # Results often land on an operand's own slot
    memory = generator.randrange(2)
    slot = generator.randrange(32)
    if generator.randrange(6) == 0 and a[0] in MEMORIES:
        memory, slot = a

    gap = generator.choice((0, 0, 0, 1, 2, 7))
    fields = (op, a[0], a[1], b[0], b[1], memory, slot, int(result == 0),
              int(corrected), cycles, gap)
    command = sum(field << (8 * place) for place, field in enumerate(fields))
    return command, a_value, b_value, result


def main():
    generator = random.Random(7)
    with open(sys.argv[1], "w") as handle:
        handle.write(f"{COUNT:064x}\n")
        for _ in range(COUNT):
            for value in operation(generator):
                handle.write(f"{value:064x}\n")


if __name__ == "__main__":
    main()
