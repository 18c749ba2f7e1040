source [file join [file dirname [info script]] measure_common.tcl]

set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
read_corner_libraries SS
set block [read_design]

# the flow constraints, which the hold repair worked against: functional and shift paths together
set ::clock_tree_built 1
set sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : [file join [file dirname [info script]] .. constraints vcap_flow.sdc]}]
if {[catch {read_sdc $sdc} message]} {
  fail "cannot read $sdc: $message"
  finish hold_share
}
set_propagated_clock [all_clocks]
suppress_message STA 1010
sta::find_timing

set domains {core_clk vid_clk mem_clk sink_clk test_clk}

proc sta_pin {iterm} {
  return [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

# a register or macro endpoint belongs to the functional clock at its related clock pin;
# test_clk only where no functional clock reaches
proc endpoint_domain {iterm} {
  global domains endpoint_cache
  set inst [$iterm getInst]
  set key [$inst getName]/[[$iterm getMTerm] getName]
  if {[info exists endpoint_cache($key)]} {
    return $endpoint_cache($key)
  }
  set endpoint_cache($key) ""
  set data_pin [sta_pin $iterm]
  set clock_pins {}
  foreach other [$inst getITerms] {
    set pin [sta_pin $other]
    if {[$other isInputSignal] && $pin ne "NULL" && [llength [get_property $pin clocks]]} {
      lappend clock_pins $pin
    }
  }
  if {[llength $clock_pins] > 1} {
    set related {}
    foreach pin $clock_pins {
      if {[llength [get_timing_edges -from $pin -to $data_pin]]} {
        lappend related $pin
      }
    }
    set clock_pins $related
  }
  set names {}
  foreach pin $clock_pins {
    foreach clock [get_property $pin clocks] {
      lappend names [get_name $clock]
    }
  }
  foreach domain $domains {
    if {$domain in $names} {
      set endpoint_cache($key) $domain
      break
    }
  }
  return $endpoint_cache($key)
}

proc output_domain {port_name} {
  set ends [find_timing_paths -path_delay min -to [get_ports $port_name]]
  if {![llength $ends]} {
    return ""
  }
  return [get_name [[lindex $ends 0] target_clk]]
}

# forward through combinational cells to the register, macro and output pins that the buffer feeds
proc hold_buffer_domains {inst} {
  set found {}
  set visited {}
  set queue {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend queue [$iterm getNet]
    }
  }
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL" || [dict exists $visited [$net getName]]} {
      continue
    }
    dict set visited [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        dict set found [output_domain [$bterm getName]] 1
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      if {[cell_kind [$load getMaster]] in {flop latch macro clock_gate}} {
        dict set found [endpoint_domain $iterm] 1
      } else {
        foreach output [$load getITerms] {
          if {[$output isOutputSignal]} {
            lappend queue [$output getNet]
          }
        }
      }
    }
  }
  return [dict keys $found]
}

# the resizer names every buffer that repair_timing -hold inserts hold<N>
set cell_area 0.0
set hold_buffers {}
set tree_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set kind [cell_kind $master]
  if {$kind eq "macro" || [is_physical_only $kind]} {
    continue
  }
  set cell_area [expr {$cell_area + [master_area $master]}]
  if {[regexp {^hold[0-9]+$} [$inst getName]]} {
    lappend hold_buffers $inst
  }
  if {!$tree_cells && $kind eq "buffer" && [llength [get_property [sta::find_pin [$inst getName]/A] clocks]]} {
    incr tree_cells
  }
}
if {$cell_area == 0} {
  fail "no standard cells in the design"
  finish hold_share
}
if {!$tree_cells} {
  fail "no clock tree in the database, so hold repair has not run yet"
  finish hold_share
}

foreach domain $domains {
  set count($domain) 0
  set area($domain) 0.0
}
set unclassified {}
set by_path 0
foreach inst $hold_buffers {
  set master [$inst getMaster]
  set found [lsearch -all -inline -not -exact [hold_buffer_domains $inst] ""]
  set functional [lsearch -all -inline -not -exact $found test_clk]
  if {[llength $functional] == 1} {
    set domain [lindex $functional 0]
  } elseif {$found eq "test_clk"} {
    set domain test_clk
  } elseif {[llength $functional] > 1} {
    # feeds several domains: the endpoint of the worst hold path through it names the one it was inserted for
    set domain ""
    set ends [find_timing_paths -path_delay min -through [sta::find_pin [$inst getName]/A]]
    if {[llength $ends]} {
      set endpoint [[lindex $ends 0] pin]
      if {[get_property $endpoint is_port]} {
        set domain [output_domain [get_full_name $endpoint]]
      } else {
        set domain [endpoint_domain [sta::sta_to_db_pin $endpoint]]
      }
    }
    incr by_path
  } else {
    set domain ""
  }
  if {$domain ni $domains || [cell_kind $master] ne "buffer"} {
    lappend unclassified "[$inst getName] ([$master getName], reaches [expr {[llength $found] ? [join $found /] : {no endpoint}}])"
    continue
  }
  incr count($domain)
  set area($domain) [expr {$area($domain) + [master_area $master]}]
}

puts [format "%-9s %8s %11s %13s" domain buffers "area (um2)" "share of cells"]
set total_count 0
set total_area 0.0
foreach domain $domains {
  puts [format "%-9s %8d %11.2f %12.2f%%" $domain $count($domain) $area($domain) [expr {100.0 * $area($domain) / $cell_area}]]
  incr total_count $count($domain)
  set total_area [expr {$total_area + $area($domain)}]
}
set share [expr {100.0 * $total_area / $cell_area}]
puts [format "%-9s %8d %11.2f %12.2f%%" total $total_count $total_area $share]
puts [format "standard-cell area %.1f um2 (macros, fill, decap and taps left out)" $cell_area]
puts "$by_path buffers feed several domains and go to the domain of their worst hold path's endpoint"

if {[llength $unclassified]} {
  fail "[llength $unclassified] hold buffers could not be given a domain: [join [lrange $unclassified 0 9] {, }]"
}
set limit 10.0
if {$share > $limit} {
  fail [format "hold buffers take %.2f%% of standard-cell area, above %.0f%%" $share $limit]
} else {
  puts [format "hold buffers %.2f%% of standard-cell area, limit %.0f%%" $share $limit]
}

finish hold_share
