#!/usr/bin/env python3
# Timing view test
import argparse
import os
import re
import shutil
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
CASE = os.path.join(HERE, "timing_view")
CORNERS = ["ss", "tt", "ff"]

# Check arcs that the stand-in's view must hold, and no others
EXPECTED = {
    ("tap", "clk_core", "setup_rising"),
    ("tap", "clk_core", "hold_rising"),
    ("reg_wdata", "clk_cfg", "setup_rising"),
    ("reg_wdata", "clk_cfg", "hold_rising"),
    ("rst_core_n", "clk_core", "setup_rising"),
    ("rst_core_n", "clk_cfg", "setup_rising"),
    ("rst_cfg_n", "clk_cfg", "setup_rising"),
}
MEASURED = 2 * len(EXPECTED)


def fail(message):
    print(f"timing view test: FAIL {message}")
    sys.exit(1)


def run(command, log, env, cwd):
    with open(log, "w") as out:
        status = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, env=env, cwd=cwd).returncode
    with open(log) as text:
        lines = text.read().splitlines()
    if status != 0:
        for line in lines[-10:]:
            print(f"  {line}")
        fail(f"{' '.join(command[-1:])} ended with status {status}, log {log}")
    return lines


def read_checks(path):
    checks = {}
    pin = related = kind = edge = None
    with open(path) as view:
        for line in view:
            if match := re.match(r'\s*pin\("([^"]+)"\)', line):
                pin, related, kind = match.group(1), None, None
            elif re.match(r"\s*timing\(\)", line):
                related, kind = None, None
            elif match := re.search(r'related_pin : "([^"]+)";', line):
                related = match.group(1)
            elif match := re.search(r"timing_type : (\w+);", line):
                kind = match.group(1) if match.group(1).startswith(("setup", "hold")) else None
            elif match := re.search(r"(rise|fall)_constraint", line):
                edge = match.group(1)
            elif kind and (match := re.match(r'\s*values\("([-0-9.e]+)"\);', line)):
                checks.setdefault((pin, related, kind), {})[edge] = float(match.group(1))
    return checks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", required=True)
    parser.add_argument("--script", default=os.path.join(ROOT, "flow/scripts/abstract_liberty.tcl"))
    args = parser.parse_args()

    # Lay out a level named stand_in with the top's slew budgets
    work = os.path.abspath(args.work)
    shutil.rmtree(work, ignore_errors=True)
    for folder in ["flow/config", "flow/scripts", "build"]:
        os.makedirs(os.path.join(work, folder))
    links = {
        "flow/config/platform.tcl": os.path.join(ROOT, "flow/config/platform.tcl"),
        "flow/config/stand_in.tcl": os.path.join(CASE, "stand_in.tcl"),
        "flow/config/stand_in.views.tcl": os.path.join(ROOT, "flow/config/kidwelly_acq.views.tcl"),
        "flow/scripts/abstract_liberty.tcl": os.path.abspath(args.script),
    }
    for name, target in links.items():
        os.symlink(target, os.path.join(work, name))

    env = dict(os.environ)
    env.update(
        LIB_DIR=os.path.abspath(os.environ.get("LIB_DIR", "build/lib")),
        LEVEL="stand_in",
        BUILD_DIR="build",
        SDC_FILE=os.path.join(CASE, "stand_in.sdc"),
        STAND_IN_NETLIST=os.path.join(CASE, "stand_in.v"),
        ABSTRACT_SOURCE="stand_in",
        TIMING_VIEW="1",
    )
    openroad = ["openroad", "-no_init", "-no_splash", "-exit", "-threads", "1"]

    # Place the stand-in
    print("timing view test: placing the stand-in")
    run(openroad + [os.path.join(CASE, "stand_in_db.tcl")], os.path.join(work, "stand_in_db.log"), env, work)

    # Write and read each corner's view
    for corner in CORNERS:
        print(f"timing view test: {corner}")
        env["CORNER"] = corner
        log = os.path.join(work, f"view_{corner}.log")
        lines = run(openroad + ["flow/scripts/abstract_liberty.tcl"], log, env, work)
        summary = [line for line in lines if "checks measured again" in line]
        if not summary:
            fail(f"{corner}: no summary line in {log}")
        count = int(re.search(r"(\d+) checks measured again", summary[0]).group(1))
        if count != MEASURED:
            fail(f"{corner}: {count} checks measured again, {MEASURED} expected")

        checks = read_checks(os.path.join(work, "build", f"stand_in_{corner}.lib"))
        if set(checks) != EXPECTED:
            missing = sorted(EXPECTED - set(checks))
            extra = sorted(set(checks) - EXPECTED)
            fail(f"{corner}: check arcs missing {missing}, unexpected {extra}")
        for arc, values in sorted(checks.items()):
            if set(values) != {"rise", "fall"}:
                fail(f"{corner}: {arc} has edges {sorted(values)}")
            print(f"  {arc[0]} {arc[2]} to {arc[1]}: rise {values['rise']:.2f}, fall {values['fall']:.2f}")

        # The core reset's two synchronizers see different clock and data delays
        core = checks[("rst_core_n", "clk_core", "setup_rising")]
        cfg = checks[("rst_core_n", "clk_cfg", "setup_rising")]
        if abs(core["rise"] - cfg["rise"]) < 0.5:
            fail(f"{corner}: rst_core_n has one setup value for both clocks ({core['rise']:.2f})")

    print(f"timing view test: PASS, {len(CORNERS)} corners")


if __name__ == "__main__":
    main()
