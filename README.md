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
registers in [doc/interface.rst](doc/interface.rst), the review of the plan
in [doc/design_review.rst](doc/design_review.rst), and the hand-off views in
[doc/integration.rst](doc/integration.rst). The runs are in
[runs/runs.rst](runs/runs.rst). For the tester, the chain and phase map is
[doc/chain_map.rst](doc/chain_map.rst), written by
`flow/navan_hash/chain_map.py` from the final top. The IR maps of the
functional and shift workloads at both levels are in `doc/ir`, drawn by
`scripts/ir_map.py` when `make own-checks` runs the shift IR check.

## Status

The block is **not signed off**. The tile is: `signoff run` on the tile of
commit cd80c61 gives SIGNOFF PASS. The top is not.

The RTL is frozen at commit 788a95c: the RTL in `rtl/` has not changed since
commit 46d2de7, and no run of the first full pass called for a change. Later
changes to it go through the ECO flow.

Both levels have been taken through every stage to GDS by `make`. The top
was last built from an empty top folder by the flow of commit 704bce0, on
the views of the tile of commit cd80c61 as that commit writes them (without
the tile SDC's port load, which the views before commit ccf663d added to
every input pin). Its whole `signoff` run passes 26 checks (DRC, LVS, IR
drop, hold in every mode, equivalence, clocks, gate simulation, coverage and
mutants among them) and misses setup by 29.4 ps at 10 endpoints of the
broadcast and slew at one pin, both left by the ECO's reroute of every net.
The causes are in `runs/navan_hash_route.rst` and the misses in
`signoff/pending`.

Figures below come from the tile of commit cd80c61 and the top of commit
704bce0, and the project's own checks ran on that pair.

| Target (the specification's) | Measured | Run |
|---|---|---|
| 1.20 GHz (833 ps) at SS, 5% OCV, 25 ps uncertainty | tile +1.1 ps (signoff: setup passes in every mode and corner); top -29.4 ps at 10 endpoints | signoff runs |
| Hold at FF, 8 ps uncertainty | tile +9.8 ps; top +2.8 ps (signoff: hold passes in every mode at both levels) | signoff runs |
| Setup and hold clean in func, shift and capture | tile: yes (signoff slack, 45 of 45 items); top: setup misses in func only. Flat timing passes hold in every mode and misses setup by 57.0 ps at SS into tile 3's S2 (open) | signoff runs, own check flat_timing |
| Latency at most 8 cycles, PHV aligned with results | 6 cycles | bench workload run |
| Eight lookups a cycle | 8.000 | bench workload run |
| Tile starting utilization 54% | 54.0% (core 109.566 x 55.080 um, outline 111.726 x 57.240 um), 58.2% final | hash_tile floorplan, own check utilization |
| SLVT at most 25% of cells per level | 0% at both levels (no SLVT in the Vt list) | own check slvt_share |
| Hold buffers under 8% of cell area per level | tile 1.74%, top 5.26% | own check hold_buffers |
| Adjacent shift phases at least 2.0 ns apart at the flops | 2.070 ns, phases 1 to 2 at SS, timed flat | own check phase_separation |
| At most 48 chains, balanced within 10% | 48 chains of 779 to 784 flops (0.6%), 48 lockup latches, 9 flops outside the chains | own check chains |
| Shift simulation through every chain on every phase | 48 chains of 784 bits on the four phases, 37,632 bits checked | own check scan_shift_sim |
| Static IR drop at most 3% per rail at 1.25x peak power | tile 0.204% VDD and 0.222% VSS against its 0.4% share; top 1.801% VDD and 1.639% VSS against its 2.0% share; shift workload 0.50% VDD and 0.44% VSS at 1.25 times its 22.3 mW, both levels together | signoff ir, own check shift_ir |
| No control output unknown after reset (four-state) | pass | own check four_state |
| About 207,000 placed cells | 207,262 with taps: 188,256 in the eight tiles (8 x 23,532) and 19,006 at the top (16,301 and 2,705 taps) | tile final, top final |

## Open items

- Setup -29.4 ps at 10 endpoints and one slew miss at the top
  (`signoff/pending`). The broadcast's buffers are sized on the global
  route's estimate, which reads about 35 ps better than extraction on these
  nets, and the ECO repairs on the extracted route and then routes every net
  again, which moves them by tens of ps. With margins for that move the
  round ended at -2.2 ps on one build and -29.4 ps on the next.
- Flat timing misses setup by 57.0 ps at 26 endpoints, the broadcast into
  tiles 3 and 7, where a 269 ps slew at the tile pin costs the tile's input
  buffer 88 ps. The tile views give each input one setup and hold value at
  a sharp edge, so the top's own timing does not show it.
- The ECO's detailed route on the routed top stopped twice with DRT-0206 on
  a west-edge port net when only the touched nets were routed again. The
  round therefore routes every net again; the cause in the router was not
  found.
- The tile's flow report reads setup -1.9 ps on one `rst_n` path where
  sign-off reads +1.1 ps on its own extraction of the same layout.
- One mutant survives at the top (`read_s1` without its reset) and one in
  the tile (`cfg_read_s2` without its reset); no port shows either under the
  interface's reset rules (`runs/verification.rst`).

## Using the repository

Tools: the `signoff` command installed on the machine (the project's
sign-off; only SIGNOFF PASS is signed off), OpenROAD and OpenSTA, Yosys with
`read_slang`, OpenROAD-flow-scripts in `$FLOW_HOME` with its ASAP7 platform,
Verilator 5, Icarus Verilog, KLayout and Python 3.11.

| Command | What it does |
|---|---|
| `make ci` | The test command (run by `.ci/run`): `signoff run` lock, design, bench, coverage and mutants at both levels, the tile flow from a clean build through placement, `signoff run --early` on the placed tile and on the top's netlist, and the floorplan and scan check with its failing case |
| `make` | Both levels from RTL to GDS and the hand-off views of both, tile first |
| `make signoff` | Everything `make` builds, `signoff run` on both levels, and the project's own checks |
| `make test-own-checks` | Each own check on its bad input in tests/cases, which must fail |
| `make hash_tile-place`, `make navan_hash-place` | One level through placement |
| `make hash_tile-views`, `make navan_hash-views` | A level's hand-off views (doc/integration.rst) |
| `scripts/four_state.sh` | Four-state reset simulation in Icarus |

`build/` holds every result. Each stage is redone when the content of its
inputs changes, so a fresh checkout rebuilds only what changed. Both levels
run on eight threads. The tile's flow takes about 2 hours 10 minutes from a
clean build, 77 minutes of it in detailed routing and 43 in the ECO's route.
The top's takes about 3 hours on the tile's views: 35 minutes to global
route, 73 in detailed routing and 71 in the ECO's route.
