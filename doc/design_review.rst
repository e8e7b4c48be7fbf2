navan-hash design review
========================

The plan was checked against the specification by working concrete cases
through it and recomputing its budgets. Each entry below is a fault shown with a
failing case, the change made to the plan, and the test or run that shows
the change works. No target was relaxed. Severity is serious where the block
would fail in use or miss a target, and moderate where a budget or a statement
fails but a change inside the plan mends it.


Faults in the first plan
------------------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 9 29 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - A read of SELECT goes in directly ahead of a write to it. Writes were
       staged by the stage that reads each register while reads sampled at one
       fixed stage, so the write landed before the read sampled and the read
       returned the new value. Moving the read stage only moves the fault to
       another register (a SEED read behind a SEED write returned the old one).
     - moderate
     - A read samples each register in the cycle in which a write to it takes
       effect, which is also the cycle in which lookups read it. Folding the
       seed into the first hash cycle puts all register reads at or before
       S4, so ``cfg_rdata`` loads as the read enters S4.
     - Testbench runs with read-then-write and write-then-read back to back on
       each register kind of one tile, and a lookup directly ahead of and
       behind each write.
   * - 2
     - In capture, one ``scan_en`` port fed the scan enables of four phases
       2.5 ns apart. Timed against ``test_phase0`` with a 4 ns input delay it
       arrives after the ``test_phase1`` edge (about -2.3 ns of slack), and any
       other reference phase moves the failure to the phase after it. No valid
       exception removes it.
     - serious
     - ``scan_en`` is sampled by a flop on ``test_phase3``, and one flop per
       phase, clocked by that phase, drives the phase's enable. Each enable
       net then has a whole phase period. The interface gives the latency.
     - Capture timing at the top and in flat timing. The scan shift simulation
       drives ``scan_en`` at the port and allows for the latency.
   * - 3
     - The ``test_rst_n`` synchronizer flops were scan flops on ``test_clk``.
       In shift they load random fill every 2.5 ns and reset the phase
       generator, so the phases stop, or else the two flops become a 49th
       chain of two bits.
     - serious
     - The synchronizer is two plain flops. The nine test-control flops are
       the only flops outside the chains.
     - The scan shift simulation through all chains on all four phases. The
       floorplan and scan check compares the flops outside chains with the
       list of nine.
   * - 4
     - ``core_rst_n`` falls just after an edge. Through the synchronizer and
       the distribution register the valid flops clear only at the fourth
       edge, so for three cycles of reset at the port PHVs are still accepted
       and valid outputs stay high. ``phv_out_cfg`` had no reset and was
       unknown after a short reset.
     - moderate
     - The interface states in ``core_clk`` edges when the reset acts and
       ends, its minimum length and what becomes of PHVs in flight. The
       configuration flag is reset with the valid bits.
     - Testbench runs of each reset alone and both together, in mid-traffic,
       at minimum length from a random start, with an access in the first
       cycle after each reset ends. The four-state Icarus simulation of the
       control outputs.
   * - 5
     - The four delay stages and the PHV half of S6 (2,570 flops switching
       every cycle) packed in about 1,400 um2 at the east end of the spine draw
       about 10 mW from the nearest bump of each rail. With checkerboard bumps
       that is about 3.2% of drop, more than the top's whole share.
     - serious
     - The delay line and the PHV half of S6 are spread over an east strip
       that spans the die height. The IR limit is split 0.4% to the tile and
       2.0% to the top.
     - ``signoff`` IR at both levels with the bumps as feed points, and the IR
       maps of the functional and shift workloads.
   * - 6
     - Just west of column 3 the spine carried about 777 horizontal nets
       (broadcast, separate configuration address and data buses, read data,
       scan and clocks). At half use of M4 and M6 that needs about 43 um, and a
       30 um spine has 547 usable tracks.
     - moderate
     - The spine is 40 um tall. The tile takes its configuration address and
       data from its PHV inputs, and read data is ORed column by column, so
       the worst cut falls to about 580 nets.
     - Global route overflow and the congestion map of the top at the first
       full pass.
   * - 7
     - With the configuration decode after S1, the S1 to S2 path held clock to
       Q, three decode levels and the 500 ps broadcast, about 837 ps with OCV
       and uncertainty. Returning tile 0's read data to S6 in one cycle took
       about 847 ps.
     - moderate
     - The decode moves ahead of S1, where the input cycle has about 170 ps to
       spare. Read data gets two cycles to S6 through a column register in the
       spine.
     - Placed timing at SS of the broadcast, decode and read-return paths on
       the trial netlist.

Two figures of the plan were corrected at the same time. With 24 partial flops
per hash bit a three-way tile holds about 5,500 flops and the block about
47,400, or about 990 a chain, which still fits 48 chains. A tile needs several
scan ports, so ``scan_in`` and ``scan_out`` are ``TILE_CHAINS`` wide.


Cases on the revised plan
-------------------------

All five cases below held and the plan was changed for each.

.. list-table::
   :header-rows: 1
   :widths: 4 34 9 29 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 8
     - At power-up with ``test_mode`` 0, ``test_clk`` need not run, so a
       scan-enable flop can wake at 1 and stay there. The tiles of its column
       then have all configuration clock gates open and a zero key, and load
       and hash garbage. ``core_rst_n`` does not reach these flops, and the
       func case analysis hides the fault from timing.
     - serious
     - Each phase enable is ANDed with ``test_mode`` after its flop, so every
       scan enable is 0 in func without any clock. Func timing takes
       ``test_mode`` = 0 as its case analysis.
     - Gate-level testbench runs from random starts and from all ones. The
       four-state Icarus simulation with the scan-enable flops left unknown.
       Func timing with the case analysis on ``test_mode``.
   * - 9
     - The functional port budgets ignored the core clock's insertion delay.
       S6 in the east strip is clocked several hundred ps after the port edge,
       while an input may change at 0 ps, so output budgets were short by the
       insertion delay and inputs had no hold margin at S1.
     - serious
     - Port budgets count from the mean arrival of ``core_clk`` at the port
       registers (S1 and S6). That arrival is a requirement on the chip's tree,
       which delivers the same arrival to the neighbouring stages' port
       registers, and sign-off holds the port registers within 5% of the
       period or 30 ps of their mean.
     - ``signoff`` port budget and port-register skew checks at each corner,
       and flat timing across the hierarchy.
   * - 10
     - Released near a ``test_clk`` edge, ``test_rst_n`` passes the
       synchronizer one edge early or late, so the shift phases start 2.5 ns
       away from where the tester expects them.
     - moderate
     - The tester asserts ``test_rst_n`` with ``test_clk`` running, stops
       ``test_clk`` low, releases the reset and restarts the clock.
       ``test_phase0`` first rises at the third ``test_clk`` edge after the
       restart, and the chain map states it.
     - The scan shift simulation follows the protocol and checks the edge on
       which each phase first rises.
   * - 11
     - A reset that is asynchronous at the port cannot act a fixed number of
       edges after the port changes, because the synchronizer takes N or N+1
       edges, so a statement of one edge count is false.
     - moderate
     - The interface gives edge 4 or 5 for assertion and release. The sender
       keeps ``phv_in_valid`` and ``phv_in_cfg`` low at the fourth edge after
       the release, whose PHV may or may not be accepted, and may send from
       the fifth. PHVs at the first three edges are dropped.
     - Testbench runs that assert and release ``core_rst_n`` at random points
       in the cycle and accept either edge.
   * - 12
     - The plan did not say whether a configuration PHV needs
       ``phv_in_valid``. An idle cycle with the flag high could be decoded as
       a packet and rewrite tile registers.
     - moderate
     - A configuration PHV needs ``phv_in_valid`` and ``phv_in_cfg`` both
       high. The flag is ignored while valid is low, and a configuration PHV
       leaves with both outputs high.
     - Testbench runs with random ``phv_in_cfg`` and command-like data in idle
       cycles, checking that no register changes and that both outputs stay
       low for those slots.


Runs for each finding
---------------------

Each of the first seven findings has its run at the first full pass of both
levels, and the later five have theirs in the release run. Nothing stands
in ``signoff/pending`` since that release run (commit a5126d8).

.. list-table::
   :header-rows: 1
   :widths: 6 47 47

   * - No.
     - Run
     - Result
   * - 1
     - The testbench's back-to-back read and write runs, on the RTL and in
       ``signoff`` gate simulation of the netlists.
     - Pass on the RTL (15 of 15 bench items) and in the tile's gate
       simulation, synthesized and final.
   * - 2
     - Capture-mode setup and hold of the scan enable flops in ``signoff``
       at the top, and in the flat timing check.
     - At the first full pass (commit 704bce0) ``signoff`` passed setup and
       hold in capture at SS and FF, and the top's one miss was setup in func
       on the broadcast, which later ECO rounds closed. On the top of commit
       28b68e4 both checks pass in every mode. Flat timing there gives +782
       ps of setup at SS and +2.2 ps of hold at FF in capture.
   * - 3
     - The scan shift simulation through all 48 chains on all four phases,
       and the chain check of the flops outside chains.
     - Pass at the first full pass (commit 704bce0) and on the top of commit
       28b68e4 with its tile. The simulation checks 37,632 bits on 48 chains
       of 784 bits over all four phases. The chain check finds the nine
       test-control flops outside the chains and 48 lockup latches.
   * - 4
     - The reset runs of the testbench and the four-state simulation.
     - Pass. The four-state simulation sees no unknown control output after
       reset.
   * - 5
     - ``signoff`` IR at both levels with the bumps as feed points, and the
       IR maps of both workloads.
     - The tile passes at 0.20% against its 0.4% share, with M5 straps at
       2.7 um. The top of commit 28b68e4, with M8 and M9 straps of 2.0 um,
       passes at 1.80% VDD and 1.64% VSS against its 2.0%. The shift
       workload reads 0.50% VDD and 0.44% VSS at 1.25 times its 22.4 mW on
       that top. The maps of both workloads are in ``doc/ir``.
   * - 6
     - Global-route overflow, the nets across each 10 um cut of the spine,
       and the congestion map of the top.
     - No overflow on the real tile views (commit 3d78ead). The busiest cut
       is at the west end, with 533 of 832 M4 tracks (64%), and no other cut
       uses more than 54%. The congestion map of the top of commit 28b68e4
       (*navan_hash clock tree, routing and ECO*, section Congestion map) has
       no gcell over its capacity, and its fullest gcells lie in narrow bands
       along the tile edges that face the spine.
   * - 7
     - Placed timing at SS of the broadcast, decode and read-return paths.
     - Placed on provisional views (commit e891459), the broadcast reads
       +0.5 ps, the input decode +57.5 ps and the read return +334 ps and
       +253 ps. On the real tile views (commit 3d78ead) the top met setup at
       global route (0.0 ps after repair with 25 ps of margin).
   * - 8
     - The test-mode bench run in gate simulation from all ones and from
       random starts, the four-state simulation with ``test_clk`` stopped and
       the scan-enable flops unknown, and func timing with ``test_mode`` = 0.
     - The gate-level runs pass from all ones and from three random starts on
       the synthesized and final netlists (*Testbench coverage and mutants*,
       section RTL and netlist). The four-state simulation passes in the
       release run, and so does func timing at every corner.
   * - 9
     - ``signoff`` port budgets and port-register skew of ``core_clk`` at SS,
       TT and FF, and flat timing across the hierarchy.
     - Pass in the release run. The slack check passes 45 of 45 items and
       the clock check 33 of 33 at the top, and flat timing has no failing
       endpoint.
   * - 10
     - The scan shift simulation, which stops ``test_clk`` to release
       ``test_rst_n``, and the bench's phase monitor, which fails when a
       chain's ``scan_out`` moves on another edge than its phase.
     - Pass in the release run, with 37,632 bits checked on 48 chains, and in
       the bench's test-mode run on the RTL and both netlists.
   * - 11
     - The bench's reset-release run, which releases ``core_rst_n`` at random
       points in the cycle and sends the first PHV at the fifth edge.
     - Pass on the RTL and on both netlists in the release run.
   * - 12
     - The bench case with ``phv_in_cfg`` high and command-like data in idle
       cycles (interface run).
     - Pass on the RTL and on both netlists in the release run.
