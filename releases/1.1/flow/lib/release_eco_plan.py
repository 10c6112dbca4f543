# Release 1.1 ECO plan

import argparse
import json
import os
import re
import sys
from collections import defaultdict, deque

import odb
from openroad import Design, Tech

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco_wires import wire_items  # noqa: E402

SEQUENTIAL = re.compile(r"^sg13g2_(s?df|dl[lh]|sdl)")
CLOCK_GATE = re.compile(r"^sg13g2_s?lgcp")
BUFFER = re.compile(r"^sg13g2_(buf_|dlygate)")
INVERTER = re.compile(r"^sg13g2_inv_")
TIE = re.compile(r"^sg13g2_tie(hi|lo)")
PHYSICAL = re.compile(r"^sg13g2_(fill|decap|antenna)")
MACRO = re.compile(r"^RM_IHPSG13")
PAD = re.compile(r"^sg13g2_(IOPad|Corner|Filler)")
MACRO_ENABLES = ("A_MEN", "A_WEN", "A_REN")


def log(text):
    print(f"eco_plan: {text}", flush=True)


def combinational(master):
    return not (SEQUENTIAL.match(master) or CLOCK_GATE.match(master) or MACRO.match(master)
                or PAD.match(master) or TIE.match(master) or PHYSICAL.match(master))


def db_name(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def plain_name(name):
    return name.replace("\\[", "[").replace("\\]", "]")


# Cell functions from Liberty
# Each output's function becomes a Python expression on integers whose
# bits are simulation vectors: "!" is "~", "*" is "&", "+" is "|".
class Library:
    CELL = re.compile(r"^\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)")
    PIN = re.compile(r"^\s*pin\s*\(\s*\"?([\w]+)\"?\s*\)")
    FUNCTION = re.compile(r"^\s*function\s*:\s*\"([^\"]*)\"")

    def __init__(self, path):
        self.functions = {}
        cell = pin = None
        with open(path) as handle:
            for line in handle:
                match = self.CELL.match(line)
                if match:
                    cell, pin = match.group(1), None
                    continue
                match = self.PIN.match(line)
                if match:
                    pin = match.group(1)
                    continue
                match = self.FUNCTION.match(line)
                if match and cell and pin:
                    self.functions.setdefault(cell, {})[pin] = self.compile(match.group(1))

    @staticmethod
    def compile(text):
        names = sorted(set(re.findall(r"[A-Za-z_]\w*", text)))
        code = re.sub(r"[A-Za-z_]\w*", lambda m: f"v[{m.group(0)!r}]", text)
        code = code.replace("!", "~").replace("*", "&").replace("+", "|")
        if code.strip() in ("0", "1"):
            code = "0" if code.strip() == "0" else "-1"
        return names, eval(f"lambda v: {code}")

    def function(self, master, pin):
        entry = self.functions.get(master, {}).get(pin)
        if entry is None or any(n in ("IQ", "IQN") for n in entry[0]):
            return None
        return entry


# Simulation vectors
# Every leaf (a register, macro, pad or clock gate output, or an undriven
# net) gets the same pseudo-random word in both netlists, drawn from its
# name. The word mixes vectors where a leaf is 1 with a probability of a
# half, of an eighth and of seven eighths, so that wide AND and OR terms
# are exercised too.
WIDTH = 1 << 14


def leaf_word(key):
    import hashlib
    import random
    generator = random.Random(hashlib.sha256(key.encode()).digest())
    quarter = WIDTH // 4
    half = generator.getrandbits(2 * quarter)
    low = generator.getrandbits(quarter) & generator.getrandbits(quarter) & generator.getrandbits(quarter)
    high = generator.getrandbits(quarter) | generator.getrandbits(quarter) | generator.getrandbits(quarter)
    return half | (low << (2 * quarter)) | (high << (3 * quarter))


MASK = (1 << WIDTH) - 1


# Free sites under held wires
def blocked_sites(block, touched, freed, margin_um=0.3):
    import bisect
    rows = sorted({row.getOrigin()[1]: row for row in block.getRows()}.items())
    row_ys = [y for y, _ in rows]
    height = rows[0][1].getSite().getHeight()
    width = rows[0][1].getSite().getWidth()
    spans = defaultdict(list)

    margin = round(margin_um * block.getDbUnitsPerMicron())

    def add(x_min, y_min, x_max, y_max):
        x_min, y_min, x_max, y_max = x_min - margin, y_min - margin, x_max + margin, y_max + margin
        index = max(bisect.bisect_right(row_ys, y_min) - 1, 0)
        while index < len(row_ys) and row_ys[index] <= y_max:
            if row_ys[index] + height > y_min:
                spans[row_ys[index]].append((x_min, x_max))
            index += 1

    for net in block.getNets():
        if net.isSpecial() or net.getSigType() in ("POWER", "GROUND") or net.getName() in touched:
            continue
        for item in wire_items(net.getWire()):
            if item.isVia():
                via = item.getTechVia() or item.getVia()
                if re.match(r"Via[12]", via.getName()):
                    box = via.getBBox()
                    x, y = item.getViaXY()
                    add(x + box.xMin(), y + box.yMin(), x + box.xMax(), y + box.yMax())
            elif item.getTechLayer().getName() in ("Metal1", "Metal2"):
                add(item.xMin(), item.yMin(), item.xMax(), item.yMax())
    merged = {}
    for y, row in spans.items():
        row.sort()
        union = [list(row[0])]
        for x_min, x_max in row[1:]:
            if x_min <= union[-1][1]:
                union[-1][1] = max(union[-1][1], x_max)
            else:
                union.append([x_min, x_max])
        merged[y] = ([span[0] for span in union], [span[1] for span in union])

    # Every site of a row that no kept cell covers is free: the fill
    # cells' and the dead gates' sites, and the gaps that the finish stage
    # leaves unfilled where it thins long runs of fill.
    occupied = defaultdict(list)
    for inst in block.getInsts():
        if re.match(r"^sg13g2_fill_", inst.getMaster().getName()) or inst.getName() in freed:
            continue
        box = inst.getBBox()
        occupied[box.yMin()].append((box.xMin(), box.xMax()))
    for spans_of_row in occupied.values():
        spans_of_row.sort()
    blocked = []
    for row in sorted(block.getRows(), key=lambda r: (r.getBBox().yMin(), r.getBBox().xMin())):
        box = row.getBBox()
        starts, ends = merged.get(box.yMin(), ([], []))
        kept = occupied.get(box.yMin(), [])
        kept_starts = [span[0] for span in kept]
        for x in range(box.xMin(), box.xMax(), width):
            index = bisect.bisect_right(kept_starts, x) - 1
            if index >= 0 and kept[index][1] > x:
                continue
            last = bisect.bisect_left(starts, x + width) - 1
            if last >= 0 and ends[last] > x:
                blocked.append((x, box.yMin(), row.getOrient()))
    return blocked


# Prove matches of patched bits and base nets with ABC
def prove_matches(candidates, patched, base, library, rewired_pins, test_root, stem, test_bits=None):
    import subprocess
    lines = []
    names = {}
    defined = set()
    inputs = []

    def signal(key):
        if key not in names:
            names[key] = f"s{len(names)}"
        return names[key]

    def table(entry, out, ins):
        arguments = entry[0]
        lines.append(".names " + " ".join(ins + [out]))
        for row in range(1 << len(arguments)):
            values = {pin: (row >> index) & 1 for index, pin in enumerate(arguments)}
            if entry[1](values) & 1:
                lines.append("".join(str(values[pin]) for pin in arguments) + " 1")

    # Base cones, with rewired inputs on test_mode
    def define_base(net):
        stack = [net]
        while stack:
            current = stack[-1]
            key = ("base", current.getName())
            if key in defined:
                stack.pop()
                continue
            iterm = base.driver.get(current.getName())
            entry = None if iterm is None else library.function(iterm.getInst().getMaster().getName(),
                                                                iterm.getMTerm().getName())
            if entry is None:
                inputs.append(signal(key))
                defined.add(key)
                stack.pop()
                continue
            inst = iterm.getInst()
            sources = [test_root if (inst.getName(), pin) in rewired_pins else inst.findITerm(pin).getNet()
                       for pin in entry[0]]
            missing = [n for n in sources if ("base", n.getName()) not in defined]
            if missing:
                stack.extend(missing)
                continue
            stack.pop()
            table(entry, signal(key), [signal(("base", n.getName())) for n in sources])
            defined.add(key)
        return signal(("base", net.getName()))

    # Patched cones, with leaves read from the base
    # With test_bits given, the cones read test_mode at 0.
    kind = "patched" if test_bits is None else "low"

    def define_patched(bit):
        stack = [bit]
        while stack:
            current = stack[-1]
            key = (kind, current)
            if key in defined:
                stack.pop()
                continue
            if test_bits is not None and current in test_bits:
                lines.append(f".names {signal(key)}")
                defined.add(key)
                stack.pop()
                continue
            if isinstance(current, str):
                lines.append(f".names {signal(key)}" + ("\n1" if current == "1" else ""))
                defined.add(key)
                stack.pop()
                continue
            name, pin = patched.driver[current]
            cell = patched.cells[name]
            entry = library.function(cell["type"], pin)
            if entry is None:
                leaf = define_base(base.inst(name).findITerm(pin).getNet())
                lines.append(f".names {leaf} {signal(key)}\n1 1")
                defined.add(key)
                stack.pop()
                continue
            sources = [cell["connections"][argument][0] for argument in entry[0]]
            missing = [b for b in sources if (kind, b) not in defined]
            if missing:
                stack.extend(missing)
                continue
            stack.pop()
            table(entry, signal(key), [signal((kind, b)) for b in sources])
            defined.add(key)
        return signal((kind, bit))

    outputs = []
    for index, (bit, net, inverted) in enumerate(candidates):
        left = define_patched(bit)
        right = define_base(base.block.findNet(net))
        outputs.append(f"m{index}")
        lines.append(f".names {left} {right} m{index}")
        lines.extend(["11 1", "00 1"] if inverted else ["10 1", "01 1"])
    with open(stem + ".blif", "w") as handle:
        handle.write(".model matches\n")
        handle.write(".inputs " + " ".join(sorted(set(inputs))) + "\n")
        handle.write(".outputs " + " ".join(outputs) + "\n")
        handle.write("\n".join(lines) + "\n.end\n")

    # One SAT call for each miter output
    script = [f"read_blif {stem}.blif", "strash", f"write_aiger {stem}.aig"]
    for index in range(len(candidates)):
        script += [f"read_aiger {stem}.aig", f"cone -O {index}", "sat"]
    result = subprocess.run(["yosys-abc", "-c", "; ".join(script)], capture_output=True, text=True)
    with open(stem + ".log", "w") as handle:
        handle.write(result.stdout + result.stderr)
    answers = re.findall(r"^(UNSATISFIABLE|SATISFIABLE|UNDECIDED)", result.stdout, re.M)
    if result.returncode != 0 or len(answers) != len(candidates):
        sys.exit(f"eco_plan: ABC gave {len(answers)} answers for {len(candidates)} matches (log {stem}.log)")
    return [answer == "UNSATISFIABLE" for answer in answers]


# Base database graph
class Base:
    def __init__(self, path):
        self.tech = Tech()
        self.design = Design(self.tech)
        self.design.readDb(path)
        self.block = self.design.getBlock()
        self.driver = {}
        for net in self.block.getNets():
            for iterm in net.getITerms():
                if iterm.isOutputSignal():
                    self.driver[net.getName()] = iterm

    def inst(self, name):
        inst = self.block.findInst(db_name(name))
        if inst is None:
            inst = self.block.findInst(name)
        if inst is None and name.endswith(".u_cell"):
            inst = self.block.findInst(db_name(name[: -len(".u_cell")]))
        return inst

    def driver_inst(self, net):
        iterm = self.driver.get(net.getName())
        return None if iterm is None else iterm.getInst()

    def loads(self, net):
        return [iterm for iterm in net.getITerms() if iterm.isInputSignal()]

    # Nets of a buffer tree from its root, with each inverter's output apart
    def tree(self, root):
        nets = {root.getName(): root}
        inverted = {}
        queue = deque([root])
        while queue:
            net = queue.popleft()
            for iterm in self.loads(net):
                master = iterm.getInst().getMaster().getName()
                if BUFFER.match(master) or INVERTER.match(master):
                    out = [t for t in iterm.getInst().getITerms() if t.isOutputSignal()][0].getNet()
                    if out is None:
                        continue
                    if INVERTER.match(master):
                        inverted[out.getName()] = out
                    elif out.getName() not in nets:
                        nets[out.getName()] = out
                        queue.append(out)
        return nets, inverted

    # Root net of a net through buffers
    def canonical(self, net):
        seen = 0
        while True:
            inst = self.driver_inst(net)
            if inst is None or not BUFFER.match(inst.getMaster().getName()) or seen > 64:
                return net
            inputs = [t for t in inst.getITerms() if t.isInputSignal() and t.getNet() is not None]
            if len(inputs) != 1:
                return net
            net = inputs[0].getNet()
            seen += 1


# Patched netlist graph
class Patched:
    def __init__(self, path, top):
        module = json.load(open(path))["modules"][top]
        self.cells = module["cells"]
        self.driver = {}
        self.loads = defaultdict(list)
        for name, cell in self.cells.items():
            directions = cell.get("port_directions", {})
            for pin, bits in cell["connections"].items():
                for bit in bits:
                    if directions.get(pin) == "output":
                        self.driver[bit] = (name, pin)
                    else:
                        self.loads[bit].append((name, pin))
        self.net_names = {}
        for name, net in module["netnames"].items():
            for bit in net["bits"]:
                if not net.get("hide_name") or bit not in self.net_names:
                    self.net_names.setdefault(bit, name)
        self.port_bits = {}
        for name, port in module["ports"].items():
            for bit in port["bits"]:
                self.port_bits[bit] = name

    def cone(self, bit, stop):
        # Combinational cells behind a bit, and whether it reaches one of stop
        cells = []
        seen = set()
        reaches = False
        queue = deque([bit])
        while queue:
            bit = queue.popleft()
            if bit in seen or isinstance(bit, str):
                continue
            seen.add(bit)
            if bit in stop:
                reaches = True
                continue
            if bit not in self.driver:
                continue
            name, _ = self.driver[bit]
            cell = self.cells[name]
            if not combinational(cell["type"]):
                continue
            cells.append(name)
            for pin, bits in cell["connections"].items():
                if cell["port_directions"].get(pin) == "input":
                    queue.extend(bits)
        return cells, reaches


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True)
    parser.add_argument("--netlist", required=True, help="Yosys JSON of the patched netlist")
    parser.add_argument("--top", default="zapala_srp")
    parser.add_argument("--edits", required=True, help="Tcl edit script to write")
    parser.add_argument("--summary", required=True)
    parser.add_argument("--liberty", required=True, help="standard cell Liberty, for the cell functions")
    parser.add_argument("--cluster-um", type=float, default=150.0)
    args = parser.parse_args()

    base = Base(args.base)
    block = base.block
    dbu = block.getDbUnitsPerMicron()
    patched = Patched(args.netlist, args.top)
    summary = {"rewired": [], "copied": [], "reused": 0, "endpoints": [], "removed": [], "buffers": []}

    # Find both mode trees
    scan_root = block.findNet("core_scan_en")
    test_root = block.findNet("core_test_mode")
    if scan_root is None or test_root is None:
        sys.exit("eco_plan: core_scan_en or core_test_mode is missing from the base database")
    scan_nets, scan_inverted = base.tree(scan_root)
    test_nets, _ = base.tree(test_root)
    log(f"scan_en tree {len(scan_nets)} nets ({len(scan_inverted)} inverted), test_mode tree {len(test_nets)} nets")

    # Collect the macro enables and SRAM clock gate enables
    targets = []
    for inst in block.getInsts():
        if not MACRO.match(inst.getMaster().getName()):
            continue
        for pin in MACRO_ENABLES:
            targets.append(inst.findITerm(pin))
        clock = inst.findITerm("A_CLK").getNet()
        while True:
            gate = base.driver_inst(clock)
            if gate is None:
                sys.exit(f"eco_plan: no driver on the clock of {inst.getName()}")
            master = gate.getMaster().getName()
            if CLOCK_GATE.match(master):
                targets.append(gate.findITerm("GATE"))
                break
            if not BUFFER.match(master) and not INVERTER.match(master):
                sys.exit(f"eco_plan: the clock of {inst.getName()} comes from {master}, not a clock gate")
            clock = [t for t in gate.getITerms() if t.isInputSignal()][0].getNet()
    log(f"{len(targets)} enable pins on {len(targets) // 4} macros and their clock gates")

    # Find the inhibit inputs by function
    # Every input in the enables' combinational cones that reads the scan_en
    # tree is moved to the test_mode tree. Shift holds both pins high, so
    # shift and func keep their function and only capture changes.
    rewire = {}
    seen = set()
    queue = deque(t.getNet() for t in targets)
    while queue:
        net = queue.popleft()
        if net is None or net.getName() in seen:
            continue
        seen.add(net.getName())
        if net.getName() in scan_nets:
            continue
        inst = base.driver_inst(net)
        if inst is None or not combinational(inst.getMaster().getName()):
            continue
        for iterm in inst.getITerms():
            if not iterm.isInputSignal() or iterm.getNet() is None:
                continue
            name = iterm.getNet().getName()
            if name in scan_inverted:
                sys.exit(f"eco_plan: {inst.getName()}/{iterm.getMTerm().getName()} reads an inverted scan_en")
            if name in scan_nets:
                rewire[f"{inst.getName()}/{iterm.getMTerm().getName()}"] = iterm
            else:
                queue.append(iterm.getNet())
    for name in sorted(rewire):
        inst = rewire[name].getInst()
        summary["rewired"].append({"pin": plain_name(name), "cell": inst.getMaster().getName(),
                                   "from": rewire[name].getNet().getName()})
        log(f"inhibit input {plain_name(name)} ({inst.getMaster().getName()}) from {rewire[name].getNet().getName()}")

    # Find the changed register cones of the patched netlist
    test_bits = set(patched.cells["u_pad_test_mode.u_cell"]["connections"]["p2c"])
    endpoints = []
    for name, cell in sorted(patched.cells.items()):
        master = cell["type"]
        if SEQUENTIAL.match(master):
            pins = ["D"]
        elif CLOCK_GATE.match(master):
            pins = ["GATE"]
        else:
            continue
        for pin in pins:
            if pin not in cell["connections"]:
                continue
            bit = cell["connections"][pin][0]
            _, reaches = patched.cone(bit, test_bits)
            if reaches:
                endpoints.append((name, pin, bit))
    sram_gates = {plain_name(t.getInst().getName()) for t in targets if t.getMTerm().getName() == "GATE"}
    endpoints = [e for e in endpoints if e[0] not in sram_gates]
    log(f"{len(endpoints)} register and clock gate inputs of the patched netlist read test_mode")

    # Simulate the base database as the ECO leaves it
    # Every net gets a word of simulation vectors; a rewired inhibit input
    # reads test_mode's word, so nets behind it carry their new function.
    library = Library(args.liberty)
    rewired_pins = {(t.getInst().getName(), t.getMTerm().getName()) for t in rewire.values()}
    base_word = {}

    def base_eval(net):
        stack = [net]
        while stack:
            current = stack[-1]
            name = current.getName()
            if name in base_word:
                stack.pop()
                continue
            iterm = base.driver.get(name)
            entry = None if iterm is None else library.function(iterm.getInst().getMaster().getName(),
                                                                iterm.getMTerm().getName())
            if entry is None:
                base_word[name] = leaf_word(name)
                stack.pop()
                continue
            inst = iterm.getInst()
            sources = {}
            for pin in entry[0]:
                if (inst.getName(), pin) in rewired_pins:
                    sources[pin] = test_root
                else:
                    source = inst.findITerm(pin)
                    if source is None or source.getNet() is None:
                        sys.exit(f"eco_plan: {inst.getName()}/{pin} has no net in the base database")
                    sources[pin] = source.getNet()
            missing = [n for n in sources.values() if n.getName() not in base_word]
            if missing:
                if len(stack) > 100000:
                    sys.exit(f"eco_plan: a combinational loop through {name}")
                stack.extend(missing)
                continue
            stack.pop()
            base_word[name] = entry[1]({pin: base_word[n.getName()] for pin, n in sources.items()}) & MASK

    # Index every signal net of the base by its word
    # A buffer tree's nets share a word: its root is taken.
    by_word = {}
    for net in sorted(block.getNets(), key=lambda n: n.getName()):
        if net.isSpecial() or net.getSigType() in ("POWER", "GROUND", "CLOCK") or net.getName() not in base.driver:
            continue
        base_eval(net)
        root = base.canonical(net)
        base_eval(root)
        by_word.setdefault(base_word[root.getName()], root.getName())
    log(f"{len(by_word)} distinct functions among the base's nets ({WIDTH} vectors)")

    # Words of the patched netlist's bits, with leaves read from the base
    globals_word = patched_word = {}

    def patched_eval(bit, words=None, fixed=None):
        patched_word = words if words is not None else globals_word
        stack = [bit]
        while stack:
            current = stack[-1]
            if current in patched_word:
                stack.pop()
                continue
            if fixed is not None and current in fixed:
                patched_word[current] = fixed[current]
                stack.pop()
                continue
            if isinstance(current, str):
                patched_word[current] = MASK if current == "1" else 0
                stack.pop()
                continue
            driver = patched.driver.get(current)
            if driver is None:
                sys.exit(f"eco_plan: bit {current} ({patched.port_bits.get(current)}) has no driver in the patched netlist")
            cell = patched.cells[driver[0]]
            entry = library.function(cell["type"], driver[1])
            if entry is None:
                inst = base.inst(driver[0])
                iterm = None if inst is None else inst.findITerm(driver[1])
                if iterm is None or iterm.getNet() is None:
                    sys.exit(f"eco_plan: {driver[0]}/{driver[1]} of the patched netlist has no net in the base database")
                base_eval(iterm.getNet())
                patched_word[current] = base_word[iterm.getNet().getName()]
                stack.pop()
                continue
            inputs = {pin: cell["connections"][pin][0] for pin in entry[0]}
            missing = [b for b in inputs.values() if b not in patched_word]
            if missing:
                stack.extend(missing)
                continue
            stack.pop()
            patched_word[current] = entry[1]({pin: patched_word[b] for pin, b in inputs.items()}) & MASK
        return patched_word[bit]

    # Find a base net of the same word for every bit of the changed cones
    candidates = {}
    seen = set()
    queue = deque(bit for _, _, bit in endpoints)
    while queue:
        bit = queue.popleft()
        if bit in seen or isinstance(bit, str) or bit in test_bits:
            continue
        seen.add(bit)
        driver = patched.driver.get(bit)
        if driver is None or not combinational(patched.cells[driver[0]]["type"]):
            continue
        word = patched_eval(bit)
        if word in by_word:
            candidates[bit] = (by_word[word], False)
        elif (~word & MASK) in by_word:
            candidates[bit] = (by_word[~word & MASK], True)
        cell = patched.cells[driver[0]]
        for pin, bits in cell["connections"].items():
            if cell["port_directions"][pin] == "input":
                queue.extend(bits)

    # Prove every match before it is used
    # Random vectors can miss a difference that needs a rare input, such as
    # one address out of thousands, so each match is proved by SAT in ABC on
    # a miter of the two cones, and a match that is not proved is dropped.
    order = sorted(candidates)
    answers = prove_matches([(bit, *candidates[bit]) for bit in order], patched, base, library, rewired_pins,
                            test_root, os.path.splitext(args.edits)[0] + "_matches")
    proved = {bit for bit, answer in zip(order, answers) if answer}
    log(f"{len(candidates)} bits of the changed cones match a base net in simulation, {len(proved)} proved by SAT")

    # Map patched bits to base nets, copying the gates that have no match
    edits = []
    mapped = {}
    new_gates = []
    test_loads = []
    constant_cells = {}

    def leaf_net(bit):
        if isinstance(bit, str):
            if bit not in ("0", "1"):
                sys.exit(f"eco_plan: undefined bit {bit} in a copied cone")
            if bit not in constant_cells:
                name = f"eco_tie_{'hi' if bit == '1' else 'lo'}"
                constant_cells[bit] = name
                edits.append(f"eco_cell {name} sg13g2_tie{'hi' if bit == '1' else 'lo'}")
                edits.append(f"eco_net {name}_net")
                edits.append(f"eco_connect {name} {'L_HI' if bit == '1' else 'L_LO'} {name}_net")
                new_gates.append(name)
            return ("new", f"{constant_cells[bit]}_net")
        if bit in test_bits:
            return ("test", None)
        if bit not in patched.driver:
            port = patched.port_bits.get(bit)
            sys.exit(f"eco_plan: bit {bit} ({port}) has no driver in the patched netlist")
        name, pin = patched.driver[bit]
        tie = TIE.match(patched.cells[name]["type"])
        if tie:
            return leaf_net("1" if tie.group(1) == "hi" else "0")
        inst = base.inst(name)
        if inst is None:
            sys.exit(f"eco_plan: {name} of the patched netlist is not in the base database")
        iterm = inst.findITerm(pin)
        if iterm is None or iterm.getNet() is None:
            sys.exit(f"eco_plan: {name}/{pin} has no net in the base database")
        return ("base", iterm.getNet().getName())

    def map_bit(bit):
        if bit in mapped:
            return mapped[bit]
        stack = [bit]
        while stack:
            current = stack[-1]
            if current in mapped:
                stack.pop()
                continue
            driver = None if isinstance(current, str) else patched.driver.get(current)
            if driver is None or not combinational(patched.cells[driver[0]]["type"]) or current in test_bits:
                mapped[current] = leaf_net(current)
                stack.pop()
                continue
            # A bit whose function a base net already has reads that net,
            # or its inverse through one new inverter; only the rest of the
            # cone is copied.
            match = candidates.get(current) if current in proved else None
            if match is not None and not match[1]:
                mapped[current] = ("base", match[0])
                summary["reused"] += 1
                stack.pop()
                continue
            if match is not None:
                name = f"eco_inv_{len(new_gates) + 1}"
                edits.append(f"eco_cell {name} sg13g2_inv_1")
                edits.append(f"eco_net {name}_net")
                edits.append(f"eco_connect {name} Y {name}_net")
                edits.append(f"eco_connect {name} A {match[0]}")
                new_gates.append(name)
                summary["copied"].append({"cell": name, "type": "sg13g2_inv_1", "from": "inverse of " + match[0]})
                summary["inverted"] = summary.get("inverted", 0) + 1
                mapped[current] = ("new", f"{name}_net")
                stack.pop()
                continue
            cell = patched.cells[driver[0]]
            inputs = [(pin, bits[0]) for pin, bits in cell["connections"].items()
                      if cell["port_directions"][pin] == "input"]
            missing = [b for _, b in inputs if b not in mapped]
            if missing:
                stack.extend(missing)
                continue
            stack.pop()
            mapped_inputs = [(pin, mapped[b]) for pin, b in inputs]
            name = f"eco_cone_{len(new_gates) + 1}"
            net = f"{name}_net"
            edits.append(f"eco_cell {name} {cell['type']}")
            edits.append(f"eco_net {net}")
            edits.append(f"eco_connect {name} {driver[1]} {net}")
            for pin, (kind, source) in mapped_inputs:
                if kind == "test":
                    test_loads.append((name, pin))
                else:
                    edits.append(f"eco_connect {name} {pin} {source}")
            new_gates.append(name)
            summary["copied"].append({"cell": name, "type": cell["type"], "from": driver[0]})
            mapped[current] = ("new", net)
        return mapped[bit]

    # With test_mode low every changed register input keeps release 1.0's
    # function (specification, Test protocol), proved by SAT against its
    # present net.
    pairs = [(bit, base.inst(name).findITerm(pin).getNet().getName(), False) for name, pin, bit in endpoints]
    answers = prove_matches(pairs, patched, base, library, rewired_pins, test_root,
                            os.path.splitext(args.edits)[0] + "_low", test_bits)
    changed_low = [f"{name}/{pin}" for (name, pin, _), answer in zip(endpoints, answers) if not answer]
    log(f"{len(endpoints) - len(changed_low)} of {len(endpoints)} register inputs keep their function with test_mode low")
    if changed_low:
        sys.exit("eco_plan: the patch changes these register inputs with test_mode low: " + " ".join(changed_low))

    # Reconnect each changed register input
    old_nets = []
    for name, pin, bit in endpoints:
        inst = base.inst(name)
        if inst is None:
            sys.exit(f"eco_plan: register {name} of the patched netlist is not in the base database")
        iterm = inst.findITerm(pin)
        kind, net = map_bit(bit)
        current = iterm.getNet()
        if kind == "base" and base.canonical(block.findNet(net)).getName() == base.canonical(current).getName():
            continue
        if kind == "test":
            sys.exit(f"eco_plan: {name}/{pin} reads test_mode directly")
        old_nets.append(current.getName())
        edits.append(f"eco_disconnect {inst.getName()} {pin}")
        edits.append(f"eco_connect {inst.getName()} {pin} {net}")
        summary["endpoints"].append({"pin": f"{name}/{pin}", "from": current.getName(), "to": net})

    # Sweep the gates left without loads
    # A net that a copied gate or a register input now reads stays alive,
    # with the gates behind it.
    new_nets = {line.split()[1] for line in edits if line.startswith("eco_net ")}
    alive = {line.split()[3] for line in edits if line.startswith("eco_connect ")} - new_nets
    removed = set()
    queue = deque(old_nets)
    loads_left = {}
    while queue:
        name = queue.popleft()
        net = block.findNet(name)
        if net is None:
            continue
        if name not in loads_left:
            loads_left[name] = {f"{t.getInst().getName()}/{t.getMTerm().getName()}" for t in base.loads(net)}
            loads_left[name] -= {f"{base.inst(e[0]).getName()}/{e[1]}" for e in endpoints}
        if loads_left[name] or len(net.getBTerms()) > 0 or name in alive:
            continue
        inst = base.driver_inst(net)
        if inst is None or inst.getName() in removed or not combinational(inst.getMaster().getName()):
            continue
        removed.add(inst.getName())
        for iterm in inst.getITerms():
            if iterm.isInputSignal() and iterm.getNet() is not None:
                source = iterm.getNet().getName()
                if source not in loads_left:
                    loads_left[source] = {f"{t.getInst().getName()}/{t.getMTerm().getName()}"
                                          for t in base.loads(iterm.getNet())}
                loads_left[source].discard(f"{inst.getName()}/{iterm.getMTerm().getName()}")
                queue.append(source)
    for name in sorted(removed):
        edits.append(f"eco_remove {name}")
        summary["removed"].append(plain_name(name))
    log(f"{len(summary['endpoints'])} register inputs take a copied cone")
    log(f"{len(new_gates)} gates copied or added as inverters, {summary['reused']} bits read from base nets of the same function, {len(removed)} dead gates removed")

    # Group the test_mode loads and give each group a buffer
    loads = []
    for name, iterm in sorted(rewire.items()):
        x, y = iterm.getInst().getLocation()
        loads.append((iterm.getInst().getName(), iterm.getMTerm().getName(), x, y))
    for name, pin in test_loads:
        loads.append((name, pin, None, None))
    placed = [l for l in loads if l[2] is not None]
    groups = []
    for load in placed:
        for group in groups:
            gx = sum(l[2] for l in group) / len(group)
            gy = sum(l[3] for l in group) / len(group)
            if abs(load[2] - gx) + abs(load[3] - gy) <= args.cluster_um * dbu:
                group.append(load)
                break
        else:
            groups.append([load])
    unplaced = [l for l in loads if l[2] is None]
    if unplaced:
        groups.append(unplaced)

    # Drive the groups from one buffer at the test_mode pad
    # The pad's core pin allows 0.51 pF, and the groups lie up to 2 mm away.
    pad = base.inst("u_pad_test_mode.u_cell")
    box = pad.findITerm("p2c").getBBox()
    edits.append("eco_cell eco_test_mode_root sg13g2_buf_8")
    edits.append("eco_net eco_test_mode_root_net")
    edits.append("eco_connect eco_test_mode_root X eco_test_mode_root_net")
    edits.append("eco_connect eco_test_mode_root A core_test_mode")
    edits.append(f"eco_place eco_test_mode_root {(box.xMin() + box.xMax()) // 2} {(box.yMin() + box.yMax()) // 2}")
    summary["buffers"].append({"cell": "eco_test_mode_root", "loads": []})
    rewired = {(t.getInst().getName(), t.getMTerm().getName()) for t in rewire.values()}
    for index, group in enumerate(groups, 1):
        name = f"eco_test_mode_{index}"
        edits.append(f"eco_cell {name} sg13g2_buf_2")
        edits.append(f"eco_net {name}_net")
        edits.append(f"eco_connect {name} X {name}_net")
        edits.append(f"eco_connect {name} A eco_test_mode_root_net")
        for inst, pin, _, _ in group:
            if (inst, pin) in rewired:
                edits.append(f"eco_disconnect {inst} {pin}")
            edits.append(f"eco_connect {inst} {pin} {name}_net")
        if group[0][2] is not None:
            x = round(sum(l[2] for l in group) / len(group))
            y = round(sum(l[3] for l in group) / len(group))
            edits.append(f"eco_place {name} {x} {y}")
        summary["buffers"].append({"cell": name, "loads": [f"{plain_name(i)}/{p}" for i, p, _, _ in group]})
        summary["buffers"][0]["loads"].append(f"{name}/A")
        log(f"{name} drives {len(group)} pins")

    # Keep the new cells off sites under held wires
    # The route holds every wire that the edits leave alone, so a new cell
    # under one of them has pins the router cannot reach. Each free site (a fill cell's or a
    # dead gate's) that such a Metal1 or Metal2 wire, or a Via1 or Via2,
    # crosses or passes within 0.3 um gets a locked blocker while the new
    # cells are legalized.
    touched = set()
    for line in edits:
        words = line.split()
        if words[0] == "eco_connect":
            touched.add(words[3])
        elif words[0] == "eco_disconnect":
            touched.add(base.inst(plain_name(words[1])).findITerm(words[2]).getNet().getName())
    for name in removed:
        for iterm in block.findInst(name).getITerms():
            if iterm.getNet() is not None:
                touched.add(iterm.getNet().getName())
    blocked = blocked_sites(block, touched, removed)
    edits.extend(f"eco_block {x} {y} {orient}" for x, y, orient in blocked)
    summary["blocked_sites"] = len(blocked)
    log(f"{len(blocked)} free sites lie under held wires and are blocked for the new cells")

    # Write the edit script
    with open(args.edits, "w") as handle:
        handle.write("# Generated by flow/lib/release_eco_plan.py\n")
        for line in edits:
            words = line.split()
            handle.write(" ".join([words[0]] + ["{" + w + "}" for w in words[1:]]) + "\n")
    summary["new_cells"] = len(new_gates) + len(groups) + 1
    summary["dead_gates"] = len(removed)
    with open(args.summary, "w") as handle:
        json.dump(summary, handle, indent=1)
    log(f"wrote {len(edits)} edits to {args.edits}")


if __name__ == "__main__":
    main()
