#!/usr/bin/env python3
# Scan shift testbench generator

import argparse
import random
import re
import sys

PATTERN_HEAD = "00110101"
PATTERN_BITS = 64
CLOCK_HALF_PS = 5000


def read_chains(path):
    chains = []
    with open(path) as chain_file:
        for line in chain_file:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "chain":
                chain = {"index": int(words[1]), "in": None, "out": None, "length": None, "flops": [],
                         "blocks": 0}
                for word in words[2:]:
                    block = re.fullmatch(r"\S+\[(\d+)\.\.(\d+)\]", word)
                    if block:
                        chain["blocks"] = int(block.group(2)) - int(block.group(1)) + 1
                    elif word.startswith("scan_in"):
                        chain["in"] = word
                    elif word.startswith("scan_out"):
                        chain["out"] = word
                    elif word.isdigit():
                        chain["length"] = int(word)
                chains.append(chain)
            elif len(words) == 3 and words[0].isdigit() and words[1].isdigit():
                # The flow's own format: chain, position, instance on each line
                index = int(words[0])
                position = int(words[1])
                while len(chains) <= index:
                    chains.append({"index": len(chains), "in": None, "out": None, "length": None, "flops": [],
                                   "blocks": 0})
                if position != len(chains[index]["flops"]):
                    sys.exit(f"scan-shift: {path}: chain {index} position {position} out of order")
                chains[index]["flops"].append(words[2])
            elif chains:
                chains[-1]["flops"].extend(words)
            else:
                sys.exit(f"scan-shift: {path}: flop listed before any chain line")

    # Take the length from the flop list where one is given, and make sure the two agree
    for chain in chains:
        listed = len(chain["flops"])
        if chain["length"] is None:
            chain["length"] = listed
        elif listed and listed != chain["length"]:
            sys.exit(f"scan-shift: chain {chain['index']} states {chain['length']} flops but lists {listed}")
        if chain["in"] is None:
            chain["in"] = f"scan_in[{chain['index']}]"
        if chain["out"] is None:
            chain["out"] = f"scan_out[{chain['index']}]"
        if chain["length"] < 1:
            sys.exit(f"scan-shift: chain {chain['index']} is empty")
    if not chains:
        sys.exit(f"scan-shift: {path} holds no chain")
    return chains


def read_ports(path, top):
    text = open(path).read()
    start = re.search(r"^\s*module\s+\\?" + re.escape(top) + r"\s*[(#;]", text, re.M)
    if not start:
        sys.exit(f"scan-shift: no module {top} in {path}")
    end = text.find("endmodule", start.end())
    body = text[start.end():end]
    ports = {}
    for direction, left, right, names in re.findall(
            r"^\s*(input|output|inout)\s+(?:wire\s+|logic\s+)?(?:\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?([^;]+);",
            body, re.M):
        width = abs(int(left) - int(right)) + 1 if left else 1
        for name in names.split(","):
            ports[name.strip()] = (direction, width)
    if not ports:
        sys.exit(f"scan-shift: no ports found for {top} in {path}")
    return ports


def split_bit(port):
    match = re.fullmatch(r"([A-Za-z_][A-Za-z0-9_]*)(?:\[(\d+)\])?", port)
    if not match:
        sys.exit(f"scan-shift: cannot read port name {port}")
    return match.group(1), int(match.group(2) or 0)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--seed", type=int, default=7)
    parser.add_argument("--block-chains", help="chain file of the hardened block that a chain passes through")
    args = parser.parse_args()

    chains = read_chains(args.chains)

    # Add the chains of the hardened blocks that each chain passes through, in series
    if any(chain["blocks"] for chain in chains):
        if not args.block_chains:
            sys.exit("scan-shift: the chains pass through hardened blocks, give --block-chains")
        block_chains = {chain["index"]: chain["length"] for chain in read_chains(args.block_chains)}
        for chain in chains:
            if chain["blocks"]:
                if chain["index"] not in block_chains:
                    sys.exit(f"scan-shift: the block has no chain {chain['index']}")
                chain["length"] += chain["blocks"] * block_chains[chain["index"]]
    ports = read_ports(args.netlist, args.top)
    generator = random.Random(args.seed)

    # Check that every chain end is a port of the netlist
    for chain in chains:
        for key, direction in (("in", "input"), ("out", "output")):
            name, bit = split_bit(chain[key])
            if name not in ports or ports[name][0] != direction or bit >= ports[name][1]:
                sys.exit(f"scan-shift: chain {chain['index']} {key} {chain[key]} is not an {direction} of {args.top}")

    # Give each chain its own pattern, the fixed head and then random bits
    for chain in chains:
        tail = "".join(generator.choice("01") for _ in range(PATTERN_BITS - len(PATTERN_HEAD)))
        chain["pattern"] = PATTERN_HEAD + tail
    cycles = max(chain["length"] for chain in chains) + PATTERN_BITS + 2

    lines = []
    emit = lines.append
    emit("// Scan shift testbench, generated")
    emit("")
    emit("`timescale 1ps/1ps")
    emit("")
    emit("module scan_shift_tb;")
    emit("")
    for name, (direction, width) in sorted(ports.items()):
        vector = f"[{width - 1}:0] " if width > 1 else ""
        kind = "logic" if direction == "input" else "wire"
        emit(f"  {kind} {vector}{name};")
    emit("")
    emit(f"  {args.top} dut (")
    emit(",\n".join(f"    .{name} ({name})" for name in sorted(ports)))
    emit("  );")
    emit("")

    # Hold the shift mode, with every clock at 100 MHz and the resets released
    clocks = [name for name in ports if ports[name][0] == "input" and name.endswith("clk")]
    if not clocks:
        sys.exit(f"scan-shift: {args.top} has no input named *clk")
    emit("  // Run the clocks in phase")
    emit("  initial begin")
    for name in clocks:
        emit(f"    {name} = 1'b0;")
    emit("    forever begin")
    emit(f"      #{CLOCK_HALF_PS};")
    for name in clocks:
        emit(f"      {name} = ~{name};")
    emit("    end")
    emit("  end")
    emit("")

    emit("  int failures;")
    emit("  int matched [0:%d];" % (len(chains) - 1))
    emit("  int inverted [0:%d];" % (len(chains) - 1))
    emit("  logic early [0:%d];" % (len(chains) - 1))
    emit("")
    emit("  initial begin")
    emit("    failures = 0;")
    scan_inputs = {split_bit(chain["in"])[0] for chain in chains}
    for name, (direction, width) in sorted(ports.items()):
        if direction != "input" or name in clocks:
            continue
        # Start the chain inputs unknown, so nothing known reaches an output before its length
        if name in scan_inputs:
            value = f"{width}'bx"
        elif name in ("test_mode", "scan_en") or name.endswith("rst_n") or name.endswith("resetn"):
            value = f"{width}'b" + "1" * width
        else:
            value = f"{width}'d0"
        emit(f"    {name} = {value};")
    emit(f"    $display(\"scan-shift: test_mode = 1, scan_en = 1, {len(chains)} chains, {cycles} shift cycles\");")
    for position, chain in enumerate(chains):
        emit(f"    $display(\"scan-shift: chain {chain['index']} from {chain['in']} to {chain['out']}, "
             f"{chain['length']} flops\");")
        emit(f"    matched[{position}] = 0;")
        emit(f"    inverted[{position}] = -1;")
    emit("")
    emit(f"    for (int cycle = 0; cycle < {cycles}; cycle++) begin")
    emit("      @(negedge " + clocks[0] + ");")
    emit("      if (cycle % 200 == 0) begin")
    emit("        $display(\"scan-shift: cycle %0d\", cycle);")
    emit("      end")
    for position, chain in enumerate(chains):
        length = chain["length"]
        pattern = chain["pattern"]
        emit(f"      check_chain({position}, {chain['index']}, cycle, {length}, {chain['out']}, "
             f"{PATTERN_BITS}'b{pattern[::-1]});")
        emit(f"      {chain['in']} = cycle < {PATTERN_BITS} ? {PATTERN_BITS}'b{pattern[::-1]} >> cycle : 1'b0;")
    emit("    end")
    emit("")
    for position, chain in enumerate(chains):
        expected_parity = chain["length"] % 2
        emit(f"    report_chain({position}, {chain['index']}, {chain['length']}, {expected_parity});")
    emit("    if (failures == 0) begin")
    emit("      $display(\"RESULT PASS\");")
    emit("    end else begin")
    emit("      $display(\"RESULT FAIL\");")
    emit("    end")
    emit("    $finish;")
    emit("  end")
    emit("")

    # The first bit reaches the output after exactly the chain's length in shift edges
    emit("  task automatic check_chain(input int position, input int index, input int cycle, input int length,")
    emit(f"                             input logic value, input logic [{PATTERN_BITS - 1}:0] pattern);")
    emit("    logic expected;")
    emit("    if (cycle == length - 1) begin")
    emit("      early[position] = value;")
    emit(f"    end else if (cycle >= length && cycle < length + {PATTERN_BITS}) begin")
    emit("      expected = pattern[cycle - length];")
    emit("      if (value !== 1'b0 && value !== 1'b1) begin")
    emit("        failures++;")
    emit("        $display(\"  FAIL chain %0d: output unknown at shift %0d\", index, cycle);")
    emit("      end else if (inverted[position] < 0) begin")
    emit("        inverted[position] = (value != expected);")
    emit("        matched[position]++;")
    emit("      end else if ((value != expected) != inverted[position]) begin")
    emit("        failures++;")
    emit("        if (failures < 20) begin")
    emit("          $display(\"  FAIL chain %0d: bit %0d of the pattern out as %b at shift %0d\", index,")
    emit("                   cycle - length, value, cycle);")
    emit("        end")
    emit("      end else begin")
    emit("        matched[position]++;")
    emit("      end")
    emit("    end")
    emit("  endtask")
    emit("")
    emit("  task automatic report_chain(input int position, input int index, input int length, input int parity);")
    emit(f"    if (matched[position] == {PATTERN_BITS}) begin")
    emit("      $display(\"scan-shift: chain %0d passed, %0d bits after %0d shifts, output %0s the input (%0s)\",")
    emit("               index, matched[position], length, inverted[position] ? \"inverts\" : \"equals\",")
    emit("               inverted[position] == parity ? \"one inversion per flop\" : \"extra inverters on the chain\");")
    emit("    end else begin")
    emit("      failures++;")
    emit(f"      $display(\"  FAIL chain %0d: %0d of {PATTERN_BITS} bits matched after %0d shifts\",")
    emit("               index, matched[position], length);")
    emit("    end")
    emit("    if (early[position] === 1'b0 || early[position] === 1'b1) begin")
    emit("      $display(\"  info chain %0d: output already known one shift early\", index);")
    emit("    end")
    emit("  endtask")
    emit("")
    emit("endmodule")

    with open(args.output, "w") as output:
        output.write("\n".join(lines) + "\n")
    print(f"scan-shift: wrote {args.output} for {len(chains)} chains, longest {max(c['length'] for c in chains)} flops")


if __name__ == "__main__":
    main()
