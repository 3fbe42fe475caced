#!/usr/bin/env python3
"""Copy a SPEF file without the parasitics of some nets.

The routed ECO reads the extracted parasitics of every net that it has not changed. A net whose
pins its clock edits changed keeps the estimate from its new global route instead, so its
section is left out here. Names are compared without their escapes.

    spef_without.py IN.spef OUT.spef NETS.txt     (one net name a line)
"""
import re
import sys


def plain(name):
    return name.replace("\\", "")


def main(argv):
    if len(argv) != 4:
        sys.exit(__doc__)
    source, target, listing = argv[1:]
    with open(listing) as handle:
        wanted = {plain(line.strip()) for line in handle if line.strip()}
    index = {}
    dropped = set()
    skipping = False
    in_map = False
    with open(source) as spef, open(target, "w") as out:
        for line in spef:
            if line.startswith("*NAME_MAP"):
                in_map = True
            elif in_map and line.startswith("*") and not re.match(r"\*\d+\s", line):
                in_map = False
            if in_map:
                match = re.match(r"(\*\d+)\s+(\S+)", line)
                if match:
                    index[match.group(1)] = plain(match.group(2))
            if line.startswith("*D_NET"):
                key = line.split()[1]
                name = index.get(key, plain(key))
                skipping = name in wanted
                if skipping:
                    dropped.add(name)
            if not skipping:
                out.write(line)
            if skipping and line.startswith("*END"):
                skipping = False
    missing = wanted - dropped
    if missing:
        # a new net has no section to drop; an old one must have had one
        print(f"spef_without: {len(dropped)} nets left out, {len(missing)} not in {source}")
    else:
        print(f"spef_without: {len(dropped)} nets left out")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
