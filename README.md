# Tresco-HDM

Tresco-HDM is the HDM decode and request-steering block of one x16 upstream port of a
CXL 3.x switch. It takes up to four CXL.mem M2S Req and RwD headers and two 64-byte write
lines a cycle from the link layer, decodes each host physical address against the
programmed HDM decoders (power-of-two and modulo-3 interleaving), flags requests that hit
the back-invalidate tracker, and steers them with their lines to eight targets through
two switch-crossbar ports. It is built in ASAP7 at 1.0 GHz as a top level, `tresco_hdm`,
with 28 SRAM macros, and a decode lane, `hdm_lane`, hardened once and placed four times.

![Placed top level](runs/pictures/tresco_hdm_placed_small.png)

The design is described in `doc/plan.rst` (the specification), `doc/interface.rst` (ports,
register map and ordering rules), `doc/design_review.rst`, `doc/model_checking.rst` and
`doc/integration.rst`. Runs are recorded in `runs/`.

## Status

The design is **not signed off**. The RTL is complete at full size and passes every
testbench run; both levels are placed at 1.0 GHz, with the top's own WNS at -14.1 ps. Clock trees to the
plan, routing, GDS and the full `signoff run` are open.

| target (specification) | measured | run |
|---|---|---|
| 1.0 GHz at SS with OCV and uncertainty, lane | placed setup WNS +25.8 ps, TNS 0; first tree +2.0 ps | `runs/lane_pins_and_tree.rst` |
| 1.0 GHz at SS, top's own paths | placed setup WNS -14.1 ps, TNS -21.6 ps, 2 endpoints (ideal clocks, lane views from the placed lane: estimate) | `runs/top_placement_by_make.rst` |
| hold at FF | lane placed +8.1 ps, after trial global route -23.1 ps; top not judged before its tree | `runs/index.rst` |
| sustained 2,000 headers and 2,000 lines a kcycle | 2000 and 2000 (`test=sustained_workload`) | CI, `signoff --only bench` |
| uncontended latency 11 cycles, transfer to crossbar | 11; sustained maximum 16 | CI, `signoff --only bench` |
| coverage 90% of lines and branches | 99.6% lines, 99.3% branches | `signoff --only coverage` |
| mutants 85% (26 of 30) and 70% control | 27 of 30, 19 of 20 | CI, `signoff --only mutants` |
| lane about 21,000 cells, `NUM_DECODERS` 8 to 24 | 12,245 cells at 24 decoders (10,244 at 16) | `runs/first_synthesis.rst` |
| top about 17,000 cells of its own (size limit 51,000) | 45,262 cells, 10,915 flops | `runs/first_synthesis.rst` |
| utilization 58% in a lane | 58.6% placed, 62% after the first tree | `make check-floorplan-lane` |
| channels between lanes at most 12 um | 10.8 um | `flow/tresco_hdm/floorplan.tcl` |
| die about 1.6:1 | 441.07 x 276.48 um (1.60:1), not yet fixed | `runs/top_die_from_channels.rst` |
| at least 75% of flops behind a regional gate | 97.3% of 28,539 flops (synthesized netlists) | `make gated-share` |
| SLVT at most 35% of cells | 8.5% of 94,242 cells synthesized | `make vt-share` |
| insertion delay 480 to 595 ps at SS | not built to the plan; stock trial 643 to 1,212 ps | `runs/top_stock_tree_trial.rst` |
| skew 80 ps in a lane | 86.1 ps on the first lane tree (miss) | `make clock-report-lane` |
| lane clock pins within 25 ps, skew 100 ps across the block | not measured: no top tree | open |
| static IR drop 2% top, 1% lane | not measured: not routed | open |
| no control output unknown after reset (Icarus) | 0 of 16 unknown | `make reset-sim` |
| scan chains of at most about 1,200 flops, flushed | lane 5 chains of at most 882; top 9 core chains of 1,198 to 1,203 and a cfg chain of 105, flushed on the placed top (lane chains not flushed yet) | `runs/top_placement_by_make.rst` |
| DRC, LVS, full sign-off in both modes and corners | not run: no GDS | open |

Figures come from the runs named in the table, all on the RTL of this commit; each run record
gives its database and reports. Every miss
stands in `tb/pending` or `signoff/pending`.

## Tools

The project needs these tools on the machine: `signoff` (the sign-off command; only
`SIGNOFF PASS` counts as signed off), OpenROAD and OpenSTA, Yosys with `read_slang`,
Verilator, Icarus Verilog, KLayout, and the ASAP7 platform of OpenROAD-flow-scripts in
`$FLOW_HOME/platforms/asap7`. `make model` also needs rumur (Debian package `rumur`).
`.ci/run` installs the Debian packages that the checks use.

## Test command

    bash .ci/run

It runs `make ci`, which runs, in order and without stopping at a failure:

- `signoff run signoff/tresco_hdm.toml --only lock,design,bench,coverage,mutants,goals`
  (all twelve testbench runs on the RTL, coverage, the mutants and the throughput goals);
- `signoff run signoff/hdm_lane.toml --only lock,design`;
- `make ci-flow`: the lane's synthesis, floorplan and global placement, failing on an
  unconstrained endpoint, a constraint that names nothing, an illegal macro or an
  unconnected supply;
- `signoff run ... --early` on the placed lane and on the synthesized top;
- `make check-floorplan-lane`: the placed lane against its floorplan and scan targets;
- `make synth-top`.

It prints `N passed, N failed` last and exits non-zero on any failure.

## Other targets

| target | what it does |
|---|---|
| `make model` | both Murphi models (outside CI, about 4 minutes) |
| `make synth-lane`, `make synth-top` | synthesis of each level |
| `make place-lane`, `make clock-lane`, `make views-lane` | the lane through placement, its first tree, and its abstract and timing views |
| `make place-top` | the top through placement with the lane views |
| `make reset-sim` | four-state reset simulation in Icarus |
| `make gated-share`, `make vt-share` | share of flops behind a clock gate, share of SLVT cells |
| `make clock-report`, `make flat-timing`, `make scan-flush` | insertion delay, skew and clock slew; flat timing across both levels; scan flush |

`build/` may be a link to a folder outside the checkout; a stage is redone when the
content of its inputs changes.
