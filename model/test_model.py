"""Reference model tests"""

import math
import os
import re
import time

import numpy as np

from model import dmc_model as dmc
from model import shift_table as st

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
C = st.C
J = np.eye(4)[::-1]

# Allow 0.5 for the final rounding and 1 for the table and intermediate roundings, which
# add up over as many as 16 terms; a wrong term or operand is off by tens
BOUND = 1.5
RMS_BOUND = 0.45


def doc_masks():
    with open(os.path.join(ROOT, "doc", "interface.rst")) as rst:
        text = rst.read()
    section = text.split("Mask constants", 1)[1]
    masks = {}
    for name in ("MP", "MH"):
        match = re.search(r"\* - ``%s``\n((?:[ \t]+- [-0-9, ]+\n){4})" % name, section)
        assert match, f"mask {name} not found in doc/interface.rst"
        masks[name] = [[int(x) for x in line.split("-", 1)[1].split(",")]
                       for line in match.group(1).splitlines()]
    return masks


def hat(position, sample):
    return max(0.0, 1.0 - abs(position - sample))


def dct(block):
    return C @ block @ C.T


def halve(value):
    return int(value / 2)


# Reference pictures

class Reference:
    def __init__(self, rng, mb_cols, mb_rows, parities=(0,), amplitude=511):
        self.stride = 2 * mb_cols
        self.bases = {}
        self.samples = {}
        self.memory = {}
        for direction in (0, 1):
            for parity in parities:
                for plane in range(3):
                    self.add_plane(rng, direction, parity, plane, mb_cols, mb_rows, amplitude)

    def add_plane(self, rng, direction, parity, plane, mb_cols, mb_rows, amplitude):
        scale = 1 if plane else 2
        cols, rows = scale * mb_cols, scale * mb_rows
        stride = self.stride if plane == 0 else self.stride >> 1
        base = 0x40000000 + 0x100000 * (6 * direction + 3 * parity + plane)
        self.bases[direction, parity, plane] = base

        # Round coefficients, then take the exact inverse as the spatial plane
        pixels = rng.integers(-amplitude, amplitude + 1, (4 * rows, 4 * cols))
        samples = np.zeros(pixels.shape)
        for by in range(rows):
            for bx in range(cols):
                window = np.s_[4 * by:4 * by + 4, 4 * bx:4 * bx + 4]
                coefficients = np.rint(dct(pixels[window])).astype(int)
                assert np.max(np.abs(coefficients)) < 2048
                samples[window] = C.T @ coefficients @ C
                self.memory[base + 32 * (by * stride + bx)] = coefficients.tolist()
        self.samples[direction, parity, plane] = samples

    def read(self, address):
        return self.memory[address]

    def writes(self):
        items = [(dmc.PIC_STRIDE, self.stride)]
        for (direction, parity, plane), base in self.bases.items():
            items.append((dmc.ref_base_offset(direction, parity, plane), base))
        return items


def sample_at(samples, row, column):
    r, c = math.floor(row), math.floor(column)
    value = 0.0
    for dr in (0, 1):
        for dc in (0, 1):
            weight = hat(row, r + dr) * hat(column, c + dc)
            if weight:
                value += weight * samples[r + dr, c + dc]
    return value


def frame_block(samples, bx, by, x, y):
    return np.array([[sample_at(samples, 4 * by + i + y / 4, 4 * bx + j + x / 4)
                      for j in range(4)] for i in range(4)])


def field_rows(samples, bx, by, x, y, s, f):
    yi, phi = y >> 2, y & 3
    d = 2 * yi + s - f
    rows = np.full((4, 4), np.nan)
    for i in range(f, 4, 2):
        for j in range(4):
            column = 4 * bx + j + x / 4
            upper = sample_at(samples, 4 * by + i + d, column)
            lower = sample_at(samples, 4 * by + i + d + 2, column)
            rows[i, j] = ((4 - phi) * upper + phi * lower) / 4
    return rows


def block_position(mb_x, mb_y, i):
    if i < 4:
        return 0, 2 * mb_x + (i & 1), 2 * mb_y + (i >> 1)
    return i - 3, mb_x, mb_y


def plane_vector(plane, mv_x, mv_y):
    return (halve(mv_x), halve(mv_y)) if plane else (mv_x, mv_y)


def check_picture(label, reference, commands, expected):
    engine = dmc.Engine(st.table_words(), reference.read)
    writebacks, reads = engine.run(reference.writes() + commands)
    assert len(writebacks) == len(expected) == len(engine.jobs)
    assert len(reads) == sum(len(job.terms) for job in engine.jobs)

    worst_float = worst = 0.0
    errors = []
    for job, beats, exact in zip(engine.jobs, writebacks, expected):
        blocks = [reference.read(term.address) for term in job.terms]
        worst_float = max(worst_float, np.max(np.abs(st.float_prediction(job, blocks) - exact)))
        error = np.array(dmc.unpack_beats(*beats)) - exact
        worst = max(worst, np.max(np.abs(error)))
        errors.extend(error.ravel())
    rms = math.sqrt(np.mean(np.square(errors)))
    print(f"  {label}: {len(expected)} blocks, {len(reads)} reads, float twin off by "
          f"{worst_float:.1e}, model max {worst:.3f} rms {rms:.3f} mean {np.mean(errors):+.3f}")
    assert worst_float < 1e-9
    assert worst <= BOUND and rms <= RMS_BOUND
    return worst


# Table and masks

def test_masks_match_document():
    masks = doc_masks()
    print(f"  MP {st.PARITY_MASK}\n  MH {st.HALF_MASK}")
    assert st.PARITY_MASK == masks["MP"]
    assert st.HALF_MASK == masks["MH"]
    np.testing.assert_allclose(st.PARITY_MASK_FLOAT, dct(np.diag([1.0, 0, 1, 0])), atol=1e-15)
    np.testing.assert_allclose(st.HALF_MASK_FLOAT, dct(np.diag([1.0, 1, 0, 0])), atol=1e-15)


def test_table_words(tmp_path):
    words = st.table_words()
    assert len(words) == 64
    assert words[:4] == [0x4000, 0x4000 << 16, 0x4000 << 32, 0x4000 << 48]

    # Read the hex file back
    path = tmp_path / "table.hex"
    st.write_hex(str(path))
    lines = path.read_text().split()
    assert len(lines) == 64 and all(len(line) == 16 for line in lines)
    assert [int(line, 16) for line in lines] == words

    table = dmc.ShiftTable(words)
    assert table.upper[0] == [[16384 if r == c else 0 for c in range(4)] for r in range(4)]
    for k in range(16):
        assert table.upper[k] == st.quantize(st.upper_matrix(k))
        assert np.max(np.abs(np.array(table.upper[k]) / st.SCALE - st.upper_matrix(k))) <= 2 ** -15
    print("  64 words, U(0) is the identity")


def test_lower_sign_rule():
    table = dmc.ShiftTable(st.table_words())
    for k in range(1, 16):
        # Build the lower block's spatial matrix from the interpolation itself
        lower_spatial = np.array([[hat(i + k / 4 - 4, n) for n in range(4)] for i in range(4)])
        np.testing.assert_allclose(J @ st.spatial_matrix(16 - k) @ J, lower_spatial, atol=1e-15)

        direct = C @ J @ st.spatial_matrix(16 - k) @ J @ C.T
        np.testing.assert_allclose(st.lower_matrix(k), direct, atol=1e-12)
        np.testing.assert_allclose(C @ lower_spatial @ C.T, direct, atol=1e-12)
        assert table.lower[k] == st.quantize(direct)
    assert table.lower[0] == [[0] * 4] * 4
    print("  L(1) to L(15) match C J S(16 - k) J C^T")


# Predictions against the spatial domain

def test_frame_prediction():
    rng = np.random.default_rng(7)
    worst = 0.0
    for picture in range(6):
        reference = Reference(rng, 8, 8)
        commands, expected = [dmc.picture_beat(dmc.FRAME_PICTURE)], []
        for mb_y in range(2, 6):
            for mb_x in range(2, 6):
                directions = [[0], [1], [0, 1]][rng.integers(3)]
                vectors = [(d, int(rng.integers(-48, 49)), int(rng.integers(-48, 49)))
                           for d in directions]
                commands.append(dmc.macroblock_beat(mb_x, mb_y, kind=dmc.FRAME,
                                                    vectors=len(vectors)))
                commands += [dmc.vector_beat(d, 0, 0, x, y) for d, x, y in vectors]

                # Interpolate on the reduced grid, average, transform
                for i in range(6):
                    plane, bx, by = block_position(mb_x, mb_y, i)
                    blocks = [frame_block(reference.samples[d, 0, plane], bx, by,
                                          *plane_vector(plane, x, y)) for d, x, y in vectors]
                    expected.append(dct(np.mean(blocks, axis=0)))
        worst = max(worst, check_picture(f"frame picture {picture}", reference, commands, expected))
    print(f"  frame terms within {worst:.3f} of the spatial prediction, bound {BOUND}")


def test_field_prediction_in_frame_picture():
    rng = np.random.default_rng(8)
    counts = {}
    for picture in range(6):
        reference = Reference(rng, 8, 8)
        commands, expected = [dmc.picture_beat(dmc.FRAME_PICTURE)], []
        for mb_y in range(2, 6):
            for mb_x in range(2, 6):
                directions = [[0], [1], [0, 1], [0, 0]][rng.integers(4)]
                vectors = []
                for f in (0, 1):
                    for n, d in enumerate(directions):
                        # Pair same and opposite parity as dual prime does
                        s = f ^ n if directions == [0, 0] else int(rng.integers(2))
                        vectors.append((d, s, f, int(rng.integers(-48, 49)),
                                        int(rng.integers(-20, 21))))
                        phi = vectors[-1][4] & 3
                        counts[s, f, phi == 0] = counts.get((s, f, phi == 0), 0) + 1
                commands.append(dmc.macroblock_beat(mb_x, mb_y, kind=dmc.FIELD,
                                                    vectors=len(vectors)))
                commands += [dmc.vector_beat(*v) for v in vectors]

                # Fill each parity from its own vectors
                for i in range(6):
                    plane, bx, by = block_position(mb_x, mb_y, i)
                    block = np.full((4, 4), np.nan)
                    for f in (0, 1):
                        rows = [field_rows(reference.samples[d, 0, plane], bx, by,
                                           *plane_vector(plane, x, y), s, f)
                                for d, s, vf, x, y in vectors if vf == f]
                        block[f::2] = np.mean(rows, axis=0)[f::2]
                    expected.append(dct(block))
        check_picture(f"field vectors, frame picture {picture}", reference, commands, expected)
    print(f"  vectors per (s, f, phi = 0): {dict(sorted(counts.items()))}")
    assert len(counts) == 8


def test_half_prediction_in_field_picture():
    rng = np.random.default_rng(9)
    kinds = {}
    for picture in range(6):
        reference = Reference(rng, 8, 8, parities=(0, 1))
        structure = [dmc.TOP_FIELD, dmc.BOTTOM_FIELD][picture & 1]
        commands, expected = [dmc.picture_beat(structure)], []
        for mb_y in range(2, 6):
            for mb_x in range(2, 6):
                kind = [dmc.HALVES, dmc.HALVES, dmc.FRAME][rng.integers(3)]
                kinds[kind] = kinds.get(kind, 0) + 1
                directions = [[0], [1], [0, 1]][rng.integers(3)]
                halves = (0, 1) if kind == dmc.HALVES else (0,)
                vectors = [(d, int(rng.integers(2)), f, int(rng.integers(-48, 49)),
                            int(rng.integers(-48, 49))) for f in halves for d in directions]
                commands.append(dmc.macroblock_beat(mb_x, mb_y, kind=kind, vectors=len(vectors)))
                commands += [dmc.vector_beat(*v) for v in vectors]

                # Predict each half from its vectors, then keep its rows
                for i in range(6):
                    plane, bx, by = block_position(mb_x, mb_y, i)
                    halves_of_block = [i >> 1] if kind == dmc.HALVES and i < 4 else halves
                    block = np.zeros((4, 4))
                    for half in halves_of_block:
                        blocks = [frame_block(reference.samples[d, s, plane], bx, by,
                                              *plane_vector(plane, x, y))
                                  for d, s, f, x, y in vectors if f == half or kind != dmc.HALVES]
                        whole = not plane or kind != dmc.HALVES
                        rows = np.s_[:] if whole else np.s_[2 * half:2 * half + 2]
                        block[rows] = np.mean(blocks, axis=0)[rows]
                    expected.append(dct(block))
        check_picture(f"16 x 8 and field vectors, field picture {picture}", reference,
                      commands, expected)
    print(f"  macroblocks per kind: {kinds}")


# Completion step

def test_completion_by_hand():
    f1 = [[5, 6, -6, -7], [12, 11, -12, -13], [0, 1, 2, 3], [-1, -2, -3, -4]]
    zero = [[0] * 4 for _ in range(4)]
    assert dmc.combine(zero, f1, dmc.MASK_NONE, 0)[0] == [1, 2, -1, -2]
    assert dmc.combine(zero, f1, dmc.MASK_NONE, 1)[1] == [2, 1, -1, -2]
    assert dmc.combine(zero, f1, dmc.MASK_NONE, 0)[3] == [0, 0, -1, -1]

    pred = [[2000, -2000, 2047, -2048]] + [[0] * 4] * 3
    residual = [[100, -100, 0, 0]] + [[0] * 4] * 3
    assert dmc.add_residual(pred, residual)[0] == [2047, -2048, 2047, -2048]

    # Average two integer shifts through the engine
    forward = [[2047, 3, -3, -2048]] + [[0] * 4] * 3
    backward = [[2046, 4, -4, -2047]] + [[0] * 4] * 3
    memory = {0x1000: forward, 0x2000: backward}
    engine = dmc.Engine(st.table_words(), lambda address: memory.get(address, zero))
    commands = [(dmc.ref_base_offset(0, 0, 0), 0x1000), (dmc.ref_base_offset(1, 0, 0), 0x2000),
                dmc.picture_beat(dmc.FRAME_PICTURE),
                dmc.macroblock_beat(0, 0, cbp=0b100000, vectors=2),
                dmc.vector_beat(0, 0, 0, 0, 0), dmc.vector_beat(1, 0, 0, 0, 0)]
    residual = [[5, 0, 0, -9]] + [[0] * 4] * 3
    writebacks, reads = engine.run(commands, dmc.pack_beats(residual))
    assert reads[:2] == [0x1000, 0x2000]
    assert dmc.unpack_beats(*writebacks[0])[0] == [2047, 4, -3, -2048]
    print("  rounding of 3.5 and -3.5 and saturation at 2047 and -2048 as worked by hand")


# Expansion, numbering and beats

def test_beat_layout_and_encoding():
    block = [[16 * u + v - 24 for v in range(4)] for u in range(4)]
    beat0, beat1 = dmc.pack_beats(block)
    assert beat0 & 0xFFF == (-24) & 0xFFF and (beat0 >> 48) & 0xFFF == (16 - 24) & 0xFFF
    assert (beat1 >> 84) & 0xFFF == 48 + 3 - 24
    assert dmc.unpack_beats(beat0, beat1) == block

    term = dmc.Term(0, 1, dmc.Part(12, 1, 1), dmc.Part(8, 0, 1), 3, 5, 1)
    assert dmc.encode_term(term, 0xA5) == (0xA5 | 1 << 8 | 12 << 9 | 1 << 13 | 1 << 14
                                           | 8 << 15 | 1 << 20 | 3 << 21 | 5 << 23 | 1 << 27)
    job = dmc.Job(0x12, 0x34, 1, 1, dmc.MASK_HALF, [term] * 16, 1, 0, 0)
    assert dmc.encode_header(job) == 0x12 | 0x34 << 8 | 1 << 16 | 1 << 17 | 2 << 18 | 16 << 20
    assert dmc.job_beats(job, list(range(16)))[1:3] == [dmc.encode_term(term, 0),
                                                        dmc.encode_term(term, 1)]

    vector = dmc.decode_vector(dmc.vector_beat(1, 0, 1, -8191, -2048))
    assert vector == dmc.Vector(1, 0, 1, -8191, -2048)
    macroblock = dmc.decode_macroblock(dmc.macroblock_beat(127, 100, 0x2A, 1, 2, 4))
    assert macroblock == dmc.Macroblock(127, 100, 0x2A, 1, 2, 4)
    print("  beats pack and unpack as laid out")


def test_field_terms_and_order():
    bases = [[[0x100, 0x200, 0x300], [0x400, 0x500, 0x600]],
             [[0x700, 0x800, 0x900], [0xA00, 0xB00, 0xC00]]]
    macroblock = dmc.Macroblock(1, 1, 0, 0, dmc.FIELD, 2)

    # Bottom-field rows into the top field with phi = 2 and kx = 4
    vectors = [dmc.Vector(0, 1, 0, 4, 6), dmc.Vector(1, 1, 1, 0, 0)]
    job = dmc.block_jobs(macroblock, vectors, 16, bases, False)[0]
    assert job.mask == dmc.MASK_PARITY and not job.average
    first = [t for t in job.terms if t.accumulator == 0]
    assert [(t.address - 0x100) // 32 for t in first] == [16 * 2 + 2, 16 * 2 + 3,
                                                          16 * 3 + 2, 16 * 3 + 3]
    assert first[0].part1 == dmc.Part(12, 0, 1) and first[0].part2 == dmc.ABSENT
    assert first[2].part1 == dmc.Part(12, 1, 1) and first[2].part2 == dmc.Part(4, 0, 1)
    assert all(t.phi == 2 and t.kx == 4 for t in first)
    assert [t.right for t in first] == [0, 1, 0, 1]

    # Zero same-parity vector needs one block
    second = [t for t in job.terms if t.accumulator == 1]
    assert len(second) == 1 and second[0].part1 == dmc.Part(0, 0, 1)
    assert second[0].address == 0x700 + 32 * (16 * 2 + 2)
    print("  field vector terms in order, upper then lower, left then right")


def test_numbering_and_residual_order():
    rng = np.random.default_rng(10)
    memory = {}

    def read(address):
        return memory.setdefault(address, rng.integers(-300, 300, (4, 4)).tolist())

    engine = dmc.Engine(st.table_words(), read)
    engine.write_register(dmc.PIC_STRIDE, 0x120)
    engine.write_register(dmc.ref_base_offset(0, 0, 0), 0x1234567F)
    engine.command(dmc.picture_beat(dmc.FRAME_PICTURE))
    engine.write_register(dmc.ref_base_offset(0, 0, 0), 0x8000)

    # Residual ahead of commands, unknown beats in between
    residual_blocks = [rng.integers(-2048, 2048, (4, 4)).tolist() for _ in range(600)]
    residual_beats = [beat for block in residual_blocks for beat in dmc.pack_beats(block)]
    for beat in residual_beats[:40]:
        engine.residual(beat)
    coded_jobs = 0
    for n in range(100):
        intra, cbp = int(rng.integers(4) == 0), int(rng.integers(64))
        engine.command(0xF << 60 | n)
        engine.command(dmc.macroblock_beat(n % 8, n // 8 % 8, cbp, intra, dmc.FRAME, 1))
        engine.command(0)
        engine.command(dmc.vector_beat(0, 0, 0, int(rng.integers(-9, 9)), 0))
        coded_jobs += 6 if intra else bin(cbp).count("1")
    for beat in residual_beats[40:2 * coded_jobs]:
        engine.residual(beat)

    assert coded_jobs > 256
    assert len(engine.writebacks) == len(engine.jobs) == 600
    assert [job.number for job in engine.jobs] == [n & 0xFF for n in range(600)]
    ordinal = 0
    for job, beats in zip(engine.jobs, engine.writebacks):
        assert job.residual == ordinal & 0xFF
        if job.coded and not job.terms:
            assert dmc.unpack_beats(*beats) == residual_blocks[ordinal]
        ordinal += job.coded
    assert ordinal == coded_jobs
    luma = [t.address - 0x12345660 for job in engine.jobs if job.plane == 0 for t in job.terms]
    assert all(offset % 32 == 0 and -32 <= offset // 32 < 32 * 16 for offset in luma)
    print(f"  600 jobs, {coded_jobs} coded, numbers and residual indexes wrap at 256")

    # A later picture beat takes the write that followed the first one
    engine.command(dmc.picture_beat(dmc.FRAME_PICTURE))
    engine.command(dmc.macroblock_beat(0, 0, 0, 0, dmc.FRAME, 1))
    engine.command(dmc.vector_beat(0, 0, 0, 0, 0))
    assert engine.jobs[-6].terms[0].address == 0x8000


def test_picture_speed():
    rng = np.random.default_rng(12)
    memory = {}

    def read(address):
        return memory.setdefault(address, rng.integers(-2048, 2048, (4, 4)).tolist())

    commands = [(dmc.PIC_STRIDE, 16), dmc.picture_beat(dmc.FRAME_PICTURE)]
    for mb_y in range(6):
        for mb_x in range(8):
            commands.append(dmc.macroblock_beat(mb_x, mb_y, 0, 0, dmc.FIELD, 4))
            commands += [dmc.vector_beat(d, 1 - f, f, 3, 7) for f in (0, 1) for d in (0, 1)]
    start = time.time()
    writebacks, reads = dmc.Engine(st.table_words(), read).run(commands)
    seconds = time.time() - start
    print(f"  8 x 6 macroblocks, {len(reads)} terms in {seconds:.2f} s")
    assert len(writebacks) == 288 and len(reads) == 288 * 16
    assert seconds < 10


def test_stream_checks():
    engine = dmc.Engine(st.table_words(), lambda address: [[0] * 4] * 4)

    # Ignore a vector beat with no macroblock waiting
    engine.run([dmc.vector_beat(0, 0, 0, 0, 0)])
    assert engine.jobs == []

    # Take more than four vectors as four
    engine.reset()
    beats = [dmc.picture_beat(dmc.FRAME_PICTURE), dmc.macroblock_beat(0, 0, kind=dmc.FIELD, vectors=7)]
    engine.run(beats + [dmc.vector_beat(0, 0, 0, 0, 0)] * 4)
    assert len(engine.jobs) == 6

    # Take a picture beat inside the vector count as a vector
    engine.reset()
    engine.run([dmc.picture_beat(dmc.FRAME_PICTURE), dmc.macroblock_beat(0, 0, vectors=1),
                dmc.picture_beat(dmc.FRAME_PICTURE)])
    assert len(engine.jobs) == 6
    print("  malformed streams follow the stated rules")

    # Wrap addresses below zero
    engine.reset()
    engine.run([dmc.picture_beat(dmc.FRAME_PICTURE), dmc.macroblock_beat(0, 0, vectors=1),
                dmc.vector_beat(0, 0, 0, -1, 0)])
    assert engine.reads[:2] == [0xFFFFFFE0, 0]
