# Scan shift simulation

import argparse
import glob
import os
import random
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import cell_models  # noqa: E402
import netlist  # noqa: E402

CHECK = "scan_shift"
SCAN_FLOP = "SDFHx1_ASAP7_75t_"


def fail(message):
    print(f"check {CHECK}: FAIL {message}", flush=True)
    sys.exit(1)


def progress(message):
    print(f"{CHECK}: {message}", flush=True)


class Level:
    """One netlist module with its drivers, ready for tracing."""

    def __init__(self, module, cells, modules, levels):
        self.module = module
        self.cells = cells
        self.modules = modules
        self.levels = levels
        self.drivers = {}
        self.assigned = dict(module.assigns)
        for cell, name, pins in module.instances:
            for pin, bits in pins.items():
                for index, bit in enumerate(bits):
                    if self.is_output(cell, pin):
                        pin_bit = modules[cell].bits(pin)[index] if cell in modules else pin
                        self.drivers[bit] = (cell, name, pin_bit, pins)
        self.chains = {}

    def is_output(self, cell, pin):
        if cell in self.modules:
            return self.modules[cell].direction.get(pin) == "output"
        if cell in self.cells:
            return pin in self.cells[cell]["outputs"]
        return False

    def trace(self, port_bit):
        """Follow a scan output back to its scan input; return the flop count, inverters and start."""
        if port_bit in self.chains:
            return self.chains[port_bit]
        flops, inverters, seen = 0, 0, set()
        net = port_bit
        while True:
            if net in seen:
                raise ValueError(f"{port_bit} loops at {net}")
            seen.add(net)
            if net in self.assigned:
                net = self.assigned[net]
                continue
            base = net.split("[")[0]
            if self.module.direction.get(base) == "input":
                break
            if net not in self.drivers:
                raise ValueError(f"{port_bit} reaches undriven net {net}")
            cell, name, pin, pins = self.drivers[net]
            if cell in self.levels:
                inner = self.levels[cell]
                inner_flops, inner_inverters, inner_start = inner.trace(pin)
                expected = pin.replace("scan_out", "scan_in")
                if inner_start != expected:
                    raise ValueError(f"{port_bit} enters {name}/{pin}, which starts at {inner_start}")
                flops += inner_flops
                inverters += inner_inverters
                port, bit = expected[:-1].split("[")
                width = len(pins[port])
                net = pins[port][width - 1 - int(bit)]
                continue
            kind = cell_models.classify(self.cells[cell]) if cell in self.cells else None
            if cell.startswith(SCAN_FLOP) and pin == "QN":
                flops += 1
                net = pins["SI"][0]
            elif kind == "buffer":
                net = pins[self.cells[cell]["inputs"][0]][0]
            elif kind == "inverter":
                inverters += 1
                net = pins[self.cells[cell]["inputs"][0]][0]
            else:
                raise ValueError(f"{port_bit} passes through {name} ({cell}/{pin})")
        self.chains[port_bit] = (flops, inverters, net)
        return self.chains[port_bit]


# Arguments
parser = argparse.ArgumentParser()
parser.add_argument("--level", required=True)
parser.add_argument("--netlist", required=True, action="append")
parser.add_argument("--liberty", required=True, help="glob of the Liberty files for cell functions")
parser.add_argument("--model", action="append", default=[], help="hand-written or macro model")
parser.add_argument("--clock", action="append", required=True)
parser.add_argument("--work", required=True)
parser.add_argument("--bits", type=int, default=64, help="pattern bits checked on each chain")
parser.add_argument("--transitions", type=int, default=8, help="transitions in each chain's checked bits")
arguments = parser.parse_args()
started = time.time()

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

# Trace every chain from its scan output
levels = {}
for name, module in modules.items():
    levels[name] = Level(module, cells, modules, levels)
top = levels[arguments.level]
scan_outputs = top.module.bits("scan_out")
chains = []
try:
    for chain, port_bit in enumerate(reversed(scan_outputs)):
        flops, inverters, start = top.trace(port_bit)
        if start != f"scan_in[{chain}]":
            raise ValueError(f"{port_bit} starts at {start}")
        if flops == 0:
            raise ValueError(f"{port_bit} holds no flop")
        chains.append((flops, inverters))
except ValueError as error:
    fail(f"chain trace: {error}")
longest = max(flops for flops, _ in chains)
progress(f"{len(chains)} chains traced, {sum(flops for flops, _ in chains)} flops, longest {longest}")
for chain, (flops, inverters) in enumerate(chains):
    if inverters:
        progress(f"chain {chain} passes {inverters} inverters besides its {flops} flops")

# Write the pattern, a few transitions at random places in each chain's checked bits
# Sparse transitions keep the netlist quiet, which makes the run several times faster,
# and every transition still shows a lost, held or inverted bit.
cycles = longest + arguments.bits
generator = random.Random(1)
streams = []
for _ in chains:
    level = generator.randint(0, 1)
    flips = set(generator.sample(range(1, arguments.bits), arguments.transitions))
    stream = []
    for position in range(cycles + 1):
        level ^= position in flips
        stream.append(level)
    streams.append(stream)
pattern_path = os.path.join(arguments.work, "pattern.txt")
with open(pattern_path, "w") as handle:
    for cycle in range(cycles + 1):
        handle.write("".join(str(streams[chain][cycle]) for chain in reversed(range(len(chains)))) + "\n")

# Write the bench, with every other input at 0 and scan_en at 1
width = len(chains)
connections = []
for port in top.module.ports:
    direction = top.module.direction[port]
    if port in arguments.clock:
        connections.append(f".{port}(clock)")
    elif port == "scan_en":
        connections.append(f".{port}(1'b1)")
    elif port == "scan_in":
        connections.append(f".{port}(scan_in)")
    elif port == "scan_out":
        connections.append(f".{port}(scan_out)")
    elif direction == "input":
        connections.append(f".{port}({len(top.module.bits(port))}'d0)")
    else:
        connections.append(f".{port}()")
missing = [clock for clock in arguments.clock if clock not in top.module.ports]
if missing:
    fail(f"no clock port {missing[0]} on {arguments.level}")
output_path = os.path.join(arguments.work, "scan_out.txt")
bench_path = os.path.join(arguments.work, "scan_shift_bench.v")
with open(bench_path, "w") as handle:
    handle.write(f"""`timescale 1ns/1ps
module scan_shift_bench;
  reg clock;
  reg [{width - 1}:0] scan_in;
  wire [{width - 1}:0] scan_out;
  reg [{width - 1}:0] pattern [0:{cycles}];
  integer cycle;
  integer samples;

  {arguments.level} dut ({", ".join(connections)});

  initial begin
    $readmemb("{pattern_path}", pattern);
    samples = $fopen("{output_path}", "w");
    clock = 0;
    scan_in = pattern[0];
    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin
      #5 clock = 1;
      #5 clock = 0;
      $fwrite(samples, "%b\\n", scan_out);
      scan_in = pattern[cycle + 1];
    end
    $fclose(samples);
    $finish;
  end
endmodule
""")

# Compile and run
simulation = os.path.join(arguments.work, "scan_shift.vvp")
sources = [bench_path, models_path] + arguments.model + arguments.netlist
progress(f"compiling {len(sources)} files with Icarus")
for command in (["iverilog", "-g2012", "-o", simulation, "-s", "scan_shift_bench"] + sources,
                ["vvp", "-n", simulation]):
    try:
        result = subprocess.run(command, capture_output=True, text=True)
    except OSError as error:
        fail(f"cannot run {command[0]}: {error}")
    if result.returncode != 0:
        print((result.stdout + result.stderr)[-3000:])
        fail(f"{command[0]} exited with {result.returncode}")
    progress(f"{command[0]} done at {time.time() - started:.0f} s")

# Compare each chain's output with its input, delayed by its flops and inverted once per flop
with open(output_path) as handle:
    samples = [line.strip() for line in handle if line.strip()]
if len(samples) != cycles or any(len(line) != width for line in samples):
    fail(f"{output_path} holds {len(samples)} samples, expected {cycles} of {width} bits")
failures = []
for chain, (flops, _) in enumerate(chains):
    column = width - 1 - chain
    for cycle in range(flops - 1, flops - 1 + arguments.bits):
        expected = streams[chain][cycle - flops + 1] ^ (flops & 1)
        seen = samples[cycle][column]
        if seen != str(expected):
            failures.append(f"chain {chain} ({flops} flops): cycle {cycle} gave {seen}, expected {expected}")
            break
for line in failures[:20]:
    progress(line)
if failures:
    fail(f"{len(failures)} of {len(chains)} chains lose or invert bits ({time.time() - started:.0f} s)")
print(f"check {CHECK}: PASS ({len(chains)} chains, {sum(flops for flops, _ in chains)} flops, "
      f"{arguments.bits} bits with {arguments.transitions} transitions each, {time.time() - started:.0f} s)", flush=True)
