import argparse
import json
import os
import random
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

import odb
from openroad import Design, Tech

ROOT = Path(__file__).resolve().parent.parent
BENCH = ROOT / "tests" / "scan" / "wbp_scan_tb.sv"
BENCH_TOP = "wbp_scan_tb"
MARGIN = 64
CLOCK_TO_OUTPUT_NS = "0.05"
COMPILE_SECONDS = 300
RUN_SECONDS = 600
TRACE_DEPTH = 64


def fail(message):
    print(f"scan-shift: FAIL: {message}")
    sys.exit(1)


def run(command, log, seconds):
    try:
        result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=seconds)
    except FileNotFoundError:
        fail(f"{command[0]} not found")
    except subprocess.TimeoutExpired:
        fail(f"{command[0]} timed out after {seconds} s")
    output = result.stdout + result.stderr
    log.write_text(" ".join(str(part) for part in command) + "\n" + output)
    return result.returncode, output


def cell_kind(inst):
    name = inst.getMaster().getName()
    if inst.findITerm("SI") is not None:
        return "flop"
    if name.startswith(("BUF", "HB")):
        return "buffer"
    if name.startswith("INV"):
        return "inverter"
    if name.startswith("ICG"):
        return "gate"
    return "logic"


def output_net(inst):
    for iterm in inst.getITerms():
        if iterm.isOutputSignal():
            return iterm.getNet()
    return None


def successors(net):
    # forward through buffers and inverters
    found = []
    pending = [(net, 0)]
    seen = set()
    while pending:
        net, parity = pending.pop()
        if net.getId() in seen:
            continue
        seen.add(net.getId())
        for bterm in net.getBTerms():
            if bterm.getIoType() == "OUTPUT" and bterm.getName().startswith("scan_out["):
                found.append((bterm.getName(), parity))
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            kind = cell_kind(inst)
            if kind == "flop" and iterm.getMTerm().getName() == "SI":
                found.append((inst, parity))
            elif kind in ("buffer", "inverter"):
                output = output_net(inst)
                if output is not None:
                    pending.append((output, parity ^ (kind == "inverter")))
    return found


def source(net, through_gates):
    # back through buffers and inverters
    parity = 0
    gates = []
    for _ in range(TRACE_DEPTH):
        if net is None:
            return None, parity, gates
        for bterm in net.getBTerms():
            if bterm.getIoType() == "INPUT":
                return bterm.getName(), parity, gates
        driver = next((iterm for iterm in net.getITerms() if iterm.isOutputSignal()), None)
        if driver is None:
            return None, parity, gates
        inst = driver.getInst()
        kind = cell_kind(inst)
        if kind == "gate" and through_gates:
            gates.append(inst)
            net = inst.findITerm("CLK").getNet()
        elif kind in ("buffer", "inverter"):
            parity ^= kind == "inverter"
            net = inst.findITerm("A").getNet()
        else:
            return None, parity, gates
    return None, parity, gates


def scan_enable_problem(inst):
    port, parity, _ = source(inst.findITerm("SE").getNet(), False)
    if port != "scan_en" or parity:
        return f"SE of {inst.getName()} is not driven by scan_en through buffers"
    return None


def trace_chain(block, index):
    net = block.findBTerm(f"scan_in[{index}]").getNet()
    end = f"scan_out[{index}]"
    flops = []
    members = set()
    inversions = 0
    place = f"scan_in[{index}]"
    while True:
        found = successors(net) if net is not None else []
        if not found:
            raise ValueError(f"the chain stops after {place}")
        if len(found) > 1:
            names = [target if isinstance(target, str) else target.getName() for target, _ in found]
            raise ValueError(f"the chain forks after {place} into {', '.join(names[:4])}")
        target, parity = found[0]
        inversions += parity
        if isinstance(target, str):
            if target != end:
                raise ValueError(f"the chain ends on {target}")
            return flops, inversions
        if target.getName() in members:
            raise ValueError(f"the chain loops back to {target.getName()}")
        flops.append(target)
        members.add(target.getName())
        inversions += 1
        place = target.getName()
        net = target.findITerm("QN").getNet()


def count_chains(block):
    count = 0
    while block.findBTerm(f"scan_in[{count}]") is not None:
        count += 1
    return count


def trace(block):
    count = count_chains(block)
    if count == 0:
        fail("the design has no scan_in ports")
    if block.findBTerm("scan_en") is None:
        fail("the design has no scan_en port")

    chains = []
    problems = []
    checked_gates = set()
    for index in range(count):
        try:
            flops, inversions = trace_chain(block, index)
        except ValueError as error:
            problems.append(f"chain {index} FAIL: {error}")
            chains.append(None)
            continue

        # scan enable and clock of each flop
        domains = set()
        for flop in flops:
            problem = scan_enable_problem(flop)
            if problem:
                problems.append(f"chain {index} FAIL: {problem}")
            port, _, gates = source(flop.findITerm("CLK").getNet(), True)
            domains.add(port or "none")
            for gate in gates:
                if gate.getName() not in checked_gates:
                    checked_gates.add(gate.getName())
                    problem = scan_enable_problem(gate)
                    if problem:
                        problems.append(f"chain {index} FAIL: {problem}")
        chains.append({"flops": [flop.getName() for flop in flops],
                       "inversions": inversions,
                       "domain": "+".join(sorted(domains)) or "none"})

    # flops off the chains
    on_chains = {name for chain in chains if chain for name in chain["flops"]}
    stray = [inst.getName() for inst in block.getInsts()
             if cell_kind(inst) == "flop" and inst.getName() not in on_chains]
    plain = [inst.getName() for inst in block.getInsts()
             if re.match(r"(DFF|DHL|DLL)", inst.getMaster().getName())]
    if stray:
        problems.append(f"{len(stray)} scan flops on no chain, first {stray[0]}")
    if plain:
        problems.append(f"{len(plain)} flops without scan, first {plain[0]}")
    return chains, problems


def write_chains(chains, path):
    with open(path, "w") as report:
        for index, chain in enumerate(chains):
            report.write(f"chain {index} {chain['domain']} {len(chain['flops'])} inversions {chain['inversions']}\n")
            for name in chain["flops"]:
                report.write(f"  {name}\n")


def read_chains(path):
    chains = []
    for number, line in enumerate(open(path), 1):
        header = re.fullmatch(r"chain (\d+) (\w+) (\d+) inversions (\d+)", line.rstrip("\n"))
        member = re.fullmatch(r"  (\S+)", line.rstrip("\n"))
        if header and int(header.group(1)) == len(chains):
            chains.append({"flops": [], "inversions": int(header.group(4))})
        elif member and chains:
            chains[-1]["flops"].append(member.group(1))
        else:
            fail(f"{path} line {number} not understood: {line.rstrip()}")
    return chains


def compare_chains(traced, listed, path):
    problems = []
    if len(traced) != len(listed):
        problems.append(f"{path} lists {len(listed)} chains, the database has {len(traced)}")
    for index, (chain, entry) in enumerate(zip(traced, listed)):
        if chain is None:
            continue
        if chain["flops"] != entry["flops"]:
            problems.append(f"chain {index} FAIL: {len(chain['flops'])} flops traced, {len(entry['flops'])} in {path}, order or members differ")
        elif chain["inversions"] % 2 != entry["inversions"] % 2:
            problems.append(f"chain {index} FAIL: inversion parity differs from {path}")
    return problems


def bypass(block, chain, index):
    # the middle flop takes its predecessor's scan input, so the chain is one flop short
    position = max(1, len(chain["flops"]) // 2)
    flop = block.findInst(chain["flops"][position])
    skipped = block.findInst(chain["flops"][position - 1])
    scan_input = flop.findITerm("SI")
    scan_input.disconnect()
    scan_input.connect(skipped.findITerm("SI").getNet())
    print(f"scan-shift: chain {index} bypasses {skipped.getName()} in the simulated netlist")


def prune(block, physical):
    # Cells that reach no scan input, scan enable, clock pin or scan_out port are left out. With
    # scan_en high they feed only D pins and gate enables, which the cells then ignore.
    kept = set()
    pending = [block.findBTerm(f"scan_out[{index}]").getNet() for index in range(count_chains(block))]
    for inst in block.getInsts():
        kind = cell_kind(inst)
        if kind in ("flop", "gate"):
            kept.add(inst.getName())
            pins = ("SI", "SE", "CLK") if kind == "flop" else ("SE", "CLK")
            pending += [inst.findITerm(pin).getNet() for pin in pins]
    seen = set()
    while pending:
        net = pending.pop()
        if net is None or net.getId() in seen:
            continue
        seen.add(net.getId())
        for iterm in net.getITerms():
            if not iterm.isOutputSignal():
                continue
            inst = iterm.getInst()
            if inst.getName() in kept:
                continue
            kept.add(inst.getName())
            if inst.getMaster().getType() != "BLOCK":
                pending += [pin.getNet() for pin in inst.getITerms() if pin.isInputSignal()]
    total = 0
    for inst in list(block.getInsts()):
        total += inst.getMaster().getName() not in physical
        if inst.getName() not in kept:
            odb.dbInst_destroy(inst)
    return len(kept), total


def physical_masters(block):
    names = set()
    for inst in block.getInsts():
        master = inst.getMaster()
        if all(mterm.getSigType() in ("POWER", "GROUND") for mterm in master.getMTerms()):
            names.add(master.getName())
    return sorted(names)


def map_cells(netlist, known):
    # only RVT models are installed, and every flavour shares its function and pins
    text = netlist.read_text()
    text = re.sub(r"^(\s+\w+)_ASAP7_75t_(L|SL)(?=\s)", r"\1_ASAP7_75t_R", text, flags=re.M)
    netlist.write_text(text)
    used = set(re.findall(r"^\s+(\w+)\s+\S+\s*\(", text, flags=re.M)) - {"input", "output", "wire", "inout", "module", "assign"}
    missing = sorted(used - known)
    if missing:
        fail(f"no simulation model for {', '.join(missing)}")
    return used


def sequential_models(library, target, used):
    # Icarus rejects specify blocks of some sequential cells that the design never uses, so the
    # copy holds the primitives and the cells in use alone.
    text = library.read_text()
    primitives = {}
    for match in re.finditer(r"^`ifdef (\w+)\n`else\n`define \1\nprimitive .*?^`endif", text, flags=re.M | re.S):
        primitives.setdefault(match.group(1), match.group(0))
    if not primitives:
        fail(f"no primitives found in {library}")
    cells = []
    for name in sorted(used):
        module = re.search(rf"^module {name} \(.*?^endmodule", text, flags=re.M | re.S)
        if module is None:
            fail(f"{name} not found in {library}")
        body = module.group(0)

        # The netlist carries no delays. A flop behind a clock gate or clock buffers sees its edge
        # a few delta cycles late and would take its neighbour's new value without this delay.
        if re.match(r"(SDF|DFF|DHL|DLL)", name):
            body, count = re.subn(r"^(\s*)buf \((QN?), ", rf"\1buf #{CLOCK_TO_OUTPUT_NS} (\2, ", body, flags=re.M)
            if count != 1:
                fail(f"expected one output buffer in {name} of {library}, found {count}")
        cells.append(body)
    target.write_text("`timescale 1ns/10ps\n\n" + "\n\n".join(list(primitives.values()) + cells) + "\n")


def strip_specify(source_file, target):
    # Icarus rejects the edge-sensitive path in the macro model's specify block, which holds
    # only zero delays and timing-check placeholders
    text, count = re.subn(r"^\s*specify\b.*?^\s*endspecify\b[^\n]*\n", "", source_file.read_text(), flags=re.M | re.S)
    if count != 1:
        fail(f"expected one specify block in {source_file}, found {count}")
    target.write_text(text)


def models(platform):
    cells = platform / "verilog" / "stdcell"
    libraries = sorted(cells.glob("asap7sc7p5t_*_RVT_*.v"))
    if not libraries:
        fail(f"no cell models under {cells}")
    known = {}
    for library in libraries:
        for name in re.findall(r"^module (\w+)", library.read_text(), flags=re.M):
            known[name] = library
    for macro in json.loads((ROOT / "design.json").read_text())["macros"]:
        known[macro] = platform / "verilog" / f"{macro}.v"
    return known


def check(chains, lines, pattern):
    # The output sampled in cycle n of a chain of length L shows the input of cycle n - L,
    # inverted once for each flop and inverter on the way.
    cycles = len(pattern)
    sampled = []
    ended = False
    for line in lines:
        if not line.startswith("SHIFT"):
            continue
        if line == "SHIFT END":
            ended = True
            continue
        match = re.fullmatch(r"SHIFT (\d+) ([01]+) ([01xz]+)", line)
        if match is None:
            fail(f"simulation line not understood: {line}")
        cycle = int(match.group(1))
        if ended or cycle != len(sampled) or cycle >= cycles or match.group(2) != pattern[cycle]:
            fail(f"simulation line out of order or not matching the pattern: {line}")
        sampled.append(match.group(3))
    if not ended or len(sampled) != cycles:
        fail(f"simulation ended after {len(sampled)} of {cycles} cycles")

    # each chain against its traced length and parity
    failures = 0
    longest = max(len(chain["flops"]) for chain in chains)
    for index, chain in enumerate(chains):
        column = len(chains) - 1 - index
        inputs = "".join(pattern[cycle][column] for cycle in range(cycles))
        outputs = "".join(sampled[cycle][column] for cycle in range(cycles))
        length = len(chain["flops"])
        parity = chain["inversions"] % 2
        seen = observed(inputs, outputs, cycles - longest)
        unknown = [cycle for cycle in range(length, cycles) if outputs[cycle] not in "01"]
        label = f"chain {index:2} {chain['domain']:5} length {length:3} parity {'odd ' if parity else 'even'}"
        if seen == (length, parity) and not unknown:
            print(f"{label}  seen {seen[0]:3}  {cycles - length} bits  PASS")
            continue
        failures += 1
        if unknown:
            detail = f"{len(unknown)} unknown bits on scan_out[{index}] after the traced length, first at cycle {unknown[0]}"
        elif seen is None:
            wrong = next(cycle for cycle in range(length, cycles) if outputs[cycle] != flip(inputs[cycle - length], parity))
            detail = f"scan_out[{index}] follows scan_in[{index}] at no length, first wrong bit at cycle {wrong}"
        else:
            detail = f"scan_out[{index}] follows scan_in[{index}] after {seen[0]} cycles with {'odd' if seen[1] else 'even'} parity"
        print(f"{label}  FAIL: {detail}")
    return failures


def flip(bit, parity):
    return bit if not parity else {"0": "1", "1": "0"}[bit]


def observed(inputs, outputs, window):
    for length in range(len(outputs) - window + 1):
        for parity in (0, 1):
            expected = "".join(flip(bit, parity) for bit in inputs[:len(outputs) - length])
            if outputs[length:] == expected:
                return length, parity
    return None


def main():
    parser = argparse.ArgumentParser(description="scan shift simulation of every chain of a placed or finished database")
    parser.add_argument("--database", default="build/wbp/6_place.odb", help="database to write the netlist from")
    parser.add_argument("--chains", help="chain file of the flow to compare with the traced chains")
    parser.add_argument("--out", default="build/scan", help="output folder, relative to the project root")
    parser.add_argument("--seed", type=int, default=1, help="seed of the shift pattern")
    parser.add_argument("--whole", action="store_true",
                        help="simulate the functional logic too, not only the cells that reach the scan paths")
    parser.add_argument("--break", dest="broken", type=int, metavar="CHAIN",
                        help="simulate a netlist in which one flop of this chain is bypassed")
    args = parser.parse_args()
    started = time.monotonic()

    out = ROOT / args.out
    out.mkdir(parents=True, exist_ok=True)
    database = ROOT / args.database
    if not database.is_file():
        fail(f"missing database {database}")
    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            fail(f"{tool} not found")
    if "FLOW_HOME" not in os.environ:
        fail("FLOW_HOME is not set")
    platform = Path(os.environ["FLOW_HOME"]) / "platforms" / "asap7"

    # chains from the database
    tech = Tech()
    design = Design(tech)
    design.readDb(str(database))
    block = design.getBlock()
    chains, problems = trace(block)
    if args.chains:
        if not (ROOT / args.chains).is_file():
            fail(f"missing chain file {args.chains}")
        problems += compare_chains(chains, read_chains(ROOT / args.chains), args.chains)
    for problem in problems:
        print(problem)
    if problems:
        fail(f"{len(problems)} problems in the chains of {args.database}")
    write_chains(chains, out / "chains.txt")
    lengths = [len(chain["flops"]) for chain in chains]
    print(f"scan-shift: {len(chains)} chains, {sum(lengths)} flops, lengths {min(lengths)} to {max(lengths)}, traced in {args.database}")

    # netlist
    if args.broken is not None:
        if not 0 <= args.broken < len(chains) or lengths[args.broken] < 2:
            fail(f"chain {args.broken} cannot be broken")
        bypass(block, chains[args.broken], args.broken)
    physical = physical_masters(block)
    if not args.whole:
        kept, total = prune(block, physical)
        print(f"scan-shift: {kept} of {total} cells reach a scan input, scan enable, clock pin or scan output")
    netlist = out / "wbp_scan.v"
    netlist.unlink(missing_ok=True)
    design.evalTclString(f"write_verilog -remove_cells {{{' '.join(physical)}}} {netlist}")
    if not netlist.is_file():
        fail(f"no netlist written from {args.database}")
    known = models(platform)
    used = map_cells(netlist, set(known))

    # models
    sources = []
    for library in sorted({known[name] for name in used}):
        if library.name.startswith("asap7sc7p5t_SEQ"):
            copy = out / library.name
            sequential_models(library, copy, {name for name in used if known[name] == library})
            sources.append(copy)
        elif library.name.startswith("asap7sc7p5t_"):
            sources.append(library)
        else:
            copy = out / library.name
            strip_specify(library, copy)
            sources.append(copy)

    # pattern
    cycles = 2 * max(lengths) + MARGIN
    generator = random.Random(args.seed)
    pattern = [format(generator.getrandbits(len(chains)), f"0{len(chains)}b") for _ in range(cycles)]
    pattern_file = out / "pattern.txt"
    pattern_file.write_text("\n".join(pattern) + "\n")

    # compile
    image = out / "wbp_scan.vvp"
    image.unlink(missing_ok=True)
    command = (["iverilog", "-g2012", "-s", BENCH_TOP, "-o", str(image),
                f"-P{BENCH_TOP}.SCAN_CHAINS={len(chains)}", f"-P{BENCH_TOP}.CYCLES={cycles}", str(BENCH), str(netlist)]
               + [str(path) for path in sources])
    status, output = run(command, out / "compile.log", COMPILE_SECONDS)
    if status != 0 or not image.is_file():
        fail(f"iverilog exit status {status}, see {out / 'compile.log'}")
    unsupported = [line for line in output.splitlines() if "sorry" in line.lower() or "will not be driven" in line]
    if unsupported:
        fail(f"iverilog could not build {len(unsupported)} constructs as written, see {out / 'compile.log'}")

    # simulate
    status, output = run(["vvp", "-n", str(image), f"+pattern={pattern_file}"], out / "run.log", RUN_SECONDS)
    if status != 0:
        fail(f"vvp exit status {status}, see {out / 'run.log'}")
    failures = check(chains, output.splitlines(), pattern)
    seconds = time.monotonic() - started
    if failures:
        fail(f"{failures} of {len(chains)} chains failed, {cycles} cycles, {seconds:.0f} s")
    print(f"scan-shift: PASS, {len(chains)} chains, {cycles} cycles, {seconds:.0f} s")


if __name__ == "__main__":
    main()
