source [file join [file dirname [info script]] setup.tcl]

# DESIGN
read_verilog $::env(FLOW_NETLIST)
link_design ptu
read_sdc $func_sdc
set_wire_values

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { return [expr {int(round($value * [[ord::get_db_block] getDbUnitsPerMicron]))}] }

# CORE SIZE
# The outline was frozen with the RTL, so it no longer follows the netlist. A new netlist is only reported
# against it, since a moved die would be judged against limits set for this one.
set core_width 2714.46
set core_height 1357.28
set margin_x 10.12
set margin_y 10.88
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} { set macro_area [expr {$macro_area + $area}] } else { set cell_area [expr {$cell_area + $area}] }
}
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
puts "floorplan: cells [format %.0f $cell_area] um2, macros [format %.0f $macro_area] um2, core [format %.2f $core_width] x [format %.2f $core_height] um, starting utilization [format %.3f $utilization]"

initialize_floorplan -site unithd \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
source $platform_dir/make_tracks.tcl

set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

# MACROS
# Four slots a row at a 540 um pitch, the last 80 um from the east edge; the west band takes what is left.
# South row: banks 0 to 2 and the tap buffer, mirrored (MX) so port 0 faces the spine.
# North row: banks 3 to 5, upright with port 0 towards the spine and mirrored about the vertical axis (MY) to bring
# their clock pins towards the smp root.
set sram_width 479.78
set sram_height 397.5
set slot_pitch 540.0
set east_gap 80.0
set edge_channel 40.0
# A top edge 0.8 um above a multiple of 6.9 um leaves the macro's upper pins on free tracks.
proc top_on_grid {top} { return [expr {round(($top - 0.8) / 6.9) * 6.9 + 0.8}] }
proc on_site {x} { return [expr {round($x / 0.46) * 0.46}] }

set slot_x {}
for {set slot 0} {$slot < 4} {incr slot} {
    lappend slot_x [on_site [expr {$core_x1 - $east_gap - $sram_width - (3 - $slot) * $slot_pitch}]]
}
set south_y [expr {[top_on_grid [expr {$core_y0 + $edge_channel + $sram_height}]] - $sram_height}]
set north_y [expr {[top_on_grid [expr {$core_y1 - $edge_channel}]] - $sram_height}]

set srams [lmap inst [$block getInsts] { expr {[[$inst getMaster] getName] eq $sram_master ? $inst : [continue]} }]
if {[llength $srams] != 7} { error "floorplan: found [llength $srams] SRAMs, expected 7" }
set placed 0
foreach inst $srams {
    set name [$inst getName]
    if {[regexp {tap} $name]} {
        set x [lindex $slot_x 3]; set y $south_y; set orient MX
    } elseif {[regexp {bank\D*(\d+)} $name -> bank] && $bank < 6} {
        set x [lindex $slot_x [expr {$bank % 3}]]
        if {$bank < 3} { set y $south_y; set orient MX } else { set y $north_y; set orient MY }
    } else {
        error "floorplan: SRAM $name is neither a bank nor the tap buffer"
    }
    place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
    puts "floorplan: $name at [format %.2f $x] [format %.2f $y] $orient"
    incr placed
}

# KEEP-OUTS
# Soft blockages keep logic out of the gaps between macros and the port 1 channels along the core edges;
# repair buffers may still go there.
set south_top [expr {$south_y + $sram_height}]
set north_top [expr {$north_y + $sram_height}]
set array_x1 [expr {[lindex $slot_x 2] + $sram_width}]
set channels [list \
    [list [lindex $slot_x 0] $core_y0 [expr {[lindex $slot_x 3] + $sram_width}] $south_y] \
    [list [lindex $slot_x 0] $north_top $array_x1 $core_y1] \
    [list [expr {[lindex $slot_x 3] + $sram_width}] $core_y0 $core_x1 $south_top]]
for {set slot 0} {$slot < 3} {incr slot} {
    set gap_x0 [expr {[lindex $slot_x $slot] + $sram_width}]
    set gap_x1 [lindex $slot_x [expr {$slot + 1}]]
    lappend channels [list $gap_x0 $south_y $gap_x1 $south_top]
    if {$slot < 2} { lappend channels [list $gap_x0 $north_y $gap_x1 $north_top] }
}
foreach box $channels {
    lassign $box x0 y0 x1 y1
    set blockage [odb::dbBlockage_create $block [um $x0] [um $y0] [um $x1] [um $y1]]
    $blockage setSoft
}

# ROWS AND TAPS
tapcell -distance 14 -tapcell_master sky130_fd_sc_hd__tapvpwrvgnd_1 -halo_width_x 4 -halo_width_y 4

# POWER
add_global_connection -net VDD -pin_pattern {^VPWR$} -power
add_global_connection -net VDD -pin_pattern {^VPB$}
add_global_connection -net VDD -pin_pattern {^vccd1$}
add_global_connection -net VSS -pin_pattern {^VGND$} -ground
add_global_connection -net VSS -pin_pattern {^VNB$}
add_global_connection -net VSS -pin_pattern {^vssd1$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails on met1, stripes on met4, and met5 straps across the whole width that the top feeds at the west and east edges.
define_pdn_grid -name core_grid -voltage_domains CORE -pins met5
add_pdn_stripe -grid core_grid -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core_grid -layer met4 -width 1.6 -pitch 40.8 -offset 20.4
add_pdn_stripe -grid core_grid -layer met5 -width 3.2 -pitch 27.2 -offset 13.6 -extend_to_boundary
add_pdn_connect -grid core_grid -layers {met1 met4}
add_pdn_connect -grid core_grid -layers {met4 met5}

# The SRAMs' supply rails on met4 meet the met5 straps above them.
define_pdn_grid -name sram_grid -voltage_domains CORE -macro -cells $sram_master -halo {2 2 2 2} -grid_over_boundary
add_pdn_connect -grid sram_grid -layers {met4 met5}
pdngen

# PINS
# The transceiver top has placed the block, so every signal pin keeps the shape and place that it has in release 1.2
# (flow/pins.tsv, made by make pin-table from that layout). The pin placer's own choice follows the netlist, and the
# clock gates of release 1.3 moved 145 pins with it.
set tech [ord::get_db_tech]
set pin_file [open $flow_dir/pins.tsv]
set placed 0
while {[gets $pin_file line] >= 0} {
    if {[string match "#*" $line]} continue
    lassign [split $line "\t"] name layer x0 y0 x1 y1
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { error "floorplan: pins.tsv names $name, which is no port" }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [$tech findLayer $layer] $x0 $y0 $x1 $y1
    $bpin setPlacementStatus PLACED
    incr placed
}
close $pin_file
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] ni {POWER GROUND} && [llength [$bterm getBPins]] == 0} { error "floorplan: [$bterm getName] has no pin" }
}
puts "floorplan: $placed pins placed as in release 1.2"

set_routing_layers -signal $signal_layers -clock $clock_layers

# CHECKS
# Each SRAM lies inside the core, on the manufacturing grid, and clear of the others.
set grid [expr {[[ord::get_db_tech] getManufacturingGrid]}]
set boxes {}
foreach inst $srams {
    set box [$inst getBBox]
    set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    lassign $corners x0 y0 x1 y1
    if {$x0 < [$core xMin] || $y0 < [$core yMin] || $x1 > [$core xMax] || $y1 > [$core yMax]} {
        error "floorplan: [$inst getName] leaves the core"
    }
    if {$x0 % $grid || $y0 % $grid} { error "floorplan: [$inst getName] is off the manufacturing grid" }
    foreach other $boxes {
        lassign $other ox0 oy0 ox1 oy1
        if {$x0 < $ox1 && $ox0 < $x1 && $y0 < $oy1 && $oy0 < $y1} { error "floorplan: [$inst getName] overlaps another SRAM" }
    }
    lappend boxes $corners
}
set unconnected 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            puts "floorplan: [$inst getName]/[[$iterm getMTerm] getName] has no supply"
            incr unconnected
        }
    }
}
if {$unconnected} { error "floorplan: $unconnected supply pins are unconnected" }

report_design_area
save_stage 2_floorplan
