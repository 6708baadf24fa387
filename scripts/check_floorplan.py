#!/usr/bin/env python3
"""Checks the placed pennon_hdr against its floorplan, pin plan and scan plan."""

import argparse
import os
import re
import sys

try:
    import odb
except ImportError:
    os.execvp("openroad", ["openroad", "-python", "-exit", os.path.abspath(__file__)] + sys.argv[1:])

SRAM_ROLES = {
    "row0": "u_linebuf.u_row0.", "row1": "u_linebuf.u_row1.", "row2": "u_linebuf.u_row2.",
    "row3": "u_linebuf.u_row3.", "luma": "u_align.u_luma.", "chroma": "u_align.u_chroma.",
}
ORIENTATIONS = {"row0": "R0", "row1": "MX", "row2": "R0", "row3": "MX", "luma": "R0", "chroma": "MX"}
RESET_PORTS = {"pix_rst_n", "cfg_rst_n"}
failures = []


def check(condition, message):
    print(("ok    " if condition else "FAIL  ") + message)
    if not condition:
        failures.append(message)
    return condition


def read_config(path):
    settings = {}
    with open(path) as config:
        for line in config:
            match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def load(path):
    if not os.path.exists(path):
        sys.exit(f"check_floorplan: {path} does not exist")
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    block = db.getChip().getBlock() if db.getChip() else None
    if block is None:
        sys.exit(f"check_floorplan: {path} holds no design")
    return db, block


def um(block, value):
    return value / block.getDbUnitsPerMicron()


def find_srams(block):
    srams = {}
    for inst in block.getInsts():
        if not inst.getMaster().isBlock():
            continue
        for role, prefix in SRAM_ROLES.items():
            if inst.getName().startswith(prefix):
                srams[role] = inst
    return srams


def check_outline(block, settings, floorplan_block):
    die = block.getDieArea()
    width, height = float(settings["DIE_WIDTH_UM"]), float(settings["DIE_HEIGHT_UM"])
    check(die.xMin() == 0 and die.yMin() == 0 and abs(um(block, die.dx()) - width) < 0.005
          and abs(um(block, die.dy()) - height) < 0.005,
          f"die {um(block, die.dx()):.2f} x {um(block, die.dy()):.2f} um ({um(block, die.dx()) * um(block, die.dy()):.0f} um2),"
          f" frozen at {width:.2f} x {height:.2f} um")

    core = floorplan_block.getCoreArea()
    cells = macros = 0.0
    for inst in floorplan_block.getInsts():
        master = inst.getMaster()
        area = um(floorplan_block, master.getWidth()) * um(floorplan_block, master.getHeight())
        if master.isBlock():
            macros += area
        elif not master.isFiller():
            cells += area
    core_area = um(floorplan_block, core.dx()) * um(floorplan_block, core.dy())
    utilization = 100 * (cells + macros) / core_area
    check(abs(utilization - 52) <= 1,
          f"starting utilization {utilization:.2f}% ({cells:.0f} um2 cells, {macros:.0f} um2 SRAM,"
          f" core {core_area:.0f} um2; 52% within 1 point)")


def check_macros(block, settings):
    core = block.getCoreArea()
    halo = float(settings["SRAM_HALO_UM"])
    row_channel = float(settings["ROW_CHANNEL_UM"])
    align_channel = float(settings["ALIGN_CHANNEL_UM"])
    srams = find_srams(block)
    count = sum(1 for inst in block.getInsts() if inst.getMaster().isBlock())
    if not check(len(srams) == 6 and count == 6, f"six SRAMs in their roles ({sorted(srams)} of {count} macros)"):
        return srams
    boxes = {role: inst.getBBox() for role, inst in srams.items()}
    grid = block.getDbUnitsPerMicron() // 200
    for role, inst in srams.items():
        box = boxes[role]
        check(inst.getOrient() == ORIENTATIONS[role] and inst.getPlacementStatus() in ("FIRM", "LOCKED"),
              f"{role} {inst.getName()} is {inst.getOrient()} {inst.getPlacementStatus()}"
              f" (want {ORIENTATIONS[role]}, fixed)")
        check(box.xMin() >= core.xMin() and box.xMax() <= core.xMax() and box.yMin() >= core.yMin()
              and box.yMax() <= core.yMax() and box.xMin() % grid == 0 and box.yMin() % grid == 0,
              f"{role} at ({um(block, box.xMin()):.2f}, {um(block, box.yMin()):.2f}) inside the core, on grid")

    def gap(upper, lower):
        return um(block, boxes[upper].yMin() - boxes[lower].yMax())

    check(all(boxes[role].xMin() == core.xMin() for role in ("row0", "row1", "row2", "row3"))
          and boxes["row0"].yMax() == core.yMax(), "row buffer column flush with the west and north core edges")
    check(abs(gap("row0", "row1") - row_channel) <= 0.1 * row_channel,
          f"channel A {gap('row0', 'row1'):.2f} um (about {row_channel:.0f})")
    check(0 < gap("row1", "row2") <= 2 * halo, f"row1 to row2 {gap('row1', 'row2'):.2f} um (a halo, {halo:.0f})")
    check(abs(gap("row2", "row3") - row_channel) <= 0.1 * row_channel,
          f"channel B {gap('row2', 'row3'):.2f} um (about {row_channel:.0f})")
    check(boxes["luma"].xMax() == core.xMax() and boxes["chroma"].xMax() == core.xMax(),
          "alignment pair flush with the east core edge")
    check(abs(gap("luma", "chroma") - align_channel) <= 0.1 * align_channel,
          f"channel C {gap('luma', 'chroma'):.2f} um (about {align_channel:.0f})")
    middle = (boxes["luma"].yMin() + boxes["chroma"].yMax()) / 2
    offset = um(block, middle - (core.yMin() + core.yMax()) / 2)
    check(abs(offset) <= 0.05 * um(block, core.dy()), f"channel C {offset:+.1f} um from mid-height")
    return srams


def covers(outer, left, bottom, right, top):
    return outer.xMin() <= left and outer.yMin() <= bottom and outer.xMax() >= right and outer.yMax() >= top


def check_blockages(block, settings, srams):
    """On the floorplan: the channel blockages are dropped once global placement is done."""
    if len(srams) != 6:
        return
    core = block.getCoreArea()
    halo = round(float(settings["SRAM_HALO_UM"]) * block.getDbUnitsPerMicron())
    hard = [b.getBBox() for b in block.getBlockages() if b.getMaxDensity() in (0, 100) and not b.isSoft()]
    partial = [b.getBBox() for b in block.getBlockages() if 0 < b.getMaxDensity() < 100]
    for role, inst in srams.items():
        box = inst.getBBox()
        edges = (max(box.xMin() - halo, core.xMin()), max(box.yMin() - halo, core.yMin()),
                 min(box.xMax() + halo, core.xMax()), min(box.yMax() + halo, core.yMax()))
        check(any(covers(blockage, *edges) for blockage in hard), f"{role} has a {halo / block.getDbUnitsPerMicron():.0f} um halo")
    for name, upper, lower in (("A", "row0", "row1"), ("B", "row2", "row3"), ("C", "luma", "chroma")):
        top, bottom = srams[upper].getBBox(), srams[lower].getBBox()
        check(any(covers(blockage, top.xMin(), bottom.yMax(), top.xMax(), top.yMin()) for blockage in partial),
              f"channel {name} has a partial placement blockage")


def pin_groups(block, srams):
    die = block.getDieArea()
    column_bottom = min(srams[role].getBBox().yMin() for role in ("row0", "row1", "row2", "row3"))
    west_half = die.xMin() + die.dx() / 2
    dbu = block.getDbUnitsPerMicron()
    return [
        ("clocks and resets", r"(pix_clk|cfg_clk|pix_rst_n|cfg_rst_n)$", "south", 0, 60 * dbu),
        ("test", r"(scan_en|test_mode|scan_in.*|scan_out.*)$", "south", 0, 120 * dbu),
        ("s_axil", r"s_axil_", "south", 0, west_half),
        ("s_axis", r"s_axis_", "west", 0, min(column_bottom, 400 * dbu)),
        ("m_axis", r"m_axis_", "east", srams["chroma"].getBBox().yMax(), srams["luma"].getBBox().yMin()),
    ]


def check_region(block, srams):
    regions = [region for region in block.getRegions() if region.getName() == "alias_recursion"]
    if not check(len(regions) == 1 and regions[0].getBoundaries(), "region alias_recursion exists"):
        return
    box = regions[0].getBoundaries()[0]
    column_right = max(srams[role].getBBox().xMax() for role in ("row0", "row1", "row2", "row3")) if srams else 0
    registers = [inst for inst in block.getInsts()
                 if re.match(r"u_alias\.recursion_[hv]_q", inst.getName()) and inst.getMaster().isSequential()]
    insts = list(regions[0].getRegionInsts())
    for group in regions[0].getGroups():
        insts += list(group.getInsts())
    outside = []
    for inst in insts:
        x, y = inst.getLocation()
        if not (box.xMin() <= x < box.xMax() and box.yMin() <= y < box.yMax()):
            outside.append(inst.getName())
    members = {inst.getId() for inst in insts}
    check(registers and all(inst.getId() in members for inst in registers) and not outside,
          f"alias_recursion holds {len(members)} cells in {um(block, box.xMax() - box.xMin()):.0f} x {um(block, box.yMax() - box.yMin()):.0f} um,"
          f" all {len(registers)} recursion registers among them, {len(outside)} placed outside")
    check(box.xMin() >= column_right, f"alias_recursion lies east of the row buffer column")


def check_pins(block, settings, srams):
    if len(srams) != 6:
        return
    die = block.getDieArea()
    tech = block.getTech()
    top = tech.findLayer(settings.get("MAX_ROUTING_LAYER", "")).getRoutingLevel() \
        if tech.findLayer(settings.get("MAX_ROUTING_LAYER", "")) else 0
    groups = pin_groups(block, srams)
    misplaced = {name: [] for name, *_ in groups}
    unplaced = []
    high = []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName().replace("\\", "")
        pins = bterm.getBPins()
        if not pins or not pins[0].getPlacementStatus() or pins[0].getPlacementStatus() in ("NONE", "UNPLACED"):
            unplaced.append(name)
            continue
        for pin in pins:
            for shape in pin.getBoxes():
                if shape.getTechLayer().getRoutingLevel() > top:
                    high.append(name)
        box = pins[0].getBBox()
        side = ("south" if box.yMin() == die.yMin() else "north" if box.yMax() == die.yMax()
                else "west" if box.xMin() == die.xMin() else "east" if box.xMax() == die.xMax() else "inside")
        for group, pattern, edge, low, high_limit in groups:
            if re.match(pattern, name):
                along = box.xMin() if edge in ("south", "north") else box.yMin()
                if side != edge or not low <= along <= high_limit:
                    misplaced[group].append(f"{name} ({side} {um(block, along):.1f})")
                break
    check(not unplaced, f"every port placed ({len(unplaced)} not: {unplaced[:5]})")
    for group, pattern, edge, low, high_limit in groups:
        check(not misplaced[group], f"{group} pins on the {edge} edge between {um(block, low):.0f} and"
              f" {um(block, high_limit):.0f} um" + (f": {misplaced[group][:4]}" if misplaced[group] else ""))
    check(not high, f"no port above {settings.get('MAX_ROUTING_LAYER')} ({high[:5]})")


def port_cone(net, direction, depth, found, seen):
    """Registers and gates from a port net, up to depth gates deep; buffers are passed for free."""
    for iterm in net.getITerms():
        if (direction == "INPUT") != iterm.isInputSignal() or iterm.getSigType() in ("POWER", "GROUND"):
            continue
        inst = iterm.getInst()
        master = inst.getMaster()
        if master.isBlock() or inst.getId() in seen:
            continue
        seen.add(inst.getId())
        if master.isSequential():
            found.append(inst)
            continue
        buffer = re.match(r"sg13g2_(buf|dlygate\w*)_", master.getName()) is not None
        if not buffer and depth == 0:
            continue
        for other in inst.getITerms():
            if other.getNet() is None or other.getSigType() in ("POWER", "GROUND"):
                continue
            if (direction == "INPUT" and other.isOutputSignal()) or (direction == "OUTPUT" and other.isInputSignal()):
                port_cone(other.getNet(), direction, depth if buffer else depth - 1, found, seen)


def check_port_registers(block, settings):
    """Each port's first registers lie within PORT_REGISTER_REACH_UM of its pin."""
    depth = int(settings["PORT_REGISTER_DEPTH"])
    reach = float(settings["PORT_REGISTER_REACH_UM"])
    for group in ("s_axis", "m_axis", "s_axil"):
        registers = far = 0
        worst = (0.0, "")
        for bterm in block.getBTerms():
            if not bterm.getName().startswith(group + "_") or not bterm.getBPins():
                continue
            pin = bterm.getBBox()
            found = []
            port_cone(bterm.getNet(), bterm.getIoType(), depth, found, set())
            for inst in found:
                x, y = inst.getLocation()
                distance = um(block, abs(x - pin.xMin()) + abs(y - pin.yMin()))
                registers += 1
                if distance > reach:
                    far += 1
                if distance > worst[0]:
                    worst = (distance, inst.getName())
        check(registers > 0 and far == 0,
              f"{group}: {registers} port registers, {far} beyond {reach:.0f} um of their pins"
              f" (farthest {worst[0]:.0f} um, {worst[1]})")


def check_layers(block, settings):
    tech = block.getTech()
    layer = tech.findLayer(settings.get("MAX_ROUTING_LAYER", ""))
    check(settings.get("MAX_ROUTING_LAYER") == "Metal5" and layer is not None,
          f"MAX_ROUTING_LAYER is {settings.get('MAX_ROUTING_LAYER')} (Metal5)")
    if layer is None:
        return
    high = set()
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        wire = net.getWire()
        if wire is not None:
            decoder = odb.dbWireDecoder()
            decoder.begin(wire)
            while True:
                opcode = decoder.next()
                if opcode == odb.dbWireDecoder.END_DECODE:
                    break
                current = decoder.getLayer()
                if current is not None and current.getRoutingLevel() > layer.getRoutingLevel():
                    high.add(net.getName())
        for swire in net.getSWires():
            for shape in swire.getWires():
                if shape.getTechLayer() is not None and shape.getTechLayer().getRoutingLevel() > layer.getRoutingLevel():
                    high.add(net.getName())
    check(not high, f"no signal wire above {layer.getName()} ({sorted(high)[:5]})")


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def through_buffers(net):
    """Nets reached from net through buffers and inverters, net first."""
    found = [net]
    for iterm in net.getITerms():
        master = iterm.getInst().getMaster().getName()
        if iterm.isInputSignal() and re.match(r"sg13g2_(buf|inv|dlygate\w*)_", master):
            for output in iterm.getInst().getITerms():
                if output.isOutputSignal() and output.getNet() is not None and output.getNet() not in found:
                    found += through_buffers(output.getNet())
    return found


def clock_root(net, cache):
    if net.getId() in cache:
        return cache[net.getId()]
    root = None
    for bterm in net.getBTerms():
        root = bterm.getName()
    source = driver(net)
    if root is None and source is not None:
        inst = source.getInst()
        pin = inst.findITerm("CLK" if inst.getMaster().getName() == "sg13g2_slgcp_1" else "A")
        if pin is not None and pin.getNet() is not None:
            root = clock_root(pin.getNet(), cache)
    cache[net.getId()] = root
    return root


def behind_buffers(net):
    for bterm in net.getBTerms():
        return bterm.getName()
    source = driver(net)
    if source is not None and source.getInst().getMaster().getName().startswith("sg13g2_buf_"):
        return behind_buffers(source.getInst().findITerm("A").getNet())
    return None


def tied(net):
    source = driver(net) if net is not None else None
    return net is None or (source is not None and source.getInst().getMaster().getName().startswith("sg13g2_tie"))


def check_scan(block, settings):
    ports = {}
    for bterm in block.getBTerms():
        match = re.match(r"scan_(in|out)\\?\[(\d+)\\?\]$", bterm.getName())
        if match:
            ports[(match.group(1), int(match.group(2)))] = bterm
    scan_flops = {}
    spares = {}
    plain = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if not master.isSequential() or master.isBlock():
            continue
        # Release 1.2's spare flops stay out of the chains while their clock pin is tied, so they
        # are counted apart. A spare that an ECO puts to use is a scan flop like any other.
        if inst.getName().startswith("spare_") and tied(inst.findITerm("CLK").getNet()):
            spares[inst.getId()] = inst
        elif master.findMTerm("SCD") is not None:
            scan_flops[inst.getId()] = inst
        elif not (master.getName() == "sg13g2_slgcp_1" or inst.getName().startswith("scan_lockup")):
            plain.append(inst.getName())
    check(not plain, f"every flop is a scan flop ({len(scan_flops)} scan, {len(plain)} plain: {plain[:3]})")

    chains = int(settings.get("SCAN_CHAINS", "0"))
    cache = {}
    seen = set()
    lengths = []
    for index in range(chains):
        if ("in", index) not in ports or ("out", index) not in ports:
            check(False, f"scan_in[{index}] and scan_out[{index}] exist")
            continue
        net = ports[("in", index)].getNet()
        end = ports[("out", index)]
        flops = []
        crossings = lockups = 0
        broken = None
        previous_domain = None
        latch_pending = False
        while True:
            reached = through_buffers(net)
            if any(end in candidate.getBTerms() for candidate in reached):
                break
            successors = [iterm for candidate in reached for iterm in candidate.getITerms()
                          if iterm.getMTerm().getName() == "SCD"
                          or (iterm.getMTerm().getName() == "D" and iterm.getInst().getName().startswith("scan_lockup"))]
            if len(successors) != 1:
                broken = f"{len(successors)} scan successors after {flops[-1].getName() if flops else 'the port'}"
                break
            inst = successors[0].getInst()
            if inst.getName().startswith("scan_lockup"):
                lockups += 1
                latch_pending = True
                net = inst.findITerm("Q").getNet()
                continue
            if inst.getId() in seen:
                broken = f"{inst.getName()} is reached twice"
                break
            seen.add(inst.getId())
            domain = clock_root(inst.findITerm("CLK").getNet(), cache)
            if previous_domain is not None and domain != previous_domain:
                crossings += 1
                if not latch_pending:
                    broken = f"no lockup latch between {flops[-1].getName()} and {inst.getName()}"
                    break
            latch_pending = False
            previous_domain = domain
            flops.append(inst)
            net = inst.findITerm("Q").getNet()
            if net is None:
                broken = f"{inst.getName()} has no Q net"
                break
        if broken:
            check(False, f"scan chain {index}: {broken}")
            continue
        last = flops[-1] if flops else None
        first_stage = last is not None and behind_buffers(last.findITerm("D").getNet()) in RESET_PORTS
        check(last is not None and not first_stage,
              f"scan chain {index}: {len(flops)} flops, {crossings} clock crossings, {lockups} lockup latches,"
              f" ends on {last.getName() if last else 'nothing'}")
        lengths.append(len(flops))
    if lengths:
        check(len(lengths) == chains and max(lengths) - min(lengths) <= 1,
              f"{len(lengths)} chains of {min(lengths)} to {max(lengths)} flops (want {chains}, within one)")
    check(len(seen) == len(scan_flops), f"chains hold {len(seen)} of {len(scan_flops)} scan flops")
    if spares:
        chained = [spares[key].getName() for key in seen if key in spares]
        check(not chained, f"{len(spares)} spare flops, {len(chained)} of them in a chain {chained[:3]}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--floorplan", required=True, help="floorplan database (2_floorplan.odb)")
    parser.add_argument("--placed", required=True, help="placed database (3_place.odb)")
    parser.add_argument("--config", default="flow/config.mk")
    args = parser.parse_args()

    settings = read_config(args.config)
    for key in ("DIE_WIDTH_UM", "DIE_HEIGHT_UM", "PORT_REGISTER_DEPTH", "PORT_REGISTER_REACH_UM", "SRAM_HALO_UM", "ROW_CHANNEL_UM", "ALIGN_CHANNEL_UM", "SCAN_CHAINS", "MAX_ROUTING_LAYER"):
        if key not in settings:
            sys.exit(f"check_floorplan: {key} missing from {args.config}")
    _, floorplan_block = load(args.floorplan)
    _, block = load(args.placed)

    check_outline(block, settings, floorplan_block)
    srams = check_macros(block, settings)
    check_blockages(floorplan_block, settings, find_srams(floorplan_block))
    check_region(block, srams)
    check_pins(block, settings, srams)
    check_layers(block, settings)
    check_port_registers(block, settings)
    check_scan(block, settings)
    print(f"check_floorplan: {len(failures)} failed")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
