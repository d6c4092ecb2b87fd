import math
import os
from dataclasses import dataclass, field

# SIZES
# The design runs at DESIGN_ANGLE_BITS; CPE_ANGLE_BITS lets the unit tests check the
# arithmetic against the values worked out by hand at 6.
DESIGN_ANGLE_BITS = 7
ANGLE_BITS = int(os.environ.get("CPE_ANGLE_BITS", DESIGN_ANGLE_BITS))
PHASE_BITS = ANGLE_BITS + 2
FRAC_BITS = 8
STATE_BITS = PHASE_BITS + FRAC_BITS
NORM_BITS = 12
ATAN_STEPS = ANGLE_BITS + 2
ATAN_GUARD = 4
TRIG_BITS = ANGLE_BITS + 3
SETTLE_UPDATES = 16
LANES = 8
GROUPS = 8
SYMBOLS = 8
COUNT_BITS = 16

PHASE_STEPS = 1 << PHASE_BITS
STATE_STEPS = 1 << STATE_BITS
QUARTER_STATE = 1 << (ANGLE_BITS + FRAC_BITS)

# LATENCY IN ROOT CYCLES
UNWRAP_DELAY = 14       # block's first word to its unwrap edge
ESTIMATE_HOLD = 17      # pair start to the last edge before the tracker capture
CAPTURE_DELAY = 18
UPDATE_DELAY = 22
DEC_DELAY = 28
JUDGE_DELAY = 30
FEC_DELAY = 50


# ARITHMETIC
def _round_half_up(value):
    return int(math.floor(value + 0.5))


ATAN_TABLE = tuple(
    _round_half_up(math.atan(2.0 ** -i) / (2 * math.pi) * (1 << (ANGLE_BITS + ATAN_GUARD)))
    for i in range(ATAN_STEPS))

GROUP_SCALE = tuple(_round_half_up((1 << 15) / (2 * members)) for members in range(1, LANES + 1))


def _trig_table(function):
    limit = (1 << (TRIG_BITS - 1)) - 1
    return tuple(
        max(-limit, min(limit, round(PHASE_STEPS * function(2 * math.pi * step / PHASE_STEPS))))
        for step in range(PHASE_STEPS))


COSINE = _trig_table(math.cos)
SINE = _trig_table(math.sin)


def sat8(value):
    return max(-128, min(127, value))


def fourth_power(i, q):
    """Fourth power of one symbol after truncation to five bits, as (re, im)."""
    a = i >> 3
    b = q >> 3
    c = a * a - b * b
    d = 2 * a * b
    return c * c - d * d, 2 * c * d


def atan_index(x, y):
    """Full-circle angle of (x, y) in 2^ANGLE_BITS steps."""
    if x == 0 and y == 0:
        return 0
    ax, ay = abs(x), abs(y)
    shift = max(0, max(ax, ay).bit_length() - NORM_BITS)
    vx, vy = ax >> shift, ay >> shift
    angle = 0
    for i in range(ATAN_STEPS):
        if vy >= 0:
            vx, vy, angle = vx + (vy >> i), vy - (vx >> i), angle + ATAN_TABLE[i]
        else:
            vx, vy, angle = vx - (vy >> i), vy + (vx >> i), angle - ATAN_TABLE[i]
    quadrant = max(0, min(1 << (ANGLE_BITS - 2), (angle + (1 << (ATAN_GUARD - 1))) >> ATAN_GUARD))
    if x >= 0 and y >= 0:
        result = quadrant
    elif x < 0 and y >= 0:
        result = (1 << (ANGLE_BITS - 1)) - quadrant
    elif x < 0:
        result = (1 << (ANGLE_BITS - 1)) + quadrant
    else:
        result = (1 << ANGLE_BITS) - quadrant
    return result % (1 << ANGLE_BITS)


def block_sum(first, second):
    """Exact sum of the sixteen fourth powers of two words."""
    total_re = total_im = 0
    for word in (first, second):
        for k in range(SYMBOLS):
            re, im = fourth_power(word[2 * k], word[2 * k + 1])
            total_re += re
            total_im += im
    return total_re, total_im


def block_phase(total_re, total_im):
    """Block phase in phase-word steps, signed, within one quadrant."""
    angle = atan_index(-total_re, -total_im)
    if angle >= 1 << (ANGLE_BITS - 1):
        angle -= 1 << ANGLE_BITS
    return angle


def seed_phase(tone_i, tone_q, estimate):
    tone = 4 * atan_index(tone_i, tone_q)
    quadrant = ((tone - estimate + (1 << (ANGLE_BITS - 1))) % PHASE_STEPS) >> ANGLE_BITS
    return (estimate + (quadrant << ANGLE_BITS)) % PHASE_STEPS


def unwrap_phase(unwrapped, estimate):
    half = 1 << (ANGLE_BITS - 1)
    step = ((estimate - unwrapped + half) % (1 << ANGLE_BITS)) - half
    return (unwrapped + step) % PHASE_STEPS


def wrap_innovation(value):
    half = 1 << (ANGLE_BITS + FRAC_BITS - 1)
    return ((value + half) % QUARTER_STATE) - half


def lane_phase(state, offset):
    return ((state + offset + (1 << (FRAC_BITS - 1))) >> FRAC_BITS) % PHASE_STEPS


def derotate(word, phase):
    """Soft symbols of a word derotated by a phase-word angle."""
    cosine, sine = COSINE[phase], SINE[phase]
    rounding = 1 << (ANGLE_BITS + 1)
    soft = []
    for k in range(SYMBOLS):
        x, y = word[2 * k], word[2 * k + 1]
        soft.append(sat8((x * cosine + y * sine + rounding) >> PHASE_BITS))
        soft.append(sat8((y * cosine - x * sine + rounding) >> PHASE_BITS))
    return tuple(soft)


def decisions(soft):
    bits = 0
    for index, value in enumerate(soft):
        if value < 0:
            bits |= 1 << index
    return bits


def quadrant_error(z_re, z_im):
    if z_re >= 0 and abs(z_im) <= z_re:
        return 0
    if z_im > 0 and abs(z_re) < z_im:
        return 1
    if z_re < 0 and abs(z_im) <= -z_re:
        return 2
    return 3


def pilot_error(soft, pilot):
    """Quadrant error of a derotated pilot word against the known pilot bits."""
    z_re = z_im = 0
    for polarization, k in ((0, 0), (1, 4)):
        bits = pilot >> (2 * polarization)
        sign_i = -1 if bits & 1 else 1
        sign_q = -1 if bits & 2 else 1
        a, b = soft[2 * k], soft[2 * k + 1]
        z_re += a * sign_i + b * sign_q
        z_im += b * sign_i - a * sign_q
    return quadrant_error(z_re, z_im)


def _negate(value):
    return min(-value, 127)


def rotate(soft, rotation):
    """Slip correction of a soft word by a number of quarter turns."""
    out = []
    for k in range(SYMBOLS):
        a, b = soft[2 * k], soft[2 * k + 1]
        if rotation == 0:
            pair = (a, b)
        elif rotation == 1:
            pair = (b, _negate(a))
        elif rotation == 2:
            pair = (_negate(a), _negate(b))
        else:
            pair = (_negate(b), a)
        out.extend(pair)
    return tuple(out)


# TRACKER
class Tracker:
    """Group states, lane offsets, slip tags, settle counts and seed-pending flags."""

    def __init__(self):
        self.state = [0] * GROUPS
        self.offset = [0] * LANES
        self.tag = [0] * LANES
        self.settle = [0] * LANES
        self.pending = [False] * LANES

    def established(self, config, lane):
        return config.assigned(lane) and not self.pending[lane]

    def settled(self, config, lane):
        return self.established(config, lane) and self.settle[lane] == 0

    def update(self, config, captured, decision):
        """One quarter-edge update from the captured (u0, u1) of each lane, None when not valid.

        Returns the seeds as (lane, group, kind) and the settling lanes that had no valid pair.
        """
        established = [self.established(config, lane) for lane in range(LANES)]
        settled = [self.settled(config, lane) for lane in range(LANES)]
        ready = [config.assigned(lane) and captured[lane] is not None for lane in range(LANES)]
        state = list(self.state)
        offset = list(self.offset)
        settle = list(self.settle)
        tag = list(self.tag)
        seeds = []

        # seeding
        for group in range(GROUPS):
            members = [lane for lane in range(LANES)
                       if config.assigned(lane) and config.group(lane) == group]
            seeders = [lane for lane in members if ready[lane] and self.pending[lane]]
            if not seeders:
                continue
            if not any(established[lane] for lane in members):
                leader = seeders[0]
                base = (captured[leader][1] << FRAC_BITS) % STATE_STEPS
                state[group] = base
                offset[leader] = 0
                settle[leader] = 0
                seeds.append((leader, group, "group"))
                followers = seeders[1:]
            else:
                base = self.state[group]
                followers = seeders
            for lane in followers:
                offset[lane] = ((captured[lane][1] << FRAC_BITS) - base) % STATE_STEPS
                settle[lane] = SETTLE_UPDATES
                seeds.append((lane, group, "lane"))

        # innovations, group states and offsets
        innovation = {}
        for lane in range(LANES):
            if ready[lane] and established[lane]:
                reference = self.offset[lane] + self.state[config.group(lane)]
                u0, u1 = captured[lane]
                innovation[lane] = (wrap_innovation((u0 << FRAC_BITS) - reference)
                                    + wrap_innovation((u1 << FRAC_BITS) - reference))
        for group in range(GROUPS):
            tracking = [lane for lane in innovation if settled[lane] and config.group(lane) == group]
            if tracking:
                total = sum(innovation[lane] for lane in tracking)
                gain = (GROUP_SCALE[len(tracking) - 1] * config.state_gain) >> 7
                state[group] = (self.state[group] + ((total * gain) >> 15)) % STATE_STEPS
        for lane, value in innovation.items():
            offset[lane] = (offset[lane] + (value >> (config.offset_shift + 1))) % STATE_STEPS

        # settling and slip step
        idle = []
        for lane in range(LANES):
            if established[lane] and self.settle[lane] > 0:
                settle[lane] = self.settle[lane] - 1
                if not ready[lane]:
                    idle.append(lane)
            if settled[lane] and decision[lane] != self.tag[lane]:
                turns = (decision[lane] - self.tag[lane]) % 4
                offset[lane] = (offset[lane] + turns * QUARTER_STATE) % STATE_STEPS
                tag[lane] = decision[lane]

        for lane, _, _ in seeds:
            self.pending[lane] = False
        self.state, self.offset, self.settle, self.tag = state, offset, settle, tag
        return seeds, idle

    def lane_phase(self, config, lane):
        return lane_phase(self.state[config.group(lane)], self.offset[lane])


# CONFIGURATION
@dataclass(frozen=True)
class Config:
    """Active configuration as the register file commits it."""
    lane_map: int = 0
    gain: int = 0x640
    pilot: int = 0

    def assigned(self, lane):
        return bool(self.lane_map >> (4 * lane + 3) & 1)

    def group(self, lane):
        return self.lane_map >> (4 * lane) & 7

    @property
    def state_gain(self):
        return self.gain & 0xFF

    @property
    def offset_shift(self):
        return self.gain >> 8 & 0xF


RESET_CONFIG = Config()


def make_lane_map(groups):
    """LANE_MAP value for a {lane: group} assignment."""
    value = 0
    for lane, group in groups.items():
        value |= (8 | group) << (4 * lane)
    return value


# STIMULUS AND RESULT
@dataclass
class Stimulus:
    """Port values taken at each root edge.

    symbols[t][lane] holds the 16 values I0, Q0, ... I7, Q7 and tone[t][lane] the pair (I, Q).
    valid and pilot carry one bit per lane.
    """
    rst_n: list
    valid: list
    pilot: list
    symbols: list
    tone: list

    def __len__(self):
        return len(self.rst_n)


@dataclass
class Result:
    dec: list
    fec: list
    fec_valid: list
    soft_valid: list
    sync_phase: list
    top_reset: list
    stamps: dict = field(default_factory=dict)
    estimates: dict = field(default_factory=dict)
    tracker: list = field(default_factory=list)
    detector: list = field(default_factory=list)
    seeds: list = field(default_factory=list)
    slips: list = field(default_factory=list)
    judged: list = field(default_factory=list)
    snapshots: list = field(default_factory=list)
    notes: list = field(default_factory=list)


@dataclass
class _Pair:
    u0: int
    u1: int
    valid: bool


class _Span:
    """Edges at which a set of flops takes its reset value, with range queries."""

    def __init__(self, flags):
        self.flags = flags
        self.prefix = [0]
        for flag in flags:
            self.prefix.append(self.prefix[-1] + (1 if flag else 0))

    def any(self, after, upto):
        """True when an edge e with after < e <= upto is a reset edge."""
        last = len(self.flags) - 1
        low = max(after + 1, 0)
        high = min(upto, last)
        if high < low:
            return False
        return self.prefix[high + 1] - self.prefix[low] > 0


# SIMULATION
def simulate(stimulus, commits, count_clears=()):
    """Run the root domain of cpe_top over every edge of the stimulus.

    commits maps the quarter edge at which a configuration is applied to that Config.
    count_clears lists (edge, lane) for slip-count snapshots that clear the count.
    Line t of dec, fec and fec_valid is the output in cycle t, after edge t.
    """
    n = len(stimulus)
    commits = dict(commits)
    clear_requests = {}
    for edge, lane in count_clears:
        clear_requests.setdefault(edge, []).append(lane)

    # RESETS AND ROOT COUNTER
    top_reset = [t < 2 or stimulus.rst_n[t - 2] == 0 for t in range(n)]
    lane_reset = [t < 3 or stimulus.rst_n[t - 3] == 0 for t in range(n)]
    sync_phase = []
    count = 0
    for t in range(n):
        count = 0 if top_reset[t] else (count + 1) % 4
        sync_phase.append(count)
    quarter = [not top_reset[t] and sync_phase[t] == 0 for t in range(n)]
    for edge in clear_requests:
        if edge >= n or not quarter[edge]:
            raise ValueError(f"slip-count snapshot at edge {edge} is not a quarter edge")
    next_quarter = [None] * (n + 1)
    for t in range(n - 1, -1, -1):
        next_quarter[t] = t if quarter[t] else next_quarter[t + 1]

    # CONFIGURATION AND LANE CLEARS
    active = []
    clears = [[False] * n for _ in range(LANES)]
    current = RESET_CONFIG
    for t in range(n):
        if top_reset[t]:
            current = RESET_CONFIG
        elif t in commits:
            if not quarter[t]:
                raise ValueError(f"commit at edge {t} is not a quarter edge")
            new = commits[t]
            for lane in range(LANES):
                if new.assigned(lane) != current.assigned(lane):
                    for edge in range(t + 1, min(t + 5, n)):
                        clears[lane][edge] = True
            current = new
        active.append(current)
    for edge in commits:
        if edge >= n or top_reset[edge]:
            raise ValueError(f"commit at edge {edge} falls in reset or after the run")

    lane_off = [_Span([lane_reset[t] or clears[lane][t] for t in range(n)]) for lane in range(LANES)]
    corrector_off = [_Span([top_reset[t] or clears[lane][t] for t in range(n)]) for lane in range(LANES)]

    def taken(lane, t):
        return t >= 1 and not lane_off[lane].flags[t] and active[t - 1].assigned(lane)

    def word_in(lane, t):
        return taken(lane, t) and bool(stimulus.valid[t] >> lane & 1)

    result = Result(dec=[[0] * LANES for _ in range(n)], fec=[[None] * LANES for _ in range(n)],
                    fec_valid=[0] * n, soft_valid=[0] * n, sync_phase=sync_phase,
                    top_reset=top_reset)

    # LANE ESTIMATORS
    pairs = [dict() for _ in range(LANES)]
    for lane in range(LANES):
        unwrapped = None
        first = {}
        for edge in range(n):
            if lane_off[lane].flags[edge]:
                unwrapped = None
                continue
            start = edge - UNWRAP_DELAY
            if start < 1 or sync_phase[start] not in (2, 0) or start + 1 >= n:
                continue
            valid = (sync_phase[start + 1] == sync_phase[start] + 1 and word_in(lane, start)
                     and word_in(lane, start + 1) and not lane_off[lane].any(start, edge))
            if valid:
                estimate = block_phase(*block_sum(stimulus.symbols[start][lane],
                                                  stimulus.symbols[start + 1][lane]))
                if unwrapped is None:
                    unwrapped = seed_phase(*stimulus.tone[start][lane], estimate)
                else:
                    unwrapped = unwrap_phase(unwrapped, estimate)
            if sync_phase[start] == 2:
                first[start] = unwrapped if valid else None
            elif start - 2 in first:
                origin = start - 2
                u0 = first.pop(origin)
                complete = (u0 is not None and valid and sync_phase[origin] == 2
                            and not lane_off[lane].any(origin, origin + ESTIMATE_HOLD))
                pairs[lane][origin] = _Pair(u0 if u0 is not None else 0,
                                            unwrapped if valid else 0, complete)
        for origin, pair in pairs[lane].items():
            result.estimates[(lane, origin)] = (pair.u0, pair.u1, pair.valid)

    def pair_of(lane, t):
        return pairs[lane].get(t - (sync_phase[t] - 2) % 4)

    def word_valid(lane, t):
        pair = pair_of(lane, t)
        return pair is not None and pair.valid and word_in(lane, t)

    # PILOTS REACHING THE DETECTOR
    judge_at = {}
    for lane in range(LANES):
        for t in range(1, n):
            if not (stimulus.pilot[t] >> lane & 1) or not word_valid(lane, t):
                continue
            if t + JUDGE_DELAY >= n or lane_off[lane].any(t, t + DEC_DELAY):
                continue
            edge = next_quarter[t + JUDGE_DELAY]
            if edge is None or corrector_off[lane].any(t + DEC_DELAY, edge - 1):
                continue
            slot = judge_at.setdefault(edge, {})
            if lane in slot:
                raise ValueError(f"lane {lane}: pilots at {slot[lane]} and {t} meet at edge {edge}")
            slot[lane] = t

    # TRACKER, DETECTOR AND QUARTER COUNT
    phase_after = {}
    decision_in = []
    tracker = captured = previous = decision = slip_count = slip_seen = None
    quarter_count = 0

    def reset_top():
        nonlocal tracker, captured, previous, decision, slip_count, slip_seen, quarter_count
        tracker = Tracker()
        captured = [None] * LANES
        previous = [0] * LANES
        decision = [0] * LANES
        slip_count = [0] * LANES
        slip_seen = [False] * LANES
        quarter_count = 0

    reset_top()
    for t in range(n):
        if top_reset[t]:
            reset_top()
            decision_in.append(tuple(decision))
            continue
        if not quarter[t]:
            decision_in.append(tuple(decision))
            continue

        config = active[t - 1]
        settled = [tracker.settled(config, lane) for lane in range(LANES)]
        tag_before = list(tracker.tag)
        seeds, idle = tracker.update(config, captured, decision)
        result.seeds.extend((t, lane, group, kind) for lane, group, kind in seeds)
        result.notes.extend(f"edge {t}: lane {lane} settling without a valid pair" for lane in idle)

        # detector; a slip is counted at the quarter edge after its decision
        for lane in range(LANES):
            if slip_seen[lane]:
                slip_count[lane] = (slip_count[lane] + 1) % (1 << COUNT_BITS)
        slip_seen = [False] * LANES
        judged = judge_at.get(t, {})
        for lane in range(LANES):
            if not settled[lane]:
                previous[lane] = decision[lane] = tag_before[lane]
                continue
            if lane not in judged:
                continue
            word = judged[lane]
            origin = word - (sync_phase[word] - 2) % 4
            phase, word_tag = phase_after[origin + UPDATE_DELAY][lane]
            soft = derotate(stimulus.symbols[word][lane], phase)
            quadrant = (word_tag + pilot_error(soft, config.pilot)) % 4
            result.judged.append((t, lane, word, quadrant))
            if quadrant == previous[lane] and quadrant != decision[lane]:
                result.slips.append((t, lane, decision[lane], quadrant))
                decision[lane] = quadrant
                slip_seen[lane] = True
            previous[lane] = quadrant

        # capture for the next update
        for lane in range(LANES):
            pair = pairs[lane].get(t - CAPTURE_DELAY)
            captured[lane] = (pair.u0, pair.u1) if pair is not None and pair.valid else None

        quarter_count = (quarter_count + 1) % (1 << 16)
        if t in commits:
            new = commits[t]
            for lane in range(LANES):
                moved = config.assigned(lane) and new.group(lane) != config.group(lane)
                if new.assigned(lane) and (not config.assigned(lane) or moved):
                    tracker.pending[lane] = True
                    pair = pairs[lane].get(t - UPDATE_DELAY)
                    if moved and pair is not None and pair.valid:
                        result.notes.append(f"edge {t}: lane {lane} moved with a valid pair in its update")
            result.stamps[t] = quarter_count

        for lane in clear_requests.get(t, ()):
            result.snapshots.append((t, lane, slip_count[lane]))
            slip_count[lane] = 0

        after = active[t]
        phase_after[t] = [(tracker.lane_phase(after, lane), tracker.tag[lane]) for lane in range(LANES)]
        result.tracker.append((t, tuple(tracker.state), tuple(tracker.offset), tuple(tracker.tag),
                               tuple(tracker.settle), tuple(tracker.pending),
                               tuple(phase for phase, _ in phase_after[t])))
        result.detector.append((t, tuple(decision), tuple(previous), tuple(slip_count), quarter_count))
        decision_in.append(tuple(decision))

    # LANE OUTPUTS
    soft_out = [[None] * LANES for _ in range(n)]
    for lane in range(LANES):
        for t in range(1, n - DEC_DELAY):
            if not word_valid(lane, t) or lane_off[lane].any(t, t + DEC_DELAY):
                continue
            origin = t - (sync_phase[t] - 2) % 4
            phase, word_tag = phase_after[origin + UPDATE_DELAY][lane]
            soft = derotate(stimulus.symbols[t][lane], phase)
            result.dec[t + DEC_DELAY][lane] = decisions(soft)
            result.soft_valid[t + DEC_DELAY] |= 1 << lane
            soft_out[t + DEC_DELAY][lane] = (soft, word_tag, bool(stimulus.pilot[t] >> lane & 1))

    # SLIP CORRECTION
    through = FEC_DELAY - DEC_DELAY
    for lane in range(LANES):
        held = None
        for edge in range(n):
            if corrector_off[lane].flags[edge]:
                held = None
                continue
            if edge < through:
                continue
            word = soft_out[edge - through][lane]
            if word is None or corrector_off[lane].any(edge - through, edge):
                continue
            soft, word_tag, is_pilot = word
            if is_pilot:
                held = decision_in[edge - 1][lane]
            # Words ahead of the first pilot after a clear are not rotated.
            turn = 0 if held is None else (held - word_tag) % 4
            result.fec[edge][lane] = rotate(soft, turn)
            result.fec_valid[edge] |= 1 << lane
    return result

