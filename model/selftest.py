#!/usr/bin/env python3
"""Round-trip and consistency checks of the reference model, the encoder and tests/cases."""

import argparse
import os
import random
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import cdec_encoder as encoder  # noqa: E402
import cdec_model as model  # noqa: E402
import gen_cases  # noqa: E402

failures = []


def fail(message):
    failures.append(message)
    print("FAIL " + message)


def random_cdf(rng, n):
    shape = rng.random()
    if shape < 0.2:
        # Crowded at either end, the hardest case for the scaled compare
        start = rng.choice((1, 32768 - 4 * n))
        return [start + i for i in range(n - 1)]
    return sorted(rng.sample(range(1, 32768), n - 1))


# Arithmetic coder

def check_coder(trials):
    for seed in range(trials):
        rng = random.Random(seed)
        sequence = []
        for _ in range(rng.randrange(0, 600)):
            if rng.random() < 0.3:
                sequence.append(([1 << 14], rng.randrange(2)))
                continue
            n = rng.randrange(2, 12)
            values = random_cdf(rng, n)
            if rng.random() < 0.7:
                symbol = min(int(rng.expovariate(1.0)), n - 1)
            else:
                symbol = rng.randrange(n)
            sequence.append((values, symbol))

        for kind in (encoder.Encoder, encoder.ReferenceEncoder):
            stream = kind()
            for values, symbol in sequence:
                stream.encode(values, symbol)
            data = stream.finish()
            decoder = model.SymbolDecoder(data)
            decoded = [decoder.decode(values) for values, _ in sequence]
            if decoded != [symbol for _, symbol in sequence]:
                fail("coder: %s stream of seed %d decodes wrongly" % (kind.__name__, seed))
                return


# Tables worked by hand

def check_tables():
    if model.scan_order(4, 4, model.CLASS_2D) != (0, 4, 1, 8, 5, 2, 12, 9, 6, 3, 13, 10, 7, 14, 11, 15):
        fail("tables: 4x4 diagonal scan")
    if model.scan_order(4, 8, model.CLASS_VERTICAL)[:9] != (0, 4, 8, 12, 16, 20, 24, 28, 1):
        fail("tables: 4x8 vertical scan")
    classes = [model.size_class(t) for t in range(19)]
    if classes != [0, 1, 2, 3, 4, 1, 1, 2, 2, 3, 3, 4, 4, 1, 1, 2, 2, 3, 3]:
        fail("tables: size classes %s" % classes)
    groups = [model.eob_group(e) for e in (1, 2, 3, 4, 5, 8, 9, 16, 17, 512, 513, 1024)]
    if groups != [1, 2, 3, 3, 4, 4, 5, 5, 6, 10, 11, 11]:
        fail("tables: eob groups %s" % groups)

    # Each shared word used exactly once per bank
    words = []
    for multisize in range(7):
        for ctx in (0, 1):
            slot = model.eob_pt_slot(0, multisize, ctx)
            words += [slot[1]] if slot[3] == 128 else [slot[1], slot[1] + 1]
    if sorted(words) != list(range(192, 210)):
        fail("tables: eob_pt words %s" % sorted(words))
    used = [slot for slot in model.all_slots() if model.slot_symbols(slot)]
    if len(used) != 2 * (5 * 55 + 4 * 21 + 14 + 3):
        fail("tables: %d CDF slots in a region" % len(used))

    # Working-set words in the bank, worked by hand from the store layout
    places = {
        (0, model.BASE_HALF): (0, 0),
        (1, model.BASE_EOB_HALF + 3): (28 + 22, 64),
        (4, model.EOB_EXTRA_HALF + 8): (4 * 28 + 27, 0),
        (0, model.BR_HALF): (140, 0),
        (2, model.BR_HALF + 20): (140 + 22 + 10, 0),
        (3, model.BR_HALF + 7): (140 + 33 + 3, 64),
        (4, model.BR_HALF + 7): (140 + 33 + 3, 64),
    }
    for (tclass, half), place in places.items():
        if model.class_slot(1, tclass, half)[1:3] != place:
            fail("tables: size class %d half-word %d at %s, expected %s"
                 % (tclass, half, model.class_slot(1, tclass, half)[1:3], place))

    # Only the range sets of size classes 3 and 4 share words
    owners = {}
    for tclass in range(5):
        for half in range(2 * model.WORKING_WORDS):
            n = model.slot_symbols(model.class_slot(0, tclass, half))
            if n is None:
                continue
            key = model.class_slot(0, tclass, half)
            owners.setdefault(key, set()).add((min(tclass, 3) if half >= model.BR_HALF else tclass, half))
    if any(len(owner) != 1 for owner in owners.values()) or len(owners) != 5 * 55 + 4 * 21:
        fail("tables: working-set words overlap")


# Block syntax

def check_blocks(trials):
    rng = random.Random(99)
    for trial in range(trials):
        image = gen_cases.cdf_image(rng)
        stream = encoder.Encoder()
        writer = encoder.BlockWriter(stream, model.CdfRegion(image))
        specs = []
        for _ in range(6):
            tx_size = rng.randrange(19)
            cls = rng.choice(gen_cases.CLASSES)
            profile = rng.choice(list(gen_cases.PROFILES))
            density = rng.choice(("sparse", "medium", "dense"))
            spec = gen_cases.make_block(rng, tx_size, cls, rng.randrange(2), 0, density, profile)
            writer.write(spec.tx_size, spec.tx_type, spec.ptype, spec.dc_ctx, spec.values)
            specs.append(spec)
        region = model.CdfRegion(image)
        decoder = model.SymbolDecoder(stream.finish())
        for index, spec in enumerate(specs):
            blocks = model.BlockDecoder(decoder, region)
            values, _, _, _, result = blocks.decode(spec.tx_size, spec.tx_type, spec.ptype, spec.dc_ctx)
            if values != spec.expected() or result != spec.expected_result():
                fail("blocks: trial %d block %d" % (trial, index))
                return
        if region.words != writer.region.words:
            fail("blocks: trial %d adapted CDFs differ" % trial)
            return


# Case files

def check_image(name, beats, fresh):
    for first in range(0, len(beats), model.IMAGE_BEATS):
        region = model.CdfRegion(beats[first:first + model.IMAGE_BEATS])
        spare = model.CdfRegion()
        for slot in model.all_slots():
            n = model.slot_symbols(slot)
            if n is None:
                continue
            values, count = region.read(slot, n)
            # Adaptation can make neighbors equal, a loaded CDF is strictly increasing
            if any(b < a or (fresh and b == a) for a, b in zip(values, values[1:])) or values[0] < 1 or count > 32:
                fail("%s: CDF at bank %d word %d is not a CDF" % (name, slot[0], slot[1]))
                return
            if fresh and count:
                fail("%s: loaded counter is not 0" % name)
                return
            spare.write(slot, values, count)
        if spare.words != region.words:
            fail("%s: image has bits outside its CDFs" % name)
            return


def check_irregular(name, beats):
    """An image that is meant not to be well formed must be so in every way
    that the specification lists."""
    for first in range(0, len(beats), model.IMAGE_BEATS):
        region = model.CdfRegion(beats[first:first + model.IMAGE_BEATS])
        spare = model.CdfRegion()
        starts_at_zero = falls = counts_high = False
        for slot in model.all_slots():
            n = model.slot_symbols(slot)
            if n is None:
                continue
            values, count = region.read(slot, n)
            starts_at_zero = starts_at_zero or values[0] == 0
            falls = falls or any(b < a for a, b in zip(values, values[1:]))
            counts_high = counts_high or count > 32
            spare.write(slot, values, count)
        if not (starts_at_zero and falls and counts_high and spare.words != region.words):
            fail("%s: image %d is not irregular in every way (starts at 0 %s, falls %s, counter above 32 %s)"
                 % (name, first // model.IMAGE_BEATS, starts_at_zero, falls, counts_high))


def read_lines(path):
    with open(path) as handle:
        return handle.read().splitlines()


def check_cases(cases_dir, corrupt):
    widths = {"cmd.hex": 12, "tile.hex": 16, "cdf_in.hex": 16, "coef.hex": 24, "res.hex": 2, "cdf_out.hex": 16,
              "info.hex": 8}
    counts = {"cmd.hex": 0, "tile.hex": 1, "cdf_in.hex": 2, "coef.hex": 3, "cdf_out.hex": 4, "res.hex": 6}

    for case in gen_cases.all_cases():
        folder = os.path.join(cases_dir, case.name)
        if not os.path.isdir(folder):
            fail("%s: folder missing" % case.name)
            continue

        # Regeneration gives the same files
        files, _ = gen_cases.case_files(case)
        for name, text in files.items():
            path = os.path.join(folder, name)
            if not os.path.exists(path):
                fail("%s: %s missing" % (case.name, name))
            elif open(path).read() != text:
                fail("%s: %s differs from a fresh generation" % (case.name, name))

        # Format
        info = [int(line, 16) for line in read_lines(os.path.join(folder, "info.hex"))]
        if len(info) != 11:
            fail("%s: info.hex has %d lines" % (case.name, len(info)))
            continue
        for name, width in widths.items():
            lines = read_lines(os.path.join(folder, name))
            expected = info[counts[name]] if name in counts else 11
            if expected == 0:
                if lines != ["0"]:
                    fail("%s: empty %s is not a single 0" % (case.name, name))
                continue
            if len(lines) != expected:
                fail("%s: %s has %d lines, info says %d" % (case.name, name, len(lines), expected))
            if any(len(line) != width or line != line.lower() for line in lines):
                fail("%s: %s has a line of the wrong width" % (case.name, name))

        # The model plays the files
        tile_path = os.path.join(folder, "tile.hex")
        commands = model.read_hex(os.path.join(folder, "cmd.hex"))[:info[0]]
        tile_words = model.read_hex(tile_path)[:info[1]]
        cdf_beats = model.read_hex(os.path.join(folder, "cdf_in.hex"))[:info[2]]
        if corrupt and case.name == "workload":
            tile_words[40] ^= 1 << 17
        result = model.run(commands, tile_words, cdf_beats)
        coef = model.read_hex(os.path.join(folder, "coef.hex"))[:info[3]]
        saved = model.read_hex(os.path.join(folder, "cdf_out.hex"))[:info[4]]
        if result.coef_beats != coef:
            wrong = next(i for i, (a, b) in enumerate(zip(result.coef_beats + [None] * len(coef), coef)) if a != b)
            fail("%s: coefficient beat %d differs from coef.hex" % (case.name, wrong))
        if result.save_beats != saved:
            fail("%s: save image differs from cdf_out.hex" % case.name)
        results = model.read_hex(os.path.join(folder, "res.hex"))[:info[6]]
        if result.result_beats != results:
            fail("%s: block results differ from res.hex" % case.name)
        if case.name == "block_results" and results[1:2] != [0x4c]:
            fail("block_results: second result is not {1, 12}")
        if case.needs_shared_range and gen_cases.first_range_difference(commands, tile_words, cdf_beats, result) is None:
            fail("%s: decodes the same with a range set for each class" % case.name)
        figures = [result.br_symbols, len(result.blocks), result.error, result.swaps, result.symbols, result.tiles]
        if figures != info[5:11]:
            fail("%s: counters %s, info says %s" % (case.name, figures, info[5:11]))
        if info[2] != model.IMAGE_BEATS * result.tiles:
            fail("%s: %d load beats for %d tiles" % (case.name, info[2], result.tiles))

        if case.irregular:
            check_irregular(case.name + " cdf_in", cdf_beats)
        else:
            check_image(case.name + " cdf_in", cdf_beats, True)
            check_image(case.name + " cdf_out", saved, False)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--cases", default=gen_cases.CASES_DIR, help="folder of the case folders")
    parser.add_argument("--corrupt", action="store_true",
                        help="flip one bit of the workload tile data, which must make the check fail")
    parser.add_argument("--trials", type=int, default=200)
    args = parser.parse_args()

    check_tables()
    check_coder(args.trials)
    check_blocks(args.trials // 4)
    check_cases(args.cases, args.corrupt)

    if failures:
        print("selftest: %d failure(s)" % len(failures))
        sys.exit(1)
    print("selftest: pass")


if __name__ == "__main__":
    main()
