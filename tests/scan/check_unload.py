# Scan flush and unload check

import argparse
import json
import os
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "unit"))
from aes_ref import encrypt_int, expand_key  # noqa: E402


def fail(message):
    print(f"scan-shift: FAIL {message}")
    sys.exit(1)


# Read the bench's flush results and unloads
def read_results(path, count):
    try:
        lines = [line.split() for line in open(path) if not line.startswith("//")]
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    results = {}
    for fields in lines:
        if len(fields) != 5 or fields[1] not in ("PASS", "FAIL") or set(fields[4]) - {"0", "1"}:
            fail(f"{path}: cannot read the line '{' '.join(fields)[:60]}'")
        results[int(fields[0])] = {"flush": fields[1], "mismatches": int(fields[2]), "unload": fields[4]}
    if sorted(results) != list(range(count)):
        fail(f"{path} holds chains {sorted(results)}, expected 0 to {count - 1}")
    return results


# Give every flop the value that it held before the first shift
# The last flop comes out first, and each link after a flop may invert it.
def flop_values(chain, unload):
    flops = chain["flops"]
    links = chain["links"]
    length = len(flops)
    values = {}
    inversion = 0
    for index in range(length - 1, -1, -1):
        inversion ^= links[index + 1]
        values[flops[index]] = int(unload[length - 1 - index]) ^ inversion
    return values


# List the 32-bit words to look for, with their origin
def secret_words(key):
    words = [(f"key word {index}", (key >> (224 - 32 * index)) & 0xFFFFFFFF) for index in range(8)]
    round_keys = expand_key(key.to_bytes(32, "big"))
    for round_index, round_key in enumerate(round_keys[2:], start=2):
        for index in range(4):
            value = int.from_bytes(bytes(round_key[4 * index:4 * index + 4]), "big")
            words.append((f"round key {round_index} word {index}", value))
    subkey = encrypt_int(key, 0)
    words.extend((f"H word {index}", (subkey >> (96 - 32 * index)) & 0xFFFFFFFF) for index in range(4))
    return words


# Assemble registers of 32 bits or more from their flops
# Placement orders the chains, so a register's bits are scattered over them
# and the words are looked for in each register as well.
def register_streams(values):
    registers = defaultdict(dict)
    for flop, value in values.items():
        match = re.fullmatch(r"(.*)\[(\d+)\](\$_[A-Za-z0-9_]+_)?", flop)
        if match:
            registers[match.group(1)][int(match.group(2))] = value
    streams = {}
    for name, bits in registers.items():
        if len(bits) < 32:
            continue
        width = max(bits) + 1
        streams[name] = "".join(str(bits.get(index, 0)) for index in range(width - 1, -1, -1))
    return streams


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--chains", required=True)
    parser.add_argument("--results", required=True)
    parser.add_argument("--key", required=True)
    parser.add_argument("--frames", required=True)
    args = parser.parse_args()

    try:
        traced = json.load(open(args.chains))
        key = int(open(args.key).read().split()[0], 16)
        beats = [int(line.split()[0], 16) for line in open(args.frames) if line.strip()]
    except (OSError, ValueError, IndexError) as error:
        fail(f"cannot read the chains or the key: {error}")
    chains = traced["chains"]
    results = read_results(args.results, len(chains))

    # Decode every flop of every chain that traced
    values = {}
    misses = []
    for chain in chains:
        unload = results[chain["chain"]]["unload"]
        if chain["errors"]:
            misses.append(f"chain {chain['chain']} is not decoded, its trace failed")
            continue
        if len(unload) != len(chain["flops"]):
            fail(f"chain {chain['chain']} unloaded {len(unload)} bits for {len(chain['flops'])} flops")
        values.update(flop_values(chain, unload))

    # Check the key material
    chain_of = {flop: chain["chain"] for chain in chains for flop in chain["flops"]}
    key_flops = {}
    group_lines = []
    tiers = [(group["title"], group["flops"]) for group in traced["key_groups"]]
    tiers.append(("first consumers of key material", traced["key_consumers"]))
    for title, flops in tiers:
        set_bits = [flop for flop in flops if values.get(flop) == 1]
        unknown = [flop for flop in flops if flop not in values]
        for flop in flops:
            key_flops[flop] = title
        group_lines.append((title, len(flops), len(set_bits), set_bits[:3]))
        if set_bits:
            misses.append(f"{len(set_bits)} flops of {title} unloaded 1, first {set_bits[0]}")
        if unknown:
            misses.append(f"{len(unknown)} flops of {title} were not unloaded, first {unknown[0]}")

    # Look for the key, its round keys and H in every unload and register
    words = secret_words(key)
    for beat_index, beat in enumerate(beats):
        for index in range(4):
            words.append((f"plaintext beat {beat_index} word {index}", (beat >> (96 - 32 * index)) & 0xFFFFFFFF))
    patterns = [(name, f"{value:032b}") for name, value in words]
    found = {chain["chain"]: [] for chain in chains}
    for chain in chains:
        unload = results[chain["chain"]]["unload"]
        for name, pattern in patterns:
            if pattern in unload or pattern in unload[::-1]:
                found[chain["chain"]].append(name)
        if found[chain["chain"]]:
            misses.append(f"chain {chain['chain']} unloads {', '.join(found[chain['chain']][:4])}")
    registers = register_streams(values)
    for register, stream in sorted(registers.items()):
        hits = [name for name, pattern in patterns if pattern in stream or pattern in stream[::-1]]
        if hits:
            misses.append(f"register {register} unloads {len(hits)} words, first {', '.join(hits[:3])}")

    # Print the chain table
    print("scan-shift: chain  domain     length  flush  key flops  set  words found")
    for chain in chains:
        index = chain["chain"]
        result = results[index]
        on_chain = [flop for flop in chain["flops"] if flop in key_flops]
        set_bits = [flop for flop in on_chain if values.get(flop) == 1]
        if result["flush"] != "PASS":
            misses.append(f"chain {index} flush failed in {result['mismatches']} bits")
        print(f"scan-shift: {index:5d}  {chain['expected']:9s}  {len(chain['flops']):6d}  {result['flush']:5s}  "
              f"{len(on_chain):9d}  {len(set_bits):3d}  {len(found[index])}")

    # Print the key groups
    print(f"scan-shift: {'key material':32s} {'flops':>5s}  unloaded 1")
    for title, count, set_count, first in group_lines:
        example = f" (first {', '.join(first)})" if first else ""
        print(f"scan-shift: {title:32s} {count:5d}  {set_count}{example}")
    control = traced["key_loader_control"]
    control_set = [flop for flop in control if values.get(flop) == 1]
    print(f"scan-shift: key loader control, not counted: {len(control)} flops, {len(control_set)} unloaded 1: "
          + ", ".join(control_set))
    print(f"scan-shift: searched {len(words)} words (key, round keys 2 to 14, H, plaintext) in both bit orders, "
          f"in {len(chains)} chains and {len(registers)} registers of 32 bits or more")

    # Give the verdict
    total = sum(len(chain["flops"]) for chain in chains)
    ones = sum(results[chain["chain"]]["unload"].count("1") for chain in chains)
    print(f"scan-shift: {ones} of {total} unloaded bits are 1")
    if misses:
        for miss in misses:
            print(f"scan-shift: MISS {miss}")
        print(f"scan-shift: FAIL {len(misses)} misses on {traced['netlist']}")
        sys.exit(1)
    print(f"scan-shift: PASS {len(chains)} chains flushed, {len(key_flops)} flops of key material and its consumers unloaded 0, "
          f"no key, round key, H or plaintext word in {total} unloaded bits of {traced['netlist']}")


if __name__ == "__main__":
    main()
