import argparse
import os
import re
import sys

import odb

UTILIZATION = 52.0
UTILIZATION_TOLERANCE = 1.5
RATIO = 1.6
RATIO_TOLERANCE = 0.01
CHAINS = 8
CLOCK_PIN_OFFSET_UM = 1.0
PIN_ROOM_UM = 4.0
BAND_M6_SUPPLY_SHARE = 1 / 6
BUS_BITS = 272
STAGE_DEPTH = 4
PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7")
LEFS = ["asap7_tech_1x_201209.lef", "asap7sc7p5t_28_R_1x_220121a.lef",
        "fakeregfile_128x64.lef", "fakeregfile_64x64.lef", "fakeram7_256x32.lef"]

PENDING = os.environ.get("QUITMAN_PENDING") or \
    os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "signoff", "pending")

results = []
listed = []
evaluated = {}


def pending_keys(path=PENDING):
    # the project's own misses stand in the open items under a key without a colon
    keys = set()
    if os.path.exists(path):
        with open(path) as rows:
            for row in rows:
                fields = row.split()
                if fields and ":" not in fields[0]:
                    keys.add(fields[0])
    return keys


LISTED_KEYS = pending_keys()


def check(name, passed, detail):
    key = name.replace(" ", "_")
    evaluated[key] = evaluated.get(key, True) and passed
    if not passed and key in LISTED_KEYS:
        listed.append(key)
        print(f"MISS  {name}: {detail} (listed in signoff/pending as {key})")
        return
    results.append(passed)
    print(f"{'PASS' if passed else 'FAIL'}  {name}: {detail}")


def check_listed():
    # a row for a check that now passes must go, as for the sign-off command's own rows
    for key in sorted(LISTED_KEYS):
        if evaluated.get(key):
            check(f"{key} listed", False, "the check passes, so its row in signoff/pending must go")


def summary():
    check_listed()
    failed = results.count(False)
    print(f"{len(results) - failed} passed, {len(listed)} listed as open, {failed} failed")
    return 1 if failed else 0


def settings(path):
    values = {}
    with open(path) as config:
        for line in config:
            match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
            if match:
                values[match.group(1)] = match.group(2)
    return values


def load(path):
    if not path or not os.path.exists(path):
        sys.exit(f"check_floorplan: no layout at {path}")
    db = odb.dbDatabase.create()
    if path.endswith(".def"):
        for lef in LEFS:
            odb.read_lef(db, os.path.join(PLATFORM, "lef", lef))
        odb.read_def(db.getTech(), path)
    else:
        odb.read_db(db, path)
    return db.getChip().getBlock()


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def area(block, box):
    return microns(block, box.dx()) * microns(block, box.dy())


def macros(block):
    return [inst for inst in block.getInsts() if inst.getMaster().isBlock()]


def pin_side(inst):
    box = inst.getBBox()
    xs, ys = [], []
    for iterm in inst.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND"):
            continue
        pin = iterm.getBBox()
        xs.append((pin.xMin() + pin.xMax()) / 2)
        ys.append((pin.yMin() + pin.yMax()) / 2)
    x = sum(xs) / len(xs)
    y = sum(ys) / len(ys)
    distances = {"west": x - box.xMin(), "east": box.xMax() - x,
                 "south": y - box.yMin(), "north": box.yMax() - y}
    return min(distances, key=distances.get)


def utilization(block):
    used = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType() in ("CORE_WELLTAP", "CORE_SPACER", "ENDCAP"):
            continue
        used += microns(block, master.getWidth()) * microns(block, master.getHeight())
    return 100.0 * used / area(block, block.getCoreArea())


def check_outline(block):
    die = block.getDieArea()
    ratio = die.dx() / die.dy()
    check("outline", die.dx() > die.dy() and abs(ratio - RATIO) <= RATIO_TOLERANCE,
          f"{microns(block, die.dx()):.3f} x {microns(block, die.dy()):.3f} um, "
          f"ratio {ratio:.3f} (target {RATIO} +- {RATIO_TOLERANCE}, long side east-west)")


def check_halos(block):
    missing = []
    for inst in macros(block):
        halo = inst.getHalo()
        box = inst.getBBox()
        if halo is None:
            missing.append(f"{inst.getName()} has no halo")
            continue
        x0, y0 = box.xMin() - halo.xMin(), box.yMin() - halo.yMin()
        x1, y1 = box.xMax() + halo.xMax(), box.yMax() + halo.yMax()
        for row in block.getRows():
            rect = row.getBBox()
            if rect.xMin() < x1 and rect.xMax() > x0 and rect.yMin() < y1 and rect.yMax() > y0:
                missing.append(f"row {row.getName()} inside the halo of {inst.getName()}")
                break
    check("keep-outs", not missing and macros(block),
          "; ".join(missing[:4]) if missing else f"{len(macros(block))} macros with halos clear of rows")


def edge_of(block, bterm):
    die = block.getDieArea()
    box = bterm.getBBox()
    if box.xMin() <= die.xMin():
        return "west"
    if box.xMax() >= die.xMax():
        return "east"
    if box.yMax() >= die.yMax():
        return "north"
    if box.yMin() <= die.yMin():
        return "south"
    return "inside"


def check_pins(block):
    wrong = []
    heights = {}
    for bterm in block.getBTerms():
        name = bterm.getName()
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        if name.startswith("bus_in_"):
            side = "west"
        elif name.startswith("bus_out_"):
            side = "east"
        elif name.startswith("obs_"):
            side = "north"
        else:
            side = "south"
        placed = edge_of(block, bterm)
        if placed != side:
            wrong.append(f"{name} {placed}, not {side}")
        if name.startswith("bus_"):
            box = bterm.getBBox()
            heights.setdefault(name.split("_", 2)[2], set()).add(box.yMin() + box.yMax())
    check("pin sides", not wrong,
          "; ".join(wrong[:4]) if wrong else "bus_in west, bus_out east, obs north, the rest south")
    skewed = [bit for bit, ys in heights.items() if len(ys) != 1]
    check("bus bits aligned", heights and not skewed,
          f"{len(skewed)} bits differ in height, first {sorted(skewed)[:3]}" if skewed
          else f"{len(heights)} bits of bus_in and bus_out at the same height")
    clock = block.findBTerm("core_clk")
    die = block.getDieArea()
    if clock is None:
        check("core_clk at the south centre", False, "no core_clk port")
        return
    box = clock.getBBox()
    offset = microns(block, abs(box.xMin() + box.xMax() - die.xMin() - die.xMax()) / 2)
    check("core_clk at the south centre",
          edge_of(block, clock) == "south" and offset <= CLOCK_PIN_OFFSET_UM,
          f"{offset:.3f} um from the centre (limit {CLOCK_PIN_OFFSET_UM})")


def check_orientation(block):
    faults = []
    groups = {}
    for inst in macros(block):
        groups.setdefault(inst.getMaster().getName(), []).append(inst)
    for master, insts in groups.items():
        centre = sum((i.getBBox().xMin() + i.getBBox().xMax()) / 2 for i in insts) / len(insts)
        columns = {i.getBBox().xMin() for i in insts}
        for inst in insts:
            box = inst.getBBox()
            side = pin_side(inst)
            if not room_beyond(block, inst, side):
                faults.append(f"{inst.getName()} pins {side}, against the core edge or a macro")
            if len(columns) > 1:
                facing = "east" if (box.xMin() + box.xMax()) / 2 < centre else "west"
                if side != facing:
                    faults.append(f"{inst.getName()} pins {side}, channel {facing}")
                continue
            unit = unit_centre(block, inst)
            if unit is not None and not on_side(box, side, unit):
                faults.append(f"{inst.getName()} pins {side}, its unit beyond another edge")
    check("macro orientation", not faults and groups,
          "; ".join(faults[:4]) if faults else
          f"{sum(len(v) for v in groups.values())} macros, grouped ones facing their channel "
          "and single ones their unit")


def room_beyond(block, macro, side):
    box = macro.getBBox()
    depth = int(PIN_ROOM_UM * block.getDbUnitsPerMicron())
    x0, y0, x1, y1 = box.xMin(), box.yMin(), box.xMax(), box.yMax()
    strip = {"west": (x0 - depth, y0, x0, y1), "east": (x1, y0, x1 + depth, y1),
             "south": (x0, y0 - depth, x1, y0), "north": (x0, y1, x1, y1 + depth)}[side]
    core = block.getCoreArea()
    if strip[0] < core.xMin() or strip[1] < core.yMin() or strip[2] > core.xMax() or strip[3] > core.yMax():
        return False
    for other in macros(block):
        rect = other.getBBox()
        if other != macro and rect.xMin() < strip[2] and rect.xMax() > strip[0] \
                and rect.yMin() < strip[3] and rect.yMax() > strip[1]:
            return False
    return True


def unit_centre(block, macro):
    unit = macro.getName().split("/")[0] + "/"
    xs, ys = [], []
    for inst in block.getInsts():
        if inst.getName().startswith(unit) and inst != macro and inst.isPlaced() \
                and not inst.getMaster().isBlock():
            box = inst.getBBox()
            xs.append((box.xMin() + box.xMax()) / 2)
            ys.append((box.yMin() + box.yMax()) / 2)
    if not xs:
        return None
    return sum(xs) / len(xs), sum(ys) / len(ys)


def is_register(inst):
    return re.match(r"(SDF|DFF|ASYNC_DFF|DHL|DLL)", inst.getMaster().getName()) is not None


def stage_registers(block, prefix, forward):
    found = set()
    frontier = [b.getNet() for b in block.getBTerms() if b.getName().startswith(prefix) and b.getNet()]
    seen = set()
    for _ in range(STAGE_DEPTH):
        following = []
        for net in frontier:
            if forward:
                iterms = [i for i in net.getITerms() if i.isInputSignal()]
            else:
                iterms = [i for i in net.getITerms() if i.isOutputSignal()]
            for iterm in iterms:
                inst = iterm.getInst()
                if is_register(inst):
                    found.add(inst)
                elif inst.getName() not in seen and not inst.getMaster().isBlock():
                    seen.add(inst.getName())
                    for other in inst.getITerms():
                        wanted = other.isOutputSignal() if forward else other.isInputSignal()
                        if wanted and other.getNet() is not None:
                            following.append(other.getNet())
        frontier = following
    return found


def check_bus_stages(block):
    placed = macros(block)
    if not placed:
        check("bus stages", False, "no macros to measure the bands from")
        return
    band = bus_band(block)
    beside = [m for m in placed if band is None
              or (m.getBBox().yMax() > band[0] and m.getBBox().yMin() < band[1])] or placed
    west = min(m.getBBox().xMin() for m in beside)
    east = max(m.getBBox().xMax() for m in beside)
    first = stage_registers(block, "bus_in_", True)
    second = stage_registers(block, "bus_out_", False)
    stray = [i.getName() for i in first if i.getBBox().xMax() > west]
    stray += [i.getName() for i in second if i.getBBox().xMin() < east]
    check("bus stages", len(first) == BUS_BITS and len(second) == BUS_BITS and not stray,
          f"{len(first)} stage 1 registers west of {microns(block, west):.2f} um, "
          f"{len(second)} stage 2 east of {microns(block, east):.2f} um, {len(stray)} outside"
          + (f", first {sorted(stray)[:2]}" if stray else ""))


def on_side(box, side, point):
    x, y = point
    return {"west": x < box.xMin(), "east": x > box.xMax(),
            "south": y < box.yMin(), "north": y > box.yMax()}[side]


def scan_successors(net, seen):
    # scan inputs reached through buffers and inverters, and a chain's end through the gate that
    # holds its scan_out low outside scan test
    found = []
    for bterm in net.getBTerms():
        if bterm.getName().startswith("scan_out"):
            found.append(bterm)
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            continue
        inst = iterm.getInst()
        master = inst.getMaster().getName()
        pin = iterm.getMTerm().getName()
        if pin == "SI" or (master.startswith("DLL") and pin == "D"):
            found.append(iterm)
        elif (re.match(r"(BUF|INV|HB)", master)
              or (inst.getName().startswith("scan_out_gate_") and pin == "A")) \
                and inst.getName() not in seen:
            seen.add(inst.getName())
            for output in inst.getITerms():
                if output.isOutputSignal() and output.getNet() is not None:
                    found.extend(scan_successors(output.getNet(), seen))
    return found


def check_chains(block):
    lengths = []
    faults = []
    for chain in range(CHAINS):
        port = block.findBTerm(f"scan_in[{chain}]")
        net = port.getNet() if port else None
        if net is None:
            faults.append(f"chain {chain} has no scan input")
            continue
        length = 0
        seen = set()
        while True:
            nexts = scan_successors(net, seen)
            if len(nexts) != 1:
                faults.append(f"chain {chain} forks or stops after {length} flops")
                break
            step = nexts[0]
            if isinstance(step, odb.dbBTerm):
                if step.getName() != f"scan_out[{chain}]":
                    faults.append(f"chain {chain} ends at {step.getName()}")
                lengths.append(length)
                break
            inst = step.getInst()
            if inst.getName() in seen:
                faults.append(f"chain {chain} loops at {inst.getName()}")
                break
            seen.add(inst.getName())
            if step.getMTerm().getName() == "SI":
                length += 1
            outputs = [i.getNet() for i in inst.getITerms() if i.isOutputSignal() and i.getNet()]
            if not outputs:
                faults.append(f"chain {chain} stops at {inst.getName()}")
                break
            net = outputs[0]
    scan_flops = sum(1 for i in block.getInsts() if i.getMaster().getName().startswith("SDF"))
    if not faults and sum(lengths) != scan_flops:
        faults.append(f"{sum(lengths)} flops on chains, {scan_flops} scan flops")
    check("scan chains", not faults,
          "; ".join(faults[:4]) if faults else f"{CHAINS} chains of {min(lengths)} to {max(lengths)} flops")


def check_layers(block, config):
    layer = config.get("MAX_ROUTING_LAYER")
    stored = block.getMaxRoutingLayer()
    stored_name = None
    tech = block.getDataBase().getTech()
    for candidate in tech.getLayers():
        if candidate.getRoutingLevel() == stored and stored > 0:
            stored_name = candidate.getName()
    high = [b.getName() for b in block.getBTerms() if b.getSigType() not in ("POWER", "GROUND")
            for pin in b.getBPins() for box in pin.getBoxes()
            if box.getTechLayer().getRoutingLevel() > 7]
    check("signal layers", layer == "M7" and stored_name in (None, "M7") and not high,
          f"MAX_ROUTING_LAYER {layer}, database {stored_name or 'unset'}, "
          f"{len(high)} signal pins above M7")


def check_supply(block, band):
    faults = []
    taken = {}
    for name in ("VDD", "VSS"):
        net = block.findNet(name)
        if net is None:
            faults.append(f"no {name}")
            continue
        pin_layers = {box.getTechLayer().getName() for bterm in net.getBTerms()
                      for pin in bterm.getBPins() for box in pin.getBoxes()}
        wire_layers = {box.getTechLayer().getName() for swire in net.getSWires()
                       for box in swire.getWires() if not box.isVia()}
        if pin_layers != {"M9"}:
            faults.append(f"{name} pins on {sorted(pin_layers) or 'nothing'}")
        if not {"M8", "M9"} <= wire_layers:
            faults.append(f"{name} has no {'M8' if 'M8' not in wire_layers else 'M9'} straps")
        if band:
            y0, y1 = band
            taken[name] = sum(min(box.yMax(), y1) - max(box.yMin(), y0)
                              for swire in net.getSWires() for box in swire.getWires()
                              if not box.isVia() and box.getTechLayer().getName() == "M6"
                              and box.yMin() < y1 and box.yMax() > y0)
    share = sum(taken.values()) / (band[1] - band[0]) if band else 0.0
    if share > BAND_M6_SUPPLY_SHARE:
        faults.append(f"M6 supply straps take {100 * share:.1f}% of the bus band "
                      f"(at most {100 * BAND_M6_SUPPLY_SHARE:.1f}%)")
    check("supply", not faults, "; ".join(faults) if faults else
          f"VDD and VSS pins on M9, straps on M8 and M9, M6 straps take {100 * share:.1f}% "
          f"of the bus band (at most {100 * BAND_M6_SUPPLY_SHARE:.1f}%)")


def bus_band(block):
    ys = [y for b in block.getBTerms() if b.getName().startswith("bus_")
          for y in (b.getBBox().yMin(), b.getBBox().yMax())]
    return (min(ys), max(ys)) if ys else None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--config", required=True)
    parser.add_argument("--floorplan", help="database after the power grid")
    parser.add_argument("--placed", help="database after global or detailed placement")
    parser.add_argument("--def", dest="def_file", help="one DEF for every check")
    args = parser.parse_args()
    config = settings(args.config)

    floorplan = load(args.def_file or args.floorplan)
    placed = floorplan if args.def_file else load(args.placed)

    start = utilization(floorplan)
    check("starting utilization", abs(start - UTILIZATION) <= UTILIZATION_TOLERANCE,
          f"{start:.2f}% (target {UTILIZATION} +- {UTILIZATION_TOLERANCE})")
    print(f"info  placed utilization: {utilization(placed):.2f}%")
    check_outline(placed)
    check_halos(placed)
    check_pins(placed)
    check_orientation(placed)
    check_bus_stages(placed)
    check_chains(placed)
    check_layers(placed, config)
    check_supply(placed, bus_band(placed))

    return summary()


if __name__ == "__main__":
    sys.exit(main())
