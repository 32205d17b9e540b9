source [file join [file dirname [info script]] setup.tcl]

# One view a session: VIEW is lef, netlist, spef, sdc (with MODE) or liberty (with FLOW_CORNERS set to one corner).
set view $::env(VIEW)
set view_dir $::env(VIEW_DIR)
file mkdir $view_dir
read_db $build_dir/6_final.odb

proc extract {} {
    global platform_dir
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
}

switch $view {
    lef {
        write_abstract_lef -bloat_occupied_layers $view_dir/ptu.lef
    }
    netlist {
        write_verilog $view_dir/ptu.v
        write_verilog -include_pwr_gnd $view_dir/ptu_power.v
    }
    spef {
        extract
        write_spef $view_dir/ptu.spef
    }
    sdc {
        # The mode's constraints as the layout is timed: tree built, port budgets resolved against its registers.
        set mode $::env(MODE)
        extract
        write_spef $view_dir/ptu_$mode.spef
        read_spef $view_dir/ptu_$mode.spef
        file delete $view_dir/ptu_$mode.spef
        set ::clock_tree_built 1
        read_sdc $project_dir/constraints/$mode.sdc
        write_sdc -no_timestamp $view_dir/ptu_$mode.sdc
    }
    liberty {
        # Each corner is written in a session of its own, because with both loaded the fast view took the slow
        # clock-to-output. The clock ports are left undriven, so that the model's clock latency is the block's own
        # and the top's tree drives the pin; the data inputs keep the specification's driver.
        set corner [lindex $corners 0]
        set handle [open $project_dir/constraints/func.sdc]
        set lines [lmap line [split [read $handle] "\n"] { expr {[string match set_driving_cell* $line] ? [continue] : $line} }]
        close $handle
        set model_sdc $view_dir/ptu_model_$corner.sdc
        set handle [open $model_sdc w]
        puts $handle [join $lines "\n"]
        close $handle
        extract
        write_spef $view_dir/ptu_model_$corner.spef
        read_spef $view_dir/ptu_model_$corner.spef
        set ::clock_tree_built 1
        read_sdc $model_sdc
        set clock_ports [get_ports {smp_clk sys_clk ref_clk test_clk}]
        set data_inputs [lmap port [all_inputs] { expr {$port in $clock_ports ? [continue] : $port} }]
        set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X $data_inputs
        write_timing_model -library_name ptu_$corner -cell_name ptu -corner $corner $view_dir/ptu_$corner.lib
        file delete $model_sdc $view_dir/ptu_model_$corner.spef
    }
    default { error "views: no view $view" }
}
