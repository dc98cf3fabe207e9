set design $::env(CHECK_DESIGN)
set failures 0

proc fail {text} {
  puts "FAIL $text"
  incr ::failures
}

proc pass {text} {
  puts "ok   $text"
}

# DESIGN
# A database of the layout flow, or a DEF with the kit's views.
if {[file extension $design] eq ".odb"} {
  read_db $design
} else {
  source flow/common/sg13g2.tcl
  read_lef $tech_lef
  read_lef $cell_lef
  read_lef $kit_dir/sg13g2_sram/lef/$sram_master.lef
  read_def $design
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  puts "FAIL no design in $design"
  exit 1
}
set dbu [$block getDefUnits]
proc um {value} {
  expr {$value / double($::dbu)}
}

set die [$block getDieArea]
set core [$block getCoreArea]
set srams {}
set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend srams $inst
  } else {
    lappend cells $inst
  }
}

# OUTLINE
if {[$die dx] != [$die dy] || [$core dx] != [$core dy]} {
  fail "outline: die [um [$die dx]] x [um [$die dy]] um, core [um [$core dx]] x [um [$core dy]] um, not square"
} else {
  pass "outline: die and core square, core side [um [$core dx]] um"
}

# UTILIZATION
# The core is sized for 54% of the routed partition: cells other than fill, decap
# and tap, plus SRAMs, over the core. Fill and decap are both SPACER cells in the
# kit's LEF. The side steps by 30.24 um, which moves the figure by about 2.6
# points, so one point either side of 54% is accepted.
set cell_area 0.0
set sram_area 0.0
set spacers 0
foreach inst $cells {
  if {[[$inst getMaster] getType] in {CORE_SPACER CORE_WELLTAP}} {
    incr spacers
    continue
  }
  set box [$inst getBBox]
  set cell_area [expr {$cell_area + [um [$box dx]] * [um [$box dy]]}]
}
foreach inst $srams {
  set box [$inst getBBox]
  set sram_area [expr {$sram_area + [um [$box dx]] * [um [$box dy]]}]
}
set utilization [expr {($cell_area + $sram_area) / ([um [$core dx]] * [um [$core dy]])}]
# A placed partition has no tree, repair or hold cells yet, and they only add area,
# so at placement (CHECK_STAGE placed) only the upper bound can be judged. The
# routed partition is held to both.
set placed [expr {[info exists ::env(CHECK_STAGE)] && $::env(CHECK_STAGE) eq "placed"}]
if {$utilization > 0.55 || (!$placed && $utilization < 0.53)} {
  fail [format "utilization %.3f outside 0.530 to 0.550" $utilization]
} elseif {$placed} {
  pass [format "utilization %.3f placed, at most 0.550 (the routed partition must reach 0.530), cells %.0f um2 and SRAMs %.0f um2, %d fill, decap and tap cells left out" $utilization $cell_area $sram_area $spacers]
} else {
  pass [format "utilization %.3f, cells %.0f um2 and SRAMs %.0f um2, %d fill, decap and tap cells left out" $utilization $cell_area $sram_area $spacers]
}

# SRAMS
# Three, against the west edge of the core, from north to south: psum_ram0 with
# pins down (R0), psum_ram1 and lag_ram with pins up (MX).
set expected {*psum_ram0* R0 *psum_ram1* MX *lag_ram* MX}
set heights {}
foreach {pattern orient} $expected {
  set found [lsearch -all -inline -glob [lmap inst $srams {$inst getName}] $pattern]
  if {[llength $found] != 1} {
    fail "SRAM $pattern: [llength $found] instances"
    continue
  }
  set inst [$block findInst [lindex $found 0]]
  set box [$inst getBBox]
  if {[$inst getOrient] ne $orient} {
    fail "SRAM [$inst getName]: orientation [$inst getOrient], expected $orient"
  } elseif {[$box xMin] != [$core xMin]} {
    fail "SRAM [$inst getName]: west edge at [um [$box xMin]] um, core at [um [$core xMin]] um"
  } elseif {[$box dx] < [$box dy]} {
    fail "SRAM [$inst getName]: long side vertical"
  } else {
    pass "SRAM [$inst getName]: $orient on the west edge"
  }
  lappend heights [$box yMin]
}
if {[llength $heights] == 3} {
  lassign $heights north middle south
  if {!($north > $middle && $middle > $south)} {
    fail "SRAMs not stacked psum_ram0, psum_ram1, lag_ram from north to south"
  } elseif {[$core yMax] - $north != [[[lindex $srams 0] getMaster] getHeight] || $south != [$core yMin]} {
    fail "SRAMs: psum_ram0 not at the north edge or lag_ram not at the south edge"
  } else {
    pass "SRAMs stacked from the north edge to the south edge"
  }
}

# KEEP-OUTS
# No cell within 10 um of an SRAM, nor within 20 um of its pin edge.
set halo [expr {10 * $dbu}]
set pin_halo [expr {20 * $dbu}]
foreach inst $srams {
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - $halo}]
  set x1 [expr {[$box xMax] + $halo}]
  set y0 [expr {[$box yMin] - $halo}]
  set y1 [expr {[$box yMax] + $halo}]
  if {[$inst getOrient] eq "R0"} {
    set y0 [expr {[$box yMin] - $pin_halo}]
  } else {
    set y1 [expr {[$box yMax] + $pin_halo}]
  }
  set inside 0
  foreach cell $cells {
    set cb [$cell getBBox]
    if {[$cb xMax] > $x0 && [$cb xMin] < $x1 && [$cb yMax] > $y0 && [$cb yMin] < $y1} {
      if {$inside < 3} {
        puts "     [$cell getName] at [um [$cb xMin]] [um [$cb yMin]]"
      }
      incr inside
    }
  }
  if {$inside} {
    fail "keep-out of [$inst getName]: $inside cells inside"
  } else {
    pass "keep-out of [$inst getName]: clear"
  }
}

# TAP HISTORY
# The taps stay in the lane band, beside or above psum_ram1, so that only the new
# d word crosses from the front band. None may sit west of psum_ram1's east end
# and below its top edge, where its wires would run round the SRAM.
set middle [lsearch -inline -glob [lmap inst $srams {$inst getName}] *psum_ram1*]
if {$middle eq ""} {
  fail "tap history: no psum_ram1 to measure against"
} else {
  set box [[$block findInst $middle] getBBox]
  set taps 0
  set astray 0
  foreach inst $cells {
    if {![string match *tap_history* [$inst getName]]} continue
    incr taps
    set cb [$inst getBBox]
    if {[$cb yMin] < [$box yMax] && [$cb xMin] < [$box xMax]} {
      incr astray
    }
  }
  if {!$taps} {
    fail "tap history: no cell of it found"
  } elseif {$astray} {
    fail "tap history: $astray of $taps cells in the front band"
  } else {
    pass "tap history: $taps cells, none in the front band"
  }
}

# PINS
# Signals on Metal3 on the east edge, supplies on TopMetal1 only.
set misplaced 0
set signals 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  set supply [expr {$net ne "NULL" && [$net isSpecial]}]
  foreach pin [$bterm getBPins] {
    foreach shape [$pin getBoxes] {
      set layer [[$shape getTechLayer] getName]
      if {$supply} {
        if {$layer ne "TopMetal1"} {
          fail "supply pin [$bterm getName] on $layer"
        }
      } elseif {$layer ne "Metal3" || [$shape xMax] != [$die xMax]} {
        if {$misplaced < 5} {
          puts "     [$bterm getName] on $layer at [um [$shape xMin]] [um [$shape yMin]]"
        }
        incr misplaced
      }
    }
  }
  if {!$supply} {
    incr signals
  }
}
if {$misplaced} {
  fail "pins: $misplaced signal pin shapes off the east edge or off Metal3"
} else {
  pass "pins: $signals signal pins on Metal3 on the east edge"
}

# ROUTING LAYERS
# The layer range is kept in the flow's database, not in a DEF.
set tech [[ord::get_db] getTech]
set lowest [$tech findRoutingLayer [$block getMinRoutingLayer]]
set highest [$tech findRoutingLayer [$block getMaxRoutingLayer]]
if {$lowest eq "NULL" || $highest eq "NULL"} {
  fail "signal layers: the design holds no routing layer range"
} elseif {[$lowest getName] ne "Metal1" || [$highest getName] ne "Metal5"} {
  fail "signal layers [$lowest getName] to [$highest getName], expected Metal1 to Metal5"
} else {
  pass "signal layers Metal1 to Metal5"
}
set paths [odb::dbWirePathItr]
set path [odb::dbWirePath]
set shape [odb::dbWirePathShape]
set above 0
set routed 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  incr routed
  set layers {}
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    lappend layers [[$path cget -layer] getName]
    while {[$paths getNextShape $shape]} {
      lappend layers [[$shape cget -layer] getName]
    }
  }
  foreach layer [lsort -unique $layers] {
    if {$layer in {TopMetal1 TopMetal2}} {
      if {$above < 5} {
        puts "     net [$net getName] on $layer"
      }
      incr above
    }
  }
}
if {$above} {
  fail "routing: $above nets with wires above Metal5"
} elseif {$routed} {
  pass "routing: $routed nets, all on Metal5 and below"
}

# SCAN CHAINS
# Each chain runs from scan_in[k] through SCD and Q of its flops to scan_out[k],
# through buffers and pairs of inverters. Six chains, within one clock and at most 1,000 flops,
# balanced to one flop, and every scan flop on exactly one of them.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}
# Hold repair puts delay cells on scan paths too.
proc is_repeater {inst} {
  set master [[$inst getMaster] getName]
  expr {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master] || [string match sg13g2_dlygate* $master]}
}
# The flops and ports behind a net, seen through buffers and inverters, each with
# the number of inversions on the way.
proc loads_of {net {inversions 0}} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[is_repeater $inst]} {
      set flip [string match sg13g2_inv_* [[$inst getMaster] getName]]
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend found {*}[loads_of [$out getNet] [expr {$inversions + $flip}]]
        }
      }
    } else {
      lappend found [list iterm $iterm $inversions]
    }
  }
  foreach bterm [$net getBTerms] {
    lappend found [list port $bterm $inversions]
  }
  return $found
}
# The source of a net, seen back through buffers and inverters.
proc source_of {net} {
  while {1} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      set ports [$net getBTerms]
      if {[llength $ports]} {
        return [[lindex $ports 0] getName]
      }
      return NULL
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {$master eq "sg13g2_slgcp_1"} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      return "[$inst getName]/[[$driver getMTerm] getName]"
    }
  }
}

set scan_flops {}
foreach inst $cells {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    dict set scan_flops [$inst getName] 0
  }
}
set plain_flops 0
foreach inst $cells {
  if {[string match sg13g2_df* [[$inst getMaster] getName]]} {
    incr plain_flops
  }
}
if {$plain_flops} {
  fail "scan: $plain_flops flops without scan"
}

set inputs [lsort -dictionary [lmap bterm [$block getBTerms] {
  expr {[string match scan_in* [$bterm getName]] ? [$bterm getName] : [continue]}
}]]
set lengths {}
foreach input $inputs {
  set index [string range $input [string length scan_in] end]
  set target scan_out$index
  set net [[$block findBTerm $input] getNet]
  set length 0
  set ended ""
  while {$net ne "NULL"} {
    set next {}
    foreach load [loads_of $net] {
      lassign $load kind object inversions
      if {$kind eq "port" && [$object getName] eq $target} {
        set ended $target
      } elseif {$kind eq "iterm" && [[$object getMTerm] getName] eq "SCD"} {
        lappend next [$object getInst]
      } else {
        continue
      }
      if {$inversions % 2} {
        fail "chain $input: inverted link into [$kind eq "port" ? [$object getName] : [[$object getInst] getName]]"
      }
    }
    if {$ended ne "" || [llength $next] != 1} {
      break
    }
    set flop [lindex $next 0]
    if {![dict exists $scan_flops [$flop getName]] || [dict get $scan_flops [$flop getName]]} {
      break
    }
    dict set scan_flops [$flop getName] 1
    incr length
    set clock [source_of [[$flop findITerm CLK] getNet]]
    if {$clock ne "clk"} {
      fail "chain $input: [$flop getName] is clocked from $clock"
    }
    set enable [source_of [[$flop findITerm SCE] getNet]]
    if {$enable ne "scan_en"} {
      fail "chain $input: [$flop getName] takes its scan enable from $enable"
    }
    set net [[$flop findITerm Q] getNet]
  }
  if {$ended eq ""} {
    fail "chain $input: broken after $length flops"
  } elseif {$length > 1000} {
    fail "chain $input: $length flops, over 1,000"
  } else {
    pass "chain $input to $ended: $length flops"
  }
  lappend lengths $length
}
if {[llength $inputs] != 6} {
  fail "scan: [llength $inputs] chains, expected 6"
}
set unchained [llength [lsearch -all [dict values $scan_flops] 0]]
if {$unchained} {
  fail "scan: $unchained scan flops on no chain"
}
if {[llength $lengths] && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
  fail "scan: chains unbalanced, $lengths"
}

# Every clock gate opens in shift, so no gate may keep its test enable tied.
set tied 0
set gates 0
foreach inst $cells {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
  incr gates
  set source [source_of [[$inst findITerm SCE] getNet]]
  set driver [$block findInst [lindex [split $source /] 0]]
  if {$source eq "NULL" || ($driver ne "NULL" && [string match sg13g2_tie* [[$driver getMaster] getName]])} {
    incr tied
  }
}
if {$tied} {
  fail "clock gates: $tied of $gates with the test enable tied"
} else {
  pass "clock gates: $gates with a test enable"
}

if {$failures} {
  puts "CHECK FLOORPLAN FAIL: $failures"
  exit 1
}
puts "CHECK FLOORPLAN PASS"
