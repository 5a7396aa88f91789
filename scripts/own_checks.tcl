proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set level [setting OWN_LEVEL]
if {$level ni {tile top}} {
  puts "OWN_LEVEL must be tile or top"
  exit 2
}
set design [dict get {tile eq_tile top trieste_eq} $level]
set results [setting OWN_RESULTS build/$design/results/asap7/$design/base]

# The final database may come from a later flow variant (the top's ECO).
set final_results [setting OWN_FINAL_RESULTS $results]
proc stage_file { stage extension } {
  set folder [expr { $stage eq "6_final" ? $::final_results : $::results }]
  return $folder/$stage.$extension
}
set clocks [dict get {tile {clk} top {clk hclk}} $level]
set corners {slow fast}
if {![info exists ::env(PLATFORM_DIR)]} {
  set ::env(PLATFORM_DIR) [setting FLOW_HOME /opt/orfs/flow]/platforms/asap7
}

# MEASUREMENT OF ONE DATABASE
# Each database is read in a session of its own, which prints MEASURE lines
# and ends with a non-zero status on any error.

proc measure {name args} {
  puts "MEASURE $name [join $args]"
}

proc read_libraries {corners} {
  define_corners {*}$corners
  foreach corner $corners {
    set files [setting OWN_[string toupper $corner]_LIBS]
    if {![llength $files]} {
      error "no Liberty files for the $corner corner (OWN_[string toupper $corner]_LIBS)"
    }
    foreach file $files {
      read_liberty -corner $corner $file
    }
  }
  if {abs([sta::time_ui_sta 1] - 1e-12) > 1e-15} {
    error "the Liberty time unit is not 1 ps"
  }
}

# Kind of each master: slvt and standard are the counted standard cells.
proc cell_kind {master} {
  set name [$master getName]
  if {[$master isBlock]} {
    return macro
  }
  switch -glob -- [$master getType] {
    CORE_WELLTAP { return tap }
    CORE_SPACER { return [expr {[string match DECAP* $name] ? "decap" : "fill"}] }
    CORE_ANTENNACELL { return physical }
    CORE* {}
    default { return physical }
  }
  if {[sta::find_liberty_cell $name] in {NULL ""}} {
    return physical
  }
  if {[string match *_ASAP7_75t_SL $name]} {
    return slvt
  }
  return standard
}

proc measure_cells {block stage} {
  set kinds [dict create]
  set counts [dict create standard 0 slvt 0 tap 0 fill 0 decap 0 physical 0 macro 0]
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {![dict exists $kinds $name]} {
      dict set kinds $name [cell_kind $master]
    }
    set kind [dict get $kinds $name]
    dict incr counts $kind
    if {$kind in {standard slvt}} {
      set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    }
  }
  set cells [expr {[dict get $counts standard] + [dict get $counts slvt]}]
  if {$cells == 0} {
    error "no standard cells in $stage"
  }
  set others [lmap kind {tap fill decap physical macro} { format "%s %d" $kind [dict get $counts $kind] }]
  measure cells $cells [dict get $counts slvt] [join $others ", "]
  return $area
}

proc measure_utilization {block area} {
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy]}]
  if {$core_area <= 0} {
    error "the core has no area"
  }
  measure utilization [format %.2f [expr {100.0 * $area / $core_area}]] \
    [format "%.1f x %.1f um" [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}]]
}

# Same method as the floorplan check: datapath_place.tcl stores each
# register's slot as the properties slot_x and slot_y.
proc measure_slots {block} {
  set dbu [$block getDbUnitsPerMicron]
  set limit [setting OWN_SLOT_UM 1.0]
  set count 0
  set over 0
  set worst 0.0
  set worst_name -
  foreach inst [$block getInsts] {
    set slot_x [odb::dbIntProperty_find $inst slot_x]
    if {$slot_x eq "NULL"} {
      continue
    }
    set slot_y [odb::dbIntProperty_find $inst slot_y]
    if {$slot_y eq "NULL"} {
      error "[$inst getName] has slot_x but no slot_y"
    }
    incr count
    lassign [$inst getLocation] x y
    set distance [expr {hypot($x - [$slot_x getValue], $y - [$slot_y getValue]) / $dbu}]
    if {$distance > $limit} {
      incr over
    }
    if {$distance > $worst} {
      set worst $distance
      set worst_name [$inst getName]
    }
  }
  measure slots [format %.3f $worst] $count $over $worst_name
}

proc report_text {args} {
  sta::redirect_string_begin
  set status [catch {uplevel 1 $args} message]
  set text [sta::redirect_string_end]
  if {$status} {
    error $message
  }
  return $text
}

proc measure_clocks {stage corners clocks} {
  foreach corner $corners {
    foreach clock $clocks {
      if {[get_clocks -quiet $clock] eq ""} {
        error "no clock $clock in the constraints of $stage"
      }

      # LATENCY OF THE RISING EDGE
      set text [report_text report_clock_latency -clocks $clock -scenes $corner -include_internal_latency -digits 2]
      set rise [string first "rise -> rise" $text]
      if {$rise < 0} {
        error "report_clock_latency gave no rise edge for $clock at $corner:\n$text"
      }
      set section [string range $text $rise end]
      if {![regexp -line {^\s*(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+latency\s*$} $section -> early late]
          || ![regexp -line {^\s*(-?\d+\.\d+)\s+skew\s*$} $section -> spread]} {
        error "unparsed report_clock_latency for $clock at $corner:\n$text"
      }
      measure latency.$corner.$clock $early $late $spread
    }

    # SKEW
    # report_clock_skew -clocks reads an unset variable in this OpenROAD, so
    # every clock is reported at once and the report is split by clock.
    set text [report_text report_clock_skew -setup -scenes $corner -include_internal_latency -digits 2]
    set sections [dict create]
    set clock ""
    foreach line [split $text "\n"] {
      if {[regexp {^Clock (\S+)\s*$} $line -> clock]} {
        dict set sections $clock ""
      } elseif {$clock ne ""} {
        dict append sections $clock "$line\n"
      }
    }
    foreach clock $clocks {
      if {![dict exists $sections $clock]
          || ![regexp -line {^\s*(-?\d+\.\d+)\s+setup skew\s*$} [dict get $sections $clock] -> skew]} {
        error "unparsed report_clock_skew for $clock at $corner:\n$text"
      }
      measure skew.$corner.$clock $skew
    }
  }
}

if {[info exists ::env(OWN_STAGE)]} {
  set stage $::env(OWN_STAGE)
  set tasks [setting OWN_TASKS]
  set database [stage_file $stage odb]
  if {![file readable $database]} {
    puts "no database $database"
    exit 1
  }
  suppress_message STA 1212
  suppress_message STA 1111
  set status [catch {
    set session_corners [setting OWN_CORNERS [lindex $corners 0]]
    read_libraries $session_corners
    read_db $database
    set block [ord::get_db_block]
    set area [measure_cells $block $stage]
    if {"utilization" in $tasks} {
      measure_utilization $block $area
    }
    if {"slots" in $tasks} {
      measure_slots $block
    }
    if {"clocks" in $tasks} {
      set constraints [stage_file $stage sdc]
      if {![file readable $constraints]} {
        error "no constraints $constraints"
      }
      read_sdc $constraints
      set_propagated_clock [all_clocks]
      set spef [stage_file $stage spef]
      if {[file readable $spef]} {
        read_spef $spef
        measure parasitics "extracted ($stage.spef)"
      } else {
        source [setting OWN_RC]
        estimate_parasitics -placement
        measure parasitics "placement estimates"
      }
      measure_clocks $stage $session_corners $::clocks
    }
  } message]
  if {$status} {
    puts "ERROR: $message"
    exit 1
  }
  puts "MEASURE done"
  exit 0
}

# CHECKS

set log_dir [setting OWN_LOG_DIR build/own_checks/logs]
file mkdir $log_dir
set failures 0
set checks 0

proc verdict {name figure limit passed} {
  incr ::checks
  if {!$passed} {
    incr ::failures
  }
  puts "CHECK $name $figure $limit [expr {$passed ? "pass" : "FAIL"}]"
}

proc cannot_run {name limit reason} {
  puts "$name: cannot run: $reason"
  verdict $name - $limit 0
}

# The top-level "cells" setting of a limits file, ahead of its first table.
proc locked_cells {file} {
  if {![file readable $file]} {
    error "cannot read $file"
  }
  set handle [open $file]
  set lines [split [read $handle] "\n"]
  close $handle
  foreach line $lines {
    if {[string match {\[*} [string trim $line]]} {
      break
    }
    if {[regexp {^\s*cells\s*=\s*(\d+)\s*(#.*)?$} $line -> cells]} {
      return $cells
    }
  }
  error "no cells setting in $file"
}

# Returns a dict of the MEASURE lines of one database, with the key status
# set to ok only when the session ended cleanly.
proc run_stage {stage tasks {corner ""}} {
  if {$corner eq ""} {
    set corner [lindex $::corners 0]
  }
  set log [file join $::log_dir $::level.$stage.$corner.log]
  set command [list timeout [setting OWN_TIMEOUT 3600] openroad -no_init -no_splash -threads 4 -exit [file normalize [info script]]]
  set ::env(OWN_STAGE) $stage
  set ::env(OWN_TASKS) $tasks
  set ::env(OWN_CORNERS) $corner
  set status [catch {exec {*}$command >& $log} message options]
  unset ::env(OWN_STAGE)
  unset ::env(OWN_CORNERS)
  set found [dict create]
  if {[file readable $log]} {
    set handle [open $log]
    foreach line [split [read $handle] "\n"] {
      if {[regexp {^MEASURE (\S+) ?(.*)$} $line -> key value]} {
        dict set found $key $value
      } elseif {[regexp {^(ERROR|no database|\[ERROR)} $line]} {
        dict lappend found errors $line
      }
    }
    close $handle
  }
  if {$status == 0 && [dict exists $found done]} {
    dict set found status ok
    return $found
  }
  set code [dict get $options -errorcode]
  if {[lindex $code 0] eq "CHILDSTATUS"} {
    set reason [expr {[lindex $code 2] == 124 ? "timed out" : "openroad ended with status [lindex $code 2]"}]
  } elseif {$status == 0} {
    set reason "openroad ended before its last measurement"
  } else {
    set reason "openroad did not run: $message"
  }
  if {[dict exists $found errors]} {
    append reason ", [lindex [dict get $found errors] 0]"
  }
  dict set found status "$reason (log $log)"
  return $found
}

# The fields of a measured value, or empty after a failed check when the
# value is missing or does not parse.
proc figure_of {found key pattern name limit} {
  if {![dict exists $found $key]} {
    set reason "not measured"
    if {[dict get $found status] ne "ok"} {
      set reason [dict get $found status]
    }
    cannot_run $name $limit $reason
    return ""
  }
  set fields [regexp -inline $pattern [dict get $found $key]]
  if {![llength $fields]} {
    cannot_run $name $limit "unparsed value \"[dict get $found $key]\""
    return ""
  }
  return [lrange $fields 1 end]
}

# LIMITS
set slvt_limit [setting OWN_SLVT_PCT 28]
set utilization_target [setting OWN_UTILIZATION_PCT 58]
set utilization_tolerance [setting OWN_UTILIZATION_TOLERANCE 1]
set slot_limit [setting OWN_SLOT_UM 1.0]
set ir_limit [setting OWN_IR_SUM_PCT 3.0]
set planned_cells [setting OWN_PLANNED_CELLS [dict get {tile 24000 top 12000} $level]]
set skew_limit [setting OWN_SKEW_PS]
set latency_limit [setting OWN_LATENCY_PS]
# Each entry is clock:corner:insertion:spread, in ps (doc/plan.rst, Clock budgets).
set clock_budgets [dict create]
foreach entry [setting OWN_CLOCK_BUDGETS {}] {
  if {![regexp {^(\w+):(\w+):(\d+):(\d+)$} $entry -> clock corner insertion spread]} {
    error "unread clock budget '$entry'"
  }
  dict set clock_budgets $clock.$corner [list $insertion $spread]
}
set limits_file [setting OWN_LIMITS signoff/$design.limits.toml]
if {[catch {setting OWN_CELLS [locked_cells $limits_file]} cell_limit]} {
  puts "$level.cells: $cell_limit"
  set cell_limit ""
}
set stages [setting OWN_STAGES {3_place 4_cts 6_final}]

# STARTING UTILIZATION
if {$level eq "tile"} {
  set stage [setting OWN_FLOORPLAN 2_1_floorplan]
  set name tile.utilization.$stage
  puts "tile.$stage: [stage_file $stage odb]"
  set limit "${utilization_target}+-${utilization_tolerance}%"
  set found [run_stage $stage utilization]
  if {[dict get $found status] ne "ok"} {
    verdict tile.session.$stage - "clean end" 0
  }
  set fields [figure_of $found utilization {^(\d+\.\d+) (.+)$} $name $limit]
  if {[llength $fields]} {
    lassign $fields utilization core
    puts "$name: standard cells over the $core core, taps and fill not counted"
    verdict $name $utilization% $limit [expr {abs($utilization - $utilization_target) <= $utilization_tolerance}]
  }
}

# DATABASES AFTER PLACEMENT
set slot_counts [dict create]
foreach stage $stages {
  set tasks {}
  if {$level eq "tile"} {
    lappend tasks slots
  }
  if {[regexp {^[4-6]_} $stage]} {
    lappend tasks clocks
  }
  puts "$level.$stage: [stage_file $stage odb]"
  set found [run_stage $stage $tasks]
  if {[dict get $found status] ne "ok"} {
    puts "$level.$stage: [dict get $found status]"
    verdict $level.session.$stage - "clean end" 0
  }

  # Each further corner's clocks are read in a session of their own. With
  # both corners loaded, run clean_pin's routed top read the fast corner's
  # clk insertion and spread as 469 and 181 ps, where the fast corner alone
  # reads 418 and 121 ps.
  if {"clocks" in $tasks} {
    foreach corner [lrange $corners 1 end] {
      set more [run_stage $stage clocks $corner]
      if {[dict get $more status] ne "ok"} {
        puts "$level.$stage.$corner: [dict get $more status]"
        verdict $level.session.$stage.$corner - "clean end" 0
      }
      dict for {key value} $more {
        if {[string match *.$corner.* $key]} {
          dict set found $key $value
        }
      }
    }
  }

  # CELL COUNT AND SLVT SHARE
  set name $level.cells.$stage
  set limit "[expr {$cell_limit eq "" ? "unread locked limit" : "<=$cell_limit"}] (planned about $planned_cells)"
  set fields [figure_of $found cells {^(\d+) (\d+) (.+)$} $name $limit]
  if {![llength $fields]} {
    cannot_run $level.slvt_share.$stage <=$slvt_limit% "no cell count"
  } else {
    lassign $fields cells slvt others
    puts "$name: standard cells with a Liberty model, $slvt of them SLVT; not counted: $others"
    verdict $name $cells $limit [expr {$cell_limit ne "" && $cells <= $cell_limit}]
    set share [expr {100.0 * $slvt / $cells}]
    verdict $level.slvt_share.$stage [format %.2f%% $share] <=$slvt_limit% [expr {$share <= $slvt_limit}]
  }

  # DATAPATH SLOTS
  if {"slots" in $tasks} {
    set name $level.slot_displacement.$stage
    set fields [figure_of $found slots {^(\d+\.\d+) (\d+) (\d+) (.+)$} $name <=${slot_limit}um]
    if {[llength $fields]} {
      lassign $fields worst count over worst_name
      puts "$name: $count scripted registers, $over beyond the limit[expr {$worst > 0 ? ", worst $worst_name" : ""}]"
      dict set slot_counts $stage $count
      verdict $name ${worst}um <=${slot_limit}um [expr {$count > 0 && $over == 0 && $worst <= $slot_limit}]
    }
  }

  # CLOCK TREE
  if {"clocks" in $tasks} {
    if {[dict exists $found parasitics]} {
      puts "$level.clocks.$stage: propagated clocks, [dict get $found parasitics]"
    }
    set skew_text [expr {$skew_limit eq "" ? "no limit" : "<=${skew_limit}ps"}]
    set latency_text [expr {$latency_limit eq "" ? "no limit" : "<=${latency_limit}ps"}]
    foreach corner $corners {
      foreach clock $clocks {
        set insertion_limit $latency_limit
        set spread_limit ""
        if {[dict exists $clock_budgets $clock.$corner]} {
          lassign [dict get $clock_budgets $clock.$corner] insertion_limit spread_limit
        }
        set insertion_text [expr {$insertion_limit eq "" ? "no limit" : "<=${insertion_limit}ps"}]
        set spread_text [expr {$spread_limit eq "" ? "no limit" : "<=${spread_limit}ps"}]
        set name $level.insertion_delay.$stage.$corner.$clock
        set fields [figure_of $found latency.$corner.$clock {^(-?\d+\.\d+) (-?\d+\.\d+) (-?\d+\.\d+)$} $name $insertion_text]
        if {[llength $fields]} {
          lassign $fields early late spread
          puts "$name: rising edge at the register and memory clock pins from $early to $late ps, tiles through their models"
          verdict $name ${late}ps $insertion_text [expr {$insertion_limit eq "" || $late <= $insertion_limit}]
          set name $level.clock_spread.$stage.$corner.$clock
          puts "$name: latest less earliest register or memory clock pin, clock gates left out"
          verdict $name ${spread}ps $spread_text [expr {$spread_limit eq "" || $spread <= $spread_limit}]
        }
        set name $level.clock_skew.$stage.$corner.$clock
        set skew [figure_of $found skew.$corner.$clock {^(-?\d+\.\d+)$} $name $skew_text]
        if {[llength $skew]} {
          puts "$name: worst setup pair of report_clock_skew, clock gates included, with the setup uncertainty (reported on its own)"
          verdict $name ${skew}ps $skew_text [expr {$skew_limit eq "" || $skew <= $skew_limit}]
        }
      }
    }
  }
}

# Every database must hold the same scripted registers.
if {[dict size $slot_counts]} {
  set counts [lsort -unique [dict values $slot_counts]]
  if {[llength $counts] > 1} {
    puts "tile.slot_registers: $slot_counts"
  }
  verdict tile.slot_registers [join $counts /] "same in every database" [expr {[llength $counts] == 1}]
}

# HIERARCHICAL IR DROP
proc ir_share {file design} {
  package require json
  if {![file readable $file]} {
    error "cannot read $file"
  }
  set handle [open $file]
  set report [json::json2dict [read $handle]]
  close $handle
  if {![dict exists $report name] || [dict get $report name] ne $design} {
    error "$file is not a report of $design"
  }
  if {[dict exists $report early] && [dict get $report early]} {
    error "$file is an early run"
  }
  if {![dict exists $report checks ir figures ir_drop_pct value]} {
    error "$file has no ir_drop_pct of the ir check"
  }
  set share [dict get $report checks ir figures ir_drop_pct value]
  if {![string is double -strict $share]} {
    error "ir_drop_pct in $file is not a number: $share"
  }

  # A report of another database than the one on disk is stale.
  if {[dict exists $report inputs]} {
    dict for {path digest} [dict get $report inputs] {
      if {[string match *.odb $path] && [file readable $path]} {
        if {[lindex [exec sha256sum $path] 0] ne $digest} {
          error "$file was written for another $path"
        }
      }
    }
  }
  return $share
}

if {$level eq "top"} {
  set name top.ir_sum
  set limit <=${ir_limit}%
  set tile_report [setting OWN_TILE_REPORT build/signoff/eq_tile/report.json]
  set top_report [setting OWN_TOP_REPORT build/signoff/trieste_eq/report.json]
  if {[catch {
    set tile_share [ir_share $tile_report eq_tile]
    set top_share [ir_share $top_report trieste_eq]
  } message]} {
    cannot_run $name $limit $message
  } else {
    set sum [expr {$tile_share + $top_share}]
    puts [format "%s: tile %.3f%% + top %.3f%% of the supply, from the sign-off reports" $name $tile_share $top_share]
    verdict $name [format %.3f%% $sum] $limit [expr {$sum <= $ir_limit}]
  }
}

puts "$level own checks: [expr {$checks - $failures}] passed, $failures failed"
exit [expr {$failures ? 1 : 0}]
