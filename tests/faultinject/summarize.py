# Fault-injection log summary

import argparse
import re
import sys

CLASSES = ["alarm", "no effect", "tag fail", "rollback", "late alarm", "wrong beat", "stall"]


def fail(message):
    print(f"faultinject: FAIL {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("log")
    parser.add_argument("--sites", required=True, help="the site tables the bench was built with")
    parser.add_argument("--phases", type=int, required=True)
    parser.add_argument("--site-step", type=int, required=True)
    parser.add_argument("--live", type=int, required=True, help="1 when each target bit is flipped once more while live")
    args = parser.parse_args()

    try:
        text = open(args.log).read()
        tables = open(args.sites).read()
    except OSError as error:
        fail(f"cannot read the log: {error}")
    if "FAULTINJECT DONE" not in text:
        fail(f"the bench did not finish, see {args.log}")

    # Expected injections by register, from the site tables
    widths = {}
    firsts = {}
    for match in re.finditer(r'register_name\[\d+\] = "([^"]+)"; register_target\[\d+\] = 1\'b(\d); '
                             r"register_first\[\d+\] = (\d+); register_width\[\d+\] = (\d+);", tables):
        widths[match.group(1)] = int(match.group(4))
        firsts[match.group(1)] = int(match.group(3))
    if not widths:
        fail(f"no registers in {args.sites}")

    # Single-bit upsets by register
    rows = []
    for line in text.splitlines():
        if not line.startswith("FI_REGISTER "):
            continue
        fields = line[len("FI_REGISTER "):].split("|")
        if len(fields) != 9:
            fail(f"unparsed line: {line}")
        name, kind = fields[0], fields[1]
        numbers = [int(field) for field in fields[2:8]]
        phases = fields[8].split()
        rows.append((name, kind, numbers, phases))
    if len(rows) != len(widths):
        fail(f"{len(rows)} registers reported, the bench has {len(widths)}")
    problems = 0
    print("faultinject: single-bit upsets, per phase injected/detected/idle/escaped "
          "(header/AAD, ciphertext, tag, verdict, live pick)")
    print(f"faultinject: {'register':<32} {'kind':<6} {'bits':>4} {'inj':>5} {'det':>5} {'idle':>5} {'esc':>4} "
          f"{'idle alarm':>10}  by phase")
    for name, kind, numbers, phases in rows:
        width, injected, detected, idle, escaped, idle_alarm = numbers
        picks = args.phases + (1 if kind == "target" and args.live else 0)
        expected = len([bit for bit in range(width) if (firsts[name] + bit) % args.site_step == 0]) * picks
        print(f"faultinject: {name:<32} {kind:<6} {width:>4} {injected:>5} {detected:>5} {idle:>5} {escaped:>4} "
              f"{idle_alarm:>10}  {' '.join(phases)}")
        if injected != expected or detected + idle + escaped != injected:
            print(f"faultinject: {name}: {injected} injections, {expected} expected")
            problems += 1

    # Totals over the targets and by phase
    match = re.search(r"^FI_TOTAL (\d+)\|(\d+)\|(\d+)\|(\d+)$", text, re.M)
    if not match:
        fail("the log gives no total")
    injected, detected, idle, escaped = (int(value) for value in match.groups())
    for line in text.splitlines():
        if line.startswith("FI_PHASE "):
            fields = line[len("FI_PHASE "):].split("|")
            where = "at the live pick" if fields[0] == "live" else f"in the {fields[0]} phase"
            print(f"faultinject: targets {where}: {fields[1]} injected, {fields[2]} detected, "
                  f"{fields[3]} idle, {fields[4]} escaped")

    # Figures of single-bit upsets in the other registers, multi-bit upsets and logic faults
    kinds = {name: kind for name, kind, _, _ in rows}
    figure_lines = [line for line in text.splitlines()
                    if line.startswith("FI_CLASS ") and kinds.get(line[9:].split("|")[0]) == "figure"]
    text = text + "\n" + "\n".join("FI_FIGURE " + line[9:] for line in figure_lines)
    for prefix, title in (("FI_FIGURE ", "single-bit upsets of tag control and counter registers"),
                          ("FI_MULTI ", "multi-bit upsets"), ("FI_LOGIC ", "logic faults")):
        lines = [line[len(prefix):] for line in text.splitlines() if line.startswith(prefix)]
        if not lines:
            fail(f"the log gives no {title}")
        print(f"faultinject: {title} (figures): {', '.join(CLASSES)}")
        sums = [0] * len(CLASSES)
        for line in lines:
            fields = line.split("|")
            if len(fields) != len(CLASSES) + 1:
                fail(f"unparsed line: {prefix}{line}")
            counts = [int(field) for field in fields[1:]]
            sums = [a + b for a, b in zip(sums, counts)]
            print(f"faultinject:   {fields[0]:<52} {' '.join(f'{count:>5}' for count in counts)}")
        print(f"faultinject:   {'all':<52} {' '.join(f'{count:>5}' for count in sums)}")

    escapes = [line for line in text.splitlines() if line.startswith("faultinject: ESCAPE ")]
    print(f"faultinject: targets: {injected} single-bit upsets, {detected} detected, {idle} in idle registers, "
          f"{escaped} escaped")
    if len(escapes) != escaped:
        fail(f"{escaped} escapes counted, {len(escapes)} listed")
    if problems:
        fail(f"{problems} registers have a wrong number of injections")
    if escaped:
        fail(f"{escaped} single-bit upsets of the targets escaped")
    print("faultinject: campaign PASS")


if __name__ == "__main__":
    main()
