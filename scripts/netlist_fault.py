#!/usr/bin/env python3
# ==============================================================================
# netlist_fault.py
# Copies a chip netlist with scan or reset faults
# ==============================================================================

import argparse
import re
import sys

# The import below would otherwise leave a bytecode folder in scripts/.
sys.dont_write_bytecode = True

from scan_chains import ChainListError, read_chains

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d*'[sS]?[bBoOdDhH][\w]+|\d+|//[^\n]*|/\*.*?\*/|\S", re.S)
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}
OUTPUT_PINS = {"Q", "Q_N", "X", "Y", "GCLK", "L_HI", "L_LO", "p2c", "A_DOUT", "B_DOUT"}
BUFFERS = re.compile(r"^sg13g2_(buf|inv|clkbuf|clkinv|dlygate)")
LATCHES = re.compile(r"^sg13g2_dl")
REGISTERS = re.compile(r"^sg13g2_s?dfr")


class NetlistError(Exception):
    pass


def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


# ------------------------------------------------------------------------------
# Reader
# ------------------------------------------------------------------------------
# Every instance keeps the text span of each pin's connection, so faults are
# made as edits of the original text and all else stays byte for byte.
def read_netlist(text):
    tokens = [(match.group(0), match.start(), match.end())
              for match in TOKEN.finditer(text) if not match.group(0).startswith(("//", "/*"))]
    instances = {}
    index = 0
    while index < len(tokens):
        word = tokens[index][0]
        if (word not in KEYWORDS and index + 2 < len(tokens) and tokens[index + 2][0] == "("
                and re.match(r"[A-Za-z_]", word) and not tokens[index + 1][0] in "(;"):
            cell, name = word, plain(tokens[index + 1][0])
            pins = {}
            index += 3
            while tokens[index][0] != ")":
                if tokens[index][0] == ",":
                    index += 1
                    continue
                if tokens[index][0] != "." or tokens[index + 2][0] != "(":
                    raise NetlistError(f"instance {name}: only named connections can be read")
                pin = tokens[index + 1][0]
                index += 3
                depth, first = 0, index
                while depth or tokens[index][0] != ")":
                    depth += {"(": 1, "{": 1, ")": -1, "}": -1}.get(tokens[index][0], 0)
                    index += 1
                if index > first:
                    start, end = tokens[first][1], tokens[index - 1][2]
                    # An escaped name ends at white space, which must go with it.
                    if tokens[index - 1][0].startswith("\\"):
                        end += 1
                    pins[pin] = (start, end, text[start:end])
                else:
                    pins[pin] = None
                index += 1
            instances[name] = {"cell": cell, "pins": pins}
        while tokens[index][0] not in (";", "endmodule"):
            index += 1
        index += 1
    return instances


def drivers_of(instances):
    drivers = {}
    for name, instance in instances.items():
        for pin, connection in instance["pins"].items():
            if pin in OUTPUT_PINS and connection:
                drivers[plain(connection[2])] = (name, pin)
    return drivers


# ------------------------------------------------------------------------------
# Faults
# ------------------------------------------------------------------------------
def scan_input(instances, register):
    if register not in instances or "SCD" not in instances[register]["pins"]:
        raise NetlistError(f"scan register {register} is not in the netlist")
    return instances[register]["pins"]["SCD"]


# A fault is only placed where the netlist stitches the register to the one
# the list puts before it, through buffers and lockup latches alone. A list
# from another layout then stops here instead of faulting another chain.
def chain_member(instances, drivers, chains, spec):
    match = re.fullmatch(r"(\d+):(\d+)", spec)
    if not match or int(match.group(1)) >= len(chains):
        raise NetlistError(f"no chain position {spec}")
    chain, position = int(match.group(1)), int(match.group(2))
    registers = chains[chain]["registers"]
    if not 2 <= position <= len(registers):
        raise NetlistError(f"chain {chain} has no register {position} with one before it")
    register, previous = registers[position - 1], registers[position - 2]

    net = plain(scan_input(instances, register)[2])
    while net in drivers:
        name, _ = drivers[net]
        cell = instances[name]["cell"]
        if REGISTERS.match(cell):
            break
        net = plain(instances[name]["pins"]["D" if LATCHES.match(cell) else "A"][2])
    else:
        name = None
    if name != previous:
        raise NetlistError(f"chain {chain} register {position}: the netlist feeds it from {name}, "
                           f"the chain list from {previous}")
    return register, previous


def bypass(instances, drivers, chains, spec, edits):
    register, previous = chain_member(instances, drivers, chains, spec)
    start, end, _ = scan_input(instances, register)
    edits.append((start, end, scan_input(instances, previous)[2]))
    return f"chain {spec.split(':')[0]}: {register} takes the scan input of {previous}, which drops out"


def invert(instances, drivers, chains, spec, edits, additions):
    register, _ = chain_member(instances, drivers, chains, spec)
    start, end, source = scan_input(instances, register)
    net = f"fault_inverted_{len(additions)}"
    edits.append((start, end, net))
    additions.append((f" wire {net};\n", f" sg13g2_inv_1 fault_inverter_{len(additions)} (.A({source}),\n    .Y({net}));\n"))
    return f"chain {spec.split(':')[0]}: scan input of {register} inverted"


# The register behind an output pad is found through the buffers and
# inverters that the layout put in front of the pad.
def tie_reset(instances, drivers, port, edits):
    pads = [instance for instance in instances.values()
            if instance["cell"].startswith("sg13g2_IOPad") and instance["pins"].get("pad")
            and instance["pins"]["pad"][2] == port]
    if len(pads) != 1 or "c2p" not in pads[0]["pins"]:
        raise NetlistError(f"no output pad drives {port}")
    net = plain(pads[0]["pins"]["c2p"][2])
    while True:
        if net not in drivers:
            raise NetlistError(f"{port}: net {net} has no driver")
        name, _ = drivers[net]
        cell = instances[name]["cell"]
        if REGISTERS.match(cell):
            break
        if not BUFFERS.match(cell):
            raise NetlistError(f"{port}: {name} ({cell}) stands between the pad and its register")
        net = plain(instances[name]["pins"]["A"][2])
    if not instances[name]["pins"].get("RESET_B"):
        raise NetlistError(f"{port}: register {name} has no reset pin")
    start, end, _ = instances[name]["pins"]["RESET_B"]
    edits.append((start, end, "1'b1"))
    return f"{port}: reset of {name} tied inactive"


def apply(text, edits, additions):
    for start, end, replacement in sorted(edits, reverse=True):
        text = text[:start] + replacement + text[end:]
    if additions:
        first_wire = re.search(r"^ *wire\b", text, re.M)
        last_end = text.rindex("endmodule")
        text = (text[:first_wire.start()] + "".join(wire for wire, _ in additions) + text[first_wire.start():last_end]
                + "".join(cell for _, cell in additions) + text[last_end:])
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--chains", help="scan chain list, for the scan faults")
    parser.add_argument("--bypass", action="append", default=[], metavar="CHAIN:POSITION",
                        help="register takes the scan input of the one before it")
    parser.add_argument("--invert", action="append", default=[], metavar="CHAIN:POSITION",
                        help="inverter in front of the register's scan input")
    parser.add_argument("--tie-reset", action="append", default=[], metavar="PORT",
                        help="reset of the register behind an output held inactive")
    arguments = parser.parse_args()

    try:
        with open(arguments.netlist) as file:
            text = file.read()
        instances = read_netlist(text)
        chains = read_chains(arguments.chains) if arguments.chains else None
        if (arguments.bypass or arguments.invert) and not chains:
            raise NetlistError("scan faults need --chains")

        drivers = drivers_of(instances)
        edits, additions, notes = [], [], []
        for spec in arguments.bypass:
            notes.append(bypass(instances, drivers, chains, spec, edits))
        for spec in arguments.invert:
            notes.append(invert(instances, drivers, chains, spec, edits, additions))
        for port in arguments.tie_reset:
            notes.append(tie_reset(instances, drivers, port, edits))
        if not notes:
            raise NetlistError("no fault given")
    except (OSError, ChainListError, NetlistError) as error:
        print(f"netlist fault: {error}", file=sys.stderr)
        return 1

    with open(arguments.output, "w") as file:
        file.write(apply(text, edits, additions))
    for note in notes:
        print(note)
    return 0


if __name__ == "__main__":
    sys.exit(main())
