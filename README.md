# Tresco-HDM

Tresco-HDM is the HDM decode and request-steering block of one x16 upstream port of a
CXL 3.x switch. It takes up to four CXL.mem M2S Req and RwD headers and two 64-byte write
lines a cycle from the link layer, decodes each host physical address against the
programmed HDM decoders (power-of-two and modulo-3 interleaving), flags requests that hit
the back-invalidate tracker, and steers them with their lines to eight targets through
two switch-crossbar ports. It is built in ASAP7 at 1.0 GHz as a top level, `tresco_hdm`,
with 28 SRAM macros, and a decode lane, `hdm_lane`, hardened once and placed four times.

![Routed top level, third pass](runs/pictures/tresco_hdm_routed_small.png)

The design is described in `doc/plan.rst` (the specification), `doc/interface.rst` (ports,
register map and ordering rules), `doc/design_review.rst`, `doc/model_checking.rst` and
`doc/integration.rst`. Runs are recorded in `runs/`.

## Status

The design is **not signed off**. The RTL is frozen at commit `4b46db7` and the outline is
fixed (lane 46.33 x 102.06 um, die 440.64 x 276.48 um, `doc/plan.rst`, Fixed outline).

The lane's tree was rebuilt (quarters and taps of equal load) and its ECO round repairs
hold to 25 ps; its full sign-off run passes (SIGNOFF PASS, 26 checks,
`runs/lane_tree_rebuild.rst`), with a tree skew of 61.1 ps against 80.

The top's last full sign-off run is that of the third pass (`runs/top_third_pass.rst`,
`runs/signoff.csv`): SIGNOFF FAIL with 24 checks passing, DRC and LVS among them, and IR
drop (3.49%), slack (setup -115.1 ps, hold -71.3 ps), clocks and electrical open. It runs
on the lane before its rebuild. The fourth and fifth passes (`runs/top_fourth_pass.rst`,
`runs/top_fifth_pass.rst`) added register copies for the gate enables and the lane
updates, chains stitched again by clock leaf, an ECO stage on the routed database, nine
bump columns and spread tree nodes, and the fifth runs on the rebuilt lane. Both are
void: the restitch of the chains moved the `scan_out` ports in a way that broke the
written netlist, so the fifth pass fails sign-off's equivalence and gate-level tests.
The flow is fixed and checked on the clock stage's databases, but has not run through
again. Every open item stands in `signoff/pending` with its figure.

| target (specification) | measured | run |
|---|---|---|
| 1.0 GHz at SS with OCV and uncertainty, lane | routed setup +21.4 ps, TNS 0 | lane sign-off, rebuilt tree, `runs/lane_tree_rebuild.rst` |
| 1.0 GHz at SS, top | miss: sign-off setup -115.1 ps at SS (a gate enable across the die; 563 of 26,163 endpoints, 14.4 ns in all); flat -173.5 ps (a tracker line broadcast to all four lanes) | top sign-off, third pass, `runs/top_third_pass.rst`; `make flat-timing` |
| hold at FF | lane +11.2 ps (func and shift, ECO round at 25 ps, rebuilt tree); top miss: sign-off -71.3 ps at FF, -56.4 ps at SS (scan paths after routing; no hold repair on routed parasitics); flat -71.3 ps func, -107.3 ps shift | lane sign-off; top sign-off, third pass; `make flat-timing` |
| reset runs (each reset alone in traffic, minimum length alone and together, random start, every cycle of a register transfer, first access after reset) | pass: `reset_min`, `reset_first_access`, `reset_transfer`, `reset_random` | CI, `signoff --only bench` |
| sustained 2,000 headers and 2,000 lines a kcycle | 2000 and 2000 (`test=sustained_workload`) | CI, `signoff --only bench` |
| uncontended latency 11 cycles, transfer to crossbar | 11; sustained maximum 16 | CI, `signoff --only bench` |
| coverage 90% of lines and branches | 100% (813 lines, 309 branches) | CI, `runs/coverage_and_mutants.rst` |
| mutants 85% (26 of 30) and 70% control | 29 of 30, 20 of 20; one survivor changes nothing at a port | CI, `runs/coverage_and_mutants.rst` |
| lane about 21,000 cells, `NUM_DECODERS` 8 to 24 | 12,245 cells at 24 decoders | `runs/first_synthesis.rst` |
| top about 17,000 cells of its own (size limit 51,000) | 45,262 cells, 10,915 flops | `runs/first_synthesis.rst` |
| utilization 58% in a lane | 58.6% placed, 65.7% with tree, hold buffers and repair | `make floorplan-placed`, lane sign-off |
| channels between lanes at most 12 um | 10.7, 11.1 and 10.7 um (placed top) | `make floorplan-placed` |
| die about 1.6:1 | 440.64 x 276.48 um (1.59:1), fixed | `doc/plan.rst` |
| at least 75% of flops behind a regional gate | 97.3% of 28,539 flops (final netlists of both levels) | `make gated-share`, third pass |
| SLVT at most 35% of cells | 4.1% of 130,178 cells (final netlists, the lane four times) | `make vt-share`, third pass |
| gate enables meet setup with no exception | miss: flat -115.1 ps at `u_south_gate.u_icg_4/ENA`, 339 of 1,354 enables negative (gate copies share their enable across the die) | `make gate-enables`, third pass |
| insertion delay 480 to 595 ps at SS | miss: 485.7 to 705.0 ps over every flop and SRAM pin, flat (second pass 499.6 to 792.4) | `make clock-report-flat`, third pass |
| lane tree 150 to 200 ps, skew 80 ps in a lane | rebuilt lane alone: 197.3 to 258.4 ps, skew 61.1 ps (skew passes, insertion over); flat in the fifth pass 76.6 to 77.0 ps in each lane (pass) | `make clock-report-lane` on the rebuilt lane's sign-off parasitics; `make clock-report-flat`, fifth pass (void, see status) |
| top skew 80 ps, lane clock pins within 25 ps | skew miss: 219.3 ps; lane pins 335.1 to 354.6 ps, 19.5 ps apart (pass) | `make clock-report-top` on `6_final` with sign-off's parasitics, third pass |
| skew 100 ps across the block | miss: 219.3 ps | `make clock-report-flat`, third pass |
| static IR drop 2.5% top, 0.5% lane | lane 0.23%; top miss: 3.49% VDD, 3.20% VSS (estimates, memory stand-ins at the specification's power; first run 15.9% with the stand-in Liberty's power as well); 3.45% and 3.22% on the same database with the bump array of nine columns, worst at the H centre (`signoff --only power,ir`, `runs/top_fifth_pass.rst`) | lane sign-off; top sign-off, third pass, `runs/top_third_pass.rst` |
| no control output unknown after reset (Icarus) | 0 of 16 unknown | `make reset-sim` |
| scan chains of at most about 1,200 flops, flushed | flushed on the third pass's final netlists: 30 chains, 28,534 flops, 0 failed; the fourth pass's placement counts the scan-muxed flops into the balance: eight core chains of 1,201 and one of 1,197, since 10,805 core flops cannot fit the nine core ports at 1,200 (the floorplan check's limit; miss); cfg chain 105 ; fifth pass (void): 3 of 30 chains fail from the `scan_out` fault, and 628 register copies are scan flops off the chains | `make scan-flush`, third and fifth passes; `make floorplan-placed`, fourth pass |
| flat timing of both levels | run: setup -173.5 ps func SS, +800.8 ps shift SS; hold -71.3 ps func FF, -107.3 ps shift FF; 895 drivers unannotated, none with a load (837 tree dummy loads, 42 dangling repair buffers, 8 unread `reg_wdata` bits, 8 spare SRAM outputs) | `make flat-timing`, third pass |
| hand-off views read as the chip reads them | pass on the third pass's views: every port with an arc, worst port setup +110.4 ps at SS, hold +15.6 ps at FF (no OCV derates in the views) | `make handoff-check`, third pass |
| DRC, LVS, full sign-off in both modes and corners | lane: SIGNOFF PASS, 26 checks (`runs/lane_tree_rebuild.rst`); top: SIGNOFF FAIL, 24 checks pass with DRC (252 of 1,260 windows) and LVS; open: IR, slack, clocks, electrical (`runs/top_third_pass.rst`) | `runs/signoff.csv` |

Figures come from the runs named in the table, on the frozen RTL; each run record gives its
database and reports. Every miss stands in `signoff/pending`.

## Tools

The project needs these tools on the machine: `signoff` (the sign-off command; only
`SIGNOFF PASS` counts as signed off), OpenROAD and OpenSTA, Yosys with `read_slang`,
Verilator, Icarus Verilog, KLayout, and the ASAP7 platform of OpenROAD-flow-scripts in
`$FLOW_HOME/platforms/asap7`. `make model` also needs rumur (Debian package `rumur`).
`.ci/run` installs the Debian packages that the checks use.

## Test command

    bash .ci/run

It runs `make ci`, which runs, in order and without stopping at a failure:

- `make macro-views`: run-time copies of the kit's memory stand-in Liberty without their
  power tables, which the top's sign-off configuration names (`scripts/macro_liberty.py`);
- `signoff run signoff/tresco_hdm.toml --only lock,design,bench,coverage,mutants`
  (all twelve testbench runs on the RTL, coverage and the mutants; the sustained-workload run
  fails below 2,000 headers and 2,000 lines a kcycle, and the goals, which include the die area,
  are judged in every full run, since an `--only` run measures no layout);
- `signoff run signoff/hdm_lane.toml --only lock,design`;
- `make ci-flow`: the lane's synthesis, floorplan and global placement, failing on an
  unconstrained endpoint, a constraint that names nothing, an illegal macro or an
  unconnected supply;
- `make check-floorplan-lane`: the placed lane against its outline, floorplan and scan targets;
- `signoff run ... --early` on the placed lane;
- `make synth-top`, then `make views-lane-early` (ideal-clock views of the placed lane) and
  `signoff run ... --early` on the synthesized top with those views.

It prints `N passed, N failed` last and exits non-zero on any failure. A clean run took
about 10 minutes.

## Other targets

| target | what it does |
|---|---|
| `make signoff` | both levels to GDS, a full `signoff run` of each, then the own checks (hours) |
| `make model` | both Murphi models (outside CI, about 4 minutes) |
| `make synth-lane`, `make synth-top` | synthesis of each level |
| `make place-lane`, `make clock-lane`, `make route-lane`, `make final-lane`, `make views-lane` | the lane through placement, its tree, routing, an ECO round on its extracted parasitics, fill and GDS, and its views from the final lane |
| `make place-top`, `make clock-top`, `make route-top`, `make eco-top`, `make final-top` | the same for the top, on the lane's views and GDS; the ECO round repairs slew, capacitance and setup at SS and hold at FF, one corner a session |
| `make handoff` | GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and SDC of both levels under `build/handoff`, after their sign-off runs |
| `make handoff-check` | the top's LEF and Liberty read as the chip reads them, every port timed against the specification's budgets |
| `make latency-table LATENCY_RUN=...` | `doc/clock_latency.rst`, the tap and leaf latencies of the final top at SS and FF, from the hand-off netlists |
| `make power-sources` | the top's bump feed points (`signoff/tresco_hdm.power.toml`, generated) |
| `make floorplan-placed` | outline, lane utilization, channel widths, layers and chain lengths of both placed levels |
| `make reset-sim` | four-state reset simulation in Icarus |
| `make gated-share`, `make vt-share` | share of flops behind a clock gate, share of SLVT cells |
| `make gate-enables` | setup of every clock-gate enable, flat at SS |
| `make clock-report`, `make flat-timing`, `make scan-flush` | insertion delay, skew and clock slew; flat timing across both levels, with every lane port against the lane's budgets; scan flush |
| `make pictures` | the routed layout pictures under `runs/pictures` |

`build/` may be a link to a folder outside the checkout; a stage is redone when the
content of its inputs changes.
