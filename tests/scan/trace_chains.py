# Scan chain tracer

import argparse
import json
import re
import sys
from collections import defaultdict

EXPECTED_DOMAINS = ["core_clk"] * 13 + ["cfg_clk"] * 2 + ["hclk"]
CHAIN_LIMIT = 500

# Key material by register, as the netlist names it
# Synthesis names a register after the net that it drives, so the key
# register reads as the key loader's output and engine 0's state as the tag
# unit's counter mask. Each group must match exactly the count given.
KEY_GROUPS = [
    ("key loader key register", r"key\[\d+\]", 256),
    ("engine round keys", r"keystream\.gen_engine\[\d\]\.u_engine\.expansion_q\[\d+\]", 512),
    ("engine 0 state", r"counter_mask\[\d+\]", 128),
    ("engine 1 state", r"keystream\.engine_result\[\d+\]", 128),
    ("keystream buffer", r"keystream\.gen_engine\[\d\]\.entry_q\[\d+\]", 512),
    ("hash subkey H", r"ghash\.(hash_subkey|subkey_q)\[\d+\]", 256),
    ("E(K, J0) in the tag unit", r"tag\.mask_q\[\d+\]", 128),
]

TOKEN = re.compile(r"\s+|\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{}.,;:=]")


def fail(message):
    print(f"trace: FAIL {message}")
    sys.exit(1)


# Read pin directions and functions from Liberty
def read_liberty(paths):
    cells = {}
    for path in paths:
        try:
            lines = open(path).read().splitlines()
        except OSError as error:
            fail(f"cannot read {path}: {error}")
        depth = 0
        cell = None
        cell_depth = 0
        pin = None
        pin_depth = 0
        for line in lines:
            text = line.split("/*")[0].strip()
            match = re.match(r'cell\s*\(\s*"?([^")]+)"?\s*\)', text)
            if match and cell is None:
                cell = {"pins": {}, "sequential": False, "clock_gate": False}
                cells[match.group(1)] = cell
                cell_depth = depth
            elif cell is not None and depth == cell_depth + 1:
                match = re.match(r'(pin|bus)\s*\(\s*"?([^")]+)"?\s*\)', text)
                if match:
                    pin = {"direction": None, "function": None, "clock_gate_clock": False}
                    cell["pins"][match.group(2)] = pin
                    pin_depth = depth
                elif re.match(r"(ff|latch)\s*\(", text):
                    cell["sequential"] = True
                elif text.startswith("clock_gating_integrated_cell"):
                    cell["clock_gate"] = True
            elif pin is not None and depth == pin_depth + 1:
                match = re.match(r'(\w+)\s*:\s*"?([^";]*)"?\s*;', text)
                if match:
                    key, value = match.group(1), match.group(2).strip()
                    if key == "direction":
                        pin["direction"] = value
                    elif key == "function":
                        pin["function"] = value.replace(" ", "")
                    elif key == "clock_gate_clock_pin":
                        pin["clock_gate_clock"] = value == "true"
            depth += text.count("{") - text.count("}")
            if cell is not None and depth <= cell_depth:
                cell = None
            if pin is not None and depth <= pin_depth:
                pin = None
    return cells


# Classify cells for tracing
def classify(cells):
    kinds = {}
    for name, cell in cells.items():
        inputs = [pin for pin, data in cell["pins"].items() if data["direction"] == "input"]
        outputs = [pin for pin, data in cell["pins"].items() if data["direction"] == "output"]
        inverted = [pin for pin in outputs if cell["pins"][pin]["function"] in ("IQN", "!IQ")]
        kind = {"inputs": inputs, "outputs": outputs, "inverted": inverted, "type": "logic"}
        if cell["clock_gate"]:
            kind["type"] = "clock_gate"
            kind["clock"] = [pin for pin in inputs if cell["pins"][pin]["clock_gate_clock"]][0]
        elif cell["sequential"]:
            kind["type"] = "scan_flop" if {"SCD", "SCE"} <= set(inputs) else "flop"
        elif len(inputs) == 1 and len(outputs) == 1:
            function = cell["pins"][outputs[0]]["function"]
            if function in (inputs[0], f"({inputs[0]})"):
                kind["type"] = "buffer"
            elif function in (f"!{inputs[0]}", f"(!{inputs[0]})", f"!({inputs[0]})"):
                kind["type"] = "inverter"
        kinds[name] = kind
    return kinds


# Split the netlist into statements of tokens
def tokenize(text, path):
    statements = []
    current = []
    position = 0
    for match in TOKEN.finditer(text):
        if match.start() != position:
            line = text.count("\n", 0, position) + 1
            fail(f"{path}:{line}: cannot parse '{text[position:position + 20]}'")
        position = match.end()
        token = match.group(0)
        if token.isspace():
            continue
        if token.startswith("\\"):
            token = token[1:]
        if token == ";":
            statements.append(current)
            current = []
        elif token == "endmodule":
            statements.append([token])
        else:
            current.append(token)
    if position != len(text):
        fail(f"{path}: cannot parse the end of the file")
    if current:
        fail(f"{path}: the last statement has no semicolon")
    return statements


# Read a net reference, a bit select or a concatenation
def read_nets(tokens, path):
    if not tokens:
        return []
    if tokens[0] == "{" and tokens[-1] == "}":
        nets = []
        part = []
        for token in tokens[1:-1]:
            if token == ",":
                nets.extend(read_nets(part, path))
                part = []
            else:
                part.append(token)
        nets.extend(read_nets(part, path))
        return nets
    if len(tokens) == 1:
        return [tokens[0]]
    if len(tokens) == 4 and tokens[1] == "[" and tokens[3] == "]" and tokens[2].isdigit():
        return [f"{tokens[0]}[{tokens[2]}]"]
    fail(f"{path}: cannot read the net '{' '.join(tokens)}'")


# Read the flat netlist
def read_netlist(path, kinds):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    ports = {}
    instances = {}
    aliases = []
    modules = 0
    for tokens in tokenize(text, path):
        head = tokens[0]
        if head == "module":
            modules += 1
        elif head == "endmodule":
            continue
        elif head in ("input", "output", "inout", "wire"):
            rest = tokens[1:]
            low = high = None
            if rest and rest[0] == "[":
                if len(rest) < 5 or rest[2] != ":" or rest[4] != "]":
                    fail(f"{path}: cannot read the declaration '{' '.join(tokens)}'")
                high, low = int(rest[1]), int(rest[3])
                rest = rest[5:]
            names = [token for token in rest if token != ","]
            if head == "wire":
                continue
            for name in names:
                if high is None:
                    ports[name] = head
                else:
                    for bit in range(min(low, high), max(low, high) + 1):
                        ports[f"{name}[{bit}]"] = head
        elif head == "assign":
            if "=" not in tokens:
                fail(f"{path}: cannot read '{' '.join(tokens)}'")
            split = tokens.index("=")
            left = read_nets(tokens[1:split], path)
            right = read_nets(tokens[split + 1:], path)
            if len(left) != 1 or len(right) != 1:
                fail(f"{path}: cannot read '{' '.join(tokens)}'")
            aliases.append((left[0], right[0]))
        elif head in kinds:
            if len(tokens) < 4 or tokens[2] != "(" or tokens[-1] != ")":
                fail(f"{path}: cannot read the instance '{' '.join(tokens[:6])}'")
            name = tokens[1]
            pins = {}
            body = tokens[3:-1]
            index = 0
            while index < len(body):
                if body[index] == ",":
                    index += 1
                    continue
                if body[index] != "." or body[index + 2] != "(":
                    fail(f"{path}: cannot read the pins of {name}")
                pin = body[index + 1]
                depth = 0
                end = index + 2
                while True:
                    if body[end] == "(":
                        depth += 1
                    elif body[end] == ")":
                        depth -= 1
                        if depth == 0:
                            break
                    end += 1
                pins[pin] = read_nets(body[index + 3:end], path)
                index = end + 1
            instances[name] = (head, pins)
        else:
            fail(f"{path}: unknown cell or statement '{head}'")
    if modules != 1:
        fail(f"{path}: {modules} modules, expected one flat module")
    return ports, instances, aliases


# Join nets that an assign statement makes equal
def resolve_aliases(aliases):
    parent = {}

    def find(net):
        while parent.get(net, net) != net:
            net = parent[net]
        return net

    for left, right in aliases:
        root_left, root_right = find(left), find(right)
        if root_left != root_right:
            parent[root_left] = root_right
    return find


class Design:
    def __init__(self, ports, instances, aliases, kinds):
        self.ports = ports
        self.instances = instances
        self.kinds = kinds
        self.find = resolve_aliases(aliases)
        self.drivers = {}
        self.sinks = defaultdict(list)
        for name, direction in ports.items():
            net = self.find(name)
            if direction == "input":
                self.drivers[net] = ("port", name)
            else:
                self.sinks[net].append(("port", name))
        for name, (master, pins) in instances.items():
            kind = kinds[master]
            for pin, nets in pins.items():
                for net in nets:
                    if net.startswith(("1'", "0'")) or re.match(r"\d+'", net):
                        continue
                    net = self.find(net)
                    if pin in kind["outputs"]:
                        if net in self.drivers:
                            fail(f"net {net} has two drivers")
                        self.drivers[net] = (name, pin)
                    elif pin in kind["inputs"]:
                        self.sinks[net].append((name, pin))
                    else:
                        fail(f"{name} connects pin {pin}, which {master} does not have as a signal pin")

    def net(self, instance, pin):
        nets = self.instances[instance][1].get(pin, [])
        if len(nets) != 1:
            return None
        return self.find(nets[0])

    def kind(self, instance):
        return self.kinds[self.instances[instance][0]]

    # Follow a net back through buffers and inverters to its source
    def source(self, net, through_clock_gates=False):
        inverted = False
        for _ in range(256):
            driver = self.drivers.get(net)
            if driver is None:
                return ("undriven", net), inverted
            instance, pin = driver
            if instance == "port":
                return ("port", pin), inverted
            kind = self.kind(instance)
            if kind["type"] in ("buffer", "inverter"):
                inverted ^= kind["type"] == "inverter"
                net = self.net(instance, kind["inputs"][0])
            elif kind["type"] == "clock_gate" and through_clock_gates:
                net = self.net(instance, kind["clock"])
            else:
                return (instance, pin), inverted
            if net is None:
                return ("open", instance), inverted
        fail(f"a loop of buffers drives {net}")

    # Find the scan loads of a net through buffers and inverters
    def scan_loads(self, net, output_gates):
        found = []
        pending = [(net, False)]
        while pending:
            current, inverted = pending.pop()
            for instance, pin in self.sinks.get(current, []):
                if instance == "port":
                    continue
                kind = self.kind(instance)
                if kind["type"] in ("buffer", "inverter"):
                    output = self.net(instance, kind["outputs"][0])
                    if output is not None:
                        pending.append((output, inverted ^ (kind["type"] == "inverter")))
                elif kind["type"] == "scan_flop" and pin == "SCD":
                    found.append((instance, pin, inverted))
                elif instance in output_gates:
                    found.append((instance, pin, inverted))
        return found


# Find the gate in front of each scan output
def find_output_gates(design):
    gates = {}
    for chain in range(len(EXPECTED_DOMAINS)):
        port = f"scan_out[{chain}]"
        if port not in design.ports:
            fail(f"the netlist has no port {port}")
        (instance, pin), inverted = design.source(design.find(port))
        if instance in ("port", "undriven", "open") or inverted:
            fail(f"{port} is not driven by a gate through buffers")
        kind = design.kind(instance)
        if len(kind["inputs"]) != 2:
            fail(f"{port} is driven by {instance}, which is not a two-input gate")
        gates[instance] = chain
    return gates


# Walk one chain from its scan input
# Each link records whether it inverts, from the chain input or the previous
# flop's output to the next scan input or to the output gate.
def walk_chain(design, chain, output_gates):
    net = design.find(f"scan_in[{chain}]")
    flops = []
    links = []
    output_inverted = False
    while True:
        loads = design.scan_loads(net, output_gates)
        where = flops[-1] if flops else f"scan_in[{chain}]"
        if not loads:
            return flops, links, None, f"broken at the input: {where} reaches no scan input or output gate"
        if len(loads) > 1:
            names = ", ".join(name for name, _, _ in loads[:4])
            return flops, links, None, f"forks after {len(flops)} flops at {where} into {names}"
        instance, pin, inverted = loads[0]
        links.append(inverted ^ output_inverted)
        if instance in output_gates:
            if output_gates[instance] != chain:
                return flops, links, None, f"ends at the output gate of chain {output_gates[instance]}"
            return flops, links, (instance, pin), None
        if instance in flops:
            return flops, links, None, f"loops back to {instance}"
        flops.append(instance)
        kind = design.kind(instance)
        leading = []
        for output in kind["outputs"]:
            output_net = design.net(instance, output)
            if output_net is not None and design.scan_loads(output_net, output_gates):
                leading.append(output)
        if not leading:
            return flops, links, None, f"broken after {len(flops)} flops: {instance} reaches no scan input or output gate"
        if len(leading) > 1:
            return flops, links, None, f"{instance} leads on from {len(leading)} outputs"
        output_inverted = leading[0] in kind["inverted"]
        net = design.net(instance, leading[0])


# Find the flops and ports that a flop's D pin reads through logic
def data_sources(design, flop):
    sources = set()
    seen = set()
    pending = [design.net(flop, "D")]
    while pending:
        net = pending.pop()
        if net is None or net in seen:
            continue
        seen.add(net)
        driver = design.drivers.get(net)
        if driver is None:
            continue
        instance, pin = driver
        if instance == "port":
            sources.add(pin)
            continue
        kind = design.kind(instance)
        if kind["type"] in ("flop", "scan_flop", "clock_gate"):
            sources.add(instance)
            continue
        for input_pin in kind["inputs"]:
            for input_net in design.instances[instance][1].get(input_pin, []):
                pending.append(design.find(input_net))
    return sources


# Find the flops whose D pins read the given flops through logic
def data_loads(design, flops):
    loads = set()
    seen = set()
    pending = [design.net(flop, pin) for flop in flops for pin in design.kind(flop)["outputs"]]
    while pending:
        net = pending.pop()
        if net is None or net in seen:
            continue
        seen.add(net)
        for instance, pin in design.sinks.get(net, []):
            if instance == "port":
                continue
            kind = design.kind(instance)
            if kind["type"] in ("flop", "scan_flop"):
                if pin == "D":
                    loads.add(instance)
                continue
            if kind["type"] == "clock_gate":
                continue
            for output in kind["outputs"]:
                pending.append(design.net(instance, output))
    return loads


# Strip the suffix that synthesis gives a register's cell
def register_name(instance):
    return re.sub(r"\$_[A-Za-z0-9_]+_$", "", instance)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()
    errors = []

    # Read the cells and the netlist
    print(f"trace: reading {len(args.liberty)} Liberty files and {args.netlist}")
    kinds = classify(read_liberty(args.liberty))
    ports, instances, aliases = read_netlist(args.netlist, kinds)
    design = Design(ports, instances, aliases, kinds)
    scan_flops = sorted(name for name, (master, _) in instances.items() if kinds[master]["type"] == "scan_flop")
    plain_flops = sorted(name for name, (master, _) in instances.items() if kinds[master]["type"] == "flop")
    print(f"trace: {len(instances)} instances, {len(scan_flops)} scan flops, {len(plain_flops)} other flops")
    for port in ("scan_en", "test_mode", "fuse_data"):
        if ports.get(port) != "input":
            fail(f"the netlist has no input {port}")
    for bus, direction in (("scan_in", "input"), ("scan_out", "output")):
        bits = [name for name, found in ports.items() if name.startswith(f"{bus}[") and found == direction]
        if len(bits) != len(EXPECTED_DOMAINS):
            fail(f"the netlist has {len(bits)} bits of {bus}, expected {len(EXPECTED_DOMAINS)}")

    # Walk every chain
    output_gates = find_output_gates(design)
    chains = []
    on_chains = {}
    for chain, expected in enumerate(EXPECTED_DOMAINS):
        flops, links, end, error = walk_chain(design, chain, output_gates)
        record = {"chain": chain, "expected": expected, "flops": flops, "links": links, "errors": []}
        chains.append(record)
        if error:
            record["errors"].append(error)
        for flop in flops:
            if flop in on_chains:
                record["errors"].append(f"{flop} is also on chain {on_chains[flop]}")
            on_chains[flop] = chain

        # Check clock domains
        domains = defaultdict(int)
        for flop in flops:
            source, _ = design.source(design.net(flop, "CLK"), through_clock_gates=True)
            domains[source[1] if source[0] == "port" else f"{source[0]}.{source[1]}"] += 1
        record["domain"] = "/".join(sorted(domains)) if domains else "none"
        if len(domains) > 1:
            mix = ", ".join(f"{count} on {name}" for name, count in sorted(domains.items()))
            record["errors"].append(f"mixes clock domains: {mix}")
        elif domains and expected not in domains:
            record["errors"].append(f"is clocked by {record['domain']}, expected {expected}")

        # Check length
        if not flops:
            record["errors"].append("holds no flop")
        if len(flops) > CHAIN_LIMIT:
            record["errors"].append(f"holds {len(flops)} flops, over the limit of {CHAIN_LIMIT}")

        # Check that every flop shifts on the enable of its output gate
        if end is not None:
            gate, tail_pin = end
            other = [pin for pin in design.kind(gate)["inputs"] if pin != tail_pin]
            enable, inverted = design.source(design.net(gate, other[0]))
            record["enable"] = enable[0]
            if inverted or enable[0] in ("port", "undriven", "open"):
                record["errors"].append(f"output gate {gate} is not enabled by a scan enable gate")
            wrong = [flop for flop in flops if design.source(design.net(flop, "SCE")) != (enable, False)]
            if wrong:
                record["errors"].append(f"{len(wrong)} flops shift on another enable, first {wrong[0]}")
            sources = set()
            for pin in design.kind(enable[0])["inputs"]:
                source, inverted = design.source(design.net(enable[0], pin))
                sources.add(source[1] if source[0] == "port" and not inverted else source[0])
            extra = sources - {"scan_en", "test_mode"}
            if not {"scan_en", "test_mode"} <= sources:
                record["errors"].append(f"enable {enable[0]} is not gated by scan_en and test_mode")
            if expected == "core_clk":
                if len(extra) != 1 or design.kind(next(iter(extra)))["type"] != "flop":
                    record["errors"].append(f"enable {enable[0]} waits for no clear-done flop")
                else:
                    record["clear_done"] = next(iter(extra))
            elif extra:
                record["errors"].append(f"enable {enable[0]} has extra inputs {sorted(extra)}")

        parity = sum(record["links"]) % 2 if not record["errors"] else 0
        status = "PASS" if not record["errors"] else "FAIL " + "; ".join(record["errors"])
        print(f"trace: chain {chain:2d} {record['domain']:9s} {len(flops):4d} flops, parity {parity}: {status}")
        errors.extend(f"chain {chain} {error}" for error in record["errors"])

    # Check that every scan flop is on a chain and only the noscan flops are not
    missing = [flop for flop in scan_flops if flop not in on_chains]
    if missing:
        errors.append(f"{len(missing)} scan flops are on no chain, first {missing[0]}")
    stray = [flop for flop in plain_flops if "noscan" not in flop]
    if stray:
        errors.append(f"{len(stray)} flops without scan are not named noscan, first {stray[0]}")
    print(f"trace: flops off the chains: {', '.join(plain_flops) if plain_flops else 'none'}")

    # Find the clear-done flop behind the core enable
    clear_done = {record["clear_done"] for record in chains if "clear_done" in record}
    if len(clear_done) != 1:
        errors.append("the core chains do not share one clear-done flop")
        clear_net = None
    else:
        clear_flop = clear_done.pop()
        clear_net = design.net(clear_flop, design.kind(clear_flop)["outputs"][0])
        print(f"trace: core chains wait for {clear_flop}")

    # Count key material by name and confirm it by structure
    # Each counted flop must read the fuse input or other key material, so a
    # pattern that matches control flops fails here.
    groups = []
    counted = set()
    for title, pattern, count in KEY_GROUPS:
        members = sorted(flop for flop in scan_flops + plain_flops if re.fullmatch(pattern, register_name(flop)))
        if len(members) != count:
            errors.append(f"key group '{title}' matches {len(members)} flops, expected {count}")
        groups.append({"title": title, "pattern": pattern, "flops": members})
        counted.update(members)
    for group in groups:
        unrooted = [flop for flop in group["flops"] if not data_sources(design, flop) & (counted | {"fuse_data"})]
        if unrooted:
            errors.append(f"key group '{group['title']}' holds {len(unrooted)} flops that read no key material, first {unrooted[0]}")
        print(f"trace: key group {group['title']}: {len(group['flops'])} flops, {len(group['flops']) - len(unrooted)} read key material")

    # List the key loader's control and the first consumers of key material
    control = sorted(flop for flop in scan_flops + plain_flops
                     if register_name(flop).startswith("key_loader.") and flop not in counted)
    consumers = sorted(data_loads(design, counted) - counted)
    by_register = defaultdict(int)
    for flop in consumers:
        by_register[re.sub(r"\[\d+\]", "[]", register_name(flop))] += 1
    print(f"trace: key loader control, not counted: {len(control)} flops")
    print(f"trace: first consumers of key material, found by structure: {len(consumers)} flops in "
          + ", ".join(f"{name} ({count})" for name, count in sorted(by_register.items())))

    # Write the chain list for the bench and the checker
    with open(f"{args.output}/chains.txt", "w") as handle:
        handle.write(f"// Generated by tests/scan/trace_chains.py from {args.netlist}\n")
        handle.write(f"{len(chains)}\n")
        for record in chains:
            parity = sum(record["links"]) % 2
            handle.write(f"{record['chain']} {record['expected']} {len(record['flops'])} {parity}\n")
    with open(f"{args.output}/chains.json", "w") as handle:
        json.dump({
            "generator": "tests/scan/trace_chains.py",
            "netlist": args.netlist,
            "chains": chains,
            "key_groups": groups,
            "key_loader_control": control,
            "key_consumers": consumers,
        }, handle, indent=1)

    # Write the bench's hook that holds the clear-done flop set
    with open(f"{args.output}/clear_bypass.svh", "w") as handle:
        handle.write(f"// Generated by tests/scan/trace_chains.py from {args.netlist}\n")
        handle.write("task automatic hold_clear_done(input bit hold);\n")
        if clear_net is not None:
            handle.write(f"  if (hold) force dut.\\{clear_net} = 1'b1;\n")
            handle.write(f"  else release dut.\\{clear_net} ;\n")
        else:
            handle.write("  $fatal(1, \"no clear-done flop was found\");\n")
        handle.write("endtask\n")

    for error in errors:
        print(f"trace: FAIL {error}")
    if errors:
        print(f"trace: FAIL {len(errors)} errors in {args.netlist}")
        sys.exit(1)
    print(f"trace: PASS {len(chains)} chains, {len(on_chains)} flops")


if __name__ == "__main__":
    main()
