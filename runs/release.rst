Release run
===========

The release run is ``make signoff`` on a fresh clone of the repository with
an empty build folder. Since commit a5126d8, ``make signoff`` gives
``signoff run`` the ``--release`` flag at both levels. A release runs every
check, leaves nothing open, and counts only the design's own testbench for
the mutant and coverage checks, not an extra bench such as the tile's own.

The run was started on a clone of commit 603a78f, whose flow and
constraints are those of the signed-off builds, on eight threads. It
was stopped in the top's second ECO round.
The clone was then brought to commit be01e32, which changes only
documents and the top's hand-off timing views, and ``make signoff`` went on
from the first unfinished stage. The changed view merge script rewrote the
tile's Liberty views with the same content, so no stage of the top was
redone.

To save time, the steps of the ``signoff`` target were
then run as separate commands on the same build folder, from a clone of
commit a5126d8. The tile's ``signoff run --release`` ran while the top's
last ECO round was built, the top's ran once the top's views were written,
and ``make own-checks`` ran last, with ``SIGNOFF_TILE`` pointed at the
tile's output folder and eight threads. The ``make signoff`` of the earlier
clone was stopped at the start of its own ``signoff`` step, which lacked
the flag.

Each stage's output was compared with the same file of the stage-by-stage
build that passed sign-off. A database that differs in its bytes was
written out as DEF from both builds and compared again, a SPEF without its
date line, and a GDS record by record without the dates of its library and
cells.

Stages
------

============================ ============= ========================================
Stage                        Finished      Against the signed-off build
============================ ============= ========================================
hash_tile synthesis          22:50         database the same; netlist differs only in source paths
hash_tile floorplan to CTS   22:52         the same
hash_tile global route       22:55         the same as DEF
hash_tile detailed route     00:06         the same as DEF, SPEF the same
hash_tile ECO and final      00:51         the same as DEF, SPEF the same, GDS the same
hash_tile views              00:54         LEF, netlist and Liberty the same
navan_hash synthesis to GR   01:05         the same
navan_hash detailed route    02:21         the same, SPEF the same
navan_hash first ECO round   03:43         the same, SPEF the same
navan_hash second ECO round  07:53         the same, SPEF the same
navan_hash third ECO round   09:33         the same
navan_hash final and GDS     09:35         the same, SPEF the same, GDS the same
navan_hash views             09:38         LEF, netlist, SDC and Liberty the same, SPEF and GDS the same
============================ ============= ========================================

Times are those of the output files (22:50 on the first day to the next
morning). The tile took two hours from an empty folder. The top's detailed
route and first ECO round took 76 and 82 minutes. The second ECO round's
finish time includes the stop and the move to commit be01e32. Its run
after the restart took 130 minutes and the third round 100, longer than in
the stage-by-stage build for the same routing iterations, while sign-off
runs shared the machine. The views of the top are compared with those that the flow of
commit be01e32 wrote from the stage-by-stage build.

Sign-off
--------

Both levels pass with ``--release``. The tile's run took 54 minutes on
three cores while the top was built, and the top's took 26 minutes on
twelve:

.. code-block:: text

   signoff run signoff/hash_tile.toml --release -j 3 --out build/signoff/hash_tile_release
   PASS  slack        45 of 45 items passed, 2483 s
   PASS  mutants      2 of 2 items passed, 3265 s
           note: survivor 27 (all): rtl/tile_input.sv:23: u_config.rst_n stuck at 1 in 'if (!rst_n) begin', in the logic of u_input.cfg_read_s2
   PASS  record       18 of 18 items passed, 0 s
   figures: ... setup_slack_ns=0.001133 hold_slack_ns=0.009752 timed_endpoints=29656 ...
   SIGNOFF PASS hash_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

   signoff run signoff/navan_hash.toml --release -j 12 --out build/signoff/navan_hash
   PASS  slack        45 of 45 items passed, 615 s
   PASS  ir           2 of 2 items passed, 1192 s
   PASS  mutants      2 of 2 items passed, 1324 s
   PASS  drc          3 of 3 items passed, 1552 s
   PASS  record       19 of 19 items passed, 0 s
   figures: ... power_mw=123.62 period_ns=0.833 setup_slack_ns=0 hold_slack_ns=0.008069 timed_endpoints=39364 ...
   SIGNOFF PASS navan_hash: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Checks that had nothing to judge are listed as not applicable, with
``signoff``'s own reasons. Neither configuration freezes anything
(``frozen``), because no ECO has been asked for, and neither lists a
committed view to rebuild (``rebuilt``) or a planted fault (``faults``). The
kit has no antenna rules (``antenna``). The tile holds no macro
(``macros``) and no hardened block (``levels``), and it has no goal with a
bound (``goals``), because the throughput and latency goals belong to the
top.

At a release the tile's mutant figure is that of the top's workload test
alone, 29 of 30 (96.7% against the limit of 85%). The survivor is caught by
the tile's own testbench, which a release does not count, and the top
cannot reach it (*Testbench coverage and mutants*). The top's figure is 30 of 30.
The ``lock`` check passed at both levels, and ``record`` found every main
figure within 2% of ``runs/signoff.csv``.

The project's own checks, ``make own-checks`` on the two output folders,
all pass:

.. code-block:: text

   UTILIZATION PASS: hash_tile 54.00% to 58.23%, navan_hash 66.99% to 68.47% (hash_tile starts at 54% +- 0.5 by target)
   SLVT_SHARE PASS: hash_tile 0.0%, navan_hash 0.0% SLVT (at most 25%)
   HOLD_BUFFERS PASS: hash_tile 1.74%, navan_hash 6.21% of cell area in hold buffers (instances named hold<N>, eco_hold_<N> and eco_third_hold_<N>), under 8% by target
   PHASE_SEPARATION PASS: closest phases 1 to 2 at slow, 2.049 ns apart (at least 2.0 ns)
   CHAINS PASS: 48 chains of 779 to 784 flops (0.6% apart), 48 lockup latches, 9 flops outside the chains, crossings none
   FLAT_TIMING PASS: 3 modes at slow and fast, worst hold 0.006 ns (func fast), worst setup 0.000 ns (func slow)
   SCAN_SHIFT_SIM PASS: 48 chains, 784 bits each, 37632 bits checked
   SHIFT_IR PASS: VDD 0.50%, VSS 0.44% at 1.25 times the shift power, at most 3.0% per rail
   FOUR-STATE PASS

They took 30 minutes on eight threads. The IR maps that they wrote in the
clone are the same as those in the repository, and the chain map differs
only in the name of the tile's folder in its header line.

The same two ``--release`` runs were also made on the stage-by-stage build,
with four cores each, before the release build was finished. They gave
SIGNOFF PASS with the same figures (tile 27 passed, top 30 passed, in 54 and
83 minutes). Their summary lines are not kept.

Repeated with the new testbench
-------------------------------

Commit 9f68bda keeps the pure functions of the top's testbench out of line
in Verilator, which shortens its compilation and changes no run's output
(*Testbench coverage and mutants*). The bench is an input of the bench, coverage,
mutant and gate-level checks, so both ``--release`` runs were repeated at
commit 1aa4415 on the stage-by-stage build, side by side on four and eight
cores. Both pass with the figures above, in 22 and 27 minutes:

.. code-block:: text

   signoff run signoff/hash_tile.toml --release -j 4 --out build/signoff/hash_tile_release_tb
   PASS  gatesim      2 of 2 items passed, 1089 s
   PASS  mutants      2 of 2 items passed, 1308 s
           note: survivor 27 (all): rtl/tile_input.sv:23: u_config.rst_n stuck at 1 in 'if (!rst_n) begin', in the logic of u_input.cfg_read_s2
   figures: ... setup_slack_ns=0.001133 hold_slack_ns=0.009752 timed_endpoints=29656 ...
   SIGNOFF PASS hash_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

   signoff run signoff/navan_hash.toml --release -j 8 --out build/signoff/navan_hash_release_tb
   PASS  gatesim      22 of 22 items passed, 785 s
   PASS  mutants      2 of 2 items passed, 1043 s
   PASS  drc          3 of 3 items passed, 1619 s
   figures: ... power_mw=123.62 period_ns=0.833 setup_slack_ns=0 hold_slack_ns=0.008069 timed_endpoints=39364 ...
   SIGNOFF PASS navan_hash: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The project's own checks do not read this testbench and were not run again.

Drop and cell counts
--------------------

The summary lines above give one drop a level. The rails and the cell
counts below were read from the output folders of these two runs and from
the final layouts of the same build:

================ ============================== ==================================
Figure           hash_tile                      navan_hash
================ ============================== ==================================
IR drop, VDD     1.428 mV, 0.204%               12.555 mV, 1.794%
IR drop, VSS     1.556 mV, 0.222%               11.526 mV, 1.647%
Placed cells     22,712 and 820 taps (23,532)   16,850 and 2,705 taps (19,555)
================ ============================== ==================================

The drops are the worst node of ``ir/VDD.voltage.csv`` and
``ir/VSS.voltage.csv`` against 0.7 V, the placed cells are ``signoff``'s
``placed_cells`` figure, and the taps are the ``TAPCELL`` instances in each
level's final DEF. With eight tiles the block holds 207,811 placed cells
with taps. The shift workload's power, 22.3 mW at TT (2.84 mW at the top
and 2.41 to 2.46 mW a tile), is printed by the project's shift IR check
(``make own-checks``) on the same layouts.

Top sign-off on the tile's derated views
----------------------------------------

The top's sign-off now reads the tile's derated views at SS and TT and its
early view at FF (*Hand-off timing models*, section Tile views). The tile's
layout and its first views did not change, so only the top's ``--release``
run was repeated, on the stage-by-stage build, on seven cores with seven
threads. The first repeat, at commit 063c9b7 on views that took the tile's
``clk`` as a sharp edge, passed in 29 minutes with the figures above (its
summary lines are not kept). The
second, on the views tabled by the slew at ``clk`` as well, passes in 28
minutes, and its worst hold at FF moves into a tile:

.. code-block:: text

   signoff run signoff/navan_hash.toml --release -j 7 --out build/signoff/navan_hash_release_clock
   PASS  slack        45 of 45 items passed, 466 s
   PASS  drc          3 of 3 items passed, 1490 s
   figures: ... power_mw=123.62 period_ns=0.833 setup_slack_ns=0 hold_slack_ns=0.004369 timed_endpoints=39364 ...
   SIGNOFF PASS navan_hash: 30 passed; not applicable: frozen, antenna, rebuilt, faults

   hold/func/FF    0.008069 ns, u_delay_line.quarter[0].phv_d2[57]$_DFF_P_/QN to u_delay_line.quarter[0].phv_d2[56]$_DFF_P_/SI
                -> 0.004369 ns, scan_in[45] to u_tile_7/scan_in[3]
   setup/func/TT   0.035272 ns -> 0.028584 ns, u_tile_7/scan_out[1] to scan_lockup_43/D
   setup/func/FF   0.11078 ns -> 0.11589 ns, u_tile_7/scan_out[0] to scan_lockup_42/D

Flat timing reads 6.2 ps of hold on that path, so the view is 1.8 ps
pessimistic there (tile 7 has the slowest clock edge). ``signoff`` takes
``--record`` only without ``--release``, so a working run with ``--record``
wrote the new hold figure into ``runs/signoff.csv``.
The project's own checks read netlists and parasitics, not the tile's
Liberty, and were not run again.


Top sign-off on the tile's measured output arcs
-----------------------------------------------

The tile's derated and early views now take their output arcs from the
tile at each load (*Hand-off timing models*, section Output arcs at a
load), and its first views and layout did not change. The top's
``--release`` run was repeated on the same build, on seven cores, and
passes in 25 minutes. Only paths that start at a tile output moved, by
under 0.1 ps:

.. code-block:: text

   signoff run signoff/navan_hash.toml --release -j 7 --out build/signoff/navan_hash_release_arcs
   PASS  slack        45 of 45 items passed
   SIGNOFF PASS navan_hash: 30 passed; not applicable: frozen, antenna, rebuilt, faults

   setup/func/TT   0.028584 ns -> 0.028496 ns, u_tile_7/scan_out[1] to scan_lockup_43/D
   setup/func/FF   0.11589 ns -> 0.11582 ns, u_tile_7/scan_out[0] to scan_lockup_42/D
   hold/func/FF    0.004369 ns, scan_in[45] to u_tile_7/scan_in[3] (unchanged)

Power moved by under 0.01 uW. The working run with ``--record`` was repeated too.
The project's own checks read netlists and parasitics, not the tile's
Liberty, and were not run again.


Top on the sign-off views
-------------------------

Since commit 28b68e4 every stage of the top's flow reads the tile's derated
and early views (*navan_hash clock tree, routing and ECO*, section Flow on
the sign-off views). The tile's flow did not change, so its build folder
from the release run above was kept, and the stamps of its stages found
every input the same. The top was built by ``make navan_hash-final`` and
``make navan_hash-views`` from an empty folder in a checkout of the flow,
on twelve threads. Its first two ECO rounds ran with the flow of commit
4ca2899 and the third round and final stage with that of commit 28b68e4,
which changed only the third round's script. The steps of the
``signoff`` target were then run as separate commands from a clone, as
before. The tile's ``--release`` run gives the same figures as above, and
its ``report.json`` reads ``setup_slack_ns`` 0.001133 and ``hold_slack_ns``
0.009752. The
top's run went after a working run with ``--record``, which wrote its new
figures into ``runs/signoff.csv``:

.. code-block:: text

   signoff run signoff/hash_tile.toml --release -j 3 --out build/signoff/hash_tile
   SIGNOFF PASS hash_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

   signoff run signoff/navan_hash.toml --release -j 12 --out build/signoff/navan_hash
   PASS  slack        45 of 45 items passed, 246 s
   PASS  ir           2 of 2 items passed, 384 s
   PASS  mutants      2 of 2 items passed, 615 s
   PASS  drc          3 of 3 items passed, 906 s
   PASS  record       19 of 19 items passed, 0 s
   figures: ... cell_area_um2=2582.4 wire_length_um=5.1662e+05 power_mw=124.83 period_ns=0.833 setup_slack_ns=0 hold_slack_ns=0.002168 ...
   SIGNOFF PASS navan_hash: 30 passed; not applicable: frozen, antenna, rebuilt, faults

   ir    drop/VDD 1.7961 % (at most 2), 12.6 mV at u_tile_5 (180.279, 29.343)
   ir    drop/VSS 1.6446 % (at most 2), 11.5 mV at u_tile_7 (420.039, 29.727)
   slack hold/capture/FF  0.002168 ns, u_scan_enable.per_phase[1].enable$_DFF_P_/QN to u_read_return.column[1].rdata_column[18]$_DFF_P_/SE
   slack hold/func/FF     0.008108 ns, u_delay_line.quarter[2].phv_d3[64]$_DFF_P_/QN to u_delay_line.quarter[2].phv_d3[63]$_DFF_P_/SI

The project's checks ran on the output folders of the tile's run and of the
top's working run, which judged the same layout, netlists and parasitics,
with three threads:

.. code-block:: text

   UTILIZATION PASS: hash_tile 54.00% to 58.23%, navan_hash 66.99% to 68.44% (hash_tile starts at 54% +- 0.5 by target)
   SLVT_SHARE PASS: hash_tile 0.0%, navan_hash 0.0% SLVT (at most 25%)
   HOLD_BUFFERS PASS: hash_tile 1.74%, navan_hash 6.64% of cell area in hold buffers (instances named hold<N>, eco_hold_<N> and eco_third_hold_<N>), under 8% by target
   PHASE_SEPARATION PASS: closest phases 1 to 2 at slow, 2.005 ns apart (at least 2.0 ns)
   CHAINS PASS: 48 chains of 779 to 784 flops (0.6% apart), 48 lockup latches, 9 flops outside the chains, crossings none
   FLAT_TIMING PASS: 3 modes at slow and fast, worst hold 0.002 ns (capture fast), worst setup 0.000 ns (func slow)
   SCAN_SHIFT_SIM PASS: 48 chains, 784 bits each, 37632 bits checked
   SHIFT_IR PASS: VDD 0.50%, VSS 0.44% at 1.25 times the shift power, at most 3.0% per rail
   FOUR-STATE PASS

The shift power at TT is 22.4 mW in all (top 2.99 mW, tiles 2.41 to 2.46
mW). The top holds 16,822 cells and 2,705 taps, so the block has 207,783
placed cells with taps. The chain map, the IR maps and the layout pictures
in the repository come from this top. Sign-off's setup figure is 0 because
scan lockup latches that borrow time read exactly zero, and the flow's final
report gives +9.5 ps at the worst flop (*navan_hash clock tree, routing and
ECO*, section Flow on the sign-off views).

Flat timing, from the logs of the ``flat_timing`` check above:

============= ================ ================
Mode          Setup at SS      Hold at FF
============= ================ ================
func          0.0 ps           +8.1 ps
shift         +782 ps          +8.1 ps
capture       +782 ps          +2.2 ps
============= ================ ================

Setup in func reads 0.0 at the lockup latches, as in sign-off.

Two margins are thin. The phases lie 2.005 ns apart at their closest,
against 2.049 ns on the earlier top. The check's slow-corner log gives the
pair. Phase 1 arrives last, at 1,142.7 ps, at the D2 flop
``u_delay_line.quarter[1].phv_d2[93]``, whose clock the first two ECO
rounds delayed (net ``eco_clock_delay_net_5515574``) to give its late
input paths more time at the slow corner in func. The phase clocks ride
the functional tree, so that delay reaches phase 1 too. Phase 2 arrives
first, at 647.2 ps, at the lockup latch ``scan_lockup_13``. On the earlier
top the same kinds of cell gave 1,089.4 ps (another D2 flop) and 638.5 ps.
A query of the final top in func at SS alone, on the final report's setup
(``flow/navan_hash/final_report.tcl``), finds an ECO clock delay at 108 of
the 512 D2 flops. Their setup slack at D starts at +9.5 ps
(``phv_d2[101]`` of quarter 2, the top's worst flop), and
``phv_d2[93]`` of quarter 1 has +31.7 ps. Since the ECO does not weigh the
phase separation when it delays a D2 clock, a limit there would trade func
setup of the D2 flops against the phase margin.

The worst hold, +2.2 ps in capture at FF, runs from the phase 1 scan-enable
flop to the SE pin of a read-return flop on phase 1. Its data path is an
inverter, the test-mode AND gate and one buffer, 66 ps in all, and the
launch and capture clocks leave the clock mux through separate chains of
delay buffers. Both margins pass, and neither was worked on.

Release run on the current flow
-------------------------------

To cover the flow of commits 4ca2899 and 28b68e4 with one ``make signoff``
from a fresh clone, the release run was started again on a clone of commit
fe52004, whose flow and constraints are those of commit 28b68e4, with an
empty build folder. The tile's part ended in 1 hour 55 minutes. Every
database of the tile, from synthesis to the final layout, matches the build
of the top on the sign-off views byte for byte. Its views match too, apart
from the date line of each SPEF and the dates of the GDS library and cells,
and its synthesized netlist differs only in its source paths. The top's
databases from synthesis to the second ECO round also match byte for byte,
and so do the SPEF files of its detailed route and both rounds apart from
their date lines. The top's detailed route and first two rounds took 55, 56
and 55 minutes on twelve threads.

The tile's ``signoff run --release`` ran beside the top's flow on three
cores and passed in 21 minutes with the same figures:

.. code-block:: text

   signoff run signoff/hash_tile.toml --release -j 3 --out build/signoff/hash_tile_release
   PASS  slack        45 of 45 items passed, 740 s
   PASS  mutants      2 of 2 items passed, 1274 s
           note: survivor 27 (all): rtl/tile_input.sv:23: u_config.rst_n stuck at 1 in 'if (!rst_n) begin', in the logic of u_input.cfg_read_s2
   PASS  drc          3 of 3 items passed, 1280 s
   PASS  record       18 of 18 items passed, 0 s
   figures: ... power_mw=11.313 period_ns=0.833 setup_slack_ns=0.001133 hold_slack_ns=0.009752 timed_endpoints=29656 ...
   SIGNOFF PASS hash_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

The run went on through the top's third ECO round into its final stage.
Its build folder and log were then lost before the rest was read, so the
third round's database was not compared, the final stage, the top's
sign-off and the project's checks of this run are not known, and the
release run of the current top is still open.

The release run was started again on a clone of commit 6f03034, which
differs from fe52004 only in documents, the ``ci`` target and the model's
tests, with an empty build folder. The tile's part took 2 hours 6 minutes,
69 minutes of it in detailed routing. Its ``signoff run --release``, run
beside the top's flow on three cores, passed in 32 minutes with the same
figures as above:

.. code-block:: text

   figures: ... power_mw=11.313 period_ns=0.833 setup_slack_ns=0.001133 hold_slack_ns=0.009752 ...
   SIGNOFF PASS hash_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

The top's global route gave -27.7 ps WNS, -78 ps TNS and +5.6 ps hold, and
its detailed route -39.6 ps, -896 ps and -23.1 ps at 2,498 um2, as in the
build of commit 4ca2899 in *Runs*. Its detailed route took 66 minutes and
its first two ECO rounds 62 and 60 minutes on twelve threads. The run was
stopped in the third round, so the top's final stage, its sign-off and the
project's checks of this run were not reached, and no database of it was
compared byte for byte, since the earlier builds were no longer at hand.
