hash_tile clock tree, routing and ECO
=====================================

This is the first run of the tile through every stage to GDS and views, at
commit 124d4d1 with the ECO stage's net renaming that is committed with this
record, from a clean build folder on six threads.

Input hold
----------

The last placed run (commit 46d2de7) took 2,729 hold buffers after the clock
tree, about 900 of them on the PHV inputs. Their budget let an input change at
the mean clock edge, while each one leaves a top S1 flop clocked at that edge
and crosses the spine through two or more buffers. The tile's SDCs now give
the PHV and configuration inputs a minimum delay of 50 ps in every mode, and
the tile's port budget in ``signoff/hash_tile.toml`` says the same. Flat timing
at the top checks the real hold on these paths.

==================== ================ ================
After the tree       46d2de7          124d4d1
==================== ================ ================
WNS at SS            -6.9 ps          +1.7 ps
Hold at FF           +8.3 ps          +8.3 ps
Hold buffers         2,729            737
==================== ================ ================

Stages
------

=============== ========= ========= ======== ========== ======== ============
Stage           WNS (ps)  TNS (ps)  Hold     Overflow   DRC      Cell area
=============== ========= ========= ======== ========== ======== ============
Placement       +2.7      0         +11.4    \-         \-       3,259 um2
Clock tree      +1.7      0         +8.3     \-         \-       3,506 um2
Global route    -2.2      -8.1      +3.3     0          \-       3,512 um2
Detailed route  -1.2      -1.2      +1.4     \-         0        3,512 um2
ECO             +0.6      0         +9.2     \-         0        3,518 um2
=============== ========= ========= ======== ========== ======== ============

WNS and TNS are setup at SS in func and hold is the worst slack at FF. Up to
global route the parasitics are estimated, and from detailed route on they are
extracted from the routed database.

The clock tree has 577 buffers. Its mean insertion delay is 236 ps at SS and
138 ps at FF, the clock-pin slew is at most 28 ps at SS, and the 592 port
registers sit within 13 ps of the mean at SS and 5 ps at FF.

Global routing first overflowed and cleared it in its extra iterations. The
worst path at global route runs from the ``rst_n`` port, 600 ps into the
cycle, through three AND levels into the predecoded read group register
(``u_config.read_group_s3``).

Detailed routing took 117 minutes on six threads. The lines below are its
first six iterations, which brought the violations down to 2. The seventh
ended with none (the Stages table gives 0), and its line is not kept:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 9316.
   [INFO DRT-0199]   Number of violations = 1297.
   [INFO DRT-0199]   Number of violations = 1001.
   [INFO DRT-0199]   Number of violations = 11.
   [INFO DRT-0199]   Number of violations = 3.
   [INFO DRT-0199]   Number of violations = 2.

In the first iteration most violations were end-of-line keep-outs and rechecks
on M2 and M3, where the cells' pins are reached. Each of the first three
iterations took about 20 minutes, which makes detailed routing most of the
tile's run time. The cause was not found in this run.

The routed tile missed setup by 1.2 ps at one endpoint and had 82 hold
endpoints inside the 10 ps margin and five slew misses. The ECO round on the
extracted route met them with 83 hold buffers, one buffer and one pin swap,
touching 170 nets. Its own detailed route then took 67 minutes (604
violations after the first pass, none after the fifth), about as long as a
full route of the same area. The final tile has 22,763 cells and 893 hold
buffers.

.. code-block:: text

   setup_wns_ps 0.6
   hold_wns_ps 9.2
   max_slew_violations 0
   clock_mean_slow_ps 236.5
   clock_pin_slew_slow_ps 30.6
   port_registers_slow_ps 13.7 off the mean at u_input.phv_s2[140]$_DFF_P_ (592 registers)

The timing views were written one corner at a time. With the 5% derates taken
out, the mean insertion delay that the top balances against is 196 ps at SS,
149 ps at TT and 123 ps at FF.

Antennas
--------

The platform's technology LEF has no antenna rules and no diode cell, so
``check_antennas`` has nothing to find and no repair runs.

Net names
---------

Placement repair named two inner nets ``scan_out[1]`` and ``scan_out[2]``,
and the chain stitching and ``buffer_ports`` later moved those ports onto
other nets. ``write_verilog`` writes such a net as the port bit itself, so a
tile netlist written as it stood gave each of those ports two drivers and
broke three of the six chains in every tile. The scan enable tree also named
each buffer and its output net alike, and a SPEF reader then took the net's
nodes for pins of the buffer. The ECO stage now renames both kinds of net
before it writes the final database.

Sign-off
--------

``signoff run signoff/hash_tile.toml`` on the final tile gave 25 checks
passed and two failed. ``record`` failed only because ``runs/signoff.csv`` had
no row yet, and a second whole run with ``--record`` wrote it. Setup and hold
pass in func, shift and capture at SS and FF, and so do the equivalence, LVS,
DRC, gate simulation, coverage and mutant checks (the summary lines of that
run are not kept). Static IR drop misses the tile's share of 0.4% by a
little:

.. code-block:: text

   FAIL  ir           0 of 2 items passed, 704 s
           fail drop/VDD: 0.40186 % (at most 0.4), 2.81 mV at clkbuf_3_3__f_clk_regs (53.244, 31.59)
           fail drop/VSS: 0.41071 % (at most 0.4), 2.88 mV at clkbuf_3_3__f_clk_regs (53.244, 31.32)

The mean drop over the cells is 0.40 mV against the 2.81 mV peak, and the
worst areas are the large clock buffers and the S2 row along the pin edge.
The drop is therefore local, in the M1 and M2 rails between the M5 straps,
which stand 5.4 um apart for each net. We ran the tile again with the M5 pitch
halved to 2.7 um as far as global route (WNS +5.8 ps, hold +4.6 ps, pins
placed as before) and compared the two grids with OpenROAD's
``analyze_power_grid`` at the same assumed activity:

===================== =============== ===============
VDD, same activity    M5 at 5.4 um    M5 at 2.7 um
===================== =============== ===============
Average drop          0.54 mV         0.24 mV
Worst drop            5.75 mV         3.04 mV
===================== =============== ===============

That comparison is not sign-off's figure, and the trial was not routed, but it
points to about 0.22% at sign-off. The finer grid goes into the next tile run.

Finer M5 grid
-------------

The tile was then built again from a clean build folder with the M5 straps
at 2.7 um (``flow/hash_tile/pdn.tcl``) and on eight threads in place of six.
Nothing else changed, and the chains came out as before. The whole flow took
2 hours 10 minutes, of which detailed routing took 77 minutes and the ECO's
route 43.

===================== ========= ========= ======== ===== ==========
Stage                 WNS (ps)  TNS (ps)  Hold     DRC   Cell area
===================== ========= ========= ======== ===== ==========
Clock tree            +1.7      0         +8.3     \-    3,506 um2
Global route          +5.8      0         +4.6     \-    3,511 um2
Detailed route        -1.7      -2        +5.5     0     3,511 um2
ECO, final            -1.9      -2        +9.8     0     3,514 um2
===================== ========= ========= ======== ===== ==========

The flow's final report leaves one endpoint 1.9 ps short after the ECO, on
``rst_n`` into ``u_config.read_group_s3[6]`` against the tile's 600 ps input
budget. The ECO had met it by 2.1 ps with pin swaps on its estimate. Sign-off
reads setup at +1.1 ps, which is the figure that counts, so the flow's report
is left as it stands. Its data and capture paths equal sign-off's to 0.1 ps.
The difference is the reference of the input delay, the register nearest the
mean clock arrival (``at_mean_arrival``). The flow's report loads the slow and
fast corners in one session and takes the register nearest the mean at both
(``u_config.g_column[3].g_word[0].column_mask_word[3]``, 256.5 ps at SS),
and sign-off, with SS alone, takes
``u_hash.partial_s4[591]`` at 253.5 ps. A session of the slow corner alone on
the flow's own extraction reads +1.1 ps with sign-off's register. A further
round with 10 ps of setup margin was started and stopped, since sign-off
passed without it.

``flow/hash_tile/final_report.tcl`` now reports each corner in a session of
its own, as sign-off does, and on the same final tile it reads setup +1.1
ps and hold +9.8 ps. The databases did not change, and the table above keeps
the report as it was first run.

``signoff run signoff/hash_tile.toml --record`` on the final tile:

.. code-block:: text

   PASS  slack        45 of 45 items passed
   PASS  ir           2 of 2 items passed
           drop/VDD: 0.204 % (at most 0.4), 1.43 mV at clkbuf_3_3__f_clk_regs (53.244, 31.59)
           drop/VSS: 0.22229 % (at most 0.4), 1.56 mV at clkbuf_3_3__f_clk_regs (53.244, 31.32)

The peak drop halved, as the trial at global route had shown, and stands at
the same clock buffer. The mean clock insertion that the top balances
against is 195 ps at SS and 122 ps at FF, within 1 ps of the previous tile.
The tile's LEF changed only in its obstructions, and its pins stand where
they were.

Congestion map
--------------

Global route keeps each gcell's usage and capacity in its database, and
``flow/common/congestion_map.py`` draws them from ``5_1_grt.odb`` of the
tile above (``runs/hash_tile_congestion.png``). Each 0.57 um gcell is
coloured by the fuller direction's share of tracks that are blocked or
carry a wire: pale under 50%, blue under 70%, yellow under 85%, orange
under 95%, red under 100% and purple when full. A blocked track counts as
used, so the M2 rails and the M5 and M6 straps raise every gcell, and the
figures are higher than the router's own report (M2 73%, M4 65%, M6 48%
of the free tracks in its log).

.. code-block:: text

   5_1_grt.odb: 19600 gcells outside macros, fuller direction's share of tracks blocked or in use
   at least 85%: 53.4% of gcells
   at least 95%: 8.3% of gcells
   over 100%: 0 gcells

No gcell is over its capacity. The gcells at 95% or more are nearly all in
the horizontal direction, in a band from x = 30 to 50 um over the whole
height of the tile, and the tile's edges stay below 70%. Detailed routing
ended with no DRC errors on this route.
