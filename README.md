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
1.4: commit 45c310f, signed off by its release run, record 28. It carries six RTL mends
against release 1.3 and was laid out again on the same outline, pins, macros and limits.

![Routed layout by unit, with the clock tree and the spare groups, drawn by `make pictures` from the final database of release 1.4 (record 28); the lookup's descriptor input registers stand in the column east of the context macros](runs/pictures/28_routed.png)

## Targets and results

Release 1.4's figures are from record 28: `make signoff` from a clean clone of 45c310f,
beside the locked limits, on 8 threads, which gave SIGNOFF PASS with every own script
passing. Release 1.3's are from record 23, the same kind of run at 9023216. Power, IR drop
and every path through a macro are estimates, since the macros have typical-only Liberty
views.

| Target | Limit or aim | Release 1.4 (record 28) | Release 1.3 (record 23) | Source |
|---|---|---|---|---|
| Setup, `clk` at SS (0.63 V, 100 C), 5% OCV, both modes | met | +20.1 ps | +20.2 ps | sign-off slack |
| Hold at SS, TT and FF, both modes | met | +10.1 ps (a scan link at FF) | +10.5 ps (a scan link at FF) | sign-off slack |
| Sustained dispatch rate | at least 400 Gb/s | 424.1 Gb/s | 424.1 Gb/s | bench `+test=workload` |
| One long message at line rate during its header handler | at least 400 Gb/s | 454.9 Gb/s | 454.9 Gb/s | bench `+test=long_message` |
| Latency, accepted payload to `dsp_valid` | at most 8 cycles | 7 cycles | 7 cycles | bench `+test=latency` |
| Placed cells | about 48,000 | 48,183 with 684 spares | 47,887 with 684 spares | sign-off, own spare check |
| Spare cells | about 1 to 2% of the placed cells | 36 groups of 19 cells (684), 1.4%; every row point within 57.1 um of each kind; spare flops on ungated `clk` leaves and scanned | 36 groups of 19 cells, 1.4%; every row point within 56.5 um of each kind | own spare check |
| Excluded cells in any netlist, every cell on a clock net | none | none in the thirteen netlists | none | own audit |
| SLVT share | at most 28% | 1.0% (505 cells) | 0.9% (447 cells) | own check, final netlist |
| Static IR drop per rail | at most 3% | 1.45% VDD, 1.36% VSS | 1.45% VDD, 1.36% VSS | sign-off ir |
| Clock-pin slew at TT | at most 60 ps | 23.0 ps | 51.3 ps | sign-off clocks |
| Port registers against the mean clock arrival | within 60 ps | 15.3 ps at SS | 18.5 ps at SS | sign-off clocks |
| Slew, capacitance, fanout | Liberty and SDC limits | met | met | sign-off electrical |
| Outline | 25,326 um2 box at most, L fixed at RTL freeze | 188.352 x 134.460 um box, notch 75.168 x 60.480 um | the same | sign-off goals, own floorplan check |
| Final netlist against the RTL | proved | 29,439 of 29,440, one on random cycles | 29,444 of 29,445, one on random cycles | sign-off rtl |
| DRC, LVS, routing, grid, placement, macros, equivalence, gate simulation, crossings | clean | clean | clean | sign-off |
| Four-state reset, scan shift through eight chains, macro clock gating | pass | pass | pass | own scripts |
| Workload power | aim of release 1.3: at least 5% below release 1.1's 114.8 mW | 68.5 mW (-40.4%) | 68.7 mW (-40.2%) | sign-off power |
| Hold buffers on scan links | aim of release 1.3: at least three quarters fewer than release 1.1's 2,977 | 502 (-83%) | 470 (-84%) | `make hold-report` on the run's database |

## Using it

    make test

runs what CI runs through `.ci/run`: `signoff run signoff/baltoro_phs.toml --only
lock,design,bench,coverage,mutants`, the spill-enable mutants, the flow through placement
and the spare cells with the early sign-off on that database, the own checks each with
bad inputs that they must reject, and the four-state, macro clock-gate and scan shift
simulations. It took 547 s (11 of 11 steps passed) at commit 45c310f, from a clean
clone with an empty HOME and a layout run beside it, and ends with a line `ci: N passed,
N failed`.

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
| `eco/` | metal-only change stages and `eco.mk`, which runs a change kept in `eco/NAME`; not used by release 1.4 |
| `scripts/` | own checks: cell-list audit, SLVT share, floorplan and scan rules, spare cells |
| `tests/` | CI steps, simulations, spill-enable mutants, bad inputs in `tests/cases/` |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `doc/` | plan, interface, pipeline, protocol models, design review, integration notes, releases |
| `runs/` | run table, run records, layout pictures and report excerpts |

## Earlier releases

Releases 1.3 (9023216, record 23), 1.2 (f4abf09, record 20), 1.1 (562c54e, record 16)
and 1.0 (472b00a, record 13) are rebuilt by `make signoff` in a checkout of their own
commit, and their records stand. The locked limits hold no testbench now, and the lock
item passes at each of those commits. What each release changed, and what it left open,
is in "Baltoro-PHS releases" (doc/releases.rst).

The metal-only change stages in `eco/` and their case generator
`tests/cases/corner_bad_inputs.py` are not used by release 1.4's layout and are outside
`make signoff` and CI. CI runs their corner-repair cases at release 1.3's commit
9023216, and release 1.2's change runs them at f4abf09 (as `eco/spill_off`).

## Closed and open

Closed for release 1.4: every target in the table, both aims of release 1.3, the design
review's findings ("Baltoro-PHS design review", doc/design_review.rst), and the release
run. Release 1.4 mends six faults of release 1.3, each with a bench case that fails on the
RTL before its mend and passes after it ("Baltoro-PHS releases"). Open, each with its
figure and record:

- Typical-only macro views: every power and IR figure, and the timing of every path
  through a macro, are estimates.
- The recovery stage's closing timing summary in its func session reads far worse setup
  than a fresh session on the written database (-814.9 ps against +10.0 ps at SS in record
  28). The fresh session's figures are used, and the cause is not found.
- The RTL comparison rests one register's next state (`u_release.closing[62]`) on 20,000
  random cycles.
- The DRC deck runs on a drawn sample of the die's windows (54 of 266).
- The ECO stage's same-session retry on DRT-1231 did not run in records 27 and 28. It
  ends, but from a database without wires, so it costs a full route.
- Synthesis names the two reset nets (`clk_rst`, `apb_rst`) whose register-array flops get
  a reset gate cell, so a new reset would have to be added there.
