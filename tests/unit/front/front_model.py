#!/usr/bin/env python3
# Front-end reference arithmetic

import argparse
import math
import random
import sys
from decimal import Decimal, getcontext
from pathlib import Path

getcontext().prec = 60

MINIMUM_ENTRIES = 32
MAXIMUM_ENTRIES = 128
PRIMING_SAMPLES = 4


def decimal_pi():
    # Machin's formula
    def arctan_inverse(x):
        x = Decimal(x)
        total = Decimal(0)
        power = 1 / x
        n = 1
        sign = 1
        while power / n > Decimal(10) ** -55:
            total += sign * power / n
            power /= x * x
            n += 2
            sign = -sign
        return total
    return 16 * arctan_inverse(5) - 4 * arctan_inverse(239)


PI = decimal_pi()


def decimal_sine(x):
    total = Decimal(0)
    term = x
    n = 1
    while abs(term) > Decimal(10) ** -55:
        total += term
        term = -term * x * x / ((n + 1) * (n + 2))
        n += 2
    return total


def sine_table(entries):
    """T[i] = round(32767 * sin(pi/2 * i / N)) for i = 0..N, ties rounded up."""
    table = []
    for i in range(entries + 1):
        exact = 32767 * decimal_sine(PI / 2 * i / entries)
        lower = int(exact)
        remainder = exact - lower
        if abs(remainder - Decimal("0.5")) < Decimal(10) ** -40:
            table.append(lower + 1)
        else:
            table.append(int((exact + Decimal("0.5")).to_integral_value(rounding="ROUND_FLOOR")))
    return table


def wrap(value, bits):
    value &= (1 << bits) - 1
    return value


def wrap_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def sine(phase, entries, table):
    quadrant = (phase >> 30) & 3
    rest = phase & ((1 << 30) - 1)
    if quadrant & 1:
        rest = ~rest & ((1 << 30) - 1)
    turn = rest >> 14
    scaled = turn * entries
    index = scaled >> 16
    fraction = (scaled >> 8) & 0xFF
    magnitude = table[index] + (((table[index + 1] - table[index]) * fraction) >> 8)
    return -magnitude if quadrant >= 2 else magnitude


def cosine(phase, entries, table):
    return sine(wrap(phase + (1 << 30), 32), entries, table)


def coordinate(phase, offset, entries, table):
    value = sine(wrap(phase + (wrap(offset, 16) << 16), 32), entries, table)
    unsigned = wrap(value + 32768, 16)
    return (unsigned * 1015) >> 16


def deposits(x_coordinate, y_coordinate, pd, buffer):
    xi, fx = x_coordinate >> 3, x_coordinate & 7
    yi, fy = y_coordinate >> 3, y_coordinate & 7
    words = []
    for bank in range(4):
        bx, by = bank & 1, bank >> 1
        x = xi if (xi & 1) == bx else xi + 1
        wx = 8 - fx if (xi & 1) == bx else fx
        y = yi if (yi & 1) == by else yi + 1
        wy = 8 - fy if (yi & 1) == by else fy
        weight = wx * wy
        word = ((y >> 1) << 5) | (x >> 2)
        half = (x >> 1) & 1
        value = pd * weight
        bus = (1 << 39) | (buffer << 38) | (word << 27) | (half << 26) | (value << 7) | weight
        words.append(bus)
    return words


def buffer_of(sample):
    return (sample // 37) & 1


def run_model(samples, registers, entries):
    """Return per-event register state and per-sample deposits.

    registers[m] holds the register values seen at event edge E_m.
    """
    table = sine_table(entries)
    count = len(samples)
    axes = ("x", "y")
    position_index = {"x": 1, "y": 2}

    # register-level realisation, one step per event edge
    state = {a: dict(mix=0, lp=0, integral=0, correction=0, phase=0) for a in axes}
    reference = {a: [0] * count for a in axes}
    phase_of = {a: {} for a in axes}
    offset_at = {a: {} for a in axes}
    events = []
    for m in range(count):
        regs = registers[m]
        previous_code = {a: samples[m - 1][position_index[a]] if m > 0 else 0 for a in axes}
        previous_reference = {a: reference[a][m - 1] if m > 0 else 0 for a in axes}
        snapshot = {}
        for a in axes:
            s = state[a]
            # A1 takes the pre-edge phase for sample m + 3
            phase_of[a][m + 3] = s["phase"]
            offset_at[a][m + 3] = regs[a + "_offset"]
            position = previous_code[a] - 2048
            lp_shift, kp, ki = regs[a + "_lp_shift"], regs[a + "_kp"], regs[a + "_ki"]
            integral_step = (s["lp"] * ki) >> 8
            proportional_step = (s["lp"] * kp) >> 4
            new = dict(
                mix=wrap_signed((position * previous_reference[a]) >> 15, 13),
                lp=wrap_signed(s["lp"] + (((s["mix"] << 7) - s["lp"]) >> lp_shift), 20),
                integral=wrap_signed(s["integral"] + integral_step, 32),
                correction=wrap_signed(s["integral"] + integral_step + proportional_step, 32),
                phase=wrap(s["phase"] + regs[a + "_increment"] + s["correction"], 32),
            )
            state[a] = new
            snapshot[a] = dict(new)
            # A4 after E_m holds sample m
            if m >= PRIMING_SAMPLES:
                reference[a][m] = cosine(phase_of[a][m], entries, table)
            snapshot[a]["reference"] = reference[a][m]
        events.append(snapshot)

    # sample-level recurrence, as a cross-check of the register realisation
    def at(m):
        return registers[min(m, count - 1)]

    for a in axes:
        code = [sample[position_index[a]] for sample in samples]
        phi = {3: 0}
        mix, lp, integral, correction = {}, {-1: 0, 0: 0}, {-1: 0}, {}
        for k in range(count):
            if k >= PRIMING_SAMPLES:
                phi[k] = wrap(phi[k - 1] + at(k - 4)[a + "_increment"] + correction.get(k - 7, 0), 32)
                ref = cosine(phi[k], entries, table)
            else:
                ref = 0
            mix[k] = (code[k] - 2048) * ref >> 15
            lp[k + 1] = wrap_signed(lp[k] + (((mix[k] << 7) - lp[k]) >> at(k + 2)[a + "_lp_shift"]), 20)
            integral[k] = wrap_signed(integral[k - 1] + ((lp[k] * at(k + 2)[a + "_ki"]) >> 8), 32)
            correction[k] = wrap_signed(integral[k] + ((lp[k] * at(k + 2)[a + "_kp"]) >> 4), 32)
        for m in range(count - 4):
            after = events[m][a]
            checks = [
                ("phase", phi[m + 4]),
                ("mix", mix.get(m - 1, 0)),
                ("lp", lp.get(m - 1, 0)),
                ("integral", integral.get(m - 2, 0)),
                ("correction", correction.get(m - 2, 0)),
                ("reference", cosine(phi[m], entries, table) if m >= PRIMING_SAMPLES else 0),
            ]
            for name, value in checks:
                if after[name] != value:
                    raise SystemExit(f"model mismatch: {name} after E_{m} on axis {a}: {after[name]} != {value}")

    # deposits of every primed sample
    expected = []
    for n in range(PRIMING_SAMPLES, count):
        x = coordinate(phase_of["x"][n], offset_at["x"][n], entries, table)
        y = coordinate(phase_of["y"][n], offset_at["y"][n], entries, table)
        expected.append((n, deposits(x, y, samples[n][0], buffer_of(n))))
    return events, expected


DEFAULT_REGISTERS = {
    "x_increment": 0x00400000,
    "y_increment": 0x003E0000,
    "x_lp_shift": 4, "x_kp": 8, "x_ki": 1,
    "y_lp_shift": 4, "y_kp": 8, "y_ki": 1,
    "x_offset": 0, "y_offset": 0,
}

REGISTER_FIELDS = [
    ("x_increment", 32), ("y_increment", 32),
    ("x_lp_shift", 4), ("x_kp", 8), ("x_ki", 8),
    ("y_lp_shift", 4), ("y_kp", 8), ("y_ki", 8),
    ("x_offset", 16), ("y_offset", 16),
]


def make_registers(rng, count, style):
    registers = []
    current = dict(DEFAULT_REGISTERS)
    for m in range(count):
        if style == "random" and rng.random() < 0.02:
            name, bits = rng.choice(REGISTER_FIELDS)
            if name.endswith("increment"):
                current[name] = rng.randrange(0x00300000, 0x00500000)
            elif name.endswith("offset"):
                current[name] = rng.randrange(-32768, 32768)
            else:
                current[name] = rng.randrange(1 << bits)
        registers.append(dict(current))
    return registers


def make_samples(rng, count, style):
    samples = []
    x_angle = rng.random() * 2 * math.pi
    y_angle = rng.random() * 2 * math.pi
    for _ in range(count):
        if style == "random":
            samples.append(tuple(rng.randrange(4096) for _ in range(3)))
            continue
        x_angle += 2 * math.pi * 0x00401000 / 2 ** 32
        y_angle += 2 * math.pi * 0x003DF000 / 2 ** 32
        px = 2048 + int(1900 * math.sin(x_angle)) + rng.randrange(-16, 17)
        py = 2048 + int(1900 * math.sin(y_angle)) + rng.randrange(-16, 17)
        pd = rng.randrange(4096)
        samples.append((pd, min(max(px, 0), 4095), min(max(py, 0), 4095)))
    return samples


def write_front(directory, seed, count, entries, style):
    rng = random.Random(seed)
    registers = make_registers(rng, count, style)
    samples = make_samples(rng, count, style)
    events, expected = run_model(samples, registers, entries)
    directory.mkdir(parents=True, exist_ok=True)
    with open(directory / "samples.hex", "w") as out:
        for pd, px, py in samples:
            out.write(f"{pd:03x} {px:03x} {py:03x}\n")
    with open(directory / "registers.hex", "w") as out:
        for regs in registers:
            out.write(" ".join(f"{wrap(regs[name], bits):x}" for name, bits in REGISTER_FIELDS) + "\n")
    with open(directory / "events.hex", "w") as out:
        widths = [("phase", 32), ("mix", 13), ("lp", 20), ("integral", 32), ("correction", 32), ("reference", 16)]
        for snapshot in events:
            fields = []
            for a in ("x", "y"):
                fields += [f"{wrap(snapshot[a][name], bits):x}" for name, bits in widths]
            out.write(" ".join(fields) + "\n")
    with open(directory / "deposits.hex", "w") as out:
        for n, words in expected:
            out.write(f"{n:x} " + " ".join(f"{w:010x}" for w in words) + "\n")
    print(f"front vectors: {count} samples, {len(expected)} deposits, N = {entries}, {style}, seed {seed}")


def write_tables(path):
    path.parent.mkdir(parents=True, exist_ok=True)
    with open(path, "w") as out:
        for entries in range(MINIMUM_ENTRIES, MAXIMUM_ENTRIES + 1):
            table = sine_table(entries)
            table += [0] * (MAXIMUM_ENTRIES + 1 - len(table))
            for value in table:
                out.write(f"{value:04x}\n")
    print(f"sine tables for N = {MINIMUM_ENTRIES}..{MAXIMUM_ENTRIES} written to {path}")


def main():
    parser = argparse.ArgumentParser(description="Front-end reference vectors")
    sub = parser.add_subparsers(dest="command", required=True)
    tables = sub.add_parser("tables")
    tables.add_argument("path", type=Path)
    front = sub.add_parser("front")
    front.add_argument("directory", type=Path)
    front.add_argument("--seed", type=int, default=1)
    front.add_argument("--samples", type=int, default=3000)
    front.add_argument("--entries", type=int, default=64)
    front.add_argument("--style", choices=["lissajous", "random"], default="lissajous")
    args = parser.parse_args()
    if args.command == "tables":
        write_tables(args.path)
    else:
        write_front(args.directory, args.seed, args.samples, args.entries, args.style)


if __name__ == "__main__":
    sys.exit(main())
