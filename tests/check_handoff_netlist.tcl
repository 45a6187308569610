# Usage: CHECK_NETLIST=<netlist> CHECK_ODB=<final database> CHECK_DIR=<scratch folder>
#   openroad -no_splash -exit tests/check_handoff_netlist.tcl
# in the flow's environment (TECH_LEF, SC_LEF, ADDITIONAL_LEFS, LIB_FILES and YOSYS_EXE). A netlist whose name
# ends in _pwr.v has supply pins.

set handoff_view netlist
source [file join [file dirname [info script]] handoff_common.tcl]
need_files {CHECK_NETLIST CHECK_ODB}
need_settings {CHECK_DIR YOSYS_EXE LIB_FILES}
set netlist $::env(CHECK_NETLIST)
set view [file tail $netlist]
set supplies [string match *_pwr.v $view]
set stem [scratch_stem $view]

# FINAL DATABASE
# Spacers (fill, I/O filler and corner cells), covers (bond pads) and cells without a Liberty view carry no
# logic, and the netlists leave them out.
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(CHECK_ODB)
set expected [dict create]
set connections [dict create]
set masters [dict create]
set left_out 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set kind [$master getType]
  if { [string match *SPACER $kind] || [string match COVER* $kind] || [get_lib_cells -quiet */$name] == "" } {
    incr left_out
    continue
  }
  dict incr expected $name
  dict set masters $name $master
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getSigType] in {POWER GROUND} } {
      set net [$iterm getNet]
      set key [list [[$iterm getMTerm] getName] [expr { $net == "NULL" ? "" : [$net getName] }]]
      dict incr connections $key
    }
  }
}

# LINK WITH YOSYS
# Every cell must exist in the libraries and every connection must name one of its pins. The Liberty views
# have no supply pins, so the netlist with supplies is linked against interfaces taken from the cells' LEF.
set script [open $stem.ys w]
if { $supplies } {
  set stubs [open $stem.stubs.v w]
  dict for {name master} $masters {
    set ports [dict create]
    foreach mterm [$master getMTerms] {
      set direction [dict get {INPUT input OUTPUT output INOUT inout} [$mterm getIoType]]
      if { [regexp {^(.*)\[(\d+)\]$} [$mterm getName] -> base index] } {
        dict lappend ports $base [list $direction $index]
      } else {
        dict set ports [$mterm getName] [list [list $direction]]
      }
    }
    set lines {}
    set names {}
    dict for {port bits} $ports {
      set id [expr { [regexp {^[A-Za-z_][A-Za-z0-9_]*$} $port] ? $port : "\\$port " }]
      lappend names $id
      set direction [lindex $bits 0 0]
      if { [llength [lindex $bits 0]] == 1 } {
        lappend lines "  $direction $id;"
      } else {
        set indices [lmap bit $bits { lindex $bit 1 }]
        lappend lines "  $direction \[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\] $id;"
      }
    }
    puts $stubs "(* blackbox *)\nmodule $name ([join $names {, }]);\n[join $lines \n]\nendmodule"
  }
  close $stubs
  puts $script "read_verilog -lib $stem.stubs.v"
} else {
  foreach lib $::env(LIB_FILES) {
    puts $script "read_liberty -lib $lib"
  }
}
puts $script "read_verilog $netlist"
puts $script "hierarchy -check -top kenora_chip"
puts $script "tee -q -o $stem.counts select -count kenora_chip/c:*"
dict for {name count} $expected {
  puts $script "tee -q -a $stem.counts select -count kenora_chip/t:$name"
}
if { $supplies } {
  dict for {key count} $connections {
    lassign $key pin net
    puts $script "tee -q -a $stem.counts select -count kenora_chip/w:$net %x:+\[$pin\] kenora_chip/c:* %i"
  }
}
close $script
if { [catch { exec $::env(YOSYS_EXE) -q -l $stem.yosys.log -s $stem.ys } message] } {
  puts "HANDOFF netlist FAIL: $view does not link: [lindex [split [string trim $message] \n] end]"
  exit 1
}

# COUNTS
set in [open $stem.counts r]
set counts {}
foreach line [split [read $in] \n] {
  if { [regexp {^(\d+) objects\.$} $line -> count] } {
    lappend counts $count
  }
}
close $in
set wanted [expr { 1 + [dict size $expected] + ($supplies ? [dict size $connections] : 0) }]
if { [llength $counts] != $wanted } {
  fail_unchecked "Yosys gave [llength $counts] counts of $wanted ($stem.counts)"
}
set errors {}
set total [tcl::mathop::+ {*}[dict values $expected]]
set counts [lassign $counts count]
if { $count != $total } {
  lappend errors "$count instances in the netlist, $total in the database"
}
dict for {name want} $expected {
  set counts [lassign $counts count]
  if { $count != $want } {
    lappend errors "$name: $count instances in the netlist, $want in the database"
  }
}
set joined 0
if { $supplies } {
  dict for {key want} $connections {
    set counts [lassign $counts count]
    incr joined $count
    if { $count != $want } {
      lappend errors "pin [lindex $key 0] on net [lindex $key 1]: $count in the netlist, $want in the database"
    }
  }
}
foreach error [lrange $errors 0 19] {
  puts "  $error"
}
set summary "$view: $total instances of [dict size $expected] cells linked ($left_out without logic left out)"
if { $supplies } {
  append summary ", $joined supply pins on their nets"
}
if { [llength $errors] > 0 } {
  puts "HANDOFF netlist FAIL: [llength $errors] errors; $summary"
  exit 1
}
puts "HANDOFF netlist PASS: $summary"
