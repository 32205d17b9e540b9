read_db $::env(SPARE_DB)
set report_file $::env(SPARE_REPORT)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures {}
proc fail {text} { lappend ::failures $text; puts "SPARE FAIL $text" }

# EXPECTED MIX
# Cells of each cluster, as flow/spares.tcl creates them.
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
set tie_master sky130_fd_sc_hd__conb_1
set kinds [concat tie [lmap {kind master count} $spare_mix { set kind }]]

# Largest Manhattan distance in um from a register to the centre of its nearest cluster.
set distance_limit 320.0

# CLUSTERS
# The placement step records the clusters that it created, so a cluster that is gone entirely is still missed.
set property [odb::dbStringProperty_find $block spare_clusters]
if {$property eq "NULL"} { error "spare_report: [$block getName] records no spare clusters" }
set clusters [$property getValue]

# USED BY AN ECO
# SPARE_USED names an ECO's patch table. The spares that it uses, and the tie outputs that it connects, are
# functional and are counted as used; the pins that it ties to a cluster's tie nets may load them.
set used {}
set tied_pins {}
if {[info exists ::env(SPARE_USED)] && $::env(SPARE_USED) ne ""} {
    set handle [open $::env(SPARE_USED)]
    while {[gets $handle line] >= 0} {
        lassign [split $line "\t"] action instance pin net
        if {$action eq "use" || ($action eq "connect" && [string match spare_*_tie $instance])} { lappend used $instance }
        if {$action eq "connect" && ([string match spare_*_low $net] || [string match eco_spare_*_high $net])} {
            lappend tied_pins $instance/$pin
        }
    }
    close $handle
    if {![llength $used]} { error "spare_report: $::env(SPARE_USED) uses no spare" }
}
set spares {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name]} continue
    if {![regexp {^(spare_\d+_\d+)_(tie|([a-z0-9]+)_(\d+))$} $name -> stem suffix kind index] || $stem ni $clusters} {
        fail "$name is no spare of a recorded cluster"
        continue
    }
    dict set spares $name $inst
}

# MIX, TIES AND LOADS
proc driver_of {net} {
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { return $iterm } }
    return NULL
}
proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set centres {}
foreach stem $clusters {
    set tie_name ${stem}_tie
    set tie_net NULL
    set members {}
    if {![dict exists $spares $tie_name]} {
        fail "$tie_name is missing"
    } else {
        set tie [dict get $spares $tie_name]
        lappend members $tie
        if {[[$tie getMaster] getName] ne $tie_master} { fail "$tie_name is a [[$tie getMaster] getName], not a $tie_master" }
        set tie_net [[$tie findITerm LO] getNet]
        if {$tie_net eq "NULL"} { fail "$tie_name drives no net" }
    }
    foreach {kind master_name count} $spare_mix {
        for {set index 0} {$index < $count} {incr index} {
            set name ${stem}_${kind}_$index
            if {![dict exists $spares $name]} { fail "$name is missing"; continue }
            set inst [dict get $spares $name]
            lappend members $inst
            if {[[$inst getMaster] getName] ne $master_name} { fail "$name is a [[$inst getMaster] getName], not a $master_name" }
            if {$name in $used} continue
            if {![$inst isDoNotTouch]} { fail "$name is not dont_touch" }
            foreach iterm [$inst getITerms] {
                set pin [[$iterm getMTerm] getName]
                set net [$iterm getNet]
                if {[$iterm isInputSignal]} {
                    if {$pin eq "CLK"} {
                        set driver [expr {$net eq "NULL" ? "NULL" : [driver_of $net]}]
                        if {$driver eq "NULL" || [string match sky130_fd_sc_hd__conb_* [[[$driver getInst] getMaster] getName]]} {
                            fail "$name/CLK is driven by no clock"
                        }
                    } elseif {$net eq "NULL" || $net ne $tie_net} {
                        fail "$name/$pin is not tied to $tie_name"
                    }
                } elseif {[$iterm isOutputSignal] && $net ne "NULL"} {
                    set loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
                    if {$loads} { fail "$name/$pin drives $loads loads on [$net getName]" }
                }
            }
        }
    }
    if {$tie_net ne "NULL"} {
        foreach iterm [$tie_net getITerms] {
            set load [$iterm getInst]
            set pin_name [$load getName]/[[$iterm getMTerm] getName]
            if {![string match ${stem}_* [$load getName]] && $pin_name ni $tied_pins} { fail "$tie_name also drives $pin_name" }
        }
        if {[llength [$tie_net getBTerms]]} { fail "$tie_name drives a port" }
    }
    if {[dict exists $spares $tie_name] && $tie_name ni $used && ![[dict get $spares $tie_name] isDoNotTouch]} {
        fail "$tie_name is not dont_touch"
    }
    if {[llength $members]} {
        set sum_x 0
        set sum_y 0
        foreach inst $members { lassign [centre $inst] x y; incr sum_x $x; incr sum_y $y }
        dict set centres $stem [list [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]]
    }
}

# REGIONS
# From the SRAM rows: the west band lies west of the array, the south region holds the south row and its channel,
# the north region the north row and its channel, the east region lies east of the north row, and the spine between
# the rows. A fence region of the floorplan, such as the sys corner, counts under its own name.
set macros [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? [$inst getBBox] : [continue]} }]
if {![llength $macros]} { error "spare_report: no SRAMs in [$block getName]" }
set array_west [tcl::mathfunc::min {*}[lmap box $macros { $box xMin }]]
set south_bottom [tcl::mathfunc::min {*}[lmap box $macros { $box yMin }]]
set north_bottom [tcl::mathfunc::max {*}[lmap box $macros { $box yMin }]]
set south_top [tcl::mathfunc::max {*}[lmap box $macros { expr {[$box yMin] == $south_bottom ? [$box yMax] : [continue]} }]]
set north_east [tcl::mathfunc::max {*}[lmap box $macros { expr {[$box yMin] == $north_bottom ? [$box xMax] : [continue]} }]]
proc region_of {x y} {
    global array_west south_top north_bottom north_east
    foreach region [[ord::get_db_block] getRegions] {
        foreach box [$region getBoundaries] {
            if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} { return [$region getName] }
        }
    }
    if {$x < $array_west} { return west }
    if {$y < $south_top} { return south }
    if {$y >= $north_bottom} { return [expr {$x < $north_east ? "north" : "east"}] }
    return spine
}
set region_names [concat {west south spine north east} [lmap region [$block getRegions] { $region getName }]]

# TABLE
set table {}
set cluster_counts {}
dict for {stem point} $centres { dict incr cluster_counts [region_of {*}$point] }
dict for {name inst} $spares {
    regexp {^(spare_\d+_\d+)_(tie|([a-z0-9]+)_\d+)$} $name -> stem suffix kind
    if {$suffix eq "tie"} { set kind tie }
    set region [expr {[dict exists $centres $stem] ? [region_of {*}[dict get $centres $stem]] : "none"}]
    dict incr table $region,$kind
    dict incr table total,$kind
}
set lines {}
lappend lines [format "%-12s %8s %s" region clusters [join [lmap kind $kinds { format %6s $kind }] " "]]
foreach region [concat $region_names total] {
    set row [format "%-12s %8s" $region [expr {$region eq "total" ? [dict size $centres] : [expr {[dict exists $cluster_counts $region] ? [dict get $cluster_counts $region] : 0}]}]]
    foreach kind $kinds { append row [format " %6d" [expr {[dict exists $table $region,$kind] ? [dict get $table $region,$kind] : 0}]] }
    lappend lines $row
}

# REACH
set farthest 0
set farthest_name none
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] || [[$inst getMaster] isBlock]} continue
    if {[$inst findITerm CLK] eq "NULL" || ([$inst findITerm Q] eq "NULL" && [$inst findITerm Q_N] eq "NULL")} continue
    lassign [centre $inst] x y
    set nearest -1
    dict for {stem point} $centres {
        lassign $point cluster_x cluster_y
        set distance [expr {abs($cluster_x - $x) + abs($cluster_y - $y)}]
        if {$nearest < 0 || $distance < $nearest} { set nearest $distance }
    }
    if {$nearest > $farthest} { set farthest $nearest; set farthest_name [$inst getName] }
}
set farthest [expr {$farthest / double($dbu)}]
lappend lines "" "farthest register from a cluster: [format %.1f $farthest] um (limit $distance_limit), $farthest_name"
if {$farthest > $distance_limit} { fail "$farthest_name lies [format %.1f $farthest] um from the nearest spare cluster, over $distance_limit" }
if {[llength $used]} {
    lappend lines "" "used by the ECO: [llength $used] ([join [lsort $used] {, }])"
    foreach name $used { if {![dict exists $spares $name]} { fail "the ECO uses $name, which is no spare" } }
}
lappend lines "" "failures: [llength $failures]"
foreach failure $failures { lappend lines "  $failure" }

set handle [open $report_file w]
puts $handle [join $lines "\n"]
close $handle
puts [join $lines "\n"]
if {[llength $failures]} { error "spare_report: [llength $failures] failures" }
puts "SPARE PASS"
