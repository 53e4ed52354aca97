import math

# FFT CONSTANTS
FFT_POINTS = 256
TWIDDLE_ONE = 16384


def twiddle_table():
    table = []
    for k in range(FFT_POINTS):
        angle = 2.0 * math.pi * k / FFT_POINTS
        cos_part = math.floor(TWIDDLE_ONE * math.cos(angle) + 0.5)
        sin_part = math.floor(-TWIDDLE_ONE * math.sin(angle) + 0.5)
        table.append((cos_part, sin_part))
    return table
