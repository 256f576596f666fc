import argparse
import re
import sys
from pathlib import Path

START_PCT = 52.0
TOLERANCE_PCT = 0.5
ASPECT = 1.6
ASPECT_TOLERANCE = 0.01


def fail(message):
    print(f"UTILIZATION FAIL: {message}")
    sys.exit(1)


def stated_utilization(document):
    found = re.search(r"\*\s+-\s+starting utilization\s*\n\s*-\s+([\d.]+)\s*%", document.read_text())
    if not found:
        fail(f"{document} states no starting utilization")
    return float(found.group(1))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--doc", default="doc/physical.rst")
    arguments = parser.parse_args()

    path = Path(arguments.odb)
    document = Path(arguments.doc)
    if not path.is_file():
        fail(f"{path} not found, nothing measured")
    if not document.is_file():
        fail(f"{document} not found")
    stated = stated_utilization(document)

    import odb

    db = odb.dbDatabase.create()
    odb.read_db(db, str(path))
    block = db.getChip().getBlock() if db.getChip() else None
    if block is None:
        fail(f"{path} holds no design")
    dbu = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    die = block.getDieArea()
    core_area = core.dx() / dbu * core.dy() / dbu
    if core_area <= 0:
        fail(f"{path} has no core area")

    # taps and end caps come with the rows, so the rule counts only logic and macros
    cells = 0.0
    macros = 0.0
    placed = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        area = master.getWidth() / dbu * master.getHeight() / dbu
        if master.isBlock():
            macros += area
        elif not master.getType().startswith(("CORE_WELLTAP", "CORE_SPACER", "ENDCAP")):
            cells += area
            if inst.isPlaced():
                placed += 1
    utilization = 100.0 * (cells + macros) / core_area

    core_width = core.dx() / dbu
    core_height = core.dy() / dbu
    aspect = core_width / core_height
    print(f"utilization: cells {cells:.0f} um2, macros {macros:.0f} um2, core {core_width:.3f} x {core_height:.3f} um "
          f"({core_area:.0f} um2, aspect {aspect:.4f}), die {die.dx() / dbu:.3f} x {die.dy() / dbu:.3f} um")
    if placed:
        print(f"utilization: note that {placed} logic cells are already placed, so this is not the starting floorplan")

    figure = (f"starting utilization {utilization:.2f}%, physical design states {stated:.1f}%, "
              f"aspect {aspect:.4f}, rule {START_PCT:.0f}% and {ASPECT} : 1")
    if abs(utilization - START_PCT) > TOLERANCE_PCT:
        fail(f"{figure}, utilization {abs(utilization - START_PCT):.2f} points from {START_PCT:.0f}%")
    if abs(aspect / ASPECT - 1) > ASPECT_TOLERANCE:
        fail(f"{figure}, aspect {100 * abs(aspect / ASPECT - 1):.1f}% from {ASPECT}")
    if abs(utilization - stated) > TOLERANCE_PCT:
        fail(f"{figure}, {abs(utilization - stated):.1f} points apart")
    print(f"UTILIZATION PASS: {figure}")


main()
