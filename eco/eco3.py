# ECO 3 on release 1.2's final database: the spare connections of ECO3_CHANGES, routed in metal
# alone, in three steps (ECO3_STEP).
#   patch:  on the database, reconnect the pins, take the wires off every touched net, and write
#           the database and its DEF
#   route:  in a session read from that DEF, hold every other net as special wiring, route the
#           touched nets and the nets that give way beside their cells, and write their
#           wires as a list
#   replay: on the patched database, build those wires again from the list
# The router moves neighbouring wires and clock trunks of a routed database unless they are
# special, and it crashes in its pin-access update on a database read from .odb, hence the DEF.

import hashlib
import os
import sys

import odb
from openroad import Design, Tech

step = os.environ["ECO3_STEP"]
results = os.environ["RESULTS_DIR"]
reports = os.environ["ECO3_REPORTS"]
stem = os.environ["ECO3_STEM"]
threads = os.environ.get("NUM_CORES", "8")
top_layer = os.environ.get("ECO3_TOP_LAYER", "Metal4")
release_um = float(os.environ.get("ECO3_RELEASE_UM", "0"))


def fail(message):
    print(f"[ERROR FLW-1301] {message}")
    sys.exit(1)


def tcl(command):
    result = design.evalTclString(f"if {{[catch {{{command}}} message]}} {{set message \"FAILED: $message\"}} else {{set message}}")
    if result.startswith("FAILED:"):
        fail(f"{command.split()[0]}: {result}")
    return result


def escaped(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def find_inst(name):
    return block.findInst(name) or block.findInst(escaped(name))


def find_net(name):
    return block.findNet(name) or block.findNet(escaped(name))


def read_names(path):
    with open(path) as listing:
        return [line.strip() for line in listing if line.strip()]


def shape_digest(wire):
    shapes = []
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(shape):
            box = shape.shape
            if box.isVia():
                via = box.getTechVia() or box.getVia()
                shapes.append(f"{via.getName()}:{box.xMin()},{box.yMin()},{box.xMax()},{box.yMax()}")
            else:
                shapes.append(f"{box.getTechLayer().getName()}:{box.xMin()},{box.yMin()},{box.xMax()},{box.yMax()}")
    return hashlib.sha256("\n".join(sorted(shapes)).encode()).hexdigest()[:16] + f"/{len(shapes)}"


tech = Tech()
design = Design(tech)
tcl(f"set_thread_count {threads}")

if step == "patch":
    design.readDb(os.environ["ECO3_START"])
    block = design.getBlock()
    changes = []
    with open(os.environ["ECO3_CHANGES"]) as listing:
        for number, line in enumerate(listing, 1):
            words = line.split("#")[0].split()
            if not words:
                continue
            if len(words) != 3:
                fail(f"line {number} of the change list is not 'instance pin net'")
            changes.append((number, *words))

    touched = {}
    changed_cells = set()
    created = 0
    for number, inst_name, pin, net_name in changes:
        inst = find_inst(inst_name)
        if inst is None:
            fail(f"line {number}: no instance {inst_name}")
        iterm = inst.findITerm(pin)
        if iterm is None:
            fail(f"line {number}: {inst_name} has no pin {pin}")
        net = find_net(net_name)
        if net is None:
            net = odb.dbNet_create(block, net_name)
            created += 1
        old = iterm.getNet()
        if old is not None and old.getId() == net.getId():
            fail(f"line {number}: {inst_name}/{pin} is already on {net_name}")
        inst.setDoNotTouch(False)
        net.setDoNotTouch(False)
        if old is not None:
            old.setDoNotTouch(False)
            touched[old.getName()] = old
            iterm.disconnect()
        iterm.connect(net)
        touched[net.getName()] = net
        changed_cells.add(inst.getName())
    for net in touched.values():
        if net.isSpecial():
            fail(f"touched net {net.getName()} is a supply net")
        if net.getWire() is not None:
            odb.dbWire_destroy(net.getWire())
    with open(f"{results}/{stem}_touched.txt", "w") as listing:
        listing.writelines(f"{name}\n" for name in sorted(touched))
    with open(f"{results}/{stem}_cells.txt", "w") as listing:
        listing.writelines(f"{name}\n" for name in sorted(changed_cells))
    tcl(f"write_db {results}/{stem}.odb")
    tcl(f"write_def {results}/{stem}.def")
    print(f"[INFO FLW-1302] {len(changes)} pins reconnected on {len(changed_cells)} cells, {created} nets created,"
          f" {len(touched)} nets touched.")

elif step == "route":
    for lef in os.environ["ECO3_LEFS"].split():
        tcl(f"read_lef {lef}")
    tcl(f"read_def {results}/{stem}.def")
    block = design.getBlock()
    touched = {name: find_net(name) for name in read_names(f"{results}/{stem}_touched.txt")}
    if None in touched.values():
        fail("a touched net is missing from the DEF")

    # Nets on the ECO's layers alone that pass within ECO3_RELEASE_UM of a cell on a touched net
    # give way: their wires go, and they are routed with the touched nets.
    allowed = set()
    for layer in block.getTech().getLayers():
        allowed.add(layer.getName())
        if layer.getName() == top_layer:
            break
    margin = int(release_um * block.getDbUnitsPerMicron())
    cell_boxes = []
    cells = {iterm.getInst().getName(): iterm.getInst() for net in touched.values() for iterm in net.getITerms()}
    for inst in cells.values():
        box = inst.getBBox()
        cell_boxes.append((box.xMin() - margin, box.yMin() - margin, box.xMax() + margin, box.yMax() + margin))

    def wire_shapes(wire):
        paths = odb.dbWirePathItr()
        paths.begin(wire)
        path = odb.dbWirePath()
        shape = odb.dbWirePathShape()
        while paths.getNextPath(path):
            while paths.getNextShape(shape):
                box = shape.shape
                if box.isVia():
                    via = box.getTechVia() or box.getVia()
                    layers = {via.getBottomLayer().getName(), via.getTopLayer().getName()}
                else:
                    layers = {box.getTechLayer().getName()}
                yield layers, box.xMin(), box.yMin(), box.xMax(), box.yMax()

    released = []
    release_lists = [os.environ["ECO3_RELEASE"]] if os.environ.get("ECO3_RELEASE") else []
    if os.path.exists(f"{results}/{stem}_blocking.txt"):
        release_lists.append(f"{results}/{stem}_blocking.txt")
    for line in [line for listing in release_lists for line in open(listing)]:
        name = line.split("#")[0].strip()
        if not name:
            continue
        net = find_net(name)
        if net is None or net.getWire() is None:
            fail(f"net {name} of the release list is missing or has no wires")
        if any(not layers <= allowed for layers, *_ in wire_shapes(net.getWire())):
            fail(f"net {name} of the release list runs above {top_layer}")
        released.append(net)
    if margin > 0:
        for net in block.getNets():
            if net.isSpecial() or net.getName() in touched or net.getSigType() == "CLOCK" or net.getWire() is None \
                    or net in released:
                continue
            shapes = list(wire_shapes(net.getWire()))
            if any(not layers <= allowed for layers, *_ in shapes):
                continue
            if any(x0 <= cell[2] and x1 >= cell[0] and y0 <= cell[3] and y1 >= cell[1]
                   for _, x0, y0, x1, y1 in shapes for cell in cell_boxes):
                released.append(net)
    for net in released:
        odb.dbWire_destroy(net.getWire())
        touched[net.getName()] = net
    print(f"[INFO FLW-1307] {len(released)} nets beside {len(cells)} cells on touched nets give way.")

    # Every other routed net is held as special wiring while the routed set is routed.
    for net in touched.values():
        if net.getWire() is not None:
            odb.dbWire_destroy(net.getWire())
    held = 0
    for net in block.getNets():
        if net.isSpecial() or net.getName() in touched or net.getWire() is None:
            continue
        wire = net.getWire()
        swire = odb.dbSWire_create(net, "ROUTED")
        paths = odb.dbWirePathItr()
        paths.begin(wire)
        path = odb.dbWirePath()
        shape = odb.dbWirePathShape()
        while paths.getNextPath(path):
            while paths.getNextShape(shape):
                box = shape.shape
                if box.isVia():
                    x, y = box.getViaXY()
                    odb.dbSBox_create(swire, box.getTechVia() or box.getVia(), x, y, "NONE")
                else:
                    odb.dbSBox_create(swire, box.getTechLayer(), box.xMin(), box.yMin(), box.xMax(), box.yMax(), "NONE")
        odb.dbWire_destroy(wire)
        net.setSpecial()
        held += 1
    print(f"[INFO FLW-1303] {len(touched)} nets routed, {held} held as special wiring.")

    # places that an earlier round's checker found too close to a held net that keeps its wire
    dbu = block.getDbUnitsPerMicron()
    if os.path.exists(f"{results}/{stem}_avoid.txt"):
        for line in read_names(f"{results}/{stem}_avoid.txt"):
            layer, *corners = line.split()
            x0, y0, x1, y1 = (round(float(value) * dbu) for value in corners)
            odb.dbObstruction_create(block, block.getTech().findLayer(layer), x0, y0, x1, y1)
            print(f"[INFO FLW-1312] Routed nets keep out of {line}.")

    drt = f"detailed_route -output_drc {reports}/{stem}_drc.rpt -verbose 1 {os.environ.get('ECO3_DRT_ARGS', '')}"
    tcl(f"set_routing_layers -signal Metal1-{top_layer} -clock Metal1-{top_layer}")
    tcl("global_route -verbose")
    tcl(drt)

    # A long new net can break an antenna rule. A diode would be a new cell, so such a net gets
    # jumpers where the global router finds room, loses its wires and is routed again.
    for attempt in range(3):
        report = f"{reports}/{stem}_antennas_{attempt}.log"
        if tcl(f"check_antennas -report_file {report}") == "0":
            break
        with open(report) as text:
            names = [line.split()[1] for line in text if line.startswith("Net:")]
        tcl("repair_antennas -jumper_only")
        for name in names:
            net = find_net(name.replace("\\", ""))
            if net is None or net.getName() not in touched:
                fail(f"the antenna report names {name}, which is not routed here")
            if net.getWire() is not None:
                odb.dbWire_destroy(net.getWire())
            print(f"[INFO FLW-1304] Antenna repair {attempt}: {name} routed again.")
        tcl(drt)
    violations = int(tcl("drt::detailed_route_num_drvs"))
    if violations > 0:
        fail(f"routing left {violations} violations, see {reports}/{stem}_drc.rpt")
    if tcl(f"check_antennas -report_file {reports}/{stem}_antennas.log") != "0":
        fail("antenna violations on the routed nets")
    with open(f"{results}/{stem}_released.txt", "w") as listing:
        listing.writelines(f"{net.getName()}\n" for net in released)

    # wires as a list of encoder steps
    with open(f"{results}/{stem}_wires.txt", "w") as listing:
        for name in sorted(touched):
            net = touched[name]
            wire = net.getWire()
            listing.write(f"net {name}\n")
            if wire is None:
                continue
            # The decoder's rectangle offsets are output arguments, which Python can't take, so
            # they are read from the wire's own words: opcode 14, then three operands (11).
            rects = []
            for index in range(wire.length()):
                if wire.getOpcode(index) & 0x1f == 14:
                    if any(wire.getOpcode(index + offset) & 0x1f != 11 for offset in (1, 2, 3)):
                        fail(f"{name}: a rectangle at word {index} is not followed by three operands")
                    rects.append([wire.getData(index + offset) for offset in range(4)])
            listing.write(f"shapes {shape_digest(wire)}\n")
            decoder = odb.dbWireDecoder()
            decoder.begin(wire)
            while True:
                op = decoder.next()
                if op == odb.dbWireDecoder.END_DECODE:
                    break
                if op == odb.dbWireDecoder.PATH:
                    listing.write(f"path {decoder.getLayer().getName()} {decoder.getWireType()}\n")
                elif op == odb.dbWireDecoder.JUNCTION:
                    listing.write(f"branch {decoder.getJunctionValue()} {decoder.getLayer().getName()} {decoder.getWireType()}\n")
                elif op == odb.dbWireDecoder.SHORT:
                    listing.write(f"short {decoder.getJunctionValue()} {decoder.getLayer().getName()} {decoder.getWireType()}\n")
                elif op == odb.dbWireDecoder.VWIRE:
                    listing.write(f"vwire {decoder.getJunctionValue()} {decoder.getLayer().getName()} {decoder.getWireType()}\n")
                elif op == odb.dbWireDecoder.POINT:
                    x, y = decoder.getPoint()
                    listing.write(f"point {x} {y}\n")
                elif op == odb.dbWireDecoder.POINT_EXT:
                    x, y, extension = decoder.getPoint_ext()
                    listing.write(f"pointext {x} {y} {extension}\n")
                elif op == odb.dbWireDecoder.TECH_VIA:
                    listing.write(f"techvia {decoder.getTechVia().getName()}\n")
                elif op == odb.dbWireDecoder.VIA:
                    listing.write(f"via {decoder.getVia().getName()}\n")
                elif op == odb.dbWireDecoder.RECT:
                    if not rects:
                        fail(f"{name}: more rectangles decoded than found in the wire")
                    listing.write("rect {} {} {} {}\n".format(*rects.pop(0)))
                elif op == odb.dbWireDecoder.ITERM:
                    iterm = decoder.getITerm()
                    listing.write(f"iterm {iterm.getInst().getName()} {iterm.getMTerm().getName()}\n")
                elif op == odb.dbWireDecoder.BTERM:
                    listing.write(f"bterm {decoder.getBTerm().getName()}\n")
                elif op == odb.dbWireDecoder.RULE:
                    listing.write(f"rule {decoder.getRule().getName()}\n")
                else:
                    fail(f"{name}: wire step {op} is not handled")
            if rects:
                fail(f"{name}: {len(rects)} rectangles of the wire were not decoded")
    print(f"[INFO FLW-1305] {len(touched)} nets routed on Metal1 to {top_layer} with 0 violations.")

elif step == "replay":
    design.readDb(f"{results}/{stem}.odb")
    block = design.getBlock()
    cells_before = len(block.getInsts())
    tech_db = block.getTech()
    encoder = None
    net = None
    count = 0
    digests = {}
    with open(f"{results}/{stem}_wires.txt") as listing:
        for line in listing:
            words = line.split()
            kind = words[0]
            if kind == "shapes":
                digests[net.getName()] = words[1]
                continue
            if kind == "net":
                if encoder is not None:
                    encoder.end()
                    encoder = None
                net = find_net(words[1])
                if net is None:
                    fail(f"no net {words[1]} in the patched database")
                if net.getWire() is not None:
                    odb.dbWire_destroy(net.getWire())
                count += 1
                continue
            if encoder is None:
                encoder = odb.dbWireEncoder()
                encoder.begin(odb.dbWire_create(net))
            if kind == "path":
                encoder.newPath(tech_db.findLayer(words[1]), words[2])
            elif kind == "branch":
                encoder.newPath(int(words[1]), words[3])
            elif kind == "short":
                encoder.newPathShort(int(words[1]), tech_db.findLayer(words[2]), words[3])
            elif kind == "vwire":
                encoder.newPathVirtualWire(int(words[1]), tech_db.findLayer(words[2]), words[3])
            elif kind == "point":
                encoder.addPoint(int(words[1]), int(words[2]))
            elif kind == "pointext":
                encoder.addPoint(int(words[1]), int(words[2]), int(words[3]))
            elif kind == "techvia":
                encoder.addTechVia(tech_db.findVia(words[1]))
            elif kind == "via":
                via = block.findVia(words[1])
                if via is None:
                    fail(f"via {words[1]} is not in the patched database")
                encoder.addVia(via)
            elif kind == "rect":
                encoder.addRect(*map(int, words[1:5]))
            elif kind == "iterm":
                encoder.addITerm(find_inst(words[1]).findITerm(words[2]))
            elif kind == "bterm":
                encoder.addBTerm(block.findBTerm(words[1]))
            else:
                fail(f"wire step {kind} is not handled")
    if encoder is not None:
        encoder.end()
    for name, digest in digests.items():
        wire = find_net(name).getWire()
        if wire is None or shape_digest(wire) != digest:
            fail(f"the wire of {name} differs from the routed one")

    # Spares, used ones too, and the tie nets that remain keep dont_touch.
    for inst in block.getInsts():
        if inst.getName().startswith("spare_"):
            inst.setDoNotTouch(True)
    for net in block.getNets():
        if net.getName().startswith("spare_") and net.getName().endswith("_net"):
            net.setDoNotTouch(True)
    if len(block.getInsts()) != cells_before:
        fail(f"the cell count changed from {cells_before} to {len(block.getInsts())}")
    tcl(f"write_db {results}/{os.environ['ECO3_OUTPUT']}.odb")
    print(f"[INFO FLW-1306] ECO 3: wires of {count} nets built on the patched database.")

elif step == "check":
    # The router's checker on the rebuilt database, with every net regular: it applies fewer
    # spacing rules against special wiring, so the route step cannot see all of them. A held net
    # in a violation gives way in the next round if it runs on the ECO's layers alone.
    design.readDb(f"{results}/{os.environ['ECO3_OUTPUT']}.odb")
    block = design.getBlock()
    routed = {}
    for listing in ("touched", "released"):
        for name in read_names(f"{results}/{stem}_{listing}.txt"):
            routed[find_net(name).getName()] = find_net(name)
    allowed = set()
    for layer in block.getTech().getLayers():
        allowed.add(layer.getName())
        if layer.getName() == top_layer:
            break

    def wire_layers(wire):
        found = set()
        paths = odb.dbWirePathItr()
        paths.begin(wire)
        path = odb.dbWirePath()
        shape = odb.dbWirePathShape()
        while paths.getNextPath(path):
            while paths.getNextShape(shape):
                box = shape.shape
                if box.isVia():
                    via = box.getTechVia() or box.getVia()
                    found |= {via.getBottomLayer().getName(), via.getTopLayer().getName()}
                else:
                    found.add(box.getTechLayer().getName())
                boxes.append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
        return found

    boxes = []
    for net in routed.values():
        if net.getWire() is not None:
            wire_layers(net.getWire())
    margin = 2 * block.getDbUnitsPerMicron()
    area = (min(box[0] for box in boxes) - margin, min(box[1] for box in boxes) - margin,
            max(box[2] for box in boxes) + margin, max(box[3] for box in boxes) + margin)
    tcl(f"set_thread_count {threads}")
    report = f"{reports}/{stem}_check_{os.environ['ECO3_ROUND']}.rpt"
    tcl(f"drt::check_drc -box {{{' '.join(map(str, area))}}} -output_file {report}")
    violations = []
    with open(report) as text:
        for line in text:
            words = line.split()
            if line.strip().startswith("srcs:"):
                violations.append({"sources": words[1:]})
            elif line.strip().startswith("bbox") and violations:
                numbers = [float(word.strip("(),")) for word in words[2:7] if word not in ("-",)]
                violations[-1]["box"] = numbers[:4]
                violations[-1]["layer"] = words[-1]
    print(f"[INFO FLW-1309] Round {os.environ['ECO3_ROUND']}: the router's checker finds {len(violations)} violations.")
    if not violations:
        sys.exit(0)

    # A held net that may not give way (a wire above the ECO's layers, or a clock net) keeps
    # its wire, and the next round keeps the routed nets out of the violation's neighbourhood on
    # that layer instead.
    blocking = set()
    avoid = []
    for violation in violations:
        held = []
        for source in violation["sources"]:
            if not source.startswith("net:"):
                fail(f"a violation involves {source}, see {report}")
            net = find_net(source[4:].replace("\\", ""))
            if net is None:
                fail(f"no net {source} of {report}")
            if net.getName() not in routed:
                held.append(net)
        if not held:
            fail(f"a violation between routed nets alone, see {report}")
        for net in held:
            boxes = []
            if net.getSigType() == "CLOCK" or not wire_layers(net.getWire()) <= allowed:
                x0, y0, x1, y1 = violation["box"]
                avoid.append(f"{violation['layer']} {x0 - 0.4:.3f} {y0 - 0.4:.3f} {x1 + 0.4:.3f} {y1 + 0.4:.3f}")
                print(f"[INFO FLW-1311] {net.getName()} keeps its wire; the next round avoids {avoid[-1]}.")
            else:
                blocking.add(net.getName())
    with open(f"{results}/{stem}_blocking.txt", "a") as listing:
        for name in sorted(blocking):
            listing.write(f"{name}\n")
            print(f"[INFO FLW-1310] {name} gives way in the next round.")
    with open(f"{results}/{stem}_avoid.txt", "a") as listing:
        listing.writelines(f"{line}\n" for line in avoid)
    sys.exit(3)

else:
    fail(f"unknown step {step}")
