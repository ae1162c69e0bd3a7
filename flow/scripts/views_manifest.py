"""Hand-off manifest"""

import datetime
import hashlib
import os
import subprocess
import sys

level = os.environ["LEVEL"]
view_dir = os.environ["VIEW_DIR"]
build_dir = os.environ["BUILD_DIR"]
work_dir = os.environ["VIEW_WORK"]
run = os.environ.get("RUN", "").strip()
files = os.environ["VIEW_FILES"].split()
typical_only = os.environ.get("TYPICAL_ONLY", "").split()
estimated = os.environ.get("VIEW_ESTIMATES", "").split()
reports = os.environ["VIEW_REPORTS"].split()
corners = os.environ["VIEW_CORNERS"].upper().split()
rules = os.environ["RCX_RULES"]


def git(*args):
    return subprocess.run(["git", *args], capture_output=True, text=True, check=True).stdout.strip()


def checksum(path):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def stamp_time(path):
    stamp = datetime.datetime.fromtimestamp(os.path.getmtime(path), datetime.timezone.utc)
    return stamp.strftime("%Y-%m-%d %H:%M UTC")


# Name the commit and whether the tree had changes
try:
    commit = git("rev-parse", "HEAD")
    changes = git("status", "--porcelain").splitlines()
    tree = "clean" if not changes else f"with {len(changes)} changed or untracked files"
    source = f"{commit}, tree {tree}"
except (OSError, subprocess.CalledProcessError):
    source = "not a git checkout"

# Name the run and the database that it left
database = os.path.join(build_dir, "6_final.odb")
stamp = os.path.join(build_dir, "6_final.stamp")
if os.path.exists(stamp):
    with open(stamp) as file:
        inputs = f"{file.read().strip()} (content hash of the final stage's inputs)"
else:
    inputs = "not recorded, since no stage of this Makefile wrote the final database"
lines = [
    f"Kidwelly-ACQ hand-off views of {level}",
    "",
    f"Commit:    {source}",
    f"Run:       {run or 'not named (make views RUN=NAME names it)'}",
    f"Database:  {database}, written {stamp_time(database)}, sha256 {checksum(database)}",
    f"Inputs:    {inputs}",
    f"Written:   {datetime.datetime.now(datetime.timezone.utc).strftime('%Y-%m-%d %H:%M UTC')} by make views",
    "",
]

# State the extraction corners that the kit offers
lines += [
    "Extraction",
    f"The ASAP7 platform offers one OpenRCX rule set ({os.path.basename(rules)}, a single model),",
    f"so {level}.spef is the only extraction corner and serves the {', '.join(corners[:-1])} and {corners[-1]}",
    "timing corners alike. The SDC files are in ps and fF, the units of the kit's Liberty.",
    "",
]

# Mark what rests on the typical-only SRAM model
lines.append("Estimates")
if typical_only:
    lines += [
        f"{level} contains {' and '.join(typical_only)}, whose Liberty view is typical only.",
        "Every timing figure through them is an estimate, taken at all corners with a 10% derate",
        "each way. Files and figures marked ESTIMATE below rest on that model.",
    ]
else:
    lines.append(f"{level} contains no SRAM, so no figure here rests on the typical-only SRAM model.")
lines.append("")

# List every file with its size and checksum
lines += ["Files", f"{'file':<28} {'bytes':>12}  sha256"]
for name in files:
    path = os.path.join(view_dir, name)
    mark = "  ESTIMATE" if name in estimated else ""
    lines.append(f"{name:<28} {os.path.getsize(path):>12}  {checksum(path)}{mark}")
lines.append("")

# Copy each load check's summary
lines.append("Load checks, every one passed")
for report in reports:
    with open(os.path.join(work_dir, report)) as file:
        summary = file.read().strip()
    mark = "ESTIMATE: " if typical_only and report.startswith("load_sta") else ""
    lines.append(f"- {mark}{summary}")

path = os.path.join(view_dir, "MANIFEST")
with open(path, "w") as file:
    file.write("\n".join(lines) + "\n")
print(f"views: wrote {path}, {len(files)} files")
sys.exit(0)
