source [file join [file dirname [info script]] setup.tcl]

# One mode a session: FLOW_MODE is func or shift. The last session compares the modes.
set mode $::env(FLOW_MODE)
set stage [expr {[info exists ::env(FLOW_STAGE)] ? $::env(FLOW_STAGE) : "3_place"}]
read_db $build_dir/$stage.odb
read_sdc $project_dir/constraints/$mode.sdc
set_wire_values
estimate_parasitics -placement
set block [ord::get_db_block]
set failures {}
set check_dir $build_dir/checks
file mkdir $check_dir

# CONSTRAINTS
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks > $check_dir/$mode.setup
proc listed {file heading} {
    set names {}
    set inside 0
    set handle [open $file]
    foreach line [split [read $handle] "\n"] {
        if {[string match "Warning: There are * $heading*" $line]} { set inside 1; continue }
        if {[string match "Warning:*" $line]} { set inside 0; continue }
        if {$inside && [string trim $line] ne ""} { lappend names [string trim $line] }
    }
    close $handle
    return $names
}
foreach heading {{unclocked register} {multiple clocks} {combinational loops} {generated clocks}} {
    set found [listed $check_dir/$mode.setup $heading]
    if {[llength $found]} { lappend failures "$mode: [llength $found] $heading, such as [lindex $found 0]" }
}
# An endpoint that one mode leaves untimed must be timed in the other.
set modes {func shift}
if {$mode eq [lindex $modes end]} {
    set untimed [listed $check_dir/[lindex $modes 0].setup {unconstrained endpoints}]
    foreach other [lrange $modes 1 end] {
        set others [listed $check_dir/$other.setup {unconstrained endpoints}]
        set untimed [lmap name $untimed { expr {$name in $others ? $name : [continue]} }]
    }
    if {[llength $untimed]} { lappend failures "[llength $untimed] endpoints are unconstrained in every mode, such as [lrange $untimed 0 2]" }
}

# MACROS AND SUPPLIES
if {$mode eq [lindex $modes 0]} {
    if {[catch {check_placement -verbose} message]} { lappend failures "placement: $message" }
    set grid [[ord::get_db_tech] getManufacturingGrid]
    set core [$block getCoreArea]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        if {[$box xMin] % $grid || [$box yMin] % $grid} { lappend failures "[$inst getName] is off the manufacturing grid" }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend failures "[$inst getName] leaves the core"
        }
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend failures "[$inst getName] is not fixed" }
    }
    set unconnected 0
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} { incr unconnected }
        }
    }
    if {$unconnected} { lappend failures "$unconnected supply pins are unconnected" }
    foreach net {VDD VSS} {
        if {[catch {check_power_grid -net $net} message]} { lappend failures "$net grid: $message" }
    }
}

foreach failure $failures { puts "CHECK FAIL $failure" }
if {[llength $failures]} { error "checks: [llength $failures] failures in $mode mode" }
puts "CHECK PASS $mode"
