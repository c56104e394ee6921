"""Arithmetic encoder and coefficient syntax writer, the inverse of the Soure-CDEC decoder."""

import cdec_model as model

PROB_TOP = model.PROB_TOP


def scaled(rng, values, n, symbol):
    """The decoder's cur for a symbol, and R itself below symbol 0."""
    if symbol < 0:
        return rng
    f = PROB_TOP - (values[symbol] if symbol < n - 1 else PROB_TOP)
    return (((rng >> 8) * (f >> 6)) >> 1) + 4 * (n - symbol - 1)


class Encoder:
    """od_ec encoder: low counts up from the bottom of the interval, so the
    decoder's inverted window sees symbol s between cur(s) and cur(s - 1).
    Bytes wait in a precarry buffer of 16-bit entries until the end, where the
    carries are resolved."""

    def __init__(self):
        self.low = 0
        self.range = 0x8000
        self.count = -9
        self.precarry = []
        self.shift = 0

    def encode(self, values, symbol):
        n = len(values) + 1
        upper = scaled(self.range, values, n, symbol - 1)
        lower = scaled(self.range, values, n, symbol)
        self.low += self.range - upper
        self._normalize(upper - lower)

    def bypass(self, bit):
        self.encode([1 << 14], bit)

    def _normalize(self, rng):
        low = self.low
        d = 16 - rng.bit_length()
        c = self.count
        s = c + d
        if s >= 0:
            c += 16
            mask = (1 << c) - 1
            if s >= 8:
                self.precarry.append(low >> c)
                low &= mask
                c -= 8
                mask >>= 8
            self.precarry.append(low >> c)
            s = c + d - 24
            low &= mask
        self.low = low << d
        self.range = rng << d
        self.count = s
        self.shift += d

    def bits_read(self):
        """Bits the decoder takes from the tile by the last renormalization."""
        return 15 + self.shift

    def finish(self):
        # Round low up inside the interval so that its low 14 bits are zero
        mask = 0x3FFF
        e = ((self.low + mask) & ~mask) | (mask + 1)
        c = self.count
        s = c + 10
        buffer = list(self.precarry)
        if s > 0:
            n = (1 << (c + 16)) - 1
            while s > 0:
                buffer.append(e >> (c + 16))
                e &= n
                s -= 8
                c -= 8
                n >>= 8

        # Carries
        out = bytearray(len(buffer))
        carry = 0
        for index in range(len(buffer) - 1, -1, -1):
            carry += buffer[index]
            out[index] = carry & 0xFF
            carry >>= 8

        # The decoder reads zeros past the tile, so trailing zero bytes are dropped
        while len(out) > 1 and out[-1] == 0:
            out.pop()
        return bytes(out)


class ReferenceEncoder:
    """Unbounded-precision form of the same coder, used to cross-check Encoder."""

    def __init__(self):
        self.low = 0
        self.range = 0x8000
        self.shift = 0

    def encode(self, values, symbol):
        n = len(values) + 1
        upper = scaled(self.range, values, n, symbol - 1)
        lower = scaled(self.range, values, n, symbol)
        self.low += self.range - upper
        self.range = upper - lower
        d = 16 - self.range.bit_length()
        self.low <<= d
        self.range <<= d
        self.shift += d

    def bypass(self, bit):
        self.encode([1 << 14], bit)

    def finish(self):
        # Pick the value in [low, low + range) with the most trailing zeros
        width = 15 + self.shift
        top = self.low + self.range - 1
        value = top
        for zeros in range(width, -1, -1):
            candidate = (top >> zeros) << zeros
            if candidate >= self.low:
                value = candidate
                break
        size = (width + 7) // 8
        data = (value << (8 * size - width)).to_bytes(size, "big")
        data = data.rstrip(b"\0")
        return data if data else b"\0"


class BlockWriter:
    """Writes one block's coefficient syntax with its own copy of the CDFs."""

    def __init__(self, encoder, region):
        self.encoder = encoder
        self.region = region

    def symbol(self, slot, n, symbol):
        values, count = self.region.read(slot, n)
        assert 0 <= symbol < n
        self.encoder.encode(values, symbol)
        count = model.adapt(values, count, symbol)
        self.region.write(slot, values, count)

    def write(self, tx_size, tx_type, ptype, dc_ctx, values, malformed=()):
        cw, ch = model.coded_size(tx_size)
        area = cw * ch
        cls = model.tx_class(tx_type)
        tclass = model.size_class(tx_size)
        scan = model.scan_order(cw, ch, cls)
        magnitude = [min(abs(v), 15) for v in values]
        eob = max(c + 1 for c in range(area) if values[scan[c]] != 0)

        # End of block
        multisize = area.bit_length() - 5
        eob_pt = model.eob_group(eob)
        slot = model.eob_pt_slot(ptype, multisize, int(cls != model.CLASS_2D))
        self.symbol(slot, multisize + 5, eob_pt - 1)
        if eob_pt >= 3:
            extra = eob - (1 << (eob_pt - 2)) - 1
            self.symbol(model.class_slot(ptype, tclass, model.EOB_EXTRA_HALF + eob_pt - 3), 2,
                        (extra >> (eob_pt - 3)) & 1)
            for i in range(1, eob_pt - 2):
                self.encoder.bypass((extra >> (eob_pt - 3 - i)) & 1)

        # Base and range levels
        levels = [0] * area
        for c in range(eob - 1, -1, -1):
            pos = scan[c]
            level = magnitude[pos]
            if c == eob - 1:
                slot = model.class_slot(ptype, tclass, model.BASE_EOB_HALF + model.eob_ctx(c, area))
                self.symbol(slot, 3, min(level, 3) - 1)
            else:
                ctx = model.base_ctx(levels, pos, cw, ch, cls)
                self.symbol(model.class_slot(ptype, tclass, model.BASE_HALF + ctx), 4, min(level, 3))
            if level > 2:
                ctx = model.br_ctx(levels, pos, cw, ch, cls)
                remaining = level - 3
                for _ in range(4):
                    br = min(remaining, 3)
                    self.symbol(model.class_slot(ptype, tclass, model.BR_HALF + ctx), 4, br)
                    remaining -= br
                    if br < 3:
                        break
            levels[pos] = level

        # Signs and Golomb remainders
        for c in range(eob):
            pos = scan[c]
            if values[pos] == 0:
                continue
            negative = int(values[pos] < 0)
            if c == 0:
                self.symbol(model.dc_sign_slot(ptype, dc_ctx), 2, negative)
            else:
                self.encoder.bypass(negative)
            if magnitude[pos] == 15:
                if pos in malformed:
                    for _ in range(model.GOLOMB_MAX_ZEROS):
                        self.encoder.bypass(0)
                    continue
                x = abs(values[pos]) - 14
                length = x.bit_length()
                assert 1 <= length <= 20
                for _ in range(length - 1):
                    self.encoder.bypass(0)
                self.encoder.bypass(1)
                for i in range(length - 2, -1, -1):
                    self.encoder.bypass((x >> i) & 1)
        return eob
