# Release 1.1 ECO detailed route

import os
import re
import shutil
import sys
import time

import odb
from openroad import Design, Tech

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco_wires import def_patches, wire_items  # noqa: E402
import eco_maze  # noqa: E402

ROUNDS = 8
END_ITERATIONS = 8


def say(text):
    print(f"release_eco_route: {text}", flush=True)


# A wire box as the detailed router is given it on a special net
# Handed over at full length, every held wire behaved in the router as if
# it stood 0.1 um (half the wire width) beyond each end: its markers beside
# held wires lay on that extra length, its checker on the regular wires
# found no violation there, and release 1.0's own nets, routed again alone
# beside their held neighbours, met 7 violations. The router evidently
# reads a special box as a path along its longer side and extends the ends
# by half the width. Each box is therefore handed over shortened by half
# its width at both ends of its longer side (a square box as it is); the
# same nets then routed with 1 violation, a real one.
def held_box(box):
    x0, y0, x1, y1 = box
    dx, dy = x1 - x0, y1 - y0
    if dx > dy:
        return (x0 + dy // 2, y0, x1 - dy // 2, y1)
    if dy > dx:
        return (x0, y0 + dx // 2, x1, y1 - dx // 2)
    return box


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
            box = held_box((item.xMin(), item.yMin(), item.xMax(), item.yMax()))
            odb.dbSBox.create(swire, item.getTechLayer(), *box, "NONE")
    for layer, box in patches.get(net.getName(), []):
        odb.dbSBox.create(swire, layer, *held_box(box), "NONE")
    odb.dbWire.destroy(wire)
    net.setSpecial()


# The router's patches from the DEF, on the scratch database's layers
# Without them a held wire breaks the minimum area rule.
def read_patches(path, layers):
    return {name: [(layers[layer], box) for layer, box in items] for name, items in def_patches(path).items()}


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


MARKER = re.compile(r"violation type: .*\n\s*srcs: .*\n\s*bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\).*\n")


def marker_boxes(report):
    with open(report) as handle:
        return [tuple(float(v) for v in m.groups()) for m in MARKER.finditer(handle.read())]


def wire_box(net):
    xs, ys = [], []
    for item in wire_items(net.getWire()):
        if item.isVia():
            x, y = item.getViaXY()
            xs.append(x)
            ys.append(y)
        else:
            xs += [item.xMin(), item.xMax()]
            ys += [item.yMin(), item.yMax()]
    return (min(xs) / 1000, min(ys) / 1000, max(xs) / 1000, max(ys) / 1000) if xs else None


def open_design(block, out_dir, name):
    scratch_def = os.path.join(out_dir, name)
    odb.write_def(block, scratch_def)
    tech = Tech()
    design = Design(tech)
    design.evalTclString(f"source {os.path.join(os.environ['DESIGN_DIR'], 'setup.tcl')}")
    tech.readLef(design.evalTclString("set tech_lef"))
    for lef in design.evalTclString("set lef_files").split():
        tech.readLef(lef)
    design.readDef(scratch_def)
    return design, tech, scratch_def


# Check boxes of the block with the router's checker, wires as they are
# Every net keeps its regular wire here, as in the finished layout, and the
# markers of all boxes go into one report in the router's format.
def check_layout(block, out_dir, boxes, report):
    design, tech, scratch_def = open_design(block, out_dir, "release_eco_check.def")
    threads = os.environ.get("THREAD_COUNT", "")
    if threads:
        design.evalTclString(f"set_thread_count {threads}")
    design.evalTclString(f"source {os.path.join(os.path.dirname(os.path.abspath(__file__)), 'common.tcl')}")
    design.evalTclString("set_signal_layers")
    markers = []
    part = report + ".part"
    for x0, y0, x1, y1 in boxes:
        if os.path.exists(part):
            os.remove(part)
        box = " ".join(str(int(v * 1000)) for v in (x0 - 3, y0 - 3, x1 + 3, y1 + 3))
        design.evalTclString(f"drt::check_drc -output_file {part} -box {{{box}}}")
        if not os.path.exists(part):
            sys.exit(f"release_eco_route: the router's checker wrote no report for the box {box}")
        with open(part) as handle:
            for match in re.finditer(r"violation type: .*\n(?:\s+.*\n)*?\s*bbox = .*\n", handle.read()):
                if match.group(0) not in markers:
                    markers.append(match.group(0))
    os.remove(part)
    os.remove(scratch_def)
    with open(report, "w") as handle:
        handle.write("".join(markers))
    return marker_nets(report)


# Route the open nets of the block with every other wire held
def route_open_nets(block, out_dir, report):
    design, tech, scratch_def = open_design(block, out_dir, "release_eco_route.def")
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
    maze_tried = set()
    maze_routed = 0
    markers = 0
    for round_number in range(1, ROUNDS + 1):
        this_round = route_open_nets(block, out_dir, report)
        routed.update(this_round)
        shutil.copyfile(report, report.replace(".rpt", f"_round{round_number}.rpt"))
        markers, names = marker_nets(report)
        say(f"round {round_number}: {markers} router violations")
        # Route the open nets in the violations on the track grid first
        # Only where that and the checker on the regular wires fail are
        # held wires freed; a net is given to the maze route once.
        maze_nets = sorted(n for n in names if n in this_round and n not in maze_tried)
        if markers and maze_nets:
            maze_tried.update(maze_nets)
            boxes = marker_boxes(report)
            if len(boxes) != markers:
                sys.exit(f"release_eco_route: read {len(boxes)} boxes of {markers} violations in {report}")
            outcome = eco_maze.route_nets(block, maze_nets, os.path.join(out_dir, "release_eco_maze.def"))
            for name in maze_nets:
                say(f"round {round_number}: maze route of {name}: {outcome[name] or 'routed'}")
                box = wire_box(block.findNet(name))
                if box is not None:
                    boxes.append(box)
            unwired = [n for n in maze_nets if outcome[n] is not None]
            maze_routed += len(maze_nets) - len(unwired)
            markers, names = check_layout(block, out_dir, boxes, report)
            names.update(unwired)
            markers += len(unwired)
            shutil.copyfile(report, report.replace(".rpt", f"_round{round_number}_maze.rpt"))
            say(f"round {round_number}: {markers} violations and unrouted nets after the maze route, "
                "by the router's checker on the regular wires")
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
    earlier_maze = 0
    if os.path.exists(summary):
        with open(summary) as handle:
            for line in handle:
                if line.startswith("held nets released to the router"):
                    earlier = int(line.split()[-1])
                elif line.startswith("open nets routed by the maze route"):
                    earlier_maze = int(line.split()[-1])
    with open(summary, "w") as handle:
        handle.write(f"router violations {markers}\n")
        handle.write(f"held nets released to the router {earlier + len(released)}\n")
        handle.write(f"open nets routed by the maze route {earlier_maze + maze_routed}\n")
    odb.write_db(database, target)
    say(f"{markers} router violations, {len(released)} held nets released, done in {time.time() - start:.0f} s")


if __name__ == "__main__":
    main()
