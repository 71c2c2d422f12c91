# Synthesis of ossa_simt with gatesyn: SS corner, the threshold flavours of THRESHOLDS
# Words: RTL file list, netlist, report folder. Environment: PLATFORM_DIR, SDC_FILE, NUM_THREADS, THRESHOLDS,
# LEAK_PRICE.

lassign $argv rtl_list netlist reports
set lib_dir $env(PLATFORM_DIR)/lib/NLDM
set_thread_count $env(NUM_THREADS)

# Threshold flavours to map to (THRESHOLDS, LVT and SLVT unless set). RVT comes last where it is mapped, so
# that the LVT library still sets the units; the older of two RVT files is read, as sign-off reads it.
set flavours [expr {[info exists env(THRESHOLDS)] ? $env(THRESHOLDS) : {LVT SLVT}}]
set lef_names {LVT L RVT R SLVT SL}

# libraries: cells first for ps and fF, then the typical-only macros
foreach group {AO INVBUF OA SEQ SIMPLE} {
  foreach vt [lsearch -all -inline -not $flavours RVT] {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
  }
}
if {"RVT" in $flavours} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_RVT_SS_nldm_*.lib*]] 0]
  }
} else {
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
}
read_liberty [list $lib_dir/fakeram_256x128.lib $lib_dir/fakeregfile_64x64.lib]
set lefs [list $env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef]
foreach vt [concat [lsearch -all -inline -not $flavours RVT] [lsearch -all -inline $flavours RVT]] {
  lappend lefs $env(PLATFORM_DIR)/lef/asap7sc7p5t_28_[dict get $lef_names $vt]_1x_220121a.lef
}
read_lef $lefs

# cells
# Without RVT in THRESHOLDS, RVT is read only for the port drivers of the constraints. With it, the flops stay
# in a faster flavour for their clock-to-output. Scan flops come in at layout, so every flop here must have a
# scan twin: DFFHQx4, DFFLQx4 and the set/reset flop have none. Latches, the fractional drives and extra clock
# gates stay out as in the platform.
set barred {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4* DFFASRHQN* DHL* DLL* ICG*}
if {"RVT" in $flavours} {
  set_dont_use [linsert $barred 0 DFF*_ASAP7_75t_R]
} else {
  set_dont_use [linsert $barred 0 *_ASAP7_75t_R]
}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# Registers keep their names and are not joined or dropped, so the netlist can be proved register by register.
set_register_policy keep
set_keep_registers

# LEAK_PRICE raises the price of the leakier twin of a cell above the default, where RVT is mapped.
set figures {wires 1.5 wire_lag 0.7 latency_buffers 2.6 latency_growth 0.3}
if {[info exists env(LEAK_PRICE)]} { lappend figures leak_price $env(LEAK_PRICE) }
set_layout_estimate -figures $figures
source $env(PLATFORM_DIR)/setRC.tcl

# design
set files {}
set list_file [open $rtl_list]
foreach line [split [read $list_file] \n] { if {[string trim $line] ne ""} { lappend files [string trim $line] } }
close $list_file
read_rtl -top ossa_simt {*}$files
link_design

# An always-enabled clock gate would be dropped; the RTL's gates all stay for scan and power.
set_dont_touch [get_cells -filter "ref_name =~ ICG*" *]

read_sdc -read_dir /opt/signoff $env(SDC_FILE)

# The stages guide the equivalence proof and leave the netlist as it is.
synthesize -stages $reports/stages
report_results
report_results > $reports/synth_results.txt
report_cell_usage -flat > $reports/synth_cells.txt
report_checks -path_count 10 > $reports/synth_timing.txt
write_netlist $netlist
