#!/usr/bin/env python3
import argparse
import os
import re
import sys

try:
    import odb
except ImportError:
    if os.environ.get("CHECK_FLOORPLAN_REEXEC"):
        sys.exit("check_floorplan: openroad -python has no odb module")
    os.environ["CHECK_FLOORPLAN_REEXEC"] = "1"
    try:
        os.execvp("openroad", ["openroad", "-python", "-exit", os.path.abspath(__file__)] + sys.argv[1:])
    except OSError as error:
        sys.exit(f"check_floorplan: cannot start openroad: {error}")

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PLATFORM_LEF = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")

# TARGETS
UTILIZATION_PCT = 53.0
UTILIZATION_TOLERANCE_PCT = 1.0
MIN_ROW_UM = 14.0
MIN_HALO_UM = 1.0
MIN_PIN_CHANNEL_UM = 14.0
MAX_CHANNEL_UM = 12.0
MAX_CHAIN = 1500
CLOCK_CENTRE_TOLERANCE_UM = 2.0

LEVELS = {
    "ctx_bank": {
        "max_layer": "M6",
        "chains": {index: "clk" for index in range(4)},
        "macros": {"fakeram_256x128": 4, "fakeregfile_64x64": 1},
        "lefs": [os.path.join(PLATFORM_LEF, "fakeram_256x128.lef"), os.path.join(PLATFORM_LEF, "fakeregfile_64x64.lef")],
    },
    "ctx_cache": {
        "max_layer": "M7",
        "chains": {**{index: "clk" for index in range(32, 43)}, 43: "fclk"},
        "macros": {"ctx_bank": 8},
        "lefs": [os.path.join(ROOT, "build", "ctx_bank", "views", "ctx_bank.lef")],
    },
}

# Ports of the top by edge; layers by edge at both levels
TOP_EDGES = [
    (r"^(rx|ack)_", "west"),
    (r"^(tx|cmd)_", "east"),
    (r"^(axi_|ahb_|scan_|clk$|rst_n$|fclk$|frst_n$)", "south"),
]
EDGE_LAYERS = {"north": {"M3", "M5"}, "south": {"M5", "M7"}, "west": {"M4", "M6"}, "east": {"M4", "M6"}}


class Report:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def item(self, name, misses, figure=""):
        if misses:
            self.failed += 1
            print(f"FAIL {name}: {misses[0]}" + (f" (and {len(misses) - 1} more)" if len(misses) > 1 else ""))
            for miss in misses[1:10]:
                print(f"     {miss}")
        else:
            self.passed += 1
            print(f"ok   {name}" + (f": {figure}" if figure else ""))


def um(value, block):
    return value / block.getDbUnitsPerMicron()


def load(path, level, lefs):
    db = odb.dbDatabase.create()
    if not os.path.isfile(path):
        sys.exit(f"check_floorplan: no database {path}")
    if path.endswith(".odb"):
        odb.read_db(db, path)
    else:
        odb.read_lef(db, os.path.join(PLATFORM_LEF, "asap7_tech_1x_201209.lef"))
        for flavor in ("L", "R", "SL"):
            odb.read_lef(db, os.path.join(PLATFORM_LEF, f"asap7sc7p5t_28_{flavor}_1x_220121a.lef"))
        for lef in lefs or LEVELS[level]["lefs"]:
            if not os.path.isfile(lef):
                sys.exit(f"check_floorplan: no LEF {lef}")
            odb.read_lef(db, lef)
        odb.read_def(db.getTech(), path)
    if db.getChip() is None or db.getChip().getBlock() is None:
        sys.exit(f"check_floorplan: {path} holds no design")
    return db


def flow_setting(name):
    path = os.path.join(ROOT, "flow", "flow.mk")
    with open(path) as stream:
        for line in stream:
            match = re.match(rf"^\s*{name}\s*[?:]?=\s*(\S+)", line)
            if match:
                return match.group(1)
    return None


def is_filler(master):
    return master.getType() in ("CORE_SPACER", "CORE_ANTENNACELL") or master.getName().startswith(("FILLER", "DECAP"))


def check_utilization(report, block, level):
    # The start counts the synthesized cells, scan flops included, and the macros. Buffers, taps
    # (source type DIST) and the cells that placement inserts (TIMING) are only shown: placement
    # removes synthesis's buffers and inserts its own.
    core = block.getCoreArea()
    core_area = um(core.dx(), block) * um(core.dy(), block)
    start = 0.0
    later = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if is_filler(master):
            continue
        area = um(master.getWidth(), block) * um(master.getHeight(), block)
        if master.isBlock() or (inst.getSourceType() == "NONE" and not re.match(r"^(BUF|HB)", master.getName())):
            start += area
        else:
            later += area
    figure = 100.0 * start / core_area
    shown = (f"{figure:.1f}% at the start, {100.0 * (start + later) / core_area:.1f}% with buffers and taps, "
             f"core {um(core.dx(), block):.2f} x {um(core.dy(), block):.2f} um")
    if level != "ctx_bank":
        report.item("utilization", [], shown)
        return
    misses = []
    setting = flow_setting("BANK_UTILIZATION")
    if setting is None:
        misses.append("flow/flow.mk sets no BANK_UTILIZATION")
    elif float(setting) != UTILIZATION_PCT:
        misses.append(f"flow/flow.mk sets BANK_UTILIZATION {setting}, the specification's start is {UTILIZATION_PCT:.0f}")
    if abs(figure - UTILIZATION_PCT) > UTILIZATION_TOLERANCE_PCT:
        misses.append(f"cells and macros fill {figure:.1f}% of the core at the start, "
                      f"target {UTILIZATION_PCT:.0f} +- {UTILIZATION_TOLERANCE_PCT:.0f}%")
    report.item("utilization", misses, shown)


def macros_of(block):
    return [inst for inst in block.getInsts() if inst.getMaster().isBlock()]


def pin_side(inst):
    """The side that a macro's signal pins face once placed: each has all its pins on one edge."""
    master = inst.getMaster()
    xs = []
    ys = []
    for mterm in master.getMTerms():
        if mterm.getSigType() in ("POWER", "GROUND"):
            continue
        for mpin in mterm.getMPins():
            for box in mpin.getGeometry():
                xs.append((box.xMin() + box.xMax()) / 2)
                ys.append((box.yMin() + box.yMax()) / 2)
    if not xs:
        return None
    width = master.getWidth()
    height = master.getHeight()
    if max(xs) < width / 4:
        side = "west"
    elif min(xs) > 3 * width / 4:
        side = "east"
    elif max(ys) < height / 4:
        side = "south"
    elif min(ys) > 3 * height / 4:
        side = "north"
    else:
        return None
    orient = inst.getOrient()
    if orient not in ("R0", "MY", "MX", "R180"):
        return None
    turn = {"west": "east", "east": "west", "north": "south", "south": "north"}
    if (side in ("west", "east") and orient in ("MY", "R180")) or (side in ("north", "south") and orient in ("MX", "R180")):
        side = turn[side]
    return side


def check_macros(report, block, level):
    core = block.getCoreArea()
    macros = macros_of(block)
    counts = {}
    for inst in macros:
        counts[inst.getMaster().getName()] = counts.get(inst.getMaster().getName(), 0) + 1
    misses = [f"{count} x {name} expected, {counts.get(name, 0)} found"
              for name, count in LEVELS[level]["macros"].items() if counts.get(name, 0) != count]
    for inst in macros:
        box = inst.getBBox()
        if inst.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER"):
            misses.append(f"{inst.getName()} is {inst.getPlacementStatus()}, not fixed")
        if box.xMin() < core.xMin() or box.yMin() < core.yMin() or box.xMax() > core.xMax() or box.yMax() > core.yMax():
            misses.append(f"{inst.getName()} leaves the core")
    for first in range(len(macros)):
        for second in range(first + 1, len(macros)):
            a = macros[first].getBBox()
            b = macros[second].getBBox()
            if a.xMin() < b.xMax() and b.xMin() < a.xMax() and a.yMin() < b.yMax() and b.yMin() < a.yMax():
                misses.append(f"{macros[first].getName()} overlaps {macros[second].getName()}")
    report.item("macros inside the core, not overlapping", misses, f"{len(macros)} macros")


def check_orientation(report, block, level):
    misses = []
    if level == "ctx_bank":
        for inst in macros_of(block):
            if inst.getOrient() not in ("R0", "MY"):
                misses.append(f"{inst.getName()} is {inst.getOrient()}; SRAMs stand upright (R0 or MY), "
                              "since their M4 pins are on one vertical edge")
    else:
        die = block.getDieArea()
        centre = (die.yMin() + die.yMax()) / 2
        for inst in macros_of(block):
            north = (inst.getBBox().yMin() + inst.getBBox().yMax()) / 2 > centre
            allowed = ("MX", "R180") if north else ("R0", "MY")
            if inst.getOrient() not in allowed:
                misses.append(f"{inst.getName()} in the {'north' if north else 'south'} row is {inst.getOrient()}, "
                              f"allowed {' or '.join(allowed)} so that its pins face the spine")
    report.item("macro orientation", misses)


def check_pin_channels(report, block, level):
    """Every macro's pin edge faces at least 14 um of logic (bank) or the spine (top)."""
    core = block.getCoreArea()
    macros = macros_of(block)
    misses = []
    for inst in macros:
        side = pin_side(inst)
        box = inst.getBBox()
        if side is None:
            misses.append(f"{inst.getName()} has no single pin edge in orientation {inst.getOrient()}")
            continue
        if level == "ctx_cache":
            centre = (block.getDieArea().yMin() + block.getDieArea().yMax()) / 2
            facing = "south" if (box.yMin() + box.yMax()) / 2 > centre else "north"
            if side != facing:
                misses.append(f"{inst.getName()} has its pins {side}, away from the spine")
            continue
        if side == "east":
            limit = core.xMax()
            for other in macros:
                ob = other.getBBox()
                if other is not inst and ob.xMin() >= box.xMax() and ob.yMin() < box.yMax() and box.yMin() < ob.yMax():
                    limit = min(limit, ob.xMin())
            gap = limit - box.xMax()
        elif side == "west":
            limit = core.xMin()
            for other in macros:
                ob = other.getBBox()
                if other is not inst and ob.xMax() <= box.xMin() and ob.yMin() < box.yMax() and box.yMin() < ob.yMax():
                    limit = max(limit, ob.xMax())
            gap = box.xMin() - limit
        else:
            misses.append(f"{inst.getName()} has its pins {side}, not on a vertical edge")
            continue
        if um(gap, block) < MIN_PIN_CHANNEL_UM:
            misses.append(f"{inst.getName()} faces {um(gap, block):.1f} um {side} of its pins, "
                          f"under {MIN_PIN_CHANNEL_UM:.0f} um")
    report.item("macro pins face a channel", misses)


def check_keepouts(report, block, level):
    misses = []
    macros = macros_of(block)
    halos = []
    for inst in macros:
        halo = inst.getHalo()
        if halo is None:
            misses.append(f"{inst.getName()} has no halo")
            continue
        sides = [halo.xMin(), halo.yMin(), halo.xMax(), halo.yMax()]
        if min(sides) < MIN_HALO_UM * block.getDbUnitsPerMicron():
            misses.append(f"{inst.getName()} has a halo of {um(min(sides), block):.2f} um, under {MIN_HALO_UM} um")
        box = inst.getBBox()
        halos.append((inst, box.xMin() - sides[0], box.yMin() - sides[1], box.xMax() + sides[2], box.yMax() + sides[3]))

    short_rows = []
    for row in block.getRows():
        box = row.getBBox()
        if um(box.dx(), block) < MIN_ROW_UM:
            short_rows.append(f"row {row.getName()} at ({um(box.xMin(), block):.2f}, {um(box.yMin(), block):.2f}) "
                              f"is {um(box.dx(), block):.2f} um wide, under {MIN_ROW_UM:.0f} um")
    misses.extend(short_rows)

    # Global placement sees blockages and rows, not halos, so each halo needs both.
    blockages = [blockage.getBBox() for blockage in block.getBlockages() if not blockage.isSoft()]
    for inst, x0, y0, x1, y1 in halos:
        if not any(box.xMin() <= x0 and box.yMin() <= y0 and box.xMax() >= x1 and box.yMax() >= y1 for box in blockages):
            misses.append(f"no placement blockage covers the halo of {inst.getName()}")
    for row in block.getRows():
        box = row.getBBox()
        for inst, x0, y0, x1, y1 in halos:
            if box.xMin() < x1 and x0 < box.xMax() and box.yMin() < y1 and y0 < box.yMax():
                misses.append(f"row {row.getName()} runs into the halo of {inst.getName()}")

    if level == "ctx_cache":
        misses.extend(channel_misses(block))
    figure = f"{len(halos)} halos, narrowest row {min(um(r.getBBox().dx(), block) for r in block.getRows()):.1f} um"
    report.item("keep-outs and halos", misses, figure)


def channel_misses(block):
    """Channels between partitions: at most 12 um wide, and blocked for cells."""
    misses = []
    macros = macros_of(block)
    die = block.getDieArea()
    centre = (die.yMin() + die.yMax()) / 2
    channels = []
    for north in (True, False):
        row = sorted((inst for inst in macros if ((inst.getBBox().yMin() + inst.getBBox().yMax()) / 2 > centre) == north),
                     key=lambda inst: inst.getBBox().xMin())
        for west, east in zip(row, row[1:]):
            gap = um(east.getBBox().xMin() - west.getBBox().xMax(), block)
            if gap > MAX_CHANNEL_UM:
                misses.append(f"channel between {west.getName()} and {east.getName()} is {gap:.2f} um, "
                              f"over {MAX_CHANNEL_UM:.0f} um")
            channels.append((west.getBBox().xMax(), max(west.getBBox().yMin(), east.getBBox().yMin()),
                             east.getBBox().xMin(), min(west.getBBox().yMax(), east.getBBox().yMax())))
    blockages = [blockage.getBBox() for blockage in block.getBlockages() if not blockage.isSoft()]
    for x0, y0, x1, y1 in channels:
        if not any(box.xMin() <= x0 and box.yMin() <= y0 and box.xMax() >= x1 and box.yMax() >= y1 for box in blockages):
            misses.append(f"no placement blockage covers the channel at x {um(x0, block):.2f} to {um(x1, block):.2f} um")
        for row in block.getRows():
            box = row.getBBox()
            if box.xMin() < x1 and x0 < box.xMax() and box.yMin() < y1 and y0 < box.yMax():
                misses.append(f"row {row.getName()} runs into the channel at x {um(x0, block):.2f} um")
    return misses


def pin_boxes(bterm):
    return [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]


def edge_of(box, die):
    if box.yMax() == die.yMax():
        return "north"
    if box.yMin() == die.yMin():
        return "south"
    if box.xMin() == die.xMin():
        return "west"
    if box.xMax() == die.xMax():
        return "east"
    return None


def check_pins(report, block, level):
    die = block.getDieArea()
    misses = []
    sides = {}
    for bterm in block.getBTerms():
        name = bterm.getName()
        boxes = pin_boxes(bterm)
        if bterm.getSigType() in ("POWER", "GROUND"):
            if level == "ctx_bank":
                layers = {box.getTechLayer().getName() for box in boxes}
                if layers != {"M6"}:
                    misses.append(f"{name} has pins on {sorted(layers) or 'no layer'}, not M6")
            continue
        if level == "ctx_bank":
            edge = "north"
        else:
            edge = next((side for pattern, side in TOP_EDGES if re.match(pattern, name)), None)
            if edge is None:
                misses.append(f"{name} belongs to no edge")
                continue
        if not boxes:
            misses.append(f"{name} has no pin")
            continue
        for box in boxes:
            actual = edge_of(box, die)
            layer = box.getTechLayer().getName()
            if actual != edge:
                misses.append(f"{name} is on the {actual or 'inside'} edge, not {edge}")
            elif layer not in EDGE_LAYERS[edge]:
                misses.append(f"{name} is on {layer}, not {' or '.join(sorted(EDGE_LAYERS[edge]))}")
            sides[actual] = sides.get(actual, 0) + 1

    clock = block.findBTerm("clk")
    if clock is not None and pin_boxes(clock):
        box = pin_boxes(clock)[0]
        if level == "ctx_bank":
            offset = um(abs((box.xMin() + box.xMax()) / 2 - (die.xMin() + die.xMax()) / 2), block)
        else:
            offset = um(abs((box.xMin() + box.xMax()) / 2 - (die.xMin() + die.xMax()) / 2), block)
        if offset > CLOCK_CENTRE_TOLERANCE_UM:
            misses.append(f"clk is {offset:.1f} um from the centre of its edge")
    figure = ", ".join(f"{count} {side}" for side, count in sorted(sides.items()))
    report.item("pin sides and layers", misses, figure)


def check_routing_layers(report, block, level, tech):
    wanted = LEVELS[level]["max_layer"]
    level_number = block.getMaxRoutingLayer()
    layer = tech.findRoutingLayer(level_number)
    name = layer.getName() if layer is not None else "none named"
    misses = []
    if name != wanted:
        misses.append(f"the flow routes signals up to {name}, the limit is {wanted} "
                      "(set_routing_layers before placement)")
    top = tech.findLayer(wanted).getRoutingLevel()
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        for box in pin_boxes(bterm):
            if box.getTechLayer().getRoutingLevel() > top:
                misses.append(f"{bterm.getName()} is on {box.getTechLayer().getName()}, above {wanted}")
    report.item("routing layers", misses, f"signals up to {name}")


# SCAN CHAINS

def netlist_name(inst):
    return re.sub(r"\\(.)", r"\1", inst.getName())


def read_chains(path):
    chains = []
    if not os.path.isfile(path):
        return None
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            if line.startswith("chain "):
                match = re.match(r"chain (\d+) clock (\S+) in (\S+) out (\S+) length (\d+) inversions (\d+)$", line.strip())
                if not match:
                    raise ValueError(f"{path}:{number}: unreadable chain header: {line.strip()}")
                chains.append({"index": int(match.group(1)), "clock": match.group(2), "in": match.group(3),
                               "out": match.group(4), "length": int(match.group(5)), "flops": []})
            elif line.strip():
                if not chains or not line.startswith("  "):
                    raise ValueError(f"{path}:{number}: unreadable line: {line.strip()}")
                chains[-1]["flops"].append(line.strip())
    return chains


def driver_of(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def signal_inputs(inst):
    return [iterm for iterm in inst.getITerms() if iterm.isInputSignal()]


def clock_port(iterm):
    net = iterm.getNet()
    for _ in range(64):
        if net is None:
            return None
        for bterm in net.getBTerms():
            if bterm.getIoType() == "INPUT":
                return bterm.getName()
        driver = driver_of(net)
        if driver is None:
            return None
        inst = driver.getInst()
        if inst.getMaster().getName().startswith("ICG"):
            net = inst.findITerm("CLK").getNet()
        elif len(signal_inputs(inst)) == 1:
            net = signal_inputs(inst)[0].getNet()
        else:
            return None
    return None


def flop_behind(net):
    """The flop that drives a net straight or through buffers and inverters, if any."""
    for _ in range(16):
        driver = driver_of(net) if net is not None else None
        if driver is None:
            return None
        inst = driver.getInst()
        if inst.findITerm("CLK") is not None and re.match(r"^(SDF|DFF)", inst.getMaster().getName()):
            return inst
        if not re.match(r"^(BUF|HB|INV)", inst.getMaster().getName()):
            return None
        net = signal_inputs(inst)[0].getNet()
    return None


def next_in_chain(net):
    """The scan input or scan output port that a net reaches, through buffers alone."""
    nets = [net]
    for _ in range(16):
        scan_inputs = []
        ports = []
        following = []
        for current in nets:
            if current is None:
                continue
            scan_inputs += [iterm for iterm in current.getITerms() if iterm.getMTerm().getName() == "SI"]
            ports += [bterm.getName() for bterm in current.getBTerms()
                      if bterm.getIoType() == "OUTPUT" and bterm.getName().startswith("scan_out")]
            for iterm in current.getITerms():
                if iterm.isInputSignal() and re.match(r"^(BUF|HB)", iterm.getInst().getMaster().getName()):
                    following += [out.getNet() for out in iterm.getInst().getITerms() if out.isOutputSignal()]
        if len(scan_inputs) + len(ports) > 1:
            return ("fork", [iterm.getInst().getName() for iterm in scan_inputs] + ports)
        if scan_inputs:
            return ("flop", scan_inputs[0].getInst())
        if ports:
            return ("port", ports[0])
        if not following:
            return None
        nets = following
    return None


def check_chains(report, block, level, path):
    misses = []
    try:
        chains = read_chains(path)
    except ValueError as error:
        report.item("scan chains", [str(error)])
        return
    if chains is None:
        report.item("scan chains", [f"no chain file {path}"])
        return
    expected = LEVELS[level]["chains"]
    found = {chain["index"]: chain for chain in chains}
    if sorted(found) != sorted(expected) or len(found) != len(chains):
        misses.append(f"chains on scan_in{sorted(found)}, expected scan_in{sorted(expected)}")

    flops = {netlist_name(inst): inst for inst in block.getInsts()
             if inst.getMaster().getName().startswith("SDF")}
    chained = set()
    for chain in chains:
        index = chain["index"]
        label = f"chain {index}"
        if len(chain["flops"]) != chain["length"]:
            misses.append(f"{label} lists {len(chain['flops'])} flops under a length of {chain['length']}")
        if chain["length"] > MAX_CHAIN:
            misses.append(f"{label} holds {chain['length']} flops, over {MAX_CHAIN}")
        if index in expected and chain["clock"] != expected[index]:
            misses.append(f"{label} is on {chain['clock']}, expected {expected[index]}")
        clocks = set()
        for name in chain["flops"]:
            inst = flops.get(name)
            if inst is None:
                misses.append(f"{label}: {name} is not in the database")
                continue
            clock = clock_port(inst.findITerm("CLK"))
            clocks.add(clock)
            source = flop_behind(inst.findITerm("D").getNet())
            if source is not None and clock_port(source.findITerm("CLK")) != clock:
                misses.append(f"{label}: {name} samples {source.getName()} of another clock, "
                              "a synchronizer's first stage")
        if len(clocks) != 1:
            misses.append(f"{label} mixes clocks {sorted(str(clock) for clock in clocks)}")
        if chain["flops"] and re.search(r"stage1", chain["flops"][-1]):
            misses.append(f"{label} ends on a synchronizer's first stage {chain['flops'][-1]}")

        scan_in = block.findBTerm(chain["in"])
        if scan_in is None:
            misses.append(f"{label}: no port {chain['in']}")
            continue
        traced = []
        step = next_in_chain(scan_in.getNet())
        while step is not None and step[0] == "flop" and len(traced) <= MAX_CHAIN * 4:
            inst = step[1]
            traced.append(netlist_name(inst))
            if inst.findITerm("SE").getNet() is None or not any(
                    bterm.getName() == "scan_en" for bterm in trace_back_ports(inst.findITerm("SE").getNet())):
                misses.append(f"{label}: SE of {inst.getName()} is not driven from scan_en")
            step = next_in_chain(inst.findITerm("QN").getNet())
        if step is None or step[0] != "port" or step[1] != chain["out"]:
            misses.append(f"{label}: the netlist chain from {chain['in']} ends at {step} after "
                          f"{len(traced)} flops, not at {chain['out']}")
        elif traced != chain["flops"]:
            first = next((i for i, (a, b) in enumerate(zip(traced, chain["flops"])) if a != b), min(len(traced), len(chain["flops"])))
            misses.append(f"{label}: the netlist order differs from the chain file at flop {first}")
        chained.update(traced)

    unchained = []
    for inst in block.getInsts():
        master = inst.getMaster().getName()
        if master.startswith("SDF") and netlist_name(inst) not in chained:
            unchained.append(f"scan flop {inst.getName()} is in no chain")
        elif re.match(r"^DFF(H|L)QN?x", master) and "stage1" not in inst.getName():
            unchained.append(f"flop {inst.getName()} ({master}) was not made a scan flop")
    misses.extend(unchained)
    lengths = " ".join(str(chain["length"]) for chain in sorted(chains, key=lambda chain: chain["index"]))
    report.item("scan chains", misses, f"{len(chains)} chains of {lengths} flops")


def trace_back_ports(net):
    """Input ports that drive a net, through buffers."""
    for _ in range(32):
        if net is None:
            return []
        ports = [bterm for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"]
        if ports:
            return ports
        driver = driver_of(net)
        if driver is None or len(signal_inputs(driver.getInst())) != 1:
            return []
        net = signal_inputs(driver.getInst())[0].getNet()
    return []


def main():
    parser = argparse.ArgumentParser(description="Hold a placed level to its floorplan and scan targets.")
    parser.add_argument("level", choices=sorted(LEVELS))
    parser.add_argument("database", help="placed .odb, or .def")
    parser.add_argument("--chains", help="chain list of scan_stitch.tcl (default: reports/scan_chains.txt beside "
                                         "the database)")
    parser.add_argument("--lef", action="append", help="macro LEF for a .def (default: the level's macros)")
    args = parser.parse_args()

    db = load(args.database, args.level, args.lef)
    block = db.getChip().getBlock()
    if block.getName() != args.level:
        sys.exit(f"check_floorplan: {args.database} holds {block.getName()}, not {args.level}")
    chains = args.chains or os.path.join(os.path.dirname(os.path.abspath(args.database)), "reports", "scan_chains.txt")

    report = Report()
    print(f"check_floorplan {args.level} {args.database}")
    check_utilization(report, block, args.level)
    check_macros(report, block, args.level)
    check_orientation(report, block, args.level)
    check_pin_channels(report, block, args.level)
    check_keepouts(report, block, args.level)
    check_pins(report, block, args.level)
    check_routing_layers(report, block, args.level, db.getTech())
    check_chains(report, block, args.level, chains)
    print(f"check_floorplan: {report.passed} passed, {report.failed} failed")
    sys.exit(1 if report.failed else 0)


if __name__ == "__main__":
    main()
