# Tresco-HDM

Tresco-HDM is the HDM decode and request-steering block of one x16 upstream port of a
CXL 3.x switch. It takes up to four CXL.mem M2S Req and RwD headers and two 64-byte write
lines a cycle from the link layer, decodes each host physical address against the
programmed HDM decoders (power-of-two and modulo-3 interleaving), flags requests that hit
the back-invalidate tracker, and steers them with their lines to eight targets through
two switch-crossbar ports. It is built in ASAP7 at 1.0 GHz as a top level, `tresco_hdm`,
with 28 SRAM macros, and a decode lane, `hdm_lane`, hardened once and placed four times.

![Routed top level, fifteenth pass](runs/pictures/tresco_hdm_routed_small.png)

The design is described in `doc/plan.rst` (the specification), `doc/interface.rst` (ports,
register map and ordering rules), `doc/design_review.rst`, `doc/model_checking.rst` and
`doc/integration.rst`. Runs are recorded in `runs/`.

## Status

The design is **not signed off**, and release 1.0 has not been made, since it waits for the
closure. The RTL was frozen at commit `4b46db7` and changed once after the freeze, at commit
`9e442dd`: the drain pairs a head without a line with any other head, a tracker allocate
also flags the rows ahead of stage 1 (ingress register and s0), and the core loads the
error response for a held request only as it leaves reset. Each mends a case that broke a
rule of *Tresco-HDM interface* (`doc/plan.rst`, Fixed outline), and both levels are built
again from it. The outline is fixed (lane 46.33 x 102.06 um, die 440.64 x 276.48 um).

- **Lane, on the mended RTL:** SIGNOFF PASS, 27 checks (`runs/lane_port_mends.rst`), setup
  +20.3 ps at SS, hold +13.3 ps at FF, tree skew 58.8 ps against 80; its tree takes 198.7 to
  257.5 ps against the planned 150 to 200 ps (open).
- **Top, on the mended RTL:** the fifteenth pass (`runs/top_fifteenth_pass.rst`), by make
  from synthesis on that lane, through one trim round to a final database, and a full
  sign-off run: **SIGNOFF FAIL**. 25 checks pass, among them bench, coverage, mutants,
  gate-level tests, LVS, DRC, crossings, routing, clocks (port register skew 13.3 ps at SS
  against 50) and the IR drop (2.07% VDD, 2.39% VSS, estimates). It fails slack (setup
  -112.6 ps at SS on 139 endpoints, at the broadcasts into the far lane that have no lane
  copy; hold in shift -51.6 ps at SS on 5 endpoints from scan inputs), electrical (three
  scan inputs without a port buffer) and equiv (6,821 registers' next states and 691 lane
  inputs, among them all 20 lane scan inputs, not proved equal to the synthesised netlist,
  though all 1,237 outputs are); rtl stands open on its tool row. `runs/signoff.csv` holds
  this run's figures. The flow's fixes for the copies (commit `69778b6`) and the scan inputs
  (commit `a8e2a59`) come after it. equiv failed because the lane chain prefixes feed the
  lanes' scan inputs from core flops; the configuration holds those inputs from commit
  `d4e4cfd`, and `--only equiv,rtl` on the same database then passes equiv (6 of 6) and
  leaves rtl open on its random runs alone.
- **Top, sixteenth pass:** the fifteenth pass's placement on those fixes
  (`runs/top_sixteenth_pass.rst`): clock stage -77.9 ps and +5.0 ps at FF (estimates), route
  to 0 violations; its ECO's balance session stopped on a fault of the global router. Run
  again with the route left to a session of its own (commit `079c224`), the balance's 72
  violations were routed to none; the pass then stopped, since the seventeenth replaces its
  clock stage. It has no ECO or final database.
- **Top, seventeenth pass (open):** by make on the flow of commit `ca060ad`
  (`runs/top_seventeenth_pass.rst`), in which every lane input that a register drives across
  the top has a lane copy (`trk_wr_valid`, `in_valid` and `lane_rst_n` among them) and every
  register copy stands on a scan chain. Its clock stage reads -78.7 ps at SS and +5.0 ps at FF
  (estimates), and all 30 chains flush on that stage's netlist with no scan flop off the
  chains (longest chain 1,091 flops). The route left no violation. All eight trim rounds of
  the ECO ran without a clean start: they met hold (+10.0 ps at FF), slew and clock slew and
  took the top skew to 52.2 ps, but setup at SS stayed at -68.9 ps, at the address of the
  north write buffer's bank 0, whose logic the placement put across the die from its SRAMs.
  Its final layout ran on that database; it has no sign-off run.
- **Top, eighteenth pass (open):** by make from committed files alone, since the machine that
  held the earlier builds was replaced (`runs/top_eighteenth_pass.rst`). The placement holds
  the memory input cone (the logic that feeds only SRAM addresses and enables, 463 cells)
  beside its SRAM pins, and the SRAM clock taps aim at the registers' target. The lane was
  built again and its full sign-off passed again with every recorded figure equal. The
  placement reads -36.4 ps against ideal clocks (the north band's parity check into
  `poison_events`), with north bank 0's address at +17.0 ps; the clock stage reads -114.3 ps
  at SS (the same parity path) and +3.5 ps at FF on estimates, with no SRAM address or enable
  among the ten worst core_clk endpoints. The route left no violation; before any repair the
  ECO's balance session read -199.9 ps at SS on its extraction (north bank 0's SRAMs -177.3 ps,
  for the setup session to repair). The pass stands at its route, with no ECO repair, final
  layout or sign-off run yet.
- **Top, last run on the RTL before `9e442dd`:** the twelfth pass
  (`runs/top_twelfth_pass.rst`, flow of commit `8114362`): SIGNOFF FAIL, 26 checks passed,
  among them slack (setup +15.9 ps at SS, hold +4.6 ps at FF) and equiv; clocks failed on
  the port register skew (61.0 ps against 50).

Every ECO step is a stage of the flow (`flow/tresco_hdm/eco*.tcl`, `trim_rounds.sh`,
`flow/hdm_lane/eco*.tcl`) and runs on the layout that make builds; no ECO script or metal
patch belongs to an earlier layout.

On the fifteenth pass the project's own checks pass the tree (insertion window, top and
block skew, lane pin spread), the gated and SLVT shares and the floorplan, and miss flat
setup, hold in shift, the lane port budgets at SS, the gate enables, the lane tree's own
insertion and two mutants of the top; every open item stands in `signoff/pending` with its
figure and the pass it comes from. The fourth and fifth passes are void. The table keeps the
eleventh pass's figures where no later run measured them; that pass ran on the RTL before
`9e442dd`.

| target (specification) | measured | run |
|---|---|---|
| 1.0 GHz at SS with OCV and uncertainty, lane | routed setup +20.3 ps, TNS 0 | lane sign-off, mended RTL, `runs/lane_port_mends.rst` |
| 1.0 GHz at SS, top | miss: sign-off setup -112.6 ps at SS on 139 endpoints (`advance` into `u_lane0`, a broadcast with no lane copy; paths through the SRAM stand-ins are estimates); flat -61.9 ps (`u_window.waiting[9]` to `g_queue[1].u_queue.head_entry[65]`), lane ports at SS 3 of 1,336 outside their budgets (worst `u_lane0/advance`, -61.0 ps) | top sign-off, fifteenth pass, `runs/top_fifteenth_pass.rst`; `make flat-timing`, fifteenth pass |
| hold at FF | lane +13.3 ps (func and shift, ECO round at 25 ps, mended RTL); top: sign-off +3.4 ps at FF in func, flat +0.2 ps; miss in shift: sign-off -32.2 ps at FF and -51.6 ps at SS from scan inputs (`scan_in[29]` to `access_addr[2]`, 5 endpoints), flat -33.8 ps at FF | lane sign-off, `runs/lane_port_mends.rst`; top sign-off and `make flat-timing`, fifteenth pass |
| reset runs (each reset alone in traffic, minimum length alone and together, random start, every cycle of a register transfer, first access after reset) | pass: `reset_min`, `reset_first_access`, `reset_transfer`, `reset_random`, `reset_response`; an access whose acknowledge the cfg side sampled before a core reset completes with its normal result | CI, `signoff --only bench` |
| sustained 2,000 headers and 2,000 lines a kcycle | 2000 and 2000 on rows of two RwD headers with both lines (the goal figures); 2000 headers and 1000 lines on rows of one Req and one RwD to two targets, each credit back 1 to 4 cycles after its header (`test=sustained_workload`) | CI, `signoff --only bench` |
| uncontended latency 11 cycles, transfer to crossbar | 11, also for both headers of a row to any two targets with or without lines (`drain_pairing`); sustained maximum 16 on two-RwD rows and 11 on mixed rows | CI, `signoff --only bench` |
| coverage 90% of lines and branches | 100% (840 lines, 320 branches) | CI, `runs/coverage_and_mutants.rst` |
| mutants 85% (26 of 30) and 70% control | top 28 of 30, 20 of 20; lane 30 of 30, 20 of 20; the top's two survivors change nothing found at a port (`signoff/pending`) | CI; lane `signoff --only mutants`; `runs/coverage_and_mutants.rst` |
| lane about 21,000 cells, `NUM_DECODERS` 8 to 24 | 12,251 cells at 24 decoders | lane synthesis, `runs/lane_port_mends.rst` |
| top about 17,000 cells of its own (size limit 51,000) | 45,368 cells, 10,907 flops | top synthesis, fifteenth pass |
| utilization 58% in a lane | 58.6% placed, 65.7% with tree, hold buffers and repair | `make floorplan-placed`, lane sign-off |
| channels between lanes at most 12 um | 10.7, 11.1 and 10.7 um (placed top) | `make floorplan-placed`, fifteenth pass |
| die about 1.6:1 | 440.64 x 276.48 um (1.59:1), fixed | `doc/plan.rst` |
| at least 75% of flops behind a regional gate | 96.6% of 29,435 flops (final netlists of both levels) | `make gated-share`, fifteenth pass |
| SLVT at most 35% of cells | 5.9% of 144,345 cells (final netlists, the lane four times; the top's own 7.9%, the lane 3.9%) | `make vt-share`, fifteenth pass |
| gate enables meet setup with no exception | miss: flat -25.7 ps at `u_lane0/_19657__clone4/ENA`, 9 of 2,667 negative | `make gate-enables`, fifteenth pass |
| insertion delay 480 to 595 ps at SS | pass: 498.6 to 572.8 ps over every flop and SRAM pin, flat | `make clock-report-flat`, fifteenth pass |
| lane tree 150 to 200 ps, skew 80 ps in a lane | lane alone on the mended RTL: 198.7 to 257.5 ps, skew 58.8 ps (skew passes, insertion over); flat 72.6 to 72.8 ps in each lane (pass) | `make clock-report-lane` on the lane's sign-off parasitics, `runs/lane_port_mends.rst`; `make clock-report-flat`, fifteenth pass |
| top skew 80 ps, lane clock pins within 25 ps | pass: top tree 499.2 to 560.8 ps, skew 61.6 ps over flops and SRAM pins; lane pins 298.8 to 308.8 ps, 10.0 ps apart; sign-off's port register skew 13.3 ps at SS | `make clock-report-top` on `6_final` with sign-off's parasitics and top sign-off, fifteenth pass |
| skew 100 ps across the block | pass: 74.2 ps | `make clock-report-flat`, fifteenth pass |
| static IR drop 2.5% top, 0.5% lane | lane 0.24%; top 2.07% VDD, 2.39% VSS (pass); estimates, memory stand-ins at the specification's power | lane sign-off, `runs/lane_port_mends.rst`; top sign-off, fifteenth pass |
| no control output unknown after reset (Icarus) | 0 of 16 unknown | `make reset-sim`, mended RTL |
| scan chains of at most about 1,200 flops, flushed | chains of 973 to 982 flops in the core, 105 on cfg_clk and 880 to 882 in the lane; all 30 top chains and 5 lane chains flush on the final netlists, 0 failed; 888 register copies (enable and lane update copies) are scan flops off the chains (miss). Seventeenth pass, clock stage: the copies on the chains, which hold 991 to 1,011 flops in the core and up to 1,091 with a lane; all 30 chains flush, 0 scan flops off the chains (on a netlist written from `4_clock`, not yet on a final netlist) | `make floorplan-placed`, `make scan-flush`, fifteenth pass; `scripts/scan_flush.py` by hand, `runs/top_seventeenth_pass.rst` |
| flat timing of both levels | fifteenth pass: setup -61.9 ps func SS (miss), +646.9 ps shift SS; hold +0.2 ps at FF in func, -33.8 ps at FF in shift (miss, scan inputs); lane ports at SS 3 of 1,336 outside their budgets, at FF none (+26.0 ps); 989 drivers unannotated, none with a load | `make flat-timing`, fifteenth pass |
| hand-off views read as the chip reads them | pass on the eleventh pass's views: every port with an arc, worst port setup +129.8 ps at SS, hold +21.7 ps at FF (no OCV derates in the views); the latency table (`doc/clock_latency.rst`, `make latency-table`) is generated from the same run | `make handoff-check`, eleventh pass |
| DRC, LVS, full sign-off in both modes and corners | lane: SIGNOFF PASS, 27 checks, mended RTL (`runs/lane_port_mends.rst`); top, mended RTL: SIGNOFF FAIL, 25 checks pass, among them DRC, LVS, clocks, crossings, gate-level tests and IR drop; fails slack, electrical and equiv; open: rtl (tool row). With the lanes' scan inputs held in the configuration, `--only equiv,rtl` on the same database: equiv passes, rtl is open on its random runs alone | top sign-off, fifteenth pass, `runs/top_fifteenth_pass.rst`; `runs/signoff.csv` |

Figures come from the runs named in the table; each run record gives its RTL, database and
reports. Every miss stands in `signoff/pending`.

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
| `make place-lane`, `make clock-lane`, `make route-lane`, `make final-lane`, `make views-lane` | the lane through placement, its tree, routing, an ECO round on its extracted parasitics (what its route leaves is routed in a session of its own), fill and GDS, and its views from the final lane |
| `make place-top`, `make clock-top`, `make route-top`, `make eco-top`, `make final-top` | the same for the top, on the lane's views and GDS; the ECO round balances the tree's branches on the routed parasitics and routes what it changed, tunes the top's tree by threshold-voltage swaps of its cells (no net changes; `runs/top_tree_tune_trial.rst`), then repairs slew, capacitance, setup and hold at SS and hold at FF, one corner a session, and routes every signal net again; trim rounds (up to eight, until one starts clean; from the fifth on with a setup margin of 15 ps) then repair slew, capacitance, setup and hold at SS and hold at FF on the last route's extraction, with the nets that they change estimated from the placement, strengthen a clock gate or split a leaf clock net over the slew limits, route only what they change, and route what that route left in a session of its own; a last session puts a repeater on each net whose far loads come within 20 ps of the slew limit; the balance reads the clock gates as the trims would strengthen them, and no repair session touches a buffer or inverter on a clock path |
| `make handoff` | GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and SDC of both levels under `build/handoff`, after their sign-off runs |
| `make handoff-check` | the top's LEF and Liberty read as the chip reads them, every port timed against the specification's budgets |
| `make latency-table LATENCY_RUN=...` | `doc/clock_latency.rst`, the tap and leaf latencies of the final top at SS and FF, from the hand-off netlists |
| `make power-sources` | the top's bump feed points (`signoff/tresco_hdm.power.toml`, generated) |
| `make floorplan-placed` | outline, lane utilization, channel widths, layers and chain lengths of both placed levels |
| `make reset-sim` | four-state reset simulation in Icarus |
| `make gated-share`, `make vt-share` | share of flops behind a clock gate, share of SLVT cells |
| `make gate-enables` | setup of every clock-gate enable, flat at SS |
| `make clock-report`, `make flat-timing`, `make scan-flush` | insertion delay, skew and clock slew; flat timing across both levels, with every lane port against the lane's budgets; scan flush |
| `make copy-check` | the final top's register copies against their originals: cell function, inputs and kind of clock |
| `make pictures` | the routed layout pictures under `runs/pictures` |

`build/` may be a link to a folder outside the checkout; a stage is redone when the
content of its inputs changes.
