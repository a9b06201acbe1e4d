# Placement buffers

# Timing-driven global placement keeps the buffers of its last virtual
# repair, which it sized for cells that moved on afterwards. On the wide
# macro input nets (64 A_DIN pins on one bit, 64 decode gates on each rule
# bit line) they came out as strings of up to fifteen small buffers that
# read 2.7 ns of slack at placement and missed by 1.1 ns once routed. They
# are all taken out here, ahead of any clock tree, and the ports buffered
# again, so that the repair below builds the fan-out trees from the final
# placement.
remove_buffers
buffer_ports
