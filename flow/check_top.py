#!/usr/bin/env python3
"""Holds the placed top level (DEF) and the flow's settings to the floorplan and scan targets."""

import argparse
import os
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_partition import Checker, layer_number, open_text, read_def, read_lefs, read_settings  # noqa: E402

# Targets of the specification
PARTITION_MASTER = "prx_channel"
PARTITIONS = [f"u_channel_{n}" for n in range(8)]
PARTITION_GRID = 8.64
CHANNEL_MIN = 1.36
CHANNEL_MAX = 10.0
# Sample band and the gap above it, 4 rows each
SOUTH_MARGIN = 2.16
TOP_LAYER = 7
POWER_LAYERS = ("M8", "M9")
TOP_CHAINS = {32: "reg_clk", 33: "clk", 34: "clk", 35: "clk"}
PARTITION_CHAINS = 4
TOLERANCE = 0.005
EDGE_TOLERANCE = 0.5

# Four empty rows between the partitions' north edge and the strip
NORTH_GAP = 1.08
# The event, register, clock, reset, BIST and top chain pins stand at the centre of the north
# edge, over partitions 3 and 4
CENTRE_PARTITIONS = ("u_channel_3", "u_channel_4")

SAMPLE_PORT = re.compile(r"^adc(\d+)_(valid|skip|data\[\d+\]|word_time\[\d+\]|phase\[\d+\])$")
PARTITION_SCAN_PORT = re.compile(r"^scan_(in|out)\[(\d+)\]$")
SLICE_CELL = re.compile(r"^\\?u_slice_(\d+)[./]")
CENTRE_CELL = re.compile(r"^\\?u_centre[./]")
SCAN_FLOP = re.compile(r"^SDFH")
CLOCK_GATE = re.compile(r"^ICG")
PASS_THROUGH = re.compile(r"^(BUF|INV|HB)")
TAP = re.compile(r"^TAPCELL")
CHAIN_LINE = re.compile(r"^chain (\d+): (\d+) flops, scan_in\[(\d+)\] to (\S*), last flop (\S+)$")

# Where a top cell may stand
STRIP = "in the strip"
BAND = "in the sample band"
CHANNELS = "in the channels"
OVER = "beside or over a partition"


def read_extras(path):
    """Port directions, and the layers of special and regular nets."""
    with open_text(path) as handle:
        text = handle.read()
    extras = {"directions": {}, "special": {}, "routed": defaultdict(set)}

    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    for statement in section.group(1).split(";"):
        match = re.search(r"-\s+(\S+)\s+\+\s+NET\s+\S+.*?\+\s+DIRECTION\s+(\S+)", statement, re.S)
        if match:
            extras["directions"][match.group(1)] = match.group(2)

    section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.M | re.S)
    if section:
        for statement in section.group(1).split(";"):
            match = re.search(r"-\s+(\S+)", statement)
            if not match:
                continue
            use = re.search(r"\+\s+USE\s+(\S+)", statement)
            layers = set(re.findall(r"(?:ROUTED|NEW)\s+(\S+)", statement))
            extras["special"][match.group(1)] = (use.group(1) if use else None, layers)

    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    if section:
        for statement in section.group(1).split(";"):
            match = re.search(r"-\s+(\S+)", statement)
            if match:
                extras["routed"][match.group(1)].update(re.findall(r"(?:ROUTED|NEW)\s+(\S+)", statement))
    return extras


def read_directions(paths):
    directions = defaultdict(dict)
    for path in paths:
        macro = None
        pin = None
        with open_text(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin:
                    directions[macro][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return directions


def read_chain_report(path):
    chains = {}
    failures = []
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            if line.startswith("FAIL"):
                failures.append(line)
                continue
            match = CHAIN_LINE.match(line)
            if not match:
                raise ValueError(f"unparsed line in {path}: {line}")
            bit, count, start, end, last = match.groups()
            if int(start) != int(bit) or int(bit) in chains:
                raise ValueError(f"unexpected line in {path}: {line}")
            chains[int(bit)] = (int(count), end, last)
    return chains, failures


def read_routing_settings(paths):
    """Upper routing layer of every set_routing_layers range in the flow's scripts."""
    ranges = []
    for path in paths:
        with open(path) as handle:
            for line in handle:
                if re.match(r"^\s*set_routing_layers\b", line):
                    for kind, low, high in re.findall(r"-(\w+)\s+(M\d+)-(M\d+)", line):
                        ranges.append((os.path.basename(path), kind, high))
    return ranges


class Netlist:
    def __init__(self, design, directions, port_directions):
        self.components = design["components"]
        self.nets = design["nets"]
        self.directions = directions
        self.port_directions = port_directions
        self.net_of = {}
        for net, connections in self.nets.items():
            for connection in connections:
                self.net_of[connection] = net

    def master(self, inst):
        return self.components[inst][0] if inst in self.components else None

    def drives(self, inst, pin):
        if inst == "PIN":
            return self.port_directions.get(pin) == "INPUT"
        return self.directions.get(self.master(inst), {}).get(pin) == "OUTPUT"

    def forward(self, net, stop):
        """Loads reached from a net through buffers and inverters, less the pass-through cells."""
        reached = []
        todo = [net]
        seen = set()
        while todo:
            current = todo.pop()
            if current is None or current in seen:
                continue
            seen.add(current)
            for inst, pin in self.nets.get(current, []):
                master = self.master(inst)
                if self.drives(inst, pin):
                    continue
                if inst != "PIN" and PASS_THROUGH.match(master or "") and pin == "A":
                    todo.append(self.net_of.get((inst, "Y")))
                elif stop(inst, pin, master):
                    reached.append((inst, pin))
        return reached

    def driver(self, net):
        """Driver of a net, looked up behind buffers and inverters."""
        seen = set()
        while net is not None and net not in seen:
            seen.add(net)
            drivers = [(inst, pin) for inst, pin in self.nets.get(net, []) if self.drives(inst, pin)]
            if len(drivers) != 1:
                return None
            inst, pin = drivers[0]
            if inst != "PIN" and PASS_THROUGH.match(self.master(inst) or ""):
                net = self.net_of.get((inst, "A"))
                continue
            return drivers[0]
        return None


def check_settings(checker, settings, routing):
    if not routing:
        checker.expect("routing settings", False, "no set_routing_layers in the flow's scripts")
    else:
        above = [f"{script} -{kind} to {high}" for script, kind, high in routing if layer_number(high) > TOP_LAYER]
        listed = ", ".join(f"-{kind} to {high}" for _, kind, high in routing)
        checker.expect("routing settings", not above,
                       f"{listed} (at most M{TOP_LAYER})" + (f", above it: {above[0]}" if above else ""))

    if "TOP_STRIP_UTILIZATION" not in settings:
        checker.expect("strip setting", False, "TOP_STRIP_UTILIZATION is not set")
        return None
    return 100.0 * float(settings["TOP_STRIP_UTILIZATION"])


def faults_detail(faults):
    return f"{len(faults)} {'fault' if len(faults) == 1 else 'faults'}, such as {faults[0]}"


def partition_box(design, sizes, name):
    master, x, y, orient = design["components"][name]
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x, y, x + width, y + height


def check_partitions(checker, design, sizes):
    die = design["die"]
    found = sorted(name for name, (master, *_rest) in design["components"].items() if master == PARTITION_MASTER)
    unplaced = [name for name in found if design["components"][name][1] is None]
    checker.expect("partitions", found == sorted(PARTITIONS) and not unplaced and PARTITION_MASTER in sizes,
                   f"{len(found)} {PARTITION_MASTER} instances: {' '.join(found)}"
                   + (f", unplaced: {unplaced}" if unplaced else "")
                   + ("" if PARTITION_MASTER in sizes else f", no LEF for {PARTITION_MASTER}"))
    if found != sorted(PARTITIONS) or unplaced or PARTITION_MASTER not in sizes:
        return None
    boxes = {name: partition_box(design, sizes, name) for name in PARTITIONS}

    # Row along the south edge
    bottoms = {round(box[1], 3) for box in boxes.values()}
    bottom = min(box[1] for box in boxes.values())
    west = min(box[0] for box in boxes.values())
    east = max(box[2] for box in boxes.values())
    inside = all(box[0] >= die[0] - TOLERANCE and box[2] <= die[2] + TOLERANCE and box[3] <= die[3] for box in boxes.values())
    checker.expect("partition row",
                   len(bottoms) == 1 and bottom - die[1] <= SOUTH_MARGIN + TOLERANCE
                   and abs(west - die[0]) <= TOLERANCE and inside,
                   f"bottom edges at {', '.join(f'{value:.3f}' for value in sorted(bottoms))} um "
                   f"(south margin at most {SOUTH_MARGIN} um), row from x {west:.3f} to {east:.3f} um "
                   f"on a die {die[2] - die[0]:.3f} um wide")

    order = [name for name, box in sorted(boxes.items(), key=lambda item: item[1][0])]
    checker.expect("partition order", order == PARTITIONS, "west to east: " + " ".join(order))

    orientations = {name: design["components"][name][3] for name in PARTITIONS}
    kinds = sorted(set(orientations.values()))
    checker.expect("partition orientation", len(kinds) == 1,
                   f"all {kinds[0]}" if len(kinds) == 1 else
                   "mixed: " + " ".join(f"{name} {orient}" for name, orient in orientations.items()))

    off_grid = [f"{name} at x {boxes[name][0]:.3f}" for name in PARTITIONS
                if abs(boxes[name][0] / PARTITION_GRID - round(boxes[name][0] / PARTITION_GRID)) * PARTITION_GRID > TOLERANCE]
    checker.expect("partition grid", not off_grid,
                   f"every origin on the {PARTITION_GRID} um grid in x" if not off_grid else
                   f"{len(off_grid)} origins off the {PARTITION_GRID} um grid, such as {off_grid[0]}")

    # Channels, in the row's own order
    widths = []
    for west_name, east_name in zip(order, order[1:]):
        widths.append((west_name, east_name, boxes[east_name][0] - boxes[west_name][2]))
    bad = [(a, b, width) for a, b, width in widths if not CHANNEL_MIN - TOLERANCE <= width <= CHANNEL_MAX + TOLERANCE]
    listed = ", ".join(f"{a[len('u_channel_'):]}-{b[len('u_channel_'):]} {width:.3f}" for a, b, width in widths)
    checker.expect("channel widths", not bad,
                   f"{listed} um (from {CHANNEL_MIN} to {CHANNEL_MAX} um)")
    return boxes


def row_height(design):
    ys = sorted({y for _, y, _, _ in design["rows"]})
    steps = [b - a for a, b in zip(ys, ys[1:]) if b - a > TOLERANCE]
    return min(steps) if steps else None


def check_cells(checker, design, sizes, boxes, strip_target):
    partition_top = max(box[3] for box in boxes.values())
    partition_bottom = min(box[1] for box in boxes.values())
    ordered = sorted(boxes.values())
    gaps = [(west[2], east[0]) for west, east in zip(ordered, ordered[1:])]

    regions = defaultdict(int)
    area = defaultdict(float)
    tap_area = defaultdict(float)
    misplaced = []
    unplaced = []
    unknown = set()
    for name, (master, x, y, orient) in design["components"].items():
        if master == PARTITION_MASTER:
            continue
        if master not in sizes:
            unknown.add(master)
            continue
        if x is None:
            unplaced.append(name)
            continue
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        if y >= partition_top - TOLERANCE:
            region = STRIP
        elif y + height <= partition_bottom + TOLERANCE:
            region = BAND
        elif any(x >= low - TOLERANCE and x + width <= high + TOLERANCE for low, high in gaps):
            region = CHANNELS
        else:
            region = OVER
            misplaced.append(name)
        regions[region] += 1
        area[region] += width * height
        if TAP.match(master):
            tap_area[region] += width * height

    checker.expect("views", not unknown,
                   f"masters without a LEF: {sorted(unknown)[:5]}" if unknown else "every master has a LEF")
    counts = ", ".join(f"{regions[region]} {region}" for region in
                       (STRIP, BAND, CHANNELS, OVER)
                       if regions[region] or region == STRIP)
    checker.expect("cell placement", not misplaced and not unplaced and regions[STRIP] > 0,
                   f"top cells: {counts}"
                   + (f", such as {misplaced[0]}" if misplaced else "")
                   + (f", {len(unplaced)} unplaced, such as {unplaced[0]}" if unplaced else ""))

    # Strip utilization over the strip's rows
    height = row_height(design)
    if height is None:
        checker.expect("strip utilization", False, "the DEF has too few rows to give a row height")
        return
    strip_rows = [(x, y, count, step) for x, y, count, step in design["rows"] if y >= partition_top - TOLERANCE]
    band_rows = [(x, y, count, step) for x, y, count, step in design["rows"] if y + height <= partition_bottom + TOLERANCE]
    strip_area = sum(count * step * height for _, _, count, step in strip_rows)
    band_area = sum(count * step * height for _, _, count, step in band_rows)
    if strip_area <= 0 or strip_target is None:
        checker.expect("strip utilization", False, f"strip rows {strip_area:.1f} um2, strip setting {strip_target}")
        return
    utilization = 100.0 * area[STRIP] / strip_area
    band = f", sample band {100.0 * area[BAND] / band_area:.1f}% of {band_area:.1f} um2" if band_area else ""
    checker.expect("strip utilization", utilization <= strip_target,
                   f"{utilization:.1f}% ({area[STRIP]:.1f} um2 of cells, {tap_area[STRIP]:.1f} um2 of them taps, "
                   f"over {strip_area:.1f} um2 in {len(strip_rows)} rows; strip sized for {strip_target:.0f}%){band}")


def check_pins(checker, design, boxes):
    die = design["die"]
    centre_west = boxes[CENTRE_PARTITIONS[0]][0]
    centre_east = boxes[CENTRE_PARTITIONS[1]][2]
    misplaced = []
    south = 0
    over = 0
    centre = 0
    for name, pin in sorted(design["pins"].items()):
        if pin["special"]:
            continue
        if pin["xy"] is None:
            misplaced.append(f"{name} unplaced")
            continue
        x, y = pin["xy"]
        match = SAMPLE_PORT.match(name)
        scan = PARTITION_SCAN_PORT.match(name)
        if match:
            south += 1
            box = boxes.get(f"u_channel_{match.group(1)}")
            if abs(y - die[1]) > EDGE_TOLERANCE:
                misplaced.append(f"{name} not on the south edge")
            elif box is None or not box[0] <= x <= box[2]:
                misplaced.append(f"{name} at x {x:.3f} outside partition {match.group(1)}")
        elif scan and int(scan.group(2)) < len(PARTITIONS) * PARTITION_CHAINS:
            over += 1
            channel = int(scan.group(2)) // PARTITION_CHAINS
            box = boxes.get(f"u_channel_{channel}")
            if abs(y - die[3]) > EDGE_TOLERANCE:
                misplaced.append(f"{name} not on the north edge")
            elif box is None or not box[0] <= x <= box[2]:
                misplaced.append(f"{name} at x {x:.3f} outside partition {channel}")
        else:
            centre += 1
            if abs(y - die[3]) > EDGE_TOLERANCE:
                misplaced.append(f"{name} not on the north edge")
            elif not centre_west <= x <= centre_east:
                misplaced.append(f"{name} at x {x:.3f} off the centre ({centre_west:.3f} to {centre_east:.3f})")
    checker.expect("pin sides", not misplaced and south > 0 and over > 0 and centre > 0,
                   f"{south} ADC interface pins (south edge, under their partition), {over} partition scan pins "
                   f"(north edge, over their partition), {centre} other signal pins (north edge, over partitions 3 and 4)"
                   + (f", {len(misplaced)} misplaced, such as {misplaced[0]}" if misplaced else ""))


def check_outline(checker, design, boxes, settings):
    die = design["die"]
    east = max(box[2] for box in boxes.values())
    partition_top = max(box[3] for box in boxes.values())
    height = row_height(design)
    try:
        rows = int(settings["TOP_STRIP_ROWS"])
        pitch = float(settings["TOP_BUMP_PITCH"])
        origin = float(settings["TOP_BUMP_ORIGIN"].split()[1])
        overhang_limit = float(settings["TOP_BUMP_OVERHANG"])
    except (KeyError, ValueError, IndexError) as error:
        checker.expect("outline", False, f"the strip rows and bump settings are not all set ({error!r})")
        return
    if height is None:
        checker.expect("outline", False, "the DEF has too few rows to give a row height")
        return
    strip = [row for row in design["rows"] if row[1] >= partition_top - TOLERANCE]
    wanted = partition_top + NORTH_GAP + rows * height
    last_row = origin + ((die[3] - origin) // pitch) * pitch
    overhang = die[3] - last_row
    faults = []
    if abs(east - die[2]) > TOLERANCE:
        faults.append(f"the partition row ends at x {east:.3f}, the die at {die[2]:.3f}")
    if abs(die[3] - wanted) > TOLERANCE:
        faults.append(f"the north edge is at {die[3]:.3f} um, not at the {wanted:.3f} um of {rows} strip rows")
    if len({row[1] for row in strip}) != rows:
        faults.append(f"{len({row[1] for row in strip})} strip rows in the DEF, {rows} in the settings")
    if overhang > overhang_limit + TOLERANCE:
        faults.append(f"the north edge lies {overhang:.2f} um beyond the last bump row, over {overhang_limit} um")
    checker.expect("outline", not faults,
                   f"die {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um ({(die[2] - die[0]) * (die[3] - die[1]):.0f} um2), "
                   f"strip of {rows} rows, north edge {overhang:.2f} um beyond the bump row at y {last_row:.1f} um"
                   + (f"; {faults_detail(faults)}" if faults else ""))


def check_slices(checker, design, boxes):
    pitch = boxes[PARTITIONS[1]][0] - boxes[PARTITIONS[0]][0]
    centre_west = boxes[CENTRE_PARTITIONS[0]][0]
    centre_east = boxes[CENTRE_PARTITIONS[1]][2]
    counts = defaultdict(int)
    faults = []
    for name, (master, x, y, orient) in design["components"].items():
        if x is None:
            continue
        match = SLICE_CELL.match(name)
        if match:
            channel = int(match.group(1))
            counts[f"slice {channel}"] += 1
            box = boxes.get(f"u_channel_{channel}")
            middle = (box[0] + box[2]) / 2 if box else None
            if middle is None or abs(x - middle) > pitch:
                faults.append(f"{name} of slice {channel} at x {x:.3f}, more than a pitch from its partition")
        elif CENTRE_CELL.match(name):
            counts["centre"] += 1
            if not centre_west <= x <= centre_east:
                faults.append(f"{name} of the centre at x {x:.3f}, off partitions 3 and 4")
    missing = [f"slice {n}" for n in range(len(PARTITIONS)) if not counts[f"slice {n}"]] + ([] if counts["centre"] else ["centre"])
    checker.expect("slices", not faults and not missing,
                   f"{sum(counts.values())} named cells: each slice's within a pitch of its partition, "
                   f"the centre's over partitions 3 and 4"
                   + (f", no cells of {missing[0]}" if missing else "")
                   + (f"; {faults_detail(faults)}" if faults else ""))


def check_layers(checker, design, extras):
    faults = []
    pin_layers = set()
    for name, pin in design["pins"].items():
        if pin["special"]:
            continue
        pin_layers.add(pin["layer"])
        number = layer_number(pin["layer"])
        if number is None or number > TOP_LAYER:
            faults.append(f"pin {name} on {pin['layer']}")
    routed = set()
    for net, layers in extras["routed"].items():
        routed.update(layers)
        for layer in layers:
            number = layer_number(layer)
            if number is None or number > TOP_LAYER:
                faults.append(f"net {net} on {layer}")
    power_nets = []
    for net, (use, layers) in extras["special"].items():
        if layers & set(POWER_LAYERS):
            power_nets.append(net)
            if use not in ("POWER", "GROUND"):
                faults.append(f"special net {net} ({use}) on {sorted(layers & set(POWER_LAYERS))}")
    if not power_nets:
        faults.append("no power on M8 or M9")
    checker.expect("routing layers", not faults,
                   f"signal pins on {' '.join(sorted(pin_layers))}, "
                   + (f"signal routes on {' '.join(sorted(routed))}" if routed else "no signal routes in this DEF")
                   + f", {' and '.join(POWER_LAYERS)} on {' '.join(sorted(power_nets))}"
                   + (f"; {faults_detail(faults)}" if faults else ""))


def clock_domains(netlist):
    """Clock of every scan flop, traced from the clock ports through buffers, inverters and clock gates."""
    domains = defaultdict(set)
    for clock in set(TOP_CHAINS.values()):
        todo = [netlist.net_of.get(("PIN", clock))]
        seen = set()
        while todo:
            net = todo.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            for inst, pin in netlist.nets.get(net, []):
                master = netlist.master(inst) or ""
                if PASS_THROUGH.match(master) and pin == "A":
                    todo.append(netlist.net_of.get((inst, "Y")))
                elif CLOCK_GATE.match(master) and pin == "CLK":
                    todo.append(netlist.net_of.get((inst, "GCLK")))
                elif SCAN_FLOP.match(master) and pin == "CLK":
                    domains[inst].add(clock)
    return domains


def check_top_chains(checker, design, netlist, chains, failures):
    flops = {name for name, (master, *_rest) in design["components"].items() if SCAN_FLOP.match(master)}
    faults = list(failures)
    lengths = []
    for bit in sorted(TOP_CHAINS):
        if bit not in chains:
            faults.append(f"chain {bit} is not in the report")
            continue
        count, end, last = chains[bit]
        lengths.append(count)
        if end != f"scan_out[{bit}]":
            faults.append(f"chain {bit} ends at '{end}'")
        if last not in flops:
            faults.append(f"last flop {last} of chain {bit} is no scan flop of this DEF")
    extra = sorted(set(chains) - set(TOP_CHAINS))
    if extra:
        faults.append(f"chains {extra} are not the top's")
    total = sum(lengths)
    if total != len(flops):
        faults.append(f"the chains hold {total} flops, the DEF {len(flops)}")
    clk_lengths = [chains[bit][0] for bit in sorted(TOP_CHAINS) if bit in chains and TOP_CHAINS[bit] == "clk"]
    if clk_lengths and max(clk_lengths) - min(clk_lengths) > 1:
        faults.append(f"clk chains differ by more than one flop: {clk_lengths}")
    checker.expect("top scan chains", not faults,
                   f"chains {min(TOP_CHAINS)} to {max(TOP_CHAINS)} of {', '.join(str(value) for value in lengths)} flops, "
                   f"{len(flops)} scan flops" + (f"; {faults[0]}" if faults else ", no fault in the placement stage's trace"))

    # Every shift step stays within one clock
    domains = clock_domains(netlist)
    faults = []
    clockless = [flop for flop in flops if len(domains.get(flop, ())) != 1]
    if clockless:
        faults.append(f"{len(clockless)} scan flops without exactly one clock, such as {sorted(clockless)[0]}")
    by_clock = defaultdict(int)
    for flop in flops:
        if len(domains.get(flop, ())) == 1:
            by_clock[next(iter(domains[flop]))] += 1

    def source_clock(net):
        source = netlist.driver(net)
        if source is None:
            return None, "no single driver"
        inst, pin = source
        if inst == "PIN":
            match = re.match(r"^scan_in\[(\d+)\]$", pin)
            if match and int(match.group(1)) in TOP_CHAINS:
                return TOP_CHAINS[int(match.group(1))], pin
            return None, pin
        if inst in flops and len(domains.get(inst, ())) == 1:
            return next(iter(domains[inst])), inst
        return None, inst

    for flop in sorted(flops):
        if len(domains.get(flop, ())) != 1:
            continue
        clock = next(iter(domains[flop]))
        source, name = source_clock(netlist.net_of.get((flop, "SI")))
        if source != clock:
            faults.append(f"{flop} on {clock} shifts from {name} ({source})")
    for bit, clock in TOP_CHAINS.items():
        source, name = source_clock(netlist.net_of.get(("PIN", f"scan_out[{bit}]")))
        if source != clock:
            faults.append(f"scan_out[{bit}] on {clock} comes from {name} ({source})")
    for bit, clock in TOP_CHAINS.items():
        wanted = sum(chains[other][0] for other in chains if TOP_CHAINS.get(other) == clock)
        if bit in chains and by_clock[clock] != wanted:
            faults.append(f"{by_clock[clock]} scan flops on {clock}, but its chains hold {wanted}")
            break
    checker.expect("scan clock domains", not faults,
                   ", ".join(f"{by_clock[clock]} scan flops on {clock}" for clock in sorted(set(TOP_CHAINS.values())))
                   + ", every flop shifts from its own clock" if not faults else
                   faults_detail(faults))


def check_partition_chains(checker, netlist):
    faults = []
    for bit in range(len(PARTITIONS) * PARTITION_CHAINS):
        channel, chain = divmod(bit, PARTITION_CHAINS)
        partition = f"u_channel_{channel}"
        port_in = f"scan_in[{bit}]"
        reached = netlist.forward(netlist.net_of.get(("PIN", port_in)), lambda inst, pin, master: True)
        if reached != [(partition, f"scan_in[{chain}]")]:
            faults.append(f"{port_in} reaches {reached[:3]}")
        port_out = f"scan_out[{bit}]"
        source = netlist.driver(netlist.net_of.get(("PIN", port_out)))
        if source != (partition, f"scan_out[{chain}]"):
            faults.append(f"{port_out} comes from {source}")
    count = len(PARTITIONS) * PARTITION_CHAINS
    checker.expect("partition chains", not faults,
                   f"scan_in and scan_out [{count - 1}:0] reach channel N's chains on bits 4N to 4N+3"
                   if not faults else faults_detail(faults))


def check_scan_enable(checker, design, netlist):
    wanted = set()
    for name, (master, *_rest) in design["components"].items():
        if SCAN_FLOP.match(master) or CLOCK_GATE.match(master):
            wanted.add((name, "SE"))
        elif master == PARTITION_MASTER:
            wanted.add((name, "scan_en"))
    reached = set(netlist.forward(netlist.net_of.get(("PIN", "scan_en")), lambda inst, pin, master: (inst, pin) in wanted))
    missing = sorted(wanted - reached)
    checker.expect("scan enable", bool(wanted) and not missing,
                   f"scan_en reaches {len(reached)} of {len(wanted)} scan flops, clock gates and partitions"
                   + (f", not {missing[0][0]}" if missing else ""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--script", action="append", required=True)
    parser.add_argument("--chains", required=True)
    args = parser.parse_args()

    settings = read_settings(args.settings)
    routing = read_routing_settings(args.script)
    sizes, _ = read_lefs(args.lef)
    directions = read_directions(args.lef)
    chains, failures = read_chain_report(args.chains)
    design = read_def(args.def_file)
    extras = read_extras(args.def_file)
    netlist = Netlist(design, directions, extras["directions"])

    checker = Checker()
    strip_target = check_settings(checker, settings, routing)
    boxes = check_partitions(checker, design, sizes)
    if boxes:
        check_outline(checker, design, boxes, settings)
        check_cells(checker, design, sizes, boxes, strip_target)
        check_slices(checker, design, boxes)
        check_pins(checker, design, boxes)
    check_layers(checker, design, extras)
    check_top_chains(checker, design, netlist, chains, failures)
    check_partition_chains(checker, netlist)
    check_scan_enable(checker, design, netlist)

    failed = 0
    for name, passed, detail in checker.results:
        print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
        failed += not passed
    print(f"{len(checker.results) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"FAIL check could not run: {error!r}")
        print("0 passed, 1 failed")
        sys.exit(1)
