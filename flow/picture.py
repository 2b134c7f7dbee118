# Layout picture

import collections
import os
import re
import sys

import pya


# Stop with status 1, since KLayout ends with status 0 on sys.exit with a message
def fail(message):
    print(f"picture: {message}", file=sys.stderr)
    sys.exit(1)


build = globals().get("build", "build/flow")
stage = globals().get("stage", "place")
kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
if stage == "place":
    def_path = os.path.join(build, "reports", "place.def")
else:
    def_path = os.path.join(build, f"{stage}.def")
png_path = globals().get("png", os.path.join(build, "reports", f"{stage}.png"))
if not os.path.exists(def_path):
    fail(f"{def_path} is missing")

# Units and their colours, in legend order
units = {
    "AES engine 0": 0xd62728,
    "AES engine 1": 0xff7f0e,
    "Key expansion": 0x8c564b,
    "Keystream control": 0xe377c2,
    "GHASH": 0x2ca02c,
    "Tag, slots, counters": 0xbcbd22,
    "Staging bank logic": 0x1f77b4,
    "Input unit": 0x17becf,
    "Frame writer": 0x9467bd,
    "Registers, sync": 0x393b79,
    "Key loader, test, reset": 0x7f7f7f,
    "Clock tree": 0x000000,
    "Other": 0xd0d0d0,
}

# Instance name patterns, first match wins
# Flops that drive a wire of the top module take its name, so those names
# stand for the unit that drives the wire. Engine 0's state is the top's
# counter_mask, so the state bits left under keystream.engine_result are engine 1's.
patterns = [
    (r"keystream\.gen_engine\[\d+\]\.u_engine\.expansion_q", "Key expansion"),
    (r"keystream\.gen_engine\[0\]\.|counter_mask\[", "AES engine 0"),
    (r"keystream\.gen_engine\[1\]\.|keystream\.engine_result\[", "AES engine 1"),
    (r"keystream\.|counter_mask_valid", "Keystream control"),
    (r"ghash\.|digest", "GHASH"),
    (r"tag\.|slots\.|counters\.|abort_slot|slot_granted|header_error_seen", "Tag, slots, counters"),
    (r"staging\.", "Staging bank logic"),
    (r"input_unit\.|cipher_|address_|header_error\$", "Input unit"),
    (r"frame_writer\.|fw_", "Frame writer"),
    (r"regs\.|control_sync\.|hrdata|clear_counts_request", "Registers, sync"),
    (r"key_loader\.|key\[|test_control\.|core_reset\.", "Key loader, test, reset"),
    (r"clock_|clkbuf_|sram_clock_", "Clock tree"),
]
physical = re.compile(r"sg13g2_(fill|decap|tap|antenna)")

# Read cell sizes from the kit's LEF views
sizes = {}
lefs = [
    os.path.join(kit, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef"),
    os.path.join(kit, "sg13g2_sram", "lef", "RM_IHPSG13_1P_512x64_c2_bm_bist.lef"),
    os.path.join(kit, "sg13g2_sram", "lef", "RM_IHPSG13_1P_256x32_c2_bm_bist.lef"),
]
for lef in lefs:
    macro = None
    for line in open(lef):
        words = line.split()
        if words[:1] == ["MACRO"]:
            macro = words[1]
        elif words[:1] == ["SIZE"] and macro:
            sizes[macro] = (round(float(words[1]) * 1000), round(float(words[3]) * 1000))

# Read placements and connections from the DEF
print(f"picture: reading {def_path}")
die = None
cells = {}
nets = []
blockages = []
section = None
pin_pair = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
with open(def_path) as source:
    for line in source:
        text = line.strip()
        if text.startswith("DIEAREA"):
            numbers = [int(word) for word in re.findall(r"-?\d+", text)]
            die = pya.Box(numbers[0], numbers[1], numbers[2], numbers[3])
        elif text.startswith(("COMPONENTS", "NETS", "BLOCKAGES")):
            section = text.split()[0]
            connections = None
        elif text.startswith("END "):
            section = None
        elif section == "COMPONENTS" and text.startswith("- "):
            words = text.split()
            for status in ("PLACED", "FIXED"):
                if status in words:
                    at = words.index(status)
                    cells[words[1]] = (words[2], int(words[at + 2]), int(words[at + 3]), words[at + 5])
        elif section == "BLOCKAGES" and text.startswith("- PLACEMENT"):
            numbers = [int(word) for word in re.findall(r"-?\d+", text)]
            blockages.append(pya.Box(*numbers[:4]))
        elif section == "NETS":
            # Pins precede the first "+" of a net, over one or more lines
            if text.startswith("- "):
                connections = []
                nets.append(connections)
                text = text[2:].split(None, 1)[1] if " " in text[2:] else ""
            if connections is not None:
                head = text.split("+", 1)[0].split(";", 1)[0]
                connections.extend(pin_pair.findall(head))
                if "+" in text or ";" in text:
                    connections = None
if die is None or not cells or not nets:
    fail(f"no die, placed cells or nets in {def_path}")
print(f"picture: {len(cells)} cells and {len(nets)} nets")

# Name each logic cell's unit from its instance name
unit = {}
macros = []
rule_counts = collections.Counter()
for name, (master, x, y, orient) in cells.items():
    if master.startswith("RM_IHPSG13"):
        macros.append(name)
        continue
    if physical.match(master):
        continue
    plain = name.replace("\\", "")
    for pattern, unit_name in patterns:
        if re.match(pattern, plain):
            unit[name] = unit_name
            rule_counts[pattern] += 1
            break
    else:
        unit[name] = None
for pattern, unit_name in patterns:
    print(f"picture: {rule_counts[pattern]:6d} cells match {pattern} ({unit_name})")
families = collections.Counter(re.sub(r"\d+", "N", name.replace("\\", "")) for name, unit_name in unit.items() if unit_name is None)
numbered = sum(families.values())
print(f"picture: {numbered:6d} cells match no unit pattern, most of them " + ", ".join(f"{count} {family}" for family, count in families.most_common(8)))

# Give the other cells the unit of the cells they drive, then of any neighbour
# Synthesis flattens the design, so only registers keep a hierarchical name
# and gates, tie cells and the flow's buffers are numbered. A gate is taken
# to belong with the registers or SRAM it feeds. Scan, clock and reset pins
# and wide nets join every unit, so they carry no vote.
for name in macros:
    unit[name] = "Staging bank logic"
skipped_pins = {"SCD", "SCE", "CLK", "RESET_B", "GATE"}
output_pins = re.compile(r"(X|Y|Q|Q_N|GCLK|L_HI|L_LO|A_DOUT.*)$")
loads = collections.defaultdict(list)
neighbours = collections.defaultdict(list)
for connections in nets:
    if len(connections) > 32:
        continue
    members = [(inst, pin) for inst, pin in connections if pin not in skipped_pins and inst in unit]
    drivers = [inst for inst, pin in members if output_pins.match(pin)]
    for inst, pin in members:
        if unit[inst] is None:
            neighbours[inst].extend(other for other, _ in members if other != inst)
            if inst in drivers:
                loads[inst].extend(other for other, _ in members if other not in drivers)
pending = [name for name, unit_name in unit.items() if unit_name is None]
voters = set(units) - {"Clock tree", "Other"}
for graph in (loads, neighbours):
    rounds = 0
    while pending:
        votes = {}
        for name in pending:
            tally = collections.Counter(unit[other] for other in graph[name] if unit[other] in voters)
            if tally:
                votes[name] = tally.most_common(1)[0][0]
        if not votes:
            break
        unit.update(votes)
        pending = [name for name in pending if name not in votes]
        rounds += 1
    print(f"picture: {len(pending)} cells without a unit after {rounds} rounds")
for name in pending:
    unit[name] = "Other"
for name in macros:
    del unit[name]


def placed_box(master, x, y, orient):
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return pya.Box(x, y, x + width, y + height)


# Draw cells into one layer per unit
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
layers = {unit_name: layout.layer(number, 0) for number, unit_name in enumerate(units, 1)}
shown = collections.Counter()
for name, unit_name in unit.items():
    master, x, y, orient = cells[name]
    if master not in sizes:
        fail(f"no LEF size for {master}")
    top.shapes(layers[unit_name]).insert(placed_box(master, x, y, orient))
    shown[unit_name] += 1
for unit_name in units:
    print(f"picture: {shown[unit_name]:6d} cells drawn as {unit_name}")

# Outline the die, the SRAMs and the keep-out, and name them
outline = layout.layer(100, 0)
labels = layout.layer(101, 0)
keep_out = layout.layer(102, 0)
top.shapes(outline).insert(die)
for box in blockages:
    top.shapes(keep_out).insert(box)
    text = pya.Text("keep-out", pya.Trans(pya.Trans.R0, box.center().x, box.center().y))
    text.halign = pya.HAlign.HAlignCenter
    text.valign = pya.VAlign.VAlignCenter
    top.shapes(labels).insert(text)
for name in macros:
    box = placed_box(*cells[name])
    top.shapes(outline).insert(box)
    label = name.replace("\\", "").replace("staging.", "").replace(".memory", "")
    text = pya.Text(label, pya.Trans(pya.Trans.R0, box.center().x, box.center().y))
    text.halign = pya.HAlign.HAlignCenter
    text.valign = pya.VAlign.VAlignCenter
    top.shapes(labels).insert(text)

# Add the legend below the die
columns = 4
pitch_x = die.width() // columns
pitch_y = 45000
swatch = 30000
for index, unit_name in enumerate(units):
    x = die.left + (index % columns) * pitch_x
    y = die.bottom - 40000 - (index // columns + 1) * pitch_y
    top.shapes(layers[unit_name]).insert(pya.Box(x, y, x + swatch, y + swatch))
    text = pya.Text(unit_name, pya.Trans(pya.Trans.R0, x + swatch + 15000, y + swatch // 2))
    text.valign = pya.VAlign.VAlignCenter
    top.shapes(labels).insert(text)

# Set solid fills for the units, frames for the outlines
view = pya.LayoutView()
view.show_layout(layout, False)
view.clear_layers()
for unit_name, colour in units.items():
    node = pya.LayerPropertiesNode()
    node.source = f"{layout.get_info(layers[unit_name]).layer}/0"
    node.fill_color = colour
    node.frame_color = colour
    node.dither_pattern = 0
    view.insert_layer(view.end_layers(), node)
for layer, colour, pattern in ((keep_out, 0xa0a0a0, 5), (outline, 0x000000, 1), (labels, 0x000000, 1)):
    node = pya.LayerPropertiesNode()
    node.source = f"{layout.get_info(layer).layer}/0"
    node.frame_color = colour
    node.fill_color = colour
    node.dither_pattern = pattern
    node.width = 0 if layer == labels else 1
    node.marked = False
    view.insert_layer(view.end_layers(), node)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("text-color", "#000000")
view.set_config("text-font", "0")
view.max_hier()
view.zoom_fit()

# Write a small PNG
view.save_image_with_options(png_path, 1000, 780, 0, 1, 0, pya.DBox(), False)
print(f"picture: wrote {png_path}, {os.path.getsize(png_path)} bytes")
