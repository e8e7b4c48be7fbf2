include = "signoff/hash_tile.limits.toml"
design = "designs/hash_tile.json"

[files]
synth = "build/hash_tile/1_synth.v"
odb = "build/hash_tile/6_final.odb"
gds = "build/hash_tile/6_final.gds"

# The tile's own testbench, run beside the top's workload run
[[extra_bench]]
top = "hash_tile_tb"
files = ["tb/hash_tile_tb.sv"]
plusargs = ["+seed=1"]

[[mode]]
name = "func"
sdc = ["constraints/hash_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hash_tile_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/hash_tile_capture.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "The floorplan stage swaps every flop for its scan twin and stitches the chains from scan_in to scan_out. The RTL has the scan ports, with scan_out tied low."

# Port budgets of the tile's own. In functional mode the top's broadcast
# from S1 uses all but 600 ps of the cycle before each input, and no input
# changes sooner than 50 ps after the edge; its S6 and column registers
# need all but 550 ps after each output.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.05, 0.6]
output_ns = [0.0, 0.55]

# In shift and capture every port gets 40% of the phase period. The PHV
# and configuration inputs still come from the top's S1 flops, no sooner
# than 50 ps after the edge.
[[timing.port]]
name = "*"
modes = ["shift", "capture"]
input_pct = [0.5, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0
