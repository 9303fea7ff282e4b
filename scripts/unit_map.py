# ============================================================================
# unit_map.py  Unit of every standard cell, from names and nets
# ============================================================================

import os
import sys
from collections import Counter, deque

import odb

# Nets this wide are clocks, resets and scan enables, not datapath.
FANOUT_LIMIT = 64


def unit_of_name(name):
    head = name.split(".")[0].split("/")[0]
    if head.startswith("u_") or head.startswith("g_"):
        return head
    return None


def main():
    database_path, output_path = sys.argv[1], sys.argv[2]
    database = odb.dbDatabase.create()
    odb.read_db(database, database_path)
    block = database.getChip().getBlock()

    unit = {}
    queue = deque()
    skip = set()
    for inst in block.getInsts():
        name = inst.getName()
        if inst.getMaster().getName().startswith(("FILLER", "DECAP", "TAPCELL")):
            skip.add(name)
            continue
        found = unit_of_name(name)
        if found is None and name.startswith("clkbuf"):
            found = "clock"
        if found is not None:
            unit[name] = found
            queue.append(inst)

    # Nearest named cell through signal nets, breadth first
    while queue:
        inst = queue.popleft()
        here = unit[inst.getName()]
        if here == "clock":
            continue
        for term in inst.getITerms():
            net = term.getNet()
            if net is None or net.getSigType() in ("POWER", "GROUND", "CLOCK"):
                continue
            terms = net.getITerms()
            if len(terms) > FANOUT_LIMIT:
                continue
            for other_term in terms:
                other = other_term.getInst()
                other_name = other.getName()
                if other_name in unit or other_name in skip:
                    continue
                unit[other_name] = here
                queue.append(other)

    counts = Counter(unit.values())
    with open(output_path, "w") as handle:
        for name, found in unit.items():
            handle.write(f"{name} {found}\n")
    total = len(block.getInsts()) - len(skip)
    print(f"unit_map: {len(unit)} of {total} cells assigned, {dict(counts.most_common())}")
    return 0


sys.exit(main())
