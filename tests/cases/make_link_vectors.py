#!/usr/bin/env python3
"""Write link_vectors.hex, the directed link-code bursts of the testbench.

Each line is one lane burst, 256 bits in hex:

    [255:128] data, [127:112] DMI, [111:96] parity,
    [88:80] check bits, [79:64] regenerated flags,
    [62:56] class with INV_CHECK_EN set, [55:48] group, [47:40] 0xA5

The expected fields come from model/lpc_model.py.
"""

import random
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

import lpc_model as m  # noqa: E402

GROUPS = {
    "clean": 0,
    "data_bit": 1,
    "check_bit": 2,
    "double": 3,
    "weight5": 4,
    "other_syndrome": 5,
    "par_unused": 6,
    "inversion": 7,
    "bit_order": 8,
    "combined": 9,
    "threshold": 10,
    "threshold_beat": 11,
}
MARKER = 0xA5


def vector(group, data, dmi, par):
    result = m.lane_check(data, dmi, par)
    return (data << 128 | dmi << 112 | par << 96 | result.check << 80
            | result.flags << 64 | result.cls << 56 | GROUPS[group] << 48
            | MARKER << 40)


def rotate(byte, amount):
    amount %= 8
    return ((byte << amount) | (byte >> (8 - amount))) & 0xFF


def ones_byte(count, amount):
    return rotate((1 << count) - 1, amount)


def build(seed=11):
    rng = random.Random(seed)
    out = []

    def clean():
        return m.clean_burst(rng.getrandbits(128))

    for _ in range(8):
        out.append(vector("clean", *clean()))

    # every message bit alone, data bits then DMI bits
    for j in range(144):
        data, dmi, par = clean()
        if j < 128:
            data ^= 1 << j
        else:
            dmi ^= 1 << (j - 128)
        out.append(vector("data_bit", data, dmi, par))

    for i in range(9):
        data, dmi, par = clean()
        out.append(vector("check_bit", data, dmi, par ^ (1 << i)))

    pairs = [(0, 1), (7, 120), (127, 128), (130, 143), (64, 200), (5, 150)]
    for a, b in pairs:
        data, dmi, par = clean()
        for bit in (a, b):
            if bit < 128:
                data ^= 1 << bit
            elif bit < 144:
                dmi ^= 1 << (bit - 128)
            else:
                par ^= 1 << ((bit - 144) % 9)
        out.append(vector("double", data, dmi, par))
    for i, k in [(0, 1), (3, 8), (4, 5)]:
        data, dmi, par = clean()
        out.append(vector("double", data, dmi, par ^ (1 << i) ^ (1 << k)))

    # weight-5 values that are not columns
    unused = [v for v in range(512) if m.popcount(v) == 5 and v not in m.COLUMN_INDEX]
    assert len(unused) == 66
    for syndrome in unused:
        data, dmi, par = clean()
        out.append(vector("weight5", data, dmi, par ^ syndrome))

    for syndrome in (0x07F, 0x1FC, 0x1FF, 0x0F0, 0x155, 0x003):
        data, dmi, par = clean()
        out.append(vector("other_syndrome", data, dmi, par ^ syndrome))

    for beat in range(9, 16):
        data, dmi, par = clean()
        out.append(vector("par_unused", data, dmi, par | (1 << beat)))

    # inversion flags: legal and mismatching bytes, check bits kept correct
    cases = [(0x01, 1), (0x01, 0), (0xFE, 0), (0x0F, 0), (0x0F, 1), (0x1F, 1), (0x00, 1), (0xFF, 0)]
    for beat, (byte, flag) in enumerate(cases):
        data, dmi, _ = clean()
        data = (data & ~(0xFF << (8 * beat))) | byte << (8 * beat)
        dmi = (dmi & ~(1 << beat)) | flag << beat
        out.append(vector("inversion", data, dmi, m.check_bits(data, dmi)))
    for beat in range(8, 16):
        byte, flag = cases[beat - 8]
        data = byte << (8 * beat)
        dmi = flag << beat
        out.append(vector("inversion", data, dmi, m.check_bits(data, dmi)))

    # one beat alone: DMI, data byte and parity beat positions
    for beat in range(16):
        data = 0x01 << (8 * beat)
        dmi = 1 << beat
        out.append(vector("bit_order", data, dmi, m.check_bits(data, dmi)))
        data = 0x80 << (8 * beat)
        out.append(vector("bit_order", data, 0, m.check_bits(data, 0)))
    for beat in range(9):
        out.append(vector("bit_order", 0, 0, 1 << beat))

    for _ in range(6):
        data, dmi, par = clean()
        data ^= 1 << rng.randrange(128)
        par |= 1 << rng.randrange(9, 16)
        beat = rng.randrange(16)
        dmi ^= 1 << beat
        out.append(vector("combined", data, dmi, par))

    # threshold bytes, vector v in lane v % 8
    assert len(out) % 8 == 0
    for count in (3, 4, 5):
        for flag in (0, 1):
            for shift in (0, 4):
                for lane in range(8):
                    data = 0
                    for beat in range(16):
                        data |= ones_byte(count, beat + lane + shift) << (8 * beat)
                    dmi = 0xFFFF if flag else 0
                    out.append(vector("threshold", data, dmi, m.check_bits(data, dmi)))

    # one mismatching threshold byte, the other beats legal at the threshold
    failing = [(4, 1), (5, 0), (5, 1)]
    legal = [(3, 0), (3, 1), (4, 0)]
    for beat in range(16):
        for lane in range(8):
            data = 0
            dmi = 0
            for b in range(16):
                count, flag = (failing if b == beat else legal)[(b + lane) % 3]
                data |= ones_byte(count, b + lane) << (8 * b)
                dmi |= flag << b
            out.append(vector("threshold_beat", data, dmi, m.check_bits(data, dmi)))
    return out


def main():
    lines = build()
    path = Path(__file__).with_name("link_vectors.hex")
    with open(path, "w") as f:
        f.write("// generated by tests/cases/make_link_vectors.py from model/lpc_model.py\n")
        for word in lines:
            f.write(f"{word:064x}\n")
    print(f"{path.name}: {len(lines)} vectors")


if __name__ == "__main__":
    main()
