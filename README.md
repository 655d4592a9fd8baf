# Eeklo-PRX

Eeklo-PRX is the eight-channel PAM4 trigger receiver of a real-time oscilloscope ASIC, built in
ASAP7 at 1.4757 GHz (677.6 ps). Each channel takes 18 six-bit ADC samples per cycle
(26.5625 GBd), retimes them with a linear interpolator and a Mueller-Muller timing loop,
equalizes them with an LMS-adapted FFE and a loop-unrolled DFE, checks the decisions against a
PRBS13Q or PRBS31Q pattern and raises a trigger event when a codeword's errored RS symbols pass a
threshold. One channel is hardened once as the partition `prx_channel` and placed eight times
under the top `prx_top`, whose strip time-stamps and merges the events, serves the register port,
runs memory BIST over the 24 SRAMs and gives test access.

![Routed top: eight partitions along the south edge and the strip of slices along the north](runs/prx_top_routed.png)

The specification is `doc/specification.rst`, the ports and registers are in
`doc/interface.rst`, the review table in `doc/design_review.rst` and the integration notes in
`doc/integration.rst`.

## Targets and results

**Release 1.1 is not signed off.** It makes the top smaller with the same function: the strip
along the north edge is now a row of eight channel slices, one over each partition, joined to a
centre block by shared trunks with a register in every slice (*Eeklo-PRX specification*, Top
level). The partition is unchanged. `make signoff` on a clean checkout of commit `395fb4a`
(record `runs/prx_signoff_7.rst`, figures in `runs/signoff.csv`) gave SIGNOFF PASS on
`prx_channel` and SIGNOFF OPEN on `prx_top`: 24 checks pass, among them the lock, layout, DRC,
LVS, IR, timing and crossings, and the die meets its area goal, but the locked testbench's
`workload` run fails, and with it the top's gate-level bench, mutant and coverage checks and the
goal on symbols per cycle that the run measures (see *Open*). All 22 of the project's own steps
passed, the top's equivalence proof and every strip bench run but the listed `line_polarity`
among them. `signoff run --release` was not run, since the top has open items. Two commits
changed the top's RTL against the earlier release runs (`runs/prx_signoff_3.rst` to `_5`, at
`0ee5403`, `1cc3b77` and `4e1b280`): in `37693df` (record `runs/prx_signoff_6.rst`) the register
crossing's `clk` half stays in reset until it sees the `reg_clk` half leave its own, which the
strip bench's `reg_reset_short` needed, and in `5ec2a70` each reset synchronizer's test bypass
is one kept kit cell, so that no reset reaches a register past its synchronizer with
`test_mode` at 0. Commit `395fb4a` gives the four-state check's RTL items that cell's model.
Commits after it add records and documents only. A step of
`scripts/check.sh` or `scripts/signoff.sh` whose name is a row of `signoff/pending` counts as a
listed miss when it fails, and fails when it passes.

**Release 1.0 is commit `7074ac5`**, signed off on both levels (`runs/release_1.0.rst`), and
stays buildable there: its own test command (`.ci/run`) on a clean clone of `7074ac5` with an
empty HOME passed all 22 steps on 2026-12-24, and rebuilt release 1.0's final netlists bit for
bit (top `680551e6...`, partition `30d3e67a...`, the checksums of `runs/release_1.0.rst`).

| Target | Specification | Release 1.1 measured | Run |
|---|---|---|---|
| Top die area (release 1.1 goal) | at most 113,300 um2 | 113,268 um2 (820.96 x 137.97 um, 42 strip rows); release 1.0 125,459 um2 | `runs/prx_signoff_7.rst`, `runs/prx_top_strip_2.rst` |
| Partition setup, SS, 5% OCV | no negative slack | +23.8 ps (layout unchanged) | same |
| Partition hold, SS and FF | no negative slack | +10.4 ps at FF | same |
| Top setup and hold, routed and extracted | no negative slack | setup +9.0 ps at SS, hold +18.4 ps at FF | same |
| Flat timing across both levels, func and shift, SS and FF | no negative slack | setup +15.9 ps at SS, hold +10.4 ps at FF | same (`make flat-timing`) |
| Clock skew at port registers, uncertainty, port budgets | as release 1.0 | pass (sign-off `clocks`, `slack`, `constrained`) | same |
| SLVT share | at most 35% of cells | partition 22.79%, top 5.61% (`make channel-vt-share top-vt-share`) | same |
| Channels between partitions | at most 10 um | 8.478 um | same |
| Static IR at 1.25 times peak power | partition 1%, top 2%, sum 3% | 0.575%, 1.453%, 2.027% (the top's activity from the `stamps` run, see *Open*) | same (`make ir-report`) |
| Scan shift through every chain, final netlists | all 36 | 36 of 36 | same |
| Four-state check after reset | no unknown control output | passes at both levels | same |
| Memory BIST and test access on the final netlist | all 24 macros, a fault named, reset bypass | 24 of 24, fault in channel 5 named as `0x00010000`, bypass checked | same |
| Equivalence of the last netlist to the RTL | proved | both levels proved, placed and routed netlists (`make channel-equiv top-equiv`; the top's check takes an X that the RTL leaves as any value, see *Netlist equivalence of the placed netlists* in `runs/`); sign-off's final-to-synthesized check passes | same |
| Locked testbench, RTL and final netlists | every run passes | 10 of 11 runs; `workload` fails (listed) | same |
| Strip testbench, RTL and final netlists | every run passes | 10 of 11 runs; `line_polarity` fails (listed, see *Open*); `reg_reset_short` passes since `37693df` | same (`make top-strip-sim`, `make top-strip-sim-rtl`) |
| Mutants caught | 26 of 30, 14 of 20 in control | partition 29/30 and 19/20 (release 1.0); top 29/30 with the strip bench, 18/20 in control, on the configuration without the listed runs (27/30 by the locked bench alone) | same |
| Coverage | 90% of lines and branches | top 99.0% and 97.7% without the listed runs | same |
| Symbols per cycle, peak workload | 144 | not measured: the `workload` run reports 108 because two channels fail its spacing count; `CW_COUNT` gives 145.0 | same |
| Event stamps | equal to release 1.0's | the model stamps by release 1.0's rule and every compared event word equals it | bench runs |

![Routed partition](runs/prx_channel_routed.png)

## What is closed and what is open

Closed in release 1.1: specification and reference model of the slices and trunks, the top's
RTL, review rows S1 to S4 with their runs, the strip testbench (`tests/prx_top_strip_tb.sv`,
an extra bench of the sign-off configuration), the floorplan by instance name with the
strip's height from the nets at three cuts, the area goal, and the SLVT share measured by a
script.

Open, each a row of `signoff/pending`:

- The partition mistracks inverted lines. The Mueller-Muller detector's tap follows the first
  postcursor FFE tap by half of each change with the tap's own sign, which is right only for a
  positive main tap. On an inverted line the timing loop settles about 0.34 UI from the symbol
  centre, with taps -84 and 15 and h1 17 where an upright twin has 68, -7 and 8. The line then
  counts natural errored symbols that the upright twin does not. The strip bench's
  `line_polarity` run fails on it. The partition is release 1.0's and does not change in this
  release. A small change was tried only in a scratch copy: the detector tap follows tap 2
  relative to the main tap's sign, in the RTL and the model. There every run of the locked top
  and channel benches and of the strip bench passed, but for `reg_reset_short`, which then
  still failed (record *workload_cause* in `runs/`). In the same study the partition's flow met
  timing with it through routing (its own report: setup +17.4 ps at SS and hold +9.6 ps at FF,
  against +20.5 and +10.5 ps unchanged). A scratch `make signoff` of `5ec2a70` with the change
  (record *workload_cause*, not a release record) passed every check of both levels but the record of figures, which only a run with
  `--record` writes: on the top the locked bench (`workload` among its runs), the gate-level
  bench, crossings, mutants (29 of 30), coverage and the goal of 144 symbols per cycle passed,
  and every strip bench run passed on the final netlists. Taking the change needs a partition
  revision, signed off again, and the customer's
  decision, since the inverted lines' events would then differ from release 1.0's.
- The locked testbench's `workload` run fails on RTL and netlists because of the point above. A
  natural error on an inverted line makes a codeword trigger one error spacing early, and the
  run's spacing count takes that codeword as missing. At bench seed 1, channels 3 and 5 have such
  a trigger in the window (108 of 144 symbols per cycle; every event word equals the model's).
  The longer register accesses through the trunks only decide where the run's stimulus and
  window fall. With both placed at fixed cycles, releases 1.0 and 1.1 give the same stamps and
  the same spacing verdicts at 16 placements, and release 1.1 passes at 5 of them. Release 1.0's
  RTL fails the locked run on 5 of 8 seeds (records *workload_seeds* and *workload_cause*). With
  the proposed change the run passes on seeds 1 to 8 and at all 16 placements. As a consequence
  the sign-off command draws no top mutant, measures no top coverage and has no
  symbols-per-cycle figure. Mutants and coverage were measured by the same command on a
  generated copy of the configuration without the failing runs (`flow/without_run.py`), and
  power and IR take their activity from the `stamps` run.

The project's equivalence check of the top, listed as giving no answer after the release run,
proves the top's placed and routed netlists equal to the RTL since commits `cbf113c` and `37ce872`: the checker
now reads the top's synthesis stages, and an X that the RTL leaves (the event FIFO's head word at
pointer values that never occur) may take any value. The release run of `1cc3b77` passed it
(`runs/prx_signoff_4.rst`).

Closed since the last closing note: the strip bench's `reg_reset_short` (`reg_rst_n` alone for
2 to 4 `reg_clk` cycles, below the specified minimum) failed at 2 cycles because the crossing's
`clk` half could leave reset before the `reg_clk` half had cleared its request toggle, and then
served the old read again. Commit `37693df` holds the `clk` half in reset until it sees the
`reg_clk` half leave its own, and the run passes on RTL and on the final netlists
(`runs/prx_signoff_6.rst`). Since then the reset synchronizers' test bypass is a kept kit cell
(`5ec2a70`, see *Weak points*), and the release run of `395fb4a` (`runs/prx_signoff_7.rst`)
passed every own step with it.

Weak points: the top's setup margin at SS is +9.0 ps (the input `adc4_valid` into partition 4,
within its budget) and the flat hold margin at FF +10.4 ps; the reset synchronizers' test bypass was a multiplexer that synthesis
could merge into the logic behind it, which twice left a structural path from a reset pin past
its synchronizer with `test_mode` at 0 (the core reset into `u_centre.u_reset_pipe.root` in the
release builds, which an `other` crossing entry excused, and `rst_n` into the register port in
the scratch build with the proposed partition change, where `crossings` failed). Since
`5ec2a70` each bypass is one kept kit cell (`AO22x1_ASAP7_75t_L`) with its own simulation model
in the RTL benches' file lists (`model/cells/`), the `other` entry is gone, and `crossings`
passes on both builds. The model stands in for the kit's cell only in RTL simulation; the
netlists' simulations use the kit's model. Slices 3 and 4
lie partly over partitions 2 and 5, beside the centre; the strip height estimate (46 rows)
is conservative against the 42 that route. Surviving top mutants in the release runs of
`4e1b280`, `37693df` and `395fb4a` are bit 27 of `EV_DROPS` (out of a short run's reach), the event gate's reset in
channel 0 (not visible at the ports, by reading) and bit 26 of channel 2's empty-cycle counter
(out of reach too). The strip bench's `test_mode_resets` catches the test-mode reset bypass and
its `adapting_lines` the main-tap update of channel 6 and a Booth sign bit of channel 7, all
three survivors of the release runs; the command's own figure counts the locked bench alone,
which catches none of them. The surviving partition mutants 1 and 94 and the other weak points
of release 1.0 stand. The locked channel bench's inverted line (in `lock13`, 600 cycles after lock)
passes with this partition, and the strip bench's `adapting_lines` compared its inverted lines
only with the model, which shares the detector tap's rule. Neither caught the partition's fault on inverted lines, which `line_polarity`
now shows against upright twins.

No row of `signoff/pending` starts with `tool:`. The reading of earlier notes, that the
locked `workload` run rests on release 1.0's register access latency, is superseded by the
record *workload_cause*. The run's failure comes from the partition's behaviour on inverted lines,
and release 1.0 passed it at seed 1 by where its stimulus fell. No locked limit was found to
misstate the requirements.

## Building and testing

The project needs the sign-off command `signoff`, which judges every level, and the synthesis,
layout, simulation and equivalence tools named in `tools/README.rst`, which also gives their
versions and which tool runs each step. OpenROAD and KLayout draw the pictures.

| Command | What it does |
|---|---|
| `bash scripts/check.sh` | the test command that CI runs: function, mutants and coverage at both levels, the flow through routing at both levels, early sign-off on each placed level, the routed layouts, the floorplan and scan checks, and equivalence, scan shift and four-state checks of the final netlists |
| `make channel channel-route channel-gds channel-views` | `prx_channel` from synthesis to GDS and its hand-off views, into `build/prx_channel/` |
| `make top top-route top-gds` | `prx_top` from synthesis to the merged GDS, into `build/prx_top/` |
| `signoff run signoff/prx_channel.toml` | the whole sign-off of the partition |
| `signoff run signoff/prx_top.toml` | the whole sign-off of the top |
| `make signoff` | the release run: both levels from a clean build to GDS, the whole sign-off of each (`RECORD=--record` records the figures), then equivalence, scan shift, four-state, flat timing and the IR sum on the final netlists |
| `make views` | the hand-off views of both levels (final netlists, SPEF by corner, SDC by mode, the partition's LEF and Liberty at three corners, the top GDS) into `build/views/`, read back by a timer |
| `make top-bist-sim` | memory BIST over all 24 macros with both backgrounds, an injected SRAM fault named, the `test_mode` reset bypass and the 36-chain scan shift, on the top's final netlist |
| `make top-strip-sim-rtl`, `make top-strip-sim` | the strip testbench's runs on the RTL and on the final netlists; a run listed in `signoff/pending` counts as a listed miss |
| `make channel-vt-share top-vt-share` | SLVT share of each level's final layout |
| `make workload-study` | the study of the locked `workload` run (record *workload_cause*): scratch copies of release 1.0, of this commit and of this commit with the proposed partition change, in `build/workload_study/`; not part of CI or of the release run |
| `make flat-timing`, `make ir-report` | flat timing across both levels, and IR at 1.25 times peak power, from the two whole sign-off runs |

`build/` may be a link to a cache folder. Every stage is redone when the content of its inputs
changes.
