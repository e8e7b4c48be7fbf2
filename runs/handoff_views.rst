Hand-off timing models
======================

The top's timing models are what chip integration times the block with, so
we compared them with the block itself. The models of the top built by the
flow of commit 6a3fd73 were 15 to 44 ps optimistic at every input and 17 to
45 ps optimistic in hold at every output, and with a load on the outputs
their setup was up to 34 ps optimistic at 20 fF. The views now carry the
derate in the input checks, come with an early view for hold, are tabled by
the slew at the clock port and take their output arcs from the block at each
load, and they agree with the block within 0.4 ps wherever they were
compared. The tile's views, which the top's sign-off reads, got the same
corrections.

What the model writer leaves out
--------------------------------

``write_timing_model`` ignores ``set_timing_derate``. The tile's FF model at
an input slew of 50 ps, written from the final tile with the SDC's 0.95 and
1.05, with 1.0, and with 0.90 and 1.10, came out the same apart from the
library name. A reader derates a model's delay arcs like any cell's, but not
its setup and hold checks, so the checks at the inputs lack 5% of the clock
and data paths inside the block.

That explains most of the gap between the tile views and flat timing at tile
0's ``phv_data[194]`` (11.1 ps of hold at FF, in *navan_hash clock tree, routing and
ECO*, section Third round). The view misses 5% of the clock path to
``u_input.phv_s2[194]`` (134 to 136 ps) and of the 12.8 ps input buffer,
about 7.4 ps. These are figures of the tile timed alone without derates,
while the same record's 140.7 ps of clock and 12.2 ps of buffer are flat
timing of the top with the SDC's derates. The views are also written from a
sharp clock edge at ``clk``, and the top's tree delivers 14.5 ps of slew
there at FF. In the tile alone,
the clock reaches that flop at 132.5 ps with a sharp edge, 134.8 ps at 10
ps of slew and 136.8 ps at 20 ps, so about 3.2 ps later. Together that is
about 10.6 of the 11.1 ps.

Each output has one arc, at its late arrival, so hold at the outputs read
from the model was 17 to 30 ps optimistic at FF.

OpenSTA and port loads
----------------------

OpenSTA reduces a net's parasitics with the port load that it has at the
first timing, and keeps that reduced model. A ``set_load`` given later in
the same session is timed only once the SPEF is read again. At
``result_index[83]`` (SS, 19.5 fF port net), with the SDC read before any
timing, the port's arrival was 943.3 ps with the SDC's 5 fF. After a later
``set_load 0`` it stayed 943.3 ps, and it was 925.6 ps once the SPEF was
read again. A later ``set_load 30`` gave 908.9 ps, earlier than no load at
all, and 1036.8 ps after a second read. These sessions followed sign-off's
own order (SPEF, SDC, SPEF again) on the layout and extraction of the top's
``--release`` run on the tile's derated views, from a scratch folder.

Our first probe of this changed the load within one session, and we read
its figures as OpenSTA ignoring a load below the net's own capacitance.
That was wrong. The flow's sessions and sign-off's read the SDC before any
timing, and sign-off reads the SPEF again after the SDC, so both time the
SDC's 5 fF on every output. A model written after a second ``set_load`` in
one session also keeps the first load, which is why the views are written
in sessions of their own.

Changes
-------

``flow/navan_hash/views.tcl`` now does three things more at each corner.

* After the models, it times every data input (``phv_in_*``, ``scan_in``)
  from a sharp ``core_clk`` edge with no input delay, at each of the six
  slews, with the SDC's derates and without. ``merge_views.py`` adds the
  difference in slack to the input's setup and hold (22 to 27 ps of hold on
  ``phv_in_data`` at FF and 38 to 47 ps of setup at SS).
* In a second session, with the SDC's port loads left out, it writes a model
  without loads and the early arrival of every output with no load.
* ``flow/navan_hash/early_view.py`` writes ``navan_hash_CORNER_early.lib``
  from the late view, with each output's delay at its early arrival for
  every load and its transitions from the model without loads.

The late views' output arcs are unchanged. The tile's views got the same
two corrections later (section Tile views below). The second session and
``early_view.py`` were later replaced by output arcs measured at each load
(section Output arcs at a load).

Comparison
----------

A netlist that holds one ``navan_hash`` instance was timed in OpenSTA on the
views (``read_liberty -max`` the view, ``-min`` the early view, propagated
clocks, 5% derate, 8 and 25 ps uncertainty, a sharp ``core_clk`` edge, zero
input and output delays, no port load, input slew 50 ps). The routed top of
the flow of commit 6a3fd73 was timed the same way with its cells, the
tile views, the flow's extraction and the SDC's derates. The table gives the
model's slack minus the block's over every input (562) and every PHV and
result output (746). A positive figure is optimistic.

=========== ================ ================ ================ ================
Corner      Input setup      Input hold       Output setup     Output hold
=========== ================ ================ ================ ================
FF before   +15.5 to +25.6   +15.8 to +25.5   -18.6 to -4.3    +17.0 to +29.8
FF after    0.0              0.0              -18.6 to -4.3    0.0
SS before   +24.7 to +43.2   +25.5 to +44.0   -20.5 to -7.4    +32.3 to +45.3
SS after    0.0              0.0              -20.5 to -7.4    0.0
=========== ================ ================ ================ ================

At FF, inputs also agreed within 0.01 ps at a slew of 200 ps and with a
port load of 5 and 20 fF on the outputs. Outputs with a load were
compared later (section Output arcs at a load). The TT
views, the ``scan_out`` ports and the shift and capture modes were not
compared. The comparison was run outside the flow, from a scratch folder, and is
not part of ``make``.

The views were rebuilt with ``make navan_hash-views`` on the final top of
the flow of commit 6a3fd73 (all 794 outputs moved, 1,124 checks corrected in
each corner). No layout changed.


Clock slew at core_clk
----------------------

The models above were written from a sharp edge at ``core_clk``. A chip's
clock arrives with some slew, and the block's first trunk buffer slows with
it, which moves every arc and check. ``flow/navan_hash/views.tcl`` now writes each model
and each correction at 0, 20, 40 and 80 ps on ``core_clk`` as well, and
``flow/common/clock_slew_view.py`` joins the four views of a corner into
one, whose checks are tabled by the data pin's slew and the clock's, and
whose arcs by the clock's slew and the load.

We ran the comparison above again at 40 ps on ``core_clk`` (the block on
the tile's derated and early views, section Tile views), with the views
written before (sharp) and after (tabled). The table gives the model's
slack minus the block's, in ps. A positive figure is optimistic.

=========== ================ ================ ================ ================
Corner      Input setup      Input hold       Output setup     Output hold
=========== ================ ================ ================ ================
FF sharp    -5.6             +6.2             -12.5 to +1.9    -5.6
FF tabled   0.0              0.0              -18.7 to -4.3    0.0
SS sharp    -9.6             +10.5            -10.0 to +3.2    -9.6
SS tabled   0.0              0.0              -20.5 to -7.4    0.0
=========== ================ ================ ================ ================

At 0 ps the tabled views agree with the block as before. The output setup
column is the SDC's 5 fF, which the late views counted on top of a
reader's load (section Output arcs at a load).
The comparison was run outside the flow, from a scratch folder, on the ports of
``phv_in`` and the PHV and result outputs.


Tile views
----------

The tile's views had the same two faults and a third one. They take
``clk`` as a sharp edge, while the top's tree gives it 12 to 21 ps of slew
at FF and 22 to 38 ps at SS (tiles 3 and 7 are the slowest). At 20 ps the tile's clock
reaches its flops about 4.5 ps later. The top's sign-off and the top's own
views read these views. The top's flow reads them too, so we left
``hash_tile_CORNER.lib`` as it is, since a change to it rebuilds the top
from synthesis, and added two views beside it:

* ``hash_tile_CORNER_derated.lib``: ``flow/hash_tile/views.tcl`` writes the
  models at 0, 20, 40 and 80 ps on ``clk`` as well as at the six data slews,
  and times each data input with and without the SDC's derates at each pair
  of slews. ``merge_views.py`` adds the difference to the checks at each
  clock slew, and ``flow/common/clock_slew_view.py`` joins the four
  views into one, whose checks are tabled by both slews and whose output
  arcs and clock tree arcs by the slew on ``clk``. The derate adds, with a
  sharp edge, 7.0 to 9.0 ps of hold and 6.8 to 9.2 ps of setup on
  ``phv_data`` at FF, and 11.3 to 14.7 and 10.7 to 14.1 ps at SS.
  ``scan_en``, whose tree is the deepest, gets the most (42.0 to 44.6 ps of
  setup at SS).
* ``hash_tile_CORNER_early.lib``: the same, with each output's delay tables
  moved by its late minus its early arrival, both at no load and without
  derate. The shift is up to 9.3 ps at FF, 12.9 ps at TT and 19.5 ps at SS
  (``flow/hash_tile/early_view.py``). A shift keeps the tables' load
  dependence, which is right here because the early and late paths of an output end in the same
  output buffer. (Both views' output arcs were later measured at
  each load, section Output arcs at a load.)

``signoff/navan_hash.toml`` now gives sign-off the derated views at SS and
TT and the early view at FF, and the top's ``views.tcl`` reads the derated
view for its models and the early view for its early arrivals. The top's
flow still read the first views then. Since commit 28b68e4 it reads the
derated and early views in every stage (*navan_hash clock tree, routing
and ECO*, section Flow on the sign-off views).

The tiles' pins of the final top (flow of commit 6a3fd73) were timed in
OpenSTA with the extraction of sign-off's release run and the func SDC, on
the first FF view, on the derated views with a sharp ``clk`` (commit
063c9b7) and with the clock slew tabled, from a scratch folder. Flat timing
is the project's own check of the release run, and its figure is for the
flop behind the pin.

=================================== =========== ============ ============ ========
Hold at FF in func, ps              First view  Derated,     Derated,     Flat
                                                sharp clk    clock slew
=================================== =========== ============ ============ ========
``u_tile_0/phv_data[194]``          17.1        9.8          6.5          6.0
``u_tile_4/phv_data[194]``          17.4        10.0         7.0          6.5
``u_tile_0/phv_data[187]``          18.3        10.8         7.5          7.7
``u_tile_7/scan_in[3]``             19.1        9.0          4.4          6.2
Worst from a tile output            22.6        15.5         18.4         \-
=================================== =========== ============ ============ ========

The gap to flat timing falls from 11 to 13 ps to between 1.8 ps pessimistic
and 0.5 ps optimistic. Tile 7's clock pin has the slowest edge (20.7 ps),
and its ``scan_in`` reads pessimistic. Outputs leave later with a slow
clock edge, so hold from the tiles grows again. At SS, setup into the tiles
reads 37.6, 24.9 and 34.9 ps at the worst pin (``u_tile_3/phv_data[370]``),
since the derate costs and the later capture clock gives back. The early
view also serves setup at FF, where it reads paths from a tile up to 9.3 ps
early. The worst such path has more than 115 ps.

The top's views were written again with ``make navan_hash-views``. Only the
checks of the 48 ``scan_in`` ports moved, because every chain starts in a
tile. Against the views before any tile correction, their hold grew by 12.2
to 14.8 ps at FF and 22.1 to 28.4 ps at SS, and their setup by 4.8 to 7.0
and 4.7 to 10.6 ps. No layout changed.


Output arcs at a load
---------------------

With a load on its outputs, the top's late view was optimistic.
``write_timing_model`` times an output as its driver at the port net's
capacitance plus the reader's load, so the load acts at the driver, and
the resistance of the net between the driver and the port is left out. The
result nets are long, and in the block a load delays them about three times
as much as in the model. At ``result_index[83]`` at SS, 20 fF on the port
cost 73.8 ps in the block and 25.6 ps in a model written without the SDC's
load. The late view as written also counted the SDC's 5 fF in every arc,
and a reader's load came on top of it.

``flow/navan_hash/views.tcl`` now has a session, in place of the unloaded
one, that times every output of the block without derates at seven loads
(0, 2.5, 5, 10, 20, 40 and 80 fF) and at each of the four slews on
``core_clk``, and reads the SPEF again after each ``set_load``.
``flow/common/output_arcs.py`` writes the latest arrival and the slowest
edge into the late view, and the earliest arrival and the fastest edge into
the early view. Each table is indexed by the port's capacitance in the view
plus the load, as a reader looks it up. The script stops if an arrival or a
transition falls as the load grows, which a load set without a second read
of the SPEF would show. It replaces ``flow/navan_hash/early_view.py``,
and the session takes under a minute a corner. The views were rebuilt with
``make navan_hash-views`` on the final top (flow of commit 6a3fd73). No
layout changed.

The comparison of section Comparison was run again at 40 ps on ``core_clk``,
now with the same load on every PHV and result output. The block had the
load set before its SPEF was read again. The table gives the model's slack
minus the block's at SS, in ps, over the 746 outputs. A positive figure is
optimistic.

============ ================= ================= ================= =================
Load         Late view before  Early view before Model without the Views now,
                                                 SDC's load        setup and hold
============ ================= ================= ================= =================
0 fF         -20.5 to -7.4     0.0               0.0               0.0
5 fF         -18.7 to -5.2     -17.8 to -6.5     +0.2 to +13.7     0.0
20 fF        -18.0 to +34.0    -70.7 to -23.9    +0.8 to +54.5     0.0
============ ================= ================= ================= =================

The early view before gave every load the arrival at no load, which is safe
for hold but up to 71 ps pessimistic at 20 fF. The views now agree with the
block within 0.01 ps at every load of their tables that was timed (0, 5, 10,
20 and 40 fF at SS, and 0, 5, 20 and 40 fF at FF). Between the tables'
points they are within 0.36 ps (7 fF at 40 ps, and 15 fF at 30 ps on
``core_clk``, at SS and FF), and the input checks are unchanged. At TT, and
on the 48 ``scan_out`` ports at TT and SS, they agree within 0.01 ps at 0, 5
and 20 fF as well. The comparison was run outside the flow, from a scratch
folder, and is not part of ``make``.

The tile's views now take their output arcs the same way, from
``flow/hash_tile/views.tcl`` at the same loads, and
``flow/common/output_arcs.py`` serves both levels in place of both
``early_view.py`` scripts. Each tile output is driven by a buffer beside
its pin, so the model writer's arcs had been nearly right. The same
comparison on the tile (its derated and early views against the final tile,
20 ps on ``clk``, 67 outputs) gave, in ps:

============ ================ ================ ================ ================
Load         Setup before     Hold before      Setup now        Hold now
============ ================ ================ ================ ================
5 fF         +0.2 to +0.5     -0.4 to -0.2     0.0              0.0
7 fF         \-               \-               +0.0 to +0.1     -0.1 to 0.0
20 fF        +0.8 to +1.7     -1.4 to -0.6     0.0              0.0
40 fF        +1.7 to +4.3     -3.8 to -1.3     0.0              0.0
============ ================ ================ ================ ================

The figures are at SS, and FF agrees within 0.1 ps. The top's nets on tile
outputs are at most 12.8 fF (median 1.4 fF) in sign-off's SS extraction.
The tile's first views, which the top's flow then read, came out byte for
byte the same. The top's views were then written again on the tile's new views, and
the comparison at SS at 0, 5 and 20 fF gave the same figures as above.
