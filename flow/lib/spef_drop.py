# ============================================================================
# spef_drop.py : copy a SPEF file without the nets named in a list
# ============================================================================
#
# Usage: spef_drop.py IN.spef OUT.spef NETS.txt
#
# A net whose pins a repair round changed keeps the routed parasitics of
# its old pins in the route stage's SPEF. Read back, they would describe
# pins that the net no longer has and miss those it gained. This copy
# leaves such nets out, so the timer keeps the placement estimate that the
# round made for them. Names are compared without their escapes.
# Exits non-zero if a named net is not in the file or the file is cut short.

import sys


def plain(name):
    return name.replace("\\", "")


def main(argv):
    if len(argv) != 4:
        sys.exit("usage: spef_drop.py IN.spef OUT.spef NETS.txt")
    source, target, listing = argv[1:]
    with open(listing) as handle:
        wanted = {plain(line.strip()) for line in handle if line.strip()}
    drop = set()
    found = set()
    dropped = 0
    kept = 0
    in_map = False
    skipping = False
    ended = True
    with open(source) as inp, open(target, "w") as out:
        for line in inp:
            if skipping:
                if line.startswith("*END"):
                    skipping = False
                    ended = True
                continue
            if line.startswith("*NAME_MAP"):
                in_map = True
            elif in_map and line.startswith("*") and not line.startswith("*NAME_MAP"):
                if line.startswith(("*PORTS", "*D_NET", "*POWER", "*GROUND", "*DEFINE")):
                    in_map = False
                else:
                    fields = line.split()
                    if len(fields) == 2 and plain(fields[1]) in wanted:
                        drop.add(fields[0])
                        found.add(plain(fields[1]))
            if line.startswith("*D_NET"):
                fields = line.split()
                if len(fields) < 3:
                    sys.exit(f"spef_drop: unparsed line: {line.strip()}")
                ended = False
                key = fields[1]
                if key in drop or plain(key) in wanted:
                    found.add(plain(key))
                    skipping = True
                    dropped += 1
                    continue
                kept += 1
            elif line.startswith("*END"):
                ended = True
            out.write(line)
    missing = wanted - found
    if skipping or not ended:
        sys.exit(f"spef_drop: {source} ends inside a net")
    if missing:
        sys.exit(f"spef_drop: {len(missing)} nets not in {source}, first {sorted(missing)[0]}")
    print(f"spef_drop: {dropped} nets left out, {kept} kept")


if __name__ == "__main__":
    main(sys.argv)
