# ECO flip-flops: clock leaves and scan chains

# Read the layout unless a caller has loaded one
if {[[ord::get_db] getChip] eq "NULL"} {
  read_db $::env(LAYOUT_DB)
}
set block [ord::get_db_block]
set patterns $::env(ECO_FLOPS)
set failures 0

proc fail {message} {
  puts "  FAIL: $message"
  incr ::failures
}

proc is_scan_flop {inst} {
  return [expr {[$inst findITerm SCD] ne "NULL" && [$inst findITerm SCE] ne "NULL"}]
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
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

# Trace a net back through buffers and inverters to a port, naming any other cell on the way
proc source_of {net} {
  set path {}
  while {1} {
    foreach bterm [$net getBTerms] {
      return [list port [$bterm getName] $path]
    }
    set output [driver $net]
    if {$output eq ""} {
      return [list none "" $path]
    }
    set inst [$output getInst]
    set master [[$inst getMaster] getName]
    lappend path "[$inst getName] ($master)"
    if {![regexp {^sg13g2_(buf|inv|clkbuf|clkinv|dlygate)} $master]} {
      return [list cell $master $path]
    }
    set input [$inst findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return [list none "" $path]
    }
    set net [$input getNet]
  }
}

# Follow a chain link from a net through buffers, inverters and delay cells to the next scan input or
# scan output, counting the inversions on the way
proc next_links {net {inverted 0}} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend found [list port [$bterm getName] $inverted]
    }
  }
  foreach iterm [sinks $net] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[is_scan_flop $inst] && [[$iterm getMTerm] getName] eq "SCD"} {
      lappend found [list flop $inst $inverted]
    } elseif {[regexp {^sg13g2_(buf|dlygate|inv)} $master]} {
      set output [$inst findITerm [expr {[string match sg13g2_inv* $master] ? "Y" : "X"}]]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend found {*}[next_links [$output getNet] [expr {$inverted ^ [string match sg13g2_inv* $master]}]]
      }
    }
  }
  return $found
}

# Find the new flip-flops
set flops {}
foreach inst [$block getInsts] {
  foreach pattern $patterns {
    if {[string match $pattern [string map {\\ {}} [$inst getName]]]} {
      lappend flops $inst
    }
  }
}
puts "Checking [llength $flops] ECO flip-flops matching $patterns"
if {[llength $flops] != [llength $patterns]} {
  fail "expected one flip-flop for each of [llength $patterns] patterns, found [llength $flops]"
}

# Each one sits on a clock leaf that other registers share, fed from the clk port without a clock gate
puts "Checking their clock leaves (shared, at most 8 sinks, from clk through buffers alone)"
foreach flop $flops {
  set name [$flop getName]
  if {![is_scan_flop $flop]} {
    fail "$name is no scan flip-flop"
    continue
  }
  set leaf [[$flop findITerm CLK] getNet]
  if {$leaf eq "NULL"} {
    fail "$name has no clock"
    continue
  }
  set count [llength [sinks $leaf]]
  lassign [source_of $leaf] kind root path
  puts "  $name: leaf [$leaf getName], $count sinks, from $kind $root through [llength $path] cells"
  if {$count < 2} {
    fail "$name is alone on its clock leaf"
  }
  if {$count > 8} {
    fail "$name's clock leaf has $count sinks"
  }
  if {$kind ne "port" || $root ne "clk"} {
    fail "$name's clock comes from $kind $root, not from the clk port through buffers: [lindex $path end]"
  }
}

# Each chain runs from its scan input through every scan flip-flop once to its scan output
puts "Checking the scan chains"
set visited [dict create]
set chain 0
while {[set input [$block findBTerm "scan_in\[$chain\]"]] ne "NULL"} {
  set net [$input getNet]
  set length 0
  set end ""
  while {$net ne "NULL"} {
    set links [next_links $net]
    if {[llength $links] != 1} {
      fail "chain $chain splits or stops after $length flip-flops, at net [$net getName] ([llength $links] links)"
      break
    }
    lassign [lindex $links 0] kind object inverted
    if {$inverted} {
      fail "chain $chain inverts after $length flip-flops, at net [$net getName]"
    }
    if {$kind eq "port"} {
      set end $object
      break
    }
    if {[dict exists $visited $object]} {
      fail "chain $chain passes [$object getName] a second time"
      break
    }
    dict set visited $object $chain
    incr length
    set net [[$object findITerm Q] getNet]
  }
  puts "  chain $chain: $length flip-flops, ends at '$end'"
  if {$end ne "scan_out\[$chain\]"} {
    fail "chain $chain ends at '$end', not at scan_out\[$chain\]"
  }
  incr chain
}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[is_scan_flop $inst]} {
    incr scan_flops
    if {![dict exists $visited $inst]} {
      fail "[$inst getName] is on no chain"
    }
  }
}
puts "  $scan_flops scan flip-flops, [dict size $visited] on the $chain chains"

# Each new flip-flop shifts on the scan_en port, on the enable net of the flip-flop that it feeds
foreach flop $flops {
  if {![dict exists $visited $flop]} continue
  set enable [[$flop findITerm SCE] getNet]
  lassign [source_of $enable] kind root path
  set links [next_links [[$flop findITerm Q] getNet]]
  lassign [lindex $links 0] next_kind next
  set shared [expr {$next_kind eq "flop" && [[$next findITerm SCE] getNet] eq $enable}]
  puts "  [$flop getName]: chain [dict get $visited $flop], enable [$enable getName] from $kind $root,\
    feeds [expr {$next_kind eq "flop" ? [$next getName] : $next}]"
  if {$kind ne "port" || $root ne "scan_en"} {
    fail "[$flop getName]'s scan enable comes from $kind $root, not from scan_en"
  }
  if {!$shared} {
    fail "[$flop getName] does not share the scan enable net of the flip-flop that it feeds"
  }
}

if {$failures == 0} {
  puts "ECO flip-flops: PASS"
} else {
  puts "ECO flip-flops: FAIL ($failures)"
  exit 1
}
