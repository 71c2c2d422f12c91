# Power of one run's activity at the typical corner, with the files that scripts/power_ratio.py names

foreach lib $env(POWER_LIBS) {
  read_liberty $lib
}
read_verilog $env(POWER_NETLIST)
link_design $env(POWER_TOP)
read_sdc $env(POWER_SDC)
if {[info exists env(POWER_SPEF)] && $env(POWER_SPEF) ne ""} {
  read_spef $env(POWER_SPEF)
  puts "nets [llength [get_nets *]]"
  report_parasitic_annotation
}

# activity of the run's window
read_saif -scope $env(POWER_SCOPE) $env(POWER_SAIF)
report_activity_annotation

report_power -digits 6
