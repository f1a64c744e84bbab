#!/usr/bin/env python3
"""Reference model of the Seedeater-SSR sector code and table words."""

import argparse
import os
import random
import sys

# field and code
GF_BITS = 13
GF_PRIMITIVE = 0x201B
GF_ORDER = (1 << GF_BITS) - 1
T = 8
SECTOR_DATA_BYTES = 512
SECTOR_PARITY_BYTES = 13
SECTOR_BYTES = 525
SECTOR_BITS = 8 * SECTOR_BYTES
PARITY_BITS = 8 * SECTOR_PARITY_BYTES
SECTORS_PER_PAGE = 8
PAGE_DATA_BYTES = 4096
MARKER_COLUMN = 4200
PAGE_FLASH_BYTES = 4201

EXP = [0] * (2 * GF_ORDER)
LOG = [0] * (GF_ORDER + 1)


def _build_field():
    value = 1
    for i in range(GF_ORDER):
        EXP[i] = value
        EXP[i + GF_ORDER] = value
        LOG[value] = i
        value <<= 1
        if value >> GF_BITS:
            value ^= GF_PRIMITIVE
    if value != 1 or len(set(EXP[:GF_ORDER])) != GF_ORDER:
        raise SystemExit("x^13+x^4+x^3+x+1 did not generate the field")


_build_field()


def gf_mul(a, b):
    if a == 0 or b == 0:
        return 0
    return EXP[LOG[a] + LOG[b]]


def gf_pow_alpha(e):
    return EXP[e % GF_ORDER]


def gf_square(a):
    return gf_mul(a, a)


def gf_mul_matrix(constant):
    """Columns of the GF(2) matrix of a multiplication by a constant (column k = constant * x^k)."""
    return [gf_mul(constant, 1 << k) for k in range(GF_BITS)]


# binary polynomials as ints, bit k = coefficient of x^k
def poly2_mul(a, b):
    result = 0
    while b:
        if b & 1:
            result ^= a
        a <<= 1
        b >>= 1
    return result


def poly2_mod(a, m):
    degree = m.bit_length() - 1
    while a.bit_length() - 1 >= degree:
        a ^= m << (a.bit_length() - 1 - degree)
    return a


def minimal_polynomial(i):
    """Minimal polynomial of alpha^i over GF(2), as an int."""
    conjugates = []
    e = i % GF_ORDER
    while e not in conjugates:
        conjugates.append(e)
        e = (2 * e) % GF_ORDER
    coeffs = [1]
    for c in conjugates:
        root = gf_pow_alpha(c)
        shifted = [0] + coeffs
        scaled = [gf_mul(root, x) for x in coeffs] + [0]
        coeffs = [s ^ r for s, r in zip(shifted, scaled)]
    result = 0
    for k, c in enumerate(coeffs):
        if c not in (0, 1):
            raise SystemExit("minimal polynomial has a coefficient outside GF(2)")
        result |= c << k
    return result


def generator_polynomial():
    g = 1
    seen = set()
    for i in range(1, 2 * T, 2):
        m = minimal_polynomial(i)
        if m not in seen:
            seen.add(m)
            g = poly2_mul(g, m)
    return g


GENERATOR = generator_polynomial()


def parity_table(generator):
    table = []
    for top in range(256):
        table.append(poly2_mod(top << PARITY_BITS, generator))
    return table


PARITY_TABLE = parity_table(GENERATOR)


# sector encoding
def sector_parity(data, table=None):
    """13 parity bytes of 512 data bytes: r(x) = m(x) x^104 mod g(x), x^103 at parity byte 0 bit 7."""
    table = table or PARITY_TABLE
    mask = (1 << PARITY_BITS) - 1
    remainder = 0
    for byte in data:
        top = (remainder >> (PARITY_BITS - 8)) ^ byte
        remainder = ((remainder << 8) & mask) ^ table[top]
    return list(remainder.to_bytes(SECTOR_PARITY_BYTES, "big"))


def encode_sector(data, table=None):
    if len(data) != SECTOR_DATA_BYTES:
        raise ValueError("a sector holds 512 data bytes")
    return list(data) + sector_parity(data, table)


def sector_polynomial(sector):
    """c(x) as an int: byte 0 bit 7 is x^4199, byte 524 bit 0 is x^0."""
    return int.from_bytes(bytes(sector), "big")


def position_to_byte_bit(position):
    return SECTOR_BYTES - 1 - position // 8, position % 8


def flip_position(sector, position):
    byte, bit = position_to_byte_bit(position)
    sector[byte] ^= 1 << bit


# syndromes
SYNDROME_STEP = {}
SYNDROME_BYTE = {}
for _i in range(1, 2 * T, 2):
    SYNDROME_STEP[_i] = gf_pow_alpha(8 * _i)
    SYNDROME_BYTE[_i] = []
    for _b in range(256):
        _v = 0
        for _k in range(8):
            if _b >> _k & 1:
                _v ^= gf_pow_alpha(_i * _k)
        SYNDROME_BYTE[_i].append(_v)


def syndromes(sector):
    """Odd syndromes S1, S3, ..., S15 of a 525-byte sector, by bytewise Horner steps."""
    result = []
    for i in range(1, 2 * T, 2):
        s = 0
        step = SYNDROME_STEP[i]
        contribution = SYNDROME_BYTE[i]
        for byte in sector:
            s = gf_mul(s, step) ^ contribution[byte]
        result.append(s)
    return result


def all_syndromes(odd):
    """S1..S16 (index 1..16) from the odd ones, even ones by squaring."""
    s = [0] * (2 * T + 1)
    for k, value in enumerate(odd):
        s[2 * k + 1] = value
    for i in range(2, 2 * T + 1, 2):
        s[i] = gf_square(s[i // 2])
    return s


# key equation
def berlekamp_massey(odd):
    """Simplified inversionless Berlekamp-Massey for binary codes, t steps.

    Returns (lambda[0..8], degree L, fail).  The hardware keeps nine coefficients of lambda and
    of the correction term x*B; the result matches the full algorithm whenever L <= 8.
    """
    s = all_syndromes(odd)
    lam = [1] + [0] * T
    corr = [0, 1] + [0] * (T - 1)
    gamma = 1
    degree = 0
    for step in range(T):
        n = 2 * step + 1
        delta = 0
        for j in range(T + 1):
            if n - j >= 1:
                delta ^= gf_mul(lam[j], s[n - j])
        new_lam = [gf_mul(gamma, lam[j]) ^ gf_mul(delta, corr[j]) for j in range(T + 1)]
        if delta != 0 and 2 * degree < n:
            corr = [0, 0] + lam[: T - 1]
            degree = n - degree
            gamma = delta
        else:
            corr = [0, 0] + corr[: T - 1]
        lam = new_lam
    return lam, degree, degree > T


def berlekamp_massey_full(odd):
    """Textbook Berlekamp-Massey with inversion over all 2t steps, for cross-checking."""
    s = all_syndromes(odd)
    c = [1]
    b = [1]
    length = 0
    shift = 1
    last = 1
    for n in range(1, 2 * T + 1):
        d = 0
        for j in range(len(c)):
            if n - j >= 1:
                d ^= gf_mul(c[j], s[n - j])
        if d == 0:
            shift += 1
            continue
        coef = gf_mul(d, EXP[(GF_ORDER - LOG[last]) % GF_ORDER])
        update = [0] * shift + [gf_mul(coef, x) for x in b]
        new_c = c + [0] * max(0, len(update) - len(c))
        for j, x in enumerate(update):
            new_c[j] ^= x
        if 2 * length <= n - 1:
            b = c
            length = n - length
            last = d
            shift = 1
        else:
            shift += 1
        c = new_c
    while len(c) > 1 and c[-1] == 0:
        c.pop()
    return c, length


# chien search
def chien_search(lam, degree):
    """Roots of lambda at alpha^-j for positions j = 4199 down to 0, stopping at `degree` roots."""
    logs = [LOG[c] if c else None for c in lam]
    positions = []
    for j in range(SECTOR_BITS - 1, -1, -1):
        if len(positions) >= degree:
            break
        value = lam[0]
        for k in range(1, len(lam)):
            if logs[k] is not None:
                value ^= EXP[(logs[k] - k * j) % GF_ORDER]
        if value == 0:
            positions.append(j)
    return positions


def chien_all_roots(lam):
    """Every root position in 0..4199 without early stop (for cross-checking)."""
    positions = []
    for j in range(SECTOR_BITS - 1, -1, -1):
        value = 0
        for k, c in enumerate(lam):
            if c:
                value ^= EXP[(LOG[c] - k * j) % GF_ORDER]
        if value == 0:
            positions.append(j)
    return positions


def decode_sector(sector):
    """Returns (corrected sector, positions, fail).  A failed sector is returned unchanged."""
    odd = syndromes(sector)
    if not any(odd):
        return list(sector), [], False
    lam, degree, loc_fail = berlekamp_massey(odd)
    if loc_fail:
        return list(sector), [], True
    positions = chien_search(lam, degree)
    if len(positions) != degree:
        return list(sector), positions, True
    fixed = list(sector)
    for p in positions:
        flip_position(fixed, p)
    return fixed, positions, False


# pages on the flash
def program_image(page_data, table=None):
    """4201 bytes as programmed: each sector's data and parity inverted, then the marker 00h."""
    image = []
    for k in range(SECTORS_PER_PAGE):
        data = page_data[k * SECTOR_DATA_BYTES:(k + 1) * SECTOR_DATA_BYTES]
        image += [b ^ 0xFF for b in encode_sector(data, table)]
    image.append(0x00)
    return image


def marker_erased(marker):
    return bin(marker & 0xFF).count("1") >= 5


def read_page(image):
    """Returns (page data, erased, uncorrectable sectors, per-sector corrected counts)."""
    if marker_erased(image[MARKER_COLUMN]):
        return [0] * PAGE_DATA_BYTES, True, [], [0] * SECTORS_PER_PAGE
    data = []
    failed = []
    counts = []
    for k in range(SECTORS_PER_PAGE):
        raw = [b ^ 0xFF for b in image[k * SECTOR_BYTES:(k + 1) * SECTOR_BYTES]]
        fixed, positions, fail = decode_sector(raw)
        if fail:
            failed.append(k)
            counts.append(0)
        else:
            counts.append(len(positions))
        data += fixed[:SECTOR_DATA_BYTES]
    return data, False, failed, counts


def prng_bytes(seed, count):
    """xorshift32 (shifts 13, 17, 5) from a non-zero seed; each step yields its low byte."""
    state = seed & 0xFFFFFFFF
    if state == 0:
        raise ValueError("xorshift32 needs a non-zero seed")
    out = []
    for _ in range(count):
        state ^= (state << 13) & 0xFFFFFFFF
        state ^= state >> 17
        state ^= (state << 5) & 0xFFFFFFFF
        out.append(state & 0xFF)
    return out


def vector_pages():
    pages = [prng_bytes(seed, PAGE_DATA_BYTES) for seed in range(1, 6)]
    pages.append([0x00] * PAGE_DATA_BYTES)
    pages.append([0xFF] * PAGE_DATA_BYTES)
    pages.append([b & 0xFF for b in range(PAGE_DATA_BYTES)])
    return pages


# (64,57) sec-ded
SECDED_DATA_POSITIONS = [p for p in range(1, 64) if p & (p - 1)]


def secded_encode(data):
    if data >> 57:
        raise ValueError("57 data bits")
    word = 0
    for k, p in enumerate(SECDED_DATA_POSITIONS):
        if data >> k & 1:
            word |= 1 << p
    for k in range(6):
        parity = 0
        for p in range(1, 64):
            if p >> k & 1 and word >> p & 1:
                parity ^= 1
        word |= parity << (1 << k)
    overall = bin(word >> 1).count("1") & 1
    return word | overall


def secded_decode(word):
    """Returns (data, corrected, uncorrectable)."""
    syndrome = 0
    for p in range(1, 64):
        if word >> p & 1:
            syndrome ^= p
    overall = bin(word).count("1") & 1
    corrected = False
    uncorrectable = False
    if overall:
        word ^= 1 << syndrome
        corrected = True
    elif syndrome:
        uncorrectable = True
    data = 0
    for k, p in enumerate(SECDED_DATA_POSITIONS):
        data |= (word >> p & 1) << k
    return data, corrected, uncorrectable


# table words
MAP_VALID_BIT = 27
MAP_PAGES_LSB = 20
STATE_FREE, STATE_USED, STATE_BAD, STATE_BAD_ALSO = 0, 1, 2, 3
SPARE_BIT = 56
REBASE_STEP = 2048


def map_entry(valid, pages, pblock):
    if not 0 <= pages <= 64 or pblock >> 13:
        raise ValueError("map entry field out of range")
    return (int(valid) << MAP_VALID_BIT) | (pages << MAP_PAGES_LSB) | pblock


def map_entry_fields(entry):
    return entry >> MAP_VALID_BIT & 1, entry >> MAP_PAGES_LSB & 0x7F, entry & 0x1FFF


def state_entry(state, count):
    if state >> 2 or count >> 12:
        raise ValueError("state entry field out of range")
    return (state << 12) | count


def state_entry_fields(entry):
    return entry >> 12 & 3, entry & 0xFFF


def map_word(entries, formatted=True):
    return entries[0] | (entries[1] << 28) | (int(formatted) << SPARE_BIT)


def map_word_entries(word):
    return [word & 0xFFFFFFF, word >> 28 & 0xFFFFFFF]


def state_word(entries, formatted=True):
    word = int(formatted) << SPARE_BIT
    for k, e in enumerate(entries):
        word |= e << (14 * k)
    return word


def state_word_entries(word):
    return [word >> (14 * k) & 0x3FFF for k in range(4)]


def map_location(lblock):
    """(macro 0..3, row, entry) of a logical block."""
    word = lblock >> 1
    return word >> 10, word & 0x3FF, lblock & 1


def state_location(pblock):
    """(macro 0..1 = u_state0..1, row, entry) of a physical block."""
    word = pblock >> 2
    return word >> 10, word & 0x3FF, pblock & 3


def format_word():
    """Both tables format to the same data: entries zero (invalid / free, count 0) and the spare bit set."""
    return 1 << SPARE_BIT


def rebase_word(word):
    entries = []
    for e in state_word_entries(word):
        state, count = state_entry_fields(e)
        if state in (STATE_FREE, STATE_USED):
            count = max(0, count - REBASE_STEP)
        entries.append(state_entry(state, count))
    return state_word(entries, bool(word >> SPARE_BIT & 1))


def allocate(entries):
    """Index of the free entry with the lowest count, lowest index on a tie; None if none is free."""
    best = None
    for index, e in enumerate(entries):
        state, count = state_entry_fields(e)
        if state == STATE_FREE and (best is None or count < best[0]):
            best = (count, index)
    return None if best is None else best[1]


# self-test
class Checker:
    def __init__(self):
        self.failures = 0
        self.passes = 0

    def expect(self, condition, what):
        if condition:
            self.passes += 1
        else:
            self.failures += 1
            if self.failures <= 10:
                print("MISMATCH", what)


def run_check(seed, sectors, corrupt):
    rng = random.Random(seed)
    check = Checker()
    table = PARITY_TABLE
    if corrupt == "generator":
        table = parity_table(GENERATOR ^ (1 << 50))

    # field and generator
    check.expect(GENERATOR.bit_length() - 1 == PARITY_BITS, "g(x) degree")
    for i in range(1, 2 * T + 1):
        check.expect(poly2_mod(GENERATOR, minimal_polynomial(i)) == 0, "alpha^%d not a root of g" % i)

    # sectors with 0..8 errors
    for trial in range(sectors):
        data = [rng.randrange(256) for _ in range(SECTOR_DATA_BYTES)]
        clean = encode_sector(data, table)
        count = trial % (T + 1)
        positions = sorted(rng.sample(range(SECTOR_BITS), count), reverse=True)
        received = list(clean)
        for p in positions:
            flip_position(received, p)
        fixed, found, fail = decode_sector(received)
        check.expect(not fail and fixed == clean and found == positions,
                     "sector %d with %d errors: fail=%s found=%s injected=%s" % (trial, count, fail, found, positions))
        if count:
            full, length = berlekamp_massey_full(syndromes(received))
            check.expect(length == count and chien_all_roots(full) == positions,
                         "textbook decoder disagrees on sector %d" % trial)

    # nine errors
    detected = 0
    wrong = 0
    nine = max(20, sectors // 4)
    for trial in range(nine):
        data = [rng.randrange(256) for _ in range(SECTOR_DATA_BYTES)]
        clean = encode_sector(data, table)
        received = list(clean)
        for p in rng.sample(range(SECTOR_BITS), T + 1):
            flip_position(received, p)
        fixed, found, fail = decode_sector(received)
        if fail:
            detected += 1
            check.expect(fixed == received, "failed sector %d was changed" % trial)
        else:
            wrong += 1
            check.expect(not any(syndromes(fixed)) and fixed != clean, "nine errors decoded to a non-codeword")
    print("nine errors: %d of %d detected, %d decoded to another codeword" % (detected, nine, wrong))

    # pages through the flash image
    for k, page in enumerate(vector_pages()):
        image = program_image(page, table)
        data, erased, failed, counts = read_page(image)
        check.expect(not erased and not failed and data == page, "page %d read back" % k)
    erased_image = [0xFF] * PAGE_FLASH_BYTES
    data, erased, failed, counts = read_page(erased_image)
    check.expect(erased and data == [0] * PAGE_DATA_BYTES, "erased page")
    raw = [b ^ 0xFF for b in erased_image[:SECTOR_BYTES]]
    check.expect(not any(syndromes(raw)), "erased sector is not a codeword after inversion")
    for marker, expect in ((0x00, False), (0x0F, False), (0x1F, True), (0xEF, True), (0xFF, True)):
        check.expect(marker_erased(marker) == expect, "marker %02x" % marker)

    # sec-ded
    for trial in range(200):
        data = rng.getrandbits(57)
        word = secded_encode(data)
        check.expect(secded_decode(word) == (data, False, False), "sec-ded clean %x" % data)
        bit = rng.randrange(64)
        check.expect(secded_decode(word ^ (1 << bit)) == (data, True, False), "sec-ded single bit %d" % bit)
        a, b = rng.sample(range(64), 2)
        check.expect(secded_decode(word ^ (1 << a) ^ (1 << b))[2], "sec-ded double bits %d %d" % (a, b))
    check.expect(secded_encode(0) == 0, "all-zero word")
    check.expect(secded_encode(1 << SPARE_BIT) >> 63 & 1, "spare bit lands in position 63")

    # table words
    word = state_word([state_entry(STATE_USED, 4032), state_entry(STATE_FREE, 100),
                       state_entry(STATE_BAD, 3000), state_entry(STATE_BAD_ALSO, 2500)])
    rebased = state_word_entries(rebase_word(word))
    check.expect(rebased == [state_entry(STATE_USED, 1984), state_entry(STATE_FREE, 0),
                             state_entry(STATE_BAD, 3000), state_entry(STATE_BAD_ALSO, 2500)], "rebase")
    entries = [state_entry(STATE_USED, 1), state_entry(STATE_FREE, 7), state_entry(STATE_BAD, 0),
               state_entry(STATE_FREE, 5), state_entry(STATE_FREE, 5)]
    check.expect(allocate(entries) == 3, "lowest-count allocation")
    check.expect(allocate(entries[:3]) == 1 and allocate(entries[2:3]) is None, "allocation corner cases")
    check.expect(map_word_entries(map_word([map_entry(1, 64, 0x1ABC), map_entry(0, 0, 5)])) ==
                 [(1 << 27) | (64 << 20) | 0x1ABC, 5], "map word packing")
    check.expect(map_location(8191) == (3, 1023, 1) and state_location(0x1FFF) == (1, 1023, 3), "word locations")

    print("check: %d passed, %d failed" % (check.passes, check.failures))
    return check.failures == 0


# vector files
def write_lines(path, first, lines):
    with open(path, "w") as f:
        f.write(first + "\n")
        for line in lines:
            f.write(line + "\n")


def write_vectors(directory):
    os.makedirs(directory, exist_ok=True)
    command = "// generated by: python3 model/ssr_ref.py --vectors tests/cases"
    pages = vector_pages()
    write_lines(os.path.join(directory, "page_data.hex"),
                command + " (8 pages x 4096 bytes: xorshift32 seeds 1..5, 00h, FFh, counting)",
                ["%02x" % b for page in pages for b in page])
    write_lines(os.path.join(directory, "page_image.hex"),
                command + " (the same 8 pages as programmed, 4201 bytes each)",
                ["%02x" % b for page in pages for b in program_image(page)])

    rng = random.Random(57)
    words = [0, 1 << SPARE_BIT, (1 << 57) - 1] + [1 << k for k in range(0, 57, 8)]
    words += [rng.getrandbits(57) for _ in range(26)]
    write_lines(os.path.join(directory, "secded.hex"),
                command + " (pairs: 57-bit data word, then its 64-bit code word)",
                ["%015x %016x" % (d, secded_encode(d)) for d in words])

    lines = ["primitive %x" % GF_PRIMITIVE, "generator %x" % GENERATOR]
    for i in range(1, 2 * T, 2):
        lines.append("minimal %d %x" % (i, minimal_polynomial(i)))
    lines.append("syndrome step alpha^(8i) for i = 1, 3, ..., 15: " +
                 " ".join("%04x" % SYNDROME_STEP[i] for i in range(1, 2 * T, 2)))
    lines.append("alpha^k for k = 0..8190, eight per line")
    for k in range(0, GF_ORDER, 8):
        lines.append(" ".join("%04x" % EXP[e] for e in range(k, min(k + 8, GF_ORDER))))
    write_lines(os.path.join(directory, "gf_tables.txt"), command.replace("// ", "# "), lines)


def expect_fields(sector):
    odd = syndromes(sector)
    if any(odd):
        lam, degree, loc_fail = berlekamp_massey(odd)
    else:
        lam, degree, loc_fail = [1] + [0] * T, 0, False
    positions = [] if loc_fail else chien_search(lam, degree)
    fail = loc_fail or len(positions) != degree
    slots = positions + [0] * (T - len(positions))
    fields = ["%04x" % v for v in odd]
    fields += ["%04x" % c for c in lam]
    fields += ["%x" % degree, "%x" % int(loc_fail), "%x" % len(positions), "%x" % int(fail)]
    fields += ["%04x" % p for p in slots]
    return fields


def write_case_set(directory, name, cases):
    with open(os.path.join(directory, name + "_sectors.hex"), "w") as f:
        for sector in cases:
            f.write(" ".join("%02x" % b for b in sector) + "\n")
    with open(os.path.join(directory, name + "_expect.hex"), "w") as f:
        for sector in cases:
            f.write(" ".join(expect_fields(sector)) + "\n")


def sector_with_syndromes(target):
    """A sector whose odd syndromes equal `target`, using only the 104 parity positions."""
    rows = []
    for p in range(PARITY_BITS):
        sector = [0] * SECTOR_BYTES
        flip_position(sector, p)
        value = 0
        for s in syndromes(sector):
            value = (value << GF_BITS) | s
        rows.append((value, 1 << p))
    goal = 0
    for s in target:
        goal = (goal << GF_BITS) | s
    basis = {}
    for value, combination in rows:
        while value:
            top = value.bit_length() - 1
            if top not in basis:
                basis[top] = (value, combination)
                break
            value ^= basis[top][0]
            combination ^= basis[top][1]
    chosen = 0
    while goal:
        top = goal.bit_length() - 1
        goal ^= basis[top][0]
        chosen ^= basis[top][1]
    sector = [0] * SECTOR_BYTES
    for p in range(PARITY_BITS):
        if chosen >> p & 1:
            flip_position(sector, p)
    return sector


def random_sector(rng, errors):
    sector = encode_sector([rng.randrange(256) for _ in range(SECTOR_DATA_BYTES)])
    for p in rng.sample(range(SECTOR_BITS), errors):
        flip_position(sector, p)
    return sector


def write_unit_vectors(directory, seed):
    """Decoder unit-test vectors.

    Each line of NAME_sectors.hex is one received sector (525 bytes, after inversion back).  Each line of
    NAME_expect.hex holds S1..S15, lambda 0..8, degree, locator fail, roots found, fail, positions 0..7.
    """
    os.makedirs(directory, exist_ok=True)
    rng = random.Random(seed)

    mixed = [random_sector(rng, count) for count in list(range(T + 1)) * 3 + [9, 9, 10, 12, 16]]
    mixed.append([0] * SECTOR_BYTES)
    for positions in ((4199, 4198, 4192, 8, 7, 1, 0), tuple(range(4199, 4191, -1)), tuple(range(7, -1, -1))):
        edge = [0] * SECTOR_BYTES
        for p in positions:
            flip_position(edge, p)
        mixed.append(edge)
    mixed.append([0xFF] * SECTOR_BYTES)
    mixed.append(random_sector(rng, 0))

    # locator degree above 8: only S15 or only S13 non-zero
    mixed.append(sector_with_syndromes([0] * 7 + [1]))
    mixed.append(sector_with_syndromes([0] * 6 + [0x1234, 0]))
    rng.shuffle(mixed)
    write_case_set(directory, "mixed", mixed)

    stream = [random_sector(rng, T) for _ in range(32)]
    write_case_set(directory, "stream", stream)

    # full-length searches: the lowest root at position 0
    full = []
    for k in range(6):
        sector = encode_sector([rng.randrange(256) for _ in range(SECTOR_DATA_BYTES)])
        for p in [0] + rng.sample(range(1, SECTOR_BITS), k + 2):
            flip_position(sector, p)
        full.append(sector)
    write_case_set(directory, "full", full)
    print("unit vectors written to %s" % directory)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--check", action="store_true")
    parser.add_argument("--sectors", type=int, default=180)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--corrupt", choices=["generator"],
                        help="encode with a damaged generator polynomial, so the self-test must fail")
    parser.add_argument("--vectors", metavar="DIR")
    parser.add_argument("--unit-vectors", metavar="DIR")
    args = parser.parse_args()
    if not (args.check or args.vectors or args.unit_vectors):
        parser.error("nothing to do")
    ok = True
    if args.vectors:
        write_vectors(args.vectors)
    if args.unit_vectors:
        write_unit_vectors(args.unit_vectors, args.seed)
    if args.check:
        ok = run_check(args.seed, args.sectors, args.corrupt)
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
