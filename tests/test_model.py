# Reference model tests

import pathlib
import random
import sys

import pytest

REPOSITORY = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(REPOSITORY / "model"))

import brume_model as model
import make_cases

CASE_DIRECTORY = REPOSITORY / "tests" / "cases"


def unhex(text):
    return bytes.fromhex("".join(text.split()))


# FIPS-197 "Advanced Encryption Standard (AES)", section 5.1.1
def test_sbox_example():
    assert model.SBOX[0x00] == 0x63
    assert model.SBOX[0x53] == 0xED
    assert sorted(model.SBOX) == list(range(256))


# FIPS-197 "Advanced Encryption Standard (AES)", Appendix C.3
def test_aes256_fips197():
    key = unhex("000102030405060708090a0b0c0d0e0f101112131415161718191a1b1c1d1e1f")
    plaintext = unhex("00112233445566778899aabbccddeeff")
    assert model.aes_encrypt(key, plaintext).hex() == "8ea2b7ca516745bfeafc49904b496089"


# "The Galois/Counter Mode of Operation (GCM)", McGrew and Viega, revised 2005, Appendix B
KEY_ZERO = "00" * 32
KEY_FEFF = ("feffe9928665731c6d6a8f9467308308"
            "feffe9928665731c6d6a8f9467308308")
PLAINTEXT_15 = ("d9313225f88406e5a55909c5aff5269a"
                "86a7a9531534f7da2e4c303d8a318a72"
                "1c3c0c95956809532fcf0e2449a6b525"
                "b16aedf5aa0de657ba637b391aafd255")
CIPHERTEXT_15 = ("522dc1f099567d07f47f37a32a84427d"
                 "643a8cdcbfe5c0c97598a2bd2555d1aa"
                 "8cb08e48590dbb3da7b08b1056828838"
                 "c5f61e6393ba7a0abcc9f662898015ad")
GCM_VECTORS = [
    ("test case 13", KEY_ZERO, "000000000000000000000000", "", "", "",
     "530f8afbc74536b9a963b4f1c4cb738b"),
    ("test case 14", KEY_ZERO, "000000000000000000000000",
     "00000000000000000000000000000000", "",
     "cea7403d4d606b6e074ec5d3baf39d18",
     "d0d1c8a799996bf0265b98b5d48ab919"),
    ("test case 15", KEY_FEFF, "cafebabefacedbaddecaf888", PLAINTEXT_15, "",
     CIPHERTEXT_15,
     "b094dac5d93471bdec1a502270e3cc6c"),
    ("test case 16", KEY_FEFF, "cafebabefacedbaddecaf888", PLAINTEXT_15[:120],
     "feedfacedeadbeeffeedfacedeadbeefabaddad2",
     CIPHERTEXT_15[:120],
     "76fc6ece0f4e1768cddf8853bb2d551b"),
]


@pytest.mark.parametrize("title, key, iv, plaintext, aad, ciphertext, tag", GCM_VECTORS,
                         ids=[vector[0] for vector in GCM_VECTORS])
def test_gcm_known_answers(title, key, iv, plaintext, aad, ciphertext, tag):
    j0 = model.block_to_int(unhex(iv + "00000001"))
    result, result_tag = model.gcm_encrypt(unhex(key), j0, unhex(plaintext), unhex(aad))
    assert result.hex() == ciphertext
    assert result_tag.hex() == tag

    # Decrypt and reject a changed tag
    assert model.gcm_decrypt(unhex(key), j0, result, unhex(aad), result_tag) == unhex(plaintext)
    changed = bytes([result_tag[0] ^ 0x80]) + result_tag[1:]
    assert model.gcm_decrypt(unhex(key), j0, result, unhex(aad), changed) is None


# "The Galois/Counter Mode of Operation (GCM)", McGrew and Viega, revised 2005, Appendix B
@pytest.mark.parametrize("key, subkey", [
    (KEY_ZERO, "dc95c078a2408989ad48a21492842087"),
    (KEY_FEFF, "acbef20579b4b8ebce889bac8732dad7"),
], ids=["test case 13", "test case 15"])
def test_hash_subkey(key, subkey):
    assert model.int_to_block(model.hash_subkey(unhex(key))).hex() == subkey


def test_field_identity_and_symmetry():
    rng = random.Random(11)
    one = 1 << 127
    for _ in range(20):
        x = rng.getrandbits(128)
        y = rng.getrandbits(128)
        z = rng.getrandbits(128)
        assert model.gf_multiply(x, one) == x
        assert model.gf_multiply(x, y) == model.gf_multiply(y, x)
        assert model.gf_multiply(x, y ^ z) == model.gf_multiply(x, y) ^ model.gf_multiply(x, z)


def test_inc32_wrap():
    upper = 0x0123456789ABCDEFFEDCBA98 << 32
    assert model.inc32(upper | 0xFFFFFFFF) == upper
    assert model.inc32(upper | 0x0000FFFF) == upper | 0x00010000
    assert model.inc32(model.BLOCK_MASK) == model.BLOCK_MASK ^ 0xFFFFFFFF


def test_gctr_across_wrap():
    key = bytes(range(32))
    upper = 0xCAFEBABEFACEDBADDECAF888 << 32
    data = bytes(48)
    keystream = model.gctr(key, upper | 0xFFFFFFFE, data)
    expected = b"".join(model.aes_encrypt(key, model.int_to_block(upper | low))
                        for low in (0xFFFFFFFE, 0xFFFFFFFF, 0x00000000))
    assert keystream == expected


def random_segment(rng, count, key=None):
    key = key if key is not None else rng.getrandbits(256).to_bytes(32, "big")
    j0 = rng.getrandbits(128)
    addresses = [rng.getrandbits(32) for _ in range(count)]
    frames = [rng.getrandbits(512).to_bytes(64, "big") for _ in range(count)]
    return key, j0, addresses, frames, model.build_segment(key, j0, addresses, frames)


@pytest.mark.parametrize("count", [1, 4, 5, 128])
def test_segment_round_trip(count):
    rng = random.Random(count)
    key, j0, addresses, frames, words = random_segment(rng, count)

    # Check the layout
    assert len(words) == model.segment_words(count)
    assert words[0:4] == [count, 0, 0, 0]
    assert model.words_to_bytes(words[4:8]) == model.int_to_block(j0)
    assert words[8:8 + count] == addresses
    assert all(word == 0 for word in words[8 + count:model.header_words(count)])

    # Decrypt and verify
    result = model.check_segment(key, words)
    assert result.outcome == model.TAG_PASS
    assert result.length == len(words)
    expected = [(addresses[beat // 4], model.block_to_int(frames[beat // 4][16 * (beat % 4):16 * (beat % 4) + 16]))
                for beat in range(4 * count)]
    assert result.beats == expected


def test_full_segment_size():
    assert model.header_words(128) == 136
    assert model.segment_words(128) == 136 + 2048 + 4


def flip(words, index, bit):
    changed = list(words)
    changed[index] ^= 1 << bit
    return changed


@pytest.mark.parametrize("where", ["tag", "ciphertext", "address", "j0", "padding"])
def test_tag_failure(where):
    rng = random.Random(21)
    count = 5
    key, _, _, _, words = random_segment(rng, count)
    index = {
        "tag": len(words) - 1,
        "ciphertext": model.header_words(count) + 17,
        "address": 8 + 3,
        "j0": 6,
        "padding": 8 + count,
    }[where]
    result = model.check_segment(key, flip(words, index, 0))
    assert result.outcome == model.TAG_FAIL
    assert result.beats == []


def test_wrong_key_fails():
    rng = random.Random(22)
    key, _, _, _, words = random_segment(rng, 2)
    other = bytes([key[0] ^ 1]) + key[1:]
    assert model.check_segment(other, words).outcome == model.TAG_FAIL


@pytest.mark.parametrize("word, value", [
    (0, 0),
    (0, 129),
    (0, 0xFFFF),
    (0, (1 << 16) | 4),
    (0, (1 << 31) | 4),
    (1, 4),
    (2, 1),
    (3, 1 << 31),
], ids=["N 0", "N 129", "N ffff", "bit 16", "bit 31", "word 1", "word 2", "word 3"])
def test_illegal_header(word, value):
    rng = random.Random(23)
    key, _, _, _, words = random_segment(rng, 4)
    changed = list(words)
    changed[word] = value
    result = model.check_segment(key, changed)
    assert result.outcome == model.ILLEGAL_HEADER
    assert result.beats == []


def test_largest_count_is_legal():
    assert model.header_is_legal([128, 0, 0, 0])
    assert model.header_is_legal([1, 0, 0, 0])


def test_stream_stops_at_rollback():
    rng = random.Random(24)
    key, _, _, _, first = random_segment(rng, 2)
    _, _, _, _, second = random_segment(rng, 1, key)
    _, _, _, _, third = random_segment(rng, 3, key)
    stream = first + flip(second, len(second) - 1, 5) + third
    results = model.run_stream(key, stream)
    assert [result.outcome for result in results] == [model.TAG_PASS, model.TAG_FAIL]
    assert results[1].start == len(first)
    assert model.frame_beats(results) == results[0].beats

    # Check that the third segment passes on its own
    assert model.check_segment(key, stream, len(first) + len(second)).outcome == model.TAG_PASS


def test_truncated_stream_is_an_error():
    rng = random.Random(25)
    key, _, _, _, words = random_segment(rng, 2)
    with pytest.raises(ValueError):
        model.run_stream(key, words[:-1])


def read_lines(path, digits):
    lines = path.read_text().splitlines()
    assert lines, f"{path.name} is empty"
    for number, line in enumerate(lines, 1):
        assert len(line) == digits, f"{path.name} line {number} has {len(line)} digits"
    return [int(line, 16) for line in lines]


def read_case(name):
    key = read_lines(CASE_DIRECTORY / f"{name}.key.hex", 64)
    stream = read_lines(CASE_DIRECTORY / f"{name}.stream.hex", 8)
    table = read_lines(CASE_DIRECTORY / f"{name}.segments.hex", 32)
    beats = read_lines(CASE_DIRECTORY / f"{name}.frames.hex", 40)
    assert len(key) == 1
    segments = [((entry >> 96) & 0xFFFFFFFF, (entry >> 64) & 0xFFFFFFFF,
                 (entry >> 32) & 0xFFFFFFFF, entry & 0xFFFFFFFF) for entry in table]
    frames = [(beat >> 128, beat & model.BLOCK_MASK) for beat in beats]
    return key[0].to_bytes(32, "big"), stream, segments, frames


CASE_NAMES = [case[0] for case in make_cases.CASES]


@pytest.mark.parametrize("name", CASE_NAMES)
def test_case_files_agree_with_model(name):
    key, stream, segments, frames = read_case(name)

    # Check that the segments tile the stream
    position = 0
    for start, length, count, outcome in segments:
        assert start == position
        assert stream[start] & 0xFFFF == count
        assert model.check_segment(key, stream[start:start + length]).outcome == outcome
        position += length
    assert position == len(stream)

    # Check the beats against a run of the whole stream
    results = model.run_stream(key, stream)
    assert model.frame_beats(results) == frames
    passing = 0
    for start, length, count, outcome in segments:
        if outcome != model.TAG_PASS:
            break
        passing += 4 * count
    assert len(frames) == passing


EXPECTED_COUNTS = {
    "workload": [128] * 6,
    "mixed": [1, 2, 3, 4, 5, 7, 9, 13, 31, 64, 127, 128],
    "small": [1] * 8,
    "tagfail": [8, 8, 8, 8],
    "cipherfail": [4, 4],
    "badheader": [4, 129, 4],
    "reserved": [4, 4],
    "aadfail": [4, 4],
}
EXPECTED_OUTCOMES = {
    "workload": [1] * 6,
    "mixed": [1] * 12,
    "small": [1] * 8,
    "tagfail": [1, 0, 1, 1],
    "cipherfail": [1, 0],
    "badheader": [1, 2, 1],
    "reserved": [1, 2],
    "aadfail": [1, 0],
}


@pytest.mark.parametrize("name", CASE_NAMES)
def test_case_contents(name):
    _, stream, segments, _ = read_case(name)
    assert [segment[2] for segment in segments] == EXPECTED_COUNTS[name]
    assert [segment[3] for segment in segments] == EXPECTED_OUTCOMES[name]


def test_workload_counter_wraps():
    _, stream, segments, _ = read_case("workload")
    counters = [stream[start + 7] for start, _, _, _ in segments]
    assert 0xFFFFFF00 in counters
    assert len(set(stream[start + 4] for start, _, _, _ in segments)) == len(segments)


def test_reserved_case_sets_word_2():
    _, stream, segments, _ = read_case("reserved")
    start = segments[1][0]
    assert stream[start] == 4
    assert stream[start + 2] != 0
    assert stream[start + 1] == 0
    assert stream[start + 3] == 0


def test_generator_reproduces_case_files(tmp_path):
    make_cases.main([str(tmp_path)])
    for path in sorted(CASE_DIRECTORY.glob("*.hex")):
        assert (tmp_path / path.name).read_bytes() == path.read_bytes(), path.name
    assert sorted(path.name for path in tmp_path.glob("*.hex")) == \
        sorted(path.name for path in CASE_DIRECTORY.glob("*.hex"))
