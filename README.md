# Baltoro-PHS

Baltoro-PHS is the packet-to-handler scheduler of one 400G port of a handler NIC. It takes
128-bit packet descriptors from the parser, finds or allocates each message's context in a
4-way, 512-entry table, holds payloads and completions that arrive before their header
handler has finished, picks the least-loaded handler core of the message's cluster, and
sends the descriptor, the core and the handler entry to the cluster fabric. Completion
events from the fabric update the contexts and the core loads, and an APB4 target holds
the thresholds, the hash seed, the handler table and the counters.

The block is one flat level, `baltoro_phs`, on ASAP7 with the yield-approved cell list, at
833 MHz (1.20 ns), with 13 SRAM macros on an L-shaped outline, full scan and clock gating.

![Routed layout at 32 cores](runs/pictures/13_final.png)

## Targets and results

Every figure is from the closing run, record 13: `make signoff` from a clean clone at
commit 4e732f8 on 8 threads, with its sign-off report recorded again after the stale
pending rows were removed. The block is signed off: `signoff run
signoff/baltoro_phs.toml` gives SIGNOFF PASS on that build.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Setup, `clk` at SS (0.63 V, 100 C), 5% OCV, both modes | met | +28.7 ps | sign-off slack |
| Hold at SS, TT and FF, both modes | met | +6.0 ps (`in_desc[26]` at FF) | sign-off slack |
| Sustained dispatch rate | at least 400 Gb/s | 424.1 Gb/s (three-packet messages, all payloads held) | bench `+test=workload` |
| One long message at line rate during its header handler | at least 400 Gb/s | 454.9 Gb/s | bench `+test=long_message` |
| Latency, accepted payload to `dsp_valid` | at most 8 cycles | 7 cycles | bench `+test=latency` |
| Placed cells | about 48,000 | 49,658 (`NUM_CORES` 32) | sign-off |
| Excluded cells in any netlist | none | none in the eleven netlists from synthesis to the final one | own audit |
| SLVT share | at most 28% | 1.4% (716 of 49,658 cells) | own check on the final netlist |
| Static IR drop per rail | at most 3% | 1.88% VDD, 1.64% VSS | sign-off ir |
| Clock-pin slew at TT | at most 60 ps | 30.2 ps | sign-off clocks |
| Port registers against the mean clock arrival, func | within 60 ps (5% of the period) | 12.3 ps | sign-off clocks |
| Slew, capacitance, fanout | Liberty and SDC limits | met | sign-off electrical |
| Outline | 25,326 um2 box at most, L fixed at RTL freeze | 188.352 x 134.460 um box, notch 75.168 x 60.480 um, 53.8% utilization | sign-off goals, own floorplan check |
| Final netlist against the RTL | proved | 29,358 of 29,359 points proved, one on random cycles | sign-off rtl |
| DRC, LVS, routing, grid, placement, macros, equivalence, gate simulation, crossings | clean | clean | sign-off |
| Four-state reset simulation, scan shift through eight chains | pass | pass | own scripts |
| Power of the workload | | 114.8 mW (estimate: typical-only macro views) | sign-off power |

## Using it

The test command, which CI runs through `.ci/run`, is

    make test

It runs `signoff run signoff/baltoro_phs.toml --only lock,design,bench,coverage,mutants`, the flow
from synthesis through placement with the early sign-off on the placed database and the
project's own checks (cell-list audit, SLVT share, floorplan and scan rules, each also on
a bad input that it must reject), the four-state reset simulation and the scan shift
simulation. It takes about 16 minutes on 8 threads and closes with a line
`ci: N passed, N failed`.

Other targets:

| Command | What it does |
|---|---|
| `make model` | protocol models of the held-descriptor rules (rumur), outside CI |
| `make bench` | sign-off checks lock, design and bench |
| `make flow-all` | the whole flow to `build/flow/6_final.gds` |
| `make flow-signoff` | the flow from a clean build to GDS and the hand-off views, then every sign-off check and the own scripts |
| `make signoff` | `flow-signoff`, then the four-state and scan shift simulations on the final build (about 3 hours on 8 threads) |
| `make handoff` | routed database, GDS, abstract LEF, netlists, SPEF, timing models at SS, TT and FF, SDC of both modes, pin order and scan chains in `build/handoff` (see doc/integration.rst); `make signoff` adds the audit and sign-off reports |
| `make final-timing` | the final database timed as the ECO rounds time it, per mode, beside sign-off's figures |
| `make xcheck`, `make scan-sim` | the four-state reset simulation, the scan shift simulation |

Tools: the `signoff` command (sign-off of this project; only SIGNOFF PASS is signed off),
Yosys with read_slang, OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout, Python 3,
rumur for `make model`, and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`.
`build/` holds every result and is rebuilt by make from the committed files.

## Contents

| Folder | |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; top `baltoro_phs` |
| `models/` | simulation models of the two SRAM macros, with their LEF pins |
| `tb/` | top-level self-checking testbench and its reference model |
| `model/` | Murphi models of the message and pipeline protocols |
| `sdc/` | constraints of the `func` and `shift` modes |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and `flow.mk` |
| `scripts/` | own checks: cell-list audit, SLVT share, floorplan and scan rules |
| `tests/` | CI steps, four-state and scan shift simulations, bad inputs in `tests/cases/` |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `doc/` | plan, interface, pipeline micro-architecture, protocol models, design review, integration notes |
| `runs/` | run table, run records, layout pictures and report excerpts |

## Closed and open

RTL freeze is declared at commit 5bd3e74 (`NUM_CORES` 32) with the outline: a bounding box
of 188.352 by 134.460 um with the north-east notch of 75.168 by 60.480 um, which leaves an
L-shaped die of 20,779.6 um2. One RTL change followed, with its report line in the commit:
the pending store's free map, whose clear and set paths ran through a 1,024-bit decode and
failed setup in run 10. Bench, coverage, mutants, equivalence and the RTL comparison pass
on it.

Closed, each with a passing check or run:

- The specification (doc/plan.rst, doc/interface.rst), the pipeline micro-architecture,
  and the review table with every finding covered by a passing test.
- The protocol models (`make model`, about 5 minutes), whose counterexamples are bench
  cases.
- The RTL at full size and its testbench: twelve runs pass, coverage passes, and every
  mutant of both draws is caught.
- The flow from synthesis to GDS with scan (eight chains), clock gating, a clock tree on
  x4-and-up buffers only, routing on M1 to M7, three ECO rounds, fill and GDS, and every
  sign-off check on the closing run (record 13).
- Hand-off views (`make handoff`) and the integration notes (doc/integration.rst).

Open: nothing in signoff/pending. Weaknesses that stay, each written down in record 13 or
its predecessors:

- The macros have typical-only Liberty views, so paths through them, their power and the
  IR drop are estimates.
- The RTL comparison rests one of 29,359 points (`u_release.closing[62]`) on random cycles
  rather than a proof.
- Sign-off reads hold 4 to 5 ps worse than the ECO rounds on the same database, at input
  ports into the skid registers; the 10 ps margin covers it, and the cause was not traced.
- The DRC deck runs on a drawn sample of the die's windows (54 of 266 in the closing run).
- The four-state simulation of the final netlist is not part of `make signoff`; it was
  run by hand on the closing run's netlist and passed.
- In runs 10 to 12 the tree builder hung INVx2 dummy loads on clock nets and the own
  cell-list audit passed them, so the audit checks the cells that drive clock nets and not
  load-only cells on them. The tree is now built without dummy loads; the audit was not
  extended.
- Synthesis names the two reset nets (`clk_rst`, `apb_rst`) whose register-array flops get
  a reset gate cell; a new reset would have to be added there.

## Release 1.0

Release 1.0 is the closing run of record 13: `make signoff` at commit 4e732f8, with its
figures recorded in runs/signoff.csv and the emptied pending list in the commit that
declares the release. No RTL, constraint or flow file changed after that run. Its
hand-off views are built by `make signoff` in `build/handoff`, and runs/ keeps the
excerpts of its audit and sign-off reports.
