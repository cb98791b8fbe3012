# Fan-in cones of a functional ECO

# The stage reads the netlist synthesized from the patched RTL and writes, as Tcl, the registers
# that the routed level lacks (new) or whose fan-in reads a new one (changed), with the gates of
# their fan-in cones and the nets where those cones start. The ECO stage copies them into the
# routed database. A register whose logic changed without reading a new register is not found
# here, and the equivalence check of the ECO netlist with this netlist then fails on it.

source flow/lib/common.tcl
set revision $::env(ECO_REVISION)
source flow/$block/eco.tcl
set synth_netlist $::env(SYNTH_NETLIST)
set start_netlist $::env(START_NETLIST)

# Read the patched netlist
read_views
read_verilog $synth_netlist
link_design $block
set db_block [ord::get_db_block]

# List the registers of the routed level from its netlist
set channel [open $start_netlist]
set text [read $channel]
close $channel
set start_registers {}
foreach {line master name} [regexp -all -inline -line {^\s*((?:SDF|DFF|DHL|DLL)\S*)\s+(\S+)\s*\(} $text] {
  dict set start_registers [string map {\\ ""} $name] 1
}
puts "eco cones: [dict size $start_registers] registers in $start_netlist"
if {[dict size $start_registers] == 0} {
  error "eco cones: no register read from $start_netlist"
}

# Clock gates are sequential too, but have no data pin
proc is_register {inst} {
  expr {![[$inst getMaster] isBlock] && [[$inst getMaster] isSequential] && [$inst findITerm D] ne "NULL"}
}

proc plain_name {inst} {
  string map {\\ ""} [$inst getName]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Trace the gates behind a register's data pin
# A cone stops at registers, blocks and ports, which the routed level has under the same names.
proc trace_cone {register} {
  set gates {}
  set starts {}
  set queue [list [[$register findITerm D] getNet]]
  set seen {}
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    set driver [driver_of $net]
    if {$driver eq ""} {
      if {[llength [$net getBTerms]] == 0} {
        error "eco cones: net [$net getName] has no driver"
      }
      dict set starts [$net getName] [list port [[lindex [$net getBTerms] 0] getName]]
      continue
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] isBlock] || [is_register $inst]} {
      dict set starts [$net getName] [list pin [plain_name $inst] [[$driver getMTerm] getName]]
      continue
    }
    dict set gates [$inst getName] $inst
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend queue [$iterm getNet]
      }
    }
  }
  return [list [dict values $gates] $starts]
}

# Find the new registers, then the registers whose fan-in reads one
set new {}
set registers {}
set register_by_name {}
foreach inst [$db_block getInsts] {
  if {![is_register $inst]} continue
  lappend registers $inst
  dict set register_by_name [plain_name $inst] $inst
  if {![dict exists $start_registers [plain_name $inst]]} {
    lappend new [plain_name $inst]
  }
}
puts "eco cones: [llength $registers] registers in $synth_netlist, [llength $new] new"

set changed {}
set cones {}
foreach register $registers {
  lassign [trace_cone $register] gates starts
  set reads_new 0
  foreach {net start} $starts {
    if {[lindex $start 0] eq "pin" && [lindex $start 1] in $new} {
      set reads_new 1
    }
  }
  set name [plain_name $register]
  if {$name in $new || $reads_new} {
    dict set cones $name [list $gates $starts]
    if {$name ni $new} {
      lappend changed $name
    }
  }
}
puts "eco cones: [llength $changed] changed registers: $changed"

# Write the registers, gates and start nets
set gates {}
set starts {}
set outputs {}
dict for {name cone} $cones {
  lassign $cone cone_gates cone_starts
  foreach inst $cone_gates {
    set pins {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && ([$iterm isInputSignal] || [$iterm isOutputSignal])} {
        lappend pins [[$iterm getMTerm] getName] [[$iterm getNet] getName]
      }
    }
    dict set gates [$inst getName] [list [[$inst getMaster] getName] $pins]
  }
  set starts [dict merge $starts $cone_starts]
  set register [dict get $register_by_name $name]
  lappend outputs $name [list [[$register getMaster] getName] [[[$register findITerm D] getNet] getName] \
    [expr {[[$register findITerm QN] getNet] eq "NULL" ? "" : [[[$register findITerm QN] getNet] getName]}]]
}
set channel [open $build/cones.tcl w]
puts $channel "# Written by flow/lib/eco_cones.tcl from $synth_netlist"
puts $channel [list set eco_new_registers $new]
puts $channel [list set eco_changed_registers $changed]
puts $channel [list set eco_registers $outputs]
puts $channel [list set eco_gates $gates]
puts $channel [list set eco_starts $starts]
close $channel
puts "eco cones: [dict size $gates] gates and [dict size $starts] start nets in $build/cones.tcl"
