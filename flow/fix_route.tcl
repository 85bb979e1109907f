# Routing of the nets that a metal-only change touched
# Every other net is special wiring in the scratch DEF and the fill near the
# change is blockage, so the router moves no wire of the start. The change
# stays on met1 to met3 with their vias: via3 and the layers above are kept
# whole, as are li1 and everything below it.
foreach lef $::env(ECO_LEFS) {
  read_lef $lef
}
read_def $::env(ECO_SCRATCH_DEF)
set_thread_count $::env(ECO_THREADS)

set_routing_layers -signal met1-met3 -clock met1-met3
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.1
global_route -guide_file $::env(ECO_GUIDES) -verbose

detailed_route -output_drc $::env(ECO_DRC_REPORT) -bottom_routing_layer met1 -top_routing_layer met3 \
  -or_seed 1 -verbose 1

check_antennas -report_file $::env(ECO_ANTENNA_REPORT)
write_def $::env(ECO_ROUTED_DEF)
