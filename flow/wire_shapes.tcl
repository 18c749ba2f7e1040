# the shapes of a routed net, for telling which layers its wiring uses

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
      error "wire_shapes: block via in [[$wire getNet] getName]"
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
