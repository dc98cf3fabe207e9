source flow/common/sg13g2.tcl
set design $::env(CHECK_DESIGN)
set corner $::env(CHECK_CORNER)
set view $::env(CHECK_VIEW)
set skew_limit $::env(CHECK_SKEW)
set failures 0

proc fail {text} {
  puts "FAIL $text"
  incr ::failures
}

proc pass {text} {
  puts "ok   $text"
}

# DESIGN
# The routed database at one corner, extracted, with the constraints of the views
# (no driving cell on the clock port) so that latencies compare with the views.
read_kit $corner [list $sram_master]
read_db $design
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
source $platform_dir/setRC.tcl
tool_hook extract
set block [ord::get_db_block]

# The latency of a clock pin's rising edge, midway between early and late.
proc latency {pin} {
  set text [with_output_to_variable report_arrival -digits 6 $pin]
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no rising clk arrival at [get_full_name $pin]: $text"
  }
  expr {($early + $late) / 2.0}
}
proc with_output_to_variable {args} {
  set file [file tempfile name]
  close $file
  {*}$args > $name
  set handle [open $name]
  set text [read $handle]
  close $handle
  file delete $name
  return $text
}

# REGISTERS
# Every flop's clock pin. Clock gates are branch points of the tree, not sinks.
set registers {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match sg13g2_sdf* $master] && ![string match sg13g2_df* $master]} continue
  dict set registers [$inst getName] [latency [get_pins [$inst getName]/CLK]]
}
if {[dict size $registers] == 0} {
  fail "no registers found in $design"
  puts "CHECK CLOCK TREE FAIL: $failures"
  exit 1
}
set times [dict values $registers]
set low [tcl::mathfunc::min {*}$times]
set high [tcl::mathfunc::max {*}$times]
set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
set skew [expr {$high - $low}]
puts [format "     %d registers, latency %.3f to %.3f ns, mean %.3f ns" [llength $times] $low $high $mean]
if {$skew > $skew_limit} {
  set late [lindex [lsort -stride 2 -index 1 -real -decreasing $registers] 0]
  fail [format "skew %.3f ns over %.3f ns (latest %s)" $skew $skew_limit $late]
} else {
  pass [format "skew %.3f ns within %.3f ns at %s" $skew $skew_limit $corner]
}

# SRAMS
# Each SRAM's clock pins hang on the register tree. The tree clocks them a little
# early for their read path, which sign-off allows up to 3% of the period from
# the mean.
set period [get_property [get_clocks clk] period]
set window [expr {0.03 * $period}]
proc reaches_registers {net depth} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_*df* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
      return 1
    }
    if {$depth > 0 && [string match sg13g2_buf_* $master]} {
      set out [[$inst findITerm X] getNet]
    } elseif {$depth > 0 && $master eq "sg13g2_slgcp_1" && [[$iterm getMTerm] getName] eq "CLK"} {
      set out [[$inst findITerm GCLK] getNet]
    } else {
      continue
    }
    if {$out ne "NULL" && [reaches_registers $out [expr {$depth - 1}]]} {
      return 1
    }
  }
  return 0
}

# The first net above the leaf with more than one load is where the SRAM's
# branch leaves the tree. It must lead to registers too, and lie below the root
# buffer, or the SRAMs would have a tree of their own.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}
proc load_count {net} {
  llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? 1 : [continue]}}]
}
proc shares_branch {net} {
  while {[load_count $net] == 1} {
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  set depth 0
  set above $net
  while {[set driver [driver_of $above]] ne "NULL" && [incr depth] < 64} {
    set input [expr {[$driver findITerm A] ne "NULL" ? [$driver findITerm A] : [$driver findITerm CLK]}]
    set above [$input getNet]
  }
  expr {$depth >= 2 && [reaches_registers $net 8]}
}

set srams 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach name {A_CLK B_CLK} {
    incr srams
    set pin [get_pins [$inst getName]/$name]
    set time [latency $pin]
    set net [[$inst findITerm $name] getNet]
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    set shared [expr {$driver ne "NULL" && [shares_branch [[$driver findITerm A] getNet]]}]
    set good 1
    if {abs($time - $mean) > $window} {
      fail [format "%s/%s at %.3f ns, over %.3f ns from the registers' mean" [$inst getName] $name $time $window]
      set good 0
    }
    if {!$shared} {
      fail "[$inst getName]/$name: its branch leaves the tree at the root or leads to no register"
      set good 0
    }
    if {$good} {
      pass [format "%s/%s at %.3f ns on the register tree, %+.3f ns from the mean" [$inst getName] $name $time [expr {$time - $mean}]]
    }
  }
}
if {$srams == 0} {
  fail "no SRAM clock pins found"
}

# INSERTION DELAY
# The mean latency must lie between the clock tree paths that the view gives the
# top for a sharp clock edge, or the top balances its tree to a wrong figure.
set handle [open $view]
set text [read $handle]
close $handle
set bounds {}
foreach kind {min max} {
  set at [string first "timing_type : ${kind}_clock_tree_path;" $text]
  if {$at < 0 || ![regexp {cell_rise\([^)]*\)\s*.\s*values\("([-0-9.]+)} [string range $text $at end] -> value]} {
    fail "$view has no ${kind}_clock_tree_path"
    continue
  }
  dict set bounds $kind $value
}
if {[dict size $bounds] == 2} {
  if {$mean < [dict get $bounds min] || $mean > [dict get $bounds max]} {
    fail [format "insertion delay %.3f ns outside the view's %.3f to %.3f ns" $mean [dict get $bounds min] [dict get $bounds max]]
  } else {
    pass [format "insertion delay %.3f ns within the view's %.3f to %.3f ns" $mean [dict get $bounds min] [dict get $bounds max]]
  }
}

if {$failures} {
  puts "CHECK CLOCK TREE FAIL: $failures"
  exit 1
}
puts "CHECK CLOCK TREE PASS"
