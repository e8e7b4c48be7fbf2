navan-hash interface
====================

navan-hash is the key selection and hash unit of one exact-match stage of a
switch pipeline. It takes one 512-bit packet header vector (PHV) in each
``core_clk`` cycle. Each of its eight tiles picks a 96-bit key out of the PHV,
hashes it through a GF(2) matrix and returns one 10-bit bucket index per cuckoo
way and an 8-bit tag. The PHV leaves six cycles later, together with the eight
results. Nothing stalls and there is no backpressure, so a PHV may arrive in
each cycle and the block then makes eight lookups a cycle.

The tiles are configured in band. A configuration PHV writes or reads one
register of one tile, and read data comes back in the outgoing PHV.


Parameters
----------

The sizes are constants of the package ``navan_pkg``, so no instance overrides
them. ``WAYS`` is 2, as the first synthesis count set it (*navan-hash plan*,
section Size). Widths below are written as formulas, with the value at two
ways in brackets.

=============== ================================ =====================
Parameter       Meaning                          Value
=============== ================================ =====================
``WAYS``        cuckoo ways per tile             2
``HASH_BITS``   hash width, ``10*WAYS + 8``      28
``PHV_BITS``    PHV width                        512
``KEY_BITS``    key width                        96
``TILE_CHAINS`` scan chains per tile             6
``TOP_CHAINS``  scan chains of the block         48
=============== ================================ =====================


Ports of ``navan_hash``
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 18 6 14 14 48

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``core_clk``
     - in
     - 1
     -
     - Functional clock, 1.20 GHz (833 ps)
   * - ``core_rst_n``
     - in
     - 1
     - asynchronous
     - Functional reset, active low
   * - ``phv_in_valid``
     - in
     - 1
     - ``core_clk``
     - A PHV is presented in this cycle
   * - ``phv_in_cfg``
     - in
     - 1
     - ``core_clk``
     - The PHV is a configuration PHV. Ignored while ``phv_in_valid`` is low
   * - ``phv_in_data``
     - in
     - 512
     - ``core_clk``
     - The PHV. Container k is ``phv_in_data[16k+15:16k]``
   * - ``phv_out_valid``
     - out
     - 1
     - ``core_clk``
     - A PHV leaves in this cycle
   * - ``phv_out_cfg``
     - out
     - 1
     - ``core_clk``
     - The leaving PHV is a configuration PHV. High only together with
       ``phv_out_valid``
   * - ``phv_out_data``
     - out
     - 512
     - ``core_clk``
     - The leaving PHV, with container 0 and read data rewritten for
       configuration PHVs
   * - ``result_valid``
     - out
     - 8
     - ``core_clk``
     - Bit t is high when tile t returns a result for the leaving PHV
   * - ``result_index``
     - out
     - ``80*WAYS`` (160)
     - ``core_clk``
     - Bucket indices, ``10*WAYS`` bits per tile
   * - ``result_tag``
     - out
     - 64
     - ``core_clk``
     - Tags, 8 bits per tile
   * - ``test_clk``
     - in
     - 1
     -
     - Test clock, 400 MHz, asynchronous to ``core_clk``. Runs in shift and
       capture and may be stopped in func
   * - ``test_rst_n``
     - in
     - 1
     - asynchronous
     - Reset of the shift phase generator, active low
   * - ``test_mode``
     - in
     - 1
     - static
     - 0 in func, 1 in shift and capture
   * - ``scan_en``
     - in
     - 1
     - ``test_phase3``
     - Shift enable, sampled inside the block
   * - ``scan_in``
     - in
     - 48
     - phase of the chain
     - Scan chain inputs, unused in the RTL (see Chains)
   * - ``scan_out``
     - out
     - 48
     - phase of the chain
     - Scan chain outputs, 0 in the RTL (see Chains)


Ports of ``hash_tile``
----------------------

The tile is placed eight times. Its ``phv_valid``, ``phv_data``, ``cfg_write``
and ``cfg_read`` inputs come from the top's S1 register. Each of its outputs
comes from a flop and is driven by a buffer beside its pin.

.. list-table::
   :header-rows: 1
   :widths: 18 6 14 14 48

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - ``core_clk`` in func, the tile's shift phase in shift and capture
   * - ``rst_n``
     - in
     - 1
     - ``clk``
     - Synchronous reset, active low, already registered by the top
   * - ``phv_valid``
     - in
     - 1
     - ``clk``
     - A lookup (the PHV is valid and not a configuration PHV)
   * - ``phv_data``
     - in
     - 512
     - ``clk``
     - The PHV, container k in ``phv_data[16k+15:16k]``
   * - ``cfg_write``
     - in
     - 1
     - ``clk``
     - Write ``phv_data[47:16]`` to the register at address ``phv_data[6:0]``
   * - ``cfg_read``
     - in
     - 1
     - ``clk``
     - Read the register at address ``phv_data[6:0]``
   * - ``cfg_rdata``
     - out
     - 32
     - ``clk``
     - Read data. 0 in any cycle in which the tile is not being read
   * - ``result_valid``
     - out
     - 1
     - ``clk``
     - Result of a lookup while the CONTROL enable is set
   * - ``result_index``
     - out
     - ``10*WAYS`` (20)
     - ``clk``
     - Index of way w in bits ``10w+9:10w``
   * - ``result_tag``
     - out
     - 8
     - ``clk``
     - Tag
   * - ``scan_en``
     - in
     - 1
     - ``clk``
     - Scan enable of the tile's phase. It also opens the clock gates of all
       configuration words and forces the key bits that feed the column-mask
       AND gates to zero. Low in func
   * - ``scan_in``
     - in
     - 6
     - ``clk``
     - Scan chain inputs, unused in the RTL (see Chains)
   * - ``scan_out``
     - out
     - 6
     - ``clk``
     - Scan chain outputs, 0 in the RTL (see Chains)

The top raises at most one of ``phv_valid``, ``cfg_write`` and ``cfg_read`` in a
cycle. The tile's behaviour with two of them high is not specified.


Lookup
------

Each tile computes the following from the PHV and its own registers, where
``c[k]`` is container k and ``sel0`` to ``sel5`` are the six fields of SELECT.

.. code-block:: text

   key[95:0] = {c[sel5], c[sel4], c[sel3], c[sel2], c[sel1], c[sel0]} & KEY_MASK
   hash[j]   = ^(key & COLUMN_MASK[j]) ^ SEED[j]      j = 0 .. HASH_BITS-1
   index[w]  = hash[10w+9 : 10w]                      w = 0 .. WAYS-1
   tag       = hash[HASH_BITS-1 : 10*WAYS]

The hash is computed in each cycle whatever the slot holds. A tile's result is
valid only for a lookup (``phv_in_valid`` high and ``phv_in_cfg`` low) while the
tile's CONTROL enable is set. Idle slots and configuration PHVs give no result
in any tile.

As an example, tile 2 is loaded with:

* SELECT = ``0x00000003``, so select 0 names container 3 and selects 1 to 5
  name container 0,
* KEY_MASK ``0x0000FFFF`` at address 2 and 0 at addresses 3 and 4,
* column mask j = ``1 << j`` in word 0 (address 8+3j) for j below 16, and zero
  in all other column words up to address 91,
* SEED ``0x0FC00000`` at address 5,
* CONTROL = 1.

A lookup whose container 3 holds ``0xABCD`` then gives
hash = ``0x0FC0_ABCD``. Tile 2 returns indices ``0x3CD`` and ``0x02A`` for
ways 0 and 1 and tag ``0xFC``, which the top presents as ``result_valid[2]`` =
1, ``result_index[59:40]`` = {``0x02A``, ``0x3CD``} and ``result_tag[23:16]`` =
``0xFC``.


Results
-------

Tile t owns ``result_valid[t]``, ``result_tag[8t+7:8t]`` and, for way w,
``result_index[10(WAYS*t+w)+9 : 10(WAYS*t+w)]``. Tiles 0 to 3 form the north
row from west to east and tiles 4 to 7 the south row. Tile t sits in column
``t mod 4``.

====== ====== ================ ============== ==================
Tile   Column ``result_valid`` ``result_tag`` ``result_index``
====== ====== ================ ============== ==================
0      0      0                7:0            19:0
1      1      1                15:8           39:20
2      2      2                23:16          59:40
3      3      3                31:24          79:60
4      0      4                39:32          99:80
5      1      5                47:40          119:100
6      2      6                55:48          139:120
7      3      7                63:56          159:140
====== ====== ================ ============== ==================

``result_index`` and ``result_tag`` carry no meaning while the tile's
``result_valid`` bit is low. An idle slot passes through the delay line
unchanged. The next stage must ignore every slot with ``phv_out_valid`` low.


Pipeline and latency
--------------------

Edges are counted as ``core_clk`` rising edges, with the PHV sampled into S1 at
edge n.

====== ===== ===================================================================
Edge   Stage What is loaded
====== ===== ===================================================================
n      S1    Top input register: PHV with container 0 already rewritten, valid,
             configuration flag, decoded ``cfg_write[7:0]`` and ``cfg_read[7:0]``,
             lookup valid and served-read flag
n+1    S2    Tile input register (the tile samples its inputs), top delay stage D2
n+2    S3    Key register. Writes to CONTROL, SELECT and KEY_MASK take effect. D3
n+3    S4    Partial hash register. Writes to COLUMN_MASK and SEED take effect.
             Tile ``cfg_rdata`` register. D4
n+4    S5    Hash register, which drives the tile's result ports. Top column read
             register. D5
n+5    S6    Top result registers and PHV output register, with read data inserted
====== ===== ===================================================================

The PHV sampled at edge n and its eight results are on the outputs together in
the cycle after edge n+5, and the next stage samples them at edge n+6. The
latency is therefore 6 cycles, and the testbench reports it as
``FIGURE latency_cycles 6``. With a lookup in each cycle the block gives eight
results a cycle, which the sustained run reports as
``FIGURE lookups_per_cycle 8``. PHVs leave in the order in which they arrived, with
the same gaps between them.

For the tile alone, counting from the edge m at which it samples its inputs,
writes to CONTROL, SELECT and KEY_MASK take effect at edge m+1, writes to
COLUMN_MASK and SEED at m+2, read data is on ``cfg_rdata`` after edge m+2 and
the result after edge m+3.


Configuration packets
---------------------

A configuration PHV has ``phv_in_valid`` and ``phv_in_cfg`` both high. Its
container 0 is the command and containers 1 and 2 hold the 32-bit data, low half
in container 1.

======= ======= ============================================
Bits    Field   Values
======= ======= ============================================
15:14   opcode  01 write, 10 read, 00 and 11 no operation
13:10   hop     stages to pass before the one that serves it
9:7     tile    0 to 7
6:0     address word address in the tile's register map
======= ======= ============================================

Each stage treats the packet as follows.

======== ========== ========== ==========================================
hop      opcode     served     outgoing container 0
======== ========== ========== ==========================================
0        01 or 10   yes        opcode set to 11, other bits unchanged
0        00 or 11   no         unchanged
1 to 15  any        no         hop decremented, other bits unchanged
======== ========== ========== ==========================================

A served write loads the data into the addressed register of the addressed
tile. A served read replaces containers 1 and 2 of the outgoing PHV with the
register's value, low half in container 1. Every other bit of a configuration
PHV leaves as it arrived. A configuration PHV leaves with ``phv_out_valid`` and
``phv_out_cfg`` both high, and ``result_valid`` is 0 for its slot in all tiles.
``phv_out_cfg`` is high for no other PHV.

For example, container 0 = ``0x4101`` writes SELECT (address 1) of tile 2 in
this stage with the data in containers 1 and 2, and leaves as ``0xC101``.
Container 0 = ``0x8B80`` is a read of CONTROL of tile 7 two stages further on,
and leaves this stage as ``0x8780`` with containers 1 and 2 unchanged.


Registers
---------

Each tile has a copy of the registers below. Each address holds one
32-bit word, and a write replaces the whole word. Bits that read 0 ignore
writes.

.. list-table::
   :header-rows: 1
   :widths: 16 16 52 16

   * - Address
     - Register
     - Contents
     - Reset
   * - 0
     - CONTROL
     - Bit 0 enables the tile's results. Bits 31:1 read 0
     - 0
   * - 1
     - SELECT
     - Select k (a container number, 0 to 31) in bits ``5k+4:5k``, k = 0 to 5.
       Bits 31:30 read 0
     - none
   * - 2 to 4
     - KEY_MASK
     - Address 2+i holds mask bits ``32i+31:32i``
     - none
   * - 5
     - SEED
     - Seed bits 31:0. At two ways seed bits 27:0, and bits 31:28 read 0
     - none
   * - 6
     - SEED
     - Seed bits ``HASH_BITS-1:32`` in bits ``HASH_BITS-33:0`` (seed bits 37:32
       in bits 5:0 at three ways). The other bits read 0. At two ways the whole
       word reads 0
     - none
   * - ``8+3j+k``
     - COLUMN_MASK
     - Word k (k = 0 to 2) of column mask j holds its bits ``32k+31:32k``, for j
       below ``HASH_BITS``. Addresses 8 to 121 at three ways, 8 to 91 at two
     - none
   * - 7 and the rest
     - unmapped
     - Writes are dropped and reads return 0. At three ways these are 7 and 122
       to 127, at two ways 7 and 92 to 127
     - none

Registers without reset keep their values through ``core_rst_n`` and are
unknown after power-up. Because CONTROL is 0 after reset, no tile returns a
result until it is written, and the control plane must write all other
registers of a tile before it sets the enable.


Order of configuration and lookups
----------------------------------

Every lookup and every read sees each register as left by all configuration
writes ahead of it in PHV order and by none behind it, including writes directly
ahead and directly behind. The pipeline gets this as follows. Lookups read
CONTROL, SELECT and KEY_MASK in the cycle from edge n+1 to n+2, and a write to
them takes effect at the end of the cycle in which the write is in S2 (edge
n+2). Lookups read COLUMN_MASK and SEED in the cycle from edge n+2 to n+3, and a
write to them takes effect at the end of the write's S3 cycle (edge n+3). A
configuration read samples each register in the cycle in which a write to it
would take effect, so a read directly ahead of a write returns the old value and
a read directly behind it the new one.

The read word reaches the tile's ``cfg_rdata`` register at edge n+3. The top ORs
the two tiles of each column into a column register at edge n+4, then ORs the
four columns and puts the word into containers 1 and 2 of the delayed PHV as it
enters S6 at edge n+5.

The table gives the outcome wherever two requests meet on one register, tile or
slot. No case in the block leaves the order free. The only freedom at the ports
is the reset edge described under Resets.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - Lookup directly ahead of a write to any register of its tile
     - The lookup uses the old value
   * - Lookup directly behind a write to any register of its tile
     - The lookup uses the new value
   * - Read directly followed by a write of the same register, for CONTROL,
       SELECT, KEY_MASK, SEED and COLUMN_MASK
     - The read returns the old value
   * - Write directly followed by a read of the same register, for the same
       five registers
     - The read returns the new value
   * - Two configuration PHVs for one tile, back to back or further apart
     - They act in PHV order. Two writes of one word leave the second value
   * - Configuration PHVs for different tiles in the same or neighbouring slots
     - Independent. A write to one tile never changes another tile's lookups
   * - Write of CONTROL with enable set, directly followed by a lookup
     - The lookup returns a result (the enable is read like SELECT)
   * - Hop 0 with opcode 01 or 10
     - Served here, opcode leaves as 11
   * - Hop 15 with any opcode
     - Not served, leaves with hop 14
   * - Opcode 00 or 11 with hop 0
     - Nothing is served and container 0 leaves unchanged
   * - Opcode 00 or 11 with hop 1 to 15
     - Nothing is served and the hop is decremented
   * - Tile field
     - All eight 3-bit values name a tile (0 to 7), so there is no bad tile
       number
   * - Write to an unmapped address
     - Dropped. The packet is still served and leaves with opcode 11
   * - Read of an unmapped address
     - Served, returns 0 in containers 1 and 2, opcode 11
   * - Idle cycle (``phv_in_valid`` low)
     - Nothing is decoded or rewritten. For that slot ``phv_out_valid``,
       ``phv_out_cfg`` and ``result_valid`` are 0
   * - ``phv_in_cfg`` high with ``phv_in_valid`` low
     - An idle cycle as above. Container 0 is not decoded
   * - Lookup in a tile whose CONTROL enable is 0
     - ``result_valid[t]`` is 0. The tile's configuration is still served,
       and the other tiles are unaffected
   * - Lookup and configuration PHV in back-to-back slots with no idle cycle
     - Allowed in any mix. The block accepts a PHV in each cycle


Resets
------

Normal use is one ``core_rst_n`` pulse with ``core_clk`` running after
power-up, followed by configuration and traffic. ``test_rst_n`` is used only in
test.

``core_rst_n``
~~~~~~~~~~~~~~

``core_rst_n`` is asynchronous at the port. It passes a two-flop synchronizer
and a distribution register and then resets the top and the tiles
synchronously, so ``core_clk`` must run while it is low. It resets the valid
bits, the configuration flag and strobe pipeline and CONTROL. Data and the other
configuration registers have no reset.

Count ``core_clk`` rising edges after ``core_rst_n`` falls, the first edge after
the fall being edge 1. Edges are counted at the mean arrival of ``core_clk`` at
the port registers, as for the functional ports. The reset acts at edge 4, or
at edge 5 when the fall reaches the synchronizer too late for edge 1. The
constraints let the path from ``core_rst_n`` to the synchronizer take up to one
period (833 ps), so a fall anywhere in the cycle before edge 1 can give either
edge. From that edge:

* ``phv_out_valid``, ``phv_out_cfg`` and ``result_valid[7:0]`` are low, and
  they stay low until the first PHV accepted after the release leaves,
* no PHV is accepted,
* every PHV in flight is dropped, so a PHV that has not left by that edge never
  leaves and no result is given for it,
* CONTROL is 0 in all tiles.

Before that edge the block runs normally. PHVs sampled at edges 1 to 3 (or 4)
are accepted and then dropped with the rest. A configuration write in flight
takes effect if its edge (n+2 or n+3, see Pipeline and latency) comes before the
reset edge. A write whose edge is the reset edge itself may or may not take
effect, and a later one does not. CONTROL is 0 after the reset in either case.

``core_rst_n`` must stay low for at least four ``core_clk`` rising edges. It
has no minimum high time, and a fall acts as above even before the block has
left an earlier reset. After power-up the outputs are unknown until the reset
acts.

Count ``core_clk`` rising edges after ``core_rst_n`` rises in the same way. The
block leaves reset at edge 4 or 5, and either can follow a rise anywhere in the
cycle, as for the fall. A PHV sampled at edges 1 to 3 is dropped like any other
PHV sampled in reset. The sender must keep ``phv_in_valid`` and ``phv_in_cfg``
low at edge 4, whose PHV may or may not be accepted, and may present a PHV to be
sampled at edge 5 or any later edge.

A dropped PHV still passes the delay line and leaves with ``phv_out_valid``
and ``phv_out_cfg`` low. Containers 0 to 2 of a dropped configuration PHV carry
no meaning, and every other container leaves unchanged.

``core_rst_n`` does not touch the phase generator or the scan-enable flops, and
``test_clk`` may run or be stopped while it acts.

Tile ``rst_n``
~~~~~~~~~~~~~~

The tile samples ``rst_n`` at each rising edge of ``clk``. At each edge at
which it is low the tile drops its lookup and configuration pipeline, ignores its
inputs and clears CONTROL. ``result_valid`` is low after the first such edge and
``cfg_rdata`` is 0 after the second at the latest. A configuration write whose
effect edge (m+1 or m+2) comes at an edge with ``rst_n`` low may or may not take
effect. The tile samples its inputs normally from the first edge at which
``rst_n`` is high.

``test_rst_n``
~~~~~~~~~~~~~~

``test_rst_n`` is asynchronous at the port. It passes two plain flops on
``test_clk`` and then resets the phase generator's two-flop Johnson counter
synchronously. With ``test_clk`` running, counting ``test_clk`` rising edges
after the fall from edge 1, the counter is held in reset from edge 3, or from
edge 4 when the fall reaches the synchronizer too late for edge 1. These edges
are counted at the arrival of ``test_clk`` at the synchronizer. The constraints
let the path from ``test_rst_n`` to the synchronizer take up to one
``test_clk`` period (2.5 ns), so a fall anywhere in the cycle before edge 1 can
give either edge. While the counter is held, ``test_phase0`` and
``test_phase1`` are low and ``test_phase2`` and ``test_phase3`` are high.
``test_rst_n`` must stay low for at least four ``test_clk`` rising edges with
``test_clk`` running. The release follows the tester's protocol under Test
interface.

Entering the reset can shorten a phase pulse or give ``test_phase2`` or
``test_phase3`` one extra rising edge, so chain contents are unknown after a
test reset and the tester loads the chains afterwards.

One reset alone
~~~~~~~~~~~~~~~

In func ``core_rst_n`` alone acts as described above and leaves the test logic
as it is. In capture it passes the same synchronizer on ``test_phase0`` and
resets the same flops at the edges of their phases. In shift it has no effect.

``test_rst_n`` alone resets the phase generator and touches nothing else. In
func (``test_mode`` low) it changes nothing at any port, and PHVs in flight
and configuration are unaffected. In shift and capture it stops the phase
edges, so the scan flops hold their state while it acts. With both resets
applied together, each acts as it would alone.

Changing ``test_mode``
~~~~~~~~~~~~~~~~~~~~~~

``test_mode`` is static while the block runs. The clock muxes are plain AND-OR
cells, so a change of ``test_mode`` can give the flops a spurious edge, and flop
contents are not kept across it. After entering test the tester applies the
test reset protocol and loads the chains. After leaving test, ``core_rst_n`` is
applied and all tile registers are written again before traffic.


Functional port timing
----------------------

Functional input and output delays count from the mean arrival of ``core_clk``
at the block's port registers, which are S1 for the inputs and S6 for the
outputs. The chip's clock tree must deliver ``core_clk`` to the neighbouring
stages' port registers at that same arrival at every corner. Sign-off holds the
block's port registers within 5% of the period or 30 ps of their mean, so the
clock insertion delay inside the block does not come out of the port budgets.
That delay is expected to be several hundred ps at S6 in the east strip.

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - Ports
     - Kind
     - Max delay
     - Min delay
   * - ``phv_in_valid``, ``phv_in_cfg``, ``phv_in_data``
     - input
     - 375 ps
     - 0 ps
   * - ``phv_out_valid``, ``phv_out_cfg``, ``phv_out_data``
     - output
     - 420 ps
     - 0 ps
   * - ``result_valid``, ``result_index``, ``result_tag``
     - output
     - 290 ps
     - 0 ps

Each port is driven by a ``BUFx4_ASAP7_75t_R`` and loaded with 5 fF. A minimum
input delay of 0 ps means that the sender may change an input at the mean
arrival itself. ``core_rst_n`` is asynchronous and ``test_mode`` static, so
neither has a delay.


Test interface
--------------

Modes
~~~~~

======== ============= ============== ===============================================
Mode     ``test_mode`` ``scan_en``    Flop clocks
======== ============= ============== ===============================================
func     0             ignored        ``core_clk``
shift    1             1              ``test_phase0`` to ``test_phase3``, 100 MHz
capture  1             0              ``test_phase0`` to ``test_phase3``, 100 MHz
======== ============= ============== ===============================================

``test_clk`` (400 MHz) is divided into four 50% duty phases of 100 MHz, 2.5 ns
apart. Twelve clock muxes select ``core_clk`` while ``test_mode`` is 0 and a
phase while it is 1. The tiles of column c and the top's flop group c run on
``test_phase<c>``.

=============== ========= =========
Phase           Tiles     Top group
=============== ========= =========
``test_phase0`` 0 and 4   0
``test_phase1`` 1 and 5   1
``test_phase2`` 2 and 6   2
``test_phase3`` 3 and 7   3
=============== ========= =========

In shift and capture all ports have 40% of the 10 ns phase period (4.0 ns) as
their input or output delay, against the phase that samples or launches them.

Tester protocol for ``test_rst_n``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The phases are placed on known ``test_clk`` edges only if ``test_rst_n`` is
released while ``test_clk`` is stopped. Released near a running edge, the
synchronizer may take one more edge and the phases then start 2.5 ns away from
where the tester expects them. The tester therefore:

1. asserts ``test_rst_n`` with ``test_clk`` running, for at least four
   ``test_clk`` rising edges,
2. stops ``test_clk`` low,
3. releases ``test_rst_n``,
4. restarts ``test_clk``.

Counting ``test_clk`` rising edges from the restart, the first being edge 1,
``test_phase0`` first rises at edge 3, ``test_phase1`` at edge 4,
``test_phase2`` at edge 5 and ``test_phase3`` at edge 6. Each phase then rises
at every fourth edge, so ``test_phase<p>`` rises at edges 3+p, 7+p, 11+p and so
on.

Scan enable
~~~~~~~~~~~

``scan_en`` is sampled by a flop at each rising edge of ``test_phase3``. For
each phase p, one flop clocked by ``test_phase<p>`` takes the sampled value at
the next rising edge of its phase, and its output is ANDed with ``test_mode``.
The result is phase p's scan enable. It drives the ``scan_en`` ports of the
tiles of column p and, after scan insertion, the scan flops of top group p. In
func every scan enable is 0 through the AND gate, whatever the state of these
flops and whether or not ``test_clk`` runs.

In the edge numbering above, a value of ``scan_en`` sampled at edge 4k+6 (a
``test_phase3`` edge) becomes phase 0's enable at edge 4k+7, phase 1's at 4k+8,
phase 2's at 4k+9 and phase 3's at 4k+10. The flops of each phase still use the
old value at that edge, and first shift or capture under the new value at the
next edge of their phase, which is edge 4k+11, 4k+12, 4k+13 or 4k+14 for phases
0 to 3. Put simply, a change of ``scan_en`` governs the second rising edge of
each phase after the ``test_phase3`` edge that samples it. The first sampling
edge after a test reset is edge 6, so in test phase p's enable is unknown until
edge 7+p, and its flops first work under a known enable at edge 11+p.

Chains
~~~~~~

The RTL has no chains. Its ``scan_out`` is 0 and ``scan_in`` is unused until
scan insertion, so this section describes the netlist.

Every flop of the block is a scan flop except nine test-control flops: the two
``test_rst_n`` synchronizer flops, the two Johnson counter flops and the five
scan-enable flops. Each tile has six chains on its phase. The block has 48
chains, ``scan_in[i]`` to ``scan_out[i]``, twelve on each phase. A chain is one
tile chain joined to a segment of the top group on the same phase, with a
lockup latch at every junction of a tile chain and a top segment. No chain
crosses to another phase. As built, a chain holds 779 to 784 flops (the chain
check on the top of commit 28b68e4, *Release run*, section Top on the sign-off
views).

A chain on phase p takes ``scan_in[i]`` at the rising edges of
``test_phase<p>`` and changes ``scan_out[i]`` after them. The full chain and
phase map, with each chain's phase, length and flop order, is given in
*navan-hash scan chain and phase map*.
