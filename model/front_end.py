# ============================================================================
# front_end.py  Cycle model of the sample input, NCO, interpolator, filters
# ============================================================================

import tables

BUFFER_SAMPLES = 8


def rnd(x, k):
    return (x + (1 << (k - 1))) >> k


def sat(x, w):
    top = (1 << (w - 1)) - 1
    return max(-top - 1, min(top, x))


def signed(x, w):
    x &= (1 << w) - 1
    return x - (1 << w) if x >> (w - 1) else x


class FrontEnd:
    """Sample input, timing NCO, Farrow interpolator and filter bank.

    reset() is the data-path reset. The reset is asynchronous, so in a cycle
    in which rst_n is low call reset() before outputs() or comb(), and pass
    rst_n in the inputs of clock(), which then keeps the reset state.
    Inputs are named like the RTL ports: s_axis_sample_tdata,
    s_axis_sample_tvalid, hold, timing_frequency, timing_adjust,
    timing_adjust_valid (and optionally rst_n). timing_frequency and
    timing_adjust are 32-bit values, signed or unsigned.
    """

    def __init__(self, span=3):
        if span not in (3, 4, 5):
            raise ValueError("span must be 3, 4 or 5")
        self.span = span

        # Matched filter 0 is centred on an r1 entry at every span. An odd
        # span therefore leaves out the newest entry.
        self.centre = span + span % 2
        self.first = self.centre - span
        self.window_entries = self.centre + max(span + 1, 5)
        self.h0 = [tables.P0[5 + span - k] for k in range(2 * span + 1)]
        self.hd = [tables.PD[5 + span - k] for k in range(2 * span + 1)]
        self.h1 = [tables.P1[4 - k] for k in range(5)]
        self.reset()

    def reset(self):
        self.running = 0
        self.samples = []
        self.frac = 0
        self.pending = 0
        self.frequency = 0
        self.frequency_used = 0
        self.correction = 0

        self.coefficients = None
        self.p_halves = None
        self.products = None
        self.r_halves = None
        self.interpolants = None
        self.history = [(0, 0)] * (self.window_entries - 2)
        self.window = None
        self.sums = None

        self.symbol_valid = 0
        self.z = {"z0_i": 0, "z0_q": 0, "z1_i": 0, "z1_q": 0, "zd_i": 0, "zd_q": 0}

    # ------------------------------------------------------------------------
    # Ports
    # ------------------------------------------------------------------------

    def outputs(self):
        result = {"symbol_valid": self.symbol_valid}
        result.update(self.z)
        return result

    def comb(self, inputs):
        return {"s_axis_sample_tready": self._tready(inputs.get("hold", 0))}

    def _issue(self, hold):
        return self.running and not hold and len(self.samples) >= 5

    def _advance(self):
        total = self.frac + self.frequency_used + self.pending
        return 2 + (total >> 32), total & 0xFFFFFFFF

    def _tready(self, hold):
        if not self.running or hold:
            return 0
        return 1 if len(self.samples) < BUFFER_SAMPLES else 0

    # ------------------------------------------------------------------------
    # Clock edge
    # ------------------------------------------------------------------------

    def clock(self, inputs):
        if not inputs.get("rst_n", 1):
            self.reset()
            return

        hold = inputs.get("hold", 0)
        tvalid = inputs.get("s_axis_sample_tvalid", 0)
        tdata = inputs.get("s_axis_sample_tdata", 0)
        correction_next = signed(inputs.get("timing_adjust", 0), 32) if inputs.get("timing_adjust_valid", 0) else 0
        frequency_next = signed(inputs.get("timing_frequency", 0), 32)

        accept = tvalid and self._tready(hold)
        issue = self._issue(hold)

        # Output register
        if self.sums is not None:
            self.symbol_valid = 1
            for name in ("z0", "z1", "zd"):
                total_i, total_q = self.sums[name]
                shift = {"z0": tables.SHIFT0, "z1": tables.SHIFT1, "zd": tables.SHIFTD}[name]
                self.z[name + "_i"] = sat(rnd(total_i, shift), 12)
                self.z[name + "_q"] = sat(rnd(total_q, shift), 12)
        else:
            self.symbol_valid = 0

        # Filter sums over the window
        sums = None
        if self.window is not None:
            window = self.window
            sums = {}
            for name, taps, first in (("z0", self.h0, self.first), ("zd", self.hd, self.first),
                                      ("z1", self.h1, self.centre)):
                total_i = sum(h * window[first + k][0] for k, h in enumerate(taps))
                total_q = sum(h * window[first + k][1] for k, h in enumerate(taps))
                sums[name] = (total_i, total_q)
        self.sums = sums

        # Window: r1 is the newest entry, r0 the one before it
        window = None
        if self.interpolants is not None:
            (r0_i, r0_q), (r1_i, r1_q) = self.interpolants
            newest = [(sat(r1_i, 12), sat(r1_q, 12)), (sat(r0_i, 12), sat(r0_q, 12))]
            window = newest + self.history
            self.history = window[:self.window_entries - 2]
        self.window = window

        # Farrow, second product: sum of its halves
        interpolants = None
        if self.r_halves is not None:
            interpolants = []
            for (low_i, high_i, x_i), (low_q, high_q, x_q) in self.r_halves:
                interpolants.append((rnd((high_i << 4) + low_i + 512 * x_i, 7),
                                     rnd((high_q << 4) + low_q + 512 * x_q, 7)))
        self.interpolants = interpolants

        # Farrow, second product: q times each half of mu
        r_halves = None
        if self.products is not None:
            mu, pairs = self.products
            r_halves = [tuple((q * (mu & 15), q * (mu >> 4), x) for q, x in pair) for pair in pairs]
        self.r_halves = r_halves

        # Farrow, first product: q from the sum of its halves
        products = None
        if self.p_halves is not None:
            mu, pairs = self.p_halves
            products = (mu, [tuple((rnd((high << 4) + low, 8) + c1, x) for low, high, c1, x in pair)
                             for pair in pairs])
        self.products = products

        # Farrow, first product: c2 times each half of mu
        p_halves = None
        if self.coefficients is not None:
            mu, pairs = self.coefficients
            p_halves = (mu, [tuple((c2 * (mu & 15), c2 * (mu >> 4), c1, x) for c2, c1, x in pair)
                             for pair in pairs])
        self.p_halves = p_halves

        # Farrow coefficients from the five held samples
        coefficients = None
        if issue:
            mu = self.frac >> 24
            pairs = []
            for base in (0, 1):
                pair = []
                for component in (0, 1):
                    x = [self.samples[base + k][component] for k in range(4)]
                    c2 = x[3] - x[2] - x[1] + x[0]
                    c1 = -x[3] + 3 * x[2] - x[1] - x[0]
                    pair.append((c2, c1, x[1]))
                pairs.append(tuple(pair))
            coefficients = (mu, pairs)
        self.coefficients = coefficients

        # Timing NCO and buffer release. The inputs are registered on
        # arrival, and the step uses the frequency register one cycle later.
        freed = 0
        if issue:
            freed, self.frac = self._advance()
            self.pending = self.correction
        else:
            self.pending = sat(self.pending + self.correction, 32)
        self.frequency_used = self.frequency
        self.frequency = frequency_next
        self.correction = correction_next
        self.samples = self.samples[freed:]

        # Beat append
        if accept:
            self.samples.append((signed(tdata, 10), signed(tdata >> 10, 10)))
            self.samples.append((signed(tdata >> 20, 10), signed(tdata >> 30, 10)))

        self.running = 1
