# ECO edit and layout steps

proc register {name} {
  if {![info exists ::registers($name)]} {
    utl::error ECO 1 "no flip-flop $name in the database"
  }
  return $::registers($name)
}

proc output_net {name} {
  set net [[[register $name] findITerm Q] getNet]
  if {$net eq "NULL"} {
    utl::error ECO 2 "flip-flop $name drives no net"
  }
  return $net
}

proc sinks {net} {
  set result {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend result $iterm
    }
  }
  return $result
}

# Give a net of the same value with room for one more sink under the fanout limit of 8: the net
# itself, the output of a buffer that it drives, or a new buffer that takes over two of its sinks
proc tap {net} {
  set loads [sinks $net]
  if {[llength $loads] < 8} {
    return $net
  }
  foreach iterm $loads {
    set inst [$iterm getInst]
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      set copy [[$inst findITerm X] getNet]
      if {[llength [sinks $copy]] < 8} {
        return $copy
      }
    }
  }
  set name eco_tap_[llength $::eco_cells]
  set copy [new_net $name]
  set moved [lrange $loads 0 1]
  set buffer [add_cell sg13g2_buf_1 $name [dict create A $net X $copy] [centre [lmap iterm $moved {$iterm getInst}]]]
  foreach iterm $moved {
    reconnect $iterm $copy
  }
  puts "ECO: [$net getName] is full, two of its sinks moved to [$buffer getName]"
  return $copy
}

proc touch {net} {
  dict set ::eco_nets [$net getName] $net
}

# Name a new net apart from the cell that drives it, since a netlist reader may refuse a cell and a
# net of one name
proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] ${name}_net]
  touch $net
  return $net
}

proc reconnect {iterm net} {
  touch [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  touch $net
}

proc centre {insts} {
  set x 0.0
  set y 0.0
  foreach inst $insts {
    set box [$inst getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  return [list [expr {round($x / [llength $insts])}] [expr {round($y / [llength $insts])}]]
}

# Add a cell at a point, its pins on the given nets; legalization comes at the end
proc add_cell {master name pins point} {
  set cell [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  if {$cell eq "NULL"} {
    utl::error ECO 3 "cannot add $name of $master"
  }
  dict for {pin net} $pins {
    [$cell findITerm $pin] connect $net
    touch $net
  }
  $cell setLocation {*}$point
  $cell setPlacementStatus PLACED
  set ::eco_target($cell) $point
  lappend ::eco_cells $cell
  return $cell
}

# Clear the fill cells within a reach of some cells' points
proc clear_fill {cells reach} {
  set block [ord::get_db_block]
  set bucket [ord::microns_to_dbu 20.0]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $::fill_masters} continue
    lassign [$inst getLocation] x y
    lappend fill_grid([expr {$x / $bucket}],[expr {$y / $bucket}]) $inst
  }
  set reach_y [ord::microns_to_dbu [expr {$reach / 2.0}]]
  set removed 0
  foreach cell $cells {
    lassign $::eco_target($cell) x y
    set width [[$cell getMaster] getWidth]
    set reach_x [expr {[ord::microns_to_dbu $reach] + $width}]
    set x0 [expr {$x - $reach_x}]
    set x1 [expr {$x + $width + $reach_x}]
    set y0 [expr {$y - $reach_y}]
    set y1 [expr {$y + [[$cell getMaster] getHeight] + $reach_y}]
    for {set i [expr {$x0 / $bucket - 1}]} {$i <= $x1 / $bucket} {incr i} {
      for {set j [expr {$y0 / $bucket - 1}]} {$j <= $y1 / $bucket} {incr j} {
        if {![info exists fill_grid($i,$j)]} continue
        set kept {}
        foreach fill $fill_grid($i,$j) {
          set fill_box [$fill getBBox]
          if {[$fill_box xMax] > $x0 && [$fill_box xMin] < $x1 && [$fill_box yMax] > $y0 && [$fill_box yMin] < $y1} {
            odb::dbInst_destroy $fill
            incr removed
          } else {
            lappend kept $fill
          }
        }
        set fill_grid($i,$j) $kept
      }
    }
  }
  return $removed
}

# Legalize the new cells with every other cell locked, clearing the fill around each one's point
# first. A cell that lands over 40 um from its point goes back there, with a wider reach cleared.
proc place_new_cells {} {
  set block [ord::get_db_block]
  foreach cell $::eco_cells {
    if {![info exists ::eco_target($cell)]} {
      set ::eco_target($cell) [$cell getLocation]
    }
  }
  set limit [ord::microns_to_dbu 40.0]
  set cells $::eco_cells
  set reach 8.0
  for {set round 1} {[llength $cells] > 0} {incr round} {
    if {$round > 4} {
      utl::error ECO 8 "[llength $cells] new cells stand over 40 um from their points"
    }
    puts "ECO: round $round, [clear_fill $cells $reach] fill cells removed within $reach um of [llength $cells] cells"
    set locked {}
    foreach inst [$block getInsts] {
      if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $::eco_cells} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    }
    detailed_placement
    foreach inst $locked {
      $inst setPlacementStatus PLACED
    }
    set cells {}
    foreach cell $::eco_cells {
      lassign [$cell getLocation] x y
      lassign $::eco_target($cell) target_x target_y
      if {abs($x - $target_x) + abs($y - $target_y) > $limit} {
        lappend cells $cell
        $cell setLocation $target_x $target_y
      }
    }
    set reach [expr {$reach * 2.5}]
  }
  check_placement -verbose
}

# Count the cells of the stage's start that stand elsewhere now
proc count_moved {} {
  set moved 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[info exists ::start_place($name)] && [$inst getLocation] ne $::start_place($name)} {
      incr moved
    }
  }
  puts "ECO: $moved cells of the start database moved"
}

# Reroute the touched nets, then fill the rows again and join the supplies of the new cells
proc reroute {drc_report} {
  foreach net [dict values $::eco_nets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1
  check_antennas
  filler_placement -prefix $::env(ECO_NAME)_FILL_ $::fill_masters
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  global_connect
  check_placement
}

# Extract once with the via resistances of sign-off, and scale the capacitance per corner as it does
proc extract_corners {out corners} {
  foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $out/eco_extracted.spef
  foreach corner $corners {
    set scale [dict get {slow 1.12 fast 0.88} $corner]
    set spef [open $out/eco_extracted.spef]
    set scaled [open $out/eco_$corner.spef w]
    while {[gets $spef line] >= 0} {
      if {[string match {\*C_UNIT *} $line]} {
        set line "*C_UNIT $scale PF"
      }
      puts $scaled $line
    }
    close $spef
    close $scaled
    if {[llength $corners] > 1} {
      read_spef -corner $corner $out/eco_$corner.spef
    } else {
      read_spef $out/eco_$corner.spef
    }
  }
}

set ::fill_masters {sg13g2_fill_1 sg13g2_fill_2}
set ::eco_cells {}
set ::eco_nets [dict create]
