#!/usr/bin/env -S openroad -no_splash -python -exit
import argparse
import os
import re
import sys

import odb

UTILIZATION = 52.0
# outline frozen with the RTL, as (x0, y0, x1, y1) in um
FROZEN_DIE = (0.0, 0.0, 1300.32, 2600.64)
FROZEN_CORE = (18.72, 18.9, 1281.6, 2581.74)
CHANNEL_MIN_UM = 40.0
# the global placer treats a soft blockage as a density target: about 200 logic cells stand in
# the channel blockages, most within 5 um of their edges
LOGIC_IN_BLOCKAGE_MAX = 300
CHAINS = 8
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
SUPPLY_PIN_LAYER = "TopMetal1"
CHIP_LAYER = "TopMetal2"
COLUMN = (["RM_IHPSG13_2P_256x32_c2_bm_bist"] * 4 + ["RM_IHPSG13_1P_256x48_c2_bm_bist"] * 2
          + ["RM_IHPSG13_1P_256x64_c2_bm_bist"] * 2)
CLOCK_PORTS = ["clk_smp", "clk_core", "clk_mac", "clk_ring"]
LOCKUP = "sg13g2_dllrq_1"


def bus(name, high, low):
    return [f"{name}[{bit}]" for bit in range(high, low - 1, -1)]


WEST = (["clk_smp", "rst_smp_n", "smp_valid"] + bus("smp_data", 63, 0)
        + ["clk_core", "rst_core_n", "seed_valid"] + bus("seed_addr", 7, 0) + bus("seed_data", 31, 0)
        + ["clk_mac", "rst_mac_n", "dec_valid"] + bus("dec_data", 7, 0) + bus("dec_quality", 7, 0))
NORTH = ["clk_ring", "rst_ring_n", "ring_in", "ring_shift", "ring_update", "ring_out"]
SOUTH = ["scan_en", "test_mode"] + bus("scan_in", 7, 0) + bus("scan_out", 7, 0)

failures = []


def result(name, ok, detail):
    print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
    if not ok:
        failures.append(name)


def read_config(path):
    settings = {}
    with open(path) as config:
        for line in config:
            match = re.match(r"\s*export\s+(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def read_block(path):
    if not os.path.isfile(path):
        raise RuntimeError(f"{path} does not exist")
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    if database.getChip() is None or database.getChip().getBlock() is None:
        raise RuntimeError(f"{path} holds no block")
    return database.getChip().getBlock()


def um(block, value):
    return value / block.getDbUnitsPerMicron()


def corners(box):
    return box.xMin(), box.yMin(), box.xMax(), box.yMax()


def is_buffer(inst):
    name = inst.getMaster().getName()
    return name.startswith("sg13g2_buf_") or name.startswith("sg13g2_dlygate")


def driver_of(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def clock_source(iterm):
    inverted = False
    while True:
        net = iterm.getNet()
        if net is None:
            return None, inverted
        for bterm in net.getBTerms():
            if bterm.getIoType() == "INPUT":
                return bterm.getName(), inverted
        driver = driver_of(net)
        if driver is None:
            return None, inverted
        inst = driver.getInst()
        master = inst.getMaster().getName()
        if is_buffer(inst):
            iterm = inst.findITerm("A")
        elif master.startswith("sg13g2_inv_"):
            iterm = inst.findITerm("A")
            inverted = not inverted
        elif re.match(r"sg13g2_s?lgcp_", master):
            iterm = inst.findITerm("CLK")
        else:
            return None, inverted


def scan_flops(block):
    return [inst for inst in block.getInsts()
            if inst.findITerm("SCD") is not None and inst.findITerm("CLK") is not None]


def check_settings(settings):
    expected = {"FLOORPLAN_UTILIZATION": str(int(UTILIZATION)), "MIN_ROUTING_LAYER": "Metal2",
                "MAX_ROUTING_LAYER": "Metal5", "SCAN_CHAINS": str(CHAINS), "GPL_TIMING_DRIVEN": "1"}
    for key, value in expected.items():
        result(f"setting {key}", settings.get(key) == value, f"{settings.get(key)!r}, wanted {value!r}")
    channel = float(settings.get("MACRO_CHANNEL_MIN", "0"))
    result("setting MACRO_CHANNEL_MIN", channel >= CHANNEL_MIN_UM, f"{channel} um, wanted at least {CHANNEL_MIN_UM}")
    halo = settings.get("MACRO_PLACE_HALO", "").split()
    result("setting MACRO_PLACE_HALO", len(halo) == 2, f"{halo}")
    return [float(value) for value in halo] if len(halo) == 2 else [0.0, 0.0]


def check_outline(block):
    die = block.getDieArea()
    core = block.getCoreArea()
    result("die aspect", die.dy() == 2 * die.dx(),
           f"die {um(block, die.dx()):.2f} x {um(block, die.dy()):.2f} um")
    left = core.xMin() - die.xMin()
    right = die.xMax() - core.xMax()
    bottom = core.yMin() - die.yMin()
    top = die.yMax() - core.yMax()
    site = block.getRows()[0].getSite().getWidth()
    # rows snap to the site grid, so x and y margins can differ by up to one site width
    uniform = left == right and bottom == top and abs(left - bottom) < site and left > 0
    result("core margin", uniform, f"left {um(block, left)}, right {um(block, right)}, "
           f"bottom {um(block, bottom)}, top {um(block, top)} um")


def check_frozen_outline(block):
    die = tuple(round(um(block, value), 2) for value in corners(block.getDieArea()))
    core = tuple(round(um(block, value), 2) for value in corners(block.getCoreArea()))
    result("frozen outline", die == FROZEN_DIE and core == FROZEN_CORE,
           f"die {die}, core {core}, frozen die {FROZEN_DIE}, core {FROZEN_CORE}")


def check_utilization(block, settings, halo):
    # The outline was sized to 52% at the RTL freeze (51.95%) and stays, so the figure follows the
    # RTL from then on and is reported. What must hold is that the cells fit the free core, outside
    # the macros and their halos, at no more than the global placer's target density.
    core = block.getCoreArea()
    units = block.getDbUnitsPerMicron()
    cells = 0
    macros = 0
    blocked = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        area = master.getWidth() * master.getHeight()
        if master.isBlock():
            macros += area
            blocked += (master.getWidth() + 2 * halo[0] * units) * (master.getHeight() + 2 * halo[1] * units)
        else:
            cells += area
    core_area = core.dx() * core.dy()
    utilization = 100.0 * (cells + macros) / core_area
    density = 100.0 * cells / (core_area - blocked)
    target = 100.0 * float(settings.get("PLACE_DENSITY", "0"))
    result("utilization at floorplan", 0 < density <= target,
           f"{utilization:.2f}% of the frozen core (sized to {UTILIZATION}% at the RTL freeze; cells "
           f"{cells / units ** 2:.0f} um2, macros {macros / units ** 2:.0f} um2); cells fill {density:.2f}% of the "
           f"core outside the macros and their halos, wanted at most the placer's target density {target:.0f}%")


def check_outline_kept(floorplan, placed):
    same = (corners(floorplan.getDieArea()) == corners(placed.getDieArea())
            and corners(floorplan.getCoreArea()) == corners(placed.getCoreArea())
            and floorplan.getDbUnitsPerMicron() == placed.getDbUnitsPerMicron())
    core = placed.getCoreArea()
    area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in placed.getInsts()
               if inst.getMaster().getType() != "CORE_SPACER")
    result("outline as at floorplan", same,
           f"die {um(placed, placed.getDieArea().dx()):.2f} x {um(placed, placed.getDieArea().dy()):.2f} um, "
           f"core {um(placed, core.dx()):.2f} x {um(placed, core.dy()):.2f} um, "
           f"now {100.0 * area / (core.dx() * core.dy()):.2f}% filled without filler cells")


def pin_side(inst):
    box = inst.getBBox()
    ys = [(iterm.getBBox().yMin() + iterm.getBBox().yMax()) / 2 for iterm in inst.getITerms()
          if iterm.getSigType() == "SIGNAL" and iterm.getMTerm().getMPins()]
    if not ys:
        return None
    middle = sum(ys) / len(ys)
    if middle - box.yMin() < 0.1 * box.getDY():
        return "south"
    if box.yMax() - middle < 0.1 * box.getDY():
        return "north"
    return "other"


def check_macros(block, halo):
    core = block.getCoreArea()
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    result("macro count", len(macros) == len(COLUMN), f"{len(macros)}, wanted {len(COLUMN)}")
    if len(macros) != len(COLUMN):
        return
    column = sorted(macros, key=lambda inst: -inst.getBBox().yMax())
    masters = [inst.getMaster().getName() for inst in column]
    result("macro order", masters == COLUMN, "north to south " + ", ".join(masters))
    for master in set(COLUMN):
        names = [inst.getName() for inst in column if inst.getMaster().getName() == master]
        ordered = sorted(names, key=lambda name: [int(part) if part.isdigit() else part
                                                  for part in re.split(r"(\d+)", name)])
        result(f"macro index {master}", names == ordered, "north to south " + ", ".join(names))
    for inst in column:
        box = inst.getBBox()
        status = inst.getPlacementStatus()
        inside = (box.xMin() >= core.xMin() and box.yMin() >= core.yMin()
                  and box.xMax() <= core.xMax() and box.yMax() <= core.yMax())
        result(f"macro {inst.getName()} flush east", box.xMax() == core.xMax() and inside,
               f"x {um(block, box.xMin()):.3f} to {um(block, box.xMax()):.3f}, core east {um(block, core.xMax()):.3f}")
        result(f"macro {inst.getName()} fixed", status in ("FIRM", "LOCKED", "COVER"), status)
    for index, inst in enumerate(column):
        wanted = "R0" if index % 2 == 0 else "MX"
        side = "south" if index % 2 == 0 else "north"
        result(f"macro {inst.getName()} orientation", inst.getOrient() == wanted and pin_side(inst) == side,
               f"{inst.getOrient()} with pins {pin_side(inst)}, wanted {wanted} with pins {side}")
    for index in range(0, len(column), 2):
        upper, lower = column[index], column[index + 1]
        channel = um(block, upper.getBBox().yMin() - lower.getBBox().yMax())
        result(f"channel {index // 2}", channel >= CHANNEL_MIN_UM,
               f"{channel:.2f} um between {upper.getName()} and {lower.getName()}")
    for index in range(1, len(column) - 1, 2):
        gap = um(block, column[index].getBBox().yMin() - column[index + 1].getBBox().yMax())
        result(f"back gap {index // 2}", 0 <= gap <= 2 * halo[1] + 1e-6,
               f"{gap:.2f} um, wanted at most two halos ({2 * halo[1]} um)")


def check_keepouts(block, halo):
    halo_x = round(halo[0] * block.getDbUnitsPerMicron())
    halo_y = round(halo[1] * block.getDbUnitsPerMicron())
    zones = []
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            box = inst.getBBox()
            zones.append((box.xMin() - halo_x, box.yMin() - halo_y, box.xMax() + halo_x, box.yMax() + halo_y))
    intruders = []
    unplaced = 0
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            continue
        if not inst.isPlaced():
            unplaced += 1
            continue
        box = inst.getBBox()
        for zone in zones:
            if box.xMin() < zone[2] and box.xMax() > zone[0] and box.yMin() < zone[3] and box.yMax() > zone[1]:
                intruders.append(inst.getName())
                break
    result("macro keep-outs", not intruders, f"{len(intruders)} cells inside a macro or its halo "
           + ", ".join(intruders[:5]))
    result("cells placed", unplaced == 0, f"{unplaced} cells unplaced")


def check_channel_blockages(block, strip_um, open_um):
    core = block.getCoreArea()
    macros = sorted((inst for inst in block.getInsts() if inst.getMaster().isBlock()),
                    key=lambda inst: -inst.getBBox().yMax())
    soft = [blockage.getBBox() for blockage in block.getBlockages() if blockage.isSoft()]
    strip = round(strip_um * block.getDbUnitsPerMicron())
    opening = round(open_um * block.getDbUnitsPerMicron())
    for index in range(0, len(macros) - 1, 2):
        upper, lower = macros[index].getBBox(), macros[index + 1].getBBox()
        wanted = (max(upper.xMin(), lower.xMin()) + opening, lower.yMax() + strip, core.xMax(), upper.yMin() - strip)
        found = [box for box in soft
                 if (box.xMin(), box.yMin(), box.xMax(), box.yMax()) == wanted]
        result(f"channel {index // 2} blockage", len(found) == 1,
               f"soft blockage from ({um(block, wanted[0]):.2f}, {um(block, wanted[1]):.2f}) to "
               f"({um(block, wanted[2]):.2f}, {um(block, wanted[3]):.2f}), {strip_um} um strips and the west {open_um} um open")
    logic = 0
    for inst in block.getInsts():
        master = inst.getMaster().getName()
        if inst.getMaster().isBlock() or re.match(r"sg13g2_(buf|inv|dly|fill|decap|tiel|tieh|antennanp)", master):
            continue
        box = inst.getBBox()
        if any(box.xMin() < zone.xMax() and box.xMax() > zone.xMin() and box.yMin() < zone.yMax()
               and box.yMax() > zone.yMin() for zone in soft):
            logic += 1
    result("logic in channel blockages", logic <= LOGIC_IN_BLOCKAGE_MAX,
           f"{logic} cells other than buffers, inverters, delay, tie and filler cells, at most {LOGIC_IN_BLOCKAGE_MAX}")


def check_pins(block):
    die = block.getDieArea()
    sides = {"west": [], "north": [], "south": [], "east": [], "none": []}
    layers = {}
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        boxes = [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]
        if not boxes or not all(bpin.getPlacementStatus() in ("PLACED", "FIXED", "LOCKED", "FIRM")
                                for bpin in bterm.getBPins()):
            sides["none"].append(bterm.getName())
            continue
        box = boxes[0]
        layers[bterm.getName()] = {item.getTechLayer().getName() for item in boxes}
        if box.xMin() == die.xMin():
            sides["west"].append((-box.yMin(), bterm.getName()))
        elif box.xMax() == die.xMax():
            sides["east"].append((box.yMin(), bterm.getName()))
        elif box.yMax() == die.yMax():
            sides["north"].append((box.xMin(), bterm.getName()))
        elif box.yMin() == die.yMin():
            sides["south"].append((box.xMin(), bterm.getName()))
        else:
            sides["none"].append(bterm.getName())
    west = [name for _, name in sorted(sides["west"])]
    result("west pins in frozen order", west == WEST,
           f"{len(west)} pins" + ("" if west == WEST else f", first difference at {next((index for index, pair in enumerate(zip(west, WEST)) if pair[0] != pair[1]), min(len(west), len(WEST)))}"))
    result("north pins", sorted(name for _, name in sides["north"]) == sorted(NORTH),
           " ".join(name for _, name in sorted(sides["north"])))
    result("south pins", sorted(name for _, name in sides["south"]) == sorted(SOUTH),
           f"{len(sides['south'])} pins")
    result("no other pins", not sides["east"] and not sides["none"],
           f"east {[name for _, name in sides['east']]}, off edge or unplaced {sides['none'][:5]}")
    wrong = [name for name, used in layers.items() if not used <= set(SIGNAL_LAYERS)]
    result("signal pin layers", not wrong, f"{len(wrong)} pins off Metal1 to Metal5 {wrong[:5]}")


def check_layers(block):
    top = block.getDataBase().getTech().findLayer(SIGNAL_LAYERS[-1]).getRoutingLevel()
    result("routing layer settings", 0 < block.getMaxRoutingLayer() <= top,
           f"levels {block.getMinRoutingLayer()} to {block.getMaxRoutingLayer()}, Metal5 is {top}")
    chip_shapes = 0
    for net in block.getNets():
        for swire in net.getSWires():
            for wire in swire.getWires():
                if wire.isVia():
                    via = wire.getTechVia() or wire.getBlockVia()
                    layers = [via.getTopLayer(), via.getBottomLayer()]
                else:
                    layers = [wire.getTechLayer()]
                chip_shapes += sum(1 for layer in layers if layer is not None and layer.getName() == CHIP_LAYER)
    result(f"nothing on {CHIP_LAYER}", chip_shapes == 0, f"{chip_shapes} supply shapes")
    high = []
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
            continue
        decoder = odb.dbWireDecoder()
        decoder.begin(net.getWire())
        while True:
            opcode = decoder.next()
            if opcode == odb.dbWireDecoder.END_DECODE:
                break
            layer = decoder.getLayer()
            if layer is not None and layer.getRoutingLevel() > top:
                high.append(net.getName())
                break
    result("signal wires on Metal1 to Metal5", not high, f"{len(high)} nets above Metal5 {high[:5]}")
    for name in ("VDD", "VSS"):
        net = block.findNet(name)
        layers = {box.getTechLayer().getName() for bterm in (net.getBTerms() if net else [])
                  for bpin in bterm.getBPins() for box in bpin.getBoxes()}
        result(f"supply pins {name}", layers == {SUPPLY_PIN_LAYER}, f"on {sorted(layers)}")


def check_swap(block):
    plain = [inst.getName() for inst in block.getInsts()
             if inst.findITerm("CLK") is not None and inst.findITerm("D") is not None
             and inst.findITerm("SCD") is None and inst.getMaster().getName() != LOCKUP]
    result("scan swap", not plain, f"{len(plain)} flops without scan input {plain[:5]}")
    enable = block.findBTerm("scan_en")
    unreached = []
    for inst in scan_flops(block):
        net = inst.findITerm("SCE").getNet()
        while net is not None and not any(bterm == enable for bterm in net.getBTerms()):
            driver = driver_of(net)
            net = driver.getInst().findITerm("A").getNet() if driver is not None and is_buffer(driver.getInst()) else None
        if net is None:
            unreached.append(inst.getName())
    result("scan enable", not unreached, f"{len(unreached)} scan flops whose SCE is not on scan_en {unreached[:5]}")


def scan_successors(net, scan_outputs):
    found = []
    pending = [net]
    seen = set()
    while pending:
        current = pending.pop()
        if current is None or current.getId() in seen:
            continue
        seen.add(current.getId())
        for bterm in current.getBTerms():
            if bterm.getName() in scan_outputs:
                found.append(("port", bterm))
        for iterm in current.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            pin = iterm.getMTerm().getName()
            if is_buffer(inst):
                pending.append(inst.findITerm("X").getNet())
            elif pin == "SCD":
                found.append(("flop", inst))
            elif inst.getMaster().getName() == LOCKUP and pin == "D":
                found.append(("lockup", inst))
            elif inst.getMaster().getName().startswith("sg13g2_and2") and pin == "A":
                gated = scan_successors(inst.findITerm("X").getNet(), scan_outputs)
                found.extend(item for item in gated if item[0] == "port")
    return found


def first_stage(inst, domains):
    net = inst.findITerm("D").getNet()
    while net is not None:
        if net.getBTerms():
            return True
        driver = driver_of(net)
        if driver is None:
            return True
        source = driver.getInst()
        if source.getMaster().getName().startswith("sg13g2_tie"):
            return True
        if is_buffer(source):
            net = source.findITerm("A").getNet()
            continue
        return source.getName() in domains and domains[source.getName()][0] != domains[inst.getName()][0]
    return True


def check_chains(block, domain_order):
    allowed = set(zip(domain_order, domain_order[1:]))
    flops = scan_flops(block)
    domains = {}
    for inst in flops:
        port, inverted = clock_source(inst.findITerm("CLK"))
        domains[inst.getName()] = (port, "fall" if inverted else "rise")
    untraced = [name for name, (port, _) in domains.items() if port not in CLOCK_PORTS]
    result("scan flop clocks", not untraced, f"{len(untraced)} scan flops not traced to a clock port {untraced[:5]}")
    scan_outputs = {f"scan_out[{index}]" for index in range(CHAINS)}
    visited = set()
    lengths = []
    problems = []
    for index in range(CHAINS):
        scan_in = block.findBTerm(f"scan_in[{index}]")
        if scan_in is None or scan_in.getNet() is None:
            problems.append(f"scan_in[{index}] missing or unconnected")
            continue
        net = scan_in.getNet()
        previous = None
        length = 0
        through_lockup = False
        while True:
            successors = scan_successors(net, scan_outputs)
            if len(successors) != 1:
                problems.append(f"chain {index} forks or stops after {length} flops ({len(successors)} successors)")
                break
            kind, item = successors[0]
            if kind == "port":
                if item.getName() != f"scan_out[{index}]":
                    problems.append(f"chain {index} ends on {item.getName()}")
                elif previous is None:
                    problems.append(f"chain {index} holds no flop")
                elif first_stage(previous, domains):
                    problems.append(f"chain {index} ends on synchronizer first stage {previous.getName()}")
                break
            if kind == "lockup":
                through_lockup = True
                net = item.findITerm("Q").getNet()
                continue
            if item.getName() in visited:
                problems.append(f"chain {index} meets {item.getName()} a second time")
                break
            visited.add(item.getName())
            length += 1
            if previous is not None:
                before = domains[previous.getName()]
                after = domains[item.getName()]
                if before[1] == "rise" and after[1] == "fall":
                    problems.append(f"chain {index}: rising {previous.getName()} feeds falling {item.getName()}")
                if before[0] != after[0] and not through_lockup:
                    problems.append(f"chain {index}: {before[0]} to {after[0]} without a lockup latch at {item.getName()}")
                if before[0] != after[0] and (before[0], after[0]) not in allowed:
                    problems.append(f"chain {index}: {before[0]} to {after[0]} is no neighbouring pair of SCAN_DOMAIN_ORDER")
            previous = item
            through_lockup = False
            q = item.findITerm("Q")
            net = q.getNet() if q is not None else None
            if net is None:
                problems.append(f"chain {index}: {item.getName()} has no Q net")
                break
        lengths.append(length)
    missing = len(flops) - len(visited)
    result("scan chains", not problems and len(lengths) == CHAINS,
           f"{len(lengths)} chains, lengths {lengths}" + ("; " + "; ".join(problems[:5]) if problems else ""))
    result("scan chains balanced", lengths and max(lengths) - min(lengths) <= 1, f"lengths {min(lengths, default=0)} to {max(lengths, default=0)}")
    result("scan chains cover every flop", missing == 0, f"{missing} of {len(flops)} scan flops in no chain")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--placed", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--unstitched", action="store_true", help="check the swap only, not the chains")
    arguments = parser.parse_args()
    try:
        settings = read_config(arguments.config)
        halo = check_settings(settings)
        floorplan = read_block(arguments.floorplan)
        check_utilization(floorplan, settings, halo)
        placed = read_block(arguments.placed)
        check_outline(placed)
        check_frozen_outline(placed)
        check_outline_kept(floorplan, placed)
        check_macros(placed, halo)
        check_keepouts(placed, halo)
        check_channel_blockages(placed, float(settings["MACRO_PIN_STRIP"]), float(settings["MACRO_CHANNEL_OPEN"]))
        check_pins(placed)
        check_layers(placed)
        check_swap(placed)
        if not arguments.unstitched:
            check_chains(placed, settings.get("SCAN_DOMAIN_ORDER", "").split())
    except Exception as error:
        result("read", False, f"{type(error).__name__}: {error}")
    print(f"FLOORPLAN CHECK {'FAIL' if failures else 'PASS'}" + (f" ({len(failures)} failed)" if failures else ""))
    sys.exit(1 if failures else 0)


main()
