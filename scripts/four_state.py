#!/usr/bin/env python3
"""Four-state reset simulation"""

import argparse
import json
import os
import re
import shutil
import subprocess
import threading
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
CELL_MODELS = FLOW_HOME / "platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"

BENCH = "sim/four_state_tb.sv"
MODELS = ["tb/pll_stimulus_pkg.sv", "sim/core_pll_model.sv", "sim/fakeram_256x128_model.sv"]

# The clock gate as its Liberty function gives it, for a platform without the cell's Verilog
CLOCK_GATE = """module ICGx1_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK);
  reg open_q;
  always @(CLK or ENA or SE) if (!CLK) open_q <= ENA | SE;
  assign GCLK = CLK & open_q;
endmodule
"""


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def design_files():
    """RTL from design.json, else the top's file list with the lane folder."""
    design = ROOT / "design.json"
    if design.exists():
        names = json.loads(design.read_text())["files"]
        source = "design.json"
    else:
        file_list = ROOT / "flow/merge_engine.f"
        if not file_list.exists():
            fail("neither design.json nor flow/merge_engine.f exists")
        names = [line.split("#")[0].strip() for line in file_list.read_text().splitlines()]
        names = [name for name in names if name and not name.startswith(("-", "+"))]
        names += [str(path.relative_to(ROOT)) for path in sorted((ROOT / "rtl/lane").glob("*.sv"))]
        source = "flow/merge_engine.f and rtl/lane"
    names = [name for name in names if not name.endswith("rtl/pll/core_pll.sv")]
    missing = [name for name in names + MODELS + [BENCH] if not (ROOT / name).exists()]
    if missing:
        fail(f"missing files: {', '.join(missing)}")
    print(f"four state: {len(names)} RTL files from {source}, PLL and SRAM from their models")
    return [ROOT / name for name in names]


def drop_reset(files, target, folder):
    """Copy one RTL file with the reset assignment of one register made an empty statement."""
    name, _, register = target.partition(":")
    original = (ROOT / name).resolve()
    if original not in files or not register:
        fail(f"--drop-reset wants FILE:REGISTER with FILE among the RTL, got {target}")
    lines = original.read_text().splitlines(keepends=True)
    pattern = re.compile(rf"^\s*{re.escape(register)}\s*<=")
    found = [index for index, line in enumerate(lines) if pattern.match(line)]
    if not found:
        fail(f"no assignment to {register} in {name}")
    removed = lines[found[0]]
    lines[found[0]] = removed[:len(removed) - len(removed.lstrip())] + ";\n"
    copy = folder / "broken" / original.name
    copy.parent.mkdir(parents=True, exist_ok=True)
    copy.write_text("".join(lines))
    print(f"four state: bad input, {name} line {found[0] + 1} emptied in {copy}: {removed.strip()}")
    return [copy if path == original else path for path in files]


def compile_bench(files, folder):
    if shutil.which("iverilog") is None or shutil.which("vvp") is None:
        fail("Icarus Verilog (iverilog, vvp) is not on the path")
    if CELL_MODELS.exists() and "module ICGx1_ASAP7_75t_R" in CELL_MODELS.read_text():
        cells = CELL_MODELS
        print(f"four state: clock gate from {cells}")
    else:
        cells = folder / "clock_gate_model.v"
        cells.write_text(CLOCK_GATE)
        print(f"four state: {CELL_MODELS} has no ICGx1, clock gate from {cells}")

    # Put the bench first, so that its time scale covers the RTL
    sources = [ROOT / BENCH] + [ROOT / name for name in MODELS] + [cells] + files
    program = folder / "four_state.vvp"
    program.unlink(missing_ok=True)
    log = folder / "compile.log"
    argv = ["iverilog", "-g2012", "-s", "four_state_tb", "-o", str(program), *map(str, sources)]
    version = subprocess.run(["iverilog", "-V"], capture_output=True, text=True).stdout.splitlines()[0]
    print(f"four state: compiling {len(sources)} files with {version}")
    started = time.time()
    with open(log, "w") as out:
        done = subprocess.run(argv, cwd=ROOT, stdout=out, stderr=subprocess.STDOUT)
    text = log.read_text().splitlines()

    # The cell models' edge-sensitive ifnone paths and the RTL's constant
    # selects draw "sorry" notes that do not change the simulation
    notes = [line for line in text if "sorry: ifnone" in line or "sorry: constant selects" in line]
    other = [line for line in text if line not in notes]
    if notes:
        print(f"four state: {len(notes)} Icarus notes on ifnone paths and constant selects, in {log}")
    if done.returncode or not program.exists():
        print("four state: Icarus could not build the RTL:")
        for line in other[:20]:
            print(f"  {line}")
        fail(f"compile failed, see {log}")
    for line in other[:10]:
        print(f"  {line}")
    print(f"four state: compiled in {time.time() - started:.0f} s")
    return program


def main():
    parser = argparse.ArgumentParser(description="Simulate the engine's resets from an all-unknown start with Icarus and fail on any unknown control output after them.")
    parser.add_argument("--build", default="build/four_state", help="build folder (default build/four_state)")
    parser.add_argument("--timeout", type=float, default=300,
                        help="seconds that the simulation may take before it counts as hung (default 300)")
    parser.add_argument("--drop-reset", metavar="FILE:REGISTER",
                        help="simulate a copy of FILE without the first assignment to REGISTER, to see the check fail")
    args = parser.parse_args()
    sys.stdout.reconfigure(line_buffering=True)

    folder = Path(args.build).resolve()
    folder.mkdir(parents=True, exist_ok=True)
    files = [path.resolve() for path in design_files()]
    if args.drop_reset:
        files = drop_reset(files, args.drop_reset, folder)
    program = compile_bench(files, folder)

    # Run, echoing the bench's progress
    print("four state: running")
    started = time.time()
    log = folder / "run.log"
    lines = []
    with open(log, "w") as out:
        process = subprocess.Popen(["vvp", "-n", str(program)], cwd=ROOT, stdout=subprocess.PIPE,
                                   stderr=subprocess.STDOUT, text=True)

        # Stop a simulation that never advances, such as a zero-delay loop
        watchdog = threading.Timer(args.timeout, process.kill)
        watchdog.start()
        for line in process.stdout:
            out.write(line)
            lines.append(line.rstrip("\n"))
            if line.startswith(("four state:", "FOUR STATE")):
                print(line, end="", flush=True)
        process.wait()
        hung = not watchdog.is_alive() and process.returncode != 0
        watchdog.cancel()
    print(f"four state: run took {time.time() - started:.0f} s, log in {log}")

    if hung:
        fail(f"vvp did not finish in {args.timeout:.0f} s")
    if process.returncode:
        fail(f"vvp ended with status {process.returncode}")
    if "FOUR STATE PASS" not in lines or any("FAIL" in line for line in lines):
        fail("an output was unknown or held wrongly around a reset")
    print("PASS: no control output unknown after the resets")
    return 0


if __name__ == "__main__":
    sys.exit(main())
