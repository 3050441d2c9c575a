#!/usr/bin/env python3
"""The tie nets' wiring from the scratch session, spliced into the placed DEF in place of their unrouted entries.

usage: splice.py PLACED_DEF ROUTED_DEF OUT_DEF
"""

import re
import sys

TIE_NET = re.compile(r"^spare_m\d+_(lo|hi)\d+$")


def net_entries(text):
    section = re.search(r"^NETS (\d+) ;\n(.*?)^END NETS\n", text, re.S | re.M)
    entries = re.findall(r"^\s*- .*?;\s*$", section.group(2), re.S | re.M)
    if len(entries) != int(section.group(1)):
        raise SystemExit(f"splice: {len(entries)} net entries for NETS {section.group(1)}")
    return section, {re.match(r"\s*- (\S+)", entry).group(1): entry for entry in entries}


def connections(entry):
    return sorted(re.findall(r"\( (\S+) (\S+) \)", entry.split("+ ROUTED")[0]))


def main():
    placed_path, routed_path, target = sys.argv[1:4]
    placed = open(placed_path).read()
    routed = open(routed_path).read()
    _, routed_nets = net_entries(routed)
    section, placed_nets = net_entries(placed)

    ties = [name for name in placed_nets if TIE_NET.match(name)]
    if sorted(ties) != sorted(routed_nets):
        raise SystemExit(f"splice: the scratch session has {len(routed_nets)} nets, the placed DEF {len(ties)} tie nets")
    spliced = []
    for name, entry in placed_nets.items():
        if name in routed_nets:
            new = routed_nets[name]
            if connections(new) != connections(entry):
                raise SystemExit(f"splice: {name} has other pins in the scratch session")
            if "+ ROUTED" not in new:
                raise SystemExit(f"splice: {name} was not routed")
            entry = new
        spliced.append(entry)
    body = "\n".join(spliced) + "\n"
    out = placed[:section.start()] + f"NETS {len(spliced)} ;\n" + body + "END NETS\n" + placed[section.end():]
    open(target, "w").write(out)
    print(f"splice: wiring of {len(ties)} tie nets spliced into {len(spliced)} nets")


if __name__ == "__main__":
    main()
