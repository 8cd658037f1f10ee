# ------------------------------------------------------------------------------
# scan_shift.py : shift simulation through every scan chain
# ------------------------------------------------------------------------------

import argparse
import json
import os
import random
import re
import subprocess
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--chains", required=True)
parser.add_argument("--models", nargs="+", required=True)
parser.add_argument("--clock", default="clk")
parser.add_argument("--hold", nargs="*", default=[], help="PORT=VALUE held through the shift")
parser.add_argument("--out", required=True)
parser.add_argument("--seed", type=int, default=1)
args = parser.parse_args()

os.makedirs(args.out, exist_ok=True)
with open(args.chains) as handle:
    definition = json.load(handle)
chains = definition["chains"]
top = definition["design"]
count = len(chains)
lengths = [chain["length"] for chain in chains]
longest = max(lengths)

# ==============================================================================
# Ports of the netlist
# ==============================================================================

with open(args.netlist) as handle:
    text = handle.read()
module = re.search(rf"^module {re.escape(top)}\b.*?^endmodule", text, re.S | re.M)
if module is None:
    sys.exit(f"scan_shift: no module {top} in {args.netlist}")
inputs = re.findall(r"^\s*input\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", module.group(0), re.M)

held = {definition["scan_enable"]: "1'b1"}
for item in args.hold:
    port, value = item.split("=")
    held[port] = f"1'b{value}"

# ==============================================================================
# Stimulus and expected response
# ==============================================================================

# Every chain takes random bits for twice its length and more, so the
# response shows each flop holding both values and the chain's contents
# after the first fill
rng = random.Random(args.seed)
cycles = 2 * longest + 16
pattern = [[rng.randint(0, 1) for _ in range(cycles)] for _ in range(count)]

stimulus = []
expected = []
checked = []
for cycle in range(cycles + 1):
    word_in = 0
    word_out = 0
    mask = 0
    for index, chain in enumerate(chains):
        if cycle < cycles:
            word_in |= pattern[index][cycle] << index
        if cycle >= chain["length"]:
            bit = pattern[index][cycle - chain["length"]] ^ chain["scan_out_parity"]
            word_out |= bit << index
            mask |= 1 << index
    stimulus.append(word_in)
    expected.append(word_out)
    checked.append(mask)

width = (count + 3) // 4
for name, words in (("stimulus", stimulus), ("expected", expected), ("checked", checked)):
    with open(os.path.join(args.out, f"{name}.hex"), "w") as handle:
        handle.write("".join(f"{word:0{width}x}\n" for word in words))

# After the fill every flop must hold its bit, inverted by its parity
fill = longest
flop_checks = []
for index, chain in enumerate(chains):
    for position, (name, parity) in enumerate(chain["flops"]):
        stored = pattern[index][fill - 1 - position] ^ parity
        flop_checks.append((index, name, stored))

# ==============================================================================
# Testbench
# ==============================================================================

connections = []
for _, _, port in inputs:
    value = held.get(port, "'0")
    if port == args.clock:
        value = "clock"
    elif port == "scan_in":
        value = "scan_in"
    connections.append(f"        .{port}({value})")
connections.append("        .scan_out(scan_out)")

port_list = ",\n".join(connections)
length_cases = "\n".join(f"            {index}: length = {chain['length']};" for index, chain in enumerate(chains))
flop_lines = "\n".join(f"            check_flop({index}, ~dut.\\{name} .model.QN, 1'b{stored});"
                        for index, name, stored in flop_checks)

bench = f"""`timescale 1ns/1ps
module scan_shift_tb;
    reg clock = 1'b0;
    reg [{count - 1}:0] scan_in = '0;
    wire [{count - 1}:0] scan_out;
    reg [{count - 1}:0] stimulus [0:{cycles}];
    reg [{count - 1}:0] expected [0:{cycles}];
    reg [{count - 1}:0] checked [0:{cycles}];
    integer cycle;
    integer chain;
    integer errors [0:{count - 1}];
    integer flop_errors = 0;
    integer total = 0;

    {top} dut (
{port_list}
    );

    task check_flop(input integer index, input observed, input wanted);
        if (observed !== wanted) begin
            if (flop_errors < 10)
                $display("flop in chain %0d holds %b, expected %b", index, observed, wanted);
            flop_errors = flop_errors + 1;
        end
    endtask

    initial begin
        $readmemh("{args.out}/stimulus.hex", stimulus);
        $readmemh("{args.out}/expected.hex", expected);
        $readmemh("{args.out}/checked.hex", checked);
        for (chain = 0; chain < {count}; chain = chain + 1)
            errors[chain] = 0;

        for (cycle = 0; cycle <= {cycles}; cycle = cycle + 1) begin
            for (chain = 0; chain < {count}; chain = chain + 1)
                if (checked[cycle][chain] && scan_out[chain] !== expected[cycle][chain]) begin
                    if (errors[chain] < 3)
                        $display("chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle,
                                 scan_out[chain], expected[cycle][chain]);
                    errors[chain] = errors[chain] + 1;
                end
            if (cycle == {fill})
                check_flops();
            if (cycle < {cycles}) begin
                scan_in = stimulus[cycle];
                #5 clock = 1'b1;
                #5 clock = 1'b0;
            end
        end

        for (chain = 0; chain < {count}; chain = chain + 1) begin
            $display("chain %0d: %0d bits compared at scan_out, %0d wrong", chain,
                     {cycles} + 1 - length(chain), errors[chain]);
            total = total + errors[chain];
        end
        $display("flops: {len(flop_checks)} compared after the fill, %0d wrong", flop_errors);
        if (total == 0 && flop_errors == 0)
            $display("SCAN SHIFT PASS");
        else
            $display("SCAN SHIFT FAIL");
        $finish;
    end

    function integer length(input integer index);
        case (index)
{length_cases}
            default: length = 0;
        endcase
    endfunction

    task check_flops;
        begin
{flop_lines}
        end
    endtask
endmodule
"""
bench_file = os.path.join(args.out, "scan_shift_tb.v")
with open(bench_file, "w") as handle:
    handle.write(bench)

# ==============================================================================
# Build and run
# ==============================================================================

binary = os.path.join(args.out, "scan_shift.vvp")
build = subprocess.run(["iverilog", "-g2012", "-o", binary, "-s", "scan_shift_tb", bench_file, args.netlist,
                        *args.models], capture_output=True, text=True)
if build.returncode != 0:
    print(build.stdout + build.stderr)
    sys.exit("scan_shift: the testbench did not build")

run = subprocess.run(["vvp", "-n", binary], capture_output=True, text=True, timeout=1800)
output = run.stdout + run.stderr
with open(os.path.join(args.out, "scan_shift.log"), "w") as handle:
    handle.write(output)
lines = [line for line in output.splitlines() if line.startswith(("chain", "flop", "SCAN"))]
print("\n".join(lines))
print(f"scan_shift: {count} chains of {min(lengths)} to {longest} flops, {cycles} shift cycles")
if run.returncode != 0 or "SCAN SHIFT PASS" not in output or "SCAN SHIFT FAIL" in output:
    sys.exit("scan_shift: FAIL")
