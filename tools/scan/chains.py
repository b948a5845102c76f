#!/usr/bin/env python3
import argparse
import re
import sys

BUFFER = re.compile(r"^(BUF|HB\d|INV|CKINV)")
INVERTER = re.compile(r"^(INV|CKINV)")
SCAN_FLOP = re.compile(r"^SDF[HL]x")
CLOCK_GATE = re.compile(r"^ICGx")
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}


class TraceError(Exception):
    pass


# NETLIST
def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def split_bits(expression):
    expression = expression.strip()
    if expression.startswith("{"):
        return [part.strip() for part in expression[1:-1].split(",")]
    return [expression]


def read_modules(path):
    with open(path) as handle:
        text = strip_comments(handle.read())
    modules = {}
    for match in re.finditer(r"\bmodule\s+(\S+)\s*\((.*?)\);(.*?)\bendmodule", text, re.S):
        name, body = match.group(1), match.group(3)
        ports = {}
        instances = []
        assigns = []
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement:
                continue
            declared = re.match(r"^(input|output|inout)\s*(\[(\d+):(\d+)\])?\s*(.+)$", statement, re.S)
            if declared:
                width = abs(int(declared.group(3)) - int(declared.group(4))) + 1 if declared.group(2) else 0
                for port in declared.group(5).split(","):
                    ports[port.strip()] = (declared.group(1), width)
                continue
            if statement.startswith(("wire", "reg", "supply")):
                continue
            assign = re.match(r"^assign\s+(.+?)\s*=\s*(.+)$", statement, re.S)
            if assign:
                assigns.append((assign.group(1).strip(), assign.group(2).strip()))
                continue
            cell = re.match(r"^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
            if not cell:
                raise TraceError("cannot parse %r" % statement[:80])
            pins = {}
            for pin, expression in re.findall(r"\.(\w+)\s*\(\s*((?:\{[^}]*\})|[^()]*?)\s*\)", cell.group(3)):
                pins[pin] = split_bits(expression)
            instances.append((cell.group(1), cell.group(2).strip(), pins))
        modules[name] = {"ports": ports, "instances": instances, "assigns": assigns}
    return modules


def bit_name(port, index, width):
    return "%s[%d]" % (port, index) if width else port


# CHAINS
def trace_chains(module, blocks):
    """Length and inversion of each chain from scan_in[i] to scan_out[i]."""
    drivers = {}
    for master, name, pins in module["instances"]:
        if master in blocks:
            width = len(pins.get("scan_out", []))
            for position, net in enumerate(pins.get("scan_out", [])):
                drivers[net] = (master, name, width - 1 - position, pins)
            continue
        for pin, nets in pins.items():
            if pin in OUTPUT_PINS and nets and nets[0]:
                drivers[nets[0]] = (master, name, pin, pins)
    for target, source in module["assigns"]:
        drivers[target] = ("assign", target, None, {"A": [source]})
    _, width = module["ports"]["scan_out"]
    chains = []
    for index in range(width):
        net = bit_name("scan_out", index, width)
        start = bit_name("scan_in", index, width)
        length = 0
        inverted = 0
        for _ in range(1000000):
            if net == start:
                break
            if net not in drivers:
                raise TraceError("chain %d: net %s has no driver on the way back from scan_out" % (index, net))
            master, name, pin, pins = drivers[net]
            if master in blocks:
                inner = blocks[master][pin]
                length += inner[0]
                inverted ^= inner[1]
                in_nets = pins["scan_in"]
                net = in_nets[len(in_nets) - 1 - pin]
            elif master == "assign" or BUFFER.match(master):
                inverted ^= 1 if INVERTER.match(master) else 0
                net = pins["A"][0]
            elif SCAN_FLOP.match(master) and pin == "QN":
                length += 1
                inverted ^= 1
                net = pins["SI"][0]
            else:
                raise TraceError("chain %d: %s (%s) drives the chain from its pin %s" % (index, name, master, pin))
        else:
            raise TraceError("chain %d does not end" % index)
        chains.append((length, inverted))
    return chains


# PLAN
CLOCK_PORT = re.compile(r"^(apb_clk|core_clk|pclk\d*)$")


def port_connections(level, module, capture):
    """Wrapper connections of every port but the scan data ports, and the observed output width."""
    connections = []
    observed = 0
    for port, (direction, width) in sorted(module["ports"].items()):
        if port in ("scan_in", "scan_out"):
            continue
        if direction != "input":
            if capture:
                bits = max(width, 1)
                connections.append("    .%s(observed[%d:%d])" % (port, observed + bits - 1, observed))
                observed += bits
            else:
                connections.append("    .%s()" % port)
        elif capture and CLOCK_PORT.match(port):
            connections.append("    .%s(shift_clk)" % port)
        elif port in ("apb_clk",) or (level == "rxbuf_port" and port in ("core_clk", "pclk")):
            connections.append("    .%s(shift_clk)" % port)
        elif capture and port in ("scan_en", "scan_mode"):
            connections.append("    .%s(%s)" % (port, port))
        elif port in ("scan_en", "scan_mode") or port.endswith("rst_n"):
            connections.append("    .%s(1'b1)" % port)
        else:
            connections.append("    .%s('0)" % port)
    connections.append("    .scan_in(chain_in)")
    connections.append("    .scan_out(chain_out)")
    return connections, observed


def reference(name):
    return name + " " if name.startswith("\\") else name


def instances_of(module, blocks, master_pattern):
    """Hierarchical names of the level's instances of some cells, those inside hardened blocks included."""
    found = []
    for master, name, _ in module["instances"]:
        if master_pattern.match(master):
            found.append(reference(name))
        elif master in blocks:
            found.extend(reference(name) + "." + inner for inner in instances_of(blocks[master], {}, master_pattern))
    return found


def write_plan(path, level, module, chains, blocks=None):
    capture = blocks is not None
    lengths = ", ".join(str(length) for length, _ in chains)
    inversions = ", ".join("1'b%d" % inverted for _, inverted in chains)
    connections, observed = port_connections(level, module, capture)
    with open(path, "w") as handle:
        handle.write("// Generated by tools/scan/chains.py from the %s netlist.\n" % level)
        handle.write("`timescale 1ns / 1ps\n\npackage scan_plan;\n")
        handle.write("  localparam string LEVEL = \"%s\";\n" % level)
        handle.write("  localparam int CHAINS = %d;\n" % len(chains))
        handle.write("  localparam int LONGEST = %d;\n" % max(length for length, _ in chains))
        handle.write("  localparam int LENGTH [CHAINS] = '{%s};\n" % lengths)
        handle.write("  localparam bit INVERTED [CHAINS] = '{%s};\n" % inversions)
        if capture:
            handle.write("  localparam int OBSERVED = %d;\n" % observed)
        handle.write("endpackage\n\n")
        handle.write("module scan_dut (\n  input logic shift_clk,\n")
        if capture:
            handle.write("  input logic scan_en,\n  input logic scan_mode,\n")
            handle.write("  output logic [scan_plan::OBSERVED-1:0] observed,\n")
        handle.write("  input logic [scan_plan::CHAINS-1:0] chain_in,\n")
        handle.write("  output logic [scan_plan::CHAINS-1:0] chain_out\n);\n")
        handle.write("  %s u_dut (\n%s\n  );\n" % (level, ",\n".join(connections)))
        if capture:
            # The kit's clock gate model ORs ENA and SE into this net ahead of its latch, so forcing it
            # opens the gate without touching any net outside the cell.
            handle.write("\n  task automatic open_gates();\n")
            for gate in instances_of(module, blocks, CLOCK_GATE):
                handle.write("    force u_dut.%s.int_fwire_test = 1'b1;\n" % gate)
            handle.write("  endtask\n")
        handle.write("endmodule\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level")
    parser.add_argument("netlist")
    parser.add_argument("--block", nargs=2, action="append", default=[], metavar=("NAME", "NETLIST"),
                        help="a hardened block inside the level and its own netlist")
    parser.add_argument("--plan", required=True)
    parser.add_argument("--capture", action="store_true",
                        help="wrap the level for the capture run: every clock on the shift clock, scan controls "
                             "and outputs brought out, and a task that opens every clock gate")
    args = parser.parse_args()
    try:
        blocks = {}
        block_modules = {}
        for name, netlist in args.block:
            block_modules[name] = read_modules(netlist)[name]
            blocks[name] = trace_chains(block_modules[name], {})
        module = read_modules(args.netlist)[args.level]
        chains = trace_chains(module, blocks)
    except (OSError, KeyError, ValueError, IndexError, TraceError) as error:
        print("scan: cannot trace the chains of %s: %s: %s" % (args.level, type(error).__name__, error))
        return 1
    write_plan(args.plan, args.level, module, chains, block_modules if args.capture else None)
    for index, (length, inverted) in enumerate(chains):
        print("scan: chain %d of %s, %d flops%s" % (index, args.level, length, ", inverted" if inverted else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
