import argparse
import re
import sys
from pathlib import Path

PHYSICAL_ONLY = ("FILLER", "DECAP", "TAPCELL")


def fail(message):
    print(f"VIEWS FAIL: {message}")
    sys.exit(1)


def read_summary(path):
    summary = {}
    for line in path.read_text().splitlines():
        fields = line.split()
        if fields:
            summary[fields[0]] = fields[1:]
    if set(summary) != {"die", "cells", "macros"} or len(summary["die"]) != 4:
        fail(f"{path} does not hold the die box and the netlist's cell counts")
    return summary


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--summary", required=True, help="die and cell counts that the OpenROAD read wrote")
    parser.add_argument("--macros", default="fakeram.*", help="macro cells, which the kit ships without layout")
    arguments = parser.parse_args()

    path = Path(arguments.gds)
    summary_path = Path(arguments.summary)
    if not path.is_file():
        fail(f"{path} not found")
    if not summary_path.is_file():
        fail(f"{summary_path} not found, so the GDS has nothing to be held to")
    summary = read_summary(summary_path)

    import klayout.db as db

    layout = db.Layout()
    try:
        layout.read(str(path))
    except RuntimeError as error:
        fail(f"KLayout cannot read {path}: {error}")

    tops = [cell.name for cell in layout.top_cells()]
    if tops != [arguments.top]:
        fail(f"{path} has top cells {tops}, not {arguments.top} alone")
    top = layout.top_cell()

    # a kit cell left without shapes means that its layout was not merged in
    empty = sorted(
        cell.name
        for cell in layout.each_cell()
        if cell.bbox().empty() and not re.fullmatch(arguments.macros, cell.name)
    )
    if empty:
        fail(f"{len(empty)} cells without shapes, first {empty[0]}")

    # both boxes in database units, so that they compare exactly
    box = top.bbox()
    die = db.DBox(*(float(value) for value in summary["die"]))
    if box != die.to_itype(layout.dbu):
        fail(f"{arguments.top} spans {top.dbbox()} um, the LEF abstract's die is {die} um")

    # vias and fill are not in the netlist
    cells = 0
    macros = 0
    for instance in top.each_inst():
        name = layout.cell(instance.cell_index).name
        if re.fullmatch(arguments.macros, name):
            macros += instance.size()
        elif "_ASAP7_75t_" in name and not name.startswith(PHYSICAL_ONLY):
            cells += instance.size()
    if cells + macros != int(summary["cells"][0]) or macros != int(summary["macros"][0]):
        fail(
            f"{cells + macros} logic cells and {macros} macros placed, "
            f"the netlist has {summary['cells'][0]} and {summary['macros'][0]}"
        )

    print(
        f"views: gds top {arguments.top}, {layout.cells()} cells, {cells + macros} logic and macro instances "
        f"({macros} macros) as in the netlist, box {die.width():.3f} x {die.height():.3f} um equal to the LEF die"
    )


main()
