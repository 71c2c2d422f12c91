# Floorplan: outline, macro row, keep-out, rows and taps, pins, scan flops and power grid

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/scan.tcl
source $flow_dir/checks.tcl
source $flow_dir/save.tcl
load_design $::env(NETLIST)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# cell area as the scan-inserted netlist will have it
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set twin [scan_twin [$master getName]]
  if {$twin ne ""} { set master [[ord::get_db] findMaster $twin] }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# outline
# The core lies core_margin (m) inside the die on every side and the die is r wide to 1 high, so the core
# width is r H + 2 m (r - 1) for a core height H, and r H^2 + 2 m (r - 1) H equals the core area.
foreach lib [[ord::get_db] getLibs] {
  set found [$lib findSite $site]
  if {$found ne "NULL"} { set row_site $found }
}
set site_width [expr {double([$row_site getWidth]) / $dbu}]
set row_height [expr {double([$row_site getHeight]) / $dbu}]
set core_goal [expr {($cell_area + $macro_area) / $utilization}]
set linear [expr {2 * $core_margin * ($aspect_ratio - 1)}]
set core_height [expr {(-$linear + sqrt($linear * $linear + 4 * $aspect_ratio * $core_goal)) / (2 * $aspect_ratio)}]
set core_height [expr {round($core_height / $row_height) * $row_height}]
set core_width [expr {$aspect_ratio * $core_height + $linear}]
set core_width [expr {round($core_width / $site_width) * $site_width}]

# The outline was fixed at RTL freeze. The sizes derived above must still give it, or the netlist has moved.
if {[info exists frozen_core]} {
  lassign $frozen_core frozen_width frozen_height
  if {abs($core_width - $frozen_width) > 0.001 || abs($core_height - $frozen_height) > 0.001} {
    puts [format "floorplan: the netlist gives a core of %.3f x %.3f um; the frozen outline is kept" $core_width $core_height]
  }
  set core_width $frozen_width
  set core_height $frozen_height
}
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "floorplan: cells %.1f um2 (scan flops counted), macros %.1f um2, core %.3f x %.3f um, die %.3f x %.3f um, utilization %.2f%%" \
  $cell_area $macro_area $core_width $core_height $die_width $die_height \
  [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# scan flops, while nothing is placed
scan_swap
read_constraints $::env(SDC_FILE)
set core_left $core_margin
set core_bottom $core_margin
set core_right [expr {$core_margin + $core_width}]
set core_top [expr {$core_margin + $core_height}]

# register macros
# Bank pairs stand west to east, bank 0 westmost, flush with the north core edge. In each pair the west
# macro is mirrored (MY) so that both pin edges face the channel between them.
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $register_macro} continue
  if {![regexp $bank_pattern [$inst getName] -> bank]} { error "floorplan: [$inst getName] names no bank" }
  dict lappend banks $bank [$inst getName]
}
if {[lsort -integer [dict keys $banks]] ne {0 1 2 3}} { error "floorplan: register macros found for banks [dict keys $banks]" }
set ram [[ord::get_db] findMaster $register_macro]
set ram_width [expr {double([$ram getWidth]) / $dbu}]
set ram_height [expr {double([$ram getHeight]) / $dbu}]
set pair_width [expr {2 * $ram_width + $macro_channel}]
set row_width [expr {4 * $pair_width + 3 * $pair_gap}]
if {$row_width > $core_width} { error "floorplan: the macro row ($row_width um) is wider than the core ($core_width um)" }

# The macros' M4 pins sit on the track grid when the macro origin does, so origins are rounded down to it.
set track [expr {double([[[ord::get_db_tech] findLayer M4] getPitch]) / $dbu}]
set ram_bottom [expr {floor(($core_top - $ram_height) / $track + 1e-6) * $track}]
foreach bank {0 1 2 3} {
  set pair [lsort [dict get $banks $bank]]
  if {[llength $pair] != 2} { error "floorplan: bank $bank has [llength $pair] register macros" }
  set west [expr {$core_left + $bank * ($pair_width + $pair_gap)}]
  place_macro -macro_name [lindex $pair 0] -location [list $west $ram_bottom] -orientation MY -exact
  place_macro -macro_name [lindex $pair 1] -location [list [expr {$west + $ram_width + $macro_channel}] $ram_bottom] -orientation R0 -exact
}
puts [format "floorplan: macro row %.2f um wide, east column %.2f um" $row_width [expr {$core_width - $row_width}]]

# stack macro
# It stands at stack_origin from the core's lower left corner. Its pins all lie on one long edge (M4), west
# in R0 and east when mirrored (MY), about 200 of them in 28 um, so a strip beside that edge is kept free of
# cells for the wires that leave it. The blockage is soft, since the row ends beside the macro hold the taps.
set stacks [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $stack_macro} continue
  $inst getName
}]
if {[llength $stacks] != 1} { error "floorplan: [llength $stacks] $stack_macro macros, where one is planned" }
set stack [lindex $stacks 0]
set stack_master [[ord::get_db] findMaster $stack_macro]
set stack_width [expr {double([$stack_master getWidth]) / $dbu}]
set stack_height [expr {double([$stack_master getHeight]) / $dbu}]
lassign $stack_origin stack_dx stack_dy
set stack_x [expr {round(($core_left + $stack_dx) / $site_width) * $site_width}]
set stack_y [expr {floor(($core_bottom + $stack_dy) / $track + 1e-6) * $track}]
if {$stack_x + $stack_width > $core_right || $stack_y + $stack_height > $ram_bottom - $macro_halo_y} {
  error "floorplan: the stack macro at $stack_origin leaves the logic band"
}
place_macro -macro_name $stack -location [list $stack_x $stack_y] -orientation $stack_orient -exact
if {$stack_orient in {R0 MX}} {
  set strip [list [expr {$stack_x - $stack_pin_channel}] $stack_y $stack_x [expr {$stack_y + $stack_height}]]
} else {
  set strip [list [expr {$stack_x + $stack_width}] $stack_y [expr {$stack_x + $stack_width + $stack_pin_channel}] \
    [expr {$stack_y + $stack_height}]]
}
create_blockage -soft -region $strip
puts [format "floorplan: stack macro at %.3f %.3f (%s), pin strip %s" $stack_x $stack_y $stack_orient $strip]

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { $inst setPlacementStatus FIRM }
}

# keep-out for the thermal sensor and process monitor
# A hard placement blockage and routing blockages on M1 to M5; signals cross it on M6 and M7. Its place
# counts from the die's edges, where the chip puts the sensor, or from the core's edges with
# keepout_reference core, as releases 1.0 to 1.4 were laid out.
switch -- $keepout_reference {
  die { lassign [list 0.0 0.0 $die_width] outline_left outline_bottom outline_width }
  core { lassign [list $core_left $core_bottom $core_width] outline_left outline_bottom outline_width }
  default { error "floorplan: keepout_reference is $keepout_reference, not die or core" }
}
set keepout_x [expr {$outline_left + $keepout_along * $outline_width - $keepout_size / 2}]
set keepout_y [expr {$outline_bottom + $keepout_inside - $keepout_size / 2}]
set keepout [list $keepout_x $keepout_y [expr {$keepout_x + $keepout_size}] [expr {$keepout_y + $keepout_size}]]
create_blockage -region $keepout
set keepout_dbu [lmap value $keepout { expr {round($value * $dbu)} }]
foreach layer $keepout_layers {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] {*}$keepout_dbu
}

# rows that cross the keep-out are cut around it
lassign $keepout_dbu keepout_left keepout_bottom keepout_right keepout_top
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $keepout_bottom || [$box yMin] >= $keepout_top} continue
  if {[$box xMax] <= $keepout_left || [$box xMin] >= $keepout_right} continue
  set name [$row getName]
  set row_site [$row getSite]
  set orient [$row getOrient]
  set step [$row_site getWidth]
  set left [$box xMin]
  set right [$box xMax]
  set y [$box yMin]
  odb::dbRow_destroy $row
  set west_sites [expr {($keepout_left - $left) / $step}]
  set east_start [expr {$left + (($keepout_right - $left + $step - 1) / $step) * $step}]
  set east_sites [expr {($right - $east_start) / $step}]
  if {$west_sites > 0} { odb::dbRow_create $block ${name}_west $row_site $left $y $orient HORIZONTAL $west_sites $step }
  if {$east_sites > 0} { odb::dbRow_create $block ${name}_east $row_site $east_start $y $orient HORIZONTAL $east_sites $step }
}

# rows beside macros and taps
# Row pieces shorter than row_min_width are dropped, so every row that stays can hold a tap.
tapcell -tapcell_master $tap_cell -endcap_master $tap_cell -distance $tap_distance \
  -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y -row_min_width $row_min_width

# pins
# Each edge takes its interfaces in the order listed, bus bits in index order, spread evenly along the core
# span of the edge.
proc place_edge_pins {edge layer patterns} {
  set block [ord::get_db_block]
  set names {}
  foreach pattern $patterns {
    set bits {}
    foreach port [$block getBTerms] {
      set name [$port getName]
      if {![string match $pattern $name] || $name in $names || [dict exists $::pins_alone $name]} continue
      regexp {^([^\[]+)(?:\[(\d+)\])?$} $name -> base index
      if {$index eq ""} { set index 0 }
      dict lappend bits $base [list $index $name]
    }
    dict for {base list} $bits {
      foreach bit [lsort -integer -index 0 $list] { lappend names [lindex $bit 1] }
    }
  }
  set index 0
  foreach name $names {
    place_edge_pin $name $edge $layer [expr {($index + 0.5) / [llength $names]}]
    incr index
  }
  puts "floorplan: [llength $names] pins on the $edge edge"
  return $names
}

# one pin at a share of its edge's core span
proc place_edge_pin {name edge layer share} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set core [$block getCoreArea]
  if {$edge in {north south}} {
    set along [expr {([$core xMin] + $share * [$core dx]) / double($dbu)}]
    set size {0.024 0.2}
  } else {
    set along [expr {([$core yMin] + $share * [$core dy]) / double($dbu)}]
    set size {0.2 0.024}
  }
  switch $edge {
    north { set location [list $along [expr {double([$die yMax]) / $dbu}]] }
    south { set location [list $along [expr {double([$die yMin]) / $dbu}]] }
    east { set location [list [expr {double([$die xMax]) / $dbu}] $along] }
    west { set location [list [expr {double([$die xMin]) / $dbu}] $along] }
  }
  place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
}

# Ports in pins_alone stand at their own place, the clock where its tree is shortest.
set placed {}
dict for {name place} $pins_alone {
  lassign $place edge layer share
  place_edge_pin $name $edge $layer $share
  lappend placed $name
}
set placed [concat $placed \
  [place_edge_pins north $pin_layer_north $pins_north] \
  [place_edge_pins east $pin_layer_east $pins_east] \
  [place_edge_pins west $pin_layer_west $pins_west]]
foreach port [$block getBTerms] {
  if {[$port getSigType] eq "SIGNAL" && [$port getName] ni $placed} { error "floorplan: port [$port getName] has no edge" }
}

source $flow_dir/pdn.tcl

check_macros
check_supplies -floorplan
save_stage floorplan
