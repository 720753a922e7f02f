#!/usr/bin/env python3
"""The functional ECO of the alignment buffer's start flags, on a netlist.

flow/scripts/eco_align_ready.tcl makes the change on the routed top; this
script makes the same change on the top's synthesized netlist, so that the
ECO's result has a synthesized reference of the same structure (sign-off's
equivalence check pairs registers by name, and a new synthesis may name a
register array differently). It adds an inverter on bounds_stale's D net
and an AND2 of that and bounds_stale's QN, and moves each start flag's
AND3 input from the QN to the AND2's output. It stops unless it finds the
earlier AND3 structure.

  eco_align_ready_netlist.py IN.v OUT.v
"""

import re
import sys

PREFIX = r"\u_datapath.u_align_buf."
INV = "INVx2_ASAP7_75t_R"
AND2 = "AND2x2_ASAP7_75t_R"


def instance_blocks(text):
    """(start, end, cell, name, {pin: net}) for every instance."""
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
    for match in pattern.finditer(text):
        pins = dict(re.findall(r"\.(\w+)\(([^()]*)\)", match.group(3)))
        yield match.start(), match.end(), match.group(1), match.group(2), {k: v.strip() for k, v in pins.items()}


def main():
    source, target = sys.argv[1], sys.argv[2]
    text = open(source).read()
    blocks = list(instance_blocks(text))
    by_name = {b[3]: b for b in blocks}
    drivers = {}
    for block in blocks:
        for pin in ("Y", "QN", "Q", "CON", "SN"):
            if pin in block[4]:
                drivers.setdefault(block[4][pin], block)

    def flop(name):
        key = PREFIX + name + "$_SDFF_PP0_"
        if key not in by_name:
            sys.exit(f"eco_align_ready_netlist.py: flop {key} not found; nothing written")
        return by_name[key]

    stale = flop("bounds_stale")
    stale_next, stale_qn = stale[4]["D"], stale[4]["QN"]
    edits = []
    for name in ("window_ready_lane", "window_ready_free"):
        gate = drivers.get(flop(name)[4]["D"])
        if gate is None or not gate[2].startswith("AND3x") or gate[4].get("B") != stale_qn \
                or stale_next in gate[4].values():
            sys.exit(f"eco_align_ready_netlist.py: {name}'s next state is not the earlier AND3 with "
                     f"bounds_stale's QN on B; nothing written")
        edits.append(gate)

    # B pins of the two AND3s, from the end of the file backwards
    for gate in sorted(edits, key=lambda b: b[0], reverse=True):
        block = text[gate[0]:gate[1]]
        new_block, count = re.subn(r"\.B\(\s*" + re.escape(stale_qn) + r"\s*\)",
                                   ".B(eco_align_bounds_quiet_net)", block)
        if count != 1:
            sys.exit(f"eco_align_ready_netlist.py: {gate[3]}/B not found once; nothing written")
        text = text[:gate[0]] + new_block + text[gate[1]:]

    header_end = text.find(");", text.find("module "))
    if header_end < 0:
        sys.exit("eco_align_ready_netlist.py: no module header; nothing written")
    header_end += 2
    text = (text[:header_end] + "\n  wire eco_align_bounds_change_n_net;\n  wire eco_align_bounds_quiet_net;"
            + text[header_end:])
    addition = (
        f"  {INV} eco_align_bounds_change_n (\n    .A({stale_next}),\n    .Y(eco_align_bounds_change_n_net)\n  );\n"
        f"  {AND2} eco_align_bounds_quiet (\n    .A({stale_qn}),\n    .B(eco_align_bounds_change_n_net),\n"
        "    .Y(eco_align_bounds_quiet_net)\n  );\n")
    end = text.rfind("endmodule")
    if end < 0 or text.count("\nmodule ") + text.startswith("module ") != 1:
        sys.exit("eco_align_ready_netlist.py: expected one module; nothing written")
    text = text[:end] + addition + text[end:]
    with open(target, "w") as handle:
        handle.write(text)
    print(f"eco_align_ready_netlist.py: {', '.join(g[3] for g in edits)} now read eco_align_bounds_quiet_net")


if __name__ == "__main__":
    main()
