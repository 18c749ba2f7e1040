set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x [expr {double([$core xMin]) / $dbu}]
set core_y [expr {double([$core yMin]) / $dbu}]
set core_width [expr {double([$core dx]) / $dbu}]
set core_height [expr {double([$core dy]) / $dbu}]

# macro groups by instance path
set groups {
  coder_line {u_predict*u_line_buffer*u_bank* 4}
  decoder_line {u_reconstruct*u_line_buffer*u_bank* 4}
  ingress {u_ingress_fifo* 2}
  write_staging {u_write_staging* 2}
  read_staging {u_read_staging* 2}
  sink {u_sink_fifo* 2}
  page_lists {u_allocator*u_link_table* 2}
}
set found {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set matched ""
  dict for {group rule} $groups {
    if {[string match [lindex $rule 0] $name]} {
      set matched $group
      break
    }
  }
  if {$matched eq ""} {
    utl::error FLW 701 "macro $name belongs to no floorplan group"
  }
  dict lappend found $matched $inst
}
dict for {group rule} $groups {
  set count [expr {[dict exists $found $group] ? [llength [dict get $found $group]] : 0}]
  if {$count != [lindex $rule 1]} {
    utl::error FLW 702 "floorplan group $group has $count macros, expected [lindex $rule 1]"
  }
  dict set found $group [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [dict get $found $group]]
}

proc macro_size {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

# x and y are the lower left corner of the macro's outline, in core coordinates
# x and y are the lower left corner in core coordinates; place_macro then puts the pins on the M4 tracks,
# which can move the macro up by less than a track, so a macro meant to be flush with the north edge is
# asked for one track lower
proc put_macro {inst x y orientation} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set location [list [expr {double([$core xMin]) / $dbu + $x}] [expr {double([$core yMin]) / $dbu + $y}]]
  place_macro -macro_name [$inst getName] -location $location -orientation $orientation
  $inst setPlacementStatus LOCKED
  set box [$inst getBBox]
  if {[$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    utl::error FLW 708 "macro [$inst getName] crosses the core edge"
  }
  return [list [expr {double([$box xMax] - [$core xMin]) / $dbu}] [expr {double([$box yMax] - [$core yMin]) / $dbu}]]
}

set keep_out 14.0
# a macro within two tracks of the core edge counts as flush with it
set flush [expr {round(0.1 * $dbu)}]
set halo 2.0

# line buffers: two mirrored pairs a group, each pair facing one pin channel
lassign [macro_size [lindex [dict get $found coder_line] 0]] line_width line_height
lassign [macro_size [lindex [dict get $found read_staging] 0]] staging_width staging_height
set northwest_reserve 24.0
set spare [expr {$core_width - $northwest_reserve - $staging_width - $keep_out - 8 * $line_width - 2 * $halo}]
set channel [expr {min(18.0, $spare / 4)}]
if {$channel < 8.0} {
  utl::error FLW 703 [format "core width %.1f um leaves %.1f um pin channels beside the line buffers" $core_width $channel]
}
set group_width [expr {4 * $line_width + 2 * $channel}]

set north_y [expr {$core_height - $line_height - 0.048}]
set x $northwest_reserve
foreach inst [dict get $found coder_line] orientation {MY R0 MY R0} gap [list $channel 0 $channel 0] {
  set x [expr {[lindex [put_macro $inst $x $north_y $orientation] 0] + $gap}]
}

set decoder_west [expr {$core_width - $staging_width - $keep_out - $group_width}]
set x $decoder_west
foreach inst [dict get $found decoder_line] orientation {MY R0 MY R0} gap [list $channel 0 $channel 0] {
  set x [expr {[lindex [put_macro $inst $x 0 $orientation] 0] + $gap}]
}

# staging buffers stacked at the east edge, pins toward the core
set east_x [expr {$core_width - $staging_width}]
set y [expr {$core_height - $staging_height - 0.048}]
foreach inst [dict get $found write_staging] {
  put_macro $inst $east_x $y R0
  set y [expr {double([[$inst getBBox] yMin] - [$core yMin]) / $dbu - $staging_height - 0.048}]
}
set y 0
foreach inst [dict get $found read_staging] {
  set y [lindex [put_macro $inst $east_x $y R0] 1]
}

# sink fifo in the southwest corner, ingress fifo above it on the west edge, pins toward the core
lassign [macro_size [lindex [dict get $found sink] 0]] fifo_width fifo_height
set y 0
foreach inst [dict get $found sink] {
  set y [lindex [put_macro $inst 0 $y MY] 1]
}
set y [expr {$y + $keep_out}]
foreach inst [dict get $found ingress] {
  set y [lindex [put_macro $inst 0 $y MY] 1]
}

# page lists in the middle east, a mirrored pair around one channel, between the decoder line buffers and the north edge
lassign [macro_size [lindex [dict get $found page_lists] 0]] list_width list_height
set list_channel 14.0
set list_x [expr {0.72 * $core_width - $list_width - $list_channel / 2}]
set list_y [expr {($line_height + $core_height - $list_height) / 2}]
foreach inst [dict get $found page_lists] orientation {MY R0} {
  set list_x [expr {[lindex [put_macro $inst $list_x $list_y $orientation] 0] + $list_channel}]
}

# rows stop 2 um short of every macro (MACRO_ROWS_HALO); soft blockages keep the line buffer channel mouths open
set mouth 10.0
foreach west [list $northwest_reserve [expr {$northwest_reserve + 2 * $line_width + $channel}]] {
  set x1 [expr {$core_x + $west + $line_width}]
  set y1 [expr {$core_y + $core_height - $line_height - $mouth}]
  create_blockage -region [list $x1 $y1 [expr {$x1 + $channel}] [expr {$y1 + $mouth}]] -soft
}
foreach west [list $decoder_west [expr {$decoder_west + 2 * $line_width + $channel}]] {
  set x1 [expr {$core_x + $west + $line_width}]
  set y1 [expr {$core_y + $line_height}]
  create_blockage -region [list $x1 $y1 [expr {$x1 + $channel}] [expr {$y1 + $mouth}]] -soft
}

# rules: no column holds a coder and a decoder line buffer, orientation, keep-out from the core edge
set coder_max -1e9
foreach inst [dict get $found coder_line] {
  set coder_max [expr {max($coder_max, [[$inst getBBox] xMax])}]
}
set decoder_min 1e9
foreach inst [dict get $found decoder_line] {
  set decoder_min [expr {min($decoder_min, [[$inst getBBox] xMin])}]
}
if {$decoder_min <= $coder_max} {
  utl::error FLW 704 "a vertical line meets a coder and a decoder line buffer (coder to x [expr {double($coder_max) / $dbu}], decoder from x [expr {double($decoder_min) / $dbu}])"
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  if {[$inst getOrient] ni {R0 MY}} {
    utl::error FLW 705 "macro [$inst getName] has orientation [$inst getOrient]; its pins must face east or west"
  }
  set box [$inst getBBox]
  foreach gap [list [expr {[$box xMin] - [$core xMin]}] [expr {[$core xMax] - [$box xMax]}] \
                    [expr {[$box yMin] - [$core yMin]}] [expr {[$core yMax] - [$box yMax]}]] {
    if {$gap < 0 || ($gap > $flush && $gap < round($keep_out * $dbu))} {
      utl::error FLW 706 [format "macro %s stands %.3f um from the core edge" [$inst getName] [expr {double($gap) / $dbu}]]
    }
  }
}
utl::info FLW 707 [format "line buffer channels %.2f um, coder line buffers end at x %.2f, decoder line buffers start at x %.2f" \
  $channel [expr {double($coder_max) / $dbu}] [expr {double($decoder_min) / $dbu}]]
