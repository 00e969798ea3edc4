import os
import random
import sys
import traceback

import gen_cases
from coding import (
    DECODE, NEGATIVE, POSITIVE, decode_dword, encode_dword, encode_symbol, scrambler_step,
    symbol_ones, SCRAMBLER_SEED,
)
from alavus_xbar_model import (
    ALIGN, ALIGN_WORD, EOF_SAS, EOF_SATA, OP_BURST, OP_DROP, OP_DUPLICATE, OP_INSERT,
    OP_LANE_DROP, OP_NOP, OP_SUBSTITUTE, OP_WAIT, SOF_SAS, SOF_SATA, Aligner, Arbiter, Entry,
    LinkEncoder, Pacer, ReceiveLane, SkewRing, TransmitLane, latency_bound, slot_gap,
    stream_word, worst_paced_latency,
)

DEPTH = 20


def frame(payload, sata=False):
    words = [stream_word(SOF_SATA if sata else SOF_SAS, True)]
    words += [stream_word(value) for value in payload]
    words.append(stream_word(EOF_SATA if sata else EOF_SAS, True))
    return words


# CODING
def test_code_tables():
    assert len(DECODE) == 2 * 256 + 2 * 12 - sum(
        1 for byte in range(256) for control in (False, True)
        if encode_symbol(byte, control, NEGATIVE) is not None
        and encode_symbol(byte, control, NEGATIVE)[0] == encode_symbol(byte, control, POSITIVE)[0])
    assert encode_symbol(0xBC, True, NEGATIVE)[0] == int("0101111100", 2)
    assert encode_symbol(0xBC, True, POSITIVE)[0] == int("1010000011", 2)
    assert encode_symbol(0x00, True, NEGATIVE) is None
    for symbol, entry in DECODE.items():
        assert symbol_ones(symbol) in (4, 5, 6)
        for running in entry["columns"]:
            assert encode_symbol(entry["byte"], entry["control"], running)[0] == symbol


def test_disparity_balance():
    generator = random.Random(1)
    running = NEGATIVE
    balance = -1
    bits = []
    for _ in range(4000):
        dword = generator.getrandbits(32)
        symbols, running = encode_dword(dword, False, running)
        for index in range(40):
            bit = (symbols >> index) & 1
            bits.append(bit)
            balance += 1 if bit else -1
            assert -3 <= balance <= 3
    longest = max(len(run) for run in "".join(map(str, bits)).replace("01", "0 1").replace("10", "1 0").split())
    assert longest <= 5


def test_decode_errors():
    symbols, running = encode_dword(0x12345678, False, NEGATIVE)
    assert decode_dword(symbols, NEGATIVE) == (0x12345678, False, False, False, running)
    wrong = encode_symbol(0x00, False, POSITIVE)[0]
    symbols = wrong | (encode_symbol(0x03, False, NEGATIVE)[0] << 10)
    symbols |= encode_symbol(0x03, False, NEGATIVE)[0] << 20 | encode_symbol(0x03, False, NEGATIVE)[0] << 30
    dword, primitive, code_error, disparity_error, _ = decode_dword(symbols, NEGATIVE)
    assert dword == 0x03030300 and disparity_error and not code_error
    positive = encode_symbol(0x20, False, NEGATIVE)[0]
    symbols = positive | positive << 10 | positive << 20 | positive << 30
    assert decode_dword(symbols, NEGATIVE)[3]
    invalid = next(symbol for symbol in range(1024) if symbol not in DECODE and symbol_ones(symbol) == 5)
    symbols, _ = encode_dword(0x7B4A4ABC, True, NEGATIVE)
    symbols = (symbols & ~(0x3FF << 10)) | (invalid << 10)
    dword, primitive, code_error, disparity_error, _ = decode_dword(symbols, NEGATIVE)
    assert dword == 0x7B4A00BC and primitive and code_error and not disparity_error


def test_primitive_without_control_character():
    symbols, _ = encode_dword(0x12345600, True, NEGATIVE)
    assert decode_dword(symbols, NEGATIVE)[:4] == (0x12345600, False, False, False)


def test_scrambler():
    first, state = scrambler_step(SCRAMBLER_SEED)
    second, _ = scrambler_step(state)
    assert (first, second) == (0xC2D2768D, 0x1F26B368)


# RECEIVE LANE
def test_alignment_and_descrambling():
    generator = random.Random(2)
    words = [ALIGN_WORD] * 3
    for _ in range(4):
        words += frame([generator.getrandbits(32) for _ in range(9)], sata=generator.random() < 0.5)
        words += [ALIGN_WORD] * 2
    for offset in range(4):
        far = LinkEncoder()
        symbols = [0x155] * offset
        for word in words:
            encoded = far.send(word)
            symbols += [(encoded >> (10 * index)) & 0x3FF for index in range(4)]
        lane = ReceiveLane()
        received = []
        for start in range(0, len(symbols) - 3, 4):
            value = sum(symbols[start + index] << (10 * index) for index in range(4))
            result = lane.push(value)
            if result is not None:
                received.append(result)
        assert received == words[:len(received)] and len(received) >= len(words) - 1, offset
        assert lane.code_errors == 0 and lane.disparity_errors == 0


def test_aligner_realigns():
    aligner = Aligner()
    comma = encode_symbol(0xBC, True, NEGATIVE)[0]
    filler = encode_symbol(0x4A, False, NEGATIVE)[0]
    word = comma << 20 | filler | filler << 10 | filler << 30
    assert aligner.push(word) is None
    assert aligner.push(word) == (filler | filler << 10) << 20 | comma | filler << 10
    assert aligner.push(comma | filler << 10 | filler << 20 | filler << 30) is not None
    assert aligner.offset == 0


def test_skew_ring():
    for delay in (1, 5, 255):
        ring = SkewRing(delay)
        out = [ring.push(index) for index in range(600)]
        assert out[:delay] == [None] * delay
        assert out[delay:] == list(range(600 - delay))
    ring = SkewRing(4)
    for index in range(10):
        ring.push(index)
    ring.set_delay(4)
    assert ring.push(10) == 6
    ring.set_delay(2)
    assert [ring.push(index) for index in range(20, 24)] == [None, None, 20, 21]


# TRANSMIT LANE
def test_pacing():
    for numerator, denominator, gaps in ((3, 10, {3, 4}), (3, 20, {6, 7}), (1, 1, {1})):
        pacer = Pacer(numerator, denominator)
        slots = [cycle for cycle in range(200) if pacer.step()]
        assert {b - a for a, b in zip(slots, slots[1:])} == gaps
        assert len([slot for slot in slots if slot < 10 * denominator]) == 10 * numerator
        assert max(gaps) == slot_gap(numerator, denominator)
    assert Pacer(3, 10).step() is False
    pacer = Pacer(1, 0)
    assert pacer.step() and pacer.step()


def test_elastic_marks():
    lane = TransmitLane(DEPTH, low=0, high=2)
    word = stream_word(0x11)
    assert lane.step(word, slot=True)[0] == word
    assert lane.step(None, slot=True)[0] == ALIGN_WORD and lane.align_inserted == 1
    for _ in range(3):
        lane.step(ALIGN_WORD)
    assert len(lane.fifo) == 2 and lane.align_deleted == 1
    lane = TransmitLane(DEPTH, low=2, high=8)
    lane.step(word)
    assert lane.step(None, slot=True)[0] == ALIGN_WORD
    lane.step(word)
    assert lane.step(None, slot=True)[0] == word


def test_elastic_marks_reset_value():
    lane = TransmitLane(DEPTH)
    for _ in range(6):
        lane.step(ALIGN_WORD)
    assert len(lane.fifo) == 4 and lane.align_deleted == 2
    assert lane.step(None, slot=True)[0] == ALIGN_WORD and lane.align_inserted == 0


def test_insert_run_between_frames():
    lane = TransmitLane(DEPTH)
    stream = frame(range(1, 7)) + [ALIGN_WORD] * 4
    triple = [Entry(0x02020202 + index, True, 1, OP_INSERT, run_end=index == 2) for index in range(3)]
    sent = []
    for index, word in enumerate(stream + [None] * 6):
        entry = triple[index - 1] if 1 <= index <= 3 else None
        result, _ = lane.step(word, entry, slot=True)
        sent.append(result)
    eof = sent.index(stream[7])
    assert sent[eof + 1:eof + 4] == [entry.word() for entry in triple]
    assert [word for word in sent if word not in [e.word() for e in triple]][:len(stream)] == stream


def test_insert_room_check():
    lane = TransmitLane(DEPTH)
    for index in range(DEPTH - 3):
        lane.step(stream_word(index))
    run = [Entry(index, False, 1, OP_INSERT, run_end=index == 2) for index in range(3)]
    for entry in run:
        lane.step(None, entry)
    assert lane.step(None, slot=True)[0] == stream_word(0)
    assert lane.step(None, slot=True)[0] == run[0].word()


def test_insert_run_ends_before_other_entry():
    lane = TransmitLane(DEPTH)
    run = [Entry(index, False, 1, OP_INSERT) for index in range(3)]
    for entry in run:
        lane.step(None, entry)
    assert lane.step(None, slot=True)[0] == ALIGN_WORD
    lane.step(None, Entry(0x4E4F5000, False, 1, OP_NOP))
    sent = [lane.step(None, slot=True)[0] for _ in range(5)]
    assert sent == [entry.word() for entry in run] + [ALIGN_WORD] * 2


def test_inserted_frame_longer_than_queue():
    lane = TransmitLane(DEPTH)
    inserted = [Entry(SOF_SAS, True, 1, OP_INSERT)]
    inserted += [Entry(0x10000000 + index, False, 1, OP_INSERT) for index in range(14)]
    inserted.append(Entry(EOF_SAS, True, 1, OP_INSERT, run_end=True))
    sent = []
    for index in range(80):
        entry = inserted[index // 2] if index % 2 == 0 and index // 2 < len(inserted) else None
        word = stream_word(0x5000 + index) if index % 5 == 0 else None
        sent.append(lane.step(word, entry, slot=index % 3 == 0)[0])
    start = sent.index(inserted[0].word())
    frame_words = [word for word in sent[start:] if word is not None and word != ALIGN_WORD]
    assert frame_words[:len(inserted)] == [entry.word() for entry in inserted]
    assert not lane.in_frame and not lane.inserted_frame


def test_cancel_discards_queued_entries():
    lane = TransmitLane(DEPTH)
    for word in frame(range(1, 7))[:4]:
        lane.step(word, slot=True)
    run = [Entry(0x11110000 + index, False, 1, OP_INSERT, run_end=index == 2) for index in range(3)]
    for entry in run:
        lane.step(None, entry, slot=True)
    assert lane.in_frame and len(lane.queue) == 3
    lane.cancel()
    assert not lane.queue
    lane.step(None, Entry(0x4E4F5000, False, 1, OP_LANE_DROP, argument=5))
    assert lane.step(None, slot=True)[1]


def test_cancel_during_run_holds_nothing():
    lane = TransmitLane(DEPTH)
    run = [Entry(0x22220000 + index, False, 1, OP_INSERT) for index in range(3)]
    run.append(Entry(SOF_SAS, True, 1, OP_INSERT, run_end=True))
    for entry in run:
        lane.step(None, entry)
    assert lane.step(None, slot=True)[0] == run[0].word()
    lane.cancel()
    sent = [lane.step(stream_word(0x33330000 + index), slot=True)[0] for index in range(4)]
    assert sent[:3] == [entry.word() for entry in run[1:]]
    assert not lane.inserted_frame and sent[3] == stream_word(0x33330000)


def test_substitute_anchored():
    lane = TransmitLane(DEPTH)
    entry = Entry(0xDEADBEEF, False, 1, OP_SUBSTITUTE, argument=0x8000 | 4)
    lane.step(None, entry)
    payload = list(range(100, 110))
    sent = [lane.step(word, slot=True)[0] for word in frame(payload)]
    assert sent[4] == stream_word(0xDEADBEEF)
    assert sent[1:4] + sent[5:11] == [stream_word(value) for value in payload[:3] + payload[4:]]


def test_anchored_count_zero_acts_as_one():
    lane = TransmitLane(DEPTH)
    lane.step(None, Entry(0xFEEDFACE, False, 1, OP_SUBSTITUTE, argument=0x8000))
    sent = [lane.step(word, slot=True)[0] for word in frame([7, 8, 9])]
    assert sent[1] == stream_word(0xFEEDFACE) and sent[2] == stream_word(8)


def test_lane_drop_register_holds_entries():
    lane = TransmitLane(DEPTH)
    lane.set_lane_drop(True)
    lane.step(None, Entry(0x5, False, 1, OP_INSERT, run_end=True))
    assert [lane.step(stream_word(cycle), slot=True) for cycle in range(3)] == [(None, True)] * 3
    assert lane.discarded == 3
    lane.set_lane_drop(False)
    assert lane.step(None, slot=True)[0] == stream_word(0x5)


def test_emptied_words_not_counted():
    lane = TransmitLane(DEPTH)
    for value in range(4):
        lane.step(stream_word(value))
    lane.step(None, Entry(0, False, 1, OP_LANE_DROP, argument=3))
    assert lane.discarded == 0 and not lane.fifo


def test_drop_and_duplicate():
    lane = TransmitLane(DEPTH)
    lane.step(None, Entry(0, False, 1, OP_DROP, argument=2))
    lane.step(None, Entry(0, False, 1, OP_DUPLICATE, argument=1))
    for value in range(10):
        lane.step(stream_word(value))
    sent = [lane.step(None, slot=True)[0] for _ in range(10)]
    assert sent == [stream_word(value) for value in (0, 1, 3, 4, 5, 5, 6, 7, 8, 9)]


def test_burst_and_lane_drop():
    for argument, gap in ((0, 320), (1, 107), (2, 960), (3, 320)):
        lane = TransmitLane(DEPTH)
        idle = []
        for cycle in range(6 * (107 + gap) + 10):
            entry = Entry(0, False, 1, OP_BURST, argument=argument) if cycle == 0 else None
            sent, elec_idle = lane.step(stream_word(cycle), entry, slot=True)
            idle.append(elec_idle)
            if not elec_idle and cycle < 6 * (107 + gap) - 1:
                assert sent == ALIGN_WORD
        assert idle[:107] == [False] * 107 and idle[107:107 + gap] == [True] * gap
        assert idle[6 * (107 + gap) - 1] and not idle[6 * (107 + gap)]
        assert lane.discarded == 6 * (107 + gap)
    lane = TransmitLane(DEPTH)
    drop = Entry(0, False, 1, OP_LANE_DROP, argument=5)
    results = [lane.step(stream_word(cycle), drop if cycle == 0 else None, slot=True) for cycle in range(8)]
    assert [idle for _, idle in results] == [True] * 5 + [False] * 3
    assert results[5][0] == stream_word(5) and lane.discarded == 5


def test_wait_and_nop():
    lane = TransmitLane(DEPTH)
    lane.step(None, Entry(0, False, 1, OP_WAIT, argument=10))
    lane.step(None, Entry(0, False, 1, OP_NOP))
    lane.step(None, Entry(0x5, False, 1, OP_INSERT, run_end=True))
    sent = [lane.step(None, slot=True)[0] for _ in range(14)]
    assert 10 <= sent.index(stream_word(0x5)) + 3 <= 12


def test_arbiter():
    arbiter = Arbiter(DEPTH)
    assert [arbiter.offer(DEPTH - 3, True) for _ in range(4)] == [True, True, True, False]
    assert arbiter.overflow == 1


def test_latency():
    assert worst_paced_latency(1, 1) == latency_bound(1, 1) == 15
    assert worst_paced_latency(3, 10) <= latency_bound(3, 10) == 19
    assert worst_paced_latency(3, 20) == latency_bound(3, 20) == 22
    assert latency_bound(3, 20, added_stages=2) == 24


def test_entry_format():
    entry = Entry(0x12345678, True, 0xA5, OP_DUPLICATE, True, False, 0x8004)
    assert Entry.unpack(entry.pack()).pack() == entry.pack()
    assert (entry.pack() >> 41) & 7 == OP_DUPLICATE and (entry.pack() >> 46) == 0x8004


def test_cases_current():
    for name, lines in (("encode_8b10b.memh", gen_cases.encode_lines()),
                        ("decode_8b10b.memh", gen_cases.decode_lines())):
        with open(os.path.join(gen_cases.CASES, name)) as handle:
            assert handle.read() == gen_cases.HEADER + "\n".join(lines) + "\n", name


def main():
    failures = 0
    tests = [(name, value) for name, value in globals().items() if name.startswith("test_")]
    for name, test in tests:
        try:
            test()
            print(f"pass {name}")
        except AssertionError:
            failures += 1
            print(f"FAIL {name}: {traceback.format_exc(limit=-1).strip().splitlines()[-3].strip()}")
    print(f"{len(tests) - failures} of {len(tests)} passed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
