#!/usr/bin/env python3
# ===========================================================================
# vectors.py  Signature cases for the verifier unit bench
# ===========================================================================

import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "..",
                                "model"))

import p256             # noqa: E402
import verify_program   # noqa: E402


def same_key_cases(generator):
    """Messages signed by the key of the case before them, whose key is
    not written again."""
    d = generator.randrange(1, p256.N)
    qx, qy = p256.public_key(d)
    first_e = generator.getrandbits(256)
    first = (qx, qy, first_e) + p256.sign(d, first_e, generator.randrange(1, p256.N))
    second_e = generator.getrandbits(256)
    second = (qx, qy, second_e) + p256.sign(d, second_e, generator.randrange(1, p256.N))
    third = (qx, qy, second_e ^ 2) + second[3:]
    return [
        ("key_written", first, False),
        ("key_kept", second, True),
        ("key_kept_bad", third, True),
    ]


def cases():
    """Name, inputs and whether the key of the case before is kept."""
    generator = random.Random(3)
    message, _, r, s = p256.RFC6979_SIGNATURES[0]
    e = p256.digest(message)
    qx, qy = p256.RFC6979_UX, p256.RFC6979_UY
    d = generator.randrange(1, p256.N)
    typical = verify_program.random_case(generator)
    high = verify_program.high_x_case(generator)
    return [
        ("published", (qx, qy, e, r, s), False),
        ("corrupted_s", (qx, qy, e, r, s ^ 4), False),
        ("typical", typical, False),
        ("corrupted_e", typical[:2] + (typical[2] ^ (1 << 77),)
         + typical[3:], False),
        ("digest_above_n", verify_program.above_n_case(generator), False),
        ("dense", verify_program.signature_for_scalars(
            d, verify_program.DENSE, verify_program.DENSE), False),
        ("high_x", high, False),
        ("high_x_wrong_r", high[:3] + (high[3] + 1,) + high[4:], False),
        ("infinity", verify_program.infinity_case(generator), False),
    ] + same_key_cases(generator)


def main():
    path = sys.argv[1]
    selected = cases()
    with open(path, "w") as handle:
        handle.write(f"{len(selected):064x}\n")
        for name, case, keep_key in selected:
            expected = p256.verify(*case)
            for value in case:
                handle.write(f"{value:064x}\n")
            handle.write(f"{int(keep_key) << 1 | int(expected):064x}\n")
            print(f"{name:16s} expected {'accept' if expected else 'reject'}"
                  f"{', key kept' if keep_key else ''}")


if __name__ == "__main__":
    main()
