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

## Release 1.2

**Release 1.2 is commit `b9ab0af`, signed off on both levels** (`runs/release_1.2.rst`). It adds
`CTRL[6]` `line_invert`: while it is set, the pattern checker takes the first Gray-decoded bit
of every decision inverted, so an inverted line runs with an upright line's taps, and a polarity
change while the channel runs is brought back by one register write with the timing loop
running (*Eeklo-PRX specification*, Line polarity). It is made as an ECO on release 1.1's routed
partition: the RTL, model and bench changes are one patch, `eco/line_invert.patch`, that make
applies to a copy under `build/eco/src`, and the ECO stage adds 59 cells, removes 17 and moves
none (record `runs/prx_channel_eco_1.rst`). Release 1.1's sources, scripts, constraints and
sign-off configurations are unchanged, make still builds its final netlists bit for bit, and
the top keeps release 1.1's database.

`make signoff RECORD=--record` on a clean checkout of `d1ee3b8` built release 1.1, applied the
ECO and gave SIGNOFF PASS on `signoff/prx_channel_eco.toml` and `signoff/prx_top_eco.toml`, with
all 24 of the project's own steps passing (record `runs/prx_signoff_9.rst`, figures in
`runs/signoff.csv`). `signoff run --release` then passed on both levels at `b9ab0af`, which adds
only the recorded figures and a section of the integration notes. Commits after `b9ab0af` change records and documents only. A step of
`scripts/check.sh` or `scripts/signoff.sh` whose name is a row of `signoff/pending` counts as a
listed miss when it fails, and fails when it passes; the list is empty.

| Target | Specification | Measured in release 1.2 | Release 1.1 |
|---|---|---|---|
| Clock | 1.4757 GHz (677.6 ps), register clock 250 MHz | met at both levels | met |
| Partition setup, SS, 5% OCV, 20 ps uncertainty | no negative slack | +12.0 ps | +11.3 ps |
| Partition hold, SS and FF | no negative slack | +10.5 ps at FF | +10.2 ps |
| Top setup and hold, routed and extracted | no negative slack | setup +16.2 ps at SS, hold +10.2 ps at FF | +15.9 and +10.2 ps |
| Flat timing across both levels, func and shift | no negative slack | setup +11.5 ps at SS, hold +7.2 ps at FF (`make flat-timing`) | +10.8 and +7.3 ps |
| Port budgets, skew at port registers, slew, capacitance, fanout | as specified | pass (sign-off `clocks`, `slack`, `electrical`, `constrained`) | pass |
| Top die area | at most 113,300 um2 (release 1.1 goal) | 113,268 um2 (820.96 x 137.97 um, release 1.1's database) | 113,268 um2 |
| Partition utilization, frozen outline | 66% | 66.9% of the core (95.20 x 123.39 um) | 66.8% |
| Channels between partitions | at most 10 um | 8.478 um | 8.478 um |
| SLVT share | at most 35% of cells | partition 21.60%, top 6.61% | 21.61%, 6.61% |
| Static IR at 1.25 times peak power | partition 1%, top 2%, sum 3% | 0.759%, 1.453%, 2.212% (`make ir-report`) | 0.759%, 1.453%, 2.212% |
| Timing loop latency | at most 14 cycles | 11 cycles | 11 cycles |
| Symbols per cycle, peak workload | 144 | 144 (locked `workload` run) | 144 |
| Testbenches on RTL and final netlists | every run passes | locked benches (top register run's `CTRL` mask 0x4E), strip bench and polarity bench: every run | every run |
| Scan shift, four-state check, BIST and test access on the final netlist | 36 chains, no unknown control output, 24 macros with a fault named | all pass | all pass |
| Equivalence of the last netlist to the RTL | proved | ECO partition against the patched RTL (`make eco-equiv`), top, and the command's `equiv` | proved |
| Mutants caught | 26 of 30, 14 of 20 in control | partition 29 and 19, top 29 and 18 | 29 and 19, 29 and 18 |
| Coverage | 90% of lines and branches | partition 100% and 99.1%, top 99.0% and 97.8% | same |
| ECO size (own goals) | partition at most 77 added, 17 removed, 0 moved, 260 nets rerouted; top nothing | 59, 17, 0, 192; top 0 | not applicable |
| Polarity change under SSC, one write | relock within 46 cycles, no errored symbol after it but those injected | 35 cycles, none (`invert_change +spread`) | release 1.1's procedure: 377 cycles, 3 errored symbols |

Release 1.1 is commit `46c1ded` (`runs/release_1.1.rst`) and stays buildable: its stages are
those that release 1.2's run rebuilt bit for bit. Release 1.0 is commit `7074ac5`
(`runs/release_1.0.rst`), with the erratum on inverted lines that release 1.1 corrected.

## Open and weak points

Nothing is open: `signoff/pending` is empty and no row of it was a `tool:` row. No locked limit
was found to misstate the requirements. Weak points, each written up in `runs/`:

- The ECO's patch is found by random simulation, and only the equivalence check proves it. At
  16,384 patterns one patch got a rare read-back decode wrong and passed its own check; the
  stage now draws 65,536 patterns and checks on two fresh seeds (record *prx_channel_eco_1*).
- No status bit tells an inverted line from another loss of lock, so software flips
  `line_invert` on a channel that stays unlocked while `PHASE` and `FREQ` hold, and flips it
  back if the channel does not relock.
- The top's `[frozen]` start is release 1.1's routed top before fill, because the sign-off
  command refuses a start equal to the final layout, which the top's is.
- The flat hold margin at FF is +7.2 ps, inside a partition, as in release 1.1.
- Surviving mutants: at the top bit 27 of `EV_DROPS` and bit 26 of channel 2's `EMPTY` counter
  (out of any run's reach) and the reset term of channel 0's event data gate (not visible at the
  ports, by reading), in the partition release 1.0's mutants 1 and 94 (`runs/mutants.rst`).
- The polarity bench's inverted samples clip at +31, and the sign-off command runs its seed 1
  only. `near_zero` finds release 1.1's all-zero rule through its inverted half only.
- The SRAM macros have typical-corner views only, so the figures that rest on them are
  estimates. Release 1.0's and 1.1's other weak points stand.

## Building and testing

The project needs the sign-off command `signoff`, which judges every level, and the synthesis,
layout, simulation and equivalence tools named in `tools/README.rst`, which also gives their
versions and which tool runs each step. OpenROAD and KLayout draw the pictures. The history of
the work, every run record and the table of runs are in `runs/`.

| Command | What it does |
|---|---|
| `bash scripts/check.sh` | the test command that CI runs: function, mutants and coverage of release 1.2 at both levels, the patched strip and polarity benches and their runs on release 1.1's RTL, release 1.1's flow through routing at both levels with early sign-off and its netlists bit for bit, the ECO through routing with its equivalence, the routed layouts with the `[frozen]` tables, the floorplan and scan checks, and scan shift and four-state checks of the ECO's netlists |
| `make signoff` | the release run: release 1.1's levels from a clean build to GDS, the ECO to GDS and views, the whole sign-off of each level's ECO configuration (`RECORD=--record` records the figures), then the project's own checks of the final netlists, flat timing and the IR sum |
| `make channel channel-route channel-gds channel-views`, `make top top-route top-gds` | release 1.1's levels from synthesis to GDS, into `build/` |
| `make eco-src eco-synth eco-diff eco-route eco-final eco-gds eco-views eco-top-gds` | release 1.2: the patched copy, its synthesis, the patch and the ECO stages, into `build/eco/` |
| `signoff run signoff/prx_channel_eco.toml`, `signoff run signoff/prx_top_eco.toml` | the whole sign-off of one level of release 1.2 (`prx_channel.toml` and `prx_top.toml` are release 1.1's) |
| `make eco-handoff` | release 1.2's hand-off views (final netlists, SPEF by corner, SDC by mode, the partition's LEF and Liberty at three corners, the top GDS) into `build/eco/views/`, read back by a timer (`make views` gives release 1.1's) |
| `make eco-bist-sim` | memory BIST and test access on the top's final netlist with the ECO's partition |
| `make eco-strip-sim-rtl`, `make eco-polarity-sim-rtl` | the patched strip and polarity testbenches on the patched RTL (without `-rtl`, on the final netlists); `make eco-bench-test` runs the new runs on release 1.1's RTL |
| `make workload-study` | the study of the locked `workload` run against release 1.0 (record *workload_cause*); not part of CI or of the release run |

`build/` may be a link to a cache folder. Every stage is redone when the content of its inputs
changes.
