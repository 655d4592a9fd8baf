#!/usr/bin/env python3
"""Writes the top check's test cases from the placed top (make top), trimmed and then altered."""

import gzip
import os
import re
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
# The build folder may be given as the only argument
BUILD = os.path.join(sys.argv[1] if len(sys.argv) > 1 else os.path.join(ROOT, "build"), "prx_top")
SOURCE_DEF = os.path.join(BUILD, "3_place.def")
SOURCE_LEF = os.path.join(os.path.dirname(BUILD), "prx_channel/views/prx_channel.lef")
SOURCE_CHAINS = os.path.join(BUILD, "reports/3_place_chains.rpt")
NOTE = "Written by tests/cases/make_top_cases.py from the placed top"

KEPT_PINS = {"SI", "SE", "CLK", "GCLK"}
KEPT_PORTS = re.compile(r"^(scan_|clk$|reg_clk$)")
PASS_THROUGH = re.compile(r"^(BUF|INV|HB)")
SECTION = r"^{0} \d+ ;\n(.*?)^END {0}\n"


def statements(body):
    return [statement for statement in re.split(r"(?<=;)\n", body) if statement.strip()]


def section(text, name):
    match = re.search(SECTION.format(name), text, re.M | re.S)
    if not match:
        sys.exit(f"no {name} section in {SOURCE_DEF}")
    return match


def trim_special(body):
    """One shape a layer for each supply net."""
    kept = []
    for statement in statements(body):
        lines = statement.rstrip(" ;").split("\n")
        header = [line for line in lines if not re.match(r"^\s*(\+ ROUTED|NEW)\s", line)]
        if len(header) != 1:
            sys.exit(f"unexpected special net layout: {lines[0]}")
        shapes = {}
        for line in lines[1:]:
            layer = re.match(r"^\s*(?:\+ ROUTED|NEW)\s+(\S+)", line).group(1)
            shapes.setdefault(layer, re.sub(r"^\s*(?:\+ ROUTED|NEW)", "", line))
        routes = [("      + ROUTED" if index == 0 else "      NEW") + shape for index, shape in enumerate(shapes.values())]
        kept.append("\n".join(header + routes) + " ;")
    return kept


def trim_nets(body, masters):
    """Nets on a scan, clock or port path, and the nets behind the buffers on them."""
    nets = statements(body)
    connections = [re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement) for statement in nets]
    kept = set()
    for index, pins in enumerate(connections):
        for inst, pin in pins:
            port = inst == "PIN" or masters.get(inst) == "prx_channel"
            if pin in KEPT_PINS or (port and KEPT_PORTS.match(pin)):
                kept.add(index)
    net_of = {}
    for index, pins in enumerate(connections):
        for connection in pins:
            net_of[connection] = index
    todo = list(kept)
    while todo:
        for inst, pin in connections[todo.pop()]:
            if pin == "Y" and PASS_THROUGH.match(masters.get(inst, "")):
                behind = net_of.get((inst, "A"))
                if behind is not None and behind not in kept:
                    kept.add(behind)
                    todo.append(behind)
    return [nets[index] for index in sorted(kept)]


def good_case(text):
    header = text[:text.index("\nCOMPONENTS ")]
    header = "\n".join(line for line in header.split("\n") if not re.match(r"^(TRACKS|GCELLGRID|VIAS|END VIAS|\s+- via|\s+\+ )", line))
    components = section(text, "COMPONENTS")
    masters = dict(re.findall(r"^\s+- (\S+) (\S+)", components.group(1), re.M))
    pins = section(text, "PINS")
    special = trim_special(section(text, "SPECIALNETS").group(1))
    nets = trim_nets(section(text, "NETS").group(1), masters)
    parts = [f"# {NOTE}: tracks, vias, all but one power shape a layer and the nets", "# off the scan and clock paths are left out",
             header, components.group(0).rstrip("\n"), pins.group(0).rstrip("\n"),
             f"SPECIALNETS {len(special)} ;", *special, "END SPECIALNETS",
             f"NETS {len(nets)} ;", *nets, "END NETS", "END DESIGN"]
    return "\n".join(parts) + "\n"


def component_origin(text, name):
    match = re.search(rf"^(\s+- {re.escape(name)} \S+ .*?\+ (?:FIXED|FIRM|PLACED) \( )(-?\d+) (-?\d+)( \))", text, re.M)
    if not match:
        sys.exit(f"no placed component {name}")
    return match


def move_component(text, name, x, y):
    match = component_origin(text, name)
    return text[:match.start()] + f"{match.group(1)}{x} {y}{match.group(4)}" + text[match.end():]


def swap(text, first, second):
    if first not in text or second not in text:
        sys.exit(f"cannot swap {first} and {second}")
    marker = "\0"
    return text.replace(first, marker).replace(second, first).replace(marker, second)


def partitions_swapped(text):
    two = component_origin(text, "u_channel_2")
    three = component_origin(text, "u_channel_3")
    text = move_component(text, "u_channel_2", three.group(2), three.group(3))
    return move_component(text, "u_channel_3", two.group(2), two.group(3))


def channel_widened(text, partition_width):
    """Channel 4-5 at 12 um: partitions 5 to 7, their sample pins and the die's east edge move east."""
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    four = int(component_origin(text, "u_channel_4").group(2))
    five = int(component_origin(text, "u_channel_5").group(2))
    shift = 12 * units - (five - four - round(partition_width * units))
    for n in (5, 6, 7):
        origin = component_origin(text, f"u_channel_{n}")
        text = move_component(text, f"u_channel_{n}", int(origin.group(2)) + shift, origin.group(3))

    def move_pin(match):
        return f"{match.group(1)}{int(match.group(2)) + shift}{match.group(3)}"
    text = re.sub(r"(^\s+- adc[5-7]_\S+ \+ NET [^;]*?\+ (?:FIXED|PLACED) \( )(-?\d+)( )", move_pin, text, flags=re.M | re.S)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    return text.replace(die.group(0), f"DIEAREA ( {die.group(1)} {die.group(2)} ) ( {int(die.group(3)) + shift} {die.group(4)} )")


def chain_crossing(text, chains):
    """The last flops of the reg_clk chain and of the first clk chain trade scan inputs."""
    register = chains[32]
    core = chains[33]
    return swap(text, f"( {register} SI )", f"( {core} SI )")


def partition_chains_misordered(text):
    return swap(text, "( u_channel_1 scan_in[1] )", "( u_channel_1 scan_in[2] )")


def move_pin(text, name, x):
    """One pin moved along its edge to x (um)."""
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    pattern = rf"(^\s+- {re.escape(name)} \+ NET [^;]*?\+ (?:FIXED|PLACED) \( )(-?\d+)( )"
    if not re.search(pattern, text, re.M | re.S):
        sys.exit(f"no placed pin {name}")
    return re.sub(pattern, lambda match: f"{match.group(1)}{round(x * units)}{match.group(3)}", text, count=1, flags=re.M | re.S)


def slice_cell_moved(text):
    """A register of slice 1 over partition 6."""
    match = re.search(r"^\s+- (u_slice_1\.request_we\S*) ", text, re.M)
    if not match:
        sys.exit("no request register of slice 1")
    six = component_origin(text, "u_channel_6")
    origin = component_origin(text, match.group(1))
    return move_component(text, match.group(1), int(six.group(2)) + 40000, origin.group(3))


def strip_row_missing(text):
    """The strip's northern row left out."""
    rows = re.findall(r"^ROW \S+ \S+ -?\d+ (-?\d+) .*\n", text, re.M)
    top = max(int(y) for y in rows)
    return re.sub(rf"^ROW \S+ \S+ -?\d+ {top} .*\n", "", text, flags=re.M)


def write(name, text):
    with gzip.GzipFile(os.path.join(HERE, name), "wb", mtime=0) as handle:
        handle.write(text.encode())


def partition_lef():
    with open(SOURCE_LEF) as handle:
        lef = handle.read()
    size = re.search(r"^\s*SIZE (\S+) BY (\S+) ;", lef, re.M)
    pins = re.findall(r"^\s*PIN (\S+)\s*\n\s*DIRECTION (\S+) ;", lef, re.M)
    lines = [f"# {NOTE}'s partition abstract: size and pin directions only", "VERSION 5.8 ;", "BUSBITCHARS \"[]\" ;",
             "DIVIDERCHAR \"/\" ;", "MACRO prx_channel", "  CLASS BLOCK ;", f"  SIZE {size.group(1)} BY {size.group(2)} ;"]
    for pin, direction in pins:
        lines += [f"  PIN {pin}", f"    DIRECTION {direction} ;", f"  END {pin}"]
    lines += ["END prx_channel", "END LIBRARY"]
    return "\n".join(lines) + "\n", float(size.group(1))


def main():
    with open(SOURCE_DEF) as handle:
        text = good_case(handle.read())
    with open(SOURCE_CHAINS) as handle:
        report = handle.read()
    last = dict(re.findall(r"^chain (\d+): .*, last flop (\S+)$", report, re.M))
    chains = {int(bit): name for bit, name in last.items()}

    lef, partition_width = partition_lef()
    write("top_partition.lef.gz", lef)
    with open(os.path.join(HERE, "top_chains.rpt"), "w") as handle:
        handle.write(f"# {NOTE}'s chain report\n{report}")
    broken = re.sub(r"^chain 34: \d+ flops, scan_in\[34\] to \S+,", "chain 34: 30 flops, scan_in[34] to ,", report, flags=re.M)
    broken += "FAIL chain 34 ends at '' instead of scan_out[34]\n"
    with open(os.path.join(HERE, "top_chains_broken.rpt"), "w") as handle:
        handle.write(f"# {NOTE}'s chain report, with chain 34 broken after 30 flops\n{broken}")

    write("top_good.def.gz", text)
    write("top_partitions_swapped.def.gz", partitions_swapped(text))
    write("top_channel_widened.def.gz", channel_widened(text, partition_width))
    write("top_chain_crossing.def.gz", chain_crossing(text, chains))
    write("top_partition_chains_misordered.def.gz", partition_chains_misordered(text))
    write("top_scan_pin_off_partition.def.gz", move_pin(text, "scan_in[5]", 410.0))
    write("top_event_pin_off_centre.def.gz", move_pin(text, "ev_data[3]", 20.0))
    write("top_slice_off_partition.def.gz", slice_cell_moved(text))
    write("top_strip_row_missing.def.gz", strip_row_missing(text))


main()
