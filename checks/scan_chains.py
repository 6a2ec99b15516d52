#!/usr/bin/env python3
"""Shift latency of each scan chain, as plusargs for the scan testbench."""
import re
import sys

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "Z", "p2c", "L_HI", "L_LO"}
CLOCK_INPUT = {"buf": "A", "dlygate": "A", "inv": "A", "lgcp": "CLK", "IOPadIn": "pad"}


def read_netlist(path):
    text = open(path).read()
    cells = {}
    drivers = {}
    instance = re.compile(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
    connection = re.compile(r"\.(\w+)\s*\(\s*(\\\S+|[^\s()]+)?\s*\)")
    for match in instance.finditer(text):
        cell, name, body = match.groups()
        name = name.lstrip("\\")
        pins = {pin: (net or "").lstrip("\\") for pin, net in connection.findall(body)}
        cells[name] = (cell, pins)
        for pin, net in pins.items():
            if net and (pin in OUTPUT_PINS or (pin == "pad" and cell.startswith("sg13g2_IOPadOut"))):
                drivers[net] = (name, pin)
    return cells, drivers


def falling(cells, drivers, flop):
    """Whether a flop's clock pin sees core_clk inverted in scan shift."""
    inverted = False
    net = cells[flop][1]["CLK"]
    for _ in range(200):
        if net not in drivers:
            if net != "core_clk":
                sys.exit(f"scan chains: clock of {flop} starts at {net}, not core_clk")
            return inverted
        name, _pin = drivers[net]
        cell, pins = cells[name]
        kind = re.match(r"sg13g2_(IOPadIn|[a-z]+)", cell)
        kind = kind.group(1) if kind else cell
        if kind == "mux":
            # scan_mode selects core_clk on input A1 of every test clock mux
            net = pins["A1"]
        elif kind in CLOCK_INPUT:
            inverted ^= kind == "inv"
            net = pins[CLOCK_INPUT[kind]]
        else:
            sys.exit(f"scan chains: clock of {flop} passes {cell} {name}")
    sys.exit(f"scan chains: clock of {flop} does not end")


def main():
    chain_file, netlist = sys.argv[1], sys.argv[2]
    cells, drivers = read_netlist(netlist)
    chains = {}
    for number, line in enumerate(open(chain_file), 1):
        if line.startswith("#") or not line.strip():
            continue
        fields = line.split()
        if len(fields) != 4 or fields[2] not in ("flop", "lockup"):
            sys.exit(f"scan chains: line {number} not understood: {line.strip()}")
        chain, position, kind, name = fields
        if name not in cells:
            sys.exit(f"scan chains: {name} is not in {netlist}")
        chains.setdefault(int(chain), []).append((int(position), kind, name))
    if sorted(chains) != [0, 1]:
        sys.exit(f"scan chains: chains {sorted(chains)} listed, 0 and 1 expected")

    arguments = []
    for chain, members in sorted(chains.items()):
        flops = [name for _position, kind, name in members if kind == "flop"]
        positions = [position for position, kind, _name in members if kind == "flop"]
        if positions != list(range(len(flops))):
            sys.exit(f"scan chains: chain {chain} positions are not 0 to {len(flops) - 1}")
        # A falling-edge flop after a rising-edge stage (the tester is one)
        # takes its bit in the same cycle, so the chain is one cycle shorter
        # there. Lockup latches add no stage.
        lost = 0
        previous_falling = False
        for flop in flops:
            edge = falling(cells, drivers, flop)
            if edge and not previous_falling:
                lost += 1
            previous_falling = edge
        latency = len(flops) - lost
        print(f"scan chains: chain {chain} has {len(flops)} flops, shift latency {latency}", file=sys.stderr)
        arguments += [f"+chain{chain}_flops={len(flops)}", f"+chain{chain}_latency={latency}"]
    print(" ".join(arguments))


if __name__ == "__main__":
    main()
