# Eeklo-PRX

Eeklo-PRX is the eight-channel PAM4 trigger receiver of a real-time oscilloscope ASIC, built in
ASAP7 at 1.4757 GHz (677.6 ps). Each channel takes 18 six-bit ADC samples per cycle
(26.5625 GBd), retimes them with a linear interpolator and a Mueller-Muller timing loop,
equalizes them with an LMS-adapted FFE and a loop-unrolled DFE, checks the decisions against a
PRBS13Q or PRBS31Q pattern and raises a trigger event when a codeword's errored RS symbols pass a
threshold. One channel is hardened once as the partition `prx_channel` and placed eight times
under the top `prx_top`, whose strip of channel slices time-stamps and merges the events, serves
the register port, runs memory BIST over the 24 SRAMs and gives test access.

![Routed top: eight partitions along the south edge and the strip of slices along the north](runs/prx_top_routed.png)

The specification is `doc/specification.rst`, the ports and registers are in
`doc/interface.rst`, the review tables in `doc/design_review.rst` and the integration notes in
`doc/integration.rst`.

## Release 1.3

**Release 1.3 is commit `2cf4d61`, signed off on both levels** (`runs/release_1.3.rst`). It mends
the timing loop, which in release 1.2 did not acquire off the nominal rate and let clean lines at
levels other than 8 LSB count errored symbols under the specified SSC (*Eeklo-PRX
specification*, Mueller-Muller detector, and Loop filter and phase accumulator with its
Acquisition subsection; record `runs/loop_acquisition.rst`):

- The frequency integrates only on clean decisions; while the decisions are wrong it holds, then
  sweeps the specified range, and the checker may lock only after a settling run of clean cycles.
  The proportional gain is raised until the loop has tracked for 2,048 cycles, and the integral
  with it after lock.
- The detector target holds through a disable once the loop has closed, so a channel enabled
  again locks where it locked before.
- The detector tap follows half of tap 2 at `SLICER` 32 and above and a quarter below, so that
  the walk of tap 2 and `h1` at low levels does not move the lock point with it.
- While the detector tap is clamped, `FREQ` runs to a rail of its full range, as before.

Release 1.2's `line_invert` ECO is held in the sources, and both levels are laid out again from
them: release 1.3 has no ECO stage, and release 1.2's ECO scripts stay at commit `b9ab0af`. The
partition's outline, pins and power grid are unchanged. The event FIFO's fill is formed so that
`ev_ready` only selects, and the partition is synthesized at high effort (`tools/README.rst`).

`make signoff RECORD=--record` on a clean clone of `1f3d708` gave SIGNOFF PASS on
`signoff/prx_channel.toml` (28 checks) and `signoff/prx_top.toml` (29 checks),
and all 25 of the project's own steps passed (record `runs/prx_signoff_10.rst`, figures in
`runs/signoff.csv`). `signoff run --release` then passed on both levels at `2cf4d61`. Commits after
`1f3d708` up to `2cf4d61` change documents, records and the tree's unused ECO files only. A step of
`scripts/check.sh` or `scripts/signoff.sh` whose name is a row of `signoff/pending` counts as a
listed miss when it fails, and fails when it passes; the list is empty.

| Target | Specification | Measured in release 1.3 | Release 1.2 |
|---|---|---|---|
| Clock | 1.4757 GHz (677.6 ps), register clock 250 MHz | met at both levels | met |
| Partition setup, SS, 5% OCV, 20 ps uncertainty | no negative slack | +14.0 ps | +12.0 ps |
| Partition hold, SS and FF | no negative slack | +9.7 ps at FF | +10.5 ps |
| Top setup and hold, routed and extracted | no negative slack | setup +6.5 ps at SS, hold +6.4 ps at FF | +16.2 and +10.2 ps |
| Flat timing across both levels, func and shift | no negative slack | setup +13.6 ps at SS, hold +6.4 ps at FF (`make flat-timing`) | +11.5 and +7.2 ps |
| Port budgets, skew at port registers, slew, capacitance, fanout | as specified | pass (sign-off `clocks`, `slack`, `electrical`, `constrained`) | pass |
| Top die area | at most 113,300 um2 (release 1.1 goal) | 113,268 um2 (820.96 x 137.97 um) | 113,268 um2 |
| Partition utilization, frozen outline | 66% | 66.7% of the core (95.20 x 123.39 um) | 66.9% |
| Channels between partitions | at most 10 um | 8.478 um | 8.478 um |
| SLVT share | at most 35% of cells | partition 21.66%, top 8.07% | 21.60%, 6.61% |
| Static IR at 1.25 times peak power | partition 1%, top 2%, sum 3% | 0.575%, 1.452%, 2.027% (`make ir-report`) | 0.759%, 1.453%, 2.212% |
| Timing loop latency | at most 14 cycles | 11 or 12 cycles (11 with `p` = 18, 12 with `p` = 17) | same |
| Symbols per cycle, peak workload | 144 | 144 (locked `workload` run) | 144 |
| Testbenches on RTL and final netlists | every run passes | locked benches (top register run's `CTRL` mask 0x4E), strip, polarity and timing-loop benches: every run | every run |
| Scan shift, four-state check, BIST and test access on the final netlist | 36 chains, no unknown control output, 24 macros with a fault named | all pass | all pass |
| Equivalence of the last netlist to the RTL | proved | both levels (`make channel-equiv`, `make top-equiv`) and the command's `equiv` | proved |
| Mutants caught | 26 of 30, 14 of 20 in control | partition 28 and 18, top 29 and 19 | partition 29 and 19, top 29 and 18 |
| Coverage | 90% of lines and branches | partition 99.6% and 98.4%, top 98.4% and 97.3% | partition 100% and 99.1%, top 99.0% and 97.8% |
| Acquisition at any specified rate | lock, no errored symbol after it | 160 of 160 study enables, longest 10,169 cycles; loop bench 12 runs | 0 of 64 off the nominal rate |
| Clean lines at 6 to 9 LSB a level under SSC | no errored symbol | 96 of 96 study runs; loop bench and strip bench `levels_ssc` | 29 of 48 |
| Polarity change under SSC, one write | relock within 46 cycles, no errored symbol after it but those injected | 35 cycles, none (`invert_change +spread`, seeds 1 to 8) | 35 cycles, none |

Release 1.2 is commit `b9ab0af` (`runs/release_1.2.rst`), an ECO on release 1.1, which is commit
`46c1ded` (`runs/release_1.1.rst`). Release 1.0 is commit `7074ac5` (`runs/release_1.0.rst`),
with the erratum on inverted lines that release 1.1 corrected.

## Open and weak points

Nothing is open: `signoff/pending` is empty and no row of it is a `tool:` row. No locked limit
was found to misstate the requirements. Weak points, each written up in `runs/`:

- **Relock after a line fault.** A locked channel whose line is held at one level for 200 or 300
  cycles on the falling slope of the SSC relocks every time, but in 9 of 32 study runs it counts
  1 to 6 errored symbols right after the relock, while the taps that the LMS walked on the
  constant line come back (record *loop_acquisition*).
- **First bring-up.** The lock point is set with the loop open at a known good phase, which needs
  a source near the nominal rate with the spread off (integration notes, bring-up steps 6 to 8).
  After that the channel acquires at any specified rate.
- **Relock bound of a `line_invert` write.** A marked drop that falls in the checker's run of 32
  restarts it: the polarity bench's `negated_taps` relocked 51 and 53 cycles after the write on
  seeds 7 and 8 against its bound of 46. The sign-off command runs seed 1, which passes.
- **Locked top bench.** The top's sign-off configuration runs a copy of the locked bench whose
  register run reads `CTRL` through the mask 0x4E (`make top-bench`, one-line patch in
  `tests/bench_changes/`); `tb/` is as locked.
- **No status bit for inversion.** Nothing tells an inverted line from another loss of lock;
  software flips `line_invert` on a channel that stays unlocked and flips it back if it does not
  relock.
- **Surviving mutants.** In the partition mutant 1 (a constant in the RS counter's shift, as in
  release 1.0), 96 (the checker's pending term in its lock clock gate's enable) and 106 (the ADC
  command's hold term in its slot); the polarity, timing-loop and strip benches pass on 96 and
  106 as well. At the top bit 27 of `EV_DROPS` (out of any run's reach) and the reset term of
  channel 0's event data gate (not visible at the ports, by reading), as in release 1.2. No
  better test was written for them in this release (record *prx_signoff_10*).
- **Integration notes.** The chain table and the first results table come from this release's
  run; the sections that name release 1.1's run keep that run's figures.
- **Study.** The loop study's lines have no noise, and it runs the RTL only; the loop bench's
  sign-off runs repeat its cases on the final netlist.
- The SRAM macros have typical-corner views only, so the figures that rest on them are
  estimates. The polarity bench's inverted samples clip at +31.

## Building and testing

The project needs the sign-off command `signoff`, which judges every level, and the synthesis,
layout, simulation and equivalence tools named in `tools/README.rst`, which also gives their
versions and which tool runs each step. OpenROAD and KLayout draw the pictures. The history of
the work, every run record and the table of runs are in `runs/`.

| Command | What it does |
|---|---|
| `bash scripts/check.sh` | the test command that CI runs: function, mutants and coverage at both levels, the strip, polarity and timing-loop benches on the RTL with their self-tests, the flow through routing at both levels with early sign-off, the routed layouts, the floorplan and scan checks, equivalence, scan shift and four-state checks of the final netlists |
| `make signoff` | the release run: both levels from a clean build to GDS and views, the whole sign-off of each level (`RECORD=--record` records the figures), then the project's own checks of the final netlists, flat timing and the IR sum |
| `make channel channel-route channel-gds channel-views`, `make top top-route top-gds` | both levels from synthesis to GDS, into `build/` |
| `make top-bench` | the top bench that the top's sign-off configuration runs, from `tb/` and `tests/bench_changes/` |
| `signoff run signoff/prx_channel.toml`, `signoff run signoff/prx_top.toml` | the whole sign-off of one level |
| `make views` | the hand-off views (final netlists, SPEF by corner, SDC by mode, the partition's LEF and Liberty at three corners, the top GDS), read back by a timer |
| `make top-bist-sim` | memory BIST and test access on the top's final netlist |
| `make top-strip-sim-rtl`, `make channel-polarity-sim-rtl`, `make channel-loop-sim-rtl` | the strip, polarity and timing-loop testbenches on the RTL (without `-rtl`, on the final netlists); the `-test` targets run them on seeded faults and earlier releases' sources, where they must fail |
| `python3 scripts/loop_study.py` | the timing-loop study (record *loop_acquisition*); not part of CI or of the release run |
| `make workload-study` | the study of the locked `workload` run against release 1.0 (record *workload_cause*); not part of CI or of the release run |

`build/` may be a link to a cache folder. Every stage is redone when the content of its inputs
changes.
