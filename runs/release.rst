Release run
===========

The release run is ``make signoff`` on a fresh clone of the repository with
an empty build folder. It was started on a clone of commit 603a78f, whose
flow and constraints are those of the signed-off builds, on eight threads.
Later commits change only documents and the top's hand-off timing views,
which no stage or ``signoff`` check reads.

Each stage's output was compared with the same file of the stage-by-stage
build that passed sign-off. A database that differs in its bytes was
written out as DEF from both builds and compared again, a SPEF without its
date line, and a GDS record by record without the dates of its library and
cells.

Progress
--------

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
navan_hash second ECO round  running       \-
============================ ============= ========================================

Times are those of the output files. The run started at 22:49, the tile
took two hours from an empty folder, and the top's detailed route and
first ECO round took 76 and 82 minutes.

The release tile was also given to ``signoff run signoff/hash_tile.toml -j
4`` with its own output folder while the top was built. It gives the
figures of the signed-off tile:

.. code-block:: text

   PASS  slack        45 of 45 items passed, 1642 s
   PASS  drc          3 of 3 items passed, 2456 s
   figures: ... setup_slack_ns=0.001133 hold_slack_ns=0.009752 timed_endpoints=29656 ...
   SIGNOFF PASS hash_tile: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, goals, faults

The clone stands outside the project's checkout, where ``signoff`` finds
no lock to compare the limits with, so lock reads not applicable. The limit
files of the clone are those of the checkout, whose ``signoff run --only
lock`` passes at both levels.

The run was in the top's second ECO round when this record was written. If
it stops before the end, ``make signoff`` in the same folder goes on from
the first unfinished stage, because every finished stage keeps its stamp.
The block is signed off only when that run gives SIGNOFF PASS at both
levels and the project's own checks pass.
