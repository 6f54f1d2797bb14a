"""Bit-exact reference model of the hrc host-regeneration canceller.

Every channel is an independent recurrence, so the model works one channel at
a time: a composite sample goes in, the residual comes out. Timing, the lanes
and the memories do not appear here; hrc_lanes.py models the memory maps.
"""

TAPS = 96
DELAY = 32
CORDIC_STEPS = 14

# arctan(2^-i) in units of 2^-16 turn
ATAN = [8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1]

# frequency low-pass, symmetric, sum 1024
LOWPASS = [-3, -7, -10, 4, 54, 135, 214, 250, 214, 135, 54, 4, -10, -7, -3]

# rotation start value: amplitude about 32763 after the CORDIC gain
ROTATION_START = 79580

STEP_MIN = 6
STEP_MAX = 14
POWER_SHIFT = 6

# CTRL after reset: step 2^-10, adapt off, not frozen
RESET_STEP = 10
RESET_ADAPT = False
RESET_FREEZE = False
RESET_SETTINGS = (RESET_STEP, RESET_ADAPT, RESET_FREEZE)


def wrap(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def round_shift(value, shift):
    """Round value / 2^shift to nearest, ties away from zero."""
    if shift == 0:
        return value
    half = 1 << (shift - 1)
    if value < 0:
        return -((-value + half) >> shift)
    return (value + half) >> shift


def saturate(value, bits=16):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


def cordic_vector(i, q):
    """Phase of (i, q) in units of 2^-16 turn, 0 to 65535."""
    if i < 0:
        x, y, z = -i * 4, -q * 4, 32768
    else:
        x, y, z = i * 4, q * 4, 0
    for step in range(CORDIC_STEPS):
        if y >= 0:
            x, y, z = x + (y >> step), y - (x >> step), z + ATAN[step]
        else:
            x, y, z = x - (y >> step), y + (x >> step), z - ATAN[step]
    return z & 0xFFFF


def cordic_rotate(phase):
    """Unit-amplitude replica (I, Q) in Q1.15 for a 16-bit phase."""
    quadrant = ((phase + 8192) >> 14) & 3
    z = ((phase + 8192) & 0x3FFF) - 8192
    x, y = ROTATION_START, 0
    for step in range(CORDIC_STEPS):
        if z >= 0:
            x, y, z = x - (y >> step), y + (x >> step), z - ATAN[step]
        else:
            x, y, z = x + (y >> step), y - (x >> step), z + ATAN[step]
    if quadrant == 1:
        x, y = -y, x
    elif quadrant == 2:
        x, y = -x, -y
    elif quadrant == 3:
        x, y = y, -x
    return round_shift(x, 2), round_shift(y, 2)


def filter_sum(coefficients, history):
    """Full-width complex sum of w[k] * x[n-k]; history[k] is x[n-k]."""
    total_i = 0
    total_q = 0
    for (wi, wq), (xi, xq) in zip(coefficients, history):
        total_i += wi * xi - wq * xq
        total_q += wi * xq + wq * xi
    return total_i, total_q


def rounded_residual(composite, lane_sum):
    """d[n-D] minus the filter sum, rounded once, before the saturation."""
    di, dq = composite
    yi, yq = lane_sum
    return round_shift((di << 15) - yi, 15), round_shift((dq << 15) - yq, 15)


def subtract(composite, lane_sum):
    """Residual: d[n-D] minus the filter sum, rounded once, saturated once."""
    ri, rq = rounded_residual(composite, lane_sum)
    return saturate(ri), saturate(rq)


def clipped(composite, lane_sum):
    """True when the subtractor clips the residual in I, in Q or in both."""
    return any(value != saturate(value) for value in rounded_residual(composite, lane_sum))


def update_tap(weight, error, replica, step):
    """w + (e * conj(x)) / 2^step, rounded once to Q1.15 and saturated."""
    wi, wq = weight
    ei, eq = error
    xi, xq = replica
    product_i = ei * xi + eq * xq
    product_q = eq * xi - ei * xq
    shift = 15 + step
    new_i = saturate(round_shift((wi << shift) + product_i, shift))
    new_q = saturate(round_shift((wq << shift) + product_q, shift))
    return new_i, new_q


def power_update(power, error):
    energy = error[0] * error[0] + error[1] * error[1]
    return power + round_shift(energy - power, POWER_SHIFT)


class Channel:
    """State of one channel, as after reset and memory clearing."""

    def __init__(self):
        self.previous_phase = 0
        self.frequency = [0] * len(LOWPASS)
        self.phase = 0
        self.composite = [(0, 0)] * DELAY
        self.replica = [(0, 0)] * (TAPS + 1)
        self.weights = [(0, 0)] * TAPS
        self.error = (0, 0)
        self.power = 0
        self.count = 0
        self.clipped = False

    def front_end(self, i, q):
        phase = cordic_vector(i, q)
        frequency = wrap(phase - self.previous_phase, 16)
        self.previous_phase = phase
        self.frequency = [frequency] + self.frequency[:-1]
        smoothed = round_shift(filter_sum_real(self.frequency), 2)
        self.phase = (self.phase + smoothed) & 0xFFFFFF
        return cordic_rotate(self.phase >> 8)

    def step(self, i, q, step=RESET_STEP, adapt=RESET_ADAPT, freeze=RESET_FREEZE):
        """One composite sample in, one residual out."""
        replica = self.front_end(i, q)
        self.replica = [replica] + self.replica[:-1]
        delayed = self.composite[self.count % DELAY]
        self.composite[self.count % DELAY] = (i, q)
        self.count += 1

        lane_sum = filter_sum(self.weights, self.replica[:TAPS])

        old_error = self.error
        if not adapt:
            self.weights = [(0, 0)] * TAPS
        elif not freeze:
            self.weights = [
                update_tap(self.weights[k], old_error, self.replica[k + 1], step)
                for k in range(TAPS)
            ]

        residual = subtract(delayed, lane_sum)
        self.clipped = clipped(delayed, lane_sum)
        self.error = residual
        self.power = power_update(self.power, residual)
        return residual


class SaturationFlags:
    """STATUS bits 31:24, one sticky flag per served channel.

    edge() is one clk edge. A clipped residual that POWER takes on that edge
    sets its channel's flag, and a STATUS write clears the flags written as 1.
    The set wins when both meet on one edge.
    """

    SHIFT = 24

    def __init__(self, lanes=4):
        self.served = (1 << (2 * lanes)) - 1
        self.flags = 0

    def edge(self, saturated=None, write=None):
        if write is not None:
            self.flags &= ~(write >> self.SHIFT)
        if saturated is not None:
            self.flags |= 1 << saturated
        self.flags &= self.served

    def reset(self):
        self.flags = 0

    def read(self):
        return self.flags << self.SHIFT


def filter_sum_real(history):
    return sum(h * f for h, f in zip(LOWPASS, history))


def run(samples, channels=8, settings=None):
    """Residuals for a stream of (channel, i, q); settings[c] = (step, adapt, freeze).

    A channel missing from settings keeps its CTRL reset value, which has adapt
    off, so its residual is d[n-32].
    """
    state = [Channel() for _ in range(channels)]
    settings = settings or {}
    outputs = []
    for channel, i, q in samples:
        step, adapt, freeze = settings.get(channel, RESET_SETTINGS)
        outputs.append((channel,) + state[channel].step(i, q, step, adapt, freeze))
    return outputs, state
