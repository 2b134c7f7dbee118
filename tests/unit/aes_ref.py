# AES-256 reference model


def multiply(a, b):
    product = 0
    while b:
        if b & 1:
            product ^= a
        a <<= 1
        if a & 0x100:
            a ^= 0x11B
        b >>= 1
    return product


def build_sbox():
    table = []
    for value in range(256):
        inverse = 0
        if value:
            inverse = next(x for x in range(1, 256) if multiply(value, x) == 1)
        result = 0x63
        for shift in range(5):
            result ^= ((inverse << shift) | (inverse >> (8 - shift))) & 0xFF
        table.append(result)
    return table


SBOX = build_sbox()


def expand_key(key):
    words = [list(key[4 * i:4 * i + 4]) for i in range(8)]
    rcon = 1
    for i in range(8, 60):
        temp = list(words[i - 1])
        if i % 8 == 0:
            temp = temp[1:] + temp[:1]
            temp = [SBOX[b] for b in temp]
            temp[0] ^= rcon
            rcon = multiply(rcon, 2)
        elif i % 8 == 4:
            temp = [SBOX[b] for b in temp]
        words.append([a ^ b for a, b in zip(words[i - 8], temp)])
    return [sum(words[4 * r:4 * r + 4], []) for r in range(15)]


def mix_column(column):
    a0, a1, a2, a3 = column
    return [
        multiply(a0, 2) ^ multiply(a1, 3) ^ a2 ^ a3,
        a0 ^ multiply(a1, 2) ^ multiply(a2, 3) ^ a3,
        a0 ^ a1 ^ multiply(a2, 2) ^ multiply(a3, 3),
        multiply(a0, 3) ^ a1 ^ a2 ^ multiply(a3, 2),
    ]


def encrypt(key, block):
    round_keys = expand_key(key)
    state = [a ^ b for a, b in zip(block, round_keys[0])]
    for round_index in range(1, 15):
        state = [SBOX[b] for b in state]
        state = [state[(4 * ((c + r) % 4) + r)] for c in range(4) for r in range(4)]
        if round_index != 14:
            state = sum((mix_column(state[4 * c:4 * c + 4]) for c in range(4)), [])
        state = [a ^ b for a, b in zip(state, round_keys[round_index])]
    return bytes(state)


def encrypt_int(key, block):
    result = encrypt(key.to_bytes(32, "big"), block.to_bytes(16, "big"))
    return int.from_bytes(result, "big")


def inc32(counter, steps):
    low = (counter + steps) & 0xFFFFFFFF
    return (counter & ~0xFFFFFFFF) | low


KEY = 0x603DEB1015CA71BE2B73AEF0857D77811F352C073B6108D72D9810A30914DFF4

SEGMENTS = [
    (0x0123456789ABCDEF01234567FFFFFFFD, 8, 8),
    (0xFEDCBA9876543210AA55AA5500000001, 512, 512),
    (0x00000000000000000000000080000000, 16, 5),
    (0x5A5A5A5AC3C3C3C30F0F0F0FFFFFFFFF, 4, 4),
]


def write_vectors(path):
    lines = [f"{KEY >> 128:032x}", f"{KEY & ((1 << 128) - 1):032x}"]
    lines.append(f"{encrypt_int(KEY, 0):032x}")
    lines.append(f"{len(SEGMENTS):032x}")
    for j0, blocks, taken in SEGMENTS:
        lines.append(f"{j0:032x}")
        lines.append(f"{blocks:032x}")
        lines.append(f"{taken:032x}")
        lines.append(f"{encrypt_int(KEY, j0):032x}")
        for i in range(1, blocks + 1):
            lines.append(f"{encrypt_int(KEY, inc32(j0, i)):032x}")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return len(lines)


if __name__ == "__main__":
    import sys
    count = write_vectors(sys.argv[1])
    print(f"aes_ref: wrote {count} vectors to {sys.argv[1]}")
