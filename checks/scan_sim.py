#!/usr/bin/env python3
"""Scan shift through every chain of one level's netlist, in Icarus"""
import os
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gatesim
from gatesim import CheckError

SHIFT_PERIOD_NS = 10.0
CHAINS = {"cmc_bank": 4, "cmc_tracker": 4, "cmc_top": 8}
SCAN_FLOP = r"SDFH\w+_ASAP7_75t_(?:R|L|SL)"
TAIL_CYCLES = 8


def pattern(chain):
    """0011 flush, then a 32-bit code of its own for each chain."""
    bits = [0, 0, 1, 1] * 4
    state = 0xACE1 + 97 * chain
    for _ in range(32):
        bit = ((state >> 0) ^ (state >> 2) ^ (state >> 3) ^ (state >> 5)) & 1
        state = (state >> 1) | (bit << 15)
        bits.append(bit)
    return bits


def chain_report(path, count):
    lengths = {}
    with open(gatesim.require_file(path, "scan chain report")) as source:
        for line in source:
            if not line.strip():
                continue
            found = re.match(r"^chain (\d+) length (\d+) ", line)
            if not found:
                raise CheckError(f"unread line in {path}: {line.strip()}")
            lengths[int(found.group(1))] = int(found.group(2))
    if sorted(lengths) != list(range(count)):
        raise CheckError(f"{path} lists chains {sorted(lengths)}, expected 0 to {count - 1}")
    return lengths


# Shift mode as the shift constraints hold it: scan_en (and scan_mode at the
# top) at 1, both resets released, both clocks at the shift period
def bench(level, ports, chains, cycles, stimulus_file):
    names = {name: (direction, vector) for name, direction, vector in ports}
    held = {"scan_en": 1, "rst_n": 1}
    clocks = ["clk"]
    if level == "cmc_top":
        held.update({"scan_mode": 1, "hresetn": 1})
        clocks.append("hclk")
    for name in list(held) + clocks + ["scan_in", "scan_out"]:
        if name not in names:
            raise CheckError(f"{level} netlist has no port {name}")
    if names["scan_in"] != ("input", f"[{chains - 1}:0] ") or names["scan_out"] != ("output", f"[{chains - 1}:0] "):
        raise CheckError(f"{level} scan ports are not {chains} bits wide")

    lines = ["`timescale 1ns/10fs", "module scan_bench;"]
    for name, (direction, vector) in names.items():
        if direction == "input":
            lines.append(f"  reg {vector}{name} = {held.get(name, 0)};")
        else:
            lines.append(f"  wire {vector}{name};")
    lines.append(f"  {level} dut (")
    lines.append(",\n".join(f"    .{name}({name})" for name in names))
    lines.append("  );")
    lines.append("")
    lines.append(f"  reg [{chains - 1}:0] stimulus [0:{cycles - 1}];")
    lines.append("  integer cycle;")
    lines.append("  initial begin")
    lines.append(f'    $readmemb("{stimulus_file}", stimulus);')
    for clock in clocks:
        lines.append(f"    {clock} = 0;")
    lines.append(f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin")
    lines.append('      $display("OUT %0d %b", cycle, scan_out);')
    lines.append("      scan_in = stimulus[cycle];")
    lines.append(f"      #{SHIFT_PERIOD_NS / 2:.3f};")
    for clock in clocks:
        lines.append(f"      {clock} = 1;")
    lines.append(f"      #{SHIFT_PERIOD_NS / 2:.3f};")
    for clock in clocks:
        lines.append(f"      {clock} = 0;")
    lines.append("    end")
    lines.append('    $display("SCAN END %0d", cycle);')
    lines.append("    $finish(0);")
    lines.append("  end")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def check():
    level = gatesim.environment("LEVEL")
    if level not in gatesim.LEVELS:
        raise CheckError(f"unknown level {level}")
    out_dir = gatesim.environment("CHECK_OUT")
    os.makedirs(out_dir, exist_ok=True)
    timeout = int(os.environ.get("CHECK_TIMEOUT", "7200"))
    chains = CHAINS[level]
    lengths = chain_report(gatesim.environment("SCAN_REPORT"), chains)

    # Every scan flop of the level, partitions included, must be on a chain
    netlist = gatesim.netlist_path(level)
    flops = gatesim.count_cells(netlist, SCAN_FLOP)
    if level == "cmc_top":
        flops += 4 * gatesim.count_cells(gatesim.netlist_path("cmc_bank"), SCAN_FLOP)
        flops += gatesim.count_cells(gatesim.netlist_path("cmc_tracker"), SCAN_FLOP)
    if flops == 0:
        raise CheckError(f"no scan flops in {netlist}")

    # Stimulus, one line a cycle with scan_in[chains-1] first
    patterns = [pattern(index) for index in range(chains)]
    cycles = max(lengths.values()) + max(len(bits) for bits in patterns) + TAIL_CYCLES
    streams = [bits + [0] * (cycles - len(bits)) for bits in patterns]
    stimulus_file = os.path.join(out_dir, "scan_stimulus.txt")
    with open(stimulus_file, "w") as out:
        for cycle in range(cycles):
            out.write("".join(str(streams[index][cycle]) for index in reversed(range(chains))) + "\n")

    ports = gatesim.module_ports(netlist, level)
    bench_path = os.path.join(out_dir, "scan_bench.v")
    with open(bench_path, "w") as out:
        out.write(bench(level, ports, chains, cycles, stimulus_file))
    binary, compile_seconds = gatesim.compile_bench(bench_path, "scan_bench", gatesim.sources(level), out_dir, timeout)
    lines, run_seconds = gatesim.simulate(binary, out_dir, timeout)

    # Outputs before each cycle's edge, scan_out[chains-1] first
    samples = {}
    ended = None
    for line in lines:
        if match := re.fullmatch(rf"OUT (\d+) ([01xz]{{{chains}}})", line):
            samples[int(match.group(1))] = match.group(2)[::-1]
        elif match := re.fullmatch(r"SCAN END (\d+)", line):
            ended = int(match.group(1))
        else:
            raise CheckError(f"unparsed simulator line: {line}")
    if ended != cycles or sorted(samples) != list(range(cycles)):
        raise CheckError(f"the simulation gave {len(samples)} of {cycles} cycles")

    report = [f"scan shift check of {level}",
              f"netlist {netlist}",
              f"{chains} chains, {cycles} cycles at {SHIFT_PERIOD_NS:.0f} ns, pattern of {len(patterns[0])} bits then zeros",
              f"compile {compile_seconds:.0f} s, simulation {run_seconds:.0f} s",
              ""]
    # Every SDFH stage inverts, so scan_out gives the pattern exactly length
    # cycles late, inverted for an odd length. Every flop starts unknown, so
    # the output must stay unknown until then.
    failures = 0
    for index in range(chains):
        length = lengths[index]
        inverted = length % 2
        out = [samples[cycle][index] for cycle in range(cycles)]
        known = [cycle for cycle in range(cycles) if out[cycle] in "01"]
        measured = known[0] if known else None
        early = [cycle for cycle in range(length) if out[cycle] in "01"]
        wrong = [cycle for cycle in range(length, cycles)
                 if out[cycle] != str(streams[index][cycle - length] ^ inverted)]
        compared = cycles - length
        failed = bool(early or wrong or measured != length or compared < len(patterns[index]))
        failures += failed
        detail = (f"length {length} in the chain report, first known output at cycle {measured}, "
                  f"{compared - len(wrong)} of {compared} bits as expected{' (inverted)' if inverted else ''}")
        if wrong:
            unknown = sum(out[cycle] not in "01" for cycle in wrong)
            detail += f", first wrong at cycle {wrong[0]}, {unknown} of the wrong bits unknown"
        report.append(f"{'FAIL' if failed else 'pass'} chain {index}: {detail}")
    total = sum(lengths.values())
    flop_failed = total != flops
    failures += flop_failed
    report.append(f"{'FAIL' if flop_failed else 'pass'} chain lengths: {total} stages against {flops} scan flops in the netlist")
    report.append("")
    report.append(f"scan shift check {'FAILED' if failures else 'passed'}: {failures} items")
    with open(os.path.join(out_dir, "scan.txt"), "w") as out:
        out.write("\n".join(report) + "\n")
    print("\n".join(report))
    return failures == 0


if __name__ == "__main__":
    gatesim.main(check)
