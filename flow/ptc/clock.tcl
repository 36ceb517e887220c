# Kasese-PTC core clock trunk

# The core clock pin sits at the south-west corner and most sinks lie in the middle band, up to
# 3.5 mm away. The stock tree builder gave 5.2 to 6.7 ns of insertion delay there, so we build the
# whole core tree ourselves with a fixed number of stages to every sink. The link clock gets the
# same tree from its pin on the west edge, since the stock builder left its root far from the pin.
#
#   pin, clkinv_16 root and two centres, clkinv_16 branches and taps, clock gate (or a clkbuf_4 for
#   ungated sinks), clkbuf_16 leaves, registers and macro clock pins
#
# A clkbuf_16 costs about 0.5 ns a stage at ss and a clkinv_16 about 0.3 ns, so the trunk is made
# of inverters, an even number of them. The gate is the slowest stage, so it drives only its leaf.
# A leaf serves at most 28 sinks, which keeps the clock pins' slew under 150 ps at tt once the
# wires are extracted (40 gave up to 200 ps). The clkbuf_4 of the ungated sinks comes near the
# gate's delay. Groups are found by k-means on placed positions, which is deterministic here.

set trunk_inverter sky130_fd_sc_hd__clkinv_16
set direct_buffer sky130_fd_sc_hd__clkbuf_4
set leaf_buffer sky130_fd_sc_hd__clkbuf_16
set gate_cell sky130_fd_sc_hd__sdlclkp_4
set trunk_stage_um 2400.0
set gates_per_tap 10
set taps_per_branch 4
set leaf_sinks 28
set leaf_span 300.0
set tap_span 600.0

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc pin_position {iterm} {
  set box [$iterm getBBox]
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc is_clock_gate {inst} {
  return [string match *sdlclkp* [[$inst getMaster] getName]]
}

# Groups of about SIZE points {object x y} and at most SPAN um of half perimeter, returned as
# {x y objects} for each group. A group may exceed SIZE by the factor SLACK.
proc cluster {points size span {slack 1.5}} {
  set count [expr {[llength $points] / 3}]
  set groups [expr {max(1, int(ceil(double($count) / $size)))}]
  if {$groups == 1 && $count > 1 && [point_span $points] > $span} {
    set groups 2
  }

  # seeds spread along the longer side
  set xs [lmap {object x y} $points { set x }]
  set ys [lmap {object x y} $points { set y }]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted [lsort -real -index $axis [lmap {object x y} $points { list $object $x $y }]]
  set centres {}
  for {set g 0} {$g < $groups} {incr g} {
    set point [lindex $sorted [expr {int(($g + 0.5) * $count / $groups)}]]
    lappend centres [lindex $point 1] [lindex $point 2]
  }

  for {set pass 0} {$pass < 20} {incr pass} {
    array unset members
    foreach {object x y} $points {
      set best 0
      set best_distance 1e30
      set g 0
      foreach {cx cy} $centres {
        set distance [expr {abs($x - $cx) + abs($y - $cy)}]
        if {$distance < $best_distance} {
          set best $g
          set best_distance $distance
        }
        incr g
      }
      lappend members($best) $object $x $y
    }
    set moved {}
    for {set g 0} {$g < $groups} {incr g} {
      if {![info exists members($g)]} {
        lappend moved {*}[lrange $centres [expr {2 * $g}] [expr {2 * $g + 1}]]
        continue
      }
      set sx 0.0
      set sy 0.0
      foreach {object x y} $members($g) {
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
      }
      set n [expr {[llength $members($g)] / 3}]
      lappend moved [expr {$sx / $n}] [expr {$sy / $n}]
    }
    if {$moved eq $centres} {
      break
    }
    set centres $moved
  }

  # k-means does not bound a group, so one that is too large or too wide is split again.
  set result {}
  for {set g 0} {$g < $groups} {incr g} {
    if {![info exists members($g)]} {
      continue
    }
    set n [expr {[llength $members($g)] / 3}]
    if {$groups > 1 && ($n > $slack * $size || ($n > 1 && [point_span $members($g)] > $span))} {
      lappend result {*}[cluster $members($g) $size $span $slack]
    } else {
      lappend result [lindex $centres [expr {2 * $g}]] [lindex $centres [expr {2 * $g + 1}]] \
        [lmap {object x y} $members($g) { set object }]
    }
  }
  return $result
}

proc point_span {points} {
  set xs [lmap {object x y} $points { set x }]
  set ys [lmap {object x y} $points { set y }]
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
                [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

proc place_clock_cell {master_name name x y} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [dbu [expr {$x - [um [$master getWidth]] / 2}]] [dbu $y]
  $inst setPlacementStatus PLACED
  lappend ::clock_cells $inst
  return $inst
}

proc clock_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

# A new cell at X Y between DRIVER_NET and the pins LOADS; returns the cell
proc insert_clock_cell {master_name name x y driver_net loads} {
  set cell [place_clock_cell $master_name $name $x $y]
  set net [clock_net $name]
  foreach iterm $loads {
    set inst [$iterm getInst]
    set pin_name [[$iterm getMTerm] getName]
    $iterm disconnect
    [$inst findITerm $pin_name] connect $net
  }
  [$cell findITerm A] connect $driver_net
  foreach pin {X Y} {
    set output [$cell findITerm $pin]
    if {$output ne "NULL"} {
      $output connect $net
    }
  }
  return $cell
}

proc input_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend pins $iterm
    }
  }
  return $pins
}

# One leaf buffer for each group of at most leaf_sinks sinks of NET, fed by DRIVER_CELL or, for
# each further group, by a clone of it beside the leaf. Returns the drivers.
proc add_leaves {driver_cell net} {
  set points {}
  foreach iterm [input_pins $net] {
    lappend points $iterm {*}[pin_position $iterm]
  }
  set drivers {}
  set index 0
  foreach {x y loads} [cluster $points $::leaf_sinks $::leaf_span 1.0] {
    if {$index == 0} {
      set driver $driver_cell
      set group_net $net
    } else {
      set driver [odb::dbInst_create [ord::get_db_block] [$driver_cell getMaster] [$driver_cell getName]_clone_$index]
      lappend ::clock_cells $driver
      foreach iterm [$driver_cell getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          [$driver findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
        }
      }
      set group_net [clock_net [$net getName]_clone_$index]
      foreach pin {GCLK X} {
        if {[$driver findITerm $pin] ne "NULL"} {
          [$driver findITerm $pin] connect $group_net
        }
      }
      foreach iterm $loads {
        set inst [$iterm getInst]
        set pin_name [[$iterm getMTerm] getName]
        $iterm disconnect
        [$inst findITerm $pin_name] connect $group_net
      }
    }
    $driver setLocation [dbu [expr {$x - 10.0}]] [dbu $y]
    $driver setPlacementStatus PLACED
    insert_clock_cell $::leaf_buffer [$group_net getName]_leaf $x $y $group_net [input_pins $group_net]
    lappend drivers $driver
    incr index
  }
  return $drivers
}

set clock_cells {}

proc build_trunk {clock_name} {
  set first_cell [llength $::clock_cells]
  set block [ord::get_db_block]
  set root_net [$block findNet $clock_name]

  # gates and ungated sinks
  set gates {}
  set ungated {}
  foreach iterm [input_pins $root_net] {
    set inst [$iterm getInst]
    if {[is_clock_gate $inst]} {
      $inst swapMaster [[ord::get_db] findMaster $::gate_cell]
      lappend gates $inst
    } else {
      lappend ungated $iterm {*}[pin_position $iterm]
    }
  }

  # ungated sinks take a clkbuf_4 in place of a gate
  set index 0
  foreach {x y loads} [cluster $ungated $::leaf_sinks $::leaf_span 1.0] {
    lappend gates [insert_clock_cell $::direct_buffer ${clock_name}_direct_$index $x $y $root_net $loads]
    incr index
  }
  set ungated_groups $index

  # Gates are cloned so that each drives one leaf beside it.
  set tap_loads {}
  foreach cell $gates {
    set output [expr {[$cell findITerm GCLK] ne "NULL" ? "GCLK" : "X"}]
    set input [expr {$output eq "GCLK" ? "CLK" : "A"}]
    foreach driver [add_leaves $cell [[$cell findITerm $output] getNet]] {
      set iterm [$driver findITerm $input]
      lappend tap_loads $iterm {*}[pin_position $iterm]
    }
  }

  # taps and branches
  set taps {}
  set index 0
  foreach {x y loads} [cluster $tap_loads $::gates_per_tap $::tap_span] {
    set cell [insert_clock_cell $::trunk_inverter ${clock_name}_tap_$index $x $y $root_net $loads]
    lappend taps [$cell findITerm A] $x $y
    incr index
  }
  set branches {}
  set index 0
  foreach {x y loads} [cluster $taps $::taps_per_branch 1e9] {
    set cell [insert_clock_cell $::trunk_inverter ${clock_name}_branch_$index $x $y $root_net $loads]
    lappend branches [$cell findITerm A] $x $y
    incr index
  }

  # two centre inverters, each driving half of the branches
  # One inverter for all branches took 0.85 ns at ss, with 0.6 to 0.8 pF of wire.
  set centres {}
  set index 0
  set half [expr {int(ceil([llength $branches] / 3 / 2.0))}]
  foreach {x y loads} [cluster $branches $half 1e9] {
    set cell [insert_clock_cell $::trunk_inverter ${clock_name}_centre_$index $x $y $root_net $loads]
    lappend centres [$cell findITerm A] $x $y
    incr index
  }

  # trunk from the pin to the centres
  # It starts inside the core at the pin and runs north or south to the centres' height, then
  # east or west. From the south-west pin that keeps it clear of the macro rows.
  set centre_x 0.0
  set centre_y 0.0
  foreach {iterm x y} $centres {
    set centre_x [expr {$centre_x + $x / ([llength $centres] / 3)}]
    set centre_y [expr {$centre_y + $y / ([llength $centres] / 3)}]
  }
  set pin [lindex [[$block findBTerm $clock_name] getBPins] 0]
  set core [$block getCoreArea]
  set pin_x [um [expr {([[$pin getBBox] xMin] + [[$pin getBBox] xMax]) / 2}]]
  set pin_y [um [expr {([[$pin getBBox] yMin] + [[$pin getBBox] yMax]) / 2}]]
  set start_x [expr {min(max($pin_x, [um [$core xMin]] + 5.0), [um [$core xMax]] - 5.0)}]
  set start_y [expr {min(max($pin_y, [um [$core yMin]] + 5.0), [um [$core yMax]] - 5.0)}]
  set rise [expr {abs($centre_y - $start_y)}]
  set length [expr {$rise + abs($centre_x - $start_x)}]

  # With the centres, branches and taps, the count of inverters before a gate must be even.
  set stages [expr {max(2, int(ceil($length / $::trunk_stage_um)) + 1)}]
  if {$stages % 2} {
    incr stages
  }
  set loads [lmap {iterm x y} $centres { set iterm }]
  for {set i [expr {$stages - 2}]} {$i >= 0} {incr i -1} {
    set distance [expr {$i * $length / ($stages - 1)}]
    if {$distance <= $rise} {
      set x $start_x
      set y [expr {$start_y + ($centre_y > $start_y ? 1 : -1) * $distance}]
    } else {
      set x [expr {$start_x + ($centre_x > $start_x ? 1 : -1) * ($distance - $rise)}]
      set y $centre_y
    }
    set cell [insert_clock_cell $::trunk_inverter ${clock_name}_trunk_$i $x $y $root_net $loads]
    set loads [list [$cell findITerm A]]
  }
  if {[llength [input_pins $root_net]] != 1} {
    error "$clock_name still drives [llength [input_pins $root_net]] pins besides the trunk root"
  }
  puts [format "Clock tree of %s: %d trunk stages over %.0f um, %d branches, %d taps, %d gates and %d ungated groups, %d cells added or cloned" \
    $clock_name $stages $length [expr {[llength $branches] / 3}] [expr {[llength $taps] / 3}] \
    [expr {[llength $tap_loads] / 3 - $ungated_groups}] $ungated_groups \
    [expr {[llength $::clock_cells] - $first_cell}]]
  return [lrange $::clock_cells $first_cell end]
}

# The driver of a leaf whose sinks see the clock early steps down to a weaker gate, buffer or
# delay cell, one step a pass, until the sinks' spread at ss is within TARGET ns or nothing
# changes. The leaf itself stays a clkbuf_16, so that the clock pins keep sharp edges. CELLS are
# one clock's tree.
proc balance_leaves {target cells} {
  set steps(gate) {sky130_fd_sc_hd__sdlclkp_4 sky130_fd_sc_hd__sdlclkp_2 sky130_fd_sc_hd__sdlclkp_1}
  set steps(buffer) {
    sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_1
    sky130_fd_sc_hd__clkdlybuf4s15_1 sky130_fd_sc_hd__clkdlybuf4s18_1
    sky130_fd_sc_hd__clkdlybuf4s25_1 sky130_fd_sc_hd__clkdlybuf4s50_1
  }
  set leaves {}
  foreach cell $cells {
    if {[string match *_leaf [$cell getName]]} {
      lappend leaves $cell
    }
  }
  for {set pass 0} {$pass < 8} {incr pass} {
    estimate_parasitics -placement
    set latest 0.0
    set earliest 1e9
    array unset arrival
    foreach cell $leaves {
      set arrival($cell) 0.0
      foreach iterm [input_pins [[$cell findITerm X] getNet]] {
        set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        set time [get_property $pin arrival_max_rise]
        set arrival($cell) [expr {max($arrival($cell), $time)}]
      }
      set latest [expr {max($latest, $arrival($cell))}]
      set earliest [expr {min($earliest, $arrival($cell))}]
    }
    set changed 0
    foreach cell $leaves {
      set driver [[[[$cell findITerm A] getNet] getFirstOutput] getInst]
      set kind [expr {[is_clock_gate $driver] ? "gate" : "buffer"}]
      set step [lsearch $steps($kind) [[$driver getMaster] getName]]
      if {$arrival($cell) >= $latest - $target || $step < 0} {
        continue
      }
      if {$step < [llength $steps($kind)] - 1} {
        $driver swapMaster [[ord::get_db] findMaster [lindex $steps($kind) [expr {$step + 1}]]]
        incr changed
      } elseif {$kind eq "gate"} {
        # The weakest gate is still early, so a buffer goes between it and the leaf, and
        # steps on from there.
        lassign [pin_position [$cell findITerm A]] x y
        insert_clock_cell [lindex $steps(buffer) 0] [$cell getName]_trim $x $y \
          [[$cell findITerm A] getNet] [list [$cell findITerm A]]
        incr changed
      }
    }
    puts [format "Clock balance pass %d: leaves %.3f to %.3f ns, %d drivers made weaker" $pass $earliest $latest $changed]
    if {$changed == 0} {
      break
    }
  }
}
