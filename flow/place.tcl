source [file join [file dirname [info script]] setup.tcl]

read_db $build_dir/2_floorplan.odb
# The flow leaves scan_en and test_mode free, so that repair sees the shift paths too. Both nets get planned trees
# below, which repair leaves as they are.
set ::test_signals_free 1
read_sdc $func_sdc
free_scan_inputs
set_wire_values
set_dont_use $dont_use_cells
set_repair_settings
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set db [ord::get_db]

# SCAN FLOPS
# Every flip-flop becomes its scan twin under the same name; the scan enable goes to SCE now, and SCD is stitched after placement.
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^sky130_fd_sc_hd__(e?df[a-z]+)_(\d)$} [$master getName] -> kind size]} continue
    set scan_master [$db findMaster sky130_fd_sc_hd__s${kind}_$size]
    if {$scan_master eq "NULL"} { error "place: no scan twin for [$master getName]" }
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} { lappend connections [[$iterm getMTerm] getName] [$iterm getNet] }
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $connections { [$scan_inst findITerm $pin] connect $net }
    [$scan_inst findITerm SCE] connect $scan_enable
    incr swapped
}
puts "place: $swapped flip-flops swapped for scan flip-flops"
# The clock gates' test enables, tied low by synthesis, join the scan enable with the flip-flops' own, so that every
# register behind a gate shifts; the tie cell goes. Sign-off compares the layout with the netlist at scan_en low, which
# test_mode would not be.
set gate_ties {}
foreach inst [$block getInsts] {
    if {![string match clock_gate_* [$inst getName]] || [$inst findITerm SCE] eq "NULL"} continue
    set sce [$inst findITerm SCE]
    set tie_net [$sce getNet]
    $sce disconnect
    $sce connect $scan_enable
    if {$tie_net ne "NULL"} { dict set gate_ties [$tie_net getName] $tie_net }
}
dict for {name net} $gate_ties {
    if {[llength [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]]} continue
    foreach iterm [$net getITerms] { set tie [$iterm getInst]; $iterm disconnect; odb::dbInst_destroy $tie }
    odb::dbNet_destroy $net
}
global_connect

# PORT BUFFERS
buffer_ports -inputs -outputs

# SYS CORNER
# No smp register may lie more than 3.2 mm (Manhattan) from the smp_clk pin at the south-west corner, so the corner
# beyond the line x + y = 3,200 um is fenced for the sys domain, as a staircase of 40 um steps inside that line.
# The fence holds the sys registers, the sys clock multiplexer and port buffers, and every gate whose loads all lie
# in the fence. The FIFO word arrays stay free, so that each settles between its writer and its reader.
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set reach [expr {3200 * $dbu}]
set step [expr {40 * $dbu}]
set fence_boxes {}
for {set top [$core yMax]} {$top > [$core yMin]} {set top [expr {$top - $step}]} {
    set bottom [expr {max($top - $step, [$core yMin])}]
    set left [expr {[$core xMin] + $reach - ($top - [$core yMin])}]
    if {$left >= [$core xMax] - $step} break
    lappend fence_boxes [list $left $bottom [$core xMax] $top]
}
set sys_ports {sys_clk sys_rst_n cfg_* res_*}
proc is_sys_port {name} {
    foreach pattern $::sys_ports { if {[string match $pattern $name]} { return 1 } }
    return 0
}
set members [dict create]
set work {}
foreach inst [$block getInsts] {
    set clock_term [$inst findITerm CLK]
    if {$clock_term ne "NULL" && [$inst findITerm Q] ne "NULL"} {
        set clocks [lmap clock [get_property [sta::db_to_sta_pin $clock_term] clocks] { get_name $clock }]
        if {$clocks eq "sys" && ![string match "u_*_fifo.storage*" [$inst getName]]} { dict set members [$inst getName] 1; lappend work $inst }
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK} || [$iterm getNet] eq "NULL"} continue
        foreach bterm [[$iterm getNet] getBTerms] {
            if {[is_sys_port [$bterm getName]] && ![[$inst getMaster] isBlock]} { dict set members [$inst getName] 1; lappend work $inst }
        }
    }
}
proc only_feeds_members {inst members} {
    set loads 0
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        set net [$iterm getNet]
        foreach bterm [$net getBTerms] { if {![is_sys_port [$bterm getName]]} { return 0 } }
        foreach load [$net getITerms] {
            if {![$load isInputSignal]} continue
            if {![dict exists $members [[$load getInst] getName]]} { return 0 }
            incr loads
        }
    }
    return [expr {$loads > 0}]
}
while {[llength $work]} {
    set next {}
    foreach inst $work {
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
            foreach driver [[$iterm getNet] getITerms] {
                if {![$driver isOutputSignal]} continue
                set candidate [$driver getInst]
                set name [$candidate getName]
                if {[dict exists $members $name] || [$candidate isFixed] || [$candidate findITerm CLK] ne "NULL"} continue
                if {[only_feeds_members $candidate $members]} { dict set members $name 1; lappend next $candidate }
            }
        }
    }
    set work $next
}
set region [odb::dbRegion_create $block sys_corner]
foreach box $fence_boxes { odb::dbBox_create $region {*}$box }
set group [odb::dbGroup_create $region sys_corner]
dict for {name flag} $members { $group addInst [$block findInst $name] }
puts "place: the sys fence holds [dict size $members] cells"

# GLOBAL PLACEMENT
# The floorplan's channel blockages are soft, so that repair buffers may go there. Placement by wire length alone
# drew registers into them, which stretched the smp groups across the SRAM rows, so they stand hard until the
# cells are legalized.
set held_channels {}
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} continue
    set box [$blockage getBBox]
    lappend held_channels [odb::dbBlockage_create $block [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
# The inner edge of each SRAM carries its data and address pins, and their wires fill the gcells beside it. Logic
# drawn to the pins packed there left a few gcells one track over the router's reserve, so a band of four gcells
# along that edge, and one gcell past each corner, is held free of logic until the cells are legalized, like the
# channels.
set pin_band [expr {round(27.6 * [$block getDbUnitsPerMicron])}]
foreach inst [$block getInsts] {
    if {![string match sky130_sram_* [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    if {[$inst getOrient] eq "MX"} {
        set band [list [$box yMax] [expr {[$box yMax] + $pin_band}]]
    } else {
        set band [list [expr {[$box yMin] - $pin_band}] [$box yMin]]
    }
    lappend held_channels [odb::dbBlockage_create $block [expr {[$box xMin] - $pin_band / 4}] [lindex $band 0] \
        [expr {[$box xMax] + $pin_band / 4}] [lindex $band 1]]
}
# The framer bus runs from timestamp in the middle band past the south-west corner of u_bank_3 to its registers
# beside the north pins. Logic that gathered at that corner left one vertical edge there a track over the reserve, so
# a strip four gcells wide west of the corner, reaching four gcells above and below it, is held free of logic too.
set corner [[$block findInst u_bank_3.u_macro] getBBox]
lappend held_channels [odb::dbBlockage_create $block [expr {[$corner xMin] - $pin_band}] [expr {[$corner yMin] - $pin_band}] \
    [$corner xMin] [expr {[$corner yMin] + $pin_band}]]
# At a target density of 0.50 the global router left an edge one track over the reserve across the staging registers
# of config_regs, where the word and enable nets of the configuration FIFO run side by side, and the sys tree missed
# its skew. At 0.44 the longer wires cost about 5,000 um² of repair and tree cells and 1 mW. 0.48 spreads the strip
# enough and keeps both within their goals.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
global_placement -density 0.48 -pad_left 1 -pad_right 1

# CLOCK ROOTS
# Each clock multiplexer goes beside its clock pin, and each gate on a root beside its multiplexer, so that the trees
# start at the pins.
proc move_beside {inst x y} {
    set site 460
    set row 2720
    $inst setLocation [expr {$x / $site * $site}] [expr {$y / $row * $row}]
}
set core [$block getCoreArea]
set clock_roots {}
foreach port {smp_clk sys_clk ref_clk} {
    set pin_box [[$block findBTerm $port] getBBox]
    set x [expr {min(max(([$pin_box xMin] + [$pin_box xMax]) / 2, [$core xMin] + 4000), [$core xMax] - 12000)}]
    set y [expr {min(max(([$pin_box yMin] + [$pin_box yMax]) / 2, [$core yMin] + 4000), [$core yMax] - 8000)}]
    foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
        set mux [$iterm getInst]
        if {![string match sky130_fd_sc_hd__mux2_* [[$mux getMaster] getName]]} continue
        move_beside $mux $x $y
        lappend clock_roots $mux
        set gated 0
        foreach load [[[$mux findITerm X] getNet] getITerms] {
            set gate [$load getInst]
            if {[string match sky130_fd_sc_hd__*dlclkp_* [[$gate getMaster] getName]] && [[$load getMTerm] getName] eq "CLK" \
                && ![string match clock_gate_* [$gate getName]]} {
                move_beside $gate [expr {$x + 6000}] $y
                lappend clock_roots $gate
                set gated 1
            }
        }
        # Where the root has a gate, the few registers ahead of it, such as the stop gate's enable synchronizer,
        # join it there.
        set loads [[[$mux findITerm X] getNet] getITerms]
        if {$gated && [llength $loads] < 16} {
            set offset 12000
            foreach load $loads {
                set register [$load getInst]
                if {[[$load getMTerm] getName] ne "CLK" || [$register findITerm Q] eq "NULL"} continue
                move_beside $register [expr {$x + $offset}] $y
                incr offset 8000
            }
        }
    }
}

# FRAMER OUTPUT REGISTERS
# The fr_ outputs are due 5.4 ns after the clock at the pin, so the register behind each one, through its port
# buffer and any buffers or inverters, goes beside the pin.
proc output_register {port} {
    set net [[[ord::get_db_block] findBTerm $port] getNet]
    for {set depth 0} {$depth < 4 && $net ne "NULL"} {incr depth} {
        set driver NULL
        foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
        if {$driver eq "NULL"} { return NULL }
        if {[$driver findITerm CLK] ne "NULL" && [$driver findITerm Q] ne "NULL"} { return $driver }
        if {![regexp {^sky130_fd_sc_hd__(buf|clkbuf|inv|clkinv)_} [[$driver getMaster] getName]]} { return NULL }
        set net [[$driver findITerm A] getNet]
    }
    return NULL
}
set moved 0
set muxes 0
set framer_registers {}
foreach bterm [$block getBTerms] {
    if {![string match fr_* [$bterm getName]] || [$bterm getIoType] ne "OUTPUT"} continue
    set register [output_register [$bterm getName]]
    if {$register eq "NULL"} continue
    set pin_box [$bterm getBBox]
    set x [expr {max([$core xMin], ([$pin_box xMin] + [$pin_box xMax]) / 2 - 4000)}]
    move_beside $register $x [expr {[$core yMax] - 6000}]
    lappend framer_registers $register
    incr moved
    # A register that holds its value through a gate on D (a multiplexer or and-or that Q feeds back into) takes
    # that gate along, so that Q does not run back to the logic and the port path stays short.
    set data_driver NULL
    foreach iterm [[[$register findITerm D] getNet] getITerms] { if {[$iterm isOutputSignal]} { set data_driver [$iterm getInst] } }
    if {$data_driver eq "NULL"} continue
    set q_net [[$register findITerm Q] getNet]
    if {[lsearch -exact [lmap iterm [$data_driver getITerms] { $iterm getNet }] $q_net] < 0} continue
    move_beside $data_driver $x [expr {[$core yMax] - 8720}]
    incr muxes
}
puts "place: $moved fr_ output registers and $muxes of their hold gates moved beside their pins"

# CLOCK GATES OF SYNTHESIS
source [file join [file dirname [info script]] clock_gates.tcl]

# SCAN CHAINS
# Sixteen chains of equal length to one flop. The ref flops lead the smp flops nearest them in one chain, and the
# sys flops make one chain of their own and lead another that ends in the smp flops nearest its last sys flop.
# Each change of domain passes through a lockup latch, from the later tree in shift mode into the earlier one. The other smp flops are cut into vertical strips of equal
# count, and each strip's chain climbs its left half and comes down its right half, so that both ends lie near the
# scan pins on the south edge.
set chain_count 16
set domains {}
foreach inst [$block getInsts] {
    set scan_in_term [$inst findITerm SCD]
    if {$scan_in_term eq "NULL" || [[$inst getMaster] getName] eq "sky130_fd_sc_hd__sdlclkp_1"} continue
    set clocks [lmap clock [get_property [sta::db_to_sta_pin [$inst findITerm CLK]] clocks] { get_name $clock }]
    if {[llength $clocks] != 1} { error "place: [$inst getName] is clocked by '$clocks', not by one clock" }
    dict lappend domains [lindex $clocks 0] $inst
}
foreach clock {smp sys ref} {
    if {![dict exists $domains $clock]} { error "place: no scan flops in $clock" }
}

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Serpentine within a half strip: bands of 20 um in y, x alternating.
proc serpentine {flops upward} {
    set band [expr {20 * [[ord::get_db_block] getDbUnitsPerMicron]}]
    set keyed [lmap inst $flops { lassign [center $inst] x y; list [expr {$y / $band}] $x $inst }]
    set ordered {}
    set direction increasing
    foreach row [lsort -integer -index 0 [lsort -unique [lmap item $keyed { lindex $item 0 }]]] {
        set members [lsearch -all -inline -index 0 -integer $keyed $row]
        foreach item [lsort -integer -index 1 -$direction $members] { lappend ordered [lindex $item 2] }
        set direction [expr {$direction eq "increasing" ? "decreasing" : "increasing"}]
    }
    return [expr {$upward ? $ordered : [lreverse $ordered]}]
}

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
        if {[regexp {^sky130_fd_sc_hd__(buf|clkbuf|dlygate4sd\d|dlymetal6s\ds|clkdlybuf4s\d+)_\d+$} $driver_name]} {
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

# The tail must stay known from reset on, so that scan_out is known in the routed netlist, and must not start a
# synchronizer. A register stays known when it has a reset and everything that reaches its D, through logic and
# through other registers, is a port, a tie cell or a register with a reset. A register without a reset or an SRAM
# output on the way, or a fan-in of over 400 cells, rules it out, and so does a synchronizer stage of any kind,
# whose output may feed a reset tree.
proc has_reset {inst} {
    return [expr {[$inst findITerm RESET_B] ne "NULL" || [$inst findITerm SET_B] ne "NULL"}]
}
proc stays_known {inst {skipped {CLK GATE SCD SCE}}} {
    set seen [dict create [$inst getName] 1]
    set work [list $inst]
    while {[llength $work]} {
        set cell [lindex $work end]
        set work [lrange $work 0 end-1]
        foreach iterm [$cell getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
            if {[[$iterm getMTerm] getName] in $skipped} continue
            foreach driver [[$iterm getNet] getITerms] {
                if {![$driver isOutputSignal]} continue
                set source [$driver getInst]
                if {[dict exists $seen [$source getName]]} continue
                if {[[$source getMaster] isBlock]} { return 0 }
                set sequential [expr {[$source findITerm CLK] ne "NULL" || [$source findITerm GATE] ne "NULL"}]
                if {$sequential && ![has_reset $source]} { return 0 }
                dict set seen [$source getName] 1
                if {[dict size $seen] > 400} { return 0 }
                lappend work $source
            }
        }
    }
    return 1
}
# The rule above misses registers that a four-state run shows known, such as those behind the FIFO pointers, which
# the closing handshake clears. The tails that ECO 1 chose by such a run count as well, since the sys domain has no
# other.
set known_tails {
    {u_timestamp.settle_count[0]$_DFFE_PP0P_} {u_timestamp.toggle_last$_DFF_PP0_}
    {u_sample_path.u_code_loop.accumulator[3]$_DFFE_PP0P_} {u_config_regs.reg_code[28]$_DFFE_PP0P_}
    {u_config_regs.reg_code[51]$_DFFE_PP0P_} {u_channel_estimator.u_window_correlator.window_origin[8]$_DFF_PP0_}
    {u_channel_estimator.u_window_correlator.issue_addr0[0][5]$_DFFE_PP0P_}
    {u_channel_estimator.u_window_correlator.issue_addr0[2][5]$_DFFE_PP0P_}
    {u_channel_estimator.u_window_correlator.mac_last$_DFF_PP0_} {u_timestamp.divide_by[5]$_DFFE_PP0P_}
    {u_channel_estimator.u_window_correlator.write_base[1]$_DFFE_PP0P_}
    {u_channel_estimator.u_first_path.previous_odd[3]$_DFFE_PP0P_} {u_packet_rx.lost_cfg[5]$_DFFE_PP0P_}
    {u_channel_estimator.u_first_path.previous_odd[8]$_DFFE_PP0P_}
}
# A register behind a clock gate ends no chain either, unless the gate's enable stays known by the rule above, as
# the enable may otherwise be unknown after reset. The four-state runs on the routed netlist show the known tails
# known behind their gates too.
proc behind_gate {inst} {
    set net [[$inst findITerm CLK] getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match clock_gate_* [[$iterm getInst] getName]]} {
            return [expr {![stays_known [$iterm getInst] {CLK SCE}]}]
        }
    }
    return 0
}
proc can_end_chain {inst clock} {
    set name [string map {\\ {}} [$inst getName]]
    if {[regexp {sync|stage_} $name]} { return 0 }
    if {![has_reset $inst] || [starts_synchronizer $inst $clock]} { return 0 }
    if {$name in $::known_tails} { return 1 }
    return [expr {![behind_gate $inst] && [stays_known $inst]}]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { return $iterm } }
    return NULL
}

# GATE ORDER
# A shift path between a register behind a clock gate and one beside it carries the gate's delay as skew, which
# hold repair pads. So where an order reaches the first register behind a gate, the others behind that gate follow
# it at once, nearest first.
proc gate_of {inst} {
    set driver [driver_of [[$inst findITerm CLK] getNet]]
    if {$driver ne "NULL" && [string match clock_gate_* [[$driver getInst] getName]]} { return [[$driver getInst] getName] }
    return ""
}
proc group_by_gate {order} {
    set members {}
    foreach inst $order {
        set gate [gate_of $inst]
        if {$gate ne ""} { dict lappend members $gate $inst }
    }
    set taken {}
    set grouped {}
    foreach inst $order {
        if {[dict exists $taken $inst]} continue
        set gate [gate_of $inst]
        if {$gate eq ""} {
            lappend grouped $inst
            dict set taken $inst 1
            continue
        }
        set rest [lsearch -all -inline -not -exact [dict get $members $gate] $inst]
        set current $inst
        while 1 {
            lappend grouped $current
            dict set taken $current 1
            if {![llength $rest]} break
            lassign [center $current] x y
            set best 0
            set best_distance -1
            set index 0
            foreach other $rest {
                lassign [center $other] other_x other_y
                set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
                if {$best_distance < 0 || $distance < $best_distance} { set best $index; set best_distance $distance }
                incr index
            }
            set current [lindex $rest $best]
            set rest [lreplace $rest $best $best]
        }
    }
    return $grouped
}

# Grouping lengthens the chains by about a sixth. Reversals of stretches of up to 40 flops take that back where they
# shorten a chain, a link between different gates counting as 100 um more. The ends stay.
proc link_cost {a b} {
    expr {abs([lindex $::order_x $a] - [lindex $::order_x $b]) + abs([lindex $::order_y $a] - [lindex $::order_y $b])
        + ([lindex $::order_gate $a] eq [lindex $::order_gate $b] ? 0 : $::gate_link_cost)}
}
set gate_link_cost [expr {100 * $dbu}]
proc shorten {order} {
    set count [llength $order]
    set ::order_x {}
    set ::order_y {}
    set ::order_gate {}
    foreach inst $order {
        lassign [center $inst] x y
        lappend ::order_x $x
        lappend ::order_y $y
        lappend ::order_gate [gate_of $inst]
    }
    set path {}
    for {set index 0} {$index < $count} {incr index} { lappend path $index }
    for {set pass 0} {$pass < 20} {incr pass} {
        set changed 0
        for {set i 0} {$i < $count - 3} {incr i} {
            set a [lindex $path $i]
            set b [lindex $path $i+1]
            set current [link_cost $a $b]
            set last [expr {min($count - 2, $i + 40)}]
            for {set j [expr {$i + 2}]} {$j <= $last} {incr j} {
                set c [lindex $path $j]
                set d [lindex $path $j+1]
                if {[link_cost $a $c] + [link_cost $b $d] < $current + [link_cost $c $d]} {
                    set path [concat [lrange $path 0 $i] [lreverse [lrange $path $i+1 $j]] [lrange $path $j+1 end]]
                    set b [lindex $path $i+1]
                    set current [link_cost $a $b]
                    set changed 1
                }
            }
        }
        if {!$changed} break
    }
    return [lmap index $path { lindex $order $index }]
}
proc chain_order {order} {
    return [shorten [group_by_gate $order]]
}
proc strip_order {flops} {
    set by_x [lmap item [lsort -integer -index 0 [lmap inst $flops { list [lindex [center $inst] 0] $inst }]] { lindex $item 1 }]
    set half [expr {[llength $by_x] / 2}]
    return [chain_order [concat [serpentine [lrange $by_x 0 [expr {$half - 1}]] 1] [serpentine [lrange $by_x $half end] 0]]]
}
proc nearest {flops count x y} {
    set keyed [lmap inst $flops { lassign [center $inst] fx fy; list [expr {abs($fx - $x) + abs($fy - $y)}] $inst }]
    return [lmap item [lrange [lsort -integer -index 0 $keyed] 0 [expr {$count - 1}]] { lindex $item 1 }]
}
proc without {flops removed} {
    set gone {}
    foreach inst $removed { dict set gone $inst 1 }
    return [lmap inst $flops { if {[dict exists $gone $inst]} continue; set inst }]
}

# A segment that hands over to another domain ends on a register beside any gate, where its latch goes, and never on
# a synchronizer stage.
proc is_synchronizer {inst} {
    return [regexp {sync|stage_} [string map {\\ {}} [$inst getName]]]
}
proc end_plain {order} {
    for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
        if {[gate_of [lindex $order $index]] eq "" && ![is_synchronizer [lindex $order $index]]} {
            return [concat [lreplace $order $index $index] [list [lindex $order $index]]]
        }
    }
    return $order
}

# CHAIN PLAN
# The flops are shared out over the chains to within one, the longer chains first. A chain is a list of segments
# {clock order}, each in one domain.
set smp_flops [dict get $domains smp]
set sys_flops [dict get $domains sys]
set ref_flops [dict get $domains ref]
set flop_total [expr {[llength $smp_flops] + [llength $sys_flops] + [llength $ref_flops]}]
set short_chain [expr {$flop_total / $chain_count}]
set long_chains [expr {$flop_total % $chain_count}]
set ref_length [expr {$short_chain + (0 < $long_chains)}]
set sys_west_length [expr {$short_chain + (1 < $long_chains)}]
set sys_east_length [expr {$short_chain + (2 < $long_chains)}]
if {[llength $ref_flops] >= $ref_length || [llength $sys_flops] <= $sys_west_length
    || [llength $sys_flops] >= $sys_west_length + $sys_east_length} {
    error "place: [llength $ref_flops] ref and [llength $sys_flops] sys flops do not fit the chain plan"
}
set chains {}

# The ref chain climbs the ref column and comes down through the smp flops nearest any ref flop.
set keyed {}
foreach inst $smp_flops {
    lassign [center $inst] x y
    set best -1
    foreach ref $ref_flops {
        lassign [center $ref] ref_x ref_y
        set distance [expr {abs($ref_x - $x) + abs($ref_y - $y)}]
        if {$best < 0 || $distance < $best} { set best $distance }
    }
    lappend keyed [list $best $inst]
}
set ref_leaders [lmap item [lrange [lsort -integer -index 0 $keyed] 0 [expr {$ref_length - [llength $ref_flops] - 1}]] { lindex $item 1 }]
lappend chains [list [list ref [end_plain [chain_order [serpentine $ref_flops 1]]]] [list smp [chain_order [serpentine $ref_leaders 0]]]]
set smp_flops [without $smp_flops $ref_leaders]

# The sys fence is cut by x: its west part makes a chain of its own, and its east part, whose south end is nearest
# the scan pins, leads the smp flops nearest its last flop down towards them.
set sys_by_x [lmap item [lsort -integer -index 0 [lmap inst $sys_flops { list [lindex [center $inst] 0] $inst }]] { lindex $item 1 }]
lappend chains [list [list sys [strip_order [lrange $sys_by_x 0 [expr {$sys_west_length - 1}]]]]]
set sys_leaders [end_plain [strip_order [lrange $sys_by_x $sys_west_length end]]]
lassign [center [lindex $sys_leaders end]] x y
set sys_followers [nearest $smp_flops [expr {$sys_east_length - [llength $sys_leaders]}] $x $y]
lappend chains [list [list sys $sys_leaders] [list smp [chain_order [serpentine $sys_followers 0]]]]
set smp_flops [without $smp_flops $sys_followers]

# The other smp flops in vertical strips.
set count [expr {$chain_count - [llength $chains]}]
set by_x [lmap item [lsort -integer -index 0 [lmap inst $smp_flops { list [lindex [center $inst] 0] $inst }]] { lindex $item 1 }]
set total [llength $by_x]
for {set strip 0} {$strip < $count} {incr strip} {
    set members [lrange $by_x [expr {$strip * $total / $count}] [expr {($strip + 1) * $total / $count - 1}]]
    lappend chains [list [list smp [strip_order $members]]]
}

# TAILS
# Each chain ends on the last register of its last segment that can end a chain. A segment without one swaps its
# last register for the one of another segment in its domain that lies nearest to its end, so that every chain keeps
# its length. The last register of a segment is never lent, as it may feed a latch or the scan output.
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
    set last [expr {[llength [lindex $chains $chain]] - 1}]
    lassign [lindex $chains $chain $last] clock order
    for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
        if {[can_end_chain [lindex $order $index] $clock]} break
    }
    if {$index >= 0} {
        set tail [lindex $order $index]
        lset chains $chain $last 1 [concat [lreplace $order $index $index] [list $tail]]
        continue
    }
    lassign [center [lindex $order end]] end_x end_y
    set best {}
    for {set donor 0} {$donor < [llength $chains]} {incr donor} {
        for {set segment 0} {$segment < [llength [lindex $chains $donor]]} {incr segment} {
            lassign [lindex $chains $donor $segment] donor_clock donor_order
            if {$donor_clock ne $clock || ($donor == $chain && $segment == $last)} continue
            for {set position 0} {$position < [llength $donor_order] - 1} {incr position} {
                set inst [lindex $donor_order $position]
                lassign [center $inst] x y
                set distance [expr {abs($x - $end_x) + abs($y - $end_y)}]
                if {[llength $best] && $distance >= [lindex $best 0]} continue
                if {[can_end_chain $inst $clock]} { set best [list $distance $donor $segment $position] }
            }
        }
    }
    if {![llength $best]} { error "place: no register in $clock can end a chain" }
    lassign $best distance donor segment position
    set borrowed [lindex $chains $donor $segment 1 $position]
    lset chains $donor $segment 1 $position [lindex $order end]
    lset chains $chain $last 1 end $borrowed
    puts "place: a $clock chain ends on [$borrowed getName], [format %.0f [expr {$distance / 1000.0}]] um from its last flop"
}

# SYNCHRONIZERS
# Each first stage is followed by its own second stage, so that its output drives that stage alone. A second stage
# found elsewhere moves behind its first stage, and the nearest free register of that segment takes its old place,
# so that every chain keeps its length. No segment ends on a first stage, as its end is a tail or feeds a latch.
proc second_stage_names {name} {
    if {[regexp {^(.*)\.stage_1(\[\d+\])?\$} $name -> base index]} {
        return [list "$base.q$index\$" "$base.stage_2$index\$"]
    }
    return {}
}
proc locate {prefix} {
    for {set chain 0} {$chain < [llength $::chains]} {incr chain} {
        for {set segment 0} {$segment < [llength [lindex $::chains $chain]]} {incr segment} {
            set position 0
            foreach inst [lindex $::chains $chain $segment 1] {
                if {[string first $prefix [string map {\\ {}} [$inst getName]]] == 0} { return [list $chain $segment $position] }
                incr position
            }
        }
    }
    return {}
}
set paired 0
foreach inst [concat {*}[lmap chain $chains { concat {*}[lmap segment $chain { lindex $segment 1 }] }]] {
    set name [string map {\\ {}} [$inst getName]]
    set candidates [second_stage_names $name]
    if {![llength $candidates]} continue
    set found {}
    foreach candidate $candidates { if {![llength $found]} { set found [locate $candidate] } }
    if {![llength $found]} { error "place: no second stage of $name on a chain" }
    lassign [locate "$name"] chain segment position
    lassign $found second_chain second_segment second_position
    set order [lindex $chains $chain $segment 1]
    if {$position == [llength $order] - 1} { error "place: a segment ends on the first stage $name" }
    if {$second_chain == $chain && $second_segment == $segment && $second_position == $position + 1} continue
    set second [lindex $chains $second_chain $second_segment 1 $second_position]
    if {$second_chain == $chain && $second_segment == $segment} {
        set order [lreplace $order $second_position $second_position]
        set position [lsearch -exact $order $inst]
        lset chains $chain $segment 1 [linsert $order [expr {$position + 1}] $second]
    } else {
        # The register of this segment nearest the second stage's old place, not a stage itself nor the segment's end.
        lassign [center $second] second_x second_y
        set best -1
        set best_distance 0
        for {set index 0} {$index < [llength $order] - 1} {incr index} {
            set other [lindex $order $index]
            if {[is_synchronizer $other]} continue
            lassign [center $other] x y
            set distance [expr {abs($x - $second_x) + abs($y - $second_y)}]
            if {$best < 0 || $distance < $best_distance} { set best $index; set best_distance $distance }
        }
        set swapped [lindex $order $best]
        set order [lreplace $order $best $best]
        set position [lsearch -exact $order $inst]
        lset chains $chain $segment 1 [linsert $order [expr {$position + 1}] $second]
        lset chains $second_chain $second_segment 1 $second_position $swapped
    }
    incr paired
}
puts "place: $paired second stages of synchronizers moved behind their first stage"

# SCAN PORTS
proc port_x {name} {
    set box [[[ord::get_db_block] findBTerm $name] getBBox]
    return [expr {([$box xMin] + [$box xMax]) / 2}]
}
set ports [lsort -integer -index 0 [lmap index [lsearch -all [lrepeat $chain_count x] x] { list [port_x "scan_in\[$index\]"] $index }]]
proc port_center {name} {
    set box [[[ord::get_db_block] findBTerm $name] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc connect_scan_output {out_term q_net x y} {
    set block [ord::get_db_block]
    set out_net [$out_term getNet]
    set driver [driver_of $out_net]
    if {$driver ne "NULL" && [[[$driver getInst] getMaster] getName] ni {sky130_fd_sc_hd__conb_1}} {
        # buffer_ports put a buffer at the port: feed it from the chain and drop the constant behind it.
        set buffer [$driver getInst]
        set tied [[$buffer findITerm A] getNet]
        [$buffer findITerm A] disconnect
        [$buffer findITerm A] connect $q_net
        if {$tied ne "NULL"} { remove_if_unread $tied }
        return
    }
    if {$driver ne "NULL"} {
        $driver disconnect
        remove_if_unread_instance [$driver getInst]
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__buf_4] "[$out_term getName]_port_buffer"]
    [$buffer findITerm A] connect $q_net
    [$buffer findITerm X] connect $out_net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
}

proc remove_if_unread {net} {
    set driver [driver_of $net]
    foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} { return } }
    if {[llength [$net getBTerms]]} { return }
    if {$driver ne "NULL"} {
        $driver disconnect
        remove_if_unread_instance [$driver getInst]
    }
    odb::dbNet_destroy $net
}

proc remove_if_unread_instance {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return }
    }
    odb::dbInst_destroy $inst
}

# STITCH
# Chains take the scan port pairs in order of their first flop from west to east, as the floorplan spreads the pins.
# A lockup latch (scan_lockup_<port>) sits at each change of domain beside the last flop before it, with its
# enable on that flop's clock net, so that it opens while that clock is low and holds through its high phase. The
# next domain then captures the bit half a test period after its launch, whichever tree is faster.
set lockup_master [$db findMaster sky130_fd_sc_hd__dlxtn_1]
set chains [lsort -integer -index 0 [lmap chain $chains { list [lindex [center [lindex $chain 0 1 0]] 0] $chain }]]
set chain_index 0
set report {}
set scan_length 0
set gate_changes 0
foreach item $chains {
    set chain [lindex $item 1]
    set port_index [lindex $ports $chain_index 1]
    set in_net [[$block findBTerm "scan_in\[$port_index\]"] getNet]
    set out_term [$block findBTerm "scan_out\[$port_index\]"]
    set previous $in_net
    set position [port_center "scan_in\[$port_index\]"]
    set length 0
    set domains_text {}
    set latches 0
    set changes 0
    set previous_gate {}
    set segment_index 0
    foreach segment $chain {
        lassign $segment clock order
        if {$segment_index > 0} {
            set launch [lindex $chain [expr {$segment_index - 1}] 1 end]
            set latch [odb::dbInst_create $block $lockup_master scan_lockup_$port_index]
            [$latch findITerm D] connect $previous
            [$latch findITerm GATE_N] connect [[$launch findITerm CLK] getNet]
            set previous [odb::dbNet_create $block scan_lockup_${port_index}_q]
            [$latch findITerm Q] connect $previous
            lassign [center $launch] x y
            move_beside $latch [expr {$x + 2000}] $y
            $latch setPlacementStatus PLACED
            if {[$launch getGroup] ne "NULL"} { [$launch getGroup] addInst $latch }
            lappend domains_text latch
            incr latches
        }
        foreach inst $order {
            [$inst findITerm SCD] connect $previous
            set previous [[$inst findITerm Q] getNet]
            if {$previous eq "NULL"} {
                set previous [odb::dbNet_create $block "scan_q_[incr ::scan_net_count]"]
                [$inst findITerm Q] connect $previous
            }
            set next [center $inst]
            incr length [expr {abs([lindex $next 0] - [lindex $position 0]) + abs([lindex $next 1] - [lindex $position 1])}]
            set position $next
            set gate [gate_of $inst]
            if {$inst ne [lindex $chain 0 1 0] && $gate ne $previous_gate} { incr changes }
            set previous_gate $gate
        }
        lappend domains_text "$clock [llength $order]"
        incr segment_index
    }
    # The last flop drives the scan output's port buffer, in place of the constant that the RTL ties there.
    connect_scan_output $out_term $previous {*}[center [lindex $chain end 1 end]]
    lassign [port_center "scan_out\[$port_index\]"] out_x out_y
    incr length [expr {abs($out_x - [lindex $position 0]) + abs($out_y - [lindex $position 1])}]
    set flops [tcl::mathop::+ {*}[lmap segment $chain { llength [lindex $segment 1] }]]
    puts [format "place: scan chain %2d  %-26s %3d flops  %d latches  %6.0f um  %3d gate changes" $port_index \
        [join $domains_text { > }] $flops $latches [expr {$length / double($dbu)}] $changes]
    lappend report "$port_index [join $domains_text { > }]"
    incr scan_length $length
    incr gate_changes $changes
    incr chain_index
}
puts [format "place: scan wire length %.0f um, %d links join registers behind different gates or none" \
    [expr {$scan_length / double($dbu)}] $gate_changes]

# An fr_ register whose successor in its chain lies far off drives it through a small buffer of its own beside it,
# so that the output path carries only the port buffer and the hold gate.
set scan_buffers 0
foreach register $framer_registers {
    foreach iterm [[[$register findITerm Q] getNet] getITerms] {
        if {[[$iterm getMTerm] getName] ne "SCD"} continue
        lassign [center $register] x y
        lassign [center [$iterm getInst]] load_x load_y
        if {abs($load_x - $x) + abs($load_y - $y) < 50 * $dbu} continue
        set name [string map {. _ [ _ ] _ $ _ \\ {}} [$register getName]]
        set load $iterm
        insert_buffer -load_pins [list [sta::db_to_sta_pin $load]] -buffer_cell sky130_fd_sc_hd__buf_2 \
            -buffer_name ${name}_scan_buffer -net_name ${name}_scan
        set buffer [[driver_of [$load getNet]] getInst]
        move_beside $buffer [expr {$x + 2000}] [expr {$y - 2720}]
        incr scan_buffers
    }
}
puts "place: $scan_buffers fr_ registers drive their chain through a buffer of their own"

# Scan inputs get port buffers now that they drive the chains.
for {set index 0} {$index < $chain_count} {incr index} {
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    insert_buffer -net [$net getName] -buffer_cell sky130_fd_sc_hd__buf_4 -buffer_name scan_in_${index}_port_buffer -net_name scan_in_${index}_buffered
}
global_connect
puts "place: scan chains (port, domains and flops): [join $report {, }]"

# SPARE CELLS
source [file join [file dirname [info script]] spares.tcl]

# SCAN ENABLE AND TEST MODE TREES
source [file join [file dirname [info script]] scan_tree.tcl]

# PORT BUFFERS BESIDE THE PINS
# Placement without timing leaves a port buffer where its wires are shortest, which can be far from its pin. Each
# goes to its pin, so that the top's driver and load see a short wire and the port budgets start at the pin. They
# move before repair, which would otherwise buffer the wire to where the port buffer lay, and again after it, which
# follows the hard channels that would push the scan ports' buffers out of the south channel.
proc port_buffer {bterm} {
    set net [$bterm getNet]
    if {$net eq "NULL"} { return NULL }
    set cells [lmap iterm [$net getITerms] { $iterm getInst }]
    if {[llength $cells] != 1} { return NULL }
    set cell [lindex $cells 0]
    if {![regexp {^sky130_fd_sc_hd__(buf|bufbuf)_\d+$} [[$cell getMaster] getName]]} { return NULL }
    return $cell
}
proc move_port_buffers {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set moved 0
    foreach bterm [$block getBTerms] {
        set buffer [port_buffer $bterm]
        if {$buffer eq "NULL" || [$buffer isFixed]} continue
        set pin_box [$bterm getBBox]
        set x [expr {min(max(([$pin_box xMin] + [$pin_box xMax]) / 2, [$core xMin] + 2000), [$core xMax] - 6000)}]
        set y [expr {min(max(([$pin_box yMin] + [$pin_box yMax]) / 2, [$core yMin] + 2000), [$core yMax] - 5000)}]
        move_beside $buffer $x $y
        incr moved
    }
    return $moved
}
puts "place: [move_port_buffers] port buffers moved beside their pins before repair"

# REPAIR AND LEGALIZE
estimate_parasitics -placement
repair_design
detailed_placement
foreach blockage $held_channels { odb::dbBlockage_destroy $blockage }

# PORT BUFFERS BESIDE THE PINS, AFTER REPAIR
puts "place: [move_port_buffers] port buffers moved beside their pins after repair"
detailed_placement
# The clock roots stay beside their pins through the clock tree and later repairs.
foreach root $clock_roots { $root setPlacementStatus FIRM }
check_placement -verbose
estimate_parasitics -placement

# REPORTS
file mkdir $build_dir/reports
report_checks -path_delay max -group_path_count 10 -sort_by_slack -fields {slew cap fanout} -format full_clock_expanded > $build_dir/reports/place_setup.rpt
report_checks -path_delay max -group_path_count 200 -sort_by_slack -format end > $build_dir/reports/place_setup_ends.rpt
report_worst_slack -max > $build_dir/reports/place_summary.rpt
report_tns >> $build_dir/reports/place_summary.rpt
report_design_area >> $build_dir/reports/place_summary.rpt
report_worst_slack -max
report_tns
report_design_area
save_stage 3_place
