# ===========================================================================
# aes128.py  AES-128 cipher and marker block reference model
# ===========================================================================

# ---------------------------------------------------------------------------
# Field arithmetic
# ---------------------------------------------------------------------------


def gf_multiply(a, b):
    product = 0
    while b:
        if b & 1:
            product ^= a
        a <<= 1
        if a & 0x100:
            a ^= 0x11B
        b >>= 1
    return product


def gf_inverse(a):
    # a^254 is the inverse, and maps 0 to 0 as the S-box needs
    result = 1
    for _ in range(254):
        result = gf_multiply(result, a)
    return result


def sbox_entry(a):
    inverse = gf_inverse(a)
    result = 0x63
    for shift in range(5):
        result ^= ((inverse << shift) | (inverse >> (8 - shift))) & 0xFF
    return result


SBOX = [sbox_entry(a) for a in range(256)]

# ---------------------------------------------------------------------------
# Cipher
# ---------------------------------------------------------------------------


def expand_key(key):
    words = [list(key[4 * i:4 * i + 4]) for i in range(4)]
    rcon = 1
    for i in range(4, 44):
        temp = list(words[i - 1])
        if i % 4 == 0:
            temp = [SBOX[b] for b in temp[1:] + temp[:1]]
            temp[0] ^= rcon
            rcon = gf_multiply(rcon, 2)
        words.append([w ^ t for w, t in zip(words[i - 4], temp)])
    return [sum(words[4 * r:4 * r + 4], []) for r in range(11)]


def mix_column(column):
    a0, a1, a2, a3 = column
    return [
        gf_multiply(a0, 2) ^ gf_multiply(a1, 3) ^ a2 ^ a3,
        a0 ^ gf_multiply(a1, 2) ^ gf_multiply(a2, 3) ^ a3,
        a0 ^ a1 ^ gf_multiply(a2, 2) ^ gf_multiply(a3, 3),
        gf_multiply(a0, 3) ^ a1 ^ a2 ^ gf_multiply(a3, 2),
    ]


def encrypt_block(key: bytes, block: bytes) -> bytes:
    if len(key) != 16 or len(block) != 16:
        raise ValueError("key and block must be 16 bytes")
    round_keys = expand_key(key)

    # State byte 4c+r is row r of column c, as in the input order
    state = [b ^ k for b, k in zip(block, round_keys[0])]

    for round_index in range(1, 11):
        state = [SBOX[b] for b in state]
        state = [state[4 * ((c + r) % 4) + r] for c in range(4) for r in range(4)]
        if round_index < 10:
            state = sum((mix_column(state[4 * c:4 * c + 4]) for c in range(4)), [])
        state = [b ^ k for b, k in zip(state, round_keys[round_index])]

    return bytes(state)


# ---------------------------------------------------------------------------
# Marker block
# ---------------------------------------------------------------------------


def counter_block(epoch, period, prn, block):
    value = (epoch << 64) | (period << 32) | (prn << 24) | block
    return value.to_bytes(16, "big")


def marker_block(seed: bytes, epoch: int, period: int, prn: int, block: int):
    output = int.from_bytes(encrypt_block(seed, counter_block(epoch, period, prn, block)), "big")
    flags = 0
    values = 0
    for chip in range(32):
        nibble = (output >> (124 - 4 * chip)) & 0xF
        if nibble & 0x7 == 0:
            flags |= 1 << chip
        if nibble & 0x8:
            values |= 1 << chip
    return flags, values


# ---------------------------------------------------------------------------
# Self-test
# ---------------------------------------------------------------------------

# FIPS 197, Advanced Encryption Standard, appendix B (cipher example) and
# appendix C.1 (AES-128 example vectors)
KNOWN_ANSWERS = [
    ("2b7e151628aed2a6abf7158809cf4f3c",
     "3243f6a8885a308d313198a2e0370734",
     "3925841d02dc09fbdc118597196a0b32"),
    ("000102030405060708090a0b0c0d0e0f",
     "00112233445566778899aabbccddeeff",
     "69c4e0d86a7b0430d8cdb78070b4c55a"),
]


def self_test():
    failures = 0
    for key, plain, cipher in KNOWN_ANSWERS:
        result = encrypt_block(bytes.fromhex(key), bytes.fromhex(plain)).hex()
        if result != cipher:
            print(f"FAIL key {key}: got {result}, expected {cipher}")
            failures += 1
    # Appendix A.1 (last round key) and section 5.1.1 (S-box example)
    last_key = bytes(expand_key(bytes.fromhex(KNOWN_ANSWERS[0][0]))[10]).hex()
    if last_key != "d014f9a8c9ee2589e13f0cc8b6630ca6":
        print(f"FAIL key expansion: got {last_key}")
        failures += 1
    if SBOX[0x00] != 0x63 or SBOX[0x53] != 0xED:
        print("FAIL S-box entries")
        failures += 1
    passed = len(KNOWN_ANSWERS) + 2 - failures
    print(f"{passed} passed, {failures} failed")
    return failures == 0


if __name__ == "__main__":
    raise SystemExit(0 if self_test() else 1)
