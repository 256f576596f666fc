import argparse
import csv
import hashlib
import json
import sys
from pathlib import Path

LOAD_FACTOR = 1.25
LIMIT_PCT = 2.0
SUPPLY_V = 0.63
PASS_THROUGH = ("BUF", "HB", "INV", "CKINV")
RAILS = {"VDD": SUPPLY_V, "VSS": 0.0}


def fail(message):
    print(f"CLOCK DROP FAIL: {message}")
    sys.exit(1)


# every cell whose output drives a net of the clock tree, traced from the clock ports through
# buffers, inverters and clock gates, so that the result does not depend on the names the tree builder gives
def clock_tree_cells(path, clocks):
    import odb

    db = odb.dbDatabase.create()
    odb.read_db(db, str(path))
    block = db.getChip().getBlock() if db.getChip() else None
    if block is None:
        fail(f"{path} holds no design")
    cells = {}
    queue = []
    for clock in clocks:
        bterm = block.findBTerm(clock)
        if bterm is None or bterm.getNet() is None:
            fail(f"clock port {clock} not found in {path}")
        queue.append(bterm.getNet())
    seen = set()
    while queue:
        net = queue.pop()
        if net.getName() in seen:
            continue
        seen.add(net.getName())
        for iterm in net.getITerms():
            if not iterm.isInputSignal() and not iterm.isClocked():
                continue
            inst = iterm.getInst()
            master = inst.getMaster().getName()
            pin = iterm.getMTerm().getName()
            if master.startswith(PASS_THROUGH) or (master.startswith("ICG") and pin == "CLK"):
                outputs = [other.getNet() for other in inst.getITerms()
                           if other.isOutputSignal() and other.getNet() is not None]
                if outputs:
                    cells[inst.getName().replace("\\", "")] = master
                    queue.extend(outputs)
    return cells


def read_cells(path):
    cells = {}
    for line in path.read_text().splitlines():
        fields = line.split()
        if fields and not fields[0].startswith("#"):
            cells[fields[0]] = fields[1] if len(fields) > 1 else "?"
    return cells


# the voltage files must come from an ir check that ran on this database
def check_report(path, odb):
    if not path.is_file():
        fail(f"{path} not found, so the voltage files are of no known run")
    report = json.loads(path.read_text())
    check = report.get("checks", {}).get("ir")
    if check is None:
        fail(f"{path} has no ir check")
    if check.get("status") not in ("pass", "fail", "open"):
        fail(f"the ir check in {path} did not run ({check.get('status')})")
    digest = hashlib.sha256(Path(odb).read_bytes()).hexdigest()
    if report.get("inputs", {}).get(odb) != digest:
        fail(f"the run in {path} did not judge this {odb}")


# the worst shift of one rail at each cell, from the voltage at each of its pins
def rail_shifts(folder, net, cells):
    voltage_file = Path(folder) / f"{net}.voltage.csv"
    if not voltage_file.is_file():
        fail(f"{voltage_file} not found, so the drop of {net} is not known")
    with open(voltage_file) as stream:
        rows = list(csv.DictReader(stream))
    if not rows or not {"Instance", "Voltage"} <= rows[0].keys():
        fail(f"{voltage_file} has no Instance and Voltage columns")
    shifts = {}
    for row in rows:
        name = row["Instance"].replace("\\", "")
        if name in cells:
            shift = abs(float(row["Voltage"]) - RAILS[net])
            if name not in shifts or shift > shifts[name][0]:
                shifts[name] = (shift, row)
    absent = sorted(set(cells) - set(shifts))
    if absent:
        fail(f"{len(absent)} clock-tree cells have no {net} pin in {voltage_file}, for example {absent[0]}")
    return shifts


def main():
    parser = argparse.ArgumentParser()
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--odb")
    source.add_argument("--cells", help="instance names, one a line, with their masters")
    parser.add_argument("--ir", required=True, help="folder with VDD.voltage.csv and VSS.voltage.csv")
    parser.add_argument("--report", help="report.json of the signoff run that wrote the folder")
    parser.add_argument("--clocks", default="clk,pclk,tck")
    arguments = parser.parse_args()

    path = Path(arguments.odb or arguments.cells)
    if not path.is_file():
        fail(f"{path} not found")
    if arguments.report:
        if not arguments.odb:
            fail("--report needs --odb")
        check_report(Path(arguments.report), arguments.odb)
    if arguments.odb:
        cells = clock_tree_cells(path, arguments.clocks.split(","))
    else:
        cells = read_cells(path)
    if not cells:
        fail(f"no clock-tree cell found in {path}")
    kinds = {}
    for master in cells.values():
        kind = "clock gates" if master.startswith("ICG") else "inverters" if "INV" in master else "buffers"
        kinds[kind] = kinds.get(kind, 0) + 1
    print(f"clock drop: {len(cells)} clock-tree cells ({', '.join(f'{count} {kind}' for kind, count in sorted(kinds.items()))})")

    shifts = {net: rail_shifts(arguments.ir, net, cells) for net in RAILS}
    for net, word in (("VDD", "drop"), ("VSS", "rise")):
        name, (shift, row) = max(shifts[net].items(), key=lambda entry: entry[1][0])
        print(f"clock drop: worst {net} {word} {1e3 * shift:.2f} mV at {name} ({cells[name]}, "
              f"{row.get('X location', '?')}, {row.get('Y location', '?')}), {1e3 * LOAD_FACTOR * shift:.2f} mV at {LOAD_FACTOR} times")

    # a cell sees its own VDD drop and VSS rise together, so the two add up at each cell
    name = max(cells, key=lambda cell: shifts["VDD"][cell][0] + shifts["VSS"][cell][0])
    drop_mv = 1e3 * LOAD_FACTOR * shifts["VDD"][name][0]
    rise_mv = 1e3 * LOAD_FACTOR * shifts["VSS"][name][0]
    share = 100 * (drop_mv + rise_mv) / 1e3 / SUPPLY_V
    limit_mv = 1e3 * LIMIT_PCT / 100 * SUPPLY_V
    figure = (f"worst clock-tree cell {name} ({cells[name]}) {drop_mv + rise_mv:.2f} mV at {LOAD_FACTOR} times the power "
              f"(VDD drop {drop_mv:.2f} mV, VSS rise {rise_mv:.2f} mV), {share:.2f}% of {SUPPLY_V} V "
              f"(limit {LIMIT_PCT:.0f}%, {limit_mv:.1f} mV)")
    if share > LIMIT_PCT:
        fail(figure)
    print(f"CLOCK DROP PASS: {figure}")


main()
