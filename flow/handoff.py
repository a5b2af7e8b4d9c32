import argparse
import hashlib
import os
import re
import shutil
import sys


def fail(check, problems):
    for problem in problems:
        print(f"handoff {check}: {problem}")
    sys.exit(f"handoff {check}: FAIL, {len(problems)} problems")


def readable(path):
    return os.path.isfile(path) and os.path.getsize(path) > 0


def gds(arguments):
    import pya

    for path in (arguments.top_gds, arguments.partition_gds):
        if not readable(path):
            fail("gds", [f"missing or empty {path}"])
    top = pya.Layout()
    top.read(arguments.top_gds)
    partition = pya.Layout()
    partition.read(arguments.partition_gds)

    problems = []
    names = [cell.name for cell in top.top_cells()]
    if names != [arguments.top]:
        problems.append(f"{arguments.top_gds} has the top cells {names}, not {arguments.top} alone")
    names = [cell.name for cell in partition.top_cells()]
    if names != [arguments.partition]:
        problems.append(f"{arguments.partition_gds} has the top cells {names}, not {arguments.partition} alone")
    merged = top.cell(arguments.partition)
    if merged is None:
        problems.append(f"{arguments.top_gds} holds no cell {arguments.partition}")
    if problems:
        fail("gds", problems)

    placed = sum(1 for instance in top.cell(arguments.top).each_inst() if instance.cell.name == arguments.partition)
    if placed != 1:
        problems.append(f"{arguments.top} places {arguments.partition} {placed} times")

    # the partition's own cell must match shape for shape and instance for instance; the
    # cells below it are compared by their distinct shapes, since the top's GDS reads the
    # kit's cells once from the kit and once more from the partition's GDS
    def layers(layout, cell):
        counts = {}
        for index in layout.layer_indexes():
            size = cell.shapes(index).size()
            if size:
                info = layout.get_info(index)
                counts[(info.layer, info.datatype)] = size
        return counts

    def instances(cell):
        return sorted(f"{instance.cell.name} {instance.cplx_trans} {instance.size()}" for instance in cell.each_inst())

    def shapes(layout, cell):
        found = set()
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            for shape in cell.shapes(index).each():
                found.add((info.layer, info.datatype, str(shape)))
        return found

    original = partition.cell(arguments.partition)
    if layers(top, merged) != layers(partition, original):
        problems.append(f"the shapes of {arguments.partition} in the top differ from its own GDS")
    if instances(merged) != instances(original):
        problems.append(f"the instances in {arguments.partition} in the top differ from its own GDS")
    doubled = 0
    for index in original.called_cells():
        cell = partition.cell(index)
        copy = top.cell(cell.name)
        if copy is None:
            problems.append(f"{arguments.top_gds} lacks the cell {cell.name}")
            continue
        if shapes(top, copy) != shapes(partition, cell) or instances(copy) != instances(cell):
            problems.append(f"the cell {cell.name} in the top differs from the partition's")
        elif layers(top, copy) != layers(partition, cell):
            doubled += 1
    if problems:
        fail("gds", problems)
    print(f"handoff gds: {arguments.top_gds} holds {arguments.partition} once, as in {arguments.partition_gds}, "
          f"with its {len(list(original.called_cells()))} cells")
    if doubled:
        print(f"handoff gds: note: {doubled} of those cells carry some shapes more than once in the top's GDS")


def read_lef(path):
    macro = {"name": None, "size": None, "pins": {}, "obstructions": []}
    pin = None
    shapes = None
    layer = None
    for line in open(path):
        words = line.split("#")[0].replace(";", " ").split()
        if not words:
            continue
        keyword = words[0]
        if keyword == "MACRO":
            macro["name"] = words[1]
        elif keyword == "SIZE":
            macro["size"] = (float(words[1]), float(words[3]))
        elif keyword == "PIN":
            pin = {"direction": None, "use": "SIGNAL", "shapes": []}
            macro["pins"][words[1]] = pin
            shapes = pin["shapes"]
        elif keyword == "DIRECTION" and pin is not None:
            pin["direction"] = words[1]
        elif keyword == "USE" and pin is not None:
            pin["use"] = words[1]
        elif keyword == "OBS":
            pin = None
            shapes = macro["obstructions"]
        elif keyword == "LAYER":
            layer = words[1]
        elif keyword in ("RECT", "POLYGON"):
            if shapes is None:
                raise ValueError(f"{path}: a {keyword} outside a pin or the obstructions")
            numbers = [float(word) for word in words[1:] if re.match(r"^-?[0-9.]+$", word)]
            shapes.append((layer, numbers))
        elif keyword == "END" and len(words) > 1 and pin is not None and words[1] in macro["pins"]:
            pin = None
            shapes = None
        elif keyword == "END" and len(words) == 1 and shapes is macro["obstructions"]:
            shapes = None
    return macro


def read_def_pins(path):
    pins = {}
    inside = False
    statement = []
    for line in open(path):
        if line.startswith("PINS "):
            inside = True
            continue
        if line.startswith("END PINS"):
            break
        if not inside:
            continue
        statement.extend(line.split())
        if statement and statement[-1] == ";":
            words = statement
            statement = []
            if words[0] != "-":
                continue
            pin = {"direction": None, "use": "SIGNAL"}
            for index, word in enumerate(words[:-1]):
                if word == "DIRECTION":
                    pin["direction"] = words[index + 1]
                elif word == "USE":
                    pin["use"] = words[index + 1]
            pins[words[1]] = pin
    return pins


def lef(arguments):
    for path in (arguments.lef, arguments.def_file):
        if not readable(path):
            fail("lef", [f"missing or empty {path}"])
    macro = read_lef(arguments.lef)
    expected = read_def_pins(arguments.def_file)
    problems = []
    if macro["name"] != arguments.level:
        problems.append(f"the abstract is of {macro['name']}, not {arguments.level}")
    if not expected:
        problems.append(f"{arguments.def_file} has no pins")
    if macro["size"] is None:
        problems.append("the abstract has no size")

    # pins
    for name, pin in sorted(expected.items()):
        abstract = macro["pins"].get(name)
        if abstract is None:
            problems.append(f"pin {name} is missing")
            continue
        if not abstract["shapes"]:
            problems.append(f"pin {name} has no shape")
        if abstract["use"] != pin["use"]:
            problems.append(f"pin {name} is of use {abstract['use']}, the layout's of {pin['use']}")
        if pin["use"] == "SIGNAL" and abstract["direction"] != pin["direction"]:
            problems.append(f"pin {name} is an {abstract['direction']}, the layout's an {pin['direction']}")
        if pin["use"] in ("POWER", "GROUND"):
            off = sorted({layer for layer, _ in abstract["shapes"] if layer != arguments.strap_layer})
            if off:
                problems.append(f"supply pin {name} has shapes on {', '.join(off)}, not on {arguments.strap_layer} alone")
    for name in sorted(set(macro["pins"]) - set(expected)):
        problems.append(f"pin {name} is not in the layout")
    supplies = [name for name, pin in expected.items() if pin["use"] in ("POWER", "GROUND")]
    if not supplies:
        problems.append("the layout has no supply pins")

    # obstructions over the whole block
    if macro["size"] is not None:
        width, height = macro["size"]
        for layer in arguments.obstruction_layers.split():
            covering = [numbers for name, numbers in macro["obstructions"] if name == layer and len(numbers) == 4
                        and numbers[0] <= 0 and numbers[1] <= 0 and numbers[2] >= width and numbers[3] >= height]
            if not covering:
                problems.append(f"no obstruction covers the block on {layer}")

    # the chip's layer
    for name, pin in macro["pins"].items():
        if any(layer == arguments.free_layer for layer, _ in pin["shapes"]):
            problems.append(f"pin {name} has a shape on {arguments.free_layer}")
    if any(layer == arguments.free_layer for layer, _ in macro["obstructions"]):
        problems.append(f"an obstruction lies on {arguments.free_layer}")

    if problems:
        fail("lef", problems)
    print(f"handoff lef: {arguments.lef}: {len(expected)} pins as in the layout, supply pins {' '.join(sorted(supplies))} "
          f"on {arguments.strap_layer}, obstructions on {arguments.obstruction_layers}, nothing on {arguments.free_layer}")


def liberty(arguments):
    if not readable(arguments.lib):
        fail("liberty", [f"missing or empty {arguments.lib}"])
    if not readable(arguments.mean):
        fail("liberty", [f"missing or empty {arguments.mean}"])
    mean = float(open(arguments.mean).read().split()[0])
    arcs = {}
    pin = None
    kind = None
    edge = None
    for line in open(arguments.lib):
        match = re.match(r'^\s*pin\("?([^")]+)"?\)', line)
        if match:
            pin = match.group(1)
            kind = None
            continue
        match = re.search(r"timing_type\s*:\s*(\w+)\s*;", line)
        if match:
            kind = match.group(1)
            continue
        match = re.match(r"^\s*cell_(rise|fall)\(scalar\)", line)
        if match:
            edge = match.group(1)
            continue
        match = re.search(r'values\("([-0-9.eE]+)"\)', line)
        if match and pin == arguments.clock and kind in ("min_clock_tree_path", "max_clock_tree_path") and edge:
            arcs[(kind, edge)] = float(match.group(1))
            edge = None
    problems = []
    for kind in ("min_clock_tree_path", "max_clock_tree_path"):
        if (kind, "rise") not in arcs:
            problems.append(f"{arguments.lib} gives {arguments.clock} no {kind} rise arc")
    if not problems:
        low = arcs[("min_clock_tree_path", "rise")]
        high = arcs[("max_clock_tree_path", "rise")]
        if not low <= mean <= high:
            problems.append(f"the clock tree path of {arguments.clock} ({low:.3f} to {high:.3f} ns) does not hold "
                            f"the registers' mean arrival of {mean:.3f} ns ({arguments.mean})")
    if problems:
        fail("liberty", problems)
    print(f"handoff liberty: {arguments.lib}: {arguments.clock} clock tree path {low:.3f} to {high:.3f} ns, "
          f"registers' mean arrival {mean:.3f} ns")


def scanchains(arguments):
    if not readable(arguments.def_file):
        fail("def", [f"missing or empty {arguments.def_file}"])
    declared = None
    chains = 0
    ended = False
    for line in open(arguments.def_file):
        if declared is None:
            match = re.match(r"^SCANCHAINS\s+(\d+)\s*;", line)
            if match:
                declared = int(match.group(1))
        elif line.startswith("END SCANCHAINS"):
            ended = True
            break
        elif re.match(r"^\s*-\s+\S+", line):
            chains += 1
    problems = []
    if declared is None:
        problems.append(f"{arguments.def_file} has no SCANCHAINS section")
    elif not ended:
        problems.append(f"the SCANCHAINS section of {arguments.def_file} has no end")
    elif declared == 0 or chains != declared:
        problems.append(f"the SCANCHAINS section of {arguments.def_file} declares {declared} chains and lists {chains}")
    if problems:
        fail("def", problems)
    print(f"handoff def: {arguments.def_file}: {chains} scan chains")


def spef(arguments):
    problems = []
    export = os.path.join(arguments.signoff, arguments.level, "layout", "export.tcl")
    exported = os.path.join(arguments.signoff, arguments.level, "layout", "final.odb")
    database = os.path.join(arguments.flow, arguments.level, "6_final.odb")
    source = None
    if readable(export):
        match = re.search(r'set ::so::odb "([^"]*)"', open(export).read())
        source = match.group(1) if match else None
    if source is None or not readable(database) or os.path.realpath(source) != os.path.realpath(database):
        problems.append(f"sign-off's layout of {arguments.level} is not from {database} (export: {source})")
    elif not readable(exported) or os.path.getmtime(exported) < os.path.getmtime(database):
        problems.append(f"{database} is newer than sign-off's layout of it, {exported}")

    copies = []
    for pair in arguments.corners.split():
        corner, name = pair.split(":")
        timing = os.path.join(arguments.signoff, arguments.level, "timing")
        read = set()
        modes = sorted(os.listdir(timing)) if os.path.isdir(timing) else []
        for mode in modes:
            script = os.path.join(timing, mode, name, "sta.tcl")
            if readable(script):
                match = re.search(r'set ::so::spef "([^"]*)"', open(script).read())
                if match:
                    read.add(match.group(1))
        if len(read) != 1:
            problems.append(f"sign-off's timing of {arguments.level} at {name} reads {len(read)} parasitics files: {sorted(read)}")
            continue
        path = read.pop()
        if not readable(path):
            problems.append(f"missing or empty {path}")
            continue
        with open(path) as head:
            header = head.read(4096)
        if f'*DESIGN "{arguments.level}"' not in header:
            problems.append(f"{path} is not of {arguments.level}")
        copies.append((path, os.path.join(arguments.out, f"{arguments.level}_{corner}.spef"), modes))
    if problems:
        fail("spef", problems)
    for path, copy, modes in copies:
        shutil.copyfile(path, copy)
        print(f"handoff spef: {copy} from {path}, which sign-off's timing of modes {', '.join(modes)} read")


def manifest(arguments):
    problems = []
    for name in arguments.files:
        path = os.path.join(arguments.folder, name)
        if not os.path.isfile(path):
            problems.append(f"{name} is missing")
        elif os.path.getsize(path) == 0:
            problems.append(f"{name} is empty")
    for name in sorted(os.listdir(arguments.folder)):
        if name not in arguments.files and name != arguments.name:
            problems.append(f"{name} is not one of the views")
    if problems:
        fail("manifest", problems)
    lines = [f"run\t{arguments.run}", f"commit\t{arguments.commit}", f"tree\t{arguments.tree}", "", "file\tbytes\tsha256"]
    for name in arguments.files:
        digest = hashlib.sha256()
        with open(os.path.join(arguments.folder, name), "rb") as view:
            for block in iter(lambda: view.read(1 << 20), b""):
                digest.update(block)
        lines.append(f"{name}\t{os.path.getsize(os.path.join(arguments.folder, name))}\t{digest.hexdigest()}")
    with open(os.path.join(arguments.folder, arguments.name), "w") as out:
        out.write("\n".join(lines) + "\n")
    print(f"handoff manifest: {len(arguments.files)} views of run {arguments.run} at {arguments.commit} ({arguments.tree}) "
          f"in {os.path.join(arguments.folder, arguments.name)}")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("gds")
    command.add_argument("top")
    command.add_argument("top_gds")
    command.add_argument("partition")
    command.add_argument("partition_gds")
    command.set_defaults(check=gds)

    command = commands.add_parser("lef")
    command.add_argument("level")
    command.add_argument("lef")
    command.add_argument("def_file")
    command.add_argument("--strap-layer", default="TopMetal1")
    command.add_argument("--free-layer", default="TopMetal2")
    command.add_argument("--obstruction-layers", default="Metal1 Metal2 Metal3 Metal4 Metal5")
    command.set_defaults(check=lef)

    command = commands.add_parser("liberty")
    command.add_argument("lib")
    command.add_argument("mean")
    command.add_argument("--clock", default="clk")
    command.set_defaults(check=liberty)

    command = commands.add_parser("def")
    command.add_argument("def_file")
    command.set_defaults(check=scanchains)

    command = commands.add_parser("spef")
    command.add_argument("level")
    command.add_argument("flow")
    command.add_argument("signoff")
    command.add_argument("out")
    command.add_argument("corners", help="pairs of view and sign-off corner, as slow:slow_1p08V_125C")
    command.set_defaults(check=spef)

    command = commands.add_parser("manifest")
    command.add_argument("folder")
    command.add_argument("name")
    command.add_argument("run")
    command.add_argument("commit")
    command.add_argument("tree")
    command.add_argument("files", nargs="+")
    command.set_defaults(check=manifest)

    arguments = parser.parse_args()
    arguments.check(arguments)


if __name__ == "__main__":
    main()
