import argparse
import os
import re
import subprocess
import sys

SESSION_SECONDS = 1800


def clock_pins(odb, corner, mode, spef, paths=None):
    """Runs one timing session and returns its clock-tree pins and report lines."""
    environment = dict(os.environ, ODB=odb, CORNER=corner, MODE=mode, SPEF=spef or "", PATHS=str(paths or ""))
    command = ["openroad", "-no_init", "-no_splash", "-exit", "scripts/clock_pins.tcl"]
    try:
        result = subprocess.run(command, env=environment, capture_output=True, text=True,
                                timeout=SESSION_SECONDS)
    except subprocess.TimeoutExpired:
        raise SystemExit(f"{corner} {mode}: openroad timed out after {SESSION_SECONDS} s")
    output = result.stdout + result.stderr
    if result.returncode != 0 or "clock pins done" not in output or re.search(r"^Error", output, re.M):
        sys.stderr.write(output[-3000:])
        raise SystemExit(f"{corner} {mode}: clock pin session failed (exit {result.returncode})")
    if spef and f"parasitics extracted {spef}" not in output:
        raise SystemExit(f"{corner} {mode}: {spef} was not read")

    pins = []
    for line in output.splitlines():
        if not line.startswith("pin "):
            continue
        fields = line.split()
        if len(fields) != 7:
            raise SystemExit(f"{corner} {mode}: unparsed line: {line}")
        _, clock, name, kind, slew, arrival, gate = fields
        pins.append({"clock": clock, "pin": name, "kind": kind, "slew": float(slew),
                     "arrival": float(arrival), "gate": gate})
    if not any(pin["kind"] == "register" for pin in pins):
        raise SystemExit(f"{corner} {mode}: no register clock pin found")
    return pins, output


def sdc_limit(mode):
    text = open(f"constraints/wbp_{mode}.sdc").read()
    match = re.search(r"^set_max_transition\s+-clock_path\s+(\S+)", text, re.M)
    if not match:
        raise SystemExit(f"constraints/wbp_{mode}.sdc sets no clock-path transition limit")
    return float(match.group(1))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("odb")
    parser.add_argument("--spef", help="extracted parasitics; without them wires are estimated")
    parser.add_argument("--limit", type=float, help="ps, in place of the SDC's clock-path limit")
    parser.add_argument("--corners", nargs="+", default=["slow", "fast"])
    parser.add_argument("--modes", nargs="+", default=["func", "scan"])
    arguments = parser.parse_args()
    for path in [arguments.odb] + ([arguments.spef] if arguments.spef else []):
        if not os.path.isfile(path):
            raise SystemExit(f"{path} not found")

    failed = False
    for mode in arguments.modes:
        limit = arguments.limit if arguments.limit is not None else sdc_limit(mode)
        for corner in arguments.corners:
            pins, _ = clock_pins(arguments.odb, corner, mode, arguments.spef)
            worst = max(pins, key=lambda pin: pin["slew"])
            over = sorted((pin for pin in pins if pin["slew"] > limit), key=lambda pin: -pin["slew"])
            verdict = "FAIL" if over else "PASS"
            print(f"{verdict} {corner} {mode}: worst {worst['slew']:.1f} ps at {worst['pin']} ({worst['kind']}), "
                  f"{len(over)} of {len(pins)} pins over {limit:g} ps")
            for pin in over[:20]:
                print(f"  {pin['slew']:.1f} ps {pin['pin']} ({pin['kind']}, clock {pin['clock']})")
            failed |= bool(over)
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
