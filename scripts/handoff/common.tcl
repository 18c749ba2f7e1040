# drivers without parasitics whose net has loads. Clock tree dummy loads, unused macro outputs and
# unused inputs drive no wire and are left out.
proc annotation_misses {} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set text [sta::redirect_string_end]
  set block [ord::get_db_block]
  set misses {}
  set section ""
  foreach line [split $text \n] {
    if {[regexp {^Found \d+ (unannotated|partially unannotated) drivers\.$} $line -> section]} {
      continue
    }
    set name [string trim $line]
    if {$name eq ""} {
      continue
    }
    if {$section ne "unannotated"} {
      lappend misses $name
      continue
    }
    set terminal [$block findITerm $name]
    if {$terminal eq "NULL"} {
      set terminal [$block findBTerm $name]
    }
    if {$terminal eq "NULL"} {
      lappend misses $name
      continue
    }
    set net [$terminal getNet]
    if {$net ne "NULL" && [$net getITermCount] + [$net getBTermCount] > 1} {
      lappend misses $name
    }
  }
  if {$section eq ""} {
    lappend misses "(no annotation report)"
  }
  return $misses
}

# worst slack, total negative slack and failing endpoints, setup then hold, in ps
proc slack_summary {} {
  set row {}
  foreach side {max min} {
    set worst [sta::worst_slack_cmd $side]
    if {abs($worst) > 1e20} {
      error "no timed path for [expr {$side eq "max" ? "setup" : "hold"}]"
    }
    lappend row [format %.2f [sta::time_sta_ui $worst]] \
      [format %.2f [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]] \
      [sta::endpoint_violation_count $side]
  }
  return $row
}

proc read_facts {path} {
  set facts {}
  set file [open $path]
  foreach line [split [read $file] \n] {
    if {[llength $line]} {
      dict set facts [lindex $line 0] [lrange $line 1 end]
    }
  }
  close $file
  return $facts
}

# check_setup without the port delay checks: the resets are bounded by set_max_delay alone
proc setup_warnings {} {
  sta::redirect_string_begin
  check_setup -verbose -multiple_clock -no_clock -unconstrained_endpoints -loops -generated_clocks
  return [string trim [sta::redirect_string_end]]
}

proc unconstrained_count {warnings} {
  if {[regexp {There (?:is|are) (\d+) unconstrained endpoints?} $warnings -> count]} {
    return $count
  }
  return 0
}
