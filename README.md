# navan-hash

navan-hash is the key selection and GF(2) hash unit of one exact-match stage of
a switch pipeline, in ASAP7 at 1.20 GHz. Every cycle it takes one 512-bit PHV,
and each of its eight tiles (`hash_tile`, hardened once and placed eight times)
picks six containers into a masked 96-bit key, hashes it through a matrix of
column masks and returns one 10-bit bucket index per cuckoo way (two ways) and
an 8-bit tag. The top (`navan_hash`) registers and broadcasts the PHV, serves
in-band configuration packets, delays the PHV so that it leaves with its eight
results six cycles later, and has staggered-shift scan on four 100 MHz phases.

![hash_tile routed, M3 to M6, with the M6 supply straps across and the key bus and mask field wiring in the middle](runs/hash_tile_route.png)

The routed tile of commit cd80c61, as the release run rebuilt it, drawn
by `flow/hash_tile/layout_image.py`.

## Targets and results

Figures come from the top of commit 28b68e4, its `--release` run on the
tile's sign-off views and the project's checks on it, and from the tile of
commit cd80c61 in the release run (*Release run*, sections Drop and cell
counts and Top on the sign-off views), unless the last column names another
run. The top's setup at its worst flop
comes from its final report (*navan_hash clock tree, routing and ECO*,
section Flow on the sign-off views).

| Target (the specification's) | Measured | Run |
|---|---|---|
| 1.20 GHz (833 ps) at SS, 5% OCV, 25 ps uncertainty | tile +1.1 ps, top +9.5 ps at its worst flop. `signoff` passes setup in every mode and corner at both levels | signoff runs, top's final report |
| Hold at FF, 8 ps uncertainty | tile +9.8 ps, top +2.2 ps in capture at a scan enable pin and +8.1 ps in func. `signoff` passes hold in every mode at both levels | signoff runs |
| Setup and hold clean in func, shift and capture | yes at both levels, 45 of 45 items of `signoff`'s slack check at each. Flat timing has no failing endpoint in any mode and corner, worst hold +2.2 ps in capture at FF | signoff runs, project check `flat_timing` |
| Latency at most 8 cycles, PHV aligned with results | 6 cycles | bench workload run |
| Eight lookups a cycle | 8.000 | bench workload run |
| Tile starting utilization 54% | 54.0% (core 109.566 x 55.080 um, outline 111.726 x 57.240 um), 58.2% final | tile floorplan (*navan-hash plan*, section Tile), project check `utilization` |
| SLVT at most 25% of cells per level | 0% at both levels (no SLVT in the Vt list) | project check `slvt_share` |
| Hold buffers under 8% of cell area per level | tile 1.74%, top 6.64% | project check `hold_buffers` |
| Adjacent shift phases at least 2.0 ns apart at the flops | 2.005 ns, phases 1 to 2 at SS, timed flat | project check `phase_separation` |
| At most 48 chains, balanced within 10% | 48 chains of 779 to 784 flops (0.6%), 48 lockup latches, 9 flops outside the chains | project check `chains` |
| Shift simulation through every chain on every phase | 48 chains of 784 bits on the four phases, 37,632 bits checked | project check `scan_shift_sim` |
| Static IR drop at most 3% per rail at 1.25x peak power | tile 0.204% VDD and 0.222% VSS against its 0.4% share, top 1.80% VDD and 1.64% VSS against its 2.0% share. The shift workload gives 0.50% VDD and 0.44% VSS at 1.25 times its 22.4 mW, both levels together | signoff ir, project check `shift_ir` |
| No control output unknown after reset (four-state) | pass | project check `four_state` |
| About 207,000 placed cells | 207,783 with taps, 188,256 in the eight tiles (8 x 23,532) and 19,527 at the top (16,822 and 2,705 taps) | signoff placed cells and the final layouts' taps |

## Status

Both levels pass `signoff run --release` (SIGNOFF PASS), and the project's
checks pass on them. The RTL is frozen at commit 788a95c and has not
changed since commit 46d2de7. Later changes to it go through the ECO flow.

The release run, `make signoff` on a fresh clone with an empty build
folder, gave SIGNOFF PASS at both levels on the earlier top, continued
over three commits and finished as separate commands on the same stages
(*Release run*). Since commit 4ca2899 every stage of the top's flow reads
the tile's derated view at SS and early view at FF, as sign-off does. The
top was then built again by `make` from an empty folder on the release
run's tile, whose flow has not changed since, and its sign-off steps and
the project's checks were run as separate commands (*Release run*, section
Top on the sign-off views). A whole `make signoff` from a fresh clone has
not been run on this top. Its figures replace those of the earlier top.

| Run | Commit |
|---|---|
| Release run started | 603a78f |
| Release run continued, after changes to documents and the top's timing views only | be01e32 |
| Release run's last steps, run as separate commands on the same stages | a5126d8 |
| Both `--release` runs repeated after a faster testbench compile (commit 9f68bda), with the same figures | 1aa4415 |
| Earlier top's sign-off repeated on the tile's derated views | 063c9b7 |
| The same, with the views tabled by clock slew | 90d7304 |
| The same, with output arcs measured at each load | b66b4db |
| Earlier top's final report, one corner per session | 630ffdb |
| Top built again with every stage on the sign-off views (first two ECO rounds) | 4ca2899 |
| Third ECO round and final stage of that top, its `--release` run, the tile's `--release` run and the project's checks | 28b68e4 |
| Release run on the current flow, tile and its `--release` run (top not finished) | fe52004 |
| Release run started again, tile and its `--release` run, top stopped in its third ECO round | 6f03034 |

Every stage of the release run gave the same output as the stage-by-stage
build that passed sign-off first, which is the tile of commit cd80c61 and
the top built by the flow of commit 6a3fd73. The top's databases match byte
for byte. The tile's match as DEF, its SPEF and GDS files differ only in
their dates, and its synthesized netlist only in its source paths.

The flow's third ECO round shortens hold cells on late input paths until
none is left to shorten, which closed the last input path of the current
top (*navan_hash clock tree, routing and ECO*, section Flow on the sign-off
views). The first two rounds keep the extraction and estimate only the
nets they change, and they delay the clocks of late tiles and of late D2
flops, whose outputs have 400 ps to spare. Every round routes every net
again.

## Open items

Nothing stands in `signoff/pending`. The items below are known limits of
the flow and of the records, none of which fails a check.

- The release run has not been completed on the current top. Its top was
  built by `make` from an empty folder on the release run's tile, and its
  sign-off steps and the project's checks ran as separate commands. A
  `make signoff` from a fresh clone of commit fe52004 rebuilt the tile byte
  for byte, whose `--release` run passed again, and the top the same
  through its second ECO round. Its build folder and log were lost after
  the third round, before the top's sign-off was read. A second such run,
  from commit 6f03034, repeated the tile and its passing `--release` run
  and was stopped in the top's third ECO round (*Release run*, section
  Release run on the current flow).

- The ECO's incremental route of only the touched nets stops with
  DRT-0206 on input port nets that the round did not touch (three of them,
  1 pin not visited, in the second round of commit 60453bd). Every round
  therefore routes every net again, which takes about 54 minutes a round on
  twelve threads. The cause in the router was not found. On the earlier
  top, an incremental route with one internal net's wires removed ended
  clean without DRT-0206, but it worked through the whole die twice and
  took 74 minutes on six threads, against 74 minutes on eight threads for
  that top's route of every net, so an incremental round would save a
  quarter of the route at most.
- The third ECO round does not run `repair_design` after its edits. On the
  earlier top it stopped there with RSZ-0074 on a net that the round had
  not changed (its global route reached 1 of 2 pins), so the round only
  counts slew and load violations and leaves them to sign-off. It counted
  none on the current top, and sign-off finds none. Called before the
  round's edits, `repair_design` passes. The cause in the tool was not
  found.
- Two margins of the current top are thin. The shift phases lie 2.005 ns
  apart at their closest, against the 2.0 ns target, where the earlier top
  had 2.049 ns. Phase 1 arrives last at a D2 flop whose clock the ECO
  delayed for func setup, and the phase clocks ride that tree. The ECO's
  clock delays on D2 flops are not limited by the phase separation.
  Sign-off's worst hold is +2.2 ps in capture at FF, from a scan-enable flop
  to a scan flop's SE pin on the same phase. Both pass, and neither was
  worked on (*Release run*, section Top on the sign-off views).
- The flow's stage reports at both levels time the slow and fast corners
  in one session, since the same sessions repair timing. The port budgets
  there count from the register nearest the mean clock arrival at both
  corners, which can differ from sign-off's by a few ps, and the shift
  phases' latencies mix the two corners. On the current top the final
  stage's report gives 677.5 ps at SS for `test_phase0` at the top's
  flops, where the slow corner alone gives 730.9 ps. The final reports of
  both levels time each corner alone, the top's on the tile views that
  sign-off reads, and they agree with sign-off (*hash_tile clock tree,
  routing and ECO*, and *navan_hash clock tree, routing and ECO*, sections
  Final report one corner per session and Flow on the sign-off views).
- One of the tile's 30 mutants (the reset of the tile's read strobe in S2)
  is caught only by the tile's own testbench. CI runs that bench too and
  catches 30 of 30 at each level. A release counts only the top's
  testbench, where the tile's figure is 29 of 30 (96.7% against the limit
  of 85%). The top cannot reach this mutant, because it resets the tile's
  read strobe together with the tile (*Testbench coverage and mutants*).

## Documents

The design is described in the [navan-hash plan](doc/plan.rst), the ports
and registers in the [navan-hash interface](doc/interface.rst), the design
review in the [navan-hash design review](doc/design_review.rst), and the
hand-off views in the [navan-hash integration notes](doc/integration.rst).
The runs are listed in [Runs](runs/runs.rst). For the tester, the chain and
phase map is the [navan-hash scan chain and phase map](doc/chain_map.rst),
written by `flow/navan_hash/chain_map.py` from the final top. The IR maps
of the functional and shift workloads at both levels are in `doc/ir`,
written by the shift IR check (`scripts/check_shift_ir.py`, drawing with
`scripts/ir_map.py`) when `make own-checks` runs. The layout pictures and
congestion maps in `runs/` are written by the flow.

## Using the repository

The project needs the `signoff` command installed on the machine, which is
the project's sign-off, and only its SIGNOFF PASS counts as signed off. The
flow needs OpenROAD and OpenSTA, Yosys with `read_slang`,
OpenROAD-flow-scripts in `$FLOW_HOME` with its ASAP7 platform, Verilator 5,
Icarus Verilog, KLayout and Python 3.11.

| Command | What it does |
|---|---|
| `make ci` | The test command (run by `.ci/run`), about 12 minutes: the reference model's unit tests, `signoff run` lock, design, bench, coverage and mutants at both levels, side by side with the tile flow from a clean build through placement, then `signoff run --early` on the placed tile and on the top's netlist, the top's flow through placement on the provisional tile views, and the floorplan and scan check on both placed levels, each with its failing case |
| `make` | Both levels from RTL to GDS and the hand-off views of both, tile first |
| `make signoff` | Everything `make` builds, `signoff run --release` on both levels, and the project's checks (`SIGNOFF_RELEASE=` drops the flag for a working run) |
| `make test-own-checks` | Each project check on its bad input in tests/cases, which must fail |
| `make hash_tile-place`, `make navan_hash-place` | One level through placement |
| `make hash_tile-views`, `make navan_hash-views` | A level's hand-off views (*navan-hash integration notes*) |
| `scripts/four_state.sh` | Four-state reset simulation in Icarus |

`build/` holds every result. Each stage is redone when the content of its
inputs changes, so a fresh checkout rebuilds only what changed. The tile
runs on eight threads and the top on twelve. The tile's flow took about 2
hours 10 minutes from a clean build, 77 minutes of it in detailed routing
and 43 in the ECO's route (*hash_tile clock tree, routing and ECO*, section
Finer M5 grid). The top's took 3 hours 52 minutes on the tile's views, with
54 minutes in detailed routing and 54 in the route of each ECO round
(*navan_hash clock tree, routing and ECO*, section Flow on the sign-off
views).
