source $::env(FLOW_DIR)/clock_tree.tcl

# the builder roots each register tree in a buffer that drives only the next buffer, which adds a
# stage to every register path and leaves the gated branches early, so it is bypassed
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {![string match clkbuf_regs_* [$inst getName]]} continue
  set output [[$inst findITerm Y] getNet]
  set loads [lsearch -all -inline -not [$output getITerms] [$inst findITerm Y]]
  if {[llength $loads] != 1 || ![is_tree_cell [[lindex $loads 0] getInst]]} continue
  set input [[$inst findITerm A] getNet]
  set load [lindex $loads 0]
  set name [$inst getName]
  $load disconnect
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
  $load connect $input
  utl::info FLW 766 "register tree root $name bypassed"
}

# each macro clock pin (25 fF, as much as 40 register clock pins) gets a leaf buffer of its own
# beside it, fed from the input of the nearest register leaf buffer of its tree
set macro_buffers 0
foreach entry $::macro_clock_pins {
  lassign $entry iterm root
  set best ""
  set best_distance 1e18
  lassign [pin_center $iterm] x y
  foreach net [clock_leaf_nets $root] {
    lassign [[[$net getFirstOutput] getInst] getLocation] driver_x driver_y
    set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error FLW 761 "no register leaf net under [$root getName] for [[$iterm getInst] getName]"
  }
  set leaf_buffer [[$best getFirstOutput] getInst]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12_ASAP7_75t_SL] "clkbuf_macro_$macro_buffers"]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect [[$leaf_buffer findITerm A] getNet]
  set leaf [odb::dbNet_create $block "clknet_macro_$macro_buffers"]
  $leaf setSigType CLOCK
  [$buffer findITerm Y] connect $leaf
  $iterm connect $leaf
  incr macro_buffers
  utl::info FLW 762 [format "%s/%s on %s, beside leaf buffer %s %.1f um away" [[$iterm getInst] getName] \
    [[$iterm getMTerm] getName] [$buffer getName] [$leaf_buffer getName] [expr {$best_distance / 1000.0}]]
}
global_connect

# macro inputs are launched from RVT flops, whose slower clock to output covers most of the macros' hold time
set swapped {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] in {clk wclk rclk}} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set driver [$net getFirstOutput]
    while {$driver ne "NULL" && [is_tree_cell [$driver getInst]]} {
      set driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
    }
    if {$driver eq "NULL"} continue
    set flop [$driver getInst]
    if {![regexp {^(SDF[HL]x[0-9])_ASAP7_75t_(L|SL)$} [[$flop getMaster] getName] -> base vt]} continue
    $flop swapMaster [[ord::get_db] findMaster ${base}_ASAP7_75t_R]
    dict set swapped [$flop getName] 1
  }
}
utl::info FLW 764 "[dict size $swapped] macro launch flops swapped to RVT"

# port budgets count from the built tree, so the constraints are read again before repair
set ::clock_tree_built 1
source $::env(VCAP_SDC)
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# trunk and upper levels: triple width and double spacing, routed on M6 and M7 (MIN_CLK_ROUTING_LAYER);
# the kit forbids widths that are even multiples of the minimum (M6.W.3, M7.W.3), so double width is not used
create_ndr -name clock_trunk -width {M6:M7 0.096} -spacing {M6:M7 0.064}
set trunk_nets 0
foreach root [clock_root_nets] {
  foreach net [clock_upper_nets $root] {
    $net setNonDefaultRule [[ord::get_db_block] findNonDefaultRule clock_trunk]
    incr trunk_nets
  }
}
utl::info FLW 763 "$trunk_nets clock trunk nets at triple width and double spacing"
