# usage: DRC_DB=ODB DRC_OUT=DIR openroad -exit drc_check.tcl
#   markers of the detailed router's own checker and antenna violations on a routed database
read_db $::env(DRC_DB)
set_thread_count 4

drt::check_drc -output_file $::env(DRC_OUT)/check_drc.rpt
check_antennas -report_file $::env(DRC_OUT)/antenna.rpt -verbose
