# Full scan by odb edits: swapped after the floorplan, stitched by location after global placement

# The kit's scan flops (SDFH, SDFL) have only QN, like the flops that synthesis may use, so chains invert.
proc scan_twin {master} {
  if {[regsub {^DFF([HL])QN(x[123])_} $master {SDF\1\2_} twin]} { return $twin }
  return ""
}

proc scan_swap {} {
  set block [ord::get_db_block]
  set scan_enable [[$block findBTerm scan_en] getNet]
  set swapped 0
  foreach inst [$block getInsts] {
    set twin [scan_twin [[$inst getMaster] getName]]
    if {$twin eq ""} continue
    set master [[ord::get_db] findMaster $twin]
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
      set net [[$inst findITerm $pin] getNet]
      if {$net ne "NULL"} { dict set nets $pin $net }
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $master $name]
    dict for {pin net} $nets { [$inst findITerm $pin] connect $net }
    [$inst findITerm SE] connect $scan_enable
    incr swapped
  }
  set flops [llength [scan_flops]]
  if {$swapped != $flops} { error "scan: $swapped flops swapped, but the design has $flops scan flops" }
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[$inst isCore] && [regexp {^(DFF|DH|DL)} $master]} { error "scan: [$inst getName] ($master) has no scan twin" }
  }
  puts "scan: $swapped flops swapped to scan flops"
}

proc scan_flops {} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} { lappend flops $inst }
  }
  return $flops
}

# The port behind a pin, through buffers, inverters and clock gates, or {cell INSTANCE} for the first other cell.
proc scan_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set ports [$net getBTerms]
    if {[llength $ports]} { return [[lindex $ports 0] getName] }
    set driver ""
    foreach pin [$net getITerms] { if {[$pin isOutputSignal]} { set driver $pin } }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return [list cell $inst]
    }
  }
  return ""
}

# A synchronizer's first stage takes its data straight from a register of the other clock or from an
# asynchronous input port.
proc scan_first_stage {flop clock} {
  set source [scan_source [$flop findITerm D]]
  if {[llength $source] == 2} {
    set driver [lindex $source 1]
    if {![string match SDF* [[$driver getMaster] getName]]} { return 0 }
    set other [scan_source [$driver findITerm CLK]]
    return [expr {$other ne "" && $other ne $clock}]
  }
  return [expr {$source in $::async_inputs}]
}

# Flops in location order: cut into bands of equal count from south to north, and in each band run east along
# its lower half and back west along its upper half, so that both ends of a chain lie near the west edge.
proc scan_bands {flops count} {
  set points {}
  foreach flop $flops {
    lassign [$flop getLocation] x y
    lappend points [list $flop $x $y]
  }
  set points [lsort -integer -index 2 [lsort -integer -index 1 $points]]
  set total [llength $points]
  set chains {}
  set start 0
  for {set chain 0} {$chain < $count} {incr chain} {
    set size [expr {$total / $count + ($chain < $total % $count)}]
    set band [lrange $points $start [expr {$start + $size - 1}]]
    incr start $size
    set half [expr {$size / 2}]
    set lower [lsort -integer -index 1 [lrange $band 0 [expr {$half - 1}]]]
    set upper [lsort -integer -decreasing -index 1 [lrange $band $half end]]
    lappend chains [lmap point [concat $lower $upper] { lindex $point 0 }]
  }
  return $chains
}

proc scan_output_net {flop index} {
  set pin [$flop findITerm QN]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "scan_link_$index"]
    $pin connect $net
  }
  return $net
}

proc scan_port_net {name} {
  set block [ord::get_db_block]
  set port [$block findBTerm $name]
  if {$port eq "NULL"} { error "scan: no port $name" }
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $port connect $net
  }
  return $net
}

# Tie cells and buffers left without loads once the scan outputs are taken off their constant.
proc scan_remove_dangling {} {
  set block [ord::get_db_block]
  set removed 1
  while {$removed} {
    set removed 0
    foreach inst [$block getInsts] {
      if {![regexp {^(TIE|BUF|HB)} [[$inst getMaster] getName]]} continue
      set loads 0
      foreach pin [$inst getITerms] {
        if {![$pin isOutputSignal]} continue
        set net [$pin getNet]
        if {$net eq "NULL"} continue
        incr loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
      }
      if {$loads == 0} {
        foreach pin [$inst getITerms] {
          set net [$pin getNet]
          if {$net ne "NULL" && [$pin isOutputSignal]} { odb::dbNet_destroy $net }
        }
        odb::dbInst_destroy $inst
        set removed 1
      }
    }
  }
}

proc scan_stitch {gate_cell} {
  set block [ord::get_db_block]
  set gate_master [[ord::get_db] findMaster $gate_cell]
  set core {}
  set ring {}
  foreach flop [scan_flops] {
    set clock [scan_source [$flop findITerm CLK]]
    switch -- $clock {
      clk { lappend core $flop }
      ring_clk { lappend ring $flop }
      default { error "scan: [$flop getName] is clocked by neither clk nor ring_clk" }
    }
  }
  set chains [concat [scan_bands $core $::scan_chains_core] [scan_bands $ring $::scan_chains_ring]]

  set link 0
  set index 0
  foreach chain $chains {
    set clock [expr {$index < $::scan_chains_core ? "clk" : "ring_clk"}]

    # no chain may end on a synchronizer's first stage, whose output must reach only its second stage
    set last [expr {[llength $chain] - 1}]
    for {set tail $last} {$tail >= 0 && [scan_first_stage [lindex $chain $tail] $clock]} {incr tail -1} {}
    if {$tail < 0} { error "scan: chain $index holds only synchronizer first stages" }
    if {$tail != $last} {
      set moved [lindex $chain $tail]
      set chain [linsert [lreplace $chain $tail $tail] end $moved]
    }

    set net [scan_port_net "scan_in\[$index\]"]
    foreach flop $chain {
      [$flop findITerm SI] connect $net
      set net [scan_output_net $flop [incr link]]
    }
    # The scan output is gated by scan_en, so it stays low outside shift as the RTL ties it.
    set last [lindex $chain end]
    set gate [odb::dbInst_create $block $gate_master "scan_out_gate_$index"]
    $gate setLocation {*}[$last getLocation]
    $gate setPlacementStatus PLACED
    [$gate findITerm A] connect $net
    [$gate findITerm B] connect [scan_port_net scan_en]
    set net [odb::dbNet_create $block "scan_out_gated_$index"]
    [$gate findITerm Y] connect $net
    set port [$block findBTerm "scan_out\[$index\]"]
    $port disconnect
    $port connect $net
    puts "scan: chain $index on $clock, [llength $chain] flops"
    incr index
  }
  scan_remove_dangling
}

# scan_en reaches every scan flop and clock gate through a tree of buffers, each driving a cluster of
# neighbouring loads, so that shift and capture see a sharp edge.
proc scan_enable_tree {buffer fanout} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $buffer]
  set root [scan_port_net scan_en]

  # take the net apart, with any buffers that earlier steps put on it
  set loads {}
  set nets [list $root]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} continue
      set inst [$pin getInst]
      if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} { lappend nets $output }
        odb::dbInst_destroy $inst
        continue
      }
      lassign [$inst getLocation] x y
      lappend loads [list $pin $x $y]
    }
    if {$net ne $root} { odb::dbNet_destroy $net }
  }
  foreach load $loads { [lindex $load 0] disconnect }

  set level 0
  while {[llength $loads] > 1} {
    set clusters [scan_clusters $loads $fanout]
    set drivers {}
    set index 0
    foreach cluster $clusters {
      set inst [odb::dbInst_create $block $master "scan_enable_buffer_${level}_$index"]
      set net [odb::dbNet_create $block "scan_enable_${level}_$index"]
      set sum_x 0
      set sum_y 0
      foreach load $cluster {
        [lindex $load 0] connect $net
        incr sum_x [lindex $load 1]
        incr sum_y [lindex $load 2]
      }
      set x [expr {$sum_x / [llength $cluster]}]
      set y [expr {$sum_y / [llength $cluster]}]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      [$inst findITerm Y] connect $net
      lappend drivers [list [$inst findITerm A] $x $y]
      incr index
    }
    set loads $drivers
    incr level
  }
  [lindex $loads 0 0] connect $root
  puts "scan: scan_en tree of $level levels"
}

# Split a set of placed pins along its longer side until each part has no more than fanout pins.
proc scan_clusters {loads fanout} {
  if {[llength $loads] <= $fanout} { return [list $loads] }
  set xs [lmap load $loads { lindex $load 1 }]
  set ys [lmap load $loads { lindex $load 2 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $loads]
  set half [expr {[llength $sorted] / 2}]
  concat [scan_clusters [lrange $sorted 0 [expr {$half - 1}]] $fanout] \
         [scan_clusters [lrange $sorted $half end] $fanout]
}

# The functional constraints hold the scan inputs low, so repair would never see the paths that shift takes
# from them. The flow's stages time them for hold as the shift constraints do, due at the mean clock arrival,
# with the clock of each chain.
proc scan_time_inputs {} {
  set core {}
  for {set chain 0} {$chain < $::scan_chains_core} {incr chain} { lappend core [get_ports "scan_in\[$chain\]"] }
  set ring [get_ports "scan_in\[$::scan_chains_core\]"]
  unset_case_analysis [concat $core $ring]
  foreach ports [list $core $ring] clock {clk ring_clk} {
    set outside [at_mean_arrival $clock]
    set_input_delay {*}$outside -min 0 $ports
    set_input_delay {*}$outside -max 0 $ports
  }
}

# Later stages keep the scan_en tree as placement built it.
proc scan_keep_enable_tree {} {
  set_dont_touch [concat [get_nets scan_en] [get_nets -quiet scan_enable_*] [get_cells -quiet scan_enable_buffer_*]]
}
