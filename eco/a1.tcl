# Metal revision A1: the flight identifier

set out $::env(A1_OUT)
read_db $::env(A1_START)/6_final.odb
set block [ord::get_db_block]
set routed_layers $::env(A1_LAYERS)

# Index the flip-flops by their RTL names
foreach inst [$block getInsts] {
  if {![string match sg13g2_*df* [[$inst getMaster] getName]]} continue
  set name [string map {\\ {}} [$inst getName]]
  regexp {^(.+)\$_[A-Z0-9_]+$} $name -> name
  set registers($name) $inst
}

proc loads {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  utl::error ECO 30 "net [$net getName] has no driver"
}

# List the layers of a net's wires and vias
proc wire_layers {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set shapes [odb::dbWireShapeItr]
  $shapes begin $wire
  set shape [odb::dbShape]
  set layers {}
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      foreach box [[$shape getTechVia] getBoxes] {
        lappend layers [[$box getTechLayer] getName]
      }
    } else {
      lappend layers [[$shape getTechLayer] getName]
    }
  }
  return [lsort -unique $layers]
}

# A net may be rerouted only where its old wires lie on the layers that the revision changes
proc reroutable {net} {
  foreach layer [wire_layers $net] {
    if {$layer ni $::routed_layers} {
      return 0
    }
  }
  return 1
}

# Find the read-data flip-flops of bits 0 and 1, their next-state nets and the read strobe. The
# next state of bit 0 comes from an a21oi whose A1 pin takes the inverted strobe through buffers;
# the equivalence proof of the revision checks that this net is the strobe.
set bit0 $registers(u_ring.data\[0\])
set bit1 $registers(u_ring.data\[1\])
set next0 [[$bit0 findITerm D] getNet]
set next1 [[$bit1 findITerm D] getNet]
set gate [[driver $next0] getInst]
if {[[$gate getMaster] getName] ne "sg13g2_a21oi_1"} {
  utl::error ECO 31 "bit 0 of the read data is driven by [[$gate getMaster] getName], not an a21oi"
}
set net [[$gate findITerm A1] getNet]
while {[string match sg13g2_buf_* [[[[driver $net] getInst] getMaster] getName]]} {
  set net [[[[driver $net] getInst] findITerm A] getNet]
}
set inverter [[driver $net] getInst]
if {![string match sg13g2_inv_* [[$inverter getMaster] getName]]} {
  utl::error ECO 32 "the inverted read strobe comes from [[$inverter getMaster] getName], not an inverter"
}
set strobe [[$inverter findITerm A] getNet]
puts "ECO: read strobe [$strobe getName] ([loads $strobe] loads), next state [$next0 getName] and [$next1 getName]"

# Take each address bit from the deepest copy in its chain of buffers, delay cells and inverters
# from the port, so that the new path keeps the hold delay of the old ones
for {set bit 0} {$bit < 8} {incr bit} {
  set front [list [list [$block findNet "ring_in_data\[$bit\]"] 0 1]]
  set best {}
  while {[llength $front] > 0} {
    set front [lassign $front item]
    lassign $item net depth positive
    if {[loads $net] < 8 && [reroutable $net]} {
      if {$best eq "" || $depth > [lindex $best 1] || ($depth == [lindex $best 1] && $positive)} {
        set best $item
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[[$iterm getInst] getMaster] getName]
      if {[regexp {^sg13g2_(buf|dlygate)} $master]} {
        lappend front [list [[[$iterm getInst] findITerm X] getNet] [expr {$depth + 1}] $positive]
      } elseif {[string match sg13g2_inv_* $master]} {
        lappend front [list [[[$iterm getInst] findITerm Y] getNet] [expr {$depth + 1}] [expr {!$positive}]]
      }
    }
  }
  if {$best eq ""} {
    utl::error ECO 33 "no copy of ring_in_data\[$bit\] with a free load on $routed_layers"
  }
  set address($bit) $best
  puts [format "ECO: address bit %d from %s, %d cells from the port, %s" $bit [[lindex $best 0] getName] \
    [lindex $best 1] [expr {[lindex $best 2] ? "true" : "inverted"}]]
}

# Take the two free spare clusters nearest to the read-data flip-flops
set clusters [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^(spare_\d+)_} [$inst getName] -> cluster]} {
    dict lappend clusters $cluster $inst
  }
}
lassign [$bit0 getLocation] target_x target_y
set ranked {}
dict for {cluster insts} $clusters {
  set free 1
  set x 0
  set y 0
  foreach inst $insts {
    if {![$inst isDoNotTouch]} {
      set free 0
    }
    lassign [$inst getLocation] inst_x inst_y
    incr x $inst_x
    incr y $inst_y
  }
  if {!$free} continue
  set x [expr {$x / [llength $insts]}]
  set y [expr {$y / [llength $insts]}]
  lappend ranked [list $cluster [expr {abs($x - $target_x) + abs($y - $target_y)}]]
}
set ranked [lsort -integer -index 1 $ranked]
if {[llength $ranked] < 2} {
  utl::error ECO 34 "fewer than two free spare clusters"
}
set first [lindex $ranked 0 0]
set second [lindex $ranked 1 0]
puts [format "ECO: spare clusters %s (%.1f um away) and %s (%.1f um away)" $first \
  [expr {[lindex $ranked 0 1] / 1000.0}] $second [expr {[lindex $ranked 1 1] / 1000.0}]]

# Connect a spare's pins, clearing dont_touch first since the database refuses to change its nets
set touched [dict create]
set used {}
proc touch {net} {
  dict set ::touched [$net getName] $net
}
proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  touch $net
  return $net
}
proc use_spare {name pins} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL" || ![$inst isDoNotTouch]} {
    utl::error ECO 35 "spare $name is missing or already used"
  }
  $inst setDoNotTouch 0
  lappend ::used $inst
  dict for {pin net} $pins {
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] ne "NULL"} {
      touch [$iterm getNet]
      $iterm disconnect
    }
    $iterm connect $net
    touch $net
  }
}

# Bring every address bit to its true value, with the clusters' inverters where needed
set inverters [list ${first}_inv_a ${first}_inv_b ${second}_inv_a ${second}_inv_b]
for {set bit 0} {$bit < 8} {incr bit} {
  lassign $address($bit) net depth positive
  if {!$positive} {
    set inverters [lassign $inverters spare]
    if {$spare eq ""} {
      utl::error ECO 36 "more than four address bits come inverted"
    }
    set true [new_net a1_address$bit]
    use_spare $spare [dict create A $net Y $true]
    set net $true
  }
  set bits($bit) $net
}

# Decode address 0: two bits a nor gate, then two nand gates, then a nor from the a21oi with its
# A inputs joined
set zero01 [new_net a1_zero01]
set zero23 [new_net a1_zero23]
set zero45 [new_net a1_zero45]
set zero67 [new_net a1_zero67]
use_spare ${first}_nor_a [dict create A $bits(0) B $bits(1) Y $zero01]
use_spare ${first}_nor_b [dict create A $bits(2) B $bits(3) Y $zero23]
use_spare ${second}_nor_a [dict create A $bits(4) B $bits(5) Y $zero45]
use_spare ${second}_nor_b [dict create A $bits(6) B $bits(7) Y $zero67]
set low_set [new_net a1_low_nonzero]
set high_set [new_net a1_high_nonzero]
use_spare ${first}_nand_a [dict create A $zero01 B $zero23 Y $low_set]
use_spare ${first}_nand_b [dict create A $zero45 B $zero67 Y $high_set]
set identifier [new_net a1_identifier_address]
use_spare ${second}_a21oi [dict create A1 $low_set A2 $low_set B1 $high_set Y $identifier]

# Select the identifier read with the strobe; the mux's A0 stays on its tie cell
set identifier_read [new_net a1_identifier_read]
use_spare ${first}_mux [dict create A1 $identifier S $strobe X $identifier_read]

# Flip bits 0 and 1 of the captured word on an identifier read: 01 becomes 10
set flipped0 [new_net a1_read_data0]
set flipped1 [new_net a1_read_data1]
use_spare ${first}_xor [dict create A $next0 B $identifier_read X $flipped0]
use_spare ${second}_xor [dict create A $next1 B $identifier_read X $flipped1]
foreach {flop net} [list $bit0 $flipped0 $bit1 $flipped1] {
  set pin [$flop findITerm D]
  $pin disconnect
  $pin connect $net
}

# Check the fanout of the nets that gained a load
dict for {name net} $touched {
  if {[loads $net] > 8} {
    utl::error ECO 37 "net $name has [loads $net] loads, over the limit of 8"
  }
}

# Drop the wires of the touched nets, which the router takes again on the revision's layers
set old_layers {}
dict for {name net} $touched {
  foreach layer [wire_layers $net] {
    lappend old_layers $layer
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "ECO: [llength $used] spares used, [dict size $touched] nets touched, their old wires on [lsort -unique $old_layers]"
foreach inst $used {
  puts "ECO: used [$inst getName] ([[$inst getMaster] getName])"
}
set list [open $out/a1_nets.txt w]
puts $list [join [lsort [dict keys $touched]] \n]
close $list
write_def $out/a1_edit.def
write_db $out/a1_edit.odb
