Hot band of Metal1 rails
========================

The core grid joins the Metal1 rails to the TopMetal1 straps through via stacks. The straps run north at 80 um
pitch for each net, VDD and VSS alternating every 40 um, so a rail never runs more than 40 um to a stack of its own
net. On the fourth and sixth passes the project's current-density check failed, or nearly failed, on Metal1 rails in
one band. The band lies at y 1020 to 1036 um and x 980 to 1220 um, in the beam-0 band between ``u_nc0`` and
``u_ring0`` and just north of the halo of ``u_sym0``. The check's lines on the sixth pass, sustained run::

    VDD  rail   71.2 %   limit  70 %   FAIL at Metal1 (1176.1, 1028.2) width 0.26 um, 0.712 mA/um
    VSS  rail   57.9 %   limit  70 %   pass at Metal1 (1163.5, 1024.5) width 0.24 um, 0.579 mA/um

The fourth pass failed at 93.7% on a 0.19 um piece at (1067.1, 1031.8), in the same band.

Grid connectivity
-----------------

We read every special wire and via of VDD and VSS from the sixth pass's final database. Every crossing of a rail
with a TopMetal1 strap of its own net has a full stack (Via1, Via2, Via3, Via4 and TopVia1), in the band as
everywhere else:

============================================ =============== ===============
crossing                                     VDD             VSS
============================================ =============== ===============
rail and TopMetal1 strap, with full stack    3,573 of 3,573  3,660 of 3,660
TopMetal1 and TopMetal2 strap, with TopVia2  520 of 520      560 of 560
rail segment without any stack               0               0
============================================ =============== ===============

The 42 PDN-0110 warnings of the grid stage all lie on the SRAM grid's Metal5 straps, at x 502.50 um and 1537.66 um,
where a Metal5 strap overlaps a TopMetal1 strap by less than 0.2 um. None is near the band, and no strap is cut
there. The grid is therefore complete, and neither missing vias nor the strap pitch explain the band.

What the check measures
-----------------------

The check takes each connection of the solver's network, derives its width from its resistance, its length
(``|dx| + |dy|``) and the sheet resistance, and divides its current by that width. On Metal1 the solver joins
overlapping shapes, such as a cell's supply pin and the rail under it, by connections between shape centres. Such
a connection changes both x and y, and its derived width has no physical meaning. Both figures above are of this
kind:

- The VDD figure is the connection from (1176.030, 1028.647) to (1176.235, 1027.830), of 0.538 ohm and derived width
  0.256 um. It carries 0.146 mA (0.183 mA at 1.25 times). The next connection along the rail, (1176.29, 1028.16) to
  (1177.09, 1028.16), carries exactly the same current at its drawn 0.44 um width, which is 41.5%.
- The VSS figure is the connection from (1163.455, 1024.165) to (1163.645, 1024.930), of derived width 0.237 um,
  with 0.137 mA at 1.25 times.

Across the whole die, on both nets, every Metal1 connection over 45% is of this diagonal kind (one for VDD, three
for VSS). The rails themselves are 0.44 um wide and continuous along each row. The BIST run's worst rails (35.9%
and 36.5%) also sit on such pieces (0.17 um and 0.20 um).

A second effect makes single rail connections a poor measure in any case. The solver ties each cell's supply pin to
every rail node under it with 1 mohm, so along one rail the connection currents jump between 0% and 44% from cell to
cell while the real rail current changes smoothly.

Rail current at the stacks
--------------------------

All current that a rail carries ends in a stack, so the Via1 current of a stack bounds the rail current beside it,
whichever side it comes from, as long as no current passes the stack along the rail (see Bad inputs). From the
solver's Via1 currents (sum over the array at each stack, 1.25 times):

================================== ======== ===================== ===============================
stack                              net      Via1 current          as if all on one 0.44 um rail
================================== ======== ===================== ===============================
(1140.16, 1024.38)                 VSS      0.209 mA              47.5%
(1100.16, 1028.16)                 VDD      0.199 mA              45.3%
(1060.16, 1024.38)                 VSS      0.188 mA              42.6%
(1060.16, 1031.94)                 VSS      0.161 mA              36.5%
(940.16, 1194.48), next outside    VDD      0.145 mA              33.0%
================================== ======== ===================== ===============================

A separate estimate from the instance powers, with each cell's current split between the two stacks on either side
in inverse proportion to distance, gives 51.0% for VSS (into 1140.16 from the west at y 1024.38) and 44.4% for VDD.
The band is the hottest place on the die, but its rails stay below 52% of the DC limit by both measures.

Why the band is hot
-------------------

The rail load in the band is 20 to 35 times the die's median of 0.14 uA per um of rail (at 1.25 times). The 80 um of
VSS rail at y 1024.38 between x 1060.16 and 1140.16 carry a load of 0.390 mA. Most of it is drawn by XOR and XNOR
cells of an adder tree and by the wire buffers that feed them, each at 35 to 60 uW, for example ``_38099_`` (53.8
uW), ``_38116_`` (54.4 uW) and ``wire15590`` (61.5 uW). The bench's activity file annotates register outputs only
(13,247 pins). The timer propagates the rest, and through an XOR it adds the input toggle rates, so the tree's inner
nodes reach 2.3e9 transitions per second (16.7 a core_clk cycle) at ``_38078_`` and ``_38116_``. The band's power is
therefore an upper estimate.

Fix
---

The grid needs no change. The check was changed in two ways.

- It skips Metal1 connections whose ends differ in both x and y, in the same way as it already skips slivers
  narrower than the layer's minimum width. The current of such a join also crosses the full-width rail beside it,
  which stays judged.
- It judges every rail a second time from its Via1 stack currents (``rail by stacks`` in the report), and the check
  fails if either rail judgement fails.

.. code-block:: tcl

    if {$layer0 eq $layer1} {
      if {$x0 != $x1 && $y0 != $y1} {
        continue
      }
      set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]

The second judgement reads the net's Via1 arrays and Metal1 rails from the database's special wires, adds the
solver's Via1 currents of each array, and walks each rail from stack to stack. The cells of one stretch all draw
current of one sign, so the rail current peaks beside a stack. There it is at most the stack current plus the
current that the voltage difference to the stack's far neighbour drives on along the rail. A stretch is bounded by
the larger of its two ends, or by the current driven straight through it, divided by the rail's drawn width
(0.44 um on every rail) and the Metal1 DC limit of the technology LEF (1 mA per um). The stack voltages are read at
the nearest cell pin. Rail ends beyond the last stack are bounded by that stack alone.

A test-only setting, ``IR_TEST_POWER_SCALE``, multiplies the analysed power on top of the factor of 1.25. The
check refuses values below 1 and prints a ``Test scale`` line in its report whenever it is set.

Results
-------

The figures before are from the sixth pass's own IR check (``make ir-sustained`` and ``make ir-bist`` on the sixth
pass). The figures after are from the changed script on the same final database, extraction and activity files
(workload and mbist SAIF, scope ``brx_tb/dut``). Every figure is at 1.25 times the run's power, and the limit is 70%.

================================ ============================= =========================================
check                            before                        after
================================ ============================= =========================================
sustained, VDD rail              71.2% FAIL, 0.26 um piece     42.6% pass, (1976.5, 1670.8)
sustained, VSS rail              57.9% pass, 0.24 um piece     43.9% pass, (1210.8, 1024.4)
sustained, VDD rail by stacks    not judged                    51.1% pass, x 1020.2 to 1100.2, y 1028.16
sustained, VSS rail by stacks    not judged                    57.0% pass, x 1060.2 to 1140.2, y 1024.38
bist, VDD rail                   35.9% pass, 0.17 um piece     30.2% pass, (871.1, 1194.5)
bist, VSS rail                   36.5% pass, 0.20 um piece     30.9% pass, (2015.0, 1024.4)
bist, VDD rail by stacks         not judged                    35.9% pass, x 1900.2 to 1980.2, y 1020.60
bist, VSS rail by stacks         not judged                    33.8% pass, x 1860.2 to 1940.2, y 1024.38
vias, straps, ring, pad straps   13.8% or less                 unchanged
drop VDD, VSS (sustained)        5.67 mV, 6.44 mV              unchanged
verdict, sustained and bist      FAIL, PASS                    PASS, PASS
================================ ============================= =========================================

The sustained lines of the changed check::

    VDD  rail            42.6 %  limit 70 %  pass at Metal1 (1976.5, 1670.8) width 0.44 um, 0.426 mA/um
    VDD  rail by stacks  51.1 %  limit 70 %  pass at Metal1 (1020.2 to 1100.2, 1028.16) width 0.44 um,
                                             stacks 0.143 and 0.199 mA, 0.511 mA/um
    VSS  rail            43.9 %  limit 70 %  pass at Metal1 (1210.8, 1024.4) width 0.44 um, 0.439 mA/um
    VSS  rail by stacks  57.0 %  limit 70 %  pass at Metal1 (1060.2 to 1140.2, 1024.38) width 0.44 um,
                                             stacks 0.188 and 0.209 mA, 0.570 mA/um

The worst stretches by stacks lie in the band, next to the two stacks of the table above. The largest stack
current alone gives 47.5% (VSS) and 45.3% (VDD), and the voltage differences to the neighbouring stacks add the
rest.

The map below shows the band before the change, each rail coloured by the check's share of the 70% bar per
connection, with the TopMetal1 straps, their stacks and the Via1 bound beside the hottest stacks.

.. image:: ir_band_before.png
   :width: 100%

Bad inputs
----------

Both judgements were run on two bad inputs of the sustained workload, each otherwise equal to the sixth pass.

- Missing stacks. A copy of the final database without the Via1 arrays of the three VSS stacks at x 1060.16,
  1140.16 and 1220.16 on the rail at y 1024.38, so that 320 um of the hottest rail drain through the stacks at
  980.16 and 1300.16. The copy was written by this session on the final database:

  .. code-block:: tcl

      set block [ord::get_db_block]
      set dbu [$block getDbUnitsPerMicron]
      foreach swire [[$block findNet VSS] getSWires] {
        foreach sbox [$swire getWires] {
          if {![$sbox isVia] || [[[$sbox getBlockVia] getBottomLayer] getName] ne "Metal1"} {
            continue
          }
          set x [expr {([$sbox xMin] + [$sbox xMax]) / 2.0 / $dbu}]
          set y [expr {([$sbox yMin] + [$sbox yMax]) / 2.0 / $dbu}]
          if {abs($y - 1024.38) < 0.01 && $x > 1000 && $x < 1280} {
            odb::dbSBox_destroy $sbox
          }
        }
      }

- Raised power. The unchanged database with ``IR_TEST_POWER_SCALE=1.5``, so that the analysed power is 1.875
  times the run's.

=================== ================================ ================================ ===========================
bad input           VSS rail                         VSS rail by stacks               verdict
=================== ================================ ================================ ===========================
missing stacks      97.9% FAIL at (1273.7, 1024.4)   42.8% pass, x 980.2 to 1300.2    FAIL (VSS rail)
raised power        65.9% pass                       85.4% FAIL, x 1060.2 to 1140.2   FAIL (VDD and VSS rail by
                                                                                      stacks, VDD 76.6%)
=================== ================================ ================================ ===========================

The raised power fails only the stack judgement, because its figure lies above the connection figure everywhere
in the band. The missing stacks fail only the connection judgement, and this shows a limit of the stack bound. In
the solver's network every cell pin is tied to the rail nodes under it at 1 mohm, and the pins bridge the rail's
own resistors, so the modelled rail conducts better than the drawn Metal1. With the three stacks gone, the stacks
west of the gap collected 0.183 mA more and those east of it 0.273 mA more, and 0.110 mA of it passed the stack at
980.16 along the rail. The voltage difference to the stack at 900.16 drives only about 0.01 mA through 80 um of
drawn rail, so the bound does not see the passing current. The two judgements therefore cover each other: the
connection judgement sees current carried along a rail, and the stack judgement sees a heavily loaded stack
whatever the connections beside it report.

The same bridging means that single rail connections can carry loop currents that no rail carries. On the sixth
pass a 0.26 um and a 0.81 um rail connection at x 1891 and y 1727.46 carry 0.085 mA between neighbours that carry
less than 0.0002 mA, so the connection judgement is not a measure of the rail current either, only an indicator.

Not done
--------

- The 40 um strap trial of the sixth pass was not run again, so it is not shown that its VSS figure of 83.3% sat on
  a diagonal connection, although its small change with pitch points that way.
- No grid variant was built, because the grid is complete and its rails pass both judgements.
- The adder tree's activity was not checked against a gate-level simulation of the sustained run.
- A rail bound that needs neither the solver's rail model nor its voltages was not written. It would add the
  instance currents along each rail and take off the Via1 current at each stack, and the difference at every point
  is the rail current. Because the modelled rail conducts better than the drawn one, the solver spreads current
  over more stacks than silicon would, so the band's real stack currents can be somewhat higher than those above.
  The instance-power estimate (51.0% and 44.4%, cells split between the two nearest stacks) is the nearest figure
  to that bound.
