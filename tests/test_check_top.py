#!/usr/bin/env python3
"""Runs the top check on the placed top and on altered copies, which must fail."""

import glob
import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests/cases")
LEF_DIR = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef")
LEFS = [os.path.join(LEF_DIR, "asap7sc7p5t_28_L_1x_220121a.lef"), os.path.join(LEF_DIR, "asap7sc7p5t_28_SL_1x_220121a.lef"),
        os.path.join(CASES, "top_partition.lef.gz")]

RUNS = [
    # case, chain report, expected exit code, lines that must fail
    ("top_good.def.gz", "top_chains.rpt", 0, []),
    ("top_partitions_swapped.def.gz", "top_chains.rpt", 1,
     ["FAIL partition order: west to east: u_channel_0 u_channel_1 u_channel_3 u_channel_2",
      "FAIL slices: 5350 named cells", "FAIL pin sides: 1056 ADC interface pins (south edge"]),
    ("top_channel_widened.def.gz", "top_chains.rpt", 1,
     ["FAIL partition grid: 3 origins off", "FAIL channel widths: 0-1 8.478, 1-2 8.478, 2-3 8.478, 3-4 8.478, 4-5 12.000"]),
    ("top_chain_crossing.def.gz", "top_chains.rpt", 1, ["FAIL scan clock domains: 2 faults"]),
    ("top_partition_chains_misordered.def.gz", "top_chains.rpt", 1, ["FAIL partition chains: 2 faults"]),
    ("top_scan_pin_off_partition.def.gz", "top_chains.rpt", 1,
     ["FAIL pin sides: 1056 ADC interface pins (south edge, under their partition), 64 partition scan pins"]),
    ("top_event_pin_off_centre.def.gz", "top_chains.rpt", 1,
     ["FAIL pin sides: 1056 ADC interface pins (south edge, under their partition), 64 partition scan pins"]),
    ("top_slice_off_partition.def.gz", "top_chains.rpt", 1, ["FAIL slices: 5350 named cells"]),
    ("top_strip_row_missing.def.gz", "top_chains.rpt", 1, ["FAIL outline: die 820.962 x 137.970 um"]),
    ("top_good.def.gz", "top_chains_broken.rpt", 1,
     ["FAIL top scan chains: chains 32 to 35 of 91, 1738, 30, 1738 flops", "FAIL scan clock domains"]),
    ("top_good.def.gz", "no_such_report.rpt", 1, ["FAIL check could not run"]),
]


def run(case, chains):
    command = [sys.executable, os.path.join(ROOT, "flow/check_top.py"), "--def", os.path.join(CASES, case),
               "--settings", os.path.join(ROOT, "flow/top/top.mk"), "--chains", os.path.join(CASES, chains)]
    for script in sorted(glob.glob(os.path.join(ROOT, "flow/top/*.tcl"))):
        command += ["--script", script]
    for lef in LEFS:
        command += ["--lef", lef]
    return subprocess.run(command, capture_output=True, text=True)


passed = 0
failed = 0
for case, chains, expected_code, expected_failures in RUNS:
    result = run(case, chains)
    failures = [line for line in result.stdout.splitlines() if line.startswith("FAIL")]
    matched = (len(failures) == len(expected_failures)
               and all(any(line.startswith(want) for line in failures) for want in expected_failures))
    if result.returncode == expected_code and matched:
        passed += 1
        print(f"ok {case} with {chains}")
    else:
        failed += 1
        print(f"not ok {case} with {chains}: exit {result.returncode}, failures {failures}")
        print(result.stdout + result.stderr)
print(f"{passed} passed, {failed} failed")
sys.exit(1 if failed else 0)
