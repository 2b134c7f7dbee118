# Brume-CFG reference model

import dataclasses
import functools


# AES S-box
def _build_sbox():
    exponents = []
    logarithms = [0] * 256
    value = 1
    for power in range(255):
        exponents.append(value)
        logarithms[value] = power
        doubled = ((value << 1) ^ (0x1B if value & 0x80 else 0)) & 0xFF
        value = doubled ^ value

    table = []
    for byte in range(256):
        inverse = exponents[(255 - logarithms[byte]) % 255] if byte else 0
        affine = inverse
        for shift in range(1, 5):
            affine ^= ((inverse << shift) | (inverse >> (8 - shift))) & 0xFF
        table.append(affine ^ 0x63)
    return table


SBOX = _build_sbox()
ROUND_CONSTANTS = [0x01, 0x02, 0x04, 0x08, 0x10, 0x20, 0x40]
AES_ROUNDS = 14


def _xtime(byte):
    return ((byte << 1) ^ (0x1B if byte & 0x80 else 0)) & 0xFF


@functools.lru_cache(maxsize=16)
def expand_key(key):
    if len(key) != 32:
        raise ValueError("AES-256 needs a 32-byte key")

    # Expand to 60 words
    words = [list(key[4 * i:4 * i + 4]) for i in range(8)]
    for i in range(8, 4 * (AES_ROUNDS + 1)):
        temp = list(words[i - 1])
        if i % 8 == 0:
            temp = temp[1:] + temp[:1]
            temp = [SBOX[byte] for byte in temp]
            temp[0] ^= ROUND_CONSTANTS[i // 8 - 1]
        elif i % 8 == 4:
            temp = [SBOX[byte] for byte in temp]
        words.append([a ^ b for a, b in zip(words[i - 8], temp)])

    # Group into round keys
    round_keys = []
    for round_index in range(AES_ROUNDS + 1):
        round_key = []
        for word in words[4 * round_index:4 * round_index + 4]:
            round_key.extend(word)
        round_keys.append(tuple(round_key))
    return tuple(round_keys)


def aes_encrypt(key, block):
    if len(block) != 16:
        raise ValueError("AES needs a 16-byte block")
    round_keys = expand_key(bytes(key))

    # State byte r + 4c is row r of column c
    state = [a ^ b for a, b in zip(block, round_keys[0])]
    for round_index in range(1, AES_ROUNDS + 1):

        # Substitute and shift rows
        state = [SBOX[state[(index + 4 * (index % 4)) % 16]] for index in range(16)]

        # Mix columns
        if round_index != AES_ROUNDS:
            mixed = []
            for column in range(4):
                a0, a1, a2, a3 = state[4 * column:4 * column + 4]
                total = a0 ^ a1 ^ a2 ^ a3
                mixed.append(a0 ^ total ^ _xtime(a0 ^ a1))
                mixed.append(a1 ^ total ^ _xtime(a1 ^ a2))
                mixed.append(a2 ^ total ^ _xtime(a2 ^ a3))
                mixed.append(a3 ^ total ^ _xtime(a3 ^ a0))
            state = mixed

        # Add round key
        state = [a ^ b for a, b in zip(state, round_keys[round_index])]
    return bytes(state)


# GCM field and counter
GCM_REDUCTION = 0xE1 << 120
BLOCK_MASK = (1 << 128) - 1


def block_to_int(block):
    return int.from_bytes(block, "big")


def int_to_block(value):
    return value.to_bytes(16, "big")


def gf_multiply(x, y):
    # Bit 127 of the integer is the first bit of the block (x^0 in GCM)
    product = 0
    v = y
    for bit in range(127, -1, -1):
        if (x >> bit) & 1:
            product ^= v
        v = (v >> 1) ^ GCM_REDUCTION if v & 1 else v >> 1
    return product


def ghash(h, data):
    if len(data) % 16:
        raise ValueError("GHASH input must be whole blocks")
    accumulator = 0
    for offset in range(0, len(data), 16):
        accumulator = gf_multiply(accumulator ^ block_to_int(data[offset:offset + 16]), h)
    return accumulator


def inc32(block):
    return (block & ~0xFFFFFFFF & BLOCK_MASK) | ((block + 1) & 0xFFFFFFFF)


def gctr(key, initial_counter, data):
    output = bytearray()
    counter = initial_counter
    for offset in range(0, len(data), 16):
        chunk = data[offset:offset + 16]
        keystream = aes_encrypt(key, int_to_block(counter))
        output.extend(a ^ b for a, b in zip(chunk, keystream))
        counter = inc32(counter)
    return bytes(output)


def _pad(data):
    return data + bytes(-len(data) % 16)


def hash_subkey(key):
    return block_to_int(aes_encrypt(key, bytes(16)))


def gcm_tag(key, j0, aad, ciphertext):
    lengths = (8 * len(aad)).to_bytes(8, "big") + (8 * len(ciphertext)).to_bytes(8, "big")
    digest = ghash(hash_subkey(key), _pad(aad) + _pad(ciphertext) + lengths)
    return int_to_block(digest ^ block_to_int(aes_encrypt(key, int_to_block(j0))))


def gcm_encrypt(key, j0, plaintext, aad):
    ciphertext = gctr(key, inc32(j0), plaintext)
    return ciphertext, gcm_tag(key, j0, aad, ciphertext)


def gcm_decrypt(key, j0, ciphertext, aad, tag):
    if gcm_tag(key, j0, aad, ciphertext) != bytes(tag):
        return None
    return gctr(key, inc32(j0), ciphertext)


# Segment format
FRAME_BLOCKS = 4
FRAME_BYTES = 16 * FRAME_BLOCKS
MAX_FRAMES = 128

TAG_FAIL = 0
TAG_PASS = 1
ILLEGAL_HEADER = 2


def words_to_bytes(words):
    return b"".join(word.to_bytes(4, "big") for word in words)


def bytes_to_words(data):
    return [int.from_bytes(data[offset:offset + 4], "big") for offset in range(0, len(data), 4)]


def address_blocks(count):
    return (count + 3) // 4


def header_words(count):
    return 4 * (2 + address_blocks(count))


def segment_words(count):
    return header_words(count) + 16 * count + 4


def header_is_legal(block0_words):
    count = block0_words[0] & 0xFFFF
    reserved = (block0_words[0] >> 16) | block0_words[1] | block0_words[2] | block0_words[3]
    return 1 <= count <= MAX_FRAMES and reserved == 0


def build_header(j0, addresses):
    count = len(addresses)
    if not 1 <= count <= MAX_FRAMES:
        raise ValueError(f"frame count {count} out of range")
    entries = list(addresses) + [0] * (4 * address_blocks(count) - count)
    return [count, 0, 0, 0] + bytes_to_words(int_to_block(j0)) + entries


def build_segment(key, j0, addresses, frames):
    if len(frames) != len(addresses):
        raise ValueError("one frame is needed for each address")
    if any(len(frame) != FRAME_BYTES for frame in frames):
        raise ValueError(f"a frame is {FRAME_BYTES} bytes")
    header = build_header(j0, addresses)
    ciphertext, tag = gcm_encrypt(key, j0, b"".join(frames), words_to_bytes(header))
    return header + bytes_to_words(ciphertext) + bytes_to_words(tag)


@dataclasses.dataclass
class SegmentResult:
    start: int
    length: int
    count: int
    outcome: int
    beats: list


def check_segment(key, words, start=0):
    # Stop at block 0 when it is illegal, as the block does
    block0 = words[start:start + 4]
    if len(block0) != 4:
        raise ValueError(f"stream ends inside the header block 0 at word {start}")
    count = block0[0] & 0xFFFF
    if not header_is_legal(block0):
        return SegmentResult(start, 4, count, ILLEGAL_HEADER, [])

    # Split the segment
    length = segment_words(count)
    segment = words[start:start + length]
    if len(segment) != length:
        raise ValueError(f"stream ends inside the segment at word {start}")
    header = segment[:header_words(count)]
    ciphertext = segment[header_words(count):-4]
    tag = segment[-4:]
    j0 = block_to_int(words_to_bytes(header[4:8]))
    addresses = header[8:8 + count]

    # Verify and decrypt
    plaintext = gcm_decrypt(key, j0, words_to_bytes(ciphertext), words_to_bytes(header),
                            words_to_bytes(tag))
    if plaintext is None:
        return SegmentResult(start, length, count, TAG_FAIL, [])

    # List the frame-write beats
    beats = []
    for frame in range(count):
        for beat in range(FRAME_BLOCKS):
            offset = 16 * (FRAME_BLOCKS * frame + beat)
            beats.append((addresses[frame], block_to_int(plaintext[offset:offset + 16])))
    return SegmentResult(start, length, count, TAG_PASS, beats)


def run_stream(key, words):
    # A tag failure or an illegal header latches the rollback, so nothing after it is taken
    results = []
    start = 0
    while start < len(words):
        result = check_segment(key, words, start)
        results.append(result)
        if result.outcome != TAG_PASS:
            break
        start += result.length
    return results


def frame_beats(results):
    return [beat for result in results if result.outcome == TAG_PASS for beat in result.beats]
