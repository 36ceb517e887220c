# Largest unfrozen power users of the 78 MHz layout, with their slack, slew and load at ss
# Run as: PLAN_SIGNOFF=build/signoff/ptc_78 openroad -exit eco/power_top.tcl

source flow/ptc/setup.tcl
foreach file [lsort [glob flow/lib/*.tcl]] {
    source $file
}

set signoff_dir [setting PLAN_SIGNOFF build/signoff/ptc_78]
set start [setting PLAN_DB build/ptc_78/6_final.odb]
set count [setting PLAN_COUNT 25]

load_corners
read_db $start
read_spef -corner slow $signoff_dir/parasitics/ss_100C_1v60.spef
read_spef -corner fast $signoff_dir/parasitics/ff_n40C_1v95.spef
set ::clock_tree_built 1
read_constraints $sdc_mode(func) $core_period_eco

# power from sign-off's table
set stream [open $signoff_dir/power/instances.tsv]
gets $stream
set ranked {}
while {[gets $stream line] >= 0} {
    lassign [split $line \t] name cell internal switching leakage total
    if {[regexp {__(s?e?df|s?dlclkp|conb|diode)|sram} $cell] || [regexp {^clk|clk_} $name]} continue
    lappend ranked [list $name $cell $total $internal]
}
close $stream
set ranked [lsort -real -decreasing -index 2 $ranked]

puts [format "%-18s %-10s %8s %8s %8s %8s %8s %6s %8s" instance cell total_uW int_uW slack_ns slew_ns load_pF fanout span_um]
foreach entry [lrange $ranked 0 [expr {$count - 1}]] {
    lassign $entry name cell total internal
    set inst [sta::find_instance $name]
    set output ""
    foreach pin [get_pins -of_objects $inst] {
        if {[get_property $pin direction] eq "output"} { set output $pin }
    }
    set net [$output net]
    set fanout [llength [get_pins -of_objects $net -filter "direction == input"]]
    set box [[[ord::get_db_block] findNet [get_full_name $net]] getTermBBox]
    set length [expr {([$box dx] + [$box dy]) / 1000.0}]
    set load [expr {[$net capacitance [sta::find_scene slow] max] * 1e12}]
    puts [format "%-18s %-10s %8.2f %8.2f %8.3f %8.3f %8.3f %6d %8.0f" $name [string range $cell 16 end] \
        [expr {$total * 1e6}] [expr {$internal * 1e6}] [get_property $output slack_max] \
        [get_property $output slew_max] $load $fanout $length]
}
