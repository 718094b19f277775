import argparse
import collections
import os
import re
import statistics
import sys
import time

from clock_slew import clock_pins

PATH_COUNT = 10

# port-register target of the sign-off timing check in ASAP7, the larger of the two
PORT_SHARE = 0.05
PORT_FLOOR = 30.0

class Unread(Exception):
    pass


def read_session(pins, output):
    session = {"clocks": {}, "sinks": [], "cells": {}, "port_registers": collections.defaultdict(set), "report": []}
    stages = {}
    for line in output.splitlines():
        word = line.split(" ", 1)[0]
        if word == "report":
            session["report"].append(line[len("report "):])
            continue
        if word not in ("clock", "cell", "depth", "port_register"):
            continue
        fields = line.split()
        try:
            if line == "clock pins done":
                continue
            if word == "clock" and len(fields) == 3:
                session["clocks"][fields[1]] = float(fields[2])
            elif word == "cell" and len(fields) == 6:
                _, clock, instance, master, kind, stage = fields
                session["cells"][(clock, instance)] = (master, kind, int(stage))
            elif word == "depth" and len(fields) == 4:
                stages[(fields[1], fields[2])] = int(fields[3])
            elif word == "port_register" and len(fields) == 3:
                session["port_registers"][fields[2]].add(fields[1])
            else:
                raise ValueError
        except ValueError:
            raise Unread(f"unparsed line: {line}")
    for pin in pins:
        if pin["kind"] not in ("register", "macro"):
            continue
        if (pin["clock"], pin["pin"]) not in stages:
            raise Unread(f"no stage count for {pin['pin']}")
        session["sinks"].append(dict(pin, stages=stages[(pin["clock"], pin["pin"])]))
    if not session["clocks"]:
        raise Unread("no clock defined")
    for clock in session["clocks"]:
        if not any(sink["clock"] == clock and sink["kind"] == "register" for sink in session["sinks"]):
            raise Unread(f"no register clock sink of {clock}")
        kinds = {kind for (owner, _), (_, kind, _) in session["cells"].items() if owner == clock}
        if not kinds & {"buffer", "inverter"}:
            raise Unread(f"{clock} has no buffer or inverter between its port and its sinks")
    if not session["port_registers"]:
        raise Unread("no port register")
    return session


NUMBER = r"-?\d+\.\d+"
PIN_LINE = re.compile(rf"^\s*({NUMBER})\s+({NUMBER})\s+[v^]\s+(\S+)\s+\(\S+\)$")
STEP_LINE = re.compile(rf"^\s*({NUMBER})\s+({NUMBER})\s+(?:[v^]\s+)?([a-z_].*)$")
TOTAL_LINE = re.compile(rf"^\s*({NUMBER})\s+(data arrival time|data required time|slack \((?:MET|VIOLATED)\))$")
HEADER_LINE = re.compile(r"^(Path Group|Path Type): .*$|^\s+Delay\s+Time\s+Description$|^-+$|^\s*$")


def read_paths(lines):
    blocks = []
    for line in lines:
        if line.startswith("Startpoint:"):
            blocks.append([])
        elif not blocks:
            if line.strip() and not line.startswith("No paths found"):
                raise Unread(f"unparsed line of the path report: {line}")
            continue
        blocks[-1].append(line)
    return [read_path(block) for block in blocks]


def read_path(block):
    text = "\n".join(block)
    ends = re.match(r"Startpoint: (\S+)\s*(\([^)]*\))\s*\nEndpoint: (\S+)\s*(\([^)]*\))\s*\n", text)
    if not ends:
        raise Unread(f"unparsed path header: {block[0]}")
    path = {"start": ends.group(1), "start_port": "port" in ends.group(2),
            "end": ends.group(3), "end_port": "port" in ends.group(4),
            "launch": [], "capture": [], "launch_edge": None, "capture_edge": None, "slack": None, "crpr": 0.0}
    side = "launch"
    body = text[ends.end():].splitlines()
    for line in body:
        if HEADER_LINE.match(line):
            continue
        total = TOTAL_LINE.match(line)
        if total:
            if total.group(2) == "data arrival time" and side == "launch":
                side = "capture"
            elif total.group(2).startswith("slack"):
                path["slack"] = float(total.group(1))
            continue
        pin = PIN_LINE.match(line)
        if pin:
            path[side].append((pin.group(3), float(pin.group(2))))
            continue
        step = STEP_LINE.match(line)
        if step:
            if step.group(3) == "clock reconvergence pessimism":
                path["crpr"] = float(step.group(1))
            if re.match(r"clock \S+ \((rise|fall) edge\)$", step.group(3)) and path[side + "_edge"] is None:
                path[side + "_edge"] = float(step.group(2))
            elif path[side + "_edge"] is not None:
                path[side].append((None, float(step.group(2))))
            continue
        raise Unread(f"unparsed line of the path report: {line}")
    if path["slack"] is None:
        raise Unread(f"no slack in the path from {path['start']} to {path['end']}")
    return path


def clock_path(points, edge, register, is_port):
    """The pins from the clock source to the register's clock pin, or to a port's reference pin."""
    if edge is None:
        return None
    pins = []
    for pin, arrival in points:
        if pin is None:
            if is_port and pins:
                return pins
            continue
        pins.append((pin, arrival - edge))
        if not is_port and pin.rpartition("/")[0] == register:
            return pins
    return None


def uncommon(path):
    launch = clock_path(path["launch"], path["launch_edge"], path["start"], path["start_port"])
    capture = clock_path(path["capture"], path["capture_edge"], path["end"], path["end_port"])
    if not launch or not capture:
        return None
    shared = 0
    while shared < min(len(launch), len(capture)) and launch[shared][0] == capture[shared][0]:
        shared += 1
    if not shared:
        return None
    references = [pins[-1][0] for pins, is_port in ((launch, path["start_port"]), (capture, path["end_port"]))
                  if is_port]
    return {"launch": path["start"] if path["start_port"] else launch[-1][0],
            "capture": path["end"] if path["end_port"] else capture[-1][0],
            "common": launch[shared - 1][0], "reference": ",".join(references) or "-",
            "launch_latency": launch[-1][1], "capture_latency": capture[-1][1],
            "common_launch": launch[shared - 1][1], "common_capture": capture[shared - 1][1]}


def figures(values):
    return (f"{statistics.mean(values):8.1f} {min(values):8.1f} {max(values):8.1f} "
            f"{max(values) - min(values):8.1f}")


def report_corner(corner, session, gates):
    clocks = session["clocks"]
    sinks = session["sinks"]
    paths = sorted(read_paths(session["report"]), key=lambda path: path["slack"])[:PATH_COUNT]
    if not paths:
        raise Unread("no setup path reported")
    print(f"\ncorner {corner}")

    print("\ninsertion delay (ps, rise edge, no OCV derate) and stages (cells from the clock port)")
    print(f"{'clock':6} {'sinks':10} {'count':>6} {'mean':>8} {'min':>8} {'max':>8} {'spread':>8} "
          f"{'stages_min':>10} {'stages_max':>10}")
    for clock in clocks:
        for kind in ("register", "macro"):
            group = [sink for sink in sinks if sink["clock"] == clock and sink["kind"] == kind]
            if not group:
                continue
            stages = [sink["stages"] for sink in group]
            print(f"{clock:6} {kind + 's':10} {len(group):6} {figures([sink['arrival'] for sink in group])} "
                  f"{min(stages):10} {max(stages):10}")
    if gates:
        width = max(len(sink["gate"]) for sink in sinks)
        print(f"\n{'clock':6} {'gate':{width}} {'count':>6} {'mean':>8} {'min':>8} {'max':>8} {'spread':>8}")
        for clock in clocks:
            for gate in sorted({sink["gate"] for sink in sinks if sink["clock"] == clock}):
                values = [sink["arrival"] for sink in sinks if sink["clock"] == clock and sink["gate"] == gate]
                print(f"{clock:6} {gate:{width}} {len(values):6} {figures(values)}")

    print("\ntree cells by master")
    print(f"{'clock':6} {'master':24} {'kind':9} {'count':>6}")
    for clock in clocks:
        cells = [cell for (owner, _), cell in session["cells"].items() if owner == clock]
        for master in sorted({cell[0] for cell in cells}):
            group = [cell for cell in cells if cell[0] == master]
            print(f"{clock:6} {master:24} {group[0][1]:9} {len(group):6}")
        print(f"{clock:6} {'all':24} {'':9} {len(cells):6}")

    print("\nport registers against the mean register arrival (ps), "
          f"limit {PORT_SHARE:.0%} of the period or {PORT_FLOOR:g} ps, the larger")
    print(f"{'clock':6} {'registers':>9} {'mean':>8} {'limit':>8} {'over':>6} {'worst':>8}")
    listed = []
    for clock, period in clocks.items():
        registers = {sink["pin"]: sink["arrival"] for sink in sinks if sink["clock"] == clock and sink["kind"] == "register"}
        mean = statistics.mean(registers.values())
        limit = max(PORT_SHARE * period, PORT_FLOOR)
        apart = sorted(((registers[pin] - mean, pin) for pin in session["port_registers"] if pin in registers),
                       key=lambda item: (-abs(item[0]), item[1]))
        over = [(offset, pin) for offset, pin in apart if abs(offset) > limit]
        worst = f"{apart[0][0]:8.1f}" if apart else f"{'-':>8}"
        print(f"{clock:6} {len(apart):9} {mean:8.1f} {limit:8.1f} {len(over):6} {worst}")
        listed += [(clock, offset, pin) for offset, pin in over]
    if listed:
        print(f"\n{'clock':6} {'offset':>8} {'arrival':>8} {'side':13} pin")
        arrivals = {sink["pin"]: sink["arrival"] for sink in sinks}
        for clock, offset, pin in listed:
            side = ",".join(sorted(session["port_registers"][pin]))
            print(f"{clock:6} {offset:8.1f} {arrivals[pin]:8.1f} {side:13} {pin}")

    print(f"\n{len(paths)} worst setup paths in mode func (ps, OCV derates as timed), "
          "uncommon delay = latency - common point arrival on the same side, "
          "a port taken at its reference pin")
    columns = ("launch_latency", "capture_latency", "common_launch", "common_capture", "uncommon_launch",
               "uncommon_capture")
    print(f"{'rank':>4} {'slack':>8} {'crpr':>6} " + " ".join(f"{column:>16}" for column in columns))
    names = []
    for rank, path in enumerate(paths, 1):
        split = uncommon(path)
        if split:
            values = (split["launch_latency"], split["capture_latency"], split["common_launch"],
                      split["common_capture"], split["launch_latency"] - split["common_launch"],
                      split["capture_latency"] - split["common_capture"])
            print(f"{rank:4} {path['slack']:8.1f} {path['crpr']:6.1f} " + " ".join(f"{value:16.1f}" for value in values))
            names.append((rank, split["launch"], split["capture"], split["common"], split["reference"]))
        else:
            print(f"{rank:4} {path['slack']:8.1f} {path['crpr']:6.1f} " + " ".join(f"{'-':>16}" for _ in columns))
            names.append((rank, path["start"], path["end"], "-", "-"))
    widths = [max(len(name[field]) for name in names) for field in (1, 2, 3)]
    print(f"\n{'rank':>4} {'launch':{widths[0]}} {'capture':{widths[1]}} {'common':{widths[2]}} reference")
    for rank, launch, capture, common, reference in names:
        print(f"{rank:4} {launch:{widths[0]}} {capture:{widths[1]}} {common:{widths[2]}} {reference}")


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

    print(f"clock tree of {arguments.odb}, "
          + (f"parasitics from {arguments.spef}" if arguments.spef else "parasitics estimated from placement"))
    for corner in arguments.corners:
        started = time.monotonic()
        try:
            try:
                pins, output = clock_pins(arguments.odb, corner, "func", arguments.spef, PATH_COUNT)
            except SystemExit as error:
                raise Unread(str(error))
            report_corner(corner, read_session(pins, output), arguments.gates)
        except Unread as error:
            sys.stdout.flush()
            raise SystemExit(f"{corner}: {error}")
        print(f"{corner}: {time.monotonic() - started:.0f} s", file=sys.stderr)


if __name__ == "__main__":
    main()
