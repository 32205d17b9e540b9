source [file join [file dirname [info script]] setup.tcl]

read_def $build_dir/eco_patched.def
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set routed {}
set handle [open $build_dir/eco_nets.txt]
foreach name [split [string trim [read $handle]] \n] { dict set routed $name 1 }
close $handle
set handle [open $build_dir/eco_kept.txt]
set kept [split [string trim [read $handle]] \n]
close $handle
set top_layer [expr {[info exists ::env(ECO_TOP_LAYER)] ? $::env(ECO_TOP_LAYER) : "met3"}]
set top_level [[$tech findLayer $top_layer] getRoutingLevel]

# SHAPES
set iterator [odb::dbWireShapeItr]
set shape [odb::dbShape]
proc via_of {shape} { return [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}] }
proc via_origin {shape} {
    set box [[via_of $shape] getBBox]
    return [list [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}]]
}
proc spacing_of {net layer} {
    set spacing [$layer getSpacing]
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL" && [$rule getLayerRule $layer] ne "NULL"} {
        set spacing [expr {max($spacing, [[$rule getLayerRule $layer] getSpacing])}]
    }
    return $spacing
}
proc level_of {layer} {
    return [expr {[$layer getType] eq "CUT" ? [[$layer getUpperLayer] getRoutingLevel] : [$layer getRoutingLevel]}]
}

# Each metal and cut shape of a wire on the layers above the top layer, grown by its spacing.
set windows {}
proc add_window {layer x0 y0 x1 y1 margin} {
    global windows top_level
    if {[level_of $layer] <= $top_level} return
    dict lappend windows [$layer getName] [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
}
proc add_shape_windows {net shape} {
    if {[$shape isVia]} {
        lassign [via_origin $shape] x y
        foreach box [[via_of $shape] getBoxes] {
            set layer [$box getTechLayer]
            add_window $layer [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}] [spacing_of $net $layer]
        }
    } else {
        add_window [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] [spacing_of $net [$shape getTechLayer]]
    }
}

# KEPT WIRES
# A kept wire above the top layer must be routed up to its own top, or the router lays it anew.
set route_top $top_layer
foreach name $kept {
    $iterator begin [[$block findNet $name] getWire]
    while {[$iterator next $shape]} {
        set layer [expr {[$shape isVia] ? [[via_of $shape] getTopLayer] : [$shape getTechLayer]}]
        if {[$layer getRoutingLevel] > [[$tech findLayer $route_top] getRoutingLevel]} { set route_top [$layer getName] }
    }
}
set guard [expr {$route_top ne $top_layer}]

# HELD NETS
# The router moves routed neighbours out of its way, so every net but the changed ones becomes a special net with
# its shapes as special wires, which the routers treat as fixed metal. This works on a design read from DEF only,
# and the result is never saved as a database.
# A special net loses its non-default spacing, so each segment that a rule widens is held once more, grown by the
# rule's extra spacing. Without that, 19 places of a trial came closer to clock nets than their rule allows.
set held 0
set shapes 0
set grown 0
set path_iterator [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
    if {[dict exists $routed [$net getName]] || [$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set special [odb::dbSWire_create $net ROUTED]
    $iterator begin $wire
    while {[$iterator next $shape]} {
        if {[$shape isVia]} {
            odb::dbSBox_create $special [via_of $shape] {*}[via_origin $shape] NONE
        } else {
            odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
        if {$guard} { add_shape_windows $net $shape }
        incr shapes
    }
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL"} {
        $path_iterator begin $wire
        while {[$path_iterator getNextPath $path]} {
            set ruled [expr {[$path cget -rule] ne "NULL"}]
            while {[$path_iterator getNextShape $path_shape]} {
                set segment [$path_shape cget -shape]
                if {!$ruled || [$segment isVia]} continue
                set layer [$segment getTechLayer]
                set margin [expr {[spacing_of $net $layer] - [$layer getSpacing]}]
                if {$margin <= 0} continue
                odb::dbSBox_create $special $layer [expr {[$segment xMin] - $margin}] [expr {[$segment yMin] - $margin}] \
                    [expr {[$segment xMax] + $margin}] [expr {[$segment yMax] + $margin}] NONE
                incr grown
            }
        }
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    incr held
}
puts "eco_route: $held nets held with $shapes shapes and $grown grown by their rule's spacing, [dict size $routed] nets to route"

# OBSTRUCTIONS
# With a kept wire above the top layer, the layers up to its top are obstructed everywhere but around the shapes that
# lie there and the pins of the changed nets, so that no new metal or cut goes onto them. An obstruction counts as a
# wire of minimum width, as its real width would ask wide-metal spacing of every shape beside it.
if {$guard} {
    foreach name $kept {
        set net [$block findNet $name]
        $iterator begin [$net getWire]
        while {[$iterator next $shape]} { add_shape_windows $net $shape }
    }
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} continue
        foreach special [$net getSWires] {
            foreach box [$special getWires] {
                if {[$box isVia]} {
                    set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
                    set layers [list [$via getBottomLayer] [[$via getBottomLayer] getUpperLayer] [$via getTopLayer]]
                } else {
                    set layers [list [$box getTechLayer]]
                }
                foreach layer $layers { add_window $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$layer getSpacing] }
            }
        }
    }
    foreach name [dict keys $routed] {
        set net [$block findNet $name]
        set boxes [lmap iterm [$net getITerms] { expr {[[[$iterm getInst] getMaster] isBlock] ? [$iterm getBBox] : [continue]} }]
        foreach box [concat $boxes [lmap bterm [$net getBTerms] { $bterm getBBox }]] {
            foreach layer [$tech getLayers] { add_window $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$layer getSpacing] }
        }
    }
    set die [$block getDieArea]
    set obstructions 0
    foreach layer [$tech getLayers] {
        if {[$layer getType] ni {ROUTING CUT} || [level_of $layer] <= $top_level} continue
        if {[level_of $layer] > [[$tech findLayer $route_top] getRoutingLevel]} continue
        set free [odb::newSetFromRect [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
        if {[dict exists $windows [$layer getName]]} {
            set free [odb::subtractSet $free [odb::orSets [lmap box [dict get $windows [$layer getName]] { odb::newSetFromRect {*}$box }]]]
        }
        foreach rect [odb::getRectangles $free] {
            set obstruction [odb::dbObstruction_create $block $layer [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
            $obstruction setEffectiveWidth [$layer getWidth]
            incr obstructions
        }
    }
    puts "eco_route: [llength $kept] kept wires reach $route_top, $obstructions obstructions above $top_layer"
}

# ROUTE
# New wire stays on the top layer and below, met3 unless ECO_TOP_LAYER names another, so that the layers above keep
# their masks.
set_routing_layers -signal met1-$top_layer -clock met1-$top_layer
set cells {}
foreach inst [$block getInsts] { dict set cells [$inst getName] [[$inst getMaster] getName] }
global_route -congestion_report_file $build_dir/reports/eco_congestion.rpt
# Antenna repair must lay no diode, as the cells are frozen. The router's own switch for that, where it has one,
# comes from the tool options.
set route_options [expr {[info exists layout_options(detailed_route_eco)] ? $layout_options(detailed_route_eco) : {}}]
detailed_route -output_drc $build_dir/reports/eco_route_drc.rpt -bottom_routing_layer met1 -top_routing_layer $route_top \
    -verbose 1 {*}$route_options

# ROUTED WIRES
# The grown shapes of held nets and the obstructions may meet other held shapes and pins, which the report counts
# too. Those violations exist only here, and the ECO session checks the real shapes again.
set plain_names [lmap name [dict keys $routed] { string map {\\ {}} $name }]
set handle [open $build_dir/reports/eco_route_drc.rpt]
set ours 0
set theirs 0
foreach record [lrange [split [string map [list "violation type:" \x01] [read $handle]] \x01] 1 end] {
    set sources [regexp -all -inline {net:\S+} $record]
    if {[llength [lmap source $sources { expr {[string range $source 4 end] in $plain_names ? 1 : [continue]} }]]} {
        incr ours
    } else {
        incr theirs
    }
}
close $handle
puts "eco_route: $ours violations on the routed nets, $theirs between held shapes only"
if {$ours} { error "eco_route: $ours routing violations on the routed nets" }
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells $name] || [dict get $cells $name] ne [[$inst getMaster] getName]} { error "eco_route: the router laid $name" }
}
if {[llength [$block getInsts]] != [dict size $cells]} { error "eco_route: the router removed cells" }

# Each changed net's wire is written as the decoder reads it, path by path, for the ECO session to encode into its
# own database. A rule, which follows its path, joins that path's entry.
set kinds {}
foreach kind {PATH JUNCTION SHORT VWIRE POINT POINT_EXT VIA TECH_VIA RECT ITERM BTERM RULE END_DECODE} {
    dict set kinds [set ::odb::dbWireDecoder_$kind] $kind
}
set decoder [odb::dbWireDecoder]
set handle [open $build_dir/eco_wires.txt w]
dict for {name -} $routed {
    set wire [[$block findNet $name] getWire]
    set ops {}
    if {$wire ne "NULL"} { $decoder begin $wire }
    while {$wire ne "NULL" && [set kind [dict get $kinds [$decoder next]]] ne "END_DECODE"} {
        switch -- $kind {
            PATH { lappend ops [list path [[$decoder getLayer] getName] [$decoder getWireType]] }
            JUNCTION { lappend ops [list junction [$decoder getJunctionValue] [[$decoder getLayer] getName] [$decoder getWireType]] }
            RULE { lset ops end [concat [lindex $ops end] [[[$decoder getRule] getNonDefaultRule] getName]] }
            POINT { lappend ops [list point [$decoder getJunctionId] {*}[$decoder getPoint]] }
            POINT_EXT { lappend ops [list point [$decoder getJunctionId] {*}[$decoder getPoint_ext]] }
            TECH_VIA { lappend ops [list via [$decoder getJunctionId] [[$decoder getTechVia] getName]] }
            RECT { lappend ops [list rect {*}[$decoder getRect]] }
            ITERM - BTERM {}
            default { error "eco_route: the wire of $name holds a $kind element, which the copy does not carry" }
        }
    }
    puts $handle [list $name $ops]
}
close $handle

# The held shapes are dropped before the DEF is written, as DEF cannot write a special wire as small as some of the
# router's patches. The DEF serves the comparison of the copy.
foreach net [$block getNets] {
    if {![$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    foreach special [$net getSWires] { odb::dbSWire_destroy $special }
}
write_def $build_dir/eco_routed.def
