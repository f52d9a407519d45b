#!/usr/bin/env python3
"""Hand-off Liberty model of one corner from the timer's model and the block's own port timing."""

import argparse
import re
import sys

def fail(what):
    print(f"FAIL  {what}")
    sys.exit(1)


def read_rows(path):
    rows = {}
    with open(path) as file:
        header = file.readline().rstrip("\n").split("\t")
        for line in file:
            fields = dict(zip(header, line.rstrip("\n").split("\t")))
            rows[fields["port"]] = fields
    return rows


def read_loads(path):
    loads = {}
    with open(path) as file:
        for line in file:
            match = re.match(r"set_load -pin_load (\S+) \[get_ports \{([^}]*)\}\]", line)
            if match:
                loads[match.group(2)] = float(match.group(1))
    return loads


def group_end(text, start):
    """Index just past the brace that closes the group opened at or after start."""
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    fail("unbalanced braces in the timer's model")


def numbers(text):
    return [float(value) for value in text.split(",")]


def lookup(index, values, load):
    """Linear interpolation, and extrapolation from the end segments, as the timer does."""
    segment = 0
    while segment < len(index) - 2 and load > index[segment + 1]:
        segment += 1
    left, right = index[segment], index[segment + 1]
    fraction = (load - left) / (right - left)
    return values[segment] + fraction * (values[segment + 1] - values[segment])


def constraint(clock, kind, rise, fall):
    return (
        "      timing() {\n"
        f'        related_pin : "{clock}";\n'
        f"        timing_type : {kind};\n"
        "        rise_constraint(scalar) {\n"
        f'          values("{float(rise):.5f}");\n'
        "        }\n"
        "        fall_constraint(scalar) {\n"
        f'          values("{float(fall):.5f}");\n'
        "        }\n"
        "      }\n"
    )


def clock_to_output(body, name, clock, load, rise, fall):
    """The timer's clock-to-output arc, its delay tables moved to the block's figures at the load."""
    arcs = re.findall(r"      timing\(\) \{.*?\n      \}\n", body, re.S)
    if len(arcs) != 1 or "rising_edge" not in arcs[0]:
        fail(f"{name}: the timer's model has no single clock-to-output arc")
    arc = arcs[0]
    if f'related_pin : "{clock}";' not in arc:
        fail(f"{name}: the timer's model relates it to another clock than {clock}")
    for table, target in (("cell_rise", rise), ("cell_fall", fall)):
        match = re.search(
            table + r'\((\w+)\) \{\s*index_1\("([^"]*)"\);\s*values\("([^"]*)"\);', arc)
        if not match:
            fail(f"{name}: no {table} table in the timer's model")
        index, values = numbers(match.group(2)), numbers(match.group(3))
        shift = float(target) - lookup(index, values, load)
        moved = ",".join(f"{value + shift:.5f}" for value in values)
        arc = arc[:match.start(3)] + moved + arc[match.end(3):]
    return arc


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--raw", required=True, help="write_timing_model's Liberty")
    parser.add_argument("--ports", required=True, help="the block's port timing (handoff_corner.tcl)")
    parser.add_argument("--sdc", required=True, help="the port SDC that the timing was taken with")
    parser.add_argument("--sram", required=True, help="ports whose paths start or end at an SRAM")
    parser.add_argument("--corner", required=True, help="the corner's name, for the header")
    parser.add_argument("--edge", required=True, choices=("late", "early"),
                        help="the clock-to-output edge that the model carries")
    parser.add_argument("--area", required=True, type=float, help="outline area in um2")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    with open(arguments.raw) as file:
        text = file.read()
    rows = read_rows(arguments.ports)
    loads = read_loads(arguments.sdc)
    with open(arguments.sram) as file:
        sram_ports = file.read().split()
    edges = ("first", "second") if arguments.edge == "late" else ("third", "fourth")

    voltage = re.search(r"nom_voltage\s*:\s*(\S+);", text)
    temperature = re.search(r"nom_temperature\s*:\s*(\S+);", text)
    if not voltage or not temperature:
        fail("the timer's model has no nominal voltage or temperature")

    # Pins, each rebuilt from the block's own timing
    pieces = []
    done = set()
    position = 0
    for match in re.finditer(r'    pin\("([^"]+)"\) \{', text):
        name = match.group(1)
        end = group_end(text, match.start())
        pieces.append(text[position:match.start()])
        position = end
        body = text[match.start():end]
        if name in ("VDD", "VSS"):
            kind = "primary_power" if name == "VDD" else "primary_ground"
            pieces.append(f'    pg_pin("{name}") {{\n      voltage_name : {name};\n      pg_type : {kind};\n    }}')
            continue
        if name not in rows:
            fail(f"{name} is in the timer's model but not in the block's port timing")
        row = rows[name]
        done.add(name)
        if row["class"] == "clock":
            pieces.append(body)
            continue
        head = re.match(r'    pin\("[^"]+"\) \{\n(\s+direction : \w+;\n)(\s+capacitance : \S+;\n)', body)
        if not head:
            fail(f"{name}: no direction and capacitance in the timer's model")
        arcs = ""
        if row["class"] == "timed" and row["direction"] == "input":
            arcs = constraint(row["clock"], "setup_rising", row["first"], row["second"])
            arcs += constraint(row["clock"], "hold_rising", row["third"], row["fourth"])
        elif row["class"] == "timed":
            capacitance = float(head.group(2).split(":")[1].strip(" ;\n"))
            if name not in loads:
                fail(f"{name} has no load in {arguments.sdc}")
            arcs = clock_to_output(body, name, row["clock"], loads[name] + capacitance,
                                   row[edges[0]], row[edges[1]])
        pieces.append(f'    pin("{name}") {{\n' + head.group(1) + head.group(2) + arcs + "    }")
    pieces.append(text[position:])
    text = "".join(pieces)
    missing = sorted(set(rows) - done)
    if missing:
        fail(f"the timer's model lacks {', '.join(missing)}")

    # Library and cell attributes
    asynchronous = sorted(name for name, row in rows.items() if row["class"] == "asynchronous")
    clock_side = "latest" if arguments.edge == "late" else "earliest"
    summary = (f"laiwu_gemv functional mode at {arguments.corner}, an estimate: "
               "the SRAM macros have a typical view only")
    text = re.sub(r'comment\s*:\s*"[^"]*";', f'comment : "{summary}";', text, count=1)
    text = re.sub(r"(nom_voltage\s*:\s*\S+;\n)",
                  rf"\1  voltage_map (VDD, {voltage.group(1)});\n  voltage_map (VSS, 0.0);\n", text, count=1)
    text, count = re.subn(r"area : \S+", f"area : {arguments.area:.3f};", text, count=1)
    if not count:
        fail("the timer's model has no cell area")

    load_text = " or ".join(f"{load:g}" for load in sorted(set(loads.values())))
    if sram_ports:
        paths = "These ports have paths that start or end at an SRAM: " + " ".join(sram_ports) + "."
    else:
        paths = "No port path starts or ends at an SRAM."
    header = [
        f"laiwu_gemv timing model, functional mode, corner {arguments.corner}"
        f" ({voltage.group(1)} V, {temperature.group(1)} C)",
        "",
        "Written by scripts/handoff_liberty.py from OpenROAD's write_timing_model",
        "and the routed block's own port timing at this corner: extracted",
        "parasitics, 5% OCV, the clock edge and every input ideal at its pin.",
        "Setup and hold include the block's OCV. Clock to output is the",
        f"{clock_side} one at the outputs' load of {load_text} fF, with the load slope",
        "of the timer's model. Asynchronous inputs have no arc: " + ", ".join(asynchronous) + ".",
        "",
        "Estimate: the SRAM macros have a typical view only, used at every",
        "corner with a 10% derate. " + paths,
        "The clock tree that times the port registers also drives the SRAMs'",
        "clock pins, whose loads come from that view.",
    ]
    lines = "\n".join((" * " + line).rstrip() for line in header)
    with open(arguments.out, "w") as file:
        file.write("/*\n" + lines + "\n */\n" + text)
    print(f"{arguments.out}: {len(done)} pins, clock to output {clock_side}")


if __name__ == "__main__":
    main()
