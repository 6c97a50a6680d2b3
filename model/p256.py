# ===========================================================================
# p256.py  ECDSA over the NIST P-256 curve
# ===========================================================================

import hashlib

# ---------------------------------------------------------------------------
# Curve
# ---------------------------------------------------------------------------

# FIPS 186-4, Digital Signature Standard, appendix D.1.2.3
P  = 0xFFFFFFFF00000001000000000000000000000000FFFFFFFFFFFFFFFFFFFFFFFF
N  = 0xFFFFFFFF00000000FFFFFFFFFFFFFFFFBCE6FAADA7179E84F3B9CAC2FC632551
A  = P - 3
B  = 0x5AC635D8AA3A93E7B3EBBD55769886BC651D06B0CC53B0F63BCE3C3E27D2604B
GX = 0x6B17D1F2E12C4247F8BCE6E563A440F277037D812DEB33A0F4A13945D898C296
GY = 0x4FE342E2FE1A7F9B8EE7EB4A7C0F9E162BCE33576B315ECECBB6406837BF51F5

G = (GX, GY)

# ---------------------------------------------------------------------------
# Points, affine, None for the point at infinity
# ---------------------------------------------------------------------------


def on_curve(point):
    if point is None:
        return True
    x, y = point
    return (y * y - (x * x * x + A * x + B)) % P == 0


def negate(point):
    if point is None:
        return None
    return (point[0], (-point[1]) % P)


def double(point):
    if point is None or point[1] == 0:
        return None
    x, y = point
    slope = (3 * x * x + A) * pow(2 * y, -1, P) % P
    x3 = (slope * slope - 2 * x) % P
    y3 = (slope * (x - x3) - y) % P
    return (x3, y3)


def add(first, second):
    if first is None:
        return second
    if second is None:
        return first
    if first[0] == second[0]:
        if (first[1] + second[1]) % P == 0:
            return None
        return double(first)
    slope = (second[1] - first[1]) * pow(second[0] - first[0], -1, P) % P
    x3 = (slope * slope - first[0] - second[0]) % P
    y3 = (slope * (first[0] - x3) - first[1]) % P
    return (x3, y3)


def mul(scalar, point):
    result = None
    for bit in bin(scalar % N)[2:]:
        result = double(result)
        if bit == "1":
            result = add(result, point)
    return result

# ---------------------------------------------------------------------------
# ECDSA, FIPS 186-4 section 6.4
# ---------------------------------------------------------------------------


def public_key(d):
    return mul(d, G)


def sign(d, e, k):
    point = mul(k, G)
    r = point[0] % N
    s = pow(k, -1, N) * (e + r * d) % N
    return (r, s)


def verify(qx, qy, e, r, s):
    if not (1 <= r <= N - 1 and 1 <= s <= N - 1):
        return False
    w = pow(s, -1, N)
    u1 = e * w % N
    u2 = r * w % N
    point = add(mul(u1, G), mul(u2, (qx, qy)))
    if point is None:
        return False
    return point[0] % N == r

# ---------------------------------------------------------------------------
# Self-test
# ---------------------------------------------------------------------------

# Key pair and SHA-256 signatures of "sample" and "test" from RFC 6979,
# Deterministic Usage of DSA and ECDSA, appendix A.2.5
RFC6979_KEY = 0xC9AFA9D845BA75166B5C215767B1D6934E50C3DB36E89B127B8A622B120F6721
RFC6979_UX  = 0x60FED4BA255A9D31C961EB74C6356D68C049B8923B61FA6CE669622E60F29FB6
RFC6979_UY  = 0x7903FE1008B8BC99A41AE9E95628BC64F2F1B20C2D7E9F5177A3C294D4462299

RFC6979_SIGNATURES = [
    (b"sample",
     0xA6E3C57DD01ABE90086538398355DD4C3B17AA873382B0F24D6129493D8AAD60,
     0xEFD48B2AACB6A8FD1140DD9CD45E81D69D2C877B56AAF991C34D0EA84EAF3716,
     0xF7CB1C942D657C41D436C7A1B6E29F65F3E900DBB9AFF4064DC4AB2F843ACDA8),
    (b"test",
     0xD16B6AE827F17175E040871A1C7EC3500192C4C92677336EC2537ACAEE0008E0,
     0xF1ABB023518351CD71D881567B1EA663ED3EFCF6C5132B354F28D3B0B7D38367,
     0x019F4113742A2B14BD25926B49C649155F267E60D3814B4C0CC84250E46F0083),
]


def digest(message):
    return int.from_bytes(hashlib.sha256(message).digest(), "big")


def self_test():
    assert on_curve(G)
    assert mul(N, G) is None
    assert public_key(RFC6979_KEY) == (RFC6979_UX, RFC6979_UY)
    for message, k, r, s in RFC6979_SIGNATURES:
        e = digest(message)
        assert sign(RFC6979_KEY, e, k) == (r, s)
        assert verify(RFC6979_UX, RFC6979_UY, e, r, s)
        assert not verify(RFC6979_UX, RFC6979_UY, e ^ 1, r, s)
        assert not verify(RFC6979_UX, RFC6979_UY, e, r, (s + 1) % N)
        assert not verify(RFC6979_UX, RFC6979_UY, e, 0, s)
        assert not verify(RFC6979_UX, RFC6979_UY, e, r, 0)
        assert not verify(RFC6979_UX, RFC6979_UY, e, r + N, s)
    return len(RFC6979_SIGNATURES)


if __name__ == "__main__":
    count = self_test()
    print(f"p256: {count} published signatures verified")
