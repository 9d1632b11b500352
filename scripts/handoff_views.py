"""Hand-off view checks"""

import argparse
import re
import sys
from pathlib import Path


class CheckError(Exception):
    pass


def need(path):
    path = Path(path)
    if not path.is_file():
        raise CheckError(f"missing file {path}")
    return path


# Netlist of an empty chip around the array

def write_wrapper(args):
    declarations = []
    with need(args.netlist).open() as stream:
        for line in stream:
            if re.match(rf"\s*module\s+{args.top}\b", line):
                break
        else:
            raise CheckError(f"{args.netlist} has no module {args.top}")
        for line in stream:
            match = re.match(r"\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;", line)
            if match:
                declarations.append((match.group(1), (match.group(2) or "").strip(), match.group(3)))
            elif re.match(r"\s*(wire|[A-Za-z_]\w*\s+\\?\S+\s*\()", line):
                break
    if not declarations:
        raise CheckError(f"{args.netlist} declares no ports for {args.top}")
    names = [name for _, _, name in declarations]
    lines = [f"// {args.top} alone in a chip, written by scripts/handoff_views.py from {Path(args.netlist).name}",
             f"module {args.top}_chip ({', '.join(names)});"]
    lines += [f"  {direction} {width + ' ' if width else ''}{name};" for direction, width, name in declarations]
    connections = ",\n    ".join(f".{name}({name})" for name in names)
    lines += [f"  {args.top} u_array (\n    {connections});", "endmodule", ""]
    Path(args.out).write_text("\n".join(lines))
    print(f"wrapper: {len(names)} ports of {args.top} in {args.out}")


# LEF abstract against the layout

def read_lef(path, macro):
    text = need(path).read_text()
    if not re.search(r"^END LIBRARY\s*$", text, re.M):
        raise CheckError(f"{path} has no END LIBRARY line")
    match = re.search(rf"^MACRO {macro}\n(.*?)^END {macro}\n", text, re.M | re.S)
    if not match:
        raise CheckError(f"{path} has no complete MACRO {macro}")
    body = match.group(1)
    size = re.search(r"^\s*SIZE (\S+) BY (\S+) ;", body, re.M)
    if not size:
        raise CheckError(f"{path}: {macro} has no SIZE")
    pins = {}
    for pin in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1\n", body, re.M | re.S):
        use = re.search(r"USE (\w+)", pin.group(2))
        shapes = set()
        layer = None
        for line in pin.group(2).splitlines():
            if found := re.match(r"\s*LAYER (\S+) ;", line):
                layer = found.group(1)
            elif found := re.match(r"\s*RECT\s+(\S+) (\S+) (\S+) (\S+) ;", line):
                shapes.add((layer, *(round(float(value) * 1000) for value in found.groups())))
        pins[pin.group(1)] = {"use": use.group(1) if use else "SIGNAL", "shapes": shapes}
    obstruction = re.search(r"^  OBS\n(.*?)^  END\n", body, re.M | re.S)
    obstructed = set(re.findall(r"LAYER (\S+) ;", obstruction.group(1))) if obstruction else set()
    return (round(float(size.group(1)) * 1000), round(float(size.group(2)) * 1000)), pins, obstructed


def read_def(path):
    die = None
    pins = {}
    stripes = {}
    routed = set()
    section = None
    pin = None
    pending = []
    net = None
    with need(path).open() as stream:
        for line in stream:
            if found := re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line):
                x1, y1, x2, y2 = map(int, found.groups())
                die = (x2 - x1, y2 - y1)
            elif found := re.match(r"(PINS|SPECIALNETS|NETS) \d+", line):
                section = found.group(1)
            elif line.startswith("END "):
                section = None
            elif section == "PINS":
                if found := re.match(r"\s*- (\S+) \+ NET \S+.*?\+ USE (\w+)", line):
                    pin = found.group(1)
                    pins[pin] = {"use": found.group(2), "shapes": set()}
                elif found := re.match(r"\s*\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line):
                    pending.append((found.group(1), *map(int, found.groups()[1:])))
                elif found := re.match(r"\s*\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", line):
                    if found.group(4) != "N":
                        raise CheckError(f"{path}: pin {pin} is placed {found.group(4)}, which this check cannot turn")
                    x, y = int(found.group(2)), int(found.group(3))
                    for layer, x1, y1, x2, y2 in pending:
                        pins[pin]["shapes"].add((layer, x + x1, y + y1, x + x2, y + y2))
                    pending = []
            elif section == "SPECIALNETS":
                if found := re.match(r"\s*- (\S+)", line):
                    net = found.group(1)
                for found in re.finditer(r"(M\d+) (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)", line):
                    layer, width, x1, y1 = found.group(1), int(found.group(2)), int(found.group(3)), int(found.group(4))
                    x2 = x1 if found.group(5) == "*" else int(found.group(5))
                    y2 = y1 if found.group(6) == "*" else int(found.group(6))
                    if width == 0:
                        continue
                    half = width // 2
                    if x1 == x2:
                        shape = (layer, x1 - half, min(y1, y2), x1 + half, max(y1, y2))
                    else:
                        shape = (layer, min(x1, x2), y1 - half, max(x1, x2), y1 + half)
                    stripes.setdefault(net, set()).add(shape)
                    routed.add(layer)
            elif section == "NETS":
                routed.update(re.findall(r"\b(M\d+)\b", line))
    if die is None or not pins:
        raise CheckError(f"{path} has no DIEAREA or no PINS")
    return die, pins, stripes, routed


def check_abstract(args):
    problems = []
    size, lef_pins, obstructed = read_lef(args.lef, args.top)
    die, def_pins, stripes, routed = read_def(args.defn)
    print(f"abstract: {args.top} {size[0] / 1000} x {size[1] / 1000} um, {len(lef_pins)} pins, "
          f"obstructions on {' '.join(sorted(obstructed))}")
    if size != die:
        problems.append(f"outline {size} in the LEF, die {die} in the DEF")
    for name in sorted(set(def_pins) - set(lef_pins)):
        problems.append(f"pin {name} is in the DEF only")
    for name in sorted(set(lef_pins) - set(def_pins)):
        problems.append(f"pin {name} is in the LEF only")
    layers = {}
    for name in sorted(set(lef_pins) & set(def_pins)):
        lef, layout = lef_pins[name], def_pins[name]
        if lef["use"] != layout["use"]:
            problems.append(f"pin {name} is {lef['use']} in the LEF and {layout['use']} in the DEF")
        if lef["shapes"] != layout["shapes"]:
            problems.append(f"pin {name}: {len(lef['shapes'])} shapes in the LEF differ from {len(layout['shapes'])} "
                            f"in the DEF")
        for shape in lef["shapes"]:
            layers.setdefault(lef["use"], {}).setdefault(shape[0], 0)
            layers[lef["use"]][shape[0]] += 1
    for use, counts in sorted(layers.items()):
        print(f"abstract: {use.lower()} pin shapes by layer: "
              + ", ".join(f"{layer} {count}" for layer, count in sorted(counts.items())))

    # Check that the power pins cover the straps of their layer
    for name, pin in sorted(lef_pins.items()):
        if pin["use"] not in ("POWER", "GROUND"):
            continue
        pin_layers = {shape[0] for shape in pin["shapes"]}
        straps = {shape for shape in stripes.get(name, set()) if shape[0] in pin_layers}
        if not straps:
            problems.append(f"{name} has no straps on {' '.join(sorted(pin_layers))} in the DEF")
        uncovered = [strap for strap in straps if not any(
            shape[0] == strap[0] and shape[1] <= strap[1] and shape[2] <= strap[2] and shape[3] >= strap[3]
            and shape[4] >= strap[4] for shape in pin["shapes"])]
        if uncovered:
            problems.append(f"{name}: {len(uncovered)} of {len(straps)} straps lie outside its pin shapes")
        print(f"abstract: {name} ({pin['use'].lower()}) has {len(pin['shapes'])} shapes on "
              f"{' '.join(sorted(pin_layers))}, covering {len(straps) - len(uncovered)} of its {len(straps)} straps "
              f"there")
    print(f"abstract: the DEF routes on {' '.join(sorted(routed))}")
    unobstructed = sorted(routed - obstructed)
    if unobstructed:
        problems.append(f"the layout is routed on {' '.join(unobstructed)}, which the LEF leaves unobstructed")
    return problems


# Stream of the layout

def check_gds(args):
    try:
        import klayout.db as kdb
    except ImportError as error:
        raise CheckError(f"the klayout module is missing: {error}")
    problems = []
    layout = read_stream(kdb, args.gds)
    tops = [cell.name for cell in layout.top_cells()]
    print(f"gds: {args.gds}: {layout.cells()} cells, top cells {' '.join(tops)}, dbu {layout.dbu} um")
    if tops != [args.top]:
        problems.append(f"top cells are {tops}, expected {args.top} alone")
    top = layout.cell(args.top)
    if top is None:
        raise CheckError(f"{args.gds} has no cell {args.top}")

    # Sort out the cells without layout
    # The kit has no layout for the memories, so their cells are expected empty and are listed.
    empty = []
    for cell in layout.each_cell():
        if cell.is_ghost_cell() or (cell.is_empty() and cell.child_cells() == 0):
            empty.append(cell.name)
    allowed = [name for name in empty if args.empty and re.fullmatch(args.empty, name)]
    for name in sorted(set(empty) - set(allowed)):
        problems.append(f"cell {name} has no layout")
    print(f"gds: empty cells: {' '.join(sorted(allowed)) or 'none'} (expected empty: {args.empty or 'none'})")

    # Compare the outline with the die
    die, _, _, _ = read_def(args.defn)
    box = top.dbbox()
    print(f"gds: {args.top} spans {box.left:.3f} {box.bottom:.3f} to {box.right:.3f} {box.top:.3f} um, "
          f"die {die[0] / 1000:.3f} x {die[1] / 1000:.3f} um")
    if box.left < -0.001 or box.bottom < -0.001 or box.right > die[0] / 1000 + 0.001 or box.top > die[1] / 1000 + 0.001:
        problems.append(f"{args.top} reaches outside the die")
    if box.width() < 0.99 * die[0] / 1000 or box.height() < 0.99 * die[1] / 1000:
        problems.append(f"{args.top} covers less than 99% of the die in width or height")
    if not any(not top.begin_shapes_rec(index).at_end() for index in layout.layer_indexes()):
        problems.append(f"{args.top} holds no shapes")

    # Compare a hard block with its own stream
    if args.block:
        block_gds, block_name, count = args.block
        placed = sum(1 for instance in top.each_inst() for _ in range(instance.size())
                     if instance.cell.name == block_name)
        print(f"gds: {placed} placements of {block_name} in {args.top}")
        if placed != int(count):
            problems.append(f"{placed} placements of {block_name}, expected {count}")
        block = read_stream(kdb, block_gds)
        for source, label in ((layout, args.gds), (block, block_gds)):
            cell = source.cell(block_name)
            if cell is None:
                raise CheckError(f"{label} has no cell {block_name}")
        ours = census(layout, layout.cell(block_name))
        theirs = census(block, block.cell(block_name))
        print(f"gds: {block_name} holds {sum(ours.values())} shapes and placements here and {sum(theirs.values())} "
              f"in {block_gds}")
        if ours != theirs:
            differing = sorted(set(ours) ^ set(theirs) | {key for key in ours if ours[key] != theirs.get(key)})
            problems.append(f"{block_name} differs from {block_gds} in {len(differing)} layers or cells, first "
                            f"{differing[0]}")
    return problems


def read_stream(kdb, path):
    layout = kdb.Layout()
    try:
        layout.read(str(need(path)))
    except RuntimeError as error:
        raise CheckError(f"{path} could not be read: {str(error).splitlines()[0]}")
    return layout


def census(layout, cell):
    counts = {}
    for index in layout.layer_indexes():
        size = cell.shapes(index).size()
        if size:
            info = layout.get_info(index)
            counts[f"layer {info.layer}/{info.datatype}"] = size
    for instance in cell.each_inst():
        key = f"cell {instance.cell.name}"
        counts[key] = counts.get(key, 0) + instance.size()
    return counts


# Timing model against flat timing

def read_model(path):
    """Map (pin, kind, transition, clock) to a scalar or to a table over the output load, and pin to its capacitance."""
    kinds = {"setup_rising": "setup", "hold_rising": "hold", "rising_edge": "clock_to_output"}
    known = set(kinds) | {"min_clock_tree_path", "max_clock_tree_path"}
    arcs = {}
    capacitances = {}
    skipped = {}
    pin = timing = None
    table = None
    for number, line in enumerate(need(path).read_text().splitlines(), 1):
        if found := re.match(r'\s*pin\("([^"]+)"\)', line):
            pin, timing = found.group(1), None
        elif pin is not None and timing is None and (found := re.match(r"\s*capacitance : ([-+.\deE]+);", line)):
            capacitances[pin] = float(found.group(1))
        elif re.match(r"\s*timing\(\)", line):
            timing = {}
        elif timing is not None and (found := re.match(r'\s*related_pin : "(\S+)";', line)):
            timing["clock"] = found.group(1)
        elif timing is not None and (found := re.match(r"\s*timing_type : (\w+);", line)):
            if found.group(1) not in known:
                raise CheckError(f"{path} line {number}: timing type {found.group(1)} is not compared by this check")
            timing["type"] = found.group(1)
        elif timing is not None and (found := re.match(r"\s*(rise|fall)_constraint\((\w+)\)", line)):
            table = {"transition": found.group(1), "scalar": found.group(2) == "scalar"}
        elif timing is not None and (found := re.match(r"\s*cell_(rise|fall)\((\w+)\)", line)):
            table = {"transition": found.group(1), "scalar": found.group(2) == "scalar"}
        elif table is not None and (found := re.match(r'\s*index_1\("([^"]+)"\);', line)):
            table["index"] = [float(value) for value in found.group(1).split(",")]
        elif table is not None and (found := re.match(r'\s*values\("([^"]+)"\);', line)):
            values = [float(value) for value in found.group(1).split(",")]
            kind = kinds.get(timing.get("type"))
            if kind is None:
                skipped[timing.get("type")] = skipped.get(timing.get("type"), 0) + 1
            else:
                if table["scalar"] and len(values) != 1 or not table["scalar"] and len(values) != len(table["index"]):
                    raise CheckError(f"{path} line {number}: table of {len(values)} values does not fit its index")
                if kind != "clock_to_output" and not table["scalar"]:
                    raise CheckError(f"{path} line {number}: {kind} of {pin} is a table, which this check cannot read")
                key = (pin, kind, table["transition"], timing["clock"])
                arcs[key] = values[0] if table["scalar"] else (table["index"], values)
            table = None
    if not arcs:
        raise CheckError(f"{path} holds no setup, hold or clock-to-output arcs")
    return arcs, capacitances, skipped


def interpolate(index, values, load):
    if load <= index[0]:
        low = 0
    elif load >= index[-1]:
        low = len(index) - 2
    else:
        low = max(position for position, point in enumerate(index) if point <= load)
        low = min(low, len(index) - 2)
    share = (load - index[low]) / (index[low + 1] - index[low])
    return values[low] + share * (values[low + 1] - values[low])


def compare(args):
    arcs, capacitances, skipped = read_model(args.lib)
    flat = {}
    early = {}
    exceptions = set()
    with need(args.flat).open() as stream:
        header = stream.readline().rstrip("\n").split("\t")
        if header != ["port", "kind", "transition", "clock", "flat_ps", "endpoint", "load_ff"]:
            raise CheckError(f"{args.flat} has the header {header}")
        for number, line in enumerate(stream, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 7:
                raise CheckError(f"{args.flat} line {number} has {len(fields)} fields")
            port, kind, transition, clock, value, endpoint, load = fields
            row = {"value": float(value), "endpoint": endpoint, "load": float(load) if load else None}
            if kind == "clock_to_output_min":
                early[(port, "clock_to_output", transition, clock)] = row
            elif kind == "exception":
                exceptions.add(port)
            elif kind in ("setup", "hold", "clock_to_output"):
                flat[(port, kind, transition, clock)] = row
            else:
                raise CheckError(f"{args.flat} line {number}: unknown kind {kind}")
    if not flat:
        raise CheckError(f"{args.flat} holds no port figures")
    problems = []
    rows = []

    # Leave out the ports under a max-delay exception
    # The model counts their paths against the capture clock's latency, which the exception ignores, so its
    # figure there is no requirement that flat timing can confirm.
    for port in sorted(exceptions):
        left = [key for key in arcs if key[0] == port]
        print(f"compare: {port} is bounded by a max-delay exception, its {len(left)} model arcs are not compared")
        for key in left:
            del arcs[key]
        for key in [key for key in flat if key[0] == port]:
            del flat[key]
    for key in sorted(set(arcs) | set(flat)):
        if key not in flat:
            problems.append(f"{' '.join(key)}: in the model, but flat timing finds no such path")
            continue
        if key not in arcs:
            problems.append(f"{' '.join(key)}: flat timing finds a path ({flat[key]['value']:.1f} ps), "
                            f"which the model lacks")
            continue
        row = flat[key]
        if key[1] == "clock_to_output":
            if row["endpoint"] != "rise":
                problems.append(f"{' '.join(key)}: launched by a falling edge, which the model has no arc for")
            # Read the table at the load plus the pin's own capacitance
            # OpenSTA adds an output pin's capacitance to the load on its net, so the next level times the port there.
            if key[0] not in capacitances:
                problems.append(f"{key[0]}: the model gives the output no capacitance")
                continue
            row["pin_ff"] = capacitances[key[0]]
            model = interpolate(*arcs[key], row["load"] + row["pin_ff"])
        else:
            model = arcs[key]
        rows.append((key, model, row, model - row["value"]))
    with open(args.report, "w") as stream:
        stream.write(f"Timing model {args.lib} against flat timing {args.flat}, in ps; difference is model less flat\n")
        stream.write(f"{'port':<20} {'kind':<16} {'edge':<5} {'clock':<6} {'model':>10} {'flat':>10} "
                     f"{'difference':>11}  endpoint or load\n")
        for key, model, row, difference in sorted(rows, key=lambda entry: -abs(entry[3])):
            where = row["endpoint"] if key[1] != "clock_to_output" else f"{row['load']:g} + {row['pin_ff']:g} fF"
            stream.write(f"{key[0]:<20} {key[1]:<16} {key[2]:<5} {key[3]:<6} {model:10.1f} {row['value']:10.1f} "
                         f"{difference:11.1f}  {where}\n")
    print(f"compare: {len(rows)} arcs of {len(arcs)} in the model matched to flat timing, table in {args.report}")
    for kind in ("setup", "hold", "clock_to_output"):
        chosen = [entry for entry in rows if entry[0][1] == kind]
        if not chosen:
            problems.append(f"no {kind} arc was compared")
            continue
        worst = max(chosen, key=lambda entry: abs(entry[3]))
        mean = sum(entry[3] for entry in chosen) / len(chosen)
        over = [entry for entry in chosen if abs(entry[3]) > args.tolerance]
        print(f"compare: {kind}: {len(chosen)} arcs, mean difference {mean:+.1f} ps, worst {worst[3]:+.1f} ps at "
              f"{worst[0][0]} {worst[0][2]} ({worst[1]:.1f} against {worst[2]['value']:.1f} ps), {len(over)} beyond "
              f"{args.tolerance:g} ps")
        for key, model, row, difference in sorted(over, key=lambda entry: -abs(entry[3]))[:5]:
            problems.append(f"{key[0]} {kind} {key[2]} {key[3]}: model {model:.1f} ps, flat {row['value']:.1f} ps, "
                            f"{difference:+.1f} ps")
        if len(over) > 5:
            problems.append(f"and {len(over) - 5} more {kind} arcs beyond {args.tolerance:g} ps")
    spread = [(row["value"] - early[key]["value"], key) for key, _, row, _ in rows if key in early]
    if spread:
        widest = max(spread)
        print(f"compare: the earliest clock-to-output is up to {widest[0]:.1f} ps before the latest "
              f"({widest[1][0]} {widest[1][2]}), and the model holds the latest alone")
    for kind, count in sorted(skipped.items()):
        print(f"compare: {count} {kind} tables not compared")
    return problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    wrapper = commands.add_parser("wrapper")
    wrapper.add_argument("netlist")
    wrapper.add_argument("top")
    wrapper.add_argument("out")
    abstract = commands.add_parser("abstract")
    abstract.add_argument("lef")
    abstract.add_argument("defn", metavar="def")
    abstract.add_argument("top")
    gds = commands.add_parser("gds")
    gds.add_argument("gds")
    gds.add_argument("defn", metavar="def")
    gds.add_argument("top")
    gds.add_argument("--empty", default="")
    gds.add_argument("--block", nargs=3, metavar=("GDS", "CELL", "COUNT"))
    check = commands.add_parser("compare")
    check.add_argument("lib")
    check.add_argument("flat")
    check.add_argument("report")
    check.add_argument("--tolerance", type=float, required=True)
    check.add_argument("--top", default="corr_array")
    args = parser.parse_args()
    try:
        if args.command == "wrapper":
            write_wrapper(args)
            return 0
        checks = {"abstract": check_abstract, "gds": check_gds, "compare": compare}
        problems = checks[args.command](args)
    except CheckError as error:
        problems = [str(error)]
    for problem in problems:
        print(f"{args.command}: problem: {problem}")
    print(f"{args.command}: {'PASS' if not problems else 'FAIL'} {args.top}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
