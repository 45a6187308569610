# Stops with an error where any cell's supply pin is on no net. Sourced by flow/eco.tcl before it writes the
# database; run alone, it reads the database named by CHECK_ODB.
if { [info exists ::env(CHECK_ODB)] } {
  read_db $::env(CHECK_ODB)
}
set unconnected 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] == "NULL" } {
      incr unconnected
    }
  }
}
if { $unconnected > 0 } {
  utl::error FLW 951 "$unconnected supply pins are on no net."
}
puts "supplies: every supply pin is on a net"
