import argparse
import csv
import json
import os
import sys


def worst_nodes(path, count, ground):
    rows = []
    with open(path) as handle:
        for row in csv.DictReader(handle):
            rows.append((float(row["Voltage"]), row["Instance"], row["Layer"], row["X location"], row["Y location"]))
    if not rows:
        raise ValueError(f"{path} holds no nodes")
    rows.sort(reverse=ground)
    return rows[:count]


def main():
    parser = argparse.ArgumentParser(description="static IR drop report of a signed-off layout")
    parser.add_argument("signoff_dir", help="output folder of the sign-off run")
    parser.add_argument("--nodes", type=int, default=10)
    args = parser.parse_args()

    report_path = os.path.join(args.signoff_dir, "report.json")
    with open(report_path) as handle:
        report = json.load(handle)
    check = report["checks"].get("ir")
    if not isinstance(check, dict) or not check.get("items"):
        print(f"FAIL: {report_path} has no ir check with items", file=sys.stderr)
        return 1
    figures = report["figures"]

    print(f"static IR drop of {report['name']}, from the sign-off run in {args.signoff_dir}")
    print(f"verdict of that run: {report['verdict']}")
    print(f"power {figures['power_mw']:.1f} mW (macros {figures['macro_power_mw']:.1f} mW), "
          f"worst drop {figures['ir_drop_pct']:.2f} % ({figures['ir_drop_mv']:.1f} mV)")
    for note in check.get("notes", []):
        print(f"note: {note}")
    print()
    for item in check["items"]:
        print(f"{item['name']:10} {item['status']:5} {item['text']}")
        net = item["name"].split("/")[-1]
        nodes = worst_nodes(os.path.join(args.signoff_dir, "ir", f"{net}.voltage.csv"), args.nodes, net == "VSS")
        print(f"  worst {len(nodes)} nodes of {net}:")
        for voltage, instance, layer, x, y in nodes:
            print(f"    {voltage:.6f} V  {layer:3} ({x}, {y})  {instance}")
    if check["status"] != "pass":
        print(f"FAIL: the ir check reads {check['status']}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
