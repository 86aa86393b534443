"""Front end: carrier mixer and three-stage CIC decimator, cycle by cycle."""

CIC_BITS = 31
WITHHOLD = 3
IDLE_LIMIT = 128


def wrap(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def saturate(value, bits=16):
    high = (1 << (bits - 1)) - 1
    return max(-high - 1, min(high, value))


def round_shift(value, shift):
    return (value + (1 << (shift - 1))) >> shift


def mix(sample_i, sample_q, cosine, sine):
    mixed_i = sample_i * cosine + sample_q * sine
    mixed_q = sample_q * cosine - sample_i * sine
    return saturate(round_shift(mixed_i, 12)), saturate(round_shift(mixed_q, 12))


def twelve_bit(field):
    return field - 4096 if field & 0x800 else field


class FrontEnd:
    def __init__(self):
        self.sample = None
        self.product = None
        self.mixed = None
        self.integrators = [[0, 0, 0], [0, 0, 0]]
        self.count = 0
        self.decimated = None
        self.combs = [None, None, None]
        self.comb_delays = [[0, 0, 0], [0, 0, 0]]
        self.withhold = WITHHOLD
        self.idle = 0
        self.loop_valid = 0
        self.loop_i = 0
        self.loop_q = 0
        self.boundary = 0
        self.gaps = 0

    def clock(self, fifo_valid, fifo_data, cosine, sine, cruise, flush):
        if fifo_valid and (fifo_data >> 24) & 1:
            self.gaps = (self.gaps + 1) & 0xFFFF

        if flush:
            self.sample = None
            self.product = None
            self.mixed = None
            self.integrators = [[0, 0, 0], [0, 0, 0]]
            self.count = 0
            self.decimated = None
            self.combs = [None, None, None]
            self.comb_delays = [[0, 0, 0], [0, 0, 0]]
            self.withhold = WITHHOLD
            self.idle = 0
            self.loop_valid = 0
            self.boundary = 0
            return

        # output stage
        last_comb = self.combs[2]
        if last_comb is not None:
            shift = 15 if cruise else 12
            self.loop_i = saturate(round_shift(last_comb[0], shift))
            self.loop_q = saturate(round_shift(last_comb[1], shift))
            self.boundary = 1
            self.idle = 0
            if self.withhold:
                self.withhold -= 1
                self.loop_valid = 0
            else:
                self.loop_valid = 1
        else:
            self.loop_valid = 0
            if self.idle == IDLE_LIMIT - 1:
                self.boundary = 1
                self.idle = 0
            else:
                self.boundary = 0
                self.idle += 1

        # combs
        stage_inputs = [self.decimated, self.combs[0], self.combs[1]]
        new_combs = []
        for stage, value in enumerate(stage_inputs):
            if value is None:
                new_combs.append(None)
                continue
            result = []
            for lane in range(2):
                delayed = self.comb_delays[lane][stage]
                result.append(wrap(value[lane] - delayed, CIC_BITS))
                self.comb_delays[lane][stage] = value[lane]
            new_combs.append(tuple(result))
        self.combs = new_combs

        # integrators and decimation
        self.decimated = None
        if self.mixed is not None:
            last = 31 if cruise else 15
            if self.count == last:
                self.decimated = (self.integrators[0][2], self.integrators[1][2])
                self.count = 0
            else:
                self.count = (self.count + 1) & 31
            for lane in range(2):
                first, second, third = self.integrators[lane]
                self.integrators[lane] = [
                    wrap(first + self.mixed[lane], CIC_BITS),
                    wrap(second + first, CIC_BITS),
                    wrap(third + second, CIC_BITS),
                ]

        # mixer
        self.mixed = mix(*self.product) if self.product is not None else None
        self.product = (self.sample[0], self.sample[1], cosine, sine) if self.sample is not None else None
        if fifo_valid:
            self.sample = (twelve_bit((fifo_data >> 12) & 0xFFF), twelve_bit(fifo_data & 0xFFF))
        else:
            self.sample = None
