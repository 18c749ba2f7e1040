source [file join [file dirname [info script]] .. measure_common.tcl]

set_thread_count 1
set block [read_design]
set dbu [$block getDbUnitsPerMicron]

# facts that the read-back checks compare against
set die [$block getDieArea]
set ports 0
foreach terminal [$block getBTerms] {
  if {[$terminal getSigType] ni {POWER GROUND}} {
    incr ports
  }
}
set masters {}
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  dict incr masters [$master getName]
  if {[$master isBlock]} {
    dict incr macros [$master getName]
  }
}
set facts [open $::env(FACTS) w]
puts $facts "die [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {double($value) / $dbu}}]"
puts $facts "ports $ports"
puts $facts "instances [llength [$block getInsts]]"
puts $facts "masters [lsort [dict keys $masters]]"
puts $facts "macros [lsort [dict keys $macros]]"
close $facts

# abstract and netlist
if {[catch {write_abstract_lef -bloat_occupied_layers $::env(LEF)} message]} {
  fail "write_abstract_lef: $message"
}
if {[catch {write_verilog $::env(NETLIST)} message]} {
  fail "write_verilog: $message"
}

# M7 shapes of the routing, for the abstract's M7 obstruction
proc m7_via_boxes {via x y} {
  set boxes {}
  foreach box [$via getBoxes] {
    if {[[$box getTechLayer] getName] eq "M7"} {
      lappend boxes [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
    }
  }
  return $boxes
}

set shapes [open $::env(M7_SHAPES) w]
puts $shapes "dbu $dbu"
foreach box [[[[ord::get_db] getTech] findVia VIA67] getBoxes] {
  puts $shapes "VIA67 [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
set paths [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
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
          foreach box [m7_via_boxes $via {*}[$shape getViaXY]] {
            puts $shapes "M7 $box"
          }
        } elseif {[[$shape getTechLayer] getName] eq "M7"} {
          puts $shapes "M7 [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]"
        }
      }
    }

    # the path iterator skips RECT patches, and the decoder cannot return their offsets in Tcl, so
    # the offsets are read from the wire's raw data (opcode 14, then three operands)
    set patches {}
    set count 0
    $decoder begin $wire
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
        set point [lrange [$decoder getPoint] 0 1]
      } elseif {$opcode == $odb::dbWireDecoder_RECT} {
        if {[[$decoder getLayer] getName] eq "M7"} {
          dict set patches $count $point
        }
        incr count
      }
    }
    set count 0
    for {set index 0} {[dict size $patches] && $index < [$wire length]} {incr index} {
      if {([$wire getOpcode $index] & 0x1f) != 14} {
        continue
      }
      if {[dict exists $patches $count]} {
        lassign [dict get $patches $count] x y
        lassign [lmap step {0 1 2 3} {$wire getData [expr {$index + $step}]}] left bottom right top
        puts $shapes "M7 [expr {$x + $left}] [expr {$y + $bottom}] [expr {$x + $right}] [expr {$y + $top}]"
        dict unset patches $count
      }
      incr count
    }
  }

  foreach special [$net getSWires] {
    foreach box [$special getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        foreach rect [m7_via_boxes $via {*}[$box getViaXY]] {
          puts $shapes "M7 $rect"
        }
      } elseif {[[$box getTechLayer] getName] eq "M7"} {
        puts $shapes "M7 [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
      }
    }
  }
}
close $shapes

# M7 obstruction in place of the one over the die, with the supply pin area that it leaves open
if {[catch {exec $::env(PYTHON) [file join [file dirname [info script]] m7_obstruction.py] $::env(LEF) $::env(M7_SHAPES) \
              $::env(M7_MARGIN) 2>@1} message]} {
  puts $message
  fail "m7_obstruction.py failed"
} else {
  puts $message
}

# extraction as in the flow's final report
define_process_corner -ext_model_index 0 X
if {[catch {extract_parasitics -ext_model_file [require_file RCX_RULES]} message]} {
  fail "extract_parasitics: $message"
  finish write_views
}
if {[catch {write_spef $::env(SPEF)} message]} {
  fail "write_spef: $message"
}
finish write_views
