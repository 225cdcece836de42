source flow/top/config.tcl
set work $::env(ECO_WORK)
set_thread_count $::env(ECO_THREADS)

# the held nets come in as special wires, so that the router routes the listed nets alone and never
# rips up another net's wire
read_lef $TECH_LEF
read_lef $CELL_LEF
read_lef $TILE_LEF
read_def $work/held.def
set_routing_layers -signal $ROUTE_SIGNAL_LAYERS -clock $ROUTE_CLOCK_LAYERS

# Markers left here do not stop the stage, which judges the spliced database. On a trial edit of four
# nets this session kept one Metal2 spacing marker against a held net through all its passes, which
# neither the router's check of the spliced database nor the kit's DRC deck on a clip of the merged GDS
# around it found.
global_route -verbose
detailed_route -output_drc $work/scratch_drc.rpt -droute_end_iter $FIX_ITERATION -verbose 1
write_db $work/routed.odb
