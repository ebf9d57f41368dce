#!/usr/bin/env python3
"""Copy a SPEF without the parasitics of one net, as a bad input for the clock report."""
import sys


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: spef_drop_net.py NET IN.spef OUT.spef")
    net, source, target = sys.argv[1:]
    keys = {net}
    dropped = False
    skipping = False
    with open(source) as lines, open(target, "w") as out:
        in_map = False
        for line in lines:
            words = line.split()
            if words[:1] == ["*NAME_MAP"]:
                in_map = True
            elif in_map and len(words) == 2 and words[0].startswith("*") and words[1] == net:
                keys.add(words[0])
            if words[:1] == ["*D_NET"]:
                in_map = False
                skipping = len(words) > 1 and words[1] in keys
                dropped = dropped or skipping
            if not skipping:
                out.write(line)
            if words[:1] == ["*END"]:
                skipping = False
    if not dropped:
        sys.exit(f"spef_drop_net.py: no *D_NET for {net} in {source}")


if __name__ == "__main__":
    main()
