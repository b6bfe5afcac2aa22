#!/usr/bin/env python3
import math
import random
import sys

import gen_cases
import mlc_model as model

ANGLE_LSB = math.pi / 32768
ROTATION_AMPLITUDE = model.ROTATION_START * 1.6467602

# Fourteen iterations leave up to atan(2^-13) of residual angle, and the rounded angle
# table adds the sum of its rounding errors, so the phase can be off by about 3.95 LSB.
ANGLE_BOUND = (math.atan(2 ** -13) / ANGLE_LSB
               + sum(abs(angle - math.atan(2 ** -i) / ANGLE_LSB)
                     for i, angle in enumerate(model.ANGLES)))

# At full scale one angle LSB moves cos or sin by 3.14 LSB, and the truncating shifts
# add less than one more.
ROTATION_BOUND = ROTATION_AMPLITUDE * ANGLE_LSB * ANGLE_BOUND + 1


def angle_error(phase, reference):
    return (phase - reference + 32768) % 65536 - 32768


# CORDIC

def check_vector_phase():
    rng = random.Random(11)
    worst = 0.0
    for _ in range(20000):
        magnitude = rng.uniform(2 ** 15, 2 ** 19)
        angle = rng.uniform(-math.pi, math.pi)
        x = model.saturate(round(magnitude * math.cos(angle)), 20)
        y = model.saturate(round(magnitude * math.sin(angle)), 20)
        reference = math.atan2(y, x) / ANGLE_LSB
        worst = max(worst, abs(angle_error(model.cordic_vector(x, y), reference)))
    assert worst <= ANGLE_BOUND, f"phase error {worst:.2f} LSB, bound {ANGLE_BOUND:.2f}"
    return f"worst {worst:.2f} LSB, bound {ANGLE_BOUND:.2f}"


def check_rotate_cos_sin():
    worst = 0.0
    for theta in range(-32768, 32768):
        cs, sn = model.cordic_rotate(theta)
        angle = theta * ANGLE_LSB
        worst = max(worst,
                    abs(cs - ROTATION_AMPLITUDE * math.cos(angle)),
                    abs(sn - ROTATION_AMPLITUDE * math.sin(angle)))
    assert worst <= ROTATION_BOUND, f"cos/sin error {worst:.2f} LSB, bound {ROTATION_BOUND:.2f}"
    return f"all 65536 angles, worst {worst:.2f} LSB, bound {ROTATION_BOUND:.2f}"


# KNOWN PIXELS

def check_zero_pixel():
    for config in gen_cases.configs():
        coeff = model.effective_basis(config)
        for offset in (config.offset_a, config.offset_b):
            pixel = model.lane_pixel([0] * 8, [0] * 8, coeff, offset)
            assert pixel.z_i == [0] * 8 and pixel.z_q == [0] * 8, "zero input gives nonzero output"
            assert pixel.phase == sum(model.ANGLES), f"phase of zero is {pixel.phase}"
    return "zero in, zero out under c0..c5, phase 18181"


def check_constant_pixel():
    # Worked by hand with the reset basis: 8 * 11585 * 1000 = 92680000, rounded >> 15 gives
    # 2828, and 1000 * 32768 - 11585 * 2828 = 5620 rounds to 0, so the constant is removed.
    config = model.reset_config()
    pixel = model.lane_pixel([1000] * 8, [0] * 8, model.effective_basis(config), config.offset_b)
    assert pixel.proj_i == [2828, 0, 0], f"projection {pixel.proj_i}"
    assert pixel.y_i == [0] * 8, f"residual {pixel.y_i}"
    assert pixel.z_i == [0] * 8 and pixel.z_q == [0] * 8, "output not zero"
    assert model.merge(32767, 32767) == 32767 and model.merge(-32768, -32768) == -32768
    return "constant 1000 removed (projection 2828, residual 0)"


# BANK MAPPING

def check_firing_partitions():
    for firing in range(model.FIRINGS):
        for gate in range(model.GATES):
            counts = [512 * firing + 4 * gate + receive for receive in range(4)]
            partitions = {model.sample_location(count)[0] for count in counts}
            assert len(partitions) == 4, f"firing {firing} gate {gate} uses {partitions}"
    return "16 firings x 128 gates"


def check_pixel_srams():
    words = {}
    for count in range(model.GROUP_SAMPLES):
        location = model.sample_location(count)
        words.setdefault(location[:3], []).append(location[3])
    assert sorted(len(halves) for halves in words.values()) == [2] * 4096, "words not filled in pairs"
    assert all(sorted(halves) == [0, 1] for halves in words.values()), "gate pair split"

    for transmit in range(2):
        for receive in range(4):
            for gate in range(model.GATES):
                srams = set()
                for pulse in range(model.PULSES):
                    count = model.sample_count(transmit, pulse, gate, receive)
                    srams.add(model.sample_location(count)[:2])
                assert len(srams) == 8, f"line {4 * transmit + receive} gate {gate} uses {srams}"
    return "8 lines x 128 gates, 4096 words each filled by one gate pair"


def check_lane_reads():
    for line_pair in range(2):
        for pulse in range(model.PULSES):
            used = set()
            for lane in range(4):
                line = model.lane_line(lane, line_pair)
                count = model.sample_count(line // 4, pulse, 0, line % 4)
                stored = model.sample_location(count)
                assert stored[:2] == (model.read_partition(lane, line_pair, pulse), pulse >> 2), \
                    f"lane {lane} s {line_pair} p {pulse} reads the wrong partition"
                used.add(stored[0])
            assert len(used) == 4, f"lanes collide at s {line_pair} p {pulse}"
    return "4 lanes x 2 line pairs x 8 pulses"


# EAST ORDER

def check_east_order():
    order = model.east_order()
    for q in range(64):
        for s in range(2):
            for gi in range(2):
                for li in range(2):
                    for p in range(8):
                        index = (((q * 2 + s) * 2 + gi) * 2 + li) * 8 + p
                        assert order[index] == (2 * s + li, 2 * q + gi, p), f"index {index}"
    assert len(order) == model.EAST_SAMPLES
    return "4096 indices"


def check_east_group():
    # Zero basis and zero offsets pass each sample through (theta 0 gives cs 32765, sn 3,
    # exact below 4096), and both transmits carry the same code, so the merge keeps it.
    config = model.Config([[0] * 8 for _ in range(3)], 0, 0, 0)
    samples = []
    for count in range(model.GROUP_SAMPLES):
        _, _, pulse, gate, receive, _ = model.sample_fields(count)
        samples.append((32 * gate + 8 * receive + pulse, 0))

    east = model.process_group(samples, config)
    for q in range(64):
        for s in range(2):
            for gi in range(2):
                for li in range(2):
                    for p in range(8):
                        index = (((q * 2 + s) * 2 + gi) * 2 + li) * 8 + p
                        code = 32 * (2 * q + gi) + 8 * (2 * s + li) + p
                        assert east[index] == (code, 0), f"east {index} is {east[index]}, expected {code}"
    return "tagged group through process_group"


# VECTORS

def check_vectors_current():
    files, _ = gen_cases.build_cases()
    stale = []
    for name, text in sorted(files.items()):
        path = gen_cases.CASES / name
        if not path.is_file() or path.read_text() != text:
            stale.append(name)
    assert not stale, f"{len(stale)} files differ from model/gen_cases.py output, first {stale[0]}"
    return f"{len(files)} files match"


CHECKS = [
    check_vector_phase,
    check_rotate_cos_sin,
    check_zero_pixel,
    check_constant_pixel,
    check_firing_partitions,
    check_pixel_srams,
    check_lane_reads,
    check_east_order,
    check_east_group,
    check_vectors_current,
]


def main():
    passed = 0
    failed = 0
    for check in CHECKS:
        name = check.__name__.removeprefix("check_")
        try:
            detail = check()
        except AssertionError as error:
            failed += 1
            print(f"FAIL {name}: {error}")
        else:
            passed += 1
            print(f"PASS {name}: {detail}")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
