# Four-state reset simulation

import argparse
import glob
import os
import re
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import cell_models  # noqa: E402
import netlist  # noqa: E402

CHECK = "four_state"


def fail(message):
    print(f"check {CHECK}: FAIL {message}", flush=True)
    sys.exit(1)


def progress(message):
    print(f"{CHECK}: {message}", flush=True)


def pairs(items, what):
    """Split NAME=VALUE arguments."""
    found = {}
    for item in items:
        if "=" not in item:
            fail(f"{what} '{item}' is not NAME=VALUE")
        name, value = item.split("=", 1)
        found[name] = value
    return found


# Arguments
parser = argparse.ArgumentParser()
parser.add_argument("--level", required=True)
parser.add_argument("--netlist", required=True, action="append")
parser.add_argument("--liberty", required=True, help="glob of the Liberty files for cell functions")
parser.add_argument("--model", action="append", default=[], help="hand-written or macro model")
parser.add_argument("--clock", action="append", required=True, help="PORT=PERIOD_NS")
parser.add_argument("--reset", action="append", required=True, help="PORT=CLOCK, active low")
parser.add_argument("--specification", required=True, help="document whose reset table gives the minimum lengths")
parser.add_argument("--output", action="append", required=True, help="PORT=CLOCK, checked after that clock's reset")
parser.add_argument("--cycles", type=int, default=150, help="cycles of the slowest clock checked after the resets")
parser.add_argument("--work", required=True)
arguments = parser.parse_args()
started = time.time()
clocks = {name: float(period) for name, period in pairs(arguments.clock, "clock").items()}
outputs = pairs(arguments.output, "output")

# Take each reset's minimum length from the specification's reset table
try:
    with open(arguments.specification) as handle:
        specification = handle.read()
except OSError as error:
    fail(f"cannot read the specification: {error}")
resets = {}
for name, clock in pairs(arguments.reset, "reset").items():
    row = re.search(rf"^\s*\* - ``{name}``\s*\n\s*- (\d+) ``(\w+)`` cycles", specification, re.M)
    if not row:
        fail(f"{arguments.specification} gives no minimum length of {name}")
    if row.group(2) != clock:
        fail(f"{arguments.specification} counts {name} in {row.group(2)} cycles, not {clock}")
    resets[name] = (clock, int(row.group(1)))

# Read the netlists, and model their cells from Liberty
os.makedirs(arguments.work, exist_ok=True)
models_path = os.path.join(arguments.work, "cell_models.v")
try:
    modules = {}
    for path in arguments.netlist:
        progress(f"reading {path}")
        modules.update(netlist.read(path))
    if arguments.level not in modules:
        fail(f"no module {arguments.level} in {arguments.netlist}")
    libraries = sorted(glob.glob(arguments.liberty))
    if not libraries:
        fail(f"no Liberty files match {arguments.liberty}")
    cells = cell_models.write_models(modules, libraries, arguments.model, models_path)
except (OSError, ValueError, KeyError) as error:
    fail(f"cannot read the design: {error}")
progress(f"{len(cells)} cell types modelled from {len(libraries)} Liberty files")
top = modules[arguments.level]
for name in list(clocks) + list(resets) + list(outputs):
    if name not in top.ports:
        fail(f"no port {name} on {arguments.level}")

# Hold every other input at 0, and release each reset after its minimum length
lines = ["`timescale 1ns/1ps", "module four_state_bench;"]
connections = []
for port in top.ports:
    width = len(top.bits(port))
    if port in clocks or port in resets:
        lines.append(f"  reg {port} = 1'b0;")
        connections.append(f".{port}({port})")
    elif top.direction[port] == "input":
        connections.append(f".{port}({width}'d0)")
    elif port in outputs:
        lines.append(f"  wire [{width - 1}:0] {port};")
        connections.append(f".{port}({port})")
    else:
        connections.append(f".{port}()")
lines.append("  integer unknown = 0;")
lines.append("  integer samples = 0;")
lines.append(f"  {arguments.level} dut ({', '.join(connections)});")
for clock, period in clocks.items():
    lines.append(f"  always #{period / 2} {clock} = ~{clock};")
for reset, (clock, cycles) in resets.items():
    lines.append(f"  initial begin repeat ({cycles}) @(posedge {clock}); @(negedge {clock}); {reset} = 1'b1; end")

# Sample each output at the falling edge of its clock once that clock's reset has ended
for port, clock in outputs.items():
    released = " && ".join(reset for reset, (reset_clock, _) in resets.items() if reset_clock == clock) or "1'b1"
    lines += [f"  always @(negedge {clock}) if ({released}) begin",
              "    samples = samples + 1;",
              f"    if (^{port} === 1'bx) begin",
              "      unknown = unknown + 1;",
              f"      if (unknown <= 10) $display(\"{CHECK}: %0t ps {port} = %b\", $time, {port});",
              "    end",
              "  end"]
length = max(cycles * clocks[clock] for clock, cycles in resets.values()) + arguments.cycles * max(clocks.values())
lines += [f"  initial begin #{length};",
          f"    $display(\"{CHECK}: %0d samples, %0d unknown\", samples, unknown);",
          "    $finish;", "  end", "endmodule"]
bench_path = os.path.join(arguments.work, "four_state_bench.v")
with open(bench_path, "w") as handle:
    handle.write("\n".join(lines) + "\n")
progress(f"resets {', '.join(f'{reset} {cycles} {clock} cycles' for reset, (clock, cycles) in resets.items())}, "
         f"then {length:.0f} ns in all")

# Compile and run
simulation = os.path.join(arguments.work, "four_state.vvp")
sources = [bench_path, models_path] + arguments.model + arguments.netlist
result = None
for command in (["iverilog", "-g2012", "-o", simulation, "-s", "four_state_bench"] + sources,
                ["vvp", "-n", simulation]):
    progress(f"running {command[0]}")
    try:
        result = subprocess.run(command, capture_output=True, text=True)
    except OSError as error:
        fail(f"cannot run {command[0]}: {error}")
    if result.returncode != 0:
        print((result.stdout + result.stderr)[-3000:])
        fail(f"{command[0]} exited with {result.returncode}")
for line in result.stdout.splitlines():
    if line.startswith(CHECK):
        print(line, flush=True)

# Judge the summary
summary = re.search(rf"^{CHECK}: (\d+) samples, (\d+) unknown$", result.stdout, re.M)
if not summary:
    fail("the bench printed no summary")
samples, unknown = int(summary.group(1)), int(summary.group(2))
checked = ", ".join(outputs)
if samples == 0:
    fail("no output was sampled")
if unknown:
    fail(f"{unknown} of {samples} samples of {checked} hold x or z ({time.time() - started:.0f} s)")
print(f"check {CHECK}: PASS ({samples} samples of {checked}, none unknown, {time.time() - started:.0f} s)", flush=True)
