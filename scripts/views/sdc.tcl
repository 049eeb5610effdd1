foreach lib $::env(VIEWS_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEWS_ODB)

# read as sign-off reads it after the tree
set ::clock_tree_built 1
source $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]

# four digits, the default, would write the core period as 9.7656
write_sdc -no_timestamp -digits 6 $::env(VIEWS_OUTPUT)
