import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "scripts"))
from scan_shift import Netlist, is_scan_flop, next_stages, passes, source_port, trace_chains  # noqa: E402


def statement_span(text, name):
    pattern = r"\\" + re.escape(name) + r"\s+\(" if not re.fullmatch(r"\w+", name) else \
        r"\b" + re.escape(name) + r"\s*\("
    found = re.search(pattern, text)
    if not found:
        raise SystemExit(f"netlist_faults: instance {name} not found in the text")
    return found.start(), text.index(";", found.end())


def rewire(text, name, pin, net):
    start, end = statement_span(text, name)
    statement, count = re.subn(r"\." + pin + r"\s*\([^()]*\)", lambda _: f".{pin}({net})", text[start:end])
    if count != 1:
        raise SystemExit(f"netlist_faults: {name} has no pin {pin}")
    return text[:start] + statement + text[end:]


def escaped(net):
    return net if re.fullmatch(r"[A-Za-z_]\w*(\[\d+\])?", net) else f"\\{net} "


def middle_flop(netlist):
    chain = trace_chains(netlist)[0][0]
    net = netlist.find(chain["scan_in"])
    parity = 0
    flops = []
    for _ in range(chain["length"]):
        _, target, parity = next_stages(netlist, net, parity)[0]
        flops.append(target)
        net = netlist.output(target, "QN")
        parity ^= 1
    return netlist.instances[flops[len(flops) // 2]]


def flop_behind(netlist, port):
    queue = [netlist.find(port)]
    seen = set()
    while queue:
        net = queue.pop(0)
        if net in seen:
            continue
        seen.add(net)
        driver = netlist.driver.get(net)
        if driver is None:
            continue
        master, name, pins = netlist.instances[driver[0]]
        if is_scan_flop(master) or master.startswith("DFF"):
            return netlist.instances[driver[0]]
        for pin, input_net in sorted(pins.items()):
            if pin != driver[1]:
                queue.append(netlist.find(input_net))
    raise SystemExit(f"netlist_faults: no flop drives {port}")


# the gate in front of the port's buffer
def scan_out_gate(netlist, port):
    net = netlist.find(port)
    while True:
        driver = netlist.driver.get(net)
        if driver is None:
            raise SystemExit(f"netlist_faults: nothing drives {port}")
        master, name, pins = netlist.instances[driver[0]]
        path = passes(master)
        if path is None:
            break
        net = netlist.find(pins.get(path[0], ""))
    for pin in ("A", "B"):
        if source_port(netlist, netlist.find(pins.get(pin, ""))) == ("scan_en", 0):
            return name, pin
    raise SystemExit(f"netlist_faults: {name} ({master}) at {port} is not gated by scan_en")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("fault", choices=["cut-chain", "stuck-enable", "closed-gate", "hold-flop"])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--port", default="m_det_tvalid")
    arguments = parser.parse_args()

    netlist = Netlist(arguments.netlist)
    text = Path(arguments.netlist).read_text()

    if arguments.fault == "cut-chain":
        # the flop shifts its own output again, as before stitching
        _, name, pins = middle_flop(netlist)
        text = rewire(text, name, "SI", escaped(pins["QN"]))
        print(f"netlist_faults: {name} takes its own QN on SI")
    elif arguments.fault == "stuck-enable":
        _, name, _ = middle_flop(netlist)
        text = rewire(text, name, "SE", "1'b0")
        print(f"netlist_faults: {name} has SE tied to 0")
    elif arguments.fault == "closed-gate":
        name, pin = scan_out_gate(netlist, "scan_out[0]")
        text = rewire(text, name, pin, "1'b0")
        print(f"netlist_faults: {name} has its scan enable {pin} tied to 0")
    else:
        # the flop keeps whatever it powered up with, so its reset is gone
        master, name, pins = flop_behind(netlist, arguments.port)
        state = "QN" if "QN" in pins else "Q"
        text = rewire(text, name, "D", "fault_hold")
        inverter = f" INVx1_ASAP7_75t_L fault_hold_inverter (.A({escaped(pins[state])}), .Y(fault_hold));\n"
        if state == "Q":
            inverter = f" BUFx2_ASAP7_75t_L fault_hold_buffer (.A({escaped(pins[state])}), .Y(fault_hold));\n"
        first_wire = re.search(r"^\s*wire\b", text, re.MULTILINE).start()
        text = text[:first_wire] + " wire fault_hold;\n" + text[first_wire:]
        end = text.rindex("endmodule")
        text = text[:end] + inverter + text[end:]
        print(f"netlist_faults: {name} ({master}, behind {arguments.port}) holds its power-up value")

    Path(arguments.out).parent.mkdir(parents=True, exist_ok=True)
    Path(arguments.out).write_text(text)


main()
