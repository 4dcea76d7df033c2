#!/usr/bin/env python3
"""Check the generated vectors against an exact-arithmetic reimplementation of the unit."""
import sys
from fractions import Fraction
from pathlib import Path

QNAN = 0x7FC00000
ONE = 0x3F800000
MIN_NORMAL = Fraction(1, 2**126)
INVERSE_TOLERANCE = Fraction(1, 10**5)


def decode(x):
    """Value of a binary32 after input flushing: Fraction, +-inf as a string, or None for NaN."""
    sign = -1 if x >> 31 else 1
    exponent = (x >> 23) & 0xFF
    mantissa = x & 0x7FFFFF
    if exponent == 255:
        return None if mantissa else ("+inf" if sign > 0 else "-inf")
    if exponent == 0:
        return Fraction(0)
    return sign * Fraction((1 << 23) | mantissa) * Fraction(2) ** (exponent - 150)


def encode(value):
    """Round an exact nonzero value of magnitude at least 2^-126 to nearest even."""
    sign = 0x80000000 if value < 0 else 0
    magnitude = abs(value)
    exponent = magnitude.numerator.bit_length() - magnitude.denominator.bit_length()
    if Fraction(2) ** exponent > magnitude:
        exponent -= 1
    scaled = magnitude / Fraction(2) ** (exponent - 23)
    whole = scaled.numerator // scaled.denominator
    rest = scaled - whole
    if rest > Fraction(1, 2) or (rest == Fraction(1, 2) and whole & 1):
        whole += 1
    if whole == 1 << 24:
        whole >>= 1
        exponent += 1
    if exponent > 127:
        return sign | 0x7F800000
    return sign | ((exponent + 127) << 23) | (whole & 0x7FFFFF)


def fma_class(a, b, c, negate_product, negate_addend, result):
    """Name the kind of case, for the coverage summary."""
    if result == QNAN:
        return "NaN result"
    if result & 0x7FFFFFFF == 0x7F800000:
        return "infinite result"
    if result == 0:
        x, y, z = decode(a), decode(b), decode(c)
        exact = x * y * (-1 if negate_product else 1) + z * (-1 if negate_addend else 1)
        if exact == 0:
            return "exact zero"
        # the library rounds on the subnormal grid, and a tie there goes up to 2^-126
        if abs(exact) >= MIN_NORMAL - Fraction(1, 2**150):
            return "flushed, rounds to 2^-126"
        return "flushed below 2^-126"
    if result & 0x7FFFFFFF == 0x00800000:
        return "exactly 2^-126 kept"
    return "normal result"


def fma(a, b, c, negate_product=0, negate_addend=0):
    x, y, z = decode(a), decode(b), decode(c)
    if x is None or y is None or z is None:
        return QNAN
    product_sign = (-1 if a >> 31 else 1) * (-1 if b >> 31 else 1) * (-1 if negate_product else 1)
    addend_sign = (-1 if c >> 31 else 1) * (-1 if negate_addend else 1)
    product_inf = isinstance(x, str) or isinstance(y, str)
    addend_inf = isinstance(z, str)
    if product_inf:
        if (not isinstance(x, str) and x == 0) or (not isinstance(y, str) and y == 0):
            return QNAN
        if addend_inf and addend_sign != product_sign:
            return QNAN
        return 0x7F800000 if product_sign > 0 else 0xFF800000
    if addend_inf:
        return 0x7F800000 if addend_sign > 0 else 0xFF800000
    exact = abs(x) * abs(y) * product_sign + abs(z) * addend_sign
    if abs(exact) < MIN_NORMAL:
        return 0
    return encode(exact)


def less(x, y):
    vx, vy = decode(x), decode(y)
    inf = {"+inf": Fraction(2) ** 200, "-inf": -Fraction(2) ** 200}
    vx = inf.get(vx, vx) if isinstance(vx, str) else vx
    vy = inf.get(vy, vy) if isinstance(vy, str) else vy
    return vx < vy


def seed(index):
    numerator = 256 * (255 - 2 * index)
    denominator = 257 + 2 * index
    return min(255, (2 * numerator + denominator) // (2 * denominator))


# tile, in the same operation order but written from the operation list
COFACTORS = {
    (0, 0): ((1, 1), (2, 2), (1, 2), (2, 1)), (0, 1): ((1, 2), (2, 0), (1, 0), (2, 2)),
    (0, 2): ((1, 0), (2, 1), (1, 1), (2, 0)), (1, 0): ((0, 2), (2, 1), (0, 1), (2, 2)),
    (1, 1): ((0, 0), (2, 2), (0, 2), (2, 0)), (1, 2): ((0, 1), (2, 0), (0, 0), (2, 1)),
    (2, 0): ((0, 1), (1, 2), (0, 2), (1, 1)), (2, 1): ((0, 2), (1, 0), (0, 0), (1, 2)),
    (2, 2): ((0, 0), (1, 1), (0, 1), (1, 0)),
}


def tile(record):
    w = record[0]
    m = []
    for k in range(12):
        a, b = record[2 + 2 * k], record[3 + 2 * k]
        m.append(fma(w, b, fma(w, a, a, 1)))
    L = lambda r, c: m[4 * r + c]
    C = {}
    for (i, j), (x, y, z, v) in COFACTORS.items():
        p = fma(L(*z), L(*v), 0)
        C[i, j] = fma(L(*x), L(*y), p, 0, 1)
    det = fma(L(0, 0), C[0, 0], 0)
    det = fma(L(0, 1), C[0, 1], det)
    det = fma(L(0, 2), C[0, 2], det)
    exponent = (det >> 23) & 0xFF
    singular = exponent in (0, 255)
    r0 = 0 if exponent > 252 else (det & 0x80000000) | ((253 - exponent) << 23) | (seed((det >> 16) & 0x7F) << 15)
    e1 = fma(det, r0, ONE, 1, 0)
    r1 = fma(r0, e1, r0)
    e2 = fma(det, r1, ONE, 1, 0)
    r2 = fma(r1, e2, r1)
    q = [fma(record[26 + i], ONE, m[4 * i + 3], 0, 1) for i in range(3)]
    d = record[29:32]
    out = []
    for vector in (q, d):
        for i in range(3):
            s = fma(C[0, i], vector[0], 0)
            s = fma(C[1, i], vector[1], s)
            s = fma(C[2, i], vector[2], s)
            out.append(fma(s, r2, 0))
    if singular:
        out = [0] * 6
    tag_word = (record[1] & 0xFFFFFF) | (int(singular) << 24)
    return out + [tag_word, 0]


def inverse_error(record, beats):
    """Largest error of a regular ray's outputs against the exact inverse transform, relative to the
    largest output, or None where the matrix is badly conditioned or a value is not moderate."""
    values = [decode(x) for x in record[2:]]
    w = decode(record[0])
    if any(v is None or isinstance(v, str) or abs(v) > 10**6 for v in values + [w]) or beats[6] >> 24:
        return None
    m = [(1 - w) * values[2 * k] + w * values[2 * k + 1] for k in range(12)]
    L = [[m[4 * r + c] for c in range(3)] for r in range(3)]
    cof = [[L[(j + 1) % 3][(i + 1) % 3] * L[(j + 2) % 3][(i + 2) % 3]
            - L[(j + 1) % 3][(i + 2) % 3] * L[(j + 2) % 3][(i + 1) % 3] for j in range(3)] for i in range(3)]
    det = sum(L[0][c] * cof[c][0] for c in range(3))
    norms = 1
    for row in L:
        norms *= max(abs(x) for x in row)
    if norms == 0 or abs(det) < norms / 100:
        return None
    q = [values[24 + i] - m[4 * i + 3] for i in range(3)]
    d = values[27:30]
    exact = [sum(cof[i][j] * v[j] for j in range(3)) / det for v in (q, d) for i in range(3)]
    scale = max(abs(x) for x in exact)
    if scale == 0:
        return None
    return max(abs(decode(g) - x) for g, x in zip(beats[:6], exact)) / scale


def feed(descriptors, keys, ray):
    slot = ray[7] & 0xFF
    desc = descriptors[slot]
    scale, offset = desc & 0xFFFFFFFF, (desc >> 32) & 0xFFFFFFFF
    count = min(max((desc >> 64) & 0x3FF, 1), 512)
    base = (desc >> 74) & 0x1FF
    u = fma(ray[6], scale, offset)
    last = encode(Fraction(count - 1)) if count > 1 else 0
    if u == QNAN or count == 1 or not less(0, u):
        index, w = 0, 0
    elif not less(u, last):
        index, w = count - 2, ONE
    else:
        value = decode(u)
        index = value.numerator // value.denominator
        w = 0 if value == index else encode(value - index)
    key_a = (base + index) % 512
    key_b = key_a if count == 1 else (key_a + 1) % 512
    record = [w, ray[7] >> 8]
    for k in range(12):
        row, column = divmod(k, 4)
        record.append((keys[row][key_a] >> (32 * column)) & 0xFFFFFFFF)
        record.append((keys[row][key_b] >> (32 * column)) & 0xFFFFFFFF)
    return record + ray[0:6]


def words(value, count):
    return [(value >> (32 * j)) & 0xFFFFFFFF for j in range(count)]


def lines(path, digits):
    text = path.read_text().splitlines()
    if not text or not text[0].startswith("// generated by model/gen_vectors.c"):
        raise SystemExit(f"{path}: missing generator header")
    for number, line in enumerate(text[1:], 2):
        if len(line) != digits:
            raise SystemExit(f"{path}:{number}: {len(line)} hex digits, expected {digits}")
        yield number, int(line, 16)


def main():
    directory = Path(sys.argv[1] if len(sys.argv) > 1 else "tests/cases")
    failures = 0

    count = 0
    classes = {}
    for number, value in lines(directory / "fma32.hex", 33):
        a, b, c = value >> 100, (value >> 68) & 0xFFFFFFFF, (value >> 36) & 0xFFFFFFFF
        flags, expected = (value >> 32) & 0xF, value & 0xFFFFFFFF
        got = fma(a, b, c, (flags >> 1) & 1, flags & 1)
        count += 1
        kind = fma_class(a, b, c, (flags >> 1) & 1, flags & 1, got)
        classes[kind] = classes.get(kind, 0) + 1
        if got != expected:
            failures += 1
            print(f"fma32.hex:{number}: {a:08x} {b:08x} {c:08x} {flags:x} file {expected:08x}, exact {got:08x}")
    print(f"fma32.hex: {count} cases checked")
    for kind in sorted(classes):
        print(f"  {kind:28s} {classes[kind]:6d}")

    count = singular = compared = 0
    worst = Fraction(0)
    for number, value in lines(directory / "tile.hex", 320):
        record = words(value >> 256, 32)
        expected = words(value & ((1 << 256) - 1), 8)
        got = tile(record)
        count += 1
        singular += (expected[6] >> 24) & 1
        error = inverse_error(record, expected)
        if error is not None:
            compared += 1
            worst = max(worst, error)
            if error > INVERSE_TOLERANCE:
                failures += 1
                print(f"tile.hex:{number}: relative error {float(error):.3g} against the exact inverse")
        if got != expected:
            failures += 1
            print(f"tile.hex:{number}: file {expected}, exact {got}")
    print(f"tile.hex: {count} rays checked, {singular} singular")
    print(f"  {compared} regular rays within {float(worst):.3g} of the exact inverse transform")

    for name in ("basic", "workload", "edges", "ordering", "after_reset"):
        descriptors = [0] * 256
        keys = [[0] * 512 for _ in range(3)]
        results = [value for _, value in lines(directory / f"{name}_results.hex", 56)]
        rays = 0
        for number, value in lines(directory / f"{name}.hex", 66):
            operation, payload = value >> 256, value & ((1 << 256) - 1)
            if operation == 1:
                if payload >> 139:
                    raise SystemExit(f"{name}.hex:{number}: bits above key_addr are set")
                address, data = (payload >> 128) & 0x7FF, payload & ((1 << 128) - 1)
                row, index = address >> 9, address & 0x1FF
                if row == 3:
                    descriptors[index & 0xFF] = data
                else:
                    keys[row][index] = data
                continue
            if operation != 2:
                raise SystemExit(f"{name}.hex:{number}: unknown operation {operation:02x}")
            beats = tile(feed(descriptors, keys, words(payload, 8)))
            got = sum(word << (32 * j) for j, word in enumerate(beats[:7]))
            if rays >= len(results) or got != results[rays]:
                failures += 1
                print(f"{name}.hex:{number}: result {rays} differs")
            rays += 1
        if rays != len(results):
            failures += 1
            print(f"{name}: {rays} rays, {len(results)} results")
        print(f"{name}.hex: {rays} rays checked")

    print(f"check_vectors: {failures} mismatches")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
