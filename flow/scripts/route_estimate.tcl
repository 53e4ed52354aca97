# GLOBAL ROUTE ESTIMATE
# A global route of the placed design, without a clock tree, to read congestion before the
# later stages. Nothing is saved but the report.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
source $::env(FASTROUTE_TCL)
global_route -allow_congestion -verbose \
  -congestion_report_file $::env(REPORTS_DIR)/3_place_congestion.rpt
