# Fault site writer

import argparse
import random
import re
import sys

ENGINE = "keystream.gen_engine[{e}].u_engine"


def fail(message):
    print(f"faultinject: FAIL {message}")
    sys.exit(1)


# Registers that take single-bit upsets
# Each entry: shown name, RTL path under the top, width, rule of each bit,
# netlist name of each bit, and whether the register is a target or a figure.
# Synthesis names a flop after the net that it drives, so engine 0's state
# reads as the counter mask, engine 1's as the keystream's engine result,
# and the GHASH accumulator as the bit-reversed digest.
def engine_registers(e):
    base = ENGINE.format(e=e)
    state_name = "counter_mask" if e == 0 else "keystream.engine_result"
    return [
        (f"engine {e} state_q", f"{base}.state_q", 128, lambda i: f"engine{e}_live",
         lambda i: f"{state_name}[{i}]", "target"),
        (f"engine {e} state_parity_q", f"{base}.state_parity_q", 16, lambda i: f"engine{e}_live",
         lambda i: f"{base}.state_parity_q[{i}]", "target"),
        # Bits 255:128 are bytes 0 to 15, which reach the check only through the next step
        (f"engine {e} expansion_q", f"{base}.expansion_q", 256,
         lambda i: f"engine{e}_busy" if i >= 128 else f"engine{e}_live",
         lambda i: f"{base}.expansion_q[{i}]", "target"),
        (f"engine {e} expansion_parity_q", f"{base}.expansion_parity_q", 32,
         lambda i: f"engine{e}_busy" if i < 16 else f"engine{e}_live",
         lambda i: f"{base}.expansion_parity_q[{i}]", "target"),
        (f"engine {e} round_q", f"{base}.round_q", 4, lambda i: f"engine{e}_live",
         lambda i: f"{base}.round_q[{i}]", "target"),
        (f"engine {e} round_inverse_q", f"{base}.round_inverse_q", 4, lambda i: f"engine{e}_live",
         lambda i: f"{base}.round_inverse_q[{i}]", "target"),
        (f"engine {e} busy_q", f"{base}.busy_q", 1, lambda i: f"engine{e}_always",
         lambda i: f"{base}.busy", "target"),
        (f"engine {e} final_q", f"{base}.final_q", 1, lambda i: f"engine{e}_always",
         lambda i: f"{base}.final_q", "target"),
    ]


REGISTERS = (
    engine_registers(0) + engine_registers(1) + [
        ("key_q", "key_loader.key_q", 256, lambda i: "key", lambda i: f"key[{i}]", "target"),
        ("key_parity_q", "key_loader.key_parity_q", 32, lambda i: "key",
         lambda i: f"key_loader.key_parity[{i}]", "target"),
        ("ghash product_q", "ghash.product_q", 128, lambda i: "ghash_live",
         lambda i: f"digest[{127 - i}]", "target"),
        ("ghash product_parity_q", "ghash.product_parity_q", 1, lambda i: "ghash_live",
         lambda i: "ghash.product_parity_q", "target"),
        ("ghash operand_q", "ghash.operand_q", 128, lambda i: "ghash_live",
         lambda i: f"ghash.operand_q[{i}]" if i < 112 else f"ghash.digit[{i - 112}]", "target"),
        ("ghash operand_parity_q", "ghash.operand_parity_q", 1, lambda i: "ghash_live",
         lambda i: "ghash.operand_parity_q", "target"),
        ("ghash subkey_q", "ghash.subkey_q", 128, lambda i: "subkey",
         lambda i: f"ghash.subkey_q[{i}]", "target"),
        ("ghash subkey_parity_q", "ghash.subkey_parity_q", 16, lambda i: f"subkey_tap{i}" if i else "subkey",
         lambda i: f"ghash.subkey_parity_q[{i}]", "target"),
        ("tag digest_q", "tag.digest_q", 128, lambda i: "fresh_digest",
         lambda i: f"tag.digest_q[{i}]", "target"),
        ("tag expected_q", "tag.expected_q", 128, lambda i: "fresh_expected",
         lambda i: f"tag.expected_q[{i}]", "target"),
        ("tag digest_inverse_q", "tag.digest_inverse_q", 128, lambda i: "fresh_digest_inverse",
         lambda i: f"tag.digest_inverse_q[{i}]", "target"),
        ("tag expected_inverse_q", "tag.expected_inverse_q", 128, lambda i: "fresh_expected_inverse",
         lambda i: f"tag.expected_inverse_q[{i}]", "target"),
        # Tag control and the counter block are reported as figures
        ("tag digest_fresh_q", "tag.digest_fresh_q", 1, lambda i: "figure",
         lambda i: "tag.digest_fresh_q", "figure"),
        ("tag expected_fresh_q", "tag.expected_fresh_q", 1, lambda i: "figure",
         lambda i: "tag.expected_fresh_q", "figure"),
        ("tag digest_inverse_fresh_q", "tag.digest_inverse_fresh_q", 1, lambda i: "figure",
         lambda i: "tag.digest_inverse_fresh_q", "figure"),
        ("tag expected_inverse_fresh_q", "tag.expected_inverse_fresh_q", 1, lambda i: "figure",
         lambda i: "tag.expected_inverse_fresh_q", "figure"),
        ("tag verdict_pass_q", "tag.verdict_pass_q", 1, lambda i: "figure",
         lambda i: "counters.verdict_pass", "figure"),
        ("tag pass_inverse_q", "tag.pass_inverse_q", 1, lambda i: "figure",
         lambda i: "pass_inverse", "figure"),
        ("ghash digest_valid_q", "ghash.digest_valid_q", 1, lambda i: "figure",
         lambda i: "digest_valid", "figure"),
        ("ghash digest_inverse_load_q", "ghash.digest_inverse_load_q", 1, lambda i: "figure",
         lambda i: "digest_inverse_load", "figure"),
        ("sequencer tag_valid_q", "input_unit.sequencer.tag_valid_q", 1, lambda i: "figure",
         lambda i: "input_unit.sequencer.tag_valid", "figure"),
        ("sequencer tag_inverse_load_q", "input_unit.sequencer.tag_inverse_load_q", 1, lambda i: "figure",
         lambda i: "input_unit.sequencer.tag_inverse_load", "figure"),
        ("keystream j0_high_q", "keystream.j0_high_q", 96, lambda i: "figure",
         lambda i: f"keystream.j0_high_q[{i}]", "figure"),
        ("keystream issue_counter_q", "keystream.issue_counter_q", 32, lambda i: "figure",
         lambda i: f"keystream.issue_counter_q[{i}]", "figure"),
        ("keystream start_counter_q", "keystream.start_counter_q", 32, lambda i: "figure",
         lambda i: f"keystream.start_counter_q[{i}]", "figure"),
        ("keystream issue_parity_q", "keystream.issue_parity_q", 1, lambda i: "figure",
         lambda i: "keystream.issue_parity_q", "figure"),
        ("keystream start_parity_q", "keystream.start_parity_q", 1, lambda i: "figure",
         lambda i: f"{ENGINE.format(e=0)}.block_expected", "figure"),
    ]
)

# Liveness rules, in the order of the bench's schedule
# H's truncated parities h1 to h15 enter only the prediction of a step whose digit bit k is set.
RULES = (["engine0_live", "engine0_busy", "engine0_always", "engine1_live", "engine1_busy", "engine1_always", "key",
          "ghash_live", "subkey", "fresh_digest", "fresh_expected", "fresh_digest_inverse", "fresh_expected_inverse"]
         + [f"subkey_tap{k}" for k in range(1, 16)] + ["figure"])


# Combinational nets of the RTL that take stuck-at faults
# The S-box outputs and the shared tag XOR stand before the parity taps, so
# the specification lists them among the faults that are not detected.
def logic_nets():
    nets = []
    for e in range(2):
        base = ENGINE.format(e=e)
        nets += [
            (f"engine {e} S-box output (before the tap)",
             [f"{base}.gen_round_sbox[{n}].u_sbox.byte_out[{b}]" for n in range(16) for b in range(8)]),
            (f"engine {e} state_next", [f"{base}.state_next[{i}]" for i in range(128)]),
            (f"engine {e} expanded key words", [f"{base}.expanded[{i}]" for i in range(128)]),
            (f"engine {e} schedule_word", [f"{base}.schedule_word[{i}]" for i in range(32)]),
        ]
    nets += [
        ("ghash digit_product", [f"ghash.digit_product[{i}]" for i in range(128)]),
        ("ghash product_shifted", [f"ghash.product_shifted[{i}]" for i in range(128)]),
        ("ghash step_result", [f"ghash.step_result[{i}]" for i in range(128)]),
        ("ghash carry_value", [f"ghash.carry_value[{i}]" for i in range(128)]),
        ("tag expected_value (shared XOR)", [f"tag.expected_value[{i}]" for i in range(128)]),
    ]
    return [(group, net) for group, names in nets for net in names]


# Read the flop cells and output pins of the Liberty cell models
def read_cells(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    cells = {}
    for match in re.finditer(r"^module\s+(\w+)\s*\((.*?)^endmodule", text, re.M | re.S):
        body = match.group(2)
        outputs = re.findall(r"^\s*output\s+(?:\[[^\]]*\]\s*)?(\w+)\s*;", body, re.M)
        registers = re.findall(r"^\s*reg\s+(\w+)\s*;", body, re.M)
        sequential = re.search(r"always\s*@\s*\(\s*posedge", body) is not None
        cells[match.group(1)] = {"outputs": outputs, "registers": registers, "sequential": sequential}
    if not cells:
        fail(f"no cell models in {path}")
    return cells


# Read instances of a flat netlist
def read_netlist(path, cells):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    instance = re.compile(r"^\s*(\w+)\s+(\\\S+\s|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", re.M | re.S)
    pin = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+(?:\s*\[\d+\])?)?\s*\)")
    instances = {}
    for match in instance.finditer(text):
        cell = match.group(1)
        if cell not in cells:
            continue
        name = match.group(2).strip().lstrip("\\")
        pins = {}
        for connection in pin.finditer(match.group(3)):
            pins[connection.group(1)] = re.sub(r"\s+", "", connection.group(2) or "")
        instances[name] = (cell, pins)
    if not instances:
        fail(f"no cell instances read from {path}")
    return instances


# Write a hierarchical reference to a netlist name
def escaped(name):
    if re.fullmatch(r"[A-Za-z_][\w$]*", name):
        return name
    return f"\\{name} "


# Nets keep the backslash of an escaped name, and a port bit has none
def net_reference(net):
    if net.startswith("\\"):
        return f"{net} "
    return net


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--output", required=True)
    parser.add_argument("--watch", required=True)
    parser.add_argument("--netlist")
    parser.add_argument("--cells")
    parser.add_argument("--logic-sites", type=int, default=400)
    parser.add_argument("--logic-depth", type=int, default=3)
    args = parser.parse_args()
    netlist = args.netlist is not None
    if netlist and not args.cells:
        fail("a netlist needs --cells")

    # Index the flops of a netlist by the register bit that names them
    flops = {}
    instances = {}
    cells = {}
    if netlist:
        cells = read_cells(args.cells)
        instances = read_netlist(args.netlist, cells)
        for name, (cell, pins) in instances.items():
            if not cells[cell]["sequential"]:
                continue
            match = re.fullmatch(r"(.*?)\$_[A-Z]+_([A-Z0-9]+)_", name)
            if not match:
                continue
            # A flop that resets to 1 is mapped with inverters, so it holds the complement
            inverted = match.group(2)[1:3] == "N1" or match.group(2)[1:3] == "P1"
            flops[match.group(1)] = (name, cell, inverted, pins)
        print(f"faultinject: {len(instances)} cell instances, {len(flops)} flops named after registers")

    # List the register sites
    registers = []
    sites = []
    missing = []
    for index, (shown, path, width, rule, net_name, kind) in enumerate(REGISTERS):
        registers.append((shown, kind, len(sites), width))
        for bit in range(width):
            reference = f"dut.{path}" if width == 1 else f"dut.{path}[{bit}]"
            flip = f"{reference} = ~{reference};"
            read = f"{reference}"
            if netlist:
                entry = flops.get(net_name(bit))
                if entry is None:
                    missing.append(f"{shown} bit {bit} ({net_name(bit)})")
                    continue
                name, cell, inverted, _ = entry
                states = cells[cell]["registers"]
                if "IQ" not in states:
                    fail(f"cell {cell} keeps no IQ register")
                cell_reference = f"dut.{escaped(name)}"
                flip = "begin " + " ".join(f"{cell_reference}.{state} = ~{cell_reference}.{state};"
                                           for state in states) + " end"
                read = f"~{cell_reference}.IQ" if inverted else f"{cell_reference}.IQ"
            sites.append((index, bit, RULES.index(rule(bit)), flip, read))
    if missing:
        for item in missing[:20]:
            print(f"faultinject: no flop for {item}")
        fail(f"{len(missing)} register bits have no flop in {args.netlist}")

    # List the logic sites
    logic = []
    if netlist:
        # Walk back from the D pins of the register sites through logic cells
        drivers = {}
        for name, (cell, pins) in instances.items():
            if cells[cell]["sequential"] or not cells[cell]["outputs"]:
                continue
            if cell.startswith(("sg13g2_tie", "sg13g2_slgcp", "sg13g2_antenna", "sg13g2_fill", "sg13g2_decap")):
                continue
            for output in cells[cell]["outputs"]:
                net = pins.get(output)
                if net:
                    drivers[net] = (name, cell, pins)
        group_of_cell = {}
        for index, (shown, path, width, rule, net_name, kind) in enumerate(REGISTERS):
            if kind != "target":
                continue
            frontier = []
            for bit in range(width):
                _, cell, _, pins = flops[net_name(bit)]
                frontier += [pins.get(pin) for pin in ("D",) if pins.get(pin)]
            for depth in range(args.logic_depth):
                following = []
                for net in frontier:
                    driver = drivers.get(net)
                    if driver is None or driver[0] in group_of_cell:
                        continue
                    name, cell, pins = driver
                    group_of_cell[name] = (f"{shown} fan-in", net)
                    following += [value for pin, value in pins.items() if pin not in cells[cell]["outputs"]]
                frontier = following
        candidates = sorted(group_of_cell.items())
        chooser = random.Random(1)
        chosen = chooser.sample(candidates, min(args.logic_sites, len(candidates)))
        for name, (group, net) in sorted(chosen, key=lambda item: item[1][0]):
            logic.append((group, f"dut.{net_reference(net)}", name))
        print(f"faultinject: {len(candidates)} logic cells within {args.logic_depth} levels of the target flops, "
              f"{len(logic)} taken as logic sites")
    else:
        for group, net in logic_nets():
            logic.append((group, f"dut.{net}", net))

    # Write the site tables and accessors
    groups = []
    for group, _, _ in logic:
        if group not in groups:
            groups.append(group)
    lines = ["// Fault sites, written by tests/faultinject/write_sites.py", ""]
    lines += [f"localparam int REGISTER_COUNT = {len(registers)};",
              f"localparam int SITE_COUNT = {len(sites)};",
              f"localparam int LOGIC_COUNT = {len(logic)};",
              f"localparam int LOGIC_GROUP_COUNT = {len(groups)};", ""]
    lines += ["string register_name [REGISTER_COUNT];", "bit register_target [REGISTER_COUNT];",
              "int register_first [REGISTER_COUNT];", "int register_width [REGISTER_COUNT];",
              "int site_register [SITE_COUNT];", "int site_bit [SITE_COUNT];", "int site_rule [SITE_COUNT];",
              "string logic_name [LOGIC_COUNT];", "int logic_group [LOGIC_COUNT];",
              "string logic_group_name [LOGIC_GROUP_COUNT];", "logic logic_value = 1'b0;", ""]
    lines += ["function automatic void load_sites();"]
    for index, (shown, kind, first, width) in enumerate(registers):
        lines.append(f"  register_name[{index}] = \"{shown}\"; register_target[{index}] = 1'b{int(kind == 'target')}; "
                     f"register_first[{index}] = {first}; register_width[{index}] = {width};")
    for index, (register, bit, rule, _, _) in enumerate(sites):
        lines.append(f"  site_register[{index}] = {register}; site_bit[{index}] = {bit}; site_rule[{index}] = {rule};")
    for index, group in enumerate(groups):
        lines.append(f"  logic_group_name[{index}] = \"{group}\";")
    for index, (group, _, name) in enumerate(logic):
        lines.append(f"  logic_name[{index}] = \"{name}\"; logic_group[{index}] = {groups.index(group)};")
    lines += ["endfunction", ""]
    lines += ["task automatic flip_site(input int site);", "  case (site)"]
    for index, (_, _, _, flip, _) in enumerate(sites):
        lines.append(f"    {index}: {flip}")
    lines += ["    default: ;", "  endcase", "endtask", ""]
    lines += ["function automatic logic read_site(input int site);", "  case (site)"]
    for index, (_, _, _, _, read) in enumerate(sites):
        lines.append(f"    {index}: return {read};")
    lines += ["    default: return 1'bx;", "  endcase", "endfunction", ""]
    lines += ["task automatic force_logic(input int site);", "  case (site)"]
    for index, (_, reference, _) in enumerate(logic):
        lines.append(f"    {index}: force {reference} = logic_value;")
    lines += ["    default: ;", "  endcase", "endtask", ""]
    lines += ["task automatic release_logic(input int site);", "  case (site)"]
    for index, (_, reference, _) in enumerate(logic):
        lines.append(f"    {index}: release {reference};")
    lines += ["    default: ;", "  endcase", "endtask"]
    with open(args.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    # Write the bind of the check watcher
    if netlist:
        def q_net(register):
            entry = flops.get(register)
            if entry is None:
                fail(f"no flop {register} in {args.netlist}")
            name, _, inverted, pins = entry
            if inverted:
                fail(f"flop {name} holds the complement of {register}")
            return net_reference(pins["Q"])
        checks = [q_net(f"{ENGINE.format(e=e)}.check") for e in range(2)]
        checks += [q_net("ghash.check"), q_net("slots.slot_check_q")]
        connections = (f".alarm({q_net('alarm_seen')}), .checks({{{', '.join(checks)}}}), "
                       f".verdict_valid({q_net('counters.verdict_valid')}), "
                       f".verdict_pass({q_net('counters.verdict_pass')}), .pass_inverse({q_net('pass_inverse')}), "
                       f".scan_lock({q_net('test_control.scan_lock_noscan')})")
    else:
        connections = (".alarm(alarm_seen), .checks({engine_check[0], engine_check[1], ghash_check, slots.slot_check_q}), "
                       ".verdict_valid(verdict_valid), .verdict_pass(verdict_pass), .pass_inverse(pass_inverse), "
                       ".scan_lock(scan_lock)")
    with open(args.watch, "w") as handle:
        handle.write("// Check watcher bind, written by tests/faultinject/write_sites.py\n\n")
        handle.write(f"bind brume faultinject_watch watch (.clock(core_clk), .reset_n(core_rst_n), "
                     f".test_mode(test_mode), {connections});\n")
    targets = sum(width for _, kind, _, width in registers if kind == "target")
    print(f"faultinject: {len(sites)} register bits ({targets} in targets), {len(logic)} logic sites written "
          f"to {args.output}")


if __name__ == "__main__":
    main()
