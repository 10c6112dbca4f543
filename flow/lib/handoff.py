#!/usr/bin/env python3
"""Hand-off folder: signed-off inputs, pinout, read-back summary and listing."""

import argparse
import csv
import glob
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys

MODES = ("func", "shift", "capture")
CORNERS = ("slow", "typ", "fast")
READ_CORNERS = ("slow", "fast")

# Sign-off report names of the corners
SIGNOFF_CORNERS = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}

# Agreement needed between the hand-off timing and the sign-off figures
SLACK_TOLERANCE_NS = 0.002
MODEL_TOLERANCE_NS = 0.05


def sha256(path):
    total = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            total.update(block)
    return total.hexdigest()


def git(*args):
    return subprocess.run(["git", *args], capture_output=True, check=True).stdout


def head_commit():
    commit = git("rev-parse", "--short", "HEAD").decode().strip()
    dirty = git("status", "--porcelain", "--untracked-files=no").decode().strip()
    return commit + (" with local changes" if dirty else "")


def run_of_record(runs_file):
    """Run name and commit of the newest row marked as a run of record.

    The runs table lists the newest last, and each release keeps its own
    run of record there, so the last marked row is the current release's.
    """
    rows = []
    for line in open(runs_file):
        if line.startswith("   * - "):
            rows.append([line[7:].strip()])
        elif line.startswith("     - ") and rows:
            rows[-1].append(line[7:].strip())
    for row in reversed(rows):
        if any("run of record" in cell for cell in row):
            return row[0].split()[0], row[1]
    return None, None


def judge(ok, name, detail, failures):
    print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
    if not ok:
        failures.append(name)


def signed_off_version(path, wanted, commits):
    """Text of PATH whose sha256 is WANTED: the work tree first, then history."""
    if os.path.exists(path) and sha256(path) == wanted:
        return open(path, "rb").read(), "work tree"
    for commit in commits:
        try:
            text = git("show", f"{commit}:{path}")
        except subprocess.CalledProcessError:
            continue
        if hashlib.sha256(text).hexdigest() == wanted:
            return text, commit
    return None, None


def write_pinout(source, chains_file, out):
    chains = json.load(open(chains_file))["chains"]
    heads = {chain["scan_in"]: chain["chain"] for chain in chains}
    tails = {chain["scan_out"]: chain["chain"] for chain in chains}
    supplies = {
        "VDD": "VDD, core 1.2 V",
        "VSS": "VSS, core ground",
        "IOVDD": "IOVDD, pad ring 3.3 V",
        "IOVSS": "IOVSS, pad ring ground",
    }
    uses = {
        "clk_core": "shift and capture clock, 50 MHz",
        "rst_n": "chip reset, reaches every flop directly",
        "test_mode": "1 in shift and capture",
        "scan_en": "1 in shift, 0 in capture",
        "rx_clk": "not used, group 0 clocks the receive registers",
        "spi_sck": "not used, group 0 clocks the SPI logic",
        "spi_cs_n": "not used, rst_n resets the frame logic",
        "fail_stop": "no defined value",
        "spi_miso": "strobed 12 ns after the clk_core edge",
    }
    rows = []
    for row in csv.DictReader(open(source)):
        signal = row["signal"]
        if row["direction"] == "supply":
            supply = supplies[signal]
            use = "supply"
        else:
            supply = "IOVDD and IOVSS (3.3 V signal), VDD and VSS (core side)"
            if signal in heads:
                use = f"scan-in of chain {heads[signal]}"
            elif signal in tails:
                use = f"scan-out of chain {tails[signal]}"
            elif signal in uses:
                use = uses[signal]
            elif row["direction"] == "input":
                use = "capture data, driven 5 to 8 ns after the clk_core edge"
            else:
                use = "strobed 12 ns after the clk_core edge"
        rows.append([row["edge"], row["order"], signal, row["direction"], row["cell"], row["instance"],
                     supply, use])
    with open(out, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["edge", "order", "signal", "direction", "pad_cell", "instance", "supply",
                         "test_mode_use"])
        writer.writerows(rows)
    return len(rows)


def collect(args):
    failures = []
    os.makedirs(os.path.join(args.dir, "readback"), exist_ok=True)
    report = json.load(open(args.report))
    inputs = report.get("inputs", {})
    origins = {}

    # Check that the sign-off report judged this database
    for path in (args.database, args.gds):
        wanted = inputs.get(path)
        ok = wanted is not None and os.path.exists(path) and sha256(path) == wanted
        judge(ok, "signed off", f"{path} {'is' if ok else 'is not'} the file that {args.report} judged", failures)
    if failures:
        return 1

    # Copy the GDS and the sign-off extraction
    shutil.copyfile(args.gds, os.path.join(args.dir, f"{args.design}.gds"))
    origins[f"{args.design}.gds"] = args.gds
    for corner in CORNERS:
        source = os.path.join(args.parasitics, f"{SIGNOFF_CORNERS[corner]}.spef")
        target = f"{args.design}_{corner}.spef"
        if not os.path.exists(source):
            judge(False, "parasitics", f"{source} is missing", failures)
            continue
        shutil.copyfile(source, os.path.join(args.dir, target))
        origins[target] = source
    print(f"handoff: copied {args.gds} and the sign-off extraction of {len(CORNERS)} corners")

    # Take the constraints that the sign-off read
    commits = [args.commit] + git("log", "--format=%h", "--", "constraints").decode().split()
    chosen = None
    for mode in MODES:
        path = f"constraints/{mode}.sdc"
        text, origin = signed_off_version(path, inputs.get(path, ""), commits)
        if text is None:
            judge(False, "constraints", f"no version of {path} matches the sign-off report", failures)
            continue
        open(os.path.join(args.dir, f"{mode}.sdc"), "wb").write(text)
        origins[f"{mode}.sdc"] = origin
        if origin != "work tree":
            print(f"handoff: {path} differs from the one signed off, which is taken from {origin}")
        chosen = chosen or origin
    if chosen is not None:
        text = open("constraints/common.sdc", "rb").read() if chosen == "work tree" \
            else git("show", f"{chosen}:constraints/common.sdc")
        open(os.path.join(args.dir, "common.sdc"), "wb").write(text)
        origins["common.sdc"] = chosen

    # Write the pinout
    count = write_pinout(args.pinout, args.chains, os.path.join(args.dir, "pinout.csv"))
    judge(count == 80, "pinout", f"{count} pads from {args.pinout}", failures)
    origins["pinout.csv"] = "work tree"

    json.dump(origins, open(os.path.join(args.dir, "readback", "origins.json"), "w"), indent=1)
    return 1 if failures else 0


def layout(args):
    import klayout.db as db

    failures = []
    gds = os.path.join(args.dir, f"{args.design}.gds")
    lef = os.path.join(args.dir, f"{args.design}.lef")

    # Read the GDS
    chip = db.Layout()
    chip.read(gds)
    tops = [cell.name for cell in chip.top_cells()]
    judge(tops == [args.design], "GDS top cell", f"{', '.join(tops)} in {gds}", failures)
    box = chip.top_cell().dbbox()
    print(f"READBACK gds\tcells\t{chip.cells()}\ttop\t{','.join(tops)}\tbbox\t"
          f"{box.left:.2f},{box.bottom:.2f},{box.right:.2f},{box.top:.2f}")

    # Read the LEF
    abstract = db.Layout()
    abstract.read(lef)
    macro = abstract.cell(args.design)
    size = None
    pins = set()
    for line in open(lef):
        words = line.split()
        if words[:1] == ["SIZE"]:
            size = (float(words[1]), float(words[3]))
        elif words[:1] == ["PIN"]:
            pins.add(words[1])
    judge(macro is not None and size is not None, "LEF macro", f"{args.design} of size {size} in {lef}", failures)
    if size is not None:
        ok = abs(box.left) < 0.001 and abs(box.bottom) < 0.001 and \
            abs(box.right - size[0]) < 0.001 and abs(box.top - size[1]) < 0.001
        judge(ok, "outline", f"GDS {box.right:.2f} x {box.top:.2f} um from the origin, "
              f"LEF {size[0]:.2f} x {size[1]:.2f} um", failures)
    print(f"READBACK lef\tpins\t{len(pins)}\tsize\t{size[0] if size else 0:.2f},{size[1] if size else 0:.2f}")

    # Compare the pins with the pinout
    signals = {row["signal"] for row in csv.DictReader(open(args.pinout))}
    missing = sorted(signals - pins)
    extra = sorted(pins - signals)
    judge(not missing and not extra, "LEF pins", f"{len(pins)} pins, {len(signals)} pinout signals and supplies"
          + (f", missing {' '.join(missing[:5])}" if missing else "")
          + (f", extra {' '.join(extra[:5])}" if extra else ""), failures)
    return 1 if failures else 0


def read_lines(folder):
    lines = []
    for path in sorted(glob.glob(os.path.join(folder, "*.log"))):
        for line in open(path, errors="replace"):
            if line.startswith("READBACK "):
                lines.append(line[9:].rstrip("\n").split("\t"))
    return lines


def summary(args):
    failures = []
    report = json.load(open(args.report))
    figures = report.get("figures", {})
    lines = read_lines(os.path.join(args.dir, "readback"))
    slack = {}
    annotation = {}
    netlist_ports = {}
    model = {}
    model_facts = {}
    layout_lines = []
    for words in lines:
        kind = words[0]
        if kind in ("setup", "hold"):
            label, mode, corner, value = words[1:5]
            slack[(kind, label, mode, corner)] = float(value)
        elif kind == "annotation":
            annotation[tuple(words[1:4])] = (int(words[5]), int(words[7]))
        elif kind in ("netlist_output", "netlist_input"):
            netlist_ports[(words[1], words[2], words[3])] = float(words[4])
        elif kind in ("model_output", "model_input"):
            model[(kind, words[1], words[2])] = float(words[3])
        elif kind in ("model_setup", "model_hold", "liberty"):
            model_facts[(kind, words[1])] = words[2:]
        elif kind in ("gds", "lef"):
            layout_lines.append("  ".join(words))

    out = [f"Hand-off read-back, run {args.run}", ""]
    out.append("Worst slack in OpenSTA from the hand-off netlist, SPEF and SDC (ns). The kit column reads the kit's")
    out.append("standard-cell Liberty, the sign-off column the copy that the sign-off timing reads.")
    out.append("")
    out.append(f"{'check':<8}{'mode':<9}{'corner':<8}{'kit':>10}{'sign-off':>10}{'report':>10}{'kit - report':>14}")
    differences = []
    for kind in ("setup", "hold"):
        for mode in MODES:
            for corner in READ_CORNERS:
                key = f"{kind}_slack_{mode}_{SIGNOFF_CORNERS[corner]}_ns"
                kit = slack.get((kind, "kit", mode, corner))
                signoff = slack.get((kind, "signoff", mode, corner))
                reference = figures.get(key)
                if kit is None or signoff is None or reference is None:
                    judge(False, f"{kind} {mode} {corner}", "a read-back run or the report figure is missing",
                          failures)
                    continue
                out.append(f"{kind:<8}{mode:<9}{corner:<8}{kit:>10.3f}{signoff:>10.3f}{reference:>10.3f}"
                           f"{kit - reference:>+14.3f}")
                differences.append(kit - reference)
                judge(abs(signoff - reference) <= SLACK_TOLERANCE_NS, f"{kind} {mode} {corner}",
                      f"{signoff:.3f} ns with the sign-off Liberty, {reference:.3f} ns in the report", failures)
    worst_setup = min((value for (kind, label, mode, corner), value in slack.items()
                       if kind == "setup" and label == "kit"), default=None)
    worst_hold = min((value for (kind, label, mode, corner), value in slack.items()
                      if kind == "hold" and label == "kit"), default=None)
    out.append("")
    if worst_setup is not None and worst_hold is not None:
        out.append(f"Worst with the kit Liberty: setup {worst_setup:.3f} ns, hold {worst_hold:.3f} ns. Sign-off "
                   f"report: setup {figures.get('setup_slack_ns', float('nan')):.3f} ns, "
                   f"hold {figures.get('hold_slack_ns', float('nan')):.3f} ns.")
    if differences and not failures:
        out.append("With the sign-off's Liberty the read-back equals the report at every mode and corner, so the")
        out.append("views carry the signed-off timing. The kit column differs only by its standard-cell Liberty,")
        out.append(f"a newer revision than the sign-off's copy, which moves the slacks by "
                   f"{min(differences):+.3f} to {max(differences):+.3f} ns.")

    # Parasitics
    out.append("")
    for (label, mode, corner), (loaded, ports) in sorted(annotation.items()):
        judge(loaded == 0, f"parasitics {label} {mode} {corner}",
              f"{loaded} loaded nets without parasitics, {ports} port nets (pad to bond pad, no wire)", failures)
    out.append(f"Parasitics: every loaded net annotated in {sum(1 for value in annotation.values() if value[0] == 0)}"
               f" of {len(annotation)} runs; the input port nets join the bond pad to the pad cell without a wire.")

    # Timing model
    out.append("")
    out.append("Chip Liberty on a one-instance card top, functional constraints (ns):")
    out.append(f"{'port':<14}{'corner':<8}{'model':>10}{'netlist':>10}")
    for corner in CORNERS:
        entry = model_facts.get(("liberty", corner))
        if entry is None:
            judge(False, f"Liberty {corner}", "the model was not read", failures)
            continue
        out.append(f"{corner} model: {entry[1]} pins, {entry[3]} timing arcs")
        for (kind, model_corner, port), value in sorted(model.items()):
            if model_corner != corner or kind not in ("model_output", "model_input"):
                continue
            netlist = netlist_ports.get(("kit", corner, port))
            text = f"{netlist:>10.3f}" if netlist is not None else f"{'':>10}"
            out.append(f"{port:<14}{corner:<8}{value:>10.3f}{text}")
            if netlist is not None and kind == "model_output":
                judge(abs(value - netlist) <= MODEL_TOLERANCE_NS, f"model {port} {corner}",
                      f"{value:.3f} ns against {netlist:.3f} ns from the netlist", failures)
    gaps = [value - netlist_ports[("kit", corner, port)] for (kind, corner, port), value in model.items()
            if kind == "model_input" and ("kit", corner, port) in netlist_ports]
    out.append("The netlist is read back at the slow and fast corners only. Output arcs agree with it. The")
    out.append("model's input setup and hold constraints are single values without the 5% on-chip variation")
    if gaps:
        out.append(f"derates, so the model reads the input slacks {min(gaps):.3f} to {max(gaps):.3f} ns better than "
                   "the netlist. A card-level")
        out.append("analysis with the model must keep that margin.")

    # Layout
    out.append("")
    out.append("KLayout:")
    out.extend(f"  {line}" for line in layout_lines)
    out.append("")
    out.append("Failed: " + (", ".join(failures) if failures else "nothing"))
    with open(os.path.join(args.dir, "readback.txt"), "w") as handle:
        handle.write("\n".join(out) + "\n")
    print("\n".join(out))
    print(f"handoff: wrote {os.path.join(args.dir, 'readback.txt')}")
    return 1 if failures else 0


DESCRIPTIONS = [
    ("{design}.gds", "GDS of the filled chip with pad ring and seal ring, as the sign-off DRC and LVS read it"),
    ("{design}.lef", "LEF abstract: outline, pad pins, obstructions"),
    ("{design}.v", "routed scan-inserted netlist, physical cells left out"),
    ("{design}_slow.lib", "Liberty timing model, slow corner (1.08 V, 125 C), pads in the arcs"),
    ("{design}_typ.lib", "Liberty timing model, typical corner (1.2 V, 25 C), pads in the arcs"),
    ("{design}_fast.lib", "Liberty timing model, fast corner (1.32 V, -40 C), pads in the arcs"),
    ("{design}_slow.spef", "parasitics of the sign-off extraction, slow corner (capacitance +12%)"),
    ("{design}_typ.spef", "parasitics of the sign-off extraction, typical corner"),
    ("{design}_fast.spef", "parasitics of the sign-off extraction, fast corner (capacitance -12%)"),
    ("func.sdc", "functional constraints as signed off"),
    ("shift.sdc", "scan shift constraints as signed off"),
    ("capture.sdc", "scan capture constraints as signed off"),
    ("common.sdc", "board drivers, loads and derates, read by the three mode files"),
    ("pinout.csv", "80 pads: edge, order, pad cell, supply, test-mode use"),
    ("ir/workload_ir.txt", "power by group and static drop of both workloads"),
    ("ir/ir_vdd.png", "VDD drop map of the heavier workload"),
    ("ir/ir_vss.png", "VSS drop map of the heavier workload"),
    ("readback.txt", "read-back of every view in its consumer, against the sign-off report"),
]


def last_commit(path):
    """The commit that last changed PATH, if the work tree still holds it."""
    committed = git("show", f"HEAD:{path}")
    if hashlib.sha256(committed).hexdigest() != sha256(path):
        return "uncommitted"
    return git("log", "-1", "--format=%h", "--", path).decode().strip()


def listing(args):
    origins = json.load(open(os.path.join(args.dir, "readback", "origins.json")))
    rows = []
    missing = []
    for pattern, what in DESCRIPTIONS:
        name = pattern.format(design=args.design)
        path = os.path.join(args.dir, name)
        if not os.path.exists(path):
            missing.append(name)
            continue
        origin = origins.get(name)
        if name.endswith(".sdc"):
            path_in_tree = f"constraints/{name}"
            commit = last_commit(path_in_tree) if origin == "work tree" else \
                git("log", "-1", "--format=%h", origin, "--", path_in_tree).decode().strip()
        elif name == "pinout.csv":
            commit = last_commit(args.pinout)
        else:
            commit = args.commit
        rows.append((name, args.run, commit, sha256(path)[:12], what))
    lines = [
        f"Zapala-SRP hand-off of run {args.run} (commit {args.commit}), written by make handoff at {head_commit()}.",
        "Views built from the database come from the run's commit, constraints and pinout from the commit that",
        "last changed them.",
        "",
        f"{'file':<22}{'run':<6}{'commit':<13}{'sha256':<14}what it is",
    ]
    lines.extend(f"{name:<22}{run:<6}{commit:<13}{digest:<14}{what}" for name, run, commit, digest, what in rows)
    if missing:
        lines.append("")
        lines.append("Missing: " + ", ".join(missing))
    with open(os.path.join(args.dir, "LISTING.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"handoff: wrote {os.path.join(args.dir, 'LISTING.txt')} ({len(rows)} files"
          + (f", {len(missing)} missing" if missing else "") + ")")
    return 1 if missing else 0


def bad_case(args):
    """Copy of the hand-off views with one fault planted."""
    os.makedirs(args.out, exist_ok=True)
    for path in glob.glob(os.path.join(args.dir, "*")):
        if os.path.isfile(path):
            target = os.path.join(args.out, os.path.basename(path))
            if os.path.lexists(target):
                os.remove(target)
            os.symlink(os.path.abspath(path), target)
    if args.case == "lef":
        name = f"{args.design}.lef"
        os.remove(os.path.join(args.out, name))
        text = open(os.path.join(args.dir, name)).read()
        text = re.sub(r"SIZE (\S+) BY (\S+) ;", lambda match: f"SIZE {float(match.group(1)) - 10:.2f} BY "
                      f"{match.group(2)} ;", text, count=1)
        open(os.path.join(args.out, name), "w").write(text)
        print(f"handoff: {args.out}/{name} is 10 um narrower than the GDS")
    else:
        name = f"{args.design}_{args.corner}.spef"
        os.remove(os.path.join(args.out, name))
        dropped = None
        with open(os.path.join(args.dir, name)) as source, open(os.path.join(args.out, name), "w") as target:
            skipping = False
            for line in source:
                if line.startswith("*D_NET"):
                    skipping = dropped is None and float(line.split()[2]) > 0.01
                    if skipping:
                        dropped = line.split()[1]
                elif skipping and line.startswith("*END"):
                    skipping = False
                    continue
                if not skipping:
                    target.write(line)
        print(f"handoff: {args.out}/{name} lacks the parasitics of net {dropped}")
    return 0


def libraries(args):
    """Liberty files of one corner, from the block settings."""
    text = open(args.setup).read()
    suffix = dict(re.findall(r"^set corner_suffix\((\w+,\w+)\) (\S+)", text, re.M))
    masters = re.search(r"^set sram_masters \{([^}]*)\}", text, re.M).group(1).split()
    kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
    stdcell = f"sg13g2_stdcell_{suffix[args.corner + ',stdcell']}.lib"
    if args.set == "signoff":
        files = [os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2", "lib", stdcell)]
    else:
        files = [os.path.join(kit, "sg13g2_stdcell", "lib", stdcell)]
    files.append(os.path.join(kit, "sg13g2_io", "lib", f"sg13g2_io_{suffix[args.corner + ',io']}.lib"))
    for master in masters:
        files.append(os.path.join(kit, "sg13g2_sram", "lib", f"{master}_{suffix[args.corner + ',sram']}.lib"))
    print(" ".join(files))
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", default="build/handoff")
    parser.add_argument("--design", default="zapala_srp")
    parser.add_argument("--run", default="")
    parser.add_argument("--commit", default="")
    parser.add_argument("--report", default="build/signoff/full/report.json")
    parser.add_argument("--database", default="build/zapala_srp/6_final.odb")
    parser.add_argument("--pinout", default="doc/pinout.csv")
    commands = parser.add_subparsers(dest="command", required=True)
    step = commands.add_parser("collect")
    step.add_argument("--gds", default="build/zapala_srp/6_final.gds")
    step.add_argument("--parasitics", default="build/signoff/full/parasitics")
    step.add_argument("--chains", default="build/zapala_srp/scan_chains.json")
    commands.add_parser("layout")
    commands.add_parser("summary")
    commands.add_parser("listing")
    commands.add_parser("run")
    step = commands.add_parser("bad")
    step.add_argument("--case", choices=("lef", "spef"), required=True)
    step.add_argument("--out", required=True)
    step.add_argument("--corner", default="slow")
    step = commands.add_parser("libraries")
    step.add_argument("--corner", choices=CORNERS, required=True)
    step.add_argument("--set", choices=("kit", "signoff"), default="kit")
    step.add_argument("--setup", default="flow/zapala_srp/setup.tcl")
    args = parser.parse_args()

    # Name the run of record unless it is given
    if args.command in ("collect", "summary", "listing", "run") and not (args.run and args.commit):
        run, commit = run_of_record("runs/runs.rst")
        args.run = args.run or run or "unnamed"
        args.commit = args.commit or commit or "unknown"
    if args.command == "run":
        print(f"{args.run} {args.commit}")
        return 0
    return {"collect": collect, "layout": layout, "summary": summary, "listing": listing, "bad": bad_case,
            "libraries": libraries}[args.command](args)


if __name__ == "__main__":
    sys.exit(main())
