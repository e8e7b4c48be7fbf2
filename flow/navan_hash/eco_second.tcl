# navan_hash second ECO round, on the extraction of the first round's result
#
# It repairs only where the first round's route left a miss. Like the first
# round it routes every net again, because its route of only the touched
# nets broke three input port nets that it had not touched (DRT-0206,
# phv_in_data[102], [108] and [464], 1 pin not visited).

set eco_input 5_5_eco
set eco_output 5_6_eco
set eco_setup_trigger 0
set eco_route_every_net 1
source flow/navan_hash/eco.tcl
