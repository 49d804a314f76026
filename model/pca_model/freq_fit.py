# Frequency fit model

# The fit keeps the information matrix of the weighted line fit as exact
# integers, with the time origin on the newest window and ages counted in
# samples back from it. Only the gains are rounded, so errors never build up
# in the state. The word widths hold for at most 128 windows of one pulse
# whose ages differ by at most 2016 samples, so no state word can overflow.
#
# | Word        | Bits | Content                                              |
# | ----------- | ---- | ---------------------------------------------------- |
# | weight      | 19   | sum of amplitudes a, at most 128 x 4095              |
# | moment1     | 31   | sum of a x age, ages under 2016 + 256 after a shift  |
# | moment2     | 50   | 256 x (1/256 + sum of a x age^2)                     |
# | determinant | 66   | 256 x determinant of the information matrix          |
# | phase       | 32   | phase at the newest window, 2*pi = 2^32, modular     |
# | freq        | 32   | signed phase step per sample, 2*pi = 2^32, modular   |
# | error       | 16   | wrapped innovation, 2*pi = 2^16                      |
# | divisor     | 16   | new determinant from the mantissas, in [2^15, 2^16)  |
# | quotient    | 16   | amplitude / determinant, normalized to [2^15, 2^16)  |
# | mantissas   | 16   | top 16 bits of moment1, moment2 and determinant      |
# | products    | 48   | quotient x mantissa x error, before the final shift  |
#
# The 1/256 in moment2 is the prior on the frequency. With it the first window
# sets the phase exactly and the frequency to 0, and the second sets the
# frequency to the step between the two windows within 2^-15.

MASK16 = 0xFFFF
MASK32 = 0xFFFFFFFF
MOMENT2_SCALE = 8
SHIFT_LIMIT = 63

WEIGHT_BITS = 19
MOMENT1_BITS = 31
MOMENT2_BITS = 50
DETERMINANT_BITS = 66


def signed(value, width):
    """Return the two's complement reading of a width-bit word."""
    value &= (1 << width) - 1
    if value >> (width - 1):
        value -= 1 << width
    return value


def mantissa(value):
    """Return the top 16 bits of value and the right shift that gives them."""
    shift = max(0, value.bit_length() - 16)
    return value >> shift, shift


def clamp_shift(amount):
    """Return a shift amount limited to what the shifters take."""
    return min(max(amount, 0), SHIFT_LIMIT)


class FreqFit:
    """Amplitude-weighted recursive line fit of the window phases of a pulse."""

    def __init__(self):
        self.start(16, 256)

    # Reset the fit at a pulse start
    def start(self, stride, stride_sq):
        self.stride = stride
        self.stride_sq = stride_sq
        self.weight = 0
        self.moment1 = 0
        self.moment2 = 1
        self.determinant = 0
        self.phase = 0
        self.freq = 0

    # Fold one window result in and move the origin to the next window
    def update(self, phase, amplitude):
        # Unwrap against the prediction
        predicted = ((self.phase + 0x8000) >> 16) & MASK16
        error = signed(phase - predicted, 16)
        residual = error >> 4

        # Estimate the new determinant from the mantissas, within the bound
        # that the bit lengths give
        determinant_mantissa, determinant_shift = mantissa(self.determinant)
        moment2_mantissa, moment2_shift = mantissa(self.moment2)
        moment1_mantissa, moment1_shift = mantissa(self.moment1)
        top = max(self.determinant.bit_length(),
                  amplitude.bit_length() + self.moment2.bit_length())
        window = (((determinant_mantissa << (determinant_shift + 17)) >> top)
                  + (((amplitude * moment2_mantissa) << (moment2_shift + 17)) >> top))
        determinant = self.determinant + amplitude * self.moment2

        # Normalize divisor and dividend
        if window >> 17:
            divisor_shift = 2
        elif window >> 16:
            divisor_shift = 1
        else:
            divisor_shift = 0
        divisor = window >> divisor_shift
        divisor_exponent = top - 17 + divisor_shift
        amplitude_shift = 12 - amplitude.bit_length()
        dividend = amplitude << amplitude_shift
        half = 1 if (dividend << 4) >= divisor else 0
        numerator = dividend << (4 - half)

        # Divide, 16 quotient bits
        if amplitude:
            quotient = (numerator << 16) // divisor
            assert 1 << 15 <= quotient < 1 << 16
        else:
            quotient = 0

        # Weight the error by both gains
        product0 = quotient * moment2_mantissa * error
        product1 = quotient * moment1_mantissa * error
        shift0 = clamp_shift(divisor_exponent + amplitude_shift + 5 - half - moment2_shift)
        shift1 = clamp_shift(divisor_exponent + amplitude_shift - half - moment1_shift - 4)
        step_phase = ((product0 << 1) >> shift0) & MASK32
        step_freq = (product1 >> shift1) & MASK32

        # Update the line
        self.phase = (self.phase + step_phase) & MASK32
        self.freq = signed(self.freq + step_freq, 32)
        self.weight += amplitude
        self.determinant = determinant
        estimate = {
            "residual": residual,
            "phase": self.phase,
            "freq": self.freq,
            "measured": phase,
            "amplitude": amplitude,
        }

        # Move the origin to the next window
        self.phase = (self.phase + self.stride * self.freq) & MASK32
        self.moment2 += (2 * self.stride * self.moment1
                         + self.stride_sq * self.weight) << MOMENT2_SCALE
        self.moment1 += self.stride * self.weight
        assert self.weight < 1 << WEIGHT_BITS
        assert self.moment1 < 1 << MOMENT1_BITS
        assert self.moment2 < 1 << MOMENT2_BITS
        assert self.determinant < 1 << DETERMINANT_BITS
        return estimate
