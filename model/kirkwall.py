# ===========================================================================
# kirkwall.py  Bit-exact reference model of Kirkwall-AUTH
# ===========================================================================

import dataclasses

import aes128
import p256

# ---------------------------------------------------------------------------
# Sizes and codes
# ---------------------------------------------------------------------------

LEGENDRE_LENGTH = 10223
CODE_LENGTH     = 10230
SAMPLES         = 40920
SNAPSHOT_WORDS  = 2558
SNAPSHOT_MACRO  = 1024
REPLICA_CHIPS   = 10240
WRITTEN_CHIPS   = 10233
ECO_WRITTEN     = 10234
REPLICA_WORDS   = 320
MESSAGE_WORDS   = 23
SUM_BITS        = 20

OK          = 1
LENGTH      = 2
RANGE       = 3
SIGNATURE   = 4
NO_SNAPSHOT = 5

# ID[15:8] of each revision
REVISION_BASE  = 1
REVISION_ECO   = 2
REVISION_ECO_C = 3
REVISION_ECO_D = 4

CARRIER_COS = (2, 1, -1, -2, -2, -1, 1, 2)
CARRIER_SIN = (1, 2, 2, 1, -1, -2, -2, -1)

EXPANSION = (0, 1, 1, 0, 1, 0, 0)

# IS-GPS-800, Navstar GPS Space Segment/User Segment L1C Interface,
# table 3.2-2, PRN 1: Weil index, insertion index and the first 24 chips
# (octal) of the pilot and data codes
KNOWN_CODES = [
    (5111, 412, 0o05752067),
    (5097, 181, 0o77001425),
]

# ---------------------------------------------------------------------------
# Spreading code
# ---------------------------------------------------------------------------


def legendre_sequence():
    residues = {(x * x) % LEGENDRE_LENGTH for x in range(1, LEGENDRE_LENGTH)}
    return [1 if t in residues else 0 for t in range(LEGENDRE_LENGTH)]


LEGENDRE = legendre_sequence()


def legendre_words():
    words = [0] * (LEGENDRE_LENGTH // 32 + 1)
    for t, bit in enumerate(LEGENDRE):
        words[t // 32] |= bit << (t % 32)
    return words


def weil_code(weil):
    return [LEGENDRE[k] ^ LEGENDRE[(k + weil) % LEGENDRE_LENGTH] for k in range(LEGENDRE_LENGTH)]


def bits_value(bits):
    value = 0
    for bit in bits:
        value = (value << 1) | bit
    return value


def l1c_code(weil, insert):
    weil_bits = weil_code(weil)
    return weil_bits[:insert - 1] + list(EXPANSION) + weil_bits[insert - 1:]


# ---------------------------------------------------------------------------
# Lane settings
# ---------------------------------------------------------------------------


@dataclasses.dataclass
class Lane:
    carrier_freq: int
    code_freq: int
    code_frac: int
    phase: int
    period: int
    weil: int
    insert: int
    prn: int
    flip: int
    # PRN[9], the overlay sign change from period m + 1 to m + 2 (ECO C)
    change: int = 0

    def window(self):
        return [
            self.carrier_freq & 0xFFFFFFFF,
            self.code_freq,
            self.code_frac,
            self.phase,
            self.period,
            (self.insert << 16) | self.weil,
            (self.change << 9) | (self.flip << 8) | self.prn,
            0,
        ]


# ---------------------------------------------------------------------------
# Markers
# ---------------------------------------------------------------------------


class Markers:
    def __init__(self, seed, epoch):
        self.seed = seed
        self.epoch = epoch
        self.blocks = {}

    def block(self, period, prn, index):
        key = (period, prn, index)
        if key not in self.blocks:
            self.blocks[key] = aes128.marker_block(self.seed, self.epoch, period, prn, index)
        return self.blocks[key]

    def chip(self, period, prn, chip):
        flags, values = self.block(period, prn, chip // 32)
        bit = chip % 32
        return (flags >> bit) & 1, (values >> bit) & 1


# ---------------------------------------------------------------------------
# Replica
# ---------------------------------------------------------------------------


def written_chips(eco):
    # The ECO revision also writes chip 10,233, the right neighbour of guard
    # chip 10,232
    return ECO_WRITTEN if eco else WRITTEN_CHIPS


def inverted(lane, offset, eco_c):
    # Inversion of a chip of period m + offset. Before ECO C the flip bit
    # inverts periods m + 1 and m + 2 alike; ECO C inverts period m + 2 by
    # the flip bit xor the change bit.
    if offset < 1:
        return 0
    if offset >= 2 and eco_c:
        return lane.flip ^ lane.change
    return lane.flip


def replica(lane, markers, eco=False, eco_c=False):
    # Chip j stands for chip phi - 1 + j counted from the start of period m.
    # ECO C writes the chips of the ECO revision (eco is implied).
    eco = eco or eco_c
    code = l1c_code(lane.weil, lane.insert)
    chips = []
    for j in range(REPLICA_CHIPS):
        if j >= written_chips(eco):
            chips.append((0, 0))
            continue
        position = lane.phase - 1 + j
        offset = position // CODE_LENGTH
        chip = position % CODE_LENGTH
        period = (lane.period + offset) & 0xFFFFFFFF
        marked, marker_value = markers.chip(period, lane.prn, chip)
        value = marker_value if marked else code[chip]
        value ^= inverted(lane, offset, eco_c)
        chips.append((marked, value))
    return chips


def replica_words(lane_index, chips):
    # Returns the macro, the first word address and the 320 words
    words = [0] * REPLICA_WORDS
    for j, (marked, value) in enumerate(chips):
        words[j // 32] |= ((marked << 1) | value) << (2 * (j % 32))
    return lane_index % 3, (lane_index // 3) * REPLICA_WORDS, words


def marker_blocks_used(lane, eco=False):
    used = set()
    for j in range(written_chips(eco)):
        position = lane.phase - 1 + j
        used.add((position // CODE_LENGTH, (position % CODE_LENGTH) // 32))
    return len(used)


# ---------------------------------------------------------------------------
# Samples and snapshot
# ---------------------------------------------------------------------------


def component(bits):
    magnitude = 3 if bits & 1 else 1
    return -magnitude if bits & 2 else magnitude


def sample_value(nibble):
    return component(nibble >> 2), component(nibble & 3)


def sample_nibble(i_bits, q_bits):
    return (i_bits << 2) | q_bits


def snapshot_words(samples):
    words = [0] * SNAPSHOT_WORDS
    for k, nibble in enumerate(samples):
        words[k // 16] |= nibble << (4 * (k % 16))
    return words


def snapshot_location(word):
    return word // SNAPSHOT_MACRO, word % SNAPSHOT_MACRO


def sample_counts(valid):
    # valid[n] is smp_valid in cycle n + 1 after the core reset's release.
    # Returns SAMPLE_COUNT in each of those cycles. A pulse is taken in its
    # first cycle and counted two cycles later. smp_valid counts as high in
    # the cycle before cycle 1, so a pulse high at the release is not taken.
    levels = [1] + list(valid)
    firsts = [cycle for cycle in range(1, len(levels)) if levels[cycle] and not levels[cycle - 1]]
    return [sum(first + 2 <= cycle for first in firsts) for cycle in range(1, len(levels))]


# ---------------------------------------------------------------------------
# Registers
# ---------------------------------------------------------------------------


def id_value(revision, lanes):
    return (0x4B41 << 16) | (revision << 8) | lanes


# ---------------------------------------------------------------------------
# Lane correlation
# ---------------------------------------------------------------------------


def wrap_sum(value):
    value &= (1 << SUM_BITS) - 1
    return value - (1 << SUM_BITS) if value >> (SUM_BITS - 1) else value


def replica_chip(lane, k):
    return 1 + ((lane.code_frac + k * lane.code_freq) >> 32)


def carrier_index(lane, k):
    return ((k * lane.carrier_freq) & 0xFFFFFFFF) >> 29


def lane_sums(lane, chips, samples, neighbours=False):
    # Returns ((unmarked I, unmarked Q), (marked I, marked Q)). With
    # neighbours set (ECO A), an unmarked chip next to a marked one adds to
    # neither sum.
    sums = [[0, 0], [0, 0]]
    for k, nibble in enumerate(samples):
        sample_i, sample_q = sample_value(nibble)
        index = carrier_index(lane, k)
        cos, sin = CARRIER_COS[index], CARRIER_SIN[index]
        mixed_i = sample_i * cos + sample_q * sin
        mixed_q = sample_q * cos - sample_i * sin
        chip = replica_chip(lane, k)
        marked, value = chips[chip]
        if neighbours and not marked and (chips[chip - 1][0] or chips[chip + 1][0]):
            continue
        sign = -1 if value else 1
        sums[marked][0] += sign * mixed_i
        sums[marked][1] += sign * mixed_q
    return tuple((wrap_sum(i), wrap_sum(q)) for i, q in sums)


# ---------------------------------------------------------------------------
# Results
# ---------------------------------------------------------------------------


def chain_order(lane_count):
    return [lane for column in range(3) for lane in range(column, lane_count, 3)]


def result_data(sum_i, sum_q):
    return ((sum_q & 0xFFFFFFFF) << 32) | (sum_i & 0xFFFFFFFF)


def result_stream(lane_count, sums):
    # sums[lane] as lane_sums returns; the east end of the chain leaves first
    stream = []
    for lane in reversed(chain_order(lane_count)):
        for marked in (0, 1):
            sum_i, sum_q = sums[lane][marked]
            stream.append(((lane << 1) | marked, result_data(sum_i, sum_q)))
    return stream


# ---------------------------------------------------------------------------
# Key message
# ---------------------------------------------------------------------------


def value_words(value, count):
    return [(value >> (32 * (count - 1 - index))) & 0xFFFFFFFF for index in range(count)]


def words_value(words):
    value = 0
    for word in words:
        value = (value << 32) | word
    return value


def message_words(header, seed, epoch, r, s):
    return ([header]
            + value_words(int.from_bytes(seed, "big"), 4)
            + value_words(epoch, 2)
            + value_words(r, 8)
            + value_words(s, 8))


def message_fields(words):
    return {
        "header": words[0],
        "seed":   words_value(words[1:5]).to_bytes(16, "big"),
        "epoch":  words_value(words[5:7]),
        "r":      words_value(words[7:15]),
        "s":      words_value(words[15:23]),
    }


# ---------------------------------------------------------------------------
# Outcome
# ---------------------------------------------------------------------------


def in_range(value):
    return 1 <= value <= p256.N - 1


def snapshot_fresh(completed, first_word, finishes):
    # Cycles of the capture's completion, of the message's first word and of
    # every earlier finish. A capture that completes in the cycle of the
    # first word counts as unfinished, and every finish releases it.
    if completed is None or completed >= first_word:
        return False
    return not any(completed <= finish < first_word for finish in finishes)


def message_outcome(words, fresh, qx, qy, digest):
    if not fresh:
        return NO_SNAPSHOT
    if len(words) != MESSAGE_WORDS:
        return LENGTH
    fields = message_fields(words)
    if not (in_range(fields["r"]) and in_range(fields["s"])):
        return RANGE
    if not p256.verify(qx, qy, digest, fields["r"], fields["s"]):
        return SIGNATURE
    return OK


# ---------------------------------------------------------------------------
# Self-test
# ---------------------------------------------------------------------------


def self_test():
    failures = []
    if sum(LEGENDRE) != (LEGENDRE_LENGTH - 1) // 2 or LEGENDRE[0] != 0:
        failures.append("Legendre sequence weight")
    for weil, insert, first in KNOWN_CODES:
        code = l1c_code(weil, insert)
        if len(code) != CODE_LENGTH or bits_value(code[:24]) != first:
            failures.append(f"L1C code for Weil index {weil}")
    if snapshot_fresh(100, 100, []) or not snapshot_fresh(99, 100, [50]) or snapshot_fresh(99, 200, [150]):
        failures.append("snapshot freshness")
    if chain_order(8) != [0, 3, 6, 1, 4, 7, 2, 5]:
        failures.append("chain order")
    if [sample_value(n) for n in (0b0000, 0b0111, 0b1110)] != [(1, 1), (3, -3), (-3, -1)]:
        failures.append("sample format")

    # A pulse high in cycle 1 after the release, then one from cycle 5
    pulses = [1, 1, 0, 0, 1, 1, 0]
    if sample_counts(pulses) != [0, 0, 0, 0, 0, 0, 1]:
        failures.append("sample count at the release")
    if sample_counts([0, 1, 1]) != [0, 0, 0] or sample_counts([0, 1, 1, 0])[-1] != 1:
        failures.append("first pulse counted")
    if id_value(REVISION_ECO_C, 6) != 0x4B410306 or id_value(REVISION_ECO_D, 6) != 0x4B410406:
        failures.append("ID")

    # One sample a chip on chips 1 to 6, with chip 3 marked
    probe = Lane(0, 1 << 32, 0, 0, 0, 1, 1, 1, 0)
    chips = [(0, 0)] * 8
    chips[3] = (1, 0)
    if lane_sums(probe, chips, [0] * 6) != ((15, 5), (3, 1)):
        failures.append("base unmarked and marked sums")
    if lane_sums(probe, chips, [0] * 6, neighbours=True) != ((9, 3), (3, 1)):
        failures.append("unmarked sums beside a marked chip")

    for text in failures:
        print("FAIL", text)
    print(f"model self-test: {len(failures)} failures")
    return not failures


if __name__ == "__main__":
    raise SystemExit(0 if self_test() and aes128.self_test() else 1)
