#!/usr/bin/env python3
"""Datapath arithmetic and vectors for the unit testbenches"""

import argparse
import math
import os
import random
import sys

# Check every vector against the project's reference model
MODEL_DIR = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model")
sys.path.insert(0, MODEL_DIR)
sys.dont_write_bytecode = True
try:
    import margay_model as MODEL
except ImportError:
    MODEL = None

MISMATCHES = {}


def agree(name, ours, model_value):
    if ours != model_value:
        MISMATCHES[name] = MISMATCHES.get(name, 0) + 1


# Rounding steps that met an exact half, by name, to show that the vectors
# reach the round-half-up cases
TIES = {}


def round_shift(value, shift, name=None):
    if shift == 0:
        return value
    if name and value % (1 << shift) == 1 << (shift - 1):
        TIES[name] = TIES.get(name, 0) + 1
    return (value + (1 << (shift - 1))) >> shift


def clamp(value, low, high):
    return max(low, min(high, value))


def fit(field, width, arg_width):
    if width <= arg_width:
        return field << (arg_width - width)
    return field >> (width - arg_width)


def quadratic(c0, c1, c2, t, arg_width, name=None):
    sq = round_shift(t * t, arg_width, name and name + ".sq")
    acc = (c0 << arg_width) + c1 * t + c2 * sq
    return round_shift(acc, arg_width, name and name + ".acc")


def segment_coefficients(function, scale, segment):
    def g(u):
        return scale * function((segment + u) / 16)

    def rnd(v):
        return math.floor(v + 0.5)

    c2 = rnd(2 * (g(0) - 2 * g(0.5) + g(1)))
    c1 = rnd(g(1) - g(0)) - c2
    c0 = rnd(g(0))
    return c0, c1, c2


LOG2_TABLE = [segment_coefficients(lambda x: math.log2(1 + x), 1 << 16, s)
              for s in range(16)]
EXP2_TABLE = [segment_coefficients(lambda x: 2 ** x, 1 << 19, s)
              for s in range(16)]


# Luminance and log2
def luminance(red, green, blue):
    return round_shift(17216 * red + 44433 * green + 3886 * blue, 16,
                       "luma.y")


def log2_q511(y, arg_width):
    if y == 0:
        return 0
    e = y.bit_length() - 1
    f = (y << (19 - e)) % (1 << 19)
    s = f >> 15
    t = fit(f % (1 << 15), 15, arg_width)
    c0, c1, c2 = LOG2_TABLE[s]
    q = quadratic(c0, c1, c2, t, arg_width, "log2")
    return min(65535, e * 2048 + round_shift(q, 5, "log2.lp"))


# Band select and local curve
def band_select(la, band_offset, band_scale):
    d = la - band_offset
    pos = 0 if d <= 0 else round_shift(d * band_scale, 11, "band.pos")
    if pos >= 31 * 256:
        return 30, 256
    return pos >> 8, pos % 256


def signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def curve_fields(word):
    return signed(word >> 40, 24), signed(word >> 20, 20), signed(word, 20)


def local_curve(lp, la, band_offset, band_scale, even_bank, odd_bank,
                arg_width):
    b, w = band_select(la, band_offset, band_scale)
    s = lp >> 12
    t = fit(lp % 4096, 12, arg_width)

    def word(band):
        bank = even_bank if band % 2 == 0 else odd_bank
        return bank[(band >> 1) * 16 + s]

    q_lo = quadratic(*curve_fields(word(b)), t, arg_width, "curve")
    q_hi = quadratic(*curve_fields(word(b + 1)), t, arg_width, "curve")
    g = round_shift(q_lo * (256 - w) + q_hi * w, 8, "curve.blend")
    return clamp(g, -16 * 65536, 4 * 65536 - 1)


# Exp2
def exp2_gain(g, adapt_en, arg_width):
    if not adapt_en:
        return 65536
    n = g >> 16
    f = g % 65536
    s = f >> 12
    t = fit(f % 4096, 12, arg_width)
    c0, c1, c2 = EXP2_TABLE[s]
    m = clamp(quadratic(c0, c1, c2, t, arg_width, "exp2"), 0, (1 << 20) - 1)
    return round_shift(m, 3 - n, "exp2.gain")


# Gain
def apply_gain(component, gain):
    return min((1 << 20) - 1, round_shift(component * gain, 16, "gain"))


# PQ encoder
def pq_fields(word):
    return (word >> 30) & 0xFFFF, signed(word >> 14, 16), signed(word, 14)


def pq_segment(v, arg_width):
    if v < 32:
        return v >> 4, fit(v % 16, 4, arg_width)
    e = v.bit_length() - 1
    seg = 2 * (e - 4) + ((v >> (e - 1)) & 1)
    return seg, fit(v % (1 << (e - 1)), e - 1, arg_width)


def pq_encode(v, table, arg_width):
    seg, t = pq_segment(v, arg_width)
    y = quadratic(*pq_fields(table[seg]), t, arg_width, "pq")
    return clamp(round_shift(y, 4, "pq.code"), 0, 4095)


# Test stimulus
def log_uniform(rng, bits):
    width = rng.randint(0, bits)
    if width == 0:
        return 0
    return rng.randrange(1 << (width - 1), 1 << width)


def random_curve_word(rng):
    kind = rng.random()
    if kind < 0.5:
        # Plausible log2 gain curves, inside the clamp range
        c0 = rng.randint(-6 << 16, 3 << 16)
        c1 = rng.randint(-(1 << 17), 1 << 17)
        c2 = rng.randint(-(1 << 15), 1 << 15)
    else:
        c0 = rng.randint(-(1 << 23), (1 << 23) - 1)
        c1 = rng.randint(-(1 << 19), (1 << 19) - 1)
        c2 = rng.randint(-(1 << 19), (1 << 19) - 1)
    return ((c0 & 0xFFFFFF) << 40) | ((c1 & 0xFFFFF) << 20) | (c2 & 0xFFFFF)


def random_pq_word(rng):
    c0 = rng.randint(0, 0xFFFF)
    c1 = rng.randint(-(1 << 15), (1 << 15) - 1)
    c2 = rng.randint(-(1 << 13), (1 << 13) - 1)
    return (c0 << 30) | ((c1 & 0xFFFF) << 14) | (c2 & 0x3FFF)


def write_lines(path, lines):
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def luma_tie(rng):
    # Solve 17216 R + 44433 G + 3886 B = 2^15 (mod 2^16) for B with G even
    red = rng.randrange(1 << 20)
    green = rng.randrange(1 << 19) * 2
    rest = (32768 - 17216 * red - 44433 * green) % 65536
    blue = (rest // 2) * pow(1943, -1, 32768) % 32768
    return red, green, blue + 32768 * rng.randrange(32)


def write_luma(folder, rng, count, arg_width, sweep=False):
    lines = []
    corners = [0, 1, 2, 3, (1 << 20) - 1]
    if sweep:
        count = 1 << 20
    for i in range(count):
        if sweep:
            red = green = blue = i
        elif i < len(corners) ** 3:
            red = corners[i % 5]
            green = corners[(i // 5) % 5]
            blue = corners[(i // 25) % 5]
        elif rng.random() < 0.05:
            red, green, blue = luma_tie(rng)
        else:
            red, green, blue = (log_uniform(rng, 20) for _ in range(3))
        rgb = (red << 40) | (green << 20) | blue
        lp = log2_q511(luminance(red, green, blue), arg_width)
        if MODEL:
            agree("luma", lp, MODEL.log2_luma(MODEL.luminance(red, green, blue), arg_width))
        lines.append(f"{rgb:015x}{lp:04x}")
    write_lines(os.path.join(folder, "luma.hex"), lines)


def write_curve(folder, rng, count, arg_width):
    even = [random_curve_word(rng) for _ in range(256)]
    odd = [random_curve_word(rng) for _ in range(256)]
    write_lines(os.path.join(folder, "curve_even.hex"),
                [f"{w:016x}" for w in even])
    write_lines(os.path.join(folder, "curve_odd.hex"),
                [f"{w:016x}" for w in odd])
    lines = []
    model_tables = MODEL and MODEL.Tables(even, odd, [0] * 32, [0] * 32, [0] * 32)
    for i in range(count):
        kind = rng.random()
        lp = rng.randint(0, 0xFFFF)
        if rng.random() < 0.1:
            lp = (lp & 0xF000) | 0x800
        offset = rng.choice([0, rng.randint(0, 0xFFFF), rng.randint(0, 0x4000)])
        scale = rng.choice([0x100, 0xFFF, 0, rng.randint(0, 0xFFF)])
        if kind < 0.1:
            la = rng.choice([0, 0xFFFF, offset])
        elif kind < 0.15:
            # An odd scale and a distance of 1024 + 2048 k put pos on a half
            scale = rng.randrange(0, 0x1000, 2) + 1
            offset = rng.randint(0, 0x7FFF)
            la = min(0xFFFF, offset + 1024 + 2048 * rng.randrange(16))
        elif kind < 0.3 and scale:
            # Land on or next to a band edge
            target = rng.randint(0, 31) * 256 + rng.choice([-1, 0, 1])
            la = clamp(offset + ((target << 11) // scale), 0, 0xFFFF)
        else:
            la = rng.randint(0, 0xFFFF)
        g = local_curve(lp, la, offset, scale, even, odd, arg_width)
        if MODEL:
            band, weight = MODEL.band_select(la, offset, scale)[:2]
            agree("curve", g, MODEL.local_curve(model_tables, lp, band, weight, arg_width))
        lines.append(f"{lp:04x}{la:04x}{offset:04x}{scale:03x}"
                     f"{g & 0x1FFFFF:06x}")
    write_lines(os.path.join(folder, "curve.hex"), lines)


def write_exp2(folder, rng, count, arg_width, sweep=False):
    lines = []
    low, high = -16 * 65536, 4 * 65536 - 1
    edges = [low, high, 0, -1, 65535, 65536, -65536]
    if sweep:
        count = high - low + 1
    for i in range(count):
        if sweep:
            g = low + i
        elif i < len(edges):
            g = edges[i]
        elif i < len(edges) + 40:
            g = rng.randint(low >> 16, high >> 16) * 65536 + \
                rng.choice([0, 4095, 4096, 65535])
        else:
            g = rng.randint(low, high)
        adapt_en = 1 if sweep or rng.random() >= 0.1 else 0
        gain = exp2_gain(g, adapt_en, arg_width)
        if MODEL:
            agree("exp2", gain, MODEL.exp2_gain(g, arg_width) if adapt_en else 65536)
        lines.append(f"{adapt_en:01x}{g & 0x1FFFFF:06x}{gain:05x}")
    write_lines(os.path.join(folder, "exp2.hex"), lines)


def write_gain(folder, rng, count):
    lines = []
    for i in range(count):
        gain = rng.choice([65536, (1 << 20) - 1, 0, 1, log_uniform(rng, 20),
                           rng.randint(0, (1 << 20) - 1)])
        comps = [rng.choice([0, (1 << 20) - 1, log_uniform(rng, 20)])
                 for _ in range(3)]
        if rng.random() < 0.1:
            # An odd component times 2^15 (mod 2^16) lands on a half
            gain = 32768 + 65536 * rng.randrange(16)
            comps = [rng.randrange(0, 1 << 20, 2) + 1 for _ in range(3)]
        out = [apply_gain(c, gain) for c in comps]
        if MODEL:
            agree("gain", out, [MODEL.apply_gain(c, gain) for c in comps])
        rgb = (comps[0] << 40) | (comps[1] << 20) | comps[2]
        rgb_out = (out[0] << 40) | (out[1] << 20) | out[2]
        lines.append(f"{gain:05x}{rgb:015x}{rgb_out:015x}")
    write_lines(os.path.join(folder, "gain.hex"), lines)


def pq_tie_word(rng):
    # At t = 2^(P-1), an odd c1 and c2 = 0 (mod 4) put the sum on a half,
    # and c0 is chosen so that y = 8 (mod 16) puts the code on a half too
    c1 = rng.randrange(-(1 << 15) + 1, 1 << 15, 2)
    c2 = rng.randrange(-(1 << 13), 1 << 13, 4)
    c0 = rng.randrange(0, 0xFFF0, 16) + (8 - c2 // 4 - (c1 + 1) // 2) % 16
    return (c0 << 30) | ((c1 & 0xFFFF) << 14) | (c2 & 0x3FFF)


def write_pq(folder, rng, count, arg_width):
    table = [pq_tie_word(rng) if seg % 4 == 3 else random_pq_word(rng)
             for seg in range(32)]
    write_lines(os.path.join(folder, "pq_table.hex"),
                [f"{w:012x}" for w in table])
    lines = []
    model_tables = MODEL and MODEL.Tables([0] * 256, [0] * 256, table, table, table)
    for i in range(count):
        if i < 64:
            v = i
        elif i < 64 + 40:
            e = rng.randint(5, 19)
            v = rng.choice([1 << e, (1 << (e + 1)) - 1, (3 << (e - 1)),
                            (3 << (e - 1)) - 1])
        elif rng.random() < 0.1:
            # Put the argument on an exact half
            e = rng.randint(5, 19)
            v = (1 << e) | (rng.randrange(2) << (e - 1)) | (1 << (e - 2))
        else:
            v = log_uniform(rng, 20)
        code = pq_encode(v, table, arg_width)
        if MODEL:
            agree("pq", code, MODEL.pq_encode(model_tables, 2, v, arg_width))
        lines.append(f"{v:05x}{code:03x}")
    write_lines(os.path.join(folder, "pq.hex"), lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True, help="folder for the vector files")
    parser.add_argument("--arg-width", type=int, default=16)
    parser.add_argument("--count", type=int, default=20000)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--sweep", action="store_true",
                        help="every Y (as R = G = B) and every G instead")
    args = parser.parse_args()

    if MODEL is None:
        sys.exit("model/margay_model.py not found, so the vectors cannot be checked")

    # Write the vectors
    os.makedirs(args.out, exist_ok=True)
    rng = random.Random(args.seed)
    if args.sweep:
        write_luma(args.out, rng, 0, args.arg_width, sweep=True)
        write_exp2(args.out, rng, 0, args.arg_width, sweep=True)
    else:
        write_luma(args.out, rng, args.count, args.arg_width)
        write_curve(args.out, rng, args.count, args.arg_width)
        write_exp2(args.out, rng, args.count, args.arg_width)
        write_gain(args.out, rng, args.count)
        write_pq(args.out, rng, args.count, args.arg_width)
    print(f"wrote vectors for P = {args.arg_width} to {args.out}")
    print("exact halves met: " +
          ", ".join(f"{k} {v}" for k, v in sorted(TIES.items())))

    # Compare the constant tables and every vector with the model
    for name, ours in (("LOG2", LOG2_TABLE), ("EXP2", EXP2_TABLE)):
        theirs = list(zip(*(getattr(MODEL, f"{name}_C{k}") for k in range(3))))
        agree(f"{name} table", [tuple(row) for row in ours], theirs)
    if MISMATCHES:
        sys.exit("disagrees with model/margay_model.py: " +
                 ", ".join(f"{k} {v}" for k, v in sorted(MISMATCHES.items())))
    print("agrees with model/margay_model.py")

if __name__ == "__main__":
    main()
