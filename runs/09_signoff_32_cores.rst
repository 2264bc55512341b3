Full flow and sign-off at 32 cores
==================================

``NUM_CORES`` went from 48 to 32 after the global-route counts of both (record "Clean
rebuild with the sign-off fixes" and the trial table in the plan): 48 cores gave 52,525
cells after global route and 32 cores 49,427, so 32 comes nearest 48,000 placed cells.
This run is the committed flow at commit 5bd3e74 from an empty build folder to GDS
(``make gds``), then ``signoff run signoff/baltoro_phs.toml -j 12 --record``.

Floorplan at 32 cores
---------------------

The die is 2 um narrower than at 48 cores, and the first grid at this size failed::

   [WARNING PSM-0039] Unconnected instance PHY_EDGE_ROW_265_8_Right_545/VSS at location (147.096um, 72.900um).
   [ERROR PSM-0069] Check connectivity failed on VSS.

The hold-buffer channel of a pending pair is 3 um of rows between two halos, and its
short rows reach the grid only through the M5 straps over them (5.4 um pitch). One
channel fell between two strap pairs. The floorplan now moves the pending row west, and
the context pairs east, by the least multiple of 0.054 um that puts a whole VDD and VSS
strap pair in every channel. The row moved 3.3 um and now starts 37.0 um west of the
inner corner::

   outline: die 188.352 x 134.460 um, notch 75.168 x 60.480 um from (113.184, 73.980)
   outline: core L 20087.0 um2, cells after scan 5706.2 um2, macros 4926.9 um2, utilization 52.9%
   macros: pending row 75.11 to 181.99 um, 36.99 um west of the inner corner
   [INFO PSM-0040] All shapes on net VSS are connected.

Flow
----

::

   timing: tree ss setup -257.1 ps, TNS -5983.8 ps, hold -37.1 ps
   [INFO RSZ-0032] Inserted 4018 hold buffers.
   timing: shift_repaired ss setup 1006.6 ps, TNS 0.0 ps, hold 17.1 ps
   timing: repaired ss setup 36.2 ps, TNS 0.0 ps, hold 18.2 ps        (global route)
   route: 0 violations after detailed routing                       (2,383 s on 4 threads)
   eco: setup -17.881585172971448 ps, hold 6.661879408095 ps before the repair; 362 nets routed again
   timing: final ss setup 0.5 ps, TNS 0.0 ps, hold 13.5 ps
   timing: final ff setup 260.0 ps, TNS 0.0 ps, hold 3.8 ps

Sign-off
--------

SIGNOFF FAIL with 24 checks passed and four failed::

   FAIL  structure    fail constant_output: dsp_core[5]
   FAIL  electrical   fail slew/func/SS: 2 pins over; worst _39980_/B 0.323 ns (at most 0.32)
   FAIL  ir           fail drop/VDD: 3.5227 % (at most 3), 24.7 mV at u_pending.g_bank[6].u_ram.u_macro
   FAIL  rtl          fail registers: 1569 of 8415 registers' next states differ from the RTL
                      fail macros: 91 of 2017 macro inputs differ from the RTL
   PASS  slack        45 of 45 items passed
   figures: setup_slack_ns=0.000466 hold_slack_ns=0.003807 placed_cells=49447 power_mw=115.35

Slack, clocks, sdc, constrained, exceptions, crossings, equiv, gatesim (24 runs on both
netlists), bench, coverage, mutants, placement, macros, grid, routing, DRC and LVS
passed.

- Structure. At 32 cores every core number fits in five bits, so ``dsp_core[5]`` is
  always 0 while the interface keeps the six-bit field. It is now listed under
  ``[[allow]]`` with that reason, and ``--only structure`` passes.
- Electrical. Two pins are 3 ps over the 320 ps slew limit at SS. They need a resize in
  an ECO stage on the routed database, which was not run.
- IR drop. 3.52% on VDD at the pending row, against 2.93% at 48 cores (record "First
  sign-off of a routed database"). The flow's own analysis at SS read 20.4 mV. The
  pending row is the densest current and is fed only through the straps above it; the
  grid needs more M7 and M8 straps over the south arm, or straps in the pending
  channels. Not run.
- RTL match. Equivalence from synthesis to the final netlist passes, and the bench
  passes on both netlists, but the comparison with the RTL leaves 1,569 registers without
  a proved partner. Their names differ (``spill`` in the RTL, ``spill[0]`` in the
  netlist), and many are merged or renamed registers of the core selector, the pending
  pool and the handler-table staging. Others stand in the netlist under the RTL's own
  name (``u_release.active[0]$_SDFF_PP0_``) and are still listed as unmatched, so lost
  names do not explain it all. The cause is not found yet.

.. image:: pictures/09_final_32_cores.png

Own checks on the same build::

   build/flow/6_final.v: SLVT 1073 of 49447 cells, 2.2% (limit 28%), pass
   build/flow/6_final.v: 254003 instances, 1367 clock nets traced, pass   (cell-list audit; also
   1_synth, 2_1_floorplan, 3_3_place, 4_1_cts and 5_2_detail_route, each pass)

On the final database the floorplan and scan rules and the scan shift simulation also
pass::

   floorplan check: pass
   scan: 8 chains in ['apb_clk', 'clk'], 8797 flops stitched, 8 plain flops
   scan: 8 passed, 0 failed
   scan: build/flow/6_final.v in 62 s

These steps were run one by one on the same build. ``make signoff``, which runs them all
after the flow from a clean build, was assembled afterwards and has not run whole.
