#!/usr/bin/env python3
import os
import subprocess
import sys
import tomllib
from concurrent.futures import ThreadPoolExecutor

CORNERS = ("SS", "FF")
THREADS = int(os.environ.get("TIMING_THREADS", "4"))

os.chdir(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
config = sys.argv[1] if len(sys.argv) > 1 else "signoff/kunzite_wb.toml"
top_dir = os.environ.get("TIMING_TOP_DIR", "build/signoff/kunzite_wb")
block_dir = os.environ.get("TIMING_BLOCK_DIR", "build/signoff/wb_slice")
out = os.environ.get("TIMING_OUT", "build/scripts/cluster_timing")
os.makedirs(out, exist_ok=True)

with open(config, "rb") as file:
    modes = tomllib.load(file).get("mode", [])
if not modes:
    sys.exit(f"cluster timing: FAIL, no [[mode]] in {config}")

# Flat setup and hold in every mode, insertion and skew in the main one.
jobs = [("flat_timing", mode, corner) for mode in modes for corner in CORNERS]
jobs += [("clock_insertion", modes[0], corner) for corner in CORNERS]


def run(job):
    script, mode, corner = job
    env = dict(os.environ)
    env.update(
        TIMING_CORNER=corner,
        TIMING_MODE=mode["name"],
        TIMING_SDC=" ".join(mode["sdc"]),
        TIMING_VARS=" ".join(f"{name} {value}" for name, value in mode.get("vars", {}).items()),
        TIMING_TOP_DIR=top_dir,
        TIMING_BLOCK_DIR=block_dir,
        TIMING_OUT=out,
    )
    log = f"{out}/{script}_{mode['name']}_{corner}.log"
    with open(log, "w") as file:
        subprocess.run(["sta", "-no_init", "-no_splash", "-exit", f"scripts/{script}.tcl"],
                       env=env, stdout=file, stderr=subprocess.STDOUT)
    label = script.replace("_", " ") + ":"
    with open(log) as file:
        lines = [line.strip() for line in file if line.startswith(label)]
    # A session that stops before its verdict line has failed.
    return lines[-1] if lines else f"{label} FAIL, {mode['name']} {corner}, no result, see {log}"


with ThreadPoolExecutor(THREADS) as pool:
    results = list(pool.map(run, jobs))
for line in results:
    print(line)
sys.exit(0 if all(": PASS" in line for line in results) else 1)
