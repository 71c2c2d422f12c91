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

    set chain [scan_safe_tail $chain $clock $index]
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

# No chain may end on a synchronizer's first stage, whose output must reach only its second stage.
proc scan_safe_tail {chain clock index} {
  set last [expr {[llength $chain] - 1}]
  for {set tail $last} {$tail >= 0 && [scan_first_stage [lindex $chain $tail] $clock]} {incr tail -1} {}
  if {$tail < 0} { error "scan: chain $index holds only synchronizer first stages" }
  if {$tail != $last} {
    set moved [lindex $chain $tail]
    set chain [linsert [lreplace $chain $tail $tail] end $moved]
  }
  return $chain
}

# The flops of a stitched chain in shift order, from its scan_in port to its output gate.
proc scan_chain {index} {
  set block [ord::get_db_block]
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set flops {}
  while {1} {
    set next ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} continue
      set inst [$pin getInst]
      set name [[$pin getMTerm] getName]
      if {[$inst getName] eq "scan_out_gate_$index"} { return $flops }
      if {$name eq "SI"} {
        lappend flops $inst
        set next [[$inst findITerm QN] getNet]
      } elseif {$next eq "" && [regexp {^BUF} [[$inst getMaster] getName]] && [llength $flops] == 0} {
        set next [[$inst findITerm Y] getNet]
      }
    }
    if {$next eq "" && [llength $flops]} {
      set found [scan_link_behind_buffers $net]
      if {[llength $found]} {
        lassign $found flop cells
        lappend flops $flop
        lappend ::scan_detours {*}$cells
        set next [[$flop findITerm QN] getNet]
      }
    }
    if {$next eq ""} { error "scan: chain $index breaks after [llength $flops] flops" }
    set net $next
  }
}

# Timing repair may rebuild a heavy flop output behind buffers or inverter pairs and take the next flop's scan
# input along. The link is then found behind those cells, up to six deep, and the cells are kept in
# ::scan_detours, since the chains are stitched again from the flop outputs and leave them without loads.
set ::scan_detours {}
proc scan_link_behind_buffers {net} {
  set front [list [list $net {}]]
  for {set depth 0} {$depth < 7 && [llength $front]} {incr depth} {
    set later {}
    foreach entry $front {
      lassign $entry net cells
      foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} continue
        set inst [$pin getInst]
        set master [$inst getMaster]
        if {[[$pin getMTerm] getName] eq "SI"} {
          if {[llength $cells]} { return [list $inst $cells] }
          continue
        }
        if {![regexp {^(BUF|INV|HB)} [$master getName]]} continue
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend later [list [$output getNet] [concat $cells [list $inst]]]
          }
        }
      }
    }
    set front $later
  }
  return {}
}

# Buffers and inverters that the new chains left without loads are taken out, the last stage first.
proc scan_remove_detours {} {
  set block [ord::get_db_block]
  set names [lsort -unique [lmap inst $::scan_detours { $inst getName }]]
  set ::scan_detours {}
  set removed 0
  set again 1
  while {$again} {
    set again 0
    foreach name $names {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} continue
      set output ""
      foreach pin [$inst getITerms] { if {[$pin isOutputSignal]} { set output [$pin getNet] } }
      if {$output eq "" || $output eq "NULL"} continue
      if {[llength [$output getITerms]] > 1 || [llength [$output getBTerms]]} continue
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
      incr removed
      set again 1
    }
  }
  return $removed
}

proc scan_restitch {} {
  set block [ord::get_db_block]
  set before 0
  set crossings 0
  set groups [list [list 0 $::scan_chains_core clk] [list $::scan_chains_core $::scan_chains_ring ring_clk]]
  foreach group $groups {
    lassign $group first count clock
    set flops {}
    set heads {}
    for {set index $first} {$index < $first + $count} {incr index} {
      set chain [scan_chain $index]
      lappend heads [[[lindex $chain 0] findITerm SI] getNet]
      foreach flop [lrange $chain 1 end] previous [lrange $chain 0 end-1] {
        if {[scan_leaf $previous] ne [scan_leaf $flop]} { incr before }
      }
      lappend flops {*}$chain
    }

    # leaves, south to north by their centre, each with its flops south to north
    set leaves {}
    foreach flop $flops {
      lassign [$flop getLocation] x y
      dict lappend leaves [scan_leaf $flop] [list $flop $x $y]
    }
    set order {}
    dict for {leaf members} $leaves {
      set sum_y 0
      foreach member $members { incr sum_y [lindex $member 2] }
      lappend order [list [expr {$sum_y / [llength $members]}] [lsort -integer -index 2 $members]]
    }
    set pieces_by_band {}
    set band 0
    set room [expr {[llength $flops] / $count + (0 < [llength $flops] % $count)}]
    foreach leaf [lsort -integer -index 0 $order] {
      set members [lindex $leaf 1]
      while {[llength $members]} {
        set taken [lrange $members 0 [expr {$room - 1}]]
        set members [lrange $members $room end]
        dict lappend pieces_by_band $band $taken
        incr room -[llength $taken]
        if {$room == 0 && $band < $count - 1} {
          incr band
          set room [expr {[llength $flops] / $count + ($band < [llength $flops] % $count)}]
        }
      }
    }

    for {set band 0} {$band < $count} {incr band} {
      set index [expr {$first + $band}]
      set pieces [dict get $pieces_by_band $band]
      set ys {}
      foreach piece $pieces { foreach member $piece { lappend ys [lindex $member 2] } }
      set middle [lindex [lsort -integer $ys] [expr {[llength $ys] / 2}]]
      set lower {}
      set upper {}
      foreach piece $pieces {
        set sum_x 0
        set sum_y 0
        foreach member $piece {
          incr sum_x [lindex $member 1]
          incr sum_y [lindex $member 2]
        }
        set centre_x [expr {$sum_x / [llength $piece]}]
        if {$sum_y / [llength $piece] < $middle} {
          lappend lower [list $centre_x [lsort -integer -index 1 $piece]]
        } else {
          lappend upper [list $centre_x [lsort -integer -decreasing -index 1 $piece]]
        }
      }
      set chain {}
      foreach piece [concat [lsort -integer -index 0 $lower] [lsort -integer -decreasing -index 0 $upper]] {
        foreach member [lindex $piece 1] { lappend chain [lindex $member 0] }
      }
      set chain [scan_safe_tail $chain $clock $index]

      foreach flop $chain { [$flop findITerm SI] disconnect }
      set net [lindex $heads $band]
      set previous ""
      foreach flop $chain {
        [$flop findITerm SI] connect $net
        set net [[$flop findITerm QN] getNet]
        if {$previous ne "" && [scan_leaf $previous] ne [scan_leaf $flop]} { incr crossings }
        set previous $flop
      }
      set gate [[$block findInst "scan_out_gate_$index"] findITerm A]
      $gate disconnect
      $gate connect $net
      puts "scan: chain $index on $clock, [llength $chain] flops from [llength $pieces] clock leaves"
    }
  }
  puts "scan: shift paths between clock leaves, $before before the chains were cut again and $crossings after"
  if {[llength $::scan_detours]} { puts "scan: [scan_remove_detours] buffers and inverters left without loads removed" }
}

proc scan_leaf {flop} {
  [[$flop findITerm CLK] getNet] getName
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
