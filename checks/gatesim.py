# Netlist simulation in Icarus, shared by the four-state and scan checks
import os
import re
import subprocess
import sys
import time

LEVELS = ("cmc_bank", "cmc_tracker", "cmc_top")
PARTITIONS = ("cmc_bank", "cmc_tracker")
SRAM_MODELS = ("tb/models/fakeram7_64x256.sv", "tb/models/fakeram_256x128.sv", "tb/models/fakeram_256x64.sv")
CELL_VTS = ("R", "L", "SL")

# Compiler lines that the platform's cell models always give. Any other
# warning or error fails the check.
KNOWN_COMPILER_LINES = (
    re.compile(r".*/asap7_cells_(R|L|SL)\.v:\d+: sorry: ifnone with an edge-sensitive path is not supported\.$"),
)


class CheckError(Exception):
    pass


def require_file(path, what):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise CheckError(f"missing {what}: {path}")
    return path


def environment(name):
    value = os.environ.get(name, "")
    if not value:
        raise CheckError(f"environment variable {name} is not set")
    return value


def netlist_path(level):
    return require_file(environment(f"NETLIST_{level}"), f"{level} netlist")


def module_ports(netlist, module):
    """Ports of one module of a written netlist, as (name, direction, range).

    The range is the declaration's "[msb:lsb] " or "" for a single bit.
    """
    ports = []
    inside = False
    declaration = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\\?\S+?)\s*;\s*$")
    with open(netlist) as source:
        for line in source:
            if not inside:
                if re.match(rf"^\s*module\s+{re.escape(module)}\b", line):
                    inside = True
                continue
            if re.match(r"^\s*endmodule\b", line):
                break
            found = declaration.match(line)
            if found:
                direction, msb, lsb, name = found.groups()
                ports.append((name, direction, f"[{msb}:{lsb}] " if msb is not None else ""))
                continue
            if re.match(r"^\s*(wire|[A-Za-z_][A-Za-z0-9_]*\s+\\?\S+\s*\()", line):
                break
    if not inside:
        raise CheckError(f"{netlist} holds no module {module}")
    if not ports:
        raise CheckError(f"{netlist}: no port declarations read for {module}")
    return ports


def count_cells(netlist, pattern):
    count = 0
    instance = re.compile(rf"^\s*{pattern}\s+\\?\S+\s*\(")
    with open(netlist) as source:
        for line in source:
            if instance.match(line):
                count += 1
    return count


def sources(level):
    """Netlists of a level (the top with its partitions) and their models."""
    cell_dir = environment("CELL_MODELS")
    files = [netlist_path(level)]
    if level == "cmc_top":
        files += [netlist_path(partition) for partition in PARTITIONS]
    files += [require_file(os.path.join(cell_dir, f"asap7_cells_{vt}.v"), "cell models") for vt in CELL_VTS]
    files += [require_file(model, "SRAM model") for model in SRAM_MODELS]
    return files


def run_tool(command, log_path, timeout):
    start = time.time()
    try:
        with open(log_path, "w") as log:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=timeout)
    except subprocess.TimeoutExpired:
        raise CheckError(f"time-out after {timeout} s: {' '.join(command[:3])} ..., log {log_path}")
    except OSError as error:
        raise CheckError(f"cannot run {command[0]}: {error}")
    with open(log_path) as log:
        lines = log.read().splitlines()
    return result.returncode, lines, time.time() - start


def compile_bench(bench, top, files, out_dir, timeout):
    binary = os.path.join(out_dir, f"{top}.vvp")
    log_path = os.path.join(out_dir, "compile.log")
    if os.path.exists(binary):
        os.remove(binary)
    status, lines, seconds = run_tool(["iverilog", "-g2012", "-s", top, "-o", binary, bench] + files, log_path, timeout)
    unknown = [line for line in lines if not any(pattern.match(line) for pattern in KNOWN_COMPILER_LINES)]
    if status != 0 or unknown or not os.path.isfile(binary):
        shown = "\n".join(unknown[:20])
        raise CheckError(f"iverilog failed (exit {status}), log {log_path}:\n{shown}")
    return binary, seconds


def simulate(binary, out_dir, timeout):
    log_path = os.path.join(out_dir, "simulate.log")
    status, lines, seconds = run_tool(["vvp", "-n", binary], log_path, timeout)
    if status != 0:
        raise CheckError(f"vvp failed (exit {status}), log {log_path}")
    return lines, seconds


def main(check):
    """Run check() and turn every failure to run into a non-zero exit."""
    try:
        passed = check()
    except CheckError as error:
        print(f"FAIL (not run to the end): {error}")
        sys.exit(1)
    sys.exit(0 if passed else 1)
