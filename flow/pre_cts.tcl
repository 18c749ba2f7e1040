# the tree is estimated on M5 wires; the platform's default clock wire is far more resistive
set_wire_rc -clock -layer M5

# macro clock pins are taken off the tree before it is built and hung on register leaf nets after it,
# because the builder otherwise gives the macros a subtree of their own, clocked well ahead of the registers
set ::macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set found 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni {clk wclk rclk}} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      utl::error FLW 731 "macro clock pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
    }
    lappend ::macro_clock_pins [list $iterm $net]
    $iterm disconnect
    incr found
  }
  if {$found == 0} {
    utl::error FLW 732 "macro [$inst getName] has no clock pin"
  }
}
utl::info FLW 733 "[llength $::macro_clock_pins] macro clock pins taken off the tree"

# the clock multiplexers are the roots of every tree, so they are SLVT like the trunk buffers
foreach domain {core vid mem sink} {
  foreach cell {u_select u_invert} {
    set inst [[ord::get_db_block] findInst u_clock_reset.u_${domain}_clock_mux.$cell]
    regsub {_ASAP7_75t_(L|R)$} [[$inst getMaster] getName] {_ASAP7_75t_SL} fast
    $inst swapMaster [[ord::get_db] findMaster $fast]
  }
}

# clock gates are SLVT with three times the drive, so that a gate and the subtree behind it keep
# pace with the register tree
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "ICGx1_ASAP7_75t_R"} {
    $inst swapMaster [[ord::get_db] findMaster ICGx3_ASAP7_75t_SL]
  }
}

# each clock gate is moved to the middle of its registers, so that the builder starts the gated subtree
# from a compact group; placed by its enable logic, a decoder gate stood 37 um from its 104 registers
set moved 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [[$iterm getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
    incr count
  }
  if {$count == 0} continue
  $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
  incr moved
}
utl::info FLW 734 "$moved clock gates moved to the middle of their registers"
detailed_placement
