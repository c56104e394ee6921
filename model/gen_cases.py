#!/usr/bin/env python3
"""Writes the testbench cases in tests/cases from chosen blocks, the encoder and the model decoder."""

import argparse
import os
import random
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import cdec_encoder as encoder  # noqa: E402
import cdec_model as model  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES_DIR = os.path.join(ROOT, "tests", "cases")

TX_BY_NAME = {"%dx%d" % size: code for code, size in enumerate(model.TX_SIZES)}
TYPES_BY_CLASS = {
    model.CLASS_2D: (0, 1, 2, 3, 4, 5, 6, 7, 8, 9),
    model.CLASS_HORIZONTAL: (11, 13, 15),
    model.CLASS_VERTICAL: (10, 12, 14),
}


# Commands

def block_command(tx_size, tx_type, ptype, qctx, dc_ctx):
    return (model.OP_BLOCK << 45) | (tx_size << 40) | (tx_type << 36) | (ptype << 35) | (qctx << 33) | (dc_ctx << 31)


def tile_start_command(qctx, length):
    return (model.OP_TILE_START << 45) | (qctx << 43) | length


def tile_end_command(save):
    return (model.OP_TILE_END << 45) | int(save)


# Initial CDF images

def random_cdf(rng, n, skew):
    """Increasing 15-bit CDF of n symbols, the first symbol weighted by skew."""
    weights = [rng.random() + 0.05 for _ in range(n)]
    weights[0] *= skew
    total = sum(weights)
    values = []
    cumulative = 0.0
    for weight in weights[:-1]:
        cumulative += weight
        values.append(int(round(model.PROB_TOP * cumulative / total)))
    lowest = 64
    for i in range(n - 1):
        values[i] = max(values[i], lowest + 64 * i)
        values[i] = min(values[i], model.PROB_TOP - 64 * (n - 1 - i))
        if i and values[i] <= values[i - 1]:
            values[i] = values[i - 1] + 32
    return values


def crowded_cdf(rng, n):
    """Increasing CDF packed into the top or the bottom 64 of the scale. Every
    symbol between the packed values then gets the decoder's smallest interval
    of 4, and decoding one renormalizes by 13 bits."""
    step = 63 // n
    if rng.random() < 0.5:
        return [model.PROB_TOP - 63 + step * (i + 1) for i in range(n - 1)]
    return [1 + step * i for i in range(n - 1)]


def cdf_image(rng, crowded=0.0):
    region = model.CdfRegion()
    for slot in model.all_slots():
        n = model.slot_symbols(slot)
        if n is None:
            continue
        if crowded and rng.random() < crowded:
            region.write(slot, crowded_cdf(rng, n), 0)
            continue
        skew = 1.0 + 6.0 * rng.random() if n == 4 else 1.0 + 2.0 * rng.random()
        region.write(slot, random_cdf(rng, n, skew), 0)
    return region.beats()


def irregular_image(rng):
    """Image that is not well formed: random bits outside the CDF values and
    counters, counters up to 63, and CDFs that start at 0, fall between
    neighbors or sit at the top of the scale. A two-symbol CDF never starts
    at 0, because symbol 0 then has no interval whenever the low byte of the
    range is below 4, and symbol 1 an interval wider than the range, which
    the encoder cannot code."""
    region = model.CdfRegion([rng.getrandbits(64) for _ in range(model.IMAGE_BEATS)])
    for slot in model.all_slots():
        n = model.slot_symbols(slot)
        if n is None:
            continue
        shape = rng.random()
        if shape < 0.5 and n > 2:
            values = [0] + sorted(rng.randrange(64, model.PROB_TOP) for _ in range(n - 2))
        elif shape < 0.8:
            values = [rng.randrange(model.PROB_TOP) for _ in range(n - 1)]
        elif shape < 0.9:
            values = [model.PROB_TOP - 1] * (n - 1)
        else:
            values = random_cdf(rng, n, 1.0)
        region.write(slot, values, rng.choice((0, 7, 31, 32, 33, 47, 63)))
    return region.beats()


# Chosen blocks

class BlockSpec:
    def __init__(self, tx_size, tx_type, ptype, qctx, dc_ctx, values, malformed=()):
        self.tx_size = tx_size
        self.tx_type = tx_type
        self.ptype = ptype
        self.qctx = qctx
        self.dc_ctx = dc_ctx
        self.values = values
        self.malformed = frozenset(malformed)

    def command(self):
        return block_command(self.tx_size, self.tx_type, self.ptype, self.qctx, self.dc_ctx)

    def expected(self):
        """Output values: magnitudes kept to 20 bits, and a malformed Golomb
        code sent as 15 with its sign."""
        out = []
        for pos, value in enumerate(self.values):
            level = 15 if pos in self.malformed else abs(value) & model.LEVEL_MASK
            out.append(-level if value < 0 else level)
        return out

    def expected_result(self):
        """Block result: the capped sum of the masked levels, and the DC
        category from the chosen DC level before the mask."""
        level_sum = sum(abs(value) for value in self.expected())
        dc_category = 0 if self.values[0] == 0 else (1 if self.values[0] < 0 else 2)
        return (dc_category << 6) | min(level_sum, model.CUL_LEVEL_MAX)


def golomb_magnitude(rng, max_length):
    length = min(1 + int(rng.expovariate(0.6)), max_length)
    x = (1 << (length - 1)) | rng.getrandbits(length - 1) if length > 1 else 1
    return x + 14


PROFILES = {
    # p(0), p(1), p(2), p(range level 3..14), p(Golomb), Golomb length limit
    "sparse": (0.72, 0.18, 0.06, 0.035, 0.005, 6),
    "medium": (0.45, 0.28, 0.13, 0.12, 0.02, 8),
    "dense": (0.22, 0.33, 0.2, 0.22, 0.03, 10),
    "large": (0.08, 0.12, 0.12, 0.43, 0.25, 12),
    "golomb": (0.05, 0.05, 0.05, 0.1, 0.75, 20),
}


def magnitude(rng, profile):
    p0, p1, p2, prange, pgolomb, max_length = PROFILES[profile]
    draw = rng.random()
    if draw < p0:
        return 0
    if draw < p0 + p1:
        return 1
    if draw < p0 + p1 + p2:
        return 2
    if draw < p0 + p1 + p2 + prange:
        return rng.choice((3, 3, 3, 4, 4, 5, 6, 7, 8, 10, 12, 14))
    return golomb_magnitude(rng, max_length)


def make_values(rng, tx_size, tx_type, eob, profile):
    cw, ch = model.coded_size(tx_size)
    scan = model.scan_order(cw, ch, model.tx_class(tx_type))
    values = [0] * (cw * ch)
    for c in range(eob):
        level = magnitude(rng, profile)
        if c == eob - 1:
            level = max(level, 1)
        if level and rng.random() < 0.5:
            level = -level
        values[scan[c]] = level
    return values


def pick_eob(rng, area, density):
    if density == "sparse":
        return rng.randint(1, max(1, area // 8))
    if density == "medium":
        return rng.randint(max(1, area // 8), max(1, area // 2))
    return rng.randint(max(1, area // 2), area)


def random_type(rng, cls):
    return rng.choice(TYPES_BY_CLASS[cls])


def make_block(rng, tx_size, cls, ptype, qctx, eob_density, profile, eob=None):
    tx_type = random_type(rng, cls)
    cw, ch = model.coded_size(tx_size)
    if eob is None:
        eob = pick_eob(rng, cw * ch, eob_density)
    values = make_values(rng, tx_size, tx_type, eob, profile)
    return BlockSpec(tx_size, tx_type, ptype, qctx, rng.randrange(3), values)


class ChoosingWriter(encoder.BlockWriter):
    """Codes a block whose levels, end of block and DC sign are picked as it
    goes, for CDFs that are not well formed, with the end of block as far
    out as the CDF allows. The decoder takes the first
    symbol whose scaled value the decoder value reaches, so a symbol is picked
    only when its interval is not empty and the scaled value above it is the
    lowest of those before it. An interval of 1 to 3 is taken whenever one
    comes up, so the decoder renormalizes by 14 or 15 bits, and a symbol that
    leaves a range which sets up an interval of 1 comes next. Otherwise a
    first CDF value of 0 is kept for a later try."""

    def __init__(self, stream, region, rng):
        super().__init__(stream, region)
        self.rng = rng
        self.shifts = []

    def pick(self, slot, n, highest=False):
        values, _ = self.region.read(slot, n)
        top = self.encoder.range
        bounds = [encoder.scaled(top, values, n, s) for s in range(-1, n)]
        sizes = [bounds[s] - bounds[s + 1] for s in range(n)]
        usable = [s for s in range(n) if sizes[s] > 0 and bounds[s] == min(bounds[:s + 1])]
        if not usable:
            raise SystemExit("a CDF of the irregular image leaves no symbol that the encoder can code")
        narrow = [s for s in usable if sizes[s] < 4]
        kept = [s for s in usable if s != 0 or values[0] != 0] or usable
        # A range whose low byte is 9 or 13 gives symbol 0 of a three- or
        # four-symbol CDF that starts at 0 an interval of 1.
        priming = [s for s in kept if (sizes[s] << (16 - sizes[s].bit_length())) & 0xFF in (9, 13)]
        if narrow:
            symbol = narrow[0]
        elif highest:
            symbol = usable[-1]
        elif priming:
            symbol = priming[0]
        else:
            symbol = self.rng.choice(kept)
        self.shifts.append(16 - sizes[symbol].bit_length())
        self.symbol(slot, n, symbol)
        return symbol

    def bit(self):
        value = self.rng.randrange(2)
        self.encoder.bypass(value)
        return value

    def choose(self, tx_size, tx_type, ptype, qctx, dc_ctx):
        cw, ch = model.coded_size(tx_size)
        area = cw * ch
        cls = model.tx_class(tx_type)
        tclass = model.size_class(tx_size)
        scan = model.scan_order(cw, ch, cls)

        # end of block
        multisize = area.bit_length() - 5
        eob_pt = self.pick(model.eob_pt_slot(ptype, multisize, int(cls != model.CLASS_2D)), multisize + 5, True) + 1
        eob = eob_pt if eob_pt < 2 else (1 << (eob_pt - 2)) + 1
        if eob_pt >= 3:
            if self.pick(model.class_slot(ptype, tclass, model.EOB_EXTRA_HALF + eob_pt - 3), 2):
                eob += 1 << (eob_pt - 3)
            for i in range(1, eob_pt - 2):
                if self.bit():
                    eob += 1 << (eob_pt - 3 - i)

        # base and range levels
        levels = [0] * area
        for c in range(eob - 1, -1, -1):
            pos = scan[c]
            if c == eob - 1:
                level = self.pick(model.class_slot(ptype, tclass, model.BASE_EOB_HALF + model.eob_ctx(c, area)), 3) + 1
            else:
                ctx = model.base_ctx(levels, pos, cw, ch, cls)
                level = self.pick(model.class_slot(ptype, tclass, model.BASE_HALF + ctx), 4)
            if level > 2:
                ctx = model.br_ctx(levels, pos, cw, ch, cls)
                for _ in range(4):
                    br = self.pick(model.class_slot(ptype, tclass, model.BR_HALF + ctx), 4)
                    level += br
                    if br < 3:
                        break
            levels[pos] = level

        # signs and short Golomb codes
        values = list(levels)
        for c in range(eob):
            pos = scan[c]
            if levels[pos] == 0:
                continue
            negative = self.pick(model.dc_sign_slot(ptype, dc_ctx), 2) if c == 0 else self.bit()
            if levels[pos] == 15:
                length = self.rng.randint(1, 6)
                x = (1 << (length - 1)) | self.rng.getrandbits(length - 1) if length > 1 else 1
                for _ in range(length - 1):
                    self.encoder.bypass(0)
                self.encoder.bypass(1)
                for i in range(length - 2, -1, -1):
                    self.encoder.bypass((x >> i) & 1)
                values[pos] = x + 14
            if negative:
                values[pos] = -values[pos]
        return BlockSpec(tx_size, tx_type, ptype, qctx, dc_ctx, values)


# Case assembly

class Case:
    """Steps of a case: ("start", qctx, junk bytes, crowding, irregular),
    ("block", BlockSpec), ("choose", command fields) for a block picked while
    it is coded, ("end", save) and ("raw", command) for commands the block
    must drop."""

    def __init__(self, name, seed):
        self.name = name
        self.rng = random.Random(seed)
        self.steps = []
        self.needs_shared_range = False
        self.irregular = False
        self.shifts = []

    def start(self, qctx=0, junk=0, crowded=0.0, irregular=False):
        self.steps.append(("start", qctx, junk, crowded, irregular))
        self.irregular = self.irregular or irregular

    def block(self, spec):
        self.steps.append(("block", spec))

    def choose(self, tx_size, tx_type, ptype, qctx, dc_ctx):
        self.steps.append(("choose", tx_size, tx_type, ptype, qctx, dc_ctx))

    def end(self, save=False):
        self.steps.append(("end", save))

    def raw(self, command):
        self.steps.append(("raw", command))


def encode_case(case):
    """Encode every tile, then play the stream through the model decoder."""
    commands = []
    tile_words = []
    cdf_beats = []
    chosen = []
    writer = None
    start_index = None
    tile_qctx = 0
    junk = 0

    for step in case.steps:
        kind = step[0]
        if kind == "start":
            tile_qctx, junk = step[1], step[2]
            if step[4]:
                image = irregular_image(case.rng)
                writer = ChoosingWriter(encoder.Encoder(), model.CdfRegion(image), case.rng)
            else:
                image = cdf_image(case.rng, step[3])
                writer = encoder.BlockWriter(encoder.Encoder(), model.CdfRegion(image))
            cdf_beats += image
            start_index = len(commands)
            commands.append(None)
        elif kind == "block":
            spec = step[1]
            writer.write(spec.tx_size, spec.tx_type, spec.ptype, spec.dc_ctx, spec.values, spec.malformed)
            commands.append(spec.command())
            chosen.append(spec)
        elif kind == "choose":
            spec = writer.choose(*step[1:])
            commands.append(spec.command())
            chosen.append(spec)
        elif kind == "end":
            data = tile_data(writer.encoder, case.rng, junk)
            commands[start_index] = tile_start_command(tile_qctx, len(data))
            padded = data + bytes(-len(data) % 8)
            tile_words += [int.from_bytes(padded[i:i + 8], "little") for i in range(0, len(padded), 8)]
            commands.append(tile_end_command(step[1]))
            if isinstance(writer, ChoosingWriter):
                case.shifts += writer.shifts
            writer = None
        else:
            commands.append(step[1])

    result = model.run(commands, tile_words, cdf_beats)
    check(case.name, result, chosen)
    if case.irregular and max(case.shifts, default=0) != 15:
        raise SystemExit("%s: no symbol renormalizes by 15 bits" % case.name)
    if case.needs_shared_range and first_range_difference(commands, tile_words, cdf_beats, result) is None:
        raise SystemExit("%s: decodes the same with a range set for each class" % case.name)
    return commands, tile_words, cdf_beats, result


def first_range_difference(commands, tile_words, cdf_beats, result):
    """Index of the first block that decodes differently when the 64x64
    classes keep range sets of their own, or None."""
    separate = model.run(commands, tile_words, cdf_beats, separate_range=True)
    for index, (block, other) in enumerate(zip(result.blocks, separate.blocks)):
        if block.values != other.values or block.result != other.result:
            return index
    if len(result.blocks) != len(separate.blocks) or result.save_beats != separate.save_beats:
        return len(separate.blocks)
    return None


def tile_data(stream_encoder, rng, junk):
    """Coded bytes of a tile, then junk bytes that lie beyond every bit the decoder reads."""
    data = stream_encoder.finish()
    if junk:
        used = (stream_encoder.bits_read() + 7) // 8
        data = data + bytes(max(0, used - len(data)))
        data += bytes(rng.randrange(1, 256) for _ in range(junk))
    return data


def check(name, result, chosen):
    if len(result.blocks) != len(chosen):
        raise SystemExit("%s: model decoded %d blocks, %d were encoded" % (name, len(result.blocks), len(chosen)))
    for index, (block, spec) in enumerate(zip(result.blocks, chosen)):
        if block.command != spec.command() or block.values != spec.expected():
            raise SystemExit("%s: block %d decodes differently from the chosen levels" % (name, index))
        if block.result != spec.expected_result():
            raise SystemExit("%s: block %d result %02x, the chosen levels give %02x"
                             % (name, index, block.result, spec.expected_result()))


# Cases

ALL_SIZES = list(range(19))
CLASSES = (model.CLASS_2D, model.CLASS_HORIZONTAL, model.CLASS_VERTICAL)


def case_workload():
    case = Case("workload", 101)
    rng = case.rng

    # Coding units: luma blocks of one size, then U and V blocks of another
    units = []
    for index, tx_size in enumerate(ALL_SIZES):
        units.append((tx_size, (7 * index + 3) % 19))
    for _ in range(14):
        units.append((rng.choice((0, 1, 1, 2, 5, 6, 7, 8, 13, 14)), rng.choice((0, 0, 1, 5, 6))))
    rng.shuffle(units)

    tiles = (units[:11], units[11:22], units[22:])
    seen = set()
    for index, tile in enumerate(tiles):
        qctx = index + 1
        case.start(qctx, junk=5 if index == 0 else 0)
        for luma_size, chroma_size in tile:
            plan = [(luma_size, 0)] * rng.randint(1, 3) + [(chroma_size, 1)] * 2
            for tx_size, ptype in plan:
                cls = rng.choices(CLASSES, (0.6, 0.2, 0.2))[0]
                density = rng.choices(("sparse", "medium", "dense"), (0.35, 0.45, 0.2))[0]
                profile = rng.choices(("sparse", "medium", "dense"), (0.3, 0.5, 0.2))[0]
                case.block(make_block(rng, tx_size, cls, ptype, qctx, density, profile))
                seen.add((tx_size, ptype))
                seen.add(cls)
        case.end(save=index == 1)

    if len(seen) != 2 * 19 + 3:
        raise SystemExit("workload: a size, plane type or class is missing")
    return case


def case_swap_alternate():
    case = Case("swap_alternate", 202)
    rng = case.rng
    case.start(0)
    for index in range(36):
        ptype = (0, 1, 1)[index % 3]
        tx_size = (1, 0)[index % 2]
        cls = rng.choice((0, 0, 0, 1, 2))
        case.block(make_block(rng, tx_size, cls, ptype, 0, "medium", "medium"))
    case.end()
    return case


def case_large_levels():
    case = Case("large_levels", 303)
    rng = case.rng
    case.start(2)

    # Range levels and Golomb codes of every length up to 20
    for tx_size in (1, 5, 6, 2):
        case.block(make_block(rng, tx_size, model.CLASS_2D, 0, 2, "dense", "large"))
    spec = make_block(rng, 2, model.CLASS_HORIZONTAL, 1, 2, "dense", "golomb", eob=256)
    scan = model.scan_order(16, 16, model.CLASS_HORIZONTAL)
    for length in range(1, 21):
        x = (1 << (length - 1)) | rng.getrandbits(length - 1) if length > 1 else 1
        spec.values[scan[length * 7]] = -(x + 14) if length & 1 else x + 14
    case.block(spec)

    # Level-15 positions on both sides of position 512, in a 32x32 and a 64x64 block
    case.block(level15_block(rng, 3, 0, 2, 1024, 300, 8))
    case.block(level15_block(rng, 4, 1, 2, 1024, 600, 20))
    case.block(make_block(rng, 0, model.CLASS_2D, 0, 2, "dense", "large"))

    # Malformed prefix of 20 zero bits, with good codes after it
    spec = make_block(rng, 1, model.CLASS_2D, 0, 2, "dense", "golomb", eob=64)
    scan = model.scan_order(8, 8, model.CLASS_2D)
    spec.values[scan[20]] = -40
    spec.values[scan[50]] = 1000
    spec.values[scan[63]] = 17
    spec.malformed = frozenset([scan[20]])
    case.block(spec)
    case.block(make_block(rng, 1, model.CLASS_VERTICAL, 1, 2, "dense", "large"))
    case.end()
    return case


def level15_block(rng, tx_size, ptype, qctx, eob, count, max_length):
    cw, ch = model.coded_size(tx_size)
    tx_type = random_type(rng, model.CLASS_2D)
    scan = model.scan_order(cw, ch, model.CLASS_2D)
    values = make_values(rng, tx_size, tx_type, eob, "sparse")
    for c in rng.sample(range(eob), count):
        level = 15 if rng.random() < 0.6 else golomb_magnitude(rng, max_length)
        values[scan[c]] = -level if rng.random() < 0.5 else level
    return BlockSpec(tx_size, tx_type, ptype, qctx, rng.randrange(3), values)


def case_save_twice():
    case = Case("save_twice", 404)
    rng = case.rng
    for tile in range(2):
        case.start(tile)
        for _ in range(8):
            tx_size = rng.choice((0, 1, 2, 5, 6, 7, 8))
            cls = rng.choice(CLASSES)
            case.block(make_block(rng, tx_size, cls, rng.randrange(2), tile, "medium", "medium"))
        case.end(save=True)
    return case


def case_errors():
    case = Case("errors", 505)
    rng = case.rng

    def good(qctx):
        tx_size = rng.choice((0, 1, 5, 6))
        return make_block(rng, tx_size, rng.choice(CLASSES), rng.randrange(2), qctx, "medium", "medium")

    case.raw((5 << 45) | 0x123)
    case.raw(block_command(0, 0, 0, 1, 0))
    case.raw(tile_end_command(True))
    case.start(1)
    case.block(good(1))
    case.raw(tile_start_command(1, 100))
    case.block(good(1))
    case.raw(block_command(19, 0, 0, 1, 0))
    case.block(good(1))
    case.raw(block_command(1, 0, 1, 1, 3))
    case.block(good(1))
    case.block(good(2))
    case.raw(7 << 45)
    case.block(good(1))
    case.end()
    case.raw(tile_start_command(0, 0))
    case.start(0)
    case.block(good(0))
    case.block(good(0))
    case.end(save=True)
    return case


def case_short(name, seed, sizes):
    case = Case(name, seed)
    rng = case.rng
    case.start(0)
    for tx_size in sizes:
        case.block(make_block(rng, tx_size, rng.choice(CLASSES), rng.randrange(2), 0, "medium", "medium"))
    case.end(save=True)
    return case


def case_eob_sizes():
    case = Case("eob_sizes", 606)
    rng = case.rng

    # (size class, coded area) and the sizes that have them
    groups = {}
    for tx_size in ALL_SIZES:
        cw, ch = model.coded_size(tx_size)
        groups.setdefault((model.size_class(tx_size), cw * ch), []).append(tx_size)

    turn = 0
    for tile, keys in enumerate((sorted(groups)[:6], sorted(groups)[6:])):
        case.start(tile)
        for key in keys:
            area = key[1]
            eobs = [1, area]
            power = 1
            while power < area:
                eobs += [power + 1] if power + 1 < area else []
                eobs += [power] if power > 2 else []
                power *= 2
            for eob in sorted(set(eobs)):
                tx_size = groups[key][turn % len(groups[key])]
                cls = CLASSES[turn % 3]
                ptype = (turn // 3) & 1
                turn += 1
                case.block(make_block(rng, tx_size, cls, ptype, tile, None, "sparse", eob=eob))
        case.end(save=tile == 1)
    return case


def case_crowded_cdfs():
    case = Case("crowded_cdfs", 909)
    rng = case.rng
    for tile in range(3):
        case.start(tile, crowded=(1.0, 0.7, 0.3)[tile])
        for _ in range(10):
            tx_size = rng.choice((0, 1, 2, 5, 6, 7, 8, 13, 14))
            profile = rng.choice(("medium", "dense", "large"))
            case.block(make_block(rng, tx_size, rng.choice(CLASSES), rng.randrange(2), tile, "medium", profile))
        case.end(save=tile == 2)
    return case


def case_irregular_cdfs():
    case = Case("irregular_cdfs", 1726)
    rng = case.rng
    for tile in range(2):
        case.start(tile, irregular=True)
        for tx_size in ((3, 2, 18, 1, 0, 9, 6, 4), (3, 13, 2, 12, 1, 0, 8))[tile]:
            cls = rng.choice(CLASSES)
            case.choose(tx_size, random_type(rng, cls), rng.randrange(2), tile, rng.randrange(3))
        case.end(save=True)
    return case


def case_shared_words():
    case = Case("shared_words", 1010)
    rng = case.rng

    # Short blocks back to back on the DC-sign words of both plane types,
    # saved from the first region and then from the second
    for tile in range(2):
        case.start(tile)
        for index in range(24):
            tx_size = rng.choice((0, 0, 5, 6, 1))
            ptype = (1, 1, 0)[index % 3]
            cw, ch = model.coded_size(tx_size)
            eob = rng.choice((1, 1, 2, 3, cw * ch // 4))
            spec = make_block(rng, tx_size, rng.choice(CLASSES), ptype, tile, None, "medium", eob=eob)
            spec.dc_ctx = (index // 3 + index) % 3
            case.block(spec)
            if index % 4 == 3:
                case.raw(block_command(rng.choice((0, 1, 5)), 0, ptype, tile, 3))
            elif index % 4 == 1:
                case.raw(block_command(rng.randrange(19, 32), 0, ptype, tile, spec.dc_ctx))
        case.end(save=True)

    # Tiles that end on a short luma block, so that the next load follows its
    # shared-context write-back closely
    for tile in range(10):
        case.start(tile & 3)
        for index in range(tile % 3 + 1):
            tx_size = rng.choice((0, 1, 5, 6))
            ptype = 0 if index == tile % 3 else rng.randrange(2)
            spec = make_block(rng, tx_size, rng.choice(CLASSES), ptype, tile & 3, None, "medium", eob=rng.randint(1, 4))
            case.block(spec)
        case.end(save=tile == 9)
        if tile < 9:
            case.raw(block_command(rng.choice((0, 1, 2, 3, 4)), 0, tile & 1, 0, tile % 3))
    return case


def case_block_results():
    case = Case("block_results", 1111)
    rng = case.rng
    case.start(1)

    # Two luma 8x8 blocks side by side. The second has a DC level of -3 and a
    # level sum of 12, so its result is {1, 12}. Its DC-sign context comes from
    # the first block's positive DC, as the block-syntax decoder forms it.
    scan = model.scan_order(8, 8, model.CLASS_2D)
    first = [0] * 64
    for c, level in enumerate((4, -1, 2, 0, 1, 0, 0, -2, 1)):
        first[scan[c]] = level
    case.block(BlockSpec(1, 0, 0, 1, 0, first))
    second = [0] * 64
    for c, level in enumerate((-3, 2, 0, -2, 1, 1, 0, 0, 0, 0, 1, 0, 0, -1, 0, 0, 1)):
        second[scan[c]] = level
    case.block(BlockSpec(1, 0, 0, 1, 2, second))

    # Sums of 62, 63 and 64, a zero DC, and a sum far past the cap
    for target, dc in ((62, 5), (63, 0), (64, -1), (200, -20)):
        values = [0] * 64
        values[0] = dc
        remaining = target - abs(dc)
        c = 1
        while remaining:
            level = min(remaining, rng.choice((1, 2, 3, 7, 14)))
            values[scan[c]] = -level if rng.random() < 0.5 else level
            remaining -= level
            c += 1
        case.block(BlockSpec(1, 0, 0, 1, rng.randrange(3), values))

    # Every size, class and plane type, and 64-point sizes with large sums
    for tx_size in ALL_SIZES:
        cls = CLASSES[tx_size % 3]
        profile = ("sparse", "medium", "large")[tx_size % 3]
        case.block(make_block(rng, tx_size, cls, tx_size & 1, 1, "sparse", profile))
    case.end(save=True)
    return case


def range_block(rng, tx_size, ptype, qctx, eob):
    """A 2D block whose levels are mostly range levels, so that it adapts the
    range CDFs hard."""
    cw, ch = model.coded_size(tx_size)
    scan = model.scan_order(cw, ch, model.CLASS_2D)
    values = [0] * (cw * ch)
    for c in range(eob):
        level = rng.choice((1, 2, 3, 4, 5, 6, 8, 10, 12, 14, 14))
        values[scan[c]] = -level if rng.random() < 0.5 else level
    return BlockSpec(tx_size, random_type(rng, model.CLASS_2D), ptype, qctx, rng.randrange(3), values)


def case_range_sets():
    case = Case("range_sets", 1212)
    case.needs_shared_range = True
    rng = case.rng
    case.start(0)

    # The 32x32 and 64x64 classes of a plane adapt one range set, so each
    # block below starts from the range CDFs that the one before it left.
    case.block(range_block(rng, 3, 0, 0, 300))
    case.block(range_block(rng, 4, 0, 0, 300))
    case.block(range_block(rng, 3, 0, 0, 200))
    case.block(range_block(rng, 3, 1, 0, 200))
    case.block(range_block(rng, 4, 1, 0, 200))

    # Other sizes of the two classes, then a smaller class between them
    case.block(range_block(rng, 11, 0, 0, 150))
    case.block(range_block(rng, 17, 0, 0, 120))
    case.block(range_block(rng, 2, 0, 0, 100))
    case.block(range_block(rng, 12, 1, 0, 150))
    case.block(range_block(rng, 10, 1, 0, 150))
    case.end(save=True)
    return case


def case_raster_bits():
    case = Case("raster_bits", 1313)
    rng = case.rng
    case.start(3)

    # Golomb codes at most positions of a 32x32 and a 16x32 diagonal-scan
    # block, each value different, so that a value joined to the wrong
    # position shows
    for tx_size, count in ((3, 700), (9, 300)):
        cw, ch = model.coded_size(tx_size)
        area = cw * ch
        scan = model.scan_order(cw, ch, model.CLASS_2D)
        values = make_values(rng, tx_size, 0, area, "medium")
        picked = rng.sample(range(area), count)
        xs = rng.sample(range(1, 1 << 12), count)
        for c, x in zip(picked, xs):
            values[scan[c]] = -(x + 14) if rng.random() < 0.5 else x + 14
        case.block(BlockSpec(tx_size, random_type(rng, model.CLASS_2D), tx_size & 1, 3, rng.randrange(3), values))
    case.end()
    return case


def case_golomb_limits():
    case = Case("golomb_limits", 1414)
    rng = case.rng
    case.start(0)

    # Every position of a 32x32 block at 300, a Golomb value of 286 (17 bits)
    values = [300 if rng.random() < 0.5 else -300 for _ in range(1024)]
    case.block(BlockSpec(3, 0, 0, 0, 1, values))

    # Codes of length 20 at positions 512 and later. Values from 2^20 - 14 up
    # wrap past the 20-bit mask, and the DC level masks to 0 with its sign read.
    scan = model.scan_order(32, 32, model.CLASS_2D)
    values = make_values(rng, 3, 0, 1024, "medium")
    wraps = [(1 << 20) - 15, (1 << 20) - 14, (1 << 20) - 13, (1 << 20) - 1]
    for pos in range(512, 1024, 3):
        x = wraps[pos % 4] if pos % 5 == 0 else (1 << 19) | rng.getrandbits(19)
        values[pos] = -(x + 14) if rng.random() < 0.5 else x + 14
    values[0] = -((1 << 20) - 14 + 14)
    values[scan[1023]] = (1 << 20) - 1 + 14
    case.block(BlockSpec(3, 0, 1, 0, 2, values))

    # a short block behind them, still in step
    case.block(make_block(rng, 0, model.CLASS_2D, 1, 0, "dense", "large"))
    case.end(save=True)
    return case


def case_mid_block():
    case = Case("mid_block", 1515)
    rng = case.rng
    case.start(0)
    case.block(make_block(rng, 0, model.CLASS_2D, 0, 0, "dense", "medium"))
    case.block(make_block(rng, 3, model.CLASS_2D, 0, 0, "dense", "medium"))
    case.block(make_block(rng, 1, model.CLASS_VERTICAL, 1, 0, "dense", "medium"))
    case.block(make_block(rng, 5, model.CLASS_HORIZONTAL, 1, 0, "dense", "medium"))
    case.end(save=True)
    return case


def staging_block(rng, tx_size, ptype, qctx, dc_ctx, eob):
    """A block of a few levels with a nonzero DC, so that it adapts its
    dc_sign CDF and hands its shared words back soon after reading them."""
    cls = rng.choice(CLASSES)
    spec = make_block(rng, tx_size, cls, ptype, qctx, None, "medium", eob=eob)
    if spec.values[0] == 0:
        spec.values[0] = rng.choice((-2, -1, 1, 3))
    spec.dc_ctx = dc_ctx
    return spec


def case_staging_pairs():
    case = Case("staging_pairs", 1616)
    rng = case.rng

    # Every ordered pair of DC-sign contexts back to back in each plane type,
    # on sizes whose eob_pt CDFs take one word or two. The saves move the
    # live region from 0 to 1 and back, and each tile ends right after a block.
    one_word = (0, 1, 5, 6, 13, 14, 2, 7, 8, 15, 16)
    two_words = (3, 9, 10, 17, 18, 4, 11, 12)
    for tile, save in enumerate((True, True, False, True)):
        case.start(tile)
        turn = 0
        for ptype in (1, 0, 1):
            for first in range(3):
                for second in range(3):
                    sizes = two_words if (turn + tile) % 3 == 0 else one_word
                    tx_size = sizes[(turn * 5 + tile) % len(sizes)]
                    for dc_ctx in (first, second):
                        eob = 1 + (turn + tile) % 3
                        case.block(staging_block(rng, tx_size, ptype, tile, dc_ctx, eob))
                        turn += 1
                        if turn % 4 == 1:
                            tx_size = sizes[(turn * 3 + tile) % len(sizes)]
        case.end(save=save)

    # Tiles of one and two bytes, so the first 15 bits read run past a tile's end
    for tile in range(3):
        case.start(0)
        values = [0] * 16
        values[0] = (1, -1, 2)[tile]
        case.block(BlockSpec(0, 0, tile & 1, 0, tile, values))
        case.end(save=tile == 2)
    return case


def case_mixed_tile(seed):
    """One tile of 80 blocks of the square sizes 4x4 to 32x32 and the
    rectangular ones 4x8 to 32x16, with the end of block anywhere in the
    area. It is for rate runs and is not one of the cases in tests/cases."""
    case = Case("mixed_tile_%d" % seed, seed)
    rng = case.rng
    sizes = [TX_BY_NAME[name] for name in ("4x4", "8x8", "16x16", "32x32", "4x8", "8x4", "8x16", "16x8", "16x32", "32x16")]
    case.start(0)
    for _ in range(80):
        tx_size = rng.choice(sizes)
        cw, ch = model.coded_size(tx_size)
        eob = rng.randint(1, cw * ch)
        case.block(make_block(rng, tx_size, rng.choice(CLASSES), rng.randrange(2), 0, None, "medium", eob))
    case.end()
    return case


def all_cases():
    return [
        case_workload(),
        case_swap_alternate(),
        case_large_levels(),
        case_save_twice(),
        case_errors(),
        case_short("short_a", 707, (0, 1, 5)),
        case_short("short_b", 808, (6, 0, 13, 1)),
        case_eob_sizes(),
        case_crowded_cdfs(),
        case_shared_words(),
        case_block_results(),
        case_range_sets(),
        case_raster_bits(),
        case_golomb_limits(),
        case_mid_block(),
        case_staging_pairs(),
        case_irregular_cdfs(),
    ]


# Files

def hex_lines(values, digits):
    if not values:
        return "0\n"
    return "".join("%0*x\n" % (digits, value) for value in values)


def case_files(case):
    commands, tile_words, cdf_beats, result = encode_case(case)
    info = [
        len(commands),
        len(tile_words),
        len(cdf_beats),
        len(result.coef_beats),
        len(result.save_beats),
        result.br_symbols,
        len(result.blocks),
        result.error,
        result.swaps,
        result.symbols,
        result.tiles,
    ]
    files = {
        "cmd.hex": hex_lines(commands, 12),
        "tile.hex": hex_lines(tile_words, 16),
        "cdf_in.hex": hex_lines(cdf_beats, 16),
        "coef.hex": hex_lines(result.coef_beats, 24),
        "res.hex": hex_lines(result.result_beats, 2),
        "cdf_out.hex": hex_lines(result.save_beats, 16),
        "info.hex": hex_lines(info, 8),
    }
    return files, info


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default=CASES_DIR, help="folder for the case folders")
    parser.add_argument("--quiet", action="store_true")
    parser.add_argument("--mixed-tile", type=int, metavar="SEED", help="write only the mixed tile of this seed")
    args = parser.parse_args()

    if args.mixed_tile is not None and os.path.abspath(args.out) == CASES_DIR:
        parser.error("--mixed-tile writes to a folder of its own, given with --out")
    cases = all_cases() if args.mixed_tile is None else [case_mixed_tile(args.mixed_tile)]
    total = 0
    for case in cases:
        files, info = case_files(case)
        folder = os.path.join(args.out, case.name)
        os.makedirs(folder, exist_ok=True)
        for name, text in files.items():
            with open(os.path.join(folder, name), "w") as handle:
                handle.write(text)
        total += info[9]
        if not args.quiet:
            print("%-15s commands %4d  tile words %5d  coef beats %5d  save beats %4d  "
                  "symbols %6d  br symbols %6d  blocks %3d  swaps %3d  error %02x"
                  % (case.name, info[0], info[1], info[3], info[4], info[9], info[5], info[6], info[8], info[7]))
    if not args.quiet:
        print("total symbols %d" % total)


if __name__ == "__main__":
    main()
