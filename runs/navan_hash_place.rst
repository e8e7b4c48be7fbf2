navan_hash placement on provisional tile views
==============================================

The top was placed before the tile flow wrote any views, on a provisional
abstract and Liberty of the planned tile (126.1 x 63.2 um, every signal pin on
the south edge, 60 ps setup and 90 ps clock-to-output at SS, made by
``flow/navan_hash/provisional_tile.py``). The die came out at 565.9 x
168.5 um: four tiles and three 8.2 um channels across, a 30.2 um east strip,
and a 40 um spine between the rows.

Placed at SS in func with ideal clocks, the top met setup with no margin and
had no hold miss at FF before any hold repair. Global routing of the placed
top showed no overflow, with 14.3% of the routing used (M2 29.6%, M7 0.6%).

=================================== ========
Path                                Slack
=================================== ========
S1 to tile 3's pins (broadcast)     +0.5 ps
Input ports to S1 through decode    +57.5 ps
Tile ``cfg_rdata`` to column reg    +334 ps
Column register to S6               +253 ps
S6 to ``phv_out``                   +185 ps
S6 to ``result``                    +66 ps
=================================== ========

The broadcast is the path to watch. It runs from one S1 flop per bit at the
west end to tile 3's pins 450 um east, and the provisional views put the
tile's own pin-to-S2 time at a guess. These figures are therefore estimates
until the real tile views replace the provisional ones. The real tile is
smaller (109.6 x 55.1 um core), which shortens the spine. If the broadcast
fails after the clock tree, the plan's spare spine register is the fix.

Cells: 13,508 placed (6,389 of them buffers, mostly the broadcast trees and
port buffers) plus 2,949 taps; 3,468 scan flops and the nine test-control
flops left plain.
