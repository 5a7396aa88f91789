# ECO OF THE TOP
# The common ECO (flow/common/eco.tcl) after the top's detailed route. The
# flow's final report extracts the result again, and the extracted timing
# stage (final_timing.tcl) reads that extraction at both corners.
source [file dirname [info script]]/../common/eco.tcl
set eco_spef $::env(RESULTS_DIR)/5_2_route_eco.spef

# The resizer estimates the nets that it changes from placement; every other
# net keeps its extracted parasitics.
estimate_parasitics -placement
eco_extract $eco_spef

# The project's constraints are read again on the extracted tree, so that
# the ports count from the register that sign-off takes as the mean arrival
# and the 5% derates apply. With the constraints that the flow wrote, run
# clean_signoff read +13.5 ps of hold on in_data[149] at the fast corner,
# where sign-off read -1.5 ps, and -6.7 ps of setup where sign-off read
# -17.9 ps.
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
source [file dirname [info script]]/tile_view.tcl
tile_view_hold_derate
set_propagated_clock [all_clocks]

# CLOCK ARRIVAL AT THE REGISTERS
# Sign-off holds each register on a port path within 5% of the period of
# its clock's mean arrival at the registers, at every corner, a register's
# arrival being midway between the early and the late analysis (the same
# measure that the constraints take the port budgets from, in the sign-off
# command's sdc.tcl). On run clean_pin the four registers of one leaf
# (clkbuf_leaf_13_clk, a BUFx24 driving u_input/sample_data[51], [55], [56]
# and [60]) came out of the detailed route 50.1 ps before the mean at the
# slow corner, 0.05 ps over the limit, although the tree's balance at global
# route had left that leaf within its tolerance. The ECO therefore reads
# every leaf's registers on the extraction first. A leaf whose registers
# stand more than 80% of the limit before the mean at some corner gets a
# BUFx4 at its input, as the tree's balance delays a leaf
# (flow/common/clock_balance.tcl), and is read again, up to three times;
# the hold repair that follows then sees the later clock. Every leaf counts,
# not only those of port registers, so that the step does not depend on
# which registers sign-off counts as port registers. A leaf that stands as
# far after the mean loses the last of the balance's delay buffers in front
# of it, where that buffer drives nothing else: on run clean_skew the latest
# register of the top (u_sequencer/tile_coef_sel[3], on clkbuf_leaf_20_clk,
# 35 ps after the mean at the slow corner behind five such buffers) set the
# clk insertion at 604.3 ps against the budget's 600 ps, and the removal,
# read on run clean_pin's final database, took that leaf to 10.4 ps.
#
# Then the clock cells' threshold flavours are trimmed (clock_trim.tcl) for
# each clock whose spread exceeds its budget (doc/plan.rst, Clock budgets);
# the trim stops once every corner is within budget, or after 50 changes.
#
# Both steps are off (eco_clock_trim 0). On run clean_trim they removed one
# balance buffer and swapped 34 clock cells, reading the clk spread as 105.0
# and 85.0 ps (SS, FF) against 150.6 and 118.5 ps before, and the detailed
# router that followed in the same session stopped with a segmentation
# fault in its pin access (drt::FlexPA::genInstAccessPoints) before its
# first pass; the layout ended there. Which change the router could not
# take is not yet known. Off, the ECO changes the design as at commit
# 2396cc2 (run clean_skew) and reports each clock's spread.
set ::eco_clock_trim 0
set ::eco_clock_count 0
set ::eco_clock_share 0.8
source [file dirname [info script]]/../common/clock_trim.tcl
set ::eco_trim_budgets {
  clk {slow 100e-12 fast 70e-12}
  hclk {slow 40e-12 fast 30e-12}
}

# 1 where a clock's spread exceeds its budget at some corner.
proc eco_clock_over_budget { } {
  set internal [eco_trim_internal]
  set over 0
  dict for { clock budgets } $::eco_trim_budgets {
    set ::eco_trim_budget $budgets
    set spreads [eco_trim_spread [eco_trim_sinks $clock $internal]]
    utl::info FLW 1000 "ECO: clock $clock spread [eco_trim_line $spreads]."
    if { [lindex [eco_trim_score $spreads] 0] > 1.0 } {
      set over 1
    }
  }
  return $over
}

# {clock {driver {corner {earliest latest}}}}: each clock driver's registers'
# arrivals against the clock's mean, in seconds, and the clock's limit.
proc eco_clock_leaves { } {
  set found {}
  foreach clock [all_clocks] {
    set name [get_name $clock]
    lassign [::clock_arrival::measure $name] name pins means
    if { [dict size $pins] == 0 } {
      utl::error FLW 989 "ECO: no register arrivals for clock $name."
    }
    set limit [expr { 0.05 * [[sta::find_clock $name] period] }]
    dict set found $name limit $limit
    dict for { pin corners } $pins {
      set net [get_nets -of_objects [sta::get_full_name $pin]]
      set driver [get_cells -of_objects [get_pins -of_objects $net -filter "direction==output && is_hierarchical==0"]]
      set driver [get_full_name $driver]
      dict for { corner time } $corners {
        set gap [expr { $time - [dict get $means $corner] }]
        if { [dict exists $found $name drivers $driver $corner] } {
          lassign [dict get $found $name drivers $driver $corner] earliest latest
          set gap_range [list [expr { min($earliest, $gap) }] [expr { max($latest, $gap) }]]
        } else {
          set gap_range [list $gap $gap]
        }
        dict set found $name drivers $driver $corner $gap_range
      }
    }
  }
  return $found
}

# {early {driver ...} late {driver ...}}, with a line for each.
proc eco_clock_outliers { report } {
  set early {}
  set late {}
  dict for { clock entry } [eco_clock_leaves] {
    set bound [expr { $::eco_clock_share * [dict get $entry limit] }]
    dict for { driver corners } [dict get $entry drivers] {
      dict for { corner gap_range } $corners {
        lassign $gap_range earliest latest
        set line [format "%s %s at %s: registers %.1f to %.1f ps from the mean, limit %.1f ps" \
          $clock $driver $corner [expr { 1e12 * $earliest }] [expr { 1e12 * $latest }] \
          [expr { 1e12 * [dict get $entry limit] }]]
        if { $earliest < -$bound } {
          if { $driver ni $early } {
            lappend early $driver
          }
          if { $report } {
            utl::info FLW 990 "ECO: early leaf, $line."
          }
        } elseif { $latest > $bound } {
          if { $driver ni $late } {
            lappend late $driver
          }
          if { $report } {
            utl::warn FLW 991 "ECO: late leaf, $line[expr { $::eco_clock_trim ? "" : ", left as it is" }]."
          }
        }
      }
    }
  }
  return [list early $early late $late]
}

# A driver whose output feeds only register clock pins and the tree's dummy
# loads is delayed at its input, so that only its registers move.
proc eco_clock_step { action } {
  if { $action eq "check" } {
    set early [llength [dict get [eco_clock_outliers 1] early]]
    set over [eco_clock_over_budget]
    return [expr { ($::eco_clock_trim && $over) || $early > 0 }]
  }
  set register_pins [dict create]
  foreach pin [all_registers -clock_pins] {
    dict set register_pins [get_full_name $pin] 1
  }
  for { set round 0 } { $round < 3 } { incr round } {
    set early [dict get [eco_clock_outliers [expr { $round > 0 }]] early]
    if { [llength $early] == 0 } {
      break
    }
    foreach driver $early {
      set cell [get_cells $driver]
      set output [get_pins -of_objects $cell -filter "direction==output"]
      set alone 1
      foreach load [get_pins -of_objects [get_nets -of_objects $output] -filter "direction==input && is_hierarchical==0"] {
        if { ![string match clkload* [get_full_name [get_cells -of_objects $load]]]
             && ![dict exists $register_pins [get_full_name $load]] } {
          set alone 0
        }
      }
      if { !$alone } {
        utl::warn FLW 992 "ECO: early leaf $driver also drives other clock cells, left as it is."
        continue
      }
      set port [expr { [string match ICG* [get_property $cell ref_name]] ? "CLK" : "A" }]
      set dbu [[ord::get_db_block] getDbUnitsPerMicron]
      lassign [[sta::sta_to_db_inst $cell] getLocation] x y
      set name eco_clk_$::eco_clock_count
      incr ::eco_clock_count
      insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [get_pins -of_objects $cell -filter "lib_pin_name==$port"] \
        -location [list [expr { double($x) / $dbu }] [expr { double($y) / $dbu }]] \
        -buffer_name $name -net_name ${name}_net
      utl::info FLW 993 "ECO: $name at the clock input of $driver."
    }
  }
  # LATE LEAVES
  # A leaf behind the balance's delay buffers loses the last of them, where
  # that buffer drives nothing but the leaf.
  for { set round 0 } { $::eco_clock_trim && $round < 2 } { incr round } {
    set late [dict get [eco_clock_outliers 0] late]
    set removed {}
    foreach driver $late {
      set cell [get_cells $driver]
      set port [expr { [string match ICG* [get_property $cell ref_name]] ? "CLK" : "A" }]
      set input [get_pins -of_objects $cell -filter "lib_pin_name==$port"]
      set net [get_nets -of_objects $input]
      set source [get_pins -of_objects $net -filter "direction==output && is_hierarchical==0"]
      set buffer [get_cells -of_objects $source]
      set loads [get_pins -of_objects $net -filter "direction==input && is_hierarchical==0"]
      if { ![string match clkbal_* [get_full_name $buffer]] || [llength $loads] != 1 } {
        utl::warn FLW 995 "ECO: late leaf $driver has no balance buffer of its own in front, left as it is."
        continue
      }
      lappend removed [get_full_name $buffer]
      utl::info FLW 1001 "ECO: [get_full_name $buffer] removed from the clock input of $driver."
    }
    if { [llength $removed] == 0 } {
      break
    }
    # remove_buffers strips every buffer of the design, the clock tree's
    # too, when a name does not match: each name is found first.
    if { [llength [get_cells -quiet $removed]] != [llength $removed] } {
      utl::error FLW 1002 "ECO: not every balance buffer found among $removed."
    }
    remove_buffers {*}$removed
  }

  if { $::eco_clock_trim } {
    dict for { clock budgets } $::eco_trim_budgets {
      eco_clock_trim $clock $budgets 50
    }
  }

  set outliers [eco_clock_outliers 1]
  utl::info FLW 994 [format "ECO: %d clock buffers; %d early and %d late leaves remain." \
    $::eco_clock_count [llength [dict get $outliers early]] [llength [dict get $outliers late]]]
  return 0
}

# Hold is repaired to 13 ps: the tile's Liberty view reads its output arcs
# up to 8 ps later than the tile's own cells and wires do in flat timing.
eco_run 13 $eco_spef eco_clock_step
file delete -force $eco_spef
