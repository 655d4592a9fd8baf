# Eeklo-PRX

Eeklo-PRX is the eight-channel PAM4 trigger receiver of a real-time oscilloscope ASIC, built in
ASAP7 at 1.4757 GHz (677.6 ps). Each channel takes 18 six-bit ADC samples per cycle
(26.5625 GBd), retimes them with a linear interpolator and a Mueller-Muller timing loop,
equalizes them with an LMS-adapted FFE and a loop-unrolled DFE, checks the decisions against a
PRBS13Q or PRBS31Q pattern and raises a trigger event when a codeword's errored RS symbols pass a
threshold. One channel is hardened once as the partition `prx_channel` and placed eight times
under the top `prx_top`, whose strip time-stamps and merges the events, serves the register port,
runs memory BIST over the 24 SRAMs and gives test access.

![Placed top: eight partitions along the south edge and the top's strip along the north](runs/prx_top_placed.png)

The specification is `doc/specification.rst`, the ports and registers are in
`doc/interface.rst`, the review table in `doc/design_review.rst` and the integration notes in
`doc/integration.rst`.

## Targets and results

Figures name the run record under `runs/` that made them and the commit they were made on. The
design is not signed off: the partition's whole sign-off run ends SIGNOFF OPEN and the top's
ends as `runs/prx_top_signoff_1.rst` gives, with every miss in `signoff/pending`. RTL freeze was
declared at `d174fd6` (`runs/rtl_freeze.rst`, which lists the changes since).

| Target | Specification | Measured | Run | Commit |
|---|---|---|---|---|
| Partition setup, SS, 5% OCV, routed and extracted | no negative slack | +16.0 ps (sign-off slack check) | `runs/prx_channel-08.rst` | d4aa08b |
| Partition hold, SS, TT and FF | no negative slack | +9.9 ps at FF (sign-off) | same | d4aa08b |
| Partition clock tree | slew at most 60 ps at TT; port registers within 33.9 ps of the mean | 23.4 ps; 5.7 ps at SS (sign-off clock check) | same | d4aa08b |
| Partition setup at placement | within 5% of the period (-34 ps) | +21.1 ps | `runs/prx_channel-04.rst` | 3d96103 |
| Top setup at placement | within 5% of the period (-34 ps) | +50.2 ps | `runs/prx_top_place_5.rst` | 3d96103 |
| Top setup and hold, routed and extracted (sign-off slack check) | no negative slack | setup +10.6 ps at SS, hold +7.2 ps at FF | `runs/prx_top_signoff_1.rst` | bc3c2ab |
| Flat timing across both levels, func and shift, SS and FF | no negative slack | setup +10.0 ps at SS, hold +9.9 ps at FF | `runs/flat_timing.rst` | bc3c2ab |
| SLVT share | at most 35% of cells | partition 24.3%, top 3.4% | `runs/prx_channel-08.rst`, `runs/prx_top_place_5.rst` | d4aa08b |
| Partition utilization | 66% | 66.4% routed, fill left out | `runs/prx_channel-08.rst` | d4aa08b |
| Partition aspect | 1.3 | 1.296 (95.20 x 123.39 um, outline held since the freeze) | `runs/rtl_freeze.rst` | 3ddcd6f |
| Channels between partitions | at most 10 um | 8.478 um | `runs/rtl_freeze.rst` | d174fd6 |
| Partition cells (`FFE_TAPS` = 3) | about 37,000, ceiling 74,000 | 35,655 synthesized | `runs/prx_channel-08.rst` | e4d1574 |
| Top's own cells | about 28,000, ceiling 56,000 | 10,040 synthesized | `runs/sizing.rst` | f3148b9 |
| Symbols per cycle, peak workload | at least 18 and 144 | 18 and 144 | bench `workload` runs | e4d1574 |
| Timing loop | at most 14 cycles | 12 (pointer in the oldest word), 11 (middle) | bench figures `bench_loop_latency_*` | e4d1574 |
| DFE decision carry | one cycle | RTL assertion `dfe_carry_one_cycle` holds in every bench run | bench | e4d1574 |
| Static IR drop at the workload's power | partition 0.8%, top 1.6% | partition 0.60% VDD, 0.45% VSS; top 1.07% VDD, 1.13% VSS (partitions at 60 mW each) | `runs/prx_channel-08.rst`, `runs/prx_top_signoff_1.rst` | bc3c2ab |
| IR at 1.25 times peak power | partition 1%, top 2%, sum 3% | see `runs/ir_report.rst` | `runs/ir_report.rst` | bc3c2ab |
| Partition power, peak workload | estimate 60 mW | 56.3 mW | `runs/prx_channel-08.rst` | d4aa08b |
| Scan shift through every chain, routed netlists | all chains | 4 of 4 partition chains, 36 of 36 top chains | `runs/prx_top_signoff_1.rst` | bc3c2ab |
| Four-state check after reset, routed netlists | no unknown control output | passes at both levels | `runs/prx_top_signoff_1.rst` | bc3c2ab |
| Equivalence of the last netlist to the RTL | proved | proved at both levels | `runs/prx_top_signoff_1.rst` | bc3c2ab |
| Mutants caught | 26 of 30 and 14 of 20 in control | top 27 of 30 and 18 of 20; channel not drawn (its failing runs block it) | `runs/prx_top_signoff_1.rst`, `runs/mutants.rst` | 81a925f |
| Coverage, 90% of lines and branches | both levels | top 99.1% of lines and 97.2% of branches; channel not measured (its failing runs block it) | `runs/prx_top_signoff_1.rst` | bc3c2ab |

## What is closed and what is open

Closed: the specification, interface and review documents, the reference model, the RTL of
both levels at full size, both testbenches with the peak workload, the flow of both levels
through routing, post-route repair and GDS, the partition's hand-off views, the early sign-off
of both placed levels, flat timing, equivalence, the scan shift and four-state checks, and IR
at both levels.

Open, each with its row in `signoff/pending`:

- Two channel runs fail (`ssc_down`, `ppm_up`). A linear interpolator at one sample per symbol
  cannot follow a frequency offset without errors (the second review's first case). This needs
  the customer's agreement on how the ADC sampling follows the symbols. Because every run must
  pass first, the channel's coverage and mutant checks have not run, and its gate-level runs of
  the same two tests fail.
- The top's `levels` check stays open while the partition's whole run is OPEN.
- Five of the top's mutants survive (`runs/mutants.rst` gives each and the test it wants).

No row of `signoff/pending` starts with `tool:`: no check of the sign-off command was found
wrong for this design.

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
| `make flat-timing`, `make ir-report` | flat timing across both levels, and IR at 1.25 times peak power, from the two whole sign-off runs |

`build/` may be a link to a cache folder. Every stage is redone when the content of its inputs
changes.
