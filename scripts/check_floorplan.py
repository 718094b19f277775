import argparse
import os
import re
import sys

import odb

TARGET_UTILIZATION = 0.46
UTILIZATION_TOLERANCE = 0.005
SLVT_LIMIT = 0.25
ASPECT = 1.2
KEEPOUT_SIZE = 20.0
KEEPOUT_LAYERS = ("M1", "M2", "M3")
PAIR_CHANNEL = 13.0
PIN_CHANNEL = 10.0
CHAIN_LIMIT = 500
TOP_SIGNAL_LAYER = "M7"
MACROS = {"fakeram_256x128": 14, "fakeram_256x64": 1, "fakeram_32x46": 1}
SIDES = {
    "north": ("in_",),
    "west": ("rq_", "rb_"),
    "east": ("cw_", "cr_"),
    "south": ("paddr", "psel", "penable", "pwrite", "pwdata", "prdata", "pready", "pslverr",
              "scan_", "clk", "rst_n", "pclk", "presetn"),
}

failures = []


def result(name, ok, detail):
    print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
    if not ok:
        failures.append(name)


def flow_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"set (\w+) (.+)$", line.strip())
        if match:
            settings[match.group(1)] = match.group(2).strip("{}")
    return settings


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def box_of(shape):
    return (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())


def layer_number(name):
    return int(name[1:]) if re.fullmatch(r"M\d", name) else 0


def load(path):
    db = odb.dbDatabase.create()
    if path.endswith(".def"):
        raise SystemExit("check_floorplan: give the database, not a DEF")
    odb.read_db(db, path)
    return db


def macro_groups(block):
    groups = {"store": [], "readback": [], "staging": [], "directory": [], "die_queue": []}
    for inst in block.getInsts():
        master = inst.getMaster()
        if not master.isBlock():
            continue
        name = inst.getName()
        for group in groups:
            if f"u_{group}" in name:
                groups[group].append(inst)
    return groups


def pin_edge_x(inst):
    box = inst.getBBox()
    return box.xMin() if inst.getOrient() in ("R0", "MX") else box.xMax()


def check_outline(block, dbu):
    die = block.getDieArea()
    width = die.dx() / dbu
    height = die.dy() / dbu
    result("outline", abs(width / height - ASPECT) < 0.01 * ASPECT,
           f"die {width:.3f} x {height:.3f} um, ratio {width / height:.4f}")


def utilization(block, dbu):
    core = block.getCoreArea()
    core_area = core.dx() * core.dy() / dbu / dbu
    area = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType() in ("CORE_WELLTAP", "CORE_SPACER", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST"):
            continue
        if master.getName().startswith(("FILLER", "DECAP")):
            continue
        area += master.getWidth() * master.getHeight() / dbu / dbu
    return area / core_area


def check_utilization(block, start_block, dbu):
    start = utilization(start_block, dbu)
    result("utilization", abs(start - TARGET_UTILIZATION) <= UTILIZATION_TOLERANCE,
           f"{100 * start:.2f}% at the floorplan, {100 * utilization(block, dbu):.2f}% placed")


def check_threshold(block):
    # share of standard cells in the super-low threshold flavour, fill, decap and taps left out
    cells = 0
    slvt = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.getType() != "CORE":
            continue
        if master.getName().startswith(("FILLER", "DECAP", "TAPCELL")):
            continue
        cells += 1
        if master.getName().endswith("_SL"):
            slvt += 1
    share = slvt / cells if cells else 1.0
    result("slvt", cells > 0 and share <= SLVT_LIMIT,
           f"{slvt} of {cells} cells SLVT ({100 * share:.2f}%, limit {100 * SLVT_LIMIT:.0f}%)")


def check_keepout(block, dbu):
    die = block.getDieArea()
    half = KEEPOUT_SIZE / 2 * dbu
    centre_x = die.xMin() + die.dx() * 2 / 3
    centre_y = die.yMin() + die.dy() / 2
    region = (centre_x - half, centre_y - half, centre_x + half, centre_y + half)
    slack = 0.5 * dbu

    def covers(box):
        return (box[0] <= region[0] + slack and box[1] <= region[1] + slack
                and box[2] >= region[2] - slack and box[3] >= region[3] - slack)

    hard = [b for b in block.getBlockages() if not b.isSoft() and covers(box_of(b.getBBox()))]
    result("keepout placement blockage", bool(hard), f"{len(hard)} hard blockage over the 20 um square")
    for layer in KEEPOUT_LAYERS:
        found = [o for o in block.getObstructions()
                 if o.getBBox().getTechLayer().getName() == layer and covers(box_of(o.getBBox()))]
        result(f"keepout {layer} blockage", bool(found), f"{len(found)} routing blockage")

    inner = (region[0] + 1, region[1] + 1, region[2] - 1, region[3] - 1)
    inside = [i.getName() for i in block.getInsts() if overlaps(box_of(i.getBBox()), inner)]
    result("keepout", not inside, f"{len(inside)} instances inside" + (f", first {inside[0]}" if inside else ""))
    rows = [r.getName() for r in block.getRows() if overlaps(box_of(r.getBBox()), inner)]
    result("keepout rows", not rows, f"{len(rows)} rows cross it")

    wires = 0
    for net in block.getNets():
        for swire in net.getSWires():
            for shape in swire.getWires():
                if shape.isVia():
                    continue
                if shape.getTechLayer().getName() in KEEPOUT_LAYERS and overlaps(box_of(shape), inner):
                    wires += 1
        for shape, layer in wire_shapes(net):
            if layer in KEEPOUT_LAYERS and overlaps(box_of(shape), inner):
                wires += 1
    result("keepout wires", wires == 0, f"{wires} M1 to M3 shapes inside")


def check_pins(block, settings):
    die = block.getDieArea()
    wrong = []
    layers = {"north": settings["pin_layer_vertical"], "south": settings["pin_layer_vertical"],
              "west": settings["pin_layer_horizontal"], "east": settings["pin_layer_horizontal"]}
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        side = next((s for s, prefixes in SIDES.items() if any(name.startswith(p) for p in prefixes)), None)
        if side is None:
            wrong.append(f"{name} belongs to no interface")
            continue
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                edge = {"north": box.yMax() == die.yMax(), "south": box.yMin() == die.yMin(),
                        "west": box.xMin() == die.xMin(), "east": box.xMax() == die.xMax()}[side]
                if not edge or box.getTechLayer().getName() != layers[side]:
                    wrong.append(f"{name} on {box.getTechLayer().getName()} at "
                                 f"({box.xMin()}, {box.yMin()}), expected the {side} edge")
    result("pin sides", not wrong, f"{len(wrong)} misplaced" + (f", first {wrong[0]}" if wrong else ""))


def check_macros(block, dbu):
    tech = block.getDataBase().getTech()
    counts = {}
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            counts[inst.getMaster().getName()] = counts.get(inst.getMaster().getName(), 0) + 1
    result("macro count", counts == MACROS, f"{counts}")

    core = block.getCoreArea()
    die = block.getDieArea()
    macros = [i for i in block.getInsts() if i.getMaster().isBlock()]
    grid = tech.getManufacturingGrid() if tech.hasManufacturingGrid() else 1
    m4 = block.findTrackGrid(tech.findLayer("M4"))
    track_y = set(m4.getGridY()) if m4 else set()
    problems = []
    for inst in macros:
        box = box_of(inst.getBBox())
        name = inst.getName()
        if inst.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER"):
            problems.append(f"{name} is {inst.getPlacementStatus()}")
        if box[0] < core.xMin() or box[1] < core.yMin() or box[2] > core.xMax() or box[3] > core.yMax():
            problems.append(f"{name} leaves the core")
        if any(v % grid for v in box):
            problems.append(f"{name} is off the manufacturing grid")
        if inst.getOrient() not in ("R0", "MY"):
            problems.append(f"{name} is not upright ({inst.getOrient()})")
        for iterm in inst.getITerms():
            if iterm.getSigType() in ("POWER", "GROUND"):
                continue
            shapes = [g for p in iterm.getMTerm().getMPins() for g in p.getGeometry()]
            if any(box[1] + (g.yMin() + g.yMax()) // 2 not in track_y for g in shapes):
                problems.append(f"{name}/{iterm.getMTerm().getName()} is off the M4 tracks")
                break
        for other in macros:
            if other is not inst and overlaps(box, box_of(other.getBBox())):
                problems.append(f"{name} overlaps {other.getName()}")
    result("macro legality", not problems, f"{len(problems)} problems" + (f", first {problems[0]}" if problems else ""))

    groups = macro_groups(block)
    core_mid_y = (core.yMin() + core.yMax()) / 2
    core_w = core.dx()

    store = sorted(groups["store"], key=lambda i: i.getBBox().xMin())
    readback = sorted(groups["readback"], key=lambda i: i.getBBox().xMin())
    for label, row, north in (("store", store, True), ("readback", readback, False)):
        issues = []
        for inst in row:
            box = inst.getBBox()
            if north and box.yMin() < core_mid_y:
                issues.append(f"{inst.getName()} is not in the north row")
            if not north and (box.yMax() > core_mid_y or box.xMax() > core.xMin() + 0.4 * core_w):
                issues.append(f"{inst.getName()} is not in the south-west")
        for west, east in zip(row[0::2], row[1::2]):
            channel = (east.getBBox().xMin() - west.getBBox().xMax()) / dbu
            if west.getOrient() != "MY" or east.getOrient() != "R0":
                issues.append(f"{west.getName()} and {east.getName()} are not a mirrored pair")
            elif abs(channel - PAIR_CHANNEL) > 0.1:
                issues.append(f"channel of {channel:.3f} um after {west.getName()}")
        result(f"{label} macros", not issues and len(row) in (8, 4),
               f"{len(row)} in mirrored pairs" + (f", {issues[0]}" if issues else ""))

    issues = []
    staging = groups["staging"]
    if len(staging) != 2 or len({i.getBBox().xMin() for i in staging}) != 1:
        issues.append("the staging macros are not stacked")
    for inst in staging:
        if inst.getOrient() != "R0" or core.xMax() - inst.getBBox().xMax() > 10 * dbu:
            issues.append(f"{inst.getName()} is not on the east edge facing west")
    for inst in groups["directory"]:
        box = inst.getBBox()
        if box.yMax() > core_mid_y or not (core.xMin() + core_w / 3 <= box.xMin() <= core.xMin() + 2 * core_w / 3):
            issues.append(f"{inst.getName()} is not in the south centre")
    for inst in groups["die_queue"]:
        if inst.getBBox().xMin() < core.xMin() + core_w / 2:
            issues.append(f"{inst.getName()} is not in the east half near the output")
    for inst in staging + groups["directory"] + groups["die_queue"]:
        box = inst.getBBox()
        edge = pin_edge_x(inst)
        lane = (edge - PIN_CHANNEL * dbu + 1, box.yMin(), edge - 1, box.yMax()) if inst.getOrient() == "R0" \
            else (edge + 1, box.yMin(), edge + PIN_CHANNEL * dbu - 1, box.yMax())
        for other in macros:
            if other is not inst and overlaps(lane, box_of(other.getBBox())):
                issues.append(f"{other.getName()} sits in the pin channel of {inst.getName()}")
    result("other macros", not issues and len(groups["directory"]) == 1 and len(groups["die_queue"]) == 1,
           issues[0] if issues else "staging stacked on the east edge, directory south centre, die queue by the output")


def clock_port(iterm):
    net = iterm.getNet()
    for _ in range(32):
        if net is None:
            return None
        bterms = list(net.getBTerms())
        if bterms:
            return bterms[0].getName()
        drivers = [i for i in net.getITerms() if i.isOutputSignal()]
        if not drivers:
            return None
        inputs = [i for i in drivers[0].getInst().getITerms()
                  if i.isInputSignal() and i.getMTerm().getName() in ("CLK", "A")]
        if not inputs:
            return None
        net = inputs[0].getNet()
    return None


def is_repeater(inst):
    return re.match(r"(BUF|INV|HB)", inst.getMaster().getName()) is not None


def chain_successors(net, seen):
    found = []
    for iterm in net.getITerms():
        inst = iterm.getInst()
        if not iterm.isInputSignal() or inst.getName() in seen:
            continue
        if iterm.getMTerm().getName() == "SI":
            found.append(inst)
        elif is_repeater(inst) and iterm.getMTerm().getName() == "A":
            seen.add(inst.getName())
            output = next(i for i in inst.getITerms() if i.isOutputSignal())
            if output.getNet() is not None:
                found.extend(chain_successors(output.getNet(), seen))
    return found


def chain_reaches_port(net, port, seen):
    if any(b.getName() == port for b in net.getBTerms()):
        return True
    for iterm in net.getITerms():
        inst = iterm.getInst()
        if iterm.isInputSignal() and is_repeater(inst) and inst.getName() not in seen:
            seen.add(inst.getName())
            output = next(i for i in inst.getITerms() if i.isOutputSignal())
            if output.getNet() is not None and chain_reaches_port(output.getNet(), port, seen):
                return True
    return False


def check_scan(block, settings):
    flops = [i for i in block.getInsts() if i.getMaster().getName().startswith("SDF")]
    if not flops or all(f.findITerm("SI").getNet() is None for f in flops):
        result("scan chains", True, "not stitched yet")
        return
    first_stage = settings["sync_first_stage"]
    scan_en = block.findBTerm("scan_en").getNet()
    unenabled = [f.getName() for f in flops if f.findITerm("SE").getNet() is None]
    result("scan enable", not unenabled, f"{len(unenabled)} scan flops without scan_en")

    chained = set()
    problems = []
    lengths = []
    index = 0
    while block.findBTerm(f"scan_in[{index}]") is not None:
        start = block.findBTerm(f"scan_in[{index}]").getNet()
        net = start
        chain = []
        while net is not None:
            successors = chain_successors(net, set())
            if len(successors) > 1:
                problems.append(f"chain {index} forks after {len(chain)} flops")
                break
            if not successors:
                break
            flop = successors[0]
            if flop.getName() in chained:
                problems.append(f"chain {index} meets {flop.getName()} twice")
                break
            chained.add(flop.getName())
            chain.append(flop)
            net = flop.findITerm("QN").getNet()
        if not chain:
            problems.append(f"chain {index} is empty")
        else:
            domains = {clock_port(f.findITerm("CLK")) for f in chain}
            if len(domains) != 1 or None in domains:
                problems.append(f"chain {index} mixes clocks {sorted(map(str, domains))}")
            if re.fullmatch(first_stage.replace(".", r"\.").replace("*", ".*"), chain[-1].getName()):
                problems.append(f"chain {index} ends on the synchroniser stage {chain[-1].getName()}")
            if not chain_reaches_port(net, f"scan_out[{index}]", set()):
                problems.append(f"chain {index} does not reach scan_out[{index}]")
        lengths.append(len(chain))
        index += 1
    missing = len(flops) - len(chained)
    if missing:
        problems.append(f"{missing} scan flops are on no chain")
    if lengths and max(lengths) > CHAIN_LIMIT:
        problems.append(f"a chain holds {max(lengths)} flops")
    result("scan chains", not problems,
           f"{index} chains of {min(lengths, default=0)} to {max(lengths, default=0)} flops, {len(flops)} flops"
           + (f", {problems[0]}" if problems else ""))


def check_settings(settings):
    utilization_ok = abs(float(settings["utilization"]) - TARGET_UTILIZATION) < 1e-9
    result("flow utilization", utilization_ok, f"utilization {settings['utilization']}")
    low, high = settings["signal_layers"].split("-")
    clock_low, clock_high = settings["clock_layers"].split("-")
    top = layer_number(TOP_SIGNAL_LAYER)
    layers_ok = layer_number(high) <= top and layer_number(clock_high) <= top and layer_number(low) >= 1
    result("routing layers", layers_ok, f"signals {settings['signal_layers']}, clocks {settings['clock_layers']}")
    result("flow scan limit", int(settings["scan_chain_limit"]) <= CHAIN_LIMIT,
           f"{settings['scan_chain_limit']} flops a chain")


def wire_shapes(net):
    # the routed wire segments of a net, walked path by path, each with its layer
    wire = net.getWire()
    if wire is None:
        return []
    shapes = []
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    while paths.getNextPath(path):
        shape = odb.dbWirePathShape()
        while paths.getNextShape(shape):
            if not shape.shape.isVia():
                shapes.append((shape.shape, shape.layer.getName()))
            shape = odb.dbWirePathShape()
    return shapes


def check_wire_layers(block):
    high = 0
    top = layer_number(TOP_SIGNAL_LAYER)
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        for shape, layer in wire_shapes(net):
            if layer_number(layer) > top:
                high += 1
    for bterm in block.getBTerms():
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                if bterm.getSigType() not in ("POWER", "GROUND") and layer_number(box.getTechLayer().getName()) > top:
                    high += 1
    result("signal layers", high == 0, f"{high} signal shapes above {TOP_SIGNAL_LAYER}")


def break_macro(source, target):
    db = load(source)
    block = db.getChip().getBlock()
    die = block.getDieArea()
    store = sorted(macro_groups(block)["store"], key=lambda i: i.getName())[0]
    box = store.getBBox()
    x = int(die.xMin() + die.dx() * 2 / 3 - (box.xMax() - box.xMin()) / 2)
    y = int(die.yMin() + die.dy() / 2 - (box.yMax() - box.yMin()) / 2)
    store.setPlacementStatus("PLACED")
    store.setLocation(x, y)
    store.setPlacementStatus("FIRM")
    odb.write_db(db, target)
    print(f"moved {store.getName()} into the keep-out, written to {target}")


def break_wire(source, target):
    # one signal net gets an M2 wire straight across the keep-out
    db = load(source)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    centre_x = int(die.xMin() + die.dx() * 2 / 3)
    centre_y = int(die.yMin() + die.dy() / 2)
    reach = int(KEEPOUT_SIZE * dbu)
    net = next(n for n in block.getNets() if n.getSigType() == "SIGNAL" and n.getWire() is None)
    wire = odb.dbWire_create(net)
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    encoder.newPath(db.getTech().findLayer("M2"), "ROUTED")
    encoder.addPoint(centre_x - reach, centre_y)
    encoder.addPoint(centre_x + reach, centre_y)
    encoder.end()
    odb.write_db(db, target)
    print(f"routed {net.getName()} across the keep-out on M2, written to {target}")


def break_threshold(source, target):
    # every third standard cell takes its SLVT twin, which puts about a third of the cells over
    # the limit
    db = load(source)
    block = db.getChip().getBlock()
    lef = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef", "asap7sc7p5t_28_SL_1x_220121a.lef")
    library = odb.read_lef(db, lef)
    swapped = 0
    cells = [inst for inst in block.getInsts()
             if inst.getMaster().getType() == "CORE" and inst.getMaster().getName().endswith("_L")]
    for inst in cells[::3]:
        twin = library.findMaster(inst.getMaster().getName()[:-1] + "SL")
        if twin is not None and inst.swapMaster(twin):
            swapped += 1
    odb.write_db(db, target)
    print(f"swapped {swapped} cells to SLVT, written to {target}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database")
    parser.add_argument("target", nargs="?")
    parser.add_argument("--start", help="floorplan database for the starting utilization")
    parser.add_argument("--config", default="flow/config.tcl")
    parser.add_argument("--break", dest="breakage", choices=["macro-in-keepout", "wire-in-keepout", "slvt"])
    args = parser.parse_args()

    if args.breakage == "macro-in-keepout":
        break_macro(args.database, args.target)
        return 0
    if args.breakage == "wire-in-keepout":
        break_wire(args.database, args.target)
        return 0
    if args.breakage == "slvt":
        break_threshold(args.database, args.target)
        return 0

    settings = flow_settings(args.config)
    block = load(args.database).getChip().getBlock()
    start = args.start or os.path.join(os.path.dirname(args.database), "2_floorplan.odb")
    start_block = load(start).getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()

    check_settings(settings)
    check_outline(block, dbu)
    check_utilization(block, start_block, dbu)
    check_threshold(block)
    check_keepout(block, dbu)
    check_pins(block, settings)
    check_macros(block, dbu)
    check_scan(block, settings)
    check_wire_layers(block)

    print(f"check_floorplan: {'FAIL' if failures else 'PASS'} ({len(failures)} failed)")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
