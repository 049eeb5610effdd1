set work [expr {[info exists ::env(ORFS_WORK)] ? $::env(ORFS_WORK) : "build/orfs"}]
set results $work/results/ihp-sg13g2/gavdos_dfr/base
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set database [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "$results/3_place.odb"}]

# slow corner alone
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $platform/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
read_liberty $work/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_slow_1p08V_125C.lib
read_db $database
read_sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : "flow/sdc/flow.sdc"}]
source $platform/setRC.tcl
estimate_parasitics -placement

report_tns
report_wns
report_worst_slack -max
report_worst_slack -min


# ten worst setup paths over all groups
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack -format summary
