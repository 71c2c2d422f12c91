# Procedures of the functional ECO's stages

# Each net's pins and where their cells stand, so that the nets which a step changed can be found.
proc net_shapes {} {
  set shapes {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set pins {}
    foreach pin [$net getITerms] {
      set inst [$pin getInst]
      lappend pins [list [$inst getName] [[$pin getMTerm] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    dict set shapes [$net getName] [lsort $pins]
  }
  return $shapes
}

proc report_stage {name} {
  set file $::reports/$name.txt
  report_worst_slack -max > $file
  report_tns >> $file
  report_worst_slack -min >> $file
  report_tns -min >> $file
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
  foreach corner $::corners {
    report_checks -path_delay max -group_path_count 10 -sort_by_slack -corner $corner -fields {slew cap fanout} \
      -format full_clock_expanded -digits 1 > $::reports/${name}_setup_$corner.txt
    report_checks -path_delay min -group_path_count 10 -sort_by_slack -corner $corner -fields {slew cap fanout} \
      -format full_clock_expanded -digits 1 > $::reports/${name}_hold_$corner.txt
  }
}

# Nets whose pins changed or whose cells moved since the shapes were taken lose their wires and are routed
# again. A further call of the detailed router goes on from the wires of the one before.
set knot_limit 20
set route_iterations 40

proc route_changed {shapes label} {
  set block [ord::get_db_block]
  set touched 0
  dict for {name pins} [net_shapes] {
    if {[dict exists $shapes $name] && [dict get $shapes $name] eq $pins} continue
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    incr touched
  }
  global_route -end_incremental
  puts "eco: $label: $touched nets routed again"
  set violations $::reports/eco_drc.rpt
  for {set call 1} {$call <= 3} {incr call} {
    detailed_route -output_drc $violations -verbose 1 -droute_end_iter $::route_iterations
    if {![file exists $violations] || [file size $violations] == 0} return
    puts "eco: $label: detailed routing call $call left violations"

    # Where the router could not open a few knots, the nets of each knot and the signal nets of every cell
    # within a few microns of it lose their wires, so that the next call routes them afresh along their
    # guides with room to move. Many violations are left to the next call as they are.
    set file [open $violations]
    set text [read $file]
    close $file
    if {[regexp -all {violation type} $text] > $::knot_limit} continue
    set units [[ord::get_db_tech] getDbUnitsPerMicron]
    set reach [expr {$call * 2 * $units}]
    set knotted {}
    foreach item [regexp -all -inline -- {net:\S+} $text] { dict set knotted [string range $item 4 end] 1 }
    foreach {- x0 y0 x1 y1} [regexp -all -inline -- {bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\) - \(\s*([-\d.]+),\s*([-\d.]+)} $text] {
      set x0 [expr {int($x0 * $units) - $reach}]
      set y0 [expr {int($y0 * $units) - $reach}]
      set x1 [expr {int($x1 * $units) + $reach}]
      set y1 [expr {int($y1 * $units) + $reach}]
      foreach inst [$block getInsts] {
        set box [$inst getBBox]
        if {[$box xMax] < $x0 || [$box xMin] > $x1 || [$box yMax] < $y0 || [$box yMin] > $y1} continue
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { dict set knotted [$net getName] 1 }
        }
      }
    }
    dict for {name -} $knotted {
      set net [$block findNet $name]
      if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    puts "eco: $label: [dict size $knotted] nets at the violations routed afresh"
  }
  error "eco: $label: detailed routing left violations, see $violations"
}

proc extract {name} {
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  write_spef $::reports/$name.spef
  read_spef $::reports/$name.spef
  report_stage $name
}

# Instance names of a DEF's components
proc def_components {path} {
  set names {}
  set file [open $path]
  set inside 0
  while {[gets $file line] >= 0} {
    if {!$inside} {
      if {[string match "COMPONENTS *" $line]} { set inside 1 }
      continue
    }
    if {[string match "END COMPONENTS*" $line]} break
    if {[regexp {^\s*-\s+(\S+)\s} $line -> name]} { dict set names $name 1 }
  }
  close $file
  return $names
}
