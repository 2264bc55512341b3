Hold at the input ports, flow timer against sign-off
====================================================

Release 1.0's closing run read hold 4.0 to 5.2 ps better in the flow's own timer (the
ECO rounds and ``make final-timing``) than in sign-off, in every mode and corner, and
sign-off's worst hold endpoints were all input ports into the skid registers (record 13).
No routed database of release 1.0 was left, so the cause was traced on a trial database:
the clock-tree and shift-hold database of an earlier build (older RTL), globally routed,
with the route's estimate written to one SPEF that both sessions read. One session loads
and constrains the design as ``flow/final_timing.tcl`` does, the other as sign-off's
timing script does (read from its own tool log of an early run).

Both full path reports of ``in_desc[26]`` to the descriptor skid at FF, side by side:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Term
     - Flow
     - Sign-off
   * - Reference pin of the input delay (``at_mean_arrival clk``)
     - ``u_release.overflow[147]/CLK``
     - ``u_dispatch.select_a_window[30]/CLK``
   * - Clock arrival at that pin, the launch time
     - 185.58 ps
     - 176.20 ps
   * - External delay, port slew and delay (``BUFx2`` driver)
     - 0, 5.31, 1.20 ps
     - 0, 5.31, 1.20 ps
   * - Hold and input buffer (``HB4xp67``, ``BUFx2``)
     - 40.48, 22.38 ps
     - 40.48, 22.38 ps
   * - Capture clock at the skid flop, uncertainty, CRPR, library hold
     - 197.75, 8.00, 0, 2.02 ps
     - 197.75, 8.00, 0, 2.02 ps
   * - Derates, analysis type, libraries
     - same cell delays
     - same cell delays
   * - Slack
     - +50.15 ps
     - +40.77 ps

Everything but the launch clock's path to the reference pin is equal. The SDC's
``at_mean_arrival`` picks the register whose clock arrival lies nearest the mean, at the
moment the SDC is read. The flow read the SDC before the extraction, so it picked that
register on bare wires, while sign-off reads its extraction first. Every port budget then
counts from another register, and input hold reads better by the difference of the two
arrivals. The APB ports take different reference pins in the same way.

The fix reads the extraction before the SDC in the ECO rounds, in ``make final-timing``
and in the final report. Global route has no extraction yet and needs the clocks before
the route, so it picks the register on placement estimates, which on the trial database
put input hold 2.8 ps (FF) and 3.3 ps (SS) under sign-off's, on the safe side.

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - ``in_desc[26]`` on the trial database
     - Flow before
     - Sign-off
     - Flow after
   * - FF, func and shift
     - +50.15 ps
     - +40.77 ps
     - +41.09 ps
   * - SS
     - +110.27 ps
     - +99.19 ps
     - +98.99 ps

The 0.3 ps left at FF comes from the flow ranking the registers with SS, TT and FF loaded
together, where sign-off loads one corner a session. On the trial database the gap was
9.4 ps at FF and 11.1 ps at SS. The figures on the final database of record 16 are
given there.

Not checked: the clock-tree and shift-hold stages also read the SDC before their
placement estimates, so their hold repair still picks the reference register on bare
wires. The ECO rounds time what sign-off times, and they come last.
