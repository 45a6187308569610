# Timing of a placed or later database in one sign-off mode at one corner, with wire estimates from placement.
# REPORT_ODB, REPORT_MODE (func, shift or bist) and REPORT_CORNER (slow or fast) select the database, the mode's
# constraints and the corner. Only one corner is loaded, as at sign-off, since a divided clock's latency mixes
# the corners in a session with both. Clocks are propagated once the database has its trees (REPORT_TREE=1).
source $::env(SCRIPTS_DIR)/util.tcl

set mode [expr { [info exists ::env(REPORT_MODE)] ? $::env(REPORT_MODE) : "func" }]
set corner [expr { [info exists ::env(REPORT_CORNER)] ? $::env(REPORT_CORNER) : "slow" }]
set odb [expr { [info exists ::env(REPORT_ODB)] && $::env(REPORT_ODB) != "" ? $::env(REPORT_ODB) : "$::env(RESULTS_DIR)/3_place.odb" }]

# LIBRARIES
set libraries [expr { $corner == "fast" ? $::env(FAST_LIB_FILES) : $::env(SLOW_LIB_FILES) }]
foreach lib $libraries {
  read_liberty $lib
}
read_db $odb
if { [info exists ::env(REPORT_TREE)] && $::env(REPORT_TREE) } {
  set ::clock_tree_built 1
}
read_sdc $::env(KENORA_HOME)/constraints/kenora_$mode.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# CLOCK GROUPS
puts "TIMING mode $mode corner $corner database [file tail $odb]"
foreach clock {core_clk line_clk tdm_bclk mic_clk scan_clk} {
  if { [llength [get_clocks -quiet $clock]] == 0 } {
    continue
  }
  foreach delay {max min} {
    set path [find_timing_paths -path_group $clock -path_delay $delay -sort_by_slack -group_path_count 1]
    if { [llength $path] == 0 } {
      puts "TIMING $clock $delay no paths"
      continue
    }
    puts [format "TIMING %s %s worst slack %.3f ns" $clock $delay [get_property [lindex $path 0] slack]]
  }
}

# PORTS
foreach {direction ports} {
  from {a_rx b_rx pdm_data* tdm_din* rst_n scan_en}
  to {a_tx* b_tx* tdm_dout* tdm_fsync line_lock bist_done bist_fail}
} {
  foreach port $ports {
    foreach delay {max min} {
      set path [find_timing_paths -$direction [get_ports $port] -path_delay $delay -group_path_count 1]
      if { [llength $path] > 0 } {
        puts [format "TIMING %s %s %s worst slack %.3f ns" $direction $port $delay [get_property [lindex $path 0] slack]]
      }
    }
  }
}

report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -fields {slew cap fanout} -digits 3
report_checks -path_delay min -digits 3
