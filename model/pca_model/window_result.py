# Window result model

RES_LAT = 18

RE_WIDTH = 37
ER_WIDTH = 41
MANTISSA_WIDTH = 18
GUARD_WIDTH = 2
ER_MANTISSA_WIDTH = 16
ANGLE_FRACTION = 4
ANGLE_WIDTH = 16 + ANGLE_FRACTION
ITERATIONS = 15
MAGNITUDE_ITERATION = 7
QUOTIENT_WIDTH = 14
AMPLITUDE_MAX = 4095

# atan(2**-i) for i = 1 to 15, with 2*pi = 2**20
ATAN_TABLE = (
    77376, 40884, 20753, 10417, 5213, 2607, 1304, 652,
    326, 163, 81, 41, 20, 10, 5,
)

# Gain after seven iterations, 1.16442, as 19078 / 2**14
GAIN = 19078
GAIN_SHIFT = 14


def leading_zeros(value, width):
    """Count the zeros above the leading one of an unsigned word."""
    return width - value.bit_length()


class WindowResult:
    """Phase and amplitude of one window, bit exact to the hardware.

    Phase. The magnitudes of re and im are taken, and the larger becomes x
    and the smaller y (x wins a tie). Both are shifted left by the leading
    zeros of (|re| | |im|) in 37 bits and cut to their top 18 bits, with
    two zero guard bits below. Fifteen vectoring iterations, i = 1 to 15,
    follow. Each shifts x and y right by i with floor and turns by
    atan(2**-i) from the table, rounded to nearest with 2*pi = 2**20.
    The angle starts from the octant's base angle, plus 8 (a half phase
    LSB), and adds or subtracts the table entry by the octant's sense, so
    the phase, the top 16 bits of the 20-bit angle, is that angle rounded
    half up. re = im = 0 gives phase 0.

    Amplitude. The magnitude is x after iteration 7, shifted right by 4
    with floor. Er is shifted left by its leading zeros in 41 bits and cut
    to its top 16 bits, then multiplied by the gain of seven iterations,
    19078 / 2**14, with floor. A radix-4 restoring division of 7 digits
    gives the 14-bit quotient Q = floor(magnitude * 2**12 / divisor).
    The amplitude is Q shifted right by s = 1 + zeros(P) - zeros(Er) with
    floor, limited to 4095. A negative s gives 4095, and s of 14 or more
    gives 0. Er = 0 or re = im = 0 gives 0.

    Against exact atan2 the phase is within 1.14 LSB for every nonzero P.
    This bound is the largest error over every normalized pair
    (2**17 <= x < 2**18, 0 <= y <= x) in both senses of rotation, with the
    exact angle taken at the corners of the square of inputs that the cut
    maps to the pair. That error is 1.1359 LSB, which re = 17845059584,
    im = -5778046975 reaches. The amplitude below 4095 is within 1.17 LSB.
    """

    @staticmethod
    def normalize(re, im):
        """Return the 18-bit x and y, the leading zeros and the octant."""
        negative_re = re < 0
        negative_im = im < 0
        magnitude_re = -re if negative_re else re
        magnitude_im = -im if negative_im else im
        swap = magnitude_im > magnitude_re

        # Shift both by the leading zeros of the larger one
        zeros = leading_zeros(magnitude_re | magnitude_im, RE_WIDTH)
        if zeros == RE_WIDTH:
            zeros = 0
        cut = RE_WIDTH - MANTISSA_WIDTH
        top_re = ((magnitude_re << zeros) >> cut)
        top_im = ((magnitude_im << zeros) >> cut)
        x = top_im if swap else top_re
        y = top_re if swap else top_im
        return x, y, zeros, swap, negative_re, negative_im

    @staticmethod
    def start_angle(swap, negative_re, negative_im):
        """Return the base angle with its rounding half, and the sense."""
        if swap:
            base = (2 if negative_im else 0) + 1
        else:
            base = 2 if negative_re else 0
        angle = (base << (ANGLE_WIDTH - 2)) + (1 << (ANGLE_FRACTION - 1))
        backward = swap ^ negative_re ^ negative_im
        return angle, backward

    @staticmethod
    def vector(x, y, angle, backward):
        """Run the iterations, return the final angle and x after iteration 7."""
        x = x << GUARD_WIDTH
        y = y << GUARD_WIDTH
        magnitude = 0
        for i in range(1, ITERATIONS + 1):
            step = ATAN_TABLE[i - 1]
            shifted_x = x >> i
            shifted_y = y >> i
            if y >= 0:
                x = x + shifted_y
                y = y - shifted_x
                forward = True
            else:
                x = x - shifted_y
                y = y + shifted_x
                forward = False
            if forward != backward:
                angle = (angle + step) & ((1 << ANGLE_WIDTH) - 1)
            else:
                angle = (angle - step) & ((1 << ANGLE_WIDTH) - 1)
            assert 0 <= x < (1 << 21)
            assert -(1 << 20) <= y < (1 << 20)
            if i == MAGNITUDE_ITERATION:
                magnitude = x
        return angle, magnitude

    @staticmethod
    def divisor(er):
        """Return the gain-scaled divisor and the leading zeros of er."""
        zeros = leading_zeros(er, ER_WIDTH)
        if zeros == ER_WIDTH:
            zeros = 0
        mantissa = (er << zeros) >> (ER_WIDTH - ER_MANTISSA_WIDTH)
        return (mantissa * GAIN) >> GAIN_SHIFT, zeros

    @staticmethod
    def divide(dividend, divisor):
        """Radix-4 restoring division, 7 digits, remainder below 4 * divisor."""
        bound = divisor << 2
        remainder = dividend
        quotient = 0
        for _ in range(QUOTIENT_WIDTH // 2):
            trial = remainder << 2
            digit = 0
            for multiple in (3, 2, 1):
                if trial >= multiple * bound:
                    digit = multiple
                    break
            remainder = trial - digit * bound
            assert divisor == 0 or remainder < bound
            quotient = (quotient << 2) | digit
        return quotient

    @classmethod
    def compute(cls, re, im, es, er):
        x, y, zeros, swap, negative_re, negative_im = cls.normalize(re, im)
        angle, backward = cls.start_angle(swap, negative_re, negative_im)
        angle, magnitude = cls.vector(x, y, angle, backward)
        zero_vector = re == 0 and im == 0
        phase = 0 if zero_vector else angle >> ANGLE_FRACTION

        # Divide the magnitude by the scaled energy
        divisor, er_zeros = cls.divisor(er)
        quotient = cls.divide(magnitude >> 4, divisor)
        shift = 1 + zeros - er_zeros
        if er == 0 or zero_vector:
            amplitude = 0
        elif shift < 0:
            amplitude = AMPLITUDE_MAX
        elif shift >= QUOTIENT_WIDTH:
            amplitude = 0
        else:
            amplitude = min(AMPLITUDE_MAX, quotient >> shift)
        return {"phase": phase, "amplitude": amplitude}


def compute(re, im, es, er):
    """Return the phase and amplitude of one window."""
    return WindowResult.compute(re, im, es, er)
