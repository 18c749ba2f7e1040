# Transition check of an ECO result at one corner, in a session that holds only that corner's
# Liberty, as sign-off times it: the ECO's own extraction after rerouting and the functional
# constraints. With both corners in one session, the ECO's repair_design judged the slew of net7305
# at the slow corner only, and sign-off found nine of its loads at 323.2 ps at FF (r27).
#
# Every signal pin whose transition reaches FRACTION of the Liberty limit is listed as
#   slew PIN SLEW_PS NET
# in LIST, and the script exits 1 if there is one, so that the ECO hands its result to a next round
# that repairs the listed nets. A missing input or an unread pin is a failure, never an empty list.
#
# env: CORNER (SS, TT or FF), ODB, SPEF, LIST; optional FRACTION (default 0.95), THREADS
source [file join [file dirname [info script]] measure_common.tcl]

set corner [string toupper [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : ""}]]
if {$corner ni {SS TT FF}} {
  fail "CORNER must be SS, TT or FF, not '$corner'"
  finish eco_slew
}
if {![info exists ::env(LIST)] || $::env(LIST) eq ""} {
  fail "LIST is not set"
  finish eco_slew
}
set fraction [expr {[info exists ::env(FRACTION)] ? $::env(FRACTION) : 0.95}]
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
read_corner_libraries $corner
set block [read_design]
set spef [require_file SPEF]
read_spef $spef
set ::clock_tree_built 1
set sdc [file join [file dirname [info script]] .. constraints vcap_func.sdc]
if {[catch {read_sdc $sdc} message]} {
  fail "cannot read $sdc: $message"
  finish eco_slew
}
set_propagated_clock [all_clocks]
sta::find_timing

# the kit's cells all carry max_transition 320 ps, as their libraries' default_max_transition
set limit 320.0
set bound [expr {$fraction * $limit}]
set out [open $::env(LIST) w]
set listed 0
set read 0
set worst 0.0
set worst_pin ""
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
  set net_name [$net getName]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    set pin [sta::find_pin $name]
    if {$pin eq "" || $pin eq "NULL"} {
      fail "pin $name of net $net_name is not in the timing graph"
      continue
    }
    # clock pins belong to the tree stage, which checks them against the 60 ps clock target
    if {[llength [get_property $pin clocks]]} continue
    incr read
    set slew [expr {[get_property $pin slew_max] * 1.0}]
    if {$slew > $worst} {
      set worst $slew
      set worst_pin $name
    }
    if {$slew >= $bound} {
      puts $out [format "slew %s %.1f %s" $name $slew $net_name]
      incr listed
    }
  }
}
close $out
puts [format "eco_slew %s: %d signal load pins read, worst %.1f ps at %s; %d at or over %.1f ps (%.0f%% of %.0f ps), listed in %s" \
  $corner $read $worst $worst_pin $listed $bound [expr {$fraction * 100}] $limit $::env(LIST)]
if {$read == 0} {
  fail "no signal load pin was read"
}
if {$listed} {
  fail "$listed pins at or over $bound ps"
}
finish eco_slew
