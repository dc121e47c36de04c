#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# jb2_model.py    record-level reference model of the codec
# ----------------------------------------------------------------------------

import argparse
import random
import sys

# ----------------------------------------------------------------------------
# Records and sizes
# ----------------------------------------------------------------------------

REC_PAGE = 1
REC_SYMBOL = 2
REC_COMPONENT = 3
REC_CODE = 4
REC_END = 5
REC_INSTANCE = 6

N_LANES = 6
BANK_SYMBOLS = 32
SLOT_WORDS = 16
HEIGHT_WINDOW = 2
RECORD_BYTES = 32
CODE_WORDS_MAX = 4095
THRESHOLD_RESET = 64
THRESHOLD_MASK = 0x7FF

MATCH_NONE = "unmatched"
MATCH_REFINE = "refine"
MATCH_EXACT = "exact"

# OOB of the integer procedures
OOB = None


class StreamError(Exception):
    pass


# ----------------------------------------------------------------------------
# Bitmaps
# ----------------------------------------------------------------------------
# A bitmap is a list of 32 row integers, bit 31 the leftmost pixel, with every
# pixel outside its width and height zero.

def row_mask(width):
    return ((1 << width) - 1) << (32 - width)


def clip_rows(rows, width, height):
    mask = row_mask(width)
    return [rows[y] & mask if y < height else 0 for y in range(32)]


def pixel(rows, width, height, x, y):
    if x < 0 or y < 0 or x >= width or y >= height:
        return 0
    return (rows[y] >> (31 - x)) & 1


def rows_from_words(words, height):
    rows = [0] * 32
    for y in range(height):
        rows[y] = (words[2 * y] << 16) | words[2 * y + 1]
    return rows


def words_from_rows(rows, height):
    words = []
    for y in range(height):
        words.append(rows[y] >> 16)
        words.append(rows[y] & 0xFFFF)
    return words


def score(rows_a, rows_b):
    return sum((a ^ b).bit_count() for a, b in zip(rows_a, rows_b))


def random_rows(rng, width, height, density=0.45):
    rows = [0] * 32
    for y in range(height):
        row = 0
        for x in range(width):
            if rng.random() < density:
                row |= 1 << (31 - x)
        rows[y] = row
    return rows


# ----------------------------------------------------------------------------
# Stream records
# ----------------------------------------------------------------------------

def page_words(decode, log_strips, instances=0):
    header = (REC_PAGE << 12) | (int(decode) << 11) | (log_strips << 8)
    return [header, instances & 0xFFFF]


def symbol_words(width, height, rows, extra=0):
    header = (REC_SYMBOL << 12) | ((width - 1) << 5) | (height - 1) | extra
    return [header] + words_from_rows(rows, height)


def component_words(x, y, width, height, rows, extra=0):
    header = (REC_COMPONENT << 12) | ((width - 1) << 5) | (height - 1) | extra
    return [header, x & 0xFFFF, y & 0xFFFF] + words_from_rows(rows, height)


def code_input_words(data, split=(CODE_WORDS_MAX,), pad=0):
    # Input CODE records carry two bytes a word, so an odd count gets a pad
    # byte. split lists the words of each record, the last one repeating.
    data = list(data)
    if len(data) % 2:
        data.append(pad)
    payload = [(data[i] << 8) | data[i + 1] for i in range(0, len(data), 2)]
    words = []
    position = 0
    record = 0
    while position < len(payload):
        count = split[min(record, len(split) - 1)]
        count = max(1, min(count, CODE_WORDS_MAX, len(payload) - position))
        words.append((REC_CODE << 12) | count)
        words.extend(payload[position:position + count])
        position += count
        record += 1
    return words


def end_words():
    return [REC_END << 12]


def parse_output(words):
    records = []
    position = 0
    while position < len(words):
        header = words[position]
        kind = header >> 12
        if kind == REC_CODE:
            count = header & 0x3F
            length = (count + 1) // 2
            data = []
            for word in words[position + 1:position + 1 + length]:
                data.extend((word >> 8, word & 0xFF))
            records.append({"type": "CODE", "bytes": data[:count]})
            position += 1 + length
        elif kind == REC_COMPONENT:
            width = ((header >> 5) & 31) + 1
            height = (header & 31) + 1
            body = words[position + 3:position + 3 + 2 * height]
            records.append({"type": "COMPONENT", "x": words[position + 1],
                            "y": words[position + 2], "width": width,
                            "height": height,
                            "rows": rows_from_words(body, height)})
            position += 3 + 2 * height
        elif kind == REC_END:
            records.append({"type": "END", "decode": (header >> 11) & 1,
                            "instances": words[position + 1]})
            position += 2
        elif kind == REC_INSTANCE:
            refined = (header >> 10) & 1
            width = ((header >> 5) & 31) + 1
            height = (header & 31) + 1
            record = {"type": "INSTANCE", "refined": refined, "width": width,
                      "height": height, "s": words[position + 1],
                      "t": words[position + 2], "symbol": words[position + 3],
                      "rows": None}
            position += 4
            if refined:
                body = words[position:position + 2 * height]
                record["rows"] = rows_from_words(body, height)
                position += 2 * height
            records.append(record)
        else:
            raise StreamError(f"output word {position}: bad header {header:04x}")
    return records


def region_code_bytes(records):
    # Code bytes of each encode region, one list per END record
    regions = []
    data = []
    for record in records:
        if record["type"] == "CODE":
            data.extend(record["bytes"])
        elif record["type"] == "END":
            regions.append(data)
            data = []
    return regions


# ----------------------------------------------------------------------------
# MQ coder
# ----------------------------------------------------------------------------
# Qe, NMPS, NLPS and SWITCH for the 47 states of T.88 annex E

QE_TABLE = (
    (0x5601, 1, 1, 1), (0x3401, 2, 6, 0), (0x1801, 3, 9, 0),
    (0x0AC1, 4, 12, 0), (0x0521, 5, 29, 0), (0x0221, 38, 33, 0),
    (0x5601, 7, 6, 1), (0x5401, 8, 14, 0), (0x4801, 9, 14, 0),
    (0x3801, 10, 14, 0), (0x3001, 11, 17, 0), (0x2401, 12, 18, 0),
    (0x1C01, 13, 20, 0), (0x1601, 29, 21, 0), (0x5601, 15, 14, 1),
    (0x5401, 16, 14, 0), (0x5101, 17, 15, 0), (0x4801, 18, 16, 0),
    (0x3801, 19, 17, 0), (0x3401, 20, 18, 0), (0x3001, 21, 19, 0),
    (0x2801, 22, 19, 0), (0x2401, 23, 20, 0), (0x2201, 24, 21, 0),
    (0x1C01, 25, 22, 0), (0x1801, 26, 23, 0), (0x1601, 27, 24, 0),
    (0x1401, 28, 25, 0), (0x1201, 29, 26, 0), (0x1101, 30, 27, 0),
    (0x0AC1, 31, 28, 0), (0x09C1, 32, 29, 0), (0x08A1, 33, 30, 0),
    (0x0521, 34, 31, 0), (0x0441, 35, 32, 0), (0x02A1, 36, 33, 0),
    (0x0221, 37, 34, 0), (0x0141, 38, 35, 0), (0x0111, 39, 36, 0),
    (0x0085, 40, 37, 0), (0x0049, 41, 38, 0), (0x0025, 42, 39, 0),
    (0x0015, 43, 40, 0), (0x0009, 44, 41, 0), (0x0005, 45, 42, 0),
    (0x0001, 45, 43, 0), (0x5601, 46, 46, 0),
)

# Context memory map: procedure to memory and first context number
CONTEXT_MAP = {
    "GR":    (0, 0),
    "IARDX": (0, 1024),
    "IARDY": (0, 1536),
    "IADT":  (1, 0),
    "IAFS":  (1, 512),
    "IADS":  (1, 1024),
    "IAIT":  (1, 1536),
    "IAID":  (2, 0),
    "IARI":  (2, 512),
    "IARDW": (2, 1024),
    "IARDH": (2, 1536),
}


class ContextMemory:
    """The 6,144 context states: three memories of 2,048 bytes, each state
    bits [5:0] the index and bit 6 the MPS."""

    def __init__(self):
        self.clear()

    def clear(self):
        self.states = [bytearray(2048) for _ in range(3)]

    def address(self, procedure, context):
        memory, base = CONTEXT_MAP[procedure]
        return memory, base + context

    def word(self, memory, address):
        state = self.states[memory]
        return int.from_bytes(state[4 * address:4 * address + 4], "little")


class MQEncoder:
    def __init__(self, contexts, trace=None):
        self.contexts = contexts
        self.trace = trace
        self.a = 0x8000
        self.c = 0
        self.ct = 12
        self.held = None
        self.gathered = []
        self.decisions = 0

    def encode(self, procedure, context, bit):
        memory, address = self.contexts.address(procedure, context)
        states = self.contexts.states[memory]
        state = states[address]
        index = state & 0x3F
        mps = (state >> 6) & 1
        qe, next_mps, next_lps, switch = QE_TABLE[index]
        if self.trace is not None:
            self.trace.append((procedure, context, state, bit))
        self.decisions += 1

        self.a -= qe
        if bit == mps:
            if self.a & 0x8000:
                self.c += qe
                return
            if self.a < qe:
                self.a = qe
            else:
                self.c += qe
            states[address] = next_mps | (mps << 6)
        else:
            if self.a < qe:
                self.c += qe
            else:
                self.a = qe
            if switch:
                mps ^= 1
            states[address] = next_lps | (mps << 6)
        self._renormalize()

    def _renormalize(self):
        while True:
            self.a <<= 1
            self.c <<= 1
            self.ct -= 1
            if self.ct == 0:
                self._byte_out()
            if self.a & 0x8000:
                break

    def _start_byte(self, value):
        # The byte that BYTEOUT replaces is complete, since no carry reaches it
        if self.held is not None:
            self.gathered.append(self.held)
        self.held = value

    def _byte_out(self):
        if self.held == 0xFF:
            self._start_byte(self.c >> 20)
            self.c &= 0xFFFFF
            self.ct = 7
            return
        if self.c < 0x8000000:
            self._start_byte(self.c >> 19)
            self.c &= 0x7FFFF
            self.ct = 8
            return
        if self.held is None:
            raise StreamError("carry into the byte before the coded data")
        self.held += 1
        if self.held == 0xFF:
            self.c &= 0x7FFFFFF
            self._start_byte(self.c >> 20)
            self.c &= 0xFFFFF
            self.ct = 7
        else:
            # B is 8 bits wide, so the carry bit above it is dropped here
            self._start_byte((self.c >> 19) & 0xFF)
            self.c &= 0x7FFFF
            self.ct = 8

    def flush(self):
        # SETBITS
        bound = self.c + self.a
        self.c |= 0xFFFF
        if self.c >= bound:
            self.c -= 0x8000

        self.c <<= self.ct
        self._byte_out()
        self.c <<= self.ct
        self._byte_out()
        self.gathered.append(self.held)

        # A last flushed byte of 0xFF is the first byte of the marker
        if self.held != 0xFF:
            self.gathered.append(0xFF)
        self.held = None
        self.gathered.append(0xAC)

    def take(self):
        data = self.gathered
        self.gathered = []
        return data


class MQDecoder:
    def __init__(self, contexts, data, trace=None):
        self.contexts = contexts
        self.data = data
        self.trace = trace
        self.position = 0
        self.decisions = 0
        self.c = self._byte(0) << 16
        self._byte_in()
        self.c = (self.c << 7) & 0xFFFFFFFF
        self.ct -= 7
        self.a = 0x8000

    # From release 3.1 the END record ends the coded data: past its last
    # byte the decoder reads 1 bits, as past a marker (T.88 annex E)
    def _byte(self, position):
        if position >= len(self.data):
            return 0xFF
        return self.data[position]

    def _byte_in(self):
        if self._byte(self.position) == 0xFF:
            following = self._byte(self.position + 1)
            if following > 0x8F:
                self.c += 0xFF00
                self.ct = 8
            else:
                self.position += 1
                self.c += following << 9
                self.ct = 7
        else:
            self.position += 1
            self.c += self._byte(self.position) << 8
            self.ct = 8
        self.c &= 0xFFFFFFFF

    def decode(self, procedure, context):
        memory, address = self.contexts.address(procedure, context)
        states = self.contexts.states[memory]
        state = states[address]
        index = state & 0x3F
        mps = (state >> 6) & 1
        qe, next_mps, next_lps, switch = QE_TABLE[index]
        self.decisions += 1

        self.a -= qe
        if (self.c >> 16) < qe:
            # LPS_EXCHANGE, the lower part of the interval
            if self.a < qe:
                bit = mps
                states[address] = next_mps | (mps << 6)
            else:
                bit = 1 - mps
                states[address] = next_lps | ((mps ^ switch) << 6)
            self.a = qe
            self._renormalize()
        else:
            self.c -= qe << 16
            if self.a & 0x8000:
                bit = mps
            else:
                # MPS_EXCHANGE
                if self.a < qe:
                    bit = 1 - mps
                    states[address] = next_lps | ((mps ^ switch) << 6)
                else:
                    bit = mps
                    states[address] = next_mps | (mps << 6)
                self._renormalize()

        if self.trace is not None:
            self.trace.append((procedure, context, state, bit))
        return bit

    def _renormalize(self):
        while True:
            if self.ct == 0:
                self._byte_in()
            self.a <<= 1
            self.c = (self.c << 1) & 0xFFFFFFFF
            self.ct -= 1
            if self.a & 0x8000:
                break


# ----------------------------------------------------------------------------
# Integer procedures
# ----------------------------------------------------------------------------
# Magnitude ranges of T.88 annex A.2: offset, value bits, prefix, prefix bits

INTEGER_RANGES = (
    (0, 2, 0b0, 1),
    (4, 4, 0b10, 2),
    (20, 6, 0b110, 3),
    (84, 8, 0b1110, 4),
    (340, 12, 0b11110, 5),
    (4436, 32, 0b11111, 5),
)


def next_prev(prev, bit):
    if prev < 256:
        return (prev << 1) | bit
    return ((((prev << 1) | bit) & 511) | 256)


def encode_integer(encoder, procedure, value):
    if value is OOB:
        sign, magnitude = 1, 0
    elif value < 0:
        sign, magnitude = 1, -value
    else:
        sign, magnitude = 0, value

    bits = [sign]
    for offset, width, prefix, prefix_bits in INTEGER_RANGES:
        if magnitude < offset + (1 << width):
            break
    if magnitude - offset >= 1 << width:
        raise StreamError(f"integer {value} out of range")
    bits.extend((prefix >> k) & 1 for k in range(prefix_bits - 1, -1, -1))
    bits.extend(((magnitude - offset) >> k) & 1 for k in range(width - 1, -1, -1))

    prev = 1
    for bit in bits:
        encoder.encode(procedure, prev, bit)
        prev = next_prev(prev, bit)


def decode_integer(decoder, procedure):
    prev = 1

    def take():
        nonlocal prev
        bit = decoder.decode(procedure, prev)
        prev = next_prev(prev, bit)
        return bit

    sign = take()
    choice = 0
    while choice < len(INTEGER_RANGES) - 1 and take():
        choice += 1
    offset, width, _, _ = INTEGER_RANGES[choice]
    magnitude = 0
    for _ in range(width):
        magnitude = (magnitude << 1) | take()
    magnitude += offset

    if sign == 0:
        return magnitude
    if magnitude == 0:
        return OOB
    return -magnitude


def symbol_code_length(symbol_count):
    return max(symbol_count - 1, 0).bit_length()


def encode_symbol_id(encoder, value, length):
    prev = 1
    for k in range(length - 1, -1, -1):
        bit = (value >> k) & 1
        encoder.encode("IAID", prev, bit)
        prev = (prev << 1) | bit


def decode_symbol_id(decoder, length):
    prev = 1
    for _ in range(length):
        prev = (prev << 1) | decoder.decode("IAID", prev)
    return prev - (1 << length)


# ----------------------------------------------------------------------------
# Generic refinement, template 1
# ----------------------------------------------------------------------------

def refinement_context(coded, width, height, reference, reference_width,
                       reference_height, x, y, dx, dy):
    rx = x - dx
    ry = y - dy
    context = pixel(coded, width, height, x - 1, y)
    context |= pixel(coded, width, height, x + 1, y - 1) << 1
    context |= pixel(coded, width, height, x, y - 1) << 2
    context |= pixel(coded, width, height, x - 1, y - 1) << 3
    context |= pixel(reference, reference_width, reference_height, rx + 1, ry + 1) << 4
    context |= pixel(reference, reference_width, reference_height, rx, ry + 1) << 5
    context |= pixel(reference, reference_width, reference_height, rx + 1, ry) << 6
    context |= pixel(reference, reference_width, reference_height, rx, ry) << 7
    context |= pixel(reference, reference_width, reference_height, rx - 1, ry) << 8
    context |= pixel(reference, reference_width, reference_height, rx, ry - 1) << 9
    return context


def encode_refinement(encoder, rows, width, height, reference, reference_width,
                      reference_height, dx, dy):
    for y in range(height):
        for x in range(width):
            context = refinement_context(rows, width, height, reference,
                                         reference_width, reference_height,
                                         x, y, dx, dy)
            encoder.encode("GR", context, (rows[y] >> (31 - x)) & 1)


def decode_refinement(decoder, width, height, reference, reference_width,
                      reference_height, dx, dy):
    rows = [0] * 32
    for y in range(height):
        for x in range(width):
            context = refinement_context(rows, width, height, reference,
                                         reference_width, reference_height,
                                         x, y, dx, dy)
            if decoder.decode("GR", context):
                rows[y] |= 1 << (31 - x)
    return rows


# ----------------------------------------------------------------------------
# Dictionary and search
# ----------------------------------------------------------------------------

class Dictionary:
    """Banks of N_LANES x 32 slots; symbol i is held in bank i mod lanes at
    slot i div lanes. Slots keep their contents across pages."""

    def __init__(self, lanes=N_LANES):
        self.lanes = lanes
        self.capacity = lanes * BANK_SYMBOLS
        self.slots = [[(1, 1, [0] * 32)] * BANK_SYMBOLS for _ in range(lanes)]
        self.count = 0

    def clear(self):
        self.count = 0

    def place(self, index):
        return index % self.lanes, index // self.lanes

    def load(self, width, height, rows):
        if self.count >= self.capacity:
            return False
        bank, slot = self.place(self.count)
        self.slots[bank][slot] = (width, height, clip_rows(rows, width, height))
        self.count += 1
        return True

    def symbol(self, index):
        if index >= self.count:
            raise StreamError(f"symbol {index} is not loaded")
        bank, slot = self.place(index)
        return self.slots[bank][slot]

    def decoded(self, index):
        """Size and reference of a decoded symbol ID as the chip reads them:
        (width, height, rows, reference width, reference height). An ID at
        or above the count reads a size of 1x1, and its reference window
        reads bank index mod lanes at slot (index div lanes) mod 32, with
        whatever an earlier load left there."""
        if index < self.count:
            width, height, rows = self.symbol(index)
            return width, height, rows, width, height
        bank = index % self.lanes
        slot = (index // self.lanes) % BANK_SYMBOLS
        return 1, 1, self.slots[bank][slot][2], 32, 32

    def bank_word(self, bank, address):
        width, height, rows = self.slots[bank][address // SLOT_WORDS]
        word = address % SLOT_WORDS
        return (rows[2 * word] << 32) | rows[2 * word + 1]

    def size_entry(self, bank, slot):
        width, height, _ = self.slots[bank][slot]
        return width - 1, height - 1

    def candidates(self, width, height, rows):
        found = []
        for index in range(self.count):
            symbol_width, symbol_height, symbol_rows = self.symbol(index)
            if abs(symbol_height - height) > HEIGHT_WINDOW:
                continue
            differs = int(symbol_width != width or symbol_height != height)
            found.append((score(rows, symbol_rows), differs, index))
        return found


def match(dictionary, width, height, rows, threshold):
    """Returns (decision, symbol index, score) for one component."""
    found = dictionary.candidates(width, height, rows)
    if not found:
        return MATCH_NONE, None, None
    best, differs, index = min(found)
    if best == 0 and not differs:
        return MATCH_EXACT, index, best
    if best <= threshold:
        return MATCH_REFINE, index, best
    return MATCH_NONE, index, best


# ----------------------------------------------------------------------------
# Text region coding
# ----------------------------------------------------------------------------

class RegionEncoder:
    def __init__(self, contexts, log_strips, trace=None):
        self.encoder = MQEncoder(contexts, trace)
        self.strips = 1 << log_strips
        self.instances = 0
        self.strip_t = 0
        self.first_s = 0
        self.current_s = 0

    def code_instance(self, x, y, width, height, rows, symbol_index,
                      symbol_count, reference=None, extent=None, strip=None,
                      deltas=None):
        """reference is None for an exact match, else the symbol's
        (width, height, rows). extent is the width and height over which
        the reference pixels are read, the symbol's size unless given.
        strip and deltas code values that the chip's encoder never codes:
        strip is the instance's STRIPT, so that CURT is y - strip, and
        deltas is (RDW, RDH, RDX, RDY) of a refinement."""
        encoder = self.encoder
        if strip is None:
            strip = y & ~(self.strips - 1)
        current_t = y - strip

        # Strip and S position
        if self.instances == 0:
            encode_integer(encoder, "IADT", 0)
        if self.instances == 0 or strip != self.strip_t:
            if self.instances:
                encode_integer(encoder, "IADS", OOB)
            encode_integer(encoder, "IADT", (strip - self.strip_t) // self.strips)
            self.strip_t = strip
            encode_integer(encoder, "IAFS", x - self.first_s)
            self.first_s = x
            self.current_s = x
        else:
            encode_integer(encoder, "IADS", x - self.current_s)
            self.current_s = x
        if self.strips > 1:
            encode_integer(encoder, "IAIT", current_t)

        # Symbol and refinement
        encode_symbol_id(encoder, symbol_index, symbol_code_length(symbol_count))
        encode_integer(encoder, "IARI", int(reference is not None))
        if reference is not None:
            reference_width, reference_height, reference_rows = reference
            extent_width, extent_height = extent or (reference_width, reference_height)
            if deltas is None:
                deltas = (width - reference_width, height - reference_height, 0, 0)
            delta_width, delta_height, delta_x, delta_y = deltas
            if (refined_size(reference_width, delta_width) != width
                    or refined_size(reference_height, delta_height) != height):
                raise StreamError(f"RDW {delta_width} and RDH {delta_height} do not give "
                                  f"{width}x{height} from {reference_width}x{reference_height}")
            encode_integer(encoder, "IARDW", delta_width)
            encode_integer(encoder, "IARDH", delta_height)
            encode_integer(encoder, "IARDX", delta_x)
            encode_integer(encoder, "IARDY", delta_y)
            encode_refinement(encoder, rows, width, height, reference_rows,
                              extent_width, extent_height,
                              reference_offset(delta_width, delta_x),
                              reference_offset(delta_height, delta_y))

        self.current_s += width - 1
        self.instances += 1

    def finish(self):
        if self.instances:
            encode_integer(self.encoder, "IADS", OOB)
        self.encoder.flush()


def integer_or_zero(value):
    # OOB where the procedure expects a number decodes as -0, that is 0
    return 0 if value is OOB else value


def refined_size(size, delta):
    # Refined width or height, held in five bits as size - 1
    return (size - 1 + delta) % 32 + 1


def reference_offset(delta, adjust):
    """GRREFERENCEDX (or DY): floor(delta / 2) plus RDX (or RDY), formed
    exactly and then held between -128 and 127. A reference at least 127
    pixels away reads as zero over a 32x32 bitmap, as at its exact offset."""
    return max(-128, min(127, (delta >> 1) + adjust))


def decode_region(contexts, data, log_strips, count, dictionary, trace=None):
    """T.88 section 6.4.5 with the chip's fixed parameters. Returns one dict
    an instance and the decoder. Every decoded integer is kept whole. Values
    that a well-formed region never holds are decoded as the chip decodes
    them: OOB as 0 where a number is due, any RI but 0 and OOB as refined,
    refined sizes modulo 32 in their minus-one form, S and T modulo 2^16 in
    the output words. The region ends after the IADS decision that follows
    instance count, OOB or not."""
    decoder = MQDecoder(contexts, data, trace)
    strips = 1 << log_strips
    code_length = symbol_code_length(dictionary.count)
    instances = []

    strip_t = -integer_or_zero(decode_integer(decoder, "IADT")) * strips
    first_s = 0

    while len(instances) < count:
        strip_t += integer_or_zero(decode_integer(decoder, "IADT")) * strips
        first_s += integer_or_zero(decode_integer(decoder, "IAFS"))
        current_s = first_s

        while True:
            current_t = 0
            if strips > 1:
                current_t = integer_or_zero(decode_integer(decoder, "IAIT"))
            symbol_index = decode_symbol_id(decoder, code_length)
            (symbol_width, symbol_height, symbol_rows,
             reference_width, reference_height) = dictionary.decoded(symbol_index)
            refined = int(decode_integer(decoder, "IARI") not in (0, OOB))

            rows = None
            width, height = symbol_width, symbol_height
            if refined:
                delta_width, delta_height, delta_x, delta_y = (
                    integer_or_zero(decode_integer(decoder, name))
                    for name in ("IARDW", "IARDH", "IARDX", "IARDY"))
                width = refined_size(symbol_width, delta_width)
                height = refined_size(symbol_height, delta_height)
                rows = decode_refinement(decoder, width, height, symbol_rows,
                                         reference_width, reference_height,
                                         reference_offset(delta_width, delta_x),
                                         reference_offset(delta_height, delta_y))

            instances.append({"s": current_s, "t": strip_t + current_t,
                              "symbol": symbol_index, "refined": refined,
                              "width": width, "height": height, "rows": rows,
                              "id_range": symbol_index >= dictionary.count})
            current_s += width - 1

            # The IADS decision after the last instance ends the region
            value = decode_integer(decoder, "IADS")
            if len(instances) == count or value is OOB:
                break
            current_s += value

    return instances, decoder


# ----------------------------------------------------------------------------
# Chip
# ----------------------------------------------------------------------------

class Page:
    def __init__(self, decode, log_strips, instances):
        self.decode = decode
        self.log_strips = log_strips
        self.sbnuminstances = instances
        self.symbols = 0
        self.dropped_symbols = 0
        self.components = 0
        self.matches = {MATCH_EXACT: 0, MATCH_REFINE: 0, MATCH_NONE: 0}
        self.coded = []
        self.decoded = []
        self.code_bytes = 0
        self.code_records = 0
        self.decisions = 0
        self.id_range = 0


class Chip:
    """Record-level model: run() takes the input words and returns the
    output words. THRESHOLD is held for the whole stream."""

    def __init__(self, lanes=N_LANES, threshold=THRESHOLD_RESET, trace=None):
        self.dictionary = Dictionary(lanes)
        self.contexts = ContextMemory()
        self.threshold = threshold & THRESHOLD_MASK
        self.trace = trace
        self.output = []
        self.pages = []
        self.page = None
        self.region = None
        self.pending = []
        self.decode_data = []
        self.decode_started = False
        self.closed = False
        self.bad_record = False
        self.overflow = False
        self.id_range = False

    # Output emitter
    def _emit_code(self, data, partial):
        self.pending.extend(data)
        while len(self.pending) >= RECORD_BYTES or (partial and self.pending):
            chunk = self.pending[:RECORD_BYTES]
            del self.pending[:RECORD_BYTES]
            self.output.append((REC_CODE << 12) | len(chunk))
            self.page.code_bytes += len(chunk)
            self.page.code_records += 1
            if len(chunk) % 2:
                chunk.append(0)
            for k in range(0, len(chunk), 2):
                self.output.append((chunk[k] << 8) | chunk[k + 1])

    def run(self, words, resets=()):
        """resets lists the input words before which the chip is reset."""
        position = 0
        total = len(words)

        def take(count):
            nonlocal position
            if position + count > total:
                raise StreamError(f"stream ends inside a record at word {position}")
            chunk = words[position:position + count]
            position += count
            return chunk

        while position < total:
            if position in resets:
                self.reset()
            header = words[position]
            kind = header >> 12
            if kind == REC_PAGE:
                header, instances = take(2)
                self._page((header >> 11) & 1, (header >> 8) & 3, instances)
            elif kind == REC_SYMBOL:
                height = (header & 31) + 1
                record = take(1 + 2 * height)
                self._symbol(((header >> 5) & 31) + 1, height,
                             rows_from_words(record[1:], height))
            elif kind == REC_COMPONENT:
                height = (header & 31) + 1
                record = take(3 + 2 * height)
                self._component(record[1], record[2], ((header >> 5) & 31) + 1,
                                height, rows_from_words(record[3:], height))
            elif kind == REC_CODE:
                count = header & 0xFFF
                record = take(1 + count)
                self._code(record[1:])
            elif kind == REC_END:
                take(1)
                self._end()
            else:
                take(1)
                self.bad_record = True
        return self.output

    # Record handlers
    def _open_page(self):
        if self.page is None:
            raise StreamError("record outside a page")
        return self.page

    def _page(self, decode, log_strips, instances):
        if self.page is not None:
            raise StreamError("PAGE inside an open page")
        self.page = Page(decode, log_strips, instances)
        self.pages.append(self.page)
        self.dictionary.clear()
        self.contexts.clear()
        self.pending = []
        self.decode_data = []
        self.decode_started = False
        self.region = None
        if not decode:
            self.region = RegionEncoder(self.contexts, log_strips, self.trace)

    def _symbol(self, width, height, rows):
        # Once an encode page has taken a COMPONENT record, a symbol that
        # would lengthen SBSYMCODELEN is dropped and sets OVERFLOW, as one
        # beyond capacity does
        page = self._open_page()
        count = self.dictionary.count
        length_fixed = not page.decode and page.components > 0
        if length_fixed and symbol_code_length(count + 1) > symbol_code_length(count):
            page.dropped_symbols += 1
            self.overflow = True
        elif self.dictionary.load(width, height, rows):
            page.symbols += 1
        else:
            page.dropped_symbols += 1
            self.overflow = True

    def _component(self, x, y, width, height, rows):
        page = self._open_page()
        if page.decode:
            raise StreamError("COMPONENT in a decode page")
        rows = clip_rows(rows, width, height)
        page.components += 1
        decision, index, best = match(self.dictionary, width, height, rows,
                                      self.threshold)
        page.matches[decision] += 1

        if decision == MATCH_NONE:
            self._emit_code(self.region.encoder.take(), partial=True)
            self.output.extend(component_words(x, y, width, height, rows))
            return

        reference = None
        if decision == MATCH_REFINE:
            reference = self.dictionary.symbol(index)
        self.region.code_instance(x, y, width, height, rows, index,
                                  self.dictionary.count, reference)
        page.coded.append({"s": x, "t": y, "symbol": index,
                           "refined": int(decision == MATCH_REFINE),
                           "width": width, "height": height,
                           "rows": rows if decision == MATCH_REFINE else None,
                           "score": best})
        self._emit_code(self.region.encoder.take(), partial=False)

    def _code(self, payload):
        # The words of a CODE record that opens no decoding are dropped: one
        # outside a page, in an encode page, or with a word count of 0
        page = self.page
        if page is None or not page.decode or not payload:
            return
        self.decode_started = True
        for word in payload:
            self.decode_data.extend((word >> 8, word & 0xFF))

    def _end(self):
        if self.page is None:
            self._end_without_page()
            return
        page = self.page
        if page.decode and not self.decode_started:
            # No decoding was started, so END is written with a count of 0
            count = 0
        elif page.decode:
            instances, decoder = decode_region(self.contexts, self.decode_data,
                                               page.log_strips,
                                               page.sbnuminstances,
                                               self.dictionary, self.trace)
            page.decoded = instances
            page.decisions = decoder.decisions
            page.id_range = sum(item["id_range"] for item in instances)
            self.id_range |= page.id_range > 0
            page.code_bytes = decoder.position + 1
            for item in instances:
                header = ((REC_INSTANCE << 12) | (item["refined"] << 10)
                          | ((item["width"] - 1) << 5) | (item["height"] - 1))
                self.output.extend((header, item["s"] & 0xFFFF,
                                    item["t"] & 0xFFFF, item["symbol"]))
                if item["refined"]:
                    self.output.extend(words_from_rows(item["rows"], item["height"]))
            count = len(instances)
        else:
            self.region.finish()
            self._emit_code(self.region.encoder.take(), partial=True)
            page.decisions = self.region.encoder.decisions
            count = self.region.instances
        self.output.extend(((REC_END << 12) | (page.decode << 11), count & 0xFFFF))
        self.page = None
        self.region = None
        self.closed = True

    def _end_without_page(self):
        # After a reset the coder holds an encode region with no instance, so
        # a lone END flushes an empty region: CODE 0xFF 0x7F 0xFF 0xAC and an
        # encode END record with a count of 0. After a closed page the coder
        # keeps that page's state, which the specification leaves open.
        if self.closed:
            raise StreamError("END after a closed page and before the next PAGE")
        encoder = MQEncoder(self.contexts, self.trace)
        encoder.flush()
        data = encoder.take()
        self.output.append((REC_CODE << 12) | len(data))
        for k in range(0, len(data), 2):
            self.output.append((data[k] << 8) | data[k + 1])
        self.output.extend((REC_END << 12, 0))

    def reset(self):
        """rst_n or the datapath reset between records: the open page and
        its region are lost, and the dictionary slots keep their contents."""
        self.page = None
        self.region = None
        self.pending = []
        self.decode_data = []
        self.decode_started = False
        self.closed = False
        self.dictionary.clear()


def run_stream(words, threshold=THRESHOLD_RESET, lanes=N_LANES, resets=()):
    chip = Chip(lanes, threshold)
    output = chip.run(words, resets)
    return output, chip


def decode_stream_for(encode_words, output_words, log_strips, lanes=N_LANES,
                      split=(CODE_WORDS_MAX,)):
    """Builds the decode page of the first encode region in encode_words:
    the same SYMBOL records and the region's code bytes in CODE records."""
    records = parse_output(output_words)
    data = region_code_bytes(records)[0]
    count = next(r["instances"] for r in records if r["type"] == "END")
    words = page_words(1, log_strips, count)
    position = 0
    seen_page = False
    while position < len(encode_words):
        header = encode_words[position]
        kind = header >> 12
        if kind == REC_PAGE:
            if seen_page:
                break
            seen_page = True
            position += 2
        elif kind == REC_SYMBOL:
            length = 1 + 2 * ((header & 31) + 1)
            words.extend(encode_words[position:position + length])
            position += length
        elif kind == REC_COMPONENT:
            position += 3 + 2 * ((header & 31) + 1)
        elif kind == REC_CODE:
            position += 1 + (header & 0xFFF)
        elif kind == REC_END:
            break
        else:
            position += 1
    words.extend(code_input_words(data, split))
    words.extend(end_words())
    return words


def same_instances(coded, decoded):
    """Compares the encoder's instance list with the decoder's. Returns a
    list of differences."""
    problems = []
    if len(coded) != len(decoded):
        problems.append(f"{len(coded)} coded, {len(decoded)} decoded")
    for number, (want, got) in enumerate(zip(coded, decoded)):
        for key in ("s", "t", "symbol", "refined", "width", "height"):
            if want[key] != got[key]:
                problems.append(f"instance {number}: {key} {got[key]}, expected {want[key]}")
        if want["refined"] and want["rows"] != got["rows"]:
            problems.append(f"instance {number}: refined bitmap differs")
    return problems


# ----------------------------------------------------------------------------
# Self-test
# ----------------------------------------------------------------------------
# Test sequence of T.88 annex H.2: 256 decisions in one context, and the
# coded bytes the standard gives for them.

ANNEX_H2_DECISIONS = bytes.fromhex(
    "00020051000000C00352872AAAAAAAAA82C02000FCD79EF6BF7FED904F46A3BF")
ANNEX_H2_CODE = bytes.fromhex(
    "84C73BFCE1A1430402200000410DBB86F4317FFF88FF37471ADB6ADFFFAC")


def check_annex_h2():
    contexts = ContextMemory()
    encoder = MQEncoder(contexts)
    bits = [(byte >> (7 - k)) & 1 for byte in ANNEX_H2_DECISIONS for k in range(8)]
    for bit in bits:
        encoder.encode("GR", 0, bit)
    encoder.flush()
    problems = []
    if bytes(encoder.take()) != ANNEX_H2_CODE:
        problems.append("annex H.2 encode differs")

    contexts.clear()
    decoder = MQDecoder(contexts, ANNEX_H2_CODE)
    decoded = [decoder.decode("GR", 0) for _ in bits]
    if decoded != bits:
        problems.append("annex H.2 decode differs")
    return problems


def check_integers(rng):
    values = [0, 1, -1, 2, 3, -3, 4, -4, 19, 20, -20, 83, 84, 339, 340, -340,
              4435, 4436, -4436, 65535, -65535, 1 << 20, OOB]
    values += [rng.randint(-70000, 70000) for _ in range(300)]
    lengths = [0, 1, 2, 5, 8]
    ids = [(length, rng.randrange(1 << length)) for length in lengths for _ in range(20)]

    contexts = ContextMemory()
    encoder = MQEncoder(contexts)
    for value in values:
        encode_integer(encoder, "IADS", value)
    for length, value in ids:
        encode_symbol_id(encoder, value, length)
    encoder.flush()
    data = encoder.take()

    contexts.clear()
    decoder = MQDecoder(contexts, data)
    problems = []
    for value in values:
        got = decode_integer(decoder, "IADS")
        if got != value:
            problems.append(f"integer {value} decoded as {got}")
    for length, value in ids:
        got = decode_symbol_id(decoder, length)
        if got != value:
            problems.append(f"symbol ID {value} ({length} bits) decoded as {got}")
    return problems


def check_matching():
    problems = []
    rng = random.Random(7)
    dictionary = Dictionary(4)

    # Zero score of another size loses to an exact match of higher index
    base = random_rows(rng, 11, 10)
    dictionary.load(12, 10, base)
    dictionary.load(11, 10, base)
    dictionary.load(11, 10, base)
    decision = match(dictionary, 11, 10, base, 0)
    if decision != (MATCH_EXACT, 1, 0):
        problems.append(f"exact against a wider zero score: {decision}")
    decision = match(dictionary, 13, 10, base, 0)
    if decision != (MATCH_REFINE, 0, 0):
        problems.append(f"zero score of another size: {decision}")

    # Height window of two rows
    tall = random_rows(rng, 8, 14)
    dictionary.load(8, 14, tall)
    if match(dictionary, 8, 11, clip_rows(tall, 8, 11), 2047)[1] == 3:
        problems.append("symbol three rows taller was searched")
    if match(dictionary, 8, 12, clip_rows(tall, 8, 12), 2047)[1] != 3:
        problems.append("symbol two rows taller was not searched")

    # Threshold bound
    noisy = list(tall)
    noisy[0] ^= 0x80000000
    noisy[5] ^= 0x20000000
    if match(dictionary, 8, 14, noisy, 2)[0] != MATCH_REFINE:
        problems.append("score equal to THRESHOLD was not a refinement")
    if match(dictionary, 8, 14, noisy, 1)[0] != MATCH_NONE:
        problems.append("score above THRESHOLD was matched")

    # Capacity and a new page
    for _ in range(dictionary.capacity):
        dictionary.load(3, 3, random_rows(rng, 3, 3))
    if dictionary.count != dictionary.capacity:
        problems.append("dictionary did not stop at its capacity")
    dictionary.clear()
    if match(dictionary, 8, 14, tall, 2047)[0] != MATCH_NONE:
        problems.append("symbol of the previous page matched")

    # Six banks: symbol 191 in the last slot of bank 5, symbol 192 dropped
    six = Dictionary(6)
    for index in range(6 * BANK_SYMBOLS):
        six.load(4, 4, random_rows(rng, 4, 4))
    last = six.symbol(6 * BANK_SYMBOLS - 1)
    if six.place(6 * BANK_SYMBOLS - 1) != (5, 31) or six.slots[5][31] is not last:
        problems.append("symbol 191 is not in slot 31 of bank 5")
    if six.load(4, 4, random_rows(rng, 4, 4)) or six.count != 192:
        problems.append("a 193rd symbol was loaded into six banks")
    return problems


def check_id_range():
    """Decode of symbol IDs at or above the count, with 192 symbols loaded"""
    problems = []
    rng = random.Random(11)
    dictionary = Dictionary(6)
    for _ in range(6 * BANK_SYMBOLS):
        width = rng.randint(4, 16)
        height = rng.randint(4, 16)
        dictionary.load(width, height, random_rows(rng, width, height))

    # Reference slots of IDs 192, 250 and 255
    for index, bank, slot in ((192, 0, 0), (250, 4, 9), (255, 3, 10)):
        width, height, rows, _, _ = dictionary.decoded(index)
        if (width, height) != (1, 1) or rows is not dictionary.slots[bank][slot][2]:
            problems.append(f"symbol ID {index} does not read 1x1 and bank {bank}, slot {slot}")

    # Round trip, first, middle and last instances out of range
    plan = ((192, False), (5, False), (250, True), (100, True), (7, False), (255, True))
    contexts = ContextMemory()
    region = RegionEncoder(contexts, 1)
    coded = []
    x = 10
    for number, (index, refine) in enumerate(plan):
        width, height, reference_rows, extent_width, extent_height = dictionary.decoded(index)
        reference = None
        rows = None
        if refine:
            reference = (width, height, reference_rows)
            width = rng.randint(1, 32)
            height = rng.randint(1, 32)
            rows = random_rows(rng, width, height)
        y = 4 * (number // 3) + number % 2
        region.code_instance(x, y, width, height, rows, index, dictionary.count,
                             reference, (extent_width, extent_height))
        coded.append({"s": x, "t": y, "symbol": index, "refined": int(refine),
                      "width": width, "height": height, "rows": rows})
        x += width + 3
    region.finish()
    data = region.encoder.take()
    contexts.clear()
    decoded, _ = decode_region(contexts, data, 1, len(plan), dictionary)
    problems += same_instances(coded, decoded)
    flags = [item["id_range"] for item in decoded]
    if flags != [index >= dictionary.count for index, _ in plan]:
        problems.append(f"out-of-range flags {flags}")

    # Counts of one and powers of two leave no ID out of range
    for count in (1, 2, 64, 128):
        if 1 << symbol_code_length(count) != count:
            problems.append(f"{count} symbols give {symbol_code_length(count)} ID bits")
    if 1 << symbol_code_length(192) != 256:
        problems.append("192 symbols do not give 8 ID bits")
    return problems


def check_symbol_length():
    """SYMBOL records after an encode page's first COMPONENT record"""
    problems = []
    rng = random.Random(13)
    symbols = [random_rows(rng, 10, 12) for _ in range(6)]
    words = page_words(0, 0)
    for rows in symbols[:3]:
        words += symbol_words(10, 12, rows)
    words += component_words(5, 20, 10, 12, symbols[2])
    refused = random_rows(rng, 20, 30)
    words += symbol_words(10, 12, symbols[3])
    words += symbol_words(20, 30, refused)
    words += component_words(20, 20, 10, 12, symbols[3])
    words += component_words(35, 21, 20, 30, refused)
    words += end_words()
    output, chip = run_stream(words)
    page = chip.pages[0]
    if (page.symbols, page.dropped_symbols, chip.overflow) != (4, 1, True):
        problems.append(f"3 to 5 symbols: {page.symbols} loaded, {page.dropped_symbols} "
                        f"dropped, overflow {chip.overflow}")
    if [item["symbol"] for item in page.coded] != [2, 3]:
        problems.append(f"3 to 5 symbols: coded IDs {[item['symbol'] for item in page.coded]}")
    decode_words = page_words(1, 0, len(page.coded))
    for rows in symbols[:4]:
        decode_words += symbol_words(10, 12, rows)
    decode_words += code_input_words(region_code_bytes(parse_output(output))[0])
    decode_words += end_words()
    _, decoder_chip = run_stream(decode_words)
    problems += same_instances(page.coded, decoder_chip.pages[0].decoded)

    # From 0 to 1 stored, from 1 to 2 refused
    words = page_words(0, 1) + component_words(5, 20, 10, 12, symbols[0])
    words += symbol_words(10, 12, symbols[0]) + symbol_words(10, 12, symbols[1])
    words += component_words(20, 21, 10, 12, symbols[0]) + end_words()
    _, chip = run_stream(words)
    page = chip.pages[0]
    if (page.symbols, page.dropped_symbols, chip.overflow) != (1, 1, True):
        problems.append(f"0 to 2 symbols: {page.symbols} loaded, {page.dropped_symbols} dropped")

    # Before the first COMPONENT record, in a decode page and after a new
    # PAGE record every symbol is stored
    words = page_words(0, 0)
    for rows in symbols:
        words += symbol_words(10, 12, rows)
    words += component_words(5, 20, 10, 12, symbols[5]) + end_words()
    words += page_words(1, 0, 0) + symbol_words(10, 12, symbols[0])
    words += code_input_words([0, 0]) + symbol_words(10, 12, symbols[1]) + end_words()
    words += page_words(0, 0) + symbol_words(10, 12, symbols[0])
    words += symbol_words(10, 12, symbols[1]) + end_words()
    _, chip = run_stream(words)
    loaded = [(page.symbols, page.dropped_symbols) for page in chip.pages]
    if loaded != [(6, 0), (2, 0), (2, 0)] or chip.overflow:
        problems.append(f"symbols stored by page {loaded}, overflow {chip.overflow}")
    return problems


INTEGER_MAGNITUDE_MAX = 4436 + (1 << 32) - 1


def check_wide_values():
    """CURT and refinement values beyond 18 bits, decoded whole"""
    problems = []
    rng = random.Random(17)
    dictionary = Dictionary(6)
    for _ in range(8):
        dictionary.load(12, 14, random_rows(rng, 12, 14))

    # Plan: CURT, then RDW, RDH, RDX, RDY of a refinement or None
    wide = 1 << 18
    plan = [(-8, None), (9, None), (40, (0, 0, wide, 0)), (13, (0, 0, 0, -wide - 5)),
            (0, (wide + 7 + 64, 0, -(wide + 7 + 64) // 2 + 1, 0)),
            (1, (0, wide + 3, 0, -((wide + 3) >> 1) - 2)),
            (2, (INTEGER_MAGNITUDE_MAX, -INTEGER_MAGNITUDE_MAX,
                 -(INTEGER_MAGNITUDE_MAX >> 1), INTEGER_MAGNITUDE_MAX)),
            (-INTEGER_MAGNITUDE_MAX, (0, 0, -INTEGER_MAGNITUDE_MAX, 0)),
            (INTEGER_MAGNITUDE_MAX, None)]
    contexts = ContextMemory()
    region = RegionEncoder(contexts, 1)
    coded = []
    x = 10
    for number, (current_t, deltas) in enumerate(plan):
        index = number % dictionary.count
        width, height, reference_rows = dictionary.symbol(index)
        reference = None
        rows = None
        if deltas is not None:
            reference = (width, height, reference_rows)
            width = refined_size(width, deltas[0])
            height = refined_size(height, deltas[1])
            rows = random_rows(rng, width, height)
        y = 80 + current_t
        region.code_instance(x, y, width, height, rows, index, dictionary.count,
                             reference, strip=80, deltas=deltas)
        coded.append({"s": x, "t": y, "symbol": index, "refined": int(deltas is not None),
                      "width": width, "height": height, "rows": rows})
        x += width + 2
    region.finish()
    data = region.encoder.take()
    contexts.clear()
    decoded, _ = decode_region(contexts, data, 1, len(plan), dictionary)
    problems += same_instances(coded, decoded)

    # A held offset reads the reference as the exact one does
    reference = random_rows(rng, 32, 32, 0.5)
    for delta, adjust in ((wide, 0), (0, -wide), (wide + 300, -(wide + 300) // 2 + 126),
                          (1, -129), (INTEGER_MAGNITUDE_MAX, INTEGER_MAGNITUDE_MAX)):
        exact = (delta >> 1) + adjust
        held = reference_offset(delta, adjust)
        for y in range(32):
            for x in range(32):
                if (refinement_context([0] * 32, 32, 32, reference, 32, 32, x, y, exact, exact)
                        != refinement_context([0] * 32, 32, 32, reference, 32, 32, x, y, held, held)):
                    problems.append(f"offset {exact} held at {held} reads another reference")
                    break
            else:
                continue
            break
    return problems


def check_end_records():
    """Records around END that open no region, and a region whose data is
    cut to its first word"""
    problems = []
    output, _ = run_stream(end_words())
    if output != [0x4004, 0xFF7F, 0xFFAC, 0x5000, 0x0000]:
        problems.append("lone END after a reset: " + " ".join(f"{w:04x}" for w in output))
    symbol = symbol_words(4, 4, [0xF0000000] * 4)
    output, _ = run_stream(page_words(1, 0, 3) + symbol + [REC_CODE << 12] + end_words())
    if output != [(REC_END << 12) | 0x800, 0]:
        problems.append("END before any CODE word did not give an END record of count 0")
    output, _ = run_stream(page_words(1, 0, 0) + end_words() + code_input_words([1, 2, 3, 4]))
    if output != [(REC_END << 12) | 0x800, 0]:
        problems.append("CODE record after END was not dropped")

    rng = random.Random(5)
    words, log_strips = random_stream(rng, 12, N_LANES)
    encoded, _ = run_stream(words)
    whole = decode_stream_for(words, encoded, log_strips)
    head = 2
    while whole[head] >> 12 == REC_SYMBOL:
        head += 1 + 2 * ((whole[head] & 31) + 1)
    cut = whole[:head] + [(REC_CODE << 12) | 1, whole[head + 1]] + end_words()
    count = whole[1]
    output, chip = run_stream(cut)
    records = parse_output(output)
    instances = sum(record["type"] == "INSTANCE" for record in records)
    if instances != count or records[-1] != {"type": "END", "decode": 1, "instances": count}:
        problems.append(f"cut region gave {instances} instances, expected {count}")
    return problems


def random_stream(rng, components, lanes):
    """One encode page of random symbols and components, most of them
    copies or noisy copies of symbols."""
    log_strips = rng.randrange(4)
    capacity = lanes * BANK_SYMBOLS
    symbols = []
    for _ in range(rng.choice((1, 2, rng.randint(1, capacity), capacity))):
        width = rng.randint(1, 32)
        height = rng.randint(1, 32)
        symbols.append((height, width, random_rows(rng, width, height, rng.uniform(0.2, 0.6))))
    symbols.sort(key=lambda item: item[0])

    words = page_words(0, log_strips)
    for height, width, rows in symbols:
        words += symbol_words(width, height, rows)

    x = rng.randrange(200)
    y = rng.randrange(200)
    for _ in range(components):
        height, width, rows = rng.choice(symbols)
        style = rng.random()
        if style < 0.3:
            rows = list(rows)
        elif style < 0.8:
            width = max(1, min(32, width + rng.randint(-2, 2)))
            height = max(1, min(32, height + rng.randint(-2, 2)))
            rows = clip_rows(rows, width, height)
            for _ in range(rng.randint(0, 1 + width * height // 12)):
                px = rng.randrange(width)
                py = rng.randrange(height)
                rows[py] ^= 1 << (31 - px)
        else:
            width = rng.randint(1, 32)
            height = rng.randint(1, 32)
            rows = random_rows(rng, width, height)
        move = rng.random()
        if move < 0.7:
            x += rng.randint(-4, 40)
        elif move < 0.9:
            y += rng.randint(-40, 40)
            x = rng.randrange(400)
        else:
            x = rng.randrange(65536)
            y = rng.randrange(65536)
        x &= 0xFFFF
        y = min(max(y, 0), 0xFFFF)
        words += component_words(x, y, width, height, rows)
    words += end_words()
    return words, log_strips


def check_round_trip(rng, components, lanes, threshold):
    words, log_strips = random_stream(rng, components, lanes)
    output, encoder_chip = run_stream(words, threshold, lanes)
    page = encoder_chip.pages[0]

    # A CODE record is short only before a COMPONENT or END record
    problems = []
    records = parse_output(output)
    for record, following in zip(records, records[1:]):
        if record["type"] != "CODE":
            continue
        if not 1 <= len(record["bytes"]) <= RECORD_BYTES:
            problems.append("CODE record of bad length")
        if len(record["bytes"]) < RECORD_BYTES and following["type"] == "CODE":
            problems.append("short CODE record before another CODE record")

    split = [rng.randint(1, 40) for _ in range(5)]
    decode_words = decode_stream_for(words, output, log_strips, lanes, split)
    decode_output, decoder_chip = run_stream(decode_words, threshold, lanes)
    problems += same_instances(page.coded, decoder_chip.pages[0].decoded)

    ends = [r for r in parse_output(decode_output) if r["type"] == "END"]
    if not ends or ends[0]["instances"] != len(page.coded):
        problems.append("decode END count differs")
    summary = (f"{page.symbols} symbols, {lanes} lanes, SBSTRIPS {1 << log_strips}, "
               f"{page.matches[MATCH_EXACT]} exact, {page.matches[MATCH_REFINE]} refined, "
               f"{page.matches[MATCH_NONE]} unmatched, {page.code_bytes} code bytes")
    return problems, summary


def selftest():
    rng = random.Random(2024)
    checks = [
        ("annex H.2 sequence", check_annex_h2),
        ("integer and symbol ID procedures", lambda: check_integers(rng)),
        ("matching rules", check_matching),
        ("symbol IDs at or above the count", check_id_range),
        ("records around END", check_end_records),
        ("symbol records after the first component", check_symbol_length),
        ("CURT and refinement values beyond 18 bits", check_wide_values),
    ]
    failed = 0
    for name, check in checks:
        problems = check()
        print(f"{'PASS' if not problems else 'FAIL'}  {name}")
        for problem in problems[:10]:
            print(f"      {problem}")
        failed += bool(problems)

    settings = ((6, 64), (6, 200), (5, 40), (4, 0), (6, 1024), (6, 64), (5, 300), (4, 64))
    for run, (lanes, threshold) in enumerate(settings):
        problems, summary = check_round_trip(random.Random(100 + run), 200, lanes, threshold)
        print(f"{'PASS' if not problems else 'FAIL'}  round trip {run}: {summary}")
        for problem in problems[:10]:
            print(f"      {problem}")
        failed += bool(problems)

    print("SELFTEST " + ("PASS" if not failed else f"FAIL ({failed})"))
    return 0 if not failed else 1


# ----------------------------------------------------------------------------
# Command line
# ----------------------------------------------------------------------------

def read_hex(path):
    words = []
    with open(path) as handle:
        for line in handle:
            line = line.split("//")[0].strip()
            if line:
                words.append(int(line, 16))
    return words


def describe(records):
    for record in records:
        kind = record["type"]
        if kind == "CODE":
            print(f"CODE      {len(record['bytes']):2d} bytes  "
                  + " ".join(f"{b:02x}" for b in record["bytes"]))
        elif kind == "COMPONENT":
            print(f"COMPONENT x {record['x']} y {record['y']} "
                  f"{record['width']}x{record['height']}")
        elif kind == "INSTANCE":
            print(f"INSTANCE  s {record['s']} t {record['t']} symbol {record['symbol']} "
                  f"{record['width']}x{record['height']}"
                  + (" refined" if record["refined"] else ""))
        else:
            print(f"END       decode {record['decode']} instances {record['instances']}")


def main():
    parser = argparse.ArgumentParser(description="kingaroy-jb2 reference model")
    parser.add_argument("--selftest", action="store_true")
    parser.add_argument("--run", metavar="IN_HEX", help="input stream to run")
    parser.add_argument("--threshold", type=lambda text: int(text, 0),
                        default=THRESHOLD_RESET)
    parser.add_argument("--lanes", type=int, default=N_LANES)
    parser.add_argument("--records", action="store_true",
                        help="list the output records instead of the words")
    parser.add_argument("--trace", action="store_true",
                        help="list every coder decision instead of the words")
    arguments = parser.parse_args()

    if arguments.selftest:
        return selftest()
    if arguments.run:
        trace = []
        chip = Chip(arguments.lanes, arguments.threshold, trace)
        output = chip.run(read_hex(arguments.run))
        if arguments.trace:
            for procedure, context, state, bit in trace:
                memory, address = chip.contexts.address(procedure, context)
                print(f"{procedure:5s} {context:4d}  u_ctx{memory} {address:4d}  "
                      f"state {state:02x}  bit {bit}")
        elif arguments.records:
            describe(parse_output(output))
        else:
            for word in output:
                print(f"{word:04x}")
        return 0
    parser.print_help()
    return 2


if __name__ == "__main__":
    sys.exit(main())
