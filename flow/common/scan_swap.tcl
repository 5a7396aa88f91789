source [file dirname [info script]]/scan.tcl

# SCAN FLOP SWAP
# Every flop outside the synchronizers becomes its scan twin with SE on the
# scan enable port. SI stays open until the chains are stitched after placement.
set block [ord::get_db_block]
set db [ord::get_db]
set exempt [module_instance_paths $::env(RESULTS_DIR)/1_2_yosys.v $::env(DESIGN_NAME) \
  $::env(SCAN_EXEMPT_MODULES)]
set enable_net [[$block findBTerm $::env(SCAN_ENABLE_PORT)] getNet]

set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![is_plain_flop $master] || [is_scan_flop $master]} {
    continue
  }
  set name [$inst getName]
  if {[inside_any $name $exempt]} {
    incr kept
    continue
  }
  set twin [scan_twin $master]
  if {$twin eq ""} {
    utl::error FLW 901 "$name ($master) has no scan twin"
  }
  set nets {}
  foreach pin {CLK D QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block [$db findMaster $twin] $name]
  foreach {pin net} $nets {
    [$inst findITerm $pin] connect $net
  }
  [$inst findITerm SE] connect $enable_net
  incr swapped
}
utl::info FLW 902 "Scan swap: $swapped flops swapped, $kept synchronizer flops kept."
