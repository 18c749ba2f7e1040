set block [ord::get_db_block]
set db [ord::get_db]
set chains 32
set chain_limit 500
set stripe [expr {10 * [$block getDbUnitsPerMicron]}]

proc driver_of {net} {
  return [$net getFirstOutput]
}

# the instance at the root of a clock net, through buffers, inverters and clock gates
proc clock_root {net} {
  while {$net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master] || [string match INV* $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      return [$inst getName]
    }
  }
  return NULL
}

# the net behind a port, through the port buffers
proc inner_input {bterm} {
  set net [$bterm getNet]
  while {1} {
    set next ""
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        set next [[[$iterm getInst] findITerm Y] getNet]
      }
    }
    if {$next eq ""} {
      return $net
    }
    set net $next
  }
}

proc outer_driver {bterm} {
  set driver [driver_of [$bterm getNet]]
  while {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set driver [driver_of [[[$driver getInst] findITerm A] getNet]]
  }
  return $driver
}

# a chain must not end on a flop that samples another domain
proc samples_other_domain {flop domain_of} {
  set data [[$flop findITerm D] getNet]
  if {$data eq "NULL"} {
    return 0
  }
  set driver [driver_of $data]
  if {$driver eq "NULL"} {
    return 1
  }
  set source [$driver getInst]
  if {![dict exists $domain_of [$source getName]]} {
    return 0
  }
  return [expr {[dict get $domain_of [$source getName]] ne [dict get $domain_of [$flop getName]]}]
}

# within each run of one domain, move a flop that samples only its own domain to the run's end
proc settle_run_ends {members domain_of} {
  set settled {}
  set run {}
  foreach flop [concat $members [list ""]] {
    if {[llength $run] && ($flop eq "" || [dict get $domain_of [$flop getName]] ne [dict get $domain_of [[lindex $run 0] getName]])} {
      set found 0
      for {set index [expr {[llength $run] - 1}]} {$index >= 0} {incr index -1} {
        set candidate [lindex $run $index]
        if {![samples_other_domain $candidate $domain_of] && ![string match *sync* [$candidate getName]]} {
          set run [concat [lreplace $run $index $index] [list $candidate]]
          set found 1
          break
        }
      }
      if {!$found} {
        utl::warn FLW 747 "a scan run of [llength $run] flops has no flop that samples only its own domain"
      }
      lappend settled {*}$run
      set run {}
    }
    if {$flop ne ""} {
      lappend run $flop
    }
  }
  return $settled
}

# scan flops by clock domain, each in placement order along stripes that alternate direction
set domains {}
set domain_of {}
set roots {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  set clock [[$inst findITerm CLK] getNet]
  if {![dict exists $roots [$clock getName]]} {
    dict set roots [$clock getName] [clock_root $clock]
  }
  set root [dict get $roots [$clock getName]]
  dict lappend domains $root $inst
  dict set domain_of [$inst getName] $root
}
set sizes {}
dict for {root members} $domains {
  lappend sizes [list [llength $members] $root]
}
set ordered {}
foreach root [lmap item [lsort -integer -decreasing -index 0 $sizes] {lindex $item 1}] {
  set keyed {}
  foreach inst [dict get $domains $root] {
    lassign [$inst getLocation] x y
    set band [expr {$y / $stripe}]
    lappend keyed [list $band [expr {$band % 2 ? -$x : $x}] $inst]
  }
  dict set ordered $root [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]
  utl::info FLW 741 "scan domain $root: [llength [dict get $domains $root]] flops"
}
set total [dict size $domain_of]

# chains by domain, shared out by size, so that no chain changes tree
set shares {}
set given 0
dict for {root members} $ordered {
  set share [expr {max(1, int(floor(double($chains) * [llength $members] / $total)))}]
  dict set shares $root $share
  incr given $share
}
while {$given != $chains} {
  set best ""
  set best_length -1
  dict for {root members} $ordered {
    set share [dict get $shares $root]
    set length [expr {double([llength $members]) / ($given < $chains ? $share : max(1, $share - 1))}]
    if {$given > $chains && $share == 1} continue
    if {($given < $chains && $length > $best_length) || ($given > $chains && ($best eq "" || $length < $best_length))} {
      set best $root
      set best_length $length
    }
  }
  dict incr shares $best [expr {$given < $chains ? 1 : -1}]
  incr given [expr {$given < $chains ? 1 : -1}]
}
set chain_members {}
set length 0
dict for {root members} $ordered {
  set share [dict get $shares $root]
  for {set part 0} {$part < $share} {incr part} {
    set first [expr {$part * [llength $members] / $share}]
    set last [expr {($part + 1) * [llength $members] / $share - 1}]
    lappend chain_members [lrange $members $first $last]
    set length [expr {max($length, $last - $first + 1)}]
  }
}

# where that leaves a chain over the limit and crossing trees would not, chains run through the domains in turn
set joined_length [expr {($total + $chains - 1) / $chains}]
if {$length > $chain_limit && $joined_length <= $chain_limit} {
  set order [concat {*}[dict values $ordered]]
  set chain_members {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    lappend chain_members [lrange $order [expr {$chain * $joined_length}] [expr {($chain + 1) * $joined_length - 1}]]
  }
  set length $joined_length
}

# an over-long chain is still stitched, so that the flow goes on; scripts/check_targets.tcl fails it
if {$length > $chain_limit} {
  utl::warn FLW 742 "$total scan flops need chains of $length, over $chain_limit"
}

set lockups 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set members [lindex $chain_members $chain]
  if {![llength $members]} {
    utl::error FLW 743 "scan chain $chain is empty"
  }

  # each run of one domain ends on a flop that does not sample another domain, since that flop
  # drives the next tree's lockup latch or the scan output
  set members [settle_run_ends $members $domain_of]

  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set gate [outer_driver $scan_out]
  if {$gate eq "NULL" || ![string match AND2* [[[$gate getInst] getMaster] getName]]} {
    utl::error FLW 744 "scan_out\[$chain\] is not driven by its scan output gate"
  }
  set gate [$gate getInst]
  set scan_data [inner_input $scan_in]

  set previous_net $scan_data
  set previous_domain ""
  set previous_clock NULL
  foreach flop $members {
    set domain [dict get $domain_of [$flop getName]]

    # a negative-level latch on the leaving tree holds the bit for the half cycle between two trees;
    # it is placed beside the flop it follows, so that it takes a leaf of that flop's tree
    if {$previous_domain ne "" && $domain ne $previous_domain} {
      set latch [odb::dbInst_create $block [$db findMaster DLLx1_ASAP7_75t_R] "scan_lockup_${chain}_$lockups"]
      $latch setLocation {*}[$previous_flop getLocation]
      $latch setPlacementStatus PLACED
      set held [odb::dbNet_create $block "scan_lockup_${chain}_${lockups}_q"]
      [$latch findITerm D] connect $previous_net
      [$latch findITerm CLK] connect $previous_clock
      [$latch findITerm Q] connect $held
      set previous_net $held
      incr lockups
    }

    set scan_pin [$flop findITerm SI]
    $scan_pin disconnect
    $scan_pin connect $previous_net
    set previous_net [[$flop findITerm QN] getNet]
    set previous_domain $domain
    set previous_clock [[$flop findITerm CLK] getNet]
    set previous_flop $flop
  }

  set data_pin NULL
  foreach pin {A B} {
    if {[[$gate findITerm $pin] getNet] eq $scan_data} {
      set data_pin [$gate findITerm $pin]
    }
  }
  if {$data_pin eq "NULL"} {
    utl::error FLW 746 "scan_in\[$chain\] does not reach its scan output gate"
  }
  $data_pin disconnect
  $data_pin connect $previous_net
}

global_connect
utl::info FLW 745 "scan: $total flops in $chains chains of at most $length, $lockups lockup latches"
