#!/usr/bin/env python3
"""Reset reach check of register load enables."""
import argparse
import collections
import json
import os
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TIME_LIMIT_S = 600

# Word-level and gate-level storage cells, by the pins that reset them and the pins that clock them
RESET_PINS = {"SRST", "ARST", "SET", "CLR", "R", "S"}
CLOCK_PINS = {"CLK", "C"}
STORAGE_TYPES = {
    "$dff", "$dffe", "$sdff", "$sdffe", "$sdffce", "$adff", "$adffe", "$aldff", "$aldffe",
    "$dffsr", "$dffsre", "$dlatch", "$adlatch", "$dlatchsr", "$sr", "$ff",
}
STORAGE_PREFIXES = ("$_DFF", "$_SDFF", "$_ALDFF", "$_DLATCH", "$_SR_", "$_FF_")
BUFFER_TYPES = {"$not", "$logic_not", "$pos", "$buf", "$_NOT_", "$_BUF_",
                "$reduce_and", "$reduce_or", "$reduce_bool", "$reduce_xor"}
BITWISE_TYPES = {"$not", "$pos", "$buf", "$and", "$or", "$xor", "$xnor",
                 "$_NOT_", "$_BUF_", "$_AND_", "$_OR_", "$_XOR_", "$_XNOR_", "$_NAND_", "$_NOR_",
                 "$_ANDNOT_", "$_ORNOT_"}
BIT_PINS = {"D", "AD", "SET", "CLR"}
IGNORED_TYPES = {"$check", "$print", "$assert", "$assume", "$cover", "$live", "$fair", "$scopeinfo"}


class CheckError(Exception):
    pass


def say(text):
    print(text, flush=True)


def is_storage(kind):
    return kind in STORAGE_TYPES or kind.startswith(STORAGE_PREFIXES)


def run_yosys(files, top, libraries, includes, defines, build_dir):
    """Write the flattened netlist of top as JSON, with sync resets on their own pins."""
    os.makedirs(build_dir, exist_ok=True)
    netlist = os.path.join(build_dir, f"{top}.json")
    script = os.path.join(build_dir, f"{top}.ys")
    log = os.path.join(build_dir, f"{top}.yosys.log")
    if os.path.exists(netlist):
        os.remove(netlist)

    # Read the cell models as black boxes, then the design
    lines = [f"read_verilog -lib {path}" for path in libraries]
    options = [f"-I {path}" for path in includes] + [f"-D {name}" for name in defines]
    lines.append(" ".join(["read_slang", "--top", top] + options + files))

    # Map memories to registers and move sync resets onto SRST pins. Clean the elaborated netlist
    # first, because opt_dff merges no reset multiplexer into the elaborated one.
    lines += [
        f"hierarchy -top {top}",
        "proc",
        "flatten",
        "memory",
        "opt_expr",
        "opt_clean",
        "opt_dff",
        "opt_clean",
        f"write_json {netlist}",
    ]
    with open(script, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    # Elaborate
    say(f"reading {len(files)} files with top {top} ({len(libraries)} black-box models)")
    start = time.time()
    try:
        result = subprocess.run(["yosys", "-q", "-l", log, "-s", script], capture_output=True, text=True,
                                timeout=TIME_LIMIT_S)
    except FileNotFoundError:
        raise CheckError("yosys is not on PATH")
    except subprocess.TimeoutExpired:
        raise CheckError(f"yosys took more than {TIME_LIMIT_S} s, see {log}")
    if result.returncode != 0 or not os.path.exists(netlist):
        tail = (result.stdout + result.stderr).strip().splitlines()[-15:]
        raise CheckError(f"yosys exit code {result.returncode}, see {log}\n" + "\n".join(tail))
    say(f"  netlist {netlist} in {time.time() - start:.1f} s")
    return netlist


def dependencies(cell, index):
    """Input bits that output bit index depends on, bit by bit where the cell allows it."""
    kind = cell["type"]
    pins = cell["connections"]
    directions = cell.get("port_directions", {})
    inputs = [name for name, direction in directions.items() if direction == "input"]

    if kind in ("$mux", "$_MUX_", "$_NMUX_"):
        return [pins["A"][index], pins["B"][index]] + pins["S"]
    if kind == "$bwmux":
        return [pins["A"][index], pins["B"][index], pins["S"][index]]
    if kind == "$pmux":
        width = len(pins["A"])
        words = len(pins["S"])
        return [pins["A"][index]] + [pins["B"][word * width + index] for word in range(words)] + pins["S"]
    if kind in BITWISE_TYPES:
        bits = []
        for name in inputs:
            connected = pins[name]
            if index < len(connected):
                bits.append(connected[index])
            elif connected and is_set(cell.get("parameters", {}), f"{name}_SIGNED"):
                bits.append(connected[-1])
        return bits
    return [bit for name in inputs for bit in pins[name]]


class Netlist:
    def __init__(self, path, top):
        with open(path) as handle:
            data = json.load(handle)
        modules = data.get("modules", {})
        if top not in modules:
            raise CheckError(f"module {top} is not in {path}")
        module = modules[top]
        self.ports = module.get("ports", {})
        self.cells = module.get("cells", {})
        self.names = self.read_names(module.get("netnames", {}))

        # Drivers and readers of each bit
        self.driver = {}
        self.readers = collections.defaultdict(list)
        for name, cell in self.cells.items():
            for pin, direction in cell.get("port_directions", {}).items():
                for index, bit in enumerate(cell["connections"].get(pin, [])):
                    if isinstance(bit, str):
                        continue
                    if direction == "output":
                        self.driver[bit] = (name, pin, index)
                    else:
                        self.readers[bit].append((name, pin, index))

    @staticmethod
    def read_names(netnames):
        """Every net of each bit, as (name, position, vector), public and shortest first."""
        names = collections.defaultdict(list)
        ranked = sorted(netnames.items(), key=lambda item: (item[1].get("hide_name", 0), len(item[0]), item[0]))
        for name, net in ranked:
            for index, bit in enumerate(net["bits"]):
                if not isinstance(bit, str):
                    names[bit].append((name, index + net.get("offset", 0), len(net["bits"]) > 1))
        return names

    def name(self, bit):
        if bit not in self.names:
            return f"bit {bit}"
        name, position, vector = self.names[bit][0]
        return f"{name}[{position}]" if vector else name

    def kind_of(self, cell_name):
        return self.cells[cell_name]["type"]

    def is_state(self, cell_name):
        kind = self.kind_of(cell_name)
        return is_storage(kind) or not kind.startswith("$")

    def port_bits(self, port):
        return [bit for bit in self.ports[port]["bits"] if not isinstance(bit, str)]

    def through_buffers(self, bit, sources):
        """True where bit is a source bit seen through buffers and inverters alone."""
        seen = set()
        while bit not in sources:
            if bit in seen or bit not in self.driver:
                return False
            seen.add(bit)
            cell_name, _, _ = self.driver[bit]
            cell = self.cells[cell_name]
            if cell["type"] not in BUFFER_TYPES:
                return False
            inputs = [pin_bit for pin, direction in cell["port_directions"].items() if direction == "input"
                      for pin_bit in cell["connections"][pin]]
            if len(inputs) != 1 or isinstance(inputs[0], str):
                return False
            bit = inputs[0]
        return True

    def cone_from(self, sources):
        """Every bit that the source bits reach through combinational cells, with the bit it came from."""
        came_from = {bit: None for bit in sources}
        queue = collections.deque(sources)
        while queue:
            bit = queue.popleft()
            for cell_name, pin, index in self.readers.get(bit, []):
                cell = self.cells[cell_name]
                if self.is_state(cell_name) or cell["type"] in IGNORED_TYPES:
                    continue
                for out_pin, direction in cell["port_directions"].items():
                    if direction != "output":
                        continue
                    for out_index, out_bit in enumerate(cell["connections"][out_pin]):
                        if isinstance(out_bit, str) or out_bit in came_from:
                            continue
                        if bit in dependencies(cell, out_index):
                            came_from[out_bit] = bit
                            queue.append(out_bit)
        return came_from

    def path(self, bit, came_from):
        """Public nets from the source to bit, skipping the ones synthesis named."""
        names = []
        while bit is not None:
            name = self.name(bit)
            source = came_from[bit] is None
            if (source or not name.startswith("$")) and (not names or names[-1] != name):
                names.append(name)
            bit = came_from[bit]
        return list(reversed(names))

    def register_name(self, cell_name, bit):
        """Name and position of a register bit, with the line of the process that writes it."""
        if bit not in self.names:
            return f"{cell_name}.Q", 0
        name, position, _ = self.names[bit][0]
        line = self.cells[cell_name].get("attributes", {}).get("src", "").split("|")[0]
        where = f" ({os.path.basename(line.rsplit('.', 1)[0])})" if line else ""
        return f"{name}{where}", position


def check(netlist, reset_port, asserted):
    """Return the offending pins as (register, pin, bits, path), one a register and pin."""
    registers = [name for name in netlist.cells if is_storage(netlist.kind_of(name))]
    macros = [name for name in netlist.cells if not is_storage(netlist.kind_of(name)) and netlist.is_state(name)]
    say(f"  {len(netlist.cells)} cells, {len(registers)} registers, {len(macros)} macro and cell instances")
    if not registers:
        raise CheckError("the netlist has no flip-flops")
    if reset_port not in netlist.ports or netlist.ports[reset_port]["direction"] != "input":
        raise CheckError(f"the netlist has no input port {reset_port}")
    sources = set(netlist.port_bits(reset_port))
    if not sources:
        raise CheckError(f"port {reset_port} is tied off in the netlist")

    # Trace the port forward through combinational cells
    came_from = netlist.cone_from(sources)
    say(f"  {reset_port} reaches {len(came_from) - len(sources)} bits combinationally")

    # Sort the register bits by their reset
    values = Evaluator(netlist, sources, asserted, came_from)
    pinned = forced = free = 0
    reset_bits = {}
    for name in registers:
        cell = netlist.cells[name]
        on_pin = any(values.asserts(cell, pin) and all(
            not isinstance(bit, str) and netlist.through_buffers(bit, sources) for bit in cell["connections"][pin])
            for pin in RESET_PINS & set(cell["connections"]))
        width = len(cell["connections"]["Q"])
        reset_bits[name] = {index for index in range(width) if on_pin or values.next_state(cell, index) in "01"}
        pinned += width if on_pin else 0
        forced += 0 if on_pin else len(reset_bits[name])
        free += width - len(reset_bits[name])
    say(f"  {reset_port} resets {pinned} register bits through their reset pins alone, "
        f"and forces {forced} more through combined resets or data")
    say(f"  {free} register bits take no reset from {reset_port}")

    # Check every pin of each register bit that it does not reset, and every input of the macros
    hits = collections.defaultdict(lambda: ([], None))
    for name in registers + macros:
        cell = netlist.cells[name]
        pins = cell["connections"]
        if name in reset_bits:
            outputs = [index for index in range(len(pins["Q"])) if index not in reset_bits[name]]
        else:
            outputs = [None]
        for index in outputs:
            for pin, direction in sorted(cell["port_directions"].items()):
                if direction != "input" or (pin in CLOCK_PINS and name in reset_bits):
                    continue
                bits = [pins[pin][index]] if index is not None and pin in BIT_PINS else pins[pin]
                reached = [bit for bit in bits if not isinstance(bit, str) and bit in came_from]
                if not reached:
                    continue
                if index is None:
                    label, position = f"{name} ({cell['type']})", 0
                else:
                    label, position = netlist.register_name(name, pins["Q"][index])
                found, path = hits[(label, pin)]
                found.append(position)
                hits[(label, pin)] = (found, path or netlist.path(reached[0], came_from))
    return [(label, pin, sorted(set(found)), path) for (label, pin), (found, path) in sorted(hits.items())]


class Evaluator:
    """Three-valued value of each bit with the reset asserted and every other source unknown."""

    def __init__(self, netlist, sources, asserted, came_from):
        self.netlist = netlist
        self.sources = sources
        self.asserted = asserted
        self.came_from = came_from
        self.cells = {}

    def bit(self, bit):
        if isinstance(bit, str):
            return bit if bit in "01" else "x"
        if bit in self.sources:
            return self.asserted
        if bit not in self.came_from or bit not in self.netlist.driver:
            return "x"
        cell_name, pin, index = self.netlist.driver[bit]
        if self.netlist.is_state(cell_name):
            return "x"
        if cell_name not in self.cells:
            self.cells[cell_name] = None
            self.cells[cell_name] = evaluate(self.netlist.cells[cell_name], self.vector)
        outputs = self.cells[cell_name]
        if outputs is None or pin not in outputs:
            return "x"
        return outputs[pin][index]

    def vector(self, bits):
        return [self.bit(bit) for bit in bits]

    def asserts(self, cell, pin):
        """True where the reset drives every bit of pin to its active level."""
        level = polarity(cell.get("parameters", {}), pin)
        return all(self.bit(bit) == level for bit in cell["connections"][pin])

    def next_state(self, cell, index):
        """Value that bit index takes at the next edge, or x."""
        kind = cell["type"]
        pins = cell["connections"]
        parameters = cell.get("parameters", {})

        def active(pin, position=0):
            value = self.bit(pins[pin][position])
            if value == "x":
                return "x"
            return "1" if value == polarity(parameters, pin) else "0"

        def reset_value(name):
            return str(parameters.get(name, "x")).rjust(len(pins["Q"]), "0")[::-1][index]

        def data(pin="D"):
            return self.bit(pins[pin][index])

        def hold(enable, value):
            return value if enable == "1" else "x"

        def choose(condition, when_set, otherwise):
            if condition == "1":
                return when_set
            if condition == "0":
                return otherwise
            return when_set if when_set == otherwise else "x"

        if kind == "$dff":
            return data()
        if kind == "$dffe":
            return hold(active("EN"), data())
        if kind == "$sdff":
            return choose(active("SRST"), reset_value("SRST_VALUE"), data())
        if kind == "$sdffe":
            return choose(active("SRST"), reset_value("SRST_VALUE"), hold(active("EN"), data()))
        if kind == "$sdffce":
            return hold(active("EN"), choose(active("SRST"), reset_value("SRST_VALUE"), data()))
        if kind == "$adff":
            return choose(active("ARST"), reset_value("ARST_VALUE"), data())
        if kind == "$adffe":
            return choose(active("ARST"), reset_value("ARST_VALUE"), hold(active("EN"), data()))
        if kind in ("$aldff", "$aldffe"):
            normal = data() if kind == "$aldff" else hold(active("EN"), data())
            return choose(active("ALOAD"), data("AD"), normal)
        if kind in ("$dffsr", "$dffsre"):
            normal = data() if kind == "$dffsr" else hold(active("EN"), data())
            return choose(active("CLR", index), "0", choose(active("SET", index), "1", normal))
        if kind == "$dlatch":
            return hold(active("EN"), data())
        if kind == "$adlatch":
            return choose(active("ARST"), reset_value("ARST_VALUE"), hold(active("EN"), data()))
        return "x"


def is_set(parameters, name, default="0"):
    return str(parameters.get(name, default)).strip("0") != ""


def polarity(parameters, pin):
    return "1" if is_set(parameters, f"{pin}_POLARITY", "1") else "0"


def resize(values, width, signed):
    if len(values) >= width:
        return values[:width]
    fill = values[-1] if signed and values else "0"
    return values + [fill] * (width - len(values))


def truth(values):
    """Reduce a vector to one three-valued boolean."""
    if "1" in values:
        return "1"
    return "x" if "x" in values else "0"


def invert(value):
    return {"0": "1", "1": "0"}.get(value, "x")


def gate(kind, first, second):
    if kind in ("and", "logic_and"):
        if "0" in (first, second):
            return "0"
        return "1" if first == second == "1" else "x"
    if kind in ("or", "logic_or"):
        if "1" in (first, second):
            return "1"
        return "0" if first == second == "0" else "x"
    if "x" in (first, second):
        return "x"
    value = "1" if first != second else "0"
    return value if kind == "xor" else invert(value)


def evaluate(cell, vector):
    """Output values of a combinational cell, or None where its kind is not modelled."""
    kind = cell["type"]
    pins = cell["connections"]
    parameters = cell.get("parameters", {})

    def word(pin, width=None):
        values = vector(pins[pin])
        if width is None:
            return values
        return resize(values, width, is_set(parameters, f"{pin}_SIGNED"))

    def single(value):
        return ["1" if value == "1" else "0" if value == "0" else "x"] + ["0"] * (len(pins["Y"]) - 1)

    width = len(pins.get("Y", []))
    simple = {"$_NOT_": "not", "$_BUF_": "buf", "$_AND_": "and", "$_OR_": "or", "$_XOR_": "xor", "$_XNOR_": "xnor"}
    kind = simple.get(kind, kind)

    if kind in ("$not", "not"):
        return {"Y": [invert(value) for value in word("A", width)]}
    if kind in ("$pos", "$buf", "buf"):
        return {"Y": word("A", width)}
    if kind in ("$and", "$or", "$xor", "$xnor", "and", "or", "xor", "xnor"):
        operation = kind.lstrip("$")
        return {"Y": [gate(operation, first, second) for first, second in zip(word("A", width), word("B", width))]}
    if kind == "$logic_not":
        return {"Y": single(invert(truth(word("A"))))}
    if kind in ("$logic_and", "$logic_or"):
        return {"Y": single(gate(kind.lstrip("$"), truth(word("A")), truth(word("B"))))}
    if kind in ("$reduce_or", "$reduce_bool"):
        return {"Y": single(truth(word("A")))}
    if kind == "$reduce_and":
        return {"Y": single(invert(truth([invert(value) for value in word("A")])))}
    if kind in ("$reduce_xor", "$reduce_xnor"):
        values = word("A")
        value = "x" if "x" in values else str(values.count("1") % 2)
        return {"Y": single(value if kind == "$reduce_xor" else invert(value))}
    if kind in ("$eq", "$ne", "$eqx", "$nex"):
        size = max(len(pins["A"]), len(pins["B"]))
        pairs = list(zip(word("A", size), word("B", size)))
        if any("x" not in pair and pair[0] != pair[1] for pair in pairs):
            equal = "0"
        else:
            equal = "1" if all(pair[0] == pair[1] != "x" for pair in pairs) else "x"
        return {"Y": single(equal if kind in ("$eq", "$eqx") else invert(equal))}
    if kind in ("$mux", "$_MUX_"):
        select = word("S")[0]
        return {"Y": [first if select == "0" else second if select == "1" else first if first == second else "x"
                      for first, second in zip(word("A"), word("B"))]}
    if kind == "$pmux":
        selects = word("S")
        size = len(pins["A"])
        cases = vector(pins["B"])
        if "x" in selects or selects.count("1") > 1:
            return {"Y": ["x"] * size}
        if "1" not in selects:
            return {"Y": word("A")}
        chosen = selects.index("1")
        return {"Y": cases[chosen * size:(chosen + 1) * size]}
    return None


def read_design(path):
    with open(path) as handle:
        design = json.load(handle)
    base = os.path.dirname(os.path.abspath(path))
    if os.path.basename(base) == "designs":
        base = os.path.dirname(base)
    files = [os.path.join(base, name) if not os.path.isabs(name) else name for name in design["files"]]
    includes = [os.path.join(base, name) for name in design.get("inc", [])]
    return design["top"], files, includes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("files", nargs="*", help="SystemVerilog sources")
    parser.add_argument("--design", help="design description whose files and top to read")
    parser.add_argument("--top", help="top module (default: the design's top)")
    parser.add_argument("--source", action="append", default=[], metavar="FILE=COPY",
                        help="read COPY in place of the design's FILE")
    parser.add_argument("--lib", action="append", default=[], help="cell or macro model read as a black box")
    parser.add_argument("-I", dest="includes", action="append", default=[], help="include folder")
    parser.add_argument("-D", dest="defines", action="append", default=[], help="macro definition")
    parser.add_argument("--reset", default="hresetn", help="top port of the reset (default: hresetn)")
    parser.add_argument("--active-high", action="store_true", help="the reset is asserted high")
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "reset_enables"), help="work folder")
    args = parser.parse_args()

    # Gather the sources
    top = args.top
    files = [os.path.abspath(name) for name in args.files]
    includes = [os.path.abspath(name) for name in args.includes]
    if args.design:
        design_top, design_files, design_includes = read_design(args.design)
        top = top or design_top
        files = design_files + files
        includes = design_includes + includes
    for replacement in args.source:
        original, _, copy = replacement.partition("=")
        original = os.path.abspath(original)
        if original not in files or not copy:
            print(f"FAIL: --source {replacement} names no file of the design")
            return 1
        files[files.index(original)] = os.path.abspath(copy)
    libraries = [os.path.abspath(name) for name in args.lib]
    missing = [name for name in files + libraries if not os.path.isfile(name)]
    if not top or not files or missing:
        print(f"FAIL: no top or no sources given, or missing files: {' '.join(missing)}")
        return 1

    # Build the netlist and check it
    try:
        path = run_yosys(files, top, libraries, includes, args.defines, args.build)
        say(f"checking {args.reset} against the load enables of {top}")
        offenders = check(Netlist(path, top), args.reset, "1" if args.active_high else "0")
    except (CheckError, OSError, ValueError, KeyError) as error:
        print(f"error: {error}")
        print(f"FAIL: the check of {top} could not run")
        return 1

    # Report
    for register, pin, bits, path in offenders:
        width = f"{len(bits)} bits" if len(bits) > 1 else f"bit {bits[0]}"
        say(f"offender: {register} pin {pin} ({width}), not reset by {args.reset}, fed by {' -> '.join(path)}")
    if offenders:
        print(f"FAIL: {args.reset} reaches {len(offenders)} pins of registers of {top} that it does not reset")
        return 1
    print(f"PASS: {args.reset} reaches no pin but the reset of any register of {top}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
