source flow/common/sg13g2.tcl
set design $::env(CHECK_DESIGN)
set currents $::env(CHECK_CURRENTS)
set failures 0

# Currents are the workload's. The grid must carry 1.25 times that power with
# every strap and via at 70% of its DC limit at most.
set power_factor 1.25
set limit_share 0.70

proc fail {text} {
  puts "FAIL $text"
  incr ::failures
}

proc pass {text} {
  puts "ok   $text"
}

proc stop {} {
  puts "CHECK CURRENT DENSITY FAIL: $::failures"
  exit 1
}

# LIMITS
# DCCURRENTDENSITY AVERAGE of each layer in the technology LEF: mA per um of
# width on metals, mA per cut on vias.
set handle [open $tech_lef]
set lef [read $handle]
close $handle
set limits {}
set cut_layers {}
set layer ""
foreach line [split $lef \n] {
  if {[regexp {^\s*LAYER\s+(\S+)} $line -> name]} {
    set layer $name
  } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $layer} {
    set layer ""
  } elseif {$layer ne "" && [regexp {^\s*TYPE\s+CUT\s*;} $line]} {
    lappend cut_layers $layer
  } elseif {$layer ne "" && [regexp {^\s*DCCURRENTDENSITY\s+AVERAGE\s+([0-9.eE+-]+)} $line -> value]} {
    dict set limits $layer $value
  }
}
if {[dict size $limits] == 0} {
  fail "no DCCURRENTDENSITY in $tech_lef"
  stop
}

# The process specification gives the vias' limits in mA a via, and every via
# of the kit is one cut of fixed width (SG13G2 Process Specification, 2.15
# Maximum Current Densities). The LEF repeats these figures without a unit, so
# other figures there stop the check.
set via_limits {Cont 0.3 Via1 0.4 Via2 0.4 Via3 0.4 Via4 0.4 TopVia1 1.4 TopVia2 10.0}
foreach layer $cut_layers {
  if {![dict exists $via_limits $layer]} {
    if {[dict exists $limits $layer]} {
      fail "cut layer $layer has a DCCURRENTDENSITY but no limit in the process specification"
    }
    continue
  }
  set spec [dict get $via_limits $layer]
  if {![dict exists $limits $layer]} {
    dict set limits $layer $spec
  } elseif {abs([dict get $limits $layer] - $spec) > 1e-9 * $spec} {
    fail "$layer has DCCURRENTDENSITY [dict get $limits $layer] in $tech_lef, where the process specification gives $spec mA a via"
  }
}
if {$failures} {
  stop
}

# DESIGN
if {[file extension $design] eq ".odb"} {
  read_db $design
} else {
  read_lef $tech_lef
  read_lef $cell_lef
  read_lef $kit_dir/sg13g2_sram/lef/$sram_master.lef
  read_def $design
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "no design in $design"
  stop
}
set dbu [$block getDefUnits]
set bin [expr {20 * $dbu}]

# SHAPES
# Wires and vias of a supply net, and the supply pins of the SRAMs, filed by
# layer in bins of 20 um. A via is filed under its lower metal with its cut
# layer and cut count. The supply pins of cells are filed apart: the pieces
# inside them are no straps.
proc file_shape {kind layer x0 y0 x1 y1 extra} {
  upvar #0 shapes shapes bin bin
  for {set bx [expr {$x0 / $bin}]} {$bx <= $x1 / $bin} {incr bx} {
    for {set by [expr {$y0 / $bin}]} {$by <= $y1 / $bin} {incr by} {
      dict lappend shapes "$kind,$layer,$bx,$by" [list $x0 $y0 $x1 $y1 $extra]
    }
  }
}

proc index_net {net} {
  global shapes
  set shapes {}
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia]} {
        file_shape wire [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] {}
        continue
      }
      set via [$box getBlockVia]
      set parts [expr {$via eq "NULL" ? [[$box getTechVia] getBoxes] : [$via getBoxes]}]
      set cuts 0
      set metals {}
      foreach part $parts {
        set layer [$part getTechLayer]
        if {[$layer getType] eq "CUT"} {
          incr cuts
          set cut [$layer getName]
        } else {
          lappend metals [$layer getRoutingLevel] [$layer getName]
        }
      }
      set lower [lindex [lsort -integer -stride 2 -index 0 $metals] 1]
      file_shape via $lower [$box xMin] [$box yMin] [$box xMax] [$box yMax] [list $cut $cuts]
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set kind [expr {[[$inst getMaster] isBlock] ? "wire" : "pin"}]
    set transform [$inst getTransform]
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach geometry [$mpin getGeometry] {
        set layer [$geometry getTechLayer]
        if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} continue
        set rect [odb::Rect]
        $rect init [$geometry xMin] [$geometry yMin] [$geometry xMax] [$geometry yMax]
        $transform apply $rect
        file_shape $kind [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax] {}
      }
    }
  }
}

# Both ends of a piece that enters a cell lie on the net's wires or on the
# supply pins of its cells.
proc on_net {layer x y} {
  expr {[llength [find_shapes wire $layer $x $y]] || [llength [find_shapes pin $layer $x $y]]}
}

# The solver puts the nodes of cell pins up to a quarter of a micron off the
# rail that feeds them, so a node counts as on a shape within that distance.
set reach [expr {round(0.25 * $dbu)}]

proc find_shapes {kind layer x y} {
  upvar #0 shapes shapes bin bin reach reach
  set found {}
  foreach key [lsort -unique [list "$kind,$layer,[expr {$x / $bin}],[expr {$y / $bin}]" \
      "$kind,$layer,[expr {($x - $reach) / $bin}],[expr {($y - $reach) / $bin}]" \
      "$kind,$layer,[expr {($x + $reach) / $bin}],[expr {($y + $reach) / $bin}]"]] {
    if {![dict exists $shapes $key]} continue
    foreach shape [dict get $shapes $key] {
      lassign $shape x0 y0 x1 y1
      if {$x >= $x0 - $reach && $x <= $x1 + $reach && $y >= $y0 - $reach && $y <= $y1 + $reach} {
        lappend found $shape
      }
    }
  }
  return [lsort -unique $found]
}

# SEGMENTS
# Each row of the solver's file is a resistor between two nodes, with its current
# in amperes. On one layer it is a piece of wire, and its width is that of the
# widest shape that holds both ends across their direction. Between layers it
# is a via, whose current is shared by its cuts. The solver splits a large via
# array into several resistors without their cuts, so an array's current is
# summed over them before it is shared.
foreach net_name {VDD VSS} {
  set path [file join $currents $net_name.current.csv]
  if {![file exists $path]} {
    fail "no current file $path"
    continue
  }
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    fail "no net $net_name in $design"
    continue
  }
  index_net $net
  set handle [open $path]
  set header [gets $handle]
  if {$header ne "Node0 Layer,Node0 X location,Node0 Y location,Node1 Layer,Node1 X location,Node1 Y location,Current"} {
    fail "$path: unknown header $header"
    close $handle
    continue
  }
  set worst {}
  set arrays {}
  set rows 0
  set unmatched 0
  set into_cells 0
  while {[gets $handle line] >= 0} {
    incr rows
    set fields [split $line ,]
    if {[llength $fields] != 7} {
      fail "$path: cannot read line $rows: $line"
      break
    }
    lassign $fields layer0 x0 y0 layer1 x1 y1 amperes
    set milliamperes [expr {abs($amperes) * 1e3 * $power_factor}]
    set x0 [expr {round($x0 * $dbu)}]
    set y0 [expr {round($y0 * $dbu)}]
    set x1 [expr {round($x1 * $dbu)}]
    set y1 [expr {round($y1 * $dbu)}]
    if {$layer0 eq $layer1} {
      set width 0
      foreach shape [find_shapes wire $layer0 $x0 $y0] {
        lassign $shape left bottom right top
        if {$x1 < $left - $reach || $x1 > $right + $reach || $y1 < $bottom - $reach || $y1 > $top + $reach} continue
        if {$y0 == $y1 && $x0 != $x1} {
          set across [expr {$top - $bottom}]
        } elseif {$x0 == $x1 && $y0 != $y1} {
          set across [expr {$right - $left}]
        } else {
          set across [expr {min($right - $left, $top - $bottom)}]
        }
        set width [expr {max($width, $across)}]
      }
      if {!$width && [on_net $layer0 $x0 $y0] && [on_net $layer0 $x1 $y1]} {
        incr into_cells
        continue
      }
      if {!$width} {
        if {$unmatched < 5} {
          puts "     no $layer0 shape of $net_name holds ($x0 $y0) to ($x1 $y1)"
        }
        incr unmatched
        continue
      }
      set layer $layer0
      set load [expr {$milliamperes / ($width / double($dbu))}]
    } else {
      set lower [expr {[[[ord::get_db_tech] findLayer $layer0] getRoutingLevel] < [[[ord::get_db_tech] findLayer $layer1] getRoutingLevel] ? $layer0 : $layer1}]
      set found [find_shapes via $lower $x0 $y0]
      if {![llength $found]} {
        set found [find_shapes via $lower $x1 $y1]
      }
      if {![llength $found]} {
        if {$unmatched < 5} {
          puts "     no via of $net_name from $lower at ($x0 $y0)"
        }
        incr unmatched
        continue
      }
      set array [lindex $found 0]
      if {[dict exists $arrays $array]} {
        set milliamperes [expr {$milliamperes + [dict get $arrays $array]}]
      }
      dict set arrays $array $milliamperes
      continue
    }
    if {![dict exists $limits $layer]} {
      fail "$layer carries current but the LEF gives it no DCCURRENTDENSITY"
      dict set limits $layer 0
      continue
    }
    set limit [dict get $limits $layer]
    if {$limit <= 0} continue
    set share [expr {$load / $limit}]
    if {![dict exists $worst $layer] || $share > [lindex [dict get $worst $layer] 0]} {
      dict set worst $layer [list $share $x0 $y0]
    }
  }
  close $handle
  if {$rows == 0} {
    fail "$path holds no segments"
  }

  # VIA ARRAYS
  dict for {array milliamperes} $arrays {
    lassign $array x0 y0 - - extra
    lassign $extra layer cuts
    if {![dict exists $limits $layer]} {
      fail "$layer carries current but has no limit"
      dict set limits $layer 0
    }
    set limit [dict get $limits $layer]
    if {$limit <= 0} continue
    set share [expr {$milliamperes / $cuts / $limit}]
    if {![dict exists $worst $layer] || $share > [lindex [dict get $worst $layer] 0]} {
      dict set worst $layer [list $share $x0 $y0]
    }
  }
  if {$unmatched} {
    fail "$net_name: $unmatched of $rows segments match no shape of the layout"
  }
  puts "     $net_name: $rows segments, $into_cells of them into cell pins and not judged"
  foreach layer [lsort [dict keys $worst]] {
    lassign [dict get $worst $layer] share x y
    set text [format "%s %s: %.1f%% of DCCURRENTDENSITY at %.2fx power, at (%.2f %.2f)" \
      $net_name $layer [expr {100 * $share}] $power_factor [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    if {$share > $limit_share} {
      fail "$text, over [expr {round(100 * $limit_share)}]%"
    } else {
      pass $text
    }
  }
}

if {$failures} {
  stop
}
puts "CHECK CURRENT DENSITY PASS"
