source $::env(SCRIPTS_DIR)/load.tcl
set start_time [clock seconds]
# the first round writes 5_4_eco.rpt, a later round N 5_4_eco_N.rpt
set round [expr {[info exists ::env(ECO_ROUND)] && $::env(ECO_ROUND) ne "" ? $::env(ECO_ROUND) : 1}]
set suffix [expr {$round == 1 ? "" : "_$round"}]
set report [open $::env(REPORTS_DIR)/5_4_eco$suffix.rpt w]

proc note {text} {
  puts $text
  puts $::report $text
  flush $::report
}

# routed database with both corners' libraries
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
log_cmd read_db $::env(ECO_SOURCE_DIR)/5_route.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# extract_parasitics rewrites every net's wire, which the detailed router then reads as broken
# routing with thousands of open nets, so the parasitics come from a session of their own
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco_before.spef
}

# the constraints are read after the parasitics, as sign-off does, so that each port budget counts
# from the routed clock arrival
set ::clock_tree_built 1
source $::env(VCAP_SDC)

proc summary {stage} {
  set total 0
  foreach corner $::env(CORNERS) {
    foreach {check path_delay} {setup max hold min} {
      set worst ""
      foreach path [find_timing_paths -scenes $corner -path_delay $path_delay -group_path_count 1] {
        if {$worst eq "" || [$path slack] < $worst} {
          set worst [$path slack]
        }
      }
      set failing [llength [find_timing_paths -scenes $corner -path_delay $path_delay \
        -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]]
      note [format "%-6s %-4s %-5s worst %8s ps, %d endpoints below 0" $stage $corner $check \
        [sta::format_time $worst 2] $failing]
      incr total $failing
    }
  }
  return $total
}
summary before

# these parasitics matched sign-off's to 0.1 ps, so the margins only cover the new nets and their
# neighbours; the flow's 12 ps covers the estimate at global route, and here it would take in
# hundreds of hold endpoints that sign-off passes
set hold_margin 2
set setup_margin 2

# the worst slack of each endpoint under a margin, over the corners
proc endpoints_below {path_delay margin} {
  set ends [dict create]
  foreach corner $::env(CORNERS) {
    foreach path [find_timing_paths -scenes $corner -path_delay $path_delay -group_path_count 100000 \
                    -endpoint_path_count 1 -slack_max $margin] {
      set pin [get_full_name [$path pin]]
      set slack [sta::format_time [$path slack] 3]
      if {![dict exists $ends $pin] || $slack < [dict get $ends $pin]} {
        dict set ends $pin $slack
      }
    }
  }
  return $ends
}
set hold_ends [endpoints_below min $hold_margin]
set setup_ends [endpoints_below max $setup_margin]
foreach {check ends} [list hold $hold_ends setup $setup_ends] {
  dict for {pin slack} $ends {
    note "to repair: $check $pin $slack ps"
  }
}

# masters and pin places before the edits
proc pin_places {net} {
  set places {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend places [list [$inst getName]/[[$iterm getMTerm] getName] [[$inst getMaster] getName] \
      [$inst getLocation] [$inst getOrient]]
  }
  return [lsort $places]
}
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
set places [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set places [$net getName] [pin_places $net]
  }
}

remove_fillers
global_route -start_incremental

# repair_timing re-estimates each net that it tries and keeps that estimate when it undoes the move.
# The launch net of the worst hold path went from 6.6 to 12.4 fF, and the endpoint was reported mended
# with no cell added on its path. Each listed endpoint gets buffers in front of its pin instead.
proc endpoint_slack {pin path_delay} {
  set slack ""
  foreach corner $::env(CORNERS) {
    foreach path [find_timing_paths -scenes $corner -to $pin -path_delay $path_delay] {
      if {$slack eq "" || [$path slack] < $slack} {
        set slack [$path slack]
      }
    }
  }
  return [sta::format_time $slack 3]
}
set hold_buffer BUFx2_ASAP7_75t_R
foreach pin [dict keys $hold_ends] {
  for {set added 0} {[endpoint_slack $pin min] < $hold_margin && $added < 4} {incr added} {
    insert_buffer -buffer_cell $hold_buffer -load_pins [get_pins $pin] -buffer_name eco_hold \
      -net_name eco_hold_net
  }
  note [format "hold %s: %.2f ps after %d buffers, setup %.2f ps" $pin [endpoint_slack $pin min] $added \
    [endpoint_slack $pin max]]
}

# nets whose loads the previous round's check found at 95% of the transition limit or more, at any
# corner and each corner in a session of its own (scripts/eco_slew.tcl). The loads of such a net
# that lie farther from its driver than the median go behind one new buffer of the driver's size,
# placed at their centre, so that the net keeps half its pins and the far half gets a short net
proc far_loads {net} {
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {$driver eq "" || [llength $loads] < 4} {
    return [list $driver {}]
  }
  lassign [$driver getAvgXY] found dx dy
  set ranked {}
  foreach iterm $loads {
    lassign [$iterm getAvgXY] found x y
    lappend ranked [list [expr {abs($x - $dx) + abs($y - $dy)}] $iterm]
  }
  set ranked [lsort -integer -index 0 $ranked]
  set far {}
  foreach item [lrange $ranked [expr {[llength $ranked] / 2}] end] {
    lappend far [lindex $item 1]
  }
  return [list $driver $far]
}
set slew_nets [dict create]
foreach list [lsort [glob -nocomplain $::env(ECO_SOURCE_DIR)/eco_slew_*.txt]] {
  set stream [open $list]
  foreach line [split [read $stream] "\n"] {
    if {$line eq ""} continue
    if {[llength $line] != 4 || [lindex $line 0] ne "slew"} {
      error "unreadable line in $list: $line"
    }
    lassign $line kind pin slew net_name
    if {![dict exists $slew_nets $net_name] || $slew > [dict get $slew_nets $net_name]} {
      dict set slew_nets $net_name $slew
    }
  }
  close $stream
}
set dbu [$block getDbUnitsPerMicron]
dict for {net_name slew} $slew_nets {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    error "slew: net $net_name of the previous round is not in the database"
  }
  lassign [far_loads $net] driver far
  if {![llength $far]} {
    error "slew: net $net_name has no driver or fewer than four loads, and is not split"
  }
  set master [[$driver getInst] getMaster]
  set cell [$master getName]
  if {![string match BUF* $cell]} {
    set cell BUFx10_ASAP7_75t_L
  }
  set sx 0
  set sy 0
  set pins {}
  foreach iterm $far {
    lassign [$iterm getAvgXY] found x y
    incr sx $x
    incr sy $y
    lappend pins [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  }
  set cx [expr {double($sx) / [llength $far] / $dbu}]
  set cy [expr {double($sy) / [llength $far] / $dbu}]
  insert_buffer -buffer_cell $cell -load_pins $pins -location [list $cx $cy] -buffer_name eco_slew \
    -net_name eco_slew_net
  note [format "slew: %s at %.1f ps in the previous round, %d of %d loads behind a %s at (%.1f, %.1f)" \
    $net_name $slew [llength $far] [expr {[llength [$net getITerms]] + [llength $far] - 2}] $cell $cx $cy]
}
# the split adds a stage in front of the far loads, so setup is listed again
if {[dict size $slew_nets]} {
  set setup_ends [endpoints_below max $setup_margin]
}

if {[dict size $setup_ends]} {
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose
}

# slew and capacitance: a net routed past the flow's estimate can end just over Liberty's limit
# (r21: a 102-load buffer net at 321.3 ps against 320 ps at FF). With both corners loaded,
# repair_design judges slew at the slow one, and r26 left a 92-load net at 314.8 ps at SS and 327.7 ps
# at FF, so the margin covers the fast corner's higher slew
repair_design -slew_margin 10 -cap_margin 3 -verbose

# clock nets are left as the tree stage built them: an enlarged clock driver changes the arrivals
# that hold was repaired against, and its rerouted net broke the spacing to a trunk wire (r24); a register
# clock pin at 60 ps or more at the slow corner is only listed
foreach pin [sta::all_registers -clock_pins] {
  if {[get_property $pin slew_max] < 60} continue
  note [format "clock slew: %s %.1f ps at the slow corner, left to the tree stage" [get_full_name $pin] \
    [get_property $pin slew_max]]
}

# only new and resized cells move
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name]
      && [dict get $masters $name] eq [[$inst getMaster] getName]} {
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

foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name]} {
    note "added: $name [[$inst getMaster] getName] [$inst getLocation]"
  } elseif {[dict get $masters $name] ne [[$inst getMaster] getName]} {
    note "resized: $name [dict get $masters $name] to [[$inst getMaster] getName]"
  }
}

# wires of every net whose pins changed or moved
set rerouted 0
proc reroute {net} {
  incr ::rerouted
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  note "rerouted: [$net getName]"
}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {![dict exists $places $name] || [dict get $places $name] ne [pin_places $net]} {
    reroute $net
  }
}
global_route -end_incremental

# the router can stop on a pin without access point (DRT-1231) on a net that was not touched, because
# the wire reaches that pin off the access points of this session. That net's wires are removed too
# and the router is run again.
set route_args [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1]
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
for {set attempt 1} {$rerouted} {incr attempt} {
  if {![catch {tee -variable route_log [list detailed_route {*}$route_args]} message]} break
  set pins [regexp -all -inline {Pin (\S+)/(\S+) does not have access point} $route_log]
  if {$message ne "DRT-1231" || $pins eq "" || $attempt == 4} {
    write_db $::env(RESULTS_DIR)/5_4_eco-failed.odb
    error "detailed_route: $message"
  }
  foreach {line inst_name term_name} $pins {
    reroute [[[$block findInst $inst_name] findITerm $term_name] getNet]
  }
}

# routes that break the antenna rules again
set antenna_rounds 0
while {[check_antennas] && $antenna_rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT) && [repair_antennas]} {
  detailed_route {*}$route_args
  incr antenna_rounds
}
set antenna_violations [check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log]

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# checks
set drc_markers 0
if {[file exists $::env(REPORTS_DIR)/5_4_eco_drc.rpt]} {
  set drc_markers [regexp -all -line {^violation type} [exec cat $::env(REPORTS_DIR)/5_4_eco_drc.rpt]]
}
set unrouted 0
foreach net [$block getNets] {
  set terms [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  if {![$net isSpecial] && [$net getWire] eq "NULL" && $terms > 1} {
    incr unrouted
  }
}
note "drc markers $drc_markers, antenna violations $antenna_violations, nets without wires $unrouted"
write_db $::env(RESULTS_DIR)/5_4_eco.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_4_eco.sdc

# the database is written first, because the extraction rewrites the wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_4_eco_after.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco_after.spef
}
set failing [summary after]

# transition at every corner, each in a session of its own with this round's extraction; a listed
# pin counts as a miss and its net is split in the next round
set check [file join [file dirname [info script]] .. scripts eco_slew.tcl]
set jobs ""
foreach corner {SS TT FF} {
  file delete -force $::env(RESULTS_DIR)/eco_slew_$corner.txt $::env(RESULTS_DIR)/eco_slew_$corner.rc
  append jobs [format "env CORNER=%s ODB=%s SPEF=%s LIST=%s THREADS=2 %s -no_init -exit %s > %s 2>&1; echo \$? > %s &\n" \
    $corner $::env(RESULTS_DIR)/5_4_eco.odb $::env(RESULTS_DIR)/5_4_eco_after.spef \
    $::env(RESULTS_DIR)/eco_slew_$corner.txt [info nameofexecutable] $check \
    $::env(LOG_DIR)/5_4_eco_slew${suffix}_$corner.log $::env(RESULTS_DIR)/eco_slew_$corner.rc]
}
append jobs "wait\n"
exec bash -c $jobs
set slew_pins 0
foreach corner {SS TT FF} {
  set log $::env(LOG_DIR)/5_4_eco_slew${suffix}_$corner.log
  set text [exec cat $log]
  if {![regexp -line {^eco_slew \S+: .*} $text summary_line]} {
    error "the transition check at $corner did not finish: see $log"
  }
  note $summary_line
  set pins [regexp -all -line {^slew } [exec cat $::env(RESULTS_DIR)/eco_slew_$corner.txt]]
  set rc [string trim [exec cat $::env(RESULTS_DIR)/eco_slew_$corner.rc]]
  if {$rc != 0 && $pins == 0} {
    error "the transition check at $corner failed without a listed pin: see $log"
  }
  incr slew_pins $pins
}
incr failing $slew_pins
regexp {VmHWM:\s+(\d+)} [exec cat /proc/[pid]/status] -> peak
note [format "run time %.1f min, peak memory %.1f GB" [expr {([clock seconds] - $start_time) / 60.0}] \
  [expr {$peak / 1048576.0}]]
close $report
if {$drc_markers || $antenna_violations || $unrouted} {
  error "the ECO result is not clean"
}

# rerouting moves the slack of the new cells' neighbours (r24: two scan hops behind a gated net whose
# driver was enlarged went from +2 ps in this session to -5.0 ps extracted), so a first round that
# misses only timing hands its database to a second round with its own extraction
if {$failing} {
  if {[info exists ::env(ECO_NEXT_ROUND_DIR)] && $::env(ECO_NEXT_ROUND_DIR) ne ""} {
    file mkdir $::env(ECO_NEXT_ROUND_DIR)
    file rename -force $::env(RESULTS_DIR)/5_4_eco.odb $::env(ECO_NEXT_ROUND_DIR)/5_route.odb
    file rename -force $::env(RESULTS_DIR)/5_4_eco.sdc $::env(ECO_NEXT_ROUND_DIR)/5_route.sdc
    foreach corner {SS TT FF} {
      file copy -force $::env(RESULTS_DIR)/eco_slew_$corner.txt $::env(ECO_NEXT_ROUND_DIR)/eco_slew_$corner.txt
    }
  }
  error "the ECO result misses timing or transition at $failing endpoints and pins"
}
file rename -force $::env(RESULTS_DIR)/5_4_eco.odb $::env(RESULTS_DIR)/5_route.odb
file rename -force $::env(RESULTS_DIR)/5_4_eco.sdc $::env(RESULTS_DIR)/5_route.sdc
