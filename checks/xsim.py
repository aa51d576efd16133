#!/usr/bin/env python3
"""Four-state reset check of one level's netlist in Icarus"""
import os
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gatesim
from gatesim import CheckError

# Control outputs, from the port tables of the Interface document and of the
# specification's Partitions section. iss_lev_drop is in the RTL but not yet in
# the tracker's table.
CONTROL_OUTPUTS = {
    "cmc_bank": ["rsp_valid", "evt_hit", "evt_miss", "evt_fill", "evt_evict", "evt_ecc"],
    "cmc_tracker": ["trace_ready", "trig_mismatch", "trig_stop", "trig_summary",
                    "iss_valid0", "iss_valid1", "iss_valid2", "iss_valid3", "iss_lev_take", "iss_lev_drop",
                    "csr_ack", "csr_error", "evt_access", "evt_mismatch", "evt_log_dropped"],
    "cmc_top": ["trace_ready", "line_ready", "trig_mismatch", "trig_stop", "trig_summary",
                "ahb_hreadyout", "ahb_hresp"],
}

# Inputs whose idle value is 1; every other input is held at 0
IDLE_HIGH = {"ahb_hready"}

# Minimum reset length (specification, Minimum reset length): 16 core_clk
# cycles and 4 hclk cycles, held together at the top
RESET_CORE_CYCLES = 16
RESET_HCLK_CYCLES = 4
HCLK_PERIOD_NS = 5.0


# Inputs idle, resets held for their minimum length from time 0, then every
# control output sampled at each falling core clock edge
def bench(level, ports, core_period, check_cycles):
    clocks = {"clk": core_period}
    resets = ["rst_n"]
    if level == "cmc_top":
        clocks["hclk"] = HCLK_PERIOD_NS
        resets.append("hresetn")
    reset_ns = max(RESET_CORE_CYCLES * core_period, RESET_HCLK_CYCLES * HCLK_PERIOD_NS if level == "cmc_top" else 0.0)

    names = {name for name, _, _ in ports}
    for name in list(clocks) + resets:
        if name not in names:
            raise CheckError(f"{level} netlist has no port {name}")
    for name in CONTROL_OUTPUTS[level]:
        if name not in names:
            raise CheckError(f"{level} netlist has no control output {name}")
        if dict((n, d) for n, d, _ in ports)[name] != "output":
            raise CheckError(f"{level} port {name} is not an output")

    lines = ["`timescale 1ns/10fs", "module xsim_bench;"]
    for name, direction, vector in ports:
        if direction == "input":
            value = 1 if name in IDLE_HIGH else 0
            if name in resets:
                value = 0
            lines.append(f"  reg {vector}{name} = {value};")
        elif direction == "output":
            lines.append(f"  wire {vector}{name};")
        else:
            raise CheckError(f"{level} port {name} is an inout")
    lines.append(f"  {level} dut (")
    lines.append(",\n".join(f"    .{name}({name})" for name, _, _ in ports))
    lines.append("  );")
    lines.append("")
    for clock, period in clocks.items():
        lines.append(f"  always #{period / 2:.4f} {clock} = ~{clock};")
    lines.append("")
    for name in CONTROL_OUTPUTS[level]:
        lines.append(f"  reg seen_{name} = 0;")
    lines.append("  integer samples = 0;")
    lines.append("  integer unknown_at_start = 0;")
    lines.append("  initial begin")
    lines.append("    #0.001;")
    for name in CONTROL_OUTPUTS[level]:
        lines.append(f"    if ($isunknown({name})) unknown_at_start = unknown_at_start + 1;")
    lines.append('    $display("START %0d", unknown_at_start);')
    lines.append(f"    #{reset_ns - 0.001:.4f};")
    for reset in resets:
        lines.append(f"    {reset} = 1;")
    lines.append(f"    repeat ({check_cycles}) begin")
    lines.append("      @(negedge clk);")
    lines.append("      samples = samples + 1;")
    for name in CONTROL_OUTPUTS[level]:
        lines.append(f"      if (!seen_{name} && $isunknown({name})) begin")
        lines.append(f'        $display("UNKNOWN {name} %0.3f %b", $realtime, {name});')
        lines.append(f"        seen_{name} = 1;")
        lines.append("      end")
    lines.append("    end")
    for name in CONTROL_OUTPUTS[level]:
        lines.append(f'    $display("CHECKED {name} %0d", samples);')
    lines.append('    $display("XSIM END %0.3f", $realtime);')
    lines.append("    $finish(0);")
    lines.append("  end")
    lines.append("endmodule")
    return "\n".join(lines) + "\n", reset_ns


def check():
    level = gatesim.environment("LEVEL")
    if level not in gatesim.LEVELS:
        raise CheckError(f"unknown level {level}")
    out_dir = gatesim.environment("CHECK_OUT")
    os.makedirs(out_dir, exist_ok=True)
    core_period = float(os.environ.get("CORE_PERIOD", "1149")) / 1000.0
    check_cycles = int(os.environ.get("CHECK_CYCLES", "64"))
    timeout = int(os.environ.get("CHECK_TIMEOUT", "3600"))

    netlist = gatesim.netlist_path(level)
    ports = gatesim.module_ports(netlist, level)
    text, reset_ns = bench(level, ports, core_period, check_cycles)
    bench_path = os.path.join(out_dir, "xsim_bench.v")
    with open(bench_path, "w") as out:
        out.write(text)

    binary, compile_seconds = gatesim.compile_bench(bench_path, "xsim_bench", gatesim.sources(level), out_dir, timeout)
    lines, run_seconds = gatesim.simulate(binary, out_dir, timeout)

    # Read every line of the run
    unknown = {}
    checked = {}
    ended = False
    at_start = None
    for line in lines:
        if match := re.fullmatch(r"START (\d+)", line):
            at_start = int(match.group(1))
        elif match := re.fullmatch(r"UNKNOWN (\S+) ([0-9.]+) (\S+)", line):
            unknown[match.group(1)] = (float(match.group(2)), match.group(3))
        elif match := re.fullmatch(r"CHECKED (\S+) (\d+)", line):
            checked[match.group(1)] = int(match.group(2))
        elif re.fullmatch(r"XSIM END [0-9.]+", line):
            ended = True
        else:
            raise CheckError(f"unparsed simulator line: {line}")
    if not ended or at_start is None:
        raise CheckError("the simulation did not reach its end")

    # Flops start unknown in a four-state run, so some control output must
    # be unknown before the first clock edge, or the models are two-state.
    if at_start == 0:
        raise CheckError("no control output was unknown at time 0, so the run is not four-state")

    report = [f"four-state reset check of {level}",
              f"netlist {netlist}",
              f"reset held {reset_ns:.3f} ns from time 0, then {check_cycles} core_clk cycles of {core_period:.3f} ns checked",
              f"compile {compile_seconds:.0f} s, simulation {run_seconds:.0f} s",
              f"{at_start} of {len(CONTROL_OUTPUTS[level])} control outputs unknown at time 0, before the first edge",
              ""]
    failures = 0
    for name in CONTROL_OUTPUTS[level]:
        if checked.get(name) != check_cycles:
            report.append(f"FAIL {name}: checked in {checked.get(name, 0)} of {check_cycles} cycles")
            failures += 1
        elif name in unknown:
            time_ns, value = unknown[name]
            report.append(f"FAIL {name}: {value} at {time_ns:.3f} ns, {(time_ns - reset_ns) / core_period:.1f} cycles after release")
            failures += 1
        else:
            report.append(f"pass {name}: known in all {check_cycles} cycles")
    report.append("")
    report.append(f"four-state reset check {'FAILED' if failures else 'passed'}: {failures} of {len(CONTROL_OUTPUTS[level])} control outputs unknown")
    with open(os.path.join(out_dir, "xsim.txt"), "w") as out:
        out.write("\n".join(report) + "\n")
    print("\n".join(report))
    return failures == 0


if __name__ == "__main__":
    gatesim.main(check)
