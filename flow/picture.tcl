# Run by openroad with QT_QPA_PLATFORM=offscreen: PICTURE_DEF is the routed DEF and PICTURE_PNG the image.
# The supply grid and fill are left out, which keeps the file small and the signal routing visible.
set platform_dir $::env(FLOW_HOME)/platforms/sky130hd
read_lef $platform_dir/lef/sky130_fd_sc_hd.tlef
read_lef $platform_dir/lef/sky130_fd_sc_hd_merged.lef
read_lef $::env(PICTURE_LEF)
read_def $::env(PICTURE_DEF)

# ECO MARKS
# Where PICTURE_MARK names an ECO's patch table, each spare cluster that it uses gets a box of 60 um on met5 in this
# session only, so that it shows at the picture's scale.
if {[info exists ::env(PICTURE_MARK)] && $::env(PICTURE_MARK) ne ""} {
    set block [ord::get_db_block]
    set layer [[[ord::get_db] getTech] findLayer met5]
    set marked {}
    set handle [open $::env(PICTURE_MARK)]
    while {[gets $handle line] >= 0} {
        lassign [split $line "\t"] action instance
        if {$action ne "use"} continue
        set cluster [regsub {_[a-z0-9]+_\d+$} $instance ""]
        if {[lsearch $marked $cluster] >= 0} continue
        lappend marked $cluster
        set box [[$block findInst $instance] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        odb::dbObstruction_create $block $layer [expr {$x - 30000}] [expr {$y - 30000}] [expr {$x + 30000}] [expr {$y + 30000}]
    }
    close $handle
    puts "picture: [llength $marked] spare clusters marked: [join $marked {, }]"
}
save_image -width 800 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Instances/Physical/Fill\ cell false} $::env(PICTURE_PNG)
