# Scan chains of a netlist, traced from scan_in to scan_out
set platform_dir $::env(FLOW_HOME)/platforms/asap7
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavour {L SL R} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro {fakeregfile_64x64 fakeregfile_128x64} {
  read_lef $platform_dir/lef/$macro.lef
}
read_verilog $::env(NETLIST)
link_design eg_finder

set block [ord::get_db_block]
set chains 8
set failures 0
proc failure {message} {
  global failures
  puts "FAIL: $message"
  incr failures
}

# Nets of the scan_en buffer tree
set scan_enable_nets {}
set port [$block findBTerm scan_en]
set nets [expr {$port eq "NULL" || [$port getNet] eq "NULL" ? {} : [list [$port getNet]]}]
while {[llength $nets]} {
  set nets [lassign $nets net]
  if {[dict exists $scan_enable_nets [$net getName]]} {
    continue
  }
  dict set scan_enable_nets [$net getName] 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend nets $output
      }
    }
  }
}

# enable, inverted (driven by an inverter of an enable net) or nothing
proc enable_kind {net} {
  global scan_enable_nets
  if {$net eq "NULL"} {
    return ""
  }
  if {[dict exists $scan_enable_nets [$net getName]]} {
    return enable
  }
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && [regexp {^(INV|CKINV)} [[[$driver getInst] getMaster] getName]]} {
    set input [[[$driver getInst] findITerm A] getNet]
    if {$input ne "NULL" && [dict exists $scan_enable_nets [$input getName]]} {
      return inverted
    }
  }
  return ""
}
proc net_name {net} {
  expr {$net eq "NULL" ? "no net" : [$net getName]}
}

# A stage built of spares in metal: an AO22 that takes the chain on A2 with
# A1 on a scan enable net and B1 on that enable inverted, into the D of a
# plain flop. The AO22 passes the bit as it is and the flop's QN inverts it,
# as an SDFH does. An AO22 with neither select on the enable is functional
# logic and no link.
proc mux_stage {inst pin flips} {
  set name [$inst getName]
  set select_a [[$inst findITerm A1] getNet]
  set select_b [[$inst findITerm B1] getNet]
  set kind_a [enable_kind $select_a]
  set kind_b [enable_kind $select_b]
  if {$kind_a eq "" && $kind_b eq ""} {
    return {}
  }
  if {$kind_a eq "inverted" && $kind_b eq "enable"} {
    failure "scan mux $name has its select swapped: A1 is on the inverted scan enable [net_name $select_a]\
      and B1 on the scan enable [net_name $select_b], so shift takes B2 and capture takes the chain"
    return {}
  }
  if {$pin ne "A2" || $kind_a ne "enable" || $kind_b ne "inverted"} {
    failure "scan mux $name takes the chain on $pin with A1 on [net_name $select_a] and B1 on\
      [net_name $select_b], not on A2 with A1 on the scan enable and B1 on its inverse"
    return {}
  }
  set flops {}
  set output [[$inst findITerm Y] getNet]
  if {$output ne "NULL"} {
    foreach iterm [$output getITerms] {
      if {[[$iterm getMTerm] getName] eq "D" && [regexp {^DFFHQNx} [[[$iterm getInst] getMaster] getName]]} {
        lappend flops [$iterm getInst]
      }
    }
  }
  if {[llength $flops] != 1} {
    failure "scan mux $name drives the D of [llength $flops] plain flops, not one"
    return {}
  }
  return [list flop [lindex $flops 0] $flips $inst]
}

# A link between two stages may pass buffers, hold buffers and inverters. An
# inverter flips the bit once more, on top of the flop's own QN.
proc next_links {net} {
  set found {}
  set nets [list [list $net 0]]
  set seen {}
  while {[llength $nets]} {
    set nets [lassign $nets item]
    lassign $item current flips
    if {[dict exists $seen [$current getName]]} {
      continue
    }
    dict set seen [$current getName] 1
    foreach bterm [$current getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName] $flips]
      }
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDFH* $master] && $pin eq "SI"} {
        lappend found [list flop $inst $flips]
      } elseif {[regexp {^AO22x} $master]} {
        set stage [mux_stage $inst $pin $flips]
        if {[llength $stage]} {
          lappend found $stage
        }
      } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master kind]} {
        set output [$inst findITerm Y]
        if {[$output getNet] ne "NULL"} {
          lappend nets [list [$output getNet] [expr {$flips + ($kind in {INV CKINV})}]]
        }
      }
    }
  }
  return $found
}

# Clock port of a flop, back through buffers and clock gates
proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 100} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        foreach pin {CLK A} {
          set input [$driver findITerm $pin]
          if {$input ne "NULL"} {
            set next [$input getNet]
            break
          }
        }
      }
    }
    set net $next
  }
  return ""
}

# Plain flops in use, which only a spare scan mux can put on a chain. A free
# spare flop drives nothing from QN.
set scan_flops 0
set used_flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    incr scan_flops
  } elseif {[regexp {^DFFHQNx} $master]} {
    set net [[$inst findITerm QN] getNet]
    if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
      dict set used_flops [$inst getName] 1
    }
  }
}

set on_chain {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    failure "chain $chain has no scan_in port or net"
    continue
  }
  set links [next_links [$port getNet]]
  set length 0
  set inverters 0
  set muxed 0
  set last scan_in
  set clocks {}
  set ended 0
  while {1} {
    if {[llength $links] != 1} {
      failure "chain $chain breaks after $length flops with [llength $links] next links"
      break
    }
    lassign [lindex $links 0] kind object flips mux
    incr inverters $flips
    if {$kind eq "port"} {
      if {$object ne "scan_out\[$chain\]"} {
        failure "chain $chain ends on port $object"
      }
      set ended 1
      break
    }
    if {[dict exists $on_chain [$object getName]]} {
      failure "chain $chain meets flop [$object getName] a second time"
      break
    }
    dict set on_chain [$object getName] $chain
    if {$mux ne ""} {
      if {![dict exists $used_flops [$object getName]]} {
        failure "chain $chain passes scan mux [$mux getName] into [$object getName], which drives nothing"
        dict set used_flops [$object getName] 1
      }
      puts "mux: chain $chain after $last passes [$mux getName] into [$object getName]"
      incr muxed
    }
    set last [$object getName]
    incr length
    dict set clocks [clock_port $object] 1
    set links [next_links [[$object findITerm QN] getNet]]
  }
  if {!$ended} {
    continue
  }
  if {[dict size $clocks] != 1} {
    failure "chain $chain has flops on {[dict keys $clocks]}"
    continue
  }
  # Every flop drives QN, so the bit is inverted once a stage
  puts [format "chain %d clock %s flops %d inverters %d inverted %d muxed %d" \
    $chain [dict keys $clocks] $length $inverters [expr {($length + $inverters) % 2}] $muxed]
}

set chained_scan_flops 0
dict for {name chain} $on_chain {
  if {[dict exists $used_flops $name]} {
    dict set used_flops $name 0
  } else {
    incr chained_scan_flops
  }
}
if {$chained_scan_flops != $scan_flops} {
  failure "[expr {$scan_flops - $chained_scan_flops}] of $scan_flops scan flops are on no chain"
}
dict for {name outside} $used_flops {
  if {$outside} {
    failure "plain flop $name drives logic but is on no chain"
  }
}
if {$failures} {
  exit 1
}
