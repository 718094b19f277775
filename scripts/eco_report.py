import argparse
import sys

import odb

ADDED_LIMIT = 150
CHANGED_SHARE = 0.01
FILL_PREFIXES = ("FILLER", "DECAP")


def load(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db, db.getChip().getBlock()


def cells(block):
    found = {}
    for inst in block.getInsts():
        master = inst.getMaster().getName()
        if master.startswith(FILL_PREFIXES):
            continue
        found[inst.getName()] = (master, inst.getLocation(), inst.getPlacementStatus())
    return found


def wires(block):
    found = {}
    for net in block.getNets():
        wire = net.getWire()
        if wire is not None and not net.isSpecial():
            found[net.getName()] = (wire.length(), wire.getLength())
    return found


def place(location, dbu):
    return f"({location[0] / dbu:.3f}, {location[1] / dbu:.3f})"


def break_database(mode, start, out):
    # a bad database for the report to reject: 2% of the placed cells moved by one site
    db, block = load(start)
    if mode != "move-cells":
        raise SystemExit(f"eco_report: no break mode '{mode}'")
    placed = [inst for inst in block.getInsts() if inst.getPlacementStatus() == "PLACED" and not inst.getMaster().isBlock()
              and not inst.getMaster().getName().startswith(FILL_PREFIXES)]
    step = block.getRows()[0].getSite().getWidth()
    count = int(0.02 * len(placed)) + 1
    for inst in placed[::max(1, len(placed) // count)][:count]:
        x, y = inst.getLocation()
        inst.setLocation(x + step, y)
    odb.write_db(db, out)
    print(f"eco_report: moved {count} of {len(placed)} placed cells by one site into {out}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start")
    parser.add_argument("patched")
    parser.add_argument("--break", dest="break_mode")
    parser.add_argument("--frozen", help="TOML file to write the [frozen] except list to")
    options = parser.parse_args()

    if options.break_mode:
        break_database(options.break_mode, options.start, options.patched)
        return 0

    _, start_block = load(options.start)
    _, patched_block = load(options.patched)
    dbu = start_block.getDbUnitsPerMicron()
    before = cells(start_block)
    after = cells(patched_block)

    added = sorted(name for name in after if name not in before)
    removed = sorted(name for name in before if name not in after)
    resized = sorted(name for name in after if name in before and after[name][0] != before[name][0])
    moved = sorted(name for name in after if name in before and after[name][1] != before[name][1])
    placed = sum(1 for master, _, status in before.values() if status == "PLACED")
    changed = set(resized) | set(moved)
    old_wires = wires(start_block)
    rerouted = [name for name, wire in wires(patched_block).items() if old_wires.get(name) != wire]

    for name in added:
        master, location, _ = after[name]
        print(f"added {name} {master} {place(location, dbu)}")
    for name in removed:
        master, location, _ = before[name]
        print(f"removed {name} {master} {place(location, dbu)}")
    for name in sorted(changed):
        old_master, old_location, _ = before[name]
        master, location, _ = after[name]
        print(f"{'resized' if name in resized else 'moved'} {name} {old_master} {place(old_location, dbu)}"
              f" -> {master} {place(location, dbu)}")

    # the names that the sign-off configuration's [frozen] table lets change: the start gates that
    # the patch removed, and the new flops, which join the clock tree. A moved start cell is not
    # listed, so that the check judges it.
    flops = [name for name in added if after[name][0].startswith(("SDF", "DFF"))]
    listed = sorted(set(removed) | set(flops))
    patterns = [name.replace("\\", "") for name in listed]
    print(f"eco_report: {len(patterns)} names for the [frozen] except list")
    if options.frozen:
        with open(options.frozen, "w") as out:
            out.write("[frozen]\nexcept = [\n" + "".join(f"  '{pattern}',\n" for pattern in patterns) + "]\n")

    failures = []
    share = len(changed) / placed if placed else 1.0
    print(f"eco_report: {len(added)} cells added, {len(removed)} removed, {len(resized)} resized, "
          f"{len(moved)} moved, of {placed} placed cells; {len(rerouted)} nets rerouted")
    if not placed:
        failures.append("placed")
        print("FAIL placed: the start database has no placed cell")
    if len(added) > ADDED_LIMIT:
        failures.append("added")
        print(f"FAIL added: {len(added)} cells added, limit {ADDED_LIMIT}")
    else:
        print(f"PASS added: {len(added)} cells added, limit {ADDED_LIMIT}")
    if share > CHANGED_SHARE:
        failures.append("moved")
        print(f"FAIL moved: {len(changed)} cells moved or resized ({100 * share:.2f}%), limit {100 * CHANGED_SHARE:.0f}%")
    else:
        print(f"PASS moved: {len(changed)} cells moved or resized ({100 * share:.2f}%), limit {100 * CHANGED_SHARE:.0f}%")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
