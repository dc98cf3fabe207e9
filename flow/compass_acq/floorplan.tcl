source [file join [file dirname [info script]] load.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { expr {$value / double($::dbu)} }

# OUTLINE
# The partition side comes from its abstract. The die is 3:2 with two partitions and
# a channel of 95 Metal3 tracks in each column, and the spine between the columns.
set partition [[ord::get_db] findMaster subarray_corr]
set side [um [$partition getWidth]]
if {[$partition getWidth] != [$partition getHeight]} {
    error "subarray_corr abstract is [um [$partition getWidth]] x [um [$partition getHeight]] um, not square"
}
set row_height 3.78
set site_width 0.48
set channel [expr {95 * 0.42}]
set margin_y [expr {27 * $row_height}]
set margin_x [expr {209 * $site_width}]
set core_rows [expr {int(ceil((2 * $side + $channel) / $row_height - 0.001))}]
set die_h [expr {2 * $margin_y + $core_rows * $row_height}]
set die_w [expr {round(1.5 * $die_h / $site_width) * $site_width}]
if {fmod($side, 0.42) > 0.001 && fmod($side, 0.42) < 0.419} {
    puts "WARNING: partition side $side um is off the 0.42 um track grid, so mirrored copies put their pins off track"
}

initialize_floorplan -site CoreSite \
    -die_area [list 0 0 $die_w $die_h] \
    -core_area [list $margin_x $margin_y [expr {$die_w - $margin_x}] [expr {$die_h - $margin_y}]]

make_kit_tracks

# PARTITIONS
# Mirrored copies put every partition's pins on the edge that faces the spine.
set core_x0 $margin_x
set core_y0 $margin_y
set core_x1 [expr {$die_w - $margin_x}]
set core_y1 [expr {$die_h - $margin_y}]
set west_x $core_x0
set east_x [expr {$core_x1 - $side}]
set south_y $core_y0
set north_y [expr {$core_y0 + $side + $channel}]
foreach {name x y orient} [list \
        u_subarray0 $west_x $north_y R0 \
        u_subarray1 $west_x $south_y MX \
        u_subarray2 $east_x $north_y MY \
        u_subarray3 $east_x $south_y R180] {
    place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
    set inst [$block findInst $name]
    $inst setPlacementStatus FIRM
    # The top routes TopMetal1 only outside the partitions.
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer TopMetal1] \
        {*}[lmap value [list $x $y [expr {$x + $side}] [expr {$y + $side}]] { expr {round($value * $dbu)} }]
}

# CAPTURE RAMS
# Both stand in the spine north of the channels, pins down towards the capture and
# refinement logic at the spine's middle, ram0 on the side of subarrays 0 and 1.
set spine_x0 [expr {$west_x + $side}]
set spine_x1 $east_x
set ram_y [expr {$core_y0 + round(($north_y + 150.0 - $core_y0) / $row_height) * $row_height}]
set ram_gap 60.0
foreach {name x} [list \
        u_capture_ram0.u_macro [expr {$spine_x0 + $ram_gap}] \
        u_capture_ram1.u_macro [expr {$spine_x1 - $ram_gap - [um [[[$block findInst u_capture_ram1.u_macro] getMaster] getWidth]]}]] {
    set x [expr {round($x / $site_width) * $site_width}]
    place_macro -macro_name $name -location [list $x $ram_y] -orientation R0 -exact
    [$block findInst $name] setPlacementStatus FIRM
}

# ROWS
# Rows stop 10 um short of the partitions' spine edges and of the RAMs, and 20 um
# below the RAMs' pin edge, which leaves room to reach their pins.
foreach {pattern halo} {u_subarray* {10 0 10 0} u_capture_ram* {10 20 10 10}} {
    foreach inst [$block getInsts] {
        if {![string match $pattern [$inst getName]]} continue
        odb::dbBox_create $inst {*}[lmap value $halo { expr {round($value * $dbu)} }]
    }
}
cut_rows

# POCKETS
# The west channel keeps rows only at its west end for the fe_ registers, and the east
# channel only at its east end for the dm_ skid buffer. The rest of each channel has no
# rows, so no rails or via stacks take its tracks, and a placement blockage. Each pocket
# is as long as its cells need at half density with scan flops in place of plain ones.
# Its rows keep one row clear of the partitions, so that no rail runs along their edges.
# Stage 1 of the result stream is the east skid buffer: bits 64 to 127 of the packed
# stage data, valid bit 1 and that stage's clock gates. Names hold escaped brackets.
set fe_pocket_cells {^u_fe_pocket\.}
set dm_pocket_cells {^u_result_stream\.((main|skid)_(data\\?\[(6[4-9]|[7-9][0-9]|1[01][0-9]|12[0-7])\\?\]|valid\\?\[1\\?\])|g_stage\\?\[1\\?\]\.)}
set channel_y0 [expr {$core_y0 + $side}]
set channel_y1 $north_y
set scan_master [[ord::get_db] findMaster sg13g2_sdfrbpq_1]
proc pocket_cells {pattern} {
    set cells [lsearch -all -inline -regexp -index 0 [lmap inst [$::block getInsts] { list [$inst getName] $inst }] $pattern]
    if {![llength $cells]} { error "no cell matches the pocket pattern $pattern" }
    lmap entry $cells { lindex $entry 1 }
}
proc pocket_length {pattern} {
    set area 0.0
    foreach inst [pocket_cells $pattern] {
        set master [$inst getMaster]
        if {[$master isSequential]} { set master $::scan_master }
        set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
    set rows [expr {floor(($::channel_y1 - $::channel_y0) / $::row_height) - 2}]
    expr {ceil($area / 0.5 / ($rows * $::row_height) / 10.0) * 10.0}
}
set fe_length [pocket_length $fe_pocket_cells]
set dm_length [pocket_length $dm_pocket_cells]
set fe_pocket [list $core_x0 [expr {$core_x0 + $fe_length}]]
set dm_pocket [list [expr {$core_x0 + floor(($core_x1 - $dm_length - $core_x0) / $site_width) * $site_width}] $core_x1]
puts "fe_ pocket $fe_length um, dm_ pocket $dm_length um"

set spine_rows [list [expr {$spine_x0 + 10.0}] [expr {$spine_x1 - 10.0}]]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[um [$box yMin]] < $channel_y0 - 0.001 || [um [$box yMax]] > $channel_y1 + 0.001} continue
    set inner [expr {[um [$box yMin]] > $channel_y0 + $row_height - 0.001 && [um [$box yMax]] < $channel_y1 - $row_height + 0.001}]
    set site [$row getSite]
    set name [$row getName]
    set origin [$row getOrigin]
    set orient [$row getOrient]
    set x0 [um [$box xMin]]
    set x1 [um [$box xMax]]
    odb::dbRow_destroy $row
    set pieces $spine_rows
    if {$inner} { set pieces [concat $fe_pocket $spine_rows $dm_pocket] }
    foreach {piece_x0 piece_x1} $pieces {
        set from [expr {max($x0, $piece_x0)}]
        set from [expr {$core_x0 + ceil(($from - $core_x0) / $site_width - 0.001) * $site_width}]
        set to [expr {min($x1, $piece_x1)}]
        set sites [expr {int(floor(($to - $from) / $site_width + 0.001))}]
        if {$sites <= 0} continue
        odb::dbRow_create $block ${name}_$piece_x0 $site [expr {round($from * $dbu)}] [lindex $origin 1] \
            $orient HORIZONTAL $sites [expr {round($site_width * $dbu)}]
    }
}
foreach {x0 x1} [list [lindex $fe_pocket 1] $spine_x0 $spine_x1 [lindex $dm_pocket 0]] {
    create_blockage -region [list $x0 $channel_y0 $x1 $channel_y1]
}

# The pocket cells are fenced to their pocket; other cells may join them.
foreach {region_name pattern pocket} [list fe_pocket $fe_pocket_cells $fe_pocket dm_pocket $dm_pocket_cells $dm_pocket] {
    set region [odb::dbRegion_create $block $region_name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region {*}[lmap value [list [lindex $pocket 0] $channel_y0 [lindex $pocket 1] $channel_y1] { expr {round($value * $dbu)} }]
    set group [odb::dbGroup_create $region $region_name]
    foreach inst [pocket_cells $pattern] { $group addInst $inst }
}

save_stage 1_floorplan
