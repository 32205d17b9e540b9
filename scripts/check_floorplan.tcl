source [file join [file dirname [file dirname [file normalize [info script]]]] flow setup.tcl]

set placed_def $::env(CHECK_DEF)
set floorplan_def [expr {[info exists ::env(CHECK_FLOORPLAN_DEF)] ? $::env(CHECK_FLOORPLAN_DEF) : [file join [file dirname $placed_def] 2_floorplan.def]}]
set failures {}
proc fail {text} { lappend ::failures $text; puts "FAIL $text" }
proc near {value target tolerance} { expr {abs($value - $target) <= $tolerance} }

# FLOW SETTINGS
# The settings that the floorplan and the router read.
set handle [open $flow_dir/floorplan.tcl]
set floorplan_text [read $handle]
close $handle
if {$signal_layers ne "met1-met4"} { fail "signals route on $signal_layers, not met1-met4" }
if {$clock_layers ni {met3-met4 met2-met4 met1-met4}} { fail "clocks route on $clock_layers, outside met1-met4" }
foreach {layer} [regexp -all -inline {add_pdn_stripe -grid core_grid -layer (met\d)} $floorplan_text] {
    if {[string match met* $layer] && $layer ni {met1 met4 met5}} { fail "a power stripe on $layer" }
}

# PLACED DESIGN
read_def $placed_def
read_sdc $func_sdc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set core_width [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]

# FROZEN OUTLINE
# Core and die as fixed at RTL freeze, in um.
set die [$block getDieArea]
set outline [list \
    die [list 0.0 0.0 2734.70 1379.04] [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] \
    core [list 10.12 10.88 2724.58 1368.16] [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]]
foreach {name wanted box} $outline {
    set found [lmap value $box { expr {$value / double($dbu)} }]
    foreach value $found target $wanted {
        if {![near $value $target 0.005]} {
            fail "$name is [join [lmap value $found { format %.2f $value }] { }], not the frozen [join $wanted { }]"
            break
        }
    }
}

# STARTING UTILIZATION
# Cells of the synthesized netlist and SRAMs over the core, before taps and repair, from the floorplan DEF's
# components. It is reported, not held, since the outline no longer follows the netlist.
set handle [open $floorplan_def]
set used 0.0
set inside 0
while {[gets $handle line] >= 0} {
    if {[string match "COMPONENTS *" $line]} { set inside 1; continue }
    if {[string match "END COMPONENTS*" $line]} break
    if {!$inside || ![regexp {^\s*-\s+\S+\s+(\S+)} $line -> master_name]} continue
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL" || [$master getType] eq "CORE_WELLTAP"} continue
    set used [expr {$used + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
close $handle
if {!$inside} { fail "no components in $floorplan_def" }
set utilization [expr {$used / ($core_width * $core_height)}]
puts "core [format %.2f $core_width] x [format %.2f $core_height] um, starting utilization [format %.3f $utilization] of the frozen outline"

# MACROS
# South row: banks 0 to 2 and the tap buffer, MX. North row: banks 3 to 5, MY. Slots at a 540 um pitch,
# the tap buffer 80 um from the east edge, 40 um channels to the core edge, top edges 0.8 um above the 6.9 um grid.
set slot_width 479.78
set sram_height 397.5
set found {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} continue
    set name [$inst getName]
    if {[regexp {tap} $name]} {
        set slot 3; set row south
    } elseif {[regexp {bank\D*(\d+)} $name -> bank] && $bank < 6} {
        set slot [expr {$bank % 3}]; set row [expr {$bank < 3 ? "south" : "north"}]
    } else {
        fail "SRAM $name is neither a bank nor the tap buffer"
        continue
    }
    set box [$inst getBBox]
    set x [expr {[$box xMin] / double($dbu)}]
    set y [expr {[$box yMin] / double($dbu)}]
    set top [expr {[$box yMax] / double($dbu)}]
    set wanted [expr {$row eq "south" ? "MX" : "MY"}]
    if {[$inst getOrient] ne $wanted} { fail "$name is [$inst getOrient], not $wanted" }
    set slot_x [expr {$core_x1 - 80.0 - $slot_width - (3 - $slot) * 540.0}]
    if {![near $x $slot_x 0.5]} { fail "$name at x [format %.2f $x], not in slot [expr {$slot + 1}] at [format %.2f $slot_x]" }
    if {$row eq "south"} {
        if {![near [expr {$y - $core_y0}] 40.0 3.5]} { fail "$name leaves [format %.1f [expr {$y - $core_y0}]] um to the south edge, not 40" }
    } else {
        if {![near [expr {$core_y1 - $top}] 40.0 3.5]} { fail "$name leaves [format %.1f [expr {$core_y1 - $top}]] um to the north edge, not 40" }
    }
    set offset [expr {fmod($top - 0.8 + 1000 * 6.9, 6.9)}]
    if {!([near $offset 0.0 0.01] || [near $offset 6.9 0.01])} { fail "$name has its top edge [format %.2f $offset] um off the 6.9 um grid plus 0.8" }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} { fail "$name is not fixed" }
    dict set found $row $slot [list $x $y $top]
}
foreach row {south north} count {4 3} {
    if {![dict exists $found $row] || [dict size [dict get $found $row]] != $count} { fail "the $row row does not hold $count SRAMs"; continue }
    for {set slot 1} {$slot < $count} {incr slot} {
        set gap [expr {[lindex [dict get $found $row $slot] 0] - [lindex [dict get $found $row [expr {$slot - 1}]] 0] - $slot_width}]
        if {![near $gap 60.0 1.0]} { fail "the $row row has a gap of [format %.2f $gap] um, not 60" }
    }
}

# KEEP-OUTS
# Soft blockages cover the gaps between SRAMs and the channels between each row and the core edge.
set soft {}
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} continue
    set box [$blockage getBBox]
    lappend soft [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
proc covered {x y} {
    foreach box $::soft {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} { return 1 }
    }
    return 0
}
proc dbu_of {um} { expr {int(round($um * [[ord::get_db_block] getDbUnitsPerMicron]))} }
if {[dict exists $found south] && [dict exists $found north]} {
    foreach row {south north} count {4 3} {
        for {set slot 1} {$slot < $count} {incr slot} {
            lassign [dict get $found $row [expr {$slot - 1}]] x y top
            set middle_x [expr {$x + $slot_width + 30.0}]
            set middle_y [expr {($y + $top) / 2}]
            if {![covered [dbu_of $middle_x] [dbu_of $middle_y]]} { fail "no soft blockage in the $row gap after slot $slot" }
        }
        for {set slot 0} {$slot < $count} {incr slot} {
            lassign [dict get $found $row $slot] x y top
            set middle_x [expr {$x + $slot_width / 2}]
            set middle_y [expr {$row eq "south" ? ($core_y0 + $y) / 2 : ($top + $core_y1) / 2}]
            if {![covered [dbu_of $middle_x] [dbu_of $middle_y]]} { fail "no soft blockage in the $row edge channel at slot [expr {$slot + 1}]" }
        }
    }
}

# PINS
# Edge, and stretch along it in um from the core's lower left corner.
set sides {
    smp_clk left 0 60      smp_rst_n left 0 60     fe_* left 0 99999
    fr_* top 100 500
    sys_* right 800 99999  cfg_* right 800 99999   res_* right 800 99999
    ref_clk bottom 50 500  por_n bottom 50 500     pm_* bottom 50 500
    test_* bottom 0 99999  scan_* bottom 0 99999
}
set die [$block getDieArea]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set rule {}
    foreach {pattern edge from to} $sides { if {[string match $pattern $name]} { set rule [list $edge $from $to]; break } }
    if {$rule eq ""} { fail "port $name has no side"; continue }
    lassign $rule edge from to
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set side [expr {$x <= [$die xMin] + 1000 ? "left" : $x >= [$die xMax] - 1000 ? "right" : $y <= [$die yMin] + 1000 ? "bottom" : $y >= [$die yMax] - 1000 ? "top" : "inside"}]
    set along [expr {$edge in {left right} ? $y / double($dbu) - $core_y0 : $x / double($dbu) - $core_x0}]
    if {$side ne $edge} { fail "port $name is on the $side edge, not $edge" } elseif {$along < $from || $along > $to} {
        fail "port $name lies at [format %.1f $along] um along the $edge edge, outside $from to $to"
    }
    foreach pin [$bterm getBPins] {
        foreach shape [$pin getBoxes] {
            set layer [[$shape getTechLayer] getName]
            if {$layer ni {met1 met2 met3 met4}} { fail "port $name has a pin on $layer" }
        }
    }
}

# POWER AND SIGNAL LAYERS
foreach net [$block getNets] {
    set special [expr {[$net getSigType] in {POWER GROUND}}]
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || [$wire getWireShapeType] eq "DRCFILL"} continue
            set layer [[$wire getTechLayer] getName]
            if {$special && $layer ni {met1 met4 met5}} { fail "[$net getName] has a wire on $layer"; break }
            if {!$special && $layer eq "met5"} { fail "signal [$net getName] has a wire on met5"; break }
        }
    }
}

# SMP REACH
# No smp register lies more than 3.2 mm (Manhattan) from the smp_clk pin.
set clock_box [[$block findBTerm smp_clk] getBBox]
set far 0
foreach inst [$block getInsts] {
    set clock_term [$inst findITerm CLK]
    if {$clock_term eq "NULL" || [$inst findITerm Q] eq "NULL"} continue
    if {[lmap clock [get_property [sta::db_to_sta_pin $clock_term] clocks] { get_name $clock }] ne "smp"} continue
    set box [$inst getBBox]
    set distance [expr {(abs([$box xMin] - [$clock_box xMin]) + abs([$box yMin] - [$clock_box yMin])) / double($dbu)}]
    if {$distance > 3200} { incr far }
}
if {$far} { fail "$far smp registers lie over 3.2 mm from smp_clk" }

# SCAN CHAINS
# Sixteen chains from scan_in[k] to scan_out[k], together holding every scan flop once and sharing them out to within
# one. A chain passes from one clock domain to another only through a lockup latch whose enable is the clock net of
# the flop before it.
set scan_insts [lmap inst [$block getInsts] {
    expr {[$inst findITerm SCD] eq "NULL" || [$inst findITerm CLK] eq "NULL" ? [continue] : $inst}
}]
set scan_flops [llength $scan_insts]
set chain_least [expr {$scan_flops / 16}]
set chain_most [expr {($scan_flops + 15) / 16}]
puts "check_floorplan: $scan_flops scan flops, so every chain holds $chain_least to $chain_most"
proc driven_loads {net} { lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} } }
proc clock_of {inst} { lmap clock [get_property [sta::db_to_sta_pin [$inst findITerm CLK]] clocks] { get_name $clock } }
# A flop whose D comes from a port, a constant or another domain, through buffers at most, starts a synchronizer;
# no chain may end there.
proc starts_synchronizer {inst clock} {
    set net [[$inst findITerm D] getNet]
    for {set depth 0} {$depth < 8} {incr depth} {
        if {$net eq "NULL" || [llength [$net getBTerms]]} { return 1 }
        set driver NULL
        foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
        if {$driver eq "NULL"} { return 1 }
        set driver_name [[$driver getMaster] getName]
        if {[string match sky130_fd_sc_hd__conb_* $driver_name]} { return 1 }
        if {[regexp {^sky130_fd_sc_hd__(buf|bufbuf|clkbuf|dlygate4sd\d|dlymetal6s\ds|clkdlybuf4s\d+)_\d+$} $driver_name]} {
            set net [[$driver findITerm A] getNet]
            continue
        }
        set clock_term [$driver findITerm CLK]
        if {$clock_term ne "NULL" && [$driver findITerm Q] ne "NULL"} {
            set driver_clocks [lmap c [get_property [sta::db_to_sta_pin $clock_term] clocks] { get_name $c }]
            return [expr {$driver_clocks ne [list $clock]}]
        }
        return 0
    }
    return 0
}

set chained {}
for {set index 0} {$index < 16} {incr index} {
    set in_term [$block findBTerm "scan_in\[$index\]"]
    set out_term [$block findBTerm "scan_out\[$index\]"]
    if {$in_term eq "NULL" || $out_term eq "NULL"} { fail "scan port $index is missing"; continue }
    set net [$in_term getNet]
    set domain {}
    set count 0
    set last_flop NULL
    set latch NULL
    set steps 0
    while {1} {
        # The next scan input or the scan output, through any buffers that repair put on the net.
        set found {}
        set queue [list $net]
        set seen {}
        while {[llength $queue] && [llength $seen] < 64} {
            set queue [lassign $queue current]
            if {$current eq "NULL"} continue
            lappend seen $current
            if {[$out_term getNet] eq $current} { lappend found [list port $current] }
            foreach load [driven_loads $current] {
                set inst [$load getInst]
                if {[[$load getMTerm] getName] eq "SCD"} { lappend found [list flop $inst] }
                if {[[$load getMTerm] getName] eq "D" && [string match sky130_fd_sc_hd__dlxtn_* [[$inst getMaster] getName]]} {
                    lappend found [list latch $inst]
                }
                if {[regexp {^sky130_fd_sc_hd__(buf|bufbuf|clkbuf|dlygate4sd\d|dlymetal6s\ds|clkdlybuf4s\d+)_\d+$} [[$inst getMaster] getName]]} {
                    lappend queue [[$inst findITerm X] getNet]
                }
            }
        }
        if {[llength $found] != 1} { fail "chain $index has [llength $found] successors after [$net getName]"; break }
        lassign [lindex $found 0] kind inst
        if {$kind eq "port"} break
        if {$kind eq "latch"} {
            if {$last_flop eq "NULL" || $latch ne "NULL"} { fail "chain $index: latch [$inst getName] follows no flop"; break }
            if {[[$inst findITerm GATE_N] getNet] ne [[$last_flop findITerm CLK] getNet]} {
                fail "chain $index: latch [$inst getName] is not clocked from the net of [$last_flop getName]"
            }
            set latch $inst
            set net [[$inst findITerm Q] getNet]
            if {[incr steps] > 100000} { fail "chain $index loops"; break }
            continue
        }
        if {[dict exists $chained [$inst getName]]} { fail "[$inst getName] is in two chains"; break }
        dict set chained [$inst getName] $index
        set clock [clock_of $inst]
        if {$last_flop ne "NULL"} {
            set last_clock [clock_of $last_flop]
            if {$clock ne $last_clock && $latch eq "NULL"} { fail "chain $index passes from $last_clock to $clock without a latch at [$inst getName]" }
            if {$clock eq $last_clock && $latch ne "NULL"} { fail "chain $index: latch [$latch getName] lies inside $clock" }
        }
        set latch NULL
        lappend domain {*}$clock
        set last_flop $inst
        incr count
        set net [[$inst findITerm Q] getNet]
        if {[incr steps] > 100000} { fail "chain $index loops"; break }
    }
    if {$count && [starts_synchronizer $last_flop [lindex [clock_of $last_flop] 0]]} { fail "chain $index ends on [$last_flop getName], the first stage of a synchronizer" }
    if {$count < $chain_least || $count > $chain_most} { fail "chain $index holds $count flops, outside $chain_least to $chain_most" }
    puts "chain $index: [lsort -unique $domain], $count flops"
}
foreach inst $scan_insts {
    if {![dict exists $chained [$inst getName]]} { fail "scan flop [$inst getName] is in no chain" }
}
if {[llength $failures]} { error "check_floorplan: [llength $failures] failures" }
puts "check_floorplan: PASS ($scan_flops scan flops in 16 chains)"
