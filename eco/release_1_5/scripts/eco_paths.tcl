# PATHS THROUGH THE PATCH
# The routed netlist and one corner's extraction of the hand-off views, timed with the views' functional SDC, one
# corner a session. Every output of a spare that the patch table uses and every pin that it moves is a through point.
set corner $::env(PATHS_CORNER)
set views $::env(PATHS_VIEWS)
set patch $::env(PATHS_PATCH)
set libraries {ss sky130_fd_sc_hd__ss_100C_1v60.lib ff sky130_fd_sc_hd__ff_n40C_1v95.lib}
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/[dict get $libraries $corner]
read_liberty $::env(PATHS_SRAM_LIB)
read_verilog $views/ptu.v
link_design ptu
read_spef $views/ptu_$corner.spef
read_sdc $views/ptu_func.sdc

set points {}
set handle [open $patch]
while {[gets $handle line] >= 0} {
    lassign [split $line "\t"] action instance pin net
    if {$action eq "use" && ![string match *_tie $instance]} {
        foreach candidate [get_pins -quiet $instance/*] {
            if {[get_property $candidate direction] eq "output"} { lappend points [get_full_name $candidate] }
        }
    } elseif {$action eq "connect" && ![string match spare_* $instance] && [llength [get_pins -quiet $instance/$pin]]} {
        lappend points $instance/$pin
    }
}
close $handle
if {![llength $points]} { error "eco paths: no through point in $patch" }

foreach point [lsort -unique $points] {
    foreach kind {max min} {
        set paths [find_timing_paths -through [get_pins $point] -path_delay $kind -group_path_count 1]
        if {![llength $paths]} {
            puts "ECO PATH $corner $kind $point untimed"
            continue
        }
        set path [lindex $paths 0]
        puts [format "ECO PATH %s %s %s slack %.3f from %s to %s" $corner $kind $point [get_property $path slack] \
            [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
}
puts "ECO PATHS DONE"
