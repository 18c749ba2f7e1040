source [file join [file dirname [info script]] measure_common.tcl]

# proof behind the hold false path to the scan data pins in the func constraints: with the mode's case
# analysis every scan flop's SE pin is at 0, and with SE at 0 the flop's next state does not depend on SI
read_corner_libraries TT
set block [read_design]
set sdc [expr {[info exists ::env(MODE_SDC)] ? $::env(MODE_SDC) : [file join [file dirname [info script]] .. constraints vcap_func.sdc]}]
if {[catch {read_sdc $sdc} message]} {
  fail "cannot read $sdc: $message"
  finish scan_enable_proof
}
puts "constraints $sdc"

# scan flops and their enables
set flops {}
set masters {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] eq "NULL"} continue
  lappend flops $inst
  dict incr masters [[$inst getMaster] getName]
}
if {![llength $flops]} {
  fail "no instance has an SI pin"
  finish scan_enable_proof
}
set excepted [get_pins -quiet -hierarchical */SI]
if {[llength $excepted] != [llength $flops]} {
  fail "the constraints' pattern */SI finds [llength $excepted] pins, the database [llength $flops] scan flops"
}

set values {}
set shown 0
foreach inst $flops {
  set pin [sta::find_pin [$inst getName]/SE]
  if {$pin eq "NULL" || $pin eq ""} {
    fail "[$inst getName] has no SE pin"
    continue
  }
  set value [sta::pin_sim_logic_value $pin]
  dict incr values $value
  if {$value ne "0" && $shown < 10} {
    fail "[$inst getName]/SE is $value, not 0"
    incr shown
  }
}
foreach {value count} $values {
  puts [format "SE at %-2s %6d scan flops" $value $count]
}
if {[dict size $values] != 1 || ![dict exists $values 0]} {
  fail "[expr {[llength $flops] - ([dict exists $values 0] ? [dict get $values 0] : 0)}] scan enables are not held at 0"
}

# the kit's Liberty gives each scan flop's next state; it is evaluated with SE at 0 for every D and SI
proc next_state {master} {
  global platform_dir
  if {![regexp {_ASAP7_75t_(L|R|SL)$} $master -> vt]} {
    return ""
  }
  set file $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_[dict get {L LVT R RVT SL SLVT} $vt]_TT_nldm_220123.lib
  if {[catch {open $file} channel]} {
    return ""
  }
  set text [read $channel]
  close $channel
  set start [string first "cell ($master)" $text]
  if {$start < 0} {
    return ""
  }
  set end [string first "cell (" $text [expr {$start + 1}]]
  if {$end < 0} {
    set end [string length $text]
  }
  if {![regexp {next_state\s*:\s*"([^"]*)"} [string range $text $start $end] -> expression]} {
    return ""
  }
  return $expression
}

proc evaluate {expression assignment} {
  if {![regexp {^[A-Za-z!*+() ]+$} $expression]} {
    error "unexpected operator in '$expression'"
  }
  set tcl_expression [string map {* && + ||} $expression]
  foreach {name value} $assignment {
    set tcl_expression [regsub -all "\\m$name\\M" $tcl_expression $value]
  }
  if {[regexp {[A-Za-z]} $tcl_expression]} {
    error "unknown name in '$expression'"
  }
  return [expr $tcl_expression]
}

foreach master [lsort [dict keys $masters]] {
  set expression [next_state $master]
  if {$expression eq ""} {
    fail "$master: no next_state found in the kit's Liberty"
    continue
  }
  if {[catch {
    set follows_d 1
    set ignores_si 1
    foreach d {0 1} {
      set reference [evaluate $expression [list SE 0 SI 0 D $d]]
      if {[evaluate $expression [list SE 0 SI 1 D $d]] != $reference} {
        set ignores_si 0
      }
    }
    if {[evaluate $expression {SE 0 SI 0 D 0}] == [evaluate $expression {SE 0 SI 0 D 1}]} {
      set follows_d 0
    }
  } message]} {
    fail "$master: $message"
    continue
  }
  if {!$ignores_si || !$follows_d} {
    fail "$master: with SE at 0 the next state ($expression) does not follow D alone"
    continue
  }
  puts [format "%-22s %6d flops  next state %s: with SE at 0 it follows D and not SI" \
          $master [dict get $masters $master] $expression]
}

puts "[llength $flops] scan data pins, each behind an SE held at 0 in [file tail $sdc]"
finish scan_enable_proof
