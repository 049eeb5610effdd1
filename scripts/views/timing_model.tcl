foreach lib $::env(VIEWS_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEWS_ODB)
read_spef $::env(VIEWS_SPEF)

read_sdc $::env(VIEWS_SDC)
report_tns
report_wns

write_timing_model -library_name gavdos_dfr_$::env(VIEWS_CORNER) -cell_name gavdos_dfr $::env(VIEWS_OUTPUT)
