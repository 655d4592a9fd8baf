include = "signoff/prx_channel.limits.toml"
design = "designs/prx_channel_eco.json"

# Release 1.2: release 1.1's routed partition with the line polarity bit, made as an ECO
# (specification, section Line polarity bit). The RTL, model and benches are the patched copy
# under build/eco/src, the layout is the ECO stage's.

[files]
synth = "build/eco/prx_channel/synth/prx_channel.v"
def = "build/eco/prx_channel/6_final.def"
gds = "build/eco/prx_channel/6_final.gds"

[[macro]]
name = "fakeram_256x64"
model = ["build/eco/src/tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["build/eco/src/tb/models/fakeram7_256x32.sv"]

[[mode]]
name = "func"
sdc = ["constraints/prx_channel_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/prx_channel_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement"

# Port budgets of the partition, derived from the top's in the specification, section Timing budgets.
# The top registers every north port in its strip, so each gets 200 ps of the 677.6 ps period.
[[timing.port]]
name = "*"
input_ns = [0.02, 0.2]
output_ns = [0.0, 0.2]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

# Samples come straight from the top's south pins: the 300 ps budget there plus the top's routing.
# The phase command goes back the same way, with the top's 300 ps output budget plus its routing.
[[timing.port]]
name = "adc*"
modes = ["func"]
input_ns = [-0.02, 0.33]
output_ns = [0.0, 0.33]
driver = "BUFx4_ASAP7_75t_L"

# The top joins the partition's M6 straps only where its M7 straps cross them, 8.64 um apart for
# each net, so the IR run is fed at those crossings alone (specification, section Partition grid).
# Written by flow/channel/power_sources.py (make channel-power-sources) from the routed DEF.
[power]
sources.VDD = [
  ["M6", 6.320, 1.437],
  ["M6", 14.960, 1.437],
  ["M6", 23.600, 1.437],
  ["M6", 32.240, 1.437],
  ["M6", 40.880, 1.437],
  ["M6", 49.520, 1.437],
  ["M6", 58.160, 1.437],
  ["M6", 66.800, 1.437],
  ["M6", 75.440, 1.437],
  ["M6", 84.080, 1.437],
  ["M6", 92.720, 1.437],
  ["M6", 6.320, 6.837],
  ["M6", 14.960, 6.837],
  ["M6", 23.600, 6.837],
  ["M6", 32.240, 6.837],
  ["M6", 40.880, 6.837],
  ["M6", 49.520, 6.837],
  ["M6", 58.160, 6.837],
  ["M6", 66.800, 6.837],
  ["M6", 75.440, 6.837],
  ["M6", 84.080, 6.837],
  ["M6", 92.720, 6.837],
  ["M6", 6.320, 12.237],
  ["M6", 14.960, 12.237],
  ["M6", 23.600, 12.237],
  ["M6", 32.240, 12.237],
  ["M6", 40.880, 12.237],
  ["M6", 49.520, 12.237],
  ["M6", 58.160, 12.237],
  ["M6", 66.800, 12.237],
  ["M6", 75.440, 12.237],
  ["M6", 84.080, 12.237],
  ["M6", 92.720, 12.237],
  ["M6", 6.320, 17.637],
  ["M6", 14.960, 17.637],
  ["M6", 23.600, 17.637],
  ["M6", 32.240, 17.637],
  ["M6", 40.880, 17.637],
  ["M6", 49.520, 17.637],
  ["M6", 58.160, 17.637],
  ["M6", 66.800, 17.637],
  ["M6", 75.440, 17.637],
  ["M6", 84.080, 17.637],
  ["M6", 92.720, 17.637],
  ["M6", 6.320, 23.037],
  ["M6", 14.960, 23.037],
  ["M6", 23.600, 23.037],
  ["M6", 32.240, 23.037],
  ["M6", 40.880, 23.037],
  ["M6", 49.520, 23.037],
  ["M6", 58.160, 23.037],
  ["M6", 66.800, 23.037],
  ["M6", 75.440, 23.037],
  ["M6", 84.080, 23.037],
  ["M6", 92.720, 23.037],
  ["M6", 6.320, 28.437],
  ["M6", 14.960, 28.437],
  ["M6", 23.600, 28.437],
  ["M6", 32.240, 28.437],
  ["M6", 40.880, 28.437],
  ["M6", 49.520, 28.437],
  ["M6", 58.160, 28.437],
  ["M6", 66.800, 28.437],
  ["M6", 75.440, 28.437],
  ["M6", 84.080, 28.437],
  ["M6", 92.720, 28.437],
  ["M6", 6.320, 33.837],
  ["M6", 14.960, 33.837],
  ["M6", 23.600, 33.837],
  ["M6", 32.240, 33.837],
  ["M6", 40.880, 33.837],
  ["M6", 49.520, 33.837],
  ["M6", 58.160, 33.837],
  ["M6", 66.800, 33.837],
  ["M6", 75.440, 33.837],
  ["M6", 84.080, 33.837],
  ["M6", 92.720, 33.837],
  ["M6", 6.320, 39.237],
  ["M6", 14.960, 39.237],
  ["M6", 23.600, 39.237],
  ["M6", 32.240, 39.237],
  ["M6", 40.880, 39.237],
  ["M6", 49.520, 39.237],
  ["M6", 58.160, 39.237],
  ["M6", 66.800, 39.237],
  ["M6", 75.440, 39.237],
  ["M6", 84.080, 39.237],
  ["M6", 92.720, 39.237],
  ["M6", 6.320, 44.637],
  ["M6", 14.960, 44.637],
  ["M6", 23.600, 44.637],
  ["M6", 32.240, 44.637],
  ["M6", 40.880, 44.637],
  ["M6", 49.520, 44.637],
  ["M6", 58.160, 44.637],
  ["M6", 66.800, 44.637],
  ["M6", 75.440, 44.637],
  ["M6", 84.080, 44.637],
  ["M6", 92.720, 44.637],
  ["M6", 6.320, 50.037],
  ["M6", 14.960, 50.037],
  ["M6", 23.600, 50.037],
  ["M6", 32.240, 50.037],
  ["M6", 40.880, 50.037],
  ["M6", 49.520, 50.037],
  ["M6", 58.160, 50.037],
  ["M6", 66.800, 50.037],
  ["M6", 75.440, 50.037],
  ["M6", 84.080, 50.037],
  ["M6", 92.720, 50.037],
  ["M6", 6.320, 55.437],
  ["M6", 14.960, 55.437],
  ["M6", 23.600, 55.437],
  ["M6", 32.240, 55.437],
  ["M6", 40.880, 55.437],
  ["M6", 49.520, 55.437],
  ["M6", 58.160, 55.437],
  ["M6", 66.800, 55.437],
  ["M6", 75.440, 55.437],
  ["M6", 84.080, 55.437],
  ["M6", 92.720, 55.437],
  ["M6", 6.320, 60.837],
  ["M6", 14.960, 60.837],
  ["M6", 23.600, 60.837],
  ["M6", 32.240, 60.837],
  ["M6", 40.880, 60.837],
  ["M6", 49.520, 60.837],
  ["M6", 58.160, 60.837],
  ["M6", 66.800, 60.837],
  ["M6", 75.440, 60.837],
  ["M6", 84.080, 60.837],
  ["M6", 92.720, 60.837],
  ["M6", 6.320, 66.237],
  ["M6", 14.960, 66.237],
  ["M6", 23.600, 66.237],
  ["M6", 32.240, 66.237],
  ["M6", 40.880, 66.237],
  ["M6", 49.520, 66.237],
  ["M6", 58.160, 66.237],
  ["M6", 66.800, 66.237],
  ["M6", 75.440, 66.237],
  ["M6", 84.080, 66.237],
  ["M6", 92.720, 66.237],
  ["M6", 6.320, 71.637],
  ["M6", 14.960, 71.637],
  ["M6", 23.600, 71.637],
  ["M6", 32.240, 71.637],
  ["M6", 40.880, 71.637],
  ["M6", 49.520, 71.637],
  ["M6", 58.160, 71.637],
  ["M6", 66.800, 71.637],
  ["M6", 75.440, 71.637],
  ["M6", 84.080, 71.637],
  ["M6", 92.720, 71.637],
  ["M6", 6.320, 77.037],
  ["M6", 14.960, 77.037],
  ["M6", 23.600, 77.037],
  ["M6", 32.240, 77.037],
  ["M6", 40.880, 77.037],
  ["M6", 49.520, 77.037],
  ["M6", 58.160, 77.037],
  ["M6", 66.800, 77.037],
  ["M6", 75.440, 77.037],
  ["M6", 84.080, 77.037],
  ["M6", 92.720, 77.037],
  ["M6", 6.320, 82.437],
  ["M6", 14.960, 82.437],
  ["M6", 23.600, 82.437],
  ["M6", 32.240, 82.437],
  ["M6", 40.880, 82.437],
  ["M6", 49.520, 82.437],
  ["M6", 58.160, 82.437],
  ["M6", 66.800, 82.437],
  ["M6", 75.440, 82.437],
  ["M6", 84.080, 82.437],
  ["M6", 92.720, 82.437],
  ["M6", 6.320, 87.837],
  ["M6", 14.960, 87.837],
  ["M6", 23.600, 87.837],
  ["M6", 32.240, 87.837],
  ["M6", 40.880, 87.837],
  ["M6", 49.520, 87.837],
  ["M6", 58.160, 87.837],
  ["M6", 66.800, 87.837],
  ["M6", 75.440, 87.837],
  ["M6", 84.080, 87.837],
  ["M6", 92.720, 87.837],
  ["M6", 6.320, 93.237],
  ["M6", 14.960, 93.237],
  ["M6", 23.600, 93.237],
  ["M6", 32.240, 93.237],
  ["M6", 40.880, 93.237],
  ["M6", 49.520, 93.237],
  ["M6", 58.160, 93.237],
  ["M6", 66.800, 93.237],
  ["M6", 75.440, 93.237],
  ["M6", 84.080, 93.237],
  ["M6", 92.720, 93.237],
  ["M6", 6.320, 98.637],
  ["M6", 14.960, 98.637],
  ["M6", 23.600, 98.637],
  ["M6", 32.240, 98.637],
  ["M6", 40.880, 98.637],
  ["M6", 49.520, 98.637],
  ["M6", 58.160, 98.637],
  ["M6", 66.800, 98.637],
  ["M6", 75.440, 98.637],
  ["M6", 84.080, 98.637],
  ["M6", 92.720, 98.637],
  ["M6", 6.320, 104.037],
  ["M6", 14.960, 104.037],
  ["M6", 23.600, 104.037],
  ["M6", 32.240, 104.037],
  ["M6", 40.880, 104.037],
  ["M6", 49.520, 104.037],
  ["M6", 58.160, 104.037],
  ["M6", 66.800, 104.037],
  ["M6", 75.440, 104.037],
  ["M6", 84.080, 104.037],
  ["M6", 92.720, 104.037],
  ["M6", 6.320, 109.437],
  ["M6", 14.960, 109.437],
  ["M6", 23.600, 109.437],
  ["M6", 32.240, 109.437],
  ["M6", 40.880, 109.437],
  ["M6", 49.520, 109.437],
  ["M6", 58.160, 109.437],
  ["M6", 66.800, 109.437],
  ["M6", 75.440, 109.437],
  ["M6", 84.080, 109.437],
  ["M6", 92.720, 109.437],
  ["M6", 6.320, 114.837],
  ["M6", 14.960, 114.837],
  ["M6", 23.600, 114.837],
  ["M6", 32.240, 114.837],
  ["M6", 40.880, 114.837],
  ["M6", 49.520, 114.837],
  ["M6", 58.160, 114.837],
  ["M6", 66.800, 114.837],
  ["M6", 75.440, 114.837],
  ["M6", 84.080, 114.837],
  ["M6", 92.720, 114.837],
  ["M6", 6.320, 120.237],
  ["M6", 14.960, 120.237],
  ["M6", 23.600, 120.237],
  ["M6", 32.240, 120.237],
  ["M6", 40.880, 120.237],
  ["M6", 49.520, 120.237],
  ["M6", 58.160, 120.237],
  ["M6", 66.800, 120.237],
  ["M6", 75.440, 120.237],
  ["M6", 84.080, 120.237],
  ["M6", 92.720, 120.237]
]
sources.VSS = [
  ["M6", 2.000, 1.053],
  ["M6", 10.640, 1.053],
  ["M6", 19.280, 1.053],
  ["M6", 27.920, 1.053],
  ["M6", 36.560, 1.053],
  ["M6", 45.200, 1.053],
  ["M6", 53.840, 1.053],
  ["M6", 62.480, 1.053],
  ["M6", 71.120, 1.053],
  ["M6", 79.760, 1.053],
  ["M6", 88.400, 1.053],
  ["M6", 2.000, 6.453],
  ["M6", 10.640, 6.453],
  ["M6", 19.280, 6.453],
  ["M6", 27.920, 6.453],
  ["M6", 36.560, 6.453],
  ["M6", 45.200, 6.453],
  ["M6", 53.840, 6.453],
  ["M6", 62.480, 6.453],
  ["M6", 71.120, 6.453],
  ["M6", 79.760, 6.453],
  ["M6", 88.400, 6.453],
  ["M6", 2.000, 11.853],
  ["M6", 10.640, 11.853],
  ["M6", 19.280, 11.853],
  ["M6", 27.920, 11.853],
  ["M6", 36.560, 11.853],
  ["M6", 45.200, 11.853],
  ["M6", 53.840, 11.853],
  ["M6", 62.480, 11.853],
  ["M6", 71.120, 11.853],
  ["M6", 79.760, 11.853],
  ["M6", 88.400, 11.853],
  ["M6", 2.000, 17.253],
  ["M6", 10.640, 17.253],
  ["M6", 19.280, 17.253],
  ["M6", 27.920, 17.253],
  ["M6", 36.560, 17.253],
  ["M6", 45.200, 17.253],
  ["M6", 53.840, 17.253],
  ["M6", 62.480, 17.253],
  ["M6", 71.120, 17.253],
  ["M6", 79.760, 17.253],
  ["M6", 88.400, 17.253],
  ["M6", 2.000, 22.653],
  ["M6", 10.640, 22.653],
  ["M6", 19.280, 22.653],
  ["M6", 27.920, 22.653],
  ["M6", 36.560, 22.653],
  ["M6", 45.200, 22.653],
  ["M6", 53.840, 22.653],
  ["M6", 62.480, 22.653],
  ["M6", 71.120, 22.653],
  ["M6", 79.760, 22.653],
  ["M6", 88.400, 22.653],
  ["M6", 2.000, 28.053],
  ["M6", 10.640, 28.053],
  ["M6", 19.280, 28.053],
  ["M6", 27.920, 28.053],
  ["M6", 36.560, 28.053],
  ["M6", 45.200, 28.053],
  ["M6", 53.840, 28.053],
  ["M6", 62.480, 28.053],
  ["M6", 71.120, 28.053],
  ["M6", 79.760, 28.053],
  ["M6", 88.400, 28.053],
  ["M6", 2.000, 33.453],
  ["M6", 10.640, 33.453],
  ["M6", 19.280, 33.453],
  ["M6", 27.920, 33.453],
  ["M6", 36.560, 33.453],
  ["M6", 45.200, 33.453],
  ["M6", 53.840, 33.453],
  ["M6", 62.480, 33.453],
  ["M6", 71.120, 33.453],
  ["M6", 79.760, 33.453],
  ["M6", 88.400, 33.453],
  ["M6", 2.000, 38.853],
  ["M6", 10.640, 38.853],
  ["M6", 19.280, 38.853],
  ["M6", 27.920, 38.853],
  ["M6", 36.560, 38.853],
  ["M6", 45.200, 38.853],
  ["M6", 53.840, 38.853],
  ["M6", 62.480, 38.853],
  ["M6", 71.120, 38.853],
  ["M6", 79.760, 38.853],
  ["M6", 88.400, 38.853],
  ["M6", 2.000, 44.253],
  ["M6", 10.640, 44.253],
  ["M6", 19.280, 44.253],
  ["M6", 27.920, 44.253],
  ["M6", 36.560, 44.253],
  ["M6", 45.200, 44.253],
  ["M6", 53.840, 44.253],
  ["M6", 62.480, 44.253],
  ["M6", 71.120, 44.253],
  ["M6", 79.760, 44.253],
  ["M6", 88.400, 44.253],
  ["M6", 2.000, 49.653],
  ["M6", 10.640, 49.653],
  ["M6", 19.280, 49.653],
  ["M6", 27.920, 49.653],
  ["M6", 36.560, 49.653],
  ["M6", 45.200, 49.653],
  ["M6", 53.840, 49.653],
  ["M6", 62.480, 49.653],
  ["M6", 71.120, 49.653],
  ["M6", 79.760, 49.653],
  ["M6", 88.400, 49.653],
  ["M6", 2.000, 55.053],
  ["M6", 10.640, 55.053],
  ["M6", 19.280, 55.053],
  ["M6", 27.920, 55.053],
  ["M6", 36.560, 55.053],
  ["M6", 45.200, 55.053],
  ["M6", 53.840, 55.053],
  ["M6", 62.480, 55.053],
  ["M6", 71.120, 55.053],
  ["M6", 79.760, 55.053],
  ["M6", 88.400, 55.053],
  ["M6", 2.000, 60.453],
  ["M6", 10.640, 60.453],
  ["M6", 19.280, 60.453],
  ["M6", 27.920, 60.453],
  ["M6", 36.560, 60.453],
  ["M6", 45.200, 60.453],
  ["M6", 53.840, 60.453],
  ["M6", 62.480, 60.453],
  ["M6", 71.120, 60.453],
  ["M6", 79.760, 60.453],
  ["M6", 88.400, 60.453],
  ["M6", 2.000, 65.853],
  ["M6", 10.640, 65.853],
  ["M6", 19.280, 65.853],
  ["M6", 27.920, 65.853],
  ["M6", 36.560, 65.853],
  ["M6", 45.200, 65.853],
  ["M6", 53.840, 65.853],
  ["M6", 62.480, 65.853],
  ["M6", 71.120, 65.853],
  ["M6", 79.760, 65.853],
  ["M6", 88.400, 65.853],
  ["M6", 2.000, 71.253],
  ["M6", 10.640, 71.253],
  ["M6", 19.280, 71.253],
  ["M6", 27.920, 71.253],
  ["M6", 36.560, 71.253],
  ["M6", 45.200, 71.253],
  ["M6", 53.840, 71.253],
  ["M6", 62.480, 71.253],
  ["M6", 71.120, 71.253],
  ["M6", 79.760, 71.253],
  ["M6", 88.400, 71.253],
  ["M6", 2.000, 76.653],
  ["M6", 10.640, 76.653],
  ["M6", 19.280, 76.653],
  ["M6", 27.920, 76.653],
  ["M6", 36.560, 76.653],
  ["M6", 45.200, 76.653],
  ["M6", 53.840, 76.653],
  ["M6", 62.480, 76.653],
  ["M6", 71.120, 76.653],
  ["M6", 79.760, 76.653],
  ["M6", 88.400, 76.653],
  ["M6", 2.000, 82.053],
  ["M6", 10.640, 82.053],
  ["M6", 19.280, 82.053],
  ["M6", 27.920, 82.053],
  ["M6", 36.560, 82.053],
  ["M6", 45.200, 82.053],
  ["M6", 53.840, 82.053],
  ["M6", 62.480, 82.053],
  ["M6", 71.120, 82.053],
  ["M6", 79.760, 82.053],
  ["M6", 88.400, 82.053],
  ["M6", 2.000, 87.453],
  ["M6", 10.640, 87.453],
  ["M6", 19.280, 87.453],
  ["M6", 27.920, 87.453],
  ["M6", 36.560, 87.453],
  ["M6", 45.200, 87.453],
  ["M6", 53.840, 87.453],
  ["M6", 62.480, 87.453],
  ["M6", 71.120, 87.453],
  ["M6", 79.760, 87.453],
  ["M6", 88.400, 87.453],
  ["M6", 2.000, 92.853],
  ["M6", 10.640, 92.853],
  ["M6", 19.280, 92.853],
  ["M6", 27.920, 92.853],
  ["M6", 36.560, 92.853],
  ["M6", 45.200, 92.853],
  ["M6", 53.840, 92.853],
  ["M6", 62.480, 92.853],
  ["M6", 71.120, 92.853],
  ["M6", 79.760, 92.853],
  ["M6", 88.400, 92.853],
  ["M6", 2.000, 98.253],
  ["M6", 10.640, 98.253],
  ["M6", 19.280, 98.253],
  ["M6", 27.920, 98.253],
  ["M6", 36.560, 98.253],
  ["M6", 45.200, 98.253],
  ["M6", 53.840, 98.253],
  ["M6", 62.480, 98.253],
  ["M6", 71.120, 98.253],
  ["M6", 79.760, 98.253],
  ["M6", 88.400, 98.253],
  ["M6", 2.000, 103.653],
  ["M6", 10.640, 103.653],
  ["M6", 19.280, 103.653],
  ["M6", 27.920, 103.653],
  ["M6", 36.560, 103.653],
  ["M6", 45.200, 103.653],
  ["M6", 53.840, 103.653],
  ["M6", 62.480, 103.653],
  ["M6", 71.120, 103.653],
  ["M6", 79.760, 103.653],
  ["M6", 88.400, 103.653],
  ["M6", 2.000, 109.053],
  ["M6", 10.640, 109.053],
  ["M6", 19.280, 109.053],
  ["M6", 27.920, 109.053],
  ["M6", 36.560, 109.053],
  ["M6", 45.200, 109.053],
  ["M6", 53.840, 109.053],
  ["M6", 62.480, 109.053],
  ["M6", 71.120, 109.053],
  ["M6", 79.760, 109.053],
  ["M6", 88.400, 109.053],
  ["M6", 2.000, 114.453],
  ["M6", 10.640, 114.453],
  ["M6", 19.280, 114.453],
  ["M6", 27.920, 114.453],
  ["M6", 36.560, 114.453],
  ["M6", 45.200, 114.453],
  ["M6", 53.840, 114.453],
  ["M6", 62.480, 114.453],
  ["M6", 71.120, 114.453],
  ["M6", 79.760, 114.453],
  ["M6", 88.400, 114.453],
  ["M6", 2.000, 119.853],
  ["M6", 10.640, 119.853],
  ["M6", 19.280, 119.853],
  ["M6", 27.920, 119.853],
  ["M6", 36.560, 119.853],
  ["M6", 45.200, 119.853],
  ["M6", 53.840, 119.853],
  ["M6", 62.480, 119.853],
  ["M6", 71.120, 119.853],
  ["M6", 79.760, 119.853],
  ["M6", 88.400, 119.853]
]

# The widest register field is PHASE_INIT's 22 bits, so no register reads the upper write data.
[[allow]]
what = "unread_input"
names = ["cfg_wdata[16]", "cfg_wdata[17]", "cfg_wdata[18]", "cfg_wdata[19]", "cfg_wdata[20]", "cfg_wdata[21]", "cfg_wdata[22]", "cfg_wdata[23]", "cfg_wdata[24]", "cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]"]
reason = "the register map's widest writable field, PHASE_INIT, holds 16 bits, so write data bits 31 to 16 are never stored"

# The ECO starts from release 1.1's detailed-routed partition before fill and keeps its ports,
# pins, outline, placement and clock tree. Fill is not compared, since it is placed again.
# The cells that the ECO removes are the 17 that its patch leaves without a load (make eco-diff,
# report eco_diff.rpt), and the one flop that it adds is a new sink of the clock tree.
[frozen]
start = "build/prx_channel/5_2_route.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["_67576_", "_67577_", "_67579_", "_67580_", "_67581_", "_67582_", "_67583_", "_67586_", "_67587_", "_68879_", "_68880_", "_68881_", "_68882_", "remap3292", "remap3293", "remap3330", "remap3331",
          "u_cfg.line_invert$_DFFE_PP_"]
reason = "release 1.2's line polarity bit is an ECO on release 1.1's routed partition; the cells removed are the release's cells that the patch leaves without a load (the old read-back decode of CTRL, the old all-zero test and the old seeding terms of the checker's state), and the flop added is the new field, a scan flop on the nearest leaf of the free clock's tree"

# Size of the ECO, from the netlist difference of the patch (make eco-diff: 57 cells added, 17
# removed, 57 new nets and 75 nets of the release reconnected) and an allowance. Repair may add a
# buffer on each of the 20 timing paths that the patch makes new or changes. The release's cells
# stay locked, so none moves and none is removed beyond the patch's. A net counts as rerouted
# when its wires differ; besides the 132 nets that the patch names, the inputs of the 17 removed
# cells lose a pin (about 40 nets), and the router may move neighbours, for which half as much
# again is allowed.
[[goal]]
figure = "cells_added"
max = 77

[[goal]]
figure = "cells_removed"
max = 17

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 260

# Outline fixed at RTL freeze (run record RTL freeze): 95.20 x 123.39 um
[[goal]]
figure = "die_width_um"
min = 95.19
max = 95.21

[[goal]]
figure = "die_height_um"
min = 123.38
max = 123.40

# Runs of an inverted line against its upright twin, of a polarity change while the channel runs
# (release 1.1's procedure, and one write of the line polarity bit beside it under SSC), of the bit
# against an upright twin on both patterns at a constant rate and under SSC, of the bit written
# without a word and with the channel disabled, of release 1.1's negated taps with the bit 0 and 1,
# and of cycles one bit away from all-zero on a locked channel
[[extra_bench]]
top = "prx_channel_polarity_tb"
files = ["build/eco/src/tb/models/fakeram_256x64.sv", "build/eco/src/tb/models/fakeram7_256x32.sv",
         "build/eco/src/tb/models/ICGx1_ASAP7_75t_L.sv", "build/eco/src/tb/prx_tb_pkg.sv",
         "build/eco/src/tests/prx_channel_polarity_tb.sv"]
plusargs = [
  "+test=ssc_inverted +pattern=31",
  "+test=ssc_inverted +pattern=13",
  "+test=polarity_change",
  "+test=polarity_change +spread",
  "+test=invert_bit +pattern=31",
  "+test=invert_bit +pattern=31 +spread",
  "+test=invert_bit +pattern=13",
  "+test=invert_bit +pattern=13 +spread",
  "+test=invert_change +spread",
  "+test=invert_idle",
  "+test=negated_taps",
  "+test=near_zero"
]
