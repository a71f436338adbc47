# Routed wires compared net by net

import argparse
import sys

import odb


def signatures(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    block = db.getChip().getBlock()
    result = {}
    for net in block.getNets():
        if net.isSpecial():
            continue
        wire = net.getWire()
        if wire is None:
            result[net.getName()] = ()
            continue
        decoder = odb.dbWireDecoder()
        decoder.begin(wire)
        items = []
        code = decoder.next()
        while code != odb.dbWireDecoder.END_DECODE:
            if code in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
                items.append((code, tuple(decoder.getPoint())))
            elif code in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT):
                items.append((code, decoder.getLayer().getName()))
            elif code == odb.dbWireDecoder.TECH_VIA:
                items.append((code, decoder.getTechVia().getName()))
            elif code == odb.dbWireDecoder.VIA:
                items.append((code, decoder.getVia().getName()))
            else:
                items.append((code,))
            code = decoder.next()
        result[net.getName()] = tuple(sorted(items, key=repr))
    return result


def main():
    parser = argparse.ArgumentParser(description="Count the nets whose routed wires differ between two databases")
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--list", help="file for the names of the nets that differ")
    args = parser.parse_args()

    print(f"eco-wires: reading {args.before}")
    before = signatures(args.before)
    print(f"eco-wires: reading {args.after}")
    after = signatures(args.after)
    changed = sorted(name for name in after if name in before and before[name] != after[name])
    added = sorted(name for name in after if name not in before)
    removed = sorted(name for name in before if name not in after)
    print(f"eco-wires: {len(after)} signal nets, {len(changed)} with other wires, {len(added)} new, {len(removed)} gone")
    if args.list:
        with open(args.list, "w") as out:
            for name in changed:
                out.write(f"changed {name}\n")
            for name in added:
                out.write(f"new {name}\n")
            for name in removed:
                out.write(f"gone {name}\n")
    return 0


# OpenROAD's Python reports any SystemExit as an error, so only a failure exits
if __name__ == "__main__":
    if main():
        sys.exit(1)
