source [file join [file dirname [info script]] .. measure_common.tcl]
source [file join [file dirname [info script]] common.tcl]

set facts [read_facts [require_file FACTS]]
set lef [require_file LEF]
set liberty [require_file LIBERTY]

# abstract
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
if {[catch {read_lef $lef} message]} {
  fail "read_lef $lef: $message"
  finish read_block
}
set master [[ord::get_db] findMaster vcap]
if {$master eq "NULL"} {
  fail "$lef holds no macro vcap"
  finish read_block
}
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set width [$master getWidth]
set height [$master getHeight]
lassign [dict get $facts die] x0 y0 x1 y1
set size [list [expr {$width / double($dbu)}] [expr {$height / double($dbu)}]]
if {abs([lindex $size 0] - ($x1 - $x0)) > 1e-3 || abs([lindex $size 1] - ($y1 - $y0)) > 1e-3} {
  fail "macro size $size differs from the die"
}

# every signal pin on an edge
set pins 0
set supplies {}
set off_edge {}
set layers {}
foreach terminal [$master getMTerms] {
  if {[$terminal getSigType] in {POWER GROUND}} {
    lappend supplies [$terminal getName]
    continue
  }
  incr pins
  set on_edge 0
  foreach pin [$terminal getMPins] {
    foreach box [$pin getGeometry] {
      dict incr layers [[$box getTechLayer] getName]
      if {[$box xMin] <= 0 || [$box yMin] <= 0 || [$box xMax] >= $width || [$box yMax] >= $height} {
        set on_edge 1
      }
    }
  }
  if {!$on_edge} {
    lappend off_edge [$terminal getName]
  }
}
if {$pins != [dict get $facts ports]} {
  fail "$pins signal pins in the abstract, the design has [dict get $facts ports]"
}
if {[llength $off_edge]} {
  fail "[llength $off_edge] pins off the edge: [lrange $off_edge 0 9]"
}
if {![llength $supplies]} {
  fail "no supply pins in the abstract"
}

# routing obstructions over the whole block on M1 to M6, on M7 only over the block's own M7, none above
set blocked {}
set m7 {}
foreach box [$master getObstructions] {
  set layer [[$box getTechLayer] getName]
  if {[$box xMin] <= 0 && [$box yMin] <= 0 && [$box xMax] >= $width && [$box yMax] >= $height} {
    lappend blocked $layer
  }
  if {$layer eq "M7"} {
    lappend m7 [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  if {$layer in {M8 M9 Pad}} {
    fail "obstruction on $layer"
  }
}
foreach layer {M1 M2 M3 M4 M5 M6} {
  if {$layer ni $blocked} {
    fail "$layer is not obstructed over the block"
  }
}
foreach layer {V6 M7} {
  if {$layer in $blocked} {
    fail "$layer is obstructed over the whole block, so no via can reach the M6 supply pins"
  }
}
puts "abstract: $size um, $pins signal pins on [lsort [dict keys $layers]], supplies $supplies, obstructed [lsort -unique $blocked]"

# M7 obstruction against the M7 shapes of the database
proc set_area {set} {
  set area 0
  foreach rect [odb::getRectangles $set] {
    set area [expr {$area + double([$rect dx]) * [$rect dy]}]
  }
  return $area
}

set die [odb::newSetFromRect 0 0 $width $height]
set obstruction [odb::newSetFromRect 0 0 0 0]
foreach rect $m7 {
  set obstruction [odb::orSet $obstruction [odb::newSetFromRect {*}$rect]]
}
set obstruction [odb::andSet $obstruction $die]
set share [expr {100 * [set_area $obstruction] / ([set_area $die])}]
if {$share >= 100} {
  fail "the M7 obstruction covers the whole block"
}

set source [odb::dbDatabase_create]
if {[catch {odb::read_db $source [require_file ODB]} message] || [$source getChip] eq "NULL"} {
  fail "cannot read $::env(ODB): $message"
  finish read_block
}
set source_block [[$source getChip] getBlock]
if {[$source_block getDbUnitsPerMicron] != $dbu} {
  fail "the database has [$source_block getDbUnitsPerMicron] units per um, the abstract $dbu"
}
if {![info exists ::env(M7_MARGIN)] || ![string is double -strict $::env(M7_MARGIN)]} {
  fail "M7_MARGIN is not a number"
  finish read_block
}
set margin [expr {round($::env(M7_MARGIN) * $dbu)}]

# M7 wire segments, via landings and special wires. The path iterator leaves out RECT patches, so these are not checked.
set shapes {}
set paths [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$source_block getNets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    $paths begin $wire
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          lassign [$shape getViaXY] x y
          foreach box [$via getBoxes] {
            if {[[$box getTechLayer] getName] eq "M7"} {
              lappend shapes [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
            }
          }
        } elseif {[[$shape getTechLayer] getName] eq "M7"} {
          lappend shapes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
      }
    }
  }
  foreach special [$net getSWires] {
    foreach box [$special getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M7"} {
        lappend shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}
set grown [odb::newSetFromRect 0 0 0 0]
foreach shape $shapes {
  lassign $shape x0 y0 x1 y1
  set grown [odb::orSet $grown [odb::newSetFromRect [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]]
}
set outside [set_area [odb::subtractSet [odb::andSet $grown $die] $obstruction]]
if {![llength $shapes]} {
  fail "no M7 shapes in $::env(ODB)"
} elseif {$outside > 0} {
  fail "[format %.4f [expr {$outside / $dbu / $dbu}]] um2 of the database's M7 shapes, grown by $::env(M7_MARGIN) um, lie outside the M7 obstruction"
}

# supply pin area under open M7, and VIA67 centres whose M6 pad lies on a pin and whose M7 pad clears the obstruction
set pads {}
foreach box [[[[ord::get_db] getTech] findVia VIA67] getBoxes] {
  dict set pads [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
lassign [dict get $pads M6] m6_x0 m6_y0 m6_x1 m6_y1
lassign [dict get $pads M7] m7_x0 m7_y0 m7_x1 m7_y1
set keepout [odb::newSetFromRect 0 0 0 0]
foreach rect $m7 {
  lassign $rect x0 y0 x1 y1
  set keepout [odb::orSet $keepout [odb::newSetFromRect [expr {$x0 - $m7_x1}] [expr {$y0 - $m7_y1}] [expr {$x1 - $m7_x0}] [expr {$y1 - $m7_y0}]]]
}
set reach {}
foreach name [lsort $supplies] {
  set area [odb::newSetFromRect 0 0 0 0]
  set centres [odb::newSetFromRect 0 0 0 0]
  foreach pin [[$master findMTerm $name] getMPins] {
    foreach box [$pin getGeometry] {
      set area [odb::orSet $area [odb::newSetFromRect [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
      set centres [odb::orSet $centres [odb::newSetFromRect [expr {[$box xMin] - $m6_x0}] [expr {[$box yMin] - $m6_y0}] \
                                          [expr {[$box xMax] - $m6_x1}] [expr {[$box yMax] - $m6_y1}]]]
    }
  }
  set open [expr {100 * [set_area [odb::subtractSet $area $obstruction]] / [set_area $area]}]
  set spots [llength [odb::getPolygons [odb::subtractSet $centres $keepout]]]
  if {!$spots} {
    fail "no VIA67 fits on the $name pins under open M7"
  }
  lappend reach "$name [format %.1f $open]% ($spots via spots)"
}
puts "abstract: M7 obstruction of [llength $m7] rectangles over [format %.1f $share]% of the block, checked against the\
  database's [llength $shapes] M7 shapes grown by $::env(M7_MARGIN) um; supply pins under open M7: [join $reach {, }]"

# timing model
if {[catch {read_liberty $liberty} message]} {
  fail "read_liberty $liberty: $message"
  finish read_block
}
if {[llength [get_lib_cells -quiet */vcap]] != 1} {
  fail "$liberty holds no cell vcap"
  finish read_block
}

# a test top with one port for each port of the block
set directions {}
set indices {}
foreach terminal [$master getMTerms] {
  if {[$terminal getName] in $supplies} {
    continue
  }
  set name [$terminal getName]
  if {[regexp {^(.*)\[(\d+)\]$} $name -> name index]} {
    dict lappend indices $name $index
  }
  dict set directions $name [string tolower [$terminal getIoType]]
}
set declarations {}
set connections {}
dict for {name direction} $directions {
  set range ""
  if {[dict exists $indices $name]} {
    set bits [dict get $indices $name]
    set range "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] "
  }
  lappend declarations "  $direction $range$name;"
  lappend connections ".$name\($name\)"
}
set top $::env(TOP)
set file [open $top w]
puts $file "module handoff_top ([join [dict keys $directions] {, }]);"
puts $file [join $declarations \n]
puts $file "  vcap u_block ([join $connections {, }]);"
puts $file "endmodule"
close $file
if {[catch {read_verilog $top; link_design handoff_top} message]} {
  fail "cannot link the test top $top: $message"
  finish read_block
}
set signals {}
foreach pin [get_pins u_block/*] {
  if {[get_property $pin lib_pin_name] ni $supplies} {
    lappend signals $pin
  }
}
if {[llength $signals] != $pins} {
  fail "the block has [llength $signals] signal pins in the test top, the abstract $pins"
}

# paths into the block and out of it, from and to the top's ports
foreach port [get_ports -quiet *_clk] {
  create_clock -name [get_name $port] -period 1000 $port
}
set_input_delay 0 -clock core_clk [all_inputs -no_clocks]
set_output_delay 0 -clock core_clk [all_outputs]
set_propagated_clock [all_clocks]
set inputs {}
set outputs {}
foreach pin $signals {
  if {[get_property $pin direction] eq "output"} {
    lappend outputs $pin
  } elseif {![llength [get_property $pin clocks]]} {
    lappend inputs $pin
  }
}
foreach {label side option through} [list into max -to $inputs into min -to $inputs out max -through $outputs out min -through $outputs] {
  set ends [find_timing_paths -path_delay $side $option $through -group_path_count 1]
  if {![llength $ends]} {
    fail "no $side path $label the block"
    continue
  }
  set end [lindex $ends 0]
  puts "path $label the block ($side): [get_full_name [[$end path] pin]], slack [format %.2f [sta::time_sta_ui [$end slack]]] ps"
  report_checks -path_delay $side $option $through -group_path_count 1 -format full_clock_expanded
}
finish read_block
