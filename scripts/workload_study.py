#!/usr/bin/env python3
"""Study of the locked top bench's workload run at release 1.0 and at release 1.1, whose partition
takes the Mueller-Muller detector tap's half of tap 2 with the main tap's sign.

It builds scratch copies under build/workload_study (none is committed) and runs, each run built
as the sign-off command builds benches (Verilator --binary --timing, the files in the order that
the design description lists them) and judged by its last BENCH verdict:

  seeds      the locked bench's workload run on bench seeds 1 to 8, on release 1.0 (commit
             7074ac5) and on release 1.1 (this commit);
  placements a probe copy of the locked bench whose workload places the stream start, the error
             injection and the counting window at fixed cycles, so that the stimulus no longer
             depends on the register access latency: seed 1, injection offsets 0 to 150 cycles, on
             both releases;
  stamps     at each placement, release 1.1's event words against release 1.0's, channel by
             channel (the rule is given at compare_stamps);
  polarity   the probe at one placement with the inverted lines chosen by mask, the timing loop
             closed or open, on both releases: errored symbols beyond the injected ones, and the
             adapted taps.

Any build that fails, any run without a verdict, any probe placement whose register accesses
overran its fixed cycles and any difference of event words that the rule does not explain fail
the study (exit 1). --parser-test feeds the log parser and the comparison bad inputs and fails
unless each is refused.
"""

import argparse
import concurrent.futures
import json
import pathlib
import re
import shutil
import subprocess
import sys

RELEASE_10 = "7074ac5"
PERIOD_NS = "0.6776"
BUILD_THREADS = 4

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
        ("    for (int n = 0; n < CHANNELS; n++)\n"
         "      write_reg(channel_addr(n, REG_CTRL), ctrl_word(1'b1, 1'b1, 1'b1, 1'b1) | (32'd1 << CTRL_COUNT_CLEAR));\n",
         "    for (int n = 0; n < CHANNELS; n++) begin\n"
         "      write_reg(channel_addr(n, REG_CTRL), ctrl_word(1'b1, probe_cdr, 1'b1, 1'b1) | (32'd1 << CTRL_COUNT_CLEAR));\n"
         "      $display(\"PROBE clear ch %0d cycle %0d\", n, cycle);\n"
         "    end\n"),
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

    def tree(self, name, commit):
        dest = self.work / name
        if dest.exists():
            shutil.rmtree(dest)
        dest.mkdir(parents=True)
        archive = subprocess.run(["git", "-C", str(self.root), "archive", commit], capture_output=True, check=False)
        if archive.returncode != 0:
            raise StudyError(f"git archive {commit}: {archive.stderr.decode().strip()}")
        subprocess.run(["tar", "-x", "-C", str(dest)], input=archive.stdout, check=True)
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


def bench_of(tree):
    """Top and files of the design description's bench."""
    description = json.loads((tree / "design.json").read_text())
    bench = description["bench"]
    return bench["top"], description["files"] + bench["files"]


def probe_events(text):
    """Event words as (channel, codeword, stamp, window); the bench pads "in" to " in"."""
    return [(int(channel), int(codeword), int(stamp), window) for window, channel, codeword, stamp in
            re.findall(r"^PROBE event +(in|out) ch (\d+) cw (\d+) stamp (\d+)$", text, re.MULTILINE)]


def probe_overrun(text, what):
    overrun = re.findall(r"^PROBE overrun (.*)$", text, re.MULTILINE)
    if overrun:
        raise StudyError(f"{what}: the register accesses overran the fixed cycle of the {overrun[0]}")


def per_channel(text, pattern):
    values = {int(channel): value for channel, value in re.findall(pattern, text, re.MULTILINE)}
    if sorted(values) != list(range(8)):
        raise StudyError(f"no value for every channel: {pattern}")
    return [values[n] for n in range(8)]


def extra_errors(text):
    """Errored symbols counted beyond those injected, per channel."""
    counted = per_channel(text, r"^PROBE errors ch (\d) counted (\d+) injected \d+$")
    injected = per_channel(text, r"^PROBE errors ch (\d) counted \d+ injected (\d+)$")
    return [int(c) - int(i) for c, i in zip(counted, injected)]


def window_counts(text):
    counts = {int(c): int(e) for c, e in re.findall(r"^workload: channel (\d), (\d+) events", text, re.MULTILINE)}
    for c, e in re.findall(r"channel (\d) sent (\d+) codeword events in the window", text):
        counts[int(c)] = int(e)
    return " ".join(str(counts.get(n, "-")) for n in range(8))


# Stamps. A codeword is 544 RS symbols of 5 PAM4 symbols, one grid sample each, and a codeword
# passes the threshold of the workload (4) at its fifth errored RS symbol
CODEWORD_SAMPLES = 2720
RS_SAMPLES = 5
CODEWORD_CYCLES = 5440 / 36
STAMP_SLACK = 1


def channel_words(words, channel):
    return sorted((w for w in words if w[0] == channel), key=lambda w: (w[2], w[1]))


def match_inverted(channel, before, after, offset):
    """Release 1.0's words of an inverted channel (before) against release 1.1's (after), with
    release 1.0's codeword numbers taken offset higher."""
    faults = []
    old = {}
    for word in before:
        key = (word[1] - offset) & 0x1FFF
        if key in old:
            faults.append(f"channel {channel}: two events for codeword {word[1]} at release 1.0")
        old[key] = word
    seen = set()
    counts = {"equal": 0, "near": 0, "symbol": 0}
    early = []
    for word in after:
        if word[1] in seen:
            faults.append(f"channel {channel}: two events for codeword {word[1]} at release 1.1")
        seen.add(word[1])
        match = old.pop(word[1], None)
        if match is None:
            faults.append(f"channel {channel}: codeword {word[1]} (stamp {word[2]}) has no event at release 1.0")
            continue
        lead = word[2] - match[2]
        windows = (match[3], word[3])
        window_ok = (match[3] == word[3] or (lead > 0 and windows == ("out", "in"))
                     or (lead < 0 and windows == ("in", "out")))
        if window_ok and lead == 0 and match[3] == word[3]:
            counts["equal"] += 1
        elif window_ok and abs(lead) <= STAMP_SLACK:
            counts["near"] += 1
        elif window_ok and abs(lead - RS_SAMPLES) <= STAMP_SLACK:
            counts["symbol"] += 1
        elif window_ok and RS_SAMPLES + STAMP_SLACK < lead < CODEWORD_SAMPLES:
            early.append((channel, word[1], match[2], word[2]))
        else:
            faults.append(f"channel {channel}: codeword {word[1]} at stamp {word[2]} ({word[3]}) at release 1.1, "
                          f"{match[2]} ({match[3]}) at release 1.0")
    extra = []
    first = min((w[1] for w in after), default=None)
    last = max((w[1] for w in after), default=None)
    for key, word in sorted(old.items()):
        if first is None or first <= key <= last:
            faults.append(f"channel {channel}: codeword {word[1]} (stamp {word[2]}) at release 1.0 only, "
                          "within release 1.1's codewords")
        else:
            extra.append((channel, word[1], word[2], None))
    return counts, early, extra, faults


def compare_stamps(before, after, inverted, extra_before, extra_after, clear_lead):
    """Release 1.1's event words (after) against release 1.0's (before) at one placement.

    On an upright channel the words must be equal. On an inverted channel release 1.0 may number
    the codewords one higher, where its count clear completed earlier by less than a codeword (a
    codeword can end between the two clears). Every release 1.1 word must then have a release
    1.0 word for its codeword, whose stamp is
      - within one grid sample, because the releases sample an inverted line at different
        phases;
      - one RS symbol earlier, within one grid sample: at release 1.0's phase the RS symbol
        boundaries can fall one PAM4 symbol earlier on the line, so that an injected error on
        the first PAM4 symbol of an RS symbol is counted in the one before;
      - or earlier by more, but by less than a codeword: an early trigger. Errored symbols beyond
        the injected ones only raise a codeword's count, so release 1.0 can pass the threshold
        at an earlier symbol, never a later one.
    The two words' windows are equal, or differ in the direction of the stamps. A release 1.0
    word left over is an extra trigger, for a codeword outside those that release 1.1 triggers,
    which the injection covers in part only. Where triggers are removed, release 1.1 must count
    no errored symbol beyond the injected ones on that channel, and release 1.0 at least one for
    each removed trigger.
    """
    result = {"equal": 0, "near": 0, "symbol": 0, "early": [], "extra": [], "offsets": {}, "faults": []}
    for channel in range(8):
        old = channel_words(before, channel)
        new = channel_words(after, channel)
        if not inverted[channel]:
            if old != new:
                differ = sorted(set(old) ^ set(new), key=lambda w: w[2])
                result["faults"].append(f"channel {channel} (upright): {len(differ)} words differ, first "
                                        f"codeword {differ[0][1]} stamp {differ[0][2]} ({differ[0][3]})")
            else:
                result["equal"] += len(new)
            continue
        offsets = [0, 1] if 0 < clear_lead[channel] < CODEWORD_CYCLES else [0]
        tries = [(match_inverted(channel, old, new, offset), offset) for offset in offsets]
        (counts, early, extra, faults), offset = min(tries, key=lambda t: len(t[0][3]))
        removed = len(early) + len(extra)
        if removed and extra_after[channel] != 0:
            faults.append(f"channel {channel}: {removed} triggers removed, but release 1.1 counts "
                          f"{extra_after[channel]} errored symbols beyond the injected")
        if removed > extra_before[channel]:
            faults.append(f"channel {channel}: {removed} triggers removed, but release 1.0 counts only "
                          f"{extra_before[channel]} errored symbols beyond the injected")
        for key, value in counts.items():
            result[key] += value
        result["early"] += early
        result["extra"] += extra
        result["faults"] += faults
        if offset:
            result["offsets"][channel] = offset
    return result


def study(args):
    root = pathlib.Path(__file__).resolve().parent.parent
    work = root / "build" / "workload_study"
    if work.exists():
        shutil.rmtree(work)
    work.mkdir(parents=True)
    head = subprocess.run(["git", "-C", str(root), "rev-parse", "--short", "HEAD"], capture_output=True, text=True,
                          check=True).stdout.strip()
    runner = Study(root, work, args.jobs)
    trees = {"r10": runner.tree("r10", RELEASE_10), "r11": runner.tree("r11", "HEAD")}
    names = {"r10": f"release 1.0 ({RELEASE_10})", "r11": f"release 1.1 ({head})"}

    # Builds, at most one per BUILD_THREADS jobs
    builds = []
    for name, tree in trees.items():
        top, files = bench_of(tree)
        builds.append((tree, f"{name}_locked", top, files))
        builds.append((tree, f"{name}_probe", top, [f if f != "tb/prx_top_tb.sv" else "study/prx_top_tb_probe.sv"
                                                    for f in files]))
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, args.jobs // BUILD_THREADS)) as pool:
        binaries = dict(zip([b[1] for b in builds], pool.map(lambda b: runner.build(*b), builds)))

    # Runs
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
        for name in trees:
            jobs.append((trees[name], binaries[f"{name}_probe"],
                         ["+test=workload", "+seed=1", *placement_args(POLARITY_OFFSET), f"+probe_inv={mask}",
                          f"+probe_cdr={cdr}"], f"polarity_{name}_{mask}_{cdr}"))
    logs = runner.run_all(jobs)

    lines = [f"Workload study of {head}, generated by scripts/workload_study.py (make workload-study), not edited", ""]
    lines.append("seeds: locked bench, +test=workload +seed=N: verdict, symbols per cycle, events in the window")
    for name in trees:
        for seed in range(1, 9):
            text = logs[f"seed_{name}_{seed}"]
            lines.append(f"  {names[name]}, seed {seed}: {verdict(text, f'seed {seed} on {name}')}, "
                         f"{figure(text, 'symbols_per_cycle')}, {window_counts(text)}")
    lines.append("")

    lines.append(f"placements: probe, seed 1, injection at cycle {INJECT_BASE} + offset: verdict, symbols per cycle"
                 " and event words printed")
    for offset in range(0, 151, 10):
        row = []
        for name in trees:
            text = logs[f"place_{name}_{offset}"]
            probe_overrun(text, f"placement {offset} on {name}")
            words = probe_events(text)
            if not words:
                raise StudyError(f"placement {offset} on {name}: no event printed")
            row.append(f"{name} {verdict(text, f'placement {offset} on {name}')} "
                       f"{figure(text, 'symbols_per_cycle')} {len(words)}")
        lines.append(f"  offset {offset:3d}: {', '.join(row)}")
    lines.append("")

    # Stamps, the probe inverting the odd channels (probe_inv AA)
    inverted = [n % 2 == 1 for n in range(8)]
    lines.append("stamps: release 1.1's event words against release 1.0's per placement, odd channels inverted:"
                 " words equal, inverted words within one grid sample and one RS symbol (5 grid samples) earlier"
                 " at release 1.0, early and extra triggers removed at release 1.1, verdict; removed triggers as"
                 " channel, codeword, stamp at 1.0 and at 1.1")
    failed = []
    leads = {}
    for offset in range(0, 151, 10):
        texts = {name: logs[f"place_{name}_{offset}"] for name in trees}
        extra = {name: extra_errors(text) for name, text in texts.items()}
        clears = {name: per_channel(text, r"^PROBE clear ch (\d) cycle (\d+)$") for name, text in texts.items()}
        clear_lead = [int(b) - int(a) for a, b in zip(clears["r10"], clears["r11"])]
        result = compare_stamps(probe_events(texts["r10"]), probe_events(texts["r11"]), inverted, extra["r10"],
                                extra["r11"], clear_lead)
        for early in result["early"]:
            leads[early[3] - early[2]] = leads.get(early[3] - early[2], 0) + 1
        state = "PASS" if not result["faults"] else f"FAIL ({'; '.join(result['faults'])})"
        if result["faults"]:
            failed.append(offset)
        numbering = "".join(f"; release 1.0 numbers channel {n}'s codewords {k} higher (its clear {clear_lead[n]}"
                            " cycles earlier)" for n, k in result["offsets"].items())
        lines.append(f"  offset {offset:3d}: {result['equal']} equal, {result['near']} within one grid sample, "
                     f"{result['symbol']} one RS symbol earlier at 1.0, {len(result['early'])} early and "
                     f"{len(result['extra'])} extra triggers removed{numbering}; {state}")
        removed = result["early"] + result["extra"]
        if removed:
            lines.append("    removed: " + ", ".join(f"{n} {cw} {old} {'-' if new is None else new}"
                                                   for n, cw, old, new in removed))
    lines.append("  early triggers by lead of release 1.0 in grid samples: "
                 + ", ".join(f"{lead} ({count})" for lead, count in sorted(leads.items())))
    lines.append("")

    lines.append(f"polarity: probe, seed 1, offset {POLARITY_OFFSET}: inverted lines by mask (bit n is channel n),"
                 " timing loop closed (1) or open (0): errored symbols beyond the injected per channel;"
                 " taps 1 and 2 and h1 per channel")
    for mask, cdr in polarity:
        for name in trees:
            text = logs[f"polarity_{name}_{mask}_{cdr}"]
            probe_overrun(text, f"polarity {mask} {cdr} on {name}")
            extra = " ".join(str(n) for n in extra_errors(text))
            taps = per_channel(text, r"^PROBE tap ch (\d) k 1 value (-?\d+)$")
            post = per_channel(text, r"^PROBE tap ch (\d) k 2 value (-?\d+)$")
            h1 = per_channel(text, r"^PROBE h1 ch (\d) value (-?\d+)$")
            lines.append(f"  {names[name]}, mask {mask}, loop {cdr}: {verdict(text, 'polarity')}, "
                         f"{figure(text, 'symbols_per_cycle')}; extra errored symbols {extra}; taps "
                         + " ".join(f"{a}/{b}/{c}" for a, b, c in zip(taps, post, h1)))
    summary = "\n".join(lines) + "\n"
    (work / "summary.txt").write_text(summary)
    print(summary, end="")
    print(f"workload_study: {work / 'summary.txt'}")
    if failed:
        raise StudyError(f"event words that the rule does not explain at placements {failed}")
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

    # Event words: channel 0 upright, channel 1 inverted with its codewords numbered one higher
    # at release 1.0, one trigger within a grid sample and one a spacing early
    log = "PROBE event out ch 1 cw 4 stamp 79730\nPROBE event  in ch 1 cw 5 stamp 82318\n"
    if probe_events(log) != [(1, 4, 79730, "out"), (1, 5, 82318, "in")]:
        print("parser-test: event words misread")
        failures += 1
    before = [(0, 3, 79734, "out"), (0, 4, 82454, "in"), (1, 4, 79730, "out"), (1, 5, 82318, "in")]
    after = [(0, 3, 79734, "out"), (0, 4, 82454, "in"), (1, 3, 79731, "out"), (1, 4, 82454, "in")]
    inverted = [False, True] + [False] * 6
    base = {"before": before, "after": after, "extra_before": [0, 1] + [0] * 6, "extra_after": [0] * 8,
            "clear_lead": [29, 36] + [40] * 6}

    def case(**changes):
        inputs = dict(base, **changes)
        return compare_stamps(inputs["before"], inputs["after"], inverted, inputs["extra_before"],
                              inputs["extra_after"], inputs["clear_lead"])

    accepted = {
        "one early trigger": (case(), 2, 1, 0, 1, 0),
        "one RS symbol earlier": (case(before=before[:3] + [(1, 5, 82449, "in")], extra_before=[0] * 8), 2, 1, 1, 0, 0),
        "an extra trigger after the last": (case(before=before + [(1, 6, 85038, "in")], extra_before=[0, 2] + [0] * 6),
                                            2, 1, 0, 1, 1),
    }
    for what, (result, *expected) in accepted.items():
        counts = [result["equal"], result["near"], result["symbol"], len(result["early"]), len(result["extra"])]
        if result["faults"] or counts != expected or result["offsets"] != {1: 1}:
            print(f"parser-test: {what}: misjudged ({counts}, {result['faults']})")
            failures += 1
        else:
            print(f"parser-test: {what}: accepted")
    refused = {
        "upright stamp one grid sample off": case(after=[(0, 3, 79734, "out"), (0, 4, 82455, "in")] + after[2:]),
        "upright codeword numbered higher": case(before=[(0, 4, 79734, "out"), (0, 5, 82454, "in")] + before[2:]),
        "inverted trigger one RS symbol later at release 1.0": case(before=before[:3] + [(1, 5, 82459, "in")]),
        "inverted trigger two grid samples early": case(before=before[:3] + [(1, 5, 82452, "in")]),
        "inverted codeword with no release 1.0 event": case(before=before[:3]),
        "inverted window in at 1.0 and out at 1.1": case(before=before[:2] + [(1, 4, 79730, "in")] + before[3:]),
        "inverted codeword offset without an earlier clear": case(clear_lead=[29, -5] + [40] * 6),
        "inverted early trigger without an extra errored symbol": case(extra_before=[0] * 8),
        "inverted early trigger with errors at release 1.1": case(extra_after=[0, 1] + [0] * 6),
        "inverted codeword skipped at release 1.1": case(
            before=before + [(1, 6, 85038, "in")], extra_before=[0, 2] + [0] * 6,
            after=after[:3] + [(1, 5, 85038, "in")]),
    }
    for what, result in refused.items():
        if result["faults"]:
            print(f"parser-test: {what}: refused ({result['faults'][0]})")
        else:
            print(f"parser-test: {what}: accepted, which is wrong")
            failures += 1
    print("parser-test: " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--jobs", type=int, default=3,
                        help="runs side by side, and one build per 4 (a build takes 4 threads)")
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
