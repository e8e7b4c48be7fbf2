# navan-hash

navan-hash is the key selection and GF(2) hash unit of one exact-match stage of
a switch pipeline, in ASAP7 at 1.20 GHz. Every cycle it takes one 512-bit PHV,
and each of its eight tiles (`hash_tile`, hardened once and placed eight times)
picks six containers into a masked 96-bit key, hashes it through a matrix of
column masks and returns one 10-bit bucket index per cuckoo way (two ways) and
an 8-bit tag. The top (`navan_hash`) registers and broadcasts the PHV, serves
in-band configuration packets, delays the PHV so that it leaves with its eight
results six cycles later, and has staggered-shift scan on four 100 MHz phases.

![hash_tile routed, M3 to M6: the M6 supply straps across, the key bus and mask field wiring in the middle](runs/hash_tile_route.png)

The design is described in [doc/plan.rst](doc/plan.rst), the ports and
registers in [doc/interface.rst](doc/interface.rst), and the review of the plan
in [doc/design_review.rst](doc/design_review.rst). The runs are in
[runs/runs.rst](runs/runs.rst). For the tester, the chain and phase map is
[doc/chain_map.rst](doc/chain_map.rst), written by
`flow/navan_hash/chain_map.py` from the final top. The IR maps of the
functional and shift workloads at both levels are in `doc/ir`, drawn by
`scripts/ir_map.py` when `make own-checks` runs the shift IR check.

## Status

The block is **not signed off**. The tile is: `signoff run` on the tile of
commit cd80c61 (M5 straps at 2.7 um) gives SIGNOFF PASS. The top is not, and
its last whole run was on the views of the tile before that change.

The RTL is frozen at commit 788a95c: the RTL in `rtl/` has not changed since
commit 46d2de7, and no run of the first full pass called for a change. Later
changes to it go through the ECO flow.

Both levels have been taken through every stage to GDS. The top was routed
by the flow of commit 3d78ead on the tile views of commit 33dc58a, and its
ECO and final stage ran with the scripts of commit 7ebc5ad. Its whole
`signoff` run passes 24 checks (DRC, LVS, equivalence, clocks, gate
simulation, coverage and mutants among them) and misses setup by 45.5 ps,
slew at 62 pins, IR drop by 0.02% and the levels check, which reads the old
tile's FAIL. The causes are in `runs/navan_hash_route.rst` and the misses in
`signoff/pending`. The next run of the top takes the new tile views, M8 and
M9 straps of 2.0 um, and an ECO round that gives the tile inputs their hold
margin at the pins.

Figures below come from the tile of commit cd80c61 and the top described
above. The project's own checks ran on the final top with the tile views it
was built on (commit 33dc58a).

| Target (the specification's) | Measured | Run |
|---|---|---|
| 1.20 GHz (833 ps) at SS, 5% OCV, 25 ps uncertainty | tile +1.1 ps (signoff: setup passes in every mode and corner); top -45.5 ps at 4 endpoints | signoff runs |
| Hold at FF, 8 ps uncertainty | tile +9.8 ps; top +5.9 ps (signoff: hold passes in every mode at both levels) | signoff runs |
| Setup and hold clean in func, shift and capture | tile: yes (signoff slack, 45 of 45 items); top: setup misses in func only. Flat timing misses hold by 4.5 ps at FF from S1 into tile 0 and setup by 45.5 ps (open) | signoff runs, own check flat_timing |
| Latency at most 8 cycles, PHV aligned with results | 6 cycles | bench workload run |
| Eight lookups a cycle | 8.000 | bench workload run |
| Tile starting utilization 54% | 54.0% (core 109.566 x 55.080 um, outline 111.726 x 57.240 um), 58.3% final | hash_tile floorplan, own check utilization |
| SLVT at most 25% of cells per level | 0% at both levels (no SLVT in the Vt list) | own check slvt_share |
| Hold buffers under 8% of cell area per level | tile 1.85%, top 4.97% | own check hold_buffers |
| Adjacent shift phases at least 2.0 ns apart at the flops | 2.083 ns, phases 1 to 2 at SS, timed flat | own check phase_separation |
| At most 48 chains, balanced within 10% | 48 chains of 779 to 784 flops (0.6%), 48 lockup latches, 9 flops outside the chains | own check chains |
| Shift simulation through every chain on every phase | 48 chains of 784 bits on the four phases, 37,632 bits checked | own check scan_shift_sim |
| Static IR drop at most 3% per rail at 1.25x peak power | tile 0.204% VDD and 0.222% VSS against its 0.4% share; top 2.022% VDD against its 2.0% share (miss) and 1.894% VSS; shift workload 0.60% VDD and 0.53% VSS at 1.25 times its 22.4 mW, both levels together | signoff ir, own check shift_ir |
| No control output unknown after reset (four-state) | pass | own check four_state |
| About 207,000 placed cells | 207,000 with taps: 188,256 in the eight tiles (8 x 23,532) and 18,744 at the top (16,039 and 2,705 taps) | tile final, top final |

## Open items

- The top on the new tile views, with M8 and M9 straps of 2.0 um (a trial on
  the routed top read 1.85% against the 2.0% share) and the changed ECO
  round, and then its whole `signoff` run. A build by `make` from an empty
  top folder has reached a clean detailed route (setup -12.8 ps and hold
  -18.4 ps extracted, before the ECO); its ECO aborts in the new hold step
  for tile inputs, inside OpenSTA's `get_property` on a path end read right
  after `repair_timing -hold`, and that step is still to be mended. Until then the misses of its last
  run stand in `signoff/pending`: setup -45.5 ps, 62 slew misses at hold
  cells, IR 2.02% and the levels check.
- The ECO's detailed route on the routed top stopped twice with DRT-0206 on
  a west-edge port net when only the touched nets were routed again. The
  round now routes every net again, which changes the timing it repaired;
  the cause in the router was not found.
- Flat timing across the hierarchy misses hold by 4.5 ps from S1 into tile
  0 and setup by the top's own 45.5 ps (`signoff/pending`). It reads the two
  levels' parasitics joined at every tile pin by `scripts/spef_stitch.py`;
  read side by side, as before, the nets across a tile's edge had no wire
  delay.
- The tile's flow report reads setup -1.9 ps on one `rst_n` path where
  sign-off reads +1.1 ps on its own extraction of the same layout.

## Using the repository

Tools: the `signoff` command installed on the machine (the project's
sign-off; only SIGNOFF PASS is signed off), OpenROAD and OpenSTA, Yosys with
`read_slang`, OpenROAD-flow-scripts in `$FLOW_HOME` with its ASAP7 platform,
Verilator 5, Icarus Verilog, KLayout and Python 3.11.

| Command | What it does |
|---|---|
| `make ci` | The test command (run by `.ci/run`): `signoff run` lock, design, bench, coverage and mutants at both levels, the tile flow from a clean build through placement, `signoff run --early` on the placed tile and on the top's netlist, and the floorplan and scan check with its failing case |
| `make` | Both levels from RTL to GDS and the tile's hand-off views, tile first |
| `make signoff` | Everything `make` builds, `signoff run` on both levels, and the project's own checks |
| `make test-own-checks` | Each own check on its bad input in tests/cases, which must fail |
| `make hash_tile-place`, `make navan_hash-place` | One level through placement |
| `scripts/four_state.sh` | Four-state reset simulation in Icarus |

`build/` holds every result. Each stage is redone when the content of its
inputs changes, so a fresh checkout rebuilds only what changed. Both levels
run on eight threads. The tile's flow takes about 2 hours 10 minutes from a
clean build, 77 minutes of it in detailed routing and 43 in the ECO's route.
