import argparse
import hashlib
import json
import re
import sys
from pathlib import Path

LOAD_FACTOR = 1.25
LIMIT_PCT = 3.0


def fail(message):
    print(f"IR MARGIN FAIL: {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True, help="report.json of a signoff run that includes ir")
    parser.add_argument("--odb", help="the database that the run must have judged")
    parser.add_argument("--nets", default="VDD,VSS")
    arguments = parser.parse_args()

    path = Path(arguments.report)
    if not path.is_file():
        fail(f"{path} not found, so the drop is not known")
    try:
        report = json.loads(path.read_text())
    except json.JSONDecodeError as error:
        fail(f"{path} is not readable ({error})")

    if arguments.odb:
        odb = Path(arguments.odb)
        if not odb.is_file():
            fail(f"{odb} not found")
        judged = report.get("inputs", {}).get(arguments.odb)
        if judged is None:
            fail(f"the run in {path} did not read {odb}")
        if judged != hashlib.sha256(odb.read_bytes()).hexdigest():
            fail(f"the run in {path} judged an older {odb}")

    check = report.get("checks", {}).get("ir")
    if check is None:
        fail(f"{path} has no ir check")
    if check.get("status") not in ("pass", "fail", "open"):
        items = check.get("items") or [{}]
        fail(f"the ir check did not run ({check.get('status')}: {items[0].get('text', 'no reason given')})")

    rails = {}
    for item in check.get("items", []):
        found = re.fullmatch(r"drop/(.+)", item.get("name", ""))
        if not found:
            continue
        value = re.match(r"([-+\d.eE]+) %", item.get("text", ""))
        if value is None:
            fail(f"{item['name']} in {path} gives no drop: {item.get('text')!r}")
        rails[found.group(1)] = (float(value.group(1)), item["text"])
    missing = [net for net in arguments.nets.split(",") if net not in rails]
    if missing:
        fail(f"{path} gives no drop for {', '.join(missing)}")
    figure = check.get("figures", {}).get("ir_drop_pct", {}).get("value")
    if not isinstance(figure, (int, float)):
        fail(f"{path} has no figure ir_drop_pct")

    # a static analysis is linear in the current, so the drop at 1.25 times the power is exactly 1.25 times the drop
    power = report.get("figures", {}).get("power_mw")
    if isinstance(power, (int, float)):
        print(f"ir margin: workload power {power:.1f} mW, {LOAD_FACTOR * power:.1f} mW at {LOAD_FACTOR} times")
    worst = None
    for net, (share, text) in sorted(rails.items()):
        scaled = LOAD_FACTOR * share
        where = re.sub(r"^[^,]*\), ", "", text)
        print(f"ir margin: {net} {share:.3f}% at the workload's power, {scaled:.3f}% at {LOAD_FACTOR} times ({where})")
        if worst is None or scaled > worst[0]:
            worst = (scaled, net)
    if abs(max(share for share, _ in rails.values()) - figure) > 1e-3:
        fail(f"ir_drop_pct {figure:.4f}% is not the worst rail's drop")

    result = f"worst rail {worst[1]} {worst[0]:.3f}% of the supply at {LOAD_FACTOR} times the power (limit {LIMIT_PCT:.0f}%)"
    if worst[0] > LIMIT_PCT:
        fail(result)
    print(f"IR MARGIN PASS: {result}")


main()
