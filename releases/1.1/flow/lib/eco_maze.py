# Release 1.1 ECO: track-grid maze route of a few open nets
#
# The detailed router can leave an open net in a violation with a held
# wire where a clean path exists, most often at a small cell pin whose
# clean access point lies off the track grid. Freeing the held wire would
# reroute a net that the ECO did not change, so the route stage first
# routes such an open net here, with every other shape fixed: the held
# wires and their patches, the special nets, the cell pins and the cell
# obstructions. The route runs on the tracks of Metal2 to Metal5 in the
# preferred direction, with wrong-way steps at a higher cost, and reaches
# each pin by a Via1 inside the pin's Metal1 shape, on the grid or at an
# enclosure-limited point off it with a short Metal2 stub.
#
# Every shape is kept from other nets' shapes by the spacing tables of the
# kit's technology LEF (Metal1 0.18 um, 0.22 um beside a shape 0.30 um
# wide over a run of 1 um; Metal2 to Metal5 0.21 um, 0.24 um beside a
# shape 0.39 um wide over a run of 1 um; cuts 0.22 um), and each piece of
# metal gets the minimum area (0.144 um2). The stage then checks the
# result with the detailed router's own checker on the regular wires;
# nothing here is taken as clean without that check.

import heapq
import os

import odb

from eco_wires import def_patches, wire_items

ROUTING = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
CUTS = ["Via1", "Via2", "Via3", "Via4"]
DIRECTION = {"Metal2": "V", "Metal3": "H", "Metal4": "V", "Metal5": "H"}
WIDTH = {"Metal1": 160, "Metal2": 200, "Metal3": 200, "Metal4": 200, "Metal5": 200}
SPACING = {"Metal1": 180, "Metal2": 210, "Metal3": 210, "Metal4": 210, "Metal5": 210}
WIDE = {"Metal1": 300, "Metal2": 390, "Metal3": 390, "Metal4": 390, "Metal5": 390}
WIDE_SPACING = {"Metal1": 220, "Metal2": 240, "Metal3": 240, "Metal4": 240, "Metal5": 240}
WIDE_RUN = 1000
MIN_AREA = {"Metal2": 144000, "Metal3": 144000, "Metal4": 144000, "Metal5": 144000}
CUT_SPACING = 220
HALF = 100
UP_VIAS = {1: "Via2_YX", 2: "Via3_XY", 3: "Via4_YX"}
PIN_VIAS = ["Via1_YY", "Via1_XY"]
VIA_COST = 1500
WRONG_WAY = 4
SEARCH_MARGIN = 10000
REGION_MARGIN = 20000
MAX_EXPANSIONS = 3000000
BUCKET = 2000

class MazeError(Exception):
    pass


def distance(a, b):
    if a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]:
        return -1
    dx = max(a[0] - b[2], b[0] - a[2], 0)
    dy = max(a[1] - b[3], b[1] - a[3], 0)
    return (dx * dx + dy * dy) ** 0.5


def run_length(a, b):
    return max(min(a[2], b[2]) - max(a[0], b[0]), min(a[3], b[3]) - max(a[1], b[1]))


def seg_rect(seg):
    _, x0, y0, x1, y1 = seg
    return (min(x0, x1) - HALF, min(y0, y1) - HALF, max(x0, x1) + HALF, max(y0, y1) + HALF)


def components(rects):
    groups = []
    for rect in rects:
        joined = [g for g in groups if any(distance(rect, r) <= 0 for r in g)]
        merged = [rect]
        for group in joined:
            merged += group
            groups.remove(group)
        groups.append(merged)
    return groups


def union_area(rects):
    xs = sorted({v for r in rects for v in (r[0], r[2])})
    ys = sorted({v for r in rects for v in (r[1], r[3])})
    area = 0
    for x0, x1 in zip(xs, xs[1:]):
        for y0, y1 in zip(ys, ys[1:]):
            if any(r[0] <= x0 and x1 <= r[2] and r[1] <= y0 and y1 <= r[3] for r in rects):
                area += (x1 - x0) * (y1 - y0)
    return area


def via_boxes(via, x, y):
    for box in via.getBoxes():
        yield box.getTechLayer().getName(), (x + box.xMin(), y + box.yMin(), x + box.xMax(), y + box.yMax())


# Shapes of the instances' masters in the block
def placed(box, inst):
    bbox = inst.getBBox()
    master = inst.getMaster()
    ox, oy, w, h = bbox.xMin(), bbox.yMin(), master.getWidth(), master.getHeight()
    x0, y0, x1, y1 = box.xMin(), box.yMin(), box.xMax(), box.yMax()
    orient = inst.getOrient()
    if orient == "R0":
        return (ox + x0, oy + y0, ox + x1, oy + y1)
    if orient == "MX":
        return (ox + x0, oy + h - y1, ox + x1, oy + h - y0)
    if orient == "MY":
        return (ox + w - x1, oy + y0, ox + w - x0, oy + y1)
    if orient == "R180":
        return (ox + w - x1, oy + h - y1, ox + w - x0, oy + h - y0)
    raise MazeError(f"eco_maze: orientation {orient} of {inst.getName()} is not handled")


class Index:
    def __init__(self, region):
        self.region = region
        self.cells = {}

    def add(self, layer, rect, owner):
        r = self.region
        if rect[2] < r[0] or rect[0] > r[2] or rect[3] < r[1] or rect[1] > r[3]:
            return
        entry = (rect, owner, min(rect[2] - rect[0], rect[3] - rect[1]))
        for bx in range(rect[0] // BUCKET, rect[2] // BUCKET + 1):
            for by in range(rect[1] // BUCKET, rect[3] // BUCKET + 1):
                self.cells.setdefault((layer, bx, by), []).append(entry)

    def near(self, layer, rect, margin):
        seen = set()
        for bx in range((rect[0] - margin) // BUCKET, (rect[2] + margin) // BUCKET + 1):
            for by in range((rect[1] - margin) // BUCKET, (rect[3] + margin) // BUCKET + 1):
                for entry in self.cells.get((layer, bx, by), ()):
                    if id(entry) not in seen:
                        seen.add(id(entry))
                        yield entry


class Router:
    def __init__(self, block, names, scratch_def):
        self.block = block
        tech = block.getDataBase().getTech()
        self.layers = {layer.getName(): layer for layer in tech.getLayers()}
        self.vias = {via.getName(): via for via in tech.getVias()}
        self.check_technology(block)
        xs, ys = [], []
        for name in names:
            for iterm in block.findNet(name).getITerms():
                box = iterm.getBBox()
                xs += [box.xMin(), box.xMax()]
                ys += [box.yMin(), box.yMax()]
        self.region = (min(xs) - REGION_MARGIN, min(ys) - REGION_MARGIN,
                       max(xs) + REGION_MARGIN, max(ys) + REGION_MARGIN)
        self.index = Index(self.region)
        patches = self.read_patches(scratch_def)
        for net in block.getNets():
            for layer, rect in self.net_shapes(net, patches):
                self.index.add(layer, rect, net.getName())
        self.pin_shapes = {}
        r = self.region
        for inst in block.getInsts():
            box = inst.getBBox()
            if box.xMax() < r[0] or box.xMin() > r[2] or box.yMax() < r[1] or box.yMin() > r[3]:
                continue
            for iterm in inst.getITerms():
                net = iterm.getNet()
                key = (inst.getName(), iterm.getMTerm().getName())
                owner = net.getName() if net is not None else "/".join(key)
                for mpin in iterm.getMTerm().getMPins():
                    for geometry in mpin.getGeometry():
                        layer = geometry.getTechLayer()
                        if layer is None:
                            continue
                        rect = placed(geometry, inst)
                        self.index.add(layer.getName(), rect, owner)
                        self.pin_shapes.setdefault(key, []).append((layer.getName(), rect))
            for obstruction in inst.getMaster().getObstructions():
                layer = obstruction.getTechLayer()
                if layer is not None:
                    self.index.add(layer.getName(), placed(obstruction, inst), inst.getName() + "/OBS")
        self.cache = {}
        self.box = None

    # The rules above are the kit's; stop if the technology disagrees
    def check_technology(self, block):
        for name in ROUTING:
            layer = self.layers[name]
            if layer.getWidth() != WIDTH[name] or layer.getSpacing() != SPACING[name]:
                raise MazeError(f"eco_maze: {name} width {layer.getWidth()} and spacing {layer.getSpacing()} "
                                "differ from the rules of this route")
        grids = {}
        for grid in block.getTrackGrids():
            name = grid.getTechLayer().getName()
            if name in ROUTING:
                grids[name] = (grid.getGridPatternX(0), grid.getGridPatternY(0))
        steps = {(x[0] % x[2], x[2], y[0] % y[2], y[2]) for x, y in grids.values()}
        if len(grids) != len(ROUTING) or len(steps) != 1:
            raise MazeError(f"eco_maze: the routing layers do not share one track grid: {grids}")
        x_offset, self.x_pitch, y_offset, self.y_pitch = steps.pop()
        if x_offset or y_offset:
            raise MazeError("eco_maze: the track grid is not on multiples of its pitch")

    def read_patches(self, scratch_def):
        odb.write_def(self.block, scratch_def)
        patches = def_patches(scratch_def)
        os.remove(scratch_def)
        return patches

    def net_shapes(self, net, patches):
        for item in wire_items(net.getWire()):
            if item.isVia():
                x, y = item.getViaXY()
                yield from via_boxes(item.getTechVia() or item.getVia(), x, y)
            else:
                yield item.getTechLayer().getName(), (item.xMin(), item.yMin(), item.xMax(), item.yMax())
        yield from patches.get(net.getName(), [])
        for swire in net.getSWires():
            for sbox in swire.getWires():
                if sbox.isVia():
                    x, y = sbox.getViaXY()
                    yield from via_boxes(sbox.getTechVia() or sbox.getBlockVia(), x, y)
                else:
                    yield sbox.getTechLayer().getName(), (sbox.xMin(), sbox.yMin(), sbox.xMax(), sbox.yMax())

    # A shape of the net against every other owner's shapes
    def legal(self, layer, rect, owner):
        if layer in CUTS:
            for other, other_owner, _ in self.index.near(layer, rect, CUT_SPACING):
                if other == rect and other_owner == owner:
                    continue
                if distance(rect, other) < CUT_SPACING:
                    return False
            return True
        own_width = min(rect[2] - rect[0], rect[3] - rect[1])
        for other, other_owner, width in self.index.near(layer, rect, WIDE_SPACING[layer]):
            if other_owner == owner:
                continue
            need = SPACING[layer]
            if max(width, own_width) >= WIDE[layer] and run_length(rect, other) >= WIDE_RUN:
                need = WIDE_SPACING[layer]
            if distance(rect, other) < need:
                return False
        return True

    def point(self, ix, iy):
        return ix * self.x_pitch, iy * self.y_pitch

    def node_legal(self, li, ix, iy, owner):
        key = ("n", li, ix, iy, owner)
        if key not in self.cache:
            x, y = self.point(ix, iy)
            self.cache[key] = self.legal(ROUTING[li], (x - HALF, y - HALF, x + HALF, y + HALF), owner)
        return self.cache[key]

    def edge_legal(self, li, a, b, owner):
        key = ("e", li, a, b, owner)
        if key not in self.cache:
            (ax, ay), (bx, by) = self.point(*a), self.point(*b)
            rect = (min(ax, bx) - HALF, min(ay, by) - HALF, max(ax, bx) + HALF, max(ay, by) + HALF)
            self.cache[key] = self.legal(ROUTING[li], rect, owner)
        return self.cache[key]

    def up_legal(self, li, ix, iy, owner):
        key = ("v", li, ix, iy, owner)
        if key not in self.cache:
            x, y = self.point(ix, iy)
            self.cache[key] = all(self.legal(layer, rect, owner)
                                  for layer, rect in via_boxes(self.vias[UP_VIAS[li]], x, y))
        return self.cache[key]

    # Via1 places inside a pin's Metal1 shapes
    # On the grid, at the shape's middle, and where either pad just fits
    # inside; an off-grid one joins a grid node by a Metal2 stub.
    def access_points(self, key, owner):
        shapes = [rect for layer, rect in self.pin_shapes.get(key, []) if layer == "Metal1"]
        points = set()
        for rect in shapes:
            xs = {ix * self.x_pitch for ix in range(-(-rect[0] // self.x_pitch), rect[2] // self.x_pitch + 1)}
            ys = {iy * self.y_pitch for iy in range(-(-rect[1] // self.y_pitch), rect[3] // self.y_pitch + 1)}
            xs.add((rect[0] + rect[2]) // 2 // 5 * 5)
            ys.add((rect[1] + rect[3]) // 2 // 5 * 5)
            for half in (105, 145):
                xs |= {-(-(rect[0] + half) // 5) * 5, (rect[2] - half) // 5 * 5}
                ys |= {-(-(rect[1] + half) // 5) * 5, (rect[3] - half) // 5 * 5}
            for x in sorted(xs):
                for y in sorted(ys):
                    for via_name in PIN_VIAS:
                        boxes = dict(via_boxes(self.vias[via_name], x, y))
                        pad = boxes["Metal1"]
                        if not any(s[0] <= pad[0] and s[1] <= pad[1] and pad[2] <= s[2] and pad[3] <= s[3]
                                   for s in shapes):
                            continue
                        if not all(self.legal(layer, rect, owner) for layer, rect in boxes.items()):
                            continue
                        for gx in sorted({x // self.x_pitch, -(-x // self.x_pitch)}):
                            for gy in sorted({y // self.y_pitch, -(-y // self.y_pitch)}):
                                gxn, gyn = self.point(gx, gy)
                                stub = []
                                if x != gxn:
                                    stub.append((1, x, y, gxn, y))
                                if y != gyn:
                                    stub.append((1, gxn, y, gxn, gyn))
                                if all(self.legal("Metal2", seg_rect(seg), owner) for seg in stub):
                                    points.add((gx, gy, via_name, x, y, tuple(stub)))
                        break
        return sorted(points, key=lambda p: (len(p[5]), p))

    def inside(self, ix, iy):
        r = self.box
        return r[0] <= ix <= r[2] and r[1] <= iy <= r[3]

    def neighbours(self, node, owner):
        li, ix, iy = node
        layer = ROUTING[li]
        for dx, dy in ((0, 1), (0, -1), (1, 0), (-1, 0)):
            jx, jy = ix + dx, iy + dy
            if not self.inside(jx, jy):
                continue
            if self.node_legal(li, jx, jy, owner) and self.edge_legal(li, (ix, iy), (jx, jy), owner):
                step = abs(dx) * self.x_pitch + abs(dy) * self.y_pitch
                wrong = (dx != 0) == (DIRECTION[layer] == "V")
                yield (li, jx, jy), step * (WRONG_WAY if wrong else 1)
        if li < 4 and self.node_legal(li + 1, ix, iy, owner) and self.up_legal(li, ix, iy, owner):
            yield (li + 1, ix, iy), VIA_COST
        if li > 1 and self.node_legal(li - 1, ix, iy, owner) and self.up_legal(li - 1, ix, iy, owner):
            yield (li - 1, ix, iy), VIA_COST

    # A* from the tree to the nearest access point of the pins left
    def search(self, sources, targets, owner):
        goal = {(1, t[0], t[1]) for t in targets}
        ends = [self.point(t[0], t[1]) for t in targets]
        points = [(n[1], n[2]) for n in sources] + [(t[0], t[1]) for t in targets]
        self.box = (min(p[0] for p in points) - SEARCH_MARGIN // self.x_pitch,
                    min(p[1] for p in points) - SEARCH_MARGIN // self.y_pitch,
                    max(p[0] for p in points) + SEARCH_MARGIN // self.x_pitch,
                    max(p[1] for p in points) + SEARCH_MARGIN // self.y_pitch)

        def guess(node):
            x, y = self.point(node[1], node[2])
            return min(abs(x - a) + abs(y - b) for a, b in ends)

        best, parent, heap = {}, {}, []
        for node in sorted(sources):
            best[node] = 0
            parent[node] = None
            heapq.heappush(heap, (guess(node), 0, node))
        expanded = 0
        while heap:
            _, cost, node = heapq.heappop(heap)
            if cost > best.get(node, cost):
                continue
            if node in goal:
                path = []
                while node is not None:
                    path.append(node)
                    node = parent[node]
                return path[::-1]
            expanded += 1
            if expanded > MAX_EXPANSIONS:
                return None
            for other, step in self.neighbours(node, owner):
                total = cost + step
                if total < best.get(other, total + 1):
                    best[other] = total
                    parent[other] = node
                    heapq.heappush(heap, (total + guess(other), total, other))
        return None

    # Route one net from its pins; returns (shapes, None) or (None, reason)
    def route(self, net):
        owner = net.getName()
        if net.getBTerms():
            return None, "the net has a port"
        pins = []
        for iterm in sorted(net.getITerms(), key=lambda i: (i.getInst().getName(), i.getMTerm().getName())):
            key = (iterm.getInst().getName(), iterm.getMTerm().getName())
            points = [p for p in self.access_points(key, owner) if self.node_legal(1, p[0], p[1], owner)]
            if not points:
                return None, f"no access point on {'/'.join(key)}"
            pins.append(("/".join(key), points))
        first_name, first_points = pins[0]
        pending = pins[1:]
        tree = set()
        edges = []
        used = []
        while pending:
            sources = tree or {(1, p[0], p[1]) for p in first_points}
            targets = [p for _, points in pending for p in points]
            path = self.search(sources, targets, owner)
            if path is None:
                return None, f"no path to {', '.join(name for name, _ in pending)}"
            if not tree:
                used.append(next(p for p in first_points if (1, p[0], p[1]) == path[0]))
            edges += list(zip(path, path[1:]))
            tree.update(path)
            for index, (name, points) in enumerate(pending):
                hit = [p for p in points if (1, p[0], p[1]) == path[-1]]
                if hit:
                    used.append(hit[0])
                    pending.pop(index)
                    break
        result = self.shapes(edges, used)
        if not self.patch_area(result, owner):
            return None, "no room for a minimum-area patch"
        return result, None

    # Grid path to merged segments and vias, in database units
    def shapes(self, edges, used):
        vias = set()
        lines = {}
        for a, b in edges:
            if a[0] != b[0]:
                low = min(a[0], b[0])
                vias.add((UP_VIAS[low], low) + self.point(a[1], a[2]))
            elif a[1] == b[1]:
                lines.setdefault((a[0], "V", a[1]), []).append(tuple(sorted((a[2], b[2]))))
            else:
                lines.setdefault((a[0], "H", a[2]), []).append(tuple(sorted((a[1], b[1]))))
        segments = []
        for (li, direction, fixed), spans in sorted(lines.items()):
            spans.sort()
            current = list(spans[0])
            runs = []
            for lo, hi in spans[1:]:
                if lo <= current[1]:
                    current[1] = max(current[1], hi)
                else:
                    runs.append(tuple(current))
                    current = [lo, hi]
            runs.append(tuple(current))
            for lo, hi in runs:
                if direction == "V":
                    segments.append((li,) + self.point(fixed, lo) + self.point(fixed, hi))
                else:
                    segments.append((li,) + self.point(lo, fixed) + self.point(hi, fixed))
        for gx, gy, via_name, x, y, stub in used:
            vias.add((via_name, 0, x, y))
            segments += list(stub)
        return {"segments": segments, "vias": sorted(vias)}

    def layer_rects(self, result, li):
        layer = ROUTING[li]
        rects = [seg_rect(seg) for seg in result["segments"] if seg[0] == li]
        for via_name, _, x, y in result["vias"]:
            rects += [rect for name, rect in via_boxes(self.vias[via_name], x, y) if name == layer]
        return rects

    # Lengthen each piece below the minimum area along its layer
    def patch_area(self, result, owner):
        for li in (1, 2, 3, 4):
            layer = ROUTING[li]
            for group in components(self.layer_rects(result, li)):
                if union_area(group) >= MIN_AREA[layer]:
                    continue
                cx = (min(r[0] for r in group) + max(r[2] for r in group)) // 2
                cy = (min(r[1] for r in group) + max(r[3] for r in group)) // 2
                ix, iy = round(cx / self.x_pitch), round(cy / self.y_pitch)
                for lo, hi in ((-1, 1), (0, 2), (-2, 0), (-2, 2), (0, 3), (-3, 0)):
                    if DIRECTION[layer] == "V":
                        seg = (li,) + self.point(ix, iy + lo) + self.point(ix, iy + hi)
                    else:
                        seg = (li,) + self.point(ix + lo, iy) + self.point(ix + hi, iy)
                    rect = seg_rect(seg)
                    if self.legal(layer, rect, owner) and union_area(group + [rect]) >= MIN_AREA[layer]:
                        result["segments"].append(seg)
                        break
                else:
                    return False
        return True

    # Write the net's wire and count its shapes as fixed for the next net
    def commit(self, net, result):
        owner = net.getName()
        if net.getWire() is not None:
            odb.dbWire.destroy(net.getWire())
        wire = odb.dbWire.create(net)
        encoder = odb.dbWireEncoder()
        encoder.begin(wire)
        for li, x0, y0, x1, y1 in result["segments"]:
            encoder.newPath(self.layers[ROUTING[li]], "ROUTED")
            encoder.addPoint(x0, y0)
            encoder.addPoint(x1, y1)
        for via_name, low, x, y in result["vias"]:
            encoder.newPath(self.layers[ROUTING[low]], "ROUTED")
            encoder.addPoint(x, y)
            encoder.addTechVia(self.vias[via_name])
        encoder.end()
        for li in range(1, 5):
            for rect in self.layer_rects(result, li):
                self.index.add(ROUTING[li], rect, owner)
        for via_name, _, x, y in result["vias"]:
            for name, rect in via_boxes(self.vias[via_name], x, y):
                if name in CUTS or name == "Metal1":
                    self.index.add(name, rect, owner)
        self.cache = {}


# Route the named nets, in name order, after taking off their wires
# Returns each net's outcome: None when routed, else the reason.
def route_nets(block, names, scratch_def):
    names = sorted(names)
    for name in names:
        net = block.findNet(name)
        if net.getWire() is not None:
            odb.dbWire.destroy(net.getWire())
    router = Router(block, names, scratch_def)
    outcome = {}
    for name in names:
        net = block.findNet(name)
        result, reason = router.route(net)
        if result is not None:
            router.commit(net, result)
        outcome[name] = reason
    return outcome
