# Scan flops

# Swap every flop for its scan twin now, because scan_replace crashes on IHP
# once the power grid is built. The chains are stitched after placement.
scan_replace
