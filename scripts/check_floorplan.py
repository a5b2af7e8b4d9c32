import argparse
import fnmatch
import os
import subprocess
import sys

# the database is read by openroad's python, so the script restarts itself there
try:
    import odb
except ImportError:
    os.execvp("openroad", ["openroad", "-python", "-no_splash", *sys.argv])

SETTINGS = r"""
source flow/kit.tcl
source flow/%s.tcl
foreach name {utilization_target macro_orientations macro_halo_x macro_halo_y channel_min
              min_signal_layer max_signal_layer pin_layer_horizontal pin_layer_vertical
              strap_layer tech_lef cell_lef} {
  puts "$name\t[set $name]"
}
if {[info exists utilization_tolerance]} {
  puts "utilization_tolerance\t$utilization_tolerance"
}
foreach {region patterns} $pin_regions {
  puts "pins\t$region\t$patterns"
}
foreach {clock count} $scan_chains {
  puts "chains\t$clock\t$count"
}
foreach sram $srams {
  puts "lef\t$sram_dir/lef/$sram.lef"
}
foreach block $hardened_blocks {
  puts "lef\t[dict get $block lef]"
}
"""

LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]


def read_settings(level):
    output = subprocess.run(["tclsh"], input=SETTINGS % level, capture_output=True, text=True, check=True).stdout
    settings = {"pins": [], "chains": {}, "lef": []}
    for line in output.splitlines():
        name, *values = line.split("\t")
        if name == "pins":
            settings["pins"].append((values[0], values[1].split()))
        elif name == "chains":
            settings["chains"][values[0]] = int(values[1])
        elif name == "lef":
            settings["lef"].append(values[0])
        else:
            settings[name] = values[0]
    return settings


def load(path, settings):
    database = odb.dbDatabase.create()
    if path.endswith(".odb"):
        odb.read_db(database, path)
    else:
        for lef in [settings["tech_lef"], settings["cell_lef"], *settings["lef"]]:
            odb.read_lef(database, lef)
        odb.read_def(database.getTech(), path)
    return database


class Box:
    def __init__(self, x0, y0, x1, y1):
        self.x0, self.y0, self.x1, self.y1 = x0, y0, x1, y1

    @classmethod
    def of(cls, rect, dbu):
        return cls(rect.xMin() / dbu, rect.yMin() / dbu, rect.xMax() / dbu, rect.yMax() / dbu)

    def overlaps(self, other):
        return self.x0 < other.x1 and other.x0 < self.x1 and self.y0 < other.y1 and other.y0 < self.y1

    def inside(self, other):
        return self.x0 >= other.x0 and self.y0 >= other.y0 and self.x1 <= other.x1 and self.y1 <= other.y1

    def grown(self, dx, dy):
        return Box(self.x0 - dx, self.y0 - dy, self.x1 + dx, self.y1 + dy)

    def area(self):
        return (self.x1 - self.x0) * (self.y1 - self.y0)

    def __str__(self):
        return f"({self.x0:.2f} {self.y0:.2f}) ({self.x1:.2f} {self.y1:.2f})"


class Report:
    def __init__(self):
        self.failed = 0

    def item(self, name, passed, detail):
        self.failed += not passed
        print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")


def cell_area(block, dbu):
    cells = macros = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType() == "CORE_SPACER":
            continue
        area = master.getWidth() * master.getHeight() / dbu / dbu
        if master.isBlock():
            macros += area
        else:
            cells += area
    return cells, macros


def check_utilization(report, level, block, dbu, core, settings, partition):
    cells, macros = cell_area(block, dbu)
    own = (cells + macros) / core.area() * 100
    if level != "unadilla_me":
        report.item("utilization", True, f"{own:.1f}% of this level's core (cells {cells:.0f} um2, macros {macros:.0f} um2); "
                    f"the {settings['utilization_target']}% target is judged over both levels at the top")
        return
    if partition is None:
        report.item("utilization", False, "the partition's database is needed (--partition)")
        return
    core_cells, core_macros = cell_area(partition.getChip().getBlock(), partition.getTech().getDbUnitsPerMicron())
    total = (cells + core_cells + core_macros) / core.area() * 100
    target = float(settings["utilization_target"])
    tolerance = float(settings.get("utilization_tolerance", 0))
    report.item("utilization", abs(total - target) <= tolerance,
                f"{total:.1f}% of the top's core over both levels (top cells {cells:.0f}, partition cells {core_cells:.0f}, "
                f"SRAMs {core_macros:.0f} um2), target {target:.0f} +/- {tolerance:.0f}%")


def pin_edge(inst, box, dbu):
    """The macro edge that its signal pins lie on."""
    distances = {}
    for iterm in inst.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND"):
            continue
        bbox = Box.of(iterm.getBBox(), dbu)
        for edge, distance in (("south", bbox.y0 - box.y0), ("north", box.y1 - bbox.y1),
                               ("west", bbox.x0 - box.x0), ("east", box.x1 - bbox.x1)):
            distances[edge] = max(distances.get(edge, 0.0), distance)
    return min(distances, key=distances.get)


def check_macros(report, block, dbu, core, settings, macros, cells, global_placement):
    allowed = settings["macro_orientations"].split()
    channel = float(settings["channel_min"])
    wrong = [f"{name} {inst.getOrient()}" for name, inst, box in macros if inst.getOrient() not in allowed]
    report.item("macro orientation", not wrong, ", ".join(wrong) if wrong else f"{len(macros)} macros in {' or '.join(allowed)}")

    blocked = []
    for name, inst, box in macros:
        edge = pin_edge(inst, box, dbu)
        front = {"south": Box(box.x0, box.y0 - channel, box.x1, box.y0),
                 "north": Box(box.x0, box.y1, box.x1, box.y1 + channel),
                 "west": Box(box.x0 - channel, box.y0, box.x0, box.y1),
                 "east": Box(box.x1, box.y0, box.x1 + channel, box.y1)}[edge]
        others = [other for other, _, other_box in macros if other != name and other_box.overlaps(front)]
        if others or not front.inside(core):
            blocked.append(f"{name} ({edge} pins) faces {', '.join(others) or 'the core edge'} within {channel:.0f} um")
    report.item("macro channels", not blocked, "; ".join(blocked) if blocked else f"every pin edge faces at least {channel:.0f} um of channel")

    halo_x, halo_y = float(settings["macro_halo_x"]), float(settings["macro_halo_y"])
    keep_outs = [(name, box.grown(halo_x, halo_y)) for name, _, box in macros]
    # gaps narrower than a channel, between two macros or a macro and the core edge
    for name, _, box in macros:
        for other, _, other_box in macros:
            if other <= name:
                continue
            if box.y0 < other_box.y1 and other_box.y0 < box.y1:
                left, right = (box, other_box) if box.x1 <= other_box.x0 else (other_box, box)
                if 0 < right.x0 - left.x1 < channel:
                    keep_outs.append((f"{name}|{other}", Box(left.x1, max(box.y0, other_box.y0), right.x0, min(box.y1, other_box.y1))))
            if box.x0 < other_box.x1 and other_box.x0 < box.x1:
                low, high = (box, other_box) if box.y1 <= other_box.y0 else (other_box, box)
                if 0 < high.y0 - low.y1 < channel:
                    keep_outs.append((f"{name}|{other}", Box(max(box.x0, other_box.x0), low.y1, min(box.x1, other_box.x1), high.y0)))
        for side, gap, region in (("west", box.x0 - core.x0, Box(core.x0, box.y0, box.x0, box.y1)),
                                  ("east", core.x1 - box.x1, Box(box.x1, box.y0, core.x1, box.y1)),
                                  ("south", box.y0 - core.y0, Box(box.x0, core.y0, box.x1, box.y0))):
            if 0 < gap < channel:
                keep_outs.append((f"{name}|{side} edge", region))
    # rows keep legal cells out; cells of a global placement are not legal yet
    rows = [(row.getName(), Box.of(row.getBBox(), dbu)) for row in block.getRows()]
    intruders = [f"row {row} in {region}" for row, row_box in rows for region, keep_out in keep_outs if row_box.overlaps(keep_out)]
    if not global_placement:
        intruders += [f"{cell} in {region}" for cell, cell_box in cells for region, keep_out in keep_outs if cell_box.overlaps(keep_out)]
    judged = "rows" if global_placement else "rows and cells"
    report.item("keep-outs", not intruders,
                "; ".join(intruders[:10]) + (f" and {len(intruders) - 10} more" if len(intruders) > 10 else "") if intruders
                else f"no {judged} within {halo_x:g} x {halo_y:g} um of a macro or in {len(keep_outs) - len(macros)} narrow gaps")


def check_pins(report, block, dbu, die, settings):
    regions = []
    for region, patterns in settings["pins"]:
        edge, _, span = region.partition(":")
        low, _, high = span.partition("-")
        regions.append((edge, float(low), float(high), patterns))
    wrong = []
    counted = 0
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        wanted = next((region for region in regions if any(fnmatch.fnmatchcase(name, pattern) for pattern in region[3])), None)
        boxes = [Box.of(box, dbu) for bpin in bterm.getBPins() for box in bpin.getBoxes()]
        if wanted is None or not boxes:
            wrong.append(f"{name} {'has no side in the settings' if boxes else 'is not placed'}")
            continue
        box = boxes[0]
        edges = {"left": box.x0 <= die.x0, "right": box.x1 >= die.x1, "bottom": box.y0 <= die.y0, "top": box.y1 >= die.y1}
        edge, low, high, _ = wanted
        along = (box.x0 + box.x1) / 2 if edge in ("top", "bottom") else (box.y0 + box.y1) / 2
        if not edges[edge] or not low <= along <= high:
            on = [side for side, touching in edges.items() if touching] or ["no edge"]
            wrong.append(f"{name} at {along:.1f} on {'/'.join(on)}, wanted {edge} {low:g} to {high:g}")
        counted += 1
    report.item("pin sides", not wrong, "; ".join(wrong[:10]) if wrong else f"{counted} pins on their edges and spans")


def check_layers(report, block, dbu, settings):
    top = settings["max_signal_layer"]
    allowed = LAYERS[:LAYERS.index(top) + 1]
    problems = []
    if top != "Metal5":
        problems.append(f"the flow routes signals up to {top}")
    for name in ("pin_layer_horizontal", "pin_layer_vertical"):
        if settings[name] not in allowed:
            problems.append(f"{name} is {settings[name]}")
    for bterm in block.getBTerms():
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                layer = box.getTechLayer().getName()
                signal = bterm.getSigType() not in ("POWER", "GROUND")
                if (signal and layer not in allowed) or layer == "TopMetal2":
                    problems.append(f"pin {bterm.getName()} on {layer}")
    for net in block.getNets():
        for swire in net.getSWires():
            for box in swire.getWires():
                if box.getTechLayer() is not None and box.getTechLayer().getName() == "TopMetal2":
                    problems.append(f"supply wire of {net.getName()} on TopMetal2")
                    break
        wire = net.getWire()
        if wire is not None and not net.isSpecial():
            decoder = odb.dbWireDecoder()
            decoder.begin(wire)
            while True:
                opcode = decoder.next()
                if opcode == odb.dbWireDecoder.END_DECODE:
                    break
                layer = decoder.getLayer()
                if layer is not None and layer.getName() not in allowed:
                    problems.append(f"net {net.getName()} on {layer.getName()}")
                    break
    report.item("routing layers", not problems, "; ".join(problems[:10]) if problems
                else f"signals on {settings['min_signal_layer']} to {top}, TopMetal2 unused")


def clock_root(net, depth=0):
    """The port that clocks a net, through buffers, inverters and clock gates."""
    for bterm in net.getBTerms():
        return bterm.getName()
    if depth > 64:
        return None
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            inst = iterm.getInst()
            for pin in ("CLK", "A"):
                source = inst.findITerm(pin)
                if source is not None and source.getNet() is not None:
                    return clock_root(source.getNet(), depth + 1)
    return None


def reaches_scan_out(net, depth=0):
    """Whether a net reaches a scan output port, through buffers (a port buffer at the top)."""
    if any(port.getName().startswith("scan_out") for port in net.getBTerms()):
        return True
    if depth > 4:
        return False
    for iterm in net.getITerms():
        inst = iterm.getInst()
        if iterm.isInputSignal() and inst.getMaster().getName().startswith(("sg13g2_buf", "sg13g2_dlygate")):
            output = next((other for other in inst.getITerms() if other.isOutputSignal()), None)
            if output is not None and output.getNet() is not None and reaches_scan_out(output.getNet(), depth + 1):
                return True
    return False


def next_scan_flops(net, seen):
    """Scan flops whose scan input a net reaches, through buffers and inverters."""
    found = []
    for iterm in net.getITerms():
        if not iterm.isInputSignal() or iterm in seen:
            continue
        seen.add(iterm)
        inst = iterm.getInst()
        if iterm.getMTerm().getName() == "SCD":
            found.append(inst)
        elif inst.getMaster().getName().startswith(("sg13g2_buf", "sg13g2_inv", "sg13g2_dlygate")):
            output = next((other for other in inst.getITerms() if other.isOutputSignal()), None)
            if output is not None and output.getNet() is not None:
                found += next_scan_flops(output.getNet(), seen)
    return found


def check_scan(report, block, settings, before_scan):
    chains = {}
    for bterm in block.getBTerms():
        if not bterm.getName().startswith("scan_in") or bterm.getNet() is None:
            continue
        seen = set()
        flops = next_scan_flops(bterm.getNet(), seen)
        length, clock, ended = 0, None, False
        while len(flops) == 1 and length < 1000000:
            flop = flops[0]
            length += 1
            clock = clock or clock_root(flop.findITerm("CLK").getNet())
            output = flop.findITerm("Q").getNet()
            if output is None:
                break
            if reaches_scan_out(output):
                ended = True
                break
            flops = next_scan_flops(output, seen)
        if ended:
            chains.setdefault(clock, []).append(length)
    wanted = settings["chains"]
    found = {clock: len(lengths) for clock, lengths in chains.items()}
    detail = ", ".join(f"{clock}: {len(lengths)} chains of {min(lengths)} to {max(lengths)} flops"
                       for clock, lengths in sorted(chains.items(), key=lambda item: str(item[0])))
    if not chains:
        if before_scan:
            print(f"SKIP scan chains: not yet stitched, wanted {wanted}; run with --before-scan, so not judged")
        else:
            report.item("scan chains", False, f"not yet stitched, wanted {wanted}")
        return
    report.item("scan chains", found == wanted, f"{detail}; wanted {wanted}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", help="placed ODB or DEF of the level")
    parser.add_argument("--level", required=True)
    parser.add_argument("--partition", help="routed ODB of me_core, whose views the top places, for the top's utilization")
    parser.add_argument("--before-scan", action="store_true", help="chains are not stitched yet: report, don't judge")
    parser.add_argument("--global-placement", action="store_true", help="cells are not legalized yet: judge keep-outs on the rows")
    arguments = parser.parse_args()

    settings = read_settings(arguments.level)
    database = load(arguments.design, settings)
    block = database.getChip().getBlock()
    dbu = database.getTech().getDbUnitsPerMicron()
    partition = load(arguments.partition, settings) if arguments.partition else None
    if arguments.before_scan:
        print("--before-scan: scan chains are reported but not judged")
    if arguments.global_placement:
        print("--global-placement: keep-outs are judged on the rows only")

    core = Box.of(block.getCoreArea(), dbu)
    die = Box.of(block.getDieArea(), dbu)
    macros, cells = [], []
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            macros.append((inst.getName(), inst, Box.of(inst.getBBox(), dbu)))
        elif inst.isPlaced():
            cells.append((inst.getName(), Box.of(inst.getBBox(), dbu)))

    report = Report()
    print(f"{arguments.level}: {arguments.design}")
    check_utilization(report, arguments.level, block, dbu, core, settings, partition)
    check_macros(report, block, dbu, core, settings, macros, cells, arguments.global_placement)
    check_pins(report, block, dbu, die, settings)
    check_layers(report, block, dbu, settings)
    check_scan(report, block, settings, arguments.before_scan)
    print(f"{report.failed} items failed")
    # openroad's python reports SystemExit as an error, so the process ends directly
    sys.stdout.flush()
    os._exit(1 if report.failed else 0)


if __name__ == "__main__":
    main()
