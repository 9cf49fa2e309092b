#!/usr/bin/env python3
# ============================================================================
# check_release_views.py : views against the release record's checksums
# ============================================================================

import argparse
import hashlib
import pathlib
import re
import sys

ROW = re.compile(r"^``(?P<view>[^`]+)``\s+(?P<sha>[0-9a-f]{64})\s*$")
DATED = ("*DATE",)


def tables(record, section):
    """Checksum tables of one section: whole views, then views without the date line."""
    found = []
    current = None
    number = None
    lines = record.read_text().splitlines()
    for index, line in enumerate(lines):
        heading = re.match(r"^(\d+) \S", line)
        if heading and index + 1 < len(lines) and re.match(r"^=+$", lines[index + 1]):
            number = heading[1]
            current = None
            continue
        if number != section:
            continue
        if line.startswith("View"):
            current = {}
            found.append(current)
            continue
        match = ROW.match(line)
        if match and current is not None:
            current[match["view"]] = match["sha"]
    return found


def digest(path, undated):
    data = path.read_bytes()
    if undated:
        lines = data.splitlines(keepends=True)
        data = b"".join(line for line in lines if not line.startswith(tuple(d.encode() for d in DATED)))
    return hashlib.sha256(data).hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--section", required=True, help="section of the record that holds the release")
    parser.add_argument("record", type=pathlib.Path, help="release run record")
    parser.add_argument("views", type=pathlib.Path, help="folder of the rebuilt views")
    arguments = parser.parse_args()

    found = tables(arguments.record, arguments.section)
    if len(found) < 2 or not found[0] or not found[1]:
        print("CHECK release_views FAIL section %s of %s has no table of whole views and of undated views"
              % (arguments.section, arguments.record))
        return 1
    whole, undated = found[0], found[1]

    failed = 0
    for view, expected in sorted(whole.items()):
        path = arguments.views / view
        if not path.is_file():
            print("FAIL %-18s missing" % view)
            failed += 1
            continue
        dated = view in undated
        actual = digest(path, dated)
        wanted = undated[view] if dated else expected
        verdict = "PASS" if actual == wanted else "FAIL"
        failed += verdict == "FAIL"
        print("%s %-18s %s%s" % (verdict, view, actual, " (without *DATE)" if dated else ""))

    if failed:
        print("CHECK release_views FAIL %d of %d views differ from the release record" % (failed, len(whole)))
        return 1
    print("CHECK release_views PASS %d views equal the release record" % len(whole))
    return 0


if __name__ == "__main__":
    sys.exit(main())
