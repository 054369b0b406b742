import pathlib
import sys

import numpy as np

ROOT = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))
import moire  # noqa: E402
import vectors  # noqa: E402

IFFT_TOLERANCE = 4            # LSB of Q1.15, each component
EXPANSION_TOLERANCE = 2       # LSB of Q2.14
ENERGY_TOLERANCE = 1e-3       # relative to 16384^2
BASIS_TOLERANCE = 2           # LSB of Q1.15
# Each of the 509 rounded product parts is within half an LSB of half the exact sum.
TERM_TOLERANCE = 509 // 2 + 1


# CHECKS
def ifft_matches(bins_re, bins_im, x_re, x_im):
    reference = np.fft.ifft(np.asarray(bins_re) + 1j * np.asarray(bins_im))
    error = np.maximum(np.abs(x_re - reference.real), np.abs(x_im - reference.imag))
    return error.max() <= IFFT_TOLERANCE


def halfband_unity_at_dc(level, y):
    interior = np.asarray(y[8:-8], dtype=np.float64)
    return np.all(np.abs(interior / level - 1.0) < 1e-12)


def energy_matches(points_re, points_im):
    energy = np.mean(np.asarray(points_re, np.float64) ** 2 + np.asarray(points_im, np.float64) ** 2)
    return abs(energy / 16384.0 ** 2 - 1.0) <= ENERGY_TOLERANCE


def gray_neighbours(bits_per_axis, levels):
    order = np.argsort(levels)
    codes = np.arange(1 << bits_per_axis)[order]
    steps = np.diff(np.sort(levels))
    one_bit = [bin(int(a) ^ int(b)).count("1") == 1 for a, b in zip(codes[:-1], codes[1:])]
    return all(one_bit) and np.all(steps == 2)


def expansion_matches(coef, tables):
    r = (2 * np.arange(moire.TABLE_ENTRIES) + 1) / 512.0
    scaled = np.asarray(coef, np.float64) / 16384.0
    for q in range(moire.TAPS):
        for part in range(2):
            a1, a3, a5 = scaled[3 * q:3 * q + 3, part]
            reference = (a1 + r * (a3 + r * a5)) * 16384.0
            if np.abs(tables[q, :, part] - reference).max() > EXPANSION_TOLERANCE:
                return False
    return True


def basis_matches(y_re, y_im, shift, phi_re, phi_im):
    y = np.asarray(y_re, np.float64) + 1j * np.asarray(y_im, np.float64)
    magnitude = np.minimum(32767.0, np.floor(np.abs(y) ** 2 / 2.0 ** shift)) / 32768.0
    for k in range(moire.ORDERS):
        reference = y * magnitude ** k
        for q in range(moire.TAPS):
            delayed = np.concatenate([np.zeros(q), reference[:len(reference) - q]])
            actual = phi_re[:, 3 * q + k] + 1j * phi_im[:, 3 * q + k]
            error = np.maximum(np.abs(actual.real - delayed.real), np.abs(actual.imag - delayed.imag))
            if error.max() > BASIS_TOLERANCE:
                return False
    return True


def terms_match(phi_re, phi_im, z_re, z_im, terms):
    phi = (phi_re + 1j * phi_im)[moire.HISTORY:].astype(np.complex128)
    z = (np.asarray(z_re) + 1j * np.asarray(z_im))[moire.HISTORY:].astype(np.complex128)
    gram = phi.conj().T @ phi
    cross = phi.conj().T @ z
    reference = [gram[i, j] if j is not None else cross[i] for i, j in moire.term_pairs()]
    reference = np.array(reference) / 2.0
    error = np.maximum(np.abs(terms[:, 0] - reference.real), np.abs(terms[:, 1] - reference.imag))
    return error.max() <= TERM_TOLERANCE


def slope_saturates(coef, part, upward):
    """a_3 + rnd(r a_5) leaves 16 bits in the given direction at every entry of every tap."""
    r = (2 * np.arange(moire.TABLE_ENTRIES) + 1) << 6
    for q in range(moire.TAPS):
        a3, a5 = coef[3 * q + 1, part], coef[3 * q + 2, part]
        slope = a3 + ((r * a5 + (1 << 14)) >> 15)
        outside = slope > 32767 if upward else slope < -32768
        if not np.all(outside):
            return False
    return True


def gains_inside(coef):
    tables = moire.expand(coef)
    return np.all(np.abs(tables) < 32767)


def clamp_mixed(y_re, y_im, shift):
    """m = min(32767, p >> shift) is clamped on at least 50 captured samples and left alone on 50 more."""
    clamped = int((((np.asarray(y_re) ** 2 + np.asarray(y_im) ** 2) >> shift) > 32767).sum())
    return 50 <= clamped <= len(y_re) - 50


def cases_equal(first, second):
    names = sorted(path.name for path in first.glob("*.hex"))
    if names != sorted(path.name for path in second.glob("*.hex")):
        return False
    return all((first / name).read_text() == (second / name).read_text() for name in names)


def perturbed(values, index, delta):
    values = np.array(values, copy=True)
    values.flat[index] += delta
    return values


# TESTS
def test_ifft_against_numpy():
    rng = np.random.default_rng(1)
    for size in (32, 64):
        for _ in range(50):
            bins_re = rng.integers(-23170, 23171, size)
            bins_im = rng.integers(-23170, 23171, size)
            x_re, x_im = moire.ifft(bins_re, bins_im)
            assert ifft_matches(bins_re, bins_im, x_re, x_im)
        assert not ifft_matches(bins_re, bins_im, perturbed(x_re, 5, 16), x_im)


def test_ifft_of_mapped_symbols():
    rng = np.random.default_rng(2)
    for wide, mcs in ((True, 9), (True, 0), (False, 10), (False, 7)):
        layout = moire.Layout(wide)
        words = [int(w) for w in rng.integers(0, 1 << 32, moire.payload_words(wide, mcs, 2), dtype=np.uint64)]
        for bins_re, bins_im in moire.ppdu_symbols(wide, mcs, words):
            assert len(bins_re) == layout.size
            x_re, x_im = moire.ifft(bins_re, bins_im)
            assert ifft_matches(bins_re, bins_im, x_re, x_im)
    assert not ifft_matches(bins_re, bins_im, x_re, perturbed(x_im, 0, -16))


def test_halfband_dc_gain():
    assert sum(moire.HALFBAND_TAPS) == 512
    for level in (12345, -20000, 32767):
        x = np.full(64, level)
        y_re, y_im = moire.halfband(x, -x)
        assert len(y_re) == 128
        assert halfband_unity_at_dc(level, y_re) and halfband_unity_at_dc(-level, y_im)
    assert not halfband_unity_at_dc(level, perturbed(y_re, 41, 1))


def test_constellation_energy_and_gray_code():
    for bits_per_tone in (1, 2, 4, 6, 8):
        patterns = np.arange(1 << bits_per_tone)
        bits = [(int(p) >> (bits_per_tone - 1 - b)) & 1 for p in patterns for b in range(bits_per_tone)]
        points_re, points_im = moire.map_tones(bits, bits_per_tone)
        assert len(set(zip(points_re, points_im))) == 1 << bits_per_tone
        assert energy_matches(points_re, points_im)
        if bits_per_tone > 1:
            half = bits_per_tone // 2
            levels = np.array([moire.axis_level([(g >> (half - 1 - b)) & 1 for b in range(half)])
                               for g in range(1 << half)])
            assert gray_neighbours(half, levels)
    wrong_step = points_re * 1300 // 1257
    assert not energy_matches(wrong_step, points_im)
    natural_binary = 2 * np.arange(1 << half) - ((1 << half) - 1)
    assert not gray_neighbours(half, natural_binary)


def test_mcs10_repetition_and_pilots():
    layout = moire.Layout(False)
    word = 0xABC
    bins_re, _ = moire.data_bins(layout, moire.MCS10, [word], 1)
    tones = np.array([bins_re[layout.bin(k)] for k in layout.data]) > 0
    coded = np.array([(word >> i) & 1 for i in range(12)], dtype=bool)
    assert np.array_equal(tones[:12], coded)
    assert np.array_equal(tones[12:], coded ^ np.array(moire.MCS10_MASK, dtype=bool))
    assert moire.pilot_polarity(8) == [1, 1, 1, 1, -1, -1, -1, 1]


def test_expansion_against_float():
    rng = np.random.default_rng(3)
    for _ in range(20):
        coef = rng.integers(-4000, 4001, (moire.BASIS_TERMS, 2))
        coef[0::3] += rng.integers(-8000, 8001, (moire.TAPS, 2))
        tables = moire.expand(coef)
        assert expansion_matches(coef, tables)
    assert not expansion_matches(coef, perturbed(tables, 700, 8))


def test_identity_tables_leave_samples_unchanged():
    coef = np.zeros((moire.BASIS_TERMS, 2), dtype=np.int64)
    coef[0, 0] = 16384
    tables = moire.expand(coef)
    assert np.all(tables[0, :, 0] == 16384) and np.all(tables[1:] == 0) and np.all(tables[0, :, 1] == 0)
    rng = np.random.default_rng(4)
    x_re = rng.integers(-32768, 32768, 1000)
    x_im = rng.integers(-32768, 32768, 1000)
    y_re, y_im, _ = moire.predistort(x_re, x_im, tables, 16, True)
    assert np.array_equal(y_re, x_re) and np.array_equal(y_im, x_im)
    y_re, _, _ = moire.predistort(x_re, x_im, perturbed(tables, 2 * 255, 1), 16, True)
    assert not np.array_equal(y_re, x_re)


def test_basis_and_correlation_terms_against_float():
    model = moire.MoireTx().run(vectors.workload().words)
    assert model.terms_ready
    y_re, y_im = model.cy
    phi_re, phi_im = moire.basis(y_re, y_im, vectors.WORKLOAD_BASIS_SHIFT)
    assert basis_matches(y_re, y_im, vectors.WORKLOAD_BASIS_SHIFT, phi_re, phi_im)
    assert not basis_matches(y_re, y_im, vectors.WORKLOAD_BASIS_SHIFT, perturbed(phi_re, 100 * 12 + 4, 3), phi_im)

    z_re, z_im = model.cx
    assert terms_match(phi_re, phi_im, z_re, z_im, model.terms)
    assert not terms_match(phi_re, phi_im, z_re, z_im, perturbed(model.terms, 2 * 80 + 1, TERM_TOLERANCE + 1))


def test_limits_case_reaches_both_clamps():
    model = moire.MoireTx().run(vectors.limits().words)
    assert model.terms_ready and len(model.expansions) == 1
    coef = moire.coefficients(model.coef)
    assert slope_saturates(coef, 0, True) and slope_saturates(coef, 1, False)
    assert gains_inside(coef)
    assert not slope_saturates(perturbed(coef, 2 * 10, -8192), 0, True)
    assert not slope_saturates(perturbed(coef, 2 * 4 + 1, 8192), 1, False)
    assert not gains_inside(perturbed(coef, 0, 200))

    y_re, y_im = model.cy
    assert clamp_mixed(y_re, y_im, vectors.LIMITS_BASIS_SHIFT)
    assert not clamp_mixed(y_re, y_im, 4)
    assert not clamp_mixed(y_re, y_im, 18)


def test_power_amplifier_loop_against_float():
    d_i = np.arange(-2048, 2048, 7)
    d_q = d_i[::-1]
    o_i, o_q = moire.pa(d_i, d_q)
    power = d_i.astype(np.float64) ** 2 + d_q ** 2
    reference = np.clip(d_i - d_i * power / 2.0 ** 20, -2048, 2047)
    assert np.abs(o_i - reference).max() <= 1
    assert not np.abs(perturbed(o_i, 10, 2) - reference).max() <= 1


def test_committed_vectors_are_current(tmp_path):
    vectors.main(tmp_path, quiet=True)
    assert cases_equal(ROOT / "tests" / "cases", tmp_path)
    dac = tmp_path / "workload.dac.hex"
    lines = dac.read_text().split("\n")
    lines[100] = f"{int(lines[100], 16) ^ 1:06x}"
    dac.write_text("\n".join(lines))
    assert not cases_equal(ROOT / "tests" / "cases", tmp_path)


def test_packet_outcomes():
    words = [
        (0, 0x30000000), (1, 0x00000005),
        (1, 0x00000000),
        (1, 0x70000000),
        (0, 0x00000000), (0, 0x00000001), (1, 0x00000002),
        (0, 0x30800001), (1, 0x00000001),
        (1, 0x20030004),
    ]
    expected = [(1, moire.RESET_MARKER), (0, 0x20030004), (0, 0x0000000C), (0, 0x00000002), (1, 0x00000001)]
    assert moire.MoireTx().run(words).status == expected
    assert moire.MoireTx().run(words[:3] + words[4:]).status != expected
