set io_offset [expr {$::env(IO_BONDPAD_SIZE) + $::env(IO_SEALRING_OFFSET)}]

add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground

make_fake_io_site -name IOLibSite -width 1 -height $::env(IO_LENGTH)
make_fake_io_site -name IOLibCSite -width $::env(IO_LENGTH) -height $::env(IO_LENGTH)
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite -corner_site IOLibCSite -offset $io_offset

# north, west to east
place_pads -row IO_NORTH \
  u_pad_core_clk \
  u_pad_vdd_north_0 u_pad_vss_north_0 u_pad_iovdd_north_0 u_pad_iovss_north_0 \
  u_pad_vdd_north_1 u_pad_vss_north_1 u_pad_iovdd_north_1 u_pad_iovss_north_1

# west, south to north
place_pads -row IO_WEST \
  u_pad_iovss_west_0 u_pad_iovdd_west_0 u_pad_vdd_west_0 u_pad_vss_west_0 \
  u_pad_dmd_data_0 u_pad_dmd_data_1 u_pad_dmd_data_2 u_pad_dmd_data_3 u_pad_dmd_data_4 u_pad_dmd_data_5 \
  u_pad_dmd_clk \
  u_pad_dmd_valid u_pad_dmd_data_6 u_pad_dmd_data_7 u_pad_dmd_data_8 u_pad_dmd_data_9 u_pad_dmd_data_10 \
  u_pad_dmd_data_11 \
  u_pad_vss_west_1 u_pad_vdd_west_1 u_pad_iovdd_west_1 u_pad_iovss_west_1

# east, south to north
place_pads -row IO_EAST \
  u_pad_mac_sop u_pad_mac_valid u_pad_mac_data_0 u_pad_mac_data_1 \
  u_pad_iovdd_east_0 u_pad_iovss_east_0 \
  u_pad_mac_data_2 u_pad_mac_data_3 u_pad_mac_data_4 u_pad_mac_data_5 u_pad_mac_data_6 u_pad_mac_data_7 \
  u_pad_mac_data_8 \
  u_pad_vdd_east_0 u_pad_vss_east_0 \
  u_pad_mac_clk \
  u_pad_mac_data_9 u_pad_mac_data_10 u_pad_mac_data_11 u_pad_mac_data_12 u_pad_mac_data_13 u_pad_mac_data_14 \
  u_pad_mac_data_15 \
  u_pad_iovdd_east_1 u_pad_iovss_east_1 \
  u_pad_mac_data_16 u_pad_mac_data_17 u_pad_mac_data_18 u_pad_mac_data_19 u_pad_mac_data_20 \
  u_pad_iovdd_east_2 u_pad_iovss_east_2

# south, west to east
place_pads -row IO_SOUTH \
  u_pad_iovdd_south_0 u_pad_iovss_south_0 \
  u_pad_rst_n u_pad_spi_sclk u_pad_spi_csn u_pad_spi_mosi u_pad_spi_miso u_pad_irq u_pad_test_mode u_pad_scan_en \
  u_pad_iovdd_south_1 u_pad_iovss_south_1

# corners, fillers and bond pads
# Some supply pads break the kit's rules where they abut another pad, so every
# gap in a row gets an I/O filler.
place_corners sg13g2_Corner
set fillers [regexp -all -inline {\S+} $::env(IO_FILLER_CELLS)]
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
  place_io_fill -row $row {*}$fillers
}
connect_by_abutment

place_bondpad -bond $::env(IO_BONDPAD_NAME) u_pad_* -offset [list 5.0 [expr {-1.0 * $::env(IO_BONDPAD_SIZE)}]]
remove_io_rows
