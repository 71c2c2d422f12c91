# 900 MHz grade: settings read over flow/settings.tcl

# setup
# The logic maps to RVT unless its paths need a faster flavour; flops and the clock tree stay LVT or SLVT.
set thresholds {RVT LVT SLVT}
