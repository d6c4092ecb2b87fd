#!/usr/bin/env python3
import argparse
import math
import sys
from dataclasses import dataclass
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))
import cpe_model as model  # noqa: E402

# CHANNEL
AMPLITUDE = 55
TONE_AMPLITUDE = 300
TONE_NOISE = 3.0
IDLE_NOISE = 30.0
LOUD_AMPLITUDE = 127        # overdriven traffic, so derotated values saturate
LOUD_NOISE = 12.0
LOUD_ANGLE = math.radians(8)  # carrier off a corner, where the estimate of clipped symbols lags
TONE_LIMIT = 512

# RUN TIMING IN ROOT CYCLES
RELEASE = 16
SETUP_WAIT = 100
TRAFFIC = 300
VARIANTS = 8
QUARTER = 4
DRAIN = 50                  # last word in to its fec_ word out
EPOCH_TRAFFIC = 200         # a re-acquisition's traffic, long enough to settle and slip
REGROUP_TRAFFIC = 100
LONE_TRAFFIC = 40
RESEEDS = 16                # root resets in the acquire run
RESEED_TRAFFIC = 16

# CLOCKS
ROOT_PERIOD = 0.888889      # ns, release 1.0
FABRIC_PERIOD = 4.0         # ns
FABRIC_CYCLE = 4.5          # root cycles, set from the periods by main


def clock_ratio(root_period, fabric_period):
    """Root cycles in one fabric cycle.

    The periods are given to the picosecond, so the ratio is rounded to three places, which
    gives exactly 4.5 for release 1.0 and 4.8 for 0.833333 ns.
    """
    return round(fabric_period / root_period, 3)


def fabric_cycles(count, root=0.0):
    return count * FABRIC_CYCLE + root

# REGISTERS
ID = 0x000
CTRL = 0x004
STATUS = 0x008
STAMP = 0x00C
LANE_MAP = 0x010
GAIN = 0x014
PILOT = 0x018
ID_VALUE = 0x43504501
COMMIT_BUSY = 0x1
ROOT_IN_RESET = 0x2


# TRANSFER SIZES
BYTE = 0
HALFWORD = 1
SIZE_GIVEN = 0x1000


def slip_count_address(lane, clear=False):
    return (0x040 if clear else 0x020) + 4 * lane


# AHB COMMAND LIST
class Commands:
    """ahb.hex commands with a running bound on the root cycle they reach.

    A transfer holds the bus one fabric cycle. A slip-count read waits on a handshake to
    the quarter clock and back, so its bound takes fabric and quarter cycles. At 4.5 root
    cycles per fabric cycle every bound is that of release 1.0.
    """

    def __init__(self):
        self.lines = []
        self.earliest = 0
        self.latest = 0.0

    def _add(self, op, a=0, b=0, c=0, error=False, cost=None, size=None):
        if size is not None:
            op |= SIZE_GIVEN | size << 9
        self.lines.append([op | (0x100 if error else 0), a, b, c])
        self.latest += fabric_cycles(1, 0.5) if cost is None else cost
        return self.lines[-1]

    def write(self, address, data, error=False, size=None):
        self._add(1, address, data, error=error, size=size)

    def read(self, address, data=0, mask=0xFFFFFFFF, error=False, size=None):
        self._add(2, address, data, mask if not error else 0, error=error, size=size)

    def wait(self, cycle):
        if cycle < self.latest:
            raise ValueError(f"wait for cycle {cycle}, but commands may run to {self.latest:.0f}")
        self._add(3, cycle, cost=0.0)
        self.earliest = cycle
        self.latest = cycle + FABRIC_CYCLE

    def idle(self, cycles):
        self._add(4, cycles, cost=FABRIC_CYCLE * cycles)

    # The poll bound is 60 root cycles at every ratio. A commit's poll ends within 14 fabric
    # cycles of its CTRL write (67.2 root cycles at 4.8), and the write, the idle and the poll
    # give 74.9. A bound scaled with the ratio would lengthen the short polls of ROOT_IN_RESET
    # as well, and reset_root's commands would no longer fit in its reset.
    def poll(self, address, value, mask):
        self._add(5, address, value, mask, cost=60.0)

    def select(self, base):
        self._add(6, base)

    def fabric_reset(self, cycles):
        self._add(7, cycles, cost=FABRIC_CYCLE * (cycles + 1))

    # The cut does not wait for the data phase, so it costs only its delay and its low edges.
    # An abandoned slip-count read keeps the bound of its snapshot, which is still taken.
    def cut(self, delay, cycles):
        """Fabric reset low at cycles edges from delay fabric cycles into the last transfer's data phase."""
        if cycles < 1:
            raise ValueError("a cut needs at least one edge with the fabric reset low")
        if not self.lines or self.lines[-1][0] & 0xFF not in (1, 2, 6):
            raise ValueError("a cut follows the transfer that it abandons")
        self._add(8, cycles, delay, cost=FABRIC_CYCLE * (delay + cycles))

    def slip_read(self, lane, clear=False, abandoned=False):
        """Slip-count read whose expected value the model fills in, unless a cut abandons it."""
        snapshot = fabric_cycles(4, 3 * QUARTER)
        mask = 0 if abandoned else 0xFFFFFFFF
        line = self._add(2, slip_count_address(lane, clear), 0, mask, cost=snapshot)
        return SlipRead(line, lane, clear, self.earliest, int(self.latest + snapshot), abandoned=abandoned)

    def text(self):
        rows = [f"{op:08x}{a:08x}{b:08x}{c:08x}" for op, a, b, c in self.lines]
        rows.append("0" * 32)
        return rows


@dataclass
class SlipRead:
    line: list
    lane: int
    clear: bool
    first: int
    last: int
    edge: int = 0
    abandoned: bool = False


# CHANNEL MODEL
@dataclass
class Laser:
    linewidth: float = 1e-4     # linewidth times symbol time
    start: float = 0.0
    drift: float = 0.0          # radians per symbol time
    steps: tuple = ()           # (cycle, radians)


@dataclass
class Traffic:
    laser: int
    offset: float               # radians
    align: int                  # pilot cycle modulo 16
    start: int = TRAFFIC
    gaps: tuple = ()            # (first, end) cycles with rx_valid low
    jumps: tuple = ()           # (cycle, symbol, quarter turns)
    bad_pilots: tuple = ()      # (cycle, quarter turns) on the pilot symbols alone
    moved_pilots: tuple = ()    # (cycle, new cycle)
    extra_pilots: tuple = ()    # cycles that carry a pilot as well
    shifts: tuple = ()          # (cycle, radians) added to the carrier from that cycle on
    loud: tuple = ()            # (first, end) cycles at LOUD_AMPLITUDE and LOUD_NOISE
    aims: tuple = ()            # (cycle, radians) carrier moved to that angle, modulo pi/2, at cycle
    faint: tuple = ()           # (cycle, kind) blocks with a tiny fourth-power sum, see FAINT
    seeds: tuple = ()           # (cycle, quarter turns, shrinking part or axis, clipped part[, variant])


def pilot_signs(pilot, polarization):
    bits = pilot >> (2 * polarization)
    return (-1 if bits & 1 else 1, -1 if bits & 2 else 1)


# BLOCKS WITH A TINY SUM
# Symbols of 8 and 16 truncate to 1 and 2, everything else in a faint block to 0. The sums
# exercise the arctangent at zero and on its axes, where the rounding gives 1 and not 0.
FAINT = {
    "zero": (),                                 # S = 0
    "cancel": ((8, 0),) * 4 + ((8, 8),),        # 4 * 1 - 4 = 0
    "axis": ((8, 0),) * 5,                      # S = 5, so x = -5 and y = 0
    "negative": ((8, 8),) * 2,                  # S = -8
    "imaginary": ((16, 8),) + ((8, 0),) * 7,    # S = -7 + 24j + 7 = 24j
}


def faint_block(rng, kind):
    """Two words whose sixteen symbols carry the pairs of FAINT[kind] among near-zero ones."""
    values = rng.integers(0, 8, (16, 2))
    places = rng.permutation(16)[:len(FAINT[kind])]
    for place, pair in zip(places, FAINT[kind]):
        values[place] = pair
    return values.reshape(2, 16)


# TONE AT A SEEDING BLOCK
# The tone's angle index has INDEX_STEPS to the circle, and the phase word TONE_SCALE times
# as many. A quadrant of the phase word is also INDEX_STEPS.
INDEX_STEPS = 1 << model.ANGLE_BITS
QUARTER_INDEX = INDEX_STEPS // 4
TONE_SCALE = model.PHASE_STEPS // INDEX_STEPS

# Tiny tones on an axis, where the vectoring runs past the quarter (y axis) or below zero
# (x axis) before the result is clamped, found for six angle bits. Keys are the angle index
# and the side to which a fault in the clamp moves it.
TINY_TONES = {
    (QUARTER_INDEX, 1): tuple((0, y) for y in (1, 5, 9, 10, 13, 15, 17, 21, 29)),
    (QUARTER_INDEX, -1): ((-1, 2), (-1, 4)),
    (3 * QUARTER_INDEX, -1): tuple((0, -y) for y in (2, 6, 8, 11, 14, 18, 19, 23)),
    (3 * QUARTER_INDEX, 1): ((-1, -2), (-1, -4)),
    (0, -1): ((1, 0), (2, 0), (3, 0), (4, 0), (7, 0)),
    (2 * QUARTER_INDEX, 1): ((-1, 0), (-2, 0), (-3, 0), (-4, 0), (-7, 0)),
}
AXIS_AIMS = (math.radians(43.5), math.radians(-41.5))    # estimates of about 31 and -30


def seed_index(estimate, quadrant, side):
    """Tone angle index that seeds the given quadrant, one index inside the boundary on a side.

    One index further out, toward side, the seed moves to the neighbouring quadrant.
    """
    half = INDEX_STEPS // 2
    low = -((half - estimate - INDEX_STEPS * quadrant) // TONE_SCALE)
    high = (estimate + half - 1 + INDEX_STEPS * quadrant) // TONE_SCALE
    return (low if side < 0 else high) % INDEX_STEPS


def shrink_side(index, part):
    """Direction in which the angle index moves when the magnitude of part ("i" or "q") shrinks.

    A smaller |Q| turns the tone toward the I axis and a smaller |I| toward the Q axis. A
    larger magnitude turns it the other way. On an axis the result is 0.
    """
    if index % QUARTER_INDEX == 0:
        return 0
    side = -1 if (index // QUARTER_INDEX) % 2 == 0 else 1
    return side if part == "q" else -side


def tone_vector(rng, index, clipped=None, large=None):
    """Tone (I, Q) whose angle index is index, with I or Q at -512 when clipped names it.

    Otherwise the part named by large is made at least 256 where the angle allows. Returns
    None when the clipped part cannot be -512 at that angle.
    """
    centre = index * 2 * math.pi / INDEX_STEPS
    if clipped == "i" and not (math.cos(centre) < 0 and abs(math.tan(centre)) < 0.95):
        return None
    if clipped == "q" and not (math.sin(centre) < 0 and abs(1 / math.tan(centre)) < 0.95):
        return None
    for _ in range(200):
        angle = centre + rng.uniform(-0.45, 0.45) * 2 * math.pi / INDEX_STEPS
        cosine, sine = math.cos(angle), math.sin(angle)
        if clipped == "i":
            vector = (-TONE_LIMIT, round(-TONE_LIMIT * sine / cosine))
        elif clipped == "q":
            vector = (round(-TONE_LIMIT * cosine / sine), -TONE_LIMIT)
        else:
            largest = (TONE_LIMIT - 1) / max(abs(cosine), abs(sine))
            part = {"i": abs(cosine), "q": abs(sine)}.get(large, 0.0)
            smallest = min(largest, TONE_LIMIT / 2 / part) if part > 0 else 120
            size = rng.uniform(smallest, largest)
            vector = (round(size * cosine), round(size * sine))
        if -TONE_LIMIT <= min(vector) and max(vector) < TONE_LIMIT and model.atan_index(*vector) == index:
            return vector
    raise AssertionError(f"no tone vector for index {index}")


def make_channel(rng, cycles, lasers, traffic, noise, pilot, resets):
    times = 4 * cycles
    laser_phase = []
    for laser in lasers:
        walk = rng.normal(0.0, math.sqrt(2 * math.pi * laser.linewidth), times)
        walk[0] = 0.0
        phase = laser.start + np.cumsum(walk) + laser.drift * np.arange(times)
        for cycle, angle in laser.steps:
            phase[4 * cycle:] += angle
        laser_phase.append(phase)

    symbols = np.zeros((cycles, model.LANES, 16), dtype=np.int64)
    tone = np.zeros((cycles, model.LANES, 2), dtype=np.int64)
    sent = np.zeros((cycles, model.LANES, 16), dtype=np.int64)
    carrier = np.zeros((cycles, model.LANES))
    valid = np.zeros(cycles, dtype=np.int64)
    pilots = np.zeros(cycles, dtype=np.int64)
    slot = np.arange(model.SYMBOLS) % 4

    seeded = []
    for lane, spec in enumerate(traffic):
        if spec is None:
            symbols[:, lane] = np.clip(np.rint(rng.normal(0.0, IDLE_NOISE, (cycles, 16))), -128, 127)
            tone[:, lane] = np.clip(np.rint(rng.normal(0.0, IDLE_NOISE, (cycles, 2))), -512, 511)
            continue
        phase = laser_phase[spec.laser] + spec.offset
        for cycle, symbol, turns in spec.jumps:
            phase[4 * cycle + symbol:] += turns * math.pi / 2
        for cycle, angle in spec.shifts:
            phase[4 * cycle:] += angle
        for cycle, aim in spec.aims:
            phase[4 * cycle:] += (aim - phase[4 * cycle] + math.pi / 4) % (math.pi / 2) - math.pi / 4
        signs = rng.choice([-1, 1], size=(cycles, model.SYMBOLS, 2))
        is_pilot = (np.arange(cycles) % 16 == spec.align) & (np.arange(cycles) >= spec.start)
        for cycle, new in spec.moved_pilots:
            is_pilot[cycle], is_pilot[new] = False, True
        is_pilot[list(spec.extra_pilots)] = True
        for polarization, k in ((0, 0), (1, 4)):
            signs[is_pilot, k] = pilot_signs(pilot, polarization)
        amplitude = np.full(cycles, float(AMPLITUDE))
        spread = np.full(cycles, float(noise))
        for first, end in spec.loud:
            amplitude[first:end] = LOUD_AMPLITUDE
            spread[first:end] = LOUD_NOISE
        points = amplitude[:, None] * (signs[..., 0] + 1j * signs[..., 1])
        for cycle, turns in spec.bad_pilots:
            if not is_pilot[cycle]:
                raise ValueError(f"lane {lane}: cycle {cycle} carries no pilot")
            points[cycle, [0, 4]] *= 1j ** turns
        sent[:, lane] = np.stack([np.sign(points.real), np.sign(points.imag)], axis=-1).reshape(cycles, 16)
        angle = phase[4 * np.arange(cycles)[:, None] + slot[None, :]]
        received = points * np.exp(1j * angle)
        received += spread[:, None] * (rng.normal(size=received.shape) + 1j * rng.normal(size=received.shape))
        values = np.stack([received.real, received.imag], axis=-1).reshape(cycles, 16)
        symbols[:, lane] = np.clip(np.rint(values), -128, 127)
        for cycle, kind in spec.faint:
            symbols[cycle:cycle + 2, lane] = faint_block(rng, kind)
        phasor = TONE_AMPLITUDE * np.exp(1j * phase[4 * np.arange(cycles)])
        phasor += TONE_NOISE * (rng.normal(size=cycles) + 1j * rng.normal(size=cycles))
        tone[:, lane, 0] = np.clip(np.rint(phasor.real), -512, 511)
        tone[:, lane, 1] = np.clip(np.rint(phasor.imag), -512, 511)
        carrier[:, lane] = phase[4 * np.arange(cycles)]

        # The seeding block's first word gets a tone one index inside a quadrant boundary and
        # the words around it one index across, so a tone off by one index, or the tone of
        # another word, seeds another quadrant. The boundary is taken on the side to which
        # the tone turns when the magnitude of the shrinking part falls, which is large or
        # -512 (when clipped), and otherwise on the other side. A clipped tone may take a
        # later quadrant where its part can be -512, and an axis seed takes a tiny tone in
        # the first quadrant whose boundary the estimate puts on an axis.
        for cycle, turns, shrink, clipped, *variant in spec.seeds:
            estimate = model.block_phase(*model.block_sum(symbols[cycle, lane].tolist(),
                                                          symbols[cycle + 1, lane].tolist()))
            steps = carrier[cycle, lane] * model.PHASE_STEPS / (2 * math.pi)
            truth = round((steps - estimate) / INDEX_STEPS) + turns
            choices = [((truth + more) % 4, side) for more in range(4) for side in (-1, 1)]
            tiny = [(quadrant, side) for quadrant, side in choices
                    if (seed_index(estimate, quadrant, side), side) in TINY_TONES]
            if shrink == "axis" and tiny:
                quadrant, side = tiny[0]
                index = seed_index(estimate, quadrant, side)
                options = TINY_TONES[(index, side)]
                vector = options[rng.integers(len(options))]
            else:
                shrink = "q" if shrink == "axis" else shrink
                choices = choices if clipped else choices[:2]
                choices.sort(key=lambda choice: shrink_side(seed_index(estimate, *choice), shrink) != choice[1])
                for quadrant, side in choices:
                    index = seed_index(estimate, quadrant, side)
                    vector = tone_vector(rng, index, clipped, large=shrink)
                    if vector is not None:
                        break
                else:
                    raise ValueError(f"lane {lane}: no seed tone at cycle {cycle} with {clipped} clipped")
            if model.atan_index(*vector) != index:
                raise AssertionError(f"lane {lane}: tone {vector} is not at index {index}")
            tone[cycle, lane] = vector
            for other in range(cycle - 2, cycle + 6):
                if other != cycle:
                    tone[other, lane] = tone_vector(rng, (index + side) % INDEX_STEPS)
            seeded.append((lane, cycle, (estimate + INDEX_STEPS * quadrant) % model.PHASE_STEPS, *variant[:1]))
        live = np.arange(cycles) >= spec.start
        for first, end in spec.gaps:
            live[first:end] = False
        valid |= live.astype(np.int64) << lane
        pilots |= is_pilot.astype(np.int64) << lane

    rst_n = np.ones(cycles, dtype=np.int64)
    for first, end in resets:
        rst_n[first:end] = 0
    stimulus = model.Stimulus(
        rst_n=rst_n.tolist(), valid=valid.tolist(), pilot=pilots.tolist(),
        symbols=[[tuple(word) for word in row] for row in symbols.tolist()],
        tone=[[tuple(value) for value in row] for row in tone.tolist()])
    return stimulus, symbols, tone, sent, carrier, seeded


# CASE DESCRIPTION
class Case:
    def __init__(self, name, seed, cycles, pilot=0b0110, gain=0x640, noise=4.0):
        self.name = name
        self.cycles = cycles
        self.rng = np.random.default_rng(seed)
        self.pilot = pilot
        self.gain = gain
        self.noise = noise
        self.lasers = []
        self.traffic = [None] * model.LANES
        self.resets = [(0, RELEASE)]
        self.release = RELEASE
        self.ahb = Commands()
        self.fixed = []             # (candidate edges, config)
        self.variable = None        # (candidate edges, config)
        self.reads = []
        self.committed = None
        self.expect = {}
        self.window_all_lanes = False
        self.select_base = None

    # timing
    def quarter_at_or_after(self, cycle):
        phase = (cycle - (self.release + 1)) % 4
        return cycle if phase == 0 else cycle + 4 - phase

    def stamp(self, edge):
        return (edge - self.release - 1) // 4

    # configuration
    def config(self, groups, gain=None, pilot=None, parked=None):
        """Configuration for {lane: group}; parked lanes carry a group but are not assigned."""
        lane_map = model.make_lane_map(groups)
        for lane, group in (parked or {}).items():
            lane_map |= group << (4 * lane)
        return model.Config(lane_map=lane_map, gain=self.gain if gain is None else gain,
                            pilot=self.pilot if pilot is None else pilot)

    def write_config(self, config, check=True):
        self.ahb.write(LANE_MAP, config.lane_map)
        self.ahb.write(GAIN, config.gain)
        self.ahb.write(PILOT, config.pilot)
        if check:
            self.ahb.read(LANE_MAP, config.lane_map)
            self.ahb.read(GAIN, config.gain)
            self.ahb.read(PILOT, config.pilot)

    def _candidates(self, first):
        start = self.quarter_at_or_after(first)
        return [start + 4 * k for k in range(VARIANTS)]

    def commit_fixed(self, config):
        """Commit whose landing edge must not change any output."""
        earliest = self.ahb.earliest
        self.ahb.write(CTRL, 1)
        # three fabric cycles to the request, then the crossing to the quarter clock
        last = self.ahb.latest + fabric_cycles(3, 26.5)
        candidates = list(range(self.quarter_at_or_after(earliest + 3), int(last) + 1, 4))
        self.fixed.append((candidates, config))
        self.committed = config
        self.ahb.idle(2)
        self.ahb.poll(STATUS, 0, COMMIT_BUSY)

    def commit_variable(self, config, cycle):
        """Commit in mid-traffic, expected in one variant per candidate quarter edge."""
        self.ahb.wait(cycle)
        self.ahb.write(CTRL, 1)
        candidates = self._candidates(cycle + 3)
        self.variable = (candidates, config)
        self.committed = config
        self.ahb.idle(2)
        self.ahb.poll(STATUS, 0, COMMIT_BUSY)
        self.select(candidates)
        return candidates

    def select(self, candidates):
        self.select_base = self.stamp(candidates[0])
        self.ahb.select(self.select_base)

    def remap(self, stop, groups, clear=True, parked=None):
        """Every lane idle from stop, unassigned when clear is set, then assigned to groups.

        Returns the first cycle with s = 2 after the commits, at which traffic can resume.
        """
        gain, pilot = self.committed.gain, self.committed.pilot
        self.ahb.wait(stop + DRAIN)
        if clear:
            self.ahb.write(LANE_MAP, 0)
            self.commit_fixed(self.config({}, gain, pilot))
            self.ahb.wait(math.ceil(self.ahb.latest))
        config = self.config(groups, gain, pilot, parked)
        self.ahb.write(LANE_MAP, config.lane_map)
        self.commit_fixed(config)
        return self.quarter_at_or_after(math.ceil(self.ahb.latest)) + 2

    def setup(self, config):
        self.ahb.fabric_reset(6)
        self.ahb.wait(SETUP_WAIT)
        self.ahb.read(ID, ID_VALUE)
        self.ahb.poll(STATUS, 0, COMMIT_BUSY | ROOT_IN_RESET)
        self.write_config(config)
        self.commit_fixed(config)
        self.ahb.read(STAMP, 0, 0xFFFF0000)
        self.ahb.read(STATUS, 0, COMMIT_BUSY | ROOT_IN_RESET)

    def root_reset(self, first, end):
        """Root reset in mid-traffic; the committed copy is sent again after it."""
        self.resets.append((first, end))
        self.release = end
        candidates = [end + 1 + 4 * (1 + k) for k in range(VARIANTS)]
        self.variable = (candidates, self.committed)
        return candidates

    def idle_root_reset(self, first, end):
        """Root reset with every lane idle until the committed copy has surely landed again.

        Returns the cycle with s = 2 one pair after the last candidate edge.
        """
        self.resets.append((first, end))
        self.release = end
        candidates = [end + 1 + 4 * (1 + k) for k in range(12)]
        self.fixed.append((candidates, self.committed))
        return candidates[-1] + 6

    def slip_reads(self, lanes, clear=False):
        for lane in lanes:
            self.reads.append(self.ahb.slip_read(lane, clear))

    def cut_read(self, lane, delay, cycles, clear=False):
        """Slip-count read abandoned by a fabric reset delay fabric cycles into its data phase.

        Its snapshot is still taken, and a clear still acts, so it keeps its place among the
        model's snapshots but has no expected data.
        """
        self.reads.append(self.ahb.slip_read(lane, clear, abandoned=True))
        self.ahb.cut(delay, cycles)


# SIMULATION OF A CASE
def simulate_case(case):
    stimulus, symbols, tone, sent, carrier, seeded = make_channel(
        case.rng, case.cycles, case.lasers, case.traffic, case.noise, case.pilot, case.resets)

    nominal = {}
    for candidates, config in case.fixed:
        nominal[candidates[len(candidates) // 2]] = config

    # snapshots land in command order; the model clears at the same edges
    previous = 0
    for read in case.reads:
        read.edge = first_quarter(stimulus, max(read.first + 20, previous + 4))
        if read.edge > read.last:
            raise AssertionError(f"{case.name}: slip read near cycle {read.first} has no room")
        previous = read.edge
    clears = [(read.edge, read.lane) for read in case.reads if read.clear]

    def run(extra):
        commits = dict(nominal)
        commits.update(extra)
        return model.simulate(stimulus, commits, clears)

    if case.variable is None:
        results = [run({})]
        base = None
    else:
        candidates, config = case.variable
        results = [run({edge: config}) for edge in candidates]
        base = results[0].stamps[candidates[0]]
        for edge, result in zip(candidates, results):
            if result.stamps[edge] - base != candidates.index(edge):
                raise AssertionError(f"{case.name}: STAMP {result.stamps[edge]} at edge {edge}")

    # landing edges of the fixed commits change nothing, checked in the first and last variant
    for candidates, config in case.fixed:
        chosen = candidates[len(candidates) // 2]
        for index in sorted({0, len(results) - 1}):
            for edge in (candidates[0], candidates[-1]):
                commits = {key: value for key, value in nominal.items() if key != chosen}
                commits[edge] = config
                if case.variable is not None:
                    commits[case.variable[0][index]] = case.variable[1]
                other = model.simulate(stimulus, commits, clears)
                if other.dec != results[index].dec or other.fec != results[index].fec:
                    raise AssertionError(f"{case.name}: commit at {edge} instead of {chosen} "
                                         f"changes outputs")

    for index, result in enumerate(results):
        if result.notes:
            raise AssertionError(f"{case.name} variant {index}: " + "; ".join(result.notes[:4]))

    # every shaped tone seeds its lane where it was meant to, in its own variant if it has one
    for lane, cycle, expected, *variant in seeded:
        for index, result in enumerate(results):
            if variant and variant[0] != index:
                continue
            second = result.sync_phase[cycle] == 0
            u0, u1, _ = result.estimates.get((lane, cycle - 2 if second else cycle), (None, None, None))
            if (u1 if second else u0) != expected:
                raise AssertionError(f"{case.name}: lane {lane} is not seeded by the tone at {cycle}")

    # slip-count reads
    for read in case.reads:
        values = set()
        for result in results:
            moving = [edge for edge, lane, _, _ in result.slips
                      if lane == read.lane and read.first <= edge <= read.last]
            if moving:
                raise AssertionError(f"{case.name}: lane {read.lane} counts a slip at {moving[0]} "
                                     f"while a read may snapshot it")
            values.add(count_at(result, read))
        if len(values) != 1:
            raise AssertionError(f"{case.name}: slip read of lane {read.lane} differs between variants")
        if not read.abandoned:
            read.line[2] = values.pop()

    if case.ahb.latest > case.cycles - 20:
        raise AssertionError(f"{case.name}: commands may run to cycle {case.ahb.latest:.0f}")
    if base is not None and base != case.select_base:
        raise AssertionError(f"{case.name}: variant base {base}, select command uses {case.select_base}")
    return stimulus, symbols, tone, sent, carrier, results, base


def first_quarter(stimulus, cycle):
    # quarter edges follow the last release before the cycle
    release = max(t for t in range(1, cycle + 1) if stimulus.rst_n[t] and not stimulus.rst_n[t - 1])
    phase = (cycle - (release + 1)) % 4
    return cycle if phase == 0 else cycle + 4 - phase


def count_at(result, read):
    if read.clear:
        return next(value for edge, lane, value in result.snapshots
                    if edge == read.edge and lane == read.lane)
    count = 0
    for edge, _, _, counts, _ in result.detector:
        if edge > read.edge:
            break
        count = counts[read.lane]
    return count


# CHECKS AND FIGURES
def symbol_errors(case, result, sent, until=None):
    """Bit errors of dec_bits and fec_symbols against the sent data, per lane, for words before until."""
    dec_errors = [0] * model.LANES
    fec_errors = [0] * model.LANES
    for t in range(min(case.cycles - model.FEC_DELAY, until or case.cycles)):
        for lane in range(model.LANES):
            truth = [value < 0 for value in sent[t, lane]]
            if result.soft_valid[t + model.DEC_DELAY] >> lane & 1:
                bits = result.dec[t + model.DEC_DELAY][lane]
                dec_errors[lane] += sum(1 for k in range(16) if bool(bits >> k & 1) != truth[k])
            soft = result.fec[t + model.FEC_DELAY][lane]
            if soft is not None:
                fec_errors[lane] += sum(1 for k in range(16) if (soft[k] < 0) != truth[k])
    return dec_errors, fec_errors


def pi_crossings(result, group):
    crossings = 0
    last = None
    for _, state, *_ in result.tracker:
        value = state[group] >> 14
        if last is not None and {last, value} == {1, 2}:
            crossings += 1
        last = value
    return crossings


def throughput_window(case, results):
    """Longest stretch in which fec_valid is steady, nonzero and the same in every variant."""
    n = case.cycles
    valid = [tuple(result.fec_valid[t] for result in results) for t in range(n)]
    if case.window_all_lanes:
        full = tuple(0xFF for _ in results)
        first = next(t for t in range(TRAFFIC + 250, n) if valid[t] == full)
        if any(valid[t] != full for t in range(first, n)):
            raise AssertionError(f"{case.name}: fec_valid drops inside the window")
        return first, n
    best = (0, 0)
    start = 0
    for t in range(1, n + 1):
        if t == n or valid[t] != valid[start]:
            steady = len(set(valid[start])) == 1 and valid[start][0]
            if steady and t - start > best[1] - best[0]:
                best = (start, t)
            start = t
    return best


# FILE WRITING
GENERATOR = "model/gen_cases.py"


def generator_call(root_period, fabric_period):
    if (root_period, fabric_period) == (ROOT_PERIOD, FABRIC_PERIOD):
        return GENERATOR
    return f"{GENERATOR} --root-period-ns {root_period:g} --fabric-period-ns {fabric_period:g}"


def write_lines(path, rows, call=GENERATOR):
    with open(path, "w") as handle:
        handle.write(f"// generated by {call}; rerun it instead of editing\n")
        handle.write("\n".join(rows))
        handle.write("\n")


def symbol_rows(symbols):
    raw = (symbols.astype(np.int64) & 0xFF).astype(np.uint8).reshape(len(symbols), -1)
    return [row[::-1].tobytes().hex() for row in raw]


def tone_rows(tone):
    rows = []
    for row in tone.tolist():
        value = 0
        for lane, (i, q) in enumerate(row):
            value |= ((i & 0x3FF) | (q & 0x3FF) << 10) << (20 * lane)
        rows.append(f"{value:040x}")
    return rows


def dec_rows(result):
    rows = []
    for line in result.dec:
        value = 0
        for lane, bits in enumerate(line):
            value |= bits << (16 * lane)
        rows.append(f"{value:032x}")
    return rows


def fec_rows(result):
    rows = []
    zero = bytes(16)
    for valid, line in zip(result.fec_valid, result.fec):
        raw = b"".join(zero if soft is None else bytes(v & 0xFF for v in soft) for soft in line)
        rows.append(f"{valid:02x}" + raw[::-1].hex())
    return rows


def write_case(directory, case, stimulus, symbols, tone, results, window, call=GENERATOR):
    directory.mkdir(parents=True, exist_ok=True)
    for stale in directory.glob("exp_*.v*.hex"):
        stale.unlink()
    n = case.cycles
    write_lines(directory / "meta.hex", [f"{n:08x}", f"{window[0]:08x}", f"{window[1]:08x}",
                                         f"{len(results):08x}"], call)
    write_lines(directory / "rx_ctrl.hex",
                [f"{rst << 16 | pilot << 8 | valid:05x}"
                 for rst, pilot, valid in zip(stimulus.rst_n, stimulus.pilot, stimulus.valid)], call)
    write_lines(directory / "rx_tone.hex", tone_rows(tone), call)
    write_lines(directory / "rx_sym.hex", symbol_rows(symbols), call)
    write_lines(directory / "exp_mask.hex", ["0" if t < 3 else "1" for t in range(n)], call)
    for index, result in enumerate(results):
        write_lines(directory / f"exp_dec.v{index}.hex", dec_rows(result), call)
        write_lines(directory / f"exp_fec.v{index}.hex", fec_rows(result), call)
    write_lines(directory / "ahb.hex", case.ahb.text(), call)
    text = (f"Every file in this folder is written by {GENERATOR} from the reference model\n"
            "model/cpe_model.py. Rerun the generator instead of editing them.\n")
    if call != GENERATOR:
        text += (f"It was run as {call},\n"
                 f"which gives {FABRIC_CYCLE:g} root cycles to one fabric cycle.\n")
    (directory / "GENERATED").write_text(text)


def dump_trace(path, case, results):
    result = results[0]
    with open(path, "w") as handle:
        handle.write(f"# {case.name}, variant 0\n")
        for edge, lane, group, kind in result.seeds:
            handle.write(f"seed edge {edge} lane {lane} group {group} {kind}\n")
        for edge, lane, old, new in result.slips:
            handle.write(f"slip edge {edge} lane {lane} {old} -> {new}\n")
        for edge, stamp in result.stamps.items():
            handle.write(f"commit edge {edge} STAMP {stamp}\n")
        for (edge, state, offset, tag, settle, pending, phase), detector in zip(result.tracker,
                                                                              result.detector):
            handle.write(f"q {edge} x {' '.join(f'{v:04x}' for v in state)} o "
                         f"{' '.join(f'{v:04x}' for v in offset)} tag {tag} settle {settle} "
                         f"phase {phase} D {detector[1]} count {detector[3]}\n")
        for (lane, origin), (u0, u1, valid) in sorted(result.estimates.items()):
            if valid:
                handle.write(f"est lane {lane} pair {origin} u0 {u0} u1 {u1}\n")


# RUNS
def lane_groups(case, groups, lasers, offsets, aligns, **traffic):
    for lane, group in groups.items():
        case.traffic[lane] = Traffic(laser=lasers[group], offset=offsets[lane], align=aligns[lane],
                                     **traffic)


def random_offsets(case):
    return case.rng.uniform(-math.pi, math.pi, model.LANES).tolist()


def run_workload():
    case = Case("workload", 101, 2000)
    groups = {0: 0, 1: 0, 2: 0, 3: 3, 4: 3, 5: 3, 6: 6, 7: 6}
    case.lasers = [Laser(start=case.rng.uniform(-math.pi, math.pi)) for _ in range(3)]
    lane_groups(case, groups, {0: 0, 3: 1, 6: 2}, random_offsets(case), [0, 3, 6, 9, 12, 15, 2, 5])
    case.traffic[2].gaps = ((430, 431),)
    case.setup(case.config(groups))
    case.ahb.wait(1600)
    case.slip_reads(range(8))
    case.window_all_lanes = True
    case.expect = {"seeds": 8}
    return case


def run_reset_root():
    case = Case("reset_root", 102, 1300)
    groups = {0: 1, 1: 1, 2: 1, 3: 2, 4: 2, 5: 5}
    case.lasers = [Laser(start=case.rng.uniform(-math.pi, math.pi)) for _ in range(4)]
    offsets = random_offsets(case)
    lane_groups(case, groups, {1: 0, 2: 1, 5: 2}, offsets, [1, 4, 7, 10, 13, 0, 0, 0])
    for lane in (6, 7):
        case.traffic[lane] = Traffic(laser=3, offset=offsets[lane], align=8)
    case.traffic[3].gaps = ((500, 503),)
    config = case.config(groups)
    case.setup(config)
    case.ahb.wait(620)
    case.slip_reads([0, 3])

    # commit and slip read in the reset
    first, end = 700, 800
    case.ahb.wait(first + 2)
    case.ahb.poll(STATUS, ROOT_IN_RESET, ROOT_IN_RESET)
    other = case.config({0: 1, 1: 1})
    case.ahb.write(LANE_MAP, other.lane_map)
    case.ahb.write(CTRL, 1, error=True)
    case.ahb.read(slip_count_address(1), error=True)
    case.ahb.read(slip_count_address(2, clear=True), error=True)
    case.ahb.read(STATUS, ROOT_IN_RESET, ROOT_IN_RESET)
    case.ahb.read(LANE_MAP, other.lane_map)
    if case.ahb.latest > end:
        raise AssertionError("reset_root: commands in the reset may outlast it")
    candidates = case.root_reset(first, end)
    seed_on_landing(case, groups, candidates)
    case.ahb.wait(end + 60)
    case.ahb.poll(STATUS, 0, COMMIT_BUSY | ROOT_IN_RESET)
    case.select(candidates)
    case.ahb.read(LANE_MAP, other.lane_map)
    case.ahb.wait(1000)
    case.slip_reads(range(6))
    case.expect = {"seeds": 12}
    return case


def seed_on_landing(case, lanes, candidates):
    """Shaped tones for lanes that a commit assigns in mid-traffic, one seed for each candidate edge.

    A lane that starts taking words early, or late, seeds from a tone across the boundary.
    """
    for lane in lanes:
        case.traffic[lane].seeds += tuple((edge + 6, 0, "iq"[(lane + index) % 2], None, index)
                                          for index, edge in enumerate(candidates))


def run_reset_fabric():
    case = Case("reset_fabric", 103, 1200)
    groups = {0: 2, 1: 2, 2: 2, 3: 4, 4: 4, 5: 4}
    case.lasers = [Laser(start=case.rng.uniform(-math.pi, math.pi)) for _ in range(2)]
    lane_groups(case, groups, {2: 0, 4: 1}, random_offsets(case), [2, 5, 8, 11, 14, 1, 0, 0],
                gaps=((900, 905),))
    config = case.config(groups)
    case.setup(config)
    case.ahb.wait(600)
    case.ahb.read(LANE_MAP, config.lane_map)
    case.ahb.fabric_reset(3)
    case.ahb.write(PILOT, 0x5)
    case.ahb.read(PILOT, 0x5)
    case.ahb.read(LANE_MAP, 0)
    case.ahb.read(GAIN, 0x640)
    case.ahb.read(CTRL, 0)
    case.ahb.read(STATUS, 0, COMMIT_BUSY | ROOT_IN_RESET)
    case.ahb.read(STAMP, 0, 0xFFFF0000)
    case.slip_reads([0])
    case.ahb.wait(950)
    case.slip_reads(range(6))
    case.expect = {"seeds": 6}
    return case


def run_lane_change():
    case = Case("lane_change", 104, 1450)
    groups = {0: 0, 1: 0, 2: 0, 3: 1, 4: 1, 5: 2, 6: 2, 7: 2}
    case.lasers = [Laser(start=case.rng.uniform(-math.pi, math.pi)) for _ in range(2)]
    offsets = random_offsets(case)
    lane_groups(case, groups, {0: 0, 1: 1, 2: 1}, offsets, [0, 5, 10, 15, 4, 9, 14, 3])
    case.setup(case.config(groups))

    # lane 1 leaves, lane 4 moves from group 1 to group 2
    moved = dict(groups)
    del moved[1]
    moved[4] = 2
    case.write_config(case.config(moved), check=False)
    candidates = case.commit_variable(case.config(moved), 600)
    # lane 4 is idle over the pairs whose update can meet the move
    case.traffic[4].gaps = ((candidates[0] - 26, candidates[-1] - 18),)

    # lane 1 returns to group 0 while idle, so its landing edge is not visible
    returned = dict(moved)
    returned[1] = 0
    case.ahb.wait(900)
    case.write_config(case.config(returned), check=False)
    case.ahb.wait(1000)
    case.commit_fixed(case.config(returned))
    case.traffic[1].gaps = ((980, 1080),)
    case.ahb.wait(1150)
    case.slip_reads(range(8))
    case.expect = {"seeds": 10}
    return case


def run_slips():
    case = Case("slips", 105, 1600, noise=3.0)
    groups = {0: 0, 1: 0, 2: 1, 3: 1}
    case.lasers = [Laser(start=case.rng.uniform(-math.pi, math.pi)) for _ in range(2)]
    lane_groups(case, groups, {0: 0, 1: 1}, random_offsets(case), [5, 9, 2, 12, 0, 0, 0, 0])
    # one jump after each of four pilots, 1, 6, 11 and 15 words on
    jumps = ((502, 2, 1), (715, 1, 1), (912, 3, -1), (1124, 0, 1))
    case.traffic[0].jumps = jumps
    case.traffic[3].gaps = ((1300, 1302),)
    case.setup(case.config(groups))
    for cycle, _, _ in jumps:
        case.ahb.wait(cycle + 110)
        case.slip_reads([0, 1])
    case.ahb.wait(1320)
    case.slip_reads(range(4))
    case.expect = {"seeds": 4, "counts": {0: 4, 1: 0, 2: 0, 3: 0}, "clean": [1, 2, 3]}
    return case


def run_pilots():
    case = Case("pilots", 106, 1600, noise=3.0)
    groups = {0: 0, 1: 0, 2: 1, 3: 1, 4: 2, 5: 2, 6: 3, 7: 3}
    case.lasers = [Laser(start=case.rng.uniform(-math.pi, math.pi)) for _ in range(4)]
    aligns = [0, 1, 2, 3, 6, 11, 12, 13]
    lane_groups(case, groups, {0: 0, 1: 1, 2: 2, 3: 3}, random_offsets(case), aligns)
    for lane in range(8):
        cycle = 520 + 100 * lane + (5 * lane) % 16
        case.traffic[lane].jumps = ((cycle, lane % 4, 1 if lane % 2 else -1),)
    case.traffic[5].gaps = ((450, 457),)
    case.traffic[0].gaps = ((1400, 1401),)
    # lane 3's confirming pilot comes 18 cycles late and lands at t_p + 50, after the rotation
    case.traffic[3].moved_pilots = ((867, 869),)
    case.setup(case.config(groups))
    case.ahb.wait(1310)
    case.slip_reads(range(8))
    case.expect = {"seeds": 8, "counts": {lane: 1 for lane in range(8)}}
    return case


# Lane maps that seed empty groups. In the first seven of the acquire run's re-acquisitions
# every pair of lanes seeds a group together once. Every lane seeds each group alone once
# over the eight rotations, two of them in the acquire run and six in the tracker run.
def rotation(turn):
    return {lane: (lane + turn) % model.GROUPS for lane in range(model.LANES)}


REACQUIRE = (
    {0: 1, 7: 1, 1: 0, 6: 0, 2: 7, 5: 7, 3: 5, 4: 5},
    {0: 4, 2: 4, 1: 3, 7: 3, 3: 0, 6: 0, 4: 6, 5: 6},
    {0: 7, 4: 7, 1: 5, 3: 5, 2: 3, 7: 3, 5: 1, 6: 1},
    {0: 1, 6: 1, 1: 4, 5: 4, 2: 5, 4: 5, 3: 2, 7: 2},
    {0: 3, 1: 3, 2: 6, 6: 6, 3: 7, 5: 7, 4: 2, 7: 2},
    {0: 1, 3: 1, 1: 6, 2: 6, 4: 7, 6: 7, 5: 3, 7: 3},
    {0: 6, 5: 6, 1: 2, 4: 2, 2: 3, 3: 3, 6: 7, 7: 7},
    rotation(7),
    rotation(0),
)
REGROUP = tuple(rotation(turn) for turn in range(1, 7))
LOUD_EPOCH = 7


def run_acquire():
    case = Case("acquire", 107, 1200)
    groups = {0: 0, 1: 1, 2: 2, 3: 3, 4: 4, 5: 4, 6: 4, 7: 4}
    case.lasers = [Laser(linewidth=3e-5)]
    degrees = [25, 115, 205, 295, 60, 150, 240, 330]
    # pilots at s = 1 and 2, where a confirmed slip changes the decision inside the interval
    # two pilots back
    aligns = [2, 7, 10, 15, 6, 3, 14, 11]
    for lane in groups:
        start = TRAFFIC + (200 if lane >= 6 else 0)
        case.traffic[lane] = Traffic(laser=0, offset=math.radians(degrees[lane]), align=aligns[lane],
                                     start=start)
    gaps = {lane: [] for lane in range(model.LANES)}
    gaps[1].append((700, 703))
    case.setup(case.config(groups))
    case.ahb.wait(820)
    case.slip_reads(range(8))

    # re-acquisitions: quarter turns of the seed, shrinking and clipped tone part by lane
    stop = 1100
    for epoch, remapped in enumerate(REACQUIRE):
        resume = case.remap(stop, remapped)
        for lane, spec in enumerate(case.traffic):
            gaps[lane].append((stop, resume))
            spec.shifts += ((stop + 10, case.rng.uniform(-math.pi, math.pi)),)
            turns = (epoch + lane) % 4
            clipped = {0: "i", 5: "i", 2: "q", 7: "q"}.get((epoch + 2 * lane) % 9)
            shrink = clipped or "iq"[(epoch // 2 + lane) % 2]
            spec.seeds += ((resume, turns, shrink, clipped),)
            faint = resume + (96 if epoch % 2 else 98)
            spec.faint += ((faint, tuple(FAINT)[(epoch + lane) % len(FAINT)]),)
            if epoch == LOUD_EPOCH:
                spec.loud += ((resume, resume + EPOCH_TRAFFIC),)
                spec.aims += ((resume, LOUD_ANGLE),)
                case.expect["saturated"] = (resume, resume + EPOCH_TRAFFIC)
        stop = resume + EPOCH_TRAFFIC

    # Root resets while idle. Every lane seeds alone from its tone again and runs for a
    # few pairs, whose outputs leave before the next reset.
    for turn in range(RESEEDS):
        first = stop + DRAIN + 20
        resume = case.idle_root_reset(first, first + 8)
        for lane, spec in enumerate(case.traffic):
            gaps[lane].append((stop, resume))
            spec.shifts += ((first, case.rng.uniform(-math.pi, math.pi)),)
            clipped = {0: "i", 3: "q"}.get((turn + lane) % 6)
            shrink = clipped or "iq"[(turn + lane // 2) % 2]
            if not clipped and (turn + lane) % 4 == 2:
                shrink = "axis"
                spec.aims += ((resume, AXIS_AIMS[(turn // 4 + lane) % 2]),)
            spec.seeds += ((resume, turn + lane, shrink, clipped),)
        stop = resume + RESEED_TRAFFIC
    for lane, spec in enumerate(case.traffic):
        spec.gaps = tuple(gaps[lane]) + ((stop, stop + 1000),)

    case.ahb.wait(stop + DRAIN)
    case.slip_reads(range(8))
    case.cycles = math.ceil(case.ahb.latest) + 40
    case.expect.update({"seeds": 8 * (1 + len(REACQUIRE) + RESEEDS), "no_slips_before": 1100})
    return case


def run_tracker():
    case = Case("tracker", 108, 1600, gain=0x680)
    groups = {0: 0, 1: 0, 2: 0, 3: 1, 4: 1, 5: 2}
    case.lasers = [Laser(linewidth=2e-5, steps=((800, math.radians(30)),)),
                   Laser(linewidth=2e-5, drift=2 * math.pi / (4 * 600), start=2.5),
                   Laser()]
    lane_groups(case, groups, {0: 0, 1: 1, 2: 2}, random_offsets(case), [1, 6, 11, 3, 8, 13, 0, 0],
                gaps=((1080, 1135),))
    case.traffic[5].gaps = ((1000, 1003), (1080, 1135))
    case.setup(case.config(groups))

    # gains-only commit while every lane is idle, so its landing edge is not visible
    case.write_config(case.config(groups, gain=0x520), check=False)
    case.ahb.wait(1100)
    case.commit_fixed(case.config(groups, gain=0x520))
    case.ahb.wait(1300)
    case.slip_reads(range(6))

    # regroupings while idle: every lane moves and seeds an empty group alone
    stop = 1500
    offsets = random_offsets(case)
    for lane in (6, 7):
        case.traffic[lane] = Traffic(laser=2, offset=offsets[lane], align=(5 + 4 * lane) % 16)
    gaps = {lane: list(case.traffic[lane].gaps) for lane in range(6)}
    for groups in REGROUP:
        resume = case.remap(stop, groups, clear=False)
        for lane in range(model.LANES):
            gaps.setdefault(lane, [(0, resume)] if lane >= 6 else []).append((stop, resume))
        stop = resume + REGROUP_TRAFFIC

    # lane 7 seeds each group alone, with the unassigned lanes below it parked in that group
    for lane in range(7):
        gaps[lane].append((stop, stop + 10000))
    for group in range(model.GROUPS):
        parked = {lane: group for lane in range(7)}
        resume = case.remap(stop, {7: group}, clear=False, parked=parked)
        gaps[7].append((stop, resume))
        stop = resume + LONE_TRAFFIC
    for lane, spec in enumerate(case.traffic):
        spec.gaps = tuple(gaps[lane]) + ((stop, stop + 10000),)
    case.cycles = stop + DRAIN + 20
    # The carriers move during the gaps, so a lane can come back a quadrant off and slip.
    # Group 1 drifts by about 30 degrees over the gap at 1080, which the gain of 0x20 takes a
    # few updates to follow.
    case.expect = {"seeds": 6 + model.LANES * len(REGROUP) + model.GROUPS, "crossings": 1,
                   "clean": (0, 1, 2, 5), "clean_until": 1500}
    return case


def next_pilot(spec, cycle):
    return cycle + (spec.align - cycle) % 16


def run_noisy_pilot():
    case = Case("noisy_pilot", 109, 1400, noise=3.0)
    groups = {0: 0, 1: 0, 2: 1, 3: 1, 4: 2, 5: 2, 6: 3, 7: 3}
    case.lasers = [Laser(start=case.rng.uniform(-math.pi, math.pi)) for _ in range(4)]
    lane_groups(case, groups, {0: 0, 1: 1, 2: 2, 3: 3}, random_offsets(case), [7, 12, 3, 9, 5, 14, 1, 10])
    case.traffic[0].bad_pilots = ((503, 1), (935, 1))
    case.traffic[0].jumps = ((700, 1, 1), (905, 2, 1))
    case.traffic[2].bad_pilots = ((611, 2),)
    case.traffic[3].gaps = ((1205, 1212),)

    # Every lane sees a slip confirmed by a second pilot four words after the first, so the
    # two are judged at successive quarter edges. The other lanes get a bad pilot each.
    case.traffic[0].extra_pilots = (next_pilot(case.traffic[0], 700) + 4,)
    for lane in range(1, model.LANES):
        spec = case.traffic[lane]
        if lane != 2:
            spec.bad_pilots = ((next_pilot(spec, 440 + 20 * lane), 1 + lane % 3),)
        jump = next_pilot(spec, 715 + 35 * lane) + 7
        spec.jumps = ((jump, lane % 4, 1 if lane % 2 else -1),)
        spec.extra_pilots = (next_pilot(spec, jump) + 4,)
    case.setup(case.config(groups))
    case.ahb.wait(620)
    case.slip_reads([0, 2])
    case.ahb.wait(830)
    case.slip_reads([0])
    case.ahb.wait(1100)
    case.slip_reads(range(model.LANES))
    counts = {lane: 1 for lane in range(model.LANES)}
    counts[0] = 2
    case.expect = {"seeds": 8, "counts": counts}
    return case


def run_seeding():
    case = Case("seeding", 110, 1300)
    groups = {0: 0, 1: 0, 2: 1, 4: 2, 5: 2}
    # group 2's laser barely moves, so lanes 4 and 5 stay next to the +-45 degree boundary
    case.lasers = [Laser(start=case.rng.uniform(-math.pi, math.pi)), Laser(), Laser(linewidth=1e-8)]
    offsets = random_offsets(case)
    offsets[4] = math.radians(46)
    offsets[5] = math.radians(-46)
    lasers = {0: 0, 1: 1, 2: 2}
    for lane, group in list(groups.items()) + [(3, 0)]:
        case.traffic[lane] = Traffic(laser=lasers[group], offset=offsets[lane], align=(5 * lane + 2) % 16,
                                     start=TRAFFIC + (160 if lane == 5 else 0))
    # lanes 6 and 7 run from the start and join together as a new group
    for lane in (6, 7):
        case.traffic[lane] = Traffic(laser=1, offset=offsets[lane], align=(5 * lane + 2) % 16)
    case.traffic[2].gaps = ((1000, 1002),)
    case.setup(case.config(groups))
    joined = dict(groups)
    joined.update({3: 0, 6: 5, 7: 5})
    case.write_config(case.config(joined), check=False)
    candidates = case.commit_variable(case.config(joined), 700)
    seed_on_landing(case, (3, 6, 7), candidates)
    case.ahb.wait(1000)
    case.slip_reads(range(8))
    case.expect = {"seeds": 8}
    return case


def run_config_resets():
    case = Case("config_resets", 111, 1350)
    groups = {0: 0, 1: 0, 2: 0, 3: 4, 4: 4, 5: 4}
    case.lasers = [Laser(start=case.rng.uniform(-math.pi, math.pi)) for _ in range(2)]
    lane_groups(case, groups, {0: 0, 4: 1}, random_offsets(case), [3, 7, 11, 15, 2, 6, 0, 0])
    case.traffic[4].gaps = ((650, 655),)
    config = case.config(groups)
    case.setup(config)

    # fabric reset alone: shadow registers reset, a new map written but not committed
    case.ahb.wait(450)
    case.ahb.fabric_reset(4)
    case.ahb.read(LANE_MAP, 0)
    case.ahb.read(GAIN, 0x640)
    case.ahb.read(PILOT, 0)
    other = case.config({7: 3})
    case.ahb.write(LANE_MAP, other.lane_map)
    case.ahb.read(LANE_MAP, other.lane_map)
    case.ahb.read(STATUS, 0, COMMIT_BUSY | ROOT_IN_RESET)

    # root reset alone: the committed map comes back
    first, end = 700, 760
    case.ahb.wait(first + 2)
    case.ahb.poll(STATUS, ROOT_IN_RESET, ROOT_IN_RESET)
    candidates = case.root_reset(first, end)
    seed_on_landing(case, groups, candidates)
    case.ahb.wait(end + 60)
    case.ahb.poll(STATUS, 0, COMMIT_BUSY | ROOT_IN_RESET)
    case.select(candidates)
    case.ahb.read(LANE_MAP, other.lane_map)
    case.ahb.wait(1050)
    case.slip_reads(range(6))
    case.expect = {"seeds": 12}
    return case


def run_ahb():
    case = Case("ahb", 112, 1600, noise=3.0)
    groups = {0: 0, 1: 0, 2: 1, 3: 1}
    case.lasers = [Laser(start=case.rng.uniform(-math.pi, math.pi)) for _ in range(2)]
    lane_groups(case, groups, {0: 0, 1: 1}, random_offsets(case), [4, 10, 13, 1, 0, 0, 0, 0])
    case.traffic[0].jumps = ((650, 1, 1), (800, 3, -1), (1250, 2, 1))
    case.traffic[2].jumps = ((720, 0, 1),)
    case.traffic[3].gaps = ((1000, 1004),)
    ahb = case.ahb

    # reset values, then the configuration
    ahb.fabric_reset(6)
    ahb.wait(SETUP_WAIT)
    ahb.read(ID, ID_VALUE)
    ahb.poll(STATUS, 0, COMMIT_BUSY | ROOT_IN_RESET)
    ahb.read(STATUS, 0)
    ahb.read(STAMP, 0, 0xFFFF0000)
    ahb.read(CTRL, 0)
    ahb.read(LANE_MAP, 0)
    ahb.read(GAIN, 0x640)
    ahb.read(PILOT, 0)
    config = case.config(groups)
    case.write_config(config)
    case.commit_fixed(config)
    ahb.read(STAMP, 0, 0xFFFF0000)

    ahb.wait(320)
    for lane in range(8):
        case.reads.append(ahb.slip_read(lane))

    # errors
    for address in (ID, STATUS, STAMP, slip_count_address(3), slip_count_address(5, clear=True)):
        ahb.write(address, 0xFFFFFFFF, error=True)
    for address in (0x01C, 0x060, 0x011, 0x7FC, 0xFFC):
        ahb.read(address, error=True)
    for address in (0x01C, 0x012, 0x100):
        ahb.write(address, 0x1, error=True)

    # byte and halfword transfers, back to back with word writes of the same register
    ahb.write(GAIN, 0x123)
    ahb.write(GAIN, 0x456, error=True, size=BYTE)
    ahb.write(GAIN, 0x789, error=True, size=HALFWORD)
    ahb.read(GAIN, 0x123)
    ahb.write(GAIN, 0x9AB, error=True, size=HALFWORD)
    ahb.write(GAIN, config.gain)
    ahb.read(GAIN, config.gain, size=BYTE, error=True)
    ahb.read(GAIN, config.gain)
    ahb.write(LANE_MAP, 0xFF, error=True, size=BYTE)
    ahb.write(PILOT, 0x9, error=True, size=HALFWORD)
    ahb.write(CTRL, 1, error=True, size=BYTE)
    ahb.write(CTRL, 1, error=True, size=HALFWORD)
    ahb.read(STATUS, 0, COMMIT_BUSY)
    ahb.read(LANE_MAP, config.lane_map)
    ahb.read(PILOT, config.pilot)
    for address, size in ((ID, HALFWORD), (STAMP, BYTE), (LANE_MAP, HALFWORD), (PILOT, BYTE)):
        ahb.read(address, error=True, size=size)
    ahb.read(slip_count_address(1), error=True, size=HALFWORD)

    # field widths, upper address bits, read after write; none of it is committed
    ahb.write(GAIN, 0xFFFFFFFF)
    ahb.read(GAIN, 0xFFF)
    ahb.write(PILOT, 0xFFFFFFFF)
    ahb.read(PILOT, 0xF)
    ahb.write(LANE_MAP, 0xFFFFFFFF)
    ahb.read(LANE_MAP, 0xFFFFFFFF)
    ahb.write(0xABCD0000 | LANE_MAP, 0x12345678)
    ahb.read(0x5A5A5000 | LANE_MAP, 0x12345678)
    ahb.write(CTRL, 0xFFFFFFFE)
    ahb.read(STATUS, 0, COMMIT_BUSY | ROOT_IN_RESET)
    ahb.read(CTRL, 0)
    ahb.idle(3)

    # slip counts read and cleared
    ahb.wait(900)
    case.reads.append(ahb.slip_read(0))
    case.reads.append(ahb.slip_read(0, clear=True))
    case.reads.append(ahb.slip_read(0))
    case.reads.append(ahb.slip_read(2, clear=True))
    case.reads.append(ahb.slip_read(2))

    # a second commit while the first is busy; both carry the active map
    case.write_config(config, check=False)
    ahb.wait(1100)
    ahb.write(CTRL, 1)
    ahb.read(ID, ID_VALUE)
    ahb.read(STATUS, COMMIT_BUSY, COMMIT_BUSY)
    ahb.write(CTRL, 1, error=True)
    case.fixed.append((list(range(case.quarter_at_or_after(1103), 1150, 4)), config))
    ahb.idle(2)
    ahb.poll(STATUS, 0, COMMIT_BUSY)

    ahb.wait(1450)
    case.reads.append(ahb.slip_read(0))
    case.reads.append(ahb.slip_read(2))
    case.expect = {"seeds": 4, "counts": {0: 3, 2: 1}}
    return case


# One low edge, two fabric cycles into the data phase, while the snapshot request is still on
# its way to the root. The register file before its repair came through a reset of two edges
# unharmed, so a longer cut does not show its fault.
CUT_WAIT = 1000
CUT_DELAY = 2
CUT_CYCLES = 1


def run_cut_read():
    case = Case("cut_read", 113, 1450, noise=3.0)
    groups = {0: 0, 1: 0, 2: 2, 3: 2, 4: 4, 5: 4}
    case.lasers = [Laser(start=case.rng.uniform(-math.pi, math.pi)) for _ in range(3)]
    lane_groups(case, groups, {0: 0, 2: 1, 4: 2}, random_offsets(case), [5, 9, 2, 12, 7, 14, 0, 0])
    # slip counts of 2, 0, 1, 0, 3 and 1, so that a read answered with another lane's count shows
    case.traffic[0].jumps = ((520, 1, 1), (760, 2, -1))
    case.traffic[2].jumps = ((600, 0, 1),)
    case.traffic[4].jumps = ((540, 3, 1), (700, 1, 1), (860, 2, -1))
    case.traffic[5].jumps = ((640, 2, -1),)
    case.setup(case.config(groups))

    case.ahb.wait(CUT_WAIT)
    case.cut_read(4, CUT_DELAY, CUT_CYCLES)
    case.slip_reads([2, 0, 4, 1, 5, 3])
    case.expect = {"seeds": 6, "counts": {0: 2, 1: 0, 2: 1, 3: 0, 4: 3, 5: 1}}
    return case


# A CTRL write of 1 cut by a fabric reset of three edges, the first of them the edge that ends
# its data phase. HWDATA[0] is still 1 at the first edge after the reset, where nothing may be
# committed. The shadow LANE_MAP holds another map at the cut edge, so that a commit taken at
# that edge shows as well.
COMMIT_CUT_WAIT = 600
COMMIT_CUT_EDGES = 3


def run_cut_commit():
    case = Case("cut_commit", 114, 1250, noise=3.0)
    groups = {0: 0, 1: 0, 2: 0, 3: 3, 4: 3, 5: 5, 6: 5, 7: 5}
    case.lasers = [Laser(start=case.rng.uniform(-math.pi, math.pi)) for _ in range(3)]
    lane_groups(case, groups, {0: 0, 3: 1, 5: 2}, random_offsets(case), [6, 11, 0, 13, 3, 8, 15, 4])
    # one slip, so that lane 1 stopped by a commit reads a count of 0
    case.traffic[1].jumps = ((820, 2, 1),)
    config = case.config(groups)
    case.setup(config)

    # cut commit
    other = case.config({0: 1, 1: 1})
    case.ahb.wait(COMMIT_CUT_WAIT)
    case.ahb.write(LANE_MAP, other.lane_map)
    case.ahb.read(LANE_MAP, other.lane_map)
    case.ahb.read(STATUS, 0, COMMIT_BUSY | ROOT_IN_RESET)
    case.ahb.write(CTRL, 1)
    case.ahb.cut(0, COMMIT_CUT_EDGES)

    # nothing committed
    case.ahb.read(STATUS, 0, COMMIT_BUSY | ROOT_IN_RESET)
    case.ahb.read(LANE_MAP, 0)
    case.ahb.read(GAIN, 0x640)
    case.ahb.read(PILOT, 0)
    case.ahb.read(CTRL, 0)
    case.ahb.idle(20)
    case.ahb.read(STATUS, 0, COMMIT_BUSY | ROOT_IN_RESET)
    case.ahb.wait(950)
    case.slip_reads(range(8))
    case.expect = {"seeds": 8, "counts": {lane: 1 if lane == 1 else 0 for lane in range(8)}}
    return case


RUNS = {
    "workload": run_workload,
    "reset_root": run_reset_root,
    "reset_fabric": run_reset_fabric,
    "lane_change": run_lane_change,
    "slips": run_slips,
    "pilots": run_pilots,
    "acquire": run_acquire,
    "tracker": run_tracker,
    "noisy_pilot": run_noisy_pilot,
    "seeding": run_seeding,
    "config_resets": run_config_resets,
    "ahb": run_ahb,
    "cut_read": run_cut_read,
    "cut_commit": run_cut_commit,
}


# SUMMARY
def step_figure(case, result, carrier):
    """Group 0's state against lane 0's carrier around the tracker run's laser step."""
    cycle, angle = case.lasers[0].steps[0]
    states = {edge: state[0] / (1 << model.FRAC_BITS) for edge, state, *_ in result.tracker}
    update = min(edge for edge in states if edge - model.UPDATE_DELAY >= cycle
                 and result.sync_phase[edge - model.UPDATE_DELAY] == 2)

    def error(edge):
        origin = edge - model.UPDATE_DELAY
        reference = np.mean(carrier[origin:origin + 4, 0]) / (2 * math.pi) * 256
        return (states[edge] - reference + 128) % 256 - 128

    return (f"step {math.degrees(angle):.0f} deg = {angle / (2 * math.pi) * 256:.1f} steps at cycle {cycle}: "
            f"group 0 less lane 0 carrier {error(update - 8):+.1f} before, {error(update - 4):+.1f} "
            f"across the step, {error(update):+.1f} after one update, {error(update + 4):+.1f} after two")


def seed_figure(case, result, carrier):
    parts = []
    for edge, lane, group, kind in result.seeds:
        origin = edge - model.UPDATE_DELAY
        u1 = result.estimates[(lane, origin)][1]
        degrees = math.degrees(carrier[origin, lane]) % 360
        parts.append(f"{lane}:{degrees:.0f}->{u1 * 360 / 256:.0f}")
    return "carrier -> seeded phase in degrees " + " ".join(parts)


def saturated_positions(result, symbols, first, end):
    """Per lane, the value positions whose derotated value fell below -128 and rose above 127.

    Words taken from first to end count. A value position is 2k for I and 2k + 1 for Q.
    """
    phases = {edge: entry[-1] for edge, *entry in result.tracker}
    rounding = 1 << (model.ANGLE_BITS + 1)
    low = [set() for _ in range(model.LANES)]
    high = [set() for _ in range(model.LANES)]
    for t in range(first, end):
        origin = t - (result.sync_phase[t] - 2) % 4
        for lane in range(model.LANES):
            if not result.soft_valid[t + model.DEC_DELAY] >> lane & 1:
                continue
            phase = phases[origin + model.UPDATE_DELAY][lane]
            cosine, sine = model.COSINE[phase], model.SINE[phase]
            for k in range(model.SYMBOLS):
                x, y = int(symbols[t, lane, 2 * k]), int(symbols[t, lane, 2 * k + 1])
                values = ((x * cosine + y * sine + rounding) >> model.PHASE_BITS,
                          (y * cosine - x * sine + rounding) >> model.PHASE_BITS)
                for position, value in zip((2 * k, 2 * k + 1), values):
                    if value < -128:
                        low[lane].add(position)
                    if value > 127:
                        high[lane].add(position)
    return [len(low[lane] & high[lane]) for lane in range(model.LANES)]


def summarize(case, results, sent, carrier, window, base, symbols):
    result = results[0]
    slip_edges = {}
    for edge, lane, _, _ in result.slips:
        slip_edges.setdefault(lane, []).append(edge)
    dec_errors, fec_errors = symbol_errors(case, result, sent)

    seeds = len(result.seeds)
    if seeds != case.expect.get("seeds", seeds):
        raise AssertionError(f"{case.name}: {seeds} seeds, expected {case.expect['seeds']}")
    for lane, count in case.expect.get("counts", {}).items():
        for index, variant in enumerate(results):
            got = sum(1 for slip in variant.slips if slip[1] == lane)
            if got != count:
                raise AssertionError(f"{case.name} variant {index}: lane {lane} has {got} slips, "
                                     f"expected {count}")
    if "saturated" in case.expect:
        positions = saturated_positions(result, symbols, *case.expect["saturated"])
        if min(positions) < 2 * model.SYMBOLS:
            raise AssertionError(f"{case.name}: saturated value positions by lane {positions}")
    quiet = [slip for slip in result.slips if slip[0] < case.expect.get("no_slips_before", 0)]
    if quiet:
        raise AssertionError(f"{case.name}: lane {quiet[0][1]} slips at {quiet[0][0]}")
    clean_dec, clean_fec = symbol_errors(case, result, sent, case.expect.get("clean_until"))
    for lane in case.expect.get("clean", ()):
        if clean_dec[lane] or clean_fec[lane]:
            raise AssertionError(f"{case.name}: lane {lane} has bit errors")
    crossings = [pi_crossings(result, group) for group in range(model.GROUPS)]
    if sum(crossings) < case.expect.get("crossings", 0):
        raise AssertionError(f"{case.name}: no group crosses +-pi")

    span = window[1] - window[0]
    rate = sum(bin(result.fec_valid[t]).count("1") for t in range(*window)) * 8 / span if span else 0
    seed_edges = sorted({edge for edge, *_ in result.seeds})
    fields = [f"N {case.cycles}",
              f"V {len(results)}" + (f" from STAMP {base}" if base is not None else ""),
              f"seeds {seeds} at {','.join(map(str, seed_edges))}",
              "slips " + (" ".join(f"lane {lane} at {','.join(map(str, edges))}"
                                   for lane, edges in sorted(slip_edges.items())) or "none"),
              "bit errors dec/fec " + " ".join(f"{dec}/{fec}" for dec, fec in zip(dec_errors, fec_errors)),
              "pi crossings by group " + "".join(str(count) for count in crossings),
              f"window {window[0]}..{window[1]} {rate:.1f} symbols/cycle"]
    if case.name == "tracker":
        fields.append(step_figure(case, result, carrier))
    if case.name in ("acquire", "seeding"):
        fields.append(seed_figure(case, result, carrier))
    return f"{case.name}: " + ", ".join(fields)


def main():
    global FABRIC_CYCLE
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=str(Path(__file__).resolve().parent.parent / "tests" / "cases"))
    parser.add_argument("--only", action="append")
    parser.add_argument("--trace", help="folder for model traces of variant 0")
    parser.add_argument("--root-period-ns", type=float, default=ROOT_PERIOD, help="clk_root period")
    parser.add_argument("--fabric-period-ns", type=float, default=FABRIC_PERIOD, help="clk_fabric period")
    args = parser.parse_args()
    names = args.only or list(RUNS)
    for name in names:
        if name not in RUNS:
            parser.error(f"unknown run {name}")
    if args.root_period_ns <= 0 or args.fabric_period_ns <= 0:
        parser.error("clock periods must be positive")
    FABRIC_CYCLE = clock_ratio(args.root_period_ns, args.fabric_period_ns)
    call = generator_call(args.root_period_ns, args.fabric_period_ns)
    for name in names:
        case = RUNS[name]()
        stimulus, symbols, tone, sent, carrier, results, base = simulate_case(case)
        window = throughput_window(case, results)
        write_case(Path(args.out) / name, case, stimulus, symbols, tone, results, window, call)
        if args.trace:
            Path(args.trace).mkdir(parents=True, exist_ok=True)
            dump_trace(Path(args.trace) / f"{name}.txt", case, results)
        print(summarize(case, results, sent, carrier, window, base, symbols), flush=True)


if __name__ == "__main__":
    main()
