#!/usr/bin/env python3
# ============================================================================
# break_chain.py : netlist copy with one scan fault for the shift check
# ============================================================================

import argparse
import re
import sys

# Faults
# "scan_input": the scan input of a flop in the middle of chain 1 takes the
# output of the flop before its predecessor, so one flop drops out of the
# chain. "gate_enable": the test enable of one clock gate is tied low, so its
# flops hold in shift mode unless the functional enable happens to be high.


def instances(text, master_pattern):
    return list(re.finditer(r"^\s*(" + master_pattern + r")\s+(\\\S+|\S+)\s*\((.*?)\);", text, flags=re.M | re.S))


def pin_net(connections, pin):
    match = re.search(r"\." + pin + r"\s*\(\s*(\\\S+|[^()\s]*)\s*\)", connections)
    return match.group(1) if match else None


def drivers(text):
    """Instance match of the cell that drives each net, for the kit's output pin names."""
    found = {}
    for match in instances(text, r"\w+_ASAP7_75t_[A-Z]+"):
        for pin in ("Y", "QN", "GCLK"):
            net = pin_net(match.group(3), pin)
            if net:
                found[net] = match
    for left, right in re.findall(r"assign\s+(\S+)\s*=\s*(\S+)\s*;", text):
        if right in found:
            found[left] = found[right]
    return found


def break_scan_input(text):
    driven = drivers(text)
    chain = []
    net = "scan_out[1]"
    while net in driven:
        cell = driven[net]
        if cell.group(1).startswith("SDFH"):
            chain.append(cell)
            net = pin_net(cell.group(3), "SI")
        else:
            net = pin_net(cell.group(3), "A")
    victim = chain[len(chain) // 2]
    skipped = chain[len(chain) // 2 + 2]
    new_source = pin_net(skipped.group(3), "QN")
    connections = re.sub(r"\.SI\s*\(\s*(\\\S+|[^()\s]*)\s*\)", ".SI(%s)" % new_source.replace("\\", "\\\\"),
                         victim.group(3), count=1)
    print("chain 1: scan input of %s now taken from %s" % (victim.group(2), skipped.group(2)))
    return text[:victim.start(3)] + connections + text[victim.end(3):]


def break_gate_enable(text):
    gates = instances(text, r"ICG\w+")
    tie = re.search(r"^\s*TIELO\w+\s+\S+\s*\(\s*\.L\s*\(\s*(\S+)\s*\)\s*\)\s*;", text, flags=re.M)
    victim = gates[len(gates) // 2]
    connections = re.sub(r"\.SE\s*\(\s*(\\\S+|[^()\s]*)\s*\)", ".SE(%s)" % tie.group(1).replace("\\", "\\\\"),
                         victim.group(3), count=1)
    print("test enable of %s tied low" % victim.group(2))
    return text[:victim.start(3)] + connections + text[victim.end(3):]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("fault", choices=["scan_input", "gate_enable"])
    parser.add_argument("netlist")
    parser.add_argument("out")
    arguments = parser.parse_args()

    with open(arguments.netlist) as handle:
        text = handle.read()
    text = break_scan_input(text) if arguments.fault == "scan_input" else break_gate_enable(text)
    with open(arguments.out, "w") as handle:
        handle.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
