# Top placement settings

# Place without padding
# Timing-driven placement buffers the long nets in its first pass, 16% to
# 22% more area, and raises its target density to fit them. With a site of
# padding on each side the target rose to 0.86, and the register file and
# the crossing filled 71% to 78% of the west end's rows while the middle of
# the strip held 40% to 50%. Without padding the target rises only to 0.71,
# and the west end's rows are 67% to 72% full (record r27).
set place_args {-density 0.62 -timing_driven -routability_driven}
