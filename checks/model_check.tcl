# Chip-level load and timing of one ptc Liberty model, run by sta from the hand-off rules

set model $env(MODEL_LIB)
set corner $env(MODEL_CORNER)
set block_sdc $env(MODEL_SDC)
set cell_lib $env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
set netlist checks/chip_top.v
set failures {}

foreach file [list $model $block_sdc $cell_lib $netlist] {
    if {![file readable $file]} {
        error "$file: not readable"
    }
}

# libraries
read_liberty $model
read_liberty $cell_lib
set cell [get_lib_cells -quiet ptc_$corner/ptc]
if {$cell eq ""} {
    error "$model: no cell ptc in a library ptc_$corner"
}

# supplies
# A supply written as a plain pin is read by the timer as one more signal input, so each
# supply must be a pg pin of its own type.
foreach {name type} {VPWR power VGND ground} {
    set port [$cell find_liberty_port $name]
    if {$port eq "NULL"} {
        lappend failures "$name is no pin of the model"
    } elseif {[sta::liberty_port_direction $port] ne $type} {
        lappend failures "$name is a pin of direction [sta::liberty_port_direction $port], not a $type pin"
    }
}

proc supply_voltage {file} {
    set stream [open $file]
    set text [read $stream]
    close $stream
    if {![regexp {voltage_map\s*\(\s*"?VPWR"?\s*,\s*([0-9.]+)\s*\)} $text -> volts]} {
        return ""
    }
    return $volts
}

set cell_volts [supply_voltage $cell_lib]
if {$cell_volts eq ""} {
    error "$cell_lib: no voltage map for VPWR"
}
set model_volts [supply_voltage $model]
if {$model_volts eq ""} {
    lappend failures "no voltage map for VPWR"
} elseif {abs($model_volts - $cell_volts) > 0.0005} {
    lappend failures "VPWR is at $model_volts V in the model and at $cell_volts V in the cell library"
}

# chip netlist
read_verilog $netlist
link_design chip_top

# clocks
# The chip clock ports carry the names of the block's clock ports, so the block's own clock
# definitions are applied as they are.
set clocks 0
set stream [open $block_sdc]
foreach line [split [read $stream] \n] {
    if {![string match "create_clock *" $line]} {
        continue
    }
    if {![regexp {^create_clock -name (\S+) -period ([0-9.]+) \[get_ports \{(\S+)\}\]$} $line -> name period port]} {
        error "$block_sdc: cannot read the clock in '$line'"
    }
    create_clock -name $name -period $period [get_ports $port]
    incr clocks
}
close $stream
if {$clocks == 0} {
    error "$block_sdc: no clocks"
}
set_propagated_clock [all_clocks]

# arcs through the model
# A chip flop into a model input times the setup and hold arcs of that input, and a model
# output into a chip flop times its clock-to-output arc.
set arcs {
    clu_valid input core_launch clk_core
    clu_ready output core_capture clk_core
    hit_valid input link_launch clk_link
    hit_ready output link_capture clk_link
}
set results {}
foreach {pin direction flop clock} $arcs {
    if {$direction eq "input"} {
        set through [list -from $flop/CLK -to u_ptc/$pin]
    } else {
        set through [list -through u_ptc/$pin -to $flop/D]
    }
    foreach delay {max min} {
        set label "u_ptc/$pin $delay"
        set paths [find_timing_paths {*}$through -path_delay $delay -unconstrained]
        if {[llength $paths] == 0} {
            lappend failures "$label: no path"
            continue
        }
        set path [lindex $paths 0]
        set start_clock [get_property $path startpoint_clock]
        set end_clock [get_property $path endpoint_clock]
        if {$start_clock eq "NULL" || $end_clock eq "NULL"} {
            lappend failures "$label: unconstrained"
            continue
        }
        if {[get_name $start_clock] ne $clock || [get_name $end_clock] ne $clock} {
            lappend failures "$label: timed from [get_name $start_clock] to [get_name $end_clock], not $clock"
            continue
        }
        set slack [get_property $path slack]
        if {![string is double -strict $slack] || abs($slack) > 1e6} {
            lappend failures "$label: slack $slack"
            continue
        }
        report_checks {*}$through -path_delay $delay -format full_clock_expanded -digits 3
        lappend results [format "model_check: %-20s %-6s %-3s %-8s slack %8.3f ns" \
            u_ptc/$pin $direction $delay $clock $slack]
    }
}

# verdict
foreach line $results {
    puts $line
}
if {$failures ne {}} {
    foreach failure $failures {
        puts "model_check: FAIL $model: $failure"
    }
    exit 1
}
puts "model_check: PASS $model"
