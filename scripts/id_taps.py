#!/usr/bin/env python3
"""ID register taps in a released render engine netlist, screened by random bus cycles."""
import argparse
import gzip
import random
import re
import sys
import tomllib

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\?\S+)\s+\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\(([^()]*?)\)")
SEQUENTIAL = ("SDF", "DFF", "ASYNC", "DHL", "DLL", "ICG")


def read_functions(paths):
    """Return {master: {output pin: Liberty function}}."""
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    functions.setdefault(cell, {})
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r"\s*function\s*:\s*\"(.*)\"", line)
                if match and cell and pin:
                    functions[cell][pin] = match.group(1)
    return functions


def read_netlist(path):
    """Return {instance: (master, {pin: net})} of a flat netlist."""
    with open(path) as handle:
        text = handle.read()
    instances = {}
    for master, name, body in INSTANCE.findall(text):
        if master in ("module", "input", "output", "wire", "inout"):
            continue
        pins = {pin: net.strip().lstrip("\\").strip() for pin, net in CONNECTION.findall(body)}
        instances[name.lstrip("\\")] = (master, pins)
    return instances


class ReadPath:
    """The logic in front of the register interface's response, phase and read data registers."""

    def __init__(self, instances, functions, prefix):
        self.instances = instances
        self.functions = functions
        self.prefix = prefix
        driver = {}
        for name, (master, pins) in instances.items():
            for pin, net in pins.items():
                if pin in functions.get(master, {}):
                    driver[net] = (name, pin)
        self.registers = [name for name in instances
                          if re.match(re.escape(prefix) + r"(ahb_rdata|ahb_resp|ahb_readyout|phase)\b", name)]
        if len(self.registers) != 37:
            sys.exit(f"found {len(self.registers)} of the 37 response, phase and read data registers")
        self.gates = {}
        self.leaves = set()
        stack = [self.pin(name, "D") for name in self.registers]
        while stack:
            net = stack.pop()
            if net in self.gates or net in self.leaves:
                continue
            if net not in driver or instances[driver[net][0]][0].startswith(SEQUENTIAL):
                self.leaves.add(net)
                continue
            self.gates[net] = driver[net]
            master, pins = instances[driver[net][0]]
            stack += [other for pin, other in pins.items() if pin not in functions[master]]
        self.order = []
        placed = set()
        for start in [self.pin(name, "D") for name in self.registers]:
            stack = [(start, False)]
            while stack:
                net, expanded = stack.pop()
                if net in placed or net not in self.gates:
                    continue
                if expanded:
                    placed.add(net)
                    self.order.append(net)
                    continue
                stack.append((net, True))
                master, pins = instances[self.gates[net][0]]
                stack += [(other, False) for pin, other in pins.items() if pin not in functions[master]]
        self.compiled = {}

    def pin(self, register, pin):
        return self.instances[register][1][pin]

    def evaluate(self, leaves, mask, hooks=None):
        values = dict(leaves)
        for net in self.order:
            name, out = self.gates[net]
            master, pins = self.instances[name]
            if (master, out) not in self.compiled:
                expression = re.sub(r"\b([A-Z]\w*)\b", r"v['\1']", self.functions[master][out])
                expression = expression.replace("!", "~").replace("*", "&").replace("+", "|")
                self.compiled[(master, out)] = compile(expression, master, "eval")
            inputs = {pin: values[other] for pin, other in pins.items() if pin not in self.functions[master]}
            values[net] = eval(self.compiled[(master, out)], {}, {"v": inputs}) & mask
            if hooks and net in hooks:
                values[net] = hooks[net](values) & mask
        return values


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="released netlist")
    parser.add_argument("--lib", nargs="+", required=True, help="cell Liberty, for the functions")
    parser.add_argument("--level", required=True)
    parser.add_argument("--settings", required=True, help="ID register settings (TOML)")
    parser.add_argument("--cycles", type=int, default=8192)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    with open(args.settings, "rb") as handle:
        settings = tomllib.load(handle)
    level = settings[args.level]
    taps = level["taps"]
    major, minor = settings["value"]["release"]
    value = level["lanes"] | settings["value"]["metal_revision"] << 4 | minor << 8 | major << 12

    print(f"reading {args.netlist}")
    functions = read_functions(args.lib)
    instances = read_netlist(args.netlist)
    unknown = sorted({master for master, _ in instances.values() if master not in functions and
                      not master.startswith(("FILLER", "TAPCELL", "DECAP", "fakeram"))})
    if unknown:
        sys.exit(f"no Liberty function for {len(unknown)} masters of the netlist, such as {unknown[0]}")
    top = "u_render_engine." if any(name.startswith("u_render_engine.") for name in instances) else ""
    path = ReadPath(instances, functions, top + "u_ahb_registers.")
    print(f"{len(path.order)} gates in front of {len(path.registers)} registers, {len(path.leaves)} inputs")

    # Draw bus cycles, one a bit, with the phase in its five codes and addresses near the map
    width = args.cycles
    mask = (1 << width) - 1
    draw = random.Random(args.seed)

    def bits(chance):
        return sum(1 << i for i in range(width) if draw.random() < chance)

    def pack(values):
        return sum((value & 1) << i for i, value in enumerate(values))

    leaves = {net: bits(0.5) for net in path.leaves}
    phases = [draw.randrange(5) for _ in range(width)]
    for bit in range(3):
        leaves[path.pin(top + f"u_ahb_registers.phase[{bit}]$_SDFFE_PP0P_", "QN")] = \
            mask ^ pack([(code >> bit) & 1 for code in phases])
    near = [0x0C] * 4 + [0x00, 0x04, 0x08] + list(range(0x10, 0x30, 4)) + [0x30, 0x0FFC, 0x1000, 0x2FFC, 0x3000, 0x0D, 0x0E,
                                                                          0x1C, 0x100C, 0x800C]
    addresses = []
    for _ in range(width):
        chance = draw.random()
        if chance < 0.5:
            addresses.append(draw.choice(near))
        elif chance < 0.6:
            addresses.append(draw.randrange(0x1000, 0x3000) & ~3)
        elif chance < 0.85:
            addresses.append(draw.choice(near) ^ 1 << draw.randrange(16))
        else:
            addresses.append(draw.randrange(1 << 16))
    for bit in range(16):
        leaves[f"ahb_addr[{bit}]"] = pack([(address >> bit) & 1 for address in addresses])
    for port, chance in (("ahb_sel", 0.8), ("ahb_trans[1]", 0.8), ("ahb_ready", 0.8), ("ahb_size[1]", 0.85),
                         ("ahb_size[0]", 0.15), ("ahb_size[2]", 0.15), ("hresetn", 0.9), ("ahb_write", 0.4)):
        leaves[port] = bits(chance)

    # Model the read path of the register interface, with and without the ID register
    def state(register):
        name = register if register.startswith("u_sequencer") else "u_ahb_registers." + register
        return mask ^ leaves[path.pin(top + name, "QN")]

    address = [leaves[f"ahb_addr[{bit}]"] for bit in range(16)]

    def equal(constant):
        result = mask
        for bit in range(16):
            result &= address[bit] if constant >> bit & 1 else mask ^ address[bit]
        return result

    def within(low, high):
        return pack([1 if low <= address <= high else 0 for address in addresses])

    def phase(code):
        return pack([1 if value == code else 0 for value in phases])

    default = mask ^ (phase(1) | phase(3) | phase(4))
    transfer = leaves["ahb_sel"] & leaves["ahb_trans[1]"] & leaves["ahb_ready"]
    word = (mask ^ leaves["ahb_size[2]"]) & leaves["ahb_size[1]"] & (mask ^ leaves["ahb_size[0]"]) & \
        (mask ^ address[0]) & (mask ^ address[1])
    write = leaves["ahb_write"]
    reset = mask ^ leaves["hresetn"]
    hit_control, hit_status, hit_shift, hit_id = equal(0x0), equal(0x4), equal(0x8), equal(0xC)
    hit_eigenvalue, hit_kernel = within(0x10, 0x2F), within(0x1000, 0x2FFF)
    core_reset = state("core_reset_state_synchronizer.stage2$_DFF_P_")
    acknowledge = state("acknowledge_synchronizer.stage2$_DFF_P_")
    kernel_error = state("u_sequencer.u_kernel_access.error$_DFFE_PP_")
    enable = state("enable$_SDFF_PP0_")
    write_control = state("write_control$_SDFF_PP0_")
    settled = state("status_fill[1]$_SDFF_PP0_")
    request = state("kernel_request$_DFFE_PP_")
    resp, readyout = state("ahb_resp$_SDFF_PP0_"), state("ahb_readyout$_SDFF_PP1_")
    enable_next = (write_control & leaves["ahb_wdata[0]"]) | ((mask ^ write_control) & enable)
    configuration_open = (mask ^ enable_next) & state("stopped_synchronizer.stage2$_SDFF_PP0_")
    kernel_open = configuration_open & (mask ^ core_reset)
    admitted = kernel_open | ((mask ^ enable_next) & (mask ^ core_reset) & (mask ^ settled))
    queue_exit = phase(3) & (mask ^ request) & (mask ^ acknowledge) & settled
    read_hits = hit_control | hit_status | hit_shift | hit_eigenvalue
    default_read = default & transfer & word & (mask ^ hit_kernel) & (mask ^ write)

    def model(with_id):
        hits = read_hits | (hit_id if with_id else 0)
        taken = transfer & word & (mask ^ hit_kernel) & write
        accepted = (taken & hit_control) | (taken & (hit_shift | hit_eigenvalue) & configuration_open)
        error = default & transfer & ((mask ^ word) | (word & hit_kernel & (mask ^ admitted)) |
                                      (taken & (mask ^ accepted)) | (default_read & (mask ^ hits)))
        error |= phase(3) & (core_reset | (queue_exit & (mask ^ kernel_open)))
        error |= phase(4) & (core_reset | (acknowledge & kernel_error))
        resp_next = ((phase(1) | (phase(3) & resp) | (phase(4) & (mask ^ acknowledge) & resp)) & (mask ^ error)) | error
        kernel_taken = default & transfer & word & hit_kernel & admitted
        ready_next = (phase(1) | (phase(3) & readyout) | (phase(4) & (acknowledge | readyout)) | default) & \
            (mask ^ kernel_taken) & (mask ^ error)
        identify = default_read & hit_id & (mask ^ reset) if with_id else 0
        return {"response": resp_next & (mask ^ reset), "ready": ready_next | reset, "identify": identify}

    before, after = model(False), model(True)
    values = path.evaluate(leaves, mask)
    faults = []

    def d_pin(register, state_values):
        return state_values[path.pin(top + "u_ahb_registers." + register, "D")]

    # Hold the netlist to the model as released
    if d_pin("ahb_resp$_SDFF_PP0_", values) != before["response"] or \
            d_pin("ahb_readyout$_SDFF_PP1_", values) != before["ready"]:
        faults.append("the released netlist does not follow the read path model")
    print(f"{width} bus cycles, {bin(after['identify']).count('1')} of them ID reads")

    # Check that every tap carries its function
    functions_of = {"address_bit_3": address[3], "address_bit_2": address[2], "address_15_8_zero": None,
                    "address_7_4_zero": None, "address_1_0_zero": (mask ^ address[0]) & (mask ^ address[1]),
                    "read_hits": read_hits, "default_read": default_read, "fabric_reset": reset}
    upper, middle = mask, mask
    for bit in range(8, 16):
        upper &= mask ^ address[bit]
    for bit in range(4, 8):
        middle &= mask ^ address[bit]
    functions_of["address_15_8_zero"], functions_of["address_7_4_zero"] = upper, middle
    tapped = {}
    for role, expected in functions_of.items():
        nets = taps[role].split()
        found = mask
        for net in nets:
            if net not in values and net not in leaves:
                faults.append(f"tap {role}: no net {net} in front of the registers")
                found = None
                break
            found &= values.get(net, leaves.get(net))
        if found is not None and found != expected:
            faults.append(f"tap {role}: {' '.join(nets)} does not carry its function")
        print(f"tap {role:18s} {taps[role]:18s} {'pass' if found == expected else 'FAIL'}")
        tapped[role] = nets

    if faults:
        for fault in faults:
            print(f"FAIL: {fault}")
        sys.exit(1)

    # Apply the change on the taps and compare with the model with the ID register
    def tap(state_values, role):
        result = mask
        for net in tapped[role]:
            result &= state_values.get(net, leaves.get(net))
        return result

    def decode(state_values):
        return tap(state_values, "address_bit_3") & tap(state_values, "address_bit_2") & \
            tap(state_values, "address_15_8_zero") & tap(state_values, "address_7_4_zero")

    hits_net = tapped["read_hits"][0]
    hooks = {hits_net: lambda state_values: state_values[hits_net] |
             (decode(state_values) & tap(state_values, "address_1_0_zero"))}
    changed = path.evaluate(leaves, mask, hooks)
    identify = decode(changed) & tap(changed, "default_read") & (mask ^ tap(changed, "fabric_reset"))
    if identify != after["identify"]:
        faults.append("the data term differs from an ID read")
    if d_pin("ahb_resp$_SDFF_PP0_", changed) != after["response"] or \
            d_pin("ahb_readyout$_SDFF_PP1_", changed) != after["ready"]:
        faults.append("the response differs from the model with the ID register")
    for bit in range(3):
        if d_pin(f"phase[{bit}]$_SDFFE_PP0P_", changed) != d_pin(f"phase[{bit}]$_SDFFE_PP0P_", values) & \
                (mask ^ after["identify"]):
            faults.append(f"phase bit {bit} does not return to READY on an ID read")
    wrong = 0
    for bit in range(32):
        register = f"ahb_rdata[{bit}]$_SDFFE_PP0P_"
        result = d_pin(register, changed) | (identify if value >> bit & 1 else 0)
        expected = (d_pin(register, values) & (mask ^ after["identify"])) | \
            (after["identify"] if value >> bit & 1 else 0)
        wrong += bin(result ^ expected).count("1")
    if wrong:
        faults.append(f"{wrong} read data bits differ from the value 0x{value:08X}")
    print(f"change on the taps: response, phase and read data {'as' if not faults else 'not as'} "
          f"the model with ID 0x{value:08X}")

    for fault in faults:
        print(f"FAIL: {fault}")
    if faults:
        sys.exit(1)
    print("pass: every tap carries its function and the change reads the ID value")


if __name__ == "__main__":
    main()
