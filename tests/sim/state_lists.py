import argparse
import re
import sys
from pathlib import Path

IDENTIFIER = r"(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)"
MODULE = re.compile(r"^module\s+" + IDENTIFIER + r"\s*\(")
PORT = re.compile(r"^\s+(input|output)\s+(?:signed\s+)?(?:\[(\d+):(\d+)\]\s+)?" + IDENTIFIER + r"\s*;")
REGISTER = re.compile(r"^\s+reg\s+(?:signed\s+)?(?:\[(\d+):(\d+)\]\s+)?" + IDENTIFIER + r"\s*(?:\[(\d+):(\d+)\])?\s*;")
INSTANCE = re.compile(r"^\s+" + IDENTIFIER + r"\s+" + IDENTIFIER + r"\s*\((.*)$")
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")
MACRO_SIZE = re.compile(r"_(\d+)x(\d+)_")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.registers = []
        self.instances = []


def read_modules(paths):
    modules = {}
    for path in paths:
        module = None
        instance = None
        for line in Path(path).read_text().splitlines():
            match = MODULE.match(line)
            if match:
                module = Module(match.group(1))
                modules[module.name] = module
                continue
            if module is None:
                continue
            if line.startswith("endmodule"):
                module = None
                continue
            # yosys writes a pin a line, openroad starts on the instance's own line
            if instance is not None:
                text.append(line)
                if line.strip().endswith(");"):
                    for match in PIN.finditer(" ".join(text)):
                        instance[2][match.group(1)] = match.group(2).strip()
                    module.instances.append(instance)
                    instance = None
                continue
            match = PORT.match(line)
            if match:
                width = 1 if match.group(2) is None else abs(int(match.group(2)) - int(match.group(3))) + 1
                module.ports.append((match.group(1), match.group(4), width))
                continue
            match = REGISTER.match(line)
            if match:
                width = 1 if match.group(1) is None else abs(int(match.group(1)) - int(match.group(2))) + 1
                words = 0 if match.group(4) is None else abs(int(match.group(4)) - int(match.group(5))) + 1
                module.registers.append((match.group(3), width, words))
                continue
            match = INSTANCE.match(line)
            if match and match.group(1) not in ("module", "assign", "always", "if", "else"):
                instance = (match.group(1), match.group(2), {})
                text = [match.group(3)]
                if match.group(3).strip().endswith(");"):
                    for pin in PIN.finditer(match.group(3)):
                        instance[2][pin.group(1)] = pin.group(2).strip()
                    module.instances.append(instance)
                    instance = None
    return modules


def kit_cells(path):
    cells = {}
    for name, body in re.findall(r"^module\s+(\w+)\s*\((.*?)^endmodule", Path(path).read_text(), re.S | re.M):
        outputs = []
        if re.search(r"^\s*reg\s+notifier\s*;", body, re.M):
            for declaration in re.findall(r"^\s*output\s+([^;]+);", body, re.M):
                outputs += [item.strip() for item in declaration.split(",")]
        cells[name] = outputs
    return cells


def sram_views(paths):
    sources = {Path(path).stem: Path(path).read_text() for path in paths}
    behaviours = {}
    for text in sources.values():
        for name, body in re.findall(r"^module\s+(\w+)\s*\((.*?)^endmodule", text, re.S | re.M):
            memories = re.findall(r"^\s*reg\s*\[[^\]]*\]\s*(\w+)\s*\[", body, re.M)
            registers = re.findall(r"^\s*reg\s*\[[^\]]*\]\s*(\w+)\s*;", body, re.M)
            behaviours[name] = (memories, registers)
    views = {}
    for macro, text in sources.items():
        match = re.search(r"\b(SRAM_\w+)\s*#\s*\(.*?\)\s*(\w+)\s*\(", text, re.S)
        size = MACRO_SIZE.search(macro)
        if not macro.startswith("RM_") or match is None or size is None:
            continue
        memories, registers = behaviours.get(match.group(1), ([], []))
        if not memories:
            sys.exit(f"state_lists: no behavioural memory found for {macro}")
        views[macro] = (match.group(2), memories, registers, int(size.group(1)), int(size.group(2)))
    return views


def escape(name):
    return name + " " if name.startswith("\\") else name


def reference(path, name, source_names):
    # names that yosys escaped stand for generate scopes when the bench compiles the SystemVerilog
    if source_names and name.startswith("\\"):
        return path + "." + name[1:]
    return path + "." + escape(name)


class Walk:
    def __init__(self, modules, cells, srams, source_names):
        self.modules = modules
        self.cells = cells
        self.srams = srams
        self.source_names = source_names
        self.registers = []
        self.memories = []
        self.cell_outputs = []
        self.notifiers = []
        self.core = None
        self.clamp = None

    def visit(self, module_name, path, in_core):
        module = self.modules[module_name]
        for name, width, words in module.registers:
            target = reference(path, name, self.source_names and not in_core)
            if words:
                self.memories.append((target, width, words))
            else:
                self.registers.append((target, width))
        for kind, name, pins in module.instances:
            target = reference(path, name, self.source_names and not in_core)
            if not in_core and name == "u_core":
                self.core = target
            elif not in_core and name == "u_clamp":
                self.clamp = (target, kind)
            elif kind in self.cells:
                outputs = [pin for pin in self.cells[kind] if pin in pins]
                self.cell_outputs += [target + "." + pin for pin in outputs]
                if outputs:
                    self.notifiers.append(target + ".notifier")
            elif kind in self.srams:
                inner, memories, registers, words, width = self.srams[kind]
                for memory in memories:
                    self.memories.append((f"{target}.{inner}.{memory}", width, words))
                for register in registers:
                    self.registers.append((f"{target}.{inner}.{register}", width))
            elif kind in self.modules:
                self.visit(kind, target, in_core)
            else:
                sys.exit(f"state_lists: {target} is a {kind}, neither a module given nor a kit cell or macro")


def clamp_cells(module, path):
    found = {}
    for kind, name, pins in module.instances:
        match = re.fullmatch(r"\\u_clamp\.g_bit\[(\d+)\]\.u_cell", name)
        if match:
            found[int(match.group(1))] = path + "." + escape(name)
    return [found[index] for index in sorted(found, reverse=True)] if found and len(found) == max(found) + 1 else []


def concatenation(items):
    return "{\n    " + ",\n    ".join(items) + "\n  }"


def main():
    parser = argparse.ArgumentParser(description="state elements of the top and of u_core, for the simulation benches")
    parser.add_argument("--top", nargs="+", required=True, help="Verilog of the top level, u_core left out")
    parser.add_argument("--top-from-source", action="store_true",
                        help="the bench compiles the top's SystemVerilog, so escaped yosys names are scopes")
    parser.add_argument("--core", nargs="+", required=True, help="Verilog of the partition me_core")
    parser.add_argument("--cells", required=True, help="the kit's standard-cell models")
    parser.add_argument("--srams", nargs="+", required=True, help="the kit's SRAM models")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    cells = kit_cells(arguments.cells)
    srams = sram_views(arguments.srams)
    top_modules = read_modules(arguments.top)
    core_modules = read_modules(arguments.core)
    if "unadilla_me" not in top_modules:
        sys.exit("state_lists: no module unadilla_me in " + " ".join(arguments.top))
    if "me_core" not in core_modules:
        sys.exit("state_lists: no module me_core in " + " ".join(arguments.core))

    always_on = Walk(top_modules, cells, srams, arguments.top_from_source)
    always_on.visit("unadilla_me", "dut", False)
    if always_on.core is None:
        sys.exit("state_lists: the top has no instance u_core")
    if always_on.memories:
        sys.exit("state_lists: memories on the always-on side are not handled: " + always_on.memories[0][0])

    core = Walk(core_modules, cells, srams, False)
    core.visit("me_core", "dut.u_core", True)
    if not core.registers and not core.cell_outputs:
        sys.exit("state_lists: no state elements found in me_core")

    outputs = [(name, width) for direction, name, width in core_modules["me_core"].ports if direction == "output"]
    output_bits = sum(width for name, width in outputs)

    # clamp: a module instance in the RTL, its cells in a netlist
    if always_on.clamp is not None:
        target, kind = always_on.clamp
        clamp_q = target + ".q"
        clamp_pass = target + ".pass"
        clamp_bits = sum(width for direction, name, width in top_modules[kind].ports if name == "q")
    else:
        clamp = clamp_cells(top_modules["unadilla_me"], "dut")
        if not clamp:
            sys.exit("state_lists: no clamp u_clamp found in the top")
        clamp_q = concatenation([cell + ".X" for cell in clamp])
        clamp_pass = clamp[-1] + ".B"
        clamp_bits = len(clamp)
    if clamp_bits != output_bits:
        sys.exit(f"state_lists: the clamp holds {clamp_bits} bits, me_core has {output_bits} output bits")

    # always-on state, item 0 in the lowest bits
    items = [(target, width) for target, width in always_on.registers] + [(pin, 1) for pin in always_on.cell_outputs]
    names = []
    low = 0
    for target, width in items:
        names.append((low, low + width, target))
        low += width
    always_on_bits = low

    lines = [
        "// generated by tests/sim/state_lists.py, do not edit",
        f"// always-on: {len(always_on.registers)} registers, {len(always_on.cell_outputs)} cell outputs, {always_on_bits} bits",
        f"// core: {len(core.registers)} registers, {len(core.memories)} memories, {len(core.notifiers)} cells",
        "",
        f"localparam int ALWAYS_ON_BITS = {always_on_bits};",
        "",
        f"wire [ALWAYS_ON_BITS-1:0] always_on_state = {concatenation([target for target, width in reversed(items)])};",
        "",
        f"wire [{output_bits - 1}:0] clamp_q = {clamp_q};",
        f"wire clamp_pass = {clamp_pass};",
        "",
        "function automatic string always_on_name(input int index);",
    ]
    for low, high, target in names:
        label = target[4:].replace("\\", "\\\\")
        lines.append(f"  if (index < {high}) return $sformatf(\"%s[%0d]\", \"{label}\", index - {low});")
    lines += ["  return \"none\";", "endfunction", ""]

    lines.append("task automatic core_outputs_unknown();")
    lines += [f"  force dut.u_core.{name} = {{{width}{{1'bx}}}};" for name, width in outputs]
    lines += ["endtask", "", "task automatic core_outputs_release();"]
    lines += [f"  release dut.u_core.{name};" for name, width in outputs]
    lines += ["endtask", ""]

    # a cell's state goes unknown through its timing-check notifier, which every
    # row of the kit's sequential primitives turns into x unless a reset level holds it
    lines.append("task automatic core_state_unknown();")
    for target, width in core.registers:
        lines.append(f"  {target} = {{{width}{{1'bx}}}};")
    for target, width, words in core.memories:
        lines.append(f"  for (int word = 0; word < {words}; word++) {target}[word] = {{{width}{{1'bx}}}};")
    for notifier in core.notifiers:
        lines.append(f"  {notifier} = ({notifier} === 1'b1) ? 1'b0 : 1'b1;")
    for pin in core.cell_outputs:
        lines.append(f"  force {pin} = 1'bx;")
    lines += ["endtask", "", "task automatic core_state_release();"]
    for pin in core.cell_outputs:
        lines.append(f"  release {pin};")
    lines += ["endtask", ""]

    register_bits = sum(width for target, width in core.registers) + len(core.cell_outputs)
    memory_bits = sum(width * words for target, width, words in core.memories)
    lines += [f"localparam longint CORE_REGISTER_BITS = {register_bits};",
              f"localparam longint CORE_MEMORY_BITS = {memory_bits};", "",
              "function automatic longint core_unknown_register_bits();", "  longint count = 0;"]
    for target, width in core.registers:
        lines.append(f"  count += $countbits({target}, 1'bx, 1'bz);")
    for pin in core.cell_outputs:
        lines.append(f"  count += $countbits({pin}, 1'bx, 1'bz);")
    lines += ["  return count;", "endfunction", "",
              "function automatic longint core_unknown_memory_bits();", "  longint count = 0;"]
    for target, width, words in core.memories:
        lines.append(f"  for (int word = 0; word < {words}; word++) count += $countbits({target}[word], 1'bx, 1'bz);")
    lines += ["  return count;", "endfunction", ""]

    Path(arguments.output).write_text("\n".join(lines))
    print(f"state_lists: always-on {always_on_bits} bits, core {len(core.registers)} registers, "
          f"{len(core.memories)} memories, {len(core.notifiers)} cells, {register_bits + memory_bits} bits")


if __name__ == "__main__":
    main()
