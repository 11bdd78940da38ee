# ECO 1: saturating pixel increments

source eco/stage.tcl

# Find the update lanes by their write-back registers
set lanes {}
foreach name [array names ::registers {u_lane_*.write_data*}] {
  regexp {^(u_lane_[^.]+)\.} $name -> lane
  lappend lanes $lane
}
set lanes [lsort -unique $lanes]
puts "ECO: lanes $lanes"

# Per lane and half: detect a full-scale pixel with its increment, outside a clear, and force
# every write-back bit of that half high. The old write-back logic already zeroes a clear.
foreach lane $lanes {
  # Copy the clear for the four new loads, since its register drives up to six already
  set clear [new_net eco1_${lane}_clear]
  add_cell sg13g2_buf_1 eco1_${lane}_clear [dict create A [tap [output_net $lane.capture_clear]] X $clear] \
    [[register $lane.capture_clear] getLocation]
  foreach half {0 1} side {low high} {
    set first [expr {16 * $half}]
    set prefix eco1_${lane}_$side

    # Find a zero among the pixel bits, four a gate
    set zero_nets {}
    set zero_cells {}
    for {set group 0} {$group < 4} {incr group} {
      set pins [dict create]
      set flops {}
      foreach pin {A B C D} offset {0 1 2 3} {
        set bit [expr {$first + 4 * $group + $offset}]
        lappend flops [register "$lane.pixel_pair\[$bit\]"]
        dict set pins $pin [tap [output_net "$lane.pixel_pair\[$bit\]"]]
      }
      set net [new_net ${prefix}_zero_$group]
      dict set pins Y $net
      lappend zero_cells [add_cell sg13g2_nand4_1 ${prefix}_zero_$group $pins [centre $flops]]
      lappend zero_nets $net
    }

    # Combine into the carry out of the half
    set full [new_net ${prefix}_full]
    set point [centre $zero_cells]
    add_cell sg13g2_nor4_1 ${prefix}_full [dict create A [lindex $zero_nets 0] B [lindex $zero_nets 1] \
      C [lindex $zero_nets 2] D [lindex $zero_nets 3] Y $full] $point
    set carry [new_net ${prefix}_carry]
    add_cell sg13g2_and2_1 ${prefix}_carry [dict create A $full B [tap [output_net "$lane.capture_mask\[$half\]"]] \
      X $carry] $point

    # Hold the half at full scale, eight write-back bits a driver to keep within the fanout limit
    for {set driver 0} {$driver < 2} {incr driver} {
      set flops {}
      for {set bit [expr {$first + 8 * $driver}]} {$bit < $first + 8 * $driver + 8} {incr bit} {
        lappend flops [register "$lane.write_data\[$bit\]"]
      }
      set saturate [new_net ${prefix}_saturate_$driver]
      add_cell sg13g2_nor2b_1 ${prefix}_saturate_$driver [dict create A $clear B_N $carry Y $saturate] [centre $flops]
      foreach flop $flops {
        regexp {\[(\d+)\]} [string map {\\ {}} [$flop getName]] -> bit
        set data [$flop findITerm D]
        set sum [$data getNet]
        set held [new_net eco1_${lane}_data_$bit]
        add_cell sg13g2_or2_1 eco1_${lane}_data_$bit [dict create A $sum B $saturate X $held] [$flop getLocation]
        reconnect $data $held
      }
    }
  }
}

source eco/finish.tcl
