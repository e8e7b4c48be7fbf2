navan-hash plan
===============

navan-hash is the key selection and hash unit of one exact-match stage in a
6.4 Tb/s switch. The chip has eight pipelines of twelve match stages and
carries 96 copies of this block. Each pipeline serves eight 100GbE ports, or
1.19 billion minimum-size packets a second. The stage therefore takes one
512-bit PHV (thirty-two 16-bit containers) in every cycle at 1.20 GHz and never
stalls.

The block has eight tiles, one for each exact-match table of the stage. A tile
picks six containers out of the PHV through a crossbar and masks them into a
96-bit key. A GF(2) matrix then makes every hash bit the XOR of the key bits
that its column mask selects, plus a seed bit, and the hash is cut into one
10-bit bucket index per cuckoo way and an 8-bit tag. The selects, masks and
seed sit in flops rather than SRAM, because all of them are used in each cycle.
The top registers the PHV and broadcasts it to the tiles, serves in-band
configuration PHVs, delays the PHV so that it leaves with its eight results,
and sends the results north to the table SRAM block.

What is seen at the ports and registers, down to the edge, is given in
*navan-hash interface*. This plan explains how the block is built and why it
has the sizes it has. It was written at three ways before the first synthesis
set ``WAYS`` to 2 (see Size). Figures marked as estimates are kept as the plan
made them, and the measured figures are in the README's table of targets.


Targets
-------

=========================================== ==============================================
Target                                      Value
=========================================== ==============================================
Functional clock                            1.20 GHz (833 ps) at SS, 0.63 V, 100 C, 5% OCV
Hold                                        also checked at FF
Setup and hold uncertainty, ``core_clk``    25 ps and 8 ps
Shift                                       four 100 MHz phases of the 400 MHz ``test_clk``
Setup and hold uncertainty, shift           300 ps and 8 ps
Latency, PHV input to results               at most 8 cycles (planned 6)
Lookups                                     8 per cycle
Static IR drop                              3% per rail at 1.25 times each peak workload
Tile starting utilization                   54%, fixed at RTL freeze
SLVT cells                                  at most 25% at each level
Adjacent shift phases at the flops          at least 2.0 ns apart
Hold buffers                                under 8% of cell area at each level
Scan chains                                 at most 48, lengths within 10%
=========================================== ==============================================

Setup and hold must be clean in func, shift and capture.


Size
----

The one sizing parameter is ``WAYS``, the number of cuckoo ways per tile, and
the hash is ``HASH_BITS = 10*WAYS + 8`` bits wide. The specification accepts 2
or 3. Its estimates are 24,000 cells a tile at two ways, 30,000 at three and
15,000 at the top, so its total of about 207,000 placed cells is the two-way
block (8 x 24,000 + 15,000). By the same estimates three ways would be about
255,000.

We planned at three ways, the larger case, so that area, pins, the spine and
the chains were sized for the worst of the two. The first synthesis then gave
29,203 cells a tile at three ways and 23,322 at two, and 7,311 at the top, so
the block would be about 241,000 cells before placement at three ways and
194,000 at two. Placement adds taps and buffers (about 1,300 a tile and 5,000 at
the top in the first placed runs), which puts two ways near 209,000 placed
cells and three ways near 256,000. ``WAYS`` is therefore 2. As built, the
block has 207,783 placed cells with taps (*Release run*, section Top on the
sign-off views). The three-way
figures below are kept where they sized the plan, and the two-way ones are
given beside them. The run record *First synthesis and the choice of WAYS*
has the counts.


Pipeline
--------

======= ===================================== ================================ ============================================
Stage   Register                              Where                            Work in the cycle before it
======= ===================================== ================================ ============================================
S1      PHV with container 0 rewritten,       top, west end of the spine       input ports and the configuration decode
        valid, flag, 16 strobes, lookup
        valid, served-read flag
S2      tile input register                   each tile, along its pin edge    broadcast along the spine to eight tiles
S3      key register                          tile                             crossbar and key mask
S4      hash partial register                 tile                             AND with the column masks, two XOR levels,
                                                                               seed
S5      hash register, drives the result      tile                             last five XOR levels
        ports
S6      result and PHV output registers       top, results in the spine, PHV   result ports, PHV output ports
                                              in the east strip
======= ===================================== ================================ ============================================

The PHV enters S1 at edge n and leaves with its results after edge n+5, a
latency of 6 cycles against the limit of 8. S3 to S5 is the two-cycle matrix
hash that the stage's slot fixes. We keep the two spare cycles in reserve, one
for a spine retiming register between S1 and S2 if placed timing of the
broadcast calls for it, and one for anywhere else. Using one changes the latency
at the ports, so it would go through the same review as any other change of the
architecture.

The S4 partial register holds 24 flops per hash bit. Each hash bit is the XOR of
96 AND terms, and two levels of XOR2 reduce them to 24, with the seed folded
into one of them. The remaining five levels (24, 12, 6, 3, 2, 1) are in the S4
to S5 cycle. Folding the seed in here means that no configuration register is
read after S4.

The top's delay line taps the broadcast at the east end of the spine, so the
spine carries one 516-bit bus (512 data bits and four flags) rather than two. Four
delay stages D2 to D5, aligned with S2 to S5, and the PHV half of S6 sit in the
east strip. That is 2,570 flops switching in each cycle, and we spread them
over the full height of the die to share their current among several bump rows
(see Power).

Every top register that is as wide as the PHV (S1, D2 to D5 and the PHV half of
S6) is split by container quarter. Containers 8q to 8q+7 are clocked by top
group q, for q = 0 to 3. The valid bit, the configuration flag, the decoded
strobes and the other control flops are in group 0. The S6 result registers and
the read-return column register of column c are in group c. The groups exist for
scan (each shifts on one phase), and in func all four carry ``core_clk``.


Configuration path
------------------

A configuration PHV has ``phv_in_valid`` and ``phv_in_cfg`` both high, and
container 0 holds its opcode, hop count, tile and address. The decode and the
rewrite of container 0 sit ahead of S1, so S1 holds the rewritten container 0
together with the decoded ``cfg_write[7:0]`` and ``cfg_read[7:0]``, the lookup
valid and a served-read flag. We moved the decode there because after S1 it
would add three logic levels to the broadcast, which has no time for them.

The addressed tile gets one strobe. It takes the address from ``phv_data[6:0]``
and the data from ``phv_data[47:16]`` of its S2 register, since the PHV
already carries both, so no separate address or data bus runs along the spine.
Registers that lookups read in the S2 to S3 cycle (CONTROL, SELECT, KEY_MASK)
are written at the end of the write's S2 cycle. COLUMN_MASK and SEED are read in
the S3 to S4 cycle, so the tile carries the strobe, address and data one stage
further and writes them at the end of the write's S3 cycle. A read samples each
register in the cycle in which a write to it takes effect, which puts all
accesses in PHV order.

Each 32-bit word of a configuration register has a separate clock gate (the
``clock_gate`` wrapper around ``ICGx1_ASAP7_75t_R``), about 120 per tile at
three ways. CONTROL is one bit and may use a plain enable instead. The column
masks are 96 x 38 = 3,648 flops per tile at three ways (2,688 at two).

Read data returns in two cycles. The tile's ``cfg_rdata`` register loads as the
read enters S4 and is zero whenever the tile is not being read. The top ORs the
two tiles of each column into a column register in the spine, then ORs the four
columns and inserts the word into containers 1 and 2 of the delayed PHV on its
way into S6. A one-cycle return from tile 0 to the east strip would not fit the
cycle (see Budgets).


Clocks, resets and modes
------------------------

=================================== ================================ ============ =================== ====================
Clock                               Source                           Period       Uncertainty         Used in
                                                                                  (setup, hold)
=================================== ================================ ============ =================== ====================
``core_clk``                        port                             833 ps       25 ps, 8 ps         func
``test_clk``                        port                             2.5 ns       300 ps, 8 ps        phase generator
``test_phase0`` to ``test_phase3``  generated from ``test_clk``      10 ns        300 ps, 8 ps        shift, capture
=================================== ================================ ============ =================== ====================

The phase generator sits at the centre of the spine. It is a two-flop Johnson
counter on ``test_clk`` whose outputs and their inverses give four 50% duty
phases rising at 0, 2.5, 5.0 and 7.5 ns. The phases leave it through
``u_phase_buf0`` and ``u_phase_buf1`` (``BUFx4_ASAP7_75t_R``) and
``u_phase_inv2`` and ``u_phase_inv3`` (``INVx4_ASAP7_75t_R``), and the SDC
creates the generated clocks on their Y pins.

Twelve clock muxes sit beside it, each a ``clock_mux`` wrapper of
``INVx2_ASAP7_75t_R`` and ``AO22x2_ASAP7_75t_R`` with ``test_mode`` as select.
A mux passes ``core_clk`` when ``test_mode`` is 0 and its phase when it is 1.
Eight drive the tiles (tile t gets phase ``t mod 4``, which puts column c on
``test_phase<c>``, two tiles a phase) and four drive the top groups (group q
gets phase q). Because each mux roots its own tree, the phases ride the
functional trees in test. In func all twelve trees are balanced together for
``core_clk``. Adjacent phases must be at least 2.0 ns apart at the flops, so
the latest flop of one phase may arrive at most 0.5 ns after the earliest
flop of the next. The balance for ``core_clk`` does not keep them far inside
that limit, because the ECO delays the clocks of single flops for func setup.
On the built top the closest pair, phases 1 and 2, are 2.005 ns apart at SS.
Phase 1 arrives last (1,142.7 ps) at a D2 flop whose clock the ECO delayed,
and phase 2 first (647.2 ps) at a lockup latch (*Release run*, section Top on
the sign-off views). At tile level the clock port
is ``clk``, named ``core_clk`` in the func SDC and ``test_phase`` (10 ns) in
shift and capture.

The port budgets count from the mean arrival of ``core_clk`` at the port
registers, S1 at the west end and S6 in the east strip and the spine. The clock
tree is therefore built to hold all of them within 5% of the period or 30 ps of
their mean, while the insertion delay itself is free. The chip's tree must
deliver the same arrival to the neighbouring stages' port registers.

``core_rst_n`` passes a two-flop synchronizer (the ``sync_cell`` wrapper, group
0) and one distribution register, which drives the reset flops of the top and
the ``rst_n`` of the tiles as a synchronous reset. No scan flop in ASAP7 has an
asynchronous reset, so all resets in the block are synchronous. Only valid bits,
the configuration flag and strobe pipeline and CONTROL are reset. ``test_rst_n``
passes two plain flops on ``test_clk`` (also a ``sync_cell``) and resets only the
Johnson counter. The edges at which each reset acts and ends at the ports, and
the sender's duties after it, are in *navan-hash interface*, section Resets.

================ ============= ===================================== ======================================
Mode             ``test_mode`` Scan enables                          Clocks at the flops
================ ============= ===================================== ======================================
func             0             0, held by the AND with ``test_mode`` ``core_clk``
shift            1             1                                     ``test_phase0`` to ``test_phase3``
capture          1             free, each timed on its phase         ``test_phase0`` to ``test_phase3``
================ ============= ===================================== ======================================

``scan_en`` is sampled by a flop on ``test_phase3``. One flop per phase, clocked
by that phase, takes the sampled value, and its output is ANDed with
``test_mode`` to give the phase's enable. Phase p's enable drives the
``scan_en`` ports of the tiles of column p and, after scan insertion, the top's
group p scan flops. With one port driving four phases 2.5 ns apart directly, no
reference phase would time capture. With a flop per phase each enable net has a
whole phase period. The AND matters at power-up. In func ``test_clk`` need not
run, and a scan-enable flop that woke at 1 would open all clock gates of its
tiles and zero their keys, where ``core_rst_n`` cannot reach it. The func SDC
sets ``test_mode`` to 0 as its case analysis, and shift sets the four enables to
1. These five flops, the two Johnson flops and the two ``test_rst_n``
synchronizer flops are the nine test-control flops, and they are the only flops
outside the chains.


Scan
----

Every flop other than these nine is a scan flop. The counts below are planning
estimates from the RTL structure. The first synthesis counted 5,450 flops a
tile at three ways and 4,230 at two (*First synthesis and the choice of
WAYS*).

================================================================ ========== ==========
Tile register                                                    3 ways     2 ways
================================================================ ========== ==========
S2: PHV, lookup valid, two strobes                               515        515
S3: key, valid, staged strobes, address, data, held read word    170        170
S4: partial hash (24 per hash bit), valid, ``cfg_rdata``         945        705
S5: hash and ``result_valid``                                    39         29
CONTROL, SELECT, KEY_MASK, SEED, COLUMN_MASK                     3,813      2,843
Tile total                                                       5,482      4,262
================================================================ ========== ==========

================================================================ ========== ==========
Top register                                                     3 ways     2 ways
================================================================ ========== ==========
Reset synchronizer and distribution register                     3          3
S1                                                               532        532
D2 to D5 (PHV, valid, flag, served-read flag)                    2,060      2,060
S6 PHV                                                           514        514
Column read registers                                            128        128
S6 results                                                       312        232
Test-control flops (not on chains)                               9          9
Top total                                                        3,558      3,478
================================================================ ========== ==========

At three ways the block holds 8 x 5,482 + 3,558 = 47,414 flops, of which 47,405
are on chains. Over 48 chains that is about 990 a chain. As built at two ways
on the top of commit 28b68e4, the chains hold 779 to 784 flops each, with 48
lockup latches and the nine test-control flops outside them (*Release run*,
section Top on the sign-off views).

Each tile has six chains, all on its phase, through ``scan_in[5:0]`` and
``scan_out[5:0]`` on its pin edge. The top has 48 chains, one per tile chain.
Chain 6t + j enters at ``scan_in[6t+j]``, runs through chain j of tile t, then
through a lockup latch (``DLLx1_ASAP7_75t_R``, clocked with the tile) and a
segment of the top group on the tile's phase, and leaves at
``scan_out[6t+j]``. The latch is needed because the tile's tree and the top
group's tree differ. That is one latch per chain, 48 in all. No chain crosses
to another phase. Per phase, the two tiles give twelve tile chains and the
phase's group gives twelve segments.

At three ways a tile chain would hold about 914 flops. Groups 1 to 3 would hold
about 878 flops (128 PHV bits in each of six registers, two tiles' results and
a column register) and group 0 about 915 with the control flops, which gives
segments of 73 to 77 flops and chains of 986 to 991, well within the 10%
balance. As built at two ways, a tile chain holds 708 or 709 flops and a
segment 71 or 72 flops in groups 1 to 3 and 74 or 75 in group 0 (*navan-hash
scan chain and phase map*, section Chains). At 100 MHz the longest chain
(784 flops) loads in about 8 us.

Shift is the other peak workload, since random fill toggles about half the
flops on every shift edge. Two things keep it down. Each phase edge moves only
a quarter of the flops, and in the tile ``scan_en`` forces the 96 key bits that
feed the column-mask AND gates to zero. Random fill in the masks and the key
then cannot reach the AND gates and the first two XOR levels, which hold most
of the hash logic. ``scan_en`` also drives the SE pins of the clock gates.

The chain and phase map for the tester is *navan-hash scan chain and phase
map*, written from the chains of the final top.


Levels and floorplan
--------------------

============== =========== ================================ ================ ====================
Level          Instances   Signal routing                   Supply layers    Power pins
============== =========== ================================ ================ ====================
``hash_tile``  8           M1 to M6                         M1, M2, M5, M6   M6 stripes
``navan_hash`` 1           M1 to M7                         adds M7, M8, M9  bumps on M9
============== =========== ================================ ================ ====================

Tile
~~~~

The specification estimates 30,000 cells a tile at three ways. About 5,500 are
scan flops at 0.36 um2 (``SDFHx1_ASAP7_75t_R``), which is about 2,000 um2. The
other 24,500 are mostly XOR2, AND2 and AO22 cells of the hash and crossbar (0.09
to 0.17 um2) with buffers and inverters (0.04 to 0.10 um2), and at an average of
about 0.095 um2 they add about 2,330 um2. The planning estimate is therefore
4,300 um2 of standard cells, taps excluded. At 54% utilization the core needs
4,300 / 0.54 = 7,960 um2, and at 2:1 that is a core of 126 x 63 um (233 rows of
0.27 um). At two ways the same estimate gives about 3,430 um2 and a core of
113 x 56 um.

This is a planning estimate. At RTL freeze the cell area of the scan-replaced
netlist replaces it, and the core is sized from the measured area at 54%.

At RTL freeze (two ways, RTL of commit 46d2de7) the scan-replaced tile netlist
has about 3,259 um2 of standard cells, taps excluded. At 54% that sizes the core
to 109.566 x 55.080 um (6,034.9 um2, 204 rows), which is 1.99:1 once the width
is rounded to the placement site and the height to whole rows. With the 1.08 um
margin kept for pins on every side, the tile's outline is 111.726 x 57.240 um,
a die area of 6,395.2 um2. This outline is fixed from here on.

Every signal pin is on the long south edge, and the other three edges have
none. The north row is placed R0 and the south row MX, so the pins of all tiles face
the spine at the same x positions.

==================================================== ======== ========
Tile pins on the south edge                          3 ways   2 ways
==================================================== ======== ========
``phv_data``                                         512      512
``phv_valid``, ``cfg_write``, ``cfg_read``           3        3
``clk``, ``rst_n``                                   2        2
``cfg_rdata``                                        32       32
``result_valid``, ``result_index``, ``result_tag``   39       29
``scan_en``, ``scan_in``, ``scan_out``               13       13
Total                                                601      591
==================================================== ======== ========

The pins are on M5, whose 48 nm pitch gives 2,625 tracks across the 126 um of
the three-way tile. At one pin on every third track (0.144 um) its 601 pins take
87 um of the edge and 23% of its M5 tracks, which leaves the tracks between
pins for routes leaving the pin row. The built two-way tile has 591 pins on an
edge of 111.726 um. The PHV pins are in container order, west to east, and
each spine tap drops straight onto its pin. They fill the edge in two halves
either side of the other signals, which sit together in the middle in the
order scan inputs, scan enable, reset, strobes, ``clk``, ``cfg_rdata``,
results and scan outputs (``flow/hash_tile/floorplan.tcl``).

Inside the tile the S2 row lies along the pin edge, with the crossbar and key
register behind it. The column-mask field fills the rest, one band per hash bit
with the key bus running across the bands, and each band returns its partial
and final XOR toward the pin edge.

Top
~~~

.. code-block:: text

   +---+--------------+----+--------------+----+--------------+----+--------------+-------+--+
   |   |    tile 0    |    |    tile 1    |    |    tile 2    |    |    tile 3    |       |  |
   |   |      R0      | ch |      R0      | ch |      R0      | ch |      R0      |       |  |
   |   +--------------+----+--------------+----+--------------+----+--------------+       |  |
   |    S1   spine: broadcast, result S6 and column                                |  east |  |
   |         registers, phase generator, clock muxes                               | strip |  |
   |   +--------------+----+--------------+----+--------------+----+--------------+       |  |
   |   |    tile 4    |    |    tile 5    |    |    tile 6    |    |    tile 7    |       |  |
   |   |      MX      | ch |      MX      | ch |      MX      | ch |      MX      |       |  |
   +---+--------------+----+--------------+----+--------------+----+--------------+-------+--+

The sketch is not to scale. From west to east the die holds a 10 um band, the
four tile columns of 126 um with 10 um channels between them, the 30 um east
strip and a 6 um pin band. The PHV enters on the west edge beside the spine and
leaves on the east edge along the east strip, the results leave north and the
test ports sit south.

The spine's height comes from its worst cut, just west of column 3, where the
bus to the east strip is still full. Global route of the first top on the real
tile views (commit 3d78ead) found its busiest cut at the west end of the spine
instead, where 533 of the 832 M4 tracks are used, or 64% (*navan_hash clock
tree, routing and ECO*, section Real tile views).

================================================================== ============
Horizontal nets at the cut west of column 3                        Nets
================================================================== ============
PHV data broadcast                                                 512
PHV valid, configuration flag, served-read flag, lookup valid      4
``cfg_write`` and ``cfg_read`` of tiles 3 and 7                    4
Read data (four-column OR)                                         32
Reset, clocks and scan enables (estimate)                          12
Scan stitching (estimate)                                          16
Total                                                              about 580
================================================================== ============

In 40 um, M4 (48 nm pitch) has 833 horizontal tracks and M6 (64 nm) has 625, or
1,458 together. We count half of them as usable, since the straps, pin access
and the vias of the drops into the tiles take the rest, which gives about 730
tracks, so the cut uses about 80%. A 30 um spine would give 547 usable tracks,
fewer than the nets. The read count assumes that the four-column OR is built as
a chain along the spine. If placement builds it as a tree instead, the cut
carries up to 64 more read nets, about 644 in all, which 730 tracks still hold.

=================================================== ==========
Die width                                           um
=================================================== ==========
West band (input buffers)                           10
Four tiles, 4 x 126                                 504
Three channels, 3 x 10 (the specification's most)   30
East strip                                          30
East pin band                                       6
Total                                               580
=================================================== ==========

The height is two tile rows and the spine, 2 x 63 + 40 = 166 um, plus 2 um at
the north and south edges for the pins, or 170 um. The planning die is
therefore 580 x 170 um (98,600 um2). On the measured tile the die is
508.464 x 156.600 um (79,626 um2), as first built at commit 3d78ead.

========= ============================================================ ======== ========
Edge      Ports                                                        3 ways   2 ways
========= ============================================================ ======== ========
west      ``core_clk``, ``core_rst_n``, ``phv_in_valid``,              516      516
          ``phv_in_cfg``, ``phv_in_data``, within the spine's 40 um
east      ``phv_out_valid``, ``phv_out_cfg``, ``phv_out_data``,        514      514
          along the east strip
north     ``result_valid``, ``result_index``, ``result_tag``, above    312      232
          each tile's column
south     ``test_clk``, ``test_rst_n``, ``test_mode``, ``scan_en``,    100      100
          ``scan_in``, ``scan_out``
========= ============================================================ ======== ========

The west pins are on M4 and M6 at every second track, which gives 416 + 312 =
728 places in the spine's 40 um for 516 pins. The east strip spans the die
height, so its 514 pins have room at every third M4 track. The results of the
south row cross the spine and the north row on M7, through the channels or over
the north tiles.


Power
-----

The tile's grid has M1 and M2 rails and M5 and M6 straps, and its supply pins
are M6 stripes. Each net's M5 straps repeat every 2.7 um and its M6 straps
every 5.4 um. With the M5 straps at 5.4 um the rails between them dropped
0.41% beside the large clock buffers in the tile's first sign-off run (commit
124d4d1), just over the tile's 0.4% share. The top adds M7 straps, which
drop onto the tiles' M6 stripes and the spine's grid, and M8 and M9 straps
fed from the bumps. The bumps
form a 50 um array over the whole block with VDD and VSS in a checkerboard, so
each rail has one bump per 5,000 um2. Each bump is modelled as a 20 um pad on M9
whose straps carry the feed points.

The limit is 3% of static drop per rail at 1.25 times the power of each peak
workload. Static drop is proportional to current, and at a fixed supply so is
power. The limit is therefore 3 / 1.25 = 2.4% at the measured power. Because
the drops of the two levels add at a tile's cells, we share it out as 0.4% for
the tile (from its M6 pins to its rails) and 2.0% for the top (from the bumps to
the tile pins and the top's cells).

A first estimate of 1.1 W/mm2 in the tiles (about 9 mW a tile, where the tile's
sign-off later measured 11.3 mW) puts the top's drop near 1.8%, close to its
share. We therefore design the top grid and the placement of the hot
registers rather than take stock settings. The east strip is the clearest
case. Packed at the east end of the spine, the delay line would draw about
10 mW from the nearest bump of each rail, about 3.2% of drop. Spread over the
170 um height it draws from the bumps of three or four rows instead. These
power figures are estimates.

The functional workload is the testbench's sustained run, with random keys and
masks in all tiles and a lookup in each cycle. The shift workload is the scan
shift simulation with random fill in every chain and all four phases running,
measured by our own script on the final netlists. Both give IR maps at both
levels.


Budgets
-------

A ``core_clk`` cycle is 833 ps. Setup uncertainty takes 25 ps, leaving 808 ps,
and the 5% OCV derate on the late path takes about 38 ps more (808 / 1.05 =
770 ps). So each register-to-register stage has about 770 ps for clock to Q,
logic, wire and setup at SS, 0.63 V and 100 C.

The port budgets count from the mean clock arrival at S1 and S6 and lose the
same 25 ps and 5%:

* input, 833 - 375 - 25 = 433 ps, or about 412 ps after OCV,
* PHV output, 833 - 420 - 25 = 388 ps, or about 370 ps,
* result output, 833 - 290 - 25 = 518 ps, or about 493 ps.

In shift and capture the test ports get 40% of the 10 ns phase period (4.0 ns)
and the flops 10 ns less 300 ps of uncertainty, so shift setup is easy and hold
is the concern.

The planned use of each budget below is an estimate for the trial placement to
confirm.

================================= ========== ================================================================
Path                              Budget     Plan
================================= ========== ================================================================
``phv_in_*`` to S1                412 ps     S1 within 30 um of the pins, pin buffer, wire, three decode
                                             levels and the container 0 rewrite, about 240 ps
S1 to S2                          770 ps     about 540 um of buffered M4 and M6 to eight tiles and the east
                                             end, about 500 ps, no logic
S2 to S3                          770 ps     32:1 AND-OR crossbar for each key bit, then the key mask
S3 to S4                          770 ps     key bus across the mask field, AND gates, two XOR levels, seed
S4 to S5                          770 ps     five XOR levels
S5 to S6 (results)                770 ps     tile pin to the result register beside the column
``cfg_rdata`` to column register  770 ps     two-input OR beside the column
Column register to S6             770 ps     four-column OR along up to about 500 um of spine, insertion mux
D5 to S6                          770 ps     inside the east strip
S6 to ``phv_out_*``               370 ps     S6 within 30 um of the pins
S6 to ``result_*``                493 ps     about 120 um through the channels or over the north tiles on M7
================================= ========== ================================================================

Hold is checked at FF with 8 ps of uncertainty. In shift the phases ride the
functional trees with almost no logic between chained flops, so fast-corner
hold is tight there. Chains are stitched by placement, and hold is repaired with
the scan enables left free so that the repair covers shift and capture together.
Hold buffers must stay under 8% of cell area at each level.


Risks
-----

The two-cycle hash reaches across the whole key and a field of mask flops
(3,648 at three ways, 2,688 at two) at 54% utilization, which leaves little
room for its wiring. We organise the field in bands and let the trial placement
move the split between S4 and S5. The partial register grows or shrinks with
that split (24 flops a hash bit after two XOR levels, 6 after four), which moves
the tile's flop count by up to about 700 at three ways and 500 at two.

The 516-bit broadcast has one S1 register driving eight tiles and the east end
over about 540 um. A spine retiming stage is held in reserve for it.

In shift the phases ride the functional trees, so fast-corner hold is tight, as
described under Budgets. Random masks in shift would switch the XOR trees on
each shift edge, which the key gating prevents.
