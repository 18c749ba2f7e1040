# held layers during an ECO's detailed route: the router moves neighbouring wires and trunks even
# when they are fixed, so every other net with a shape on a held layer becomes special wiring
# with a copy of all its shapes, and turns back once the changed nets are routed

# the decoder's rectangle offsets are reference arguments that Tcl cannot pass, so they are read
# from the wire's encoding, where each patch is one opcode and three operands in decoding order
proc wire_patches {wire} {
  set patches {}
  set length [$wire length]
  for {set index 0} {$index < $length} {incr index} {
    if {([$wire getOpcode $index] & 31) == 14} {
      lappend patches [list [$wire getData $index] [$wire getData [expr {$index + 1}]] \
        [$wire getData [expr {$index + 2}]] [$wire getData [expr {$index + 3}]]]
      incr index 3
    }
  }
  return $patches
}

proc wire_shapes {wire} {
  set patches [wire_patches $wire]
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set shapes {}
  set previous ""
  set width 0
  while {1} {
    set opcode [$decoder next]
    if {$opcode == $odb::dbWireDecoder_END_DECODE} break
    if {$opcode == $odb::dbWireDecoder_PATH || $opcode == $odb::dbWireDecoder_JUNCTION
        || $opcode == $odb::dbWireDecoder_SHORT || $opcode == $odb::dbWireDecoder_VWIRE} {
      set layer [$decoder getLayer]
      set width [$layer getWidth]
      set previous ""
    } elseif {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
      set point [$decoder getPoint]
      if {$previous ne ""} {
        lassign $previous x1 y1
        lassign $point x2 y2
        set half [expr {$width / 2}]
        lappend shapes [list box $layer [expr {min($x1, $x2) - $half}] [expr {min($y1, $y2) - $half}] \
          [expr {max($x1, $x2) + $half}] [expr {max($y1, $y2) + $half}]]
      }
      set previous [lrange $point 0 1]
    } elseif {$opcode == $odb::dbWireDecoder_TECH_VIA} {
      set via [$decoder getTechVia]
      lappend shapes [list via $via {*}$previous]
      set layer [$decoder getLayer]
      set width [$layer getWidth]
    } elseif {$opcode == $odb::dbWireDecoder_VIA} {
      error "eco_hold: block via in [[$wire getNet] getName]"
    } elseif {$opcode == $odb::dbWireDecoder_RECT} {
      lassign [lindex $patches 0] dx1 dy1 dx2 dy2
      set patches [lrange $patches 1 end]
      lassign $previous x y
      lappend shapes [list box [$decoder getLayer] [expr {$x + $dx1}] [expr {$y + $dy1}] \
        [expr {$x + $dx2}] [expr {$y + $dy2}]]
    }
  }
  return $shapes
}

proc on_layers {shapes layers} {
  foreach shape $shapes {
    if {[lindex $shape 0] eq "box"} {
      if {[[lindex $shape 1] getName] in $layers} {
        return 1
      }
    } else {
      set via [lindex $shape 1]
      if {[[$via getTopLayer] getName] in $layers || [[$via getBottomLayer] getName] in $layers} {
        return 1
      }
    }
  }
  return 0
}

proc hold_layers {block layers} {
  set held {}
  if {![llength $layers]} {
    return $held
  }
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    set shapes [wire_shapes [$net getWire]]
    if {![on_layers $shapes $layers]} continue
    set special [odb::dbSWire_create $net ROUTED]
    foreach shape $shapes {
      if {[lindex $shape 0] eq "box"} {
        lassign $shape kind layer x1 y1 x2 y2
        odb::dbSBox_create $special $layer $x1 $y1 $x2 $y2 NONE
      } else {
        lassign $shape kind via x y
        odb::dbSBox_create $special $via $x $y NONE
      }
    }
    # the router checks every guide against its net's pins, and a special net has none for it, so
    # the guides are kept aside
    set guides {}
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
        [$guide isCongested] [$guide isConnectedToTerm] [$guide isJumper]]
    }
    dict set ::held_guides [$net getName] $guides
    $net clearGuides
    $net setSpecial
    lappend held $net
  }
  return $held
}

proc release_layers {held} {
  foreach net $held {
    foreach special [$net getSWires] {
      odb::dbSWire_destroy $special
    }
    $net clearSpecial
    foreach item [dict get $::held_guides [$net getName]] {
      lassign $item layer via x1 y1 x2 y2 congested terminal jumper
      set guide [odb::dbGuide_create $net $layer $via [odb::new_Rect $x1 $y1 $x2 $y2] $congested]
      $guide setIsConnectedToTerm $terminal
      $guide setIsJumper $jumper
    }
  }
  set ::held_guides [dict create]
}
set held_guides [dict create]
