source [file join [file dirname [info script]] setup.tcl]

# The transceiver top joins each met5 strap at its west and east ends; these are the feed points for sign-off.
read_db $build_dir/2_floorplan.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set lines {}
foreach name {VDD VSS} {
    set points {}
    foreach swire [[$block findNet $name] getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || [[$wire getTechLayer] getName] ne "met5"} continue
            if {[$wire xMin] > [$die xMin] || [$wire xMax] < [$die xMax]} continue
            set y [expr {([$wire yMin] + [$wire yMax]) / 2.0 / $dbu}]
            foreach x [list [expr {[$die xMin] / double($dbu) + 1.0}] [expr {[$die xMax] / double($dbu) - 1.0}]] {
                lappend points [format {["met5", %.2f, %.2f]} $x $y]
            }
        }
    }
    lappend lines "sources.$name = \[[join $points {, }]\]"
}
set handle [open $build_dir/power_sources.toml w]
puts $handle [join $lines "\n"]
close $handle
puts "power_sources: [llength $points] feed points on each net"
