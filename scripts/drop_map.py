import argparse
import csv
import struct
import sys
import zlib
from pathlib import Path

SUPPLY = 0.63
BIN_UM = 2.0


def fail(message):
    print(f"DROP MAP FAIL: {message}")
    sys.exit(1)


def read_drops(path, net):
    if not path.is_file():
        fail(f"{path} not found")
    drops = []
    with path.open() as handle:
        rows = csv.reader(handle)
        header = next(rows, None)
        if header is None or header[:1] != ["Instance"] or "Voltage" not in header:
            fail(f"{path} has no Instance ... Voltage header")
        for number, row in enumerate(rows, start=2):
            try:
                name, x, y, volts = row[0], float(row[3]), float(row[4]), float(row[5])
            except (IndexError, ValueError):
                fail(f"{path} line {number} does not parse: {row}")
            drop = SUPPLY - volts if net == "VDD" else volts
            drops.append((name, x, y, drop))
    if not drops:
        fail(f"{path} holds no instance")
    return drops


def unit_of(name):
    parts = name.split("/")
    return parts[0] if len(parts) > 1 and parts[0].startswith("u_") else "top level"


def is_clock_cell(name):
    leaf = name.split("/")[-1]
    return leaf.startswith(("clkbuf", "clkload", "clkdelay", "clksplit", "clkspread", "delaybuf")) or "_clk" in leaf


# white through yellow and red to black, from no drop to the scale's top
def colour(fraction):
    fraction = min(max(fraction, 0.0), 1.0)
    stops = [(0.0, (255, 255, 255)), (0.33, (255, 230, 60)), (0.66, (220, 40, 20)), (1.0, (40, 0, 0))]
    for (low, low_colour), (high, high_colour) in zip(stops, stops[1:]):
        if fraction <= high:
            weight = (fraction - low) / (high - low)
            return tuple(round(a + weight * (b - a)) for a, b in zip(low_colour, high_colour))
    return stops[-1][1]


def write_png(path, pixels, width, height):
    raw = b"".join(b"\x00" + bytes(value for pixel in row for value in pixel) for row in pixels)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    path.write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9))
                     + chunk(b"IEND", b""))


def draw(drops, die, top, path, zoom):
    columns = max(1, int(die[0] / BIN_UM) + 1)
    rows = max(1, int(die[1] / BIN_UM) + 1)
    worst = [[None] * columns for _ in range(rows)]
    for _, x, y, drop in drops:
        column = min(columns - 1, max(0, int(x / BIN_UM)))
        row = min(rows - 1, max(0, int(y / BIN_UM)))
        if worst[row][column] is None or drop > worst[row][column]:
            worst[row][column] = drop
    pixels = []
    for row in reversed(range(rows)):
        line = []
        for column in range(columns):
            value = worst[row][column]
            line.extend([(200, 220, 240) if value is None else colour(value / top)] * zoom)
        pixels.extend([line] * zoom)
    write_png(path, pixels, columns * zoom, rows * zoom)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--ir", required=True, help="folder with VDD.voltage.csv and VSS.voltage.csv")
    parser.add_argument("--out", required=True, help="folder for drop_vdd.png and drop_vss.png")
    parser.add_argument("--die", nargs=2, type=float, metavar=("WIDTH", "HEIGHT"), required=True)
    parser.add_argument("--top-mv", type=float, default=10.0, help="drop drawn black")
    parser.add_argument("--zoom", type=int, default=2)
    arguments = parser.parse_args()

    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    for net in ("VDD", "VSS"):
        drops = read_drops(Path(arguments.ir) / f"{net}.voltage.csv", net)
        name, x, y, drop = max(drops, key=lambda item: item[3])
        print(f"drop map: {net} worst {1000 * drop:.2f} mV ({100 * drop / SUPPLY:.2f}%) at {name} "
              f"({x:.1f}, {y:.1f}) in {unit_of(name)}")
        clocks = [item for item in drops if is_clock_cell(item[0])]
        if clocks:
            name, x, y, drop = max(clocks, key=lambda item: item[3])
            print(f"drop map: {net} worst clock-tree cell {1000 * drop:.2f} mV ({100 * drop / SUPPLY:.2f}%) at {name} "
                  f"({x:.1f}, {y:.1f}) in {unit_of(name)}")
        else:
            print(f"drop map: {net} no clock-tree cell found by name")
        draw(drops, arguments.die, arguments.top_mv / 1000, out / f"drop_{net.lower()}.png", arguments.zoom)
    print(f"drop map: drop_vdd.png and drop_vss.png in {out}, black at {arguments.top_mv:.1f} mV")


main()
