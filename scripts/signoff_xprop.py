#!/usr/bin/env python3
# ============================================================================
# signoff_xprop.py : four-state reset check of the RTL or a netlist
# ============================================================================

import argparse
import json
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import signoff_cells

BENCH      = "tests/xprop/reset_xprop_tb.sv"
SIMULATE   = "tools/sim_xprop.sh"
SRAM       = "rtl/models/fakeram7_64x256.v"
CLOCK_GATE = "tb/models/ICGx2_ASAP7_75t_L.v"
TIMEOUT_S  = 900

# Fabric clock offsets in ns, so that the resets rise at three different
# places between the edges of the two clocks.
OFFSETS = ["0.0", "0.37", "1.6"]


def design_sources(design, rtl_dir):
    """The level's RTL files, taken from rtl_dir, and its defines."""
    with open(design) as handle:
        level = json.load(handle)
    files = [os.path.join(rtl_dir, os.path.relpath(path, "rtl")) if path.startswith("rtl/") else path
             for path in level["files"]]
    return files, ["+define+" + define for define in level.get("defines", [])]


def cell_models(sources, work):
    """Models of the kit cells that the sources instantiate, or None."""
    models = os.path.join(work, "cells.v")
    missing = signoff_cells.write_models(sources, signoff_cells.kit_liberty(), [CLOCK_GATE, SRAM], models)
    if missing:
        print("no model for %s" % ", ".join(missing))
        return None
    return models


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", required=True, help="scratch folder")
    parser.add_argument("--design", required=True, help="design file of the level")
    parser.add_argument("--rtl", default="rtl", help="folder that stands for rtl/")
    parser.add_argument("--netlist", help="judge this netlist in place of the RTL")
    arguments = parser.parse_args()
    os.makedirs(arguments.work, exist_ok=True)
    name = "reset_xprop_netlist" if arguments.netlist else "reset_xprop"

    # Sources
    # Kit cells that the RTL or the netlist instantiates are modelled from
    # Liberty, the clock gate and the SRAM by their own models. The level's
    # defines name the top and size its scan ports, for the netlist's bench
    # too.
    sources, defines = design_sources(arguments.design, arguments.rtl)
    if arguments.netlist:
        sources = [arguments.netlist]
    models = cell_models(sources, arguments.work)
    if models is None:
        print("CHECK %s FAIL cell models missing" % name)
        return 1
    sources = defines + list(dict.fromkeys([models] + sources + [SRAM, CLOCK_GATE, BENCH]))

    # Runs
    passed = 0
    unknown = {}
    for offset in OFFSETS:
        log = os.path.join(arguments.work, "offset_%s.log" % offset)
        try:
            status = subprocess.run([SIMULATE, log, "reset_xprop_tb"] + sources + ["+hclk_offset=" + offset],
                                    timeout=TIMEOUT_S).returncode
        except subprocess.TimeoutExpired:
            status = -1
        with open(log) as handle:
            text = handle.read()
        verdicts = re.findall(r"^XPROP (?:PASS|FAIL).*$", text, flags=re.M)
        if status != 0 or len(verdicts) != 1:
            print("hclk offset %s ns: no verdict, exit %d (%s)" % (offset, status, log))
            continue
        for line in re.findall(r"^\S+ is \S+ in cycle .*$", text, flags=re.M)[:5]:
            print("hclk offset %s ns: %s" % (offset, line))
        for output, cycles in re.findall(r"^UNKNOWN (\S+) in (\d+) cycles$", text, flags=re.M):
            unknown[output] = max(unknown.get(output, 0), int(cycles))
        print("hclk offset %s ns: %s" % (offset, verdicts[0]))
        passed += verdicts[0].startswith("XPROP PASS")

    verdict = "PASS" if passed == len(OFFSETS) else "FAIL"
    outputs = ", ".join("%s (%d cycles)" % item for item in sorted(unknown.items()))
    print("CHECK %s %s %d of %d reset runs leave no control output unknown%s" %
          (name, verdict, passed, len(OFFSETS), "; unknown after reset: " + outputs if outputs else ""))
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
