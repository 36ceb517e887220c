# Kasese-PTC floorplan

set block [ord::get_db_block]

proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Round to a whole number of steps: nearest, down or up
proc snap {value step {mode round}} {
  set steps [expr {$value / $step}]
  switch $mode {
    floor { set steps [expr {floor($steps + 1e-9)}] }
    ceil { set steps [expr {ceil($steps - 1e-9)}] }
    default { set steps [expr {round($steps)}] }
  }
  return [expr {round($steps * $step * 1000) / 1000.0}]
}

# Starting utilization
set cell_area 0.0
set macro_area 0.0
set road_bank {}
set strip_buffer {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master getName] eq $::macro_master} {
    set macro_area [expr {$macro_area + $area}]
    switch -glob [$inst getName] {
      *road_bank* { lappend road_bank [$inst getName] }
      *strip_buffer* { lappend strip_buffer [$inst getName] }
      default { error "SRAM [$inst getName] belongs to neither the road bank nor the strip buffer" }
    }
  } elseif {[$master isBlock]} {
    error "unexpected block [$inst getName] ([$master getName])"
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set road_bank [lsort -dictionary $road_bank]
set strip_buffer [lsort -dictionary $strip_buffer]
if {[llength $road_bank] != 4 || [llength $strip_buffer] != 4} {
  error "expected 4 road bank and 4 strip buffer macros, found [llength $road_bank] and [llength $strip_buffer]"
}

# Outline
lassign $::core_area core_lx core_ly core_ux core_uy
set core_width [expr {$core_ux - $core_lx}]
set core_height [expr {$core_uy - $core_ly}]
initialize_floorplan -site $::site -die_area $::die_area -core_area $::core_area
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "Outline: core %.2f x %.2f um, cells %.0f um2, macros %.0f um2, starting utilization %.2f%%" \
  $core_width $core_height $cell_area $macro_area [expr {100.0 * $utilization}]]

# A netlist that no longer fits the frozen outline stops here.
if {abs($utilization - $::core_utilization) > $::core_utilization_tolerance} {
  error [format "starting utilization %.2f%% is off the outline's %.0f%%" [expr {100.0 * $utilization}] \
    [expr {100.0 * $::core_utilization}]]
}

source $::platform_dir/make_tracks.tcl

# Macro rows
foreach lib [[ord::get_db] getLibs] {
  set row_site [$lib findSite $::site]
  if {$row_site ne "NULL"} {
    break
  }
}
set site_width [microns [$row_site getWidth]]
set sram [[ord::get_db] findMaster $::macro_master]
set macro_width [microns [$sram getWidth]]
set macro_height [microns [$sram getHeight]]
set edge_channel 60.0
set pair_gap 60.0
set centre_gap 200.0
set macro_halo 10.0

# Macro top edges sit 0.8 um above a multiple of 6.9 um. On this kit SRAMs at that
# offset routed, while 2.5 and 3.6 um overflowed at their top pins.
proc macro_top {limit mode} {
  return [expr {0.8 + [snap [expr {$limit - 0.8}] 6.9 $mode]}]
}
set strip_y [expr {[macro_top [expr {$core_ly + $edge_channel + $macro_height}] ceil] - $macro_height}]
set road_y [expr {[macro_top [expr {$core_uy - $edge_channel}] floor] - $macro_height}]

set centre_x [expr {($core_lx + $core_ux) / 2.0}]
set pair_width [expr {2 * $macro_width + $pair_gap}]
set west_x [expr {$core_lx + [snap [expr {$centre_x - $centre_gap / 2 - $pair_width - $core_lx}] $site_width floor]}]
set east_x [expr {$core_lx + [snap [expr {$centre_x + $centre_gap / 2 - $core_lx}] $site_width ceil]}]
set macro_x [list $west_x [expr {$west_x + $macro_width + $pair_gap}] \
  $east_x [expr {$east_x + $macro_width + $pair_gap}]]
if {$west_x - $core_lx < 50.0} {
  error [format "outline too narrow: %.1f um between the macro rows and the core edge" [expr {$west_x - $core_lx}]]
}

# Road bank along the north edge, mirrored so that dout1 faces south
foreach name $road_bank x $macro_x {
  place_macro -macro_name $name -location [list $x $road_y] -orientation MX -exact
}

# Strip buffer along the south edge, dout1 facing north
foreach name $strip_buffer x $macro_x {
  place_macro -macro_name $name -location [list $x $strip_y] -orientation R0 -exact
}
puts [format "Macro rows: strip buffer %.2f to %.2f um, road bank %.2f to %.2f um, middle band %.2f um" \
  $strip_y [expr {$strip_y + $macro_height}] $road_y [expr {$road_y + $macro_height}] \
  [expr {$road_y - $strip_y - $macro_height}]]

# Cell rows and taps
# Row pieces under 14 um would get no tap, so they are removed.
tapcell -distance $::tap_distance -tapcell_master $::tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width 14

# Pins
set strip_top [expr {$strip_y + $macro_height}]
set band_low [expr {$strip_top + $macro_halo}]
set band_high [expr {$road_y - $macro_halo}]

place_pin -pin_name clk_core -layer $::pin_layer_vertical -location [list [expr {$core_lx + 20.0}] 0] \
  -pin_size {0.28 1.0} -force_to_die_boundary

proc port_names {args} {
  set names {}
  foreach pattern $args {
    lappend names {*}[lsort -dictionary [lmap port [get_ports $pattern] { get_full_name $port }]]
  }
  return $names
}

set hit_pins [port_names clk_link hit_valid hit_tag* hit_front* hit_back* hit_ready]
set_io_pin_constraint -region left:$strip_y-$strip_top -pin_names $hit_pins -group -order

set clu_pins [port_names clu_valid clu_config clu_data* clu_ready]
set_io_pin_constraint -region top:[expr {$centre_x - 90}]-[expr {$centre_x + 90}] -pin_names $clu_pins -group -order

set trg_pins [port_names trg_valid trg_readback trg_data*]
set_io_pin_constraint -region right:$band_low-$band_high -pin_names $trg_pins -group -order

set control_pins [port_names rst_link_n rst_core_n test_mode scan_en]
set_io_pin_constraint -region bottom:[expr {$centre_x - 90}]-[expr {$centre_x + 90}] -pin_names $control_pins -group -order

# One scan_in and scan_out pair in each eighth of the south edge
set chains [llength [port_names scan_in*]]
for {set i 0} {$i < $chains} {incr i} {
  set x [expr {$core_lx + ($i + 0.5) * $core_width / $chains}]
  set_io_pin_constraint -region bottom:[expr {$x - 10}]-[expr {$x + 10}] \
    -pin_names [list "scan_in\[$i\]" "scan_out\[$i\]"] -group -order
}

place_pins -hor_layers $::pin_layer_horizontal -ver_layers $::pin_layer_vertical

# Placement blockages
# The placer packs logic into the 60 um gaps of each pair and the router then
# overflows at their mouths. Block the half of each gap away from the address
# pins, so that the address drivers still sit beside them.
set gap_depth [expr {$macro_height / 2}]
foreach x [list [lindex $macro_x 0] [lindex $macro_x 2]] {
  set gap_lx [expr {$x + $macro_width + $macro_halo}]
  set gap_ux [expr {$x + $macro_width + $pair_gap - $macro_halo}]
  create_blockage -soft -region [list $gap_lx [expr {$strip_top - $gap_depth}] $gap_ux $strip_top]
  create_blockage -soft -region [list $gap_lx $road_y $gap_ux [expr {$road_y + $gap_depth}]]
}
