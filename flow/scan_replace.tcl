set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  utl::error FLW 721 "scan_en drives no net"
}

# every edge-triggered flop but the reset synchronizers becomes a scan flop of the same drive
set replaced 0
set inverted 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])Q(N?)x([0-9])_ASAP7_75t_(L|R|SL)$} $master_name -> edge negated size vt]} continue
  set scan_master [$db findMaster SDF${edge}x${size}_ASAP7_75t_$vt]
  if {$scan_master eq "NULL"} {
    utl::error FLW 722 "no scan flop for $master_name"
  }
  set name [$inst getName]
  set location [$inst getLocation]
  set data [[$inst findITerm D] getNet]
  set clock [[$inst findITerm CLK] getNet]
  set output [[$inst findITerm [expr {$negated eq "N" ? "QN" : "Q"}]] getNet]
  odb::dbInst_destroy $inst

  set flop [odb::dbInst_create $block $scan_master $name]
  $flop setLocation {*}$location
  [$flop findITerm CLK] connect $clock
  [$flop findITerm SE] connect $scan_enable
  if {$output ne "NULL"} {
    [$flop findITerm QN] connect $output
  }

  # the scan flops have only QN: a flop with Q gets its data inverted, so that QN keeps the old Q
  if {$negated eq "N"} {
    [$flop findITerm D] connect $data
  } else {
    set inverter [odb::dbInst_create $block [$db findMaster INVx1_ASAP7_75t_$vt] ${name}_data_inverter]
    $inverter setLocation {*}$location
    set inverted_data [odb::dbNet_create $block ${name}_data_n]
    [$inverter findITerm A] connect $data
    [$inverter findITerm Y] connect $inverted_data
    [$flop findITerm D] connect $inverted_data
    incr inverted
  }

  # scan input on the flop's own output until the chains are stitched after placement
  set scan_input [[$flop findITerm QN] getNet]
  if {$scan_input eq "NULL"} {
    set scan_input [odb::dbNet_create $block ${name}_qn]
    [$flop findITerm QN] connect $scan_input
  }
  [$flop findITerm SI] connect $scan_input
  incr replaced
}

set kept 0
foreach inst [$block getInsts] {
  if {[string match DFFASRHQN* [[$inst getMaster] getName]]} {
    incr kept
  }
}
utl::info FLW 723 "scan replacement: $replaced flops, $inverted with inverted data, $kept reset synchronizer flops kept"
