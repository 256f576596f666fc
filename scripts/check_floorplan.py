import argparse
import re
import sys
from pathlib import Path

import odb

REFERENCE_WIDTH = 256.0
REFERENCE_HEIGHT = 160.0
BUS_BAND = (32.0, 78.0)
CHANNEL = 14.0
START_UTILIZATION = 0.52
PLACED_UTILIZATION = 0.65
ASPECT = (1.6 * 0.99, 1.6 * 1.01)
TOP_SIGNAL_LAYER = "M7"
CHAINS = 17

WEST = ("fh_in", "s_smp_", "s_est_")
EAST = ("fh_out", "m_det_")
NORTH = ("p", "scan_", "test_mode", "tck", "trst_n", "tms", "tdi", "tdo", "clk", "rst_n")

failures = []
notes = []


def fail(message):
    failures.append(message)


def side_of(box, die):
    centre_x = (box.xMin() + box.xMax()) / 2
    centre_y = (box.yMin() + box.yMax()) / 2
    distances = {
        "west": centre_x - die.xMin(),
        "east": die.xMax() - centre_x,
        "south": centre_y - die.yMin(),
        "north": die.yMax() - centre_y,
    }
    return min(distances, key=distances.get)


def expected_side(name):
    for prefix in WEST:
        if name.startswith(prefix):
            return "west"
    for prefix in EAST:
        if name.startswith(prefix):
            return "east"
    for prefix in NORTH:
        if name.startswith(prefix):
            return "north"
    return None


def check_outline(block, um):
    core = block.getCoreArea()
    core_width = um(core.dx())
    core_height = um(core.dy())
    aspect = core_width / core_height
    if not ASPECT[0] <= aspect <= ASPECT[1]:
        fail(f"outline: aspect {aspect:.3f} outside {ASPECT[0]:.3f} to {ASPECT[1]:.3f}")
    return core_width, core_height


def check_utilization(block, um, core_area):
    cells = 0.0
    macros = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        area = um(master.getWidth()) * um(master.getHeight())
        if master.isBlock():
            macros += area
        else:
            cells += area
    utilization = (cells + macros) / core_area
    notes.append(f"utilization {100 * utilization:.1f}% ({cells:.0f} um2 of cells, {macros:.0f} um2 of macros)")
    if utilization > PLACED_UTILIZATION:
        fail(f"utilization: {100 * utilization:.1f}% above {100 * PLACED_UTILIZATION:.0f}%")
    if utilization < 0.9 * START_UTILIZATION:
        fail(f"utilization: {100 * utilization:.1f}% is far below the {100 * START_UTILIZATION:.0f}% start, so the outline is oversized")


def check_macros(block, um):
    core = block.getCoreArea()
    grid = block.getTech().getManufacturingGrid()
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    if len(macros) != 11:
        fail(f"macros: {len(macros)} found, 11 expected")
    boxes = {}
    for inst in macros:
        name = inst.getName()
        box = inst.getBBox()
        boxes[name] = box
        orientation = inst.getOrient()
        if orientation not in ("R0", "MY"):
            fail(f"macro {name}: orientation {orientation}, only R0 or MY keep the pins on a vertical edge")
        if inst.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER"):
            fail(f"macro {name}: placement status {inst.getPlacementStatus()}, not fixed")
        if box.xMin() % grid or box.yMin() % grid:
            fail(f"macro {name}: off the manufacturing grid")
        if (box.xMin() < core.xMin() or box.yMin() < core.yMin()
                or box.xMax() > core.xMax() or box.yMax() > core.yMax()):
            fail(f"macro {name}: outside the core")
        if box.xMin() == core.xMin() or box.xMax() == core.xMax():
            fail(f"macro {name}: on the west or east edge")
        for edge, gap in (("north", core.yMax() - box.yMax()), ("south", box.yMin() - core.yMin())):
            if 0 < um(gap) < CHANNEL:
                fail(f"macro {name}: {um(gap):.2f} um from the {edge} edge, neither flush nor a channel")

    names = sorted(boxes)
    for i, first in enumerate(names):
        for second in names[i + 1:]:
            a = boxes[first]
            b = boxes[second]
            if a.xMin() < b.xMax() and b.xMin() < a.xMax() and a.yMin() < b.yMax() and b.yMin() < a.yMax():
                fail(f"macros {first} and {second} overlap")

    blockages = [blockage.getBBox() for blockage in block.getBlockages() if not blockage.isSoft()]
    for name in names:
        box = boxes[name]
        pins_east = block.findInst(name).getOrient() == "MY"
        for facing_east in (True, False):
            gap = channel_width(box, boxes, core, facing_east)
            pin_edge = facing_east == pins_east
            if pin_edge and um(gap) < CHANNEL - 0.01:
                fail(f"macro {name}: its pin edge faces {um(gap):.2f} um, a channel of at least {CHANNEL} um is needed")
            if not pin_edge and 0 < um(gap) < CHANNEL - 0.01 and not covered(box, gap, facing_east, blockages):
                fail(f"macro {name}: a {um(gap):.2f} um gap behind it is not blocked")


def channel_width(box, boxes, core, facing_east):
    if facing_east:
        limit = core.xMax()
        for other in boxes.values():
            if other.xMin() >= box.xMax() and other.yMin() < box.yMax() and other.yMax() > box.yMin():
                limit = min(limit, other.xMin())
        return limit - box.xMax()
    limit = core.xMin()
    for other in boxes.values():
        if other.xMax() <= box.xMin() and other.yMin() < box.yMax() and other.yMax() > box.yMin():
            limit = max(limit, other.xMax())
    return box.xMin() - limit


def covered(box, gap, facing_east, blockages):
    x = box.xMax() + gap // 2 if facing_east else box.xMin() - gap // 2
    y = (box.yMin() + box.yMax()) // 2
    return any(b.xMin() <= x <= b.xMax() and b.yMin() <= y <= b.yMax() for b in blockages)


def check_pins(block, um, core_height):
    die = block.getDieArea()
    core = block.getCoreArea()
    scale_y = core_height / REFERENCE_HEIGHT
    band = (um(core.yMin()) + BUS_BAND[0] * scale_y, um(core.yMin()) + BUS_BAND[1] * scale_y)
    heights = {}
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        pins = bterm.getBPins()
        if not pins or not pins[0].getBoxes():
            fail(f"pin {name}: not placed")
            continue
        box = pins[0].getBoxes()[0]
        layer = box.getTechLayer()
        if layer.getRoutingLevel() > block.getTech().findLayer(TOP_SIGNAL_LAYER).getRoutingLevel():
            fail(f"pin {name}: on {layer.getName()}, above {TOP_SIGNAL_LAYER}")
        side = side_of(box, die)
        wanted = expected_side(name)
        if wanted is None:
            fail(f"pin {name}: belongs to no edge of the pin plan")
        elif side != wanted:
            fail(f"pin {name}: on the {side} edge, the pin plan puts it on the {wanted}")
        centre_y = um((box.yMin() + box.yMax()) // 2)
        bit = re.fullmatch(r"fh_(in|out)\[(\d+)\]", name)
        if bit:
            if band[0] <= centre_y <= band[1]:
                fail(f"pin {name}: at y {centre_y:.3f} um, inside the QR band's height")
            heights.setdefault(int(bit.group(2)), {})[bit.group(1)] = centre_y
        if name in ("clk", "rst_n"):
            centre_x = um((box.xMin() + box.xMax()) // 2)
            if abs(centre_x - um(die.xMax()) / 2) > 0.05 * um(die.dx()):
                fail(f"pin {name}: at x {centre_x:.2f} um, not in the middle of the north edge")
    if len(heights) != 512:
        fail(f"crossing bus: {len(heights)} bits found, 512 expected")
    for bit, ends in sorted(heights.items()):
        if ends.get("in") != ends.get("out"):
            fail(f"crossing bus bit {bit}: west and east pins at different heights")


def check_scan(block, flow, stitched):
    kit = (flow / "kit.tcl").read_text()
    if not re.search(r"set dont_use \{[^}]*DFFHQx4", kit):
        fail("flow: DFFHQx4, which has no scan twin, is not in the don't-use list")
    plain = []
    for inst in block.getInsts():
        master = inst.getMaster().getName()
        if re.match(r"DFF[HL]Q", master):
            plain.append(inst.getName())
        elif master.startswith("DFFASRHQN") and not inst.getName().startswith("u_tap/"):
            plain.append(inst.getName())
    if plain:
        fail(f"scan: {len(plain)} flops without a scan twin outside the TAP, for example {plain[0]}")

    chains = 0
    for index in range(CHAINS):
        bterm = block.findBTerm(f"scan_in[{index}]")
        if bterm is None:
            fail(f"scan: port scan_in[{index}] missing")
            continue
        if reaches_scan_input(bterm.getNet()):
            chains += 1
    if chains == 0 and stitched:
        fail("scan: no chain stitched")
    elif chains == 0:
        notes.append("scan chains: none stitched yet, so the chain count is not checked")
    elif chains != CHAINS:
        fail(f"scan: {chains} chains stitched, {CHAINS} expected")
    else:
        notes.append(f"scan chains: {chains}")


def reaches_scan_input(net, depth=0):
    if net is None or depth > 8:
        return False
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        if iterm.getMTerm().getName() == "SI":
            return True
        master = iterm.getInst().getMaster().getName()
        if master.startswith(("BUF", "INV", "HB")):
            for output in iterm.getInst().getITerms():
                if output.isOutputSignal() and reaches_scan_input(output.getNet(), depth + 1):
                    return True
    return False


def check_layers(block, flow):
    settings = (flow / "constraints.tcl").read_text()
    found = re.search(r"set_routing_layers -signal (\w+)-(\w+)", settings)
    if not found or found.group(2) != TOP_SIGNAL_LAYER:
        fail(f"flow: signal routing does not stop at {TOP_SIGNAL_LAYER}")
    tech = block.getTech()
    top = tech.findLayer(TOP_SIGNAL_LAYER).getRoutingLevel()
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        wire = net.getWire()
        if wire is None:
            continue
        for shape in wire.getShapes() if hasattr(wire, "getShapes") else []:
            layer = shape.getTechLayer()
            if layer is not None and layer.getRoutingLevel() > top:
                fail(f"net {net.getName()}: routed on {layer.getName()}")
                break


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--flow", default="flow")
    parser.add_argument("--stitched", action="store_true", help="the database must hold every scan chain")
    arguments = parser.parse_args()

    path = Path(arguments.odb)
    if not path.is_file():
        print(f"check_floorplan: {path} not found")
        print("FLOORPLAN CHECK FAILED")
        sys.exit(1)
    db = odb.dbDatabase.create()
    odb.read_db(db, str(path))
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()

    def um(value):
        return value / dbu

    width, height = check_outline(block, um)
    notes.append(f"core {width:.3f} x {height:.3f} um")
    check_utilization(block, um, width * height)
    check_macros(block, um)
    check_pins(block, um, height)
    check_scan(block, Path(arguments.flow), arguments.stitched)
    check_layers(block, Path(arguments.flow))

    for note in notes:
        print(f"check_floorplan: {note}")
    for failure in failures:
        print(f"check_floorplan: FAIL {failure}")
    if failures:
        print(f"FLOORPLAN CHECK FAILED ({len(failures)} faults)")
        sys.exit(1)
    print("FLOORPLAN CHECK PASSED")


main()
