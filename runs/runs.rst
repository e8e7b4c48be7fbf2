Runs
====

Each row is one run of the flow or of sign-off that decided something, and
its record is the file named in the last column. The two navan_hash rows at
29d2b3d ran on the provisional tile views, the later ones on the routed
tile's views. WNS and TNS are setup at SS in func, and hold is the worst
hold slack at FF, all in ps. From the third round on, WNS is the worst flop
endpoint, since scan lockup latches that borrow time read exactly zero.
Placed runs use estimated parasitics and ideal clocks. A dash marks a
figure that the run did not reach or does not give, and in the commit
column a trial whose change was not committed.

The pictures in this folder are written by the flow. ``make`` copies each
level's placement picture (``flow/common/placement_image.py``, with the
worst setup path in red) and draws the routed layout from the final GDS
(``flow/hash_tile/layout_image.py`` and ``flow/navan_hash/layout_image.py``),
and it draws each level's congestion map from its global route database
(``flow/common/congestion_map.py``).
The committed ones come from the tile of commit cd80c61, which the release
run repeated, and from the top of commit 28b68e4. The main figures
in ``runs/signoff.csv`` are written by ``signoff run --record``, and the
``record`` check compares each run with them.

============ ======== =============== ======= ======= ====== ======== ===== ============ ===========================
Level        Commit   Stage reached   WNS     TNS     Hold   Overflow DRC   Cell area    Record
============ ======== =============== ======= ======= ====== ======== ===== ============ ===========================
hash_tile    fa4e423  synthesis       \-      \-      \-     \-       \-    3,876 um2    first_synthesis.rst
hash_tile    fa4e423  placement       -71.3   -5,742  +9.8   \-       \-    4,273 um2    hash_tile_place.rst
hash_tile    46d2de7  placement       +0.7    0       +10.1  \-       \-    3,259 um2    hash_tile_place.rst
navan_hash   e891459  placement       0.0     0       \-     0        \-    \-           navan_hash_place.rst
hash_tile    124d4d1  clock tree      +1.7    0       +8.3   \-       \-    3,506 um2    hash_tile_route.rst
hash_tile    124d4d1  global route    -2.2    -8      +3.3   0        \-    3,512 um2    hash_tile_route.rst
hash_tile    124d4d1  detailed route  -1.2    -1      +1.4   \-       0     3,512 um2    hash_tile_route.rst
hash_tile    33dc58a  ECO, final      +0.6    0       +9.2   \-       0     3,518 um2    hash_tile_route.rst
hash_tile    cd80c61  global route    +5.8    0       +4.6   0        \-    3,511 um2    hash_tile_route.rst
hash_tile    cd80c61  detailed route  -1.7    -2      +5.5   \-       0     3,511 um2    hash_tile_route.rst
hash_tile    cd80c61  ECO, final      -1.9    -2      +9.8   \-       0     3,514 um2    hash_tile_route.rst
navan_hash   29d2b3d  global route    -116.2  -17,543 -2.8   yes      \-    2,530 um2    navan_hash_route.rst
navan_hash   29d2b3d  ECO, final      -77.3   -1,199  -39.6  \-       0     2,552 um2    navan_hash_route.rst
navan_hash   3d78ead  clock tree      0.0     0       +5.0   \-       \-    2,620 um2    navan_hash_route.rst
navan_hash   3d78ead  global route    0.0     0       +5.5   0        \-    2,648 um2    navan_hash_route.rst
navan_hash   3d78ead  detailed route  -22.7   -105    -1.6   \-       0     2,648 um2    navan_hash_route.rst
navan_hash   3d78ead  ECO             \-      \-      \-     \-       \-    \-           navan_hash_route.rst, route stopped
navan_hash   \-       ECO             \-      \-      \-     \-       \-    \-           navan_hash_route.rst, stopped again
navan_hash   7ebc5ad  ECO, final      -45.5   -57     +6.1   \-       0     2,674 um2    navan_hash_route.rst
navan_hash   1d98748  clock tree      0.0     0       +3.2   \-       \-    \-           navan_hash_route.rst, new tile views
navan_hash   1d98748  global route    0.0     0       +5.4   0        \-    2,657 um2    navan_hash_route.rst, new tile views
navan_hash   1d98748  detailed route  -12.8   \-      -18.4  \-       0     2,657 um2    navan_hash_route.rst, new tile views
navan_hash   1d98748  ECO             \-      \-      \-     \-       \-    \-           navan_hash_route.rst, aborted
navan_hash   40f9300  ECO             \-      \-      \-     \-       \-    \-           navan_hash_route.rst, aborted again
navan_hash   ebdf005  ECO, final      -11.9   -12     +1.2   \-       0     2,700 um2    navan_hash_route.rst, new tile views
navan_hash   704bce0  ECO, final      -2.2    -3      +1.8   \-       0     \-           navan_hash_route.rst, ECO margins
navan_hash   704bce0  global route    -9.9    -10     +4.4   0        \-    2,545 um2    navan_hash_route.rst, corrected tile views
navan_hash   704bce0  detailed route  -44.9   -176    -12.1  \-       0     2,545 um2    navan_hash_route.rst, corrected tile views
navan_hash   704bce0  ECO, final      -29.4   -109    +4.5   \-       0     2,564 um2    navan_hash_route.rst, corrected tile views
navan_hash   1d85ca7  global route    -3.1    -3      -1.9   0        \-    2,536 um2    navan_hash_route.rst, views tabled by slew
navan_hash   1d85ca7  detailed route  -33.2   -385    -9.5   \-       0     2,536 um2    navan_hash_route.rst, views tabled by slew
navan_hash   \-       ECO route       \-      \-      \-     \-       0     \-           navan_hash_route.rst, incremental ECO route
navan_hash   1d85ca7  ECO route       \-      \-      \-     \-       \-    \-           navan_hash_route.rst, stopped (DRT-0206)
navan_hash   1d85ca7  first ECO round -94.0   -1,378  +1.2   \-       0     \-           navan_hash_route.rst, views tabled by slew
navan_hash   1d85ca7  ECO, final      -55.9   -282    +3.0   \-       0     2,577 um2    navan_hash_route.rst, second ECO round
navan_hash   \-       first ECO round \-      \-      \-     \-       \-    \-           navan_hash_route.rst, nets left unrouted
navan_hash   60453bd  first ECO round -34.2   -123    -0.4   \-       0     2,580 um2    navan_hash_route.rst, late clocks
navan_hash   60453bd  second round    \-      \-      \-     \-       \-    \-           navan_hash_route.rst, route stopped
navan_hash   75378e0  ECO, final      -8.4    -8      +0.1   \-       0     2,584 um2    navan_hash_route.rst, late clocks
navan_hash   \-       third round     \-      \-      \-     \-       \-    \-           navan_hash_route.rst, stopped (RSZ-0074)
navan_hash   \-       third round     \-      \-      \-     \-       \-    \-           navan_hash_route.rst, stopped (ODB-0368)
navan_hash   6a3fd73  ECO, final      +10.2   0       +8.1   \-       0     2,604 um2    navan_hash_route.rst, third round
hash_tile    603a78f  ECO, final      -1.9    -2      +9.8   \-       0     3,514 um2    release.rst, clean clone
navan_hash   be01e32  ECO, final      +10.2   0       +8.1   \-       0     2,604 um2    release.rst, clean clone, as 6a3fd73
hash_tile    a5126d8  sign-off        +1.1    0       +9.8   \-       0     3,514 um2    release.rst, release sign-off
navan_hash   a5126d8  sign-off        +10.2   0       +8.1   \-       0     2,604 um2    release.rst, release sign-off
hash_tile    1aa4415  sign-off        +1.1    0       +9.8   \-       0     3,514 um2    release.rst, new testbench
navan_hash   1aa4415  sign-off        +10.2   0       +8.1   \-       0     2,604 um2    release.rst, new testbench
navan_hash   063c9b7  sign-off        +10.2   0       +8.1   \-       0     2,604 um2    release.rst, tile's derated views
navan_hash   90d7304  sign-off        +10.2   0       +4.4   \-       0     2,604 um2    release.rst, views tabled by clock slew
navan_hash   b66b4db  sign-off        +10.2   0       +4.4   \-       0     2,604 um2    release.rst, measured output arcs
hash_tile    cd4facb  final report    +1.1    0       +9.8   \-       0     3,514 um2    hash_tile_route.rst, one corner per session
navan_hash   630ffdb  final report    +10.2   0       +4.4   \-       0     2,604 um2    navan_hash_route.rst, one corner per session
navan_hash   \-       ECO route       \-      \-      \-     \-       0     \-           navan_hash_route.rst, incremental route probe
navan_hash   4ca2899  global route    -27.7   -78     +5.6   0        \-    2,498 um2    navan_hash_route.rst, sign-off views
navan_hash   4ca2899  detailed route  -39.6   -896    -23.1  \-       0     2,498 um2    navan_hash_route.rst, sign-off views
navan_hash   4ca2899  ECO, final      -3.3    -3      +6.8   \-       0     2,583 um2    navan_hash_route.rst, sign-off views
navan_hash   28b68e4  ECO, final      +9.5    0       +8.1   \-       0     2,582 um2    navan_hash_route.rst, sign-off views, third round repeated
navan_hash   28b68e4  sign-off        +9.5    0       +2.2   \-       0     2,582 um2    release.rst, top on the sign-off views
hash_tile    fe52004  sign-off        +1.1    0       +9.8   \-       0     3,514 um2    release.rst, release run on the current flow
navan_hash   fe52004  second round    \-      \-      \-     \-       0     \-           release.rst, release run on the current flow
hash_tile    6f03034  sign-off        +1.1    0       +9.8   \-       0     3,514 um2    release.rst, release run started again
navan_hash   6f03034  second round    \-      \-      \-     \-       0     \-           release.rst, release run started again
============ ======== =============== ======= ======= ====== ======== ===== ============ ===========================
