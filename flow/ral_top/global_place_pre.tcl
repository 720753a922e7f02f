# Scan enable held out of timing-driven placement

# The resizer inside timing-driven global placement rebuffers every net,
# and on scan_en (15,000 SE pins, still bunched together at the first
# timing-driven iteration) it stops with RSZ-2008. The net is kept out of
# placement's buffering, which also leaves it without a port buffer, and it
# gets both after global placement.
set_dont_touch [get_nets scan_en]

# Unbuffered, the net's own paths would miss by about 50 ns, and placement
# scales every net's timing weight against the worst slack. Its timing is
# off until the tree is built.
set_disable_timing [get_ports scan_en]
