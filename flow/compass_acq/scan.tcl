set stage_in 3_pdn
source [file join [file dirname [info script]] load.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SCAN FLOPS
# Every flop becomes its scan twin under the same name, so that the netlist keeps
# the RTL's register names. The twin has two more pins and cannot be swapped in place.
set scan_twin {
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1
    sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}
set scan_enable [[$block findBTerm tp_scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $scan_twin $master]} continue
    set name [$inst getName]
    set group [$inst getGroup]
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && ![$iterm isSpecial]} {
            dict set pins [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block [[ord::get_db] findMaster [dict get $scan_twin $master]] $name]
    dict for {pin net} $pins { [$scan findITerm $pin] connect $net }
    [$scan findITerm SCE] connect $scan_enable
    if {$group ne "NULL"} { $group addInst $scan }
    incr swapped
}
global_connect
puts "scan flops: $swapped swapped"

# FIRST PLACEMENT
# Chains are stitched by location, so the cells get a plain placement first.
global_placement -density 0.6 -random_seed 7

# CHAINS
# Chains never mix clock domains: four clk chains of equal length, one rp_clk and one
# tp_tck chain, on tp_scan_in/tp_scan_out bits 24 to 29. Flops are taken in a snake
# over 50 um columns. A chain must not end on a synchronizer's first stage, whose
# output would then leave the block.
proc chain_order {cells} {
    set keyed {}
    foreach cell $cells {
        set inst [sta::sta_to_db_inst $cell]
        lassign [$inst getLocation] x y
        set column [expr {int($x / (50.0 * $::dbu))}]
        lappend keyed [list $column [expr {$column % 2 ? -$y : $y}] $inst]
    }
    lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }
}
proc first_stage {inst} {
    regexp {(^|\.)(meta|stage\\?\[0\\?\])(\$|\\?\[|_|$)} [$inst getName]
}
proc port_net {name} {
    set bterm [$::block findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
        $bterm connect $net
    }
    return $net
}
proc stitch {bit flops} {
    for {set last [expr {[llength $flops] - 1}]} {$last > 0 && [first_stage [lindex $flops $last]]} {incr last -1} {}
    set flops [concat [lreplace $flops $last $last] [list [lindex $flops $last]]]
    set previous [port_net "tp_scan_in\[$bit\]"]
    foreach inst $flops {
        [$inst findITerm SCD] connect $previous
        set previous [[$inst findITerm Q] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $::block "[$inst getName]_scan_q"]
            [$inst findITerm Q] connect $previous
        }
    }
    set out [$::block findBTerm "tp_scan_out\[$bit\]"]
    set tied [$out getNet]
    $out disconnect
    $out connect $previous
    # The RTL ties unstitched scan outputs low; the tie cell is dropped once unloaded.
    if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0} {
        set loads [lsearch -all -inline -not [lmap iterm [$tied getITerms] { $iterm getIoType }] OUTPUT]
        if {![llength $loads]} {
            foreach iterm [$tied getITerms] { odb::dbInst_destroy [$iterm getInst] }
            odb::dbNet_destroy $tied
        }
    }
    puts "chain $bit: [llength $flops] flops"
}

set scan_masters [lsort -unique [dict values $scan_twin]]
set registers {}
foreach clock {clk rp_clk tp_tck} {
    set cells {}
    foreach cell [all_registers -clock [get_clocks $clock] -cells] {
        if {[get_property [get_property $cell liberty_cell] name] in $scan_masters} { lappend cells $cell }
    }
    dict set registers $clock [chain_order $cells]
}

set clk_flops [dict get $registers clk]
set chains 4
set length [expr {int(ceil([llength $clk_flops] / double($chains)))}]
for {set chain 0} {$chain < $chains} {incr chain} {
    stitch [expr {24 + $chain}] [lrange $clk_flops [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
}
stitch 28 [dict get $registers rp_clk]
stitch 29 [dict get $registers tp_tck]

save_stage 4_scan
