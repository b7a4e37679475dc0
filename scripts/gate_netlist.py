"""Gate-level netlist reading and simulation."""
import glob
import os
import re
import subprocess
import sys
import threading
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
FLOP = re.compile(r"^(SDF|DFF)")
VT_SUFFIX = re.compile(r"_ASAP7_75t_(L|SL)$")
CLOCK_TO_OUTPUT_NS = 0.01

STATEMENT = re.compile(r"\s*(\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")


class NetlistError(Exception):
    pass


def say(text):
    print(text, flush=True)


class Instance:
    def __init__(self, master, name, pins, start, end):
        self.master = master
        self.name = name
        self.pins = pins
        self.start = start
        self.end = end


class Netlist:
    """Flat netlist of one module: its instances and continuous assigns."""

    def __init__(self, path):
        if not os.path.isfile(path):
            raise NetlistError(f"netlist {path} is missing")
        self.path = path
        with open(path) as handle:
            self.text = handle.read()
        self.instances = {}
        self.assigns = {}
        self.modules = []
        self._parse()

    def _parse(self):
        keywords = ("input", "output", "inout", "wire", "reg", "supply0", "supply1", "tri")
        position = 0
        for match in re.finditer(r";", self.text):
            start, end = position, match.end()
            position = end
            statement = self.text[start:match.start()]
            body = re.sub(r"//[^\n]*", "", statement).strip()
            if not body:
                continue
            if body.startswith("module"):
                self.modules.append(body.split()[1])
                continue
            if body.startswith("endmodule"):
                body = body[len("endmodule"):].strip()
                if not body:
                    continue
                if body.startswith("module"):
                    self.modules.append(body.split()[1])
                    continue
            word = body.split()[0]
            if word in keywords:
                continue
            if word == "assign":
                target, _, source = body[len("assign"):].partition("=")
                self.assigns[target.strip()] = source.strip()
                continue
            found = STATEMENT.match(body)
            if not found:
                raise NetlistError(f"{self.path}: unparsed statement near offset {start}: {body[:80]!r}")
            master, name, connections = found.groups()
            name = name[1:] if name.startswith("\\") else name
            pins = dict(PIN.findall(connections))
            self.instances[name] = Instance(master, name, pins, start, end)
        if len(self.modules) != 1:
            raise NetlistError(f"{self.path}: expected one module, found {len(self.modules)}")

    def masters(self):
        return sorted({instance.master for instance in self.instances.values()})

    def drivers(self):
        """Map each net to the instance and pin that drive it."""
        outputs = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}
        table = {}
        for instance in self.instances.values():
            for pin, net in instance.pins.items():
                if pin in outputs:
                    table[net] = (instance, pin)
        return table


def kit_model_dir():
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        raise NetlistError("FLOW_HOME is not set, so the cell models can't be found")
    directory = os.path.join(flow_home, "platforms", "asap7", "verilog", "stdcell")
    if not os.path.isdir(directory):
        raise NetlistError(f"cell model folder {directory} is missing")
    return directory


def kit_models():
    files = sorted(glob.glob(os.path.join(kit_model_dir(), "asap7sc7p5t_*_RVT_*.v")))
    if not files:
        raise NetlistError("no RVT cell models in the kit")
    return files


def project_models():
    files = sorted(glob.glob(os.path.join(ROOT, "rtl", "sim", "*.v")))
    if not files:
        raise NetlistError("no macro or clock gate models in rtl/sim")
    return files


def model_ports(files):
    """Read the port directions of every module in the given model files."""
    ports = {}
    for path in files:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^\s*module\s+(\w+)\s*\((.*?)\)\s*;(.*?)^\s*endmodule", text, re.S | re.M):
            name, order, body = match.groups()
            directions = {}
            for kind, names in re.findall(r"^\s*(input|output)\s+(?:reg\s+)?(?:\[[^\]]*\]\s*)?([^;]+);", body, re.M):
                for port in names.split(","):
                    directions[port.strip()] = kind
            ports[name] = [(port.strip(), directions.get(port.strip())) for port in order.split(",") if port.strip()]
    return ports


def liberty_files():
    directory = os.path.join(os.path.dirname(os.path.dirname(kit_model_dir())), "lib", "NLDM")
    files = [os.path.join(directory, f"asap7sc7p5t_SEQ_{vt}_TT_nldm_220123.lib") for vt in ("LVT", "SLVT")]
    for path in files:
        if not os.path.isfile(path):
            raise NetlistError(f"sequential Liberty {path} is missing")
    return files


def liberty_expression(text):
    """Turn a Liberty function of pins (!, *, +, parentheses) into Verilog."""
    if not re.fullmatch(r"[\w!*+() ]+", text) or re.search(r"\w\s+\w", text):
        raise NetlistError(f"unparsed Liberty function {text!r}")
    return text.replace("!", "~").replace("*", "&").replace("+", "|")


def liberty_flops():
    """Read every flop without clear or preset from the sequential Liberty files."""
    flops = {}
    for path in liberty_files():
        with open(path) as handle:
            text = handle.read()
        for body in re.split(r"\n\s*cell\s*\(", text)[1:]:
            name = body[:body.index(")")].strip()
            ff = re.search(r"\bff\s*\((\w+)\s*,\s*(\w+)\)\s*\{([^{}]*)\}", body)
            if not ff or re.search(r"\b(clear|preset)\b", ff.group(3)):
                continue
            state, inverse, group = ff.groups()
            clocked = re.search(r'clocked_on\s*:\s*"([^"]*)"', group)
            following = re.search(r'next_state\s*:\s*"([^"]*)"', group)
            if not clocked or not following:
                raise NetlistError(f"{path}: unparsed flop group of {name}")
            clock = re.fullmatch(r"\s*(!?)(\w+)\s*", clocked.group(1))
            if not clock:
                raise NetlistError(f"{path}: unparsed clock of {name}")
            pins = []
            for segment in re.split(r"\n\s*pin\s*\(", body)[1:]:
                pin = segment[:segment.index(")")].strip()
                direction = re.search(r"direction\s*:\s*(\w+)", segment).group(1)
                function = re.search(r'(?<!\w)function\s*:\s*"([^"]*)"', segment)
                pins.append((pin, direction, function.group(1) if function else None))
            flops[name] = {
                "state": state,
                "inverse": inverse,
                "falling": clock.group(1) == "!",
                "clock": clock.group(2),
                "next": liberty_expression(following.group(1)),
                "pins": pins,
            }
    return flops


def liberty_flop_model(name, flop):
    """Model a flop from its Liberty function, with the edge handling of the kit's primitives.

    An edge from or to an unknown clock level keeps the state only where the next state equals it.
    """
    ports = [pin for pin, _, _ in flop["pins"]]
    lines = [f"module {name} ({', '.join(ports)});"]
    for pin, direction, _ in flop["pins"]:
        lines.append(f"  {direction} {pin};")
    state, inverse, clock = flop["state"], flop["inverse"], flop["clock"]
    active, idle = ("1'b0", "1'b1") if flop["falling"] else ("1'b1", "1'b0")
    lines += [
        f"  reg {state};",
        f"  reg last_clock;",
        f"  wire next_state = {flop['next']};",
        f"  wire {inverse} = ~{state};",
        "",
        f"  always @({clock}) begin",
        f"    if (last_clock === {idle} && {clock} === {active}) begin",
        f"      {state} <= next_state;",
        f"    end else if ((last_clock === {idle} && {clock} === 1'bx) || (last_clock === 1'bx && {clock} === {active})) begin",
        f"      {state} <= ({state} === next_state) ? {state} : 1'bx;",
        "    end",
        f"    last_clock = {clock};",
        "  end",
        "",
    ]
    for pin, direction, function in flop["pins"]:
        if direction != "output":
            continue
        if function is None:
            raise NetlistError(f"output {pin} of {name} has no function")
        lines.append(f"  assign #{CLOCK_TO_OUTPUT_NS} {pin} = {liberty_expression(function)};")
    lines += ["endmodule", ""]
    return lines


def write_cell_wrappers(masters, path):
    """Write a model for each LVT or SLVT cell of the netlist.

    Combinational cells instantiate the kit's RVT model of the same name. Flops without clear
    or preset are modelled from their Liberty function, because the kit's flop models carry some
    twenty timing gates each and made the shift twenty times slower. Every flop output is 10 ps
    late. The clock reaches gated and buffered flops some delta cycles after the others in a
    zero-delay run, and without the delay such a flop would take the new value of the flop before it.
    """
    kit = model_ports(kit_models())
    own = model_ports(project_models())
    flops = liberty_flops()
    lines = ["// Cell models of the netlist", "`timescale 1ns/1ps", ""]
    written = 0
    for master in masters:
        if master in own:
            continue
        if not VT_SUFFIX.search(master):
            if master in kit:
                continue
            raise NetlistError(f"no model for cell {master}")
        written += 1
        if PHYSICAL_ONLY.match(master):
            lines += [f"module {master};", "endmodule", ""]
            continue
        if master in flops:
            lines += liberty_flop_model(master, flops[master])
            continue
        model = VT_SUFFIX.sub("_ASAP7_75t_R", master)
        if model not in kit:
            raise NetlistError(f"no RVT model for cell {master}")
        ports = kit[model]
        if any(direction is None for _, direction in ports):
            raise NetlistError(f"unparsed port list of {model}")
        delayed = FLOP.match(master) is not None
        lines.append(f"module {master} ({', '.join(port for port, _ in ports)});")
        for port, direction in ports:
            lines.append(f"  {direction} {port};")
        connections = []
        for port, direction in ports:
            if delayed and direction == "output":
                lines.append(f"  wire {port}_early;")
                lines.append(f"  assign #{CLOCK_TO_OUTPUT_NS} {port} = {port}_early;")
                connections.append(f".{port}({port}_early)")
            else:
                connections.append(f".{port}({port})")
        lines.append(f"  {model} kit_cell ({', '.join(connections)});")
        lines += ["endmodule", ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))
    return written


def write_file_list(path, netlist_path, wrapper_path, testbench, extra=()):
    files = [testbench, netlist_path, wrapper_path] + list(extra) + project_models() + kit_models()
    with open(path, "w") as handle:
        handle.write("\n".join(os.path.abspath(name) for name in files) + "\n")


def simulate(build_dir, top, file_list, plusargs, log_path, timeout):
    """Run the simulator, echo its lines as they come, and return the exit code and lines."""
    command = ["sh", os.path.join(ROOT, "tools", "gate_sim.sh"), build_dir, top, file_list] + plusargs
    started = time.time()
    try:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    except OSError as error:
        raise NetlistError(f"simulator could not start: {error}")

    # Stop a run that passes its time limit
    timer = threading.Timer(timeout, process.kill)
    timer.start()
    lines = []
    with open(log_path, "w") as log:
        for line in process.stdout:
            log.write(line)
            lines.append(line.rstrip("\n"))
            say("    " + line.rstrip())
    code = process.wait()
    timer.cancel()
    elapsed = time.time() - started
    if elapsed >= timeout:
        raise NetlistError(f"simulation stopped at its time limit of {timeout} s")
    say(f"    simulation ended with exit code {code} after {elapsed:.0f} s")
    return code, lines


def fail(message):
    say(f"FAIL {message}")
    sys.exit(1)
