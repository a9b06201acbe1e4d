# Setup repair on the final placement

# The buffers of the timing-driven placement held the register-port decode
# paths into the update engine and counters, which read -1.75 ns once they
# were taken out. They are repaired here with the placement estimate, ahead
# of the tree, which repairs them again with real clocks.
repair_timing -setup -setup_margin 0.1 -repair_tns 100 -verbose

# Slew and capacitance again
# One pass of the flow's repair left 76 slew misses of up to 1.97 ns on long
# nets whose far loads it had not yet seen, and a second pass clears them.
repair_design -verbose
