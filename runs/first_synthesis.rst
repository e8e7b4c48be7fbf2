First synthesis and the choice of WAYS
======================================

Both levels were synthesized at full size in ORFS at the slow corner (LVT and
RVT, no SLVT, ``DFFHQx4`` barred) and counted by ``flow/common/count_cells.tcl``.
The tile was synthesized at three ways and, from a copy of the sources with
``WAYS`` set to 2, at two ways. The top was synthesized with the tiles as
black boxes.

======================== ======== ======== ======= ============ ===========
Netlist                  Cells    Flops    Gates   Inverters    Area (um2)
======================== ======== ======== ======= ============ ===========
``hash_tile``, 3 ways    29,203   5,450    120     4,357        3,876
``hash_tile``, 2 ways    23,322   4,230    89      3,401        3,060
``navan_hash`` (top)     7,311    3,557    0       3,404        (macros in)
======================== ======== ======== ======= ============ ===========

About half the inverters sit behind flops, because the ASAP7 flops that have
scan twins (``DFFHQN``, ``SDFH``) have only an inverted output.

The specification's total of about 207,000 placed cells is the block at two
ways by its own estimates (24,000 a tile and 15,000 at the top). From these
counts the block is about 194,000 cells before placement at two ways and about
241,000 at three. Placement adds taps, buffers and hold buffers (about 1,300
a tile and 5,000 at the top on the first placed runs), which gives roughly
209,000 placed cells at two ways and 256,000 at three. Two ways comes nearest,
so ``WAYS`` is 2 from commit 46d2de7 on.

After the read-address predecode of that same commit the two-way tile
synthesizes to 21,304 cells and 4,249 flops (2,950 um2).
