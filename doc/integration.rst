navan-hash integration notes
============================

The block is delivered as one hard macro, ``navan_hash``, of 508.464 x 156.600
um, which holds the eight ``hash_tile`` macros. The chip places it whole, feeds
it from its own bumps and connects its ports by abutment or short routes to
the previous and next match stages, the table SRAM block to the north and the
test controller to the south. What the ports do is given in *navan-hash
interface*, and the chains and phases for the tester in *navan-hash scan chain
and phase map*.


Views
-----

``make navan_hash-views`` writes the views from the final database into
``build/navan_hash/views``, and ``make hash_tile-views`` the tile's into
``build/hash_tile/views``. ``make`` builds both sets. The figures in this
section come from the views of the earlier top (release run, commit a5126d8),
as the run record *Hand-off timing models* gives them. The views of the top
of commit 28b68e4 are written by the same scripts, and their comparison with
flat timing was not repeated.

================================= ==============================================================
File                              Contents
================================= ==============================================================
``navan_hash.gds``                The layout, tiles and standard cells included
``navan_hash.lef``                Abstract: outline, signal pins, M9 supply pins, obstructions
``navan_hash.v``                  Netlist, tiles as ``hash_tile`` instances, no taps or fill
``hash_tile.v``                   The tile's netlist, for a flat netlist of the block
``hash_tile_SS_derated.lib``      The tile's timing model (also TT and FF, and ``_early``)
``navan_hash_SS.lib``             Timing model at SS, 0.63 V, 100 C (also TT and FF)
``navan_hash_SS_early.lib``       Early view of the same corner, for hold (also TT and FF)
``navan_hash.spef``               Parasitics of the top's own nets
``hash_tile_SS.spef``             Parasitics of one tile (the same for every corner)
``navan_hash_func.sdc``           Constraints of func, also shift and capture
================================= ==============================================================

Each timing model is written in an OpenROAD session of its own, from the
routed parasitics and the functional constraints, with the tiles' own models
inside. The inputs are left undriven for the model, so the arcs hold no
driver of ours. Setup and hold at each data input are tables of the slew at
the pin (5 to 320 ps). A model takes one slew at every input, so we write
one for each slew and ``flow/common/merge_views.py`` joins them. The input
buffers behind the pins are about 50 ps slower at SS at 250 ps than at a
sharp edge, which a single value at a sharp edge would hide. Every check
and arc is also tabled by the slew at ``core_clk`` (0 to 80 ps), because
the first buffer of the clock trunk slows with it, by about 6 ps at 40 ps
at FF. ``flow/common/clock_slew_view.py`` joins the views written at each
clock slew. The models cover func only. Shift and capture are timed on the
netlists and SPEFs with the mode SDCs.

The models carry no on-chip variation in their delay arcs, so the chip's
timing should derate them as it derates any cell. The setup and hold checks
at the inputs already hold the block's own 5% derate, because a reader does
not derate a check. OpenROAD's ``write_timing_model`` leaves the derate out
of every arc, so ``flow/navan_hash/views.tcl`` times each input from a sharp
``core_clk`` edge with and without the derate, and the difference is added
to its checks (22 to 27 ps of hold at FF on ``phv_in_data``, 38 to 47 ps of
setup at SS).

Each output has one arc in each view, taken from the block itself rather
than from the model writer. ``write_timing_model`` times an output as its
driver at the port net's capacitance plus the reader's load, and so leaves
out the net's resistance between the driver and the port, and the result
nets are long enough for that to matter (at ``result_index[83]`` at SS, 20
fF delays the port by 74 ps, where the model gave 26 ps). So
``flow/navan_hash/views.tcl`` times every output at 0 to 80 fF on the port
and 0 to 80 ps on ``core_clk``, and ``flow/common/output_arcs.py``
writes the latest arrival and the slowest edge into the late view, and the
earliest arrival and the fastest edge into the early view. The tables are
indexed by the port's capacitance in the view plus the load, which is how a
reader looks them up. Read the early view with ``read_liberty -min`` (or
the chip's equivalent) so that hold at the neighbours' inputs sees the
early arrival. Compared with the block (run record *Hand-off timing
models*, section Output arcs at a load), both views agree with it at the
tables' loads and within about 0.4 ps between them. A load above 80 fF is
extrapolated, and already gives the longest result nets over 1 ns of edge
at SS.

The tile's models are written in the same way, output arcs included, and
are also tabled by the slew at ``clk`` (0 to 80 ps), because the tile's
clock tree starts at that pin. ``hash_tile_SS_derated.lib`` holds the
tile's derate in its input checks and its late output arcs, and
``hash_tile_SS_early.lib`` its early output arcs. The top's sign-off and
the top's models read these two, and hold at the tile inputs reads within
2 ps of flat timing on them, and since commit 4ca2899 every stage of the
top's flow reads them too. ``hash_tile_SS.lib``, with a sharp clock edge
and the model writer's arcs, is the plain model, which the earlier top was
built on.

The SDCs are the project's mode constraints as the final layout resolves them.
Port delays count from a named reference register at the mean clock arrival
(see *navan-hash interface*, section Functional port timing), and the written
files name that register. The SPEFs of the two levels join at the tile pins.
``scripts/spef_stitch.py`` writes them into one flat SPEF, which is how the
project's own flat timing reads the block.


Floorplan and layers
--------------------

The PHV enters on the west edge and leaves on the east, results leave on the
north edge above each tile's column, and the test ports are on the south edge.
Signals are routed on M1 to M7, and the abstract blocks M1 to M9 over the
whole outline, so the chip routes nothing across the block. The block must
not be mirrored or rotated, because the port edges follow the pipeline
direction.


Power
-----

VDD and VSS come only from bumps over the block. The block's grid assumes a
50 um bump array in a checkerboard, VDD and VSS alternating, each bump a 20
um pad on M9 over the block's M9 straps. The array is centred on the die
between two bump columns and on a bump row, which puts the first VDD bump at
(29.232, 28.300) um from the block's origin. The M9 straps run north to south
every 10 um, 2.0 um wide, two of each net under every pad. The abstract gives
these straps as the supply pins.

The static IR budget is shared out between the levels: 0.4% for a tile below
its M6 pins and 2.0% for the top from the bumps to the tile pins, within the
3% of the specification at 1.25 times the peak power. A chip bump map with a
coarser pitch or a different offset breaks that budget and needs a new IR run
of the block.


Clocks and resets
-----------------

``core_clk`` enters on the west edge and reaches the registers through the
block's own tree, so its insertion delay is in the timing models. The
neighbouring stages' port registers must see ``core_clk`` at the same arrival
as the block's port registers, at every corner. ``test_clk`` runs only in test
and is asynchronous to ``core_clk``. ``core_rst_n`` and ``test_rst_n`` are
asynchronous at the ports and synchronized inside.

``test_mode`` is static while the block runs. It must be low in mission mode,
which also holds every scan enable low whatever the state of the test-control
flops.
