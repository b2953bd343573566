proc scan_flops {} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  return $flops
}

# Every DFFHQN becomes the SDFH of the same drive and flavour, with the same
# name and nets. The synchronizer's DFFASRHQN has no scan twin and stays.
# swapMaster refuses masters with more pins, so each flop is rebuilt.
proc scan_swap {scan_enable} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set enable_net [[$block findBTerm $scan_enable] getNet]
  set count 0
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|SL|R)$} $name -> drive flavour]} continue
    set master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    set nets {}
    foreach pin {D CLK QN} {
      lappend nets $pin [[$inst findITerm $pin] getNet]
    }
    set inst_name [$inst getName]
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $master $inst_name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$flop findITerm $pin] connect $net
      }
    }
    [$flop findITerm SE] connect $enable_net
    incr count
  }
  set left [llength [lsearch -all -regexp [lmap inst [$block getInsts] {[$inst getMaster] getName}] {^DFF(H|L)Q}]]
  if {$left} {
    error "$left plain flip-flops left after the scan swap"
  }
  return $count
}

# Chains follow the placement: the flops are cut into as many strips from west
# to east as there are chains, and each chain runs south to north in its strip.
proc scan_stitch {first_chain chain_count in_format out_format buffer} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set flops {}
  foreach inst [scan_flops] {
    lassign [$inst getLocation] x y
    lappend flops [list $x $y $inst]
  }
  set flops [lsort -integer -index 0 $flops]
  set total [llength $flops]
  if {$total < $chain_count} {
    error "$total scan flops for $chain_count chains"
  }
  set lengths {}
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set first [expr {$chain * $total / $chain_count}]
    set last [expr {($chain + 1) * $total / $chain_count - 1}]
    set strip [lsort -integer -index 1 [lrange $flops $first $last]]

    set port [expr {$first_chain + $chain}]
    set in_term [$block findBTerm [format $in_format $port]]
    set out_term [$block findBTerm [format $out_format $port]]
    if {$in_term eq "NULL" || $out_term eq "NULL"} {
      error "scan port of chain $port missing"
    }
    set previous [$in_term getNet]
    foreach entry $strip {
      set inst [lindex $entry 2]
      set si [$inst findITerm SI]
      if {[$si getNet] ne "NULL"} {
        $si disconnect
      }
      $si connect $previous
      set qn [$inst findITerm QN]
      set previous [$qn getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_[$inst getName]_qn"]
        $qn connect $previous
      }
    }

    # The port was tied low in the RTL. Its port buffer, if any, now takes
    # the last flop, else a new buffer drives the port.
    set out_net [$out_term getNet]
    set port_buffer ""
    foreach iterm [$out_net getITerms] {
      if {[$iterm isOutputSignal] && [[$iterm getInst] findITerm A] ne "NULL"} {
        set port_buffer [$iterm getInst]
      }
    }
    if {$port_buffer ne ""} {
      set input [$port_buffer findITerm A]
      $input disconnect
      $input connect $previous
    } else {
      $out_term disconnect
      set out_net [odb::dbNet_create $block "scan_out_chain_$port"]
      $out_term connect $out_net
      set driver [odb::dbInst_create $block [$db findMaster $buffer] "scan_out_buffer_$port"]
      [$driver findITerm A] connect $previous
      [$driver findITerm Y] connect $out_net
      lassign [[lindex $strip end 2] getLocation] x y
      $driver setLocation $x $y
      $driver setPlacementStatus PLACED
    }
    lappend lengths [llength $strip]
  }

  # ties that only served the scan outputs
  foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} continue
    set output [lindex [$inst getITerms] 0]
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set output $iterm
      }
    }
    set net [$output getNet]
    if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
    }
  }
  return $lengths
}
