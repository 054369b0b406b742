import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))
import moire  # noqa: E402

CAPTURE_LENGTH = 512


def main(path):
    coef = [0] * 12
    cx = [0] * CAPTURE_LENGTH
    cy = [0] * CAPTURE_LENGTH
    shift = None
    tables = None
    words = None
    checked_tables = 0
    checked_terms = 0
    mismatches = 0
    for line in open(path):
        field = line.split()
        if not field:
            continue
        if field[0] == "COEF":
            coef[int(field[1])] = int(field[2], 16)
            tables = None
        elif field[0] == "TABLE":
            if tables is None:
                tables = moire.pack_tables(moire.expand(moire.coefficients(coef)))
            tap, entry, value = int(field[1]), int(field[2]), int(field[3], 16)
            checked_tables += 1
            if tables[256 * tap + entry] != value:
                mismatches += 1
                print(f"table {tap} entry {entry}: {value:08x}, model {tables[256 * tap + entry]:08x}")
        elif field[0] == "SHIFT":
            shift = int(field[1])
            words = None
        elif field[0] == "CAPTURE":
            n = int(field[1])
            cx[n] = int(field[2], 16)
            cy[n] = int(field[3], 16)
            words = None
        elif field[0] == "TERM":
            if words is None and shift is None:
                words = moire.MoireTx().term_values
            elif words is None:
                y_re, y_im = moire.unpack_sample(cy)
                z_re, z_im = moire.unpack_sample(cx)
                phi_re, phi_im = moire.basis(y_re, y_im, shift)
                words = moire.term_words(moire.correlate(phi_re, phi_im, z_re, z_im))
            address, value = int(field[2]), int(field[3], 16)
            checked_terms += 1
            if words[address] != value:
                mismatches += 1
                print(f"{field[1]} term word {address}: {value:08x}, model {words[address]:08x}")
    print(f"model check: {checked_tables} table words, {checked_terms} term words, {mismatches} mismatches")
    # A log without dumped words means the bench did not get far enough, which is a failure too.
    return 0 if mismatches == 0 and checked_tables > 0 and checked_terms > 0 else 1


if __name__ == "__main__":
    sys.exit(main(sys.argv[1]))
