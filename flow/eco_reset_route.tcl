# Routing of the nets that the reset ECO changed
# Every other net is special wiring in the scratch DEF, so the router takes
# it as fixed metal and moves no wire of release 1.2.
foreach lef $::env(ECO_LEFS) {
  read_lef $lef
}
read_def $::env(ECO_SCRATCH_DEF)
set_thread_count $::env(ECO_THREADS)

source $::env(ECO_FASTROUTE_TCL)
global_route -guide_file $::env(ECO_GUIDES) -verbose

detailed_route -output_drc $::env(ECO_DRC_REPORT) -bottom_routing_layer met1 -top_routing_layer met4 \
  -or_seed 1 -verbose 1

check_antennas -report_file $::env(ECO_ANTENNA_REPORT)
write_def $::env(ECO_ROUTED_DEF)
