Spare cells at global route
===========================

This run judges the spare stage before any routing. It is a scratch build: synthesis
through placement came from the CI build of commit 2f268a3 (the same inputs as 472b00a,
reused under their content stamps), then the spare stage of commit 23ac9cc, and the
clock tree, shift-mode hold repair and global route with the scripts of 472b00a (the
clock-tree script differs only in reading the spare stage's database). It ran on 8
threads.

Spare stage
-----------

The stage reads the legal placement and puts each group's cells on the free sites
nearest the group's point, then fixes them (status FIRM), ties every input to the group's
``TIELOx1`` and marks every cell but the flops dont_touch::

   spares: 36 groups, 22 of them in 13 squares with many control registers, 684 cells, 73.5 um2

A first version had one flop and one ``XNOR2`` in a group (612 cells, 55.6 um2). A 4-bit
counter would then have taken the flops of four groups about 24 um apart, so the group
got a second flop and a second ``XNOR2`` and that build was stopped in the clock tree.
The first version also marked the cells dont_touch before ``global_connect``, which skips
such cells::

   [WARNING ODB-0383] spare_g36_buf_1 is marked do not touch and will be skipped in global connections.

so their supply pins stayed open. The stage now connects supplies first. The spare check
on the stage's database finds every spare as listed and gives the largest distances of
the plan (57.2 um for ``AND2x2``, 55.4 to 56.5 um for the other kinds), all at the tops
of the pending row's hold channels.

Against release 1.0
-------------------

Release 1.0's figures are the flow lines of its closing run (record 13) at the same
stages.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Stage, SS
     - Release 1.0
     - With spares
   * - Clock tree, after repair: setup, TNS, hold
     - -13.9 ps, -32.0 ps, 11.2 ps
     - -15.4 ps, -33.5 ps, 11.2 ps
   * - Global route, estimate before repair: setup
     - -106.3 ps
     - -112.4 ps
   * - Global route, after repair: setup, TNS, hold
     - +35.1 ps, 0, +11.4 ps
     - +19.8 ps, 0, +12.5 ps
   * - Global route overflow
     - 0
     - 0

::

   Total          2489101        747174           30.02%             0 /  0 /  0
   timing: repaired ss setup 19.8 ps, TNS 0.0 ps, hold 12.5 ps
   timing: repaired ff setup 254.0 ps, TNS 0.0 ps, hold 9.2 ps
   route: antenna check found 0 violating nets

The spares sit in gaps of the legal placement, so no functional cell moved for them, and
setup after the tree is within 1.5 ps of release 1.0. After the global-route repair
setup keeps 15 ps less margin than in release 1.0, which the 40 ps setup margin of that
repair still covers. With no overflow and setup met on the estimate, the full run
followed (record 16).

The congestion map below is usage over capacity per global-routing cell, summed over M2
to M7, with the tracks that blockages take counted as used. The highest cell outside the
macros reads 0.99, in the pending store's control south of the macro row, and no cell
overflows. The second picture shows the units, the clock tree as lines from each buffer
to its loads (the nets are not routed yet) and the 36 numbered spare groups.

.. image:: pictures/14_congestion_global_route.png

.. image:: pictures/14_spares_global_route.png

Not run here: detailed routing and sign-off of this build, which record 16 covers from a
clean clone.
