source [file join [file dirname [info script]] measure_common.tcl]

set block [read_design]

# standard cells only: macros, fill, decap and tap cells are left out
set flavours {L R SL}
foreach flavour [concat $flavours other] {
  set count($flavour) 0
  set area($flavour) 0.0
}
set unknown {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set kind [cell_kind $master]
  if {$kind eq "macro" || [is_physical_only $kind]} {
    continue
  }
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour]} {
    incr count($flavour)
    set area($flavour) [expr {$area($flavour) + [master_area $master]}]
  } else {
    incr count(other)
    set area(other) [expr {$area(other) + [master_area $master]}]
    if {[llength $unknown] < 5} {
      lappend unknown "[$inst getName] ([$master getName])"
    }
  }
}

set total 0
set total_area 0.0
foreach flavour [concat $flavours other] {
  incr total $count($flavour)
  set total_area [expr {$total_area + $area($flavour)}]
}
if {$total == 0} {
  fail "no standard cells in the design"
  finish vt_share
}

puts [format "%-6s %9s %8s %12s %8s" flavour instances share "area (um2)" share]
foreach flavour [concat $flavours other] label {LVT RVT SLVT other} {
  set share($flavour) [expr {100.0 * $count($flavour) / $total}]
  puts [format "%-6s %9d %7.1f%% %12.1f %7.1f%%" $label $count($flavour) $share($flavour) \
    $area($flavour) [expr {100.0 * $area($flavour) / $total_area}]]
}
puts [format "%-6s %9d %8s %12.1f" total $total "" $total_area]
puts "standard cells only, without macros, fill, decap and tap cells"

if {$count(other)} {
  fail "$count(other) standard cells have no threshold flavour in their name: [join $unknown {, }]"
}
set slvt_limit 35.0
if {$share(SL) > $slvt_limit} {
  fail [format "SLVT is %.1f%% of instances, above %.0f%%" $share(SL) $slvt_limit]
} else {
  puts [format "SLVT %.1f%% of instances, limit %.0f%%" $share(SL) $slvt_limit]
}

finish vt_share
