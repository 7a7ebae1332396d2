Static drop fed at the own supply pads
======================================

Release 1.0's own static-drop run (flow/measure/power_grid.tcl) took its
sources where the top's TopMetal2 stripes, which reach into the pad ring
and join the pad cells' TopMetal1 rails by vias, cross any supply pad cell.
That gave 8 points on VDD and 12 on VSS, all on the west and east edges,
over VSS, IOVSS and IOVDD pads for VDD. The run now feeds each rail at the
bond pads of its own supply pads: VDD at the 8 sg13g2_IOPadVdd cells, VSS
at the 8 sg13g2_IOPadVss cells, two of each on every edge (doc/pad_ring.rst).
The solver takes the pad cells' supply pins as metal, so the current now
runs from each bond pad through its pad cell and along the ring's rails to
the stripes, and that stretch of the pad ring is in the figure. These are
also the places of the chip's VDD and VSS block pins, which sign-off's ir
check feeds.

Before the solver runs, every source is checked: it must lie whole on one
bond pad whose pin is on its net, over TopMetal2 of that pin (the solver
moves a source that misses its top layer to the nearest node without a
word), and every bond pad of the net must have a source. Which pad cell
feeds which rail is named in the make include (MEASURE_SUPPLY_PADS), and
the check reads the bond pads' nets from the layout, so a wrong list stops
the run.

Run
---

Both runs read the release-1.0 databases as make rebuilt them (``make
chip-gds THREADS=8`` on main), copied into a build folder of their own.
The final DEFs have the SHA-256 of the release run (partition 16ac5e10...,
top f0306e29...). The top's typical extraction is sign-off's, from the
last round of the timing ECO, which extracted the final layout; the
partition's is its final stage's. Both runs use the default activity of
0.1, as in the release run::

    make measure-ir MEASURE_THREADS=3 \
        MEASURE_CORR_SPEF_typ=build/ddt_corr/final/ddt_corr_typ.spef \
        MEASURE_CHIP_SPEF_typ=build/ddt_chip/eco/round2/signoff/parasitics/typ_1p20V_25C.spef

The old figures come from the same command with the measurement scripts
of 60c3379, and equal the release run's.

=======================================  ======================  ======================
Figure                                   Sources of 60c3379      Own supply pads
=======================================  ======================  ======================
sources, VDD / VSS                       8 / 12 stripe ends      8 / 8 bond pads
top, VDD                                 15.66 mV, 1.305%        24.01 mV, 2.001%
top, VSS                                 13.93 mV, 1.161%        19.23 mV, 1.602%
partition, VDD / VSS (straps, unchanged) 0.182% / 0.195%         0.182% / 0.195%
in all, VDD / VSS (limit 3%)             1.487% / 1.356%         2.182% / 1.797%
worst current density, share of limit    15.5% (TopMetal2, VDD)  23.2% (TopMetal1, VDD)
=======================================  ======================  ======================

The worst node stays where it was, in the band near the middle of the die
(VDD at 2124.7, 1840.5 um). Along the west edge the pad ring now reads
2.85 mV of VDD drop at the VSS pad beside the VDD pad, where an old source
stood 85 um away, and 10.95 mV at the IOVSS pad 601 um away (0.11 and
0.48 mV with the old sources). Beside the VDD pad at 892 um on the west edge the
ring's TopMetal1 rail carries up to 35 mA to the nearest stripe vias. The fed bond pads read
within 0.010 mV of the supply::

    feed VDD at 8 bond pads on TopMetal2: IO_BOND_u_pad_vdd_east0.u_cell ...
    fed VDD bond pads within 0.010 mV of the supply
    rail drop over the levels (limit 3.0%)
      VDD: ddt_chip 2.001% + ddt_corr 0.182% = 2.182%
      VSS: ddt_chip 1.602% + ddt_corr 0.195% = 1.797%
    PASS

The check was seen to fail in two scratch runs with wrong pad lists::

    MEASURE_SUPPLY_PADS="VDD sg13g2_IOPadVss VSS sg13g2_IOPadVdd"
    measure: the source of VDD at (3829.000, 722.000) lies on IO_BOND_u_pad_vss_east0.u_cell, a bond pad of VSS
    MEASURE_SUPPLY_PADS="VDD sg13g2_IOPadIOVdd VSS sg13g2_IOPadVss"
    measure: the source of VDD at (3829.000, 2768.000) lies on IO_BOND_u_pad_iovdd_east.u_cell, a bond pad of IOVDD

Open
----

- The top's VDD figure, 2.001%, is 0.001 points over the 2% that the
  integration notes (Power and static drop) give the top. The own run
  judges only the sum of the levels against the specification's 3%, which
  passes. Sign-off's ir check, with the same feed points and the
  workload's activity, gave 1.339% in the release run.
- Row 1 of the design review's table rests on the own run before this
  change (1.360% and 1.246% at the top), so its conclusion that the coarse
  model's 1.92% and 2.12% did not hold is weaker than written.
- The solver joins the layers of a pad cell's pin at one node through a
  milliohm, in place of the cell's own vias, and the current density on
  pad and macro pins is not judged, as before.
