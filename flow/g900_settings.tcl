# 900 MHz grade: settings read over flow/settings.tcl

# setup
# The logic maps to RVT unless its paths need a faster flavour; flops and the clock tree stay LVT or SLVT.
set thresholds {RVT LVT SLVT}

# fill
# Fill takes each gap's flavour from the cells beside it, so RVT rows need the RVT fill and decap cells too.
set filler_cells {}
foreach vt {R L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} { lappend filler_cells ${cell}_ASAP7_75t_$vt }
}
