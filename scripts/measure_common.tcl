set platform_dir $::env(FLOW_HOME)/platforms/asap7
set macro_names {fakeregfile_64x64 fakeregfile_128x64 fakeram_256x128 fakeram7_256x32}
set failures 0

proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

proc finish {name} {
  global failures
  if {$failures} {
    puts "$name: FAIL ($failures)"
    exit 1
  }
  puts "$name: PASS"
  exit 0
}

proc require_file {variable} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    fail "$variable is not set"
    finish [file rootname [file tail [info script]]]
  }
  if {![file readable $::env($variable)]} {
    fail "$variable: cannot read $::env($variable)"
    finish [file rootname [file tail [info script]]]
  }
  return $::env($variable)
}

# the platform's own file choice at each corner (SS slow, TT typical, FF fast); the SRAM views are typical only
proc read_corner_libraries {corner} {
  global platform_dir macro_names
  foreach vt {L R SL} {
    foreach group [list AO_${vt}VT_${corner}_nldm_211120.lib.gz INVBUF_${vt}VT_${corner}_nldm_220122.lib.gz \
                     OA_${vt}VT_${corner}_nldm_211120.lib.gz SEQ_${vt}VT_${corner}_nldm_220123.lib \
                     SIMPLE_${vt}VT_${corner}_nldm_211120.lib.gz] {
      read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_$group
    }
  }
  foreach macro $macro_names {
    read_liberty $platform_dir/lib/NLDM/$macro.lib
  }
}

# a database (ODB) or a synthesized netlist (NETLIST), linked against the kit's LEF
proc read_design {} {
  global platform_dir macro_names
  if {[info exists ::env(ODB)] && $::env(ODB) ne ""} {
    set path [require_file ODB]
    if {[catch {read_db $path} message]} {
      fail "cannot read $path: $message"
      finish [file rootname [file tail [info script]]]
    }
  } else {
    set path [require_file NETLIST]
    read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
    foreach vt {L R SL} {
      read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    foreach macro $macro_names {
      read_lef $platform_dir/lef/$macro.lef
    }
    if {[catch {read_verilog $path; link_design vcap} message]} {
      fail "cannot link $path: $message"
      finish [file rootname [file tail [info script]]]
    }
  }
  if {[ord::get_db_block] eq "NULL"} {
    fail "$path holds no design"
    finish [file rootname [file tail [info script]]]
  }
  puts "design $path"
  return [ord::get_db_block]
}

# kit cell names: FUNCTIONxDRIVE_ASAP7_75t_VT
proc cell_kind {master} {
  if {[$master isBlock]} {
    return macro
  }
  set name [$master getName]
  switch -regexp -- $name {
    {^FILLER}     { return fill }
    {^DECAP}      { return decap }
    {^TAPCELL}    { return tap }
    {^(BUF|HB)}   { return buffer }
    {^(INV|CKINV)} { return inverter }
    {^ICG}        { return clock_gate }
    {^(DFF|SDF|ASYNC_DFF)} { return flop }
    {^(DHL|DLL)}  { return latch }
  }
  return logic
}

proc is_physical_only {kind} {
  return [expr {$kind in {fill decap tap}}]
}

proc master_area {master} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
