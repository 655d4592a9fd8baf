#!/usr/bin/env python3
"""Holds a channel partition layout (DEF) and the flow's settings to the floorplan and scan targets."""

import argparse
import gzip
import re
import sys
from collections import defaultdict

# Targets of the specification
UTILIZATION = 66.0
UTILIZATION_TOLERANCE = 1.0
# Fill and decap go in after routing and are no part of the design's utilization
FILL_MASTERS = ("FILLER", "DECAP")
ASPECT_RATIO = 1.3
ASPECT_TOLERANCE = 0.02
TOP_LAYER = 6
CHAINS = 4
FLUSH_TOLERANCE = 0.5
MACROS = {
    # instance pattern: (side of the partition, side its pins face)
    "u_hist_even": ("west", "east"),
    "u_hist_odd": ("east", "west"),
    "u_error_log": ("middle", "west"),
}
SAMPLE_PORTS = re.compile(r"^adc_(valid|skip|data\[\d+\]|word_time\[\d+\]|phase\[\d+\])$")
SCAN_FLOP = re.compile(r"^SDFH")
PASS_THROUGH = re.compile(r"^(BUF|INV|HB|CKINVDC)")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


def read_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^([A-Z_]+)\s*:?=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def read_lefs(paths):
    """Sizes of every macro and the x of each macro's signal pins, in microns."""
    sizes = {}
    pin_x = defaultdict(list)
    for path in paths:
        macro = None
        pin = None
        use_signal = True
        with open_text(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "SIZE" and macro:
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                    use_signal = True
                elif words[0] == "USE" and pin:
                    use_signal = words[1] == "SIGNAL"
                elif words[0] == "RECT" and pin and use_signal:
                    pin_x[macro].append((float(words[1]) + float(words[3])) / 2)
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return sizes, pin_x


def read_def(path):
    with open_text(path) as handle:
        text = handle.read()
    design = {"rows": [], "components": {}, "pins": {}, "nets": {}, "layers": set()}
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    design["die"] = die

    for match in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        site, x, y, count_x, count_y, step_x, step_y = match.groups()
        design["rows"].append((int(x) / units, int(y) / units, int(count_x), int(step_x) / units))

    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    for statement in section.group(1).split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                          statement, re.S)
        if match:
            name, master, status, x, y, orient = match.groups()
            design["components"][name] = (master, int(x) / units, int(y) / units, orient)
        elif statement.strip():
            match = re.search(r"-\s+(\S+)\s+(\S+)", statement)
            if match:
                design["components"][match.group(1)] = (match.group(2), None, None, None)

    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    for statement in section.group(1).split(";"):
        match = re.search(r"-\s+(\S+)\s+\+\s+NET\s+(\S+)", statement)
        if not match:
            continue
        name = match.group(1)
        special = "+ SPECIAL" in statement
        layer = re.search(r"\+\s+LAYER\s+(\S+)", statement)
        place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        design["pins"][name] = {
            "layer": layer.group(1) if layer else None,
            "xy": (int(place.group(1)) / units, int(place.group(2)) / units) if place else None,
            "special": special,
        }
        if layer:
            design["layers"].add(layer.group(1))

    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    if section:
        for statement in section.group(1).split(";"):
            match = re.search(r"-\s+(\S+)", statement)
            if not match:
                continue
            connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement)
            design["nets"][match.group(1)] = connections
            design["layers"].update(re.findall(r"(?:ROUTED|NEW)\s+(\S+)", statement))

    section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.M | re.S)
    if section:
        design["layers"].update(re.findall(r"(?:ROUTED|NEW)\s+(\S+)", section.group(1)))
    return design


class Checker:
    def __init__(self):
        self.results = []

    def expect(self, name, passed, detail):
        self.results.append((name, passed, detail))


def layer_number(layer):
    match = re.match(r"^M(\d+)$", layer or "")
    return int(match.group(1)) if match else None


def check_settings(checker, settings):
    def value(key):
        if key not in settings:
            checker.expect("settings", False, f"{key} is not set")
            return None
        return settings[key]

    utilization = value("CORE_UTILIZATION")
    if utilization is not None:
        checker.expect("settings", float(utilization) == UTILIZATION, f"CORE_UTILIZATION {utilization}")
    aspect = value("CORE_ASPECT_RATIO")
    if aspect is not None:
        checker.expect("settings", float(aspect) == ASPECT_RATIO, f"CORE_ASPECT_RATIO {aspect}")
    top = value("MAX_ROUTING_LAYER")
    if top is not None:
        number = layer_number(top)
        checker.expect("settings", number is not None and number <= TOP_LAYER, f"MAX_ROUTING_LAYER {top}")
    chains = value("SCAN_CHAINS")
    if chains is not None:
        checker.expect("settings", int(chains) == CHAINS, f"SCAN_CHAINS {chains}")


def core_box(design):
    rows = design["rows"]
    if not rows:
        return None
    row_height = min(y for _, y, _, _ in rows if y > min(y for _, y, _, _ in rows)) - min(y for _, y, _, _ in rows) \
        if len({y for _, y, _, _ in rows}) > 1 else 0.27
    left = min(x for x, _, _, _ in rows)
    right = max(x + count * step for x, _, count, step in rows)
    bottom = min(y for _, y, _, _ in rows)
    top = max(y for _, y, _, _ in rows) + row_height
    return left, bottom, right, top


def macro_box(design, sizes, name):
    master, x, y, orient = design["components"][name]
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x, y, x + width, y + height


def check_floorplan(checker, design, sizes, pin_x, settings, stage):
    die = design["die"]
    width = die[2] - die[0]
    height = die[3] - die[1]
    aspect = height / width
    checker.expect("aspect", abs(aspect - ASPECT_RATIO) <= ASPECT_TOLERANCE,
                   f"die {width:.2f} x {height:.2f} um, height over width {aspect:.3f}")

    core = core_box(design)
    if core is None:
        checker.expect("utilization", False, "the DEF has no rows")
        return
    core_area = (core[2] - core[0]) * (core[3] - core[1])

    cell_area = 0.0
    macro_area = 0.0
    unknown = set()
    for name, (master, x, y, orient) in design["components"].items():
        if master not in sizes:
            unknown.add(master)
            continue
        if stage == "routed" and master.startswith(FILL_MASTERS):
            continue
        area = sizes[master][0] * sizes[master][1]
        if any(name.startswith(pattern) for pattern in MACROS) and area > 100:
            macro_area += area
        else:
            cell_area += area
    checker.expect("views", not unknown, f"masters without a LEF: {sorted(unknown)[:5]}" if unknown else "every master has a LEF")

    allowance = float(settings.get("TREE_ALLOWANCE", "0")) if stage == "floorplan" else 0.0
    utilization = 100.0 * (cell_area * (1.0 + allowance) + macro_area) / core_area
    if stage == "floorplan":
        passed = abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE
        detail = f"{utilization:.1f}% of the core with the tree allowance of {allowance:.0%} (target {UTILIZATION:.0f}%)"
    elif stage == "routed":
        passed = abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE
        detail = f"{utilization:.1f}% of the core without fill and decap (target {UTILIZATION:.0f}%)"
    else:
        passed = utilization <= UTILIZATION + UTILIZATION_TOLERANCE
        detail = f"{utilization:.1f}% of the core (target {UTILIZATION:.0f}% with the allowance for the tree)"
    checker.expect("utilization", passed, detail)

    # Macros
    halo = float(settings.get("MACRO_HALO", "0"))
    boxes = {}
    for pattern, (side, facing) in MACROS.items():
        found = [name for name, (master, *_rest) in design["components"].items()
                 if name.startswith(pattern) and master in sizes and sizes[master][0] * sizes[master][1] > 100]
        if len(found) != 1:
            checker.expect("macros", False, f"{pattern}: {len(found)} macros found")
            continue
        name = found[0]
        master, x, y, orient = design["components"][name]
        if x is None:
            checker.expect("macros", False, f"{name} is not placed")
            continue
        box = macro_box(design, sizes, name)
        boxes[name] = box
        macro_width = sizes[master][0]
        pins = pin_x.get(master, [])
        mean_pin = sum(pins) / len(pins) if pins else macro_width / 2
        flipped_x = orient in ("FN", "S")
        pins_east = (mean_pin > macro_width / 2) != flipped_x
        upright = orient in ("N", "FN", "S", "FS")
        actual_facing = "east" if pins_east else "west"
        checker.expect("macro orientation", upright and actual_facing == facing,
                       f"{pattern} {orient}, pins face {actual_facing} (wanted {facing})")
        north = abs(box[3] - core[3]) <= FLUSH_TOLERANCE
        if side == "west":
            placed = abs(box[0] - core[0]) <= FLUSH_TOLERANCE
        elif side == "east":
            placed = abs(box[2] - core[2]) <= FLUSH_TOLERANCE
        else:
            placed = box[0] > core[0] + 20 and box[2] < core[2] - 20
        checker.expect("macro position", north and placed,
                       f"{pattern} at {box[0]:.2f} {box[1]:.2f} {box[2]:.2f} {box[3]:.2f} ({side}, north band)")

    # Keep-outs: no standard cell within the halo of a macro
    intruders = []
    for name, (master, x, y, orient) in design["components"].items():
        if name in boxes or x is None or master not in sizes:
            continue
        width, height = sizes[master]
        for macro, box in boxes.items():
            if x < box[2] + halo - 0.001 and x + width > box[0] - halo + 0.001 and \
                    y < box[3] + halo - 0.001 and y + height > box[1] - halo + 0.001:
                intruders.append(f"{name} near {macro}")
    checker.expect("keep-outs", not intruders and halo > 0,
                   f"{len(intruders)} cells within {halo} um of a macro" + (f", such as {intruders[0]}" if intruders else ""))

    # Pins
    signal_pins = {name: pin for name, pin in design["pins"].items() if not pin["special"]}
    misplaced = []
    samples = []
    for name, pin in signal_pins.items():
        if pin["xy"] is None:
            misplaced.append(f"{name} unplaced")
            continue
        x, y = pin["xy"]
        if SAMPLE_PORTS.match(name):
            if abs(y - die[1]) > 0.5:
                misplaced.append(f"{name} not on the south edge")
            samples.append((x, name))
        else:
            if abs(y - die[3]) > 0.5:
                misplaced.append(f"{name} not on the north edge")
        if name in ("clk",) and abs(x - (die[0] + die[2]) / 2) > 1.0:
            misplaced.append("clk not at the centre of the north edge")
        number = layer_number(pin["layer"])
        if number is None or number > TOP_LAYER:
            misplaced.append(f"{name} on {pin['layer']}")
    lanes = [int(re.search(r"\[(\d+)\]", name).group(1)) // 6 for x, name in sorted(samples) if "adc_data" in name]
    if lanes != sorted(lanes) or not lanes:
        misplaced.append("sample lanes are not in order from west to east")
    if "clk" not in signal_pins:
        misplaced.append("no clk pin")
    checker.expect("pin sides", not misplaced,
                   f"{len(signal_pins)} pins" + (f", {len(misplaced)} misplaced, such as {misplaced[0]}" if misplaced else ""))

    # Layers
    above = sorted(layer for layer in design["layers"] if (layer_number(layer) or 0) > TOP_LAYER)
    checker.expect("routing layers", not above, f"layers above M{TOP_LAYER}: {above}" if above else f"nothing above M{TOP_LAYER}")


def check_chains(checker, design, settings):
    components = design["components"]
    flops = {name for name, (master, *_rest) in components.items() if SCAN_FLOP.match(master)}
    if not flops:
        checker.expect("scan chains", False, "no scan flops")
        return

    # Pin connections by net and nets by pin
    net_of = {}
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            net_of[(inst, pin)] = net

    def downstream(net):
        """Scan inputs and ports reached from a net, through buffers and inverters."""
        reached = []
        todo = [net]
        seen = set()
        while todo:
            current = todo.pop()
            if current in seen:
                continue
            seen.add(current)
            for inst, pin in design["nets"].get(current, []):
                if inst == "PIN":
                    reached.append(("PIN", pin))
                elif inst in flops and pin == "SI":
                    reached.append((inst, pin))
                elif inst in components and PASS_THROUGH.match(components[inst][0]) and pin == "A":
                    following = net_of.get((inst, "Y"))
                    if following:
                        todo.append(following)
        return reached

    sync_patterns = settings.get("SCAN_SYNC_FIRST_STAGE", "").split()
    on_chain = defaultdict(int)
    lengths = []
    faults = []
    for chain in range(CHAINS):
        port = f"scan_in[{chain}]"
        start = net_of.get(("PIN", port)) or net_of.get(("PIN", port.replace("[", "\\[").replace("]", "\\]")))
        if start is None:
            faults.append(f"{port} is not connected")
            lengths.append(0)
            continue
        length = 0
        net = start
        while True:
            reached = downstream(net)
            flop_steps = [inst for inst, pin in reached if inst != "PIN"]
            port_steps = [pin for inst, pin in reached if inst == "PIN" and pin.replace("\\", "").startswith("scan_out")]
            if len(flop_steps) + len(port_steps) != 1:
                faults.append(f"chain {chain} forks or breaks after {length} flops")
                break
            if port_steps:
                if port_steps[0].replace("\\", "") != f"scan_out[{chain}]":
                    faults.append(f"chain {chain} ends on {port_steps[0]}")
                break
            flop = flop_steps[0]
            on_chain[flop] += 1
            length += 1
            if on_chain[flop] > 1:
                faults.append(f"chain {chain} loops at {flop}")
                break
            last = flop
            net = net_of.get((flop, "QN"))
            if net is None:
                faults.append(f"chain {chain} stops at {flop}, whose output is open")
                break
        lengths.append(length)
        if length:
            plain = last.replace("\\", "")
            for pattern in sync_patterns:
                if re.fullmatch(re.escape(pattern).replace(r"\*", ".*").replace(r"\?", "."), plain):
                    faults.append(f"chain {chain} ends on the synchronizer stage {plain}")
    missing = [flop for flop in flops if on_chain[flop] == 0]
    if missing:
        faults.append(f"{len(missing)} scan flops on no chain, such as {sorted(missing)[0]}")
    if lengths and max(lengths) - min(lengths) > max(2, max(lengths) // 100):
        faults.append(f"chain lengths differ: {lengths}")
    checker.expect("scan chains", not faults,
                   f"{CHAINS} chains of {lengths} flops, {len(flops)} scan flops" + (f"; {faults[0]}" if faults else ""))

    # Every shift enable comes from scan_en
    enabled = set()
    start = net_of.get(("PIN", "scan_en"))
    todo = [start] if start else []
    seen = set()
    while todo:
        net = todo.pop()
        if net in seen:
            continue
        seen.add(net)
        for inst, pin in design["nets"].get(net, []):
            if inst in flops and pin == "SE":
                enabled.add(inst)
            elif inst in components and PASS_THROUGH.match(components[inst][0]) and pin == "A":
                following = net_of.get((inst, "Y"))
                if following:
                    todo.append(following)
    checker.expect("scan enable", enabled == flops, f"{len(enabled)} of {len(flops)} scan flops take scan_en")


def check_vt(checker, design):
    logic = [master for master, *_rest in design["components"].values() if "_ASAP7_75t_" in master and not PHYSICAL.match(master)]
    slvt = sum(1 for master in logic if master.endswith("_SL"))
    share = 100.0 * slvt / len(logic) if logic else 0.0
    checker.expect("slvt share", bool(logic) and share <= 35.0, f"{slvt} of {len(logic)} cells are SLVT ({share:.1f}%, limit 35%)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--stage", choices=["floorplan", "scan", "placed", "routed"], required=True)
    args = parser.parse_args()

    settings = read_settings(args.settings)
    sizes, pin_x = read_lefs(args.lef)
    design = read_def(args.def_file)

    checker = Checker()
    check_settings(checker, settings)
    check_floorplan(checker, design, sizes, pin_x, settings, args.stage)
    if args.stage in ("scan", "placed"):
        check_chains(checker, design, settings)
    if args.stage in ("placed", "routed"):
        check_vt(checker, design)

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
