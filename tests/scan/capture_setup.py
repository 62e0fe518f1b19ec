#!/usr/bin/env python3
"""Writes the sources of the load-capture-unload test of a scanned netlist against a reference netlist."""
import argparse
import re
import sys

import netlist

FLOP = re.compile(r"^(SDFH|DFFHQN)x\d+_ASAP7_75t_(L|R|SL)$")
SEQUENTIAL = re.compile(r"^(DFF|SDF|ASYNC|DHL|DLL)")
BUFFER = re.compile(r"^(BUF|HB\d)")
INVERTER = re.compile(r"^(INV|CKINV)")


def fail(message):
    sys.exit(f"capture_setup: {message}")


def top_module(modules, top, path):
    if top not in modules:
        fail(f"{path} has no module {top}")
    return modules[top]


def check_masters(module, directions, path):
    for instance in module.instances:
        if instance.master not in directions:
            fail(f"{path}: {instance.name} is a {instance.master}, which no model describes")
        if SEQUENTIAL.match(instance.master) and not FLOP.match(instance.master):
            fail(f"{path}: {instance.name} is a {instance.master}, which the test cannot load")


# scan chains of the tested netlist
def trace_chains(module, directions, scan_in, scan_out, path):
    representative = {}

    def find(bit):
        while representative.get(bit, bit) != bit:
            bit = representative[bit]
        return bit

    for left, right in module.assigns:
        for target, source in zip(left, right):
            representative[find(target)] = find(source)

    loads = {}
    for instance in module.instances:
        pins = directions[instance.master]
        for pin, bits in instance.connections.items():
            if pin not in pins:
                fail(f"{path}: {instance.name} has no pin {pin}")
            if pins[pin][0] == "input":
                for bit in bits:
                    loads.setdefault(find(bit), []).append((instance, pin))
    for port in module.ports:
        if module.directions.get(port) == "output":
            for bit in netlist.port_bits(module, port):
                loads.setdefault(find(bit), []).append((None, netlist.bit_name(bit)))

    def output_bit(instance):
        outputs = [pin for pin, (direction, _) in directions[instance.master].items() if direction == "output"]
        bits = instance.connections.get(outputs[0], []) if len(outputs) == 1 else []
        if len(bits) != 1:
            fail(f"{path}: the scan path through {instance.name} has no single output")
        return find(bits[0])

    # Endpoints of the scan path from one net: scan inputs of flops and output ports, through buffers and inverters
    def endpoints(bit, parity):
        found = []
        pending = [(find(bit), parity)]
        while pending:
            net, parity = pending.pop()
            for instance, pin in loads.get(net, []):
                if instance is None:
                    if pin.startswith(scan_out + "["):
                        found.append((pin, parity))
                elif FLOP.match(instance.master) and pin == "SI":
                    found.append((instance, parity))
                elif BUFFER.match(instance.master):
                    pending.append((output_bit(instance), parity))
                elif INVERTER.match(instance.master):
                    pending.append((output_bit(instance), parity ^ 1))
        return found

    width = module.widths.get(scan_in)
    if module.directions.get(scan_in) != "input" or width is None:
        fail(f"{path}: no input vector {scan_in}")
    chains = []
    seen = set()
    for chain in range(min(width), max(width) + 1):
        flops = []
        net = (scan_in, chain)
        parity = 0
        while True:
            found = endpoints(net, parity)
            if len(found) != 1:
                fail(f"{path}: chain {chain} has {len(found)} successors after {len(flops)} flops: "
                     + ", ".join(end if isinstance(end, str) else end.name for end, _ in found))
            end, parity = found[0]
            if isinstance(end, str):
                if end != f"{scan_out}[{chain}]":
                    fail(f"{path}: chain {chain} ends at {end}")
                chains.append((flops, parity))
                break
            if end.name in seen:
                fail(f"{path}: chain {chain} reaches {end.name} a second time")
            seen.add(end.name)
            flops.append((end, parity))
            net = end.connections["QN"][0]
            parity ^= 1
    return chains


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--reference", required=True)
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--macros", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--top", default="tge")
    parser.add_argument("--clocks", nargs="+", default=["core_clk", "ring_clk"])
    arguments = parser.parse_args()

    try:
        directions = netlist.cell_directions(arguments.models + arguments.macros)
        macro_masters = set(netlist.cell_directions(arguments.macros))
        modules, _ = netlist.read(arguments.netlist)
        reference_modules, reference_text = netlist.read(arguments.reference)
    except netlist.NetlistError as error:
        fail(str(error))
    design = top_module(modules, arguments.top, arguments.netlist)
    reference = top_module(reference_modules, arguments.top, arguments.reference)
    if len(reference_modules) != 1:
        fail(f"{arguments.reference} holds {len(reference_modules)} modules; flatten it first")
    check_masters(design, directions, arguments.netlist)
    check_masters(reference, directions, arguments.reference)
    for clock in arguments.clocks:
        if design.directions.get(clock) != "input":
            fail(f"{arguments.netlist} has no clock input {clock}")
    if sorted(design.ports) != sorted(reference.ports) or any(
            (design.directions[port], design.widths[port]) != (reference.directions.get(port), reference.widths.get(port))
            for port in design.ports):
        fail("the two netlists have different ports")

    chains = trace_chains(design, directions, "scan_in", "scan_out", arguments.netlist)

    # flop indices follow the chains; flops on no chain are loaded from the tested netlist's own state.
    # A flop whose clock a TIELO holds low (an unused spare flop) holds nothing and has no
    # counterpart in the reference, so it is left out.
    flops = [instance for chain, _ in chains for instance, _ in chain]
    on_chains = {instance.name for instance in flops}
    tied = netlist.tied_clock_flops(design)
    unchained = [instance for instance in design.instances
                 if FLOP.match(instance.master) and instance.name not in on_chains and instance.name not in tied]
    tied_flops = sum(FLOP.match(instance.master) is not None and instance.name in tied for instance in design.instances)
    flops += unchained
    index = {instance.name: number for number, instance in enumerate(flops)}
    reference_flops = [instance for instance in reference.instances if FLOP.match(instance.master)]
    missing = [instance.name for instance in reference_flops if instance.name not in index]
    if missing or len(reference_flops) != len(flops):
        fail(f"the reference has {len(reference_flops)} flops and the tested netlist {len(flops)}; "
             f"{len(missing)} reference flops unmatched, such as {missing[:3]}")

    # macro outputs: read from the tested netlist's macros just before the capture
    macros = [instance for instance in design.instances if instance.master in macro_masters]
    probes = []
    for instance in macros:
        for pin, (direction, width) in directions[instance.master].items():
            if direction == "output":
                probes.append((instance, pin, width))
    probe_index = {(instance.name, pin): number for number, (instance, pin, _) in enumerate(probes)}
    probe_width = max([width for _, _, width in probes] + [1])
    reference_macros = {instance.name: instance for instance in reference.instances if instance.master in macro_masters}
    if sorted(reference_macros) != sorted(instance.name for instance in macros):
        fail("the two netlists hold different macros")

    # reference netlist with loadable flops and macros
    edits = [(reference.name_span, f"{arguments.top}_reference ")]
    for instance in reference.instances:
        if FLOP.match(instance.master):
            model = "tge_capture_scan_flop" if "SI" in directions[instance.master] else "tge_capture_flop"
            edits.append(((instance.start, instance.header_end),
                          f"{model} #(.INDEX({index[instance.name]})) {netlist.escape(instance.name)} "))
        elif instance.master in macro_masters:
            if reference_macros[instance.name].master != next(m.master for m in macros if m.name == instance.name):
                fail(f"{instance.name} is a different macro in the two netlists")
            first = min(probe_index[(instance.name, pin)] for pin, (direction, _) in directions[instance.master].items()
                        if direction == "output")
            edits.append(((instance.start, instance.header_end),
                          f"tge_capture_{instance.master} #(.INDEX({first})) {netlist.escape(instance.name)} "))
    pieces = []
    position = 0
    for (start, end), replacement in sorted(edits):
        pieces.append(reference_text[position:start])
        pieces.append(replacement)
        position = end
    pieces.append(reference_text[position:])
    with open(f"{arguments.out}/reference.v", "w") as file:
        file.write("".join(pieces))

    with open(f"{arguments.out}/capture_flops.txt", "w") as file:
        for number, instance in enumerate(flops):
            file.write(f"{number} {instance.name}\n")

    # chain map
    longest = max(len(chain) for chain, _ in chains)
    with open(f"{arguments.out}/capture_map.sv", "w") as file:
        file.write("package capture_map;\n")
        file.write(f"  localparam int FLOPS = {len(flops)};\n")
        file.write(f"  localparam int CHAINS = {len(chains)};\n")
        file.write(f"  localparam int LONGEST = {longest};\n")
        file.write(f"  localparam int PROBES = {max(len(probes), 1)};\n")
        file.write(f"  localparam int PROBE_WIDTH = {probe_width};\n")
        file.write(f"  localparam int LENGTH [CHAINS] = '{{{', '.join(str(len(chain)) for chain, _ in chains)}}};\n")
        file.write(f"  localparam bit CHAIN_PARITY [CHAINS] = '{{{', '.join(str(parity) for _, parity in chains)}}};\n")
        rows = []
        parities = []
        for chain, _ in chains:
            row = [str(index[instance.name]) for instance, _ in chain] + ["-1"] * (longest - len(chain))
            parity = [str(parity) for _, parity in chain] + ["0"] * (longest - len(chain))
            rows.append("'{" + ", ".join(row) + "}")
            parities.append("'{" + ", ".join(parity) + "}")
        file.write("  localparam int FLOP [CHAINS][LONGEST] = '{\n    " + ",\n    ".join(rows) + "};\n")
        file.write("  localparam bit LOAD_PARITY [CHAINS][LONGEST] = '{\n    " + ",\n    ".join(parities) + "};\n")
        file.write("  logic load_bits [FLOPS];\n")
        file.write("  logic captured_bits [FLOPS];\n")
        file.write("  logic [PROBE_WIDTH-1:0] probe_bits [PROBES];\n")
        file.write("  int load_count;\n")
        file.write("  int read_count;\n")
        file.write("endpackage\n")

    # reference cell models
    with open(f"{arguments.out}/capture_models.sv", "w") as file:
        file.write("""module tge_capture_flop #(parameter int INDEX = 0) (input CLK, input D, output QN);
  logic state;
  always @(posedge CLK) state <= D;
  always @(capture_map::load_count) state = capture_map::load_bits[INDEX];
  always @(capture_map::read_count) capture_map::captured_bits[INDEX] = state;
  assign QN = ~state;
endmodule

module tge_capture_scan_flop #(parameter int INDEX = 0) (input CLK, input D, input SE, input SI, output QN);
  logic state;
  always @(posedge CLK) state <= SE ? SI : D;
  always @(capture_map::load_count) state = capture_map::load_bits[INDEX];
  always @(capture_map::read_count) capture_map::captured_bits[INDEX] = state;
  assign QN = ~state;
endmodule
""")
        for master in sorted(macro_masters):
            pins = directions[master]
            declarations = []
            loads = []
            offset = 0
            for pin, (direction, width) in pins.items():
                if direction == "output":
                    declarations.append(f"output logic [{width - 1}:0] {pin}")
                    loads.append(f"    {pin} = capture_map::probe_bits[INDEX + {offset}][{width - 1}:0];")
                    offset += 1
                else:
                    declarations.append(f"input [{width - 1}:0] {pin}")
            file.write(f"\nmodule tge_capture_{master} #(parameter int INDEX = 0) (\n  " + ",\n  ".join(declarations) + "\n);\n")
            file.write("  always @(capture_map::load_count) begin\n" + "\n".join(loads) + "\n  end\nendmodule\n")

    # testbench harness: signals, both netlists, inputs, outputs and probes
    with open(f"{arguments.out}/capture_harness.svh", "w") as file:
        inputs = []
        outputs = []
        for port in design.ports:
            width = design.widths[port]
            size = abs(width[0] - width[1]) + 1 if width else 1
            if design.directions[port] == "input":
                inputs.append((port, size))
                file.write(f"  logic [{size - 1}:0] {port} = '0;\n")
            else:
                outputs.append((port, size))
                file.write(f"  logic [{size - 1}:0] {port};\n  logic [{size - 1}:0] reference_{port};\n")
        for clock in arguments.clocks:
            file.write(f"  logic reference_{clock} = 1'b0;\n")

        file.write(f"\n  {arguments.top} dut (\n    " + ",\n    ".join(f".{port}({port})" for port in design.ports) + ");\n")
        connections = []
        for port, _ in inputs:
            source = f"reference_{port}" if port in arguments.clocks else "1'b0" if port == "scan_en" else port
            connections.append(f".{port}({source})")
        connections += [f".{port}(reference_{port})" for port, _ in outputs]
        file.write(f"\n  {arguments.top}_reference reference (\n    " + ",\n    ".join(connections) + ");\n")

        file.write("\n  task automatic set_clocks(input bit level, input bit reference_level);\n")
        for clock in arguments.clocks:
            file.write(f"    {clock} = level;\n    reference_{clock} = reference_level;\n")
        file.write("  endtask\n")

        file.write("\n  task automatic randomize_inputs();\n")
        for port, size in inputs:
            if port in arguments.clocks or port.startswith("scan_"):
                continue
            for low in range(0, size, 32):
                high = min(low + 31, size - 1)
                file.write(f"    {port}[{high}:{low}] = {high - low + 1}'($urandom);\n")
        file.write("  endtask\n")

        file.write("\n  task automatic compare_outputs(inout int mismatches);\n")
        for port, _ in outputs:
            if port.startswith("scan_"):
                continue
            file.write(f"    if ({port} !== reference_{port}) begin\n"
                       f"      mismatches++;\n"
                       f"      $display(\"output {port}: %h, reference %h\", {port}, reference_{port});\n"
                       f"    end\n")
        file.write("  endtask\n")

        file.write("\n  task automatic sample_probes();\n")
        for number, (instance, pin, width) in enumerate(probes):
            file.write(f"    capture_map::probe_bits[{number}] = capture_map::PROBE_WIDTH'(dut.{netlist.escape(instance.name)}.{pin});\n")
        for instance in unchained:
            file.write(f"    capture_map::load_bits[{index[instance.name]}] = ~dut.{netlist.escape(instance.name)}.QN;\n")
        file.write("  endtask\n")

    lengths = " ".join(str(len(chain)) for chain, _ in chains)
    print(f"capture_setup: {len(chains)} chains of {lengths} flops, {len(unchained)} flops on no chain, "
          f"{tied_flops} with their clock tied low left out, {len(macros)} macros with {len(probes)} outputs read before the capture")


if __name__ == "__main__":
    main()
