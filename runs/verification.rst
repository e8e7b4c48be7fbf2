Testbench coverage and mutants
==============================

We ran the function checks of ``signoff`` (1.6d, three cores, default mutant
draw) on the RTL at two ways. The tile is tested where it stands, as
``dut.u_tile_0`` of the top's workload test, and by a short testbench of its
own at its ports (see Reset survivors).

.. code-block:: text

   signoff run signoff/navan_hash.toml --only lock,design,bench,coverage,mutants
   signoff run signoff/hash_tile.toml --only lock,design,bench,coverage,mutants

The first pass had the ten committed runs. No run set ``test_mode``, so the
clock muxes never passed a phase and the phase generator and the scan enables
did nothing that a port could show. At the tile, the workload run had no
configuration read and never cleared an enable bit, which left the read path
uncovered.


Changes to the testbench
------------------------

A new run, ``+test=test_mode +seed=8``, enters test mode with ``test_clk``
running. It follows the tester's ``test_rst_n`` protocol, shifts for twelve
phase periods with ``scan_en`` high and random inputs, then captures with
``core_clk`` stopped high. In capture each PHV is held for ten phase periods and
the outputs are compared with the function of the held PHV. Because the
interface does not say which phase launches which part of the PHV, a write is
held one period longer in data than in valid, so that every sample a tile takes
is the same write. The key masks are written to zero, so each tile's result
is its seed. The run writes the enable bits and then their inverse, reads SEED
back from every tile, and checks that ``test_rst_n`` alone freezes the outputs
while the inputs change. It then leaves test mode, applies ``core_rst_n``,
writes every register again and runs 800 checked slots of random traffic with
``scan_en`` high or toggling. The first shift, with random inputs, is not
checked, because after scan insertion the flops carry chain data. A later case
of the same run checks a shift under held configuration data, as described
below.

The workload run now reads back every address of every tile after
configuration, clears and sets the enable bits, and sweeps every container
through every select field of every tile with the whole key unmasked, before
its sustained window. The window itself is unchanged (8.000 lookups a cycle,
latency 6).


Checks in shift
---------------

Until now the bench checked nothing while ``scan_en`` was high, and four top
mutants survived that act only then. The test-mode run now has a case that
shifts under a stream of lookups and checks the block's ports during and after
the shift. The checks rest on these statements:

============================================ ==============================================
Source                                       Statement
============================================ ==============================================
navan-hash interface, Scan enable            Phase p's enable drives the ``scan_en`` ports
                                             of tiles p and p+4
navan-hash interface, Ports of ``hash_tile`` A tile's ``scan_en`` opens the clock gates of
                                             all configuration words and forces the key
                                             bits at the column-mask AND gates to zero
navan-hash interface, Ports of ``hash_tile`` A write takes ``phv_data[47:16]``
navan-hash plan, Configuration path          Each 32-bit configuration word has its own
                                             clock gate, and CONTROL may use a plain enable
navan-hash interface, Lookup                 With a zero key every hash bit is its seed bit
============================================ ==============================================

The RTL has no scan path until insertion, so a flop clocked in shift takes its
functional input, just as in capture, which the capture checks already rely
on. Under a held lookup stream with the enables set, every result in shift is
therefore the tile's seed, and every gated word loads the write data at each
edge of its phase. We hold one word W in containers 1 and 2 of every PHV and
change the other containers every phase period, so that a key that is not
forced to zero moves the results. The seeds are written to W beforehand, so the
seed check holds whether or not the clock gates open. Bit 0 of W is 1 and every
CONTROL is written to 1 first, so CONTROL holds 1 after the shift whether it has
a clock gate or a plain enable. The bits of W above the 28-bit seed are 1, which
keeps those key and mask bits live. The case adds about 3 us of simulated time
to the run and about 0.1 s of wall time.

The case then checks, with ten phase periods of settling as in capture:

* in shift, for 24 phase periods, that ``result_valid`` is ``ff`` and that every
  tile's index and tag are its seed,
* after the shift, in capture, that KEY_MASK word 0 and one more gated word
  (SELECT, KEY_MASK, SEED or a column-mask word) of every tile read back W under
  its word mask,
* and that four lookups give the hash of W as SELECT, key mask, every column-mask
  word and seed.

None of this rests on which top flops run on which phase, nor on the stage from
which a gated word takes its data, since every PHV carries the same word.


RTL and netlist
---------------

``signoff`` runs every bench run on the RTL and again in gate simulation, on
the synthesized netlist and on the final one. Scan flops are inserted after
synthesis, so the synthesized netlist still has no chains. In the final
netlist every flop except the nine test-control flops is on a chain (navan-hash
interface, Chains), and in shift it takes chain data. The result registers, the
S1 register and the tiles' configuration words then shift chain data, and none
of the checks above holds. The first gate simulation of a final netlist (a
sign-off try on the RTL of commit 33dc58a, with the provisional tile) failed
the test-mode run at the first shift period::

   BENCH FAIL edge 1492: test mode: shift zeroes the key and opens the clock gates: shift, period 0: result_valid 9a, expected ff

The bench therefore finds out at the ports whether the block has its chains.
The interface ties ``scan_out`` low until scan insertion, and afterwards
``scan_out`` carries chain data, inverted at every flop. A monitor samples
``scan_out`` at every falling ``test_clk`` edge in test mode while
``test_rst_n`` is high, and a bit seen high marks the block as scan-inserted.
The shift case decides after its ten settling periods, when the monitor has
already watched the first shift, every capture check and the settling, and it
prints the branch that it takes::

   shift checks: block without chains, scan_out low through test mode
   shift checks: scan-inserted block, scan_out first high at test_clk edge 1 after a restart

The second line is from the final netlist, where ``scan_out`` is already high
after the first test reset, before any shift.

The monitor also checks the chain phases. Chain i = 6t + j runs through chain j
of tile t and shifts on that tile's phase (navan-hash scan chain and phase
map), and phase p rises at the ``test_clk`` edges 3+p, 7+p and so on after a
release by the tester's order. The bench counts edges from each such release
and fails if ``scan_out[i]`` changes at any edge other than a rising edge of
its chain's phase. It stops counting when ``test_rst_n`` or ``test_mode``
falls, because entering a test reset can add a phase edge.

=================================================== ======================= =================
Check in the test-mode run                          No chains (RTL,         Chains (final
                                                    synthesized netlist)    netlist)
=================================================== ======================= =================
Results are the seeds in 24 shift periods           checked                 not run
``scan_out`` moves in at least one of them          not run                 checked
``scan_out`` stays low through the shift case       checked                 not run
Gated words read back W after the shift             checked                 not run
Four lookups through the reloaded words             checked                 not run
SEED reads and lookups after new seeds in capture   not run                 checked
``scan_out[i]`` changes only on its chain's phase   checked, never changes  checked
=================================================== ======================= =================

On the final netlist the shift leaves every tile register unknown, since
the S1 register shifts chain data into the tiles' write strobes and data. The
case therefore writes the key masks to zero, new seeds and the enables in
capture and checks that a read and four lookups give the new seeds, whatever
SELECT and the column masks hold. The RTL-only checks stay in the bench and
keep the five shift mutants caught, because mutants run on the RTL.

We ran the test-mode run on the synthesized and final netlists of that try
with the changed bench, each built by the command of ``signoff``'s gate
simulation with only the bench replaced, from all ones and from three random
starts. All eight pass, each netlist in its own branch:

============= ============== ============== ======= ======== ========= ==============
Netlist       Branch         Start          Cases   Failures Simulated Wall time
============= ============== ============== ======= ======== ========= ==============
synthesized   no chains      all ones       6 of 6  0        9 us      0.63 s
synthesized   no chains      random 1 to 3  6 of 6  0        9 us      0.46 to 0.64 s
final         chains         all ones       6 of 6  0        9 us      0.82 s
final         chains         random 1 to 3  6 of 6  0        9 us      0.84 to 0.94 s
============= ============== ============== ======= ======== ========= ==============

The other ten runs, from the same four starts, also pass on the final netlist
with the changed bench (40 of 40), as they did with the old one (the summary
line is not kept).

A planted fault in a copy of the RTL (``tests/cases/chain_output_off_phase.patch``)
drives ``scan_out[0]`` from phase 1's scan enable. The bench then takes the
chain branch on that RTL and fails the test-mode run with five failures, four
of the phase check and one of the moving-output check::

   chains: scan_out 000000000001 at test_clk edge 8 after the restart
   BENCH FAIL edge 1492: scan_out[0] changed at test_clk edge 8 after the restart, off phase 0
   shift checks: scan-inserted block, scan_out first high at test_clk edge 8 after a restart
   BENCH FAIL edge 1492: test mode: shift zeroes the key and opens the clock gates: scan_out stood still for 24 shift periods

On the RTL with the changed bench, the mutant check still catches 29 of 30 with
the same survivor, and the shift case takes the branch without chains:

.. code-block:: text

   signoff run signoff/navan_hash.toml --only lock,design,bench,mutants -j 3
   PASS  bench        15 of 15 items passed, 63 s
   PASS  mutants      2 of 2 items passed, 258 s
           pass all: 96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent)
           pass control: 100 % (at least 70), 20 of 20 caught (0 others proved equivalent)

With the chain detection, the eleven runs take 2.7 s together
(``rtl_simulation_s``), and the test-mode run simulates 9 us. The 4.9 s under
Results is the earlier run of the shift case, before this change. The
gatesim check of ``signoff`` itself was not run for this change, the other
ten runs were not repeated on the synthesized netlist, and coverage was not
repeated.

The interface also gives the edge at which each phase's enable changes, and a
tile's ``scan_en`` and ``clk`` ports would show it directly. ``signoff`` refuses
a bench that names an instance inside ``dut`` (design item ``bench/inside``,
which failed on a trial reference to ``dut.u_tile_0``), so every check stays at
the block's ports and the exact enable edges are not checked. The case waits
for the latency instead.


Results
-------

The first two columns of each level are the earlier passes. The third is the
run with the shift case, on the RTL of commit 5c7cfd5, with the bench as it
stood before the chain detection of section RTL and netlist. Simulation is
the ``rtl_simulation_s`` figure of ``signoff``, which the earlier passes
measured differently.

========================= ========== ========== ========== =========== ========== ===========
Figure                    Top before Top after  Top, shift Tile before Tile after Tile, shift
========================= ========== ========== ========== =========== ========== ===========
Runs                      10         11         11         1           1          1
Simulation, all runs      2.3 s      2.9 s      4.9 s      0.4 s       0.4 s      0.8 s
Lines                     160 of 160 160 of 160 160 of 160 63 of 67    67 of 67   67 of 67
Branches                  29 of 29   29 of 29   29 of 29   14 of 16    16 of 16   16 of 16
Mutants, all (bar 26)     20 of 30   25 of 30   29 of 30   24 of 30    29 of 30   29 of 30
Mutants, control (bar 14) 18 of 20   19 of 20   20 of 20   20 of 20    20 of 20   20 of 20
========================= ========== ========== ========== =========== ========== ===========

Both levels now pass their mutant bars:

.. code-block:: text

   signoff run signoff/navan_hash.toml --only lock,design,bench,mutants -j 3 -v
   PASS  mutants      2 of 2 items passed, 377 s
           pass all: 96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent)
           pass control: 100 % (at least 70), 20 of 20 caught (0 others proved equivalent)
           note: survivor 8 (all): rtl/input_stage.sv:80: u_reset_ctrl.rst_n stuck at 1 in 'if (!rst_n) begin', in the logic of u_input_stage.read_s1

   signoff run signoff/hash_tile.toml --only lock,design,bench,mutants -j 3
   PASS  mutants      2 of 2 items passed, 154 s
           pass all: 96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent, 1 set aside)
           pass control: 100 % (at least 70), 20 of 20 caught (0 others proved equivalent)

Coverage passes at both levels, as before:

.. code-block:: text

   signoff run signoff/navan_hash.toml --only lock,design,bench,coverage -j 3
   PASS  coverage     3 of 3 items passed, 110 s
           pass lines: 100 % (at least 90), 160 of 160 covered
           pass branches: 100 % (at least 90), 29 of 29 covered

   signoff run signoff/hash_tile.toml --only lock,design,bench,coverage -j 3
   PASS  coverage     3 of 3 items passed, 127 s
           pass lines: 100 % (at least 90), 67 of 67 covered
           pass branches: 100 % (at least 90), 16 of 16 covered

The top's mutant check takes 6.5 minutes on three cores. The run before the one
quoted, with the same bench and the top's pending mutant row still in place,
also gave 29 of 30 and failed only because that row then covered nothing. The
row is now removed. At the tile, one mutant that acts only in scan mode was set
aside by ``signoff`` and redrawn, because the tile's ``[[inserted]]`` entry
holds ``scan_en`` at 0.

``signoff`` gave no toggle item for ``clock_mux``, ``clock_gate`` and
``key_gate``. A Verilator toggle count over the eleven runs of the earlier pass
showed every bit of the three modules rising and falling (10, 8 and 386 toggle
points). This is a measurement, not a check, and it was not repeated.


Survivors
---------

The test-mode run of the earlier pass caught these survivors of the first pass:

======= ============================================================== ==================
Level   Mutant                                                         Caught by
======= ============================================================== ==================
top     ``clock_mux`` of tile 0, select stuck at 0 at the inverter     test_mode
top     ``clock_mux`` of tile 7, select stuck at 0 at ``B2``           test_mode
top     ``phase_gen``, ``q0`` stuck at 1 at ``u_phase_buf0``           test_mode
top     ``test_rst_n`` synchronizer output stuck at 0                  test_mode
top     ``test_rst_n`` synchronizer first flop inverted (control)      test_mode
top     tile 4 crossbar, PHV bit 278 stuck at 0                        workload
tile    S2 PHV bit 409 stuck at 0                                      workload
tile    CONTROL write value stuck at 1                                 workload
tile    ``cfg_read_s2`` inverted                                       workload
tile    read select term inverted, read data bit 16 stuck at 0         workload
======= ============================================================== ==================

These mutants are also the capture checks' evidence that they fail on a bad
design. The tile 0 mux mutant passes ``core_clk`` ORed with the phase, so it
shows only because ``core_clk`` is held high in test mode.

The shift case catches the shift-only survivors of the earlier pass. Each
mutant's first failures were these:

====== ================================================================ ===================================================
Number Mutant                                                           First failure in test_mode
====== ================================================================ ===================================================
14     scan enable flop of phase 0 stuck at 0                           read of tile 0 KEY_MASK word 0 after the shift gave
                                                                        0, expected W
103    phase 2 scan enable stuck at 0 (control)                         read of tile 2 KEY_MASK word 0 gave 0, and its
                                                                        column-mask word at address 57 kept its old value
19     ``SE`` of tile 4's KEY_MASK word 0 clock gate stuck at 0         read of tile 4 KEY_MASK word 0 gave 0, and one of
                                                                        the four lookups after the shift failed
17     key gate of tile 2, bit 30, never closes                         tile 2's result in shift left its seed in 15 of
                                                                        24 periods
26     key gate of all of tile 3 never closes                           tile 3's result in shift left its seed in 13 of
                                                                        24 periods
====== ================================================================ ===================================================

The earlier record counted mutants 17 and 26 as one row. With the phase 0 and
phase 2 enables stuck, the tiles' key masks stay at the zero written in capture,
so their keys are zero in shift anyway and only the read-back shows the fault.
Two patches in tests/cases (``shift_key_gate_open.patch`` and
``shift_key_mask_gate_closed.patch``) plant the same kinds of fault in every
tile. Applied to a copy of the RTL, each makes the test-mode run fail in this
case and in no earlier one, the first at every tile's result in shift period 0
and the second at the read-back of KEY_MASK in every tile and at the lookups
after the shift.

After the shift case, two survivors were left, one at each level:

======= ============================================================== ============================================
Level   Mutant                                                         Why no port showed it
======= ============================================================== ============================================
top     ``read_s1`` loses its reset                                    Only a read at the last reset edge shows it,
                                                                       and the sender kept ``phv_in_valid`` low
                                                                       through edge 4 after the release
tile    ``cfg_read_s2`` loses its reset                                The top resets ``cfg_read_s1`` from the same
                                                                       ``rst_n`` a stage earlier, for at least four
                                                                       edges
======= ============================================================== ============================================

Both are now caught, as the next section describes, and the mutant checks of
both levels catch 30 of 30. A release counts only the top's testbench, where
the tile still shows 29 of 30 (*Release run*, section Sign-off).

No RTL fault was found, and the model was not changed.


Reset survivors
---------------

The interface now says what happens to a PHV sampled while the block is in
reset (navan-hash interface, ``core_rst_n``). PHVs sampled at edges 1 to 3
after ``core_rst_n`` rises are dropped like any other PHV sampled in reset, and
the sender keeps ``phv_in_valid`` and ``phv_in_cfg`` low only at edge 4. Such a
slot leaves with ``phv_out_valid`` and ``phv_out_cfg`` low and containers 1 to
31 as they came in. The top's sender now holds back only the PHV at edge 4, so
the three runs that pulse ``core_rst_n`` in mid-traffic also send random traffic
at edges 1 to 3.

The ``reset_release`` run has a new case, repeated with the release just
after an edge, just before one and within the cycle. From the fifth edge after
the fall to the third edge after the release it sends a hop-0 read or write in
every cycle, with nonzero random containers 1 and 2, and the last one is always
a read. Edge 4 is idle. The case checks that every one of these slots leaves
with valid and cfg low and containers 1 to 31 as sent, and then reads back every
word that they addressed through the scoreboard. The scoreboard itself still
leaves containers 1 and 2 of a configuration PHV sampled in reset open, as the
model does, because the golden run compares what the two know of each slot.
The case checks those containers directly.

The top cannot reach the tile survivor, because it resets its own read strobe
together with the tile. The new testbench ``tb/hash_tile_tb.sv`` drives one
tile at its ports (navan-hash interface, Ports of ``hash_tile`` and Tile
``rst_n``) and runs beside the top's workload test as an ``[[extra_bench]]`` of
``signoff/hash_tile.toml`` with ``+seed=1``. It compares ``cfg_rdata`` and
``result_valid`` with a model in sample order after every edge, and index and
tag with every result. The run:

* writes every mapped word with a nonzero value, sets CONTROL, and reads back
  all 128 addresses,
* runs 800 slots of random lookups, reads and writes back to back, with
  CONTROL and SELECT written more often than the other words,
* three times holds ``rst_n`` low for 2 to 6 edges with ``phv_valid``,
  ``cfg_write`` and ``cfg_read`` all high on the address of a nonzero word (the
  write data is its inverse), and releases it with the strobes low.

After each release it checks that ``cfg_rdata`` stays 0 and ``result_valid``
low for eight edges, that the word reads back unchanged and CONTROL reads 0,
that a lookup gives no result, and that lookups after CONTROL is set again use
the kept configuration. The top never raises two strobes at once, but the
interface says that a tile in reset ignores its inputs, so all three are held.
The run simulates 1.0 us in 0.01 s.

Two patches in tests/cases plant the survivors in a copy of the RTL
(``read_s1_lost_reset.patch`` and ``cfg_read_s2_lost_reset.patch``). Built with
Verilator as ``signoff`` builds the benches, the new case of ``reset_release``
fails in all three of its repeats, at the read sampled at edge 3 after the
release. The ``core_reset`` and ``both_resets`` runs still pass on it, because
their random traffic is checked only by the scoreboard. The tile testbench fails
in all three reset cases, two edges after the last one with ``rst_n`` low:

.. code-block:: text

   BENCH FAIL edge 1462: core_rst_n released just after an edge (0.001 ns) with configuration PHVs up to the third edge: command sampled in reset at edge 1453 (release edge 1450): containers 2 and 1 are 00000000, sent c7668bb0
   BENCH FAIL edge 1092: rst_n low for 2 edges with every strobe high on address 2: cfg_rdata e98cf3a0 with no read in flight

``signoff`` then catches every drawn mutant at both levels, mutant 8 of the top
in ``test=reset_release,seed=6`` and mutant 27 of the tile in
``hash_tile_tb.seed=1``:

.. code-block:: text

   signoff run signoff/navan_hash.toml --only lock,design,bench,mutants -j 3 -v
   PASS  bench        15 of 15 items passed, 269 s
   PASS  mutants      2 of 2 items passed, 627 s
           pass all: 100 % (at least 85), 30 of 30 caught (0 others proved equivalent)
           pass control: 100 % (at least 70), 20 of 20 caught (0 others proved equivalent)

   signoff run signoff/hash_tile.toml --only lock,design,bench,mutants -j 3 -v
   PASS  bench        4 of 4 items passed, 513 s
   PASS  mutants      2 of 2 items passed, 530 s
           pass all: 100 % (at least 85), 30 of 30 caught (0 others proved equivalent, 1 set aside)
           pass control: 100 % (at least 70), 20 of 20 caught (0 others proved equivalent)
           note: all: 96.7% by the design's own bench alone, which is what binds at a release

   signoff run signoff/navan_hash.toml --only lock,design,bench,coverage -j 3 -v
   PASS  coverage     3 of 3 items passed, 690 s
           pass lines: 100 % (at least 90), 160 of 160 covered
           pass branches: 100 % (at least 90), 29 of 29 covered

   signoff run signoff/hash_tile.toml --only lock,design,bench,coverage -j 3 -v
   PASS  coverage     3 of 3 items passed, 663 s
           pass lines: 100 % (at least 90), 67 of 67 covered
           pass branches: 100 % (at least 90), 16 of 16 covered

An extra testbench counts for the mutant and coverage checks but not at a
release, where the tile's figure is that of the top's workload test alone (29 of
30). Simulation in the table below is the ``rtl_simulation_s`` figure, as under
Results.

============================ =========== =========== ============ ============
Figure                       Top before  Top after   Tile before  Tile after
============================ =========== =========== ============ ============
Runs                         11          11          1            1 and 1 own
Simulation, all runs         2.7 s       2.6 s       0.8 s        0.5 s
Lines                        160 of 160  160 of 160  67 of 67     67 of 67
Branches                     29 of 29    29 of 29    16 of 16     16 of 16
Mutants, all (bar 26)        29 of 30    30 of 30    29 of 30     30 of 30
Mutants, control (bar 14)    20 of 20    20 of 20    20 of 20     20 of 20
============================ =========== =========== ============ ============

The gatesim check was not run for this change, so at this commit neither the
changed top testbench nor the tile testbench had run on a netlist. The top's
testbench later passed gate simulation in both ``--release`` runs (*Release
run*, section Repeated with the new testbench). A release does not run the
tile's own testbench, so that one has still not run on a netlist. The model
and the golden vectors were not changed.


Not covered
-----------

Capture is checked only in steady state with held inputs. Cycle timing in
capture depends on which top flops run on which phase, which the interface
leaves open. The edges at which each phase's scan enable changes are not
checked, because only the tiles' ports would show them. In shift only the
result ports are checked, and only under held configuration data. The shift
checks of the results and the gated words run only on a block without chains,
so the final netlist is not checked in shift beyond its ``scan_out`` phases and
the recovery afterwards. No check passes data through a chain, because in the
top's gate simulation the tiles are their RTL and break every chain.

The chain detection cannot tell a scan-inserted block from a fault that drives
``scan_out`` high on the RTL. Such a fault would move the RTL run to the chain
branch and drop the RTL shift checks. It is caught only while it leaves
``scan_out`` standing still in shift or changing off its chain's phase, as the
planted fault does. The moving-output check rests on chain data. A chain whose
top segment held exactly the alternating pattern that its own inversion keeps
in place would stand still, and all 48 would have to do so for the check to
fail on a correct netlist. The phase check takes the chain numbering from the
scan chain and phase map, which the interface leaves to scan insertion.

In RTL simulation the block always leaves reset at edge 4 after the release, so
the case in ``reset_release`` never sees the edge-5 side of the interface's
freedom, and it sends nothing at edge 4. The tile's own testbench runs one seed,
in func only, with ``scan_en`` low.



Compile time of the testbench
-----------------------------

The test command took 51 minutes on an idle machine (``make ci`` from a
clean clone at commit cc81c4e), against the 20 minutes that CI aims at, and
the load stayed near one core for most of it. Nearly all of the time went to
C++ compilation of the top's testbench, which ``signoff`` builds once for the
runs, once for coverage and once or twice for the mutants, at each level.
Verilator had copied every task and function into the test sequence at each
call, so the sequence was one coroutine of 162,283 lines, and GCC took about
6.5 minutes over its file.

Functions that read no module state now carry Verilator's
``no_inline_task``. Tasks cannot, because they wait on ``core_clk`` and
Verilator does not take a task out of line that names a module signal. The
coroutine fell to 92,598 lines and one build of the bench to about 2.2
minutes. The eleven runs print the same lines as before, apart from the
source path, compared run by run against the binary of the earlier bench.
``make ci`` also runs the two levels' function checks and the tile's flow
side by side now, each into its own log.

======================================= ====================== ===================
``make ci`` from a clean clone          commit cc81c4e         commit 1aa4415
======================================= ====================== ===================
Wall time                               3,055 s                465 s
Top: bench, coverage, mutants           1,046, 1,048, 1,640 s  236, 236, 463 s
Tile: bench, coverage, mutants          835, 835, 1,148 s      350, 350, 365 s
======================================= ====================== ===================

The times of one level's checks overlap, because ``signoff`` runs them side
by side. Both runs passed every check. In the second, 30 of 30 mutants were
caught and lines and branches were 100% covered at each level, as in the
CI runs before the change. The release runs of both levels were repeated
with the new bench (*Release run*, section Repeated with the new testbench).


Floorplan and scan check of the top
-----------------------------------

The floorplan and scan check (``scripts/check_floorplan.py``) had targets
for the tile alone, so CI read nothing of the top. Turning the south row
from MX to R0, which points the south tiles' pins away from the spine, or
moving the result pins to the south edge, left ``make ci`` passing.

The check now has a ``navan_hash`` level. It reads the top's settings and
its placed database and holds them to the specification's floorplan and
scan targets: eight tiles in two rows of four about the spine, the north
row R0 and the south row MX with every tile pin on the edge at the spine,
tiles of about 2:1, channels of at most 10 um, no row within the tile
halo and no cell over a tile, each signal pin on its edge (PHV in west, PHV
out east, results north, test and scan south) and on M1 to M7, a grid
within M1 to M9 whose M8 and M9 straps reach every bump of the 50 um
array, the nine test-control flops as the only flops without scan, and at
most 48 chains, balanced within 10%, traced from each ``scan_in`` through
top flops, lockup latches and the tile chains to its ``scan_out``. ``make
ci`` places the top on the provisional tile views for it.

On the top placed at commit d350191 all 31 checks pass:

.. code-block:: text

   PASS macro orientation: north row R0, south row MX, 0 off []
   PASS channels: 8.208 to 8.208 um between neighbouring tiles against at most 10.0 um
   PASS pin sides: PHV in west, PHV out east, results north, test south, 0 off []
   PASS bump mesh: widest gap 11.740 um (VSS M8) against the 50.0 um bump pitch, straps of VDD M8, VDD M9, VSS M8, VSS M9
   PASS chains: 48 chains against at most 48 []
   PASS chain balance: lengths 779 to 784, 0.6% apart against 10%
   PASS navan_hash: 0 checks failed

On the bad layout and settings in tests/cases it fails 20 checks, and CI
requires eleven of them by name. The two cases above were then built
through the scan chain stage in a scratch copy. On that database the check
failed macro orientation (tiles 4 to 7 at R0), tile pins facing the spine
(2,364 pins), pin sides (232 result pins on the south edge) and pin
spacing. Its cells were not yet legalized there, so keep-out tiles failed
too, as it does on any top at that stage. The flow itself then stopped in
placement with GRT-0080 on the moved pins. With the orientation change
alone, the placement stage's global route had not converged after 13
minutes and was stopped, so ``make ci`` was not run to its end on that
case.

``make ci`` from a clean clone of commit d350191 passed in 684 s on five
cores, beside a release build on the other ten, and ``signoff`` gave 100%
of mutants caught at each level.
