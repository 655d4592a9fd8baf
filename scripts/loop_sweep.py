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
  enable_pattern  40 enables a run at rates of the specified range, each disabling write selecting
                  the other pattern and each enabling write the line's, 3 and 7 taps, both patterns
  enable_late     the same with the enabling write keeping the other pattern and a second write
                  selecting the line's 2 to 300 cycles after it
  pattern_loss    the line's own changes of pattern with pattern writes whose requests fall in
                  every cycle of a window around the checker's loss of lock, 3 and 7 taps, both
                  patterns, latencies 2 to 7, at line phases
  enable_rates    40 enables a run at each of the eight rates of ENABLE_RATES, without a change of
                  pattern, with one in the enabling write and with one in a later write, 3 and 7
                  taps, the pattern alternating with the seed

The line phases are fractions of a UI drawn from the run's other arguments, so that a set always
gives the same runs, and never on the ADC's 1/64 UI grid. A run passes on the bench's own verdict;
a run without one, or that the simulator ends with an error, fails. make loop-sweep runs it with the simulator's
command line in LOOP_SIM and its option for a top module in LOOP_SIM_TOP ({} for the module's name).
Not part of CI or of the release run.
"""

import argparse
import concurrent.futures
import csv
import json
import math
import os
import random
import re
import shlex
import statistics
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BENCH_FILES = ["tb/models/fakeram_256x64.sv", "tb/models/fakeram7_256x32.sv",
               "tb/models/ICGx1_ASAP7_75t_L.sv", "tb/prx_tb_pkg.sv", "tests/prx_channel_loop_tb.sv"]
TAPS7_TOP = "tests/prx_channel_loop_taps7.sv"
PERIOD_NS = 0.6776
ENABLE_RATES = (-5000, -2500, -1000, -500, -300, -100, 0, 100)
ENABLE_FLIPS = {"enable_pattern": "enable", "enable_late": "late"}
# The bench's bounds: lock after an enable, and relock after a pattern write
ENABLE_LOCK_LIMIT = 28000
PATTERN_RELOCK_LIMIT = 46
# One line per enable or per pattern switch, as the enables and pattern_loss tests print them
RECORD = re.compile(r"^(enable|switch) (\d+): (.*)$")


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
        elif sweep in ENABLE_FLIPS:
            for taps in (3, 7):
                for pattern in (13, 31):
                    yield ["+test=enables", f"+flip={ENABLE_FLIPS[sweep]}", f"+taps={taps}", f"+pattern={pattern}",
                           f"+seed={seed}"]
        elif sweep == "pattern_loss":
            for taps in (3, 7):
                for latency in range(2, 8):
                    for pattern in (13, 31):
                        yield ["+test=pattern_loss", f"+taps={taps}", f"+latency={latency}", f"+pattern={pattern}",
                               line_phase(sweep, taps, latency, pattern, seed), f"+seed={seed}"]
        elif sweep == "enable_rates":
            for ppm in ENABLE_RATES:
                for flip in ("none", "enable", "late"):
                    for taps in (3, 7):
                        yield ["+test=enables", f"+flip={flip}", f"+ppm={ppm}", f"+taps={taps}",
                               f"+pattern={13 if seed % 2 else 31}", f"+seed={seed}"]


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
    records = []
    for text in log.read_text(errors="replace").splitlines():
        if text.startswith("BENCH PASS") or text.startswith("BENCH FAIL"):
            verdict = text
            if text.startswith("BENCH FAIL") and first_fail is None:
                first_fail = text
        match = RECORD.match(text)
        if match:
            record = dict(field.split("=", 1) for field in match.group(3).split())
            record.update(run=label, kind=match.group(1), index=match.group(2))
            records.append(record)
    passed = status == 0 and verdict == "BENCH PASS" and first_fail is None
    detail = first_fail or verdict or f"no verdict, exit {status}"
    return label, passed, f"{detail} ({log})", records


def percentile(values, fraction):
    return values[max(0, math.ceil(fraction * len(values)) - 1)]


def summarize_enables(records):
    locked = [record for record in records if record["lock"] != "none"]
    print(f"enables: {len(records)}, without lock {len(records) - len(locked)}")
    if not locked:
        return
    cycles = sorted(int(record["lock"]) for record in locked)
    longest = max(locked, key=lambda record: int(record["lock"]))
    print(f"lock cycles from the enabling request: median {statistics.median_low(cycles)}, "
          f"99th percentile {percentile(cycles, 0.99)}, longest {longest['lock']} "
          f"({longest['ppm']} ppm, LOOP {longest['loop']}, adapt {longest['adapt']}, start {longest['start']}, "
          f"run {longest['run']}, enable {longest['index']})")
    for bound in (12000, 15000, 20000, ENABLE_LOCK_LIMIT):
        over = [record for record in locked if int(record["lock"]) > bound]
        rates = sorted({int(record["ppm"]) for record in over})
        print(f"over {bound} cycles: {len(over)}" + (f" (at {', '.join(str(rate) for rate in rates)} ppm)" if over else ""))
    errored = [record for record in locked if int(record["errors"]) > 0]
    print(f"with errored symbols after the lock: {len(errored)} ({sum(int(record['errors']) for record in errored)} "
          f"symbols), with events {sum(1 for record in locked if int(record['events']) > 0)}, "
          f"with losses of lock {sum(1 for record in locked if int(record['losses']) > 0)}")
    for record in errored:
        print(f"  {record['run']} enable {record['index']}: {record['ppm']} ppm, LOOP {record['loop']}, adapt "
              f"{record['adapt']}, pattern write {record['pattern_write']}, lock {record['lock']}, "
              f"{record['errors']} errored symbols")
    print("rate  enables  median  longest  errored")
    for rate in sorted({int(record["ppm"]) for record in records}):
        at_rate = [record for record in records if int(record["ppm"]) == rate]
        rate_cycles = sorted(int(record["lock"]) for record in at_rate if record["lock"] != "none")
        print(f"{rate:5d}  {len(at_rate):7d}  {statistics.median_low(rate_cycles) if rate_cycles else '-':>6}  "
              f"{rate_cycles[-1] if rate_cycles else '-':>7}  "
              f"{sum(1 for record in at_rate if record['lock'] != 'none' and int(record['errors']) > 0):7d}")


def summarize_switches(records):
    relocked = [record for record in records if record["relock"] != "none"]
    slow = [record for record in relocked if int(record["relock"]) > PATTERN_RELOCK_LIMIT]
    print(f"switches: {len(records)}, without relock {len(records) - len(relocked)}, relock over "
          f"{PATTERN_RELOCK_LIMIT} cycles {len(slow)}, with errored symbols "
          f"{sum(1 for record in relocked if int(record['errors']) > 0)}")
    for offset in sorted({record["offset"] for record in records},
                         key=lambda text: (text == "after", 0 if text == "after" else int(text))):
        at_offset = [int(record["relock"]) for record in relocked if record["offset"] == offset]
        if at_offset:
            print(f"offset {offset}: {len(at_offset)} switches, relock {min(at_offset)} to {max(at_offset)} cycles")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("sweep", choices=["post30", "pause", "reenable", "phase", "post30_phase", "post20",
                                          "pattern_change", "enable_pattern", "enable_late", "pattern_loss",
                                          "enable_rates"])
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
    records = []
    with concurrent.futures.ThreadPoolExecutor(options.jobs) as pool:
        jobs = [pool.submit(simulate, work, rtl, plusargs) for plusargs in runs(options.sweep, range(first, last + 1))]
        for job in jobs:
            label, passed, detail, run_records = job.result()
            print(f"{'PASS' if passed else 'FAIL'} {label}: {detail}")
            failed += 0 if passed else 1
            records += run_records
    print(f"{len(jobs) - failed} passed, {failed} failed")

    # Enables and pattern switches one by one, in a table beside the logs and summed up here
    if records:
        fields = sorted({field for record in records for field in record})
        with open(work / "records.csv", "w", newline="") as handle:
            writer = csv.DictWriter(handle, fields)
            writer.writeheader()
            writer.writerows(records)
        enables = [record for record in records if record["kind"] == "enable"]
        switches = [record for record in records if record["kind"] == "switch"]
        if enables:
            summarize_enables(enables)
        if switches:
            summarize_switches(switches)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
