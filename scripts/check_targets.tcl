# usage: openroad -exit scripts/check_targets.tcl, with PLACED_ODB and FLOW_CONFIG in the environment
# holds the placed design and the flow settings to the floorplan and scan targets of the specification

read_db $::env(PLACED_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set failures 0

proc result {name passed detail} {
  upvar failures failures
  puts [format "%-5s %-18s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $detail]
  if {!$passed} {
    incr failures
  }
}

proc um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# utilization: cells, taps and macros over the core, 54% with a tolerance of 4 points
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![string match FILLER* [$master getName]] && ![string match DECAP* [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
result utilization [expr {abs($utilization - 54.0) <= 4.0}] \
  [format "%.1f%% (cells %.0f um2, macros %.0f um2, core %.0f um2; target 54 +- 4)" $utilization $cell_area $macro_area $core_area]

# macros: keep-out from the core edge, orientation and pin side
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set flush [expr {round(0.1 * $dbu)}]
set keep_out [expr {round(14.0 * $dbu)}]
set bad_keep_out {}
set bad_orientation {}
foreach inst $macros {
  set box [$inst getBBox]
  set gaps [list [expr {[$box xMin] - [$core xMin]}] [expr {[$core xMax] - [$box xMax]}] \
                 [expr {[$box yMin] - [$core yMin]}] [expr {[$core yMax] - [$box yMax]}]]
  foreach gap $gaps {
    if {$gap < 0 || ($gap > $flush && $gap < $keep_out)} {
      lappend bad_keep_out [format "%s (%.2f um)" [$inst getName] [um $gap]]
    }
  }

  # the LEF puts every pin on the left edge, so R0 faces west and MY east, and the pins must not face the core edge
  set orientation [$inst getOrient]
  if {$orientation eq "R0"} {
    set facing_gap [lindex $gaps 0]
  } elseif {$orientation eq "MY"} {
    set facing_gap [lindex $gaps 1]
  } else {
    lappend bad_orientation "[$inst getName] ($orientation)"
    continue
  }
  if {$facing_gap <= $flush} {
    lappend bad_orientation "[$inst getName] ($orientation faces the core edge)"
  }
}
result macro_keep_out [expr {![llength $bad_keep_out]}] \
  [expr {[llength $bad_keep_out] ? [join $bad_keep_out ", "] : "[llength $macros] macros flush with the core edge or 14 um from it"}]
result macro_orientation [expr {![llength $bad_orientation]}] \
  [expr {[llength $bad_orientation] ? [join $bad_orientation ", "] : "every macro R0 or MY, pins toward the core"}]

# column rule: no vertical line meets a coder and a decoder line buffer
set coder {}
set decoder {}
foreach inst $macros {
  set box [$inst getBBox]
  if {[string match u_predict*u_line_buffer* [$inst getName]]} {
    lappend coder [list [$box xMin] [$box xMax]]
  }
  if {[string match u_reconstruct*u_line_buffer* [$inst getName]]} {
    lappend decoder [list [$box xMin] [$box xMax]]
  }
}
set shared {}
foreach a $coder {
  foreach b $decoder {
    if {[lindex $a 0] <= [lindex $b 1] && [lindex $b 0] <= [lindex $a 1]} {
      lappend shared [format "%.2f-%.2f" [um [expr {max([lindex $a 0], [lindex $b 0])}]] [um [expr {min([lindex $a 1], [lindex $b 1])}]]]
    }
  }
}
result line_buffer_columns [expr {[llength $coder] == 4 && [llength $decoder] == 4 && ![llength $shared]}] \
  [expr {[llength $shared] ? "shared columns at x [join $shared {, }] um" : "[llength $coder] coder and [llength $decoder] decoder line buffers in separate columns"}]

# pin sides by prefix
set sides {
  corner {core_clk core_rst_n}
  west {vid_*}
  east {axi_* mem_clk mem_rst_n}
  south {snk_* cfg_* sink_*}
  north {scan_* test_*}
}
set corner_reach [expr {round(20.0 * $dbu)}]
set misplaced {}
set counted 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set side ""
  dict for {edge patterns} $sides {
    foreach pattern $patterns {
      if {$side eq "" && [string match $pattern $name]} {
        set side $edge
      }
    }
  }
  set pins [$bterm getBPins]
  if {![llength $pins]} {
    lappend misplaced "$name (no pin)"
    continue
  }
  set box [[lindex $pins 0] getBBox]
  set on_west [expr {[$box xMin] <= [$die xMin]}]
  set on_east [expr {[$box xMax] >= [$die xMax]}]
  set on_south [expr {[$box yMin] <= [$die yMin]}]
  set on_north [expr {[$box yMax] >= [$die yMax]}]
  switch $side {
    west {set placed $on_west}
    east {set placed $on_east}
    south {set placed $on_south}
    north {set placed $on_north}
    corner {
      set placed [expr {($on_north && [$box xMin] - [$die xMin] <= $corner_reach) ||
                        ($on_west && [$die yMax] - [$box yMax] <= $corner_reach)}]
    }
    default {set placed 0}
  }
  if {!$placed} {
    lappend misplaced [format "%s (%s wanted, at %.1f %.1f)" $name [expr {$side eq "" ? "no side" : $side}] [um [$box xMin]] [um [$box yMin]]]
  }
  incr counted
}
result pin_sides [expr {![llength $misplaced]}] \
  [expr {[llength $misplaced] ? "[llength $misplaced] misplaced: [join [lrange $misplaced 0 9] {, }]" : "$counted ports on their edges"}]

# routing layers of the flow settings
set settings {}
set config [open $::env(FLOW_CONFIG)]
foreach line [split [read $config] "\n"] {
  if {[regexp {^\s*export\s+(\w+)\s*\??=\s*(\S*)} $line -> key value]} {
    dict set settings $key $value
  }
}
close $config
set layers_ok 1
set layer_detail {}
foreach key {MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLK_ROUTING_LAYER} {
  if {![dict exists $settings $key]} {
    set layers_ok 0
    lappend layer_detail "$key unset"
    continue
  }
  set value [dict get $settings $key]
  lappend layer_detail "$key $value"
  if {![regexp {^M([1-7])$} $value]} {
    set layers_ok 0
  }
}
if {[dict exists $settings MAX_ROUTING_LAYER] && [dict get $settings MAX_ROUTING_LAYER] ne "M7"} {
  set layers_ok 0
}
result routing_layers $layers_ok [join $layer_detail ", "]

# scan chains: from scan_in[i] through the scan flops to the gate of scan_out[i]
proc loads_through_buffers {net} {
  set found {}
  set nets [list $net]
  set seen {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|HB)} $master]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend nets $output
        }
      } else {
        lappend found $iterm
      }
    }
  }
  return $found
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
# the gates that drive the scan outputs, through the port buffers
set output_gates {}
for {set chain 0} {$chain < 32} {incr chain} {
  set bterm [$block findBTerm "scan_out\[$chain\]"]
  if {$bterm eq "NULL"} continue
  set net [$bterm getNet]
  while {$net ne "NULL"} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} break
    if {[string match AND2* [[$driver getMaster] getName]]} {
      dict set output_gates [$driver getName] $chain
      break
    }
    if {![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} break
    set net [[$driver findITerm A] getNet]
  }
}

set chained 0
set longest 0
set chain_faults {}
for {set chain 0} {$chain < 32} {incr chain} {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL"} {
    lappend chain_faults "scan_in\[$chain\] missing"
    continue
  }
  set net [$scan_in getNet]
  set length 0
  set ended 0
  set visited {}
  while {!$ended} {
    set next {}
    foreach iterm [loads_through_buffers $net] {
      set master [[[$iterm getInst] getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {([string match SDF* $master] && $pin eq "SI") || ([string match DLL* $master] && $pin eq "D") ||
          [dict exists $output_gates [[$iterm getInst] getName]]} {
        lappend next $iterm
      }
    }
    if {[llength $next] != 1} {
      lappend chain_faults "chain $chain breaks after $length flops ([llength $next] successors)"
      break
    }
    set inst [[lindex $next 0] getInst]
    set master [[$inst getMaster] getName]
    if {[dict exists $visited [$inst getName]]} {
      lappend chain_faults "chain $chain loops"
      break
    }
    dict set visited [$inst getName] 1
    if {[dict exists $output_gates [$inst getName]]} {
      if {[dict get $output_gates [$inst getName]] != $chain} {
        lappend chain_faults "chain $chain ends on the gate of scan_out\[[dict get $output_gates [$inst getName]]\]"
      }
      set ended 1
    } elseif {[string match DLL* $master]} {
      set net [[$inst findITerm Q] getNet]
    } else {
      incr length
      set net [[$inst findITerm QN] getNet]
    }
  }
  incr chained $length
  set longest [expr {max($longest, $length)}]
  if {$length > 500} {
    lappend chain_faults "chain $chain holds $length flops"
  }
}
if {$chained != $scan_flops} {
  lappend chain_faults "$chained of $scan_flops scan flops are in chains"
}
result scan_chains [expr {![llength $chain_faults]}] \
  [expr {[llength $chain_faults] ? [join [lrange $chain_faults 0 5] "; "] : "32 chains, $chained flops, longest $longest (limit 500)"}]

puts "check_targets: $failures failed"
if {$failures} {
  exit 1
}
