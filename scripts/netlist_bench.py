#!/usr/bin/env python3
# Netlist workload bench
import argparse
import json
import os
import re
import shutil
import signal
import subprocess
import sys
import threading
import time
from pathlib import Path

BOUNDS = {
    "tx_cycles_per_1000": 6000,
    "rx_cycles_per_1000": 6000,
    "line0_tx_cycles_per_1000": 6000,
    "line1_tx_cycles_per_1000": 6000,
    "switch_cycles": 2048,
}

ROOT = Path(__file__).resolve().parent.parent
JOBS = 4
COMPILE_LIMIT = 1800

# Verilator turns the kit's sequential UDPs into blocking assignments, and a flop can then take the
# value that the flop before it stores on the same edge. The flops use these models instead.
FLOP_MODELS = """
module netbench_dff_r (output reg q, input v, clk, d, r, xcr);
  always @(posedge clk or posedge r)
    if (r) q <= 1'b0;
    else q <= d;
endmodule

module netbench_dff_sr (output reg q, input v, clk, d, s, r, xcr);
  always @(posedge clk or posedge s or posedge r)
    if (s) q <= 1'b1;
    else if (r) q <= 1'b0;
    else q <= d;
endmodule
"""
FLOP_PRIMITIVES = {"ihp_dff_r": "netbench_dff_r", "ihp_dff_sr_1": "netbench_dff_sr"}


def say(message):
    print(f"netlist_bench: {message}", flush=True)


class Stop(Exception):
    pass


def prepare_cells(source, target):
    text = source.read_text()

    # Drop the timing blocks, which carry no delay here
    text, blocks = re.subn(r"\bspecify\b.*?\bendspecify\b", "", text, flags=re.S)

    # Drive the delayed pins, which only the timing checks drove
    def drive(match):
        names = re.findall(r"delayed_(\w+)", match.group(1))
        return match.group(0) + "".join(f"\n\tassign delayed_{name} = {name};" for name in names)

    text, delayed = re.subn(r"\bwire\s+(delayed_\w+(?:\s*,\s*delayed_\w+)*)\s*;", drive, text)

    # Swap each flip-flop primitive for its non-blocking model
    def swap(match):
        return f"{match.group(1)}{FLOP_PRIMITIVES[match.group(2)]} u_state ("

    pattern = r"^(\s*)(" + "|".join(FLOP_PRIMITIVES) + r")\s*\("
    text, flops = re.subn(pattern, swap, text, flags=re.M)
    left = sorted(set(re.findall(r"^\s*(ihp_dff\w*)\s*\(", text, flags=re.M)))
    if not blocks or not delayed or not flops or left:
        raise Stop(f"FAIL inputs: {source} does not have the expected form "
                   f"({blocks} timing blocks, {delayed} delayed pin lists, {flops} flops, unmodelled {left})")

    target.parent.mkdir(parents=True, exist_ok=True)
    target.write_text(text + FLOP_MODELS)
    say(f"{flops} flip-flop models and {delayed} cells with delayed pins in {target}")


def run(command, log_path, limit, echo):
    stopped = []

    def stop(process):
        stopped.append(True)
        try:
            os.killpg(process.pid, signal.SIGKILL)
        except ProcessLookupError:
            pass

    with open(log_path, "w") as log:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                   errors="replace", start_new_session=True)
        timer = threading.Timer(limit, stop, (process,))
        timer.start()
        for line in process.stdout:
            log.write(line)
            if echo:
                print(line, end="", flush=True)
        status = process.wait()
        timer.cancel()
    return status, bool(stopped)


def simulate(netlist, out, limit):
    design = json.loads(Path("design.json").read_text())
    bench = design["bench"]
    kit = Path(os.environ.get("PDK_ROOT", "")) / "ihp-sg13g2" / "libs.ref"
    verilator = os.environ.get("VERILATOR", "verilator")

    # Check the inputs
    for tool in (verilator, "make"):
        if not shutil.which(tool):
            raise Stop(f"FAIL inputs: {tool} is not installed")
    if not os.environ.get("PDK_ROOT"):
        raise Stop("FAIL inputs: PDK_ROOT is not set")
    cells = kit / "sg13g2_stdcell" / "verilog" / "sg13g2_stdcell.v"
    models = [kit / "sg13g2_stdcell" / "verilog" / "sg13g2_udp.v"]
    models += [kit / "sg13g2_sram" / "verilog" / f"{macro}.v" for macro in design["macros"]]
    models.append(kit / "sg13g2_sram" / "verilog" / "RM_IHPSG13_1P_core_behavioral_bm_bist.v")
    sources = [Path(name) for name in bench["files"]]
    for path in [netlist, cells] + models + sources:
        if not path.is_file():
            raise Stop(f"FAIL inputs: {path} is missing")
    version = subprocess.run([verilator, "--version"], capture_output=True, text=True).stdout.strip()
    major = re.search(r"Verilator (\d+)\.", version)
    if not major or int(major.group(1)) < 5:
        raise Stop(f"FAIL inputs: Verilator 5 or later is needed for --timing, found '{version}'")
    out.mkdir(parents=True, exist_ok=True)
    say(f"workload on {netlist}, {version}")

    # Write the Verilator copy of the cell models
    sim_cells = out / "cells" / "sg13g2_stdcell.v"
    prepare_cells(cells, sim_cells)

    # Compile. The bench files carry no timescale, and they are given 1 ns units with 1 ps precision as
    # in the RTL runs. With 10 ps the two clock periods are rounded, the clocks drift against each other
    # differently and the line figures move. The C++ is built without optimization because that takes
    # less than half the time and the run stays short.
    objects = out / "obj"
    binary = objects / bench["top"]
    if binary.exists():
        binary.unlink()
    command = [verilator, "--binary", "--timing", "--timescale", "1ns/1ps", "-DFUNCTIONAL",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-j", str(JOBS),
               "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0",
               "--top-module", bench["top"], "-Mdir", str(objects), "-o", bench["top"]]
    command += [f"-I{folder}" for folder in bench.get("inc", [])]
    command += [str(path) for path in sources + [netlist, sim_cells] + models]
    say(f"compiling with {JOBS} jobs, log in {out / 'compile.log'}")
    start = time.monotonic()
    status, stopped = run(command, out / "compile.log", COMPILE_LIMIT, echo=False)
    seconds = round(time.monotonic() - start)
    if stopped:
        raise Stop(f"FAIL compile: stopped after {COMPILE_LIMIT} s")
    if status != 0 or not binary.is_file():
        errors = [line for line in (out / "compile.log").read_text(errors="replace").splitlines()
                  if line.startswith("%Error") or "error:" in line]
        for line in errors[:20]:
            print(line)
        raise Stop(f"FAIL compile: exit {status} after {seconds} s, see {out / 'compile.log'}")
    say(f"compiled in {seconds} s")

    # Run the workload, with a time limit. The simulator holds back its output when it writes into a
    # pipe, so it is run line-buffered where stdbuf is installed.
    say("running +test=workload")
    command = [str(binary), "+test=workload"]
    if shutil.which("stdbuf"):
        command = ["stdbuf", "-oL"] + command
    start = time.monotonic()
    status, stopped = run(command, out / "sim.log", limit, echo=True)
    seconds = round(time.monotonic() - start)
    text = (out / "sim.log").read_text(errors="replace")
    if stopped:
        print(f"FAIL run: stopped after {limit} s")
    elif status != 0:
        print(f"FAIL run: exit {status} after {seconds} s, see {out / 'sim.log'}")
    else:
        say(f"ran in {seconds} s")
    return text, stopped or status != 0


def check(text):
    failed = False
    for name, bound in BOUNDS.items():
        values = [int(value) for value in re.findall(rf"^FIGURE {name} (-?\d+)\s*$", text, flags=re.M)]
        if not values:
            print(f"FAIL {name} missing (at most {bound})")
            failed = True
            continue
        value = max(values)
        failed |= value > bound
        print(f"{'FAIL' if value > bound else 'PASS'} {name} {value} (at most {bound})")

    bench_fail = re.search(r"^BENCH FAIL.*$", text, flags=re.M)
    bench_pass = re.search(r"^BENCH PASS\s*$", text, flags=re.M)
    if bench_fail:
        print(f"FAIL bench {bench_fail.group(0)}")
    elif not bench_pass:
        print("FAIL bench ended without BENCH PASS")
    else:
        print("PASS bench ended with BENCH PASS")
    return failed or bool(bench_fail) or not bench_pass


def main():
    parser = argparse.ArgumentParser(description="Run the workload on a gate netlist and check its figures.")
    parser.add_argument("--netlist", default="build/ptm/final.v")
    parser.add_argument("--out", default="build/netbench")
    parser.add_argument("--timeout", type=int, default=900, help="run time limit in seconds")
    parser.add_argument("--log", help="check this simulation log instead of running")
    args = parser.parse_args()

    # Check a log that is given, or run from the project root
    text = ""
    failed = False
    if args.log:
        say(f"checking {args.log}")
        try:
            text = Path(args.log).read_text(errors="replace")
        except OSError as error:
            print(f"FAIL inputs: {error}")
            failed = True
    else:
        netlist = Path(args.netlist).absolute()
        out = Path(args.out).absolute()
        os.chdir(ROOT)
        try:
            text, failed = simulate(netlist, out, args.timeout)
        except Stop as stop:
            print(stop, flush=True)
            failed = True

    failed |= check(text)
    say("failed" if failed else "passed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
