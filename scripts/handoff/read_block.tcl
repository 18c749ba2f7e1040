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

# routing obstructions over the whole block on M1 to M7, none above
set blocked {}
foreach box [$master getObstructions] {
  set layer [[$box getTechLayer] getName]
  if {[$box xMin] <= 0 && [$box yMin] <= 0 && [$box xMax] >= $width && [$box yMax] >= $height} {
    lappend blocked $layer
  }
  if {$layer in {M8 M9 Pad}} {
    fail "obstruction on $layer"
  }
}
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  if {$layer ni $blocked} {
    fail "$layer is not obstructed over the block"
  }
}
puts "abstract: $size um, $pins signal pins on [lsort [dict keys $layers]], supplies $supplies, obstructed [lsort -unique $blocked]"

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
