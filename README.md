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

![Routed layout at 32 cores](runs/pictures/12_final.png)

## Targets and results

Figures are from the runs named in the last column (see runs/). The block is **not signed
off**: `signoff run signoff/baltoro_phs.toml` has not given SIGNOFF PASS, and every
open item stands in signoff/pending.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup, `clk` at SS (0.63 V, 100 C), 5% OCV, both modes | met | +7.0 ps | sign-off, record 12 |
| Hold at SS and FF, both modes | met | -1.8 ps at one scan-in path, -0.3 ps at one input (open) | sign-off, record 12 |
| Sustained dispatch rate | at least 400 Gb/s | 424.1 Gb/s (three-packet messages, all payloads held) | bench `+test=workload`, record 12 |
| One long message at line rate during its header handler | at least 400 Gb/s | 454.9 Gb/s | bench `+test=long_message` |
| Latency, accepted payload to `dsp_valid` | at most 8 cycles | 7 cycles | bench `+test=latency` |
| Placed cells | about 48,000 | 49,663 (`NUM_CORES` 32) | sign-off, record 12 |
| Excluded cells in any netlist | none | none, from synthesis to the final netlist | own audit, records 10 and 12 |
| SLVT share | at most 28% | 2.1% (1,025 of 49,663 cells) | own check on the final netlist, record 12 |
| Static IR drop per rail | at most 3% | 1.88% VDD, 1.77% VSS | sign-off, record 12 |
| Slew, capacitance, fanout | Liberty and SDC limits | met | sign-off, record 12 |
| Clock slew | 60 ps | 74.7 ps at one of 8,802 clock pins at TT (open) | sign-off, record 12 |
| Final netlist against the RTL | proved | 28,878 of 28,879 points proved, one on random cycles | sign-off, record 12 |
| DRC, LVS, routing, grid, placement, macros, equivalence, gate simulation | clean | clean | sign-off, record 12 |
| Power of the workload | | 115.7 mW | sign-off, record 12 |
| Outline (L, at the 53% start utilization) | 1.4:1 box, notch 40% x 45% | 188.352 x 134.460 um box, notch 75.168 x 60.480 um, L of 20,779.6 um2 | floorplan, record 09 |

## Using it

The test command, which CI runs through `.ci/run`, is

    make test

It runs `signoff run signoff/baltoro_phs.toml --only lock,design,bench,mutants`, the flow
from synthesis through placement with the early sign-off on the placed database and the
project's own checks (cell-list audit, SLVT share, floorplan and scan rules, each also on
a bad input that it must reject), the four-state reset simulation and the scan shift
simulation. It takes about 12 minutes on 4 threads and closes with a line
`ci: N passed, N failed`.

Other targets:

| Command | What it does |
|---|---|
| `make model` | protocol models of the held-descriptor rules (rumur), outside CI |
| `make bench` | sign-off checks lock, design and bench |
| `make flow-all` | the whole flow to `build/flow/6_final.gds` |
| `make flow-signoff` | the flow from a clean build to GDS and the hand-off views, then every sign-off check and the own scripts |
| `make signoff` | `flow-signoff`, then the four-state and scan shift simulations on the final build |
| `make handoff` | GDS, abstract LEF, netlist, SPEF, timing models at SS, TT and FF, SDC of both modes, pin order and scan chains in `build/handoff` (see doc/integration.rst) |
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

RTL freeze is declared at commit 5bd3e74 (`NUM_CORES` 32), with the outline measured
at the 53% start utilization: a bounding box of 188.352 by 134.460 um with the north-east
notch of 75.168 by 60.480 um, which leaves an L-shaped die of 20,779.6 um2 (core L of
20,087.0 um2 inside the 1.08 um margin). From here on an RTL change needs a reason from a
report, a review or a failing test, written in its commit.

Closed:

- The specification (doc/plan.rst, doc/interface.rst), the pipeline micro-architecture,
  the review table with every finding R1 to R10 and S1 to S6 covered by a passing test.
- The protocol models (`make model`, about 5 minutes), whose counterexamples are bench
  cases.
- The RTL at full size and its testbench: twelve runs pass, coverage and mutants pass
  their bars (29 of 30 and 20 of 20 caught).
- The flow from synthesis to GDS, with scan (eight chains, flushed by the scan shift
  simulation), clock gating, a clock tree on x4-and-up buffers only, routing on M1 to M7,
  fill and GDS from KLayout, two functional ECO rounds and a shift-mode round; setup met in
  both modes at every corner in sign-off.
- Static IR drop (1.88% on VDD with M8 and M9 at 10.8 um), the final netlist against the
  RTL (register arrays keep their word names in synthesis), and slew, capacitance and
  fanout.
- Hand-off views (`make handoff`) and the integration notes (doc/integration.rst).

Open (signoff/pending), from record 12:

- Hold at two endpoints, 0.3 ps (`in_desc[47]` at FF) and 1.8 ps (`scan_in[3]` in the
  shift mode at SS), which the ECO rounds read as met on their own extraction.
- Clock slew of 74.7 ps against 60 ps at one dispatch-queue clock pin at TT; it stands in
  runs 10 to 12 alike, so it comes from the clock tree, and its cause is not traced.
- The sign-off record figures, which moved with the grid, synthesis and ECO changes.
- Known weaknesses: one mutant survives (the pool-push bound in the pending store, which
  the two-entry reservation makes unreachable, so no test can catch it); the macros have
  typical-only Liberty views, so paths through them, their power and the IR drop are
  estimates; the worst setup paths run from the pending store's decoded entry index
  through four levels of fanout buffers to the 1,024-bit free map; the four-state
  simulation of the synthesized netlist shows an unknown `dsp_core` on its two
  dispatches (a data output, so the check passes; not traced).

`make signoff` ran whole from a clean clone once (record 10, 2 h 48 min). Records 11 and
12 rerun the ECO on that build with the ECO changes that it called for. The lock check is
not applicable in a clone without the locked limits beside it.

The block is not signed off.
