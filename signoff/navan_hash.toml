include = "signoff/navan_hash.limits.toml"
design = "designs/navan_hash.json"

# The tile's views from its own flow; -D tile=build/navan_hash/provisional
# gives the provisional ones of the planned size
[vars]
tile = "build/hash_tile/views"

[files]
synth = "build/navan_hash/1_synth.v"
odb = "build/navan_hash/6_final.odb"
gds = "build/navan_hash/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/navan_hash_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/navan_hash_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/navan_hash_capture.sdc"]

# The chain ports have no functional budget of their own, so func gives
# them the test modes' 40% of the period
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.333]
output_ns = [0.0, 0.333]

# The tile's checks hold its own derate, and at FF its outputs are at their
# early arrival, for hold. Setup at FF then reads paths from a tile up to
# 9.3 ps early, and flat timing reads both checks at both corners.
[[macro]]
name = "hash_tile"
lef = "$tile/hash_tile.lef"
gds = "$tile/hash_tile.gds"
lib = { slow = "$tile/hash_tile_SS_derated.lib", typical = "$tile/hash_tile_TT_derated.lib", fast = "$tile/hash_tile_FF_early.lib" }

# Resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func"]
reason = "asynchronous at the port, two-flop synchronizer on core_clk"

[[crossing]]
scheme = "other"
from = ["core_rst_n"]
modes = ["shift", "capture"]
reason = "the synchronizer flops are scan flops on phase 0, so shift reaches them through their scan muxes"

[[crossing]]
scheme = "reset"
from = ["test_rst_n"]
reason = "asynchronous at the port, two plain flops on test_clk ahead of the phase generator"

[[inserted]]
hold = { "SDFH*/SE" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's flops are replaced by scan flops and stitched after synthesis"

# Scan
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches of the scan chains, one at each junction of a tile chain and a top segment"

# Bumps, written by flow/navan_hash/bumps.tcl (make navan_hash-bumps): each pad's feed points on its net's M9 straps
[power]
sources.VDD = [
  ["M9", 21.732, 20.300],
  ["M9", 21.732, 24.300],
  ["M9", 21.732, 28.300],
  ["M9", 21.732, 32.300],
  ["M9", 21.732, 36.300],
  ["M9", 31.732, 20.300],
  ["M9", 31.732, 24.300],
  ["M9", 31.732, 28.300],
  ["M9", 31.732, 32.300],
  ["M9", 31.732, 36.300],
  ["M9", 21.732, 120.300],
  ["M9", 21.732, 124.300],
  ["M9", 21.732, 128.300],
  ["M9", 21.732, 132.300],
  ["M9", 21.732, 136.300],
  ["M9", 31.732, 120.300],
  ["M9", 31.732, 124.300],
  ["M9", 31.732, 128.300],
  ["M9", 31.732, 132.300],
  ["M9", 31.732, 136.300],
  ["M9", 71.732, 70.300],
  ["M9", 71.732, 74.300],
  ["M9", 71.732, 78.300],
  ["M9", 71.732, 82.300],
  ["M9", 71.732, 86.300],
  ["M9", 81.732, 70.300],
  ["M9", 81.732, 74.300],
  ["M9", 81.732, 78.300],
  ["M9", 81.732, 82.300],
  ["M9", 81.732, 86.300],
  ["M9", 121.732, 20.300],
  ["M9", 121.732, 24.300],
  ["M9", 121.732, 28.300],
  ["M9", 121.732, 32.300],
  ["M9", 121.732, 36.300],
  ["M9", 131.732, 20.300],
  ["M9", 131.732, 24.300],
  ["M9", 131.732, 28.300],
  ["M9", 131.732, 32.300],
  ["M9", 131.732, 36.300],
  ["M9", 121.732, 120.300],
  ["M9", 121.732, 124.300],
  ["M9", 121.732, 128.300],
  ["M9", 121.732, 132.300],
  ["M9", 121.732, 136.300],
  ["M9", 131.732, 120.300],
  ["M9", 131.732, 124.300],
  ["M9", 131.732, 128.300],
  ["M9", 131.732, 132.300],
  ["M9", 131.732, 136.300],
  ["M9", 171.732, 70.300],
  ["M9", 171.732, 74.300],
  ["M9", 171.732, 78.300],
  ["M9", 171.732, 82.300],
  ["M9", 171.732, 86.300],
  ["M9", 181.732, 70.300],
  ["M9", 181.732, 74.300],
  ["M9", 181.732, 78.300],
  ["M9", 181.732, 82.300],
  ["M9", 181.732, 86.300],
  ["M9", 221.732, 20.300],
  ["M9", 221.732, 24.300],
  ["M9", 221.732, 28.300],
  ["M9", 221.732, 32.300],
  ["M9", 221.732, 36.300],
  ["M9", 231.732, 20.300],
  ["M9", 231.732, 24.300],
  ["M9", 231.732, 28.300],
  ["M9", 231.732, 32.300],
  ["M9", 231.732, 36.300],
  ["M9", 221.732, 120.300],
  ["M9", 221.732, 124.300],
  ["M9", 221.732, 128.300],
  ["M9", 221.732, 132.300],
  ["M9", 221.732, 136.300],
  ["M9", 231.732, 120.300],
  ["M9", 231.732, 124.300],
  ["M9", 231.732, 128.300],
  ["M9", 231.732, 132.300],
  ["M9", 231.732, 136.300],
  ["M9", 271.732, 70.300],
  ["M9", 271.732, 74.300],
  ["M9", 271.732, 78.300],
  ["M9", 271.732, 82.300],
  ["M9", 271.732, 86.300],
  ["M9", 281.732, 70.300],
  ["M9", 281.732, 74.300],
  ["M9", 281.732, 78.300],
  ["M9", 281.732, 82.300],
  ["M9", 281.732, 86.300],
  ["M9", 321.732, 20.300],
  ["M9", 321.732, 24.300],
  ["M9", 321.732, 28.300],
  ["M9", 321.732, 32.300],
  ["M9", 321.732, 36.300],
  ["M9", 331.732, 20.300],
  ["M9", 331.732, 24.300],
  ["M9", 331.732, 28.300],
  ["M9", 331.732, 32.300],
  ["M9", 331.732, 36.300],
  ["M9", 321.732, 120.300],
  ["M9", 321.732, 124.300],
  ["M9", 321.732, 128.300],
  ["M9", 321.732, 132.300],
  ["M9", 321.732, 136.300],
  ["M9", 331.732, 120.300],
  ["M9", 331.732, 124.300],
  ["M9", 331.732, 128.300],
  ["M9", 331.732, 132.300],
  ["M9", 331.732, 136.300],
  ["M9", 371.732, 70.300],
  ["M9", 371.732, 74.300],
  ["M9", 371.732, 78.300],
  ["M9", 371.732, 82.300],
  ["M9", 371.732, 86.300],
  ["M9", 381.732, 70.300],
  ["M9", 381.732, 74.300],
  ["M9", 381.732, 78.300],
  ["M9", 381.732, 82.300],
  ["M9", 381.732, 86.300],
  ["M9", 421.732, 20.300],
  ["M9", 421.732, 24.300],
  ["M9", 421.732, 28.300],
  ["M9", 421.732, 32.300],
  ["M9", 421.732, 36.300],
  ["M9", 431.732, 20.300],
  ["M9", 431.732, 24.300],
  ["M9", 431.732, 28.300],
  ["M9", 431.732, 32.300],
  ["M9", 431.732, 36.300],
  ["M9", 421.732, 120.300],
  ["M9", 421.732, 124.300],
  ["M9", 421.732, 128.300],
  ["M9", 421.732, 132.300],
  ["M9", 421.732, 136.300],
  ["M9", 431.732, 120.300],
  ["M9", 431.732, 124.300],
  ["M9", 431.732, 128.300],
  ["M9", 431.732, 132.300],
  ["M9", 431.732, 136.300],
  ["M9", 471.732, 70.300],
  ["M9", 471.732, 74.300],
  ["M9", 471.732, 78.300],
  ["M9", 471.732, 82.300],
  ["M9", 471.732, 86.300],
  ["M9", 481.732, 70.300],
  ["M9", 481.732, 74.300],
  ["M9", 481.732, 78.300],
  ["M9", 481.732, 82.300],
  ["M9", 481.732, 86.300],
]
sources.VSS = [
  ["M9", 26.732, 70.300],
  ["M9", 26.732, 74.300],
  ["M9", 26.732, 78.300],
  ["M9", 26.732, 82.300],
  ["M9", 26.732, 86.300],
  ["M9", 36.732, 70.300],
  ["M9", 36.732, 74.300],
  ["M9", 36.732, 78.300],
  ["M9", 36.732, 82.300],
  ["M9", 36.732, 86.300],
  ["M9", 76.732, 20.300],
  ["M9", 76.732, 24.300],
  ["M9", 76.732, 28.300],
  ["M9", 76.732, 32.300],
  ["M9", 76.732, 36.300],
  ["M9", 86.732, 20.300],
  ["M9", 86.732, 24.300],
  ["M9", 86.732, 28.300],
  ["M9", 86.732, 32.300],
  ["M9", 86.732, 36.300],
  ["M9", 76.732, 120.300],
  ["M9", 76.732, 124.300],
  ["M9", 76.732, 128.300],
  ["M9", 76.732, 132.300],
  ["M9", 76.732, 136.300],
  ["M9", 86.732, 120.300],
  ["M9", 86.732, 124.300],
  ["M9", 86.732, 128.300],
  ["M9", 86.732, 132.300],
  ["M9", 86.732, 136.300],
  ["M9", 126.732, 70.300],
  ["M9", 126.732, 74.300],
  ["M9", 126.732, 78.300],
  ["M9", 126.732, 82.300],
  ["M9", 126.732, 86.300],
  ["M9", 136.732, 70.300],
  ["M9", 136.732, 74.300],
  ["M9", 136.732, 78.300],
  ["M9", 136.732, 82.300],
  ["M9", 136.732, 86.300],
  ["M9", 176.732, 20.300],
  ["M9", 176.732, 24.300],
  ["M9", 176.732, 28.300],
  ["M9", 176.732, 32.300],
  ["M9", 176.732, 36.300],
  ["M9", 186.732, 20.300],
  ["M9", 186.732, 24.300],
  ["M9", 186.732, 28.300],
  ["M9", 186.732, 32.300],
  ["M9", 186.732, 36.300],
  ["M9", 176.732, 120.300],
  ["M9", 176.732, 124.300],
  ["M9", 176.732, 128.300],
  ["M9", 176.732, 132.300],
  ["M9", 176.732, 136.300],
  ["M9", 186.732, 120.300],
  ["M9", 186.732, 124.300],
  ["M9", 186.732, 128.300],
  ["M9", 186.732, 132.300],
  ["M9", 186.732, 136.300],
  ["M9", 226.732, 70.300],
  ["M9", 226.732, 74.300],
  ["M9", 226.732, 78.300],
  ["M9", 226.732, 82.300],
  ["M9", 226.732, 86.300],
  ["M9", 236.732, 70.300],
  ["M9", 236.732, 74.300],
  ["M9", 236.732, 78.300],
  ["M9", 236.732, 82.300],
  ["M9", 236.732, 86.300],
  ["M9", 276.732, 20.300],
  ["M9", 276.732, 24.300],
  ["M9", 276.732, 28.300],
  ["M9", 276.732, 32.300],
  ["M9", 276.732, 36.300],
  ["M9", 286.732, 20.300],
  ["M9", 286.732, 24.300],
  ["M9", 286.732, 28.300],
  ["M9", 286.732, 32.300],
  ["M9", 286.732, 36.300],
  ["M9", 276.732, 120.300],
  ["M9", 276.732, 124.300],
  ["M9", 276.732, 128.300],
  ["M9", 276.732, 132.300],
  ["M9", 276.732, 136.300],
  ["M9", 286.732, 120.300],
  ["M9", 286.732, 124.300],
  ["M9", 286.732, 128.300],
  ["M9", 286.732, 132.300],
  ["M9", 286.732, 136.300],
  ["M9", 326.732, 70.300],
  ["M9", 326.732, 74.300],
  ["M9", 326.732, 78.300],
  ["M9", 326.732, 82.300],
  ["M9", 326.732, 86.300],
  ["M9", 336.732, 70.300],
  ["M9", 336.732, 74.300],
  ["M9", 336.732, 78.300],
  ["M9", 336.732, 82.300],
  ["M9", 336.732, 86.300],
  ["M9", 376.732, 20.300],
  ["M9", 376.732, 24.300],
  ["M9", 376.732, 28.300],
  ["M9", 376.732, 32.300],
  ["M9", 376.732, 36.300],
  ["M9", 386.732, 20.300],
  ["M9", 386.732, 24.300],
  ["M9", 386.732, 28.300],
  ["M9", 386.732, 32.300],
  ["M9", 386.732, 36.300],
  ["M9", 376.732, 120.300],
  ["M9", 376.732, 124.300],
  ["M9", 376.732, 128.300],
  ["M9", 376.732, 132.300],
  ["M9", 376.732, 136.300],
  ["M9", 386.732, 120.300],
  ["M9", 386.732, 124.300],
  ["M9", 386.732, 128.300],
  ["M9", 386.732, 132.300],
  ["M9", 386.732, 136.300],
  ["M9", 426.732, 70.300],
  ["M9", 426.732, 74.300],
  ["M9", 426.732, 78.300],
  ["M9", 426.732, 82.300],
  ["M9", 426.732, 86.300],
  ["M9", 436.732, 70.300],
  ["M9", 436.732, 74.300],
  ["M9", 436.732, 78.300],
  ["M9", 436.732, 82.300],
  ["M9", 436.732, 86.300],
  ["M9", 476.732, 20.300],
  ["M9", 476.732, 24.300],
  ["M9", 476.732, 28.300],
  ["M9", 476.732, 32.300],
  ["M9", 476.732, 36.300],
  ["M9", 486.732, 20.300],
  ["M9", 486.732, 24.300],
  ["M9", 486.732, 28.300],
  ["M9", 486.732, 32.300],
  ["M9", 486.732, 36.300],
  ["M9", 476.732, 120.300],
  ["M9", 476.732, 124.300],
  ["M9", 476.732, 128.300],
  ["M9", 476.732, 132.300],
  ["M9", 476.732, 136.300],
  ["M9", 486.732, 120.300],
  ["M9", 486.732, 124.300],
  ["M9", 486.732, 128.300],
  ["M9", 486.732, 132.300],
  ["M9", 486.732, 136.300],
]
