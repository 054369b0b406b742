import numpy as np


# CONSTANTS
STEPS = {1: 16384, 2: 11585, 4: 5181, 6: 2528, 8: 1257}
MCS_BITS = [1, 2, 2, 4, 4, 6, 6, 6, 8, 8, 1]
MCS10 = 10
MCS10_MASK = [1, 0, 0, 0, 0, 1, 0, 1, 0, 1, 1, 1]

STF_SIGNS = {-24: 1, -20: -1, -16: 1, -12: -1, -8: -1, -4: 1,
             4: -1, 8: -1, 12: 1, 16: 1, 20: 1, 24: 1}
STF_AMPLITUDE = 23170
LTF_NEGATIVE = [1, 1, 1, 1, -1, -1, 1, 1, -1, 1, -1, 1, 1, 1, 1, 1, 1, -1, -1, 1, 1, -1, 1, -1, 1, 1, 1, 1]
LTF_POSITIVE = [1, -1, -1, 1, 1, -1, 1, -1, 1, -1, -1, -1, -1, -1, 1, 1, -1, -1, 1, -1, 1, -1, 1, 1, 1, 1, -1, -1]
LTF_VALUES = dict(zip(range(-28, 0), LTF_NEGATIVE)) | dict(zip(range(1, 29), LTF_POSITIVE))
PILOT_AMPLITUDE = 16384

HALFBAND_TAPS = (3, 0, -25, 0, 150, 256, 150, 0, -25, 0, 3)

TABLE_ENTRIES = 256
TAPS = 4
ORDERS = 3
BASIS_TERMS = TAPS * ORDERS
GRAM_TERMS = BASIS_TERMS * (BASIS_TERMS + 1) // 2
TERMS = GRAM_TERMS + BASIS_TERMS
CAPTURE_LENGTH = 512
HISTORY = TAPS - 1

ID_VALUE = 0x4D540100
RESET_MARKER = 0xF0000000
SAMPLES_PER_SYMBOL = 640


# ARITHMETIC
def saturate(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return np.clip(np.asarray(value, dtype=np.int64), low, high)


def to_signed(value, bits):
    value = np.asarray(value, dtype=np.int64) & ((1 << bits) - 1)
    return np.where(value >= (1 << (bits - 1)), value - (1 << bits), value)


def pack_sample(re, im):
    re = np.asarray(re, dtype=np.int64) & 0xFFFF
    im = np.asarray(im, dtype=np.int64) & 0xFFFF
    return (re << 16) | im


def unpack_sample(word):
    word = np.asarray(word, dtype=np.int64)
    return to_signed(word >> 16, 16), to_signed(word, 16)


# SYMBOL LAYOUT
class Layout:
    def __init__(self, wide):
        self.wide = wide
        self.size = 64 if wide else 32
        edge = 28 if wide else 13
        self.used = [k for k in range(-edge, edge + 1) if k != 0]
        self.pilots = [-21, -7, 7, 21] if wide else [-7, 7]
        self.pilot_base = [1, 1, 1, -1] if wide else [1, -1]
        self.data = [k for k in self.used if k not in self.pilots]
        self.prefix = self.size // 4
        self.stages = 3 if wide else 4
        self.stf_symbols, self.ltf_symbols = (2, 2) if wide else (4, 4)
        self.sig_symbols = 2 if wide else 6
        self.sig_mcs = 0 if wide else MCS10

    def bin(self, tone):
        return tone if tone >= 0 else self.size + tone

    def data_bits(self, mcs):
        if mcs == MCS10:
            return 12
        return len(self.data) * MCS_BITS[mcs]

    def words(self, mcs):
        return -(-self.data_bits(mcs) // 32)


def mcs_valid(wide, mcs):
    return 0 <= mcs <= (9 if wide else 10)


# MAPPER
def gray_to_binary(gray):
    value = gray
    shift = gray >> 1
    while shift:
        value ^= shift
        shift >>= 1
    return value


def axis_level(bits):
    gray = 0
    for bit in bits:
        gray = (gray << 1) | int(bit)
    levels = 1 << len(bits)
    return 2 * gray_to_binary(gray) - (levels - 1)


def map_tones(bits, bits_per_tone):
    step = STEPS[bits_per_tone]
    count = len(bits) // bits_per_tone
    re = np.zeros(count, dtype=np.int64)
    im = np.zeros(count, dtype=np.int64)
    for tone in range(count):
        chunk = bits[tone * bits_per_tone:(tone + 1) * bits_per_tone]
        if bits_per_tone == 1:
            re[tone] = (2 * int(chunk[0]) - 1) * step
            continue
        half = bits_per_tone // 2
        re[tone] = axis_level(chunk[:half]) * step
        im[tone] = axis_level(chunk[half:]) * step
    return re, im


def map_mcs10(bits):
    coded = [int(b) for b in bits[:12]]
    repeated = coded + [c ^ m for c, m in zip(coded, MCS10_MASK)]
    return map_tones(repeated, 1)


def word_bits(words, count):
    return [(int(words[i // 32]) >> (i % 32)) & 1 for i in range(count)]


def pilot_polarity(count):
    state = [1] * 7
    polarity = []
    for _ in range(count):
        bit = state[6] ^ state[3]
        polarity.append(1 - 2 * bit)
        state = [bit] + state[:6]
    return polarity


def stf_bins(layout):
    re = np.zeros(layout.size, dtype=np.int64)
    im = np.zeros(layout.size, dtype=np.int64)
    edge = 24 if layout.wide else 12
    for tone, sign in STF_SIGNS.items():
        if abs(tone) <= edge:
            re[layout.bin(tone)] = sign * STF_AMPLITUDE
            im[layout.bin(tone)] = sign * STF_AMPLITUDE
    return re, im


def ltf_bins(layout):
    re = np.zeros(layout.size, dtype=np.int64)
    im = np.zeros(layout.size, dtype=np.int64)
    for tone in layout.used:
        re[layout.bin(tone)] = LTF_VALUES[tone] * PILOT_AMPLITUDE
    return re, im


def data_bins(layout, mcs, words, polarity):
    bits = word_bits(words, layout.data_bits(mcs))
    if mcs == MCS10:
        tone_re, tone_im = map_mcs10(bits)
    else:
        tone_re, tone_im = map_tones(bits, MCS_BITS[mcs])
    re = np.zeros(layout.size, dtype=np.int64)
    im = np.zeros(layout.size, dtype=np.int64)
    for index, tone in enumerate(layout.data):
        re[layout.bin(tone)] = tone_re[index]
        im[layout.bin(tone)] = tone_im[index]
    for tone, base in zip(layout.pilots, layout.pilot_base):
        re[layout.bin(tone)] = PILOT_AMPLITUDE * base * polarity
    return re, im


def ppdu_symbols(wide, mcs, words):
    """Bins of every symbol of a PPDU from its payload words."""
    layout = Layout(wide)
    symbols = []
    for _ in range(layout.stf_symbols):
        symbols.append(stf_bins(layout))
    for _ in range(layout.ltf_symbols):
        symbols.append(ltf_bins(layout))

    sig_words = layout.words(layout.sig_mcs)
    data_words = layout.words(mcs)
    data_count = (len(words) - layout.sig_symbols * sig_words) // data_words
    polarity = pilot_polarity(layout.sig_symbols + data_count)
    position = 0
    for n in range(layout.sig_symbols + data_count):
        symbol_mcs = layout.sig_mcs if n < layout.sig_symbols else mcs
        count = sig_words if n < layout.sig_symbols else data_words
        symbols.append(data_bins(layout, symbol_mcs, words[position:position + count], polarity[n]))
        position += count
    return symbols


def payload_words(wide, mcs, data_symbols):
    layout = Layout(wide)
    return layout.sig_symbols * layout.words(layout.sig_mcs) + data_symbols * layout.words(mcs)


# IFFT
def twiddle(size):
    m = np.arange(size)
    re = np.floor(32767 * np.cos(2 * np.pi * m / size) + 0.5).astype(np.int64)
    im = np.floor(32767 * np.sin(2 * np.pi * m / size) + 0.5).astype(np.int64)
    return re, im


def bit_reverse(size):
    bits = size.bit_length() - 1
    return np.array([int(format(n, f"0{bits}b")[::-1], 2) for n in range(size)])


def ifft(bins_re, bins_im):
    """Fixed-point radix-2 DIF IFFT; returns x[0..N-1] in natural order."""
    re = np.array(bins_re, dtype=np.int64)
    im = np.array(bins_im, dtype=np.int64)
    size = len(re)
    w_re, w_im = twiddle(size)
    stage = 0
    half = size >> 1
    while half:
        for block in range(0, size, 2 * half):
            top = np.arange(block, block + half)
            bottom = top + half
            j = top % half
            a_re, a_im = re[top], im[top]
            d_re = a_re - re[bottom]
            d_im = a_im - im[bottom]
            t_re, t_im = w_re[j << stage], w_im[j << stage]
            re[top] = saturate((a_re + re[bottom]) >> 1, 16)
            im[top] = saturate((a_im + im[bottom]) >> 1, 16)
            re[bottom] = saturate((d_re * t_re - d_im * t_im + (1 << 15)) >> 16, 16)
            im[bottom] = saturate((d_re * t_im + d_im * t_re + (1 << 15)) >> 16, 16)
        stage += 1
        half >>= 1
    order = bit_reverse(size)
    return re[order], im[order]


def cyclic_prefix(x_re, x_im):
    size = len(x_re)
    start = size - size // 4
    return (np.concatenate([x_re[start:], x_re]), np.concatenate([x_im[start:], x_im]))


# SHAPER
def window(symbols):
    """Symbols are (x_re, x_im) IFFT outputs; returns the windowed base-rate PPDU."""
    parts_re, parts_im = [], []
    previous_re, previous_im = 0, 0
    for x_re, x_im in symbols:
        s_re, s_im = cyclic_prefix(x_re, x_im)
        s_re[0] = (s_re[0] + previous_re) >> 1
        s_im[0] = (s_im[0] + previous_im) >> 1
        previous_re, previous_im = int(x_re[0]), int(x_im[0])
        parts_re.append(s_re)
        parts_im.append(s_im)
    return np.concatenate(parts_re), np.concatenate(parts_im)


def halfband_component(x):
    x = np.asarray(x, dtype=np.int64)
    length = len(x)
    padded = np.concatenate([np.zeros(2, np.int64), x, np.zeros(3, np.int64)])
    n = np.arange(length) + 2
    odd = (150 * (padded[n] + padded[n + 1])
           - 25 * (padded[n - 1] + padded[n + 2])
           + 3 * (padded[n - 2] + padded[n + 3])
           + 128) >> 8
    y = np.empty(2 * length, dtype=np.int64)
    y[0::2] = x
    y[1::2] = saturate(odd, 16)
    return y


def halfband(x_re, x_im):
    return halfband_component(x_re), halfband_component(x_im)


def interpolate(x_re, x_im, stages):
    for _ in range(stages):
        x_re, x_im = halfband(x_re, x_im)
    return x_re, x_im


def shape(wide, symbols_bins):
    transformed = [ifft(re, im) for re, im in symbols_bins]
    base_re, base_im = window(transformed)
    return interpolate(base_re, base_im, Layout(wide).stages)


# PREDISTORTER
def table_index(x_re, x_im, shift):
    power = x_re * x_re + x_im * x_im
    return np.minimum(255, power >> shift)


def delayed(values, q):
    values = np.asarray(values, dtype=np.int64)
    if q == 0:
        return values
    return np.concatenate([np.zeros(q, dtype=np.int64), values[:-q]])


def predistort(x_re, x_im, tables, shift, enabled):
    """tables is an int array [tap, entry, 2] of Q2.14 gains; returns y and the indices."""
    x_re = np.asarray(x_re, dtype=np.int64)
    x_im = np.asarray(x_im, dtype=np.int64)
    index = table_index(x_re, x_im, shift)
    if not enabled:
        return x_re.copy(), x_im.copy(), index
    sum_re = np.zeros_like(x_re)
    sum_im = np.zeros_like(x_im)
    for q in range(TAPS):
        d_re, d_im, d_index = delayed(x_re, q), delayed(x_im, q), delayed(index, q)
        g_re = tables[q, d_index, 0]
        g_im = tables[q, d_index, 1]
        sum_re += g_re * d_re - g_im * d_im
        sum_im += g_re * d_im + g_im * d_re
    y_re = saturate((sum_re + (1 << 13)) >> 14, 16)
    y_im = saturate((sum_im + (1 << 13)) >> 14, 16)
    return y_re, y_im, index


def to_dac(y_re, y_im):
    return saturate((np.asarray(y_re) + 8) >> 4, 12), saturate((np.asarray(y_im) + 8) >> 4, 12)


def pack_dac(d_i, d_q):
    return ((np.asarray(d_i, dtype=np.int64) & 0xFFF) << 12) | (np.asarray(d_q, dtype=np.int64) & 0xFFF)


# POWER AMPLIFIER LOOP
def pa(d_i, d_q):
    d_i = np.asarray(d_i, dtype=np.int64)
    d_q = np.asarray(d_q, dtype=np.int64)
    power = d_i * d_i + d_q * d_q
    return saturate(d_i - ((d_i * power) >> 20), 12), saturate(d_q - ((d_q * power) >> 20), 12)


def observation(d_i, d_q, delay, count):
    """Observation samples m = 0..count-1 for one PPDU's DAC samples, looped back after delay."""
    source_i = np.zeros(count, dtype=np.int64)
    source_q = np.zeros(count, dtype=np.int64)
    m = np.arange(count) - delay
    inside = (m >= 0) & (m < len(d_i))
    source_i[inside] = np.asarray(d_i)[m[inside]]
    source_q[inside] = np.asarray(d_q)[m[inside]]
    return pa(source_i, source_q)


# ADAPTATION ENGINE
def capture(pd_re, pd_im, d_i, d_q, start, loop_delay, pa_delay):
    """CX and CY contents as (re, im) pairs, or None when the PPDU is too short."""
    if start + CAPTURE_LENGTH > len(pd_re):
        return None
    first = start + loop_delay
    o_i, o_q = observation(d_i, d_q, pa_delay, first + CAPTURE_LENGTH)
    cx = (np.asarray(pd_re[start:start + CAPTURE_LENGTH]), np.asarray(pd_im[start:start + CAPTURE_LENGTH]))
    cy = (o_i[first:] << 4, o_q[first:] << 4)
    return cx, cy


def basis(y_re, y_im, shift):
    """phi[n, b] for b = 3q + k', as two int arrays of shape (512, 12)."""
    y_re = np.asarray(y_re, dtype=np.int64)
    y_im = np.asarray(y_im, dtype=np.int64)
    magnitude = np.minimum(32767, (y_re * y_re + y_im * y_im) >> shift)
    third_re = saturate((y_re * magnitude + (1 << 14)) >> 15, 16)
    third_im = saturate((y_im * magnitude + (1 << 14)) >> 15, 16)
    fifth_re = saturate((third_re * magnitude + (1 << 14)) >> 15, 16)
    fifth_im = saturate((third_im * magnitude + (1 << 14)) >> 15, 16)
    orders_re = [y_re, third_re, fifth_re]
    orders_im = [y_im, third_im, fifth_im]
    phi_re = np.zeros((len(y_re), BASIS_TERMS), dtype=np.int64)
    phi_im = np.zeros((len(y_re), BASIS_TERMS), dtype=np.int64)
    for q in range(TAPS):
        for k in range(ORDERS):
            phi_re[:, ORDERS * q + k] = delayed(orders_re[k], q)
            phi_im[:, ORDERS * q + k] = delayed(orders_im[k], q)
    return phi_re, phi_im


def term_pairs():
    pairs = [(i, j) for i in range(BASIS_TERMS) for j in range(i, BASIS_TERMS)]
    return pairs + [(i, None) for i in range(BASIS_TERMS)]


def round_product(value):
    return saturate((value + 1) >> 1, 31)


def correlate(phi_re, phi_im, z_re, z_im):
    """Terms as an int array [90, 2] of 40-bit sums over n = 3..511."""
    used = slice(HISTORY, CAPTURE_LENGTH)
    z_re = np.asarray(z_re, dtype=np.int64)[used]
    z_im = np.asarray(z_im, dtype=np.int64)[used]
    terms = np.zeros((TERMS, 2), dtype=np.int64)
    for t, (i, j) in enumerate(term_pairs()):
        a_re, a_im = phi_re[used, i], phi_im[used, i]
        if j is None:
            b_re, b_im = z_re, z_im
        else:
            b_re, b_im = phi_re[used, j], phi_im[used, j]
        terms[t, 0] = round_product(a_re * b_re + a_im * b_im).sum()
        if i != j:
            terms[t, 1] = round_product(a_re * b_im - a_im * b_re).sum()
    assert np.all(np.abs(terms) < (1 << 39))
    return terms


def term_words(terms):
    words = []
    for re, im in terms:
        for value in (int(re), int(im)):
            words.append(value & 0xFFFFFFFF)
            words.append(int(to_signed(value >> 32, 8)) & 0xFFFFFFFF)
    return words


def coefficients(words):
    """COEF register words to an int array [12, 2] of (real, imaginary)."""
    words = np.asarray(words, dtype=np.int64)
    return np.stack([to_signed(words >> 16, 16), to_signed(words, 16)], axis=1)


def expand(coef):
    """coef is [12, 2]; returns tables [4, 256, 2] in Q2.14."""
    coef = np.asarray(coef, dtype=np.int64)
    r = ((2 * np.arange(TABLE_ENTRIES) + 1) << 6).astype(np.int64)
    tables = np.zeros((TAPS, TABLE_ENTRIES, 2), dtype=np.int64)
    for q in range(TAPS):
        for part in range(2):
            a1, a3, a5 = coef[ORDERS * q:ORDERS * q + 3, part]
            inner = saturate(a3 + ((r * a5 + (1 << 14)) >> 15), 16)
            tables[q, :, part] = saturate(a1 + ((r * inner + (1 << 14)) >> 15), 16)
    return tables


def pack_tables(tables):
    return [int(pack_sample(tables[q, e, 0], tables[q, e, 1]))
            for q in range(TAPS) for e in range(TABLE_ENTRIES)]


# WHOLE BLOCK
class Ppdu:
    def __init__(self, wide, mcs, words, tables, shift, enabled):
        self.wide = wide
        self.mcs = mcs
        self.words = list(words)
        self.shaped_re, self.shaped_im = shape(wide, ppdu_symbols(wide, mcs, words))
        self.pd_re, self.pd_im, self.index = predistort(
            self.shaped_re, self.shaped_im, tables, shift, enabled)
        self.dac_i, self.dac_q = to_dac(self.pd_re, self.pd_im)

    @property
    def dac(self):
        return pack_dac(self.dac_i, self.dac_q)


class MoireTx:
    """Transaction-level model: every packet completes, PPDU, capture and correlation included,
    before the next packet is taken."""

    def __init__(self, lanes=2, pa_delay=7):
        self.lanes = lanes
        self.pa_delay = pa_delay
        self.ctrl = 0
        self.flags = 0
        self.discards = 0
        self.aborts = 0
        self.dpd_shift = 22
        self.basis_shift = 15
        self.loop_delay = 0
        self.capture_start = 0
        self.coef = [0] * BASIS_TERMS
        self.tables = np.zeros((TAPS, TABLE_ENTRIES, 2), dtype=np.int64)
        self.tables_valid = False
        self.expansions = []
        self.armed = False
        self.captured = False
        self.terms_ready = False
        self.cx = (np.zeros(CAPTURE_LENGTH, np.int64), np.zeros(CAPTURE_LENGTH, np.int64))
        self.cy = (np.zeros(CAPTURE_LENGTH, np.int64), np.zeros(CAPTURE_LENGTH, np.int64))
        self.terms = np.zeros((TERMS, 2), dtype=np.int64)
        self.term_values = term_words(self.terms)
        self.ppdus = []
        self.status = [(1, RESET_MARKER)]
        self.discarding = True
        self.pending = None

    # REGISTERS
    def read_register(self, address):
        if address == 0x000:
            return ID_VALUE
        if address == 0x001:
            return self.lanes | (255 << 4) | (TAPS << 12) | (BASIS_TERMS << 16)
        if address == 0x002:
            return self.ctrl
        if address == 0x003:
            return ((self.armed << 1) | (self.captured << 2) | (self.terms_ready << 4)
                    | (self.tables_valid << 6))
        if address == 0x004:
            return self.flags
        if address == 0x005:
            return self.discards
        if address == 0x006:
            return self.aborts
        if address == 0x008:
            return self.dpd_shift
        if address == 0x009:
            return self.basis_shift
        if address == 0x00A:
            return self.loop_delay
        if address == 0x00B:
            return self.capture_start
        if 0x010 <= address < 0x010 + BASIS_TERMS:
            return self.coef[address - 0x010]
        if 0x100 <= address < 0x100 + 4 * TERMS:
            return self.term_values[address - 0x100]
        return 0

    def write_register(self, address, value):
        value &= 0xFFFFFFFF
        if address == 0x002:
            self.ctrl = value & 0x3
        elif address == 0x004:
            self.flags &= ~value & 0x1F
        elif address == 0x008:
            self.dpd_shift = value & 0x1F
        elif address == 0x009:
            self.basis_shift = value & 0x1F
        elif address == 0x00A and not self.armed:
            self.loop_delay = value & 0x3FF
        elif address == 0x00B and not self.armed:
            self.capture_start = value & 0xFFFF
        elif address == 0x00C:
            self.command(value)
        elif 0x010 <= address < 0x010 + BASIS_TERMS:
            self.coef[address - 0x010] = value

    def command(self, value):
        if value & 0x2:
            self.tables = expand(coefficients(self.coef))
            self.tables_valid = True
            self.expansions.append(self.tables)
        if value & 0x4:
            self.correlate()
        if value & 0x1:
            self.armed = True
            self.captured = False

    def correlate(self):
        phi_re, phi_im = basis(self.cy[0], self.cy[1], self.basis_shift)
        self.terms = correlate(phi_re, phi_im, self.cx[0], self.cx[1])
        self.term_values = term_words(self.terms)
        self.terms_ready = True

    # PACKETS
    def bad_packet(self):
        self.flags |= 0x8
        self.discards = min(0xFFFF, self.discards + 1)

    def abort(self):
        self.flags |= 0x4
        self.aborts = min(0xFFFF, self.aborts + 1)
        if self.armed:
            self.cancel_capture()

    def cancel_capture(self):
        self.armed = False
        self.flags |= 0x10

    def run(self, words):
        """words is a list of (enc_last, enc_data)."""
        for last, data in words:
            last = int(last)
            data = int(data) & 0xFFFFFFFF
            if self.discarding:
                self.discarding = not last
            elif self.pending is None:
                self.header(last, data)
            elif self.pending[0] == "write":
                _, address = self.pending
                self.write_register(address, data)
                self.pending = None if last else ("write", (address + 1) & 0xFFFF)
            else:
                self.payload(last, data)
        return self

    def header(self, last, header):
        kind = header >> 28
        address = header & 0xFFFF
        count = (header >> 16) & 0xFFF
        if kind == 0x0 and last:
            return
        if kind == 0x1 and not last:
            self.pending = ("write", address)
            return
        if kind == 0x2 and last and count:
            self.status.append((0, header))
            for offset in range(count):
                self.status.append((int(offset == count - 1),
                                    self.read_register((address + offset) & 0xFFFF)))
            return
        if kind == 0x3 and self.ppdu_valid(header):
            if last:
                self.abort()
            else:
                self.pending = ("ppdu", header, [])
            return
        self.bad_packet()
        self.discarding = not last

    def ppdu_valid(self, header):
        wide = (header >> 27) & 1
        return mcs_valid(wide, (header >> 23) & 0xF) and (header & 0xFFF) != 0

    def payload(self, last, data):
        _, header, words = self.pending
        words.append(data)
        wide = (header >> 27) & 1
        mcs = (header >> 23) & 0xF
        expected = payload_words(wide, mcs, header & 0xFFF)
        if len(words) < expected and not last:
            return
        self.pending = None
        if len(words) < expected or not last:
            # Early or missing enc_last aborts the PPDU, and a missing one leaves the rest discarded.
            self.discarding = not last
            self.abort()
            return
        self.ppdu(header, words)

    def ppdu(self, header, words):
        wide = (header >> 27) & 1
        mcs = (header >> 23) & 0xF
        enabled = bool(self.ctrl & 0x1) and self.tables_valid
        ppdu = Ppdu(bool(wide), mcs, words, self.tables, self.dpd_shift, enabled)
        self.ppdus.append(ppdu)
        if self.armed:
            self.take_capture(ppdu)

    def take_capture(self, ppdu):
        taken = capture(ppdu.pd_re, ppdu.pd_im, ppdu.dac_i, ppdu.dac_q,
                        self.capture_start, self.loop_delay, self.pa_delay)
        if taken is None:
            self.cancel_capture()
            return
        self.cx, self.cy = taken
        self.armed = False
        self.captured = True
        if self.ctrl & 0x2:
            self.correlate()
