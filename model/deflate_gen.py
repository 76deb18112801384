import random
import string
from dataclasses import dataclass, field, replace
from heapq import merge

from .cve_model import (CLEN_ORDER, DIST_BASE, DIST_EXTRA, END_OF_BLOCK,
                        LENGTH_BASE, LENGTH_EXTRA, PAGE_BYTES)

LITLEN_SYMBOLS = 286
DIST_SYMBOLS = 30
CLEN_SYMBOLS = 19
MAX_BITS = 15
MAX_CLEN_BITS = 7

# Real frequencies are scaled far above the filler and chain weights, so that
# forced codes hang below every symbol the block really uses.
SCALE = 1 << 24
FILLER_WEIGHT = 1 << 14
CHAIN_WEIGHTS = [1, 1] + [1 << index for index in range(1, 14)]


# CODE LENGTHS
def limited_lengths(weights, limit):
    """Optimal code lengths of at most limit bits (package-merge)."""
    items = sorted((weight, symbol) for symbol, weight in weights.items() if weight > 0)
    if not items:
        return {}
    if len(items) == 1:
        return {items[0][1]: 1}
    if len(items) > 1 << limit:
        raise ValueError(f"{len(items)} symbols do not fit in {limit} bits")

    leaves = [(weight, ("leaf", symbol)) for weight, symbol in items]
    current = leaves
    for _ in range(limit - 1):
        packages = [(current[2 * index][0] + current[2 * index + 1][0],
                     ("package", current[2 * index][1], current[2 * index + 1][1]))
                    for index in range(len(current) // 2)]
        current = list(merge(leaves, packages, key=lambda item: item[0]))

    lengths = {symbol: 0 for _, symbol in items}
    stack = [node for _, node in current[:2 * len(items) - 2]]
    while stack:
        node = stack.pop()
        if node[0] == "leaf":
            lengths[node[1]] += 1
        else:
            stack.append(node[1])
            stack.append(node[2])
    return lengths


def canonical_codes(lengths):
    counts = [0] * (MAX_BITS + 1)
    for length in lengths:
        if length:
            counts[length] += 1
    next_code = [0] * (MAX_BITS + 2)
    code = 0
    for length in range(1, MAX_BITS + 1):
        code = (code + counts[length - 1]) << 1
        next_code[length] = code
    codes = [0] * len(lengths)
    for symbol, length in enumerate(lengths):
        if length:
            codes[symbol] = next_code[length]
            next_code[length] += 1
    return codes


def kraft_state(lengths):
    total = sum(1 << (MAX_BITS - length) for length in lengths if length)
    if total > 1 << MAX_BITS:
        return "over"
    if total < 1 << MAX_BITS:
        return "incomplete"
    return "complete"


def length_symbol(length):
    if not 3 <= length <= 258:
        raise ValueError(f"match length {length}")
    index = max(i for i, base in enumerate(LENGTH_BASE) if base <= length)
    return 257 + index, length - LENGTH_BASE[index], LENGTH_EXTRA[index]


def distance_symbol(distance):
    if not 1 <= distance <= 32768:
        raise ValueError(f"match distance {distance}")
    index = max(i for i, base in enumerate(DIST_BASE) if base <= distance)
    return index, distance - DIST_BASE[index], DIST_EXTRA[index]


def token_output(tokens):
    return sum(1 if isinstance(token, int) else token[0] for token in tokens)


def token_positions(tokens, start=0):
    positions = []
    for token in tokens:
        positions.append(start)
        start += 1 if isinstance(token, int) else token[0]
    return positions


# BIT WRITER
class BitWriter:
    def __init__(self):
        self.bits = []

    def __len__(self):
        return len(self.bits)

    def write(self, value, count):
        for index in range(count):
            self.bits.append((value >> index) & 1)

    def write_code(self, code, length):
        for index in range(length - 1, -1, -1):
            self.bits.append((code >> index) & 1)

    def to_bytes(self):
        data = bytearray((len(self.bits) + 7) // 8)
        for index, bit in enumerate(self.bits):
            data[index >> 3] |= bit << (index & 7)
        return bytes(data)


# BLOCKS AND PAGES
@dataclass
class Block:
    tokens: list
    distance_form: str = "complete"    # complete, empty (one length of zero), single (one code of one bit)
    single_symbol: int = 0             # distance symbol of the single one-bit code
    force_long: tuple = ()             # "litlen", "dist": give at least one symbol a 15-bit code
    all_codes: bool = False            # code every lit/len and distance symbol, HLIT 286, HDIST 30
    litlen_lengths: list | None = None  # send this complete lit/len code instead of the optimal one
    litlen_count: int | None = None    # lit/len lengths sent (default: up to the last coded symbol)
    dist_count: int | None = None      # distance lengths sent
    hclen_extra: int = 0               # extra code-length code entries, each shifts the stream 3 bits
    final: bool | None = None          # default: set on the last block only

    # error knobs
    block_type: int = 2
    hlit_field: int | None = None
    hdist_field: int | None = None
    clen_edit: object = None           # edits the 19 code-length code lengths
    lengths_edit: object = None        # edits the (litlen, dist) lengths before they are sent
    no_end_of_block: bool = False      # build a complete lit/len code without symbol 256
    repeat_edit: str | None = None     # "leading_repeat" or "overrun"
    bad_distance_at: int | None = None  # token index sent with the unused distance code 1


@dataclass
class Encoded:
    data: bytes
    events: list                       # (first bit, end bit, output position) per header and token
    end_bit: int                       # bit after the final end-of-block code
    headers: list = field(default_factory=list)


def _block_lengths(block):
    litlen_freq = {}
    dist_freq = {}
    for token in block.tokens:
        if isinstance(token, int):
            litlen_freq[token] = litlen_freq.get(token, 0) + 1
        else:
            symbol = length_symbol(token[0])[0]
            litlen_freq[symbol] = litlen_freq.get(symbol, 0) + 1
            if block.distance_form != "empty":
                symbol = distance_symbol(token[1])[0]
                dist_freq[symbol] = dist_freq.get(symbol, 0) + 1
    if not block.no_end_of_block:
        litlen_freq[END_OF_BLOCK] = 1

    # Lit/len code
    weights = {symbol: count * SCALE for symbol, count in litlen_freq.items()}
    if block.all_codes:
        for symbol in range(LITLEN_SYMBOLS):
            if block.no_end_of_block and symbol == END_OF_BLOCK:
                continue
            weights.setdefault(symbol, FILLER_WEIGHT)
    if "litlen" in block.force_long:
        unused = [s for s in range(LITLEN_SYMBOLS) if s not in litlen_freq and s != END_OF_BLOCK]
        _add_chain(weights, unused)
    while len(weights) < 2:
        spare = next(s for s in range(LITLEN_SYMBOLS) if s not in weights and s != END_OF_BLOCK)
        weights[spare] = FILLER_WEIGHT
    litlen = [0] * LITLEN_SYMBOLS
    for symbol, length in limited_lengths(weights, MAX_BITS).items():
        litlen[symbol] = length
    if block.litlen_lengths is not None:
        litlen = list(block.litlen_lengths)
        if any(not litlen[symbol] for symbol in litlen_freq) or kraft_state(litlen) != "complete":
            raise ValueError("the given lit/len code misses a symbol of the block or is not complete")

    # Distance code
    dist = [0] * DIST_SYMBOLS
    if block.distance_form == "single":
        used = set(dist_freq) - {block.single_symbol}
        if used:
            raise ValueError(f"single distance code {block.single_symbol} but block uses {sorted(used)}")
        dist[block.single_symbol] = 1
    elif block.distance_form == "complete":
        weights = {symbol: count * SCALE for symbol, count in dist_freq.items()}
        if block.all_codes:
            for symbol in range(DIST_SYMBOLS):
                weights.setdefault(symbol, FILLER_WEIGHT)
        if "dist" in block.force_long:
            _add_chain(weights, [s for s in range(DIST_SYMBOLS) if s not in dist_freq])
        for spare in range(DIST_SYMBOLS):
            if len(weights) >= 2:
                break
            weights.setdefault(spare, FILLER_WEIGHT)
        for symbol, length in limited_lengths(weights, MAX_BITS).items():
            dist[symbol] = length
    elif block.distance_form != "empty":
        raise ValueError(f"distance form {block.distance_form}")

    for name, lengths in (("litlen", litlen), ("dist", dist)):
        if name in block.force_long and max(lengths) != MAX_BITS:
            raise ValueError(f"no 15-bit {name} code could be forced")
    return litlen, dist


def _add_chain(weights, candidates):
    # Symbols with doubling weights form a chain one leaf per level below the
    # deepest real symbol, and the 15-bit limit clips its end.
    if len(candidates) < 2:
        raise ValueError("too few unused symbols for a 15-bit chain")
    for symbol, weight in zip(candidates, CHAIN_WEIGHTS):
        weights[symbol] = weight


def run_length_symbols(lengths):
    """Code-length symbols (symbol, extra value) for a sequence of lengths."""
    symbols = []
    index = 0
    while index < len(lengths):
        value = lengths[index]
        run = 1
        while index + run < len(lengths) and lengths[index + run] == value:
            run += 1
        index += run
        if value == 0:
            while run >= 11:
                step = min(run, 138)
                symbols.append((18, step - 11))
                run -= step
            if run >= 3:
                symbols.append((17, run - 3))
                run = 0
            symbols.extend((0, 0) for _ in range(run))
            continue
        symbols.append((value, 0))
        run -= 1
        while run >= 3:
            step = min(run, 6)
            symbols.append((16, step - 3))
            run -= step
        symbols.extend((value, 0) for _ in range(run))
    return symbols


CLEN_EXTRA_BITS = {16: 2, 17: 3, 18: 7}


def _write_block(writer, block, final, position, events, headers):
    start = len(writer)
    litlen, dist = _block_lengths(block)
    if block.lengths_edit:
        litlen, dist = block.lengths_edit(list(litlen), list(dist))

    if block.litlen_count is not None:
        litlen_count = block.litlen_count
    elif block.all_codes:
        litlen_count = LITLEN_SYMBOLS
    else:
        litlen_count = max(257, max(s for s, n in enumerate(litlen) if n) + 1)
    if block.dist_count is not None:
        dist_count = block.dist_count
    elif block.all_codes:
        dist_count = DIST_SYMBOLS
    else:
        dist_count = max([1] + [s + 1 for s, n in enumerate(dist) if n])
    if any(litlen[litlen_count:]) or any(dist[dist_count:]):
        raise ValueError("coded symbols beyond the lengths sent")
    sequence = litlen[:litlen_count] + dist[:dist_count]

    if block.repeat_edit == "overrun":
        # One length short, then a zero repeat of three.
        symbols = run_length_symbols(sequence[:-1]) + [(17, 0)]
    else:
        symbols = run_length_symbols(sequence)
    if block.repeat_edit == "leading_repeat":
        symbols = [(16, 0)] + symbols

    clen_freq = {}
    for symbol, _ in symbols:
        clen_freq[symbol] = clen_freq.get(symbol, 0) + 1
    clen_map = limited_lengths({s: n * SCALE for s, n in clen_freq.items()}, MAX_CLEN_BITS)
    if len(clen_map) == 1:
        spare = 0 if 0 not in clen_map else 1
        clen_map[spare] = 1
    clen_lengths = [0] * CLEN_SYMBOLS
    for symbol, length in clen_map.items():
        clen_lengths[symbol] = length
    if block.clen_edit:
        clen_lengths = block.clen_edit(list(clen_lengths))
    clen_count = max([4] + [index + 1 for index, symbol in enumerate(CLEN_ORDER) if clen_lengths[symbol]])
    clen_count = min(CLEN_SYMBOLS, clen_count + block.hclen_extra)

    # Block header
    writer.write(1 if final else 0, 1)
    writer.write(block.block_type, 2)
    writer.write(litlen_count - 257 if block.hlit_field is None else block.hlit_field, 5)
    writer.write(dist_count - 1 if block.hdist_field is None else block.hdist_field, 5)
    writer.write(clen_count - 4, 4)
    for index in range(clen_count):
        writer.write(clen_lengths[CLEN_ORDER[index]], 3)
    fields = []
    headers.append({"hlit": litlen_count, "hdist": dist_count, "hclen": clen_count,
                    "litlen": litlen, "dist": dist, "clen": clen_lengths, "symbols": symbols,
                    "fields": fields})
    if kraft_state(clen_lengths) != "complete":
        events.append((start, len(writer), position))
        return position, False

    clen_codes = canonical_codes(clen_lengths)
    for symbol, extra in symbols:
        fields.append(("clen_code", len(writer), len(writer) + clen_lengths[symbol]))
        writer.write_code(clen_codes[symbol], clen_lengths[symbol])
        if symbol in CLEN_EXTRA_BITS:
            fields.append(("clen_extra", len(writer), len(writer) + CLEN_EXTRA_BITS[symbol]))
            writer.write(extra, CLEN_EXTRA_BITS[symbol])
    events.append((start, len(writer), position))

    dist_legal = (kraft_state(dist) == "complete" or not any(dist)
                  or sorted(n for n in dist if n) == [1])
    if (kraft_state(litlen) != "complete" or not litlen[END_OF_BLOCK]
            or not dist_legal or block.repeat_edit):
        return position, False

    # Block data
    litlen_codes = canonical_codes(litlen)
    dist_codes = canonical_codes(dist)
    for index, token in enumerate(block.tokens):
        start = len(writer)
        if isinstance(token, int):
            writer.write_code(litlen_codes[token], litlen[token])
            events.append((start, len(writer), position))
            position += 1
            continue
        length, distance = token
        symbol, extra, extra_bits = length_symbol(length)
        writer.write_code(litlen_codes[symbol], litlen[symbol])
        fields.append(("length_extra", len(writer), len(writer) + extra_bits))
        writer.write(extra, extra_bits)
        if block.distance_form != "empty":
            symbol, extra, extra_bits = distance_symbol(distance)
            if index == block.bad_distance_at:
                writer.write_code(1, 1)
            else:
                writer.write_code(dist_codes[symbol], dist[symbol])
            fields.append(("distance_extra", len(writer), len(writer) + extra_bits))
            writer.write(extra, extra_bits)
        events.append((start, len(writer), position))
        position += length
    start = len(writer)
    writer.write_code(litlen_codes[END_OF_BLOCK], litlen[END_OF_BLOCK])
    events.append((start, len(writer), position))
    return position, True


def encode_page(blocks, padding_ones=False, trailing=b""):
    """Raw Deflate of dynamic-Huffman blocks, with the page-level error knobs."""
    writer = BitWriter()
    events = []
    headers = []
    position = 0
    for index, block in enumerate(blocks):
        final = block.final if block.final is not None else index == len(blocks) - 1
        position, complete = _write_block(writer, block, final, position, events, headers)
        if not complete:
            break
    end_bit = len(writer)
    pad = -end_bit % 8
    if padding_ones:
        if not pad:
            raise ValueError("the final end-of-block code ends on a byte boundary")
        writer.write((1 << pad) - 1, pad)
    return Encoded(writer.to_bytes() + bytes(trailing), events, end_bit, headers)


def cut_offset(events, byte_count):
    """Output position of the first header or token cut by ending the page after byte_count bytes."""
    for first, end, position in events:
        if end > 8 * byte_count:
            return position
    raise ValueError("nothing is cut")


# SOURCE BYTES
LITERAL_ORDER = (" etaoinshrdlcumwfgypbvkjxqz" "ETAOINSHRDLCUMWFGYPBVKJXQZ" + string.digits
                 + ".,;:'\"-()!?/_=+*&%$#@<>[]{}|\\^`~")
LITERAL_WEIGHTS = [1 / (rank + 1) ** 0.5 for rank in range(len(LITERAL_ORDER))]


def literal_text(rng, size):
    """Printable text with a Zipf spread over 95 characters, about 6.3 bits a byte."""
    return "".join(rng.choices(LITERAL_ORDER, LITERAL_WEIGHTS, k=size)).encode()


def prose_text(rng, size, vocabulary=160):
    """Word-like text from a small vocabulary, so that it holds many repeats."""
    syllables = ["ba", "ce", "di", "fo", "gu", "ha", "je", "ki", "lo", "mu", "na", "pe",
                 "qui", "ra", "se", "ti", "vo", "wu", "xa", "ye", "zo", "st", "tr", "an"]
    words = ["".join(rng.choice(syllables) for _ in range(rng.randint(1, 4)))
             for _ in range(vocabulary)]
    weights = [1 / (rank + 1) for rank in range(vocabulary)]
    text = []
    length = 0
    while length < size:
        word = rng.choices(words, weights)[0]
        if rng.random() < 0.08:
            word = word.capitalize()
        separator = rng.choice([" "] * 12 + [", ", ". ", "\n"])
        text.append(word + separator)
        length += len(word) + len(separator)
    return "".join(text).encode()[:size]


def lz_tokens(data, start=0, window=32768, chain=48, min_length=3):
    """Greedy LZ77 over data[start:], matching back into all of data."""
    heads = {}
    tokens = []

    def insert(index):
        if index + 3 <= len(data):
            heads.setdefault(data[index:index + 3], []).append(index)

    for index in range(start):
        insert(index)
    index = start
    while index < len(data):
        best_length = 0
        best_distance = 0
        for candidate in reversed(heads.get(data[index:index + 3], [])[-chain:]):
            if index - candidate > window:
                break
            length = 0
            while (length < 258 and index + length < len(data)
                   and data[candidate + length] == data[index + length]):
                length += 1
            if length > best_length:
                best_length = length
                best_distance = index - candidate
        if best_length >= min_length:
            tokens.append((best_length, best_distance))
            for step in range(best_length):
                insert(index + step)
            index += best_length
        else:
            tokens.append(data[index])
            insert(index)
            index += 1
    return tokens


class PageBuilder:
    """Builds a source page and its tokens together."""

    def __init__(self):
        self.output = bytearray()
        self.tokens = []

    def __len__(self):
        return len(self.output)

    def literals(self, data):
        for value in data:
            self.tokens.append(value)
            self.output.append(value)

    def match(self, length, distance):
        if not 3 <= length <= 258:
            raise ValueError(f"match length {length}")
        if not 1 <= distance <= len(self.output):
            raise ValueError(f"distance {distance} at {len(self.output)}")
        for _ in range(length):
            self.output.append(self.output[-distance])
        self.tokens.append((length, distance))

    def compressed_text(self, data, window=32768):
        start = len(self.output)
        self.output += data
        self.tokens += lz_tokens(bytes(self.output), start, window)


# PAGES
@dataclass
class Page:
    name: str
    source: bytes
    data: bytes
    code: int = 0
    offset: int = PAGE_BYTES
    headers: list = field(default_factory=list)
    events: list = field(default_factory=list)


def legal_page(name, source, blocks):
    encoded = encode_page(blocks)
    return Page(name, bytes(source), encoded.data, headers=encoded.headers, events=encoded.events)


def split_tokens(tokens, *positions):
    """Split a token list at the first token boundary at or after each output position."""
    parts = []
    current = []
    output = 0
    cuts = list(positions)
    for token in tokens:
        if cuts and output >= cuts[0]:
            parts.append(current)
            current = []
            cuts.pop(0)
        current.append(token)
        output += 1 if isinstance(token, int) else token[0]
    parts.append(current)
    return parts


def workload_page(seed, distance_form="complete"):
    rng = random.Random(seed)
    source = literal_text(rng, PAGE_BYTES)
    return legal_page(f"literal_{seed}", source, [Block(list(source), distance_form=distance_form)])


def prose_page(seed, name=None, window=32768, **block_knobs):
    rng = random.Random(seed)
    builder = PageBuilder()
    builder.compressed_text(prose_text(rng, PAGE_BYTES), window)
    return legal_page(name or f"prose_{seed}", builder.output, [Block(builder.tokens, **block_knobs)])


def fill_with_matches(builder, distance, end=PAGE_BYTES):
    """Maximal matches at one distance up to end, none shorter than 3 bytes."""
    while len(builder) < end:
        length = min(258, end - len(builder))
        if 0 < end - len(builder) - length < 3:
            length -= 3
        builder.match(length, distance)


def pattern_page(seed):
    """A short text pattern repeated by maximal matches, quick to verify."""
    rng = random.Random(seed)
    builder = PageBuilder()
    period = rng.randint(9, 64)
    builder.literals(literal_text(rng, period))
    fill_with_matches(builder, period)
    return legal_page(f"pattern_{seed}", builder.output, [Block(builder.tokens)])


def zeros_page(distance_form="single"):
    builder = PageBuilder()
    builder.literals(b"\x00")
    fill_with_matches(builder, 1)
    return legal_page(f"zeros_{distance_form}", builder.output,
                      [Block(builder.tokens, distance_form=distance_form)])


def long_match_page(seed):
    """Maximal matches at distance 1 and at other distances, ending with a match to the page end."""
    rng = random.Random(seed)
    builder = PageBuilder()
    builder.compressed_text(prose_text(rng, 300))
    for _ in range(4):
        builder.literals(bytes([rng.randrange(256)]))
        builder.match(258, 1)
        builder.literals(literal_text(rng, rng.randint(1, 11)))
        builder.match(258, rng.randint(2, len(builder)))
        builder.compressed_text(prose_text(rng, rng.randint(20, 90)))
    builder.compressed_text(prose_text(rng, PAGE_BYTES - 258 - len(builder)))
    builder.match(258, rng.randint(258, len(builder)))
    return legal_page(f"long_match_{seed}", builder.output, [Block(builder.tokens)])


def bank_edge_page(seed):
    """Every pair of byte lanes in an 8-byte row for the match target and its window,
    windows that start on byte 0, overlapping short distances, and a match to the page end."""
    rng = random.Random(seed)
    builder = PageBuilder()
    builder.literals(literal_text(rng, 24))
    builder.match(len(builder), len(builder))
    for target_lane in range(8):
        for window_lane in range(8):
            while len(builder) % 8 != target_lane:
                builder.literals(literal_text(rng, 1))
            lane_step = (target_lane - window_lane) % 8
            rows = rng.randint(0 if lane_step else 1, (len(builder) - lane_step) // 8)
            builder.match(rng.choice([3, 4, 7, 8, 9, 15, 16, 17, 33]), 8 * rows + lane_step)
    for distance in range(1, 17):
        builder.literals(literal_text(rng, rng.randint(1, 3)))
        builder.match(rng.randint(max(3, distance + 1), 3 * distance + 24), distance)
    for _ in range(6):
        builder.literals(literal_text(rng, rng.randint(1, 9)))
        builder.match(rng.randint(3, 40), len(builder))
    while len(builder) < PAGE_BYTES - 600:
        builder.literals(literal_text(rng, rng.randint(0, 5)))
        builder.match(rng.randint(3, 70), rng.randint(1, len(builder)))
    builder.literals(literal_text(rng, PAGE_BYTES - 61 - len(builder)))
    builder.match(61, 8 * rng.randint(3, 40) + 3)
    return legal_page(f"bank_edge_{seed}", builder.output, [Block(builder.tokens)])


def limits_page(seed):
    """HLIT 286 and HDIST 30 with every lit/len and distance symbol coded."""
    return prose_page(seed, name=f"all_codes_{seed}", all_codes=True)


def full_header_page(seed):
    """286 and 30 lengths sent, the unused ones zero, so a zero run crosses into the distance lengths."""
    rng = random.Random(seed)
    builder = PageBuilder()
    builder.compressed_text(prose_text(rng, 2048))
    builder.literals(literal_text(rng, 2048))
    tokens = []
    for token, position in zip(builder.tokens, token_positions(builder.tokens)):
        if isinstance(token, int) or token[1] > 4:
            tokens.append(token)
        else:
            tokens.extend(builder.output[position:position + token[0]])
    block = Block(tokens, litlen_count=LITLEN_SYMBOLS, dist_count=DIST_SYMBOLS)
    return legal_page(f"full_header_{seed}", builder.output, [block])


def long_code_page(seed):
    """Lit/len and distance codes that reach 15 bits."""
    return prose_page(seed, name=f"long_codes_{seed}", window=384, force_long=("litlen", "dist"))


def blocks_page(seed):
    """Four blocks: complete, empty and single distance codes, and a last block
    whose matches reach back into the first."""
    rng = random.Random(seed)
    builder = PageBuilder()
    builder.compressed_text(prose_text(rng, 900))
    first = len(builder.tokens)
    builder.literals(literal_text(rng, 700))
    second = len(builder.tokens)
    while len(builder) < 2400:
        builder.literals(literal_text(rng, rng.randint(1, 20)))
        builder.match(rng.randint(3, 258), 1)
    third = len(builder.tokens)
    builder.compressed_text(builder.output[:PAGE_BYTES - len(builder)])
    tokens = builder.tokens
    blocks = [Block(tokens[:first], hclen_extra=1),
              Block(tokens[first:second], distance_form="empty"),
              Block(tokens[second:third], distance_form="single"),
              Block(tokens[third:], force_long=("litlen",))]
    return legal_page(f"blocks_{seed}", builder.output, blocks)


def stall_page(seed):
    """Three blocks whose second and third start 17 and 28 bits before a 16-byte boundary
    of the page, where a starved lane waits in the next header's count and length fields."""
    rng = random.Random(seed)
    builder = PageBuilder()
    builder.compressed_text(prose_text(rng, PAGE_BYTES))
    tokens = builder.tokens
    cuts = []
    for target in (128 - 17, 128 - 28):
        for cut in range((cuts or [0])[-1] + 200, len(tokens) - 200):
            trial = [Block(tokens[a:b], final=False) for a, b in zip([0] + cuts, cuts + [cut])]
            if encode_page(trial).end_bit % 128 == target:
                cuts.append(cut)
                break
        else:
            raise ValueError(f"no block end {target} bits into a 16-byte row")
    blocks = [Block(tokens[a:b]) for a, b in zip([0] + cuts, cuts + [len(tokens)])]
    return legal_page(f"stall_{seed}", builder.output, blocks)


def planned_code_page(seed, name, plan):
    """A page whose lit/len code follows plan, a list of (code length, symbol kind), with
    every code in use. The 258-byte match has the shortest code and fills the page."""
    rng = random.Random(seed)
    literals = rng.sample(range(256), 256)
    lengths = rng.sample(range(257, 285), 28)
    litlen = [0] * LITLEN_SYMBOLS
    used = []
    for code_length, kind in sorted(plan):
        if kind == "end":
            symbol = END_OF_BLOCK
        elif kind == "fill":
            symbol = 285
        else:
            symbol = (literals if kind == "literal" else lengths).pop()
        litlen[symbol] = code_length
        used.append(symbol)

    builder = PageBuilder()
    specials = [symbol for symbol in used if symbol not in (END_OF_BLOCK, 285)]
    rng.shuffle(specials)
    builder.literals(bytes([next(symbol for symbol in specials if symbol < 256)]))
    for symbol in specials:
        if symbol < 256:
            builder.literals(bytes([symbol]))
        else:
            index = symbol - 257
            length = LENGTH_BASE[index] + rng.randrange(1 << LENGTH_EXTRA[index])
            builder.match(length, rng.randint(1, len(builder)))
        if rng.random() < 0.3 and len(builder) + 258 <= PAGE_BYTES - 600:
            builder.match(258, rng.randint(1, len(builder)))
    while PAGE_BYTES - len(builder) >= 258:
        builder.match(258, rng.randint(1, len(builder)))
    shortest = min((symbol for symbol in used if symbol < 256), key=lambda symbol: litlen[symbol])
    builder.literals(bytes([shortest]) * (PAGE_BYTES - len(builder)))
    return legal_page(f"{name}_{seed}", builder.output, [Block(builder.tokens, litlen_lengths=litlen)])


def long_shared_code_page(seed):
    """Lit/len codes of 12 to 15 bits make up a sixty-fourth of the code space, and the
    12-bit codes hold literals, lengths and the end-of-block code."""
    plan = [(1, "fill"), (2, "literal"), (3, "literal"), (4, "literal"), (5, "literal"),
            (7, "length"), (8, "literal"), (8, "length")]
    plan += [(12, "literal")] * 20 + [(12, "end")] + [(12, "length")] * 3
    plan += [(13, "literal")] * 40 + [(14, "literal")] * 40 + [(15, "literal")] * 80
    return planned_code_page(seed, "long_shared", plan)


def chain_code_page(seed):
    """One lit/len code of each length from 1 to 14 and two of 15, literals and lengths in turn."""
    plan = [(1, "fill")] + [(length, "literal" if length % 2 else "length") for length in range(2, 15)]
    plan += [(15, "end"), (15, "literal")]
    return planned_code_page(seed, "chain", plan)


def empty_distance_page(seed):
    rng = random.Random(seed)
    source = prose_text(rng, PAGE_BYTES)
    return legal_page(f"empty_distance_{seed}", source, [Block(list(source), distance_form="empty")])


def single_distance_page(seed, symbol=0):
    """Every match at one distance symbol, coded as the single one-bit distance code."""
    rng = random.Random(seed)
    low = DIST_BASE[symbol]
    high = low + (1 << DIST_EXTRA[symbol]) - 1
    builder = PageBuilder()
    builder.literals(literal_text(rng, high))
    while len(builder) < PAGE_BYTES - 300:
        builder.literals(literal_text(rng, rng.randint(1, 24)))
        builder.match(rng.randint(3, 258), rng.randint(low, high))
    builder.literals(literal_text(rng, PAGE_BYTES - 40 - len(builder)))
    builder.match(40, high)
    block = Block(builder.tokens, distance_form="single", single_symbol=symbol)
    return legal_page(f"single_distance_{seed}_{symbol}", builder.output, [block])


def hclen_page(seed):
    """All 19 code-length code lengths sent."""
    return prose_page(seed, name=f"hclen_19_{seed}", hclen_extra=CLEN_SYMBOLS)


def max_size_page(seed):
    """A legal page of exactly 4,096 compressed bytes (512 full beats)."""
    rng = random.Random(seed)
    noise = bytes(rng.randrange(256) for _ in range(PAGE_BYTES))
    text = literal_text(rng, PAGE_BYTES)

    # The size grows by about a bit for each noise byte but jumps where the
    # tree changes, so the search also tries longer code-length headers.
    for extra in range(4):
        def page(count):
            source = noise[:count] + text[count:]
            return legal_page(f"max_size_{seed}", source, [Block(list(source), hclen_extra=extra)])

        low, high = 0, PAGE_BYTES
        while low < high:
            middle = (low + high + 1) // 2
            if len(page(middle).data) <= PAGE_BYTES:
                low = middle
            else:
                high = middle - 1
        for count in range(low, max(0, low - 64), -1):
            candidate = page(count)
            if len(candidate.data) == PAGE_BYTES:
                return candidate
    raise ValueError("no page of exactly 4,096 bytes found")


# ERROR PAGES
def _base(seed, split=1000):
    rng = random.Random(seed)
    builder = PageBuilder()
    builder.compressed_text(prose_text(rng, PAGE_BYTES))
    first, second = split_tokens(builder.tokens, split)
    return bytes(builder.output), first, second, token_output(first)


def _shorten_longest(lengths):
    longest = max(range(len(lengths)), key=lambda s: (lengths[s], s))
    lengths[longest] -= 1
    return lengths


def _lengthen_shortest(lengths, limit=MAX_BITS):
    shortest = min((s for s in range(len(lengths)) if 0 < lengths[s] < limit), key=lambda s: (lengths[s], s))
    lengths[shortest] += 1
    return lengths


def _litlen_edit(edit):
    return lambda litlen, dist: (edit(litlen), dist)


def _dist_edit(edit):
    return lambda litlen, dist: (litlen, edit(dist))


def _padding_shift(blocks, accept):
    """Try extra code-length entries in the last block until accept(end bit) holds."""
    for extra in range(8):
        trial = blocks[:-1] + [replace(blocks[-1], hclen_extra=extra)]
        encoded = encode_page(trial)
        if accept(encoded.end_bit):
            return trial
    raise ValueError("no padding shift found")


def _header_error(seed, **knobs):
    source, first, second, position = _base(seed)
    data = encode_page([Block(first), Block(second, **knobs)]).data
    return source, data, position


def _dist_one_symbol_error(seed, bad_index, symbol=0):
    rng = random.Random(seed)
    low = DIST_BASE[symbol]
    high = low + (1 << DIST_EXTRA[symbol]) - 1
    builder = PageBuilder()
    builder.compressed_text(prose_text(rng, 1000))
    first = len(builder.tokens)
    while len(builder) < PAGE_BYTES - 300:
        builder.literals(literal_text(rng, rng.randint(1, 30)))
        builder.match(rng.randint(3, 258), rng.randint(low, high))
    builder.literals(literal_text(rng, PAGE_BYTES - len(builder)))
    second = builder.tokens[first:]
    matches = [i for i, token in enumerate(second) if not isinstance(token, int)]
    index = matches[bad_index]
    position = token_positions(second, token_output(builder.tokens[:first]))[index]
    blocks = [Block(builder.tokens[:first]),
              Block(second, distance_form="single", single_symbol=symbol, bad_distance_at=index)]
    return bytes(builder.output), encode_page(blocks).data, position


def _error_cases():
    cases = {}

    def case(code, variant, description):
        def register(function):
            cases[(code, variant)] = (description, function)
            return function
        return register

    # Block header
    @case(0x11, 0, "BTYPE 11 in the second block")
    def _(seed):
        return _header_error(seed, block_type=3)

    @case(0x11, 1, "BTYPE 11 in the first block")
    def _(seed):
        source, first, second, _ = _base(seed)
        return source, encode_page([Block(first, block_type=3), Block(second)]).data, 0

    @case(0x12, 0, "HLIT field 30")
    def _(seed):
        return _header_error(seed, hlit_field=30)

    @case(0x12, 1, "HLIT field 31 and HDIST field 31, HLIT reported")
    def _(seed):
        return _header_error(seed, hlit_field=31, hdist_field=31)

    @case(0x13, 0, "HDIST field 30")
    def _(seed):
        return _header_error(seed, hdist_field=30)

    @case(0x13, 1, "HDIST field 31")
    def _(seed):
        return _header_error(seed, hdist_field=31)

    @case(0x14, 0, "stored block")
    def _(seed):
        return _header_error(seed, block_type=0)

    @case(0x15, 0, "fixed-Huffman block")
    def _(seed):
        return _header_error(seed, block_type=1)

    # Trees
    @case(0x21, 0, "code-length code over-subscribed")
    def _(seed):
        return _header_error(seed, clen_edit=_shorten_longest)

    @case(0x22, 0, "code-length code incomplete")
    def _(seed):
        return _header_error(seed, clen_edit=lambda lengths: _lengthen_shortest(lengths, MAX_CLEN_BITS))

    @case(0x22, 1, "code-length code of a single one-bit code")
    def _(seed):
        return _header_error(seed, clen_edit=lambda lengths: [1 if s == 8 else 0 for s in range(CLEN_SYMBOLS)])

    @case(0x23, 0, "lit/len code over-subscribed")
    def _(seed):
        return _header_error(seed, lengths_edit=_litlen_edit(_shorten_longest))

    @case(0x23, 1, "lit/len and distance codes over-subscribed, lit/len reported")
    def _(seed):
        return _header_error(seed, lengths_edit=lambda litlen, dist: (_shorten_longest(litlen),
                                                                      _shorten_longest(dist)))

    @case(0x24, 0, "lit/len code incomplete")
    def _(seed):
        return _header_error(seed, lengths_edit=_litlen_edit(_lengthen_shortest))

    @case(0x24, 1, "lit/len code incomplete for want of symbol 256, 8'h24 ahead of 8'h43")
    def _(seed):
        def drop(litlen):
            litlen[END_OF_BLOCK] = 0
            return litlen
        return _header_error(seed, lengths_edit=_litlen_edit(drop))

    @case(0x43, 0, "complete lit/len code without symbol 256")
    def _(seed):
        return _header_error(seed, no_end_of_block=True)

    @case(0x43, 1, "no symbol 256 and distance code over-subscribed, 8'h43 reported")
    def _(seed):
        return _header_error(seed, no_end_of_block=True, lengths_edit=_dist_edit(_shorten_longest))

    @case(0x25, 0, "distance code over-subscribed")
    def _(seed):
        return _header_error(seed, lengths_edit=_dist_edit(_shorten_longest))

    @case(0x26, 0, "distance code incomplete with several codes")
    def _(seed):
        return _header_error(seed, lengths_edit=_dist_edit(_lengthen_shortest))

    @case(0x26, 1, "distance code of a single two-bit code")
    def _(seed):
        return _header_error(seed, lengths_edit=_dist_edit(lambda dist: [2] + [0] * (DIST_SYMBOLS - 1)))

    # Codes
    @case(0x31, 0, "unused code 1 of the single one-bit distance code, first match")
    def _(seed):
        return _dist_one_symbol_error(seed, 0)

    @case(0x31, 1, "unused code 1 of the single one-bit distance code, later match")
    def _(seed):
        return _dist_one_symbol_error(seed, 5)

    @case(0x32, 0, "length code in a block with the empty distance code")
    def _(seed):
        source, first, second, start = _base(seed)
        index = next(i for i, token in enumerate(second) if not isinstance(token, int))
        data = encode_page([Block(first), Block(second, distance_form="empty")]).data
        return source, data, token_positions(second, start)[index]

    # Code lengths
    @case(0x41, 0, "first code length is a repeat")
    def _(seed):
        return _header_error(seed, repeat_edit="leading_repeat")

    @case(0x42, 0, "zero repeat past HLIT + HDIST lengths")
    def _(seed):
        return _header_error(seed, repeat_edit="overrun")

    # Distance
    @case(0x51, 0, "distance one beyond the page start")
    def _(seed):
        source, first, second, start = _base(seed)
        index = len(second) // 2
        position = token_positions(second, start)[index]
        second = second[:index] + [(3, position + 1)] + second[index:]
        return source, encode_page([Block(first), Block(second)]).data, position

    @case(0x51, 1, "distance 32,768 in the first block")
    def _(seed):
        source, first, second, _ = _base(seed)
        index = len(first) // 2
        position = token_positions(first)[index]
        first = first[:index] + [(258, 32768)] + first[index:]
        return source, encode_page([Block(first), Block(second)]).data, position

    # Stream end
    @case(0x61, 0, "page cut in the middle of the data")
    def _(seed):
        source, first, second, _ = _base(seed)
        encoded = encode_page([Block(first), Block(second)])
        keep = len(encoded.data) // 2
        return source, encoded.data[:keep], cut_offset(encoded.events, keep)

    @case(0x61, 1, "page cut in the first block header")
    def _(seed):
        source, first, second, _ = _base(seed)
        return source, encode_page([Block(first), Block(second)]).data[:3], 0

    @case(0x61, 2, "page cut in the final end-of-block code")
    def _(seed):
        source, first, second, _ = _base(seed)
        encoded = encode_page([Block(first), Block(second)])
        keep = len(encoded.data) - 1
        return source, encoded.data[:keep], cut_offset(encoded.events, keep)

    @case(0x61, 3, "no block with BFINAL, too few padding bits for another header")
    def _(seed):
        source, first, second, _ = _base(seed)
        blocks = _padding_shift([Block(first), Block(second, final=False)],
                                lambda end: -end % 8 < 3)
        return source, encode_page(blocks).data, PAGE_BYTES

    def cut_in_field(seed, kind):
        source, first, second, _ = _base(seed)
        encoded = encode_page([Block(first), Block(second)])
        fields = [item for header in encoded.headers for item in header["fields"]]
        keep = next((start + 7) // 8 for name, start, end in fields
                    if name == kind and 8 * ((start + 7) // 8) < end)
        return source, encoded.data[:keep], cut_offset(encoded.events, keep)

    @case(0x61, 4, "page cut at or inside a code-length code")
    def _(seed):
        return cut_in_field(seed, "clen_code")

    @case(0x61, 5, "page cut at or inside the extra bits of a code-length repeat")
    def _(seed):
        return cut_in_field(seed, "clen_extra")

    @case(0x61, 6, "page cut at or inside the extra bits of a length")
    def _(seed):
        return cut_in_field(seed, "length_extra")

    @case(0x61, 7, "page cut at or inside the extra bits of a distance")
    def _(seed):
        return cut_in_field(seed, "distance_extra")

    def cut_in_counts(seed, low, high):
        # The last block lacks BFINAL and its padding starts a final dynamic block
        # header, whose HLIT, HDIST and HCLEN fields the page end cuts.
        source, first, second, _ = _base(seed)

        def kept_bits(end):
            return 8 * ((end + 3 + low + 7) // 8) - end - 3

        blocks = _padding_shift([Block(first), Block(second, final=False)],
                                lambda end: kept_bits(end) <= high)
        encoded = encode_page(blocks)
        value = int.from_bytes(encoded.data, "little") | 0b101 << encoded.end_bit
        size = (encoded.end_bit + 3 + kept_bits(encoded.end_bit) + 7) // 8
        return source, value.to_bytes(size, "little"), PAGE_BYTES

    @case(0x61, 8, "page cut in the HLIT field of a block after a last block without BFINAL")
    def _(seed):
        return cut_in_counts(seed, 0, 4)

    @case(0x61, 9, "page cut in the HDIST field of a block after a last block without BFINAL")
    def _(seed):
        return cut_in_counts(seed, 5, 9)

    @case(0x61, 10, "page cut in the HCLEN field of a block after a last block without BFINAL")
    def _(seed):
        return cut_in_counts(seed, 10, 13)

    # Padding
    @case(0x71, 0, "padding bits set after the final end-of-block code")
    def _(seed):
        source, first, second, _ = _base(seed)
        blocks = _padding_shift([Block(first), Block(second)], lambda end: end % 8 != 0)
        return source, encode_page(blocks, padding_ones=True).data, PAGE_BYTES

    @case(0x72, 0, "one zero byte after the final block")
    def _(seed):
        source, first, second, _ = _base(seed)
        return source, encode_page([Block(first), Block(second)], trailing=b"\x00").data, PAGE_BYTES

    @case(0x72, 1, "nine bytes after the final block")
    def _(seed):
        source, first, second, _ = _base(seed)
        return source, encode_page([Block(first), Block(second)], trailing=bytes(range(9))).data, PAGE_BYTES

    # Data
    def mismatch(seed, choose):
        source, first, second, _ = _base(seed)
        tokens = first + second
        position = choose(tokens, token_positions(tokens))
        source = bytearray(source)
        source[position] ^= 0x20
        return bytes(source), encode_page([Block(first), Block(second)]).data, position

    @case(0x81, 0, "literal differs")
    def _(seed):
        return mismatch(seed, lambda tokens, positions: next(
            p for t, p in zip(tokens, positions) if isinstance(t, int) and p > 2000))

    @case(0x81, 1, "fifth byte of a match differs")
    def _(seed):
        return mismatch(seed, lambda tokens, positions: next(
            p + 4 for t, p in zip(tokens, positions) if not isinstance(t, int) and t[0] >= 6 and p > 1500))

    @case(0x81, 2, "byte 0 differs")
    def _(seed):
        return mismatch(seed, lambda tokens, positions: 0)

    @case(0x81, 3, "byte 4,095 differs")
    def _(seed):
        return mismatch(seed, lambda tokens, positions: PAGE_BYTES - 1)

    def ending_match(seed, tail):
        rng = random.Random(seed)
        builder = PageBuilder()
        builder.compressed_text(prose_text(rng, PAGE_BYTES - tail))
        distance = rng.randint(tail, len(builder))
        builder.match(tail, distance)
        return bytearray(builder.output), builder.tokens, distance

    @case(0x82, 0, "one literal past byte 4,095")
    def _(seed):
        source, first, second, _ = _base(seed)
        return source, encode_page([Block(first), Block(second + [0x41])]).data, PAGE_BYTES

    @case(0x82, 1, "last match runs five bytes past the page end")
    def _(seed):
        source, tokens, distance = ending_match(seed, 100)
        tokens[-1] = (105, distance)
        return bytes(source), encode_page([Block(tokens)]).data, PAGE_BYTES

    @case(0x82, 2, "match past the page end with byte 4,094 different, 8'h81 reported")
    def _(seed):
        source, tokens, distance = ending_match(seed, 100)
        tokens[-1] = (105, distance)
        source[PAGE_BYTES - 2] ^= 0x01
        return bytes(source), encode_page([Block(tokens)]).data, PAGE_BYTES - 2

    @case(0x83, 0, "final block ends at byte 4,095")
    def _(seed):
        source, tokens, distance = ending_match(seed, 100)
        tokens[-1] = (99, distance)
        return bytes(source), encode_page([Block(tokens)]).data, PAGE_BYTES - 1

    @case(0x83, 1, "first block final, 8'h83 ahead of 8'h72")
    def _(seed):
        source, first, second, start = _base(seed)
        return source, encode_page([Block(first, final=True), Block(second)]).data, start

    @case(0x83, 2, "output short and padding bits set, 8'h83 ahead of 8'h71")
    def _(seed):
        source, tokens, distance = ending_match(seed, 100)
        tokens[-1] = (98, distance)
        blocks = _padding_shift([Block(tokens)], lambda end: end % 8 != 0)
        return bytes(source), encode_page(blocks, padding_ones=True).data, PAGE_BYTES - 2

    return cases


ERROR_CASES = _error_cases()


def error_page(code, variant=0, seed=None):
    """A page whose verdict is exactly code, with the offset its construction implies."""
    description, function = ERROR_CASES[(code, variant)]
    if seed is None:
        seed = 1000 + 16 * code + variant
    source, data, offset = function(seed)
    # 8'h82 variant 2 is a ranking case that reports a data mismatch.
    expected = 0x81 if (code, variant) == (0x82, 2) else code
    return Page(f"error_{code:02x}_{variant}", source, data, expected, offset)


def window_mismatch_pages(seed):
    return [page for page, _, _ in window_mismatch_plan(seed)]


def window_mismatch_plan(seed):
    """(page, match start, match length) for each page: data mismatches inside matches at each byte of an 8-byte compare window.

    Each page holds one planted match of known start; its mismatches sit at
    match byte 8 * window + byte. For each byte 0 to 7: one page with a long
    distance and the mismatch in the match's third window, and one with a
    distance below 8 and the mismatch in its first window, where the byte seven
    of that window differs as well, so the first difference must be chosen.
    Then mismatches in a match's last window (partial, full, and a three-byte
    match), and in the window that reaches the page end, both for a match that
    ends on byte 4,095 and for one that runs past it (a data mismatch ranks
    ahead of 8'h82)."""
    pages = []

    def planted(number, start, length, distance, flips, name, end=PAGE_BYTES):
        rng = random.Random(seed + number)
        period = rng.randint(9, 40)
        builder = PageBuilder()
        builder.literals(literal_text(rng, period))
        fill_with_matches(builder, period, end=start)
        builder.match(length, distance)
        if len(builder) < end:
            fill_with_matches(builder, period, end=end)
        source = bytearray(builder.output[:PAGE_BYTES])
        for byte, mask in flips:
            source[start + byte] ^= mask
        offset = start + min(byte for byte, _ in flips)
        page = Page(f"window_{name}_{seed + number}", bytes(source),
                    encode_page([Block(builder.tokens)]).data, 0x81, offset)
        return page, start, length

    number = 0
    for byte in range(8):
        rng = random.Random(seed + 100 + byte)
        start = 1024 + 8 * rng.randint(0, 200) + (3 * byte + 1) % 8
        pages.append(planted(number, start, 40, rng.randint(8, start - 40), [(16 + byte, 0x20)],
                             f"byte{byte}_long"))
        number += 1
    for byte in range(8):
        rng = random.Random(seed + 200 + byte)
        start = 1024 + 8 * rng.randint(0, 200) + (5 * byte + 2) % 8
        flips = [(byte, 0x20)] + ([(7, 0x40)] if byte < 7 else [])
        pages.append(planted(number, start, 24, 1 + byte % 7, flips, f"byte{byte}_short"))
        number += 1
    last_windows = [(43, 42, "last_partial"), (40, 39, "last_full"), (3, 2, "only_window")]
    for length, byte, name in last_windows:
        rng = random.Random(seed + 300 + length)
        start = 2048 + rng.randint(0, 1000)
        pages.append(planted(number, start, length, rng.randint(8, start - 8), [(byte, 0x20)], name))
        number += 1
    start = PAGE_BYTES - 45
    pages.append(planted(number, start, 45, 300, [(44, 0x20)], "page_end_last_byte"))
    number += 1
    pages.append(planted(number, start, 50, 300, [(42, 0x20)], "past_end_byte2", end=start + 50))
    number += 1
    pages.append(planted(number, start, 50, 300, [(44, 0x20)], "past_end_byte4", end=start + 50))
    return pages


def distance_form_pages(seed):
    """The two legal distance forms with more than one distance length sent."""
    pages = [single_distance_page(seed, 4)]

    rng = random.Random(seed + 1)
    source = literal_text(rng, PAGE_BYTES)
    block = Block(list(source), distance_form="empty", dist_count=4)
    pages.append(legal_page(f"empty_distance_hdist3_{seed}", source, [block]))

    source, data, offset = _dist_one_symbol_error(seed + 2, 2, symbol=4)
    pages.append(Page(f"error_31_hdist4_{seed}", source, data, 0x31, offset))

    source, first, second, start = _base(seed + 3)
    index = next(i for i, token in enumerate(second) if not isinstance(token, int))
    data = encode_page([Block(first), Block(second, distance_form="empty", dist_count=4)]).data
    pages.append(Page(f"error_32_hdist3_{seed}", source, data, 0x32, token_positions(second, start)[index]))
    return pages


def quick_error_pages(seed):
    """One page for each lane code, each on a pattern page in one block, so that every
    error is found early or after a short decode of long matches."""
    rng = random.Random(seed)
    builder = PageBuilder()
    period = rng.randint(9, 64)
    builder.literals(literal_text(rng, period))
    fill_with_matches(builder, period)
    source = bytes(builder.output)
    tokens = builder.tokens
    first_match = next(i for i, token in enumerate(tokens) if not isinstance(token, int))

    def page(code, offset, tokens=tokens, source=source, padding_ones=False, trailing=b"", **knobs):
        data = encode_page([Block(tokens, **knobs)], padding_ones, trailing).data
        return Page(f"quick_{code:02x}_{seed}", source, data, code, offset)

    def padded(tokens, accept):
        return _padding_shift([Block(tokens)], accept)[0].hclen_extra

    pages = [
        page(0x11, 0, block_type=3),
        page(0x12, 0, hlit_field=30),
        page(0x13, 0, hdist_field=31),
        page(0x14, 0, block_type=0),
        page(0x15, 0, block_type=1),
        page(0x21, 0, clen_edit=_shorten_longest),
        page(0x22, 0, clen_edit=lambda lengths: _lengthen_shortest(lengths, MAX_CLEN_BITS)),
        page(0x23, 0, lengths_edit=_litlen_edit(_shorten_longest)),
        page(0x24, 0, lengths_edit=_litlen_edit(_lengthen_shortest)),
        page(0x25, 0, lengths_edit=_dist_edit(lambda dist: [1, 1, 1] + [0] * (DIST_SYMBOLS - 3))),
        page(0x26, 0, lengths_edit=_dist_edit(lambda dist: [2] + [0] * (DIST_SYMBOLS - 1))),
        page(0x31, period, distance_form="single", single_symbol=distance_symbol(period)[0],
             bad_distance_at=first_match),
        page(0x32, period, distance_form="empty"),
        page(0x41, 0, repeat_edit="leading_repeat"),
        page(0x42, 0, repeat_edit="overrun"),
        page(0x43, 0, no_end_of_block=True),
        page(0x51, 5, tokens=tokens[:5] + [(3, 6)] + tokens[5:]),
        page(0x71, PAGE_BYTES, padding_ones=True, hclen_extra=padded(tokens, lambda end: end % 8 != 0)),
        page(0x72, PAGE_BYTES, trailing=b"\x00"),
        page(0x81, 3, source=source[:3] + bytes([source[3] ^ 0x20]) + source[4:]),
        page(0x82, PAGE_BYTES, tokens=tokens + [source[0]]),
        page(0x83, PAGE_BYTES - tokens[-1][0], tokens=tokens[:-1]),
    ]

    encoded = encode_page([Block(tokens)])
    keep = len(encoded.data) // 2
    pages.append(Page(f"quick_61_{seed}", source, encoded.data[:keep], 0x61, cut_offset(encoded.events, keep)))
    return pages
