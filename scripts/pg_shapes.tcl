read_db $::env(SHAPES_DB)
set block [ord::get_db_block]
set scale [expr {1.0 * [$block getDbUnitsPerMicron]}]
set out [open $::env(SHAPES_CSV) w]
puts $out "net,kind,layer,top_layer,xmin,ymin,xmax,ymax,cuts"

proc microns {value} { format %.4f [expr {$value / $::scale}] }

proc cut_count {via} {
    set cuts 0
    foreach box [$via getBoxes] {
        if {[[$box getTechLayer] getType] eq "CUT"} { incr cuts }
    }
    return $cuts
}

# SUPPLY WIRES AND VIAS
foreach name {VDD VSS} {
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "no net $name" }
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            set box [list [microns [$sbox xMin]] [microns [$sbox yMin]] [microns [$sbox xMax]] [microns [$sbox yMax]]]
            if {[$sbox isVia]} {
                set via [$sbox getTechVia]
                if {$via eq "NULL"} { set via [$sbox getBlockVia] }
                set bottom [[$via getBottomLayer] getName]
                set top [[$via getTopLayer] getName]
                puts $out [join [list $name via $bottom $top {*}$box [cut_count $via]] ,]
            } else {
                puts $out [join [list $name wire [[$sbox getTechLayer] getName] {} {*}$box 0] ,]
            }
        }
    }
}

# MACROS
# Their own supply pins carry current too, but they are no straps of the grid.
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    puts $out [join [list * macro {} {} [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]] 0] ,]
}
close $out
