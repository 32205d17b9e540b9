# CLOCK GATES
# Sourced by place.tcl after global placement. Synthesis gives each enable one clock gate (clock_gate_N), however many
# registers it holds. Here each gate's registers are cut by k-means on their placed locations into parts of at most
# $gate_bits registers and $gate_span um of half perimeter, and each part gets a copy of the gate
# (clock_gate_N_part_M) at its centre, with the same clock, enable and test enable. A gate then drives its registers directly, as a leaf buffer of the tree would, and
# the tree builder sees it as one sink of its group. All gates take sky130_fd_sc_hd__sdlclkp_4: at ss the _2 took
# 0.75 to 0.95 ns to drive 33 to 40 registers, against about two leaf levels of the tree.
set gate_bits 40
set gate_master [[ord::get_db] findMaster sky130_fd_sc_hd__sdlclkp_4]

proc gate_location {iterm} {
    set box [[$iterm getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Parts of {x y iterm} points by k-means, seeded along the longer side; each part is {x y members}.
proc gate_parts {points count} {
    set xs [lmap point $points { lindex $point 0 }]
    set ys [lmap point $points { lindex $point 1 }]
    set axis [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >= ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 0 : 1}]
    set sorted [lsort -integer -index $axis $points]
    set centres {}
    for {set index 0} {$index < $count} {incr index} {
        lappend centres [lrange [lindex $sorted [expr {int(($index + 0.5) * [llength $sorted] / $count)}]] 0 1]
    }
    for {set round 0} {$round < 20} {incr round} {
        set members [lrepeat $count {}]
        foreach point $points {
            lassign $point x y
            set best 0
            set best_distance 1e30
            for {set index 0} {$index < $count} {incr index} {
                lassign [lindex $centres $index] cx cy
                set distance [expr {abs($x - $cx) + abs($y - $cy)}]
                if {$distance < $best_distance} { set best $index; set best_distance $distance }
            }
            lset members $best [concat [lindex $members $best] [list $point]]
        }
        set centres {}
        foreach part $members {
            set n [llength $part]
            if {$n == 0} { lappend centres {0 0}; continue }
            set sx 0
            set sy 0
            foreach point $part { incr sx [lindex $point 0]; incr sy [lindex $point 1] }
            lappend centres [list [expr {$sx / $n}] [expr {$sy / $n}]]
        }
    }
    # k-means can leave a part over the limit; its farthest members go to the nearest part with room.
    set limit $::gate_bits
    for {set index 0} {$index < $count} {incr index} {
        while {[llength [lindex $members $index]] > $limit} {
            lassign [lindex $centres $index] cx cy
            set part [lsort -integer -decreasing -command [list apply {{cx cy a b} {
                expr {(abs([lindex $a 0] - $cx) + abs([lindex $a 1] - $cy)) - (abs([lindex $b 0] - $cx) + abs([lindex $b 1] - $cy))}
            }} $cx $cy] [lindex $members $index]]
            set point [lindex $part 0]
            lset members $index [lrange $part 1 end]
            set target -1
            set target_distance 1e30
            for {set other 0} {$other < $count} {incr other} {
                if {$other == $index || [llength [lindex $members $other]] >= $limit} continue
                lassign [lindex $centres $other] ox oy
                set distance [expr {abs([lindex $point 0] - $ox) + abs([lindex $point 1] - $oy)}]
                if {$distance < $target_distance} { set target $other; set target_distance $distance }
            }
            lset members $target [concat [lindex $members $target] [list $point]]
        }
    }
    set result {}
    foreach centre $centres part $members { if {[llength $part]} { lappend result [list {*}$centre $part] } }
    return $result
}

# Half perimeter of a part's registers, in database units.
set gate_span 500
proc part_span {members} {
    set xs [lmap point $members { lindex $point 0 }]
    set ys [lmap point $members { lindex $point 1 }]
    return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

set gates [lsort -dictionary [lmap inst [$block getInsts] {
    if {![string match clock_gate_* [$inst getName]] || ![string match sky130_fd_sc_hd__sdlclkp_* [[$inst getMaster] getName]]} continue
    set inst
}]]
set gate_count 0
set gated_registers 0
foreach gate $gates {
    set name [$gate getName]
    set output [[$gate findITerm GCLK] getNet]
    set points {}
    foreach iterm [$output getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] ne "CLK" || [$inst findITerm Q] eq "NULL"} { error "clock_gates: $name drives [$inst getName]/[[$iterm getMTerm] getName], not a register's clock" }
        lappend points [list {*}[gate_location $iterm] $iterm]
    }
    if {[llength $points] == 0} { error "clock_gates: $name drives no register" }
    set connections {}
    foreach pin {CLK GATE SCE} { lappend connections $pin [[$gate findITerm $pin] getNet] }
    $gate swapMaster $gate_master
    # More parts while one spans more than $gate_span: a gate and its tree over 830 um took 1.45 ns at ss.
    set count [expr {int(ceil([llength $points] / double($gate_bits)))}]
    while 1 {
        set parts [gate_parts $points $count]
        set widest 0
        foreach part $parts { set widest [expr {max($widest, [part_span [lindex $part 2]])}] }
        if {$widest <= $gate_span * $dbu || $count * 8 >= [llength $points]} break
        incr count
    }
    set index 0
    foreach part $parts {
        lassign $part x y members
        if {$index == 0} {
            set copy $gate
            set net $output
        } else {
            set copy [odb::dbInst_create $block $gate_master ${name}_part_$index]
            foreach {pin pin_net} $connections { [$copy findITerm $pin] connect $pin_net }
            set net [odb::dbNet_create $block ${name}_part_${index}_clock]
            [$copy findITerm GCLK] connect $net
            foreach point $members {
                set iterm [lindex $point 2]
                $iterm disconnect
                $iterm connect $net
            }
        }
        $net setSigType CLOCK
        # A part inside the sys fence puts its gate there too.
        set group [[lindex $members 0 2] getInst]
        set group [$group getGroup]
        if {$group ne "NULL" && [$copy getGroup] eq "NULL"} { $group addInst $copy }
        $copy setLocation [expr {int($x) / 460 * 460}] [expr {int($y) / 2720 * 2720}]
        $copy setPlacementStatus PLACED
        incr gate_count
        incr gated_registers [llength $members]
        incr index
    }
}
puts "place: [llength $gates] clock gates of synthesis placed as $gate_count gates for $gated_registers registers, at most $gate_bits each"
