import functools
import heapq
import random
import subprocess
import sys
import zlib
from pathlib import Path

import pytest

TESTS = Path(__file__).resolve().parent
sys.path.insert(0, str(TESTS.parent))

from model import cve_model as model  # noqa: E402
from model import deflate_gen as gen  # noqa: E402

CASES = TESTS / "cases"
SET_NAMES = ("workload", "mixed", "errors", "framing", "order", "zeros", "distforms", "codes")

LEGAL_PAGES = {
    "literal_complete": lambda: gen.workload_page(1),
    "literal_empty": lambda: gen.workload_page(2, "empty"),
    "prose": lambda: gen.prose_page(3),
    "pattern": lambda: gen.pattern_page(4),
    "zeros_single": lambda: gen.zeros_page("single"),
    "zeros_complete": lambda: gen.zeros_page("complete"),
    "long_match": lambda: gen.long_match_page(5),
    "bank_edge": lambda: gen.bank_edge_page(6),
    "all_codes": lambda: gen.limits_page(7),
    "full_header": lambda: gen.full_header_page(8),
    "long_codes": lambda: gen.long_code_page(9),
    "blocks": lambda: gen.blocks_page(10),
    "empty_distance": lambda: gen.empty_distance_page(11),
    "single_distance": lambda: gen.single_distance_page(12),
    "single_distance_symbol4": lambda: gen.single_distance_page(13, 4),
    "hclen_19": lambda: gen.hclen_page(14),
    "max_size": lambda: gen.max_size_page(15),
    "stall": lambda: gen.stall_page(16),
    "long_shared_codes": lambda: gen.long_shared_code_page(17),
    "chained_codes": lambda: gen.chain_code_page(18),
}


@functools.cache
def legal_page(name):
    return LEGAL_PAGES[name]()


@functools.cache
def error_page(code, variant):
    return gen.error_page(code, variant)


def header_fields(data):
    bits = int.from_bytes(data[:3], "little")
    return {"bfinal": bits & 1, "btype": (bits >> 1) & 3, "hlit": (bits >> 3) & 31,
            "hdist": (bits >> 8) & 31, "hclen": (bits >> 13) & 15}


# LEGAL PAGES
@pytest.mark.parametrize("name", sorted(LEGAL_PAGES))
def test_legal_page_passes_and_inflates_with_zlib(name):
    page = legal_page(name)
    assert 1 <= len(page.data) <= model.PAGE_BYTES
    assert model.verify_page(page.source, page.data) == (0, model.PAGE_BYTES)
    assert zlib.decompress(page.data, wbits=-15) == page.source


def test_page_limits():
    assert header_fields(legal_page("all_codes").data)["hlit"] == 29
    assert header_fields(legal_page("all_codes").data)["hdist"] == 29
    assert all(legal_page("all_codes").headers[0]["litlen"])
    assert all(legal_page("all_codes").headers[0]["dist"])
    assert header_fields(legal_page("full_header").data)["hlit"] == 29
    assert header_fields(legal_page("hclen_19").data)["hclen"] == 15
    header = legal_page("long_codes").headers[0]
    assert max(header["litlen"]) == 15 and max(header["dist"]) == 15
    assert len(legal_page("max_size").data) == model.PAGE_BYTES
    starts = [header["fields"][0][1] - 17 - 3 * header["hclen"] for header in legal_page("stall").headers]
    assert [start % 128 for start in starts] == [0, 128 - 17, 128 - 28]
    shared = legal_page("long_shared_codes").headers[0]["litlen"]
    assert sum(2 ** (15 - length) for length in shared if length >= 12) == 2 ** 15 // 64
    assert shared[256] == 12 and any(shared[symbol] == 12 for symbol in range(257, 286))
    chained = legal_page("chained_codes").headers[0]["litlen"]
    assert sorted(length for length in chained if length) == list(range(1, 15)) + [15, 15]


def test_distance_forms():
    single = legal_page("single_distance").headers[0]
    assert single["hdist"] == 1 and single["dist"][0] == 1
    empty = legal_page("empty_distance").headers[0]
    assert empty["hdist"] == 1 and empty["dist"][0] == 0
    assert [header["dist"].count(0) == 30 for header in legal_page("blocks").headers] == [False, True, False, False]
    assert legal_page("blocks").headers[2]["dist"][0] == 1


def test_code_length_run_crosses_into_distance_lengths():
    header = legal_page("full_header").headers[0]
    written = 0
    crossing = False
    for symbol, extra in header["symbols"]:
        count = {16: 3 + extra, 17: 3 + extra, 18: 11 + extra}.get(symbol, 1)
        crossing |= written < header["hlit"] < written + count
        written += count
    assert crossing


def test_workload_pages_are_literal_text():
    for seed in range(4):
        page = gen.workload_page(100 + seed, "complete" if seed % 2 == 0 else "empty")
        assert not any(page.headers[0]["litlen"][257:])
        assert all(32 <= value < 127 for value in page.source)
        assert 6.0 <= 8 * len(page.data) / model.PAGE_BYTES <= 7.0


def test_limited_lengths_are_complete_and_optimal():
    rng = random.Random(5)
    for _ in range(40):
        count = rng.randint(2, 60)
        weights = {symbol: rng.randint(1, 1000) for symbol in range(count)}
        lengths = gen.limited_lengths(weights, 15)
        assert gen.kraft_state([lengths[s] for s in range(count)]) == "complete"
        heap = list(weights.values())
        heapq.heapify(heap)
        cost = 0
        while len(heap) > 1:
            merged = heapq.heappop(heap) + heapq.heappop(heap)
            cost += merged
            heapq.heappush(heap, merged)
        assert sum(weights[s] * lengths[s] for s in weights) == cost
    skewed = {symbol: 1 << symbol for symbol in range(20)}
    lengths = gen.limited_lengths(skewed, 7)
    assert max(lengths.values()) == 7
    assert gen.kraft_state(list(lengths.values())) == "complete"


# ERROR PAGES
@pytest.mark.parametrize("code,variant", sorted(gen.ERROR_CASES), ids=lambda value: f"{value:02x}" if value > 9 else str(value))
def test_error_page_gives_its_code_and_offset(code, variant):
    page = error_page(code, variant)
    assert model.verify_page(page.source, page.data) == (page.code, page.offset)


def test_every_lane_code_has_an_error_page():
    produced = {error_page(code, variant).code for code, variant in gen.ERROR_CASES}
    assert produced == set(model.LANE_CODES)


def test_quick_error_pages_give_every_lane_code():
    pages = gen.quick_error_pages(800)
    for page in pages:
        assert model.verify_page(page.source, page.data) == (page.code, page.offset), page.name
    assert sorted(page.code for page in pages) == sorted(model.LANE_CODES)


def test_window_mismatch_pages_cover_every_window_byte():
    plan = gen.window_mismatch_plan(1500)
    long_bytes, short_bytes, last_window, page_end = set(), set(), 0, 0
    for page, start, length in plan:
        assert model.verify_page(page.source, page.data) == (page.code, page.offset), page.name
        assert page.code == 0x81 and start <= page.offset < start + length
        byte = (page.offset - start) % 8
        window = (page.offset - start) // 8
        if "_long_" in page.name:
            long_bytes.add(byte)
        if "_short_" in page.name:
            short_bytes.add(byte)
            assert window == 0
        if window == (length - 1) // 8:
            last_window += 1
        if start + length >= gen.PAGE_BYTES and start + 8 * window + 8 > gen.PAGE_BYTES:
            page_end += 1
    assert long_bytes == short_bytes == set(range(8))
    assert last_window >= 3 and page_end >= 3


@pytest.mark.parametrize("index", range(4))
def test_distance_form_pages(index):
    page = gen.distance_form_pages(700)[index]
    assert model.verify_page(page.source, page.data) == (page.code, page.offset)
    if page.code == 0:
        assert zlib.decompress(page.data, wbits=-15) == page.source


@pytest.mark.parametrize("name", ["zeros_single", "blocks", "bank_edge"])
def test_every_cut_reports_incomplete_stream_at_the_cut_token(name):
    # Bits past the end read as zero, so code 1 of the single one-bit distance
    # code is never seen and every cut gives 8'h61.
    page = legal_page(name)
    for keep in range(1, len(page.data), max(1, len(page.data) // 150)):
        expected = (model.STREAM_INCOMPLETE, gen.cut_offset(page.events, keep))
        assert model.verify_page(page.source, page.data[:keep]) == expected, keep


# MODEL AGAINST BROKEN INPUT
def test_corrupted_streams_never_pass():
    rng = random.Random(9)
    for name in ("prose", "bank_edge", "literal_complete", "blocks"):
        page = legal_page(name)
        for _ in range(60):
            data = bytearray(page.data)
            data[rng.randrange(len(data))] ^= 1 << rng.randrange(8)
            code, offset = model.verify_page(page.source, bytes(data))
            assert code in model.LANE_CODES
            assert 0 <= offset <= model.PAGE_BYTES
        source = bytearray(page.source)
        position = rng.randrange(model.PAGE_BYTES)
        source[position] ^= 0x80
        assert model.verify_page(bytes(source), page.data) == (model.DATA_MISMATCH, position)


def test_model_pass_implies_zlib_agrees():
    rng = random.Random(11)
    passed = 0
    for name in ("zeros_single", "pattern", "prose", "long_match"):
        page = legal_page(name)
        for _ in range(150):
            data = bytearray(page.data)
            action = rng.randrange(3)
            if action == 0:
                data[rng.randrange(len(data))] ^= 1 << rng.randrange(8)
            elif action == 1:
                del data[rng.randrange(len(data)):]
            else:
                data.insert(rng.randrange(len(data) + 1), rng.randrange(256))
            if not data:
                continue
            if model.verify_page(page.source, bytes(data)) == (0, model.PAGE_BYTES):
                passed += 1
                assert zlib.decompress(bytes(data), wbits=-15) == page.source
    assert passed < 20


# RESULT WORD
def test_result_word_layout():
    word = model.result_word(0xBEEF, 0, 4096)
    assert word == 0x0000_1000_0001_BEEF
    word = model.result_word(0x1234, 0x81, 4095)
    assert word == 0x0000_0FFF_8100_1234
    fields = model.split_result(word)
    assert fields == {"tag": 0x1234, "pass": 0, "code": 0x81, "offset": 4095, "reserved": 0}


# FRAMING
def run(source_beats, compressed_beats):
    return [model.split_result(word) for word in model.stream_results(source_beats, compressed_beats)]


def source_run(data, beat_count, tags):
    beats = []
    for index in range(beat_count):
        chunk = data[16 * (index % 256):16 * (index % 256) + 16]
        beats.append((int.from_bytes(chunk, "little"), index == beat_count - 1, tags[index // 256]))
    return beats


def test_framing_good_pages():
    good = legal_page("pattern")
    results = run(model.source_beats(good.source, 7) + model.source_beats(good.source, 8),
                  model.compressed_beats(good.data) * 2)
    assert [(r["tag"], r["pass"], r["code"], r["offset"]) for r in results] == [(7, 1, 0, 4096), (8, 1, 0, 4096)]


# A long run keeps its whole pages only, each with the tag of its own first beat.
@pytest.mark.parametrize("beat_count,codes", [
    (1, [0x91]), (100, [0x91]), (255, [0x91]), (256, [0]), (257, [0x92]),
    (300, [0x92]), (511, [0x92]), (512, [0x92, 0x92]), (600, [0x92, 0x92]),
    (700, [0x92, 0x92]), (768, [0x92, 0x92, 0x92]), (768 + 5, [0x92, 0x92, 0x92]),
])
def test_framing_source_runs(beat_count, codes):
    good = legal_page("pattern")
    tags = [0x100 + index for index in range(beat_count // 256 + 1)]
    source = source_run(good.source, beat_count, tags)
    for index in range(3):
        source += model.source_beats(good.source, 0x200 + index)
    compressed = model.compressed_beats(good.data) * (len(codes) + 3)
    results = run(source, compressed)
    assert len(results) == len(codes) + 3
    assert [(r["tag"], r["code"], r["offset"]) for r in results[:len(codes)]] == \
        [(tag, code, 0 if code else 4096) for tag, code in zip(tags, codes)]
    assert [(r["tag"], r["pass"]) for r in results[len(codes):]] == [(0x200, 1), (0x201, 1), (0x202, 1)]


def test_framing_surplus_beats_take_no_compressed_page():
    good = legal_page("pattern")
    bad = error_page(0x11, 1)
    source = source_run(good.source, 257, [0x100, 0x101]) + model.source_beats(good.source, 0x200)
    results = run(source, model.compressed_beats(good.data) + model.compressed_beats(bad.data))
    assert [(r["tag"], r["code"]) for r in results] == [(0x100, 0x92), (0x200, 0x11)]
    with pytest.raises(ValueError):
        model.stream_results(source_run(good.source, 300, [1, 2]), model.compressed_beats(good.data) * 2)


def test_framing_compressed_length():
    page = legal_page("max_size")
    beats = model.compressed_beats(page.data)
    assert len(beats) == 512
    assert run(model.source_beats(page.source, 1), beats)[0]["pass"] == 1
    long_beats = beats + [(0, 0xFF, True)]
    long_beats[511] = (long_beats[511][0], 0xFF, False)
    assert run(model.source_beats(page.source, 1), long_beats)[0]["code"] == model.COMPRESSED_LONG


@pytest.mark.parametrize("index,keep,code", [
    (0, 0x7F, 0x94), (3, 0x00, 0x94), (-1, 0x00, 0x94), (-1, 0x05, 0x94), (-1, 0x80, 0x94),
    (-1, 0x01, 0), (-1, 0x3F, 0), (-1, 0xFF, 0),
])
def test_framing_tkeep(index, keep, code):
    good = legal_page("prose")
    beats = model.compressed_beats(good.data + bytes(-len(good.data) % 8))
    beats[index] = (beats[index][0], keep, beats[index][2])
    result = run(model.source_beats(good.source, 3), beats)[0]
    if code:
        assert (result["code"], result["offset"], result["pass"]) == (code, 0, 0)
    else:
        assert result["code"] not in model.FRAMING_CODES


def test_framing_first_fault_in_beat_order():
    good = legal_page("prose")
    source = model.source_beats(good.source, 1)
    padded = good.data + bytes(8 * 530 - len(good.data))
    early = model.compressed_beats(padded)
    early[5] = (early[5][0], 0xFE, False)
    assert run(source, early)[0]["code"] == model.BAD_TKEEP
    late = model.compressed_beats(padded)
    late[515] = (late[515][0], 0x3F, False)
    assert run(source, late)[0]["code"] == model.COMPRESSED_LONG
    tie = model.compressed_beats(padded)
    tie[512] = (tie[512][0], 0x01, False)
    assert run(source, tie)[0]["code"] == model.COMPRESSED_LONG


def test_framing_outranks_lane_code():
    bad = error_page(0x11, 1)
    good = legal_page("pattern")
    assert run(source_run(good.source, 10, [5]), model.compressed_beats(bad.data))[0]["code"] == 0x91
    beats = model.compressed_beats(bad.data)
    beats[0] = (beats[0][0], 0x0F, beats[0][2])
    assert run(model.source_beats(bad.source, 6), beats)[0]["code"] == 0x94


def test_stream_rejects_unpaired_or_open_pages():
    good = legal_page("pattern")
    with pytest.raises(ValueError):
        model.stream_results(model.source_beats(good.source, 1), [])
    with pytest.raises(ValueError):
        model.stream_results(model.source_beats(good.source, 1)[:-1], model.compressed_beats(good.data))


# VECTOR FILES
def read_hex(path, width):
    lines = path.read_text().splitlines()
    assert lines[0] == "// generated by tests/make_cases.py, do not edit"
    assert all(len(line) == width for line in lines[1:])
    count = int(lines[1], 16)
    assert count == len(lines) - 2
    return [int(line, 16) for line in lines[2:]]


@pytest.mark.parametrize("name", SET_NAMES)
def test_committed_cases_agree_with_model(name):
    source = read_hex(CASES / f"{name}.src.hex", 37)
    compressed = read_hex(CASES / f"{name}.cmp.hex", 19)
    results = read_hex(CASES / f"{name}.res.hex", 16)
    assert all(word >> 145 == 0 for word in source)
    assert all(word >> 73 == 0 for word in compressed)
    source_beats = [(word & (1 << 128) - 1, bool(word >> 144 & 1), word >> 128 & 0xFFFF) for word in source]
    compressed_beats = [(word & (1 << 64) - 1, word >> 64 & 0xFF, bool(word >> 72 & 1)) for word in compressed]
    assert model.stream_results(source_beats, compressed_beats) == results
    tags = [word & 0xFFFF for word in results]
    assert len(set(tags)) == len(tags)


def test_cases_size_and_regeneration(tmp_path):
    assert sum(path.stat().st_size for path in CASES.iterdir()) < 3_000_000
    subprocess.run([sys.executable, str(TESTS / "make_cases.py"), "--out", str(tmp_path)],
                   check=True, capture_output=True)
    produced = sorted(path.name for path in tmp_path.iterdir())
    assert produced == sorted(path.name for path in CASES.iterdir())
    for name in produced:
        assert (tmp_path / name).read_bytes() == (CASES / name).read_bytes(), name
