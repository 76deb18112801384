PAGE_BYTES = 4096
SOURCE_BEATS = 256
SOURCE_BEAT_BYTES = 16
COMPRESSED_BEATS = 512
COMPRESSED_BEAT_BYTES = 8
MAX_CODE_BITS = 15

# ERROR CODES
BTYPE_RESERVED = 0x11
HLIT_RANGE = 0x12
HDIST_RANGE = 0x13
STORED_BLOCK = 0x14
FIXED_BLOCK = 0x15
CLEN_OVERSUBSCRIBED = 0x21
CLEN_INCOMPLETE = 0x22
LITLEN_OVERSUBSCRIBED = 0x23
LITLEN_INCOMPLETE = 0x24
DIST_OVERSUBSCRIBED = 0x25
DIST_INCOMPLETE = 0x26
NO_SYMBOL = 0x31
LENGTH_WITHOUT_DISTANCE = 0x32
REPEAT_WITHOUT_PREVIOUS = 0x41
REPEAT_OVERRUN = 0x42
NO_END_OF_BLOCK = 0x43
DISTANCE_RANGE = 0x51
STREAM_INCOMPLETE = 0x61
PADDING_BITS = 0x71
PADDING_BYTES = 0x72
DATA_MISMATCH = 0x81
OUTPUT_LONG = 0x82
OUTPUT_SHORT = 0x83
SOURCE_SHORT = 0x91
SOURCE_LONG = 0x92
COMPRESSED_LONG = 0x93
BAD_TKEEP = 0x94

LANE_CODES = (
    0x11, 0x12, 0x13, 0x14, 0x15,
    0x21, 0x22, 0x23, 0x24, 0x25, 0x26,
    0x31, 0x32,
    0x41, 0x42, 0x43,
    0x51,
    0x61,
    0x71, 0x72,
    0x81, 0x82, 0x83,
)
FRAMING_CODES = (0x91, 0x92, 0x93, 0x94)

# RFC 1951 TABLES
LENGTH_BASE = (3, 4, 5, 6, 7, 8, 9, 10, 11, 13, 15, 17, 19, 23, 27, 31,
               35, 43, 51, 59, 67, 83, 99, 115, 131, 163, 195, 227, 258)
LENGTH_EXTRA = (0, 0, 0, 0, 0, 0, 0, 0, 1, 1, 1, 1, 2, 2, 2, 2,
                3, 3, 3, 3, 4, 4, 4, 4, 5, 5, 5, 5, 0)
DIST_BASE = (1, 2, 3, 4, 5, 7, 9, 13, 17, 25, 33, 49, 65, 97, 129, 193,
             257, 385, 513, 769, 1025, 1537, 2049, 3073, 4097, 6145,
             8193, 12289, 16385, 24577)
DIST_EXTRA = (0, 0, 0, 0, 1, 1, 2, 2, 3, 3, 4, 4, 5, 5, 6, 6,
              7, 7, 8, 8, 9, 9, 10, 10, 11, 11, 12, 12, 13, 13)
CLEN_ORDER = (16, 17, 18, 0, 8, 7, 9, 6, 10, 5, 11, 4, 12, 3, 13, 2, 14, 1, 15)
END_OF_BLOCK = 256


class PageError(Exception):
    def __init__(self, code, offset):
        super().__init__(f"code {code:#04x} at offset {offset}")
        self.code = code
        self.offset = offset


class BitReader:
    def __init__(self, data):
        self.data = data
        self.total = 8 * len(data)
        self.position = 0

    def remaining(self):
        return self.total - self.position

    def bit_at(self, index):
        # Bits past the end of the page read as zero.
        if index >= self.total:
            return 0
        return (self.data[index >> 3] >> (index & 7)) & 1

    def read(self, count, offset):
        if count > self.remaining():
            raise PageError(STREAM_INCOMPLETE, offset)
        value = 0
        for index in range(count):
            value |= self.bit_at(self.position + index) << index
        self.position += count
        return value


class HuffmanCode:
    def __init__(self, lengths):
        self.lengths = list(lengths)
        self.counts = [0] * (MAX_CODE_BITS + 1)
        for length in self.lengths:
            self.counts[length] += 1
        self.counts[0] = 0
        self.symbols = []
        for length in range(1, MAX_CODE_BITS + 1):
            for symbol, symbol_length in enumerate(self.lengths):
                if symbol_length == length:
                    self.symbols.append(symbol)

        left = 1
        for length in range(1, MAX_CODE_BITS + 1):
            left = 2 * left - self.counts[length]
            if left < 0:
                break
        self.oversubscribed = left < 0
        self.incomplete = left > 0
        self.code_count = len(self.symbols)

    def decode(self, reader, offset):
        # Canonical decode over the next 15 bits, zero padded past the end.
        code = 0
        first = 0
        index = 0
        for length in range(1, MAX_CODE_BITS + 1):
            code |= reader.bit_at(reader.position + length - 1)
            count = self.counts[length]
            if code - first < count:
                if length > reader.remaining():
                    raise PageError(STREAM_INCOMPLETE, offset)
                reader.position += length
                return self.symbols[index + code - first]
            index += count
            first = (first + count) << 1
            code <<= 1
        raise PageError(NO_SYMBOL, offset)


# PAGE VERIFICATION
def _read_code_lengths(reader, position):
    hlit = reader.read(5, position)
    if hlit > 29:
        raise PageError(HLIT_RANGE, position)
    hdist = reader.read(5, position)
    if hdist > 29:
        raise PageError(HDIST_RANGE, position)
    hclen = reader.read(4, position)

    clen_lengths = [0] * 19
    for index in range(hclen + 4):
        clen_lengths[CLEN_ORDER[index]] = reader.read(3, position)
    clen_code = HuffmanCode(clen_lengths)
    if clen_code.oversubscribed:
        raise PageError(CLEN_OVERSUBSCRIBED, position)
    if clen_code.incomplete:
        raise PageError(CLEN_INCOMPLETE, position)

    total = hlit + 257 + hdist + 1
    lengths = []
    while len(lengths) < total:
        symbol = clen_code.decode(reader, position)
        if symbol < 16:
            lengths.append(symbol)
            continue
        if symbol == 16:
            if not lengths:
                raise PageError(REPEAT_WITHOUT_PREVIOUS, position)
            value = lengths[-1]
            repeat = 3 + reader.read(2, position)
        elif symbol == 17:
            value = 0
            repeat = 3 + reader.read(3, position)
        else:
            value = 0
            repeat = 11 + reader.read(7, position)
        if len(lengths) + repeat > total:
            raise PageError(REPEAT_OVERRUN, position)
        lengths.extend([value] * repeat)

    litlen_code = HuffmanCode(lengths[:hlit + 257])
    dist_code = HuffmanCode(lengths[hlit + 257:])
    if litlen_code.oversubscribed:
        raise PageError(LITLEN_OVERSUBSCRIBED, position)
    if litlen_code.incomplete:
        raise PageError(LITLEN_INCOMPLETE, position)
    if litlen_code.lengths[END_OF_BLOCK] == 0:
        raise PageError(NO_END_OF_BLOCK, position)
    if dist_code.oversubscribed:
        raise PageError(DIST_OVERSUBSCRIBED, position)
    no_distance = dist_code.code_count == 0
    single_bit = dist_code.code_count == 1 and dist_code.counts[1] == 1
    if dist_code.incomplete and not (no_distance or single_bit):
        raise PageError(DIST_INCOMPLETE, position)
    return litlen_code, dist_code


def _inflate_block(reader, source, output, litlen_code, dist_code):
    while True:
        position = len(output)
        symbol = litlen_code.decode(reader, position)
        if symbol < 256:
            if position >= PAGE_BYTES:
                raise PageError(OUTPUT_LONG, PAGE_BYTES)
            if symbol != source[position]:
                raise PageError(DATA_MISMATCH, position)
            output.append(symbol)
            continue
        if symbol == END_OF_BLOCK:
            return

        if dist_code.code_count == 0:
            raise PageError(LENGTH_WITHOUT_DISTANCE, position)
        index = symbol - 257
        length = LENGTH_BASE[index] + reader.read(LENGTH_EXTRA[index], position)
        dist_symbol = dist_code.decode(reader, position)
        distance = DIST_BASE[dist_symbol] + reader.read(DIST_EXTRA[dist_symbol], position)
        if distance > position:
            raise PageError(DISTANCE_RANGE, position)

        # Byte by byte, so that an overlapping match repeats its own output.
        for step in range(length):
            target = position + step
            if target >= PAGE_BYTES:
                raise PageError(OUTPUT_LONG, PAGE_BYTES)
            value = output[target - distance]
            if value != source[target]:
                raise PageError(DATA_MISMATCH, target)
            output.append(value)


def _verify(source, compressed):
    reader = BitReader(compressed)
    output = bytearray()
    while True:
        position = len(output)
        final = reader.read(1, position)
        block_type = reader.read(2, position)
        if block_type == 3:
            raise PageError(BTYPE_RESERVED, position)
        if block_type == 0:
            raise PageError(STORED_BLOCK, position)
        if block_type == 1:
            raise PageError(FIXED_BLOCK, position)

        litlen_code, dist_code = _read_code_lengths(reader, position)
        _inflate_block(reader, source, output, litlen_code, dist_code)
        if final:
            break

    # End of the final block
    if len(output) < PAGE_BYTES:
        raise PageError(OUTPUT_SHORT, len(output))
    byte_end = (reader.position + 7) & ~7
    for index in range(reader.position, byte_end):
        if reader.bit_at(index):
            raise PageError(PADDING_BITS, PAGE_BYTES)
    if byte_end < reader.total:
        raise PageError(PADDING_BYTES, PAGE_BYTES)


def verify_page(source, compressed):
    """Return (code, offset) for one page: (0, 4096) on a pass."""
    source = bytes(source)
    compressed = bytes(compressed)
    if len(source) != PAGE_BYTES:
        raise ValueError(f"source page has {len(source)} bytes")
    if not 1 <= len(compressed) <= PAGE_BYTES:
        raise ValueError(f"compressed page has {len(compressed)} bytes")
    try:
        _verify(source, compressed)
    except PageError as error:
        return error.code, error.offset
    return 0, PAGE_BYTES


# RESULT WORD
def result_word(tag, code, offset):
    passed = 1 if code == 0 else 0
    return (tag & 0xFFFF) | (passed << 16) | ((code & 0xFF) << 24) | ((offset & 0x1FFF) << 32)


def split_result(word):
    return {
        "tag": word & 0xFFFF,
        "pass": (word >> 16) & 1,
        "code": (word >> 24) & 0xFF,
        "offset": (word >> 32) & 0x1FFF,
        "reserved": word & ~(0x1FFF << 32 | 0xFF << 24 | 0x1FFFF),
    }


# STREAM BEATS
def source_beats(page, tag):
    """Beats (tdata, tlast, tuser) of one 4 KB source page."""
    if len(page) % SOURCE_BEAT_BYTES:
        raise ValueError("source page is not a whole number of beats")
    count = len(page) // SOURCE_BEAT_BYTES
    beats = []
    for index in range(count):
        chunk = page[index * SOURCE_BEAT_BYTES:(index + 1) * SOURCE_BEAT_BYTES]
        beats.append((int.from_bytes(chunk, "little"), index == count - 1, tag))
    return beats


def compressed_beats(data):
    """Beats (tdata, tkeep, tlast) of one compressed page."""
    if not data:
        raise ValueError("empty compressed page")
    beats = []
    for start in range(0, len(data), COMPRESSED_BEAT_BYTES):
        chunk = data[start:start + COMPRESSED_BEAT_BYTES]
        keep = (1 << len(chunk)) - 1
        last = start + COMPRESSED_BEAT_BYTES >= len(data)
        beats.append((int.from_bytes(chunk, "little"), keep, last))
    return beats


# FRAMING
LEGAL_LAST_KEEP = frozenset((1 << count) - 1 for count in range(1, 9))


def split_source_stream(beats):
    """Pages of the source stream as (tag, framing code, page bytes)."""
    pages = []
    run = []
    for beat in beats:
        run.append(beat)
        if not beat[1]:
            continue
        if len(run) == SOURCE_BEATS:
            data = b"".join(tdata.to_bytes(16, "little") for tdata, _, _ in run)
            pages.append((run[0][2], 0, data))
        elif len(run) < SOURCE_BEATS:
            pages.append((run[0][2], SOURCE_SHORT, None))
        else:
            # Only whole pages of a long run count, and the beats after the last are dropped
            for start in range(0, len(run) - SOURCE_BEATS + 1, SOURCE_BEATS):
                pages.append((run[start][2], SOURCE_LONG, None))
        run = []
    if run:
        raise ValueError(f"source stream ends with {len(run)} beats and no tlast")
    return pages


def split_compressed_stream(beats):
    """Pages of the compressed stream as (framing code, page bytes)."""
    pages = []
    run = []
    for beat in beats:
        run.append(beat)
        if beat[2]:
            pages.append(_compressed_page(run))
            run = []
    if run:
        raise ValueError(f"compressed stream ends with {len(run)} beats and no tlast")
    return pages


def _compressed_page(run):
    code = 0
    for index, (_, keep, last) in enumerate(run):
        # At one beat the length fault is ranked ahead of the tkeep fault.
        if index >= COMPRESSED_BEATS:
            code = COMPRESSED_LONG
            break
        if (not last and keep != 0xFF) or (last and keep not in LEGAL_LAST_KEEP):
            code = BAD_TKEEP
            break
    if code:
        return code, None
    data = bytearray()
    for tdata, keep, _ in run:
        chunk = tdata.to_bytes(8, "little")
        data += chunk[:bin(keep).count("1")]
    return 0, bytes(data)


def stream_results(source_stream, compressed_stream):
    """Expected result words, in page order, for both streams of a run."""
    source_pages = split_source_stream(source_stream)
    compressed_pages = split_compressed_stream(compressed_stream)
    if len(source_pages) != len(compressed_pages):
        raise ValueError(f"{len(source_pages)} source pages against "
                         f"{len(compressed_pages)} compressed pages")
    results = []
    for (tag, source_code, source), (compressed_code, compressed) in zip(source_pages, compressed_pages):
        if source_code:
            code, offset = source_code, 0
        elif compressed_code:
            code, offset = compressed_code, 0
        else:
            code, offset = verify_page(source, compressed)
        results.append(result_word(tag, code, offset))
    return results
