#!/usr/bin/env python3
"""Golden vectors for the locator and column unit benches.

The expected column output is the original payload, so the bench checks the
decoder against the encoder rather than against a second copy of the formulas.
The locator vectors come from the polynomial definitions with a general
inverse, independent of the factor tables used in the RTL.
"""

import argparse
import itertools
import random
from pathlib import Path

POLY = 0x11D

EXP = [0] * 512
LOG = [0] * 256
value = 1
for power in range(255):
    EXP[power] = value
    LOG[value] = power
    value <<= 1
    if value & 0x100:
        value ^= POLY
for power in range(255, 512):
    EXP[power] = EXP[power - 255]


def mul(left, right):
    if left == 0 or right == 0:
        return 0
    return EXP[LOG[left] + LOG[right]]


def inv(value):
    assert value != 0
    return EXP[255 - LOG[value]]


def alpha(power):
    return EXP[power % 255]


def poly_mul(left, right):
    product = [0] * (len(left) + len(right) - 1)
    for i, a in enumerate(left):
        for j, b in enumerate(right):
            product[i + j] ^= mul(a, b)
    return product


def poly_eval(coefs, x):
    result = 0
    for coef in reversed(coefs):
        result = mul(result, x) ^ coef
    return result


def encode(data):
    """data: bytes of planes 0..5; returns the ten symbols of planes 0..9."""
    generator = [1]
    for root in range(4):
        generator = poly_mul(generator, [alpha(root), 1])
    # message m(x) = sum d_p x^(5-p), shifted by x^4; remainder by long division
    remainder = [0] * 4 + [data[5 - e] for e in range(6)]
    for degree in range(9, 3, -1):
        lead = remainder[degree]
        if lead:
            for i, g in enumerate(generator):
                remainder[degree - 4 + i] ^= mul(lead, g)
    # plane p is position 9-p; parity planes 6..9 hold positions 3..0
    return list(data) + [remainder[9 - p] for p in range(6, 10)]


def erased_planes(mask):
    return [p for p in range(10) if (mask >> p) & 1]


def locator(mask, units):
    planes = erased_planes(mask)
    data_planes = [p for p in planes if p < 6]
    lost = len(planes) > 4 or len(data_planes) > units
    lam = [1]
    for p in planes:
        lam = poly_mul(lam, [1, alpha(9 - p)])
    lam = (lam + [0] * 4)[:4]
    derivative = []
    full = [1]
    for p in planes:
        full = poly_mul(full, [1, alpha(9 - p)])
    for degree in range(1, len(full)):
        derivative.append(full[degree] if degree % 2 else 0)
    unit_list = []
    for k in range(units):
        if not lost and k < len(data_planes):
            plane = data_planes[k]
            x = alpha(9 - plane)
            denominator = poly_eval(derivative, inv(x))
            coefs = [mul(EXP[((1 - m) * LOG[x]) % 255], inv(denominator)) for m in range(4)]
            unit_list.append((1, plane, coefs))
        else:
            unit_list.append((0, 0, [0, 0, 0, 0]))
    return lost, lam, unit_list


def omega(symbols, mask):
    syndromes = [0] * 4
    for p in range(10):
        for j in range(4):
            syndromes[j] ^= mul(symbols[p], alpha((9 - p) * j))
    lam = locator(mask, 4)[1]
    return (poly_mul(syndromes, lam) + [0] * 8)[:4]


def check_worked_case():
    data = [0x11, 0x22, 0x33, 0x44, 0x55, 0x66]
    symbols = encode(data)
    assert symbols[6:] == [0xD4, 0xE9, 0xFA, 0xB0], symbols
    mask = (1 << 1) | (1 << 4) | (1 << 7)
    received = [0 if (mask >> p) & 1 else s for p, s in enumerate(symbols)]
    lost, lam, unit_list = locator(mask, 4)
    assert not lost
    assert lam == [0x01, 0x39, 0x73, 0x26], lam
    om = omega(received, mask)
    assert om == [0x9E, 0x69, 0x3E, 0x00], om
    values = []
    for used, plane, coefs in unit_list[:2]:
        value = 0
        for m in range(4):
            value ^= mul(om[m], coefs[m])
        values.append((plane, value))
    assert values == [(1, 0x22), (4, 0x55)], values
    return mask, data


def write_locator(path, units):
    lines = []
    for mask in range(1024):
        lost, lam, unit_list = locator(mask, units)
        fields = f"{mask:03x}{int(lost):x}{lam[3]:02x}{lam[2]:02x}{lam[1]:02x}"
        for k in range(3, -1, -1):
            used, plane, coefs = unit_list[k] if k < units else (0, 0, [0, 0, 0, 0])
            fields += f"{used:x}{plane:x}" + "".join(f"{c:02x}" for c in reversed(coefs))
        lines.append(fields)
    path.write_text("\n".join(lines) + "\n")
    return len(lines)


def cell_masks(rng):
    masks = [sum(1 << p for p in combo)
             for count in range(1, 5)
             for combo in itertools.combinations(range(10), count)]
    assert len(masks) == 385
    masks += [0, 0, 0]
    masks += [sum(1 << p for p in rng.sample(range(10), count)) for count in (5, 6, 10)]
    rng.shuffle(masks)
    # back-to-back cells always differ in their mask
    for i in range(1, len(masks)):
        if masks[i] == masks[i - 1]:
            j = next(j for j in range(len(masks)) if masks[j] != masks[i] and j not in (i - 1, i + 1))
            masks[i], masks[j] = masks[j], masks[i]
    return masks


def write_column(path, units, rng):
    worked_mask, worked_data = check_worked_case()
    masks = [worked_mask] + cell_masks(rng)
    lines = []
    for index, mask in enumerate(masks):
        seq = 0x1234 if index == 0 else rng.randrange(1 << 16)
        lost = locator(mask, units)[0]
        payload = [[rng.randrange(256) for _ in range(32)] for _ in range(6)]
        if index == 0:
            for p in range(6):
                payload[p][0] = worked_data[p]
        columns = [encode([payload[p][n] for p in range(6)]) for n in range(32)]
        for beat in range(8):
            incoming = 0
            for p in range(10):
                word = 0
                for j in range(4):
                    symbol = 0 if (mask >> p) & 1 else columns[4 * beat + j][p]
                    word |= symbol << (8 * j)
                incoming |= word << (32 * p)
            expected = 0
            for lane in range(6):
                word = 0
                for j in range(4):
                    word |= (0 if lost else payload[lane][4 * beat + j]) << (8 * j)
                expected |= word << (32 * lane)
            lines.append(f"{mask:03x}{seq:04x}{int(lost):x}{beat:x}{incoming:080x}{expected:048x}")
    path.write_text("\n".join(lines) + "\n")
    return len(masks)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--units", type=int, required=True)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    args.out.mkdir(parents=True, exist_ok=True)
    rng = random.Random(args.seed * 10 + args.units)
    write_locator(args.out / f"locator_{args.units}.hex", args.units)
    cells = write_column(args.out / f"column_{args.units}.hex", args.units, rng)
    (args.out / f"column_{args.units}.cells").write_text(f"{cells}\n")


if __name__ == "__main__":
    main()
