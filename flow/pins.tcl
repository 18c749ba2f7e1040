set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die dx]) / $dbu}]

# ports by interface
set sides {
  west {vid_*}
  east {axi_* mem_clk mem_rst_n}
  south {snk_* cfg_* sink_*}
  north {scan_* test_*}
  corner {core_clk core_rst_n}
}
set names {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set side ""
  dict for {edge patterns} $sides {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set side $edge
        break
      }
    }
    if {$side ne ""} break
  }
  if {$side eq ""} {
    utl::error FLW 711 "port $name has no side in the pin plan"
  }
  dict lappend names $side $name
}

# the line buffers along the north and south edges bound the scan and sink pin ranges
set coder_east 0
set decoder_west [$die xMax]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  if {[string match u_predict*u_line_buffer* [$inst getName]]} {
    set coder_east [expr {max($coder_east, [[$inst getBBox] xMax])}]
  }
  if {[string match u_reconstruct*u_line_buffer* [$inst getName]]} {
    set decoder_west [expr {min($decoder_west, [[$inst getBBox] xMin])}]
  }
}
set coder_east [expr {double($coder_east) / $dbu}]
set decoder_west [expr {double($decoder_west) / $dbu}]

# core_clk enters at the northwest corner, beside the clock multiplexer and the reset synchronizers
set_io_pin_constraint -pin_names [dict get $names corner] -region top:2-12
set_io_pin_constraint -pin_names [dict get $names west] -region left:*
set_io_pin_constraint -pin_names [dict get $names east] -region right:*
set_io_pin_constraint -pin_names [dict get $names south] -region [format "bottom:2-%.2f" [expr {$decoder_west - 2}]]
set_io_pin_constraint -pin_names [dict get $names north] -region [format "top:%.2f-%.2f" [expr {$coder_east + 4}] [expr {$die_width - 14}]]
