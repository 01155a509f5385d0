#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

TREE_CELL = re.compile(r"^(BUF|HB|INV|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")
LEAF_BUFFER = re.compile(r"^BUF")
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
OUTPUT_PINS = {"Y", "GCLK", "Q", "QN"}
CONNECTION = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
DELAY_VALUE = re.compile(r"\(([-\d.]*(?::[-\d.]*){0,2})\)")


class LeafError(Exception):
    pass


def result(ok, name, detail):
    print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
    return ok


# NETLIST
def read_netlist(path):
    if not path.is_file():
        raise LeafError(f"no netlist {path}")
    cells = {}
    connections = {}
    loads = defaultdict(list)
    drivers = {}
    for cell, name, body in INSTANCE.findall(path.read_text()):
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        name = name.removeprefix("\\")
        cells[name] = cell
        connections[name] = dict(CONNECTION.findall(body))
        for pin, net in connections[name].items():
            if pin in OUTPUT_PINS:
                drivers[net] = (name, pin)
            else:
                loads[net].append((name, pin))
    return cells, connections, loads, drivers


# The core_clk tree is traced from its port through buffers, inverters, delay cells and clock
# gates. A leaf buffer is a buffer of that tree whose output drives register clock pins only.
def leaf_buffers(cells, connections, loads):
    leaves = {}
    nets = ["core_clk"]
    seen = set()
    while nets:
        net = nets.pop()
        if net in seen:
            continue
        seen.add(net)
        for name, pin in loads[net]:
            cell = cells[name]
            if TREE_CELL.match(cell) and pin == "A":
                output = connections[name].get("Y")
            elif CLOCK_GATE.match(cell) and pin == "CLK":
                output = connections[name].get("GCLK")
            else:
                continue
            if output is None:
                raise LeafError(f"clock tree cell {name} ({cell}) has no output")
            nets.append(output)
            registers = loads[output]
            if LEAF_BUFFER.match(cell) and registers and all(
                    load_pin == "CLK" and not TREE_CELL.match(cells[load]) and not CLOCK_GATE.match(cells[load])
                    for load, load_pin in registers):
                leaves[name] = sorted(load for load, _ in registers)
    if not leaves:
        raise LeafError("no leaf buffer found on the core_clk tree")
    return leaves


# CHAIN ORDER
def read_chains(path):
    if not path.is_file():
        raise LeafError(f"no chain order file {path}")
    chains = {}
    current = None
    for line in path.read_text().splitlines():
        words = line.split()
        if line.startswith("chain "):
            current = chains[int(words[1])] = []
        elif current is not None and len(words) == 3 and words[1] == "lockup":
            current.append({"name": words[0], "clock": words[2], "edge": "latch"})
        elif current is not None and len(words) == 3 and words[2] in ("rise", "fall"):
            current.append({"name": words[0], "clock": words[1], "edge": words[2]})
        else:
            raise LeafError(f"{path}: cannot read '{line}'")
    return chains


# A chain entry is a register of the leaf whose chain predecessor is a rising-edge flop on
# another leaf, with no lockup latch between them. Once the leaf is later than the bit that the
# predecessor launches, the entry takes that bit at the same edge, so its chain shifts one cycle
# short with the same number of inversions.
def chain_entries(chains, registers):
    group = set(registers)
    entries = []
    for index, chain in chains.items():
        for position, element in enumerate(chain):
            if element["name"] not in group or position == 0:
                continue
            before = chain[position - 1]
            if before["name"] not in group and before["edge"] == "rise" and before["clock"] == "core_clk":
                entries.append({"chain": index, "register": element["name"], "after": before["name"]})
    return entries


def eligible(members, registers):
    for register in registers:
        if register not in members:
            return False
        index, position, element = members[register]
        if position == 0 or element["clock"] != "core_clk" or element["edge"] != "rise":
            return False
    return True


# The leaf with the most chain entries is chosen, so that most of its registers miss hold.
def choose_leaf(leaves, chains, wanted):
    members = {element["name"]: (index, position, element) for index, chain in chains.items()
               for position, element in enumerate(chain)}
    if wanted:
        if wanted not in leaves:
            raise LeafError(f"{wanted} is not a leaf buffer of the core_clk tree")
        if not eligible(members, leaves[wanted]):
            raise LeafError(f"{wanted} drives a register that is no rising-edge core_clk flop inside a chain")
        return wanted
    ranked = sorted((-len(chain_entries(chains, registers)), -len(registers), name)
                    for name, registers in leaves.items() if eligible(members, registers))
    if not ranked or ranked[0][0] == 0:
        raise LeafError("no leaf buffer drives a chain entry")
    return ranked[0][2]


# SDF
def sdf_name(name):
    return re.sub(r"([^A-Za-z0-9_])", r"\\\1", name)


def add_delay(match, delay):
    values = [f"{float(value) + delay:.3f}" if value else "" for value in match.group(1).split(":")]
    return "(" + ":".join(values) + ")"


def late_copy(source, target, leaf, delay):
    if not source.is_file():
        raise LeafError(f"no SDF {source}")
    instance = f"(INSTANCE {sdf_name(leaf)})"
    found = 0
    changed = []
    inside = False
    with open(source) as reading, open(target, "w") as writing:
        for line in reading:
            stripped = line.strip()
            if stripped.startswith("(INSTANCE"):
                inside = stripped == instance
                found += inside
            elif inside and stripped.startswith("(IOPATH"):
                head, values = stripped.split(" (", 1)
                values = DELAY_VALUE.sub(lambda match: add_delay(match, delay), "(" + values)
                line = line[:len(line) - len(line.lstrip())] + head + " " + values + "\n"
                changed.append(line.strip())
            writing.write(line)
    if found != 1 or not changed:
        raise LeafError(f"{source}: {found} cells named {leaf}, {len(changed)} delay paths changed")
    return changed


# ENTRY TIMING
# The minimum values of the SDF file give, for each entry, how long after its own clock edge
# each edge of the predecessor's bit reaches its scan input. Clock paths run from the core_clk
# port through the tree, data paths from the predecessor's output through any hold buffers.
def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def first_value(text):
    value = text.strip("()").split(":")[0]
    return float(value) if value else None


def read_delays(path, instances):
    iopaths = {}
    wires = {}
    limits = {}
    instance = None
    conditional = False
    with open(path) as reading:
        for line in reading:
            words = line.split()
            if not words:
                continue
            if words[0] == "(INSTANCE":
                instance = unescape(words[1].rstrip(")")) if len(words) > 1 else None
            elif words[0] == "(COND":
                conditional = True
            elif words[0] == "(IOPATH":
                if instance in instances and not conditional:
                    iopaths.setdefault((instance, words[1], words[2]), (first_value(words[3]), first_value(words[4])))
                conditional = False
            elif words[0] == "(INTERCONNECT":
                target = unescape(words[2])
                if target.rpartition("/")[0] in instances:
                    wires[(unescape(words[1]), target)] = (first_value(words[3]), first_value(words[4]))
            elif words[0] in ("(HOLD", "(SETUP") and instance in instances and words[2:4] == ["SI)", "(posedge"]:
                limits[(instance, words[0].lstrip("("), words[1].lstrip("("))] = first_value(words[5])
    return iopaths, wires, limits


def lookup(table, key, edge):
    if key not in table or table[key][edge] is None:
        raise LeafError(f"no delay for {' '.join(key)} in the SDF file")
    return table[key][edge]


# A path is the list of (instance, input pin, output pin) from its source to a load pin.
def clock_path(register, connections, drivers):
    steps = []
    net = connections[register]["CLK"]
    while net != "core_clk":
        if net not in drivers:
            raise LeafError(f"clock net {net} of {register} has no driver")
        name, output = drivers[net]
        steps.append((name, "CLK" if output == "GCLK" else "A", output))
        net = connections[name][steps[-1][1]]
    return steps[::-1]


def data_path(register, connections, drivers, cells):
    steps = []
    net = connections[register]["SI"]
    while True:
        if net not in drivers:
            raise LeafError(f"scan input net {net} of {register} has no driver")
        name, output = drivers[net]
        if output in ("Q", "QN"):
            return name, output, steps[::-1]
        if not TREE_CELL.match(cells[name]):
            raise LeafError(f"scan input of {register} passes {name} ({cells[name]})")
        steps.append((name, "A", output))
        net = connections[name]["A"]


# Arrival of an edge (0 rise, 1 fall) at the load pin, summed from the source pin.
def arrival(steps, load, source, edge, cells, iopaths, wires):
    time = 0.0
    pin = load
    for name, input_pin, output_pin in reversed(steps):
        time += lookup(wires, (f"{name}/{output_pin}", pin), edge)
        time += lookup(iopaths, (name, input_pin, output_pin), edge)
        if cells[name].startswith(("INV", "CKINV")):
            edge = 1 - edge
        pin = f"{name}/{input_pin}"
    return time + lookup(wires, (source, pin), edge), edge


def entry_timing(entries, cells, connections, drivers, sdf):
    paths = {}
    for entry in entries:
        for register in (entry["register"], entry["after"]):
            paths[register] = clock_path(register, connections, drivers)
        entry["launch"] = data_path(entry["register"], connections, drivers, cells)
    instances = {name for steps in paths.values() for name, _, _ in steps} | set(paths)
    instances |= {name for entry in entries for name, _, _ in entry["launch"][2]}
    iopaths, wires, limits = read_delays(sdf, instances)

    def clock_edge(register):
        time, edge = arrival(paths[register], f"{register}/CLK", "core_clk", 0, cells, iopaths, wires)
        if edge != 0:
            raise LeafError(f"core_clk reaches {register} inverted")
        return time

    for entry in entries:
        register = entry["register"]
        source, output, steps = entry["launch"]
        if source != entry["after"]:
            raise LeafError(f"scan input of {register} comes from {source}, the chain order says {entry['after']}")
        entry["margin"] = {}
        for edge, name in ((0, "posedge"), (1, "negedge")):
            time, source_edge = arrival(steps, f"{register}/SI", f"{source}/{output}", edge, cells, iopaths, wires)
            time += clock_edge(source) + lookup(iopaths, (source, "CLK", output), source_edge)
            checks = [limits.get((register, check, name)) for check in ("HOLD", "SETUP")]
            if None in checks:
                raise LeafError(f"no hold or setup limit on SI of {register} in the SDF file")
            entry["margin"][name] = (time - clock_edge(register), *checks)


# With the leaf late by a given time, an entry whose falling bit arrives after the late edge
# but within its hold limit is a hold miss inside the check window. An entry whose bits both
# arrive earlier than the setup limit before that edge takes the new bit cleanly.
def outcome(entry, delay):
    margin, hold, _ = entry["margin"]["negedge"]
    if delay <= margin < delay + hold:
        return "window"
    if all(margin - delay < -setup for margin, _, setup in entry["margin"].values()):
        return "race"
    if all(margin - delay >= max(hold, 0.0) for margin, hold, _ in entry["margin"].values()):
        return "met"
    return "near"


# Without a given time, the leaf is made late by the time that puts the falling bit of the
# most entries inside their hold window, at the middle of the range that does so.
def window_delay(entries):
    steps = sorted({round(entry["margin"]["negedge"][0] - entry["margin"]["negedge"][1] + tenth / 10, 1)
                    for entry in entries for tenth in range(0, 200)})
    counts = [(sum(outcome(entry, delay) == "window" for entry in entries), delay) for delay in steps]
    best = max(count for count, _ in counts)
    chosen = [delay for count, delay in counts if count == best]
    return round((chosen[0] + chosen[-1]) / 2, 1)


def derive(words):
    cells, connections, loads, drivers = read_netlist(words.netlist)
    leaves = leaf_buffers(cells, connections, loads)
    chains = read_chains(words.chains)
    leaf = choose_leaf(leaves, chains, words.leaf)
    registers = leaves[leaf]
    entries = chain_entries(chains, registers)
    entry_timing(entries, cells, connections, drivers, words.sdf)
    delay = words.delay_ps if words.delay_ps is not None else window_delay(entries)

    words.out.mkdir(parents=True, exist_ok=True)
    sdf = words.out / f"{words.sdf.stem}_late_leaf.sdf"
    changed = late_copy(words.sdf, sdf, leaf, delay)
    print(f"leaf {leaf} ({cells[leaf]}) of {len(leaves)} leaf buffers: {len(registers)} registers, "
          f"{len(entries)} chain entries, {delay:g} ps later in {sdf}")
    for path in changed:
        print(f"  {path}")
    print("  entry register, chain, falling and rising bit after its own edge (ps), at the late edge")
    for entry in entries:
        fall, rise = entry["margin"]["negedge"][0], entry["margin"]["posedge"][0]
        print(f"  {entry['register']} {entry['chain']} {fall:.1f} {rise:.1f} {outcome(entry, delay)}")

    lines = [f"leaf {leaf} {delay:g}"]
    lines += [f"register {register}" for register in registers]
    lines += [f"entry {entry['register']} {entry['chain']} {outcome(entry, delay)}" for entry in entries]
    if all(outcome(entry, delay) == "race" for entry in entries):
        for index, chain in sorted(chains.items()):
            lost = sum(1 for entry in entries if entry["chain"] == index)
            if lost:
                shift = sum(1 for element in chain if element["edge"] == "rise") - lost
                flops = sum(1 for element in chain if element["edge"] != "latch")
                inverted = " inverted" if flops % 2 else ""
                lines.append(f"fit {index} {shift}{inverted}")
                print(f"  chain {index}: {lost} entries, expected to fit {shift}{inverted}")
    (words.out / "leaf.txt").write_text("\n".join(lines) + "\n")


# JUDGEMENT
# Violations may lie only on the leaf's registers, and chains without an entry must shift in
# full. At least half of the entries predicted inside their hold window must be reported as
# hold misses, since the window is about 5 ps wide and the run resolves time in whole
# picoseconds. Where every entry takes the new bit, each chain must fit exactly its prediction.
def judge(words):
    plan = words.out / "leaf.txt"
    for path in (plan, words.violations, words.compare):
        if not path.is_file():
            raise LeafError(f"no file {path}")
    registers = set()
    window = set()
    chains = set()
    fits = {}
    leaf = None
    for line in plan.read_text().splitlines():
        kind, *fields = line.split()
        if kind == "leaf":
            leaf, delay = fields
        elif kind == "register":
            registers.add(fields[0])
        elif kind == "entry":
            chains.add(int(fields[1]))
            if fields[2] == "window":
                window.add(fields[0])
        elif kind == "fit":
            fits[int(fields[0])] = " ".join(fields[1:])

    rows = words.violations.read_text().splitlines()
    if not rows or rows[0].split("\t") != ["instance", "check", "time_ns", "short_ps"]:
        raise LeafError(f"unexpected header in {words.violations}")
    violations = [row.split("\t") for row in rows[1:]]
    behind = sorted({instance for instance, *_ in violations if instance in registers})
    elsewhere = sorted({f"{instance} {check}" for instance, check, *_ in violations if instance not in registers})
    ok = result(not elsewhere, "late_leaf_violations",
                f"{len(violations)} violations with {leaf} {delay} ps late, on {len(behind)} of its "
                f"{len(registers)} registers; elsewhere: {', '.join(elsewhere[:5]) or 'none'}")
    if window:
        missed = {instance for instance, check, *_ in violations if check == "hold" and instance in window}
        ok = result(2 * len(missed) >= len(window), "late_leaf_hold",
                    f"hold misses on {len(missed)} of the {len(window)} entries whose falling bit arrives "
                    f"within their hold limit after the late edge") and ok

    compare = {}
    for line in words.compare.read_text().splitlines():
        match = re.match(r"(PASS|FAIL) chain (\d+): (.*)", line)
        if match:
            fitting = re.search(r"delays that fit: (.*)$", match.group(3))
            compare[int(match.group(2))] = (match.group(1), fitting.group(1).split(", ") if fitting else [])
    if not compare:
        raise LeafError(f"no chain result in {words.compare}")
    for index, (verdict, fitting) in sorted(compare.items()):
        if index in fits:
            ok = result(verdict == "FAIL" and fits[index] in fitting, f"late_leaf_chain {index}",
                        f"{verdict}, delays that fit: {', '.join(fitting) or 'none'}, predicted {fits[index]}") and ok
        elif index in chains:
            print(f"chain {index}: {verdict}, with entries of the leaf")
        elif verdict != "PASS":
            ok = result(False, f"late_leaf_chain {index}", "fails, and no entry of the leaf is on it")
    return ok


def main():
    parser = argparse.ArgumentParser(description="copy of an SDF file in which one leaf buffer of core_clk "
                                                 "is late, and the judgement of a scan shift run on it")
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--netlist", type=Path)
    parser.add_argument("--chains", type=Path)
    parser.add_argument("--sdf", type=Path)
    parser.add_argument("--delay-ps", type=float, help="this lateness, not one that hits the hold windows")
    parser.add_argument("--leaf", help="this leaf buffer, not the one with the most chain entries")
    parser.add_argument("--judge", action="store_true", help="judge a run on the copy")
    parser.add_argument("--violations", type=Path, help="the run's counted violations")
    parser.add_argument("--compare", type=Path, help="the run's chain comparison")
    words = parser.parse_args()

    try:
        if words.judge:
            if not (words.violations and words.compare):
                parser.error("--judge needs --violations and --compare")
            ok = judge(words)
            result(ok, "late_leaf", "the run shows the late leaf's hold misses as predicted" if ok else
                   "the run does not show the late leaf's hold misses as predicted")
            return 0 if ok else 1
        if not (words.netlist and words.chains and words.sdf):
            parser.error("needs --netlist, --chains and --sdf")
        derive(words)
    except LeafError as error:
        print(f"FAIL late_leaf: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
