#!/usr/bin/env python3
"""Turn a flattened Yosys JSON netlist into a model for the mutant miters."""

import argparse
import json
import re
import sys

ICG_PREFIX = "ICGx"
SRAM_TYPE = "fakeram_256x128"
FLOP_TYPES = {"$dff", "$dffe"}


def param(value):
    return format(value, "032b")


class Netlist:
    def __init__(self, module):
        self.module = module
        self.cells = module["cells"]
        self.ports = module["ports"]
        self.netnames = module["netnames"]
        used = [0]
        for entry in list(self.ports.values()) + list(self.netnames.values()):
            used += [bit for bit in entry["bits"] if isinstance(bit, int)]
        self.next_bit = max(used) + 1

    def new_bits(self, width):
        bits = list(range(self.next_bit, self.next_bit + width))
        self.next_bit += width
        return bits

    def add_port(self, name, direction, bits):
        if name in self.ports:
            sys.exit(f"formal_model: port {name} exists already")
        self.ports[name] = {"direction": direction, "bits": bits}
        self.netnames[name] = {"hide_name": 0, "bits": bits, "attributes": {}}

    def add_or(self, name, a, b):
        y = self.new_bits(1)
        self.cells[name] = {
            "hide_name": 1,
            "type": "$or",
            "parameters": {"A_SIGNED": param(0), "A_WIDTH": param(1), "B_SIGNED": param(0),
                           "B_WIDTH": param(1), "Y_WIDTH": param(1)},
            "attributes": {},
            "port_directions": {"A": "input", "B": "input", "Y": "output"},
            "connections": {"A": a, "B": b, "Y": y},
        }
        return y


def ungate_clocks(net):
    # Every flop behind a clock gate gets the root clock and the gate's enable (ENA or SE),
    # which is what the latch-based gate lets through at each rising edge.
    gates = {}
    for name, cell in list(net.cells.items()):
        if cell["type"].startswith(ICG_PREFIX):
            con = cell["connections"]
            enable = net.add_or(f"$formal$enable${name}", con["ENA"], con["SE"])
            gates[con["GCLK"][0]] = (con["CLK"], enable)
            del net.cells[name]

    for name, cell in net.cells.items():
        clock = cell["connections"].get("CLK")
        if clock is None or clock[0] not in gates:
            continue
        root, enable = gates[clock[0]]
        if cell["type"] == "$dff":
            cell["type"] = "$dffe"
            cell["parameters"]["EN_POLARITY"] = param(1)
            cell["port_directions"]["EN"] = "input"
            cell["connections"]["EN"] = enable
            cell["connections"]["CLK"] = root
        else:
            sys.exit(f"formal_model: {cell['type']} {name} on a gated clock is not handled")

    clocks = {tuple(cell["connections"]["CLK"]) for cell in net.cells.values()
              if "CLK" in cell["connections"] and cell["type"] != SRAM_TYPE}
    if len(clocks) > 1:
        sys.exit(f"formal_model: {len(clocks)} clocks left after ungating")
    return len(gates)


def cut_srams(net):
    # The banks leave the model: their pins become ports, so that the miter can give both
    # copies one common read data and compare what each copy asks of its banks.
    names = sorted((name for name, cell in net.cells.items() if cell["type"] == SRAM_TYPE),
                   key=lambda n: [int(x) if x.isdigit() else x for x in re.split(r"(\d+)", n)])
    for index, name in enumerate(names):
        con = net.cells[name]["connections"]
        net.add_port(f"sram{index}_ce", "output", con["ce_in"])
        net.add_port(f"sram{index}_we", "output", con["we_in"])
        net.add_port(f"sram{index}_addr", "output", con["addr_in"])
        net.add_port(f"sram{index}_wd", "output", con["wd_in"])
        net.add_port(f"sram{index}_rd", "input", con["rd_out"])
        del net.cells[name]
    return len(names)


def cut_instance(net, name):
    # A black-box instance leaves the model. Its outputs become input ports and its inputs
    # output ports, both named after the instance and its port.
    cell = net.cells.pop(name, None)
    if cell is None or cell["type"].startswith("$"):
        sys.exit(f"formal_model: no black-box instance {name}")
    for port, bits in sorted(cell["connections"].items()):
        direction = "input" if cell["port_directions"][port] == "output" else "output"
        net.add_port(f"{name}_{port}", direction, bits)


def cut_clock(net, port):
    # Every register on this clock leaves the model, and its output becomes an input port
    # named after the register, so that the miter can drive what crosses into the other
    # clock's domain.
    if net.ports.get(port, {}).get("direction") != "input":
        sys.exit(f"formal_model: no clock input {port}")
    clock = net.ports[port]["bits"]
    names = sorted(name for name, cell in net.cells.items() if cell["connections"].get("CLK") == clock)
    if not names:
        sys.exit(f"formal_model: no register on clock {port}")
    for name in names:
        cell = net.cells.pop(name)
        for pin, bits in sorted(cell["connections"].items()):
            if cell["port_directions"][pin] == "output":
                register = name[len("$driver$"):] if name.startswith("$driver$") else name
                net.add_port("clock_cut_" + re.sub(r"[^A-Za-z0-9]+", "_", register).strip("_"), "input", bits)
    return len(names)


def flop_names(net):
    flops = {}
    for name, cell in net.cells.items():
        if cell["type"] not in FLOP_TYPES:
            continue
        if not name.startswith("$driver$"):
            sys.exit(f"formal_model: flop {name} has no register name")
        flops[name[len("$driver$"):]] = cell["connections"]["Q"]
    return flops


def expose(net, port, bits):
    net.add_port(port, "output", bits)


def cone(net, name):
    # Structure of the logic that drives a net, back to flops and ports, without cell names.
    drivers = {}
    for cell_name, cell in net.cells.items():
        for port, bits in cell["connections"].items():
            if cell["port_directions"][port] == "output":
                for index, bit in enumerate(bits):
                    drivers[bit] = (cell_name, port, index)
    inputs = {}
    for port_name, port in net.ports.items():
        if port["direction"] == "input":
            for index, bit in enumerate(port["bits"]):
                inputs[bit] = (port_name, index)
    seen = {}

    def shape(bit):
        if not isinstance(bit, int):
            return bit
        if bit in inputs:
            return ("port",) + inputs[bit]
        if bit not in drivers:
            return "undriven"
        cell_name, port, index = drivers[bit]
        cell = net.cells[cell_name]
        if cell["type"] in FLOP_TYPES or cell["type"] == SRAM_TYPE:
            return ("flop", cell_name, port, index)
        key = (cell_name, port, index)
        if key not in seen:
            seen[key] = None
            ins = tuple((p, tuple(shape(b) for b in bits)) for p, bits in sorted(cell["connections"].items())
                        if cell["port_directions"][p] == "input")
            seen[key] = (cell["type"], tuple(sorted(cell["parameters"].items())), port, index, ins)
        return seen[key]

    return [shape(bit) for bit in net.netnames[name]["bits"]]


def cut(net, name):
    # The loads of the net move to a new input port, so that the miter can feed both copies
    # from one copy's logic. The old driver is left without loads.
    if name not in net.netnames:
        sys.exit(f"formal_model: no net {name} to cut")
    old = net.netnames[name]["bits"]
    if not all(isinstance(bit, int) for bit in old):
        sys.exit(f"formal_model: net {name} has constant bits")
    new = net.new_bits(len(old))
    moved = dict(zip(old, new))
    loads = 0
    for cell in net.cells.values():
        for port, bits in cell["connections"].items():
            if cell["port_directions"][port] == "input" and any(bit in moved for bit in bits):
                cell["connections"][port] = [moved.get(bit, bit) for bit in bits]
                loads += 1
    # The register ports keep showing the register itself.
    for port_name, port in net.ports.items():
        if port_name in ("formal_state", "formal_power_up", "formal_late"):
            continue
        if port["direction"] == "output" and any(bit in moved for bit in port["bits"]):
            sys.exit(f"formal_model: net {name} drives a port")
    if loads == 0:
        sys.exit(f"formal_model: net {name} has no loads")
    net.add_port("cut_" + re.sub(r"[^A-Za-z0-9]+", "_", name).strip("_"), "input", new)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--top", required=True)
    parser.add_argument("--name", required=True)
    parser.add_argument("--registers", help="write the register names and widths here")
    parser.add_argument("--state", help="file of register names to expose as port formal_state")
    parser.add_argument("--late", help="file of register names to expose as port formal_late")
    parser.add_argument("--probe", action="append", default=[],
                        help="net to expose as port probe_NAME (dots and brackets become _)")
    parser.add_argument("--cut", action="append", default=[],
                        help="net whose loads are fed from a new input port cut_NAME")
    parser.add_argument("--cut-instance", action="append", default=[],
                        help="black-box instance whose pins become ports NAME_PIN")
    parser.add_argument("--cut-clock", action="append", default=[],
                        help="clock input whose registers leave the model, their outputs becoming ports clock_cut_NAME")
    parser.add_argument("--cone", action="append", default=[],
                        help="write the structure of the logic driving this net to a .cone file")
    args = parser.parse_args()

    design = json.load(open(args.source))
    module = design["modules"][args.top]
    net = Netlist(module)
    for port in args.cut_clock:
        cut_clock(net, port)
    ungate_clocks(net)
    cut_srams(net)
    for name in args.cut_instance:
        cut_instance(net, name)
    flops = flop_names(net)

    if args.registers:
        with open(args.registers, "w") as out:
            for name in sorted(flops):
                out.write(f"{name} {len(flops[name])}\n")

    if args.state:
        everything = []
        for name in sorted(flops):
            everything += flops[name]
        expose(net, "formal_power_up", everything)
        bits = []
        for line in open(args.state):
            name = line.split()[0]
            if name not in flops:
                sys.exit(f"formal_model: register {name} not in {args.top}")
            bits += flops[name]
        expose(net, "formal_state", bits)

    if args.late:
        bits = []
        for line in open(args.late):
            bits += flops[line.split()[0]]
        expose(net, "formal_late", bits or ["0"])

    for probe in args.probe:
        if probe not in net.netnames:
            sys.exit(f"formal_model: no net {probe} in {args.top}")
        expose(net, "probe_" + re.sub(r"[^A-Za-z0-9]+", "_", probe).strip("_"),
               net.netnames[probe]["bits"])

    for name in args.cone:
        with open(f"{args.name}_" + re.sub(r"[^A-Za-z0-9]+", "_", name).strip("_") + ".cone", "w") as out:
            out.write(repr(cone(net, name)))

    for name in args.cut:
        cut(net, name)

    design["modules"] = {args.name: module}
    for cell in module["cells"].values():
        if not cell["type"].startswith("$"):
            sys.exit(f"formal_model: cell type {cell['type']} is left in the model")
    json.dump(design, open(args.target, "w"))


if __name__ == "__main__":
    main()
