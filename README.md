# Baltoro-PHS

Baltoro-PHS is the packet-to-handler scheduler of one 400G port of a handler NIC. It takes
128-bit descriptors from the parser, finds or allocates each message's context in a 4-way,
512-entry table, holds payloads and completions that arrive before their header handler
has finished, picks the least-loaded handler core of the message's cluster and sends the
descriptor, the core and the handler entry to the cluster fabric. Completion events update
the contexts and core loads, and an APB4 target holds the thresholds, hash seed, handler
table and counters. The block is one flat level, `baltoro_phs`, on ASAP7 with the
yield-approved cell list, at 833 MHz (1.20 ns), with 13 SRAM macros on an L-shaped outline,
full scan, clock gating and spare cells for metal-only changes. The current release is
1.3: commit 9023216, signed off by its release run, record 23. The RTL at 57c680a mends
four faults of release 1.3 against the interface and was laid out again (record 25), but
that layout missed the clock-pin slew and port-register skew limits. Later commits mend two
faults of the APB crossing and change the placement and clock-tree stages for those two
misses. In the development layout of 1ebd367 (record 26) sign-off's clocks check met both
limits (16.7 ps of port-register skew, 21.6 ps of clock-pin slew) and its slack check
passed, but its routing check found two M1 spacing markers, and no clean `make signoff`
has run on the current flow, so no layout after release 1.3 is signed off.

![Routed layout by unit, with the clock tree and the spare groups, drawn by `make pictures` from the final database of record 26's development layout of 1ebd367 (not signed off); the lookup's descriptor input registers stand in the column east of the context macros](runs/pictures/26_routed.png)

## Targets and results

The figures of 1ebd367 are from record 26: sign-off's clocks, slack and routing checks alone,
on the development build of that commit with the flow of f4d7f8b, and the bench on the RTL
at c44f4ca. The figures of 57c680a are from record 25: `make signoff` from a clean clone, beside the
locked limits, on 8 threads, which gave SIGNOFF FAIL for `baltoro_phs` (27 passed, clocks
and record failed) with every own script passing. Release 1.3's are from record 23, the
same kind of run at 9023216, which gave SIGNOFF PASS. Power, IR drop and every path through a macro
are estimates, since the macros have typical-only Liberty views.

| Target | Limit or aim | 57c680a, not signed off (record 25) | Release 1.3 (record 23) | 1ebd367 development build, partial sign-off (record 26) | Source |
|---|---|---|---|---|---|
| Setup, `clk` at SS (0.63 V, 100 C), 5% OCV, both modes | met | +3.4 ps | +20.2 ps | +18.9 ps | sign-off slack |
| Hold at SS, TT and FF, both modes | met | +11.8 ps (a scan link at FF) | +10.5 ps (a scan link at FF) | +9.7 ps (a scan link at FF) | sign-off slack |
| Sustained dispatch rate | at least 400 Gb/s | 424.1 Gb/s | 424.1 Gb/s | 424.1 Gb/s (bench on the RTL) | bench `+test=workload` |
| One long message at line rate during its header handler | at least 400 Gb/s | 454.9 Gb/s | 454.9 Gb/s | 454.9 Gb/s (bench on the RTL) | bench `+test=long_message` |
| Latency, accepted payload to `dsp_valid` | at most 8 cycles | 7 cycles | 7 cycles | 7 cycles (bench on the RTL) | bench `+test=latency` |
| Placed cells | about 48,000 | 48,023 with 665 spares | 47,887 with 684 spares | not run | sign-off, own spare check |
| Spare cells | about 1 to 2% of the placed cells | 35 groups of 19 cells (665), 1.4%; every row point within 57.5 um of each kind; spare flops on ungated `clk` leaves and scanned | 36 groups of 19 cells, 1.4%; every row point within 56.5 um of each kind | not run | own spare check |
| Excluded cells in any netlist, every cell on a clock net | none | none in the thirteen netlists | none | not run | own audit |
| SLVT share | at most 28% | 0.8% (403 cells) | 0.9% (447 cells) | not run | own check, final netlist |
| Static IR drop per rail | at most 3% | 1.45% VDD, 1.36% VSS | 1.45% VDD, 1.36% VSS | not run | sign-off ir |
| Clock-pin slew at TT | at most 60 ps | **77.1 ps, missed** (8 pins) | 51.3 ps | 21.6 ps | sign-off clocks |
| Port registers against the mean clock arrival | within 60 ps | **69.7 ps, missed** (30 registers) at SS | 18.5 ps at SS | 16.7 ps at SS | sign-off clocks |
| Slew, capacitance, fanout | Liberty and SDC limits | met | met | not run | sign-off electrical |
| Outline | 25,326 um2 box at most, L fixed at RTL freeze | 188.352 x 134.460 um box, notch 75.168 x 60.480 um | the same | the same | sign-off goals, own floorplan check |
| Final netlist against the RTL | proved | 29,441 of 29,442, one on random cycles | 29,444 of 29,445, one on random cycles | not run | sign-off rtl |
| DRC, LVS, routing, grid, placement, macros, equivalence, gate simulation, crossings | clean | clean | clean | **routing: 2 M1 spacing markers** (pending); the rest not run | sign-off |
| Four-state reset, scan shift through eight chains, macro clock gating | pass | pass | pass | not run | own scripts |
| Workload power | aim of release 1.3: at least 5% below release 1.1's 114.8 mW | 68.7 mW (-40.1%) | 68.7 mW (-40.2%) | not run | sign-off power |
| Hold buffers on scan links | aim of release 1.3: at least three quarters fewer than release 1.1's 2,977 | not measured (`make hold-report` was not run on this layout) | 470 (-84%) | not run | `make hold-report` |

## Using it

    make test

runs what CI runs through `.ci/run`: `signoff run signoff/baltoro_phs.toml --only
lock,design,bench,coverage,mutants`, the spill-enable mutants, the flow through placement
and the spare cells with the early sign-off on that database, the own checks each with
bad inputs that they must reject, the corner-repair cases of the metal-only change stages,
and the four-state, macro clock-gate and scan shift simulations. It took 661 s (12 of 12
steps passed) at commit 0805a2e, from a clean clone with an empty HOME and a layout run
beside it, and ends with a line `ci: N passed, N failed`.

| Command | What it does |
|---|---|---|
| `make signoff` | clean flow to GDS, hand-off views, every sign-off check, own checks, final timing, pictures, simulations and mutants; the release run |
| `make flow-all` | the flow to `build/flow/6_final.gds`, one script per stage, restarting at the first stage whose inputs changed |
| `make handoff` | GDS, LEF, netlists, SPEF, Liberty at SS, TT and FF, SDC of both modes, pin order, scan chains and spare list in `build/handoff` ("Baltoro-PHS integration notes", doc/integration.rst) |
| `make bench`, `make spill-mutants`, `make model` | sign-off lock, design and bench; the spill-enable mutants; the protocol models (rumur, outside CI) |
| `make final-timing`, `make power-breakdown`, `make hold-report` | final timing per mode, workload power by group (`POWER_DB`, `POWER_SPEF`, `POWER_ACTIVITY` and `POWER_SPARES` name another database and its workload run), hold buffers by cause (`HOLD_DB`) |
| `make pictures`, `make xcheck`, `make scan-sim` | layout and congestion pictures, four-state simulation (`XCHECK_NETLISTS` names the netlists), scan shift simulation |

`FLOW_THREADS` sets the thread count (8 by default); runs repeat exactly only at a fixed
count. Tools: the `signoff` command (this project's sign-off; only SIGNOFF PASS is signed
off), Yosys with read_slang, OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout,
Python 3, rumur for `make model`, and the ASAP7 platform of OpenROAD-flow-scripts in
`$FLOW_HOME`. `build/` holds every result and is rebuilt by make from the committed files.

## Contents

| Folder | |
|---|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; top `baltoro_phs` |
| `models/` | simulation models of the two SRAM macros, with their LEF pins |
| `tb/` | top-level self-checking testbench and its reference model |
| `model/` | Murphi models of the message and pipeline protocols |
| `sdc/` | constraints of the `func` and `shift` modes |
| `flow/` | Yosys and OpenROAD scripts, one per stage, `flow.mk`, and the power and hold reports |
| `eco/` | metal-only change stages and `eco.mk`, which runs a change kept in `eco/NAME` |
| `scripts/` | own checks: cell-list audit, SLVT share, floorplan and scan rules, spare cells |
| `tests/` | CI steps, simulations, spill-enable mutants, bad inputs in `tests/cases/` |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `doc/` | plan, interface, pipeline, protocol models, design review, integration notes, releases |
| `runs/` | run table, run records, layout pictures and report excerpts |

## Earlier releases

Releases 1.3 (9023216, record 23), 1.2 (f4abf09, record 20), 1.1 (562c54e, record 16)
and 1.0 (472b00a, record 13) are rebuilt by `make signoff` in a checkout of their own
commit, and their records stand. The locked limits hold no testbench now, and the lock
item passes at each of those four commits. What each release changed, and what it left
open, is in "Baltoro-PHS releases" (doc/releases.rst).

## Closed and open

Closed: every target in the table for release 1.3, both aims of release 1.3, the design
review's findings up to release 1.3 ("Baltoro-PHS design review", doc/design_review.rst),
and release 1.3's run. The four RTL faults of release 1.3 are mended at 57c680a, each with
a bench case that fails on release 1.3's RTL and passes on the mended RTL, and the bench
again checks that `scan_out` is 0 in functional use (records 24 and 25). The two faults of
the APB crossing in the design review are mended, F1 at f1da82d and F2 at 1ebd367, each
with a bench case that fails before its mend (`answer_at_reset`, `table_write_at_apb_reset`).
Open, each with its figure and record:

- No layout after release 1.3 is signed off. The last full sign-off run (record 25,
  57c680a) missed the clock-pin slew at TT (77.1 ps against 60 ps) and the port-register
  skew at SS (69.7 ps against 60 ps). The flow now holds the descriptor input registers
  beside the west pins and splits any clock net that reaches a flop more than 30 um from
  its driver (0b7798a). Sign-off's clocks, slack and routing checks on the development
  layout of 1ebd367 (record 26) read 16.7 ps and 21.6 ps for those two figures, +18.9 ps
  of setup and +9.7 ps of hold, and two M1 spacing markers that the detailed router held
  for 60 passes, next to the context macros. The markers stand in signoff/pending. The
  other checks did not run on that build.
- The ECO rounds on that routed database stopped with DRT-1231 (a pin without an access
  point) in each round, on scan pins of flops that the round had not changed. The stage
  now destroys the named pins' wires and routes again in the same session (f4d7f8b). That
  ends, but the failed route leaves the database without wires, so each round takes about
  50 minutes for a full route. A retry in a new session from a database written before
  the route is faster but needs several retries (record 26).
- Typical-only macro views: every power and IR figure, and the timing of every path
  through a macro, are estimates (records 23 and 25).
- The recovery stage's closing timing summary in its func session reads -693.2 ps of
  setup at SS in record 25 (-713.3 ps in record 23), while a fresh session on the written
  database reads -22.1 ps. The fresh session's figures are used, and the cause is not
  found. The development layout of record 24 did not show it, and the second development
  layout of record 26 did (-522.0 ps against +21.5 ps).
- The RTL comparison proves 29,441 of 29,442 points and rests one register's next state
  (`u_release.closing[62]`) on 20,000 random cycles (record 25).
- The DRC deck runs on a drawn sample of the die's windows (54 of 266 in record 25).
- Synthesis names the two reset nets (`clk_rst`, `apb_rst`) whose register-array flops get
  a reset gate cell, so a new reset would have to be added there.
