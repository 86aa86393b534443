"""Third-order loop filter with rate aiding, gain shifts per mode and telemetry."""

MASK48 = (1 << 48) - 1


def wrap48(value):
    value &= MASK48
    return value - (1 << 48) if value >> 47 else value


class LoopFilter:
    def __init__(self):
        self.stage1 = None
        self.stage2 = None
        self.freq = 0
        self.rate = 0
        self.cruise = 0
        self.err_last = 0
        self.err_worst = 0
        self.transport_busy = 0
        self.transport_count = 0
        self.transport_worst = 0

    def kick(self, load):
        """Combinational phase kick toward the NCO: (valid, value)."""
        if self.stage2 is None or load:
            return 0, 0
        return 1, self.stage2[0]

    def clock(self, enable, cruise, gains_wide, gains_cruise, err_valid, err, transport_start,
              load, load_freq, load_rate, snapshot, squash=0):
        update = self.stage2 is not None and not load

        # transport delay
        # A squash of the phase detector drops the sample being timed, so it ends the count.
        if load or not enable:
            self.transport_busy = 0
        else:
            busy = self.transport_busy
            if busy and update:
                self.transport_worst = max(self.transport_worst, min(self.transport_count + 1, 255))
            elif busy:
                self.transport_count = min(self.transport_count + 1, 255)
            elif transport_start:
                self.transport_count = 1
            if squash or (busy and update):
                self.transport_busy = 0
            elif transport_start:
                self.transport_busy = 1

        # integrators
        if load:
            self.freq = wrap48(load_freq)
            self.rate = wrap48(load_rate)
        else:
            rate_sum = self.rate
            if update:
                _, freq_step, rate_step = self.stage2
                self.freq = wrap48(self.freq + freq_step + self.rate)
                rate_sum = self.rate + rate_step
            if cruise and not self.cruise:
                rate_sum <<= 1
            elif self.cruise and not cruise:
                rate_sum >>= 1
            self.rate = wrap48(rate_sum)
        self.cruise = cruise

        # gain shifts
        if self.stage1 is not None and not load:
            kp, kf, kr = gains_cruise if cruise else gains_wide
            error_wide = self.stage1 << 32
            self.stage2 = (wrap48(error_wide >> kp), wrap48(error_wide >> kf), wrap48(error_wide >> kr))
        else:
            self.stage2 = None

        # phase error telemetry
        magnitude = abs(self.stage1) if self.stage1 is not None else 0
        if snapshot:
            self.err_worst = magnitude
        elif magnitude > self.err_worst:
            self.err_worst = magnitude

        # input
        if err_valid and enable and not load:
            self.stage1 = err
            self.err_last = err
        else:
            self.stage1 = None
