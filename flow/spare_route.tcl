# Release 1.4: the spare clusters' tie nets, routed on M2 and M3 in a scratch session.
#
# An incremental route on the routed database moves neighbouring wires and clock trunks too, whatever their
# wire type. Here every other net is held as special wiring, shape for shape, so the router can only add the
# tie nets' wires around them. The tie nets' wiring is then spliced into the placed DEF (spare_splice.py),
# and nothing of this session's database is kept.

source [file join [file dirname [info script]] setup.tcl]
source $::env(SPARE_SETTINGS)
foreach lef $lef_files { read_lef $lef }
read_def $::env(PLACED_DEF)
set block [ord::get_db_block]
set reports $::env(STAGE_DIR)
set prefix $spare_prefix

# every other net as special wiring
set shape [odb::dbShape]
set iterator [odb::dbWireShapeItr]
set held 0
set boxes 0
set tie_nets {}
foreach net [$block getNets] {
  if {[string match "${prefix}*" [$net getName]]} {
    lappend tie_nets $net
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set special [odb::dbSWire_create $net ROUTED]
    $iterator begin $wire
    while {[$iterator next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} { set via [$shape getVia] }
        odb::dbSBox_create $special $via {*}[$shape getViaXY] NONE
      } else {
        set box [$shape getBox]
        odb::dbSBox_create $special [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
      }
      incr boxes
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  incr held
}
puts "spare_route: $held nets held as $boxes special shapes, [llength $tie_nets] tie nets to route"

# Tie nets on M2 and M3, at twice the spacing: the router keeps the plain spacing from held wiring but not
# the corner and line-end rules, which the final check finds. Their wires keep the default width, so the
# rule is dropped again in the splice.
set_routing_layers -signal M2-M3
create_ndr -name spare_tie -spacing {M2 0.036 M3 0.036} -width {M2 0.018 M3 0.018}
foreach net $tie_nets { assign_ndr -ndr spare_tie -net [$net getName] }
global_route -verbose
detailed_route -bottom_routing_layer M2 -top_routing_layer M3 -output_drc $reports/tie_drc.rpt -verbose 1
write_def $reports/tie_routed.def
if {[file exists $reports/tie_drc.rpt] && [file size $reports/tie_drc.rpt] > 0} {
  error "spare_route: the tie nets' routing left violations, see $reports/tie_drc.rpt"
}

# The router gives access points only to pins on a net, so each open spare output gets a net of its own
# here, which is not spliced.
set opened 0
foreach inst [$block getInsts] {
  if {![string match "${prefix}*" [$inst getName]]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    $iterm connect [odb::dbNet_create $block access_[incr opened]]
  }
}
pin_access

# access points of the spares' pins among the held wiring
set report [open $reports/access_points.txt w]
puts $report "# instance master pin access_points (the router's, with every other net held)"
set pins 0
set none 0
foreach inst [$block getInsts] {
  if {![string match "${prefix}*" [$inst getName]]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set count [llength [$iterm getAccessPoints]]
    puts $report "[$inst getName] [[$inst getMaster] getName] [[$iterm getMTerm] getName] $count"
    incr pins
    if {$count == 0} { incr none }
  }
}
puts "spare_route: spare pins: $pins, with no access point: $none"
puts $report "# spare pins: $pins, with no access point: $none"
close $report
if {$none} { error "spare_route: $none spare pins have no access point" }
