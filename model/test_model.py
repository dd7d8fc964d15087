# ============================================================================
# test_model.py  Tests of the LZW model and case files
# ============================================================================

import os
import random
import sys
import tempfile

import pytest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import gen_cases
from lzw import (CLEAR, EOI, STREAMS, Beat, code_width, config_beat,
                 decode_stream, encode, lzw_codes, output_beats, pack_beats,
                 pack_codes, run_block)

# ----------------------------------------------------------------------------
# Textbook decoder
# ----------------------------------------------------------------------------

def textbook_decode(payload, lsb_first=False, early_change=True):
    """Plain dictionary decoder for valid code streams, up to EOI."""
    total = len(payload) * 8
    stream = int.from_bytes(payload, "little" if lsb_first else "big")
    position = 0

    def read(width):
        nonlocal position
        if position + width > total:
            raise EOFError("no EOI")
        if lsb_first:
            value = stream >> position
        else:
            value = stream >> (total - position - width)
        position += width
        return value & ((1 << width) - 1)

    dictionary = {code: bytes([code]) for code in range(256)}
    next_code = 258
    width = 9
    old = None
    out = bytearray()
    while True:
        code = read(width)
        if code == 257:
            return bytes(out)
        if code == 256:
            dictionary = {code: bytes([code]) for code in range(256)}
            next_code = 258
            width = 9
            old = None
            continue
        if old is None:
            entry = dictionary[code]
        else:
            if code in dictionary:
                entry = dictionary[code]
            elif code == next_code:
                entry = old + old[:1]
            else:
                raise ValueError("code %d with next code %d" % (code, next_code))
            if next_code < 4096:
                dictionary[next_code] = old + entry[:1]
                next_code += 1
                threshold = next_code + 1 if early_change else next_code
                if threshold >= (1 << width) and width < 12:
                    width += 1
        out += entry
        old = entry


# ----------------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------------

CONFIGS = [(lsb, early) for lsb in (False, True) for early in (True, False)]


def one_job(payload, lsb_first=False, early_change=True, **options):
    beats = pack_beats(0, payload, **options)
    jobs = decode_stream(beats, lsb_first, early_change)
    assert len(jobs) == 1
    return jobs[0]


def packet(codes, lsb_first=False, early_change=True, dest=0):
    return pack_beats(dest, pack_codes(codes, lsb_first, early_change))


def sample_data():
    rng = random.Random(11)
    source = gen_cases.Sources(rng)
    return {
        "empty":    b"",
        "single":   b"\x42",
        "random":   source.random(3000),
        "full":     source.random(5200),
        "run":      source.run(6000, 0x00),
        "abab":     source.pattern(4000, b"ab"),
        "text":     source.text(3000),
        "strip":    source.strip(3000),
        "halftone": source.halftone(3000),
        "roots":    source.roots(2000),
        "page":     source.page(4000),
    }


SAMPLES = sample_data()

# ----------------------------------------------------------------------------
# Widths and known answers
# ----------------------------------------------------------------------------

@pytest.mark.parametrize("entry, early_change, width", [
    (258, True, 9), (510, True, 9), (511, True, 10), (1022, True, 10),
    (1023, True, 11), (2046, True, 11), (2047, True, 12), (4096, True, 12),
    (258, False, 9), (511, False, 9), (512, False, 10), (1023, False, 10),
    (1024, False, 11), (2047, False, 11), (2048, False, 12), (4096, False, 12),
])
def test_code_width(entry, early_change, width):
    assert code_width(entry, early_change) == width


def test_tiff_example():
    data = bytes([7, 7, 7, 8, 8, 7, 7, 6, 6])
    codes = lzw_codes(data)
    assert codes == [256, 7, 258, 8, 8, 258, 6, 6, 257]
    assert pack_codes(codes).hex() == "8001e0408044080c068080"
    assert pack_codes(codes, True).hex() == "000f08448040a001030101"
    assert one_job(pack_codes(codes)).data == data
    assert textbook_decode(pack_codes(codes, True), True) == data


def test_tiff_clear_and_full_table():
    data = SAMPLES["full"]
    tiff = lzw_codes(data)
    assert tiff.count(CLEAR) == 2
    # The encoder clears with 4094 entries. The decoder runs one behind.
    assert gen_cases.decoder_entry(tiff[:tiff.index(CLEAR, 1)]) == 4093

    never = lzw_codes(data, clear_at=None)
    assert never.count(CLEAR) == 1
    assert gen_cases.decoder_entry(never) == 4096


# ----------------------------------------------------------------------------
# Round trips
# ----------------------------------------------------------------------------

@pytest.mark.parametrize("lsb_first, early_change", CONFIGS)
@pytest.mark.parametrize("name", sorted(SAMPLES))
def test_round_trip(name, lsb_first, early_change):
    data = SAMPLES[name]
    for leading_clear, clear_at in ((True, 4094), (False, None)):
        payload = encode(data, lsb_first, early_change, leading_clear, clear_at)
        job = one_job(payload, lsb_first, early_change)
        assert not job.error
        assert job.data == data
        assert textbook_decode(payload, lsb_first, early_change) == data


def test_random_streams():
    rng = random.Random(12)
    source = gen_cases.Sources(rng)
    makers = (source.random, source.text, source.strip, source.halftone,
              lambda size: source.run(size, rng.randrange(256)),
              lambda size: source.pattern(size, rng.randbytes(rng.randrange(1, 5))))
    for _ in range(150):
        data = b"".join(rng.choice(makers)(rng.randrange(0, 1500))
                        for _ in range(rng.randrange(1, 4)))
        lsb_first, early_change = rng.choice(CONFIGS)
        clear_at = rng.choice((4094, None, rng.randrange(300, 4094)))
        payload = encode(data, lsb_first, early_change, rng.random() < 0.5, clear_at)
        keeps = [rng.randrange(256) for _ in range(len(payload) + 1)]
        job = one_job(payload, lsb_first, early_change, keeps=keeps,
                      filler=lambda: rng.randrange(256))
        assert not job.error and job.data == data
        assert textbook_decode(payload, lsb_first, early_change) == data


def test_corrupted_stream_differs():
    data = SAMPLES["text"]
    payload = bytearray(encode(data))
    payload[len(payload) // 2] ^= 0x10
    job = one_job(bytes(payload))
    assert job.error or job.data != data


# ----------------------------------------------------------------------------
# Error rules
# ----------------------------------------------------------------------------

def test_e1_code_above_next_entry():
    assert decode_stream(packet([CLEAR, 65, 66, 259, EOI])) == [
        (b"ABBB", False, None, (False, True))]
    job, = decode_stream(packet([CLEAR, 65, 66, 260, 67, EOI]))
    assert job.error and job.cause == "E1" and job.data == b"AB"


def test_e1_e2_first_code():
    job, = decode_stream(packet([CLEAR, 258, EOI]))
    assert job.error and job.data == b""
    job, = decode_stream(packet([CLEAR, 65, 66, CLEAR, 300, 67, EOI]))
    assert job.error and job.cause == "E2" and job.data == b"AB"
    job, = decode_stream(packet([CLEAR, 65, 66, CLEAR, 255, EOI]))
    assert not job.error and job.data == b"AB\xff"


def test_e2_job_start_without_clear():
    job, = decode_stream(packet([300, EOI]))
    assert job.error and job.cause == "E2" and job.data == b""
    job, = decode_stream(packet([65, 66, 258, EOI]))
    assert not job.error and job.data == b"ABAB"


def test_e3_tlast_before_eoi():
    job, = decode_stream(packet([CLEAR, 65, 66]))
    assert job.error and job.cause == "E3" and job.data == b"AB"
    job, = decode_stream(packet([CLEAR, 65, 66, EOI]))
    assert not job.error and job.data == b"AB"


def test_e3_reads_every_whole_code():
    # Whole codes left before TLAST are decoded, so 13 bits of zero padding
    # are read as code 0 and 4 bits are left.
    payload = pack_codes([CLEAR, 65, 66]) + b"\x00"
    job, = decode_stream(pack_beats(0, payload))
    assert job.error and job.data == b"AB\x00"


def test_empty_tlast_beat_is_a_job():
    jobs = decode_stream([Beat(0, 0, 0, True, False)] + packet([CLEAR, 65, EOI]))
    assert [(job.data, job.error) for job in jobs] == [(b"", True), (b"A", False)]


# ----------------------------------------------------------------------------
# Drop rules
# ----------------------------------------------------------------------------

def junk_beats(count, last=True):
    beats = [Beat(0, 0x0041424344454647, 0xFF, False, False) for _ in range(count)]
    beats[-1] = beats[-1]._replace(last=last)
    return beats


def test_drop_after_error():
    failed = packet([CLEAR, 65, 300])
    failed[-1] = failed[-1]._replace(last=False)
    beats = failed + junk_beats(3) + packet([CLEAR, 67, EOI])
    jobs = decode_stream(beats)
    assert [(job.data, job.error) for job in jobs] == [(b"A", True), (b"C", False)]


def test_no_drop_after_error_in_tlast_beat():
    beats = packet([CLEAR, 65, 300]) + packet([CLEAR, 67, EOI])
    jobs = decode_stream(beats)
    assert [(job.data, job.error) for job in jobs] == [(b"A", True), (b"C", False)]


def test_no_drop_after_e3():
    beats = packet([CLEAR, 65]) + packet([CLEAR, 67, EOI])
    jobs = decode_stream(beats)
    assert [(job.data, job.error) for job in jobs] == [(b"A", True), (b"C", False)]


def test_eoi_before_tlast():
    head = packet([CLEAR, 65, EOI, 66, 67])
    head[-1] = head[-1]._replace(last=False)
    beats = head + junk_beats(2) + packet([CLEAR, 68, EOI])
    jobs = decode_stream(beats)
    assert [(job.data, job.error) for job in jobs] == [(b"A", False), (b"D", False)]


def test_rest_of_eoi_beat_dropped():
    # Codes after EOI in the TLAST beat would decode if carried over.
    beats = packet([CLEAR, 65, EOI, 66, 67, 68, EOI]) + packet([CLEAR, 69, EOI])
    jobs = decode_stream(beats)
    assert [(job.data, job.error) for job in jobs] == [(b"A", False), (b"E", False)]


def test_empty_tlast_beat_after_eoi():
    head = packet([CLEAR, 65, EOI])
    head[-1] = head[-1]._replace(last=False)
    beats = head + [Beat(0, 0, 0, True, False)] + packet([CLEAR, 66, EOI])
    jobs = decode_stream(beats)
    assert [(job.data, job.error) for job in jobs] == [(b"A", False), (b"B", False)]


def test_null_bytes_skipped():
    payload = encode(b"null lanes may stand anywhere in a beat" * 4)
    keeps = [0x00, 0x81, 0xFF, 0x18, 0x00, 0xF0, 0x0F, 0x55, 0xAA] * 20
    job = one_job(payload, keeps=keeps, filler=lambda: 0x5A)
    assert not job.error
    assert job.data == b"null lanes may stand anywhere in a beat" * 4


def test_tdest_above_streams_discarded():
    beats = (packet([CLEAR, 65, 300], dest=STREAMS) + [config_beat(STREAMS, True, False)]
             + packet([CLEAR, 66, EOI], dest=STREAMS) + packet([CLEAR, 67, EOI], dest=0))
    results = run_block(beats)
    assert sorted(results) == list(range(STREAMS))
    assert [job.data for job in results[0]] == [b"C"]
    assert all(not results[dest] for dest in range(1, STREAMS))


# ----------------------------------------------------------------------------
# Configuration beats
# ----------------------------------------------------------------------------

def test_config_applies_at_next_job():
    first = pack_beats(0, pack_codes([CLEAR] + [65] * 20 + [EOI]))
    assert len(first) > 2
    first.insert(1, config_beat(0, True, False))
    second = packet([CLEAR, 70, EOI], True, False)
    jobs = decode_stream(first + second)
    assert jobs[0].config == (False, True) and jobs[0].data == b"A" * 20
    assert jobs[1].config == (True, False) and jobs[1].data == b"F"


def test_last_of_several_configs_holds():
    beats = [config_beat(0, True, True), config_beat(0, False, False),
             config_beat(0, True, False)] + packet([CLEAR, 70, EOI], True, False)
    job, = decode_stream(beats)
    assert job.config == (True, False) and job.data == b"F" and not job.error


def test_config_during_drop():
    failed = packet([CLEAR, 65, 300])
    failed[-1] = failed[-1]._replace(last=False)
    beats = (failed + [config_beat(0, True, True)] + junk_beats(2)
             + packet([CLEAR, 71, EOI], True, True))
    jobs = decode_stream(beats)
    assert [(job.data, job.error, job.config) for job in jobs] == [
        (b"A", True, (False, True)), (b"G", False, (True, True))]


def test_config_tlast_keep_and_reserved_ignored():
    body = pack_beats(0, pack_codes([CLEAR] + [66] * 20 + [EOI]))
    body.insert(1, config_beat(0, True, False, reserved=(1 << 62) - 1, keep=0x00, last=True))
    job, = decode_stream(body)
    assert job.data == b"B" * 20 and not job.error
    job, = decode_stream([config_beat(0, False, True, reserved=(1 << 62) - 1)]
                         + packet([CLEAR, 66, EOI]))
    assert job.config == (False, True) and job.data == b"B"


# ----------------------------------------------------------------------------
# Output packets
# ----------------------------------------------------------------------------

@pytest.mark.parametrize("size, keeps", [
    (0, [0x00]), (1, [0x01]), (7, [0x7F]), (8, [0xFF]), (9, [0xFF, 0x01]),
    (16, [0xFF, 0xFF]), (17, [0xFF, 0xFF, 0x01]),
])
def test_output_beats(size, keeps):
    data = bytes(range(1, size + 1))
    beats = output_beats(3, data)
    assert [beat.keep for beat in beats] == keeps
    assert [beat.last for beat in beats] == [False] * (len(keeps) - 1) + [True]
    joined = b"".join(beat.data.to_bytes(8, "little")[:bin(beat.keep).count("1")]
                      for beat in beats)
    assert joined == data
    assert all(beat.data >> (8 * bin(beat.keep).count("1")) == 0 for beat in beats)


# ----------------------------------------------------------------------------
# Case files
# ----------------------------------------------------------------------------

CASE_NAMES = [maker.__name__ for maker in gen_cases.CASES]


def per_stream(items, key):
    streams = {}
    for item in items:
        streams.setdefault(key(item), []).append(item)
    return streams


@pytest.mark.parametrize("name", CASE_NAMES)
def test_case_files(name):
    inputs, outputs, jobs = gen_cases.read_case(name)
    assert inputs and outputs and jobs
    assert max(len(inputs), len(outputs), len(jobs)) < gen_cases.MAX_WORDS

    results, model_outputs, model_jobs = gen_cases.expected_words(inputs)
    assert per_stream(outputs, lambda beat: beat.dest) == \
        per_stream(model_outputs, lambda beat: beat.dest)
    assert per_stream(jobs, lambda job: job[0]) == per_stream(model_jobs, lambda job: job[0])

    # packet shape
    for beat in outputs:
        if not beat.last:
            assert beat.keep == 0xFF
        else:
            assert beat.keep & (beat.keep + 1) == 0
        assert beat.data >> (8 * bin(beat.keep).count("1")) == 0

    # textbook decoder on every job without error
    for dest, stream_beats in per_stream(inputs, lambda beat: beat.dest).items():
        if dest >= STREAMS:
            continue
        packets = input_packets(stream_beats)
        assert len(packets) == len(results[dest])
        for (setting, payload), job in zip(packets, results[dest]):
            if not job.error:
                assert textbook_decode(payload, *setting) == job.data


def input_packets(beats):
    """Setting and kept bytes of each packet, walked apart from the model."""
    packets = []
    setting = (False, True)
    current = None
    for beat in beats:
        if beat.user:
            setting = (bool(beat.data & 1), bool(beat.data & 2))
            continue
        if current is None:
            current = (setting, bytearray())
        for lane in range(8):
            if (beat.keep >> lane) & 1:
                current[1].append((beat.data >> (8 * lane)) & 0xFF)
        if beat.last:
            packets.append((current[0], bytes(current[1])))
            current = None
    return packets


def test_cases_up_to_date():
    with tempfile.TemporaryDirectory() as directory:
        gen_cases.main(["gen_cases.py", directory])
        for name in CASE_NAMES:
            for suffix in ("in", "out", "jobs"):
                file_name = "%s.%s.hex" % (name, suffix)
                with open(os.path.join(directory, file_name)) as fresh, \
                        open(os.path.join(gen_cases.CASES_DIR, file_name)) as stored:
                    assert fresh.read() == stored.read(), file_name
