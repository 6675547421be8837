# ============================================================================
# carrier_timing_recovery.py  Cycle model of carrier and timing recovery
# ============================================================================

from tables import QUARTER_SINE


def signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def wrap32(value):
    return signed(value, 32)


def rnd(value, shift):
    return (value + (1 << (shift - 1))) >> shift


def sat(value, width):
    top = (1 << (width - 1)) - 1
    return max(-top - 1, min(top, value))


def sine_cosine(address):
    """Quarter-wave table read for a 10-bit phase address."""
    offset = address & 0xFF
    quadrant = (address >> 8) & 3
    low = QUARTER_SINE[offset]
    high = QUARTER_SINE[255 - offset]
    sine = (low, high, -low, -high)[quadrant]
    cosine = (high, -low, -high, low)[quadrant]
    return sine, cosine


def rotated(cosine, sine, index):
    """(c, s) of (C - jS) * (-j)**index."""
    return ((cosine, sine), (-sine, cosine), (-cosine, -sine), (sine, -cosine))[index & 3]


def term_stage1(a, b, x, y):
    # Coefficients split into a signed high part and a 5-bit low part
    low = a * (x & 31) + b * (y & 31)
    high = a * (x >> 5) + b * (y >> 5)
    return low, high


def term_stage2(low, high):
    return ((high << 5) + low + 256) >> 9


INPUT_WIDTHS = {
    "rst_n": (1, False),
    "symbol_valid": (1, False),
    "symbol_index": (10, False),
    "z0_i": (12, True), "z0_q": (12, True),
    "z1_i": (12, True), "z1_q": (12, True),
    "zd_i": (12, True), "zd_q": (12, True),
    "decision_valid": (1, False),
    "decision": (1, False),
    "pair_valid": (1, False),
    "pair_soft": (8, True),
    "pair_age": (10, False),
    "pair_index": (10, False),
    "pair_z0_i": (12, True), "pair_z0_q": (12, True),
    "pair_zd_i": (12, True), "pair_zd_q": (12, True),
    "code_aided_mode": (1, False),
    "carrier_tentative_gains": (32, False),
    "carrier_code_aided_gains": (32, False),
    "timing_tentative_gains": (32, False),
    "timing_code_aided_gains": (32, False),
    "carrier_shifts": (32, False),
    "timing_shifts": (32, False),
    "lock_config": (32, False),
}


class LoopFilter:
    """Proportional-integral filter, three stages from error to correction."""

    def __init__(self):
        self.reset()

    def reset(self):
        self.gains = 0
        self.valid1 = 0
        self.code_aided1 = 0
        self.products1 = (0, 0, 0, 0, 0, 0)
        self.valid2 = 0
        self.proportional2 = 0
        self.integral2 = 0
        self.age2 = 0
        self.shifts2 = (0, 0)
        self.correction_valid = 0
        self.correction = 0
        self.integral_term = 0
        self.frequency = 0

    def clock(self, valid, code_aided, error, age_gain, tentative_gains, code_aided_gains, shifts,
              code_aided_next):
        # The gain set is a register loaded from the next mode, so a new
        # gain value applies one cycle after it is configured
        gains = self.gains
        kp = gains & 0xFFFF
        ki = (gains >> 16) & 0xFFFF

        # Stage 1, gains split in bytes
        products1 = (
            error * (kp & 0xFF),
            error * (kp >> 8),
            error * (ki & 0xFF),
            error * (ki >> 8),
            error * (age_gain & 0x1FFF),
            error * (age_gain >> 13),
        )

        # Stage 2, with the shifts of the set
        p = self.products1
        proportional2 = (p[1] << 8) + p[0]
        integral2 = (p[3] << 8) + p[2]
        age2 = wrap32((p[5] << 13) + p[4])
        set_shift = 16 if self.code_aided1 else 0
        shifts2 = ((shifts >> set_shift) & 31, (shifts >> (set_shift + 8)) & 31)

        # Stage 3, loads on a valid error only
        kp_shift, ki_shift = self.shifts2
        correction = self.correction
        integral_term = self.integral_term
        if self.valid2:
            correction = wrap32((self.proportional2 << kp_shift) + (self.age2 << ki_shift))
            integral_term = wrap32(self.integral2 << ki_shift)

        # Integrator
        frequency = self.frequency
        if self.correction_valid:
            frequency = sat(self.frequency + self.integral_term, 32)

        self.correction_valid = self.valid2
        self.correction = correction
        self.integral_term = integral_term
        self.frequency = frequency
        self.valid2 = self.valid1
        self.proportional2 = proportional2
        self.integral2 = integral2
        self.age2 = age2
        self.shifts2 = shifts2
        self.valid1 = valid
        self.code_aided1 = code_aided
        self.products1 = products1
        self.gains = code_aided_gains if code_aided_next else tentative_gains


class CarrierTimingRecovery:
    """Derotators, carrier NCO, error detectors, loop filters, lock detectors.

    carrier_loop_cycles moves the coefficient change relative to the
    derotator input for latency identification runs and changes nothing
    else. The hardware has 15.
    """

    def __init__(self, carrier_loop_cycles=15):
        if not 12 <= carrier_loop_cycles <= 18:
            raise ValueError("carrier_loop_cycles must lie in 12 to 18")
        self.table_depth = carrier_loop_cycles - 12
        self.carrier_filter = LoopFilter()
        self.timing_filter = LoopFilter()
        self.reset()

    def reset(self):
        # Carrier NCO, and the quarter of the symbol in the derotator input
        self.increment = 0
        self.phase = 0
        self.phase_frequency = 0
        self.coefficients = [(0, 0)] * self.table_depth
        self.quarter = 0

        # Derotator
        self.rotation1 = (0, [(0, 0)] * 4)
        self.rotation2 = (0, [0] * 4)
        self.detector_valid = 0
        self.detector_y0 = 0
        self.w0_q = 0
        self.detector_w1_q = 0
        self.wd_i = 0

        # Lock detectors
        self.lock1 = (0, 0, 0)
        self.lock_count = 0
        self.lock_carrier_sum = 0
        self.lock_timing_sum = 0
        self.lock_done = 0
        self.carrier_lock = 0
        self.timing_lock = 0

        # Code-aided derotator
        self.pair1 = (0, 0, 0, 0, 0, 0, 0, (0, 0, 0, 0))
        self.pair2 = (0, 0, 0, 0, 0, (0, 0, 0, 0))
        self.pair3 = (0, 0, 0, 0, (0, 0, 0, 0))
        self.pair4 = (0, 0, 0, 0, 0, (0, 0), (0, 0, 0, 0))
        self.pair5 = (0, 0, 0, 0, 0, (0, 0, 0, 0))
        self.pair6 = (0, 0, 0, [(0, 0)] * 2)
        self.pair7 = (0, 0, 0, [0] * 2)
        self.pair8 = (0, 0, 0, 0, 0)

        # Mode register and error detectors
        self.mode = 0
        self.delayed = [(0, 0)] * 3
        self.tentative_error = (0, 0, 0)
        self.code_aided_error = (0, 0, 0, 0)

        self.carrier_filter.reset()
        self.timing_filter.reset()

    def outputs(self):
        return {
            "detector_valid": self.detector_valid,
            "detector_y0": self.detector_y0,
            "detector_w1_q": self.detector_w1_q,
            "timing_frequency": self.timing_filter.frequency,
            "timing_adjust": self.timing_filter.correction,
            "timing_adjust_valid": self.timing_filter.correction_valid,
            "carrier_frequency": self.carrier_filter.frequency,
            "carrier_lock": self.carrier_lock,
            "timing_lock": self.timing_lock,
        }

    def lock_lost_event(self, lock_config, control_enable):
        """A lock bit that is set clears at this window end, with ENABLE high.

        It depends on the thresholds and ENABLE of the current cycle, so it
        is not among outputs().
        """
        if not (control_enable & 1 and self.lock_done):
            return 0
        carrier = int(self.lock_carrier_sum >= (lock_config & 0xFFF) << 8)
        timing = int(self.lock_timing_sum <= (lock_config >> 16 & 0xFFF) << 8)
        return int((self.carrier_lock and not carrier) or (self.timing_lock and not timing))

    def clock(self, inputs):
        x = {}
        for name, (width, is_signed) in INPUT_WIDTHS.items():
            value = int(inputs.get(name, 1 if name == "rst_n" else 0))
            x[name] = signed(value, width) if is_signed else value & ((1 << width) - 1)
        if not x["rst_n"]:
            self.reset()
            return

        # --------------------------------------------------------------------
        # Derotator
        # --------------------------------------------------------------------

        # The quarter is registered from the write pointer and valid of the
        # cycle before, which give the pointer of this cycle
        table = [sine_cosine((self.phase >> 22) & 0x3FF)[::-1]] + self.coefficients
        cosine, sine = table[self.table_depth]
        c, s = rotated(cosine, sine, self.quarter)
        quarter = (x["symbol_index"] + x["symbol_valid"]) & 3
        rotation1 = (x["symbol_valid"], [
            term_stage1(x["z0_i"], x["z0_q"], c, s),
            term_stage1(x["z0_q"], x["z0_i"], c, -s),
            term_stage1(x["z1_q"], x["z1_i"], c, -s),
            term_stage1(x["zd_i"], x["zd_q"], c, s),
        ])
        rotation2 = (self.rotation1[0], [term_stage2(*t) for t in self.rotation1[1]])
        valid3 = self.rotation2[0]
        w = [sat(v, 12) for v in self.rotation2[1]]

        # --------------------------------------------------------------------
        # Lock detectors
        # --------------------------------------------------------------------

        lock1 = (self.detector_valid,
                 abs(self.detector_y0) - abs(self.w0_q),
                 abs(self.wd_i))
        valid, carrier_value, timing_value = self.lock1
        lock_count = self.lock_count
        lock_carrier_sum = self.lock_carrier_sum
        lock_timing_sum = self.lock_timing_sum
        if valid:
            first = self.lock_count == 0
            lock_count = (self.lock_count + 1) & 0xFF
            lock_carrier_sum = carrier_value + (0 if first else self.lock_carrier_sum)
            lock_timing_sum = timing_value + (0 if first else self.lock_timing_sum)
        lock_done = int(bool(valid) and self.lock_count == 255)
        carrier_lock = self.carrier_lock
        timing_lock = self.timing_lock
        if self.lock_done:
            carrier_threshold = x["lock_config"] & 0xFFF
            timing_threshold = (x["lock_config"] >> 16) & 0xFFF
            carrier_lock = int(self.lock_carrier_sum >= carrier_threshold << 8)
            timing_lock = int(self.lock_timing_sum <= timing_threshold << 8)

        # --------------------------------------------------------------------
        # Code-aided derotator
        # --------------------------------------------------------------------

        age = x["pair_age"]
        frequency = self.phase_frequency
        pair_z = (x["pair_z0_i"], x["pair_z0_q"], x["pair_zd_i"], x["pair_zd_q"])

        # Phase product, age split in 5-bit halves
        pair1 = (x["pair_valid"], self.phase,
                 (frequency * (age & 31)) & 0xFFFFFFFF,
                 (frequency * (age >> 5)) & 0x7FFFFFF,
                 x["pair_soft"], age, x["pair_index"] & 3, pair_z)

        valid, phase1, low, high, soft, age1, index, z = self.pair1
        pair2 = (valid, wrap32(phase1 - low - (high << 5)), soft, age1, index, z)

        valid, entry_phase, soft, age2, index, z = self.pair2
        address = ((entry_phase >> 22) + (index << 8)) & 0x3FF
        pair3 = (valid, address, soft, age2, z)

        valid, address, soft, age3, z = self.pair3
        sine_low = QUARTER_SINE[address & 0xFF]
        sine_high = QUARTER_SINE[255 - (address & 0xFF)]
        quadrant = (address >> 8) & 3
        pair4 = (valid,
                 sine_high if quadrant & 1 else sine_low,
                 sine_low if quadrant & 1 else sine_high,
                 quadrant >> 1, (quadrant >> 1) ^ (quadrant & 1),
                 (soft, age3), z)

        valid, sine_magnitude, cosine_magnitude, sine_negative, cosine_negative, carried, z = self.pair4
        pair5 = (valid,
                 -cosine_magnitude if cosine_negative else cosine_magnitude,
                 -sine_magnitude if sine_negative else sine_magnitude,
                 carried[0], carried[1], z)

        valid, c, s, soft, age5, z = self.pair5
        pair6 = (valid, soft, age5, [
            term_stage1(z[1], z[0], c, -s),
            term_stage1(z[2], z[3], c, s),
        ])

        valid, soft, age6, terms = self.pair6
        pair7 = (valid, soft, age6, [term_stage2(*t) for t in terms])

        valid, soft, age7, sums = self.pair7
        ki = (x["carrier_code_aided_gains"] >> 16) & 0xFFFF
        pair8 = (valid,
                 soft * sat(sums[0], 12),
                 soft * sat(sums[1], 12),
                 age7 * (ki & 0xFF),
                 age7 * (ki >> 8))

        # --------------------------------------------------------------------
        # Error detectors
        # --------------------------------------------------------------------

        delayed = [(self.w0_q, self.wd_i)] + self.delayed[:-1]
        w0_q, wd_i = self.delayed[-1]
        # The timing error takes the opposite sign, because the derivative
        # filter correlates with C0' and so returns minus the slope of z0
        if x["decision"]:
            tentative_error = (x["decision_valid"], sat(-w0_q, 12), wd_i)
        else:
            tentative_error = (x["decision_valid"], w0_q, sat(-wd_i, 12))

        valid, carrier_product, timing_product, age_low, age_high = self.pair8
        code_aided_error = (valid,
                            sat(rnd(carrier_product, 7), 12),
                            sat(rnd(-timing_product, 7), 12),
                            (age_high << 8) + age_low)

        # An error whose source differs from the registered mode is dropped
        if self.mode:
            error_valid, carrier_error, timing_error, age_gain = self.code_aided_error
        else:
            error_valid, carrier_error, timing_error = self.tentative_error
            age_gain = 0

        # --------------------------------------------------------------------
        # Carrier NCO
        # --------------------------------------------------------------------

        # The step and the correction pass through the increment register,
        # and f_c for the code-aided derotator follows theta by that cycle
        increment = 0
        if x["symbol_valid"]:
            increment += self.carrier_filter.frequency
        if self.carrier_filter.correction_valid:
            increment += self.carrier_filter.correction
        increment = wrap32(increment)
        phase = wrap32(self.phase + self.increment)
        phase_frequency = self.carrier_filter.frequency
        coefficients = table[:self.table_depth]

        # --------------------------------------------------------------------
        # Loop filters and register update
        # --------------------------------------------------------------------

        self.carrier_filter.clock(error_valid, self.mode, carrier_error, age_gain,
                                  x["carrier_tentative_gains"], x["carrier_code_aided_gains"],
                                  x["carrier_shifts"], x["code_aided_mode"])
        self.timing_filter.clock(error_valid, self.mode, timing_error, 0,
                                 x["timing_tentative_gains"], x["timing_code_aided_gains"],
                                 x["timing_shifts"], x["code_aided_mode"])

        self.increment = increment
        self.phase = phase
        self.phase_frequency = phase_frequency
        self.coefficients = coefficients
        self.quarter = quarter
        self.mode = x["code_aided_mode"]
        self.rotation1 = rotation1
        self.rotation2 = rotation2
        self.detector_valid = valid3
        self.detector_y0, self.w0_q, self.detector_w1_q, self.wd_i = w
        self.lock1 = lock1
        self.lock_count = lock_count
        self.lock_carrier_sum = lock_carrier_sum
        self.lock_timing_sum = lock_timing_sum
        self.lock_done = lock_done
        self.carrier_lock = carrier_lock
        self.timing_lock = timing_lock
        self.pair1 = pair1
        self.pair2 = pair2
        self.pair3 = pair3
        self.pair4 = pair4
        self.pair5 = pair5
        self.pair6 = pair6
        self.pair7 = pair7
        self.pair8 = pair8
        self.delayed = delayed
        self.tentative_error = tentative_error
        self.code_aided_error = code_aided_error
