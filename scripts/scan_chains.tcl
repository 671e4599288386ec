# Scan chains of a netlist, traced from scan_in to scan_out
set platform_dir $::env(FLOW_HOME)/platforms/asap7
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavour {L SL R} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeregfile_64x64.lef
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

set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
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
  set clocks {}
  set ended 0
  while {1} {
    if {[llength $links] != 1} {
      failure "chain $chain breaks after $length flops with [llength $links] next links"
      break
    }
    lassign [lindex $links 0] kind object flips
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
  puts [format "chain %d clock %s flops %d inverters %d inverted %d" \
    $chain [dict keys $clocks] $length $inverters [expr {($length + $inverters) % 2}]]
}

if {[dict size $on_chain] != $scan_flops} {
  failure "[expr {$scan_flops - [dict size $on_chain]}] of $scan_flops scan flops are on no chain"
}
if {$failures} {
  exit 1
}
