from dataclasses import dataclass, field

PULSES = 8
GATES = 128
GATE_PAIRS = 64
RECEIVE_LINES = 4
STORED_LINES = 8
OUTPUT_LINES = 4
FIRINGS = 16
GROUP_SAMPLES = 8192
EAST_SAMPLES = 4096
PARTITIONS = 4

ANGLES = [8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1]
ROTATION_START = 19896
ROUND = 1 << 14
QUARTER_TURN = 0x4000
HALF_TURN = 0x8000

LANE_SKEW = (0, 2, 1, 3)


# FIXED-POINT HELPERS

def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        return value - (1 << bits)
    return value


def fits(value, bits):
    return saturate(value, bits) == value


def clamp(value, bits, stage, clipped):
    result = saturate(value, bits)
    if result != value:
        clipped.add(stage)
    return result


# CONFIGURATION

@dataclass
class Config:
    basis: list            # basis[k][p], signed Q1.15
    order: int             # 0..3, 3 acts as 2
    offset_a: int          # signed Q2.14
    offset_b: int

    def words(self):
        basis = [self.basis[k][p] for k in range(3) for p in range(PULSES)]
        return basis + [self.order, self.offset_a, self.offset_b]


def reset_config():
    basis = [[11585] * PULSES, [0] * PULSES, [0] * PULSES]
    return Config(basis, 0, 0, 0x2000)


def effective_basis(config):
    return [[config.basis[k][p] if k <= config.order else 0 for p in range(PULSES)]
            for k in range(3)]


# LANE ARITHMETIC

@dataclass
class PixelTrace:
    proj_i: list
    proj_q: list
    y_i: list
    y_q: list
    real: int
    imag: int
    phase: int
    theta: int
    cs: int
    sn: int
    z_i: list
    z_q: list
    clipped: set = field(default_factory=set)


def project(x, coeff, clipped):
    proj = []
    for k in range(3):
        acc = sum(coeff[k][p] * x[p] for p in range(PULSES))
        proj.append(clamp((acc + ROUND) >> 15, 18, "projection", clipped))
    return proj


def subtract(x, proj, coeff, clipped):
    y = []
    for p in range(PULSES):
        acc = (x[p] << 15) - sum(coeff[k][p] * proj[k] for k in range(3))
        y.append(clamp((acc + ROUND) >> 15, 16, "subtraction", clipped))
    return y


def autocorrelate(y_i, y_q):
    real = sum(y_i[p] * y_i[p + 1] + y_q[p] * y_q[p + 1] for p in range(PULSES - 1))
    imag = sum(y_i[p] * y_q[p + 1] - y_q[p] * y_i[p + 1] for p in range(PULSES - 1))
    assert fits(real, 36) and fits(imag, 36)
    return real, imag


def cordic_vector(x, y):
    z = 0
    if x < 0:
        x, y, z = -x, -y, HALF_TURN

    for i, angle in enumerate(ANGLES):
        if y >= 0:
            x, y, z = x + (y >> i), y - (x >> i), z + angle
        else:
            x, y, z = x - (y >> i), y + (x >> i), z - angle
        assert fits(x, 22) and fits(y, 22)

    return to_signed(z, 16)


def vector_phase(real, imag):
    return cordic_vector(saturate(real >> 16, 20), saturate(imag >> 16, 20))


def offset_angle(phase, offset):
    return to_signed((phase * offset) >> 14, 16)


def cordic_rotate(theta, clipped=None):
    if theta >= QUARTER_TURN or theta < -QUARTER_TURN:
        z, x = to_signed(theta - HALF_TURN, 16), -ROTATION_START
    else:
        z, x = theta, ROTATION_START
    y = 0

    for i, angle in enumerate(ANGLES):
        if z >= 0:
            x, y, z = x - (y >> i), y + (x >> i), z - angle
        else:
            x, y, z = x + (y >> i), y - (x >> i), z + angle
        z = to_signed(z, 16)
        assert fits(x, 18) and fits(y, 18)

    clipped = set() if clipped is None else clipped
    return clamp(x, 16, "cordic", clipped), clamp(y, 16, "cordic", clipped)


def rotate(y_i, y_q, cs, sn, clipped):
    z_i = []
    z_q = []
    for p in range(PULSES):
        z_i.append(clamp((y_i[p] * cs + y_q[p] * sn + ROUND) >> 15, 16, "rotation", clipped))
        z_q.append(clamp((y_q[p] * cs - y_i[p] * sn + ROUND) >> 15, 16, "rotation", clipped))
    return z_i, z_q


def lane_pixel(x_i, x_q, coeff, offset):
    clipped = set()

    # clutter filter
    proj_i = project(x_i, coeff, clipped)
    proj_q = project(x_q, coeff, clipped)
    y_i = subtract(x_i, proj_i, coeff, clipped)
    y_q = subtract(x_q, proj_q, coeff, clipped)

    # phase and offset
    real, imag = autocorrelate(y_i, y_q)
    phase = vector_phase(real, imag)
    theta = offset_angle(phase, offset)
    cs, sn = cordic_rotate(theta, clipped)

    # rotation by -theta
    z_i, z_q = rotate(y_i, y_q, cs, sn, clipped)

    return PixelTrace(proj_i, proj_q, y_i, y_q, real, imag, phase, theta, cs, sn,
                      z_i, z_q, clipped)


def merge(a, b):
    return (a + b + 1) >> 1


# DATA ORGANIZATION

def sample_fields(count):
    firing, offset = divmod(count, 512)
    gate, receive = divmod(offset, RECEIVE_LINES)
    transmit = firing & 1
    pulse = firing >> 1
    line = 4 * transmit + receive
    return firing, transmit, pulse, gate, receive, line


def sample_count(transmit, pulse, gate, receive):
    return 512 * (2 * pulse + transmit) + 4 * gate + receive


def partition(receive, pulse, transmit):
    return (receive + pulse + 2 * transmit) % PARTITIONS


def sram_half(pulse):
    return pulse >> 2


def address(line, gate_pair):
    return (line << 6) | gate_pair


def sample_location(count):
    _, transmit, pulse, gate, receive, line = sample_fields(count)
    return (partition(receive, pulse, transmit), sram_half(pulse),
            address(line, gate >> 1), gate & 1)


def lane_line(lane, line_pair):
    return (2 * line_pair, 4 + 2 * line_pair, 2 * line_pair + 1, 5 + 2 * line_pair)[lane]


def read_partition(lane, line_pair, pulse):
    return (2 * line_pair + LANE_SKEW[lane] + pulse) % PARTITIONS


def east_order():
    order = []
    for gate_pair in range(GATE_PAIRS):
        for line_pair in range(2):
            for gate_bit in range(2):
                for line_bit in range(2):
                    for pulse in range(PULSES):
                        order.append((2 * line_pair + line_bit, 2 * gate_pair + gate_bit, pulse))
    return order


def corner_turn(samples):
    assert len(samples) == GROUP_SAMPLES
    ensembles = [[[None] * PULSES for _ in range(GATES)] for _ in range(STORED_LINES)]
    for count, (i, q) in enumerate(samples):
        assert fits(i, 16) and fits(q, 16)
        _, _, pulse, gate, _, line = sample_fields(count)
        ensembles[line][gate][pulse] = (i, q)
    return ensembles


# GROUP

def lane_results(samples, config):
    coeff = effective_basis(config)
    results = []
    for line, gates in enumerate(corner_turn(samples)):
        offset = config.offset_a if line < 4 else config.offset_b
        row = []
        for ensemble in gates:
            x_i = [i for i, _ in ensemble]
            x_q = [q for _, q in ensemble]
            row.append(lane_pixel(x_i, x_q, coeff, offset))
        results.append(row)
    return results


def merge_east(results):
    east = []
    for line, gate, pulse in east_order():
        a = results[line][gate]
        b = results[line + 4][gate]
        east.append((merge(a.z_i[pulse], b.z_i[pulse]), merge(a.z_q[pulse], b.z_q[pulse])))
    return east


def process_group(samples, config):
    return merge_east(lane_results(samples, config))
