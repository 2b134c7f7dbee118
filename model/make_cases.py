#!/usr/bin/env python3
# Bench case generator

import pathlib
import random
import sys

import brume_model as model

REPOSITORY = pathlib.Path(__file__).resolve().parent.parent

# Each segment is (frame count, corruption, forced counter of J0 or None)
# Counter ffffff00 makes inc32 wrap to 0 at the 256th ciphertext block, and
# ffffffff at the first one.
CASES = [
    ("workload", 1, [(128, None, None)] * 2 + [(128, None, 0xFFFFFF00)]
     + [(128, None, None)] * 3),
    ("mixed", 2, [(count, None, None) for count in (1, 2, 3, 4, 5, 7, 9, 13, 31, 64)]
     + [(127, None, 0xFFFFFFFF), (128, None, None)]),
    ("small", 3, [(1, None, None)] * 8),
    ("tagfail", 4, [(8, None, None), (8, "tag", None), (8, None, None), (8, None, None)]),
    ("cipherfail", 5, [(4, None, None), (4, "cipher", None)]),
    ("badheader", 6, [(4, None, None), (4, "count", None), (4, None, None)]),
    ("reserved", 7, [(4, None, None), (4, "reserved", None)]),
    ("aadfail", 8, [(4, None, None), (4, "address", None)]),
]

EXPECTED = {
    None: model.TAG_PASS,
    "tag": model.TAG_FAIL,
    "cipher": model.TAG_FAIL,
    "address": model.TAG_FAIL,
    "count": model.ILLEGAL_HEADER,
    "reserved": model.ILLEGAL_HEADER,
}

OUTCOME_NAMES = {model.TAG_PASS: "passes", model.TAG_FAIL: "fails", model.ILLEGAL_HEADER: "illegal"}


def corrupt(words, count, corruption, rng):
    corrupted = list(words)
    ciphertext_start = model.header_words(count)

    # Flip tag bit 0, the last bit of the last word
    if corruption == "tag":
        corrupted[-1] ^= 1

    # Flip one ciphertext bit
    elif corruption == "cipher":
        word = ciphertext_start + rng.randrange(16 * count)
        corrupted[word] ^= 1 << rng.randrange(32)

    # Flip one bit of a used frame address
    elif corruption == "address":
        word = 8 + rng.randrange(count)
        corrupted[word] ^= 1 << rng.randrange(32)

    # Write an illegal frame count, past the largest legal one
    elif corruption == "count":
        corrupted[0] = model.MAX_FRAMES + 1

    # Set header word 2 of block 0, a reserved word
    elif corruption == "reserved":
        corrupted[2] = rng.getrandbits(32) | 1
    return corrupted


def make_case(name, seed, specification):
    rng = random.Random(seed)
    key = rng.getrandbits(256).to_bytes(32, "big")
    stream = []
    table = []

    # Build each segment
    for index, (count, corruption, counter) in enumerate(specification):
        iv = rng.getrandbits(96)
        if counter is None:
            counter = rng.getrandbits(32)
        j0 = (iv << 32) | counter
        addresses = [rng.getrandbits(32) for _ in range(count)]
        frames = [rng.getrandbits(8 * model.FRAME_BYTES).to_bytes(model.FRAME_BYTES, "big")
                  for _ in range(count)]
        words = model.build_segment(key, j0, addresses, frames)
        words = corrupt(words, count, corruption, rng)

        # Check the segment on its own
        outcome = model.check_segment(key, words).outcome
        if outcome != EXPECTED[corruption]:
            raise RuntimeError(f"{name} segment {index}: model gives outcome {outcome}")
        table.append((len(stream), len(words), words[0] & 0xFFFF, outcome))
        stream.extend(words)
        print(f"  segment {index}: N = {words[0] & 0xFFFF}, J0 counter {counter:08x}, "
              f"{len(words)} words, {OUTCOME_NAMES[outcome]}", flush=True)

    # Run the stream through the block model
    results = model.run_stream(key, stream)
    for result, (start, length, count, outcome) in zip(results, table):
        if (result.start, result.count, result.outcome) != (start, count, outcome):
            raise RuntimeError(f"{name}: stream run disagrees at word {start}")
    return key, stream, table, model.frame_beats(results)


def write_case(directory, name, key, stream, table, beats):
    (directory / f"{name}.key.hex").write_text(f"{int.from_bytes(key, 'big'):064x}\n")
    (directory / f"{name}.stream.hex").write_text("".join(f"{word:08x}\n" for word in stream))
    (directory / f"{name}.segments.hex").write_text(
        "".join(f"{start:08x}{length:08x}{count:08x}{outcome:08x}\n"
                for start, length, count, outcome in table))
    (directory / f"{name}.frames.hex").write_text(
        "".join(f"{address:08x}{data:032x}\n" for address, data in beats))


def main(arguments):
    directory = pathlib.Path(arguments[0]) if arguments else REPOSITORY / "tests" / "cases"
    directory.mkdir(parents=True, exist_ok=True)

    # Generate every case
    for name, seed, specification in CASES:
        print(f"case {name}: {len(specification)} segments, seed {seed}", flush=True)
        key, stream, table, beats = make_case(name, seed, specification)
        write_case(directory, name, key, stream, table, beats)
        print(f"  wrote {name}: {len(stream)} words, {len(beats)} beats", flush=True)
    print(f"wrote {len(CASES)} cases to {directory}", flush=True)


if __name__ == "__main__":
    main(sys.argv[1:])
