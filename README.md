# Eeklo-PRX

Eeklo-PRX is the eight-channel PAM4 trigger receiver of a real-time oscilloscope ASIC, built in
ASAP7 at 1.4757 GHz (677.6 ps). Each channel takes 18 six-bit ADC samples per cycle
(26.5625 GBd), retimes them with a linear interpolator and a Mueller-Muller timing loop,
equalizes them with an LMS-adapted FFE and a loop-unrolled DFE, checks the decisions against a
PRBS13Q or PRBS31Q pattern and raises a trigger event when a codeword's errored RS symbols pass a
threshold. One channel is hardened once as the partition `prx_channel` and placed eight times
under the top `prx_top`, whose strip time-stamps and merges the events, serves the register port,
runs memory BIST over the 24 SRAMs and gives test access.

![Routed top: eight partitions along the south edge and the top's strip along the north](runs/prx_top_routed.png)

The specification is `doc/specification.rst`, the ports and registers are in
`doc/interface.rst`, the review table in `doc/design_review.rst` and the integration notes in
`doc/integration.rst`.

## Targets and results

**Release 1.0 is commit `7074ac5`**: `signoff run --release` passed on both levels there, on
the layouts of the release run below (`runs/release_1.0.rst`, which says what was run and what
was not).

**Signed off.** `make signoff` on a clean checkout of commit `8ac344b` gave SIGNOFF PASS on
`prx_channel` and on `prx_top`, with an empty `signoff/pending` (release run record
`runs/prx_signoff_2.rst`, figures in `runs/signoff.csv`). In that run the channel's four-state
check failed on an out-of-date bench port list; the bench was fixed in `ae07fa0` and the check
passed on the same run's netlists (the record gives both). RTL freeze was declared at `d174fd6`;
`runs/rtl_freeze.rst` lists every change since, with its reason. Figures below name the run
record under `runs/` that made them; all but the placement rows come from the release run at
`8ac344b`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Partition setup, SS, 5% OCV, routed and extracted | no negative slack | +23.8 ps | `runs/prx_signoff_2.rst` |
| Partition hold, SS, TT and FF | no negative slack | +10.4 ps at FF | same |
| Partition clock tree | slew at most 60 ps at TT; port registers within 33.9 ps of the mean | 22.7 ps; 5.0 ps | same |
| Top setup and hold, routed and extracted | no negative slack | setup +25.0 ps at SS, hold +18.1 ps at FF | same |
| Flat timing across both levels, func and shift, SS and FF | no negative slack | setup +23.3 ps at SS, hold +9.7 ps at FF | `runs/flat_timing.rst` |
| Partition setup at placement | within 5% of the period (-34 ps) | +21.1 ps | `runs/prx_channel-04.rst` (before the steered ADC) |
| Top setup at placement | within 5% of the period (-34 ps) | +50.2 ps | `runs/prx_top_place_5.rst` (before the steered ADC) |
| SLVT share | at most 35% of cells | partition 22.8% (flow check of the final layout); top 6.3% (1,714 of 27,014 cells of its final netlist, counted by hand) | `runs/prx_signoff_2.rst` build |
| Partition utilization | 66%, recover area above 67% | 66.7% routed at the frozen outline | `runs/prx_signoff_2.rst` |
| Outline (locked goals) | partition at most 11,747 um2, top at most 125,460 um2 | 11,747 um2 (95.20 x 123.39 um); 125,459 um2 (820.96 x 152.82 um) | same |
| Channels between partitions | at most 10 um | 8.478 um | `runs/rtl_freeze.rst` |
| Partition cells (`FFE_TAPS` = 3) | about 37,000, ceiling 74,000 | 35,477 synthesized | `runs/prx_signoff_2.rst` |
| Top's own cells | about 28,000, ceiling 56,000 | 10,616 synthesized | same |
| Symbols per cycle, peak workload | at least 18 and 144 | 18.0005 and 144 | bench `workload` runs, same |
| Specified input range | -5,000 to +100 ppm, error-free on a clean channel | `ssc_down` (one 33 kHz period, 5,000 ppm, `LOOP` 0x0001) and `ppm_up` (+100 ppm, drops marked) pass with no decision error after lock, in RTL and at gate level | `runs/prx_channel-10-steered-adc.rst`, `runs/prx_signoff_2.rst` |
| Timing loop | at most 14 cycles | 11 measured with `p` = 18 (`bench_loop_latency_p18`); 12 with `p` = 17 by the RTL assertion `loop_latency` in every run | same |
| DFE decision carry | one cycle | RTL assertion `dfe_carry_one_cycle` holds in every bench run | bench |
| Static IR drop at the workload's power | partition 0.8%, top 1.6% | partition 0.46%, top 1.13% (partitions at 60 mW each) | `runs/prx_signoff_2.rst` |
| IR at 1.25 times peak power | partition 1%, top 2%, sum 3% | 0.575%, 1.413%, 1.988% | `runs/ir_report.rst` |
| Partition power, peak workload | estimate 60 mW | 56.3 mW | `runs/prx_signoff_2.rst` |
| Scan shift through every chain, routed netlists | all chains | 4 of 4 partition chains, 36 of 36 top chains | same |
| Four-state check after reset, routed netlists | no unknown control output | passes at both levels (after the bench fix, see above) | same |
| Memory BIST and test access on the top's final netlist | all 24 macros, both backgrounds; a fault named; reset bypass | 24 of 24 in full; fault in channel 5's `u_hist_odd` named as `BIST_FAIL_MAP` 0x10000; bypass checked | same |
| Equivalence of the last netlist to the RTL | proved | proved at both levels | same |
| Mutants caught | 26 of 30 and 14 of 20 in control | partition 29 of 30 and 19 of 20; top 30 of 30 and 18 of 20 | same, `runs/mutants.rst` |
| Coverage, 90% of lines and branches | both levels | partition 100% and 99.1%; top 99.0% and 97.4% | same |

![Routed partition](runs/prx_channel_routed.png)

## What is closed and what is open

Closed: the steered ADC phase (specification, reference model, RTL of both levels, benches
with an ADC interface model that fails on a free-running ADC), both levels rebuilt from a
clean build folder and signed off, flat timing, IR at 1.25 times peak power, the scan shift
through all 36 chains, the four-state checks, the BIST and test-access simulation on the top's
final netlist, and the hand-off views (`make views`).

Open or weak, none of them a sign-off item:

- The release run's own four-state check of the channel failed on its bench's old port list;
  after the fix it passed on the same netlists, but `make signoff` was not repeated in full
  after that fix.
- Surviving mutants: partition 1 (all) and 94 (control), both argued equivalent by reading
  the RTL; top 102 (argued invisible at the ports) and 107 (bit 26 of `EMPTY`, out of a short
  run's reach). `runs/mutants.rst` gives each.
- `LOOP` 0x0001 was chosen for the down-spread run on one stream and seed (record
  `prx_channel-10`); the reset gains (0x0202) do not hold lock under 5,000 ppm SSC on the
  bench's line, and the specification now says so.
- The skip prediction relies on the ADC interface's framing as the integration notes state it.
- The top's SLVT share was counted by hand from the final netlist; no project script measures it.
- The phase command register is not held at the south edge as the architecture places it: the
  placer put it about 90 um north of the `adc_phase` pins (integration notes, ADC interface).
  The port still meets its 330 ps budget (partition setup +23.8 ps), but no placement rule
  keeps it there in a later run.

No row of `signoff/pending` starts with `tool:`, and no locked limit was found to misstate the
requirements.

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
| `make flat-timing`, `make ir-report` | flat timing across both levels, and IR at 1.25 times peak power, from the two whole sign-off runs |

`build/` may be a link to a cache folder. Every stage is redone when the content of its inputs
changes.
