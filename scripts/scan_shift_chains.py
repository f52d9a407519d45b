#!/usr/bin/env python3
"""Scan chains of a flat laiwu_gemv netlist, traced from scan_in to scan_out."""

import argparse
import re
import sys

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN"}
PIN_PATTERN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^(){}\s]+|\{[^}]*\})?\s*\)")
INSTANCE_PATTERN = re.compile(r"^(\w+)\s+(\\\S+|\S+)\s*\((.*)\)$", re.S)


def net_name(text):
    text = text.strip()
    return text[1:] if text.startswith("\\") else text


def is_scan_flop(cell):
    return cell.startswith("SDFH")


def is_buffer(cell):
    return re.match(r"^(BUF|HB\d|INV|CKINV|ASSIGN)", cell) is not None


def is_inverter(cell):
    return re.match(r"^(INV|CKINV)", cell) is not None


class Netlist:
    def __init__(self, path):
        with open(path) as handle:
            text = re.sub(r"//[^\n]*", "", handle.read())
        self.statements = text.split(";")
        self.cells = {}
        self.pins = {}
        self.index = {}
        self.loads = {}
        self.drivers = {}
        self.ports = set()
        modules = 0
        for number, statement in enumerate(self.statements):
            body = statement.strip()
            if not body:
                continue
            keyword = body.split(None, 1)[0]
            if keyword == "module":
                modules += 1
                continue
            if keyword in ("input", "output", "inout"):
                name = body.split()[-1]
                width = re.search(r"\[(\d+):(\d+)\]", body)
                if width:
                    high, low = int(width.group(1)), int(width.group(2))
                    for bit in range(min(high, low), max(high, low) + 1):
                        self.ports.add(f"{name}[{bit}]")
                else:
                    self.ports.add(name)
                continue
            if keyword == "assign":
                # An assign joins two nets, so it is traced like a buffer.
                target, source = (net_name(side) for side in body[len("assign"):].split("=", 1))
                if "'" not in source:
                    name = f"assign {number}"
                    self.cells[name] = "ASSIGN"
                    self.pins[name] = {"A": source, "Y": target}
                    self.drivers[target] = (name, "Y")
                    self.loads.setdefault(source, []).append((name, "A"))
                continue
            if keyword == "wire" or body.startswith("endmodule"):
                continue
            match = INSTANCE_PATTERN.match(body)
            if not match:
                continue
            cell, name, connections = match.group(1), net_name(match.group(2)), match.group(3)
            self.cells[name] = cell
            self.index[name] = number
            pins = {}
            for pin, net in PIN_PATTERN.findall(connections):
                if not net or net.startswith("{") or "'" in net:
                    continue
                net = net_name(net)
                pins[pin] = net
                if pin in OUTPUT_PINS:
                    self.drivers[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
            self.pins[name] = pins
        if modules != 1:
            raise SystemExit(f"expected one flat module, found {modules}")

    def clock_port(self, net):
        seen = set()
        while net not in self.ports:
            if net in seen or net not in self.drivers:
                return None
            seen.add(net)
            inst, _ = self.drivers[net]
            pins = self.pins[inst]
            net = pins.get("CLK", pins.get("A"))
            if net is None:
                return None
        return net

    def trace(self, chain):
        """Flops from scan_in[chain] to scan_out[chain] and the inverters between them."""
        net = f"scan_in[{chain}]"
        target = f"scan_out[{chain}]"
        flops = []
        inverters = 0
        visited = set()
        while True:
            found = []
            reached_out = None
            frontier = [(net, 0)]
            while frontier:
                current, parity = frontier.pop()
                if current == target:
                    reached_out = parity
                elif current.startswith("scan_out["):
                    raise ValueError(f"the chain reaches {current} after {len(flops)} flops")
                for inst, pin in self.loads.get(current, []):
                    cell = self.cells[inst]
                    if pin == "SI" and is_scan_flop(cell):
                        found.append((inst, parity))
                    elif pin == "A" and is_buffer(cell) and "Y" in self.pins[inst]:
                        frontier.append((self.pins[inst]["Y"], parity ^ is_inverter(cell)))
            if len(found) > 1:
                names = ", ".join(inst for inst, _ in found[:3])
                raise ValueError(f"link after flop {len(flops)} fans out to {len(found)} SI pins ({names})")
            if found and reached_out is not None:
                raise ValueError(f"link after flop {len(flops)} drives both an SI pin and {target}")
            if not found:
                if reached_out is None:
                    raise ValueError(f"open link after flop {len(flops)}: no SI pin and no {target}")
                return flops, inverters + reached_out
            inst, parity = found[0]
            if inst in visited:
                raise ValueError(f"the chain loops back to {inst}")
            visited.add(inst)
            flops.append(inst)
            inverters += parity
            net = self.pins[inst].get("QN")
            if net is None:
                raise ValueError(f"{inst} has no QN connection")

    def tie_si(self, inst, value):
        number = self.index[inst]
        statement, count = re.subn(r"\.SI\s*\([^)]*\)", f".SI(1'b{value})", self.statements[number])
        if count != 1:
            raise SystemExit(f"cannot find the SI connection of {inst}")
        self.statements[number] = statement

    def write(self, path):
        with open(path, "w") as handle:
            handle.write(";".join(self.statements))


def read_edits(path):
    edits = []
    with open(path) as handle:
        for line in handle:
            line = line.split("#", 1)[0].strip()
            if not line:
                continue
            fields = line.split()
            if len(fields) != 3 or fields[2] not in ("tie0", "tie1"):
                raise SystemExit(f"{path}: expected 'CHAIN POSITION tie0|tie1', got '{line}'")
            edits.append((int(fields[0]), int(fields[1]), fields[2][-1]))
    return edits


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--plusargs", required=True, help="file for the bench's plusargs")
    parser.add_argument("--edit", help="recipe of links to break in the simulated copy")
    parser.add_argument("--copy", help="where the edited copy goes")
    options = parser.parse_args()

    netlist = Netlist(options.netlist)
    chains = sorted(int(re.search(r"\d+", port).group()) for port in netlist.ports if port.startswith("scan_in["))
    if not chains:
        raise SystemExit("the netlist has no scan_in port")

    plusargs = []
    traced = {}
    broken = 0
    on_chains = 0
    for chain in chains:
        try:
            flops, inverters = netlist.trace(chain)
        except ValueError as problem:
            print(f"chain {chain}: FAIL, {problem}")
            broken += 1
            continue
        clocks = {netlist.clock_port(netlist.pins[inst].get("CLK", "")) for inst in flops}
        if len(clocks) != 1 or None in clocks:
            names = ", ".join(sorted(str(clock) for clock in clocks))
            print(f"chain {chain}: FAIL, its flops are clocked from {names}")
            broken += 1
            continue
        clock = clocks.pop()
        traced[chain] = flops
        on_chains += len(flops)
        # Every SDFH inverts, so the output is inverted when the flops and
        # link inverters add up to an odd number.
        invert = (len(flops) + inverters) % 2
        print(f"chain {chain}: {len(flops)} flops on {clock}, {inverters} link inverters, "
              f"{'inverted' if invert else 'true'} at scan_out")
        plusargs += [f"+length{chain}={len(flops)}", f"+invert{chain}={invert}",
                     f"+reg_clk{chain}={int(clock == 'reg_clk')}"]

    scan_flops = sum(1 for cell in netlist.cells.values() if is_scan_flop(cell))
    print(f"{on_chains} of {scan_flops} scan flops on the traced chains")
    if broken == 0 and on_chains != scan_flops:
        print(f"FAIL: {scan_flops - on_chains} scan flops are on no chain")
        broken += 1

    with open(options.plusargs, "w") as handle:
        handle.write(" ".join(plusargs) + "\n")

    if options.edit:
        for chain, position, value in read_edits(options.edit):
            if chain not in traced or not 1 <= position <= len(traced[chain]):
                raise SystemExit(f"{options.edit}: chain {chain} has no flop {position}")
            inst = traced[chain][position - 1]
            netlist.tie_si(inst, value)
            print(f"edit: SI of {inst} (chain {chain}, flop {position}) tied to {value}")
        netlist.write(options.copy)

    return 1 if broken else 0


if __name__ == "__main__":
    sys.exit(main())
