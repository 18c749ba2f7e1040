source $::env(SCRIPTS_DIR)/load.tcl
set start_time [clock seconds]
set report [open $::env(REPORTS_DIR)/5_4_eco1_patch.rpt w]

proc note {text} {
  puts $text
  puts $::report $text
  flush $::report
}

# the released database with both corners' libraries
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
log_cmd read_db $::env(ECO1_START_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set db [ord::get_db]
source [file join [file dirname [info script]] wire_shapes.tcl]
source [file join [file dirname [info script]] eco_clearance.tcl]

proc pin_places {net} {
  set places {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend places [list [$inst getName]/[[$iterm getMTerm] getName] [$inst getLocation]]
  }
  return [lsort $places]
}
set places [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set places [$net getName] [pin_places $net]
  }
}
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [[$inst getMaster] getName]
}

# the patch list from scripts/eco1_netlist_diff.py
set patch {}
set stream [open $::env(ECO1_PATCH)]
foreach line [split [read $stream] "\n"] {
  if {$line eq "" || [string index $line 0] eq "#"} continue
  lappend patch $line
}
close $stream

remove_fillers
# no new wire on M7, so that the released abstract stays valid: global routing gives M7 no capacity,
# and a rerouted net that the detailed router still takes onto M7 is routed again below it
set_global_routing_layer_adjustment M7 1.0
global_route -start_incremental

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "eco1: instance $name is not in the database"
  }
  return $inst
}

proc pin_net {inst_name pin_name} {
  set iterm [[find_inst $inst_name] findITerm $pin_name]
  if {$iterm eq "NULL"} {
    error "eco1: $inst_name has no pin $pin_name"
  }
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block eco1_net_[incr ::net_count]]
    $iterm connect $net
  }
  return $net
}

# an input port is taken after its port buffer, where the flow put one
proc port_net {name index} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} {
    set bterm [$::block findBTerm "$name\[$index\]"]
  }
  if {$bterm eq "NULL"} {
    error "eco1: no port $name $index"
  }
  set net [$bterm getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  set buffer [[lindex $loads 0] getInst]
  if {[llength $loads] == 1 && [string match BUF* [[$buffer getMaster] getName]]} {
    foreach iterm [$buffer getITerms] {
      if {[$iterm isOutputSignal]} {
        return [$iterm getNet]
      }
    }
  }
  return $net
}

proc reference_net {kind args} {
  switch $kind {
    db - new {
      return [pin_net {*}$args]
    }
    port {
      return [port_net {*}$args]
    }
    default {
      error "eco1: reference $kind $args is not handled"
    }
  }
}
set net_count 0

# scan chains as stitched: each register's chain, and each chain's length
proc scan_hop {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI"} {
      return $inst
    }
    if {[regexp {^(BUF|HB|DLL)} [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          set next [scan_hop [$output getNet]]
          if {$next ne ""} {
            return $next
          }
        }
      }
    }
  }
  return ""
}
set chain_of [dict create]
set chain_length [dict create]
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> chain]} continue
  set length 0
  set flop [scan_hop [$bterm getNet]]
  while {$flop ne "" && ![dict exists $chain_of [$flop getName]]} {
    dict set chain_of [$flop getName] $chain
    incr length
    set flop [scan_hop [[$flop findITerm QN] getNet]]
  }
  dict set chain_length $chain $length
}

# the clock leaves below the buffer that lies the given number of stages above a register's own
# leaf, descending through buffers only, so that a gated leaf stays with its gate
proc subtree_leaves {net} {
  set leaves {}
  set registers 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend leaves {*}[subtree_leaves [$output getNet]]
        }
      }
    } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
      set registers 1
    }
  }
  if {$registers} {
    lappend leaves $net
  }
  return $leaves
}
proc clock_leaves {leaf levels} {
  set net $leaf
  for {set level 0} {$level < $levels} {incr level} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} break
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set net [$iterm getNet]
      }
    }
  }
  return [subtree_leaves $net]
}

# new registers: scan flops of the same drive, clocked, enabled and chained like a release register
# on a clock leaf beside that of the register nearest to them by name. Of those, the one on the
# shortest chain is taken, then the one on the least loaded leaf, so that many new registers spread
# over the chains and the leaves.
set added_registers {}
set leaf_added [dict create]
foreach line $patch {
  if {[lindex $line 0] ne "register"} continue
  lassign $line kind name cell hint_name
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(L|R|SL)$} $cell -> size vt]} {
    error "eco1: no scan twin for $cell"
  }
  set hint [find_inst $hint_name]
  set best ""
  # the search widens up the tree until the chosen chain stays within the 500 flops of a chain
  for {set levels 1} {$levels <= 6 && ($best eq "" || [lindex $best_key 0] >= 500)} {incr levels} {
    set best ""
    foreach leaf [clock_leaves [[$hint findITerm CLK] getNet] $levels] {
      set leaf_load [expr {[llength [$leaf getITerms]] + ([dict exists $leaf_added [$leaf getName]] ? [dict get $leaf_added [$leaf getName]] : 0)}]
      foreach iterm [$leaf getITerms] {
        set candidate [$iterm getInst]
        if {[[$iterm getMTerm] getName] ne "CLK" || ![dict exists $chain_of [$candidate getName]]} continue
        set key [list [dict get $chain_length [dict get $chain_of [$candidate getName]]] $leaf_load]
        if {$best eq "" || [lindex $key 0] < [lindex $best_key 0]
            || ([lindex $key 0] == [lindex $best_key 0] && [lindex $key 1] < [lindex $best_key 1])} {
          set best $candidate
          set best_key $key
        }
      }
    }
  }
  if {$best eq ""} {
    error "eco1: no chained register on the clock leaves of $hint_name"
  }
  set flop [odb::dbInst_create $block [$db findMaster SDFHx${size}_ASAP7_75t_$vt] $name]
  $flop setLocation {*}[$best getLocation]
  $flop setPlacementStatus PLACED
  foreach pin {CLK SE} {
    [$flop findITerm $pin] connect [[$best findITerm $pin] getNet]
  }
  set chain [[$best findITerm SI] getNet]
  [$flop findITerm SI] connect $chain
  [$best findITerm SI] disconnect
  [$best findITerm SI] connect [pin_net $name QN]
  set chain_index [dict get $chain_of [$best getName]]
  dict incr chain_length $chain_index
  dict set chain_of $name $chain_index
  dict incr leaf_added [[[$best findITerm CLK] getNet] getName]
  lappend added_registers $flop
  note "register: $name SDFHx${size}_ASAP7_75t_$vt, scan and clock from [$best getName] (chain $chain_index)"
}

# copied gates, then their inputs
set added_cells {}
foreach line $patch {
  if {[lindex $line 0] ne "cell"} continue
  lassign $line kind name cell
  set master [$db findMaster $cell]
  if {$master eq "NULL"} {
    error "eco1: no master $cell"
  }
  set inst [odb::dbInst_create $block $master $name]
  lappend added_cells $inst
}
foreach line $patch {
  if {[lindex $line 0] ne "pin"} continue
  set name [lindex $line 1]
  set pin [lindex $line 2]
  [[find_inst $name] findITerm $pin] connect [reference_net {*}[lrange $line 3 end]]
}

# register inputs move to the copied cones
set released {}
foreach line $patch {
  if {[lindex $line 0] ne "endpoint"} continue
  set name [lindex $line 1]
  set iterm [[find_inst $name] findITerm [lindex $line 2]]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $iterm disconnect
    lappend released $old
  }
  $iterm connect [reference_net {*}[lrange $line 3 end]]
}
set endpoints [llength $released]

# an output port whose cone changed: the new cone drives its port buffer, or the port itself where
# a gate drives it
set outputs 0
foreach line $patch {
  if {[lindex $line 0] ne "output"} continue
  set port [lindex $line 1]
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    error "eco1: no port $port"
  }
  set port_net [$bterm getNet]
  set driver NULL
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "NULL"} {
    error "eco1: port $port has no driver"
  }
  set inputs {}
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    }
  }
  set new_net [reference_net {*}[lrange $line 2 end]]
  if {[string match BUF* [[$driver getMaster] getName]] && [llength $inputs] == 1} {
    set iterm [lindex $inputs 0]
    lappend released [$iterm getNet]
    $iterm disconnect
    $iterm connect $new_net
  } else {
    lappend released $port_net
    $bterm disconnect
    $bterm connect $new_net
  }
  incr outputs
  note "output: $port"
}

# dead gates: a combinational cell whose outputs drive nothing goes, and so on up its cone
proc loads {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}
proc sequential {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] || [regexp {^(SDF|DFF|DLL|ICG|ASYNC)} [$master getName]]}]
}
set swept {}
# nets are destroyed only after the incremental global route ends: a net destroyed while it is dirty
# crashed global_route -end_incremental (SIGSEGV in updateDirtyRoutes, run r39)
set doomed {}
proc sweep {queue} {
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[catch {$net getName}] || [loads $net]} continue
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || [sequential $driver] || [$driver isDoNotTouch]} {
      if {$driver ne "" && [sequential $driver]} {
        note "unloaded register output: [[$driver getMaster] getName] [$driver getName]"
      }
      continue
    }
    set busy 0
    foreach iterm [$driver getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [loads [$iterm getNet]]} {
        set busy 1
      }
    }
    if {$busy} continue
    set inputs {}
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    set outputs {}
    foreach iterm [$driver getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend outputs [$iterm getNet]
      }
    }
    lappend ::swept "[$driver getName] [[$driver getMaster] getName]"
    odb::dbInst_destroy $driver
    foreach output $outputs {
      dict set ::doomed [$output getName] $output
    }
    lappend queue {*}$inputs
  }
}
sweep $released

# registers that the patched design no longer has: whatever their output still drives, which can only
# be the chain's next scan input, moves to their own scan input, and their input cones are swept
proc chain_load {iterm} {
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  if {[[$iterm getMTerm] getName] eq "SI" || [string match *u_scan_out_gate* [$inst getName]]} {
    return 1
  }
  if {![string match BUF* $master] && ![string match HB* $master]} {
    return 0
  }
  foreach output [$inst getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
    if {[llength [[$output getNet] getBTerms]]} {
      return 0
    }
    foreach load [[$output getNet] getITerms] {
      if {$load ne $output && [$load isInputSignal] && ![chain_load $load]} {
        return 0
      }
    }
  }
  return 1
}
set removed_registers {}
foreach line $patch {
  if {[lindex $line 0] ne "remove"} continue
  set flop [find_inst [lindex $line 1]]
  set scan_in [[$flop findITerm SI] getNet]
  set inputs {}
  foreach iterm [$flop getITerms] {
    set net [$iterm getNet]
    if {[$iterm isInputSignal] && $net ne "NULL" && $net ne $scan_in && [$net getSigType] ne "CLOCK"} {
      lappend inputs $net
      $iterm disconnect
    }
  }
  # its own input cone, which can hold its output as an enable's feedback, goes first
  sweep $inputs
  foreach iterm [$flop getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL"} continue
    if {[llength [$net getBTerms]]} {
      error "eco1: removed register [$flop getName] drives a port"
    }
    foreach load [$net getITerms] {
      if {$load eq $iterm || ![$load isInputSignal]} continue
      if {![chain_load $load]} {
        error "eco1: removed register [$flop getName] still drives [[$load getInst] getName]"
      }
      $load disconnect
      $load connect $scan_in
    }
  }
  lappend removed_registers "[$flop getName] [[$flop getMaster] getName]"
  if {[dict exists $chain_of [$flop getName]]} {
    dict incr chain_length [dict get $chain_of [$flop getName]] -1
  }
  set flop_outputs {}
  foreach iterm [$flop getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend flop_outputs [$iterm getNet]
    }
  }
  odb::dbInst_destroy $flop
  foreach net $flop_outputs {
    dict set ::doomed [$net getName] $net
  }
}
foreach register [lsort $removed_registers] {
  note "removed register: $register"
}
note "longest scan chain: [lindex [lsort -integer -decreasing [dict values $chain_length]] 0] registers"


foreach cell [lsort $swept] {
  note "swept: $cell"
}

# registers that the release's synthesis had merged under another name take the patched name, through
# a temporary one, so that two renames can swap names
set renamed {}
foreach line $patch {
  if {[lindex $line 0] ne "rename"} continue
  lassign $line kind old new
  set inst [find_inst $old]
  $inst rename eco1_rename_[llength $renamed]
  lappend renamed [list $inst $old $new]
}
foreach item $renamed {
  lassign $item inst old new
  if {[$block findInst $new] ne "NULL"} {
    error "eco1: cannot rename $old to $new, which is taken"
  }
  $inst rename $new
  note "renamed: $old to $new"
}

# new cells start at the centre of the start cells that they connect to
proc neighbours_centre {inst placed {fanout 40}} {
  set sx 0
  set sy 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK" || [llength [$net getITerms]] > $fanout} continue
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour ne $inst && [dict exists $placed [$neighbour getName]]} {
        lassign [$neighbour getLocation] x y
        incr sx $x
        incr sy $y
        incr count
      }
    }
  }
  if {!$count} {
    return ""
  }
  return [list [expr {$sx / $count}] [expr {$sy / $count}]]
}
set placed [dict create]
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]]} {
    dict set placed [$inst getName] 1
  }
}
set waiting [concat $added_registers $added_cells]
for {set pass 0} {[llength $waiting] && $pass < 20} {incr pass} {
  set later {}
  foreach inst $waiting {
    set centre [neighbours_centre $inst $placed]
    if {$centre eq "" && $pass >= 10} {
      set centre [neighbours_centre $inst $placed 1000000]
    }
    if {$centre eq ""} {
      lappend later $inst
      continue
    }
    $inst setLocation {*}$centre
    $inst setPlacementStatus PLACED
    dict set placed [$inst getName] 1
  }
  set waiting $later
}
if {[llength $waiting]} {
  error "eco1: [llength $waiting] new cells connect to no placed cell"
}

# only the new cells move
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name]} {
    note "added: $name [[$inst getMaster] getName] [$inst getLocation]"
  }
}

# nets whose pins changed, moved or are new
set rerouted {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {[dict exists $doomed $name]} continue
  if {![dict exists $places $name] || [dict get $places $name] ne [pin_places $net]} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      if {[on_layers [wire_shapes $wire] {M7}]} {
        note "rerouted with M7 wiring: $name"
      }
      odb::dbWire_destroy $wire
    }
    lappend rerouted $net
    note "rerouted: $name"
  }
}
global_route -end_incremental
dict for {name net} $doomed {
  odb::dbNet_destroy $net
}

# the detailed routing runs in sessions of its own (flow/eco1_patch_route.tcl): in this session, after
# a stop on DRT-1231, the router's retry stayed at 2,224 violations (run r36), while a fresh session
# routed the same database to none
note [format "patch: %d endpoints, %d outputs, %d registers and %d gates added, %d registers removed, %d gates swept, %d nets rerouted" \
  $endpoints $outputs [llength $added_registers] [llength $added_cells] [llength $removed_registers] \
  [llength $swept] [llength $rerouted]]
regexp {VmHWM:\s+(\d+)} [exec cat /proc/[pid]/status] -> peak
note [format "placement run time %.1f min, peak memory %.1f GB" [expr {([clock seconds] - $start_time) / 60.0}] \
  [expr {$peak / 1048576.0}]]
close $report
file delete $::env(RESULTS_DIR)/5_4_eco1_patch-retry.odb $::env(RESULTS_DIR)/5_4_eco1_patch.retry
write_db $::env(RESULTS_DIR)/5_4_eco1_patch-placed.odb
