"""Iringa-DMC bit-exact model"""

from collections import namedtuple

from model.shift_table import HALF_MASK, PARITY_MASK

# Beat kinds
PICTURE = 1
MACROBLOCK = 2
VECTOR = 3

# Picture structures
TOP_FIELD = 1
BOTTOM_FIELD = 2
FRAME_PICTURE = 3

# Macroblock kinds
FRAME = 0
FIELD = 1
HALVES = 2

# Job masks
MASK_NONE = 0
MASK_PARITY = 1
MASK_HALF = 2
MASKS = {MASK_PARITY: PARITY_MASK, MASK_HALF: HALF_MASK}

# Register offsets
PIC_STRIDE = 0x010
REF_BASE = 0x020
REF_BASE_COUNT = 12

ZERO = ((0,) * 4,) * 4

Part = namedtuple("Part", "offset lower present")
ABSENT = Part(0, 0, 0)
Term = namedtuple("Term", "address accumulator part1 part2 phi kx right")
Job = namedtuple("Job", "number residual coded average mask terms plane bx by")
Macroblock = namedtuple("Macroblock", "mb_x mb_y cbp intra kind vectors")
Vector = namedtuple("Vector", "dir s f mv_x mv_y")


def sat(value, bits):
    top = (1 << (bits - 1)) - 1
    return max(-top - 1, min(top, value))


def wrap(value, bits):
    half = 1 << (bits - 1)
    return ((value + half) & ((1 << bits) - 1)) - half


def field(word, low, width):
    return (word >> low) & ((1 << width) - 1)


def signed_field(word, low, width):
    return wrap(field(word, low, width), width)


def ref_base_offset(direction, parity, plane):
    return REF_BASE + 4 * (6 * direction + 3 * parity + plane)


# Block beats

def pack_beats(block):
    beats = [0, 0]
    for u in range(4):
        for v in range(4):
            beats[u >> 1] |= (block[u][v] & 0xFFF) << (12 * (4 * (u & 1) + v))
    return tuple(beats)


def unpack_beats(beat0, beat1):
    beats = (beat0, beat1)
    return [[signed_field(beats[u >> 1], 12 * (4 * (u & 1) + v), 12) for v in range(4)]
            for u in range(4)]


# Command beats

def picture_beat(structure):
    return PICTURE << 60 | structure & 3


def macroblock_beat(mb_x, mb_y, cbp=0, intra=0, kind=FRAME, vectors=0):
    return (MACROBLOCK << 60 | (vectors & 7) << 23 | (kind & 3) << 21 | (intra & 1) << 20
            | (cbp & 0x3F) << 14 | (mb_y & 0x7F) << 7 | mb_x & 0x7F)


def vector_beat(direction, s, f, mv_x, mv_y):
    return (VECTOR << 60 | (mv_y & 0xFFF) << 17 | (mv_x & 0x3FFF) << 3 | (f & 1) << 2
            | (s & 1) << 1 | direction & 1)


def decode_macroblock(beat):
    return Macroblock(field(beat, 0, 7), field(beat, 7, 7), field(beat, 14, 6),
                      field(beat, 20, 1), field(beat, 21, 2), field(beat, 23, 3))


def decode_vector(beat):
    return Vector(field(beat, 0, 1), field(beat, 1, 1), field(beat, 2, 1),
                  signed_field(beat, 3, 14), signed_field(beat, 17, 12))


# Job expansion

def halve(value):
    return -(-value // 2) if value < 0 else value // 2


def row_shift(e):
    if 0 <= e <= 3:
        return Part(4 * e, 0, 1)
    if -3 <= e <= -1:
        return Part(4 * (e + 4), 1, 1)
    return ABSENT


def vertical_blocks(kind, vector, by, y):
    if kind == FIELD:
        yi, phi = y >> 2, y & 3
        d = 2 * yi + vector.s - vector.f
        b0 = (4 * by + vector.f + d) >> 2
        blocks = []
        for b in (b0, b0 + 1):
            shift1 = 4 * by + d - 4 * b
            shift2 = shift1 + 2
            part1 = row_shift(shift1)
            part2 = row_shift(shift2) if phi else ABSENT

            # Keep the block only where it feeds an output row of parity f
            shifts = [shift1] + ([shift2] if phi else [])
            if any(0 <= row + shift <= 3 for shift in shifts for row in (vector.f, vector.f + 2)):
                blocks.append((b, part1, part2, phi))
        return blocks

    ky = (16 * by + y) & 15
    ay = (16 * by + y) >> 4
    blocks = [(ay, Part(ky, 0, 1), ABSENT, 0)]
    if ky:
        blocks.append((ay + 1, Part(ky, 1, 1), ABSENT, 0))
    return blocks


def vector_terms(kind, vector, plane, bx, by, stride, base):
    x, y = vector.mv_x, vector.mv_y
    if plane:
        x, y = halve(x), halve(y)

    ax, kx = (16 * bx + x) >> 4, (16 * bx + x) & 15
    columns = [(ax, 0)] + ([(ax + 1, 1)] if kx else [])
    accumulator = vector.f if kind == FIELD or (kind == HALVES and plane) else 1

    terms = []
    for row, part1, part2, phi in vertical_blocks(kind, vector, by, y):
        for column, right in columns:
            address = (base + 32 * (row * stride + column)) & 0xFFFFFFFF
            terms.append(Term(address, accumulator, part1, part2, phi, kx, right))
    return terms


def block_jobs(macroblock, vectors, stride, ref_base, field_picture):
    # Kind 3 is not defined; it decodes as frame prediction
    kind, count = macroblock.kind, len(vectors)
    jobs = []
    for i in range(6):
        plane = max(0, i - 3)
        if plane:
            bx, by, plane_stride = macroblock.mb_x, macroblock.mb_y, stride >> 1
        else:
            bx = 2 * macroblock.mb_x + (i & 1)
            by = 2 * macroblock.mb_y + (i >> 1)
            plane_stride = stride
        coded = 1 if macroblock.intra else macroblock.cbp >> (5 - i) & 1

        # Pick vectors, mask and averaging
        if macroblock.intra:
            used, average, mask = [], 0, MASK_NONE
        elif kind == FIELD:
            used, average, mask = vectors, count == 4, MASK_PARITY
        elif kind == HALVES and plane:
            used, average, mask = vectors, count == 4, MASK_HALF
        elif kind == HALVES:
            used = [v for v in vectors if v.f == i >> 1]
            average, mask = len(used) == 2, MASK_NONE
        else:
            used, average, mask = vectors, count == 2, MASK_NONE

        terms = []
        for vector in used:
            parity = vector.s if field_picture else 0
            base = ref_base[vector.dir][parity][plane]
            terms += vector_terms(kind, vector, plane, bx, by, plane_stride, base)
        jobs.append(Job(0, 0, coded, int(average), mask, terms, plane, bx, by))
    return jobs


# Lane beats

def encode_header(job):
    return (len(job.terms) << 20 | job.mask << 18 | job.average << 17 | job.coded << 16
            | (job.residual & 0xFF) << 8 | job.number & 0xFF)


def encode_part(part):
    return part.present << 5 | part.lower << 4 | part.offset


def encode_term(term, slot=0):
    return (term.right << 27 | term.kx << 23 | term.phi << 21 | encode_part(term.part2) << 15
            | encode_part(term.part1) << 9 | term.accumulator << 8 | slot & 0xFF)


def job_beats(job, slots=None):
    # Bank slots are the top's choice; without a list every slot field is 0
    slots = slots or [0] * len(job.terms)
    return [encode_header(job)] + [encode_term(t, s) for t, s in zip(job.terms, slots)]


# Prediction arithmetic

class ShiftTable:
    def __init__(self, words):
        self.upper = [[[signed_field(words[4 * k + r], 16 * c, 16) for c in range(4)]
                       for r in range(4)] for k in range(16)]
        self.lower = [[[0] * 4 for _ in range(4)]]
        for u in reversed(self.upper[1:]):
            self.lower.append([[-u[r][c] if (r + c) & 1 else u[r][c] for c in range(4)]
                               for r in range(4)])

    def matrix(self, k, lower):
        return self.lower[k] if lower else self.upper[k]

    def part(self, part):
        return self.matrix(part.offset, part.lower) if part.present else ZERO


def term_result(table, term, block):
    a1, a2 = table.part(term.part1), table.part(term.part2)
    w1, w2 = 4 - term.phi, term.phi
    h = table.matrix(term.kx, term.right)

    # Build vertical operand
    v = [[(w1 * a1[i][m] + w2 * a2[i][m] + 2) >> 2 for m in range(4)] for i in range(4)]

    # Run row pass
    t = [[sat((sum(v[i][m] * block[m][j] for m in range(4)) + (1 << 11)) >> 12, 16)
          for j in range(4)] for i in range(4)]

    # Run column pass
    return [[(sum(t[i][m] * h[j][m] for m in range(4)) + (1 << 13)) >> 14 for j in range(4)]
            for i in range(4)]


def accumulate(table, terms, blocks):
    acc = [[[0] * 4 for _ in range(4)] for _ in range(2)]
    for term, block in zip(terms, blocks):
        r = term_result(table, term, block)
        f = acc[term.accumulator]
        for i in range(4):
            for j in range(4):
                f[i][j] = wrap(f[i][j] + r[i][j], 24)
    return acc


def mask_pass(f0, f1, mask):
    if not mask:
        return f1
    m = MASKS[mask]
    d = [[sat(f0[i][j] - f1[i][j], 16) for j in range(4)] for i in range(4)]
    return [[f1[i][j] + ((sum(m[i][k] * d[k][j] for k in range(4)) + (1 << 13)) >> 14)
             for j in range(4)] for i in range(4)]


def combine(f0, f1, mask, average):
    shift = 3 if average else 2
    return [[(x + (1 << (shift - 1))) >> shift for x in row] for row in mask_pass(f0, f1, mask)]


def add_residual(pred, residual):
    return [[sat(pred[i][j] + residual[i][j], 12) for j in range(4)] for i in range(4)]


def predict(table, job, blocks):
    f0, f1 = accumulate(table, job.terms, blocks)
    return combine(f0, f1, job.mask, job.average)


# Engine

class Engine:
    def __init__(self, table_words, read_block):
        self.table = ShiftTable(table_words)
        self.read_block = read_block
        self.reset()

    def reset(self):
        self.pending_stride, self.pending_bases = 0, [0] * REF_BASE_COUNT
        self.stride, self.bases = 0, [0] * REF_BASE_COUNT
        self.structure = 0
        self.job_count = 0
        self.coded_count = 0
        self.macroblock = None
        self.vectors = []
        self.jobs = []
        self.reads = []
        self.ordinals = []
        self.predictions = []
        self.residual_beats = []
        self.writebacks = []

    def write_register(self, offset, value):
        # Other registers do not reach the picture state and are dropped
        if offset == PIC_STRIDE:
            self.pending_stride = value & 0xFF
        elif REF_BASE <= offset < REF_BASE + 4 * REF_BASE_COUNT and offset % 4 == 0:
            self.pending_bases[(offset - REF_BASE) // 4] = value & 0xFFFFFFE0

    def command(self, beat):
        kind = field(beat, 60, 4)

        # Take the beats after a macroblock beat as its vectors, whatever their kind
        if self.macroblock is not None:
            kind = VECTOR

        if kind == PICTURE:
            self.stride, self.bases = self.pending_stride, list(self.pending_bases)
            self.structure = field(beat, 0, 2)
        elif kind == MACROBLOCK:
            macroblock = decode_macroblock(beat)
            macroblock = macroblock._replace(vectors=min(macroblock.vectors, 4))
            self.macroblock, self.vectors = macroblock, []
        elif kind == VECTOR and self.macroblock is not None:
            self.vectors.append(decode_vector(beat))

        if self.macroblock is not None and len(self.vectors) == self.macroblock.vectors:
            self.dispatch(self.macroblock, self.vectors)
            self.macroblock = None

    def dispatch(self, macroblock, vectors):
        ref_base = [[self.bases[6 * d + 3 * p:6 * d + 3 * p + 3] for p in range(2)]
                    for d in range(2)]

        # Structure 0, also the value after a reset, counts as a frame picture
        field_picture = self.structure in (TOP_FIELD, BOTTOM_FIELD)

        for job in block_jobs(macroblock, vectors, self.stride, ref_base, field_picture):
            # Number the job; an uncoded one carries the index the next coded job takes
            ordinal = self.coded_count
            self.coded_count += job.coded
            job = job._replace(number=self.job_count & 0xFF, residual=ordinal & 0xFF)
            self.job_count += 1

            # Fetch its blocks and predict
            blocks = []
            for term in job.terms:
                self.reads.append(term.address)
                blocks.append([[int(x) for x in row] for row in self.read_block(term.address)])
            self.jobs.append(job)
            self.ordinals.append(ordinal)
            self.predictions.append(predict(self.table, job, blocks))
        self.drain()

    def residual(self, beat):
        self.residual_beats.append(beat)
        self.drain()

    def drain(self):
        while len(self.writebacks) < len(self.jobs):
            index = len(self.writebacks)
            first = 2 * self.ordinals[index]
            coded = self.jobs[index].coded
            if coded and len(self.residual_beats) < first + 2:
                break
            res = unpack_beats(*self.residual_beats[first:first + 2]) if coded else ZERO
            self.writebacks.append(pack_beats(add_residual(self.predictions[index], res)))

    def run(self, commands, residuals=()):
        # Take register writes as (offset, value) pairs among the command beats
        for item in commands:
            if isinstance(item, tuple):
                self.write_register(*item)
            else:
                self.command(item)
        for beat in residuals:
            self.residual(beat)
        return self.writebacks, self.reads
