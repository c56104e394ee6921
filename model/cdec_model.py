"""Soure-CDEC reference model: commands, tile data and CDF images in, coefficient beats, block results, save images and counters out."""

from functools import lru_cache

# Transform sizes (width, height) by tx_size code
TX_SIZES = [
    (4, 4), (8, 8), (16, 16), (32, 32), (64, 64),
    (4, 8), (8, 4), (8, 16), (16, 8), (16, 32),
    (32, 16), (32, 64), (64, 32), (4, 16), (16, 4),
    (8, 32), (32, 8), (16, 64), (64, 16),
]

CLASS_2D = 0
CLASS_HORIZONTAL = 1
CLASS_VERTICAL = 2

OP_BLOCK = 0
OP_TILE_START = 1
OP_TILE_END = 2

# ERROR register bits
BAD_OPCODE = 1 << 0
BAD_SEQUENCE = 1 << 1
BAD_BLOCK = 1 << 2
QCTX_MISMATCH = 1 << 3
GOLOMB_LENGTH = 1 << 5

PROB_TOP = 1 << 15
GOLOMB_MAX_ZEROS = 20
LEVEL_MASK = 0xFFFFF
CUL_LEVEL_MAX = 63

BANK_WORDS = 212
IMAGE_BEATS = 4 * BANK_WORDS

# Working set: the class's own words, then the range set it shares
OWN_WORDS = 28
RANGE_WORDS = 11
RANGE_BASE = 5 * OWN_WORDS
WORKING_WORDS = OWN_WORDS + RANGE_WORDS

# Working-set half-word bases
BASE_HALF = 0
BASE_EOB_HALF = 42
EOB_EXTRA_HALF = 46
BR_HALF = 56

MASK64 = (1 << 64) - 1
MASK128 = (1 << 128) - 1

# Bits 57:45 of a working-set half-word hold no CDF value
WORKING_SPARE = ((1 << 13) - 1) << 45

BASE_NEIGHBORS = {
    CLASS_2D: ((0, 1), (1, 0), (1, 1), (0, 2), (2, 0)),
    CLASS_HORIZONTAL: ((0, 1), (1, 0), (0, 2), (0, 3), (0, 4)),
    CLASS_VERTICAL: ((0, 1), (1, 0), (2, 0), (3, 0), (4, 0)),
}
BR_NEIGHBORS = {
    CLASS_2D: ((0, 1), (1, 0), (1, 1)),
    CLASS_HORIZONTAL: ((0, 1), (1, 0), (0, 2)),
    CLASS_VERTICAL: ((0, 1), (1, 0), (2, 0)),
}


def tx_class(tx_type):
    if tx_type in (10, 12, 14):
        return CLASS_VERTICAL
    if tx_type in (11, 13, 15):
        return CLASS_HORIZONTAL
    return CLASS_2D


def coded_size(tx_size):
    width, height = TX_SIZES[tx_size]
    return min(width, 32), min(height, 32)


def size_class(tx_size):
    width, height = TX_SIZES[tx_size]
    small = min(width, height).bit_length() - 3
    large = max(width, height).bit_length() - 3
    return (small + large + 1) >> 1


@lru_cache(maxsize=None)
def scan_order(cw, ch, cls):
    if cls == CLASS_HORIZONTAL:
        return tuple(range(cw * ch))
    if cls == CLASS_VERTICAL:
        return tuple(row * cw + col for col in range(cw) for row in range(ch))
    order = []
    for diagonal in range(cw + ch - 1):
        for col in range(cw):
            row = diagonal - col
            if 0 <= row < ch:
                order.append(row * cw + col)
    return tuple(order)


def eob_ctx(c, area):
    if c == 0:
        return 0
    if c <= area // 8:
        return 1
    if c <= area // 4:
        return 2
    return 3


def neighbor_sum(levels, pos, cw, ch, offsets, clip):
    row, col = divmod(pos, cw)
    total = 0
    for dr, dc in offsets:
        r = row + dr
        c = col + dc
        if r < ch and c < cw:
            total += min(levels[r * cw + c], clip)
    return total


def base_ctx(levels, pos, cw, ch, cls):
    mag = neighbor_sum(levels, pos, cw, ch, BASE_NEIGHBORS[cls], 3)
    m = min((mag + 1) >> 1, 4)
    row, col = divmod(pos, cw)
    if cls == CLASS_2D:
        if pos == 0:
            return 0
        if row + col == 1:
            return m + 1
        if row + col <= 3:
            return m + 6
        return m + 21
    if cls == CLASS_HORIZONTAL:
        return m + 26 + 5 * min(col, 2)
    return m + 26 + 5 * min(row, 2)


def br_ctx(levels, pos, cw, ch, cls):
    mag = neighbor_sum(levels, pos, cw, ch, BR_NEIGHBORS[cls], 15)
    m = min((mag + 1) >> 1, 6)
    if pos == 0:
        return m
    row, col = divmod(pos, cw)
    if cls == CLASS_2D:
        near = row < 2 and col < 2
    elif cls == CLASS_HORIZONTAL:
        near = col == 0
    else:
        near = row == 0
    return m + 7 if near else m + 14


def eob_group(eob):
    """eobPt for an end of block, 1 to 11."""
    if eob <= 2:
        return eob
    return (eob - 1).bit_length() + 1


def adapt(values, count, symbol):
    n = len(values) + 1
    rate = 3 + (count > 15) + (count > 31) + min(n.bit_length() - 1, 2)
    for i in range(n - 1):
        if i < symbol:
            values[i] -= values[i] >> rate
        else:
            values[i] += (PROB_TOP - values[i]) >> rate
    return count + (count < 32)


def range_set(tx_class_index):
    """AV1 selects coeff_br with min(txSzCtx, 3), so 32x32 and 64x64 share a set."""
    return min(tx_class_index, 3)


def working_word(tx_class_index, word):
    """Bank word of a working-set word of a size class."""
    if word < OWN_WORDS:
        return OWN_WORDS * tx_class_index + word
    return RANGE_BASE + RANGE_WORDS * range_set(tx_class_index) + word - OWN_WORDS


# CDF slots are (bank, word, first bit, width); the counter is in the top six bits
def class_slot(ptype, tx_class_index, half):
    return (ptype, working_word(tx_class_index, half >> 1), 64 * (half & 1), 64)


def eob_pt_slot(ptype, multisize, ctx):
    if multisize < 5:
        return (ptype, 192 + 2 * multisize + ctx, 0, 128)
    return (ptype, 192 + 10 + 4 * (multisize - 5) + 2 * ctx, 0, 256)


def dc_sign_slot(ptype, ctx):
    return (ptype, 210 + (ctx >> 1), 64 * (ctx & 1), 64)


def slot_symbols(slot):
    """Symbol count of the CDF kept in a slot (None for unused half-words)."""
    bank, word, first, width = slot
    if word >= 192:
        if word >= 210:
            half = 2 * (word - 210) + (first >> 6)
            return 2 if half < 3 else None
        if word < 202:
            return (word - 192) // 2 + 5
        return 10 if word < 206 else 11
    if word < RANGE_BASE:
        half = 2 * (word % OWN_WORDS) + (first >> 6)
    elif word < RANGE_BASE + 4 * RANGE_WORDS:
        half = BR_HALF + 2 * ((word - RANGE_BASE) % RANGE_WORDS) + (first >> 6)
    else:
        return None
    if half < BASE_EOB_HALF:
        return 4
    if half < EOB_EXTRA_HALF:
        return 3
    if half < EOB_EXTRA_HALF + 9:
        return 2
    if half < BR_HALF or half >= BR_HALF + 21:
        return None
    return 4


def all_slots():
    """Every CDF slot of a region image, in address order."""
    slots = []
    for bank in (0, 1):
        for word in range(RANGE_BASE + 4 * RANGE_WORDS):
            slots.append((bank, word, 0, 64))
            slots.append((bank, word, 64, 64))
        for multisize in range(7):
            for ctx in (0, 1):
                slots.append(eob_pt_slot(bank, multisize, ctx))
        for ctx in range(3):
            slots.append(dc_sign_slot(bank, ctx))
    return slots


class CdfRegion:
    """One region of the CDF store: two banks of 212 words of 128 bits."""

    def __init__(self, beats=None):
        self.words = [[0] * BANK_WORDS for _ in range(2)]
        if beats is not None:
            if len(beats) != IMAGE_BEATS:
                raise ValueError("a region image has %d beats, not %d" % (IMAGE_BEATS, len(beats)))
            for index in range(2 * BANK_WORDS):
                low = beats[2 * index]
                high = beats[2 * index + 1]
                self.words[index // BANK_WORDS][index % BANK_WORDS] = (high << 64) | low

    def beats(self):
        out = []
        for bank in (0, 1):
            for word in self.words[bank][:BANK_WORDS]:
                out.append(word & MASK64)
                out.append(word >> 64)
        return out

    def copy(self):
        other = CdfRegion()
        other.words = [list(bank) for bank in self.words]
        return other

    def _field(self, slot):
        bank, word, first, width = slot
        if width == 256:
            return self.words[bank][word] | (self.words[bank][word + 1] << 128)
        return (self.words[bank][word] >> first) & ((1 << width) - 1)

    def read(self, slot, n):
        field = self._field(slot)
        values = [(field >> (15 * i)) & 0x7FFF for i in range(n - 1)]
        count = (field >> (slot[3] - 6)) & 63
        return values, count

    def write(self, slot, values, count, working=False):
        bank, word, first, width = slot
        field = self._field(slot)
        for i, value in enumerate(values):
            field &= ~(0x7FFF << (15 * i))
            field |= value << (15 * i)
        field &= ~(63 << (width - 6))
        field |= count << (width - 6)
        if working:
            # An adapted working-set half-word goes back with bits 57:45 at
            # zero, whatever the image held there.
            field &= ~WORKING_SPARE
        if width == 256:
            self.words[bank][word] = field & MASK128
            self.words[bank][word + 1] = field >> 128
        else:
            mask = ((1 << width) - 1) << first
            self.words[bank][word] = (self.words[bank][word] & ~mask) | (field << first)


class TileReader:
    """Bits of one tile, most significant first, zeros past its length."""

    def __init__(self, data):
        self.data = data
        self.position = 0

    def bits(self, n):
        value = 0
        for _ in range(n):
            byte = self.position >> 3
            bit = 0
            if byte < len(self.data):
                bit = (self.data[byte] >> (7 - (self.position & 7))) & 1
            value = (value << 1) | bit
            self.position += 1
        return value


class SymbolDecoder:
    def __init__(self, data):
        self.reader = TileReader(data)
        size = len(data)
        num_bits = min(size * 8, 15)
        self.value = ((1 << 15) - 1) ^ (self.reader.bits(num_bits) << (15 - num_bits))
        self.range = 1 << 15
        self.max_bits = 8 * size - 15
        self.symbols = 0

    def decode(self, values):
        n = len(values) + 1
        cur = self.range
        symbol = -1
        while True:
            symbol += 1
            prev = cur
            f = PROB_TOP - (values[symbol] if symbol < n - 1 else PROB_TOP)
            cur = (((self.range >> 8) * (f >> 6)) >> 1) + 4 * (n - symbol - 1)
            if not self.value < cur:
                break
        self.range = prev - cur
        self.value -= cur

        bits = 16 - self.range.bit_length()
        self.range <<= bits
        num_bits = min(bits, max(0, self.max_bits))
        fresh = self.reader.bits(num_bits)
        self.value = (fresh << (bits - num_bits)) ^ (((self.value + 1) << bits) - 1)
        self.max_bits -= bits
        self.symbols += 1
        return symbol

    def bypass(self):
        return self.decode([1 << 14])


class Block:
    """A decoded block and what it cost."""

    def __init__(self, command, values, eob, symbols, br_symbols, errors, result):
        self.command = command
        self.values = values
        self.result = result
        self.eob = eob
        self.symbols = symbols
        self.br_symbols = br_symbols
        self.errors = errors


class BlockDecoder:
    def __init__(self, decoder, region, separate_range=False):
        self.decoder = decoder
        self.region = region
        self.separate_range = separate_range
        self.br_symbols = 0

    def class_slot(self, ptype, tclass, half):
        # For a check only: the 64x64 class adapts a copy of the range set
        # of its own, kept past the end of the bank.
        if self.separate_range and tclass == 4 and half >= BR_HALF:
            return (ptype, BANK_WORDS + ((half - BR_HALF) >> 1), 64 * (half & 1), 64)
        return class_slot(ptype, tclass, half)

    def symbol(self, slot, n, working=True):
        values, count = self.region.read(slot, n)
        symbol = self.decoder.decode(values)
        count = adapt(values, count, symbol)
        self.region.write(slot, values, count, working)
        return symbol

    def decode(self, tx_size, tx_type, ptype, dc_ctx):
        cw, ch = coded_size(tx_size)
        area = cw * ch
        cls = tx_class(tx_type)
        tclass = size_class(tx_size)
        scan = scan_order(cw, ch, cls)
        first_symbols = self.decoder.symbols
        errors = 0

        # End of block
        multisize = area.bit_length() - 5
        eob_pt = self.symbol(eob_pt_slot(ptype, multisize, int(cls != CLASS_2D)), multisize + 5, False) + 1
        eob = eob_pt if eob_pt < 2 else (1 << (eob_pt - 2)) + 1
        if eob_pt >= 3:
            if self.symbol(self.class_slot(ptype, tclass, EOB_EXTRA_HALF + eob_pt - 3), 2):
                eob += 1 << (eob_pt - 3)
            for i in range(1, eob_pt - 2):
                if self.decoder.bypass():
                    eob += 1 << (eob_pt - 3 - i)

        # Base and range levels
        levels = [0] * area
        for c in range(eob - 1, -1, -1):
            pos = scan[c]
            if c == eob - 1:
                level = self.symbol(self.class_slot(ptype, tclass, BASE_EOB_HALF + eob_ctx(c, area)), 3) + 1
            else:
                level = self.symbol(self.class_slot(ptype, tclass, BASE_HALF + base_ctx(levels, pos, cw, ch, cls)), 4)
            self.br_symbols += 1
            if level > 2:
                ctx = br_ctx(levels, pos, cw, ch, cls)
                for _ in range(4):
                    br = self.symbol(self.class_slot(ptype, tclass, BR_HALF + ctx), 4)
                    self.br_symbols += 1
                    level += br
                    if br < 3:
                        break
            levels[pos] = level

        # Signs and Golomb remainders
        values = list(levels)
        level_sum = 0
        dc_category = 0
        for c in range(eob):
            pos = scan[c]
            if levels[pos] == 0:
                continue
            if c == 0:
                negative = self.symbol(dc_sign_slot(ptype, dc_ctx), 2, False)
            else:
                negative = self.decoder.bypass()
            if levels[pos] == 15:
                length = 1
                zeros = 0
                while not self.decoder.bypass():
                    zeros += 1
                    if zeros == GOLOMB_MAX_ZEROS:
                        break
                    length += 1
                x = 1
                if zeros == GOLOMB_MAX_ZEROS:
                    errors |= GOLOMB_LENGTH
                else:
                    for _ in range(length - 1):
                        x = (x << 1) | self.decoder.bypass()
                values[pos] = (x + 14) & LEVEL_MASK

            # The DC category is taken before the mask, as in AV1, so a DC
            # level that masks to 0 still counts by its sign.
            if pos == 0:
                dc_category = 1 if negative else 2
            level_sum += values[pos]
            if negative:
                values[pos] = -values[pos]

        result = (dc_category << 6) | min(level_sum, CUL_LEVEL_MAX)
        symbols = self.decoder.symbols - first_symbols
        return values, eob, symbols, errors, result


class Result:
    def __init__(self):
        self.blocks = []
        self.coef_beats = []
        self.result_beats = []
        self.save_beats = []
        self.br_symbols = 0
        self.symbols = 0
        self.swaps = 0
        self.error = 0
        self.tiles = 0
        self.tile_words = 0
        self.load_beats = 0


def coef_beats(values):
    beats = []
    for index in range(0, len(values), 4):
        beat = 0
        for lane in range(4):
            beat |= (values[index + lane] & 0xFFFFFF) << (24 * lane)
        beats.append(beat)
    return beats


def tile_bytes(words, length):
    data = bytearray()
    for word in words:
        data += word.to_bytes(8, "little")
    return bytes(data[:length])


def run(commands, tile_words, cdf_beats, separate_range=False):
    """Play a command list against the tile words and CDF load beats.
    separate_range gives the 64x64 classes range sets of their own, which the
    store does not have, to show which cases tell the two apart."""
    result = Result()
    tile_open = False
    tile_qctx = 0
    region = None
    decoder = None
    working_class = None

    for command in commands:
        opcode = command >> 45

        if opcode == OP_BLOCK:
            if not tile_open:
                result.error |= BAD_SEQUENCE
                continue
            tx_size = (command >> 40) & 31
            tx_type = (command >> 36) & 15
            ptype = (command >> 35) & 1
            qctx = (command >> 33) & 3
            dc_ctx = (command >> 31) & 3
            if tx_size > 18 or dc_ctx == 3:
                result.error |= BAD_BLOCK
                continue
            if qctx != tile_qctx:
                result.error |= QCTX_MISMATCH
            block_class = (size_class(tx_size), ptype)
            if block_class != working_class:
                result.swaps += 1
                working_class = block_class
            block_decoder = BlockDecoder(decoder, region, separate_range)
            values, eob, symbols, errors, block_result = block_decoder.decode(tx_size, tx_type, ptype, dc_ctx)
            result.error |= errors
            result.br_symbols += block_decoder.br_symbols
            result.symbols += symbols
            result.blocks.append(Block(command, values, eob, symbols, block_decoder.br_symbols, errors, block_result))
            result.coef_beats += coef_beats(values)
            result.result_beats.append(block_result)

        elif opcode == OP_TILE_START:
            length = command & 0xFFFFFF
            if tile_open or length == 0:
                result.error |= BAD_SEQUENCE
                continue
            first = result.load_beats
            if first + IMAGE_BEATS > len(cdf_beats):
                raise ValueError("tile %d has no CDF image" % result.tiles)
            region = CdfRegion(cdf_beats[first:first + IMAGE_BEATS])
            if separate_range:
                for bank in region.words:
                    shared = working_word(4, OWN_WORDS)
                    bank += bank[shared:shared + RANGE_WORDS]
            result.load_beats += IMAGE_BEATS
            count = (length + 7) // 8
            words = tile_words[result.tile_words:result.tile_words + count]
            if len(words) != count:
                raise ValueError("tile %d is short of words" % result.tiles)
            result.tile_words += count
            decoder = SymbolDecoder(tile_bytes(words, length))
            tile_open = True
            tile_qctx = (command >> 43) & 3
            working_class = None
            result.tiles += 1

        elif opcode == OP_TILE_END:
            if not tile_open:
                result.error |= BAD_SEQUENCE
                continue
            if command & 1:
                result.save_beats += region.beats()
            tile_open = False
            region = None
            decoder = None

        else:
            result.error |= BAD_OPCODE

    return result


def read_hex(path):
    with open(path) as handle:
        return [int(line, 16) for line in handle if line.strip()]


def run_case(folder):
    """Play a case folder's inputs and return the model's result and the case's info."""
    info = read_hex(folder + "/info.hex")
    commands = read_hex(folder + "/cmd.hex")[:info[0]]
    tile_words = read_hex(folder + "/tile.hex")[:info[1]]
    cdf_beats = read_hex(folder + "/cdf_in.hex")[:info[2]]
    return run(commands, tile_words, cdf_beats), info
