#!/usr/bin/env python3
import argparse
import glob
import os
import re
import sys
from collections import defaultdict

KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
DEFAULT_LIBERTY = [os.path.join(KIT, "sg13g2_stdcell", "lib", "sg13g2_stdcell_typ_1p20V_25C.lib")] + \
    sorted(glob.glob(os.path.join(KIT, "sg13g2_sram", "lib", "RM_IHPSG13_*_typ_1p20V_25C.lib")))
SCAN_PINS = {"SCD", "SCE"}


def fail(message):
    print(f"reset crossings: FAIL {message}")
    sys.exit(1)


# LIBERTY
def read_liberty(path, cells):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read Liberty {path}: {error}")
    for match in re.finditer(r'\bcell\s*\(\s*"?([\w$]+)"?\s*\)\s*\{', text):
        name = match.group(1)
        depth = 1
        position = match.end()
        while depth and position < len(text):
            character = text[position]
            if character == "{":
                depth += 1
            elif character == "}":
                depth -= 1
            position += 1
        body = text[match.end():position]
        cell = {"outputs": set(), "clocks": set(), "resets": set(), "sequential": False}
        for pin in re.finditer(r'\b(pin|bus)\s*\(\s*"?([\w$]+)"?\s*\)\s*\{([^{}]*)', body):
            attributes = pin.group(3)
            if re.search(r"direction\s*:\s*\"?output", attributes):
                cell["outputs"].add(pin.group(2))
            if re.search(r"\bclock\s*:\s*\"?true", attributes):
                cell["clocks"].add(pin.group(2))
        if re.search(r"\b(ff|latch|ff_bank|latch_bank|statetable|memory)\s*\(", body) or cell["clocks"] \
                or "clock_gating_integrated_cell" in body:
            cell["sequential"] = True
        cell["clock_gate"] = "clock_gating_integrated_cell" in body
        for clear in re.finditer(r'\b(clear|preset)\s*:\s*"([^"]*)"', body):
            cell["resets"].update(re.findall(r"[A-Za-z_]\w*", clear.group(2)))
        cells[name] = cell


# NETLIST
def read_netlist(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read netlist {path}: {error}")
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    names = {}

    def keep(match):
        key = f"@{len(names)}@"
        names[key] = match.group(1)
        return key + " "

    text = re.sub(r"\\(\S+)\s", keep, text)
    modules = re.findall(r"\bmodule\s+(\w+)\s*(?:\([^;]*\))?\s*;(.*?)\bendmodule", text, flags=re.S)
    if len(modules) != 1:
        fail(f"{path} holds {len(modules)} modules; a flat netlist with one module is needed")
    body = modules[0][1]
    ports = {}
    instances = []
    assigns = []
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        words = statement.split(None, 1)
        if words[0] in ("input", "output", "inout"):
            for port in re.findall(r"[\w@]+", re.sub(r"\[[^\]]*\]", " ", words[1])):
                ports[names.get(port, port)] = words[0]
            continue
        if words[0] in ("wire", "reg", "supply0", "supply1", "tri"):
            continue
        if words[0] == "assign":
            left, right = [side.strip() for side in words[1].split("=", 1)]
            assigns.append((net_name(left, names), net_name(right, names)))
            continue
        match = re.match(r"([\w$]+)\s+([\w@$]+)\s*\((.*)\)\s*$", statement, flags=re.S)
        if not match:
            fail(f"unparsed statement in {path}: {statement[:120]}")
        pins = {}
        for pin in re.finditer(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", match.group(3)):
            value = pin.group(2)
            if value.startswith("{"):
                bits = [bit for bit in value.strip("{} ").split(",")]
                for index, bit in enumerate(bits):
                    pins[f"{pin.group(1)}[{len(bits) - 1 - index}]"] = net_name(bit, names)
            elif value:
                pins[pin.group(1)] = net_name(value, names)
        instances.append((match.group(1), names.get(match.group(2), match.group(2)), pins))
    return ports, instances, assigns


def net_name(text, names):
    return re.sub(r"@\d+@", lambda match: names[match.group(0)], text.strip()).replace(" ", "")


# GRAPH
class Design:
    def __init__(self, ports, instances, assigns, cells):
        self.ports = ports
        self.driver = {}
        self.loads = defaultdict(list)
        self.instances = {}
        for cell_name, instance, pins in instances:
            if cell_name not in cells:
                fail(f"cell {cell_name} of {instance} is in no Liberty file")
            cell = cells[cell_name]
            self.instances[instance] = (cell_name, pins)
            for pin, net in pins.items():
                base = re.sub(r"\[\d+\]$", "", pin)
                if pin in cell["outputs"] or base in cell["outputs"]:
                    self.driver[net] = (instance, pin)
                else:
                    self.loads[net].append((instance, pin))
        for left, right in assigns:
            self.driver[left] = ("=assign", right)
        self.cells = cells

    def cell(self, instance):
        return self.cells[self.instances[instance][0]]

    def sequential(self, instance):
        return self.cell(instance)["sequential"]

    # Every sequential cell or port that reaches a net through logic alone, or through clock gates'
    # clock pins too when tracing a clock
    def sources(self, net, clock=False):
        found = set()
        seen = set()
        stack = [net]
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            if re.fullmatch(r"1'b[01]|1'h[01]|[01]", current):
                continue
            if current not in self.driver:
                port = re.sub(r"\[\d+\]$", "", current)
                found.add(("port", port if port in self.ports else current))
                continue
            instance, pin = self.driver[current]
            if instance == "=assign":
                stack.append(pin)
                continue
            cell = self.cell(instance)
            if clock and cell["clock_gate"]:
                stack.extend(net for pin, net in self.instances[instance][1].items() if pin in cell["clocks"])
                continue
            if cell["sequential"]:
                found.add(("cell", instance))
                continue
            for input_pin, input_net in self.instances[instance][1].items():
                if input_pin not in cell["outputs"]:
                    stack.append(input_net)
        return found

    def clock_domain(self, instance):
        cell = self.cell(instance)
        pins = self.instances[instance][1]
        roots = set()
        for pin in cell["clocks"]:
            if pin in pins:
                roots |= {name for kind, name in self.sources(pins[pin], clock=True) if kind == "port"}
        return roots

    # A first synchronizer stage takes its source through buffers alone and feeds one register of
    # its own domain, the next stage, through buffers alone
    def is_synchronizer(self, instance, source, domain):
        cell = self.cell(instance)
        if cell["clock_gate"]:
            return False
        pins = self.instances[instance][1]
        data = [net for pin, net in pins.items() if pin not in cell["outputs"] | cell["clocks"] | cell["resets"] | SCAN_PINS]
        if len(data) != 1 or self.through_buffers(data[0]) != source:
            return False
        loads = []
        for pin in cell["outputs"]:
            if pin in pins:
                loads += self.buffered_loads(pins[pin])
        loads = [(load, pin) for load, pin in loads if pin not in SCAN_PINS]
        return len(loads) == 1 and self.sequential(loads[0][0]) and domain.get(loads[0][0]) == domain.get(instance)

    def single_input(self, instance):
        cell = self.cell(instance)
        inputs = [pin for pin in self.instances[instance][1] if pin not in cell["outputs"]]
        return not cell["sequential"] and len(inputs) == 1

    def through_buffers(self, net):
        while net in self.driver:
            instance, pin = self.driver[net]
            if instance == "=assign":
                net = pin
            elif self.single_input(instance):
                cell = self.cell(instance)
                net = next(value for name, value in self.instances[instance][1].items() if name not in cell["outputs"])
            else:
                return instance
        return None

    def buffered_loads(self, net):
        loads = []
        for instance, pin in self.loads.get(net, []):
            if self.single_input(instance):
                cell = self.cell(instance)
                for output in cell["outputs"]:
                    if output in self.instances[instance][1]:
                        loads += self.buffered_loads(self.instances[instance][1][output])
            else:
                loads.append((instance, pin))
        return loads

    def is_clock_gate(self, instance):
        return self.cell(instance)["clock_gate"]

    def reset_sources(self, instance):
        cell = self.cell(instance)
        pins = self.instances[instance][1]
        found = set()
        for pin in cell["resets"]:
            if pin in pins:
                found |= self.sources(pins[pin])
        return found


def register_name(instance):
    name = re.sub(r"\$_\w+$", "", instance)
    return re.sub(r"\[\d+\]", "", name)


def main():
    parser = argparse.ArgumentParser(description="Registers that take data across clock domains from registers that another domain's reset clears")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", action="append")
    parser.add_argument("--clock", action="append", required=True, help="functional clock port")
    parser.add_argument("--expect-fail", action="store_true", help="pass only if crossings are listed")
    arguments = parser.parse_args()

    cells = {}
    for path in arguments.liberty or DEFAULT_LIBERTY:
        read_liberty(path, cells)
    ports, instances, assigns = read_netlist(arguments.netlist)
    design = Design(ports, instances, assigns, cells)
    clocks = set(arguments.clock)
    for clock in clocks:
        if clock not in ports:
            fail(f"clock {clock} is no port of the netlist")

    # DOMAINS
    domain = {}
    for instance in design.instances:
        if not design.sequential(instance) or design.is_clock_gate(instance):
            continue
        roots = design.clock_domain(instance) & clocks
        if len(roots) > 1:
            fail(f"{instance} is clocked by {sorted(roots)} in the functional mode")
        if roots:
            domain[instance] = roots.pop()
    for instance in design.instances:
        if design.is_clock_gate(instance):
            roots = design.clock_domain(instance) & clocks
            if len(roots) == 1:
                domain[instance] = roots.pop()

    # RESETS
    reset_domain = {}
    for instance in domain:
        domains = set()
        for kind, name in design.reset_sources(instance):
            if kind == "cell" and name in domain:
                domains.add(domain[name])
        reset_domain[instance] = domains

    # CROSSINGS
    listed = defaultdict(set)
    synchronizers = defaultdict(set)
    crossings = 0
    for instance, clock in domain.items():
        cell = design.cell(instance)
        pins = design.instances[instance][1]
        for pin, net in pins.items():
            if pin in cell["outputs"] or pin in cell["clocks"] or pin in cell["resets"] or pin in SCAN_PINS:
                continue
            for kind, source in design.sources(net):
                if kind != "cell" or source not in domain or domain[source] == clock:
                    continue
                crossings += 1
                foreign = reset_domain.get(source, set()) - {clock}
                if not foreign:
                    continue
                key = (register_name(instance), clock)
                entry = (register_name(source), domain[source], ",".join(sorted(foreign)))
                if design.is_synchronizer(instance, source, domain):
                    synchronizers[key].add(entry)
                else:
                    listed[key].add(entry)

    print(f"reset crossings: {len(domain)} registers in {len(clocks)} clock domains, {crossings} crossing inputs searched")
    for (register, clock), entries in sorted(synchronizers.items()):
        for source, source_clock, foreign in sorted(entries):
            print(f"  synchronizer {register} ({clock}) takes {source} ({source_clock}), cleared by the {foreign} domain's reset")
    for (register, clock), entries in sorted(listed.items()):
        for source, source_clock, foreign in sorted(entries):
            print(f"  DATA {register} ({clock}) takes {source} ({source_clock}), cleared by the {foreign} domain's reset")
    if crossings == 0:
        fail("no crossing was found, so the search did not run on this netlist")
    if arguments.expect_fail:
        if listed:
            print(f"reset crossings: PASS (expected failure) {len(listed)} registers take data that another domain's reset clears")
            return
        fail("no register takes data that another domain's reset clears, where a failure was expected")
    if listed:
        fail(f"{len(listed)} registers take data that another domain's reset clears")
    print("reset crossings: PASS every register that takes data from another domain takes it from registers that only its own domain's reset clears, but for first synchronizer stages")


if __name__ == "__main__":
    main()
