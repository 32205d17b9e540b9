# SPARE CELLS
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# GRID
# A pitch of 226.2 um centres 12 columns by 6 rows on the core, of which 38 points lie in the standard-cell area.
set spare_pitch [expr {int(226.2 * $dbu)}]
set columns [expr {max(1, ([$core xMax] - [$core xMin]) / $spare_pitch)}]
set rows [expr {max(1, ([$core yMax] - [$core yMin]) / $spare_pitch)}]
set grid_x0 [expr {([$core xMin] + [$core xMax] - ($columns - 1) * $spare_pitch) / 2}]
set grid_y0 [expr {([$core yMin] + [$core yMax] - ($rows - 1) * $spare_pitch) / 2}]

# Keep-outs: every macro with a 10 um halo, and the blockages over the channels and gaps.
set halo [expr {10 * $dbu}]
set keep_outs {}
set macros_and_channels {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend keep_outs [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    lappend macros_and_channels [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend keep_outs [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    lappend macros_and_channels [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# A grid point is kept where a cluster of 40 by 16 um around it is clear.
set half_width [expr {20 * $dbu}]
set half_height [expr {8 * $dbu}]
set points {}
for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
        set x [expr {$grid_x0 + $column * $spare_pitch}]
        set y [expr {$grid_y0 + $row * $spare_pitch}]
        set x0 [expr {$x - $half_width}]
        set y0 [expr {$y - $half_height}]
        set x1 [expr {$x + $half_width}]
        set y1 [expr {$y + $half_height}]
        if {$x0 < [$core xMin] || $y0 < [$core yMin] || $x1 > [$core xMax] || $y1 > [$core yMax]} continue
        set clear 1
        foreach box $keep_outs {
            lassign $box bx0 by0 bx1 by1
            if {$x0 < $bx1 && $bx0 < $x1 && $y0 < $by1 && $by0 < $y1} { set clear 0; break }
        }
        if {$clear} { lappend points [list $column $row $x $y] }
    }
}
if {![llength $points]} { error "spares: no grid point lies in the standard-cell area" }

# REGISTERS AND CLOCK NETS
# A spare flip-flop is clocked, because the timer counts a register without a clock as an error. It takes the
# domain of the nearest register and the net that holds most registers of that domain, so never the few registers
# ahead of the smp stop gate.
proc is_register {inst} {
    return [expr {[$inst findITerm CLK] ne "NULL" && ([$inst findITerm Q] ne "NULL" || [$inst findITerm Q_N] ne "NULL")}]
}
proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set registers {}
set sinks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![is_register $inst]} continue
    set clock_term [$inst findITerm CLK]
    if {[$clock_term getNet] eq "NULL"} continue
    lappend registers $inst
    set name [[$clock_term getNet] getName]
    if {![dict exists $sinks $name]} {
        dict set clocks_of $name [lmap clock [get_property [sta::db_to_sta_pin $clock_term] clocks] { get_name $clock }]
    }
    dict incr sinks $name
}
set main_nets {}
foreach {name count} [lsort -stride 2 -index 1 -integer -decreasing $sinks] {
    foreach clock [dict get $clocks_of $name] { if {![dict exists $main_nets $clock]} { dict set main_nets $clock $name } }
}
set main_names [dict values $main_nets]

# A cluster whose grid point lies in a fence joins the fence's group, or detailed placement moves it out, and its
# flip-flop takes the clock of the registers there.
proc group_at {x y} {
    foreach region [[ord::get_db_block] getRegions] {
        foreach box [$region getBoundaries] {
            if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} { return [lindex [$region getGroups] 0] }
        }
    }
    return NULL
}
proc nearest_clock_net {x y group registers main_names} {
    set best NULL
    set best_distance 0
    foreach inst $registers {
        set net [[$inst findITerm CLK] getNet]
        if {[$net getName] ni $main_names || [$inst getGroup] ne $group} continue
        lassign [centre $inst] register_x register_y
        set distance [expr {abs($register_x - $x) + abs($register_y - $y)}]
        if {$best eq "NULL" || $distance < $best_distance} { set best $net; set best_distance $distance }
    }
    return $best
}

# MIX
# Kind, master and count in each cluster.
set spare_mix {
    inv    sky130_fd_sc_hd__inv_2     2
    buf    sky130_fd_sc_hd__buf_2     1
    nand2  sky130_fd_sc_hd__nand2_1   2
    nor2   sky130_fd_sc_hd__nor2_1    1
    a21oi  sky130_fd_sc_hd__a21oi_1   1
    mux2   sky130_fd_sc_hd__mux2_1    1
    xor2   sky130_fd_sc_hd__xor2_1    1
    dfrtp  sky130_fd_sc_hd__dfrtp_1   1
}
set tie_master [$db findMaster sky130_fd_sc_hd__conb_1]
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# CLUSTERS
# Cells go in three rows around the grid point, the tie cell first, and stay PLACED for the detailed placement that
# follows. Every input but a clock is tied low, which also holds the flip-flop in reset.
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
proc snap {value origin step} { return [expr {$origin + ($value - $origin) / $step * $step}] }
set gates {}
set flops {}
set cluster_names {}
set counts {}
foreach point $points {
    lassign $point column row x y
    set stem spare_${column}_$row
    set group [group_at $x $y]
    set clock_net [nearest_clock_net $x $y $group $registers $main_names]
    if {$clock_net eq "NULL"} { error "spares: no register clock near $stem" }
    set left [expr {$x - 10 * $dbu}]
    set cursors [list [expr {$left + 3 * $site_width + [$tie_master getWidth]}] $left $left]
    set lane 0

    set tie [odb::dbInst_create $block $tie_master ${stem}_tie]
    set low [odb::dbNet_create $block ${stem}_low]
    [$tie findITerm LO] connect $low
    $tie setLocation [snap [expr {$left + $site_width}] [$core xMin] $site_width] [snap [expr {$y - $row_height}] [$core yMin] $row_height]
    $tie setPlacementStatus PLACED
    set members [list $tie]

    foreach {kind master_name count} $spare_mix {
        set master [$db findMaster $master_name]
        for {set index 0} {$index < $count} {incr index} {
            set inst [odb::dbInst_create $block $master ${stem}_${kind}_$index]
            foreach iterm [$inst getITerms] {
                if {![$iterm isInputSignal]} continue
                if {[[$iterm getMTerm] getName] eq "CLK"} { $iterm connect $clock_net } else { $iterm connect $low }
            }
            set cursor [lindex $cursors $lane]
            $inst setLocation [snap $cursor [$core xMin] $site_width] [snap [expr {$y + ($lane - 1) * $row_height}] [$core yMin] $row_height]
            $inst setPlacementStatus PLACED
            lset cursors $lane [expr {$cursor + [$master getWidth] + $site_width}]
            set lane [expr {($lane + 1) % 3}]
            if {[is_register $inst]} { lappend flops $inst } else { lappend gates $inst }
            lappend members $inst
            dict incr counts $kind
        }
    }
    if {$group ne "NULL"} { foreach inst $members { $group addInst $inst } }
    lappend cluster_names $stem
}
global_connect

# KEEP
# Repair may resize or remove a cell that drives nothing, so every spare is held. The clock trunk and tree reconnect
# the flip-flops' clock pins, which dont_touch forbids (ODB-0370), so the clock tree step releases them until its
# tree is built. The clusters are recorded in the database for the spare report.
set_dont_touch [get_cells [concat [lmap stem $cluster_names { list ${stem}_tie }] [lmap inst [concat $gates $flops] { $inst getName }]]]
odb::dbStringProperty_create $block spare_clusters $cluster_names

# REACH
# Manhattan distance from each register to the nearest grid point that holds a cluster. Registers that global
# placement left over an SRAM or in a channel are not counted, since legalization moves them out.
set farthest 0
set farthest_name none
set uncounted 0
foreach inst $registers {
    lassign [centre $inst] register_x register_y
    set counted 1
    foreach box $macros_and_channels {
        lassign $box x0 y0 x1 y1
        if {$register_x >= $x0 && $register_x < $x1 && $register_y >= $y0 && $register_y < $y1} { set counted 0; break }
    }
    if {!$counted} { incr uncounted; continue }
    set nearest -1
    foreach point $points {
        lassign $point column row x y
        set distance [expr {abs($register_x - $x) + abs($register_y - $y)}]
        if {$nearest < 0 || $distance < $nearest} { set nearest $distance }
    }
    if {$nearest > $farthest} { set farthest $nearest; set farthest_name [$inst getName] }
}
puts "spares: [llength $points] clusters at a pitch of [format %.1f [expr {$spare_pitch / double($dbu)}]] um,\
    [expr {[llength $gates] + [llength $flops]}] cells and [llength $points] tie cells"
puts "spares: [join [lmap {kind count} $counts { list $kind $count }] {, }]"
puts "spares: every register lies within [format %.1f [expr {$farthest / double($dbu)}]] um of a cluster at global placement,\
    the farthest $farthest_name ($uncounted over an SRAM or in a channel not counted)"
