#!/usr/bin/env python3
"""Spare cells of one routed level: count, share, distance to the registers and ties.

After a metal-only ECO (--eco-edits), the spares that the ECO's edit list names must be exactly
those that are wired into live nets, and they are listed as used. Count, share and distance are
then those of the spares left, and are reported without a limit.
"""

import argparse
import csv
import re
import sys
import traceback

# Cluster contents
# kind: (master, count a cluster, input pins, output pins)
GATES = {
    "inv": ("sg13g2_inv_1", 2, ("A",), ("Y",)),
    "nand2": ("sg13g2_nand2_1", 1, ("A", "B"), ("Y",)),
    "nor2": ("sg13g2_nor2_1", 1, ("A", "B"), ("Y",)),
    "aoi21": ("sg13g2_a21oi_1", 1, ("A1", "A2", "B1"), ("Y",)),
    "oai21": ("sg13g2_o21ai_1", 1, ("A1", "A2", "B1"), ("Y",)),
    "mux2": ("sg13g2_mux2_1", 1, ("A0", "A1", "S"), ("X",)),
    "xor2": ("sg13g2_xor2_1", 1, ("A", "B"), ("X",)),
    "buf": ("sg13g2_buf_2", 1, ("A",), ("X",)),
    "dff": ("sg13g2_sdfrbpq_1", 1, ("CLK", "D", "RESET_B", "SCD", "SCE"), ("Q",)),
}
TIES = {
    "tielo": ("sg13g2_tielo", 3, "L_LO"),
    "tiehi": ("sg13g2_tiehi", 1, "L_HI"),
}
KIND_ORDER = list(GATES) + list(TIES)
TIE_FANOUT = 8

SPARE_NAME = re.compile(r"spare_c(\d{2})_([a-z0-9]+)_(\d+)$")
REGISTER_MASTER = re.compile(r"sg13g2_.*df")
EXCLUDED_MASTER = re.compile(r"sg13g2_fill_|sg13g2_decap_|RM_|cae_lane$")


class Design:
    def __init__(self):
        self.name = None
        self.units = None
        self.components = {}
        self.component_header = None
        self.nets = {}
        self.net_header = None
        self.problems = []


def statements(lines, end_marker):
    """Yield the token lists of one section's statements, up to its END line."""
    tokens = []
    for line in lines:
        words = line.split()
        if not tokens and words[:2] == ["END", end_marker]:
            return
        tokens.extend(words)
        if tokens and tokens[-1].endswith(";"):
            yield tokens
            tokens = []
    raise ValueError(f"no END {end_marker}")


def number(text):
    try:
        return int(text)
    except ValueError:
        return float(text)


def read_components(lines, design):
    for tokens in statements(lines, "COMPONENTS"):
        text = " ".join(tokens)
        if tokens[-1] != ";":
            tokens[-1] = tokens[-1][:-1]
            tokens.append(";")
        if len(tokens) < 4 or tokens[0] != "-":
            design.problems.append(f"unparsed component statement: {text[:160]}")
            continue
        name, master = tokens[1], tokens[2]
        location = None
        for i, word in enumerate(tokens):
            if word in ("PLACED", "FIXED", "COVER") and tokens[i - 1] == "+":
                try:
                    if tokens[i + 1] != "(" or tokens[i + 4] != ")":
                        raise ValueError
                    location = (number(tokens[i + 2]), number(tokens[i + 3]))
                except (IndexError, ValueError):
                    location = None
                break
        if location is None:
            design.problems.append(f"component {name} has no readable placement: {text[:160]}")
            continue
        if name in design.components:
            design.problems.append(f"component {name} is listed twice")
        design.components[name] = (master, location[0], location[1])


# Net connections
# Only the head of a net (its connections and USE) is split into tokens. The routing that
# follows is skipped line by line up to the closing semicolon, which keeps a 100 MB DEF fast.
def read_nets(lines, design):
    name = None
    pins = []
    use = None
    in_head = False
    group = None

    for line in lines:
        words = line.split()
        if name is None:
            if not words:
                continue
            if words[:2] == ["END", "NETS"]:
                return
            if words[0] != "-" or len(words) < 2:
                raise ValueError(f"unparsed net statement: {line.strip()[:160]}")
            name, pins, use, in_head, group = words[1], [], None, True, None
            words = words[2:]

        ended = bool(words) and words[-1].endswith(";")
        if in_head:
            for word in words:
                if group is not None:
                    if word == ")":
                        if len(group) < 2:
                            raise ValueError(f"net {name}: unparsed connection ( {' '.join(group)} )")
                        pins.append((group[0], group[1]))
                        group = None
                    else:
                        group.append(word)
                elif word == "(":
                    group = []
                elif word == "MUSTJOIN":
                    continue
                elif word.startswith("+") or word.startswith(";"):
                    in_head = False
                    break
                else:
                    raise ValueError(f"net {name}: unparsed connection text {word}")
        if not in_head and "USE" in words:
            where = words.index("USE")
            if where > 0 and words[where - 1] == "+" and where + 1 < len(words):
                use = words[where + 1].rstrip(";")

        if ended:
            if group is not None:
                raise ValueError(f"net {name}: connection not closed")
            if name in design.nets:
                design.problems.append(f"net {name} is listed twice")
            design.nets[name] = (pins, use)
            name = None
    raise ValueError("no END NETS")


def read_def(path):
    design = Design()
    try:
        handle = open(path, encoding="latin-1")
    except OSError as error:
        design.problems.append(f"cannot open {path}: {error.strerror}")
        return design

    with handle:
        lines = iter(handle)
        for line in lines:
            words = line.split()
            if not words:
                continue
            try:
                if words[0] == "DESIGN" and len(words) > 1:
                    design.name = words[1]
                elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    design.units = number(words[3])
                elif words[0] == "COMPONENTS":
                    design.component_header = int(words[1])
                    read_components(lines, design)
                elif words[0] == "NETS":
                    design.net_header = int(words[1])
                    read_nets(lines, design)
            except (IndexError, ValueError) as error:
                design.problems.append(f"{words[0]}: {error}")
                return design

    if design.units is None or design.units <= 0:
        design.problems.append("no UNITS DISTANCE MICRONS")
    if design.component_header is None:
        design.problems.append("no COMPONENTS section")
    elif design.component_header != len(design.components):
        design.problems.append(f"COMPONENTS says {design.component_header}, "
                               f"{len(design.components)} read")
    if design.net_header is None:
        design.problems.append("no NETS section")
    elif design.net_header != len(design.nets):
        design.problems.append(f"NETS says {design.net_header}, {len(design.nets)} read")
    return design


class Spare:
    def __init__(self, name, cluster, kind, master, x, y):
        self.name = name
        self.cluster = cluster
        self.kind = kind
        self.master = master
        self.x = x
        self.y = y


def find_spares(design, fails):
    spares = {}
    for name, (master, x, y) in design.components.items():
        if not name.startswith("spare_"):
            continue
        match = SPARE_NAME.match(name)
        if not match or match.group(2) not in KIND_ORDER:
            fails.append(f"count {name} ({master}) does not follow spare_c<NN>_<kind>_<k>")
            continue
        kind = match.group(2)
        expected = GATES[kind][0] if kind in GATES else TIES[kind][0]
        if master != expected:
            fails.append(f"count {name} is {master}, not {expected}")
            continue
        units = design.units
        spares[name] = Spare(name, "c" + match.group(1), kind, master, x / units, y / units)
    return spares


def check_count(spares, expected_clusters, fails):
    clusters = {}
    for spare in spares.values():
        clusters.setdefault(spare.cluster, []).append(spare)
    by_kind = {kind: 0 for kind in KIND_ORDER}
    for spare in spares.values():
        by_kind[spare.kind] += 1

    complete = {}
    for cluster in sorted(clusters):
        cells = clusters[cluster]
        held = {kind: sum(1 for cell in cells if cell.kind == kind) for kind in GATES}
        short = [f"{kind} {held[kind]} of {GATES[kind][1]}" for kind in GATES
                 if held[kind] < GATES[kind][1]]
        if short:
            fails.append(f"count cluster {cluster} is short of {', '.join(short)}")
            continue
        centre_x = sum(cell.x for cell in cells) / len(cells)
        centre_y = sum(cell.y for cell in cells) / len(cells)
        complete[cluster] = (centre_x, centre_y)

    gates = sum(by_kind[kind] for kind in GATES)
    ties = sum(by_kind[kind] for kind in TIES)
    sizes = sorted(len(cells) for cells in clusters.values())
    names = sorted(clusters)
    span = "none"
    if names:
        size = f"{sizes[0]}" if sizes[0] == sizes[-1] else f"{sizes[0]} to {sizes[-1]}"
        span = f"{names[0]} to {names[-1]}, {size} cells each"
    print(f"SPARES count: {len(clusters)} clusters ({span}), {len(complete)} complete, "
          f"{expected_clusters} expected; {gates} gates and registers "
          f"({' '.join(f'{kind} {by_kind[kind]}' for kind in GATES)}) and {ties} ties "
          f"({' '.join(f'{kind} {by_kind[kind]}' for kind in TIES)})")
    if not spares:
        fails.append("count no spare cells (spare_*) in the level")
    if len(complete) < expected_clusters:
        fails.append(f"count {len(complete)} complete clusters, {expected_clusters} expected")
    return clusters, complete


def check_share(design, spares, min_share, fails):
    placed = sum(1 for master, _, _ in design.components.values()
                 if not EXCLUDED_MASTER.match(master))
    gates = sum(1 for spare in spares.values() if spare.kind in GATES)
    ties = len(spares) - gates
    share = 100.0 * gates / placed if placed else 0.0
    share_with_ties = 100.0 * (gates + ties) / placed if placed else 0.0
    print(f"SPARES share: {gates} spare gates and registers of {placed} placed standard cells, "
          f"{share:.2f}% ({share_with_ties:.2f}% with the {ties} ties), minimum {min_share:.1f}%")
    if not placed:
        fails.append("share no placed standard cells in the level")
    elif share < min_share:
        fails.append(f"share {share:.2f}% of spare gates and registers, minimum {min_share:.1f}%")


def check_distance(design, complete, max_distance, fails):
    registers = sorted((name, x / design.units, y / design.units)
                       for name, (master, x, y) in design.components.items()
                       if REGISTER_MASTER.match(master) and not name.startswith("spare_"))
    if not registers:
        print("SPARES distance: no registers (sg13g2_*df*) in the level")
        fails.append("distance no registers to measure")
        return
    if not complete:
        print(f"SPARES distance: {len(registers)} registers, no complete cluster")
        fails.append("distance no complete cluster to measure to")
        return

    misses = []
    worst = None
    centres = sorted(complete.items())
    for name, x, y in registers:
        distance, cluster = min((abs(x - cx) + abs(y - cy), cluster)
                                for cluster, (cx, cy) in centres)
        if worst is None or distance > worst[1]:
            worst = (name, distance, cluster)
        if distance > max_distance:
            misses.append((distance, name, cluster))

    name, distance, cluster = worst
    print(f"SPARES distance: {len(registers)} registers, {len(misses)} farther than "
          f"{max_distance:g} um from a complete cluster; worst {name} at {distance:.1f} um "
          f"from {cluster} at ({complete[cluster][0]:.1f}, {complete[cluster][1]:.1f})")
    for distance, name, cluster in sorted(misses, reverse=True):
        fails.append(f"distance {name} {distance:.1f} um from the nearest complete cluster "
                     f"{cluster}, limit {max_distance:g} um")


def is_clock_net(design, spares, pins, use, clock_ports):
    if use == "CLOCK":
        return True
    for component, pin in pins:
        if component == "PIN" and pin in clock_ports:
            return True
        master = design.components.get(component, ("",))[0]
        if pin == "CLK" and component not in spares and REGISTER_MASTER.match(master):
            return True
    return False


def tie_driven(design, net):
    return [component for component, _ in design.nets[net][0]
            if design.components.get(component, ("",))[0] in (TIES["tielo"][0], TIES["tiehi"][0])]


def find_used(design, spares):
    """Spare gates and registers that an ECO wired into live nets: an input off the tie cells
    (a register's clock aside) or an output that drives anything."""
    used = set()
    for net, (pins, _) in design.nets.items():
        for component, pin in pins:
            spare = spares.get(component)
            if spare is None or spare.kind in TIES:
                continue
            _, _, inputs, outputs = GATES[spare.kind]
            if pin in outputs and len(pins) > 1:
                used.add(component)
            elif pin in inputs and pin != "CLK" and len(tie_driven(design, net)) != 1:
                used.add(component)
    return used


def check_used(used, expected, fails):
    print(f"SPARES used: {len(used)} spare gates and registers wired into live nets, "
          f"{len(expected)} named by the ECO's edits")
    for name in sorted(used - expected):
        fails.append(f"used {name} is wired into live nets, but no edit names it")
    for name in sorted(expected - used):
        fails.append(f"used {name} is named by an edit, but not wired into live nets")


def check_ties(design, spares, clock_ports, fails, used=frozenset()):
    net_of = {}
    for net, (pins, _) in design.nets.items():
        for component, pin in pins:
            if component in spares:
                if (component, pin) in net_of:
                    fails.append(f"ties {component} {pin} is on two nets, "
                                 f"{net_of[(component, pin)]} and {net}")
                net_of.setdefault((component, pin), net)

    tied = 0
    clocked = 0
    for name in sorted(spares):
        spare = spares[name]
        if spare.kind in TIES or name in used:
            continue
        _, _, inputs, outputs = GATES[spare.kind]
        for pin in inputs:
            net = net_of.get((name, pin))
            if net is None:
                fails.append(f"ties {name} {pin} is on no net")
                continue
            pins, use = design.nets[net]
            drivers = [component for component, _ in pins
                       if design.components.get(component, ("",))[0] in
                       (TIES["tielo"][0], TIES["tiehi"][0])]
            if pin == "CLK":
                if drivers:
                    fails.append(f"ties {name} CLK is on tie net {net} of {drivers[0]}")
                elif not is_clock_net(design, spares, pins, use, clock_ports):
                    fails.append(f"ties {name} CLK is on {net}, not a clock net "
                                 f"(no USE CLOCK, clock port or other register clock)")
                else:
                    clocked += 1
                continue
            wanted = "tiehi" if spare.kind == "dff" and pin == "RESET_B" else "tielo"
            if len(drivers) != 1:
                fails.append(f"ties {name} {pin} is on {net}, driven by {len(drivers)} tie cells")
                continue
            driver = spares.get(drivers[0])
            if driver is None or driver.cluster != spare.cluster or driver.kind != wanted:
                fails.append(f"ties {name} {pin} is on {net} of {drivers[0]}, "
                             f"not a {wanted} of cluster {spare.cluster}")
                continue
            tied += 1
        for pin in outputs:
            net = net_of.get((name, pin))
            if net is not None and len(design.nets[net][0]) > 1:
                others = [f"{c} {p}" for c, p in design.nets[net][0] if (c, p) != (name, pin)]
                fails.append(f"ties {name} {pin} drives {net} ({', '.join(others[:3])})")

    widest = 0
    ties = [spare for spare in spares.values() if spare.kind in TIES]
    for tie in sorted(ties, key=lambda spare: spare.name):
        net = net_of.get((tie.name, TIES[tie.kind][2]))
        if net is None:
            continue
        sinks = [(c, p) for c, p in design.nets[net][0] if c != tie.name]
        widest = max(widest, len(sinks))
        if len(sinks) > TIE_FANOUT:
            fails.append(f"ties {tie.name} drives {len(sinks)} pins on {net}, limit {TIE_FANOUT}")
        for component, pin in sinks:
            if component not in spares or spares[component].kind in TIES:
                fails.append(f"ties {tie.name} net {net} reaches {component} {pin}, "
                             f"which is not a spare gate or register")

    gates = sum(1 for spare in spares.values() if spare.kind in GATES and spare.name not in used)
    print(f"SPARES ties: {tied} tied inputs and {clocked} clock pins of {gates} spare gates and "
          f"registers, {len(ties)} tie cells driving at most {widest} pins (limit {TIE_FANOUT})")
    if not gates:
        fails.append("ties no spare gates or registers to check")


def write_list(path, spares, level, source, used=None):
    order = {kind: i for i, kind in enumerate(KIND_ORDER)}
    rows = sorted(spares.values(),
                  key=lambda spare: (spare.cluster, order[spare.kind], spare.name))
    with open(path, "w", newline="") as handle:
        handle.write(f"# Generated by scripts/check_spares.py from {source}\n")
        writer = csv.writer(handle)
        header = ["instance", "cell", "level", "x_um", "y_um", "cluster"]
        writer.writerow(header + (["used"] if used is not None else []))
        for spare in rows:
            row = [spare.name, spare.master, level, f"{spare.x:.3f}", f"{spare.y:.3f}", spare.cluster]
            if used is not None:
                row.append("yes" if spare.name in used else "no")
            writer.writerow(row)


def run(arguments):
    fails = []
    design = read_def(arguments.def_file)
    print(f"SPARES read: {arguments.def_file}, design {design.name}, "
          f"{len(design.components)} components, {len(design.nets)} nets, "
          f"{design.units} units per um")
    if design.problems:
        for problem in design.problems:
            print(f"SPARES FAIL read {problem}")
        return False

    spares = find_spares(design, fails)
    used = None
    if arguments.eco_edits:
        with open(arguments.eco_edits) as handle:
            expected = set(re.findall(r"\b(spare_c\d{2}_[a-z0-9]+_\d+)\b", handle.read()))
        expected = {name for name in expected
                    if SPARE_NAME.match(name).group(2) in GATES}
        if not expected:
            fails.append(f"used no spare gate or register named in {arguments.eco_edits}")
        used = find_used(design, spares)
        check_used(used, expected, fails)
        for name in sorted(used):
            spare = spares[name]
            print(f"SPARES used {name} {spare.master} cluster {spare.cluster} "
                  f"at ({spare.x:.2f}, {spare.y:.2f})")
        left = {name: spare for name, spare in spares.items() if name not in used}
        # What is left is reported against the limits of the level's first release, which
        # this check does not judge after an ECO.
        unjudged = []
        _, complete = check_count(left, arguments.clusters, unjudged)
        check_share(design, left, arguments.min_share, unjudged)
        check_distance(design, complete, arguments.max_distance, unjudged)
        for note in unjudged:
            print(f"SPARES note (not judged after an ECO) {note}")
    else:
        _, complete = check_count(spares, arguments.clusters, fails)
        check_share(design, spares, arguments.min_share, fails)
        check_distance(design, complete, arguments.max_distance, fails)
    check_ties(design, spares, arguments.clock_ports.split(), fails, used or frozenset())
    if arguments.list:
        write_list(arguments.list, spares, arguments.level, arguments.def_file, used)
    for fail in fails:
        print(f"SPARES FAIL {fail}")
    return not fails


class Parser(argparse.ArgumentParser):
    def error(self, message):
        self.print_usage(sys.stderr)
        print(f"SPARES FAIL arguments: {message}")
        sys.exit(1)


def main():
    parser = Parser(description="Check the spare cells of one routed level.")
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("--level", required=True, choices=("lane", "top"))
    parser.add_argument("--clusters", required=True, type=int)
    parser.add_argument("--min-share", type=float, default=2.0)
    parser.add_argument("--max-distance", type=float, default=300.0)
    parser.add_argument("--clock-ports", default="clk ring_clk")
    parser.add_argument("--list", metavar="CSV")
    parser.add_argument("--eco-edits", metavar="EDITS",
                        help="edit list of a metal-only ECO: the spares it names are the used ones")
    arguments = parser.parse_args()

    # A crash is reported as a failed check, with its trace on stderr.
    try:
        passed = run(arguments)
    except Exception as error:
        traceback.print_exc()
        print(f"SPARES FAIL read {type(error).__name__}: {error}")
        passed = False
    sys.stdout.flush()
    print(f"SPARES {'PASS' if passed else 'FAIL'} {arguments.level}")
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
