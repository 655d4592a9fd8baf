#!/usr/bin/env python3
"""Study of the timing loop's acquisition and lock point (record loop_acquisition).

Runs the study bench tests/study/prx_loop_study_tb.sv on the RTL over seeds and tap counts, judges
each run's RESULT line and prints a line per run and a summary. A run without a RESULT line, or
that the simulator ends with an error, fails. make loop-study runs it with the simulator's command
line in LOOP_SIM and its option for a top module in LOOP_SIM_TOP ({} for the module's name). Not
part of CI or of the release run.
"""

import argparse
import concurrent.futures
import json
import os
import re
import shlex
import statistics
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BENCH = "tests/study/prx_loop_study_tb.sv"
TAPS7_TOP = "tests/study/prx_loop_study_taps7.sv"
BENCH_FILES = ["tb/models/fakeram_256x64.sv", "tb/models/fakeram7_256x32.sv",
               "tb/models/ICGx1_ASAP7_75t_L.sv", "tb/prx_tb_pkg.sv"]


def runs(seeds):
    for seed in seeds:
        for taps in (3, 7):
            for ppm in (-5000, -2500, -1000, -300, 100, 0):
                yield taps, f"enable{ppm}_s{seed}", ["+scenario=enable", f"+ppm={ppm}", f"+seed={seed}"]
            yield taps, f"enable-2500-loop0202_s{seed}", ["+scenario=enable", "+ppm=-2500", "+loop=0202",
                                                          f"+seed={seed}"]
            yield taps, f"enable-300-centre_s{seed}", ["+scenario=enable", "+ppm=-300", "+centre",
                                                       f"+seed={seed}"]
            yield taps, f"enable-ssc_s{seed}", ["+scenario=enable", "+ssc", "+cycles=100000", f"+seed={seed}"]
            yield taps, f"enable-ssc-lsb7_s{seed}", ["+scenario=enable", "+ssc", "+cycles=100000", "+lsb=7",
                                                     "+slicer_level", f"+seed={seed}"]
            for name, extra in (("lsb7", ["+lsb=7", f"+latency={2 + seed % 6}"]),
                                ("post30", ["+lsb=7", "+line=post30", f"+latency={3 + seed % 5}"]),
                                ("lsb6", ["+lsb=6"]), ("lsb6.5", ["+lsb=6.5"]), ("lsb8", ["+lsb=8"]),
                                ("lsb9", ["+lsb=9"])):
                yield taps, f"levels-{name}_s{seed}", ["+scenario=levels", "+slicer_level", "+adapt=2000",
                                                        f"+seed={seed}"] + extra
            for pause in (200, 300):
                yield taps, f"pause{pause}_s{seed}", ["+scenario=pause", f"+pause={pause}", f"+seed={seed}"]


def judge(line):
    if line is None:
        return False
    if "scenario=enable" in line:
        fields = dict(re.findall(r"(\w+)=(-?\d+)", line))
        return (int(fields["first_lock"]) >= 0 and fields["errors"] == "0" and fields["losses"] == "0"
                and fields["locked"] == "1")
    if "scenario=levels" in line:
        return "errors=0 losses=0" in line
    if "scenario=pause" in line:
        fields = dict(re.findall(r"(\w+)=(-?\d+)", line))
        return int(fields["relocked"]) >= 0 and fields["errors_after"] == "0"
    return False


def simulator():
    command = os.environ.get("LOOP_SIM", "")
    top_option = os.environ.get("LOOP_SIM_TOP", "")
    if not command or "{}" not in top_option:
        sys.exit("loop_study.py: LOOP_SIM and LOOP_SIM_TOP are not set; run it as make loop-study")
    return shlex.split(command), top_option


def simulate(work, rtl, taps, name, plusargs):
    log = work / f"{name}.t{taps}.log"
    command, top_option = simulator()
    files = rtl + BENCH_FILES + [BENCH]
    tops = ["prx_loop_study_tb"]
    if taps == 7:
        files.append(TAPS7_TOP)
        tops.append("prx_loop_study_taps7")
    command = command + files + [word for top in tops for word in shlex.split(top_option.format(top))] + plusargs
    with open(log, "w") as handle:
        status = subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT, timeout=900).returncode
    result = None
    taps_seen = None
    for text in log.read_text(errors="replace").splitlines():
        if text.startswith("RESULT "):
            result = text[len("RESULT "):]
        if text.startswith("FFE_TAPS "):
            taps_seen = int(text.split()[1])
    if taps_seen != taps:
        return taps, name, False, f"the bench ran with FFE_TAPS {taps_seen}, not {taps}, see {log}"
    passed = status == 0 and judge(result)
    return taps, name, passed, result or f"no RESULT line, exit {status}, see {log}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seeds", default="1-4", help="first-last")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--work", default="build/loop_study")
    parser.add_argument("--rtl", default="rtl", help="folder of the RTL to run, in place of rtl/")
    parser.add_argument("--match", default="", help="run only the runs whose name matches this regex")
    options = parser.parse_args()
    simulator()
    first, last = (int(value) for value in options.seeds.split("-"))
    work = ROOT / options.work
    work.mkdir(parents=True, exist_ok=True)
    rtl = [options.rtl + path[len("rtl"):] if path.startswith("rtl/") else path
           for path in json.loads((ROOT / "designs/prx_channel.json").read_text())["files"]]
    failed = 0
    locks = []
    with concurrent.futures.ThreadPoolExecutor(options.jobs) as pool:
        jobs = [pool.submit(simulate, work, rtl, taps, name, plusargs)
                for taps, name, plusargs in runs(range(first, last + 1)) if re.search(options.match, name)]
        for job in jobs:
            taps, name, passed, result = job.result()
            print(f"{'PASS' if passed else 'FAIL'} {name} taps={taps}: {result}")
            failed += 0 if passed else 1
            match = re.search(r"first_lock=(\d+)", result)
            if match:
                locks.append(int(match.group(1)))
    print(f"{len(jobs) - failed} passed, {failed} failed")
    if locks:
        locks.sort()
        print(f"cycles from enable to lock over {len(locks)} enables: median {statistics.median(locks):.0f}, "
              f"90% {locks[int(0.9 * (len(locks) - 1))]}, longest {locks[-1]}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
