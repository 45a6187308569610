# PAD RING
# Pads are listed west to east on the north and south rows and south to north on
# the east and west rows.  Every pad sits apart from its neighbours, so the gaps
# take I/O fillers and no two supply pads abut.

set north_pads {
  tdm_din_0 tdm_din_1 tdm_dout_0 tdm_dout_1 tdm_fsync tdm_bclk test_mode
  iovdd_n0 core_clk iovss_n0
  scan_en rst_n bist_en bist_done bist_fail line_lock
}

# Core supply at the south end, the middle and near the north end, A line in between. The last slot
# holds I/O supply, since a core supply pad there reaches past the core ring and gets no joint (run 05).
set west_pads {
  vss_w0 vdd_w0 iovss_w0 a_tx_en a_tx iovdd_w0
  vdd_w1 a_clk vss_w1
  iovss_w1 a_rx iovdd_w1 vdd_w2 vss_w2 iovss_w2 iovdd_w2
}

# I/O supply in front of the keep-out, core supply facing the MAC columns,
# B line at the north end beside framer B
set east_pads {
  iovss_e0 iovdd_e0 iovss_e1 iovdd_e1
  vdd_e0 vss_e0 vdd_e1 vss_e1 vdd_e2 vss_e2
  b_rx iovss_e2 b_clk iovdd_e2 b_tx b_tx_en
}

# Microphone pads west of the keep-out, each clock beside its two data lines
set south_pads {
  pdm_data_0 pdm_data_1 pdm_clk_0 pdm_data_2 pdm_data_3 pdm_clk_1
  iovdd_s0 iovss_s0
  pdm_data_4 pdm_data_5 pdm_clk_2 pdm_data_6 pdm_data_7 pdm_clk_3
  iovdd_s1 iovss_s1
}

set io_offset [expr { $::env(IO_BONDPAD_SIZE) + $::env(IO_SEALRING_OFFSET) }]
set row_start [expr { $io_offset + $::env(IO_LENGTH) }]
set die [ord::get_die_area]
set row_length [expr { [lindex $die 2] - [lindex $die 0] - 2 * $row_start }]
set core [ord::get_core_area]
set pad_width $::env(IO_WIDTH)

add_global_connection -net {VDD} -pin_pattern {^vdd$} -power
add_global_connection -net {VSS} -pin_pattern {^vss$} -ground
add_global_connection -net {IOVDD} -pin_pattern {^iovdd$} -power
add_global_connection -net {IOVSS} -pin_pattern {^iovss$} -ground

make_fake_io_site -name IOLibSite -width 1 -height $::env(IO_LENGTH)
make_fake_io_site -name IOLibCSite -width $::env(IO_LENGTH) -height $::env(IO_LENGTH)
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite -corner_site IOLibCSite \
  -offset $io_offset

# Pad cells are found by the u_pad_<name> level above them, whether the cell is
# that instance itself or sits inside a pad wrapper.
set pads [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] isPad] && [regexp {^u_pad_([A-Za-z0-9_]+?)(?:[./\\].*)?$} [$inst getName] -> name] } {
    dict set pads $name [$inst getName]
  }
}

proc place_pad_row { row names first pitch pads } {
  set location $first
  foreach name $names {
    if { ![dict exists $pads $name] } {
      utl::error FLW 920 "No pad cell for $name."
    }
    place_pad -row $row -location [expr { round($location) }] [dict get $pads $name]
    set location [expr { $location + $pitch }]
  }
}

# North, west and east rows spread evenly, pad centres at the middle of equal slots
set pitch [expr { $row_length / 16.0 }]
set first [expr { $row_start + ($pitch - $pad_width) / 2.0 }]
place_pad_row IO_NORTH $north_pads $first $pitch $pads
place_pad_row IO_WEST $west_pads $first $pitch $pads
place_pad_row IO_EAST $east_pads $first $pitch $pads

# The south row ends its signal pads 20 um short of the keep-out and puts the last
# two I/O supply pads in front of it, so no pad wire crosses the keep-out.
set keepout_west [expr { [lindex $core 2] - $::env(KEEPOUT_SIZE) }]
set south_pitch [expr { ($keepout_west - 20.0 - $row_start) / 14.0 }]
set south_first [expr { $row_start + ($south_pitch - $pad_width) / 2.0 }]
place_pad_row IO_SOUTH [lrange $south_pads 0 13] $south_first $south_pitch $pads
place_pad_row IO_SOUTH [lrange $south_pads 14 15] [expr { $keepout_west + 60.0 }] 110.0 $pads

place_corners sg13g2_Corner

set placed [llength [concat $north_pads $west_pads $east_pads $south_pads]]
if { $placed != [dict size $pads] } {
  utl::error FLW 921 "Placed $placed pads, the netlist has [dict size $pads]."
}

set io_fillers [regexp -all -inline {\S+} $::env(IO_FILLER_CELLS)]
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
  place_io_fill -row $row {*}$io_fillers
}

connect_by_abutment

place_bondpad -bond $::env(IO_BONDPAD_NAME) u_pad_* -offset [list 5.0 -$::env(IO_BONDPAD_SIZE)]

remove_io_rows
