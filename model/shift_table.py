"""Shift table generator"""

import argparse
import functools
import math
import os
import random
import sys
import time

import numpy as np

FRACTION_BITS = 14
SCALE = 1 << FRACTION_BITS


def dct_matrix():
    c = np.zeros((4, 4))
    for u in range(4):
        gain = math.sqrt((1 if u == 0 else 2) / 4)
        for n in range(4):
            c[u, n] = gain * math.cos((2 * n + 1) * u * math.pi / 8)
    return c


C = dct_matrix()
J = np.eye(4)[::-1]
SIGNS = np.array([[(-1) ** (r + c) for c in range(4)] for r in range(4)])


def spatial_matrix(k):
    s = np.zeros((4, 4))
    for i in range(4):
        p = i + k / 4
        n = math.floor(p)
        for sample, weight in ((n, 1 - (p - n)), (n + 1, p - n)):
            if sample <= 3:
                s[i, sample] += weight
    return s


@functools.lru_cache(maxsize=None)
def upper_matrix(k):
    return C @ spatial_matrix(k) @ C.T


@functools.lru_cache(maxsize=None)
def lower_matrix(k):
    return SIGNS * upper_matrix(16 - k) if k else np.zeros((4, 4))


def mask_matrix(keep):
    return C @ np.diag(keep).astype(float) @ C.T


def quantize(matrix):
    # Round half away from zero so that L(k) stays the exact negation of U(16 - k) entries
    return [[int(math.copysign(math.floor(abs(x) * SCALE + 0.5), x)) for x in row]
            for row in matrix]


PARITY_MASK_FLOAT = mask_matrix([1, 0, 1, 0])
HALF_MASK_FLOAT = mask_matrix([1, 1, 0, 0])
PARITY_MASK = quantize(PARITY_MASK_FLOAT)
HALF_MASK = quantize(HALF_MASK_FLOAT)


def table_matrices():
    return [quantize(upper_matrix(k)) for k in range(16)]


def table_words():
    words = []
    for matrix in table_matrices():
        for row in matrix:
            words.append(sum((value & 0xFFFF) << (16 * c) for c, value in enumerate(row)))
    return words


def write_hex(path):
    os.makedirs(os.path.dirname(os.path.abspath(path)), exist_ok=True)
    with open(path, "w") as out:
        for word in table_words():
            out.write(f"{word:016x}\n")


# Floating-point twin of a job

def float_part(part):
    if not part.present:
        return np.zeros((4, 4))
    return lower_matrix(part.offset) if part.lower else upper_matrix(part.offset)


def float_prediction(job, blocks):
    acc = [np.zeros((4, 4)), np.zeros((4, 4))]
    for term, block in zip(job.terms, blocks):
        v = ((4 - term.phi) * float_part(term.part1) + term.phi * float_part(term.part2)) / 4
        h = lower_matrix(term.kx) if term.right else upper_matrix(term.kx)
        acc[term.accumulator] += v @ np.asarray(block, dtype=float) @ h.T

    f0, f1 = acc
    p = f1
    if job.mask:
        p = f1 + (PARITY_MASK_FLOAT if job.mask == 1 else HALF_MASK_FLOAT) @ (f0 - f1)
    return p / 2 if job.average else p


# Precision report

def report_cases(dmc):
    def vector(rng, direction, s, f, step_x=1, step_y=1, reach_y=40):
        mv_x = rng.randrange(-40, 41) * step_x
        mv_y = rng.randrange(-reach_y, reach_y + 1) * step_y
        return dmc.Vector(direction, s, f, mv_x, mv_y)

    def job_of(kind, vectors, index):
        macroblock = dmc.Macroblock(8, 8, 0, 0, kind, len(vectors))
        return dmc.block_jobs(macroblock, vectors, 64, [[[0] * 3] * 2] * 2, False)[index]

    def frame_job(rng, steps, directions):
        vectors = [vector(rng, d, 0, 0, *steps) for d in range(directions)]
        return job_of(dmc.FRAME, vectors, rng.randrange(4))

    def field_job(rng, fields, directions, masked=True):
        vectors = [vector(rng, d, rng.randrange(2), f, reach_y=20)
                   for f in fields for d in range(directions)]
        job = job_of(dmc.FIELD, vectors, rng.randrange(6))
        if masked:
            return job
        return job._replace(mask=0, terms=[t._replace(accumulator=1) for t in job.terms])

    def half_job(rng, directions):
        vectors = [vector(rng, d, rng.randrange(2), f) for f in (0, 1) for d in range(directions)]
        return job_of(dmc.HALVES, vectors, rng.choice((4, 5)))

    return [
        ("frame, 1 block", lambda rng: frame_job(rng, (16, 16), 1)),
        ("frame, 2 blocks", lambda rng: frame_job(rng, rng.choice(((16, 1), (1, 16))), 1)),
        ("frame, 4 blocks", lambda rng: frame_job(rng, (1, 1), 1)),
        ("frame, 2 vectors averaged", lambda rng: frame_job(rng, (1, 1), 2)),
        ("field, 1 vector unmasked", lambda rng: field_job(rng, (0,), 1, masked=False)),
        ("field job, parity mask", lambda rng: field_job(rng, (0, 1), 1)),
        ("field job, parity mask, averaged", lambda rng: field_job(rng, (0, 1), 2)),
        ("16 x 8 chroma, half mask", lambda rng: half_job(rng, 1)),
        ("16 x 8 chroma, half mask, averaged", lambda rng: half_job(rng, 2)),
    ]


def report(count=300, seed=1):
    # Import the model late because it takes its mask constants from here
    from model import dmc_model as dmc

    start = time.time()
    table = dmc.ShiftTable(table_words())

    # Measure table rounding
    worst = 0.0
    for exact in [upper_matrix(k) for k in range(16)] + [PARITY_MASK_FLOAT, HALF_MASK_FLOAT]:
        worst = max(worst, float(np.max(np.abs(np.array(quantize(exact)) / SCALE - exact))))
    print(f"table and mask entries: largest rounding error {worst * SCALE:.4f} LSB "
          f"({worst:.2e}), LSB = 2^-{FRACTION_BITS}")

    # Compare predictions with floating point
    print(f"prediction error over {count} jobs of random 12-bit blocks per case, seed {seed}")
    print(f"  {'case':<36}{'terms':>6}{'max':>8}{'rms':>8}{'mean':>8}{'max before rounding':>21}")
    rng = random.Random(seed)
    for label, make in report_cases(dmc):
        errors, inner, terms = [], [], 0
        for _ in range(count):
            job = make(rng)
            blocks = [[[rng.randrange(-2048, 2048) for _ in range(4)] for _ in range(4)]
                      for _ in job.terms]
            exact = float_prediction(job, blocks)
            f0, f1 = dmc.accumulate(table, job.terms, blocks)
            before = np.array(dmc.mask_pass(f0, f1, job.mask)) / (8 if job.average else 4)
            pred = np.array(dmc.combine(f0, f1, job.mask, job.average), dtype=float)
            errors.extend((pred - exact).ravel())
            inner.extend((before - exact).ravel())
            terms = max(terms, len(job.terms))
        errors = np.array(errors)
        print(f"  {label:<36}{terms:>6}{np.max(np.abs(errors)):>8.3f}"
              f"{math.sqrt(np.mean(errors ** 2)):>8.3f}{np.mean(errors):>+8.3f}"
              f"{np.max(np.abs(inner)):>21.3f}")
    print(f"report took {time.time() - start:.1f} s")


def main(argv=None):
    parser = argparse.ArgumentParser(description="Shift table of the DMC lanes")
    parser.add_argument("--hex", metavar="FILE", help="write the 64 table words for $readmemh")
    parser.add_argument("--report", action="store_true", help="print the table precision")
    args = parser.parse_args(argv)
    if not args.hex and not args.report:
        parser.error("give --hex FILE, --report or both")

    if args.hex:
        write_hex(args.hex)
        print(f"wrote 64 table words to {args.hex}")
    if args.report:
        report()
    return 0


if __name__ == "__main__":
    sys.exit(main())
