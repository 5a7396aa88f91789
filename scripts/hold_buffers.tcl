# Hold buffers of a database by the source of their path, and the scan hops
# within and across clock leaves. The repair names its buffers hold*.
read_db $::env(HOLD_ODB)
set block [ord::get_db_block]

# The route-session ECO names its buffers under the module of their net
# (u_input/hold123), so only the last part of the name counts.
proc is_hold_buffer { inst } {
  return [string match hold* [lindex [split [$inst getName] /] end]]
}

proc net_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return ""
}

# SOURCES
# Each chain of hold buffers is traced back through buffers and inverters to
# a port or to the first other cell.
set sources [dict create]
set register_sinks [dict create]
set total 0
foreach inst [$block getInsts] {
  if { ![is_hold_buffer $inst] } {
    continue
  }
  incr total
  set net [[$inst findITerm A] getNet]
  set driver [net_driver $net]
  if { $driver ne "" && [is_hold_buffer [$driver getInst]] } {
    continue
  }
  set source other
  for { set depth 0 } { $depth < 8 } { incr depth } {
    if { $driver eq "" } {
      set port [lindex [$net getBTerms] 0]
      if { $port ne "" } {
        set source "port [regsub {\[.*} [$port getName] {}]"
      }
      break
    }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if { ![regexp {^(BUF|INV)} $master] } {
      set source "[lindex [split $master _] 0]/[[$driver getMTerm] getName]"
      break
    }
    set net [[$cell findITerm A] getNet]
    set driver [net_driver $net]
  }
  set chain [list $inst]
  set count 0
  while { [llength $chain] } {
    set next {}
    foreach buffer $chain {
      incr count
      foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
        if { ![$iterm isOutputSignal] && [is_hold_buffer [$iterm getInst]] } {
          lappend next [$iterm getInst]
        }
      }
    }
    set chain $next
  }
  dict incr sources $source $count

  # Where a chain that starts at a register output ends: the first pin past
  # the buffers and inverters, by cell kind and pin (SDFHx1/D or SDFHx1/SI).
  if { [string match SDF*/QN $source] } {
    set sink other
    set front $inst
    for { set depth 0 } { $depth < 64 } { incr depth } {
      set next ""
      foreach iterm [[[$front findITerm Y] getNet] getITerms] {
        if { [$iterm isOutputSignal] } {
          continue
        }
        set load [$iterm getInst]
        set master [[$load getMaster] getName]
        if { [is_hold_buffer $load] || [regexp {^(BUF|INV)} $master] } {
          set next $load
        } else {
          set sink "[lindex [split $master _] 0]/[regsub {\[.*} [[$iterm getMTerm] getName] {}]"
        }
      }
      if { $sink ne "other" || $next eq "" } {
        break
      }
      set front $next
    }
    dict incr register_sinks $sink $count
  }
}
puts "HOLD total $total"
foreach source [lsort [dict keys $sources]] {
  puts [format "HOLD %6d  %s" [dict get $sources $source] $source]
}
foreach sink [lsort [dict keys $register_sinks]] {
  puts [format "HOLD FROM REGISTER OUTPUTS TO %-16s %6d" $sink [dict get $register_sinks $sink]]
}

# SCAN HOPS
set within 0
set across 0
set within_buffers 0
set across_buffers 0
foreach inst [$block getInsts] {
  if { ![string match SDF* [[$inst getMaster] getName]] } {
    continue
  }
  set net [[$inst findITerm SI] getNet]
  set buffers 0
  set driver [net_driver $net]
  while { $driver ne "" && [regexp {^(BUF|INV)} [[[$driver getInst] getMaster] getName]] } {
    if { [is_hold_buffer [$driver getInst]] } {
      incr buffers
    }
    set driver [net_driver [[[$driver getInst] findITerm A] getNet]]
  }
  if { $driver eq "" || ![string match SDF* [[[$driver getInst] getMaster] getName]] } {
    continue
  }
  if { [[[$driver getInst] findITerm CLK] getNet] eq [[$inst findITerm CLK] getNet] } {
    incr within
    incr within_buffers $buffers
  } else {
    incr across
    incr across_buffers $buffers
  }
}
puts "SCAN within one leaf: $within hops, $within_buffers hold buffers"
puts "SCAN across leaves: $across hops, $across_buffers hold buffers"
