# ECO 2: two consecutive bins over the threshold

source eco/stage.tcl

# Read the window length from the top of the patched RTL, for the armed compare
set top [open $::env(ECO_RTL_TOP)]
regexp {parameter\s+int\s+WINDOW\s*=\s*(\d+)} [read $top] -> window
close $top
puts "ECO: window of $window bins"

proc distance {a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  utl::error ECO 7 "net [$net getName] has no driver"
}

# Tell whether a clock net comes from the clk port through buffers alone
proc ungated {net} {
  while {[llength [$net getBTerms]] == 0} {
    set inst [[driver $net] getInst]
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      return 0
    }
    set net [[$inst findITerm A] getNet]
  }
  return [expr {[[lindex [$net getBTerms] 0] getName] eq "clk"}]
}

# List the buffers from a clock leaf up to the port
proc tree_path {net} {
  set path {}
  while {[llength [$net getBTerms]] == 0} {
    set inst [[driver $net] getInst]
    lappend path $inst
    set net [[$inst findITerm A] getNet]
  }
  return $path
}

# Pick the nearest of some flip-flops whose net on a pin has room for one more sink
proc nearest_with_room {origin flops pin} {
  set best ""
  foreach flop $flops {
    set net [[$flop findITerm $pin] getNet]
    if {$net eq "NULL" || [llength [sinks $net]] >= 8} continue
    if {$best eq "" || [distance $origin $flop] < [distance $origin $best]} {
      set best $flop
    }
  }
  return $best
}

# Buffer the bin end beside its registers, which stand far from the triggers
set bin_start [new_net eco2_bin_start]
add_cell sg13g2_buf_4 eco2_bin_start [dict create A [tap [output_net u_sweep.interval_start]] X $bin_start] \
  [[register u_sweep.interval_start] getLocation]
set bin_long [new_net eco2_bin_long]
add_cell sg13g2_buf_2 eco2_bin_long [dict create A [tap [output_net u_sweep.interval_long]] X $bin_long] \
  [[register u_sweep.interval_long] getLocation]

# List the leaves of the ungated core clock
set ungated_leaves {}
foreach net [$block getNets] {
  if {[string match clknet_leaf_* [$net getName]] && [ungated $net]} {
    lappend ungated_leaves $net
  }
}
set ungated_flops {}
foreach net $ungated_leaves {
  foreach iterm [$net getITerms] {
    if {[[$iterm getInst] findITerm SCD] ne "NULL"} {
      lappend ungated_flops [$iterm getInst]
    }
  }
}
puts "ECO: [llength $ungated_leaves] ungated leaves of clk, [llength $ungated_flops] scan flip-flops on them"

foreach trigger {u_trigger_s0 u_trigger_s1 u_trigger_l0 u_trigger_l1} {
  set fired [register $trigger.fired]
  set point [$fired getLocation]
  set prefix eco2_$trigger
  set decision [[$fired findITerm D] getNet]
  set compare_next [tap [[[register $trigger.compared] findITerm D] getNet]]

  # Add the flip-flop on the decision register's clock leaf, named as synthesis names it. Where that
  # leaf is full, take the leaf with a free sink that branches off the tree closest to it, and of
  # those the nearest, so that its clock arrives about when the decision register's does.
  set leaf [[$fired findITerm CLK] getNet]
  if {[llength [sinks $leaf]] >= 8} {
    set full [$leaf getName]
    set own_path [tree_path $leaf]
    set best ""
    foreach candidate $ungated_leaves {
      if {[llength [sinks $candidate]] >= 8} continue
      set path [tree_path $candidate]
      set level 0
      while {[lindex $own_path $level] ni $path} {
        incr level
      }
      set far [distance $fired [[driver $candidate] getInst]]
      if {$best eq "" || $level < [lindex $best 0] || ($level == [lindex $best 0] && $far < [lindex $best 1])} {
        set best [list $level $far $candidate]
      }
    }
    if {$best eq ""} {
      utl::error ECO 5 "no ungated clock leaf has a free sink for [$fired getName]"
    }
    lassign $best level far leaf
    puts "ECO: leaf $full of [$fired getName] is full, [$leaf getName] taken, [expr {$level + 1}] levels up,\
      its buffer [ord::dbu_to_microns $far] um away"
  }
  set own [list]
  foreach name [array names ::registers $trigger.*] {
    lappend own $::registers($name)
  }
  set reset_flop [nearest_with_room $fired $own RESET_B]
  if {$reset_flop eq ""} {
    utl::error ECO 4 "no flip-flop of $trigger has room on its reset net"
  }
  set reset [[$reset_flop findITerm RESET_B] getNet]
  set last [odb::dbNet_create $block $trigger.last_exceeded]
  touch $last
  set flop [add_cell sg13g2_sdfrbp_1 "$trigger.last_exceeded\$_DFFE_PP0P_" \
    [dict create CLK $leaf RESET_B $reset Q $last] $point]

  # Stitch it into the chain ahead of the nearest scan flip-flop on the same leaf, on that one's enable
  set leaf_flops {}
  foreach iterm [$leaf getITerms] {
    set inst [$iterm getInst]
    if {$inst ne $flop && [$inst findITerm SCD] ne "NULL"} {
      lappend leaf_flops $inst
    }
  }
  # Fall back to the scan flip-flops of every ungated leaf where those of this leaf have full enables
  set next [nearest_with_room $fired $leaf_flops SCE]
  if {$next eq ""} {
    set next [nearest_with_room $fired $ungated_flops SCE]
  }
  if {$next eq ""} {
    utl::error ECO 4 "no scan flip-flop near [$fired getName] has room on its enable net"
  }
  set scan_in [$next findITerm SCD]
  [$flop findITerm SCD] connect [$scan_in getNet]
  [$flop findITerm SCE] connect [[$next findITerm SCE] getNet]
  touch [$scan_in getNet]
  touch [[$next findITerm SCE] getNet]
  reconnect $scan_in $last
  puts "ECO: [$flop getName] on leaf [$leaf getName], scan link into [$next getName]"

  # Decode the decision state and the bin end
  set state0 [tap [output_net $trigger.state\[0\]]]
  set state1 [tap [output_net $trigger.state\[1\]]]
  set decide [new_net ${prefix}_decide]
  add_cell sg13g2_nor2b_1 ${prefix}_decide [dict create A $state0 B_N $state1 Y $decide] $point
  if {[string match u_trigger_s* $trigger]} {
    set bin_end $bin_start
  } else {
    set bin_end [new_net ${prefix}_bin_end]
    add_cell sg13g2_and2_1 ${prefix}_bin_end [dict create A $bin_start B $bin_long X $bin_end] $point
  }

  # Keep the flip-flop while armed: fill equal to the window, from nor gates on its zero bits
  set ones {}
  set zeros {}
  for {set bit 0} {$bit < 6} {incr bit} {
    if {($window >> $bit) & 1} {
      lappend ones [tap [output_net $trigger.fill\[$bit\]]]
    } else {
      lappend zeros [tap [output_net $trigger.fill\[$bit\]]]
    }
  }
  if {[llength $ones] != 1 || [llength $zeros] != 5} {
    utl::error ECO 6 "the armed compare is built for a window of one set bit, not $window"
  }
  set low [new_net ${prefix}_fill_low]
  add_cell sg13g2_nor3_1 ${prefix}_fill_low [dict create A [lindex $zeros 0] B [lindex $zeros 1] \
    C [lindex $zeros 2] Y $low] $point
  set high [new_net ${prefix}_fill_high]
  add_cell sg13g2_nor2_1 ${prefix}_fill_high [dict create A [lindex $zeros 3] B [lindex $zeros 4] Y $high] $point
  set kept [new_net ${prefix}_kept]
  add_cell sg13g2_and4_1 ${prefix}_kept [dict create A $low B $high C [lindex $ones 0] D $last X $kept] $point

  # Next state: at a bin end keep it only if that bin is compared, at the decision take the old
  # decision's value, else keep it while armed
  set bin_kept [new_net ${prefix}_bin_kept]
  add_cell sg13g2_and2_1 ${prefix}_bin_kept [dict create A $last B $compare_next X $bin_kept] $point
  set decided [new_net ${prefix}_decided]
  add_cell sg13g2_mux2_1 ${prefix}_decided [dict create A0 $kept A1 $decision S $decide X $decided] $point
  set next_state [new_net ${prefix}_next]
  add_cell sg13g2_mux2_1 ${prefix}_next [dict create A0 $decided A1 $bin_kept S $bin_end X $next_state] $point
  [$flop findITerm D] connect $next_state

  # Fire only if the bin before exceeded too
  set single [new_net ${prefix}_single]
  add_cell sg13g2_nand2b_1 ${prefix}_single [dict create A_N $last B $decide Y $single] $point
  set fire [new_net ${prefix}_fire]
  add_cell sg13g2_and2_1 ${prefix}_fire [dict create A $decision B $single X $fire] $point
  reconnect [$fired findITerm D] $fire
}

source eco/finish.tcl
