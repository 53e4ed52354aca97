import math

# PACKET CONSTANTS
SYNC_BYTE = 0xB8
LANES = 4
DT_FRAME_START = 0x00
DT_FRAME_END = 0x01
DT_RAW12 = 0x2C
CHIRP_WORD_COUNT = 768
CRC_INIT = 0xFFFF
CRC_POLY_REFLECTED = 0x8408

# FFT CONSTANTS
FFT_POINTS = 256
SAMPLE_BITS = 12
BIN_BITS = 16
TWIDDLE_ONE = 16384
TWIDDLE_SHIFT = 14
SLOTS = 4


# BIT HELPERS
def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def to_unsigned(value, bits):
    return value & ((1 << bits) - 1)


def bitrev8(value):
    result = 0
    for bit in range(8):
        if value >> bit & 1:
            result |= 1 << (7 - bit)
    return result


def fits(value, bits):
    return -(1 << (bits - 1)) <= value < (1 << (bits - 1))


# HEADER ECC
ECC_TERMS = (
    (0, 1, 2, 4, 5, 7, 10, 11, 13, 16, 20, 21, 22, 23),
    (0, 1, 3, 4, 6, 8, 10, 12, 14, 17, 20, 21, 22, 23),
    (0, 2, 3, 5, 6, 9, 11, 12, 15, 18, 20, 21, 22),
    (1, 2, 3, 7, 8, 9, 13, 14, 15, 19, 20, 21, 23),
    (4, 5, 6, 7, 8, 9, 16, 17, 18, 19, 20, 22, 23),
    (10, 11, 12, 13, 14, 15, 16, 17, 18, 19, 21, 22, 23),
)

ECC_NONE = "none"
ECC_CORRECTED = "corrected"
ECC_UNCORRECTABLE = "uncorrectable"


def ecc_compute(data):
    ecc = 0
    for parity, terms in enumerate(ECC_TERMS):
        bit = 0
        for term in terms:
            bit ^= data >> term & 1
        ecc |= bit << parity
    return ecc


def ecc_data_column(bit):
    return ecc_compute(1 << bit)


def ecc_check(header):
    """Return (outcome, corrected header) for a 32-bit header {byte3..byte0}."""
    data = header & 0xFFFFFF
    received = header >> 24 & 0x3F
    syndrome = received ^ ecc_compute(data)
    if syndrome == 0:
        return ECC_NONE, data | received << 24
    for bit in range(24):
        if syndrome == ecc_data_column(bit):
            data ^= 1 << bit
            return ECC_CORRECTED, data | ecc_compute(data) << 24
    if syndrome & (syndrome - 1) == 0:
        return ECC_CORRECTED, data | ecc_compute(data) << 24
    return ECC_UNCORRECTABLE, header & 0x3FFFFFFF


def header_word(vc, dt, wc):
    data = (vc & 3) << 6 | (dt & 0x3F) | (wc & 0xFFFF) << 8
    return data | ecc_compute(data) << 24


def header_bytes(vc, dt, wc):
    word = header_word(vc, dt, wc)
    return bytes(word >> (8 * i) & 0xFF for i in range(4))


# CRC-16
def crc16(data, crc=CRC_INIT):
    for byte in data:
        crc ^= byte
        for _ in range(8):
            if crc & 1:
                crc = crc >> 1 ^ CRC_POLY_REFLECTED
            else:
                crc >>= 1
    return crc


# RAW12 SAMPLES
def pack_sample(i_part, q_part):
    i_bits = to_unsigned(i_part, SAMPLE_BITS)
    q_bits = to_unsigned(q_part, SAMPLE_BITS)
    return bytes((i_bits >> 4, q_bits >> 4, (q_bits & 0xF) << 4 | (i_bits & 0xF)))


def unpack_sample(b0, b1, b2):
    i_part = to_signed(b0 << 4 | (b2 & 0xF), SAMPLE_BITS)
    q_part = to_signed(b1 << 4 | b2 >> 4, SAMPLE_BITS)
    return i_part, q_part


def pack_chirp(samples):
    return b"".join(pack_sample(i_part, q_part) for i_part, q_part in samples)


def unpack_chirp(payload):
    return [unpack_sample(*payload[i:i + 3]) for i in range(0, len(payload), 3)]


def sample_word(i_part, q_part):
    return to_unsigned(i_part, SAMPLE_BITS) << 12 | to_unsigned(q_part, SAMPLE_BITS)


def bin_word(i_part, q_part):
    return to_unsigned(i_part, BIN_BITS) << 16 | to_unsigned(q_part, BIN_BITS)


# PACKETS AND LANES
def long_packet(vc, dt, payload):
    crc = crc16(payload)
    return header_bytes(vc, dt, len(payload)) + bytes(payload) + bytes((crc & 0xFF, crc >> 8))


def short_packet(vc, dt, value=0):
    return header_bytes(vc, dt, value)


def chirp_packet(vc, samples):
    return long_packet(vc, DT_RAW12, pack_chirp(samples))


def lane_split(packet):
    return [bytes((SYNC_BYTE,)) + bytes(packet[lane::LANES]) for lane in range(LANES)]


# TWIDDLE TABLE
def twiddle_table():
    table = []
    for k in range(FFT_POINTS):
        angle = 2.0 * math.pi * k / FFT_POINTS
        cos_part = math.floor(TWIDDLE_ONE * math.cos(angle) + 0.5)
        sin_part = math.floor(-TWIDDLE_ONE * math.sin(angle) + 0.5)
        table.append((cos_part, sin_part))
    return table


TWIDDLES = twiddle_table()
QUARTER_ROTATION = (0, 2, 1, 3)

# COMPONENT WIDTHS
STAGE_WIDTHS = {1: 13, 2: 14, 3: 15, 4: 16, 5: 16, 6: 16, 7: 16, 8: 16}
TWIDDLE_WIDTHS = {1: 14, 2: 16, 3: 16}


class FftStats:
    def __init__(self):
        self.saturations = {1: 0, 2: 0, 3: 0}
        self.wraps = {stage: 0 for stage in range(5, 9)}

    def total_saturations(self):
        return sum(self.saturations.values())

    def total_wraps(self):
        return sum(self.wraps.values())


def saturate(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return min(max(value, low), high)


def twiddle_multiply(a, b, w, bits, stats=None, pair=None):
    c, d = w
    real = (a * c - b * d + (1 << (TWIDDLE_SHIFT - 1))) >> TWIDDLE_SHIFT
    imag = (a * d + b * c + (1 << (TWIDDLE_SHIFT - 1))) >> TWIDDLE_SHIFT
    real_out = saturate(real, bits)
    imag_out = saturate(imag, bits)
    if stats is not None:
        stats.saturations[pair] += (real_out != real) + (imag_out != imag)
    return real_out, imag_out


def butterfly_round(value, stage, stats=None):
    """Stage output of a full-precision sum: exact at stages 1-4, R() at 5-8."""
    bits = STAGE_WIDTHS[stage]
    if stage <= 4:
        if not fits(value, bits):
            raise ArithmeticError("stage %d value %d exceeds %d bits" % (stage, value, bits))
        return value
    rounded = (value + 1) >> 1
    # The single sum 65535 rounds to 32768, kept as its low 16 bits like the RTL.
    wrapped = to_signed(rounded, bits)
    if stats is not None and wrapped != rounded:
        stats.wraps[stage] += 1
    return wrapped


def fft_stages(samples, stats=None):
    """Run the datapath on 256 (I, Q) samples in time order.

    Returns the arrays after every step, keyed "s1".."s8" and "tw1".."tw3",
    each a list of 256 (re, im) pairs in stream position order.
    """
    if len(samples) != FFT_POINTS:
        raise ValueError("need %d samples" % FFT_POINTS)
    for i_part, q_part in samples:
        if not (fits(i_part, SAMPLE_BITS) and fits(q_part, SAMPLE_BITS)):
            raise ValueError("sample out of 12-bit range")

    real = [int(s[0]) for s in samples]
    imag = [int(s[1]) for s in samples]
    steps = {}
    for pair in range(1, 5):
        size = FFT_POINTS >> (2 * (pair - 1))
        half = size // 2
        quarter = size // 4
        first = 2 * pair - 1
        second = 2 * pair

        # BF2I
        for base in range(0, FFT_POINTS, size):
            for i in range(half):
                top = base + i
                bottom = top + half
                a_re, a_im = real[top], imag[top]
                b_re, b_im = real[bottom], imag[bottom]
                real[top] = butterfly_round(a_re + b_re, first, stats)
                imag[top] = butterfly_round(a_im + b_im, first, stats)
                real[bottom] = butterfly_round(a_re - b_re, first, stats)
                imag[bottom] = butterfly_round(a_im - b_im, first, stats)
        steps["s%d" % first] = list(zip(real, imag))

        # BF2II with -j on the second half-block
        for base in range(0, FFT_POINTS, size):
            for h in range(2):
                for i in range(quarter):
                    top = base + h * half + i
                    bottom = top + quarter
                    a_re, a_im = real[top], imag[top]
                    if h:
                        b_re, b_im = imag[bottom], -real[bottom]
                    else:
                        b_re, b_im = real[bottom], imag[bottom]
                    real[top] = butterfly_round(a_re + b_re, second, stats)
                    imag[top] = butterfly_round(a_im + b_im, second, stats)
                    real[bottom] = butterfly_round(a_re - b_re, second, stats)
                    imag[bottom] = butterfly_round(a_im - b_im, second, stats)
        steps["s%d" % second] = list(zip(real, imag))

        # TWIDDLE
        if pair < 4:
            stride = FFT_POINTS // size
            for base in range(0, FFT_POINTS, size):
                for q in range(size):
                    rotation = QUARTER_ROTATION[q // quarter]
                    index = (q % quarter) * rotation * stride % FFT_POINTS
                    position = base + q
                    real[position], imag[position] = twiddle_multiply(
                        real[position], imag[position], TWIDDLES[index],
                        TWIDDLE_WIDTHS[pair], stats, pair)
            steps["tw%d" % pair] = list(zip(real, imag))
    return steps


def twiddle_index(pair, position):
    """Table index used at stream position 0..255 by twiddle multiplier 1..3."""
    size = FFT_POINTS >> (2 * (pair - 1))
    quarter = size // 4
    q = position % size
    return (q % quarter) * QUARTER_ROTATION[q // quarter] * (FFT_POINTS // size) % FFT_POINTS


def fft_stream(samples, stats=None):
    """Stage-8 output in stream order: position p holds bin bitrev8(p)."""
    return fft_stages(samples, stats)["s8"]


def fft_bins(samples, stats=None):
    """Stage-8 output in natural bin order."""
    stream = fft_stream(samples, stats)
    return [stream[bitrev8(k)] for k in range(FFT_POINTS)]


DFT_ROTATIONS = [(math.cos(-2.0 * math.pi * k / FFT_POINTS), math.sin(-2.0 * math.pi * k / FFT_POINTS))
                 for k in range(FFT_POINTS)]


def dft_reference(samples, scale=1.0 / 16):
    """Exact floating DFT, X[k] = scale * sum x[n] exp(-j 2 pi k n / 256)."""
    result = []
    for k in range(FFT_POINTS):
        acc_re = 0.0
        acc_im = 0.0
        for n, (i_part, q_part) in enumerate(samples):
            c, s = DFT_ROTATIONS[k * n % FFT_POINTS]
            acc_re += i_part * c - q_part * s
            acc_im += i_part * s + q_part * c
        result.append((acc_re * scale, acc_im * scale))
    return result


# CHIRP NUMBERING AND SLOTS
def chirp_positions(bursts, vc0=0, vc1=1):
    """Number the chirp positions of one port.

    bursts is a sequence of tuples, one per HS burst, in arrival order:
      ("frame_start", vc), ("frame_end", vc), ("short", vc, dt),
      ("long", vc, dt): readable long packet that is not a chirp,
      ("chirp", vc, status): readable RAW12 header, status one of "good",
          "crc_error", "length_error", "overrun", "aborted",
      ("unreadable",): a burst whose header cannot be read, as long as the
          design plan's limit.
    A RAW12 header on a VC of neither channel counts as ("long", vc, 0x2C).

    Returns a list of records. A frame start gives
    {"kind": "frame_start", "slot": frame_base}. A position gives
    {"kind": "position", "position": k, "channel", "number", "slot", "lost",
    "reason"}, reason being None for a good chirp.
    """
    records = []
    frame_base = 0
    position = 0
    last_slot = None

    def take(reason):
        nonlocal position, last_slot
        channel = position & 1
        number = position >> 1
        slot = (frame_base + number) % SLOTS
        records.append({
            "kind": "position",
            "position": position,
            "channel": channel,
            "number": number,
            "slot": slot,
            "lost": reason is not None,
            "reason": reason,
        })
        last_slot = slot
        position += 1

    for burst in bursts:
        kind = burst[0]
        if kind == "frame_start":
            if burst[1] == vc0:
                if last_slot is not None:
                    frame_base = (last_slot >> 1 ^ 1) << 1
                position = 0
                last_slot = None
                records.append({"kind": "frame_start", "slot": frame_base})
        elif kind in ("frame_end", "short", "long"):
            pass
        elif kind == "unreadable":
            take("unreadable")
        elif kind == "chirp":
            vc, status = burst[1], burst[2]
            if vc == vc0 or vc == vc1:
                channel_vc = vc0 if position & 1 == 0 else vc1
                if vc != channel_vc:
                    take("sequence")
                take(None if status == "good" else status)
        else:
            raise ValueError("unknown burst %r" % (burst,))
    return records
