#!/usr/bin/env python3
import argparse
import os
import re
import sys
from pathlib import Path

PROJECT = Path(__file__).resolve().parent.parent
SLVT_LIMIT = 0.28
SCAN_WIRE_LIMIT = 0.05
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
BUFFER = re.compile(r"^(BUF|HB|INV|CKINV)")
SIZE_TARGET = 50000
# Cells that the layout flow adds, by the name prefix of the step that adds them. The rest
# keep the names of synthesis.
FLOW_CELLS = [
    # A clock gate's copies carry its name with _leaf and a number.
    ("clock tree", re.compile(r"^(clkbuf|clock_|tck_delay)|.*_icg_leaf\d+$")),
    ("hold", re.compile(r"^hold\d")),
    ("setup repair", re.compile(r"^(rebuffer|split|remap|gate_clone|clone)\d")),
    ("slew and fanout repair", re.compile(r"^(fanout|load_slew|max_cap|max_length|wire)\d")),
    ("port buffers", re.compile(r"^(input|output)\d")),
    ("scan", re.compile(r"^(scan_mux|lockup|scan_en_inverter)")),
    ("test control", re.compile(r"^test_buffer_\d")),
]


class FigureError(Exception):
    pass


def result(ok, name, detail):
    print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
    return ok


# LIBRARY
def read_lef(paths):
    sizes = {}
    outputs = {}
    via_layers = {}
    for path in paths:
        if not path.is_file():
            raise FigureError(f"no LEF file {path}")
        macro = pin = via = None
        for line in path.read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                outputs.setdefault(macro, set())
            elif words[0] == "VIA" and len(words) > 1:
                via = words[1]
                via_layers[via] = set()
            elif words[0] == "END" and len(words) > 1 and words[1] in (macro, via):
                macro = via = None
            elif macro and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
            elif macro and words[0] == "PIN":
                pin = words[1]
            elif macro and pin and words[0] == "DIRECTION" and words[1] == "OUTPUT":
                outputs[macro].add(pin)
            elif via and words[0] == "LAYER":
                via_layers[via].add(words[1])
    return sizes, outputs, via_layers


# DEF
def statements(lines, start, end):
    text = []
    for line in lines[start + 1:end]:
        text.append(line)
        if line.rstrip().endswith(";"):
            yield " ".join(text)
            text = []
    if text:
        raise FigureError(f"unterminated statement: {' '.join(text)[:80]}")


def section(lines, name):
    start = next((index for index, line in enumerate(lines) if line.startswith(name + " ")), None)
    if start is None:
        return []
    end = next(index for index in range(start, len(lines)) if lines[index].startswith("END " + name))
    return list(statements(lines, start, end))


def plain(name):
    return name.replace("\\", "")


class Route:
    def __init__(self):
        self.length = 0
        self.points = []

    # A routing statement is a list of segments, each a layer and then points, vias and
    # extensions. Only the wire between successive points adds length.
    def add(self, words, layers, via_layers, band, units):
        layer = None
        previous = None
        index = 0
        while index < len(words):
            word = words[index]
            if word in ("ROUTED", "NEW", "FIXED", "COVER", "NOSHIELD"):
                layer = None
                previous = None
                if index + 1 < len(words) and words[index + 1] in layers:
                    layer = words[index + 1]
                    index += 1
            elif word == "(":
                close = words.index(")", index)
                coordinates = words[index + 1:close]
                if len(coordinates) < 2:
                    raise FigureError(f"unreadable point {' '.join(words[index:close + 1])}")
                x = previous[0] if coordinates[0] == "*" else int(coordinates[0])
                y = previous[1] if coordinates[1] == "*" else int(coordinates[1])
                if previous is not None and layer is not None:
                    self.length += abs(x - previous[0]) + abs(y - previous[1])
                    if layer == "M7" and band and max(x, previous[0]) > band[0] and min(x, previous[0]) < band[1]:
                        self.band_shapes.append(f"{layer} at x {x / units:.2f} um")
                previous = (x, y)
                index = close
            elif word in via_layers and previous is not None:
                if "M7" in via_layers[word] and band and band[0] < previous[0] < band[1]:
                    self.band_shapes.append(f"{word} at x {previous[0] / units:.2f} um")
            elif word in ("RECT", "VIRTUAL"):
                # A patch or a virtual jump carries no wire length.
                if index + 1 < len(words) and words[index + 1] == "(":
                    index = words.index(")", index + 1)
                if word == "VIRTUAL":
                    previous = None
            index += 1


def read_core(path, lines=None):
    if not path.is_file():
        raise FigureError(f"no layout {path}")
    lines = lines or path.read_text().splitlines()
    units = next((int(line.split()[3]) for line in lines if line.startswith("UNITS DISTANCE MICRONS")), None)
    if units is None:
        raise FigureError(f"{path}: no UNITS line")
    rows = [line.split() for line in lines if line.startswith("ROW ")]
    if not rows:
        raise FigureError(f"{path}: no rows")
    x0 = min(int(row[3]) for row in rows)
    y0 = min(int(row[4]) for row in rows)
    x1 = max(int(row[3]) + int(row[7]) * int(row[11]) for row in rows)
    y1 = max(int(row[4]) for row in rows) + round(0.27 * units)
    return units, (x0, y0, x1, y1)


def routing(text, layers, via_layers, band, units):
    route = Route()
    route.band_shapes = []
    words = [word for word in text.split() if word not in ("+", ";")]
    start = next((index for index, word in enumerate(words) if word in ("ROUTED", "FIXED", "COVER", "NOSHIELD")), None)
    if start is not None:
        route.add(words[start:], layers, via_layers, band, units)
    return route


def read_def(path, sizes, outputs, via_layers):
    if not path.is_file():
        raise FigureError(f"no layout {path}")
    lines = path.read_text().splitlines()
    design = {"path": path}
    units, design["core"] = read_core(path, lines)
    design["units"] = units

    band = None
    for statement in section(lines, "BLOCKAGES"):
        match = re.search(r"LAYER M7 .*RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
        if match:
            band = (int(match.group(1)), int(match.group(3)))
    design["band"] = band

    # Instances, with their centres for the wire estimates.
    masters = {}
    centres = {}
    for statement in section(lines, "COMPONENTS"):
        match = re.match(r"\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        if not match:
            match = re.match(r"\s*- (\S+) (\S+)", statement)
            if not match:
                raise FigureError(f"{path}: cannot read component '{statement[:80]}'")
            raise FigureError(f"{path}: {plain(match.group(1))} is not placed")
        name, master, x, y, orient = match.groups()
        if master not in sizes:
            raise FigureError(f"{path}: master {master} is in no LEF read")
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        masters[name] = master
        centres[name] = (int(x) + width * units / 2, int(y) + height * units / 2)
    design["masters"] = masters

    ports = {}
    for statement in section(lines, "PINS"):
        match = re.match(r"\s*- (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", statement)
        if match:
            ports[match.group(1)] = (int(match.group(2)), int(match.group(3)))

    layers = {f"M{level}" for level in range(1, 10)} | {"Pad"}
    for statement in section(lines, "VIAS"):
        match = re.match(r"\s*- (\S+) .*\+ LAYERS (\S+) (\S+) (\S+)", statement)
        if match:
            via_layers[match.group(1)] = {match.group(2), match.group(4)}
        else:
            name = statement.split()[1]
            via_layers[name] = set(re.findall(r"RECT (M\d) ", statement))

    nets = {}
    for statement in section(lines, "NETS"):
        head, _, rest = statement.partition(" + ")
        words = head.split()
        if len(words) < 2 or words[0] != "-":
            raise FigureError(f"{path}: cannot read net '{statement[:80]}'")
        name = words[1]
        pins = re.findall(r"\( (\S+) (\S+) \)", head)
        route = routing(rest, layers, via_layers, band, units)
        connections = []
        for instance, pin in pins:
            if instance == "PIN":
                if pin not in ports:
                    raise FigureError(f"{path}: net {name} names port {pin}, which is not placed")
                connections.append(("PIN", pin, ports[pin], False))
            else:
                if instance not in masters:
                    raise FigureError(f"{path}: net {name} names instance {instance}, which is not placed")
                output = pin in outputs.get(masters[instance], set())
                connections.append((instance, pin, centres[instance], output))
        nets[name] = {"connections": connections, "route": route}

    special_band = []
    for statement in section(lines, "SPECIALNETS"):
        special_band += routing(statement.partition(" + ")[2], layers, via_layers, band, units).band_shapes
    design["nets"] = nets
    design["special_band"] = special_band
    return design


# FIGURES
def slvt_share(design):
    cells = [master for master in design["masters"].values()
             if master.endswith(("_ASAP7_75t_R", "_ASAP7_75t_L", "_ASAP7_75t_SL")) and not PHYSICAL_ONLY.match(master)]
    if not cells:
        raise FigureError("no standard cells")
    slvt = sum(1 for master in cells if master.endswith("_SL"))
    share = slvt / len(cells)
    return result(share <= SLVT_LIMIT, "slvt_share",
                  f"{100 * share:.1f}% of {len(cells)} cells ({slvt} SLVT), limit {100 * SLVT_LIMIT:.0f}%")


def utilization(design, floorplan):
    units = design["units"]
    x0, y0, x1, y1 = design["core"]
    area = 0.0
    for master in design["masters"].values():
        if not PHYSICAL_ONLY.match(master):
            width, height = SIZES[master]
            area += width * height
    core = (x1 - x0) * (y1 - y0) / units / units
    same = floorplan == design["core"]
    return result(same, "utilization",
                  f"{100 * area / core:.1f}% of a {(x1 - x0) / units:.2f} x {(y1 - y0) / units:.2f} um core, "
                  f"outline {'as' if same else 'changed from'} the floorplan, which fixes it at the start utilization")


# A chain link shares its net with the flop's own fanout, because ASAP7's scan flops have a
# single output. A net whose loads are all scan inputs counts whole. On a shared net each scan
# input counts the distance to the nearest other pin of the net, the branch that reaches it.
def scan_share(design):
    nets = design["nets"]
    masters = design["masters"]
    routed = any(net["route"].length for net in nets.values())

    def scan_sink(instance, pin):
        if instance == "PIN":
            return pin.startswith("scan_out")
        master = masters[instance]
        return ((pin == "SI" and master.startswith("SDF")) or (pin == "B1" and instance.startswith("scan_mux_")) or
                (pin == "D" and instance.startswith("lockup_")))

    def loads(net):
        return [connection for connection in net["connections"]
                if (connection[0] == "PIN" and connection[1].startswith("scan_out")) or
                (connection[0] != "PIN" and not connection[3])]

    # Buffers that feed only scan inputs belong to the chain, back to the first shared net.
    sinks = {connection[:2] for net in nets.values() for connection in net["connections"] if scan_sink(*connection[:2])}
    inputs = {}
    for net in nets.values():
        for instance, pin, _, output in net["connections"]:
            if instance != "PIN" and not output:
                inputs.setdefault(instance, []).append((instance, pin))
    pending = list(nets.values())
    while pending:
        grown = []
        for net in pending:
            net_loads = loads(net)
            if not net_loads or not all(load[:2] in sinks for load in net_loads):
                continue
            for instance, _, _, output in net["connections"]:
                if output and BUFFER.match(masters[instance]) and not set(inputs[instance]) <= sinks:
                    sinks.update(inputs[instance])
                    grown.append(instance)
        grown = set(grown)
        pending = [net for net in nets.values() if any(connection[0] in grown for connection in net["connections"])]

    def hpwl(points):
        xs = [point[0] for point in points]
        ys = [point[1] for point in points]
        return max(xs) - min(xs) + max(ys) - min(ys)

    total = 0.0
    scan = 0.0
    for name, net in nets.items():
        points = [connection[2] for connection in net["connections"]]
        if len(points) < 2:
            continue
        length = net["route"].length if routed else hpwl(points)
        total += length
        scan_loads = [connection for connection in net["connections"] if connection[:2] in sinks]
        if not scan_loads:
            continue
        others = [connection for connection in net["connections"] if connection[:2] not in sinks]
        if len(scan_loads) == len(loads(net)) or all(other[0] == "PIN" for other in others):
            scan += length
            continue
        for connection in scan_loads:
            x, y = connection[2]
            scan += min(abs(x - other[2][0]) + abs(y - other[2][1]) for other in others)
    if total == 0:
        raise FigureError("no signal wire")
    share = scan / total
    units = design["units"]
    kind = "routed" if routed else "estimate from placed half-perimeters, the layout is not routed"
    return result(share < SCAN_WIRE_LIMIT, "scan_wire_share",
                  f"{100 * share:.2f}% ({scan / units:.0f} of {total / units:.0f} um, {kind}), "
                  f"limit {100 * SCAN_WIRE_LIMIT:.0f}%")


def cell_classes(design):
    counts = {name: 0 for name, _ in FLOW_CELLS}
    counts["synthesized"] = 0
    for instance, master in design["masters"].items():
        if PHYSICAL_ONLY.match(master) or master not in SIZES or master.startswith("fakeregfile"):
            continue
        name = plain(instance)
        for flow_class, pattern in FLOW_CELLS:
            if pattern.match(name):
                counts[flow_class] += 1
                break
        else:
            counts["synthesized"] += 1
    placed = sum(counts.values())
    parts = ", ".join(f"{name} {count}" for name, count in counts.items())
    print(f"INFO placed_cells: {placed} ({100.0 * placed / SIZE_TARGET - 100:+.1f}% against about {SIZE_TARGET}): {parts}")


def m7_band(design):
    band = design["band"]
    if band is None:
        raise FigureError("no M7 blockage marks the band")
    if not any(net["route"].length for net in design["nets"].values()):
        return result(False, "m7_band", "the layout has no signal wires, so the band is judged only on a routed one")
    shapes = [shape for net in design["nets"].values() for shape in net["route"].band_shapes]
    shapes += design["special_band"]
    units = design["units"]
    return result(not shapes, "m7_band",
                  f"{len(shapes)} shapes of ours on M7 in the band at x {band[0] / units:.2f} to {band[1] / units:.2f} um "
                  f"{' '.join(shapes[:3])}")


def main():
    global SIZES
    parser = argparse.ArgumentParser()
    parser.add_argument("layout", type=Path)
    parser.add_argument("--floorplan", type=Path, default=PROJECT / "build/layout/1_floorplan.def")
    args = parser.parse_args()

    lef = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lef"
    lefs = [lef / "asap7_tech_1x_201209.lef", lef / "fakeregfile_64x64.lef"]
    lefs += [lef / f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("R", "L", "SL")]
    ok = True
    try:
        SIZES, outputs, via_layers = read_lef(lefs)
        design = read_def(args.layout, SIZES, outputs, via_layers)
        print(f"layout {args.layout}")
        ok = slvt_share(design) and ok
        ok = utilization(design, read_core(args.floorplan)[1]) and ok
        ok = scan_share(design) and ok
        ok = m7_band(design) and ok
        cell_classes(design)
    except FigureError as error:
        print(f"FAIL design_figures: {error}")
        return 1
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
