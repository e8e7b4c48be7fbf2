# navan_hash second ECO round, on the extraction of the first round's result
#
# It repairs only where the first round's route left a miss, since each
# round routes its touched nets again.

set eco_input 5_5_eco
set eco_output 5_6_eco
set eco_setup_trigger 0
set eco_route_every_net 0
source flow/navan_hash/eco.tcl
