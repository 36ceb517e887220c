# Hand-off views of the routed block, one view in each session

source flow/ptc/setup.tcl
foreach file [lsort [glob flow/lib/*.tcl]] {
    source $file
}

set view $env(HANDOFF_VIEW)
set output $env(HANDOFF_OUTPUT)

# corner
# The hand-off names a corner after its cell library, and the flow after its role. Only the
# corner's own Liberty is read, so that no other corner's delays reach the view.
set corner [setting HANDOFF_CORNER tt_025C_1v80]
set scene [dict get {ss_100C_1v60 slow tt_025C_1v80 typical ff_n40C_1v95 fast} $corner]
foreach file $liberty($scene) {
    read_liberty $file
}
read_db $env(HANDOFF_DB)

switch $view {
    verilog {
        write_verilog $output
    }
    verilog_pg {
        write_verilog -include_pwr_gnd $output
    }
    lef {
        # Every layer the block uses is blocked whole, as the chip router cannot see the hidden wiring.
        write_abstract_lef -bloat_occupied_layers $output
    }
    sdc {
        set ::clock_tree_built 1
        read_constraints $sdc_mode($env(HANDOFF_MODE))
        write_sdc -no_timestamp $output
    }
    spef {
        # The database holds the via resistance of the platform's RC estimates, which for via3 and
        # via4 is far below the kit's. The kit's nominal values are set back before extraction, as
        # sign-off does, so that the hand-off parasitics match the signed-off ones.
        set tech [ord::get_db_tech]
        set stream [open $pdk_root/sky130A/libs.ref/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef]
        set cuts {}
        foreach line [split [read $stream] \n] {
            regexp {^LAYER (\S+)} $line -> layer
            if {[regexp {^\s*RESISTANCE ([0-9.]+) ;} $line -> ohms]} {
                set cut [$tech findLayer $layer]
                if {$cut ne "NULL" && [$cut getType] eq "CUT"} {
                    $cut setResistance $ohms
                    lappend cuts $layer
                }
            }
        }
        close $stream
        foreach layer [$tech getLayers] {
            if {[$layer getType] eq "CUT" && [$layer getName] ni $cuts} {
                error "the kit gives no resistance for [$layer getName]"
            }
        }

        define_process_corner -ext_model_index 0 X
        extract_parasitics -ext_model_file $rcx_rules($scene)
        write_spef $output
    }
    liberty {
        read_spef $env(HANDOFF_SPEF)
        read_constraints $env(HANDOFF_SDC)
        write_timing_model -library_name [file rootname [file tail $output]] -cell_name $design_name $output
    }
    default {
        error "no view named $view"
    }
}
