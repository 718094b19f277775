import argparse
import os
import re
import statistics

from clock_slew import clock_pins


def spread(values):
    return f"{min(values):7.1f} {statistics.mean(values):7.1f} {max(values):7.1f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("odb")
    parser.add_argument("--spef", help="extracted parasitics; without them wires are estimated")
    parser.add_argument("--corners", nargs="+", default=["slow", "fast"])
    parser.add_argument("--gates", action="store_true", help="latency under each clock gate too")
    arguments = parser.parse_args()
    for path in [arguments.odb] + ([arguments.spef] if arguments.spef else []):
        if not os.path.isfile(path):
            raise SystemExit(f"{path} not found")

    print("insertion delay in ps, rise edge, without OCV derates; skew is the spread over registers and macros")
    for corner in arguments.corners:
        pins, output = clock_pins(arguments.odb, corner, "func", arguments.spef)
        print(f"\ncorner {corner}")
        print(f"{'clock':8} {'sinks':16} {'count':>6} {'min':>7} {'mean':>7} {'max':>7}")
        for clock in sorted({pin["clock"] for pin in pins}):
            sinks = [pin for pin in pins if pin["clock"] == clock and pin["kind"] in ("register", "macro")]
            for kind in ("register", "macro"):
                values = [pin["arrival"] for pin in sinks if pin["kind"] == kind]
                if values:
                    print(f"{clock:8} {kind + 's':16} {len(values):6} {spread(values)}")
            arrivals = [pin["arrival"] for pin in sinks]
            registers = [pin["arrival"] for pin in sinks if pin["kind"] == "register"]
            print(f"{clock:8} {'skew':16} {'':6} {max(arrivals) - min(arrivals):7.1f} "
                  f"(registers alone {max(registers) - min(registers):.1f})")
            if arguments.gates:
                for gate in sorted({pin["gate"] for pin in sinks}):
                    values = [pin["arrival"] for pin in sinks if pin["gate"] == gate]
                    print(f"{'':8} {'under ' + gate}\n{'':8} {'':16} {len(values):6} {spread(values)}")
        for clock, skew in re.findall(r"^Clock (\S+)\n(?:.*\n)*?\s*([-\d.]+) setup skew", output, re.M):
            print(f"{clock:8} {'setup skew':16} {'':6} {float(skew):7.1f} (worst launch and capture pair, with uncertainty)")


if __name__ == "__main__":
    main()
