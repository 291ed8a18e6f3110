=====================================================
r15: the top's VDD drop and the channel's lowest rail
=====================================================

The top's VDD enters at four TopMetal1 taps on the north edge. Each tap is the end of a strap, and the straps come
down at an eighth of a site period over the north strip, the pattern memory strips and the bus channel, tied together
by the TopMetal2 pairs every 50 um north of the sites. Metal1 rails take the supply from the straps through via
stacks at every crossing. Measured in the workload's sustained window (52.5 mW on VDD, 81.7 mW in all), sign-off's IR
check failed the top's VDD on the r09 layout against the top's share of 0.6% (specification, Derived sizes and
margins, IR split). VDD_SITE and VSS passed.

.. code-block:: text

   Total power      : 5.25e-02 W
   Worstcase IR drop: 7.43e-03 V
   Percentage drop  : 0.62 %

   place8181,VDD,Metal1,1222.6310,1871.3770,1.192574

Cause
=====

The worst cell sits in the bus channel on the lowest VDD rail (y 1871.1), which runs 8 um above the sites' north
edge. Along that rail the drop is 4.9 mV at x 1020 and 1380 and rises to 7.43 mV between them, while the next VDD rail
up (y 1878.7) stays at 4.0 to 4.3 mV over the same stretch. Only the channel straps and two straps in each site period
(at 1384 and 1755 um over site 1, for example) have a via stack on that rail. The other 20 straps end at y 1871.40,
0.08 um above the rail's upper edge, and reach only the TopMetal2 pair at 1868.12 to 1878.12.

The core grid stops its TopMetal1 straps at each site's halo plus spacing. The sites carry the floorplan's 5 um
placement halo on their north edge, so the straps end 6.64 um above the site, or 8.28 um where one of the site's own
TopMetal1 pins lies underneath, and the second case misses the rail. The lowest rail is therefore fed every 247 to
371 um instead of every 124 um, and its own drop of about 2.5 mV puts the worst cell over the limit.

The drop shared by every point comes from the taps. Each tap strap carries its whole quarter (10.2 to 11.4 mA) for
the 98 um from the pin to the first TopMetal2 pair, which is 2.23 mV. The sensitivity runs below set one group of
layers to a near-zero resistance and read the drop at place8181.

=====================================================  ==================  =========================
Layers made ideal                                      place8181 (mV)      removed (mV)
=====================================================  ==================  =========================
none (calibrated against sign-off)                     7.43                
Metal1 rails                                           3.76                3.66
Via1 to Metal5 (rail via stacks)                       6.09                1.33
TopVia1                                                7.22                0.20
TopMetal1 (taps and upright straps)                    3.65                3.78
TopVia2                                                7.03                0.40
TopMetal2 (lateral pairs)                              6.93                0.50
=====================================================  ==================  =========================

The effects overlap and do not add. The lateral TopMetal2 pairs are not the problem. The drop is in TopMetal1 down
from the taps and in the Metal1 rail near the worst cell.

Fix
===

The site's macro grid now gets its own halo, the placement halo on the west, south and east and none on the north
edge (``define_pdn_grid -name site ... -halo``). The sites' own placement halo is unchanged. Every VDD strap over the sites then runs down to the TopMetal2 pair at
y 1868.12, 5 um above the site and well clear of the site's pins, and pdngen puts a via stack on the lowest rail at
each of them. The change adds 20 via stacks from Metal1 to TopMetal1, the same arrays that stand at every other rail
crossing, lengthens 28 strap ends by up to 3.3 um, and widens 28 TopVia2 arrays from 3 or 4 rows to 5. Nothing else
moves: the VSS and VDD_SITE shapes, the TopMetal2 pairs and all supply pins are the same. The 20 stacks take a 10 um
stretch of one rail's tracks on Metal2 to Metal5 each, against 2,536 VDD stacks already in the grid. TopMetal1 gains
only the 28 strap ends, and TopMetal2 nothing.

A thirteenth TopMetal2 pair over the north strip, the other small change we looked at, shortens the tap straps' run to
the first pair but leaves the rail alone. It gave 6.67 mV (0.555%) at place8181, so it was not taken.

Results
=======

=============================  =========================================  ============================================
VDD in the workload window     r09 grid                                   changed grid
=============================  =========================================  ============================================
worst drop                     7.43 mV (0.619%)                           5.46 mV (0.455%)
worst cell                     ``place8181`` (1222.63, 1871.38)           ``delaybuf_287_clk_vec`` (1109.52, 2060.61)
drop at ``place8181``          7.43 mV                                    4.71 mV
average drop                   3.72 mV                                    3.69 mV
largest segment current        11.4 mA (tap strap)                        11.4 mA (tap strap)
resistors                      272,512                                    273,529
=============================  =========================================  ============================================

Along the lowest rail between x 1000 and 1400 the drop now lies between 4.3 and 4.7 mV. The new worst cell is in the
spine between the first two pattern memory columns, halfway between two taps. It leaves 1.02 mV to the 0.54% that we
aim for, which is 10% under the top's share.

Method and what the estimate is
===============================

We ran OpenROAD's ``analyze_power_grid -net VDD`` on a copy of the r09 routed database, with the kit's resistances
read from its technology LEF, sign-off's per-instance power for the same window, and the four VDD pins as the only
sources. That reproduced sign-off's run exactly: 52.5 mW, a worst drop of 7.43 mV at ``place8181``, an average of
3.72 mV, 11.4 mA in the largest segment and 272,512 resistors, and every one of the 104,909 pin voltages within
1 uV, the rounding of the voltage file. The database's own layer values, which the flow's ``set_layer_rc`` writes
(Metal1 at 1.37 ohm a square against the kit's 0.135, the TopVia cuts at a tenth of the kit's), give 31.4 mV at another
cell, so any drop figure from the flow's own session is not comparable with sign-off's.

For the after figure the supply grid alone was rebuilt in a copy: every VDD, VSS and VDD_SITE wire and supply pin was
removed and the grid script run again. With the unchanged script this gave the r09 grid shape for shape and the same
voltages. Run on the r09 ``3_scan.odb`` as the flow runs it, the unchanged script gives r09's ``4_pdn.odb`` shape for
shape, and the changed script gives exactly the same difference as on the routed copy.

The estimate is not a sign-off run. Placement, routing, activity and power are r09's, and the new via stacks were laid
over r09's signal wires without a check, so shorts and DRC with signal routing are not looked at. In a full run the
stacks exist before placement and routing, which then work around them. No DRC or LVS ran on the new grid. VSS and
VDD_SITE have the same shapes as before and were not analysed again. The figures hold for this window's power. The
limit's 1.25 times peak power was not analysed, because the IR split already scales the limit to the workload's power.
