# Release 1.4: spare clusters on release 1.3's final layout, placed in its fill and tied low. Release 1.3's
# cells keep their places and masters; only fill gives way. The tie nets are routed in a session of their
# own (spare_route.tcl), so this stage writes them unrouted.

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/save.tcl
source $::env(SPARE_SETTINGS)
load_design $::env(START_DB)
set block [ord::get_db_block]
set db [ord::get_db]
set reports $::env(STAGE_DIR)

# the plan: name master x y orient
set plan {}
set file [open $::env(SPARE_PLAN)]
while {[gets $file line] >= 0} {
  if {[string match "#*" $line] || [string trim $line] eq ""} continue
  lappend plan $line
}
close $file

# fill under the planned cells, and a site on each side, gives way
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set fill_at {}
foreach inst [$block getInsts] {
  if {![regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} continue
  dict lappend fill_at [lindex [$inst getLocation] 1] $inst
}
set removed 0
foreach line $plan {
  lassign $line name master x y orient
  set width [[$db findMaster $master] getWidth]
  set left [expr {$x - $site_width}]
  set right [expr {$x + $width + $site_width}]
  set kept {}
  foreach inst [expr {[dict exists $fill_at $y] ? [dict get $fill_at $y] : {}}] {
    set box [$inst getBBox]
    if {[$box xMin] < $right && $left < [$box xMax]} {
      odb::dbInst_destroy $inst
      incr removed
    } else {
      lappend kept $inst
    }
  }
  dict set fill_at $y $kept
}
puts "spares: $removed fill cells removed"

# spares and tie cells
foreach line $plan {
  lassign $line name master x y orient
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  $inst setOrient [dict get {N R0 FS MX S R180 FN MY} $orient]
  $inst setLocation $x $y
  $inst setPlacementStatus LOCKED
}
global_connect

# Every input of a cluster, the flop's clock too, hangs on the cluster's own tie cell.
set prefix $spare_prefix
set tie_kind [lindex $spare_tie 0]
set members {}
foreach line $plan {
  regexp "^${prefix}(c\\d+)_(\\w+)$" [lindex $line 0] -> cluster kind
  dict lappend members $cluster $kind
}
set ties 0
dict for {cluster kinds} $members {
  set net [odb::dbNet_create $block ${prefix}${cluster}_tie]
  $net setSigType SIGNAL
  foreach iterm [[$block findInst ${prefix}${cluster}_${tie_kind}] getITerms] {
    if {[$iterm isOutputSignal]} { $iterm connect $net }
  }
  foreach kind $kinds {
    if {$kind eq $tie_kind} continue
    foreach iterm [[$block findInst ${prefix}${cluster}_${kind}] getITerms] {
      if {[$iterm isInputSignal]} { $iterm connect $net; incr ties }
    }
  }
}
puts "spares: [llength $plan] cells placed, $ties inputs tied"

# fill the rest of each gap, then hold the spares
filler_placement $filler_cells
check_placement -verbose
foreach inst [$block getInsts] {
  if {[string match "${prefix}*" [$inst getName]]} { $inst setDoNotTouch 1 }
}
foreach net [$block getNets] {
  if {[string match "${prefix}*" [$net getName]]} { $net setDoNotTouch 1 }
}
save_stage spares
