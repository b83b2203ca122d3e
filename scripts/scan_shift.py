#!/usr/bin/env python3
"""Scan shift simulation of a placed level in Icarus, against the chains that scan_shift.tcl traced."""

import argparse
import os
import re
import subprocess
import sys
import time

SHIFT_PERIOD_NS = 40.0
FILL = "0011"
MARKER = "111010001101"
TAIL = FILL * 8


def fail(message):
    print(f"scan_shift: FAIL, {message}")
    sys.exit(1)


def read_chains(path):
    """Chains of one level: (scan_in, scan_out, inverted, segments) and the flops of each."""
    chains = []
    flops = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "chain":
                chains.append((fields[1], fields[2], fields[3] == "1", fields[4:]))
            elif fields[0] == "flop":
                flops.setdefault(fields[1], []).append(fields[2])
            else:
                fail(f"unparsed line in {path}: {line.strip()}")
    return chains, flops


def chain_length(segments, blocks):
    length = 0
    for segment in segments:
        kind, *rest = segment.split(":")
        if kind == "flops":
            length += int(rest[0])
        elif kind == "block":
            instance, bit = rest
            if instance not in blocks:
                fail(f"the chain passes block {instance}, whose chains were not given")
            length += blocks[instance][int(bit)]
        else:
            fail(f"unknown segment {segment}")
    return length


def top_ports(netlist, module):
    """Ports of the top module of a netlist written by OpenROAD: name -> (direction, width)."""
    with open(netlist) as handle:
        text = handle.read()
    match = re.search(rf"^module\s+{re.escape(module)}\s*\((.*?)\);(.*?)^endmodule", text, re.S | re.M)
    if not match:
        fail(f"no module {module} in {netlist}")
    ports = {}
    for direction, width, names in re.findall(r"^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*([^;]+);", match.group(2), re.M):
        bits = 1
        if width:
            high, low = (int(value) for value in width[1:-1].split(":"))
            bits = abs(high - low) + 1
        for name in names.split(","):
            ports[name.strip()] = (direction, bits)
    if not ports:
        fail(f"no ports found in module {module}")
    return ports


def cut_netlist(netlist, cut_file, flops, output):
    """Ties the scan input of one traced flop low, as the cut-chain case asks."""
    with open(cut_file) as handle:
        words = [line.split() for line in handle if line.strip() and not line.startswith("#")]
    if len(words) != 1 or len(words[0]) != 2:
        fail(f"{cut_file} must hold one line: SCAN_IN_PORT POSITION")
    port, position = words[0][0], int(words[0][1])
    if port not in flops or position >= len(flops[port]):
        fail(f"the chain from {port} has no flop at position {position}")
    flop = flops[port][position]
    with open(netlist) as handle:
        text = handle.read()
    escaped = re.escape(flop.replace("\\", ""))
    pattern = re.compile(rf"(\s\\?{escaped}\s*\(.*?\.SCD\()([^)]*)(\))", re.S)
    text, count = pattern.subn(r"\g<1>1'b0\g<3>", text, count=1)
    if count != 1:
        fail(f"flop {flop} not found in {netlist}")
    with open(output, "w") as handle:
        handle.write(text)
    print(f"scan_shift: cut chain {port} at flop {position} ({flop}), its SCD tied low")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, help="top module")
    parser.add_argument("--work", required=True, help="folder with LEVEL.v and LEVEL.chains")
    parser.add_argument("--chains", type=int, required=True, help="chain count of the specification")
    parser.add_argument("--block", action="append", default=[], help="MODULE:INSTANCE_PATTERN of a hardened block, from WORK")
    parser.add_argument("--models", required=True, help="simulation copy of the cell models")
    parser.add_argument("--sram", action="append", default=[], help="SRAM model files")
    parser.add_argument("--cut", help="cut-chain case: a file naming a chain and a flop position")
    parser.add_argument("--timeout", type=int, default=3600)
    arguments = parser.parse_args()
    start = time.time()

    work = arguments.work
    level = arguments.level
    chains, flops = read_chains(os.path.join(work, f"{level}.chains"))
    netlists = [os.path.join(work, f"{level}.v")]

    # chain lengths of the hardened blocks, by instance
    blocks = {}
    block_modules = []
    for entry in arguments.block:
        module, pattern = entry.split(":", 1)
        block_chains, _ = read_chains(os.path.join(work, f"{module}.chains"))
        lengths = {}
        for scan_in, scan_out, inverted, segments in block_chains:
            bit = int(re.search(r"\[(\d+)\]", scan_in).group(1))
            if re.search(r"\[(\d+)\]", scan_out).group(1) != str(bit) or inverted:
                fail(f"block {module} chain {scan_in} ends on {scan_out}{' inverted' if inverted else ''}")
            lengths[bit] = chain_length(segments, {})
        block_modules.append((module, pattern, lengths))
        netlists.append(os.path.join(work, f"{module}.v"))
    for scan_in, scan_out, inverted, segments in chains:
        for segment in segments:
            if segment.startswith("block:"):
                instance = segment.split(":")[1]
                for module, pattern, lengths in block_modules:
                    if re.fullmatch(pattern, instance):
                        blocks[instance] = lengths

    # chain count and lengths from the trace
    if len(chains) != arguments.chains:
        fail(f"{len(chains)} chains traced, the specification has {arguments.chains}")
    plan = []
    for scan_in, scan_out, inverted, segments in chains:
        length = chain_length(segments, blocks)
        bit_in = int(re.search(r"\[(\d+)\]", scan_in).group(1))
        bit_out = int(re.search(r"\[(\d+)\]", scan_out).group(1))
        if bit_in != bit_out:
            fail(f"chain {scan_in} ends on {scan_out}")
        plan.append((bit_in, length, inverted))
        print(f"scan_shift: chain {bit_in}: {length} flops traced ({' '.join(segments)})")

    if arguments.cut:
        cut = os.path.join(work, f"{level}_cut.v")
        cut_netlist(netlists[0], arguments.cut, flops, cut)
        netlists[0] = cut

    # stimulus: each chain gets 0011 to fill it, a marker, and 0011 again
    ports = top_ports(netlists[0], level)
    width = max(ports["scan_in"][1], ports["scan_out"][1])
    patterns = {}
    cycles = 0
    for bit, length, inverted in plan:
        pattern = (FILL * (length // 4 + 1))[:length] + MARKER + TAIL
        patterns[bit] = pattern
        cycles = max(cycles, length + len(pattern) + 4)
    stimulus = os.path.join(work, f"{level}_stimulus.mem")
    with open(stimulus, "w") as handle:
        for cycle in range(cycles):
            word = ["0"] * width
            for bit, pattern in patterns.items():
                if cycle < len(pattern):
                    word[width - 1 - bit] = pattern[cycle]
            handle.write("".join(word) + "\n")

    # testbench: every input tied to its shift value
    connections = []
    for name, (direction, bits) in ports.items():
        if direction != "input":
            connections.append(f"        .{name}({name if name == 'scan_out' else ''})")
        elif name in ("core_clk", "ring_clk"):
            connections.append(f"        .{name}(clock)")
        elif name in ("core_rst_n", "ring_rst_n", "scan_enable", "scan_mode"):
            connections.append(f"        .{name}(1'b1)")
        elif name == "scan_in":
            connections.append(f"        .{name}(scan_in)")
        else:
            connections.append(f"        .{name}({bits}'d0)")
    output_path = os.path.join(work, f"{level}_shift.out")
    bench = os.path.join(work, f"{level}_shift_tb.v")
    with open(bench, "w") as handle:
        handle.write(f"""// Generated by scripts/scan_shift.py; not for editing
`timescale 1ns / 1ps
module scan_shift_tb;
    reg clock = 1'b0;
    reg [{width - 1}:0] scan_in = {width}'d0;
    wire [{width - 1}:0] scan_out;
    reg [{width - 1}:0] stimulus [0:{cycles - 1}];
    integer cycle;
    integer file;

    {level} dut (
{(","+chr(10)).join(connections)}
    );

    // Inputs change and outputs are read at the falling edge, half a
    // shift period away from the capturing edge.
    initial begin
        $readmemb("{stimulus}", stimulus);
        file = $fopen("{output_path}", "w");
        for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin
            scan_in = stimulus[cycle];
            #({SHIFT_PERIOD_NS / 2});
            clock = 1'b1;
            #({SHIFT_PERIOD_NS / 2});
            clock = 1'b0;
            $fdisplay(file, "%b", scan_out);
        end
        $fclose(file);
        $finish;
    end
endmodule
""")

    # compile and run
    binary = os.path.join(work, f"{level}_shift.vvp")
    log = os.path.join(work, f"{level}_shift.log")
    command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-s", "scan_shift_tb", "-o", binary, bench, *netlists, arguments.models, *arguments.sram]
    with open(log, "w") as handle:
        if subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT).returncode != 0:
            fail(f"the netlist does not compile, see {log}")
        if os.path.exists(output_path):
            os.remove(output_path)
        try:
            result = subprocess.run(["vvp", "-n", binary], stdout=handle, stderr=subprocess.STDOUT, timeout=arguments.timeout)
        except subprocess.TimeoutExpired:
            fail(f"the simulation ran past {arguments.timeout} s")
    if result.returncode != 0 or not os.path.exists(output_path):
        fail(f"the simulation did not finish, see {log}")
    with open(output_path) as handle:
        seen = [line.strip() for line in handle if line.strip()]
    if len(seen) != cycles:
        fail(f"{len(seen)} output words for {cycles} shift cycles")

    # Each chain must return its pattern after exactly its traced length.
    # Where it does not, the shift at which the marker came out is given.
    failures = 0
    for bit, length, inverted in plan:
        pattern = patterns[bit]
        expected = pattern if not inverted else pattern.translate(str.maketrans("01", "10"))
        stream = "".join(word[width - 1 - bit] for word in seen)
        # output word k holds the chain after k + 1 capturing edges
        observed = stream[length - 1:length - 1 + len(pattern)]
        mismatches = sum(1 for have, want in zip(observed, expected) if have != want)
        if mismatches == 0 and len(observed) == len(expected):
            print(f"scan_shift: chain {bit}: pattern of {len(pattern)} bits out after exactly {length} shifts")
            continue
        failures += 1
        marker = expected[length:length + len(MARKER)]
        found = stream.find(marker)
        where = f"marker out after {found + 1 - length} shifts" if found >= 0 else "marker never seen"
        print(f"scan_shift: chain {bit}: {mismatches} of {len(pattern)} bits wrong after {length} shifts, {where}, "
              f"first bits out {observed[:24]!r}, expected {expected[:24]!r}")
    print(f"scan_shift: {len(plan)} chains, {cycles} shift cycles at {SHIFT_PERIOD_NS:g} ns, {time.time() - start:.0f} s")
    if failures:
        fail(f"{failures} chains do not shift as traced")
    print("scan_shift: PASS")


if __name__ == "__main__":
    main()
