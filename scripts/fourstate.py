#!/usr/bin/env python3
import argparse
import json
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BENCH = ROOT / "tests" / "fourstate" / "wbp_fourstate_tb.sv"
BENCH_TOP = "wbp_fourstate_tb"
CLOCK_GATE = "ICGx1_ASAP7_75t_R"
COMPILE_SECONDS = 300
RUN_SECONDS = 600


def fail(message):
    print(f"fourstate: FAIL: {message}")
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


def extract_clock_gate(platform, target):
    # The kit's sequential cell file also holds cells whose specify blocks
    # Icarus does not support, so only the clock gate and its latch primitive
    # are taken from it.
    sources = sorted((platform / "verilog" / "stdcell").glob("asap7sc7p5t_SEQ_RVT_*.v"))
    if not sources:
        fail(f"no sequential cell model under {platform}/verilog/stdcell")
    text = sources[-1].read_text()
    primitive = re.search(r"^primitive altos_latch \(.*?^endprimitive", text, re.M | re.S)
    module = re.search(rf"^module {CLOCK_GATE} \(.*?^endmodule", text, re.M | re.S)
    if primitive is None or module is None:
        fail(f"{CLOCK_GATE} or its latch primitive not found in {sources[-1]}")
    target.write_text(primitive.group(0) + "\n\n" + module.group(0) + "\n")


def strip_specify(source, target):
    # Icarus rejects the edge-sensitive path in the macro model's specify
    # block. The block only holds zero delays and timing-check placeholders,
    # so it is dropped from the compiled copy.
    text, count = re.subn(r"^\s*specify\b.*?^\s*endspecify\b[^\n]*\n", "", source.read_text(), flags=re.M | re.S)
    if count != 1:
        fail(f"expected one specify block in {source}, found {count}")
    target.write_text(text)


def correct_write(path):
    # the kit's model ORs each write into the old word, which would keep the directory
    # from ever being cleared, so the copy writes the new word alone
    text, count = re.subn(r"<= *\(wd_in\) *\| *\(mem\[addr_in\]\);", "<= wd_in;", path.read_text())
    if count != 1:
        fail(f"expected one write statement in {path}, found {count}")
    path.write_text(text)


def main():
    parser = argparse.ArgumentParser(description="four-state reset simulation of the elaborated RTL in Icarus Verilog")
    parser.add_argument("--out", default="build/fourstate", help="output folder, relative to the project root")
    args = parser.parse_args()

    out = ROOT / args.out
    out.mkdir(parents=True, exist_ok=True)

    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            fail(f"{tool} not found")
    if "FLOW_HOME" not in os.environ:
        fail("FLOW_HOME is not set")
    platform = Path(os.environ["FLOW_HOME"]) / "platforms" / "asap7"

    # sources
    # Icarus reads neither the constant mask arrays of the encoder nor some packed-array
    # selects, so the RTL is elaborated by Yosys first and simulated as plain Verilog.
    design = json.loads((ROOT / "design.json").read_text())
    models = []
    for macro in design["macros"]:
        model = platform / "verilog" / f"{macro}.v"
        if not model.is_file():
            fail(f"missing macro model {model}")
        copy = out / f"{macro}.v"
        strip_specify(model, copy)
        correct_write(copy)
        models.append(copy)
    if shutil.which("yosys") is None:
        fail("yosys not found")
    clock_gate_stub = out / "clock_gate_stub.v"
    clock_gate_stub.write_text(f"(* blackbox *)\nmodule {CLOCK_GATE} (input CLK, input ENA, input SE, output GCLK);\nendmodule\n")
    elaborated = out / "wbp_elaborated.v"
    elaborated.unlink(missing_ok=True)
    script = (f"read_verilog -lib {clock_gate_stub}; "
              + "".join(f"read_verilog -lib {model}; " for model in models)
              + f"read_slang --top {design['top']} " + " ".join(str(ROOT / name) for name in design["files"]) + "; "
              + f"proc; bwmuxmap; opt_clean; write_verilog -noattr {elaborated}")
    status, output = run(["yosys", "-q", "-p", script], out / "elaborate.log", COMPILE_SECONDS)
    if status != 0 or not elaborated.is_file():
        fail(f"yosys could not elaborate the RTL, see {out / 'elaborate.log'}")
    sources = [elaborated] + models
    clock_gate = out / "clock_gate_kit.v"
    extract_clock_gate(platform, clock_gate)
    sources.append(clock_gate)
    for source in [BENCH] + sources:
        if not source.is_file():
            fail(f"missing source {source}")
    includes = [f"-I{ROOT / name}" for name in design.get("inc", [])]

    # compile
    image = out / "wbp_fourstate.vvp"
    image.unlink(missing_ok=True)
    command = ["iverilog", "-g2012", "-s", BENCH_TOP, "-o", str(image)] + includes + [str(BENCH)] + [str(s) for s in sources]
    status, output = run(command, out / "compile.log", COMPILE_SECONDS)
    print(output, end="")
    if status != 0 or not image.is_file():
        fail(f"iverilog exit status {status}, see {out / 'compile.log'}")

    # A constant select in an always_* process only widens the sensitivity
    # list, so that message is let through. Older Icarus releases leave the
    # clock gate's delayed timing-check signals undriven, which turns every
    # gated clock into X.
    unsupported = []
    for line in output.splitlines():
        if "sorry: constant selects in always_* processes" in line:
            continue
        if "sorry" in line.lower() or "will not be driven" in line:
            unsupported.append(line)
    if unsupported:
        fail(f"iverilog could not build {len(unsupported)} constructs as written, see {out / 'compile.log'}")

    # simulate
    status, output = run(["vvp", "-n", str(image)], out / "run.log", RUN_SECONDS)
    findings = [line for line in output.splitlines() if line.startswith("FOURSTATE")]
    for line in findings:
        print(line)
    passed = [line for line in findings if line.startswith("FOURSTATE PASS")]
    failed = [line for line in findings if line.startswith("FOURSTATE FAIL")]
    if status != 0:
        fail(f"vvp exit status {status}, see {out / 'run.log'}")
    if failed or len(passed) != 1:
        fail(f"control outputs not clean after reset, see {out / 'run.log'}")
    print("fourstate: PASS")


if __name__ == "__main__":
    main()
