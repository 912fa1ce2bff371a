#!/usr/bin/env python3
"""Copy a routed DEF without one spare cluster, as a fault input of check_spares.py."""

import argparse
import re
import sys


def statement_end(words):
    return bool(words) and words[-1].endswith(";")


def drop_components(lines, prefix):
    kept = []
    dropped = 0
    statement = []
    for line in lines:
        words = line.split()
        if not statement and words[:2] == ["END", "COMPONENTS"]:
            return kept, dropped, line
        statement.append(line)
        if not statement_end(words):
            continue
        name = " ".join(statement).split()[1]
        if name.startswith(prefix):
            dropped += 1
        else:
            kept.extend(statement)
        statement = []
    raise ValueError("no END COMPONENTS")


# Net heads
# Only a net that names the cluster is rebuilt. Its connections are written on one line, and
# the rest of the statement (USE, routing) is copied as it stands.
def rewrite_head(head_words, prefix):
    name = head_words[1]
    pins = []
    rest = []
    group = None
    for i, word in enumerate(head_words[2:], start=2):
        if group is not None:
            if word == ")":
                pins.append(group)
                group = None
            else:
                group.append(word)
        elif word == "(":
            group = []
        elif word.startswith("+") or word.startswith(";"):
            rest = head_words[i:]
            break
        else:
            raise ValueError(f"net {name}: unparsed connection text {word}")
    kept = [pin for pin in pins if not pin[0].startswith(prefix)]
    removed = len(pins) - len(kept)
    connections = " ".join(f"( {' '.join(pin)} )" for pin in kept)
    return kept, removed, f"    - {name} {connections} {' '.join(rest)}\n"


def drop_nets(lines, prefix):
    kept = []
    dropped_nets = 0
    dropped_pins = 0
    statement = []
    head = []
    head_lines = 0
    for line in lines:
        words = line.split()
        if not statement:
            if not words:
                continue
            if words[:2] == ["END", "NETS"]:
                return kept, dropped_nets, dropped_pins, line
        statement.append(line)
        if not head_lines:
            head.extend(words)
            start = 2 if len(statement) == 1 else 0
            if any(word[0] in "+;" for word in words[start:]):
                head_lines = len(statement)
        if not statement_end(words):
            continue

        if prefix in " ".join(head):
            pins, removed, new_head = rewrite_head(head, prefix)
            dropped_pins += removed
            if pins:
                kept.append(new_head)
                kept.extend(statement[head_lines:])
            else:
                dropped_nets += 1
        else:
            kept.extend(statement)
        statement = []
        head = []
        head_lines = 0
    raise ValueError("no END NETS")


def main():
    parser = argparse.ArgumentParser(description="Copy a DEF without one spare cluster.")
    parser.add_argument("--cluster", required=True, help="cluster number, as 07 or c07")
    parser.add_argument("source", metavar="DEF")
    parser.add_argument("target", metavar="OUT_DEF")
    arguments = parser.parse_args()

    match = re.fullmatch(r"c?(\d{2})", arguments.cluster)
    if not match:
        sys.exit(f"drop_spare_cluster: cluster {arguments.cluster} is not two digits")
    prefix = f"spare_c{match.group(1)}_"

    sections = {}
    output = []
    with open(arguments.source, encoding="latin-1") as handle:
        lines = iter(handle)
        for line in lines:
            words = line.split()
            if words[:1] == ["COMPONENTS"]:
                kept, dropped, end = drop_components(lines, prefix)
                sections["COMPONENTS"] = dropped
                output.append(f"COMPONENTS {int(words[1]) - dropped} ;\n")
                output.extend(kept)
                output.append(end)
            elif words[:1] == ["NETS"]:
                kept, dropped_nets, dropped_pins, end = drop_nets(lines, prefix)
                sections["NETS"] = (dropped_nets, dropped_pins)
                output.append(f"NETS {int(words[1]) - dropped_nets} ;\n")
                output.extend(kept)
                output.append(end)
            elif prefix in line:
                sys.exit(f"drop_spare_cluster: {prefix}* appears outside COMPONENTS and NETS")
            else:
                output.append(line)

    if not sections.get("COMPONENTS"):
        sys.exit(f"drop_spare_cluster: no component {prefix}* in {arguments.source}")
    with open(arguments.target, "w", encoding="latin-1") as handle:
        handle.writelines(output)
    dropped_nets, dropped_pins = sections.get("NETS", (0, 0))
    print(f"dropped {sections['COMPONENTS']} components {prefix}*, {dropped_pins} of their pins "
          f"and {dropped_nets} nets left empty, into {arguments.target}")


if __name__ == "__main__":
    main()
