import math

import pytest

import cpe_model as model


# ARITHMETIC
def test_arctangent_table():
    assert model.ATAN_TABLE == (128, 76, 40, 20, 10, 5, 3, 1)


def test_group_scale():
    assert model.GROUP_SCALE == (16384, 8192, 5461, 4096, 3277, 2731, 2341, 2048)


def test_fourth_power():
    # a = 6, b = -3, c = 27, d = -36
    assert model.fourth_power(55, -20) == (-567, -1944)
    assert model.fourth_power(55, 55) == (-5184, 0)
    assert model.fourth_power(-128, 0) == (65536, 0)


def test_block_sum_fits_24_bits():
    word = (-128, -128) * 8
    total_re, total_im = model.block_sum(word, word)
    assert (total_re, total_im) == (-16 * 512 ** 2, 0)
    assert -(1 << 23) <= total_re < (1 << 23)


def test_arctangent_by_hand():
    # iterations traced by hand: z ends at 163, (163 + 8) >> 4 = 10
    assert model.atan_index(3, 4) == 10
    assert model.atan_index(-3, 4) == 22
    assert model.atan_index(-3, -4) == 42
    assert model.atan_index(3, -4) == 54
    assert model.atan_index(0, 300) == 16
    assert model.atan_index(-300, 0) == 32
    assert model.atan_index(0, 0) == 0
    assert model.atan_index(100, 0) == 0


def test_arctangent_large_input_is_normalized():
    assert model.atan_index(1 << 22, 1 << 22) == 8
    assert model.atan_index(-(1 << 23), 0) == 32


def test_block_phase_of_rotated_qpsk():
    word = (55, 55) * 8
    assert model.block_phase(*model.block_sum(word, word)) == 0
    angle = 2 * math.pi * 10 / 256
    point = complex(55, 55) * complex(math.cos(angle), math.sin(angle))
    word = (round(point.real), round(point.imag)) * 8
    assert model.block_phase(*model.block_sum(word, word)) in (9, 10, 11)


def test_tone_seed():
    # tone at 90 degrees: t = 64, k = (64 - 5 + 32) >> 6 = 1
    assert model.seed_phase(0, 300, 5) == 69
    # tone at 180 degrees: t = 128, k = (128 + 20 + 32) >> 6 = 2
    assert model.seed_phase(-300, 0, -20) == 108
    assert model.seed_phase(300, 0, -20) == 236


def test_unwrap():
    assert model.unwrap_phase(250, -10) == 246
    assert model.unwrap_phase(60, -31) == 33
    assert model.unwrap_phase(0, 31) == 31


def test_innovation_wrap():
    quarter = 1 << 14
    assert model.wrap_innovation(quarter // 2) == -quarter // 2
    assert model.wrap_innovation(quarter // 2 - 1) == quarter // 2 - 1
    assert model.wrap_innovation(quarter + 5) == 5
    assert model.wrap_innovation(-3 * quarter - 7) == -7


def test_lane_phase_rounds():
    assert model.lane_phase(11 << 8, 0) == 11
    assert model.lane_phase(0x7F80, 0) == 0x80
    assert model.lane_phase(0xFF80, 0) == 0


def test_trig_table():
    assert model.COSINE[0] == 255 and model.SINE[0] == 0
    assert model.SINE[64] == 255 and model.COSINE[64] == 0
    assert model.COSINE[128] == -255
    assert model.COSINE[32] == 181 and model.SINE[32] == 181
    for step in range(model.PHASE_STEPS):
        value = model.PHASE_STEPS * math.cos(2 * math.pi * step / model.PHASE_STEPS)
        assert abs(abs(value - math.floor(value)) - 0.5) > 1e-6


def test_derotation_by_hand():
    # I' = 40 * 181 = 7240 and Q' = -7240: (7240 + 128) >> 8 = 28, (-7112) >> 8 = -28
    word = (40, 0) + (0, 0) * 7
    soft = model.derotate(word, 32)
    assert soft[:2] == (28, -28)
    assert model.decisions(soft) & 3 == 0b10


def test_derotation_saturates():
    word = (127, 127) * 8
    soft = model.derotate(word, 224)
    assert max(soft) == 127


def test_quadrant_error_boundaries():
    assert model.quadrant_error(10, 10) == 0
    assert model.quadrant_error(10, -10) == 0
    assert model.quadrant_error(9, 10) == 1
    assert model.quadrant_error(-10, 10) == 2
    assert model.quadrant_error(-10, -10) == 2
    assert model.quadrant_error(0, -1) == 3
    assert model.quadrant_error(0, 0) == 0


def test_pilot_error_against_known_pilot():
    soft = [0] * 16
    soft[0:2] = [50, -50]       # X pilot, I positive, Q negative
    soft[8:10] = [-50, -50]     # Y pilot, both negative
    pilot = 0b1110
    assert model.pilot_error(tuple(soft), pilot) == 0
    turned = model.rotate(tuple(soft), 3)
    assert model.pilot_error(turned, pilot) == 1


def test_rotation_saturates_negation():
    soft = (-128, 5) + (0, 0) * 7
    assert model.rotate(soft, 1)[:2] == (5, 127)
    assert model.rotate(soft, 2)[:2] == (127, -5)
    assert model.rotate(soft, 3)[:2] == (-5, -128)


def test_lane_map_fields():
    value = model.make_lane_map({0: 3, 5: 7})
    config = model.Config(lane_map=value)
    assert value == 0x00F0000B
    assert config.assigned(0) and config.group(0) == 3
    assert config.assigned(5) and config.group(5) == 7
    assert not config.assigned(1)



# TRACKER
def _tracker(lanes):
    config = model.Config(lane_map=model.make_lane_map(lanes), gain=0x640)
    return model.Tracker(), config


def test_tracker_update_by_hand():
    tracker, config = _tracker({0: 0, 1: 0})
    tracker.state[0] = 0x1000
    tracker.offset[1] = 0x0200
    captured = [(17, 18), (15, 16)] + [None] * 6
    tracker.update(config, captured, [0] * 8)
    # nu0 = 256 + 512 = 768, nu1 = -768 - 512 = -1280, rk = (8192 * 64) >> 7 = 4096
    # x += (-512 * 4096) >> 15 = -64, o0 += 768 >> 7 = 6, o1 += -1280 >> 7 = -10
    assert tracker.state[0] == 0x0FC0
    assert tracker.offset[:2] == [6, 0x01F6]


def test_tracker_one_lane_unit_gain():
    tracker, config = _tracker({0: 0})
    config = model.Config(lane_map=config.lane_map, gain=0x680)
    tracker.update(config, [(10, 12)] + [None] * 7, [0] * 8)
    # rk = 16384, x += ((2560 + 3072) * 16384) >> 15 = 2816, eleven steps
    assert tracker.state[0] == 11 << 8
    assert tracker.lane_phase(config, 0) == 11


def test_tracker_wraps_innovation():
    tracker, config = _tracker({0: 0})
    tracker.state[0] = 0
    # u = 40 steps is 40 * 256 = 10240, past pi/4 (8192), so it wraps to 10240 - 16384
    tracker.update(config, [(40, 40)] + [None] * 7, [0] * 8)
    assert tracker.state[0] == (((-6144 * 2) * 8192) >> 15) % model.STATE_STEPS


def test_tracker_seeding_of_an_empty_group():
    tracker, config = _tracker({2: 1, 5: 1})
    tracker.pending[2] = tracker.pending[5] = True
    captured = [None] * 8
    captured[2] = (0, 100)
    captured[5] = (0, 30)
    seeds, _ = tracker.update(config, captured, [0] * 8)
    assert seeds == [(2, 1, "group"), (5, 1, "lane")]
    assert tracker.state[1] == 100 << 8
    assert tracker.offset[2] == 0 and tracker.settle[2] == 0
    assert tracker.offset[5] == (30 - 100) * 256 % model.STATE_STEPS
    assert tracker.settle[5] == model.SETTLE_UPDATES
    assert not tracker.pending[2] and not tracker.pending[5]


def test_tracker_joins_a_running_group_and_settles():
    tracker, config = _tracker({0: 0, 3: 0})
    tracker.state[0] = 0x4000
    tracker.pending[3] = True
    captured = [(64, 64), None, None, (80, 80)] + [None] * 4
    tracker.update(config, captured, [0] * 8)
    assert tracker.offset[3] == (80 << 8) - 0x4000 and tracker.settle[3] == 16
    for _ in range(16):
        assert not tracker.settled(config, 3)
        tracker.update(config, captured, [0] * 8)
    assert tracker.settled(config, 3)


def test_tracker_slip_step():
    tracker, config = _tracker({0: 0})
    tracker.tag[0] = 1
    tracker.offset[0] = 0x0100
    tracker.update(config, [None] * 8, [3] + [0] * 7)
    assert tracker.tag[0] == 3
    assert tracker.offset[0] == 0x0100 + 2 * (1 << 14)

# SIMULATION
RELEASE = 16


def _constant_stimulus(cycles, lanes, phase_steps=20, valid_from=40):
    angle = 2 * math.pi * phase_steps / 256
    rotation = complex(math.cos(angle), math.sin(angle))
    symbols, tone = [], []
    rst_n, valid, pilot = [], [], []
    for t in range(cycles):
        point = complex(50, -50) * rotation
        value = (round(point.real), round(point.imag))
        symbols.append([value * 8] * model.LANES)
        tone.append([(round(300 * rotation.real), round(300 * rotation.imag))] * model.LANES)
        rst_n.append(0 if t < RELEASE else 1)
        valid.append(lanes if t >= valid_from else 0)
        pilot.append(0)
    return model.Stimulus(rst_n, valid, pilot, symbols, tone)


def test_reset_timing_and_root_counter():
    stimulus = _constant_stimulus(60, 0)
    result = model.simulate(stimulus, {})
    assert result.top_reset[RELEASE + 1] and not result.top_reset[RELEASE + 2]
    assert result.sync_phase[RELEASE + 1] == 0
    assert result.sync_phase[RELEASE + 3] == 2


def test_latency_and_derotation_of_one_lane():
    stimulus = _constant_stimulus(200, 0b1)
    config = model.Config(lane_map=model.make_lane_map({0: 0}), gain=0x680)
    result = model.simulate(stimulus, {RELEASE + 5: config})
    first = next(t for t in range(200) if result.dec[t][0])
    # first pair starts at the first edge with s = 2 at or after the traffic start
    origin = next(t for t in range(40, 60) if result.sync_phase[t] == 2)
    assert first == origin + 28
    assert result.fec_valid[origin + 49] == 0
    assert result.fec_valid[origin + 50] == 1
    # truncation to five bits biases the estimate of this constant symbol from 20 to 17 steps
    assert result.estimates[(0, origin)] == (17, 17, True)
    assert result.tracker[-1][1][0] == 17 << model.FRAC_BITS
    soft = result.fec[origin + 50][0]
    assert soft == model.derotate(stimulus.symbols[origin][0], 17)
    assert all(abs(soft[2 * k] - 50) <= 5 and abs(soft[2 * k + 1] + 50) <= 5 for k in range(8))
    assert result.dec[first][0] == 0xAAAA
    assert [seed[1:] for seed in result.seeds] == [(0, 0, "group")]


def test_commit_must_land_on_quarter_edge():
    stimulus = _constant_stimulus(60, 0)
    with pytest.raises(ValueError):
        model.simulate(stimulus, {RELEASE + 6: model.Config()})


def test_unassign_clears_outputs():
    stimulus = _constant_stimulus(300, 0b1)
    config = model.Config(lane_map=model.make_lane_map({0: 0}))
    edge = RELEASE + 1 + 4 * 40
    result = model.simulate(stimulus, {RELEASE + 5: config, edge: model.Config()})
    assert result.dec[edge][0] != 0
    assert all(result.dec[t][0] == 0 for t in range(edge + 1, 300))
    assert all(result.fec_valid[t] == 0 for t in range(edge + 1, 300))
    assert result.fec_valid[edge] == 1


def _slip_stimulus(cycles, jump, pilots=None):
    """One lane, phase 0 without noise, pilots every 16 cycles from 40, a quarter turn at jump."""
    if pilots is None:
        pilots = {t for t in range(40, cycles) if t % 16 == 8}
    signs = [((k * 7 + t * 13) % 3 == 0, (k * 5 + t * 11) % 4 == 1) for t in range(cycles)
             for k in range(8)]
    symbols, tone, rst_n, valid, pilot = [], [], [], [], []
    sent = []
    for t in range(cycles):
        word = []
        truth = []
        for k in range(8):
            negative_i, negative_q = signs[8 * t + k]
            is_pilot = t in pilots and k in (0, 4)
            i = 50 if is_pilot or not negative_i else -50
            q = 50 if is_pilot or not negative_q else -50
            truth.extend((i, q))
            if t >= jump:
                i, q = -q, i
            word.extend((i, q))
        symbols.append([tuple(word)] + [(0,) * 16] * 7)
        sent.append(truth)
        tone.append([(300, 0) if t < jump else (0, 300)] + [(0, 0)] * 7)
        rst_n.append(0 if t < RELEASE else 1)
        valid.append(1 if t >= 40 else 0)
        pilot.append(1 if t in pilots else 0)
    return model.Stimulus(rst_n, valid, pilot, symbols, tone), sent


def test_slip_detection_and_correction_timing():
    stimulus, sent = _slip_stimulus(260, 100)
    config = model.Config(lane_map=model.make_lane_map({0: 0}))
    result = model.simulate(stimulus, {RELEASE + 5: config})
    # pilot 104 is judged at 137 (first quarter edge from 134), pilot 120 confirms at 153
    assert [(edge, lane, new) for edge, lane, _, new in result.slips] == [(153, 0, 1)]
    assert result.detector[-1][3][0] == 1
    # the tracker takes the slip step at 157, so pairs from 135 carry tag 1
    tags = {edge: tag for edge, _, _, tag, *_ in result.tracker}
    assert tags[153][0] == 0 and tags[157][0] == 1
    wrong = [t for t in range(60, 210)
             if any((value < 0) != (truth < 0) for value, truth in zip(result.fec[t + 50][0], sent[t]))]
    # only the words between the jump and the next pilot keep the old decision
    assert wrong == [100, 101, 102, 103]
    wrong_dec = [t for t in range(60, 230) if result.dec[t + 28][0] != model.decisions(sent[t])]
    assert wrong_dec == list(range(100, 135))


# VECTOR FORMATS
def test_vector_rows():
    import numpy as np

    import gen_cases

    symbols = np.zeros((1, model.LANES, 16), dtype=np.int64)
    symbols[0, 0, 0:2] = (1, -1)
    symbols[0, 7, 15] = -128
    row = gen_cases.symbol_rows(symbols)[0]
    assert len(row) == 256 and row[-4:] == "ff01" and row[:2] == "80"
    tone = np.zeros((1, model.LANES, 2), dtype=np.int64)
    tone[0, 1] = (-1, 2)
    assert int(gen_cases.tone_rows(tone)[0], 16) == (0x3FF | 2 << 10) << 20
    result = model.Result(dec=[[0] * 7 + [0x8001]], fec=[[None] * 7 + [(-1,) + (0,) * 15]],
                          fec_valid=[0x80], soft_valid=[0x80], sync_phase=[0], top_reset=[False])
    assert gen_cases.dec_rows(result)[0] == "8001" + "0" * 28
    fec = gen_cases.fec_rows(result)[0]
    # lane 7 is the top word, so its symbol 0 I ends the first 32 digits after fec_valid
    assert len(fec) == 258 and fec[:2] == "80" and fec[2:] == "0" * 30 + "ff" + "0" * 224


def test_command_rows():
    import gen_cases

    commands = gen_cases.Commands()
    commands.write(gen_cases.CTRL, 1, error=True)
    commands.read(gen_cases.STATUS, 2, 2)
    commands.write(gen_cases.GAIN, 5, error=True, size=gen_cases.BYTE)
    commands.read(gen_cases.ID, error=True, size=gen_cases.HALFWORD)
    assert commands.text() == ["00000101000000040000000100000000",
                               "00000002000000080000000200000002",
                               "00001101000000140000000500000000",
                               "00001302000000000000000000000000",
                               "0" * 32]


def test_cut_rows():
    import gen_cases

    commands = gen_cases.Commands()
    commands.wait(1000)
    abandoned = commands.slip_read(4, abandoned=True)
    commands.cut(2, 1)
    commands.slip_read(2)
    assert commands.text()[1:] == ["00000002000000300000000000000000",
                                   "00000008000000010000000200000000",
                                   "000000020000002800000000ffffffff",
                                   "0" * 32]
    assert abandoned.abandoned and abandoned.line[3] == 0

    # the cut charges its delay and its low edge, and each read its snapshot
    fabric, snapshot = gen_cases.FABRIC_CYCLE, gen_cases.fabric_cycles(4, 3 * gen_cases.QUARTER)
    assert commands.latest == 1000 + fabric + snapshot + 3 * fabric + snapshot

    with pytest.raises(ValueError):
        commands.cut(2, 0)
    waited = gen_cases.Commands()
    waited.wait(10)
    with pytest.raises(ValueError):
        waited.cut(0, 1)


def test_seed_tone_next_to_a_quadrant_boundary():
    import numpy as np

    import gen_cases

    rng = np.random.default_rng(1)
    for estimate in (-32, -7, 0, 18, 31):
        for quadrant in range(4):
            for side in (-1, 1):
                index = gen_cases.seed_index(estimate, quadrant, side)
                inside = model.seed_phase(*gen_cases.tone_vector(rng, index), estimate)
                across = model.seed_phase(*gen_cases.tone_vector(rng, (index + side) % 64), estimate)
                assert inside == (estimate + 64 * quadrant) % 256
                assert across == (estimate + 64 * (quadrant + side)) % 256


def test_clipped_seed_tone():
    import numpy as np

    import gen_cases

    rng = np.random.default_rng(2)
    tone_i = gen_cases.tone_vector(rng, 29, "i")
    tone_q = gen_cases.tone_vector(rng, 51, "q")
    assert tone_i[0] == -512 and model.atan_index(*tone_i) == 29
    assert tone_q[1] == -512 and model.atan_index(*tone_q) == 51
    assert gen_cases.tone_vector(rng, 10, "i") is None
    assert gen_cases.shrink_side(29, "i") == -1 and gen_cases.shrink_side(51, "q") == 1
    assert gen_cases.shrink_side(5, "q") == -1 and gen_cases.shrink_side(5, "i") == 1
    assert abs(gen_cases.tone_vector(rng, 5, large="i")[0]) >= 256


def test_decision_sampled_when_the_pilot_word_is_rotated():
    # pilot 103 shows the slip, pilot 121 confirms it at edge 153 = 103 + 50, one cycle after
    # word 103 is rotated, so the whole interval 103 to 120 keeps the old decision
    pilots = {40, 56, 72, 88, 103, 121, 137, 153, 169, 185, 201}
    stimulus, sent = _slip_stimulus(260, 100, pilots)
    config = model.Config(lane_map=model.make_lane_map({0: 0}))
    result = model.simulate(stimulus, {RELEASE + 5: config})
    assert [(edge, new) for edge, _, _, new in result.slips] == [(153, 1)]
    wrong = [t for t in range(60, 210)
             if any((value < 0) != (truth < 0) for value, truth in zip(result.fec[t + 50][0], sent[t]))]
    assert wrong == list(range(100, 121))


def test_update_uses_the_pair_taken_22_cycles_before():
    # the carrier turns 2 steps a cycle, so neighbouring pairs differ by 8 steps
    cycles = 160
    symbols, tone = [], []
    for t in range(cycles):
        angle = 2 * math.pi * 2 * t / 256
        rotation = complex(math.cos(angle), math.sin(angle))
        point = complex(50, 50) * rotation
        symbols.append([(round(point.real), round(point.imag)) * 8] * model.LANES)
        tone.append([(round(300 * rotation.real), round(300 * rotation.imag))] * model.LANES)
    stimulus = model.Stimulus([0 if t < RELEASE else 1 for t in range(cycles)],
                              [1 if t >= 40 else 0 for t in range(cycles)], [0] * cycles, symbols, tone)
    config = model.Config(lane_map=model.make_lane_map({0: 0}), gain=0x680)
    result = model.simulate(stimulus, {RELEASE + 5: config})
    checked = 0
    for edge, state, offset, *_ in result.tracker:
        u0, u1, valid = result.estimates.get((0, edge - 22), (0, 0, False))
        if valid and edge > 80:
            # with unit gain one lane's state lands on the mean of its pair, less its offset
            spread = (u1 - u0 + 128) % 256 - 128
            middle = (u0 * 256 + spread * 128 - offset[0]) % model.STATE_STEPS
            assert abs((state[0] - middle + 0x8000) % 0x10000 - 0x8000) <= 256
            checked += 1
    assert checked > 10
