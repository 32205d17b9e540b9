source [file join [file dirname [info script]] setup.tcl]

set start_dir $::env(ECO_START)
set patch_file $::env(ECO_PATCH)
set start_time [clock milliseconds]
read_db $start_dir/6_final.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
file mkdir $build_dir/reports

# NAMES
# The table gives names as the netlist writes them, and the database keeps the brackets of bus bits escaped, also
# in the names of new nets.
proc find_object {kind name} {
    set block [ord::get_db_block]
    set object [$block find$kind $name]
    if {$object eq "NULL"} { set object [$block find$kind [string map [list "\[" "\\\[" "\]" "\\\]"] $name]] }
    return $object
}
proc plain_name {name} { return [string map {\\ {}} $name] }
proc is_spare {inst} { return [regexp {^spare_\d+_\d+_(tie|[a-z0-9]+_\d+)$} [$inst getName]] }

# PATCH TABLE
set actions {}
set handle [open $patch_file]
set line_number 0
while {[gets $handle line] >= 0} {
    incr line_number
    if {[regexp {^\s*(#|$)} $line]} continue
    set fields [lmap field [split [string trimright $line] \t] { string trim $field }]
    if {[llength $fields] != 4} { error "eco_spares: $patch_file:$line_number has [llength $fields] fields, not 4" }
    lappend actions [concat $line_number $fields]
}
close $handle

# EDITS
set touched {}
set created {}
set used {}
set moved 0
foreach action $actions {
    lassign $action line_number verb inst_name pin_name net_name
    set where "$patch_file:$line_number"
    switch -- $verb {
        net {
            if {[find_object Net $net_name] ne "NULL"} { error "eco_spares: $where: net $net_name exists" }
            set net [odb::dbNet_create $block [string map [list "\[" "\\\[" "\]" "\\\]"] $net_name]]
            dict set touched [$net getName] $net
            lappend created $net_name
        }
        use {
            set inst [find_object Inst $inst_name]
            if {$inst eq "NULL"} { error "eco_spares: $where: no instance $inst_name" }
            if {![is_spare $inst]} { error "eco_spares: $where: $inst_name is no spare cell" }
            $inst setDoNotTouch 0
            lappend used [$inst getName]
        }
        connect {
            set inst [find_object Inst $inst_name]
            if {$inst eq "NULL"} { error "eco_spares: $where: no instance $inst_name" }
            # A tie cell works already, so a connect to its free output counts as its use line.
            if {[$inst isDoNotTouch] && [regexp {^spare_\d+_\d+_tie$} [$inst getName]]} {
                puts "eco_spares: $where: [$inst getName] is used through its connect line"
                $inst setDoNotTouch 0
                lappend used [$inst getName]
            }
            if {[$inst isDoNotTouch] && [is_spare $inst]} {
                error "eco_spares: $where: $inst_name is a spare still held, so a use line must come first"
            }
            set iterm [$inst findITerm $pin_name]
            if {$iterm eq "NULL"} { error "eco_spares: $where: $inst_name has no pin $pin_name" }
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} { error "eco_spares: $where: $inst_name/$pin_name is a supply pin" }
            set net [find_object Net $net_name]
            if {$net eq "NULL"} { error "eco_spares: $where: no net $net_name" }
            if {[$net isSpecial]} { error "eco_spares: $where: $net_name is a supply net, which the patch may not join" }
            set old [$iterm getNet]
            if {$old eq $net} {
                puts "eco_spares: $where: $inst_name/$pin_name is already on $net_name"
                continue
            }
            if {$old ne "NULL"} {
                $iterm disconnect
                dict set touched [$old getName] $old
            }
            $iterm connect $net
            dict set touched [$net getName] $net
            incr moved
        }
        default { error "eco_spares: $where: unknown action $verb" }
    }
}

# DRIVERS
# Every changed net must keep exactly one driver, a cell output or an input port.
proc drivers {net} {
    set count [llength [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? 1 : [continue]} }]]
    foreach bterm [$net getBTerms] { if {[$bterm getIoType] eq "INPUT"} { incr count } }
    return $count
}
dict for {name net} $touched {
    set count [drivers $net]
    set loads [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - $count}]
    if {$count > 1} { error "eco_spares: [plain_name $name] has $count drivers" }
    if {$count == 0 && $loads > 0} { error "eco_spares: [plain_name $name] has $loads loads and no driver" }
    if {$count == 1 && $loads == 0} { puts "eco_spares: [plain_name $name] is left without loads" }
}
foreach name $used {
    set inst [$block findInst $name]
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && ([$iterm getNet] eq "NULL" || [llength [[$iterm getNet] getITerms]] < 2)} {
            puts "eco_spares: $name/[[$iterm getMTerm] getName] drives nothing"
        }
    }
}

# OLD WIRES
# A changed net loses its whole wire and is routed again below the patch's top layer. A net with wire above that
# layer keeps its wire instead, so that the upper masks stay as they are, and the router adds the new branches and
# takes off those to pins that have left.
set top_layer [expr {[info exists ::env(ECO_TOP_LAYER)] ? $::env(ECO_TOP_LAYER) : "met3"}]
set top_level [[[ord::get_db_tech] findLayer $top_layer] getRoutingLevel]
proc highest_level {wire} {
    set iterator [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    set level 0
    $iterator begin $wire
    while {[$iterator next $shape]} {
        if {[$shape isVia]} {
            set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
            set layer [$via getTopLayer]
        } else {
            set layer [$shape getTechLayer]
        }
        set level [expr {max($level, [$layer getRoutingLevel])}]
    }
    return $level
}
set old_length 0
set kept {}
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    incr old_length [$wire getLength]
    if {[highest_level $wire] > $top_level} {
        lappend kept $name
    } else {
        odb::dbWire_destroy $wire
    }
}
puts "eco_spares: [llength $actions] lines, [llength $used] spares used, $moved pins moved, [llength $created] nets created,\
    [dict size $touched] nets to route, [llength $kept] of them on their old wire above $top_layer"

# ROUTE IN A SCRATCH SESSION
# The router runs on a copy read from DEF, in a process of its own, and returns the wires of the changed nets.
set handle [open $build_dir/eco_nets.txt w]
puts $handle [join [dict keys $touched] \n]
close $handle
set handle [open $build_dir/eco_kept.txt w]
puts $handle [join $kept \n]
close $handle
write_def $build_dir/eco_patched.def
exec [info nameofexecutable] -exit $flow_dir/eco_route.tcl >@ stdout 2>@ stderr

# COPY THE WIRES
set layers {}
foreach layer [[ord::get_db_tech] getLayers] { dict set layers [$layer getName] $layer }
set encoder [odb::dbWireEncoder]
set new_length 0
set handle [open $build_dir/eco_wires.txt]
while {[gets $handle line] >= 0} {
    lassign $line name ops
    set net [$block findNet $name]
    if {![dict exists $touched $name]} { error "eco_spares: the scratch session returned a wire for $name" }
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    if {![llength $ops]} continue
    set wire [odb::dbWire_create $net]
    $encoder begin $wire
    set ids {}
    foreach op $ops {
        switch -- [lindex $op 0] {
            path {
                lassign $op - layer_name type rule_name
                set layer [dict get $layers $layer_name]
                if {$rule_name eq ""} {
                    $encoder newPath $layer $type
                } else {
                    $encoder newPath $layer $type [[$block findNonDefaultRule $rule_name] getLayerRule $layer]
                }
            }
            junction {
                lassign $op - junction layer_name type rule_name
                if {$rule_name eq ""} {
                    $encoder newPath [dict get $ids $junction] $type
                } else {
                    $encoder newPath [dict get $ids $junction] $type [[$block findNonDefaultRule $rule_name] getLayerRule [dict get $layers $layer_name]]
                }
            }
            point { dict set ids [lindex $op 1] [$encoder addPoint {*}[lrange $op 2 end]] }
            via { dict set ids [lindex $op 1] [$encoder addTechVia [[ord::get_db_tech] findVia [lindex $op 2]]] }
            rect { $encoder addRect {*}[lrange $op 1 end] }
        }
    }
    $encoder end
    incr new_length [$wire getLength]
}
close $handle

# CHECKS
# Every other net must keep its wire, and the layers above the top layer their shapes, against the DEF of the start.
check_placement -verbose
set antennas [check_antennas -report_file $build_dir/reports/eco_antennas.rpt]
drt::check_drc -output_file $build_dir/reports/eco_drc.rpt
set handle [open $build_dir/reports/eco_drc.rpt]
set violations [regexp -all {violation type} [read $handle]]
close $handle
write_def $build_dir/eco_result.def
set frozen {}
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $top_level} { lappend frozen [$layer getName] }
    if {[$layer getType] eq "CUT" && [[$layer getLowerLayer] getRoutingLevel] >= $top_level} { lappend frozen [$layer getName] }
}
set compared [expr {![catch {
    exec python3 $project_dir/scripts/wire_diff.py $start_dir/6_final.def $build_dir/eco_result.def \
        --lef $platform_dir/lef/sky130_fd_sc_hd.tlef --nets $build_dir/eco_nets.txt --frozen [join $frozen ,] \
        --copied $build_dir/eco_routed.def --report $build_dir/reports/eco_wire_diff.rpt >@ stdout 2>@ stderr
}]}]
if {$antennas || $violations || !$compared} {
    file rename -force $build_dir/eco_result.def $build_dir/eco_failed.def
    error "eco_spares: $antennas antenna violations, $violations routing violations, wire comparison\
        [expr {$compared ? "passed" : "failed"}]; the layout is in eco_failed.def"
}
file delete $build_dir/eco_result.def
save_stage 6_final

# FIGURES
set kinds {}
set clusters {}
foreach name $used {
    regexp {^(spare_\d+_\d+)_(tie|[a-z0-9]+)} $name -> cluster kind
    dict incr kinds $kind
    dict incr clusters $cluster
}
puts "eco_spares: spares used by kind: [join [lmap {kind count} $kinds { list $kind $count }] {, }]"
puts "eco_spares: spares used by cluster: [join [lmap {cluster count} $clusters { list $cluster $count }] {, }]"
puts "eco_spares: [dict size $touched] nets routed again: [join [lmap name [dict keys $touched] { plain_name $name }] {, }]"
puts "eco_spares: [llength $kept] nets kept their wire above $top_layer: [join [lmap name $kept { plain_name $name }] {, }]"
puts "eco_spares: layers held unchanged: [join $frozen {, }]"
puts "eco_spares: wire of these nets [format %.1f [expr {$old_length / double($dbu)}]] um before,\
    [format %.1f [expr {$new_length / double($dbu)}]] um after, [format %+.1f [expr {($new_length - $old_length) / double($dbu)}]] um"
puts "eco_spares: [format %.1f [expr {([clock milliseconds] - $start_time) / 1000.0}]] s"
