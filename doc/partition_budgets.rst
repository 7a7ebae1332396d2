Partition budgets and floorplan
===============================

The correlator partition ``ddt_corr`` is hardened once and placed four
times at the top, so its port timing is fixed by budgets that both levels
keep. Every port but ``eng_en`` is registered inside the partition. Port
delays count from the mean clock arrival at the partition's registers, so
a budget means the same before and after the clock tree is built.

Port budgets
------------

The core clock has a period of 7.82 ns at the slow corner, with 0.25 ns of
setup uncertainty, 0.05 ns of hold uncertainty and 5% early and late
derates on cells and nets. The same budgets hold in the shift mode, whose
50 ns period leaves them far from binding.

=================================================  =========  =========  ==================
Ports                                              Max (ns)   Min (ns)   Counted from
=================================================  =========  =========  ==================
``bc_*``, ``cfg_*``, ``rst_n``, ``res_ready``      4.70       0.20       rising edge
``scan_en``                                        4.70       0.20       rising edge
``eng_en[*]``                                      1.50       0.20       rising edge
``scan_in[*]``                                     2.00       0.20       falling edge
``res_*``, ``busy``, ``scan_out[*]`` (outputs)     4.70       0.00       rising edge
=================================================  =========  =========  ==================

Inputs are driven by ``sg13g2_buf_4`` and outputs carry 20 fF, which stands
for the first buffer of the top.

Registered inputs
~~~~~~~~~~~~~~~~~

The broadcast and the configuration bus come from top registers one cycle
away (the capture output register beside the capture buffer, and the
configuration registers). The path from the top register to the
partition's input register then crosses the band and the port corner in
one cycle. We give the top 60% of the period (4.70 ns), because its part
holds the long wire. It covers:

- the top register's clock-to-output, 0.33 ns at the slow corner as
  measured on the partition's own output registers,
- the half-word select and lost-stream zeroing after the capture output
  register,
- the skew between the top's leaves and the partition's mean arrival,
  up to 0.8 ns by the core's skew target,
- buffered wire from the band to the farthest partition's port corner.

The partition keeps 7.82 - 0.25 - 4.70 = 2.87 ns from the port to the
input register, less that register's setup (0.34 ns for a scan flop at the
slow corner). That is ample for a port buffer and the wire from the corner
to the per-engine copies of the input register.

The least input delay, 0.20 ns, lies below the clock-to-output of a
register at the fast corner (0.23 ns), so the top can meet it without hold
buffers of its own. The partition then pads its own input paths for hold.

Engine gate enables
~~~~~~~~~~~~~~~~~~~

``eng_en`` runs from a sequencer register placed beside the partition's
port corner straight to the engine gates, with only wire between. Its
budget of 1.50 ns covers that register's clock-to-output (0.33 ns), a short
wire and the skew between a top leaf and the partition's mean arrival.

Inside the partition the gate's clock pin is early on the tree, ahead of
the leaves by the gated branch's own delay. After the tree of the
partition's current placement (build/ddt_corr, placement parasitics, slow
corner only) the mean leaf arrival was 1.88 ns and the earlier engine
gate's clock pin 0.54 ns, so that gate is 1.34 ns early. The enable
therefore keeps about 7.82 - 0.25 - 1.50 - 1.34 - 0.22 = 4.51 ns for the
wire from the corner to the gate and the gate's setup (0.22 ns for
``sg13g2_slgcp_1``).

Outputs and scan
~~~~~~~~~~~~~~~~

Result beats leave from output registers to ``ddt_meas`` east of the
band's centre. As for the inputs, the top takes 4.70 ns for the wire and its
own register, and the partition keeps 2.87 ns from the mean arrival for
clock-to-output and the wire to the corner. The least output delay of 0
leaves the hold check to the top's own register.

``scan_in`` comes from the top's lockup latch, which opens on the falling
edge, so its delay counts from that edge. ``scan_en`` is a plain input on
the same budget as the registered inputs. It is left free in the
functional constraints so that scan paths are timed and repaired for hold
in the flow, and held at 1 in the shift mode.

Outline
-------

The outline follows from the cell area at synthesis of the partition RTL
at ENGINES = 2, with the engines' rotating slot contexts, the tracking
unit's seeds, loop state and record copies in the partition store, and
clock gating. The synthesis that the placed layout comes from (netlist
build/ddt_corr/ddt_corr_synth.v) gave 42,655 cells, 10,463 flip-flops,
1,274 clock gates (1,272 inferred and the two engine gates) and 851,858 um2
of standard cells besides the three memories. The table below uses it.

=========================================================  ================
Item                                                       Area (um2)
=========================================================  ================
standard cells at synthesis                                851,858
scan swap (10,462 flops, 14.5 um2 each)                    151,858
clock tree and repair, 17% of the above                    170,632
engine stores, 2 x RM_IHPSG13_2P_256x32 (702.83 x 136.97)  192,533
partition store, RM_IHPSG13_1P_512x32 (416.64 x 191.34)    79,720
core at 64% utilization                                    2,260,314
=========================================================  ================

The reset register stays off the chains, so one flop fewer is swapped than
synthesis keeps. The first outline kept the aspect ratio of the first
estimate and came to a core of 1595.04 x 1417.50 um. Its sign-off gave
1,109,936 um2 of standard cells after routing (sign-off's cell area, tree,
repair and hold cells included, fill, tap and decap left out) beside the
272,253 um2 of the three memories, 61.1% of that core.

The outline is now set from those routed figures. At the specification's
64%, 1,382,189 um2 needs a core of 2,159,670 um2. We keep the core's
margins (4.80 um at the sides, 3.78 um at top and bottom) and the height of
367 rows, and take 3265 sites of width: the core is 1567.20 x 1387.26 um
(2,174,114 um2) and the die 1576.80 x 1394.82 um (2,199,352 um2, within the
2.2 mm2 that the four partitions may take at the top). The north edge
then holds engine 0's store (702.83 um) and the partition store (416.64 um)
with 438 um between them. Utilization counts standard cells with tree and
repair buffers (fill, tap and decap left out) plus macros, over the core.

On this outline the placed layout measures 62.0% and the routed one 63.6%
(floorplan check on build/ddt_corr, files of the outline commit), within
the 61 to 64% that the floorplan check holds after routing. A first try at
1573.92 um of width came to 64.0% after routing, just over the target,
because its clock tree took 4,458 buffers against 2,314 here. The first RTL
gave 85,379 cells and a core of 3.49 mm2. The outline is still about twice
the first estimate of a 1.2 mm2 core, because the synthesized partition has
1.9 times the cells of that estimate (42,655 against 23,000).

Release 1.2 keeps the die and pins and takes the core to the die's north,
east and west edges, where no pin stands, with one row of margin left at
the pin edge: 1576.80 x 1391.04 um (2,193,392 um2). With the staging
registers of its seed loads the partition routed at 64.1 to 64.3% inside
release 1.0's margins, over the 64% target, and the larger core takes
about 0.55 points off (run records of release 1.2's utilization).

Macros, keep-outs and pins
--------------------------

- Engine 0's store lies in the northwest corner as R0 and engine 1's in
  the southwest corner as MX, both flush with the core edge, so that their
  pins on the bottom edge face inward. The partition store lies beside
  engine 0's on the north edge, in the northeast corner as R0, nearest the
  tracking unit. No macro is turned by 90 degrees.
- Cells keep 12 um clear of a macro's pin edge, for the Metal2 pins, and
  4 um elsewhere. Rows stop 4 um from every macro, where the memory grid's
  halo begins.
- Every pin takes the south edge within 320 um of the southeast corner,
  starting 8 um from the corner. The east edge faces the top's 20.16 um
  centre channel, which has no room for the 70 outputs, so it holds no
  pins.
- The supply grid has Metal1 rails and 4 um TopMetal1 straps at a 60 um
  pitch, joined by via stacks. The TopMetal1 straps are the block's supply
  pins. Over each memory, 2.6 um Metal5 straps at a 16 um pitch cross its
  Metal4 pins (VDD!, VDDARRAY! and VSS!) and join the TopMetal1 straps.
- Signals route on Metal2 to Metal5, with Metal1 inside the cells and
  rails.

Scan
----

Every flip-flop is swapped for its scan twin after the floorplan. After
the first global placement the flops are stitched into two chains of
equal length. Each chain takes the flops of one sector around the port
corner, runs outward through half of it and back through the other, so
that ``scan_in`` and ``scan_out`` both stay at the corner. The current
placement gave two chains of 5,231 flops. The reset register is left off
them (SCAN_EXCLUDE), because shifting through it would reset the partition
in the middle of a load.

Views for the top
-----------------

The top sees the partition through a LEF abstract and one Liberty timing
model for each corner of the kit (slow_1p08V_125C, typ_1p20V_25C and
fast_1p32V_m40C, with the memories' fast_1p32V_m55C views). Each model is
written with only its own corner's libraries loaded, because with several
corners in one session the fast model takes the slow clock-to-output and
would hide hold misses at the top.

- The models come from the functional constraints without their driving
  cells, which would otherwise count into every arc. Port delays count
  from the mean clock arrival, as in sign-off.
- They carry the partition's own clock tree latency and no source
  latency, so the top's tree can allow for the latency that they give.
- test_mode is held at 0 in the functional mode, so it has no arcs in the
  models.
- The abstract blocks every layer from Metal1 to TopMetal1 over the whole
  outline. The top reaches the partition only at its signal pins (Metal2
  on the south edge) and at the TopMetal1 supply straps, which are the VDD
  and VSS pins.

Until the partition routes, the views are written from the clock-tree
database with placement estimates of the wires, so their figures are
estimates. Once it routes, they are written from the routed database with
its extracted parasitics.
