source [file dirname [info script]]/scan.tcl

# SCAN CHAINS
# SCAN_CHAINS lists each chain as clock, scan input port and scan output port.
# A clock's scan flops are shared among its chains in strips from west to
# east, and each strip is walked row by row from south to north, turning at
# the end of every row.
set block [ord::get_db_block]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set chains [dict create]
foreach {clock input output} $::env(SCAN_CHAINS) {
  dict lappend chains $clock [list $input $output]
}

proc port_net {block name} {
  set port [$block findBTerm $name]
  if {$port eq "NULL"} {
    utl::error FLW 920 "Scan port $name is missing."
  }
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $port connect $net
  }
  return $net
}

dict for {clock ports} $chains {
  set flops {}
  foreach cell [all_registers -clock [get_clocks $clock] -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {[is_scan_flop [[$inst getMaster] getName]]} {
      lassign [$inst getLocation] x y
      lappend flops [list $inst $x $y]
    }
  }
  set flops [lsort -integer -index 1 $flops]
  set count [llength $ports]
  set total [llength $flops]

  for {set chain 0} {$chain < $count} {incr chain} {
    lassign [lindex $ports $chain] input output
    set strip [lrange $flops [expr {$chain * $total / $count}] \
      [expr {($chain + 1) * $total / $count - 1}]]

    set ordered {}
    foreach flop $strip {
      lassign $flop inst x y
      set row [expr {$y / $row_height}]
      lappend ordered [list $inst $row [expr {$row % 2 ? -$x : $x}]]
    }
    set ordered [lsort -integer -index 2 $ordered]
    set ordered [lsort -integer -index 1 $ordered]

    set previous [port_net $block $input]
    foreach flop $ordered {
      set inst [lindex $flop 0]
      [$inst findITerm SI] connect $previous
      set previous [[$inst findITerm QN] getNet]
    }

    # The RTL ties the scan output low until the chain is stitched.
    set port [$block findBTerm $output]
    set tie_net [$port getNet]
    $port disconnect
    $port connect $previous
    if {$tie_net ne "NULL" && [llength [$tie_net getBTerms]] == 0 \
        && [llength [$tie_net getITerms]] == 1} {
      set driver [[lindex [$tie_net getITerms] 0] getInst]
      if {[string match TIE* [[$driver getMaster] getName]]} {
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $tie_net
      }
    }
    utl::info FLW 921 "Scan chain $input to $output on $clock: [llength $ordered] flops."
  }
}
