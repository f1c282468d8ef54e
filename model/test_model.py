# Directed checks of the reference model

import dataclasses
import re
import sys
import tempfile
import traceback
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))

import gen_expect
from bathinda_model import (CONFIGS, COPY, H_COLUMNS, INVALIDATION, LIMITS, CaseError, Chunk,
                            Engine, Iotlb, IotlbSet, Memory, Record, Status, WordState,
                            check_bits, cut_chunks, decode_word, encode_word, rotate_amount,
                            run_case, unpack_line, weight)

REPOSITORY = Path(__file__).resolve().parent.parent
TESTS = []
DERIVATIVE_TESTS = []
WRONG = "--wrong" in sys.argv
altering = WRONG
checks_in_test = 0


def test(function):
    TESTS.append(function)
    return function


def derivative(function):
    DERIVATIVE_TESTS.append(function)
    return function


def perturb(value):
    if isinstance(value, bool):
        return not value
    if isinstance(value, int):
        return value ^ 1
    if isinstance(value, Record):
        return dataclasses.replace(value, tag=value.tag ^ 1)
    if isinstance(value, (list, tuple)):
        return type(value)(list(value) + [None])
    return ("wrong", value)


def show(value):
    if isinstance(value, int) and not isinstance(value, bool):
        text = hex(value)
    elif isinstance(value, (list, tuple)):
        text = "[" + ", ".join(show(item) for item in value) + "]"
    else:
        text = repr(value)
    return text if len(text) <= 160 else text[:150] + " ..."


def check(actual, expected, what):
    """Compares one result; with --wrong the first expectation of each test is altered."""
    global checks_in_test
    checks_in_test += 1
    if altering and checks_in_test == 1:
        expected = perturb(expected)
    if actual != expected:
        raise AssertionError(f"{what}: got {show(actual)}, expected {show(expected)}")


# Fixtures

PASID = 1


def pa_line(va):
    """Physical line of a VA under the standard mapping, PPN = VPN + 0x100."""
    return ((va >> 12) + 0x100) << 6 | (va >> 6) % 64


def standard_engine():
    engine = Engine()
    for vpn in range(0x10, 0x20):
        engine.map(PASID, vpn, vpn + 0x100, 1)
    for vpn in range(0x20, 0x30):
        engine.map(PASID, vpn, vpn + 0x100, 3)
    return engine


def double_error(engine, va, word, bits=(3, 40)):
    for bit in bits:
        engine.flip(pa_line(va), word, bit)


def copy_done(length, tag=1):
    return Record(tag, Status.DONE, length)


# Error correction

@test
def h_matrix_columns():
    check(H_COLUMNS[:8], [0x07, 0x0B, 0x0D, 0x0E, 0x13, 0x15, 0x16, 0x19], "first columns")
    check(H_COLUMNS[55], 0xE0, "last weight-3 column")
    check(H_COLUMNS[56:], [0x1F, 0x2F, 0x37, 0x3B, 0x3D, 0x3E, 0x4F, 0x57], "weight-5 columns")
    check(len(set(H_COLUMNS)), 64, "distinct columns")
    check([weight(column) for column in H_COLUMNS], [3] * 56 + [5] * 8, "column weights")


@test
def check_bits_hand_values():
    check(check_bits(0), 0x00, "data 0")
    check(check_bits(1), 0x07, "data bit 0")
    check(check_bits(3), 0x0C, "data bits 0 and 1")
    check(check_bits(0xFF), 0x06, "data byte 0 all ones")
    check(check_bits(1 << 55), 0xE0, "data bit 55")
    check(check_bits(1 << 56), 0x1F, "data bit 56")
    check(check_bits(1 << 63), 0x57, "data bit 63")
    check(encode_word(1 << 63), 0x57 << 64 | 1 << 63, "word layout")


@test
def single_errors_corrected():
    data = 0x0123_4567_89AB_CDEF
    word = encode_word(data)
    check(decode_word(word), (data, WordState.CLEAN), "clean word")
    for bit in range(72):
        check(decode_word(word ^ 1 << bit), (data, WordState.CORRECTED), f"bit {bit} flipped")


@test
def double_errors_uncorrectable():
    word = encode_word(0xFEDC_BA98_7654_3210)
    for first in range(72):
        for second in range(first + 1, 72):
            state = decode_word(word ^ 1 << first ^ 1 << second)[1]
            check(state, WordState.UNCORRECTABLE, f"bits {first} and {second} flipped")


# Packets

@test
def copy_descriptor_layout():
    beats = COPY.encode(tag=0x1234, pasid=0x5, length=0x100, src=0x1000, dst=0x2000)
    check(beats, (0x1 | 0x1234 << 8 | 0x5 << 24 | 0x100 << 44, 0x1000 | 0x2000 << 64), "beats")
    check(LIMITS.encode(tag=7, inflight=0x40, max_length=0x10)[0],
          0x2 | 7 << 8 | 0x40 << 24 | 0x10 << 32, "limits beat")
    check(INVALIDATION.encode(tag=9, scope=2, pasid=3, vpn=0x21)[0],
          0x3 | 2 << 4 | 9 << 8 | 3 << 24 | 0x21 << 44, "invalidation beat")


@test
def record_layout():
    record = Record(0xABCD, Status.DESTINATION_FAULT, 0x800, 0x21000)
    check(record.pack(), 0xABCD | 2 << 16 | 0x800 << 19 | 0x21000 << 51, "record bits")


# Chunks and lines

@test
def chunks_cut_at_destination_pages():
    check(list(cut_chunks(0x10000, 0x20000, 0x2001)),
          [Chunk(0, 0x1000, 0x10000, 0x20000), Chunk(0x1000, 0x1000, 0x11000, 0x21000),
           Chunk(0x2000, 1, 0x12000, 0x22000)], "aligned destination")
    check(list(cut_chunks(0x10010, 0x20F00, 0x300)),
          [Chunk(0, 0x100, 0x10010, 0x20F00), Chunk(0x100, 0x200, 0x10110, 0x21000)],
          "unaligned destination")
    check(list(cut_chunks(0x10000, 0x20FFF, 2)),
          [Chunk(0, 1, 0x10000, 0x20FFF), Chunk(1, 1, 0x10001, 0x21000)], "one byte each side")
    check(list(cut_chunks(0x10000, 0x20000, 0x1000)), [Chunk(0, 0x1000, 0x10000, 0x20000)],
          "exactly one page")


@test
def chunk_source_pages():
    check(Chunk(0, 0x1000, 0x10800, 0x20000).source_pages, [0x10, 0x11], "two source pages")
    check(Chunk(0, 0x1000, 0x10000, 0x20000).source_pages, [0x10], "one source page")
    check(Chunk(0, 0x10, 0x10FF8, 0x20000).source_pages, [0x10, 0x11], "short straddle")


@test
def line_counts_over_a_source_page():
    engine = standard_engine()
    check(engine.copy(1, PASID, 0x10004, 0x20000, 0x2000), copy_done(0x2000), "record")
    check(len(engine.reads), 130, "line reads, 65 per chunk")
    check(len(engine.writes), 128, "line writes, 64 per chunk")
    check([read.line for read in engine.reads].count(pa_line(0x11000)), 2,
          "reads of the line that both chunks read")
    check([write.line for write in engine.writes], [pa_line(0x20000 + 64 * i) for i in range(128)],
          "writes in ascending order, each line once")


@test
def line_counts_short_copies():
    engine = standard_engine()
    engine.copy(1, PASID, 0x10000, 0x20003, 0xD)
    check((len(engine.reads), len(engine.writes)), (1, 1), "13 bytes to offset 3")
    engine.drain()
    engine.copy(2, PASID, 0x1003C, 0x20100, 8)
    check((len(engine.reads), len(engine.writes)), (3, 2), "8 bytes over two source lines")


@test
def byte_enables_of_first_and_last_lines():
    engine = standard_engine()
    engine.copy(1, PASID, 0x10000, 0x20003, 0xD)
    check(engine.writes[0].enables, 0xFFF8, "13 bytes to offset 3")
    engine.drain()
    engine.copy(2, PASID, 0x10000, 0x20230, 0x60)
    check([write.enables for write in engine.writes[1:]],
          [0xFFFF << 48, (1 << 64) - 1, 0xFFFF], "partial, full, partial")
    engine.drain()
    engine.copy(3, PASID, 0x10000, 0x20405, 1)
    check(engine.writes[-1].enables, 1 << 5, "one byte")
    engine.drain()
    engine.copy(4, PASID, 0x10000, 0x20FC0, 0x80)
    check([write.enables for write in engine.writes[-2:]], [(1 << 64) - 1] * 2,
          "full last line of a chunk and first line of the next")


@test
def rotate_amounts():
    check(rotate_amount(0x10, 0x03), 51, "source ahead")
    check(rotate_amount(0x3F, 0x00), 1, "source at the line end")
    check(rotate_amount(0x40, 0x80), 0, "same offset")
    check(rotate_amount(0x00, 0x3F), 63, "destination at the line end")


@test
def rotate_places_source_bytes():
    engine = standard_engine()
    src, dst, length = 0x10010, 0x20003, 0x80
    amount = rotate_amount(src, dst)
    engine.copy(1, PASID, src, dst, length)

    # count enabled bytes that hold the source byte rotated by the amount
    placed = 0
    for write in engine.writes:
        line_va = 0x20000 + 64 * (write.line % 64)
        data = b"".join((word & (1 << 64) - 1).to_bytes(8, "little")
                        for word in unpack_line(write.data))
        for index in range(64):
            if write.enables >> index & 1:
                source_va = line_va + index - dst + src
                source_byte = engine.memory.read_bytes(pa_line(source_va) << 6 | source_va % 64, 1)
                placed += ((source_va % 64 + amount) % 64 == index
                           and data[index] == source_byte[0])
    check(placed, length, "rotated and equal bytes")


# Uncorrectable errors

@test
def uncorrectable_in_unused_word():
    engine = standard_engine()
    double_error(engine, 0x10000, 0)
    check(engine.copy(1, PASID, 0x10028, 0x20000, 0x18), copy_done(0x18), "words 5 to 7 used")


@test
def uncorrectable_in_used_word():
    engine = standard_engine()
    double_error(engine, 0x10000, 5)
    check(engine.copy(1, PASID, 0x10028, 0x20000, 0x18),
          Record(1, Status.UNCORRECTABLE, 0, 0x10028), "word 5 used")
    check(len(engine.writes), 0, "nothing written")
    engine.drain()
    check(engine.copy(2, PASID, 0x1002C, 0x20100, 0x14),
          Record(2, Status.UNCORRECTABLE, 0, 0x10028), "word 5 partly used, va aligned")


@test
def uncorrectable_spill_into_next_destination_line():
    engine = standard_engine()
    double_error(engine, 0x11080, 0)
    check(engine.copy(1, PASID, 0x11004, 0x21000, 0x200),
          Record(1, Status.UNCORRECTABLE, 0x40, 0x11080), "bad word on lines 0x21000 and 0x21040")
    check([write.line for write in engine.writes], [pa_line(0x21000)], "only the first line")
    engine.drain()

    # the lower line of the spill is the first line
    double_error(engine, 0x12040, 0)
    check(engine.copy(2, PASID, 0x12004, 0x22000, 0x200),
          Record(2, Status.UNCORRECTABLE, 0, 0x12040), "bad word on lines 0x22000 and 0x22040")


@test
def uncorrectable_with_partial_first_line():
    engine = standard_engine()
    double_error(engine, 0x11000, 3)
    check(engine.copy(1, PASID, 0x11010, 0x21010, 0x100),
          Record(1, Status.UNCORRECTABLE, 0, 0x11018), "D in the first line")
    engine.drain()
    double_error(engine, 0x12040, 0)
    check(engine.copy(2, PASID, 0x12010, 0x22010, 0x100),
          Record(2, Status.UNCORRECTABLE, 0x30, 0x12040), "D in the second line")


@test
def uncorrectable_in_second_chunk():
    engine = standard_engine()
    double_error(engine, 0x11100, 0)
    check(engine.copy(1, PASID, 0x10000, 0x20000, 0x2000),
          Record(1, Status.UNCORRECTABLE, 0x1100, 0x11100), "chunk 1")
    check(len(engine.writes), 64 + 4, "first chunk and four lines of the second")


@test
def uncorrectable_in_line_read_by_two_chunks():
    engine = standard_engine()
    double_error(engine, 0x11000, 1)
    check(engine.copy(1, PASID, 0x10004, 0x20000, 0x1100),
          Record(1, Status.UNCORRECTABLE, 0x1000, 0x11008), "word used by the second chunk")
    check(len(engine.writes), 64, "first chunk written")
    engine.drain()

    double_error(engine, 0x13000, 0)
    check(engine.copy(2, PASID, 0x12004, 0x22000, 0x1100),
          Record(2, Status.UNCORRECTABLE, 0xFC0, 0x13000), "word used by the first chunk")
    check(len(engine.writes), 64 + 63, "lines below 0x22FC0")


@test
def uncorrectable_lowest_word_wins():
    engine = standard_engine()
    double_error(engine, 0x10080, 6)
    double_error(engine, 0x10040, 2)
    check(engine.copy(1, PASID, 0x10000, 0x20000, 0x200),
          Record(1, Status.UNCORRECTABLE, 0x40, 0x10050), "lower of two bad words")


@test
def uncorrectable_before_a_later_fault():
    engine = standard_engine()
    double_error(engine, 0x10000, 0)
    check(engine.copy(1, PASID, 0x10000, 0x2F800, 0x1000),
          Record(1, Status.UNCORRECTABLE, 0, 0x10000), "chunk 1 destination unmapped")


@test
def fault_before_a_later_uncorrectable():
    engine = standard_engine()
    engine.map(PASID, 0x20, 0x120, 1)
    double_error(engine, 0x10800, 0)
    check(engine.copy(1, PASID, 0x10000, 0x20800, 0x1000),
          Record(1, Status.DESTINATION_FAULT, 0, 0x20800), "chunk 0 faults first")
    check((len(engine.reads), len(engine.writes)), (0, 0), "nothing read or written")


# Translation faults

@test
def destination_fault_in_second_chunk():
    engine = standard_engine()
    engine.map(PASID, 0x21, 0x121, 1)
    check(engine.copy(1, PASID, 0x10000, 0x20800, 0x1000),
          Record(1, Status.DESTINATION_FAULT, 0x800, 0x21000), "read-only destination")
    check(len(engine.writes), 0x800 // 64, "first chunk written")
    engine.drain()
    check(engine.copy(2, PASID, 0x10000, 0x21013, 0x20),
          Record(2, Status.DESTINATION_FAULT, 0, 0x21013), "unaligned first chunk")


@test
def source_fault_va():
    engine = standard_engine()
    engine.map(PASID, 0x11, 0x111, 2)
    check(engine.copy(1, PASID, 0x10800, 0x20000, 0x1000),
          Record(1, Status.SOURCE_FAULT, 0, 0x11000), "second source page write-only")
    engine.drain()

    engine.map(PASID, 0x12, 0x112, 0)
    check(engine.copy(2, PASID, 0x12F00, 0x21000, 0x100),
          Record(2, Status.SOURCE_FAULT, 0, 0x12F00), "first source page without permission")
    engine.drain()

    del engine.page_table[(PASID, 0x14)]
    check(engine.copy(3, PASID, 0x13010, 0x22000, 0x1010),
          Record(3, Status.SOURCE_FAULT, 0, 0x14000), "unmapped page in the first chunk")
    engine.drain()
    check(engine.copy(4, PASID, 0x13010, 0x22010, 0x1000),
          Record(4, Status.SOURCE_FAULT, 0xFF0, 0x14000), "unmapped page in the second chunk")
    engine.drain()
    check(engine.copy(5, PASID, 0x14010, 0x23000, 0x100),
          Record(5, Status.SOURCE_FAULT, 0, 0x14010), "chunk starts inside the page")


# Rejects, limits and invalidations

@test
def reserved_bits_reject():
    engine = standard_engine()
    beats = COPY.encode(tag=0x77, pasid=PASID, length=0x40, src=0x10000, dst=0x20000)
    results = []
    for beat, bit in ((0, 4), (0, 7), (0, 76), (0, 127), (1, 57), (1, 63), (1, 121), (1, 127)):
        bad = list(beats)
        bad[beat] |= 1 << bit
        results.append(engine.send(bad))
    check(results, [Record(0x77, Status.REJECTED)] * 8, "copy reserved bits")

    limits = LIMITS.encode(tag=0x78, inflight=8, max_length=0x100)[0]
    invalidation = INVALIDATION.encode(tag=0x79, scope=0, pasid=0, vpn=0)[0]
    check([engine.send([limits | 1 << bit]) for bit in (5, 31, 64, 127)],
          [Record(0x78, Status.REJECTED)] * 4, "limits reserved bits")
    check([engine.send([invalidation | 1 << bit]) for bit in (6, 89, 127)],
          [Record(0x79, Status.REJECTED)] * 3, "invalidation reserved bits")
    check([engine.send([opcode | 0x7A << 8]) for opcode in (0, 4, 0xF)],
          [Record(0x7A, Status.REJECTED)] * 3, "unknown opcodes")
    check(engine.max_length, 0xFFFF_FFFF, "limits unchanged")


@test
def length_rejects():
    engine = standard_engine()
    check(engine.copy(1, PASID, 0x10000, 0x20000, 0), Record(1, Status.REJECTED), "length 0")
    check(engine.set_limits(2, 8, 0x100), None, "limits accepted")
    check(engine.copy(3, PASID, 0x10000, 0x20000, 0x101), Record(3, Status.REJECTED),
          "over the maximum")
    check(engine.copy(4, PASID, 0x10000, 0x20000, 0x100), copy_done(0x100, 4), "at the maximum")


@test
def overlap_rejects():
    engine = standard_engine()
    engine.map(PASID, 0x10, 0x110, 3)
    check(engine.copy(1, PASID, 0x10000, 0x10100, 0x100), copy_done(0x100), "adjacent ranges")
    check(engine.copy(2, PASID, 0x10000, 0x10100, 0x101), Record(2, Status.REJECTED),
          "source runs into destination")
    check(engine.copy(3, PASID, 0x10100, 0x10000, 0x101), Record(3, Status.REJECTED),
          "destination runs into source")
    check(engine.copy(4, PASID, 0x10000, 0x10000, 1), Record(4, Status.REJECTED), "same range")


@test
def address_space_top():
    engine = standard_engine()
    top_page = (1 << 45) - 1
    engine.map(PASID, top_page, 0x1FF, 3)
    check(engine.copy(1, PASID, (1 << 57) - 0x100, 0x20000, 0x100), copy_done(0x100),
          "source ends at the top")
    check(engine.copy(2, PASID, 0x10000, (1 << 57) - 0x100, 0x100), copy_done(0x100, 2),
          "destination ends at the top")
    check(engine.copy(3, PASID, (1 << 57) - 0x100, 0x20000, 0x101), Record(3, Status.REJECTED),
          "source past the top")
    check(engine.copy(4, PASID, 0x10000, (1 << 57) - 0x100, 0x101), Record(4, Status.REJECTED),
          "destination past the top")


@test
def limits_packets():
    engine = standard_engine()
    check([engine.set_limits(1, 0, 0x100), engine.set_limits(2, 65, 0x100),
           engine.set_limits(3, 8, 0)],
          [Record(1, Status.REJECTED), Record(2, Status.REJECTED), Record(3, Status.REJECTED)],
          "in-flight 0 and 65, maximum 0")
    check((engine.inflight_limit, engine.max_length), (64, 0xFFFF_FFFF), "reset values kept")
    check(engine.set_limits(4, 64, 1), None, "in-flight 64, maximum 1")
    check((engine.inflight_limit, engine.max_length), (64, 1), "applied")
    check(engine.records, [Record(1, Status.REJECTED), Record(2, Status.REJECTED),
                           Record(3, Status.REJECTED)], "no record for accepted limits")


@test
def invalidation_records():
    engine = standard_engine()
    check([engine.invalidate(1, 0, 0, 0), engine.invalidate(2, 1, 5, 0),
           engine.invalidate(3, 2, 5, 0x21)],
          [Record(t, Status.INVALIDATION_DONE) for t in (1, 2, 3)], "scopes 0 to 2")
    check([engine.invalidate(4, 3, 0, 0), engine.invalidate(5, 0, 1, 0),
           engine.invalidate(6, 1, 1, 1)],
          [Record(t, Status.REJECTED) for t in (4, 5, 6)], "scope 3 and stray fields")


# Translation state and resets

@test
def stale_entry_used_until_invalidated():
    engine = standard_engine()
    check(engine.copy(1, PASID, 0x10000, 0x22000, 0x100), copy_done(0x100), "first use")
    engine.drain()
    engine.map(PASID, 0x22, 0x122, 1)
    check(engine.copy(2, PASID, 0x10000, 0x22000, 0x100), copy_done(0x100, 2), "stale hit")
    engine.drain()
    engine.invalidate(3, 2, PASID, 0x22)
    check(engine.copy(4, PASID, 0x10000, 0x22000, 0x100),
          Record(4, Status.DESTINATION_FAULT, 0, 0x22000), "after the invalidation")
    check(engine.notes, [], "no notes")


@test
def stale_entry_kept_while_its_set_has_free_ways():
    engine = standard_engine()
    engine.copy(1, PASID, 0x10000, 0x22000, 0x100)
    engine.drain()
    engine.map(PASID, 0x22, 0x122, 1)
    engine.map(PASID, 0x62, 0x162, 3)
    engine.copy(2, PASID, 0x10000, 0x62000, 0x100)
    engine.drain()
    check(engine.copy(3, PASID, 0x10000, 0x22000, 0x100), copy_done(0x100, 3),
          "stale hit after a fill into the second way of set 0x22")
    check(engine.notes, [], "no notes")


def full_set_engine():
    """Set 0x22 holds pages 0x22, 0x62, 0xA2 and 0xE2, with page 0x22 the next victim."""
    engine = standard_engine()
    for vpn in (0x62, 0xA2, 0xE2, 0x122, 0x162):
        engine.map(PASID, vpn, vpn + 0x1000, 3)
    for tag, vpn in enumerate((0x22, 0x62, 0xA2, 0xE2), 1):
        engine.copy(tag, PASID, 0x10000, vpn << 12, 0x40)
        engine.drain()
    engine.map(PASID, 0x22, 0x122, 1)
    return engine


@test
def stale_entry_replaced_in_a_full_set():
    engine = full_set_engine()
    engine.copy(5, PASID, 0x11000, 0x122000, 0x40)
    engine.drain()
    check(engine.copy(6, PASID, 0x12000, 0x22000, 0x40),
          Record(6, Status.DESTINATION_FAULT, 0, 0x22000), "page 0x22 replaced by page 0x122")
    check(engine.notes, [], "no notes")

    # copies in flight together leave the replacement open
    engine = full_set_engine()
    engine.copy(5, PASID, 0x11000, 0x122000, 0x40)
    engine.copy(6, PASID, 0x12000, 0x162000, 0x40)
    engine.copy(7, PASID, 0x13000, 0x22000, 0x40)
    check(len(engine.notes), 1, "stale entry of page 0x22 may still be in place")


@test
def order_of_copies_in_flight_is_noted():
    engine = full_set_engine()
    check(engine.copy(5, PASID, 0x11000, 0x22000, 0x40), copy_done(0x40, 5), "stale hit")
    check(engine.notes, [], "no note while the copy is alone in its set")
    engine.copy(6, PASID, 0x12000, 0x122000, 0x40)
    check(len(engine.notes), 1, "a fill in flight may replace page 0x22 before copy 5 looks it up")
    engine.drain()

    engine = full_set_engine()
    engine.copy(5, PASID, 0x11000, 0x22000, 0x40)
    engine.invalidate(6, 2, PASID, 0x22)
    check(len(engine.notes), 1, "copy 5 may look page 0x22 up again after the invalidation")

    # a page found in flight may be filled again after its invalidation
    engine = standard_engine()
    engine.copy(1, PASID, 0x10000, 0x22000, 0x40)
    engine.drain()
    engine.copy(2, PASID, 0x11000, 0x22000, 0x40)
    engine.invalidate(3, 2, PASID, 0x22)
    engine.drain()
    engine.map(PASID, 0x22, 0x122, 1)
    engine.copy(4, PASID, 0x12000, 0x22000, 0x40)
    check(len(engine.notes), 1, "page 0x22 filled again by copy 2")


@test
def destination_hit_without_write_is_a_miss():
    engine = standard_engine()
    engine.map(PASID, 0x22, 0x122, 1)
    engine.copy(1, PASID, 0x22000, 0x20000, 0x100)
    engine.drain()
    engine.map(PASID, 0x22, 0x122, 3)
    check(engine.copy(2, PASID, 0x10000, 0x22000, 0x100), copy_done(0x100, 2), "write miss")
    check(engine.notes, [], "no notes")


@test
def core_reset_loses_copies_in_progress():
    engine = standard_engine()
    engine.set_limits(1, 4, 0x100)
    engine.copy(2, PASID, 0x10000, 0x20000, 0x100)
    engine.drain()
    kept = engine.records[0]
    engine.copy(2, PASID, 0x10000, 0x21000, 0x100)
    engine.core_reset()
    check(engine.records, [copy_done(0x100, 2)], "second copy 2 lost")
    check(engine.records[0] is kept, True, "first copy 2 kept")
    check((engine.inflight_limit, engine.max_length), (64, 0xFFFF_FFFF), "limits restored")
    check(engine.iotlb.entries, {}, "IOTLB cleared")
    engine.mmu_reset()
    check(engine.copy(4, PASID, 0x10000, 0x21000, 0x101), copy_done(0x101, 4), "after resets")


@test
def notes_for_unspecified_results():
    engine = standard_engine()
    for bit in (1, 2, 3):
        engine.flip(pa_line(0x10000), 0, bit)
    engine.copy(1, PASID, 0x10000, 0x20000, 0x40)
    check(len(engine.notes), 1, "three flipped bits in a used word")
    engine.map(PASID, 0x20, 0x150, 3)
    check(len(engine.notes), 2, "remap of a page in flight")
    engine.copy(2, PASID, 0x11000, 0x21000, 0x40)
    engine.copy(3, PASID, 0x21020, 0x22000, 0x40)
    check(len(engine.notes), 3, "source written by a copy in flight")
    engine.drain()
    engine.copy(4, PASID, 0x21020, 0x23000, 0x40)
    check(len(engine.notes), 3, "no note after a drain")


@test
def emptied_set_is_followed_again():
    engine = standard_engine()
    for vpn in (0x62, 0xA2):
        engine.map(PASID, vpn, vpn + 0x1000, 3)

    # two copies in flight together leave the order of set 0x22 open
    engine.copy(1, PASID, 0x10000, 0x22000, 0x40)
    engine.copy(2, PASID, 0x11000, 0x62000, 0x40)
    engine.drain()
    engine.invalidate(3, 0, 0, 0)
    engine.drain()

    for tag, vpn in ((4, 0x22), (5, 0x62), (6, 0xA2)):
        engine.copy(tag, PASID, 0x10000, vpn << 12, 0x40)
        engine.drain()
    engine.map(PASID, 0x22, 0x122, 1)
    check(engine.copy(7, PASID, 0x11000, 0x22000, 0x40), copy_done(0x40, 7),
          "stale hit after fills into the emptied set")
    check(engine.notes, [], "no notes")


# Configurations

LARGE = "bathinda_dma_large"
OLD_FRAME = 0x10_0000
NEW_FRAME = 0x20_0000


@test
def configurations_match_the_tops():
    found = {}
    for top in CONFIGS:
        text = (REPOSITORY / "rtl" / f"{top}.sv").read_text()
        sizes = dict(re.findall(r"localparam\s+int\s+(\w+)\s*=\s*(\d+)\s*;", text))
        found[top] = tuple(int(sizes[name])
                           for name in ("TRACKER_DEPTH", "IOTLB_SETS", "CHUNK_FIFO_DEPTH"))
    check(found, {top: (config.tracker_depth, config.iotlb_sets, config.chunk_fifo_depth)
                  for top, config in CONFIGS.items()}, "sizes in each top")
    check((Engine().config.top, Engine().iotlb.set_count), ("bathinda_dma", 64),
          "release 2.1 by default")
    check(run_case([]).config.top, "bathinda_dma", "release 2.1 for case files")


SET_CASE = """\
map 1 10 110 1
map 1 1000 2000 3
map 1 1040 2040 3
map 1 1080 2080 3
map 1 10c0 20c0 3
map 1 1100 2100 3
copy 1 1 10000 1000000 40
drain
copy 2 1 10000 1040000 40
drain
copy 3 1 10000 1080000 40
drain
copy 4 1 10000 10c0000 40
drain
copy 5 1 10000 1100000 40
drain
map 1 1000 2000 1
copy 6 1 10000 1000000 40
"""


def differing_cases(paths):
    return [path.name for path in paths
            if len({gen_expect.regenerate(path, config)[0] for config in CONFIGS}) > 1]


@test
def case_files_serve_both_configurations():
    paths = sorted((REPOSITORY / "tests" / "cases").glob("*.case"))
    check(len(paths) > 0, True, "case files found")
    check(differing_cases(paths), [], "files whose expectations differ between the configurations")

    # page 1000 is replaced at 64 sets and hit stale at 128
    with tempfile.TemporaryDirectory() as folder:
        path = Path(folder) / "model_sets.case"
        path.write_text(SET_CASE)
        check(differing_cases([path]), ["model_sets.case"], "five pages 256 KB apart")


# IOTLB sets and replacement

def page_engine(config, keys):
    engine = Engine(config=config)
    for pasid, vpn in keys:
        engine.map(pasid, vpn, vpn + OLD_FRAME, 3)
    return engine


def use_page(engine, key):
    """Copies inside one page, so that only that page is looked up, and gives the frame read."""
    pasid, vpn = key
    record = engine.copy(0x55, pasid, vpn << 12, vpn << 12 | 0x100, 0x40)
    engine.drain()
    if record != copy_done(0x40, 0x55):
        raise AssertionError(f"copy in page {pasid:x}:{vpn:x} ended with {record}")
    return engine.reads[-1].line >> 6


def resident(engine, keys):
    """Remaps the pages and uses each in turn; a page that still reads its old frame hit."""
    for pasid, vpn in keys:
        engine.map(pasid, vpn, vpn + NEW_FRAME, 3)
    return [key for key in keys if use_page(engine, key) == key[1] + OLD_FRAME]


def pages(first, count, stride=1, pasid=PASID):
    return [(pasid, first + stride * index) for index in range(count)]


@derivative
@test
def large_iotlb_set_index():
    engine = Engine(config=LARGE)
    check([engine.iotlb.set_index(va >> 12) for va in (0, 0x3F000, 0x40000, 0x7F000, 0x80000,
                                                       0x1234_5000)],
          [0, 0x3F, 0x40, 0x7F, 0, 0x45], "set from VA[18:12]")
    check(Engine().iotlb.set_index(0x40000 >> 12), 0, "release 2.1 from VA[17:12]")

    # five pages 256 KB apart fill one set at 64 sets, two at 128
    apart = pages(0x1000, 5, 0x40)
    engine = page_engine(LARGE, apart)
    for key in apart:
        use_page(engine, key)
    check(resident(engine, apart), apart, "256 KB apart at 128 sets")
    engine = page_engine("bathinda_dma", apart)
    for key in apart:
        use_page(engine, key)
    check(resident(engine, apart[:1]), [], "256 KB apart at 64 sets, first page replaced")

    # five pages 512 KB apart fill one set at both
    apart = pages(0x1000, 5, 0x80)
    for config in CONFIGS:
        engine = page_engine(config, apart)
        for key in apart:
            use_page(engine, key)
        check(resident(engine, apart[:1]), [], f"512 KB apart, {config}")
        check(engine.notes, [], f"no notes, {config}")


@derivative
@test
def large_iotlb_replacement():
    # pages a to e share set 0x25 and page f lies 64 sets away
    a, b, c, d, e = pages(0x2025, 5, 0x80)
    f = (PASID, a[1] + 0x40)
    engine = page_engine(LARGE, [a, b, c, d, e, f])
    for key in (f, a, b, c, d, a, e):
        use_page(engine, key)
    check(resident(engine, [a, b, d, e, f, c]), [a, b, d, e, f], "e replaces c after a hit on a")

    # an empty set fills ways 0 to 3 in order, which no copy can observe
    engine = page_engine(LARGE, [a, b, c, d])
    for key in (a, b, c, d):
        use_page(engine, key)
    check(engine.iotlb.sets[0x25].ways, [a, b, c, d], "ways of set 0x25")

    # after hits on c and then a, the tree points at d
    engine = page_engine(LARGE, [a, b, c, d, e, f])
    for key in (a, b, c, f, d, c, a, e):
        use_page(engine, key)
    check(resident(engine, [a, b, c, e, f, d]), [a, b, c, e, f], "e replaces d")
    check(engine.notes, [], "no notes")

    # with ways 0 and 2 invalidated, e and f take them in that order, and g replaces b
    a, b, c, d, e, f, g = pages(0x2025, 7, 0x80)
    engine = page_engine(LARGE, [a, b, c, d, e, f, g])
    for key in (a, b, c, d):
        use_page(engine, key)
    engine.invalidate(1, 2, *a)
    engine.invalidate(2, 2, *c)
    engine.drain()
    for key in (e, f, g):
        use_page(engine, key)
    check(resident(engine, [d, e, f, g, b]), [d, e, f, g], "g replaces b")


@derivative
@test
def large_iotlb_holds_four_pages_a_set():
    keys = pages(0x3000, 512)
    hits = {}
    for config in (LARGE, "bathinda_dma"):
        engine = page_engine(config, keys)
        for key in keys:
            use_page(engine, key)
        hits[config] = resident(engine, keys)
        check(engine.notes, [], f"no notes, {config}")
    check(len(hits[LARGE]), 512, "second pass at 128 sets")
    check(len(hits["bathinda_dma"]) <= 256, True, "second pass at 64 sets")


@derivative
@test
def large_iotlb_invalidation_walks_every_set():
    # PASID 2 takes one way of every set and PASID 1 the other three
    first = pages(0x4000, 384)
    second = pages(0x5000, 128, pasid=2)
    engine = page_engine(LARGE, second + first)
    for key in second + first:
        use_page(engine, key)

    check(engine.invalidate(7, 2, 2, 0x507F), Record(7, Status.INVALIDATION_DONE),
          "one page in set 0x7F")
    check(engine.invalidate(8, 1, 1, 0), Record(8, Status.INVALIDATION_DONE), "PASID 1")
    engine.drain()
    check(resident(engine, second), second[:-1], "PASID 2 kept in every set but 0x7F")
    check(resident(engine, first), [], "PASID 1 removed from all 128 sets")
    check(engine.notes, [], "no notes")


# Memory

@test
def copy_data_and_correction():
    engine = standard_engine()
    source = engine.memory.read_bytes(pa_line(0x10000) << 6, 0x1000)
    engine.flip(pa_line(0x10040), 3, 17)
    engine.flip(pa_line(0x10080), 5, 68)
    engine.copy(1, PASID, 0x10000, 0x20013, 0x1000 - 0x13)
    check(engine.memory.read_bytes(pa_line(0x20000) << 6 | 0x13, 0x1000 - 0x13),
          source[:0x1000 - 0x13], "destination bytes")
    check(all(check_bits(word & (1 << 64) - 1) == word >> 64
              for write in engine.writes for word in unpack_line(write.data)), True,
          "driven check bits")


@test
def slice_merge_rule():
    memory = Memory()
    old = memory.stored(5, 0)
    data = encode_word(0x1111_2222_3333_4444)
    memory.write_line(5, data, 0x0F)
    merged = memory.stored(5, 0)
    check(merged & (1 << 64) - 1, old & 0xFFFF_FFFF_0000_0000 | 0x3333_4444, "merged bytes")
    check(decode_word(merged)[1], WordState.CLEAN, "check bits recomputed")

    memory.write_line(5, data ^ 1 << 70, 0xFF)
    check(memory.stored(5, 0), data ^ 1 << 70, "full word stored as given")
    memory.write_line(5, 0, 0)
    check(memory.stored(5, 0), data ^ 1 << 70, "word without enables untouched")


# Scenario files

CASE = """\
map 1 10 100 1
map 1 20 200 3
copy 1 1 10000 20000 40
expect 9 9 9 9
# Expected records below are generated by model/gen_expect.py from the reference model
expect 1 0 40 0
drain
copy 2 1 10000 21000 40
"""


@test
def generator_is_idempotent():
    with tempfile.TemporaryDirectory() as folder:
        path = Path(folder) / "model_probe.case"
        path.write_text(CASE)
        first, _ = gen_expect.regenerate(path)
        path.write_text(first)
        second, _ = gen_expect.regenerate(path)
    check(first == second, True, "second run changes nothing")
    check([line for line in first.splitlines() if line.startswith("expect")],
          ["expect 1 0 40 0    # done", "expect 2 2 0 21000    # destination fault"],
          "expect lines")
    check(first.count(gen_expect.HEADER), 1, "one header")
    check(first.splitlines()[3:5], ["drain", "copy 2 1 10000 21000 40"], "directives kept")


@test
def bad_case_lines_fail():
    failures = []
    for line in ("copy 1 1 10000", "jump 1", "flip 10 8 0", "limits 1 zz 4", "limits 1 80 4",
                 "copy 10000 1 0 100 10", "copy 1 1 200000000000000 20000 10"):
        try:
            run_case([line])
        except CaseError:
            failures.append(line)
    check(len(failures), 7, "every bad line raises")


# Wrong models

def walk_half(iotlb, scope, vpn):
    return [iotlb.set_index(vpn)] if scope == 2 else range(64)


MUTANTS = (
    ("set index VA[17:12] at 128 sets", Iotlb, "set_index", lambda iotlb, vpn: vpn % 64,
     DERIVATIVE_TESTS),
    ("victim always way 0", IotlbSet, "victim", lambda state: 0, [large_iotlb_replacement]),
    ("invalidation walks 64 sets", Iotlb, "walked_sets", walk_half,
     [large_iotlb_invalidation_walks_every_set]),
)


def run(function):
    """Returns None when the test passes, else why it failed."""
    global checks_in_test
    checks_in_test = 0
    try:
        function()
        return None
    except AssertionError as error:
        return str(error)
    except Exception:
        return "crashed\n" + traceback.format_exc()


def main():
    global altering
    passed = failed = 0
    for function in TESTS:
        outcome = run(function)

        # with --wrong, every test must fail on its altered expectation
        if WRONG and outcome is not None:
            passed += 1
            print(f"CAUGHT {function.__name__}: {outcome}")
        elif WRONG:
            failed += 1
            print(f"MISSED {function.__name__}: passed with a wrong expectation")
        elif outcome is None:
            passed += 1
            print(f"PASS {function.__name__}")
        else:
            failed += 1
            print(f"FAIL {function.__name__}: {outcome}")

    # with --wrong, the derivative's tests must also fail on wrong models
    if WRONG:
        altering = False
        for name, owner, attribute, replacement, functions in MUTANTS:
            original = getattr(owner, attribute)
            setattr(owner, attribute, replacement)
            try:
                for function in functions:
                    outcome = run(function)
                    if outcome is not None:
                        passed += 1
                        print(f"CAUGHT {function.__name__} on {name}: {outcome.splitlines()[0]}")
                    else:
                        failed += 1
                        print(f"MISSED {function.__name__}: passed on {name}")
            finally:
                setattr(owner, attribute, original)

    if WRONG:
        print(f"{passed} failed as intended, {failed} passed with a wrong expectation or model")
    else:
        print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
