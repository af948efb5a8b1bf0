#!/usr/bin/env python3
import argparse
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBdDhH][0-9a-fA-FxXzZ_]+|\d+|\S")
BUFFERS = re.compile(r"sky130_fd_sc_hd__(buf|clkbuf|dlygate4sd\d|dlymetal6s\ds|clkdlybuf4s\d+)_\d+$")
INVERTERS = re.compile(r"sky130_fd_sc_hd__(inv|clkinv|clkinvlp)_\d+$")


def fail(message):
    print(f"SCAN SHIFT FAIL: {message}")
    sys.exit(1)


def read_models(paths):
    # Output pins of every cell and macro, and the kind of each sequential cell
    outputs = {}
    kinds = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"^\s*module\s+(\S+?)\s*\((.*?)^\s*endmodule", text, re.S | re.M):
            name, body = match.group(1), match.group(2)
            pins = outputs.setdefault(name, set())
            for declaration in re.finditer(r"^\s*output\s+(?:reg\s+)?(?:\[[^]]*\]\s*)?([^;]+);", body, re.M):
                pins.update(pin.strip() for pin in declaration.group(1).split(","))
            if "udp_dff" in body:
                kinds[name] = "flop"
            elif "udp_dlatch" in body and name not in kinds:
                kinds[name] = "gate" if "GCLK" in pins else "latch"
    return outputs, kinds


def read_netlist(path, top):
    text = open(path).read()
    start = re.search(r"^\s*module\s+" + re.escape(top) + r"\b", text, re.M)
    if not start:
        fail(f"module {top} is not in {path}")
    end = text.find("endmodule", start.end())
    tokens = TOKEN.findall(text[start.end():end])
    ports = {}
    instances = {}
    assigns = {}
    position = tokens.index(";") + 1

    def reference(position):
        # A name, bit, part select, constant or concatenation, as a list of bits
        token = tokens[position]
        if token == "{":
            bits = []
            position += 1
            while tokens[position] != "}":
                more, position = reference(position)
                bits += more
                if tokens[position] == ",":
                    position += 1
            return bits, position + 1
        if token == ")":
            return [], position
        if tokens[position + 1] == "[" and not token.startswith("\\"):
            if tokens[position + 3] == ":":
                high, low = int(tokens[position + 2]), int(tokens[position + 4])
                step = -1 if high >= low else 1
                return [f"{token}[{bit}]" for bit in range(high, low + step, step)], position + 6
            return [f"{token}[{tokens[position + 2]}]"], position + 4
        return [token], position + 1

    while position < len(tokens):
        keyword = tokens[position]
        if keyword in ("input", "output", "inout", "wire"):
            width = None
            position += 1
            if tokens[position] == "[":
                width = (int(tokens[position + 1]), int(tokens[position + 3]))
                position += 5
            while tokens[position] != ";":
                if tokens[position] != ",":
                    if keyword != "wire":
                        ports[tokens[position]] = (keyword, width)
                position += 1
            position += 1
        elif keyword == "assign":
            target, position = reference(position + 1)
            source, position = reference(position + 1)
            for left, right in zip(target, source):
                assigns[left] = right
            position += 1
        else:
            cell, name = keyword, tokens[position + 1]
            position += 3
            pins = {}
            while tokens[position] != ")":
                if tokens[position] == ",":
                    position += 1
                    continue
                pin = tokens[position + 1]
                bits, position = reference(position + 3)
                pins[pin] = bits
                position += 1
            instances[name] = (cell, pins)
            position += 2
    return ports, instances, assigns


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("include")
    parser.add_argument("--top", default="ckd_top")
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("--models", nargs="+", required=True)
    arguments = parser.parse_args()

    outputs, kinds = read_models(arguments.models)
    ports, instances, assigns = read_netlist(arguments.netlist, arguments.top)

    drivers = {}
    for name, (cell, pins) in instances.items():
        if cell not in outputs:
            fail(f"no model for {cell} ({name})")
        for pin, bits in pins.items():
            if pin in outputs[cell]:
                for bit in bits:
                    drivers[bit] = (name, pin)

    # CHAINS
    # Each scan output is traced back through buffers, inverters, lockup
    # latches and scan flops (SCD) until it reaches its own scan input port.
    owner = {}
    chains = []
    for index in range(arguments.chains):
        net = f"scan_out[{index}]"
        if net not in drivers and net not in assigns:
            fail(f"{net} is not in the netlist or not driven")
        flops = []
        lockups = []
        inversions = 0
        seen = set()
        while net != f"scan_in[{index}]":
            if net in seen:
                fail(f"chain {index} runs in a loop at net {net}")
            seen.add(net)
            if net in assigns:
                net = assigns[net]
                continue
            if net not in drivers:
                fail(f"chain {index} ends at net {net}, which is undriven or another port, not scan_in[{index}]")
            name, pin = drivers[net]
            cell, pins = instances[name]
            if name in owner:
                fail(f"{name} lies on chain {owner[name]} and chain {index}")
            if BUFFERS.match(cell):
                net = pins["A"][0]
            elif INVERTERS.match(cell):
                inversions += 1
                net = pins["A"][0]
            elif kinds.get(cell) == "flop" and "SCD" in pins:
                owner[name] = index
                flops.append(name)
                inversions += pin == "Q_N"
                net = pins["SCD"][0] if pins["SCD"] else ""
            elif kinds.get(cell) == "latch" and "D" in pins:
                owner[name] = index
                lockups.append(name)
                net = pins["D"][0] if pins["D"] else ""
            else:
                fail(f"chain {index} passes {name} ({cell}/{pin}), which is no buffer, inverter, latch or scan flop")
        chains.append((len(flops), inversions % 2, len(lockups), flops[-1] if flops else "", flops[0] if flops else ""))

    # EVERY FLOP ON A CHAIN
    # Clock gates and macros aside, every flop and latch of the netlist must
    # lie on exactly one chain, a latch only as a lockup.
    missing = [name for name, (cell, _) in instances.items()
               if kinds.get(cell) in ("flop", "latch") and name not in owner]
    if missing:
        fail(f"{len(missing)} flops or latches are on no chain, for example {', '.join(sorted(missing)[:5])}")
    flop_count = sum(1 for cell, _ in instances.values() if kinds.get(cell) == "flop")
    gate_count = sum(1 for cell, _ in instances.values() if kinds.get(cell) == "gate")

    for index, (length, inverted, lockup_count, first, last) in enumerate(chains):
        print(f"chain {index}: {length} flops, {lockup_count} lockup latches, "
              f"{'inverting' if inverted else 'not inverting'}, {first} ... {last}")
    print(f"netlist: {flop_count} flops, all on the {len(chains)} chains; {gate_count} clock gates left out")

    # BENCH INCLUDE
    # Every input of the design gets a register and every output a wire, and
    # the bench's task idle_inputs clears all inputs.
    with open(arguments.include, "w") as include:
        include.write(f"localparam integer CHAINS = {len(chains)};\n")
        include.write(f"localparam integer LONGEST = {max(chain[0] for chain in chains)};\n")
        include.write("integer length [0:CHAINS-1];\n")
        include.write("reg inverted [0:CHAINS-1];\n")
        include.write("initial begin\n")
        for index, chain in enumerate(chains):
            include.write(f"    length[{index}] = {chain[0]};\n    inverted[{index}] = {chain[1]};\n")
        include.write("end\n")
        for name, (direction, width) in sorted(ports.items()):
            span = f"[{width[0]}:{width[1]}] " if width else ""
            include.write(f"{'reg' if direction == 'input' else 'wire'} {span}{name};\n")
        include.write("task idle_inputs;\nbegin\n")
        for name, (direction, _) in sorted(ports.items()):
            if direction == "input":
                include.write(f"    {name} = 0;\n")
        include.write("end\nendtask\n")
        connections = ",\n    ".join(f".{name}({name})" for name in sorted(ports))
        include.write(f"{arguments.top} dut (\n    {connections});\n")


if __name__ == "__main__":
    main()
