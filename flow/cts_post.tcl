# nets of a tree that clock registers, below its root
proc register_leaves { root } {
  set leaves {}
  set pending [list $root]
  while { [llength $pending] } {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set registers 0
    foreach iterm [$net getITerms] {
      if { [$iterm getIoType] ne "INPUT" } {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if { [string match SDFH* $master] } {
        incr registers
      } elseif { [regexp {^(BUF|INV)} $master] } {
        set output [[$inst findITerm Y] getNet]
        if { $output != "NULL" } {
          lappend pending $output
        }
      }
    }
    if { $registers } {
      lappend leaves $net
    }
  }
  return $leaves
}

# take a buffer out, its loads back on its input net
proc bypass_buffer { inst } {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  set loads {}
  foreach iterm [$output getITerms] {
    if { [$iterm getInst] != $inst } {
      lappend loads $iterm
    }
  }
  odb::dbInst_destroy $inst
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbNet_destroy $output
}

# the cell that drives a clock net, looking through buffers
proc tree_source { net } {
  while { 1 } {
    set driver [$net getFirstOutput]
    if { $driver == "NULL" } {
      return NULL
    }
    set inst [$driver getInst]
    if { ![string match BUF* [[$inst getMaster] getName]] } {
      return $inst
    }
    set net [[$inst findITerm A] getNet]
  }
}

# buffers the tree builder should not have added
# Each rate clock pin feeds its gate and one synchroniser mux a few um away,
# and the builder still puts two levels there. The builder also balances
# core_b by delaying the rate b gate and parts of the shared core tree, which
# adds 100 ps to every core register in 100G. Only core_b delay buffers on
# the synchroniser's own branch stay.
set bypassed {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if { [regexp {^clkbuf_.*_clk_core_[ab]$} $name] } {
    lappend bypassed $inst
  } elseif { [regexp {^delaybuf_[0-9]+_core_b$} $name] } {
    set source [tree_source [[$inst findITerm A] getNet]]
    if { $source == "NULL" || ![string match u_core_clock_mux.u_sync_clk_b.* [$source getName]] } {
      lappend bypassed $inst
    }
  }
}
foreach inst $bypassed {
  bypass_buffer $inst
}
utl::info FLW 934 "[llength $bypassed] clock buffers taken out"

# SRAM clocks onto the register tree
# Each SRAM clock pin joins the leaf net whose tree buffer is nearest, so the
# macro is clocked with the registers around it.
foreach {inst root} $::sram_clock_nets {
  set pin [$inst findITerm clk]
  lassign [$pin getAvgXY] found pin_x pin_y
  set best_net NULL
  set best_distance inf
  foreach net [register_leaves $root] {
    set driver [$net getFirstOutput]
    if { $driver == "NULL" } {
      continue
    }
    lassign [[$driver getInst] getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if { $distance < $best_distance } {
      set best_distance $distance
      set best_net $net
    }
  }
  if { $best_net == "NULL" } {
    utl::error FLW 932 "no register leaf below [$root getName] for [$inst getName]"
  }
  $pin connect $best_net
  utl::info FLW 933 "[$inst getName] clocked from [$best_net getName]"
}

# constraints against the built tree
# The port budgets count from the mean register clock arrival, which exists
# only now, so the mode SDC is read again before any repair.
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
estimate_parasitics -placement

# timing repair
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
repair_timing_helper
detailed_placement
check_placement -verbose

# repair buffers join the supply nets
global_connect
estimate_parasitics -placement
report_tns -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
