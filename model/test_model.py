# ==========================================================================
# test_model.py  Self-checks of the reference model
# ==========================================================================

import cmath
import math
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import ddc_model as model
import gen_cases


# ------------------------------------------------------------------------
# Arithmetic units
# ------------------------------------------------------------------------

def test_sine_table():
    assert len(model.SINE_TABLE) == 256
    assert model.SINE_TABLE[0] == 2
    assert model.SINE_TABLE[1] == 5
    assert model.SINE_TABLE[127] == 360
    assert model.SINE_TABLE[255] == 511
    assert all(a <= b for a, b in zip(model.SINE_TABLE, model.SINE_TABLE[1:]))
    assert model.sin_cos(0x00000000) == (2, 511)
    assert model.sin_cos(0x40000000) == (511, -2)
    assert model.sin_cos(0x80000000) == (-2, -511)
    assert model.sin_cos(0xC0000000) == (-511, 2)


def test_iq_correction_by_hand():
    assert model.iq_correct(3, -2, 100, -50) == (49, -32)
    assert model.iq_correct(-8, 7, 0, 0) == (-128, 112)
    assert model.iq_correct(7, 7, 2047, 2047) == (112 + 56, 112)


def test_mixer_by_hand():
    # cos = 511, sin = 2 at phase 0
    assert model.mix(100, 0, 0) == ((100 * 511 + 8) >> 4, (-200 + 8) >> 4)
    assert model.mix(16, 16, 0x40000000) == ((16 * -2 + 16 * 511 + 8) >> 4, (16 * -2 - 16 * 511 + 8) >> 4)


def test_cic_dc_gain():
    constant = [1] * 8 * 16
    s3 = model.cic_stage(model.cic_stage(model.cic_stage(constant)))
    assert s3[5:] == [4096] * (len(s3) - 5)
    z = model.cic([512] * 8 * 16)
    assert z[5:] == [4096] * (len(z) - 5)


def test_cic_matches_direct_form():
    # three decimating stages equal ((1 - z^-8) / (1 - z^-1))^4 sampled every eighth input
    composite = [1]
    for _ in range(4):
        composite = [sum(composite[j - k] for k in range(8) if 0 <= j - k < len(composite))
                     for j in range(len(composite) + 7)]
    assert sum(composite) == 4096
    rail = [((n * 7919) % 61) - 30 for n in range(8 * 12)]
    s3 = model.cic_stage(model.cic_stage(model.cic_stage(rail)))
    for t in range(4, 12):
        assert s3[t] == sum(h * rail[8 * t + 7 - j] for j, h in enumerate(composite))


def test_cic_impulse_spans_four_vectors():
    rail = [0] * 8 * 10
    rail[8 * 4 + 3] = 512
    z = model.cic(rail)
    touched = [t for t, value in enumerate(z) if value]
    assert touched and min(touched) >= 4 and max(touched) <= 7


def test_halfband_symmetric_response():
    coefs = gen_cases.halfband_coefs()
    assert 2 * sum(coefs) == 1 << 14
    length = 60
    centre = 30
    response = []
    for position in range(centre - 11, centre + 12):
        z = [0] * length
        z[position] = 1 << 16
        response.append(model.halfband_output(z, centre, coefs))
    assert response == response[::-1]
    assert response[11] == (((1 << 14) << 16) + (1 << 16)) >> 17
    assert all(response[11 + d] == 0 for d in (2, 4, 6, 8, 10))
    assert model.halfband_output([1000] * length, centre, coefs) == 250


def test_halfband_stopband():
    coefs = gen_cases.halfband_coefs()
    taps = [0.0] * 23
    taps[11] = 0.5
    for index, coef in enumerate(coefs):
        taps[11 - (2 * index + 1)] = taps[11 + (2 * index + 1)] = coef / 32768
    def gain(frequency):
        return abs(sum(t * cmath.exp(-2j * math.pi * frequency * n) for n, t in enumerate(taps)))

    assert all(gain(f) > 0.99 for f in (0.0, 0.05, 0.1))
    assert all(gain(f) < 0.002 for f in (0.35, 0.4, 0.45, 0.5))


def test_channel_filter_by_hand():
    bank = {}
    for t, tap in enumerate([1, 2, 3, 4, 5, 6]):
        bank[(t // 2, t % 2)] = tap
    taps = model.tap_list(bank, 1)
    assert taps == [1, 2, 3, 4, 5, 6]
    x = [10, 20, 30, 40, 50, 60, 70]
    assert model.channel_output(x, 0, 1, taps, 2) == (140, 560)
    assert model.channel_output(x, 1, 1, taps, 2) == (193, 770)
    assert model.channel_output(x, 1, 1, taps, 0) == (770, 770)
    assert model.channel_output([32767] * 7, 0, 1, [32767] * 6, 0)[0] == 32767


def test_channel_tap_layout():
    bank = {(lane, word): 100 * lane + word for lane in range(3) for word in range(8)}
    taps = model.tap_list(bank, 4)
    assert taps[0] == 0 and taps[7] == 7 and taps[8] == 100 and taps[23] == 207
    assert model.tap_list({}, 1) is None


def test_dc_loop_by_hand():
    out, estimate = model.dc_step(0, 1000, 1)
    assert (out, estimate) == (1000, 1000 << 15)
    out, estimate = model.dc_step(estimate, 1000, 1)
    assert (out, estimate) == (500, 3 * (1000 << 14))
    out, held = model.dc_step(estimate, -1000, 0)
    assert held == estimate and out == -1750
    assert model.dc_step(0x8000, 0, 0) == (-1, 0x8000)
    assert model.dc_step(0x7FFF, 0, 0) == (0, 0x7FFF)
    assert model.dc_step(0, 32767, 4)[1] == (32767 << 16) >> 4


def test_vector_packing():
    lanes = [(-8, 7), (7, -8), (0, 0), (-1, 1), (3, -3), (5, 2), (-4, -6), (1, -1)]
    word = model.pack_vector(lanes)
    assert model.unpack_vector(word) == lanes
    assert model.pack_vector([(1, 0)] + [(0, 0)] * 7) == 0x01
    assert model.pack_vector([(0, -1)] + [(0, 0)] * 7) == 0xF0


# ------------------------------------------------------------------------
# Data path
# ------------------------------------------------------------------------

def simple_segment(length, tones, freq, decim=1, shift=13, iq_step=0, mismatch=0j, dc_step=0, noise=0.3):
    vectors = gen_cases.modulator_stream(length, tones, freq, seed=5, mismatch=mismatch, noise=noise)
    registers = gen_cases.config(gen_cases.freq_word(freq), decim, shift, dc_step=dc_step,
                                 iq_step=iq_step)
    taps = gen_cases.channel_taps(decim)
    commit = model.Commit(100, 0, model.Config(registers), True, taps)
    return model.run_segment(vectors, [commit], length - 1, length - 200)


def test_tone_lands_at_output_frequency():
    offset = 0.1 / 16
    result = simple_segment(3000, [(gen_cases.CHANNEL + offset, 3.0, 0.0)], gen_cases.CHANNEL)
    samples = [complex(o.i, o.q) for o in result.outputs[20:]]
    rotation = sum(b * a.conjugate() for a, b in zip(samples, samples[1:]))
    assert abs(cmath.phase(rotation) / (2 * math.pi) - 0.1) < 0.005
    assert 1000 < sum(abs(s) for s in samples) / len(samples) < 20000


def test_no_output_without_swap():
    vectors = gen_cases.modulator_stream(800, [(gen_cases.CHANNEL, 3.0, 0.0)], gen_cases.CHANNEL, seed=1)
    registers = gen_cases.config(gen_cases.freq_word(gen_cases.CHANNEL), 1, 13)
    retune = model.Commit(50, 0, model.Config(registers), False, None)
    assert model.run_segment(vectors, [retune], 799, 600).outputs == []
    swap = model.Commit(300, 0, model.Config(registers), True, gen_cases.channel_taps(1))
    outputs = model.run_segment(vectors, [retune, swap], 799, 600).outputs
    assert outputs and outputs[0].last_vector == 300 + 12 + 24


def test_image_correction_converges():
    mismatch = complex(0.06, 0.04)
    tones = [(-(gen_cases.CHANNEL + 0.002), 5.0, 0.2)]
    result = simple_segment(20 * 1024, tones, gen_cases.CHANNEL, decim=2, shift=12, iq_step=2,
                            mismatch=mismatch, noise=0.05)
    target = (-mismatch.real * 8192, -mismatch.imag * 8192)
    final = result.weights[20]
    assert abs(final[0] - target[0]) < 0.15 * abs(target[0])
    assert abs(final[1] - target[1]) < 0.15 * abs(target[1]) + 40
    early = [abs(complex(o.i, o.q)) for o in result.outputs if o.last_vector < 2048]
    late = [abs(complex(o.i, o.q)) for o in result.outputs if o.last_vector > 15 * 1024]
    assert sum(late) / len(late) < 0.15 * sum(early) / len(early)


def test_weights_hold_without_step():
    result = simple_segment(6 * 1024, [(gen_cases.CHANNEL, 5.0, 0.0)], gen_cases.CHANNEL,
                            mismatch=complex(0.1, 0))
    assert all(weight == (0, 0) for weight in result.weights)


def test_old_outputs_end_at_commit():
    vectors = gen_cases.modulator_stream(1200, [(gen_cases.CHANNEL, 3.0, 0.0)], gen_cases.CHANNEL, seed=2)
    registers = gen_cases.config(gen_cases.freq_word(gen_cases.CHANNEL), 2, 13)
    taps = gen_cases.channel_taps(2)
    first = model.Commit(10, 0, model.Config(registers), True, taps)
    second = model.Commit(501, 0, model.Config(registers), True, taps)
    outputs = model.run_segment(vectors, [first, second], 1199, 1000).outputs
    old = [o for o in outputs if o.config_index == 0]
    assert old[-1].last_vector <= 500 and old[-1].last_vector + 2 * 2 > 500
    assert all(o.flag == 1 for o in old)
    assert [o for o in outputs if o.config_index == 1][0].last_vector == 501 + 24 + 24


# ------------------------------------------------------------------------
# Register ring
# ------------------------------------------------------------------------

def started_case(length=3000):
    case = model.Case("check", length)
    gen_cases.begin(case)
    return case


def test_ring_answers():
    case = started_case()
    assert case.responses[0] == 0x0C00DDC3
    assert case.write(model.ADDR_DECIM, 0xFFFF) == model.WRITE_ACCEPTED
    assert case.read(model.ADDR_DECIM) == 0x001F
    assert case.write(0x005, 1) == model.WRITE_ERROR
    assert case.write(model.ADDR_ARM, 2) == model.WRITE_ERROR
    assert case.read(0x3FF) == 0
    assert case.raw(0x30100000 | 0x1234) == 0x20101234
    assert case.raw(0x5C001111) == 0x5C001111
    assert case.read(model.ADDR_FREQ_LO) == 0
    assert case.responses[-8:] == [0x08130001, 0x0C13001F, 0x08050002, 0x08020002, 0x0FFF0000,
                                   0x20101234, 0x5C001111, 0x0C100000]


def test_coefficient_address_and_readback():
    case = started_case()
    case.write(model.ADDR_COEF_ADDR, 0x0FF)
    case.write(model.ADDR_COEF_DATA, 0xAAAA)
    case.write(model.ADDR_COEF_DATA, 0x5555)
    assert case.read(model.ADDR_COEF_ADDR) == 0x101
    assert case.write(model.ADDR_RB_ADDR, 0x100) == model.WRITE_ACCEPTED
    assert case.write(model.ADDR_RB_ADDR, 0x0FF) == model.WRITE_REFUSED
    case.poll(model.ADDR_STATUS, 0x08, 0x08)
    assert case.read(model.ADDR_RB_DATA) == 0x5555


def test_arm_rules():
    case = started_case(4000)
    taps = gen_cases.channel_taps(1)
    gen_cases.load(case, gen_cases.config(gen_cases.freq_word(0.07), 1, 13), taps, 1)
    a = gen_cases.hop(case, swap=True, offset=5, extra=((6, 1),))
    assert case.write(model.ADDR_COEF_DATA, 1) == model.WRITE_REFUSED
    case.advance(model.adc_time(a + 40))
    assert len(case.commits) == 0 and case.adc_ignored == 1
    case2 = started_case(4000)
    gen_cases.load(case2, gen_cases.config(gen_cases.freq_word(0.07), 1, 13), taps, 1)
    a = gen_cases.hop(case2, swap=True, offset=6)
    case2.advance(model.adc_time(a + 40))
    assert len(case2.commits) == 1 and case2.commits[0].edge == a + 7 and case2.adc_ignored == 0


def test_alternatives():
    first = [(1, 1, 1), (1, 2, 2), (1, 9, 9), (1, 5, 5)]
    second = [(1, 1, 1), (1, 2, 2), (1, 8, 8), (2, 7, 7), (1, 5, 5)]
    assert model.alternatives(first, second) == [(1, 1, 1), (1, 2, 2), (3, 1, 2), (1, 9, 9),
                                                 (1, 8, 8), (2, 7, 7), (1, 5, 5)]


# ------------------------------------------------------------------------
# Runner without pytest
# ------------------------------------------------------------------------

def main():
    failures = 0
    checks = [(name, item) for name, item in sorted(globals().items()) if name.startswith("test_")]
    for name, check in checks:
        try:
            check()
            print("PASS  %s" % name)
        except Exception as error:
            failures += 1
            print("FAIL  %s: %s %s" % (name, type(error).__name__, error))
    print("%d of %d checks failed" % (failures, len(checks)))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
