# SCAN ENABLE AND TEST MODE TREES
# Sizes at ss: clkinv_16 reaches 0.75 ns at 0.70 pF and clkbuf_16 at 0.50 pF. With SCE pins of 3.4-3.9 fF and wire of
# 0.18 fF/um (mean of met2 and met3), a leaf inverter takes about 80 pins in 0.50 pF (0.55 ns), a region inverter
# 8 leaf inputs (0.33 pF) and 1 mm of wire, and a feed buffer 0.35 pF (0.5 ns). No net spans more than 1.2 mm.
set block [ord::get_db_block]
set tree_wire_capacitance 0.000176 ;# pF per um
set tree_reach 1200.0 ;# um
set tree_leaf_load 0.50 ;# pF
set tree_region_load 0.50
set tree_feed_load 0.35
# Regions and leaves are inverters, so that every path holds two inversions. A load that synthesis fed through an
# inverter gets a leaf buffer instead.
set tree_inverter sky130_fd_sc_hd__clkinv_16
set tree_buffer sky130_fd_sc_hd__clkbuf_16

# MACROS
# Global placement leaves a few cells on the SRAMs. They are taken to the nearest edge, where detailed placement will
# put them, and so is any driver whose loads lie around a macro.
set tree_macro_boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend tree_macro_boxes [lmap edge [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {$edge / double([$block getDbUnitsPerMicron])} }]
}
proc tree_on_macro {x y} {
    foreach box $::tree_macro_boxes {
        lassign $box x0 y0 x1 y1
        if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} { return $box }
    }
    return {}
}
proc tree_off_macro {x y} {
    set box [tree_on_macro $x $y]
    if {![llength $box]} { return [list $x $y] }
    lassign $box x0 y0 x1 y1
    set edges [list [list [expr {$x - $x0}] [expr {$x0 - 3}] $y] [list [expr {$x1 - $x}] [expr {$x1 + 3}] $y] \
        [list [expr {$y - $y0}] $x [expr {$y0 - 3}]] [list [expr {$y1 - $y}] $x [expr {$y1 + 3}]]]
    return [lrange [lindex [lsort -real -index 0 $edges] 0] 1 2]
}

# LOADS AND DRIVERS
proc tree_pin_location {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [tree_off_macro [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
proc tree_pin_capacitance {iterm} {
    return [get_property [get_property [sta::db_to_sta_pin $iterm] liberty_port] capacitance]
}
proc tree_output {inst} {
    foreach iterm [$inst getITerms] { if {[$iterm isOutputSignal]} { return $iterm } }
    return NULL
}

# Loads of a port as {x y iterm pF fence inverted}. The port buffer and the inverters of synthesis on the way are
# removed, and the tree takes their place.
proc tree_port_loads {port} {
    set block [ord::get_db_block]
    set loads {}
    set removed {}
    set work [list [list [[$block findBTerm $port] getNet] 0]]
    while {[llength $work]} {
        set work [lassign $work item]
        lassign $item net inverted
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[regexp {^sky130_fd_sc_hd__(clk)?(buf|inv|bufinv)_\d+$} [[$inst getMaster] getName] -> clock kind]} {
                set next [[tree_output $inst] getNet]
                if {[llength [$next getBTerms]]} { error "scan_tree: [$inst getName] behind $port drives a port" }
                lappend work [list $next [expr {$kind in {inv bufinv} ? !$inverted : $inverted}]]
                lappend removed $inst
                continue
            }
            set group [$inst getGroup]
            set fence [expr {$group eq "NULL" ? "" : [$group getName]}]
            lappend loads [list {*}[tree_pin_location $iterm] $iterm [tree_pin_capacitance $iterm] $fence $inverted]
        }
    }
    set nets [lmap inst $removed { [tree_output $inst] getNet }]
    foreach inst $removed { odb::dbInst_destroy $inst }
    foreach net $nets {
        foreach iterm [$net getITerms] { $iterm disconnect }
        odb::dbNet_destroy $net
    }
    return $loads
}

# NET ESTIMATE
# The wire of a net is 0.9 of the length of its spanning tree, about the usual ratio of a Steiner tree to it, or
# 0.7 sqrt(n A) for a net of over 200 pins, which only needs to be split. A driver on a macro has loads on both
# sides of it, and the wire goes round. Returns pF and the half perimeter in um.
proc tree_spanning_length {points} {
    set count [llength $points]
    set nearest [lrepeat $count 1e30]
    set joined [lrepeat $count 0]
    lset joined 0 1
    set last 0
    set total 0.0
    for {set step 1} {$step < $count} {incr step} {
        lassign [lindex $points $last] last_x last_y
        set best 0
        set best_distance 1e30
        for {set index 0} {$index < $count} {incr index} {
            if {[lindex $joined $index]} continue
            lassign [lindex $points $index] x y
            set distance [expr {min([lindex $nearest $index], abs($x - $last_x) + abs($y - $last_y))}]
            lset nearest $index $distance
            if {$distance < $best_distance} { set best $index; set best_distance $distance }
        }
        lset joined $best 1
        set total [expr {$total + $best_distance}]
        set last $best
    }
    return $total
}
proc tree_net_estimate {x y items} {
    set points [concat [list [list $x $y]] $items]
    set xs [lmap point $points { lindex $point 0 }]
    set ys [lmap point $points { lindex $point 1 }]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $items] > 200} {
        set length [expr {0.7 * sqrt([llength $items] * $width * $height)}]
    } else {
        set length [expr {0.9 * [tree_spanning_length $points]}]
    }
    set box [tree_on_macro $x $y]
    if {[llength $box]} {
        lassign $box x0 y0 x1 y1
        set length [expr {$length + 2 * min($x1 - $x0, $y1 - $y0)}]
    }
    set pins [tcl::mathop::+ 0.0 {*}[lmap item $items { lindex $item 3 }]]
    return [list [expr {$pins + $::tree_wire_capacitance * $length}] [expr {$width + $height}]]
}
proc tree_fits {x y items budget} {
    lassign [tree_net_estimate $x $y $items] load span
    return [expr {$load <= $budget && $span <= $::tree_reach}]
}
proc tree_centre {items} {
    set x [tcl::mathop::+ 0.0 {*}[lmap item $items { lindex $item 0 }]]
    set y [tcl::mathop::+ 0.0 {*}[lmap item $items { lindex $item 1 }]]
    return [list [expr {$x / [llength $items]}] [expr {$y / [llength $items]}]]
}
proc tree_sorted_across {items} {
    set xs [lmap item $items { lindex $item 0 }]
    set ys [lmap item $items { lindex $item 1 }]
    set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    return [lsort -real -index [expr {$wide ? 0 : 1}] $items]
}

# CLUSTERS
# The number of groups comes once from the whole load, and bisection across the longer side shares it out by count.
# A group that still does not fit is halved.
proc tree_clusters {items budget {parts 0}} {
    if {$parts == 0} { set parts [expr {int(ceil([lindex [tree_net_estimate {*}[tree_centre $items] $items] 0] / $budget))}] }
    if {[llength $items] == 1 || ($parts <= 1 && [tree_fits {*}[tree_centre $items] $items $budget])} { return [list $items] }
    set parts [expr {max(2, $parts)}]
    set first [expr {max(1, [llength $items] * ($parts / 2) / $parts)}]
    set sorted [tree_sorted_across $items]
    return [concat [tree_clusters [lrange $sorted 0 $first-1] $budget [expr {$parts / 2}]] \
        [tree_clusters [lrange $sorted $first end] $budget [expr {$parts - $parts / 2}]]]
}

# Driver on the site grid, returned as an item itself
proc tree_driver {name master x y items fence} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    lassign [tree_off_macro $x $y] x y
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    $inst setLocation [expr {int($x * $dbu) / 460 * 460}] [expr {int($y * $dbu) / 2720 * 2720}]
    $inst setPlacementStatus PLACED
    if {$fence ne ""} { [$block findGroup $fence] addInst $inst }
    set net [odb::dbNet_create $block ${name}_net]
    [tree_output $inst] connect $net
    foreach item $items {
        set iterm [lindex $item 2]
        $iterm disconnect
        $iterm connect $net
    }
    set input [$inst findITerm A]
    return [list $x $y $input [tree_pin_capacitance $input] $fence 0]
}

# Feed buffers from a driver at x y. Items that fit are driven directly, others are halved, and a half whose
# centre lies beyond reach gets its buffer part of the way out, at an equal share of the distance.
proc tree_feed {port x y items} {
    if {[tree_fits $x $y $items $::tree_feed_load]} { return $items }
    set sorted [tree_sorted_across $items]
    set first [expr {max(1, [llength $items] / 2)}]
    set driven {}
    foreach half [list [lrange $sorted 0 $first-1] [lrange $sorted $first end]] {
        if {![llength $half]} continue
        if {[llength $half] == 1 && [tree_fits $x $y $half $::tree_feed_load]} { lappend driven {*}$half; continue }
        lassign [tree_centre $half] to_x to_y
        set step [expr {1.0 / ceil((abs($to_x - $x) + abs($to_y - $y)) / $::tree_reach)}]
        set at_x [expr {$x + $step * ($to_x - $x)}]
        set at_y [expr {$y + $step * ($to_y - $y)}]
        set name ${port}_region_[incr ::tree_regions($port)]
        lappend driven [tree_driver $name $::tree_buffer $at_x $at_y [tree_feed $port $at_x $at_y $half] ""]
    }
    return $driven
}

# BUILD
# Leaves are grouped by fence and polarity, regions by fence. Feed buffers take region names and stay outside the
# fences, as the root does.
foreach port {scan_en test_mode} {
    set loads [tree_port_loads $port]
    dict set tree_loads $port [llength $loads]
    set tree_regions($port) -1

    # Leaves
    set leaves {}
    foreach key [lsort -unique [lmap load $loads { lrange $load 4 5 }]] {
        lassign $key fence inverted
        set members [lmap load $loads { expr {[lrange $load 4 5] eq $key ? $load : [continue]} }]
        foreach group [tree_clusters $members $tree_leaf_load] {
            set master [expr {$inverted ? $tree_buffer : $tree_inverter}]
            lappend leaves [tree_driver ${port}_leaf_[llength $leaves] $master {*}[tree_centre $group] $group $fence]
        }
    }

    # Regions
    set regions {}
    foreach fence [lsort -unique [lmap leaf $leaves { lindex $leaf 4 }]] {
        set members [lmap leaf $leaves { expr {[lindex $leaf 4] eq $fence ? $leaf : [continue]} }]
        foreach group [tree_clusters $members $tree_region_load] {
            lappend regions [tree_driver ${port}_region_[incr tree_regions($port)] $tree_inverter {*}[tree_centre $group] $group $fence]
        }
    }

    # Feed buffers, tier by tier while the count falls
    set items $regions
    while {[llength $items] > 1} {
        set groups [tree_clusters $items $tree_feed_load]
        if {[llength $groups] >= [llength $items]} break
        set items [lmap group $groups {
            if {[llength $group] == 1} { lindex $group 0 } else {
                tree_driver ${port}_region_[incr tree_regions($port)] $tree_buffer {*}[tree_centre $group] $group ""
            }
        }]
    }

    # Root in the first row at the pin
    set dbu [$block getDbUnitsPerMicron]
    set pin_box [[$block findBTerm $port] getBBox]
    set core [$block getCoreArea]
    set x [expr {min(max(([$pin_box xMin] + [$pin_box xMax]) / 2, [$core xMin]), [$core xMax] - 20 * $dbu) / double($dbu)}]
    set y [expr {min(max(([$pin_box yMin] + [$pin_box yMax]) / 2, [$core yMin]), [$core yMax] - 3 * $dbu) / double($dbu)}]
    set root [tree_driver ${port}_root $tree_buffer $x $y [tree_feed $port $x $y $items] ""]
    [lindex $root 2] connect [[$block findBTerm $port] getNet]

    # Keep through repair
    set_dont_touch [get_cells -regexp "${port}_(root|region_\\d+|leaf_\\d+)"]
    set_dont_touch [get_nets -regexp "${port}_(root|region_\\d+|leaf_\\d+)_net"]
    set_dont_touch [get_nets -of_objects [get_ports $port]]
}
global_connect

# TREE SUMMARY
# An input without an input delay arrives at time zero, so the arrival at a load is its delay from the pin. Before
# legalization a few registers still lie on the SRAMs and their wires go round, so these slews can run high.
proc tree_levels {net} {
    set depth 0
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![regexp {_(root|region_\d+|leaf_\d+)$} [$inst getName]]} continue
        set depth [expr {max($depth, 1 + [tree_levels [[tree_output $inst] getNet]])}]
    }
    return $depth
}
estimate_parasitics -placement
foreach port {scan_en test_mode} {
    set fanout 0
    set slew 0.0
    set arrival 0.0
    foreach net [get_nets -regexp "${port}_(root|region_\\d+|leaf_\\d+)_net"] {
        set pins [get_pins -of_objects $net]
        set fanout [expr {max($fanout, [llength $pins] - 1)}]
        foreach pin $pins {
            set slew [expr {max($slew, [get_property $pin slew_max])}]
            if {[get_property $pin direction] eq "input" && ![string match ${port}_* [get_name [get_property $pin instance]]]} {
                set arrival [expr {max($arrival, [get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
            }
        }
    }
    set cells [llength [get_cells -regexp "${port}_(root|region_\\d+|leaf_\\d+)"]]
    puts [format "scan_tree: %s tree of %d levels, %d cells, %d loads, fanout %d, slew %.3f ns, latest arrival %.2f ns" \
        $port [tree_levels [[$block findBTerm $port] getNet]] $cells [dict get $tree_loads $port] $fanout $slew $arrival]
}
