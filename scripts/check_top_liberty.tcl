proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# SETTINGS
# CHECK_STEP flat times the routed top, CHECK_STEP model times a wrapper
# around the top's Liberty cell and compares the two.
set step [setting CHECK_STEP]
set corner [setting CHECK_CORNER]
set out_dir [setting CHECK_OUT build/views_work/check_top_liberty/$corner]
file mkdir $out_dir
set flat_file $out_dir/flat.txt

# ACCEPTED DIFFERENCES
# The model is a pair of files, the latest arrivals for max analysis and the
# earliest for min analysis, each timed at the ports, so its slack may exceed
# the flat slack by no more than the rounding of the file. It may fall short
# of it by a little, where the model's axis steps round a port's figure.
set rounding 0.01
set pessimism 1.0

# Every port of these groups is compared. rst_n and the scan ports are
# left out: the flow's constraints that the Liberty is written with bound
# rst_n by a maximum delay to its synchronizer and give the scan controls a
# multicycle path, which plain port budgets do not reproduce.
set groups {
  samples   clk  input  {in_valid in_data[*]}
  equalized clk  output {out_valid out_data[*]}
  ahb_in    hclk input  {hresetn hsel haddr[*] htrans[1] hwrite hsize[*] hwdata[*] hready}
  ahb_out   hclk output {hrdata[*] hreadyout hresp irq}
}
set periods {clk 1000 hclk 2500}

# VERDICT
set problems {}

proc problem {text} {
  lappend ::problems $text
  puts "CHECK $::corner: problem: $text"
}

# Every session ends on one result line, which the make target reads.
proc verdict {detail {over 0}} {
  set word FAIL
  if {[llength $::problems] == 0 && $over == 0} {
    set word pass
  }
  puts "CHECK_TOP_LIBERTY $::step $::corner $detail, $word"
  exit [expr {$word eq "pass" ? 0 : 1}]
}

proc give_up {text} {
  problem $text
  verdict "stopped"
}

proc require_file {kind path} {
  if {$path eq "" || ![file readable $path]} {
    give_up "missing $kind '$path'"
  }
}

if {$step ni {flat model} || $corner ni {slow fast}} {
  give_up "CHECK_STEP must be flat or model and CHECK_CORNER slow or fast"
}

# Liberty reader warnings on the kit's own files are left to its log.
proc read_libraries {libraries {analysis ""}} {
  foreach library $libraries {
    require_file Liberty $library
    sta::redirect_file_append_begin $::out_dir/$::step.liberty.log
    set failed [catch {read_liberty {*}$analysis $library} message]
    sta::redirect_file_end
    if {$failed} {
      give_up "[file tail $library]: $message"
    }
  }
  if {abs([sta::time_ui_sta 1000] - 1e-9) > 1e-15} {
    give_up "the session's time unit is not 1 ps"
  }
}

# CONSTRAINTS
# Both sides get the same plain boundary: ideal inputs at the clock edge,
# outputs required at the edge with the 10 fF of the top's own constraints,
# no derate and no uncertainty. The Liberty holds none of them either, so
# each figure is the block's own. The load must be set before the first
# timing update, because a port net reduced with parasitics keeps the load
# it was reduced with.
proc constrain {} {
  create_clock -name clk -period [dict get $::periods clk] [get_ports clk]
  create_clock -name hclk -period [dict get $::periods hclk] [get_ports hclk]
  set_propagated_clock [all_clocks]
  foreach {group clock direction patterns} $::groups {
    set ports [get_ports $patterns]
    if {$direction eq "input"} {
      set_input_delay 0 -clock $clock $ports
    } else {
      set_output_delay 0 -clock $clock $ports
      set_load 10 $ports
    }
  }
}

# Slack in ps of the worst path from an input or to an output, empty
# without a path.
proc port_slack {port direction side} {
  set where [expr {$direction eq "input" ? "-from" : "-to"}]
  set paths [find_timing_paths $where [get_ports $port] -path_delay $side \
    -group_path_count 1 -endpoint_path_count 1]
  if {[llength $paths] == 0} {
    return ""
  }
  return [get_property [lindex $paths 0] slack]
}

proc figures {} {
  set found {}
  foreach {group clock direction patterns} $::groups {
    foreach port [get_ports $patterns] {
      set name [get_full_name $port]
      foreach side {max min} {
        dict set found "$name $side" [list $group [port_slack $name $direction $side]]
      }
    }
  }
  return $found
}

# FLAT TIMING
# The routed top's netlist and SPEF with the tile's Liberty, as the flow's
# extracted timing reads them.
if {$step eq "flat"} {
  set netlist [setting CHECK_NETLIST]
  set spef [setting CHECK_SPEF]
  require_file netlist $netlist
  require_file SPEF $spef
  foreach library [setting CHECK_LIBERTY] {
    set name [file tail $library]
    if {([string match asap7sc7p5t_* $name] && ![string match [dict get {slow *_SS_* fast *_FF_*} $corner] $name])
        || ([string match eq_tile_* $name] && $name ne "eq_tile_$corner.lib")} {
      give_up "$name is not of the $corner corner"
    }
  }
  read_libraries [setting CHECK_LIBERTY]
  read_verilog $netlist
  if {![link_design trieste_eq]} {
    give_up "trieste_eq did not link"
  }
  sta::redirect_file_begin $out_dir/flat.spef.log
  set failed [catch {read_spef $spef} message]
  sta::redirect_file_end
  if {$failed} {
    give_up "SPEF: $message"
  }
  constrain
  set missing 0
  set lines {}
  dict for {key value} [figures] {
    lassign $value group slack
    if {$slack eq ""} {
      incr missing
      problem "no flat path for $key"
      continue
    }
    lappend lines "$key $group $slack"
  }
  set file [open $flat_file w]
  puts $file [join $lines \n]
  puts $file "END [llength $lines]"
  close $file
  puts "CHECK $corner: [llength $lines] flat figures of $netlist with $spef"
  verdict "[llength $lines] figures"
}

# LIBERTY TEXT
# Every clk output must have a clock-to-output arc from clk, and every clk
# input a setup and a hold check to clk, as read in each file of the pair.
set library_file [setting CHECK_TOP_LIBERTY]
set min_library_file [setting CHECK_TOP_LIBERTY_MIN]
require_file "Liberty of the top" $library_file
require_file "min Liberty of the top" $min_library_file
foreach text_file [list $library_file $min_library_file] {
  set arcs {}
  set pin ""
  set related ""
  set file [open $text_file]
  foreach line [split [read $file] \n] {
    if {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> pin] || [regexp {^\s*timing\s*\(\s*\)} $line]} {
      set related ""
    }
    regexp {^\s*related_pin\s*:\s*"?([^";]+)"?\s*;} $line -> related
    if {[regexp {^\s*timing_type\s*:\s*"?([^";]+)"?\s*;} $line -> type] && $pin ne ""} {
      dict lappend arcs $pin "$related $type"
    }
  }
  close $file
  set arc_problems 0
  set arc_count 0
  foreach {group clock direction patterns} $groups {
    if {$clock ne "clk"} {
      continue
    }
    set wanted [expr {$direction eq "output" ? {{clk rising_edge}} : {{clk setup_rising} {clk hold_rising}}}]
    foreach pattern $patterns {
      set base [string map {{[*]} {}} $pattern]
      set names [lsearch -all -inline -regexp [dict keys $arcs] "^${base}(\\\[\\d+\\\])?\$"]
      if {[llength $names] == 0} {
        incr arc_problems
        problem "no arcs of $pattern in [file tail $text_file]"
      }
      foreach name $names {
        foreach arc $wanted {
          if {$arc ni [dict get $arcs $name]} {
            incr arc_problems
            problem "$name has no $arc arc in [file tail $text_file]"
          } else {
            incr arc_count
          }
        }
      }
    }
  }
  puts "CHECK $corner: [file tail $text_file] has $arc_count clk arcs on the sample and equalized ports, $arc_problems missing"
}

# WRAPPER
# A design that instantiates the top's cell and nothing else, with ports of
# the same names.
read_libraries [list $library_file] -max
read_libraries [list $min_library_file] -min
set cells [get_lib_cells -quiet */trieste_eq]
set cell_names [lsort [lmap cell $cells { get_full_name $cell }]]
if {$cell_names ne [list trieste_eq_$corner/trieste_eq trieste_eq_${corner}_min/trieste_eq]} {
  give_up "the pair holds the cells $cell_names, not those of the $corner corner"
}
set cells [get_lib_cells trieste_eq_$corner/trieste_eq]
set names {}
set declarations {}
set connections {}
set iterator [[lindex $cells 0] liberty_port_iterator]
while {[$iterator has_next]} {
  set port [$iterator next]
  set name [get_name $port]
  if {[$port is_bus_bit] || $name in {VDD VSS}} {
    continue
  }
  set range ""
  if {[$port is_bus]} {
    set members [$port member_iterator]
    set indices {}
    while {[$members has_next]} {
      regexp {\[(\d+)\]$} [get_name [$members next]] -> index
      lappend indices $index
    }
    $members finish
    set range "\[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\] "
  }
  lappend names $name
  lappend declarations "  [sta::liberty_port_direction $port] $range$name;"
  lappend connections ".$name\($name\)"
}
$iterator finish
set wrapper $out_dir/wrapper.v
set file [open $wrapper w]
puts $file "module check_wrapper ([join $names {, }]);"
puts $file [join $declarations \n]
puts $file "  trieste_eq u_top ([join $connections {, }]);"
puts $file "endmodule"
close $file
read_verilog $wrapper
if {![link_design check_wrapper]} {
  give_up "the wrapper of the top's cell did not link"
}
constrain
set model [figures]

# COMPARISON
require_file "flat figures" $flat_file
set file [open $flat_file]
set flat_lines [split [string trimright [read $file] \n] \n]
close $file
if {![regexp {^END (\d+)$} [lindex $flat_lines end] -> count] || $count != [llength $flat_lines] - 1} {
  give_up "$flat_file is incomplete"
}
set flat {}
foreach line [lrange $flat_lines 0 end-1] {
  lassign $line port side group slack
  dict set flat "$port $side" $slack
}
if {[dict size $flat] != [dict size $model]} {
  problem "[dict size $flat] flat figures against [dict size $model] of the model"
}

# Difference is model slack less flat slack: positive where the model is
# optimistic.
set directions {}
foreach {group clock direction patterns} $groups {
  dict set directions $group $direction
}
set worst_optimism -1e9
set worst_pessimism 1e9
set over 0
set table {}
set counts {}
set report [open $out_dir/differences.txt w]
puts $report [format "%-18s %-4s %-10s %10s %10s %8s %6s" port side group flat model diff limit]
dict for {key value} $model {
  lassign $key port side
  lassign $value group slack
  if {![dict exists $flat $key]} {
    problem "no flat figure for $key"
    continue
  }
  if {$slack eq ""} {
    problem "no path through the model for $key"
    continue
  }
  set difference [expr {$slack - [dict get $flat $key]}]
  set limit [expr {$difference > 0 ? $rounding : $pessimism}]
  puts $report [format "%-18s %-4s %-10s %10.2f %10.2f %8.3f %6.2f" $port $side $group \
    [dict get $flat $key] $slack $difference $limit]
  set row "$group $side"
  if {![dict exists $table $row]} {
    dict set table $row [list $port $difference $port $difference]
  }
  lassign [dict get $table $row] high_port high low_port low
  if {$difference > $high} {
    set high_port $port
    set high $difference
  }
  if {$difference < $low} {
    set low_port $port
    set low $difference
  }
  dict set table $row [list $high_port $high $low_port $low]
  dict incr counts $row
  set worst_optimism [expr {max($worst_optimism, $difference)}]
  set worst_pessimism [expr {min($worst_pessimism, $difference)}]
  if {abs($difference) > $limit} {
    if {[incr over] <= 10} {
      puts "CHECK $corner: over the limit: $port [dict get {max setup min hold} $side],\
        model slack [format %.3f $slack] ps, flat [format %.3f [dict get $flat $key]] ps,\
        limit [format %.2f $limit] ps [expr {$difference > 0 ? "optimistic" : "pessimistic"}]"
    }
  }
}
close $report
puts [format "CHECK %s: %-10s %-5s %6s %-16s %9s %-16s %9s" $corner group check ports "most optimistic" "diff ps" \
  "most pessimistic" "diff ps"]
foreach {group clock direction patterns} $groups {
  foreach side {max min} {
    set row "$group $side"
    if {![dict exists $table $row]} {
      problem "no figure of $group [dict get {max setup min hold} $side]"
      continue
    }
    lassign [dict get $table $row] high_port high low_port low
    puts [format "CHECK %s: %-10s %-5s %6d %-16s %9.3f %-16s %9.3f" $corner $group [dict get {max setup min hold} $side] \
      [dict get $counts $row] $high_port $high $low_port $low]
  }
}
verdict "model optimistic by at most [format %.3f $worst_optimism] ps (limit $rounding),\
  pessimistic by at most [format %.3f [expr {-$worst_pessimism}]] ps (limit $pessimism), $over over a limit" $over
