#!/usr/bin/env python3
# Testbench on a gate-level netlist

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time

REPO = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
HERE = os.path.join(REPO, "tests", "gate_bench")
OWN_MODELS = [os.path.join(HERE, "sg13g2_slgcp_1.v")]
SRAM_MASTERS = ["RM_IHPSG13_1P_1024x32_c2_bm_bist", "RM_IHPSG13_1P_1024x64_c2_bm_bist"]
PHYSICAL_CELLS = re.compile(r"^(bondpad_\w+|sg13g2_Filler\w*|sg13g2_Corner|sg13g2_fill_\w+|sg13g2_decap_\w+|sg13g2_antennanp)$")
BUILD_TIMEOUT_S = 1800
RUN_TIMEOUT_S = 600

start_time = time.monotonic()


def say(text):
    print(f"gate-bench: {text}", flush=True)


def fail(text):
    say(f"FAIL {text}")
    sys.exit(1)


def run(command, log_path, timeout):
    say(f"running {command[0]}, log {shown(log_path)}")
    begin = time.monotonic()
    try:
        with open(log_path, "w") as log:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, cwd=REPO, timeout=timeout)
    except FileNotFoundError:
        fail(f"{command[0]} is not installed")
    except subprocess.TimeoutExpired:
        fail(f"{command[0]} ran longer than {timeout} s")
    if result.returncode != 0:
        with open(log_path) as log:
            for line in log.read().splitlines()[-20:]:
                print(f"  {line}")
        fail(f"{command[0]} exited with {result.returncode}")
    say(f"{command[0]} done in {time.monotonic() - begin:.1f} s")


def repo_path(path):
    return path if os.path.isabs(path) else os.path.join(REPO, path)


def shown(path):
    relative = os.path.relpath(path, REPO)
    return path if relative.startswith("..") else relative


# Rename instances that share a name with a net
# Verilator refuses such pairs, which layout netlists contain.
def prepare_netlist(netlist_path, output_path):
    with open(netlist_path) as netlist:
        lines = netlist.read().split("\n")
    wires = set()
    for line in lines:
        match = re.match(r"^\s*wire\s+(?:\[[^]]*\]\s*)?(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*;", line)
        if match:
            wires.add(match.group(1))
    masters = {}
    renamed = 0
    instance_pattern = re.compile(r"^(\s*)([A-Za-z_][A-Za-z0-9_]*)(\s+)(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)(\s*\()")
    for index, line in enumerate(lines):
        match = instance_pattern.match(line)
        if not match or match.group(2) in ("module", "input", "output", "inout", "wire", "assign", "reg"):
            continue
        masters.setdefault(match.group(2), 0)
        masters[match.group(2)] += 1
        if match.group(4) in wires:
            name = match.group(4) + ("_cell " if match.group(4).startswith("\\") else "_cell")
            lines[index] = line[:match.start(4)] + name + line[match.end(4):]
            renamed += 1
    with open(output_path, "w") as output:
        output.write("\n".join(lines))
    return masters, renamed


# Ports of a physical cell, taken from its first instance
def stub_module(netlist_text, master):
    match = re.search(r"^\s*" + master + r"\s+\S+\s*\((.*?)\);", netlist_text, re.M | re.S)
    pins = re.findall(r"\.([A-Za-z_][A-Za-z0-9_]*)\s*\(", match.group(1)) if match else []
    declarations = "".join(f"  input {pin};\n" for pin in pins)
    return f"module {master} ({', '.join(pins)});\n{declarations}endmodule\n"


def main():
    parser = argparse.ArgumentParser(description="Run the testbench on a gate-level netlist")
    parser.add_argument("netlist", help="gate-level netlist of the top")
    parser.add_argument("plusargs", nargs="*", help="plusargs of one run (default +test=shift)")
    parser.add_argument("--design", default="eco/design.json", help="design file that names the bench")
    parser.add_argument("--all", action="store_true", help="run every plusargs entry of the design file")
    parser.add_argument("--work", default="build/gate_bench", help="scratch folder")
    parser.add_argument("--seed", type=int, default=1, help="seed of the random start values")
    parser.add_argument("--threads", type=int, default=4, help="Verilator build jobs")
    arguments = parser.parse_args()

    netlist = repo_path(arguments.netlist)
    if not os.path.isfile(netlist):
        fail(f"netlist {arguments.netlist} does not exist")
    design_path = repo_path(arguments.design)
    if not os.path.isfile(design_path):
        fail(f"design file {arguments.design} does not exist")
    with open(design_path) as handle:
        design = json.load(handle)
    bench = design["bench"]
    top = design["top"]
    bench_files = [repo_path(path) for path in bench["files"]]
    for path in bench_files:
        if not os.path.isfile(path):
            fail(f"bench file {path} does not exist (for eco/design.json, run make eco-sources first)")
    for path in bench.get("data", []):
        if not os.path.exists(repo_path(path)):
            fail(f"bench data {path} does not exist")
    period = design["clocks"][0]["period_ns"]
    if arguments.all:
        runs = [entry.split() for entry in bench["plusargs"]]
    else:
        runs = [arguments.plusargs or ["+test=shift"]]
    for tool in ("yosys", "verilator"):
        if not shutil.which(tool):
            fail(f"{tool} is not installed")
    pdk_root = os.environ.get("PDK_ROOT")
    if not pdk_root:
        fail("PDK_ROOT is not set")
    kit = os.path.join(pdk_root, "ihp-sg13g2", "libs.ref")
    work = repo_path(arguments.work)
    os.makedirs(work, exist_ok=True)
    say(f"netlist {shown(netlist)}, bench {bench['top']} from {arguments.design}")

    # Build cell models from the kit's Liberty
    liberty = [os.path.join(kit, "sg13g2_stdcell", "lib", "sg13g2_stdcell_typ_1p20V_25C.lib"),
               os.path.join(kit, "sg13g2_io", "lib", "sg13g2_io_typ_1p2V_3p3V_25C.lib")]
    for path in liberty:
        if not os.path.exists(path):
            fail(f"{path} is missing")
    liberty_models = os.path.join(work, "liberty_cells.v")
    script = "; ".join([f"read_liberty -ignore_miss_func {path}" for path in liberty] +
                       [f"write_verilog -noattr {liberty_models}"])
    run(["yosys", "-q", "-p", script], os.path.join(work, "liberty_cells.log"), BUILD_TIMEOUT_S)
    with open(liberty_models) as handle:
        generated = {match.group(1): match.group(0) for match in
                     re.finditer(r"^module ([A-Za-z0-9_]+)\(.*?^endmodule\n", handle.read(), re.M | re.S)}

    # Choose a model for each master
    # Cell models beside the bench (the delay cell) and own models replace
    # the Liberty ones, and physical cells get stubs.
    simulated_netlist = os.path.join(work, "netlist.v")
    masters, renamed = prepare_netlist(netlist, simulated_netlist)
    if renamed:
        say(f"renamed {renamed} instances that share a name with a net")
    say(f"{sum(masters.values())} instances of {len(masters)} masters")
    if top not in open(simulated_netlist).read():
        fail(f"the netlist has no module {top}")
    bench_dirs = sorted({os.path.dirname(path) for path in bench_files})
    replacements = {}
    for path in OWN_MODELS:
        replacements[os.path.basename(path)[:-2]] = path
    for folder in bench_dirs:
        for name in os.listdir(folder):
            if name.endswith(".v") and name[:-2] in masters:
                replacements[name[:-2]] = os.path.join(folder, name)
    with open(simulated_netlist) as handle:
        netlist_text = handle.read()
    cells = ["`timescale 1ns/1ps"]
    stubs = []
    for master in sorted(masters):
        if master in replacements or master in SRAM_MASTERS:
            continue
        if master in generated:
            cells.append(generated[master])
        elif PHYSICAL_CELLS.match(master):
            cells.append(stub_module(netlist_text, master))
            stubs.append(master)
        else:
            fail(f"no model for {master}")
    cell_models = os.path.join(work, "cells.v")
    with open(cell_models, "w") as handle:
        handle.write("\n".join(cells))
    used = sorted(name for name in replacements if name in masters)
    say(f"own models for {', '.join(used) or 'no cell'}, stubs for {len(stubs)} physical masters")

    # Build the simulation
    sram_dir = os.path.join(kit, "sg13g2_sram", "verilog")
    sources = [cell_models, *[replacements[name] for name in used],
               os.path.join(sram_dir, "RM_IHPSG13_1P_core_behavioral_bm_bist.v"),
               *[os.path.join(sram_dir, f"{master}.v") for master in SRAM_MASTERS],
               simulated_netlist, *bench_files]
    build = os.path.join(work, "obj")
    shutil.rmtree(build, ignore_errors=True)
    run(["verilator", "--binary", "--timing", "-j", str(arguments.threads), "--top-module", bench["top"],
         "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-DFUNCTIONAL",
         "--x-initial", "unique", "--x-assign", "unique", "--Mdir", build, "-o", "bench", *sources],
        os.path.join(work, "verilator.log"), BUILD_TIMEOUT_S)

    # Run the bench
    # Flops, memories and the bench's variables start from random values.
    passed = 0
    failed = 0
    for plusargs in runs:
        name = ",".join(arg.lstrip("+") for arg in plusargs)
        log_path = os.path.join(work, f"run.{name}.log")
        command = [os.path.join(build, "bench"), f"+verilator+seed+{arguments.seed}", "+verilator+rand+reset+2",
                   *plusargs, f"+period_ns={period:g}"]
        say(f"run {name}, log {shown(log_path)}")
        begin = time.monotonic()
        lines = []
        with open(log_path, "w") as log:
            process = subprocess.Popen(command, cwd=REPO, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
            try:
                for line in process.stdout:
                    log.write(line)
                    lines.append(line.rstrip())
                    if "BENCH" in line or re.match(r"^\[[^]]*\] \S+: ", line):
                        print(f"  {line.rstrip()}", flush=True)
                    if time.monotonic() - begin > RUN_TIMEOUT_S:
                        process.kill()
                        lines.append(f"BENCH FAIL killed after {RUN_TIMEOUT_S} s")
                        break
            finally:
                process.wait()
        ok = process.returncode == 0 and "BENCH PASS" in lines and not any("BENCH FAIL" in line for line in lines)
        say(f"run {name} {'PASS' if ok else 'FAIL'} in {time.monotonic() - begin:.1f} s (exit {process.returncode})")
        if ok:
            passed += 1
        else:
            failed += 1

    say(f"done in {time.monotonic() - start_time:.0f} s on {shown(netlist)}")
    print(f"{passed} passed, {failed} failed", flush=True)
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
