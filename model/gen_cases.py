#!/usr/bin/env python3
import math
import random
import sys
from dataclasses import replace
from pathlib import Path

import mlc_model as model

CASES = Path(__file__).resolve().parent.parent / "tests" / "cases"
FULL_SCALE = 32767
STAGES = ("projection", "subtraction", "cordic", "rotation")


# ECHO GROUPS

def vessel(rng, peak):
    center = rng.uniform(20, 108)
    half_width = rng.uniform(10, 30)
    direction = rng.choice((-1, 1))
    return center, half_width, direction * peak


def echo_group(seed, clutter_range, clutter_drift, blood_range, doppler_peak, noise):
    rng = random.Random(seed)

    # clutter per stored line and gate
    clutter = []
    for line in range(model.STORED_LINES):
        row = []
        for gate in range(model.GATES):
            amplitude = rng.uniform(*clutter_range)
            row.append((amplitude, rng.uniform(-math.pi, math.pi),
                        rng.uniform(-clutter_drift, clutter_drift)))
        clutter.append(row)

    # blood per output line and gate, shared by both transmits
    blood = []
    for line in range(model.OUTPUT_LINES):
        center, half_width, peak = vessel(rng, doppler_peak)
        row = []
        for gate in range(model.GATES):
            depth = (gate - center) / half_width
            if abs(depth) < 1:
                amplitude = rng.uniform(*blood_range)
                step = peak * (1 - depth * depth)
            else:
                amplitude = 0.0
                step = 0.0
            row.append((amplitude, rng.uniform(-math.pi, math.pi), step))
        blood.append(row)

    samples = []
    for count in range(model.GROUP_SAMPLES):
        _, transmit, pulse, gate, receive, line = model.sample_fields(count)
        amplitude, phase, drift = clutter[line][gate]
        value = amplitude * complex(math.cos(phase + drift * pulse), math.sin(phase + drift * pulse))

        # Transmit B fires half a pulse interval after transmit A, so its blood phasor
        # leads by half a Doppler step.
        amplitude, phase, step = blood[receive][gate]
        angle = phase + step * (pulse + 0.5 * transmit)
        value += amplitude * complex(math.cos(angle), math.sin(angle))

        value += complex(rng.gauss(0, noise), rng.gauss(0, noise))
        samples.append((model.saturate(round(value.real), 16), model.saturate(round(value.imag), 16)))
    return samples


# FULL-SCALE GROUP

def full_scale_group(seed, basis):
    rng = random.Random(seed)
    strongest = max(range(3), key=lambda k: sum(abs(word) for word in basis[k]))
    signs = [1 if word >= 0 else -1 for word in basis[strongest]]

    ensembles = {}
    for line in range(model.STORED_LINES):
        for gate in range(model.GATES):
            pattern = gate % 5
            if pattern == 0:
                ensemble = [(rng.choice((-32768, FULL_SCALE)), rng.choice((-32768, FULL_SCALE)))
                            for _ in range(model.PULSES)]
            elif pattern == 1:
                phase = rng.uniform(-math.pi, math.pi)
                step = rng.choice((-1, 1)) * (math.pi / 2 + rng.uniform(-0.3, 0.3))
                ensemble = [(model.saturate(round(46341 * math.cos(phase + step * p)), 16),
                             model.saturate(round(46341 * math.sin(phase + step * p)), 16))
                            for p in range(model.PULSES)]
            elif pattern == 2:
                outlier = rng.randrange(model.PULSES)
                ensemble = [(FULL_SCALE, -32768)] * model.PULSES
                ensemble[outlier] = (-32768, FULL_SCALE)
            elif pattern == 3:
                ensemble = [(rng.randint(-32768, FULL_SCALE), rng.randint(-32768, FULL_SCALE))
                            for _ in range(model.PULSES)]
            else:
                ensemble = [(FULL_SCALE if sign > 0 else -32768,
                             -32768 if sign > 0 else FULL_SCALE) for sign in signs]
            ensembles[line, gate] = ensemble

    samples = []
    for count in range(model.GROUP_SAMPLES):
        _, _, pulse, gate, _, line = model.sample_fields(count)
        samples.append(ensembles[line, gate][pulse])
    return samples


# PROJECTION LIMIT GROUP
# Each basis row is full scale on pulses 0 to 6 and -32768 on pulse 7. Drive pattern k puts
# projection k beyond its 18-bit negative limit and the other two at about +65536 each, and
# the negated pattern does the same at the positive limit. With pulse 7 near zero the
# residual y[7] = x[7] + sum of the projections stays inside 16 bits, so it follows the
# saturated projection to the last LSB.
LIMIT_SIGNS = (
    (1, -1, -1, 1, 0, 0, -1),
    (-1, 0, 1, -1, 1, -1, -1),
    (1, 1, -1, -1, -1, -1, 0),
)
LIMIT_DRIVES = (
    (-1, 1, 1, -1, -1, -1, 1),
    (1, -1, -1, 1, -1, 0, 1),
    (-1, -1, 1, 1, 1, 0, -1),
)
LIMIT_KINDS = 2 * len(LIMIT_DRIVES) + 1
LIMIT_JITTER = 1500
LIMIT_CENTER = 3000
LIMITS = [(k, comp, sign) for k in range(3) for comp in range(2) for sign in (-1, 1)]


def full_scale(sign):
    return {1: FULL_SCALE, 0: 0, -1: -32768}[sign]


def limit_basis():
    return [[full_scale(sign) for sign in signs] + [-32768] for signs in LIMIT_SIGNS]


def limit_ensemble(rng, kind):
    if kind == LIMIT_KINDS - 1:
        return [rng.randint(-32768, FULL_SCALE) for _ in range(model.PULSES)]
    direction = 1 if kind < len(LIMIT_DRIVES) else -1
    values = []
    for sign in LIMIT_DRIVES[kind % len(LIMIT_DRIVES)]:
        sign *= direction
        jitter = rng.randint(0, LIMIT_JITTER)
        values.append(full_scale(sign) - sign * jitter if sign else jitter - LIMIT_JITTER // 2)
    return values + [rng.randint(-LIMIT_CENTER, LIMIT_CENTER)]


def limit_group(seed):
    rng = random.Random(seed)
    ensembles = {}
    for line in range(model.STORED_LINES):
        for gate in range(model.GATES):
            x_i = limit_ensemble(rng, gate % LIMIT_KINDS)
            x_q = limit_ensemble(rng, (gate // LIMIT_KINDS + line) % LIMIT_KINDS)
            ensembles[line, gate] = list(zip(x_i, x_q))

    samples = []
    for count in range(model.GROUP_SAMPLES):
        _, _, pulse, gate, _, line = model.sample_fields(count)
        samples.append(ensembles[line, gate][pulse])
    return samples


def short_limit_rotation(x_i, x_q, coeff, offset, limited):
    # Same lane arithmetic, with one limit of projection (k, comp) one LSB short.
    k, comp, sign = limited
    clipped = set()
    proj = [model.project(x_i, coeff, clipped), model.project(x_q, coeff, clipped)]
    x = (x_i, x_q)[comp]
    raw = (sum(coeff[k][p] * x[p] for p in range(model.PULSES)) + model.ROUND) >> 15
    if sign < 0 and raw < -(1 << 17):
        proj[comp][k] += 1
    if sign > 0 and raw >= 1 << 17:
        proj[comp][k] -= 1
    y_i = model.subtract(x_i, proj[0], coeff, clipped)
    y_q = model.subtract(x_q, proj[1], coeff, clipped)
    real, imag = model.autocorrelate(y_i, y_q)
    theta = model.offset_angle(model.vector_phase(real, imag), offset)
    cs, sn = model.cordic_rotate(theta)
    return model.rotate(y_i, y_q, cs, sn, clipped)


def limits_seen(samples, config):
    # Lanes and projection limits (k, comp, sign) that change some east sample.
    coeff = model.effective_basis(config)
    ensembles = model.corner_turn(samples)
    results = model.lane_results(samples, config)
    east = model.merge_east(results)
    seen = set()
    for lane in range(model.PARTITIONS):
        for limited in LIMITS:
            changed = [row[:] for row in results]
            for line_pair in range(2):
                line = model.lane_line(lane, line_pair)
                offset = config.offset_a if line < 4 else config.offset_b
                for gate, ensemble in enumerate(ensembles[line]):
                    x_i = [i for i, _ in ensemble]
                    x_q = [q for _, q in ensemble]
                    z_i, z_q = short_limit_rotation(x_i, x_q, coeff, offset, limited)
                    changed[line][gate] = replace(results[line][gate], z_i=z_i, z_q=z_q)
            if model.merge_east(changed) != east:
                seen.add((lane, limited))
    return seen


# SMALL GROUP

def small_group(seed):
    rng = random.Random(seed)
    return [(rng.randint(-100, 100), rng.randint(-100, 100)) for _ in range(model.GROUP_SAMPLES)]


# CONFIGURATIONS

def legendre_basis():
    points = [p - 3.5 for p in range(model.PULSES)]
    vectors = []
    for power in range(3):
        vector = [point ** power for point in points]
        for other in vectors:
            dot = sum(a * b for a, b in zip(vector, other))
            vector = [a - dot * b for a, b in zip(vector, other)]
        norm = math.sqrt(sum(a * a for a in vector))
        vectors.append([a / norm for a in vector])
    return [[min(FULL_SCALE, math.floor(a * 32768 + 0.5)) for a in vector] for vector in vectors]


def random_config(seed, order=3):
    rng = random.Random(seed)
    basis = [[rng.randint(-32768, FULL_SCALE) for _ in range(model.PULSES)] for _ in range(3)]
    return model.Config(basis, order, rng.randint(-32768, FULL_SCALE), rng.randint(-32768, FULL_SCALE))


def configs():
    legendre = legendre_basis()
    return [
        model.reset_config(),
        model.Config(legendre, 2, 0, 0x2000),
        model.Config(legendre, 1, 0x1000, -0x1800),
        random_config(3003),
        model.Config(limit_basis(), 2, 0, 0),
        random_config(3005, order=0),
    ]


def groups(random_basis):
    return [
        echo_group(1000, (6000, 16000), 0.03, (300, 1500), 1.2, 30),
        echo_group(1001, (6000, 16000), 0.03, (300, 1500), 2.9, 30),
        echo_group(1002, (10000, 24000), 0.02, (100, 400), 0.8, 20),
        echo_group(1003, (4000, 12000), 0.3, (500, 3000), 1.8, 60),
        full_scale_group(1004, random_basis),
        small_group(1005),
        limit_group(1006),
    ]


# FILES

def hex16(value):
    return f"{value & 0xFFFF:04x}"


def sample_text(title, samples):
    lines = [f"// generated by model/gen_cases.py, {title}"]
    lines += [hex16(q) + hex16(i) for i, q in samples]
    return "\n".join(lines) + "\n"


def build_cases():
    files = {}
    clipping = {}
    config_list = configs()
    group_list = groups(config_list[3].basis)

    for index, config in enumerate(config_list):
        lines = [f"// generated by model/gen_cases.py, configuration c{index}: basis k*8+p, order, offset A, offset B"]
        lines += [hex16(word) for word in config.words()]
        files[f"configs/c{index}.hex"] = "\n".join(lines) + "\n"

    for number, samples in enumerate(group_list):
        files[f"groups/g{number}_in.hex"] = sample_text(
            f"group g{number} west samples {{q, i}} in arrival order", samples)
        for index, config in enumerate(config_list):
            results = model.lane_results(samples, config)
            files[f"expect/g{number}_c{index}.hex"] = sample_text(
                f"group g{number} under c{index} east samples {{q, i}} in east order",
                model.merge_east(results))
            clipping[number, index] = {
                stage: sum(stage in pixel.clipped for row in results for pixel in row)
                for stage in STAGES}

    return files, clipping


def main():
    files, clipping = build_cases()

    # Full-scale group must reach every saturating stage under some configuration.
    for stage in ("projection", "subtraction", "rotation"):
        if not any(clipping[4, index][stage] for index in range(4)):
            print(f"error: g4 never saturates {stage}")
            return 1

    # The limit group under c4 must bring both limits of every projection to the east port
    # in every lane.
    config_list = configs()
    seen = limits_seen(groups(config_list[3].basis)[6], config_list[4])
    missing = [(lane, *limited) for lane in range(model.PARTITIONS) for limited in LIMITS
               if (lane, limited) not in seen]
    if missing:
        print(f"error: g6 under c4 hides these projection limits (lane, k, comp, sign): {missing}")
        return 1

    total = 0
    for name, text in sorted(files.items()):
        path = CASES / name
        path.parent.mkdir(parents=True, exist_ok=True)
        path.write_text(text)
        total += len(text)
    print(f"wrote {len(files)} files, {total} bytes, to {CASES}")

    print("saturated lane pixels (projection subtraction cordic rotation) of 1024")
    for (number, index), counts in sorted(clipping.items()):
        print(f"g{number} c{index}: " + " ".join(f"{counts[stage]:4d}" for stage in STAGES))
    return 0


if __name__ == "__main__":
    sys.exit(main())
