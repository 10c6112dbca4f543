# Release 1.1 ECO detailed route

import os
import re
import shutil
import sys
import time

import odb
from openroad import Design, Tech

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco_wires import wire_items  # noqa: E402

ROUNDS = 8
END_ITERATIONS = 8


def say(text):
    print(f"release_eco_route: {text}", flush=True)


# Turn a net's wire into fixed special boxes
# The detailed router rips up and reroutes regular wires around its
# violations, but never a special net's, so every wire that stays is held
# this way while the nets without a wire are routed.
def hold(net, patches):
    wire = net.getWire()
    swire = odb.dbSWire.create(net, "ROUTED")
    for item in wire_items(wire):
        if item.isVia():
            x, y = item.getViaXY()
            odb.dbSBox.create(swire, item.getTechVia() or item.getVia(), x, y, "NONE")
        else:
            odb.dbSBox.create(swire, item.getTechLayer(), item.xMin(), item.yMin(), item.xMax(), item.yMax(), "NONE")
    for layer, box in patches.get(net.getName(), []):
        odb.dbSBox.create(swire, layer, *box, "NONE")
    odb.dbWire.destroy(wire)
    net.setSpecial()


# Read the router's patches from the DEF
# A patch is a rectangle about a point of the wire that the path shapes
# leave out. Without it a held wire breaks the minimum area rule.
PATCH = re.compile(r"(?:ROUTED|NEW)\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)[^)]*\)\s+RECT\s+"
                   r"\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)")


def read_patches(path, layers):
    patches = {}
    with open(path) as handle:
        text = handle.read()
    start = text.index("\nNETS ")
    for statement in text[start:text.index("\nEND NETS", start)].split(";"):
        if "- " not in statement:
            continue
        name = statement.split("- ", 1)[1].split(None, 1)[0]
        for layer, x, y, x1, y1, x2, y2 in PATCH.findall(statement):
            x, y = int(x), int(y)
            patches.setdefault(name, []).append(
                (layers[layer], (x + int(x1), y + int(y1), x + int(x2), y + int(y2))))
    return patches


# Nets named in the router's violations
def marker_nets(report):
    names = set()
    count = 0
    with open(report) as handle:
        for line in handle:
            if line.startswith("violation type:"):
                count += 1
            elif line.strip().startswith("srcs:"):
                names.update(re.findall(r"net:(\S+)", line))
    return count, names


# Route the open nets of the block with every other wire held
def route_open_nets(block, out_dir, report):
    scratch_def = os.path.join(out_dir, "release_eco_route.def")
    odb.write_def(block, scratch_def)
    tech = Tech()
    design = Design(tech)
    design.evalTclString(f"source {os.path.join(os.environ['DESIGN_DIR'], 'setup.tcl')}")
    tech.readLef(design.evalTclString("set tech_lef"))
    for lef in design.evalTclString("set lef_files").split():
        tech.readLef(lef)
    design.readDef(scratch_def)
    scratch = design.getBlock()
    layers = {layer.getName(): layer for layer in tech.getTech().getLayers()}
    patches = read_patches(scratch_def, layers)

    # Hold the wired nets and give the open ones their guides
    held = 0
    open_nets = []
    for net in list(scratch.getNets()):
        if net.isSpecial() or net.getSigType() in ("POWER", "GROUND"):
            continue
        if net.getWire() is not None:
            hold(net, patches)
            held += 1
            continue
        if len(net.getITerms()) + len(net.getBTerms()) < 2:
            continue
        open_nets.append(net.getName())
        for guide in block.findNet(net.getName()).getGuides():
            via_layer = guide.getViaLayer()
            odb.dbGuide.create(net, layers[guide.getLayer().getName()],
                               layers[via_layer.getName()] if via_layer else None, guide.getBox(),
                               guide.isCongested())
    say(f"held {held} wired nets, routing {len(open_nets)} open nets")

    # Route with the technology's vias only
    # Both databases share those vias, so the new wires copy over as they are.
    # Violations against held wires stop falling after a few iterations, so
    # the round ends early and the next one frees the wires they name.
    threads = os.environ.get("THREAD_COUNT", "")
    if threads:
        design.evalTclString(f"set_thread_count {threads}")
    design.evalTclString(f"source {os.path.join(os.path.dirname(os.path.abspath(__file__)), 'common.tcl')}")
    design.evalTclString("set_signal_layers")
    design.evalTclString(f"detailed_route -output_drc {report} -verbose 1 -disable_via_gen -droute_end_iter {END_ITERATIONS}")

    # Copy the new wires into the block
    for name in open_nets:
        routed = scratch.findNet(name).getWire()
        if routed is None:
            sys.exit(f"release_eco_route: the router left {name} without a wire")
        net = block.findNet(name)
        if net.getWire() is not None:
            odb.dbWire.destroy(net.getWire())
        odb.dbWire.create(net).append(routed)
    os.remove(scratch_def)
    return set(open_nets)


def main():
    out_dir = os.environ["OUT_DIR"]
    report_dir = os.path.join(out_dir, "reports")
    source = os.path.join(out_dir, os.environ["ECO_INPUT"] + ".odb")
    target = os.path.join(out_dir, os.environ["ECO_OUTPUT"] + ".odb")
    report = os.path.join(report_dir, "release_eco_drc.rpt")
    if not os.path.exists(source):
        sys.exit(f"release_eco_route: {source} is missing")
    start = time.time()
    database = odb.dbDatabase.create()
    odb.read_db(database, source)
    block = database.getChip().getBlock()

    # Route, then free the held wires that the violations name
    # A held wire that blocks a new one can only move if it is routed
    # again, so each round takes the wires off the held nets in the
    # violations, and the ECO log counts them among the rerouted nets.
    released = set()
    routed = set()
    markers = 0
    for round_number in range(1, ROUNDS + 1):
        routed.update(route_open_nets(block, out_dir, report))
        shutil.copyfile(report, report.replace(".rpt", f"_round{round_number}.rpt"))
        markers, names = marker_nets(report)
        say(f"round {round_number}: {markers} router violations")
        if markers == 0 or round_number == ROUNDS:
            break
        named = sorted(n for n in names if block.findNet(n) is not None and block.findNet(n).getWire() is not None)
        for name in named:
            odb.dbWire.destroy(block.findNet(name).getWire())
        blocking = [n for n in named if n not in routed]
        released.update(blocking)
        say(f"round {round_number}: wires taken off {len(named)} nets in the violations, "
            f"{len(blocking)} of them held until now")
    # Count the released nets over every route session of the stage
    summary = os.path.join(report_dir, "eco_router.txt")
    earlier = 0
    if os.path.exists(summary):
        with open(summary) as handle:
            for line in handle:
                if line.startswith("held nets released to the router"):
                    earlier = int(line.split()[-1])
    with open(summary, "w") as handle:
        handle.write(f"router violations {markers}\n")
        handle.write(f"held nets released to the router {earlier + len(released)}\n")
    odb.write_db(database, target)
    say(f"{markers} router violations, {len(released)} held nets released, done in {time.time() - start:.0f} s")


if __name__ == "__main__":
    main()
