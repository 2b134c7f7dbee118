# GHASH reference model

import argparse
import random

R = 0xE1 << 120
MASK = (1 << 128) - 1

KIND_SUBKEY = 0x01
KIND_BLOCK = 0x02
KIND_LAST = 0x03
KIND_DIGEST = 0x04
KIND_MASK = 0x05
KIND_TAG_PASS = 0x06
KIND_TAG_FAIL = 0x07
KIND_END = 0x00


def multiply(x, y):
    # Multiply bit by bit as Algorithm 1 of NIST SP 800-38D, section 6.3
    z = 0
    v = y
    for i in range(128):
        if (x >> (127 - i)) & 1:
            z ^= v
        if v & 1:
            v = (v >> 1) ^ R
        else:
            v >>= 1
    return z


def ghash(subkey, blocks):
    x = 0
    for block in blocks:
        x = multiply(x ^ block, subkey)
    return x


def record(kind, gap, data):
    return f"{kind:02x}{gap:02x}{data & MASK:032x}"


def make_segment(rng, edge_values):
    header_count = rng.randint(1, 4)
    cipher_count = rng.randint(1, 8)
    if edge_values:
        header = [MASK] * header_count
        cipher = [rng.choice([MASK, 1, 1 << 127, 0]) for _ in range(cipher_count)]
    else:
        header = [rng.getrandbits(128) for _ in range(header_count)]
        cipher = [rng.getrandbits(128) for _ in range(cipher_count)]
    length = ((128 * header_count) << 64) | (128 * cipher_count)
    return header + cipher + [length]


def pick_gap(rng):
    if rng.random() < 0.7:
        return 0
    return rng.randint(1, 12)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--groups", type=int, default=12)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    rng = random.Random(args.seed)
    lines = []
    segment_count = 0
    block_count = 0

    # Start with the identity, an all-ones H and H = 0, then random H
    special_subkeys = [1 << 127, MASK, 0]
    for group in range(args.groups):
        if group < len(special_subkeys):
            subkey = special_subkeys[group]
        else:
            subkey = rng.getrandbits(128)
        lines.append(record(KIND_SUBKEY, 0, subkey))

        for _ in range(rng.randint(1, 4)):
            blocks = make_segment(rng, group < len(special_subkeys))
            mask = rng.getrandbits(128)
            digest = ghash(subkey, blocks)
            tag = digest ^ mask
            tag_kind = KIND_TAG_PASS
            if rng.random() < 0.25:
                tag ^= 1 << rng.randrange(128)
                tag_kind = KIND_TAG_FAIL
            lines.append(record(KIND_MASK, 0, mask))
            for index, block in enumerate(blocks):
                kind = KIND_LAST if index == len(blocks) - 1 else KIND_BLOCK
                lines.append(record(kind, pick_gap(rng), block))
            lines.append(record(KIND_DIGEST, 0, digest))
            lines.append(record(tag_kind, rng.randint(2, 24), tag))
            segment_count += 1
            block_count += len(blocks)

    lines.append(record(KIND_END, 0, 0))
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"ghash_ref: wrote {segment_count} segments, {block_count} blocks to {args.out}")


if __name__ == "__main__":
    main()
