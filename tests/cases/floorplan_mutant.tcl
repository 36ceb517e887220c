# Placed block with four floorplan faults, for checks/floorplan_check.py to reject

source flow/ptc/setup.tcl
read_db [setting FLOORPLAN_MUTANT_DB $::build_dir/3_place.odb]
set block [ord::get_db_block]

# A road bank macro turned back to R0, so its read data face north
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::macro_master && [string match *road_bank* [$inst getName]]} {
    set box [$inst getBBox]
    set x [$box xMin]
    set y [$box yMin]
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    $inst setLocation $x $y
    $inst setPlacementStatus LOCKED
    puts "Mutant: [$inst getName] turned to R0"
    break
  }
}

# hit_valid moved to the east edge
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
place_pin -pin_name hit_valid -layer $::pin_layer_horizontal -pin_size {0.3 2.0} -force_to_die_boundary \
  -location [list [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / 2.0 / $dbu}]]
puts "Mutant: hit_valid moved to the east edge"

# A link flop and a core flop trade scan inputs, so two chains change clock
foreach inst [$block getInsts] {
  if {![regexp {__sdf} [[$inst getMaster] getName]]} {
    continue
  }
  set clock [[[$inst findITerm CLK] getNet] getName]
  foreach root {clk_link clk_core} {
    if {[string match $root* $clock] && ![info exists flop($root)]} {
      set flop($root) $inst
    }
  }
}
set link_scd [$flop(clk_link) findITerm SCD]
set core_scd [$flop(clk_core) findITerm SCD]
set link_net [$link_scd getNet]
set core_net [$core_scd getNet]
$link_scd connect $core_net
$core_scd connect $link_net
puts "Mutant: [$flop(clk_link) getName] and [$flop(clk_core) getName] trade scan inputs"

# The die of the proposal before the freeze, 2493.20 x 1670.08 um, which is not 3:2
$block setDieArea [odb::new_Rect 0 0 [expr {round(2493.20 * $dbu)}] [expr {round(1670.08 * $dbu)}]]
puts "Mutant: die set to 2493.20 x 1670.08 um"

write_db [setting FLOORPLAN_MUTANT_OUT $::build_dir/floorplan_mutant.odb]
