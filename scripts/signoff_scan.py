#!/usr/bin/env python3
# ============================================================================
# signoff_scan.py : scan chain trace and shift simulation of a netlist
# ============================================================================

import argparse
import os
import re
import shlex
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import signoff_cells

OWN_MODELS = ["tb/models/ICGx2_ASAP7_75t_L.v", "rtl/models/fakeram7_64x256.v"]
BENCH      = "tests/scan/scan_shift_tb.sv"


class TraceError(Exception):
    pass


# ============================================================================
# Level and netlist
# ============================================================================

def level_chains(settings):
    """Clock of each scan chain, from the level's layout settings."""
    script = "source %s\nforeach chain $clk_chains {puts \"$chain clk\"}\n" \
             "foreach chain $hclk_chains {puts \"$chain hclk\"}\n" % settings
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True)
    if result.returncode != 0:
        raise TraceError("no chains in %s: %s" % (settings, result.stderr.strip() or result.stdout.strip()))
    chains = {}
    for line in result.stdout.split("\n"):
        if line.strip():
            index, clock = line.split()
            chains[int(index)] = clock
    if sorted(chains) != list(range(len(chains))) or not chains:
        raise TraceError("chains %s of %s are not numbered from 0" % (sorted(chains), settings))
    return chains


def module_pins(paths):
    """Pin directions and one-input cell kinds from Verilog models."""
    pins = {}
    kinds = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for name, body in re.findall(r"\bmodule\s+(\w+)(.*?)\bendmodule", text, flags=re.S):
            directions = {}
            for direction, names in re.findall(
                    r"\b(input|output)\b\s*(?:reg|wire|logic)?\s*(?:\[[^\]]*\])?\s*([\w\s,]*?\w)\s*(?=[;,)\n])", body):
                for pin in names.split(","):
                    directions[pin.strip()] = direction
            pins[name] = directions
            inputs = [pin for pin, direction in directions.items() if direction == "input"]
            single = re.findall(r"assign\s+(\w+)\s*=\s*(~?)(\w+)\s*;", body)
            if len(inputs) == 1 and len(single) == 1 and single[0][2] == inputs[0]:
                kinds[name] = "inverter" if single[0][1] else "buffer"
    return pins, kinds


def read_netlist(path, pins):
    """Instances with their pin nets, net drivers and top ports."""
    with open(path) as handle:
        text = handle.read()
    instances = {}
    alias = {}
    ports = {}
    top = re.search(r"^\s*module\s+(\w+)", text, flags=re.M)
    for statement in text.split(";"):
        statement = statement.strip()
        word = statement.split(None, 1)[0] if statement else ""
        if word in ("input", "output"):
            match = re.match(r"(input|output)\s*(\[(\d+):(\d+)\])?\s*(\S+)", statement)
            if match.group(2):
                high, low = int(match.group(3)), int(match.group(4))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports["%s[%d]" % (match.group(5), bit)] = match.group(1)
            else:
                ports[match.group(5)] = match.group(1)
        elif word == "assign":
            left, right = [side.strip() for side in statement[len("assign"):].split("=")]
            alias[left] = right
        elif word in pins:
            match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, flags=re.S)
            connections = {}
            for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+|[^()\s]*)\s*\)", match.group(3)):
                connections[pin] = net
            instances[match.group(2)] = (match.group(1), connections)

    drivers = {}
    for name, (master, connections) in instances.items():
        for pin, net in connections.items():
            if pins[master].get(pin) == "output" and net:
                drivers[net] = (name, pin)
    return top.group(1) if top else None, instances, drivers, ports, alias


# ============================================================================
# Trace
# ============================================================================

class Netlist:
    def __init__(self, path, model_paths):
        self.pins, self.kinds = module_pins(model_paths)
        self.top, self.instances, self.drivers, self.ports, self.alias = read_netlist(path, self.pins)

    def resolve(self, net):
        seen = 0
        while net in self.alias and seen < 8:
            net = self.alias[net]
            seen += 1
        return net

    def source(self, net):
        """Port or instance pin that drives a net, past buffers and inverters."""
        inverted = 0
        for _ in range(256):
            net = self.resolve(net)
            if self.ports.get(net) == "input":
                return ("port", net, inverted)
            if net not in self.drivers:
                return ("open", net, inverted)
            name, pin = self.drivers[net]
            master = self.instances[name][0]
            kind = self.kinds.get(master)
            if kind is None:
                return ("cell", name, inverted)
            inverted ^= kind == "inverter"
            net = self.instances[name][1][next(p for p, d in self.pins[master].items() if d == "input")]
        raise TraceError("buffer loop at net %s" % net)

    def is_scan_flop(self, master):
        return {"SI", "SE", "QN"} <= set(self.pins.get(master, {}))

    def clock_root(self, name):
        """Clock port of a flop, through buffers and clock gates."""
        net = self.instances[name][1].get("CLK", "")
        for _ in range(64):
            kind, where, inverted = self.source(net)
            if kind == "port":
                return where if not inverted else "inverted " + where
            if kind != "cell":
                return "no clock"
            master, connections = self.instances[where]
            if "GCLK" not in self.pins[master]:
                return "clock through %s" % master
            net = connections["CLK"]
        return "clock loop"

    def chain(self, index):
        """Flops of one chain from scan_in to scan_out, and its inversion."""
        net = "scan_out[%d]" % index
        flops = []
        inverted = 0
        for _ in range(len(self.instances) + 1):
            kind, where, flipped = self.source(net)
            inverted ^= flipped
            if kind == "port":
                if where != "scan_in[%d]" % index:
                    raise TraceError("chain %d starts at port %s" % (index, where))
                flops.reverse()
                return flops, inverted
            if kind == "open":
                raise TraceError("chain %d: net %s has no driver" % (index, where))
            master, connections = self.instances[where]
            if not self.is_scan_flop(master) or self.drivers.get(self.resolve(connections.get("QN", ""))) != (where, "QN"):
                raise TraceError("chain %d passes through %s (%s)" % (index, where, master))
            flops.append(where)
            inverted ^= 1
            net = connections.get("SI", "")
        raise TraceError("chain %d loops" % index)


def trace(netlist, chain_clocks):
    """Chains with their lengths and inversions, and structural faults."""
    faults = []
    chains = {}
    count = sum(1 for port in netlist.ports if port.startswith("scan_out["))
    if count != len(chain_clocks):
        faults.append("%d scan outputs, the level has %d chains" % (count, len(chain_clocks)))
    owner = {}
    for index, clock in sorted(chain_clocks.items()):
        try:
            flops, inverted = netlist.chain(index)
        except TraceError as error:
            faults.append(str(error))
            continue
        chains[index] = (flops, inverted)
        for name in flops:
            if name in owner:
                faults.append("%s lies on chains %d and %d" % (name, owner[name], index))
            owner[name] = index
            root = netlist.clock_root(name)
            if root != clock:
                faults.append("chain %d flop %s is clocked by %s, not %s" % (index, name, root, clock))
            kind, where, inverted_enable = netlist.source(netlist.instances[name][1].get("SE", ""))
            if (kind, where, inverted_enable) != ("port", "scan_en", 0):
                faults.append("chain %d flop %s takes its scan enable from %s %s" % (index, name, kind, where))

    scan_flops = [name for name, (master, _) in netlist.instances.items() if netlist.is_scan_flop(master)]
    outside = [name for name in scan_flops if name not in owner]
    if outside:
        faults.append("%d scan flops on no chain, such as %s" % (len(outside), ", ".join(outside[:3])))
    return chains, scan_flops, faults


# ============================================================================
# Simulation
# ============================================================================

def simulate(arguments, top, chains, models):
    work = arguments.work
    sources = [models] + OWN_MODELS + [arguments.netlist, BENCH]
    defines = ["+define+MDET_TOP=%s" % top, "+define+MDET_CHAINS=%d" % len(chains)]
    build = shlex.split(arguments.verilate) + ["--timescale", "1ns/1ps", "--top-module", "scan_shift_tb",
                                                "-Mdir", os.path.join(work, "obj")] + defines + sources
    with open(os.path.join(work, "build.log"), "w") as log:
        try:
            status = subprocess.run(build, stdout=log, stderr=subprocess.STDOUT).returncode
        except OSError as error:
            log.write("%s\n" % error)
            status = -1
    if status != 0:
        return None, "the bench did not build (%s)" % os.path.join(work, "build.log")

    plusargs = ["+seed=%d" % arguments.seed]
    for index, (flops, inverted) in sorted(chains.items()):
        plusargs += ["+length%d=%d" % (index, len(flops)), "+invert%d=%d" % (index, inverted)]
    run = [os.path.join(work, "obj", "Vscan_shift_tb")] + plusargs
    with open(os.path.join(work, "run.log"), "w") as log:
        log.write(" ".join(run) + "\n")
        log.flush()
        try:
            status = subprocess.run(run, stdout=log, stderr=subprocess.STDOUT, timeout=1800).returncode
        except subprocess.TimeoutExpired:
            status = -1
    with open(os.path.join(work, "run.log")) as log:
        text = log.read()
    verdicts = re.findall(r"^SCAN (PASS|FAIL).*$", text, flags=re.M)
    if status != 0 or len(verdicts) != 1:
        return None, "the bench ended without one verdict (%s)" % os.path.join(work, "run.log")
    summary = re.search(r"^SCAN .*$", text, flags=re.M).group()
    return verdicts[0] == "PASS", summary


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="netlist with the chains stitched")
    parser.add_argument("--settings", required=True, help="layout settings of the level, with its chains")
    parser.add_argument("--work", required=True, help="scratch folder")
    parser.add_argument("--verilate", required=True, help="simulator build command with its options")
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()
    os.makedirs(arguments.work, exist_ok=True)

    # Cell models
    models = os.path.join(arguments.work, "cells.v")
    missing = signoff_cells.write_models([arguments.netlist], signoff_cells.kit_liberty(), OWN_MODELS, models)
    if missing:
        print("CHECK scan_shift FAIL no model for %s" % ", ".join(missing))
        return 1

    # Trace
    try:
        chain_clocks = level_chains(arguments.settings)
    except TraceError as error:
        print("CHECK scan_shift FAIL %s" % error)
        return 1
    netlist = Netlist(arguments.netlist, [models] + OWN_MODELS)
    chains, scan_flops, faults = trace(netlist, chain_clocks)
    for index, (flops, inverted) in sorted(chains.items()):
        print("chain %d  %-4s %6d flops  inversion %d  first %s  last %s" %
              (index, chain_clocks[index], len(flops), inverted, flops[0] if flops else "-", flops[-1] if flops else "-"))
    for fault in faults:
        print("FAULT " + fault)
    lengths = "/".join(str(len(chains[index][0])) if index in chains else "-" for index in sorted(chain_clocks))
    if len(chains) != len(chain_clocks):
        print("CHECK scan_shift FAIL chains %s traced, %d faults" % (lengths, len(faults)))
        return 1

    # Shift
    passed, summary = simulate(arguments, netlist.top, chains, models)
    print(summary)
    if passed and not faults:
        print("CHECK scan_shift PASS chains %s of %d scan flops shift through" % (lengths, len(scan_flops)))
        return 0
    print("CHECK scan_shift FAIL chains %s, %d structural faults, simulation %s" %
          (lengths, len(faults), "passed" if passed else "failed"))
    return 1


if __name__ == "__main__":
    sys.exit(main())
