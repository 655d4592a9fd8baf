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

## Release 1.1

**Release 1.1 is commit `46c1ded`, signed off on both levels** (`runs/release_1.1.rst`).
`make signoff RECORD=--record` on a clean checkout of `5657f37`, whose sources, scripts,
constraints and sign-off configurations the release keeps, gave SIGNOFF PASS on `prx_channel`
and `prx_top` with the area goal met, and all 23 of the project's own steps passed (record
`runs/prx_signoff_8.rst`, figures in `runs/signoff.csv`). `signoff run --release` then passed on
both levels at `46c1ded`. Against release 1.0 the top's strip is a row of channel slices joined
by trunks, which takes the die from 125,459 to 113,268 um2, and the partition's Mueller-Muller
detector takes FFE tap 2 with the main tap's sign (see *Release 1.0 erratum*). Commits after
`46c1ded` change records and documents only. A step of `scripts/check.sh` or
`scripts/signoff.sh` whose name is a row of `signoff/pending` counts as a listed miss when it
fails, and fails when it passes; the list is empty.

| Target | Specification | Measured in release 1.1 | Release 1.0 |
|---|---|---|---|
| Clock | 1.4757 GHz (677.6 ps), register clock 250 MHz | met at both levels | met |
| Partition setup, SS, 5% OCV, 20 ps uncertainty | no negative slack | +11.3 ps | +23.8 ps |
| Partition hold, SS and FF | no negative slack | +10.2 ps at FF | +10.4 ps |
| Top setup and hold, routed and extracted | no negative slack | setup +15.9 ps at SS, hold +10.2 ps at FF | +25.0 and +18.1 ps |
| Flat timing across both levels, func and shift | no negative slack | setup +10.8 ps at SS, hold +7.3 ps at FF (`make flat-timing`) | +23.3 and +9.7 ps |
| Port budgets, skew at port registers, slew, capacitance, fanout | as specified | pass (sign-off `clocks`, `slack`, `electrical`, `constrained`) | pass |
| Top die area | at most 113,300 um2 (release 1.1 goal) | 113,268 um2 (820.96 x 137.97 um) | 125,459 um2 |
| Partition utilization, frozen outline | 66% | 66.8% of the core (95.20 x 123.39 um) | 66.7% |
| Channels between partitions | at most 10 um | 8.478 um | 8.478 um |
| SLVT share | at most 35% of cells | partition 21.61%, top 6.61% (`make channel-vt-share top-vt-share`) | 22.79%, 7.30% |
| Static IR at 1.25 times peak power | partition 1%, top 2%, sum 3% | 0.759%, 1.453%, 2.212% (`make ir-report`) | 0.575%, 1.413%, 1.988% |
| Timing loop latency | at most 14 cycles | 11 cycles | 11 cycles |
| Symbols per cycle, peak workload | 144 | 144 (locked `workload` run) | 144 |
| Testbenches on RTL and final netlists | every run passes | locked benches, strip bench and polarity bench: every run | every run |
| Scan shift, four-state check, BIST and test access on the final netlist | 36 chains, no unknown control output, 24 macros with a fault named | all pass | all pass |
| Equivalence of the last netlist to the RTL | proved | both levels (`make channel-equiv top-equiv`) and the command's `equiv` | proved |
| Mutants caught | 26 of 30, 14 of 20 in control | partition 29 and 19, top 29 and 18 (`runs/mutants.rst`) | 29 and 19, 30 and 18 |
| Coverage | 90% of lines and branches | partition 100% and 99.1%, top 99.0% and 97.8% | 100% and 99.1%, 99.0% and 97.4% |

## Release 1.0 erratum

On an inverted line (a probe whose differential pair is swapped) release 1.0's timing loop
settles about 0.34 UI from the symbol centre, and the channel counts errored symbols that an
upright line does not, so a codeword can trigger one error spacing early. The Mueller-Muller
detector's tap followed FFE tap 2 with the tap's own sign, which is right only for a positive main
tap. Release 1.1 takes tap 2 with the main tap's sign (*Eeklo-PRX specification*, Mueller-Muller
detector), so its inverted lines lose release 1.0's early triggers, while its upright lines give
release 1.0's event words (`runs/release_1.1.rst`, record *workload_cause*). Release 1.0 is commit
`7074ac5` (`runs/release_1.0.rst`) and stays buildable there: its own test command passed on a
clean clone of it on 2026-12-24.

## Open and weak points

Nothing is open: `signoff/pending` is empty and no row of it was a `tool:` row. No locked limit
was found to misstate the requirements. Weak points, each written up in `runs/`:

- A polarity change while the channel runs needs software: the taps are negated by register
  writes with the timing loop frozen (*Eeklo-PRX specification*, Polarity change while running).
  Under spread-spectrum input the frozen loop restarts 0.08 to 0.14 UI behind and can count a
  few errored symbols while it pulls in. A single-write negation and a status bit that tells an
  inverted line from another loss of lock would need register fields, which this revision does
  not add (review rows V1 and V8 in `doc/design_review.rst`).
- The partition's setup margin at SS fell from +23.8 to +11.3 ps with the new placement. The
  worst paths (into the detector's error signs and the even history macro) are not on the
  changed logic (record *prx_signoff_8*). The flat hold margin at FF is +7.3 ps.
- Surviving mutants: at the top bit 27 of `EV_DROPS` and bit 26 of channel 2's `EMPTY` counter
  (out of any run's reach) and the reset term of channel 0's event data gate (not visible at the
  ports, by reading), in the partition release 1.0's mutants 1 and 94 (`runs/mutants.rst`).
- The polarity bench's inverted samples clip at +31, one LSB short of a real inverted line's
  -32, and the sign-off command runs its seed 1 only (seeds 1 to 9 by hand).
- The SRAM macros have typical-corner views only, so the figures that rest on them are
  estimates. Release 1.0's other weak points stand (`runs/release_1.0.rst`).

## Building and testing

The project needs the sign-off command `signoff`, which judges every level, and the synthesis,
layout, simulation and equivalence tools named in `tools/README.rst`, which also gives their
versions and which tool runs each step. OpenROAD and KLayout draw the pictures. The history of
the work, every run record and the table of runs are in `runs/`.

| Command | What it does |
|---|---|
| `bash scripts/check.sh` | the test command that CI runs: function, mutants and coverage at both levels, the strip and polarity benches, the flow through routing at both levels, early sign-off on each placed level, the routed layouts, the floorplan and scan checks, and equivalence, scan shift and four-state checks of the final netlists |
| `make signoff` | the release run: both levels from a clean build to GDS, the whole sign-off of each (`RECORD=--record` records the figures), then the project's own checks of the final netlists, flat timing and the IR sum |
| `make channel channel-route channel-gds channel-views`, `make top top-route top-gds` | each level from synthesis to GDS, into `build/` |
| `signoff run signoff/prx_channel.toml`, `signoff run signoff/prx_top.toml` | the whole sign-off of one level |
| `make views` | the hand-off views of both levels (final netlists, SPEF by corner, SDC by mode, the partition's LEF and Liberty at three corners, the top GDS) into `build/views/`, read back by a timer |
| `make top-bist-sim` | memory BIST and test access on the top's final netlist |
| `make top-strip-sim-rtl`, `make channel-polarity-sim-rtl` | the strip and polarity testbenches on the RTL (without `-rtl`, on the final netlists) |
| `make workload-study` | the study of the locked `workload` run against release 1.0 (record *workload_cause*); not part of CI or of the release run |

`build/` may be a link to a cache folder. Every stage is redone when the content of its inputs
changes.
