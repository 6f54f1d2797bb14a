"""Lane-level model: the canceller as the memories hold it.

Each lane keeps its coefficients and its replica ring in two 256-word
memories with the address maps of the specification. The lane-level run must
give exactly the residuals of hrc_model.Channel for every LANES value, which
shows that the maps neither alias nor lose a sample.
"""

import hrc_model as model

WORDS = 256


def ring_words(lanes):
    return {4: 32, 3: 40, 2: 64}[lanes]


def coefficient_stride(lanes):
    return {4: 32, 3: 32, 2: 64}[lanes]


class Lanes:
    def __init__(self, lanes, ring=None, stride=None):
        assert 96 % lanes == 0
        self.lanes = lanes
        self.taps = 96 // lanes
        self.ring = ring or ring_words(lanes)
        self.stride = stride or coefficient_stride(lanes)
        self.coefficients = [[(0, 0)] * WORDS for _ in range(lanes)]
        self.delay_line = [[(0, 0)] * WORDS for _ in range(lanes)]
        self.handoff = [dict() for _ in range(lanes)]

    def coefficient_address(self, channel, tap):
        return (channel * self.stride + tap) % WORDS

    def replica_address(self, channel, index):
        return (channel * self.ring + index % self.ring) % WORDS

    def write_replica(self, lane, channel, index, value):
        self.delay_line[lane][self.replica_address(channel, index)] = value

    def read_replica(self, lane, channel, index):
        if index < 0:
            return (0, 0)
        return self.delay_line[lane][self.replica_address(channel, index)]

    def run_pass(self, channel, n, replica, error, step, adapt, freeze):
        """One pass of sample n; returns the full-width filter sum."""
        taps = self.taps
        self.write_replica(0, channel, n, replica)
        total_i = 0
        total_q = 0
        for lane in range(self.lanes):
            base = taps * lane
            operands = [self.read_replica(lane, channel, n - base - j) for j in range(taps + 1)]
            if lane + 1 < self.lanes:
                # the hand-off may land before the next lane's oldest read
                index = n + 1 - taps * (lane + 1)
                if index >= 0:
                    self.write_replica(lane + 1, channel, index, operands[taps - 1])
            for j in range(taps):
                address = self.coefficient_address(channel, j)
                weight = self.coefficients[lane][address]
                xi, xq = operands[j]
                total_i += weight[0] * xi - weight[1] * xq
                total_q += weight[0] * xq + weight[1] * xi
                if not adapt:
                    new = (0, 0)
                elif freeze:
                    new = weight
                else:
                    new = model.update_tap(weight, error, operands[j + 1], step)
                self.coefficients[lane][address] = new
        return total_i, total_q


class LaneChannels:
    """All channels through one set of lanes, with the front end of the flat model."""

    def __init__(self, lanes, **maps):
        self.lanes = Lanes(lanes, **maps)
        self.channels = [model.Channel() for _ in range(2 * lanes)]

    def step(self, channel, i, q, step=model.RESET_STEP, adapt=model.RESET_ADAPT,
             freeze=model.RESET_FREEZE):
        state = self.channels[channel]
        replica = state.front_end(i, q)
        delayed = state.composite[state.count % model.DELAY]
        state.composite[state.count % model.DELAY] = (i, q)
        n = state.count
        state.count += 1
        lane_sum = self.lanes.run_pass(channel, n, replica, state.error, step, adapt, freeze)
        residual = model.subtract(delayed, lane_sum)
        state.error = residual
        state.power = model.power_update(state.power, residual)
        return residual
