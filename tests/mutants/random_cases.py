#!/usr/bin/env python3
import argparse
import math
from pathlib import Path

import numpy as np

LANES = 8
SYMBOLS = 8
TONE_LIMIT = 512

# AHB COMMANDS OF tb/cpe_tb.sv
OP_WRITE, OP_READ, OP_WAIT, OP_IDLE, OP_RESET = 1, 2, 3, 4, 7
ERROR = 0x100
SIZE_GIVEN = 0x1000
BYTE, HALFWORD = 0, 1

# REGISTERS
ID, CTRL, STATUS, STAMP, LANE_MAP, GAIN, PILOT = 0x000, 0x004, 0x008, 0x00C, 0x010, 0x014, 0x018
READABLE = (ID, CTRL, STATUS, STAMP, LANE_MAP, GAIN, PILOT)

# TRAFFIC
SEGMENT = (40, 600)             # root cycles of one kind of traffic on a lane
ROOT_RESET = (4, 41)            # root cycles low, the interface's minimum is 4
KINDS = ("carrier", "carrier", "carrier", "noise", "faint", "zero", "uniform")

# Pairs that truncate to 1 or 2 among values that truncate to 0, as in the reference model's faint
# blocks: block sums of 0, on an axis, and 24j, where the block arctangent sees x = 0.
FAINT = (
    (),
    ((8, 0),) * 4 + ((8, 8),),
    ((8, 0),) * 5,
    ((8, 8),) * 2,
    ((16, 8),) + ((8, 0),) * 7,
)


class Commands:
    def __init__(self):
        self.lines = []

    def add(self, op, a=0, b=0, c=0):
        self.lines.append((op, a, b, c))

    def write(self, address, data, error=False, size=None):
        op = OP_WRITE | (ERROR if error else 0)
        if size is not None:
            op |= SIZE_GIVEN | size << 9
        self.add(op, address, data)

    # A mask of zero reads without a check: the comparison is between the RTL and the mutant.
    def read(self, address, error=False, size=None):
        op = OP_READ | (ERROR if error else 0)
        if size is not None:
            op |= SIZE_GIVEN | size << 9
        self.add(op, address, 0, 0)

    def text(self):
        rows = [f"{op:08x}{a:08x}{b:08x}{c:08x}" for op, a, b, c in self.lines]
        return rows + ["0" * 32]


def segments(rng, cycles):
    start = 0
    while start < cycles:
        end = min(cycles, start + int(rng.integers(*SEGMENT)))
        yield start, end
        start = end


def carrier_traffic(rng, length):
    amplitude = rng.uniform(15, 127)
    phase = rng.uniform(0, 2 * math.pi) + rng.uniform(-0.02, 0.02) * np.arange(4 * length)
    phase += np.cumsum(rng.normal(0.0, rng.uniform(0.0, 0.03), 4 * length))
    for _ in range(rng.integers(0, 3)):
        phase[rng.integers(0, 4 * length):] += rng.integers(1, 4) * math.pi / 2
    signs = rng.choice([-1, 1], size=(length, SYMBOLS, 2))
    points = amplitude * (signs[..., 0] + 1j * signs[..., 1])
    slot = np.arange(SYMBOLS) % 4
    received = points * np.exp(1j * phase[4 * np.arange(length)[:, None] + slot[None, :]])
    spread = rng.uniform(0.0, 20.0)
    received += spread * (rng.normal(size=received.shape) + 1j * rng.normal(size=received.shape))
    symbols = np.stack([received.real, received.imag], axis=-1).reshape(length, 2 * SYMBOLS)

    size = rng.choice([rng.uniform(1, 8), rng.uniform(8, TONE_LIMIT)])
    phasor = size * np.exp(1j * phase[4 * np.arange(length)])
    phasor += rng.uniform(0, 3) * (rng.normal(size=length) + 1j * rng.normal(size=length))
    tone = np.stack([phasor.real, phasor.imag], axis=-1)
    return symbols, tone


def faint_traffic(rng, length):
    values = rng.integers(0, 8, (length, SYMBOLS, 2))
    for cycle in range(0, length - 1, 2):
        pairs = FAINT[rng.integers(len(FAINT))]
        places = rng.permutation(2 * SYMBOLS)[:len(pairs)]
        for place, pair in zip(places, pairs):
            values[cycle + place // SYMBOLS, place % SYMBOLS] = pair
    tone = rng.integers(-8, 9, (length, 2))
    return values.reshape(length, 2 * SYMBOLS), tone


def lane_traffic(rng, cycles):
    symbols = np.zeros((cycles, 2 * SYMBOLS))
    tone = np.zeros((cycles, 2))
    valid = np.zeros(cycles, dtype=np.int64)
    pilot = np.zeros(cycles, dtype=np.int64)
    for start, end in segments(rng, cycles):
        length = end - start
        kind = KINDS[rng.integers(len(KINDS))]
        if kind == "carrier":
            symbols[start:end], tone[start:end] = carrier_traffic(rng, length)
        elif kind == "faint":
            symbols[start:end], tone[start:end] = faint_traffic(rng, length)
        elif kind == "noise":
            symbols[start:end] = rng.normal(0.0, 30.0, (length, 2 * SYMBOLS))
            tone[start:end] = rng.normal(0.0, 30.0, (length, 2))
        elif kind == "uniform":
            symbols[start:end] = rng.integers(-128, 128, (length, 2 * SYMBOLS))
            tone[start:end] = rng.integers(-TONE_LIMIT, TONE_LIMIT, (length, 2))

        # Valid with gaps, now and then a whole segment idle.
        live = np.full(length, int(rng.random() > 0.1), dtype=np.int64)
        for _ in range(rng.poisson(length / 150)):
            first = rng.integers(0, length)
            live[first:first + rng.integers(1, 30)] = 0
        valid[start:end] = live

        # Pilots every 16 words at some alignment, with a few missing and a few extra.
        align = rng.integers(0, 16)
        marks = (np.arange(start, end) % 16 == align).astype(np.int64)
        marks &= rng.random(length) > 0.05
        marks |= rng.random(length) < 0.01
        pilot[start:end] = marks
    symbols = np.clip(np.rint(symbols), -128, 127).astype(np.int64)
    tone = np.clip(np.rint(tone), -TONE_LIMIT, TONE_LIMIT - 1).astype(np.int64)
    return symbols, tone, valid, pilot


def lane_map(rng, previous=None):
    if previous is None or rng.random() < 0.3:
        return int(rng.integers(0, 1 << 32))
    value = previous
    for lane in rng.choice(LANES, size=rng.integers(1, 4), replace=False):
        field = int(rng.integers(0, 16))
        value = value & ~(0xF << (4 * lane)) | field << (4 * lane)
    return value


def upper_bits(rng):
    return int(rng.integers(0, 1 << 20)) << 12 if rng.random() < 0.2 else 0


def ahb_commands(rng, cycles, released):
    ahb = Commands()
    if rng.random() < 0.5:
        ahb.add(OP_RESET, int(rng.integers(1, 8)))
    ahb.add(OP_WAIT, released + int(rng.integers(0, 60)))
    current = lane_map(rng)
    ahb.write(LANE_MAP, current)
    ahb.write(GAIN, int(rng.integers(0, 1 << 12)))
    ahb.write(PILOT, int(rng.integers(0, 16)))
    ahb.write(CTRL, 1)

    events = np.sort(rng.integers(released + 60, cycles - 150, max(4, cycles // 60)))
    for cycle in events:
        ahb.add(OP_WAIT, int(cycle))
        event = rng.choice(["commit", "commit", "commit", "again", "read", "slip", "reset", "error",
                            "idle"])
        if event == "commit":
            current = lane_map(rng, current)
            ahb.write(LANE_MAP | upper_bits(rng), current)
            if rng.random() < 0.3:
                ahb.write(GAIN, int(rng.integers(0, 1 << 32)))
            if rng.random() < 0.3:
                ahb.write(PILOT, int(rng.integers(0, 1 << 32)))
            ahb.write(CTRL, int(rng.integers(0, 1 << 32)) | 1)
        elif event == "again":
            ahb.write(CTRL, int(rng.choice([0, 1])))
        elif event == "read":
            for _ in range(rng.integers(1, 4)):
                ahb.read(int(rng.choice(READABLE)) | upper_bits(rng))
        elif event == "slip":
            ahb.read((0x040 if rng.random() < 0.5 else 0x020) + 4 * int(rng.integers(0, LANES)))
        elif event == "reset":
            ahb.add(OP_RESET, int(rng.integers(1, 10)))
        elif event == "error":
            choice = rng.integers(0, 4)
            if choice == 0:
                size = int(rng.choice([BYTE, HALFWORD]))
                ahb.write(GAIN, int(rng.integers(0, 1 << 12)), error=True, size=size)
            elif choice == 1:
                ahb.read(LANE_MAP + int(rng.integers(1, 4)), error=True)
            elif choice == 2:
                ahb.read(int(rng.choice([0x01C, 0x060, 0x100, 0xFFC])), error=True)
            else:
                address = int(rng.choice([ID, STATUS, STAMP]))
                ahb.write(address, int(rng.integers(0, 1 << 32)), error=True)
        else:
            ahb.add(OP_IDLE, int(rng.integers(1, 20)))
    return ahb


def symbol_rows(symbols):
    raw = (symbols & 0xFF).astype(np.uint8).reshape(len(symbols), -1)
    return [row[::-1].tobytes().hex() for row in raw]


def tone_rows(tone):
    rows = []
    for row in tone.tolist():
        value = 0
        for lane, (i, q) in enumerate(row):
            value |= ((i & 0x3FF) | (q & 0x3FF) << 10) << (20 * lane)
        rows.append(f"{value:040x}")
    return rows


def write_case(folder, seed, cycles):
    """One random stimulus in the vector files of tb/cpe_tb.sv, with no cycle compared."""
    rng = np.random.default_rng(seed)
    folder = Path(folder)
    folder.mkdir(parents=True, exist_ok=True)

    # ROOT RESETS
    reset_n = np.ones(cycles, dtype=np.int64)
    released = int(rng.integers(*ROOT_RESET))
    reset_n[:released] = 0
    for _ in range(rng.integers(1, 4)):
        first = int(rng.integers(released + 100, cycles - 100))
        reset_n[first:first + int(rng.integers(*ROOT_RESET))] = 0

    # LANES
    symbols = np.zeros((cycles, LANES, 2 * SYMBOLS), dtype=np.int64)
    tone = np.zeros((cycles, LANES, 2), dtype=np.int64)
    valid = np.zeros(cycles, dtype=np.int64)
    pilot = np.zeros(cycles, dtype=np.int64)
    for lane in range(LANES):
        lane_symbols, lane_tone, lane_valid, lane_pilot = lane_traffic(rng, cycles)
        symbols[:, lane] = lane_symbols
        tone[:, lane] = lane_tone
        valid |= lane_valid << lane
        pilot |= lane_pilot << lane

    ahb = ahb_commands(rng, cycles, released)

    def write(name, rows):
        (folder / name).write_text("\n".join(rows) + "\n")

    write("meta.hex", [f"{cycles:08x}", "00000000", "00000000", "00000001"])
    write("rx_ctrl.hex", [f"{r << 16 | p << 8 | v:05x}" for r, p, v in zip(reset_n, pilot, valid)])
    write("rx_tone.hex", tone_rows(tone))
    write("rx_sym.hex", symbol_rows(symbols))
    write("exp_mask.hex", ["0"] * cycles)
    write("exp_dec.v0.hex", ["0"] * cycles)
    write("exp_fec.v0.hex", ["0"] * cycles)
    write("ahb.hex", ahb.text())


def main():
    parser = argparse.ArgumentParser(description="Write random stimuli for tb/cpe_tb.sv.")
    parser.add_argument("--out", required=True, help="folder that takes one case folder a seed")
    parser.add_argument("--seeds", type=int, nargs="+", required=True)
    parser.add_argument("--cycles", type=int, default=3000)
    args = parser.parse_args()
    for seed in args.seeds:
        write_case(Path(args.out) / f"random_{seed}", seed, args.cycles)


if __name__ == "__main__":
    main()
