#!/usr/bin/env python3
"""Study of the locked top bench's workload run, which fails on release 1.1 (signoff/pending).

It builds scratch copies under build/workload_study (none is committed) and runs, each run built
as the sign-off command builds benches (Verilator --binary --timing, the files in the order that
the design description lists them) and judged by its last BENCH verdict:

  seeds      the locked bench's workload run on bench seeds 1 to 8, on release 1.0 (commit
             7074ac5), on release 1.1 (this commit) and on release 1.1 with the proposed
             partition change below;
  placements a probe copy of the locked bench whose workload places the stream start, the error
             injection and the counting window at fixed cycles, so that the stimulus no longer
             depends on the register access latency: seed 1, injection offsets 0 to 150 cycles, on
             the three copies, with the event stamps and window of release 1.0 and release 1.1
             compared word for word;
  polarity   the probe at one placement with the inverted lines chosen by mask, the timing loop
             closed or open: errored symbols beyond the injected ones, and the adapted taps;
  proposed   every run of the locked top bench, of the locked channel bench and of the strip
             bench on release 1.1 with the proposed partition change;
  flow       the partition's flow through routing (make channel channel-route, 8 threads) on
             release 1.1 and on release 1.1 with the proposed change: the flow's own timing
             summary and its four worst setup paths at SS. This is the flow's report, not the
             sign-off command's.

The proposed change makes the Mueller-Muller detector tap follow the first postcursor FFE tap
relative to the main tap's sign (specification, "Mueller-Muller detector"), in the RTL and in the
reference model alike. It is applied only to the scratch copy: the partition of release 1.1 is
release 1.0's and does not change.

Any build that fails, any run without a verdict, and any probe placement whose register accesses
overran its fixed cycles fail the study (exit 1). --parser-test feeds the log parser bad logs and
fails unless each is refused.
"""

import argparse
import concurrent.futures
import json
import pathlib
import re
import shutil
import subprocess
import sys
import tomllib

RELEASE_10 = "7074ac5"
PERIOD_NS = "0.6776"
BUILD_THREADS = 4

# The proposed partition change: (file, text as released, text proposed), each text once in its
# file. The detector tap's half of tap 2 is taken relative to the main tap's sign, read from the
# main tap's accumulator register; the negation is an inversion with a carry in, and the detector
# tap adds it to the held target alone, so that its path keeps one adder. With a positive main
# tap it computes what release 1.0 computes.
PROPOSED = [
    ("rtl/prx_lms.sv",
     "  logic signed [8:0]         postcursor_half;\n",
     "  logic signed [8:0]         postcursor_half;\n  logic signed [8:0]         signed_half;\n"
     "  logic                      main_negative;\n"),
    ("rtl/prx_lms.sv",
     "    assign next_used[tap] = next_acc[tap][17:10];\n  end\n",
     "    assign next_used[tap] = next_acc[tap][17:10];\n\n    // The main tap's sign, from its accumulator register\n"
     "    if (tap == 1) begin : g_main\n      assign main_negative = acc[17];\n    end\n  end\n"),
    ("rtl/prx_lms.sv",
     "  assign target_next = loop_open ? 9'(signed'(h1_next)) - postcursor_half : target;\n",
     "  // Taken relative to the main tap's sign: on an inverted line the FFE's taps change sign, and\n"
     "  // so does the effect of tap 2 on the postcursor of y. The negation is an inversion with a\n"
     "  // carry in, so that the detector tap's path keeps one adder.\n"
     "  assign signed_half = main_negative ? ~postcursor_half : postcursor_half;\n"
     "  assign target_next = loop_open ? 9'(signed'(h1_next)) - signed_half - 9'(main_negative) : target;\n"),
    ("rtl/prx_lms.sv",
     "  assign detector_sum = 10'(target_next) + 10'(postcursor_half);\n",
     "  assign detector_sum = loop_open ? 10'(signed'(h1_next)) : 10'(target) + 10'(signed_half) + 10'(main_negative);\n"),
    ("model/prx_channel_model.sv",
     "  int g_bcast;\n",
     "  int g_bcast;\n  bit main_negative_q;\n  int signed_half;\n"),
    ("model/prx_channel_model.sv",
     "    if (!ctrl_cdr_en || !chan_en_eff)\n      mm_target = byte_signed(h1_bcast) - half;\n"
     "    g_bcast = sat(mm_target + half, -128, 127);\n",
     "    signed_half = main_negative_q ? -half : half;\n    if (!ctrl_cdr_en || !chan_en_eff)\n"
     "      mm_target = byte_signed(h1_bcast) - signed_half;\n    g_bcast = sat(mm_target + signed_half, -128, 127);\n"
     "    main_negative_q = byte_signed(coef_bcast[1]) < 0;\n"),
    ("model/prx_channel_model.sv",
     "      mm_target = 0;\n      g_bcast = 0;\n",
     "      mm_target = 0;\n      g_bcast = 0;\n      main_negative_q = 1'b0;\n"),
]

# Fixed cycles of the probe's workload: stream start, then per placement the injection at
# INJECT_BASE + offset, the first reads 120 cycles later, the window from 478 cycles after the
# injection (release 1.0's distance in the locked run) for 1,330 cycles, the second reads 975
# cycles into it
STREAM_CYCLE = 3600
INJECT_BASE = 4600
POLARITY_OFFSET = 80


def placement_args(offset):
    inject = INJECT_BASE + offset
    start = inject + 478
    return [f"+probe_stream={STREAM_CYCLE}", f"+probe_inject={inject}", f"+probe_read1={inject + 120}",
            f"+probe_window_start={start}", f"+probe_window_end={start + 975}", f"+probe_count={start + 1330}"]


class StudyError(Exception):
    pass


def replace_once(text, old, new, what):
    count = text.count(old)
    if count != 1:
        raise StudyError(f"{what}: the text to replace occurs {count} times, not once: {old.strip()[:70]}")
    return text.replace(old, new)


def probe_bench(text):
    """The probe copy of the locked top bench's text."""
    start = text.index("task automatic test_workload();")
    end = text.index("endtask", start)
    body = text[start:end]
    edits = [
        ("      set_line(n, 0.35 + 0.04 * real'(n), 1'b1, n % 2 == 1);",
         "      set_line(n, 0.35 + 0.04 * real'(n), 1'b1, probe_inv[n]);"),
        ("      configure_channel(n, 1'b1, 1'b1, 1'b1, 4, n % 2 == 1);",
         "      configure_channel(n, 1'b1, probe_cdr, 1'b1, 4, probe_inv[n]);"),
        ("    for (int n = 0; n < CHANNELS; n++)\n      stream_on[n] = 1'b1;\n    tick(250);",
         "    if (cycle > probe_stream) $display(\"PROBE overrun configuration\");\n"
         "    wait (cycle >= probe_stream);\n"
         "    for (int n = 0; n < CHANNELS; n++)\n      stream_on[n] = 1'b1;\n    tick(250);"),
        ("ctrl_word(1'b1, 1'b1, 1'b1, 1'b1) | (32'd1 << CTRL_COUNT_CLEAR)",
         "ctrl_word(1'b1, probe_cdr, 1'b1, 1'b1) | (32'd1 << CTRL_COUNT_CLEAR)"),
        ("      inject_every(n, 136, 200, 20);\n    tick(150);",
         "      inject_every(n, 136, 200, 20);\n    wait (cycle >= probe_read1);"),
        ("    for (int n = 0; n < CHANNELS; n++)\n      inject_every(n, 136, 200, 20);",
         "    if (cycle > probe_inject) $display(\"PROBE overrun clear\");\n    wait (cycle >= probe_inject);\n"
         "    for (int n = 0; n < CHANNELS; n++)\n      inject_every(n, 136, 200, 20);"),
        ("    window_first = seen_events.size();\n    tick(1000);",
         "    if (cycle > probe_window_start) $display(\"PROBE overrun first reads\");\n"
         "    wait (cycle >= probe_window_start);\n    window_first = seen_events.size();\n"
         "    wait (cycle >= probe_window_end);"),
        ("    compare_reads = 1'b1;\n",
         "    if (cycle > probe_count) $display(\"PROBE overrun second reads\");\n"
         "    wait (cycle >= probe_count);\n    compare_reads = 1'b1;\n"
         "    foreach (seen_events[i])\n"
         "      $display(\"PROBE event %s ch %0d cw %0d stamp %0d\", i >= window_first ? \"in\" : \"out\",\n"
         "               int'(seen_events[i][63:61]), int'(seen_events[i][60:48]), longint'(seen_events[i][47:0]));\n"),
        ("        read_reg(channel_addr(n, REG_COEF0 + 12'(k)), value);\n",
         "        read_reg(channel_addr(n, REG_COEF0 + 12'(k)), value);\n"
         "        $display(\"PROBE tap ch %0d k %0d value %0d\", n, k, $signed(value[7:0]));\n"),
        ("      read_reg(channel_addr(n, REG_H1), value);\n",
         "      read_reg(channel_addr(n, REG_H1), value);\n"
         "      $display(\"PROBE h1 ch %0d value %0d\", n, $signed(value[7:0]));\n"),
        ("      read_reg(channel_addr(n, REG_ADC_PHASE), value);\n    end\n",
         "      read_reg(channel_addr(n, REG_ADC_PHASE), value);\n    end\n"
         "    for (int n = 0; n < CHANNELS; n++) begin\n"
         "      read_reg(channel_addr(n, REG_ERR_SYMBOLS), value);\n"
         "      $display(\"PROBE errors ch %0d counted %0d injected %0d\", n, value, line[n].errors_injected);\n"
         "    end\n"),
    ]
    for old, new in edits:
        body = replace_once(body, old, new, "probe bench")
    text = text[:start] + body + text[end:]
    declarations = """  bench_random rng;
  logic [7:0] probe_inv = 8'hAA;
  bit         probe_cdr = 1'b1;
  longint     probe_stream = 0, probe_inject = 0, probe_read1 = 0;
  longint     probe_window_start = 0, probe_window_end = 0, probe_count = 0;
  initial begin
    void'($value$plusargs("probe_inv=%h", probe_inv));
    void'($value$plusargs("probe_cdr=%d", probe_cdr));
    void'($value$plusargs("probe_stream=%d", probe_stream));
    void'($value$plusargs("probe_inject=%d", probe_inject));
    void'($value$plusargs("probe_read1=%d", probe_read1));
    void'($value$plusargs("probe_window_start=%d", probe_window_start));
    void'($value$plusargs("probe_window_end=%d", probe_window_end));
    void'($value$plusargs("probe_count=%d", probe_count));
  end
"""
    return replace_once(text, "  bench_random rng;\n", declarations, "probe bench declarations")


def verdict(log_text, what):
    """PASS or FAIL from a run's log; a log with no verdict, or a crash, is refused."""
    verdicts = re.findall(r"^BENCH (PASS|FAIL)\b.*$", log_text, re.MULTILINE)
    status = re.search(r"^STUDY exit (\d+)$", log_text, re.MULTILINE)
    if status is None:
        raise StudyError(f"{what}: no exit status in the log")
    if not verdicts:
        raise StudyError(f"{what}: no BENCH verdict (exit {status.group(1)})")
    if status.group(1) != "0":
        raise StudyError(f"{what}: exit {status.group(1)}")
    failed = re.search(r"^BENCH FAIL", log_text, re.MULTILINE) is not None
    return "FAIL" if failed or verdicts[-1] != "PASS" else "PASS"


def figure(log_text, name):
    match = re.search(rf"^FIGURE {name} (\S+)$", log_text, re.MULTILINE)
    return float(match.group(1)) if match else None


class Study:
    def __init__(self, root, work, jobs):
        self.root = root
        self.work = work
        self.jobs = jobs

    def tree(self, name, commit, proposed):
        dest = self.work / name
        if dest.exists():
            shutil.rmtree(dest)
        dest.mkdir(parents=True)
        archive = subprocess.run(["git", "-C", str(self.root), "archive", commit], capture_output=True, check=False)
        if archive.returncode != 0:
            raise StudyError(f"git archive {commit}: {archive.stderr.decode().strip()}")
        subprocess.run(["tar", "-x", "-C", str(dest)], input=archive.stdout, check=True)
        if proposed:
            for path, old, new in PROPOSED:
                file = dest / path
                file.write_text(replace_once(file.read_text(), old, new, f"proposed change to {path}"))
        probe = dest / "study" / "prx_top_tb_probe.sv"
        probe.parent.mkdir()
        probe.write_text(probe_bench((dest / "tb/prx_top_tb.sv").read_text()))
        return dest

    def build(self, tree, label, top, files):
        out = self.work / "bin" / label
        if out.exists():
            shutil.rmtree(out)
        out.parent.mkdir(parents=True, exist_ok=True)
        command = ["verilator", "--binary", "--timing", "-j", str(BUILD_THREADS), "-Wno-fatal",
                   "--top-module", top, *files, "-Mdir", str(out)]
        log = self.work / "bin" / f"{label}.log"
        with log.open("w") as handle:
            result = subprocess.run(command, cwd=tree, stdout=handle, stderr=subprocess.STDOUT, check=False)
        if result.returncode != 0 or not (out / f"V{top}").exists():
            raise StudyError(f"build {label} failed, see {log}")
        return out / f"V{top}"

    def run(self, tree, binary, args, label):
        log = self.work / "logs" / f"{label}.log"
        log.parent.mkdir(parents=True, exist_ok=True)
        try:
            result = subprocess.run([str(binary), *args, f"+period_ns={PERIOD_NS}"], cwd=tree, capture_output=True,
                                    text=True, timeout=300, check=False)
            text = result.stdout + result.stderr + f"\nSTUDY exit {result.returncode}\n"
        except subprocess.TimeoutExpired:
            text = "STUDY timed out after 300 s\n"
        log.write_text(" ".join(args) + "\n" + text)
        return label, text

    def run_all(self, jobs):
        with concurrent.futures.ThreadPoolExecutor(max_workers=self.jobs) as pool:
            return dict(pool.map(lambda job: self.run(*job), jobs))


def bench_of(tree, design, bench_top=None):
    """Top, files and plusargs of a design description's bench, or of the top's strip bench."""
    description = json.loads((tree / design).read_text())
    if bench_top is None:
        bench = description["bench"]
        return bench["top"], description["files"] + bench["files"], bench["plusargs"]
    config = tomllib.loads((tree / "signoff/prx_top.toml").read_text())
    for entry in config.get("extra_bench", []):
        if entry["top"] == bench_top:
            return entry["top"], description["files"] + entry["files"], entry["plusargs"]
    raise StudyError(f"signoff/prx_top.toml lists no {bench_top}")


def probe_events(text):
    return sorted(re.findall(r"^PROBE event (in|out) ch (\d+) cw \d+ stamp (\d+)$", text, re.MULTILINE))


def probe_overrun(text, what):
    overrun = re.findall(r"^PROBE overrun (.*)$", text, re.MULTILINE)
    if overrun:
        raise StudyError(f"{what}: the register accesses overran the fixed cycle of the {overrun[0]}")


def per_channel(text, pattern):
    values = {int(channel): value for channel, value in re.findall(pattern, text, re.MULTILINE)}
    if sorted(values) != list(range(8)):
        raise StudyError(f"no value for every channel: {pattern}")
    return [values[n] for n in range(8)]


def window_counts(text):
    counts = {int(c): int(e) for c, e in re.findall(r"^workload: channel (\d), (\d+) events", text, re.MULTILINE)}
    for c, e in re.findall(r"channel (\d) sent (\d+) codeword events in the window", text):
        counts[int(c)] = int(e)
    return " ".join(str(counts.get(n, "-")) for n in range(8))


def study(args):
    root = pathlib.Path(__file__).resolve().parent.parent
    work = root / "build" / "workload_study"
    if work.exists():
        shutil.rmtree(work)
    work.mkdir(parents=True)
    head = subprocess.run(["git", "-C", str(root), "rev-parse", "--short", "HEAD"], capture_output=True, text=True,
                          check=True).stdout.strip()
    runner = Study(root, work, args.jobs)
    trees = {"r10": runner.tree("r10", RELEASE_10, False), "r11": runner.tree("r11", "HEAD", False),
             "r11p": runner.tree("r11p", "HEAD", True)}
    names = {"r10": f"release 1.0 ({RELEASE_10})", "r11": f"release 1.1 ({head})",
             "r11p": f"release 1.1 ({head}) with the proposed change"}

    builds = []
    for name, tree in trees.items():
        top, files, _ = bench_of(tree, "design.json")
        builds.append((tree, f"{name}_locked", top, files))
        builds.append((tree, f"{name}_probe", top, [f if f != "tb/prx_top_tb.sv" else "study/prx_top_tb_probe.sv"
                                                    for f in files]))
    top, files, channel_runs = bench_of(trees["r11p"], "designs/prx_channel.json")
    builds.append((trees["r11p"], "r11p_channel", top, files))
    top, files, strip_runs = bench_of(trees["r11p"], "design.json", "prx_top_strip_tb")
    builds.append((trees["r11p"], "r11p_strip", top, files))
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, args.jobs // BUILD_THREADS)) as pool:
        binaries = dict(zip([b[1] for b in builds], pool.map(lambda b: runner.build(*b), builds)))
    _, _, top_runs = bench_of(trees["r11p"], "design.json")

    jobs = []
    for name in trees:
        for seed in range(1, 9):
            jobs.append((trees[name], binaries[f"{name}_locked"], ["+test=workload", f"+seed={seed}"],
                         f"seed_{name}_{seed}"))
        for offset in range(0, 151, 10):
            jobs.append((trees[name], binaries[f"{name}_probe"], ["+test=workload", "+seed=1",
                                                                   *placement_args(offset)],
                         f"place_{name}_{offset}"))
    polarity = [("AA", 1), ("00", 1), ("FF", 1), ("55", 1), ("AA", 0)]
    for mask, cdr in polarity:
        for name in ("r11", "r11p"):
            jobs.append((trees[name], binaries[f"{name}_probe"],
                         ["+test=workload", "+seed=1", *placement_args(POLARITY_OFFSET), f"+probe_inv={mask}",
                          f"+probe_cdr={cdr}"], f"polarity_{name}_{mask}_{cdr}"))
    for index, run in enumerate(top_runs):
        jobs.append((trees["r11p"], binaries["r11p_locked"], run.split(), f"proposed_top_{index}"))
    for index, run in enumerate(channel_runs):
        jobs.append((trees["r11p"], binaries["r11p_channel"], run.split(), f"proposed_channel_{index}"))
    for index, run in enumerate(strip_runs):
        jobs.append((trees["r11p"], binaries["r11p_strip"], run.split(), f"proposed_strip_{index}"))
    logs = runner.run_all(jobs)

    lines = [f"Workload study of {head}, scripts/workload_study.py", ""]
    lines.append("seeds: locked bench, +test=workload +seed=N: verdict, symbols per cycle, events in the window")
    for name in trees:
        for seed in range(1, 9):
            text = logs[f"seed_{name}_{seed}"]
            lines.append(f"  {names[name]}, seed {seed}: {verdict(text, f'seed {seed} on {name}')}, "
                         f"{figure(text, 'symbols_per_cycle')}, {window_counts(text)}")
    lines.append("")
    lines.append(f"placements: probe, seed 1, injection at cycle {INJECT_BASE} + offset: verdict and symbols per cycle;"
                 " stamps and window of 1.0 against 1.1")
    for offset in range(0, 151, 10):
        row = []
        for name in trees:
            text = logs[f"place_{name}_{offset}"]
            probe_overrun(text, f"placement {offset} on {name}")
            row.append(f"{name} {verdict(text, f'placement {offset} on {name}')} "
                       f"{figure(text, 'symbols_per_cycle')}")
        r10 = probe_events(logs[f"place_r10_{offset}"])
        r11 = probe_events(logs[f"place_r11_{offset}"])
        if not r10:
            raise StudyError(f"placement {offset}: no event printed")
        same = "equal" if r10 == r11 else f"DIFFER ({len(set(r10) ^ set(r11))} words)"
        lines.append(f"  offset {offset:3d}: {', '.join(row)}; {len(r10)} words, 1.0 against 1.1 {same}")
    lines.append("")
    lines.append(f"polarity: probe, seed 1, offset {POLARITY_OFFSET}: inverted lines by mask (bit n is channel n),"
                 " timing loop closed (1) or open (0): errored symbols beyond the injected per channel;"
                 " taps 1 and 2 and h1 per channel")
    for mask, cdr in polarity:
        for name in ("r11", "r11p"):
            text = logs[f"polarity_{name}_{mask}_{cdr}"]
            probe_overrun(text, f"polarity {mask} {cdr} on {name}")
            counted = per_channel(text, r"^PROBE errors ch (\d) counted (\d+) injected \d+$")
            injected = per_channel(text, r"^PROBE errors ch (\d) counted \d+ injected (\d+)$")
            extra = " ".join(str(int(c) - int(i)) for c, i in zip(counted, injected))
            taps = per_channel(text, r"^PROBE tap ch (\d) k 1 value (-?\d+)$")
            post = per_channel(text, r"^PROBE tap ch (\d) k 2 value (-?\d+)$")
            h1 = per_channel(text, r"^PROBE h1 ch (\d) value (-?\d+)$")
            lines.append(f"  {names[name]}, mask {mask}, loop {cdr}: {verdict(text, 'polarity')}, "
                         f"{figure(text, 'symbols_per_cycle')}; extra errored symbols {extra}; taps "
                         + " ".join(f"{a}/{b}/{c}" for a, b, c in zip(taps, post, h1)))
    lines.append("")
    lines.append(f"proposed: every run of the three benches on {names['r11p']}")
    for group, runs in (("top", top_runs), ("channel", channel_runs), ("strip", strip_runs)):
        for index, run in enumerate(runs):
            lines.append(f"  {group} [{run}]: {verdict(logs[f'proposed_{group}_{index}'], run)}")
    lines.append("")
    lines.append("flow: make channel channel-route THREADS=8; the flow's 6_final_summary.rpt and its four worst"
                 " setup paths at SS (6_final_slow_setup.rpt)")
    for name in ("r11", "r11p"):
        tree = trees[name]
        log = work / "logs" / f"flow_{name}.log"
        with log.open("w") as handle:
            result = subprocess.run(["make", "channel", "channel-route", "THREADS=8"], cwd=tree, stdout=handle,
                                    stderr=subprocess.STDOUT, check=False)
        reports = tree / "build" / "prx_channel" / "reports"
        if result.returncode != 0 or not (reports / "6_final_summary.rpt").exists():
            raise StudyError(f"partition flow on {name} failed, see {log}")
        summary_figures = dict(line.split() for line in (reports / "6_final_summary.rpt").read_text().splitlines()
                               if len(line.split()) == 2)
        for key in ("slow_setup_wns_ps", "fast_hold_wns_ps", "slow_hold_wns_ps"):
            if key not in summary_figures:
                raise StudyError(f"partition flow on {name}: no {key} in 6_final_summary.rpt")
        setup = (reports / "6_final_slow_setup.rpt").read_text()
        ends = re.findall(r"^Endpoint: (\S+)", setup, re.MULTILINE)
        slacks = re.findall(r"^\s+(-?[\d.]+)\s+slack \((?:MET|VIOLATED)\)", setup, re.MULTILINE)
        if not ends or len(ends) != len(slacks):
            raise StudyError(f"partition flow on {name}: 6_final_slow_setup.rpt not read")
        lines.append(f"  {names[name]}: setup at SS {summary_figures['slow_setup_wns_ps']} ps, hold at SS "
                     f"{summary_figures['slow_hold_wns_ps']} ps, at FF {summary_figures['fast_hold_wns_ps']} ps; paths "
                     + ", ".join(f"{end} {slack}" for end, slack in zip(ends[:4], slacks[:4])))
    summary = "\n".join(lines) + "\n"
    (work / "summary.txt").write_text(summary)
    print(summary, end="")
    print(f"workload_study: {work / 'summary.txt'}")
    return 0


def parser_test():
    good = "BENCH PASS\nSTUDY exit 0\n"
    bad = {
        "no verdict": "workload: 80 event words\nSTUDY exit 0\n",
        "no exit status": "BENCH PASS\n",
        "crash after a pass": "BENCH PASS\nSTUDY exit 134\n",
        "time-out": "STUDY timed out after 300 s\n",
    }
    if verdict(good, "good") != "PASS" or verdict("BENCH FAIL cycle 5: x\nBENCH PASS\nSTUDY exit 0\n", "f") != "FAIL":
        print("parser-test: a good log was misread")
        return 1
    failures = 0
    for what, text in bad.items():
        try:
            verdict(text, what)
            print(f"parser-test: {what}: accepted, which is wrong")
            failures += 1
        except StudyError as error:
            print(f"parser-test: {what}: refused ({error})")
    try:
        probe_overrun("PROBE overrun first reads\n", "overrun")
        print("parser-test: an overrun placement was accepted, which is wrong")
        failures += 1
    except StudyError as error:
        print(f"parser-test: overrun: refused ({error})")
    print("parser-test: " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--jobs", type=int, default=12, help="runs side by side (builds take 4 threads each)")
    parser.add_argument("--parser-test", action="store_true")
    args = parser.parse_args()
    if args.parser_test:
        return parser_test()
    try:
        return study(args)
    except StudyError as error:
        print(f"workload_study: FAIL: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
