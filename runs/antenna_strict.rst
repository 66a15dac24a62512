Antenna probe with a stricter deck
==================================

Sign-off's antenna check and the flow's ``check_antennas`` pass the final layouts. The kit's antenna deck counts
the drain of any cell that drives a net as the gate's protection, even where only a higher metal joins that drain
to the gate. As a probe, a copy of the kit's antenna deck was made that counts a diffusion as protection only on
the layers at and above the one that joins it to the gate, and that judges every other ratio against the limit
without a diode (200). It is the copy that the sign-off command's closing notes for this kit give, and those notes
accept a ratio up to 220 against the limit of 200 on this probe. It was run with KLayout in batch mode at 2 threads.
It is not part of ``make signoff``.

Release 1.0
-----------

The eighth pass's final GDS (``eco2`` of bbb89ab, clone ``clean8a``, the layout of release 1.0). It took 26
minutes and 3.5 GB.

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
the net on Metal1. At 221.2 the net is over the 220 that may stand on this probe.

Release 1.1
-----------

The ninth pass's final GDS (``eco3``, clone ``clean11``, the layout of release 1.1, ``build/views/brx_chip.gds``),
with the same deck at 2 threads: 23 min 49 s and 3.5 GB. It gives the same two markers with the same values, since
the third ECO round changed only clock nets. Every net over 200:

======================= ============ ============================== ========================= ===================
net                     cumulative   layers (ratio each)            pin it reaches            driver
======================= ============ ============================== ========================= ===================
``net15797``            221.2        Metal2 162.9, Metal4 43.2,     ``u_ring0`` ``A_ADDR[6]`` ``wire15798``
                                     Metal3 14.2, Metal1 0.9                                  (sg13g2_buf_8)
======================= ============ ============================== ========================= ===================

The ratio is over the 220 that may stand, by 1.2. Release 1.1 is not patched. The fix goes into the next base at its
cause: an sg13g2_antennanp beside each SRAM input pin that a long net reaches, placed before global routing, as the
closing notes advise for blocks whose abstract carries no antenna values.

Release 1.2 candidate, first ECO round
--------------------------------------

The streamed GDS of the first ECO round of the tenth pass (commit 44df522, ``eco/6_1_merged.gds``, before seal
ring and fill), with the same deck at 3 threads: 18 min 50 s. The release 1.2 flow puts a diode beside every SRAM
address and control input whose net spans over 100 um, and ``net15797``'s marker at 221.2 is gone. Four nets are
over 200, each marked on two gates and none over 220:

=================== ========== ==================================================
gates at (um)       cumulative layers over the rest (ratio)
=================== ========== ==================================================
(1797.8, 969.7)     206.8      Metal4 98.6, Metal3 87.3, Metal2 19.9
(1289.7, 1370.8)    200.4      Metal4 175.9, Metal2 20.4
(1304.1, 962.6)     200.2      Metal4 137.4, Metal3 55.3
(1405.6, 573.3)     200.0      Metal3 182.5, Metal2 13.6
=================== ========== ==================================================

Fourteenth pass
---------------

The fourteenth pass's final GDS (``eco3``, ``build/views/brx_chip.gds``), with the same deck at 3 threads: 29 min
32 s and 3.6 GB. There are twelve markers in six pairs, and none is over 220. ``net15797``'s marker at 221.2 does
not recur:

===================== ========== ================================================ ===============================
gates at (um)         cumulative layers over the rest (ratio)                     inside
===================== ========== ================================================ ===============================
(1875.9, 2184.3)      211.4      Metal4 145.9, Metal2 60.8                        ``u_nc1``
(846.7, 494.7)        202.1      Metal3 184.2, Metal2 17.0                        ``u_surv``
(902.9, 494.7)        202.1      Metal3 184.2, Metal2 17.1                        ``u_surv``
(1711.1, 1676.7)      200.5      Metal4 172.4, Metal3 17.2, Metal2 10.2           ``fanout36646`` (sg13g2_buf_2)
(1198.7, 1404.4)      200.5      Metal2 185.6, Metal3 9.6, Metal4 4.4             ``_54819_`` (sg13g2_mux2_1)
(1629.7, 1711.0)      200.3      Metal4 197.9                                     ``fanout34702`` (sg13g2_buf_1)
===================== ========== ================================================ ===============================

The cell or macro named is the one whose outline holds the marked gates, found in a session on the final
database. The markers inside the two macros lie in their own layout behind an input pin.
