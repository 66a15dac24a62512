Antenna probe with a stricter deck
==================================

Sign-off's antenna check and the flow's ``check_antennas`` pass the final layouts. The kit's antenna deck counts
the drain of any cell that drives a net as the gate's protection, even where only a higher metal joins that drain
to the gate. As a probe, a copy of the kit's antenna deck that gives no net a diode (each gate's metal ratio is
judged as if nothing protected it) was run once with KLayout in batch mode, at 2 threads, on the eighth pass's
final GDS (``eco2`` of bbb89ab, clone ``clean8a``). It took 26 minutes and 3.5 GB. It is not part of ``make
signoff`` and was not run on any other layout.

Result: two markers, both on gates inside ``u_ring0`` at (756.0, 1283.7) and (756.0, 1285.7) um, each reported
for Metal4, Metal5, TopMetal1 and TopMetal2 (the cumulative ratios stop growing after Metal4):

============================ ======================================================
ratio (metal area / gate)    value
============================ ======================================================
Metal1                       0.9
Metal2                       162.9
Metal3                       14.2
Metal4                       43.2
Metal1 to Metal4, cumulative 221.2 (the kit's limit: 200)
============================ ======================================================

The gates lie 43 um above the macro pin ``A_ADDR[6]`` at (756.4, 1240.6) um, and their area, 0.20 um2, is the
gate area that the macro's abstract gives that pin, with 10.95 um2 of the macro's own Metal2 (a Metal2 ratio of
about 55 by itself). The net (``net15797``) runs from the repeater ``wire15798`` (sg13g2_buf_8) to that pin. With the
driver's drain counted, as in the kit's own deck and in sign-off, the net passes.

This is a weakness found by a probe, not a sign-off miss: the stricter deck is pessimistic wherever a driver joins
the net on Metal1. The fix, if the margin is wanted, is an antenna diode (sg13g2_antennanp) beside the macro pin of
such nets before detailed routing.
