#!/usr/bin/env python3
# ============================================================================
# signoff_vt_share.py : SLVT share of the standard cells in a netlist
# ============================================================================

import argparse
import re
import sys

# SLVT on at most 25% of the cells; LVT is unrestricted.
LIMIT_PCT = 25.0

# Taps, fill and decap cells have no logic and are not counted.
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    arguments = parser.parse_args()

    counts = {}
    with open(arguments.netlist) as handle:
        for line in handle:
            match = re.match(r"^\s*(\w+)_ASAP7_75t_([A-Z]+)\s", line)
            if match and not PHYSICAL.match(match.group(1)):
                counts[match.group(2)] = counts.get(match.group(2), 0) + 1

    total = sum(counts.values())
    if total == 0:
        print("CHECK vt_share FAIL no standard cells found in %s" % arguments.netlist)
        return 1
    for vt in sorted(counts):
        print("%-5s %8d  %6.2f %%" % (vt, counts[vt], 100.0 * counts[vt] / total))

    share = 100.0 * counts.get("SL", 0) / total
    verdict = "PASS" if share <= LIMIT_PCT else "FAIL"
    print("CHECK vt_share %s SLVT %.2f %% of %d standard cells (limit %.0f %%)" % (verdict, share, total, LIMIT_PCT))
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
