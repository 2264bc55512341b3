Placement at 64 cores: one tie cell for every constant
======================================================

The first complete placement (64 cores, flow before the tie split) met no path. The placed
report at SS with ideal clocks gave::

   wns max -1374.5
   tns max -664405.9
   worst slack max -1374.5
   worst slack min 14.6

Synthesis maps constants with ``hilomap -singleton``, so one ``TIEHIx1`` drove every
constant-high input of the block. Placement spread those inputs over the die, and
``repair_design`` ran before any parasitics were estimated, so it saw neither the long
net nor its slew. The worst paths started at that tie net.

The fix split the ties with ``repair_tie_fanout`` (774 tie cells), estimated placement
parasitics ahead of ``repair_design``, and gave the repair a slew and capacitance margin
of 10%. Repair then found about 10,800 slew misses it had not seen.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - WNS at SS (ideal clocks)
     - -1,374.5 ps
     - -393.4 ps
   * - TNS at SS
     - -664.4 ns
     - -366.6 ns
   * - Worst hold
     - +14.6 ps
     - +33.1 ps
   * - Standard cells after placement
     - 47,279
     - 48,908

Not kept: the databases and the full timing report of these runs were overwritten by
later runs, so this record has no layout picture or path excerpt. The figures are the
report lines above, from the CI logs of the two runs.
