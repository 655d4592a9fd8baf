#!/usr/bin/env python3
"""Sweeps of the timing-loop bench over seeds (record loop_relock).

Runs tests/prx_channel_loop_tb.sv on the RTL in a folder (rtl/ by default, or a copy patched back
to an earlier release) over these sets:

  post30          the line with a first postcursor of 0.3 at 7 LSB a level and 7 taps, over
                  seeds, ADC latencies 2 to 7 and both patterns
  pause           a pause of 200 or 300 cycles at the sample value 24 on the SSC's falling slope
                  at 3 and 7 taps
  reenable        a re-enable under the SSC at 7 LSB a level
  phase           the reference line at 8, 8.5 and 9 LSB a level and 3 taps, latencies 2 to 7,
                  after 2,000 and 600 cycles of adaptation, each run at its own line phase
  post30_phase    the line with a first postcursor of 0.3 at 7 LSB a level and 3 taps, latencies
                  2 to 7, both patterns, 2,000 and 600 cycles of adaptation, at line phases
  post20          the line with a first postcursor of 0.2 at 8 LSB a level and 7 taps, latencies
                  2 to 7, both patterns, at line phases
  pattern_change  the line's own change of pattern, then a pattern write, at 3 and 7 taps, both
                  patterns, latencies 2 to 7, at line phases

The line phases are fractions of a UI drawn from the run's other arguments, so that a set always
gives the same runs, and never on the ADC's 1/64 UI grid. A run passes on the bench's own verdict;
a run without one, or that the simulator ends with an error, fails. make loop-sweep runs it with the simulator's
command line in LOOP_SIM and its option for a top module in LOOP_SIM_TOP ({} for the module's name).
Not part of CI or of the release run.
"""

import argparse
import concurrent.futures
import json
import os
import random
import shlex
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BENCH_FILES = ["tb/models/fakeram_256x64.sv", "tb/models/fakeram7_256x32.sv",
               "tb/models/ICGx1_ASAP7_75t_L.sv", "tb/prx_tb_pkg.sv", "tests/prx_channel_loop_tb.sv"]
TAPS7_TOP = "tests/prx_channel_loop_taps7.sv"
PERIOD_NS = 0.6776


def line_phase(*key):
    draw = random.Random(":".join(str(part) for part in key))
    while True:
        phase = round(draw.random(), 4)
        if (phase * 64) % 1:
            return f"+line_phase={phase:.4f}"


def runs(sweep, seeds):
    for seed in seeds:
        if sweep == "post30":
            for latency in range(2, 8):
                for pattern in (13, 31):
                    yield ["+test=ssc_level", "+line=post30", "+lsb=7", "+taps=7", f"+latency={latency}",
                           f"+pattern={pattern}", f"+seed={seed}"]
        elif sweep == "pause":
            for taps in (3, 7):
                for pause in (200, 300):
                    yield ["+test=pause", f"+pause={pause}", "+held=24", f"+taps={taps}", f"+seed={seed}"]
        elif sweep == "reenable":
            for taps in (3, 7):
                yield ["+test=reenable_ssc", "+lsb=7", f"+taps={taps}", f"+seed={seed}"]
        elif sweep == "phase":
            for lsb in ("8", "8.5", "9"):
                for latency in range(2, 8):
                    for adapt in (2000, 600):
                        yield ["+test=ssc_level", f"+lsb={lsb}", f"+latency={latency}", f"+adapt={adapt}",
                               line_phase(sweep, lsb, latency, adapt, seed), f"+seed={seed}"]
        elif sweep == "post30_phase":
            for latency in range(2, 8):
                for pattern in (13, 31):
                    for adapt in (2000, 600):
                        yield ["+test=ssc_level", "+line=post30", "+lsb=7", f"+latency={latency}",
                               f"+pattern={pattern}", f"+adapt={adapt}",
                               line_phase(sweep, latency, pattern, adapt, seed), f"+seed={seed}"]
        elif sweep == "post20":
            for latency in range(2, 8):
                for pattern in (13, 31):
                    yield ["+test=ssc_level", "+line=post20", "+lsb=8", "+taps=7", f"+latency={latency}",
                           f"+pattern={pattern}", line_phase(sweep, latency, pattern, seed), f"+seed={seed}"]
        elif sweep == "pattern_change":
            for taps in (3, 7):
                for latency in range(2, 8):
                    for pattern in (13, 31):
                        yield ["+test=pattern_change", f"+taps={taps}", f"+latency={latency}", f"+pattern={pattern}",
                               line_phase(sweep, taps, latency, pattern, seed), f"+seed={seed}"]


def simulator():
    command = os.environ.get("LOOP_SIM", "")
    top_option = os.environ.get("LOOP_SIM_TOP", "")
    if not command or "{}" not in top_option:
        sys.exit("loop_sweep.py: LOOP_SIM and LOOP_SIM_TOP are not set; run it as make loop-sweep")
    return shlex.split(command), top_option


def simulate(work, rtl, plusargs):
    label = ",".join(word.lstrip("+") for word in plusargs)
    log = work / (label.replace("=", "_").replace(",", "-") + ".log")
    command, top_option = simulator()
    tops = ["prx_channel_loop_tb"]
    files = rtl + BENCH_FILES
    if "+taps=7" in plusargs:
        files = files + [TAPS7_TOP]
        tops.append("prx_channel_loop_taps7")
    top_words = [word for top in tops for word in shlex.split(top_option.format(top))]
    command = command + files + top_words + plusargs + [f"+period_ns={PERIOD_NS}"]
    with open(log, "w") as handle:
        status = subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT, timeout=900).returncode
    verdict = None
    first_fail = None
    for text in log.read_text(errors="replace").splitlines():
        if text.startswith("BENCH PASS") or text.startswith("BENCH FAIL"):
            verdict = text
            if text.startswith("BENCH FAIL") and first_fail is None:
                first_fail = text
    passed = status == 0 and verdict == "BENCH PASS" and first_fail is None
    detail = first_fail or verdict or f"no verdict, exit {status}"
    return label, passed, f"{detail} ({log})"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("sweep", choices=["post30", "pause", "reenable", "phase", "post30_phase", "post20",
                                          "pattern_change"])
    parser.add_argument("--seeds", default="1-8", help="first-last")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--work", default="build/loop_sweep")
    parser.add_argument("--rtl", default="rtl", help="folder of the RTL to run, in place of rtl/")
    options = parser.parse_args()
    simulator()
    first, last = (int(value) for value in options.seeds.split("-"))
    work = ROOT / options.work / options.sweep
    work.mkdir(parents=True, exist_ok=True)
    rtl = [options.rtl + path[len("rtl"):] if path.startswith("rtl/") else path
           for path in json.loads((ROOT / "designs/prx_channel.json").read_text())["files"]]
    failed = 0
    with concurrent.futures.ThreadPoolExecutor(options.jobs) as pool:
        jobs = [pool.submit(simulate, work, rtl, plusargs) for plusargs in runs(options.sweep, range(first, last + 1))]
        for job in jobs:
            label, passed, detail = job.result()
            print(f"{'PASS' if passed else 'FAIL'} {label}: {detail}")
            failed += 0 if passed else 1
    print(f"{len(jobs) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
