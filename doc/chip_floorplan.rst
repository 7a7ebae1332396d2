Chip floorplan
==============

The chip top ``ddt_chip`` is a pad ring around a core of four copies of the
hardened partition ``ddt_corr`` and a cross-shaped top region between them.
The partitions fill the four quadrants. The top region is a horizontal band
through the middle of the core and a vertical stem from the north edge to
the south edge. The layout scripts are in ``flow/ddt_chip``. They take the
partition's size from its abstract, and find the pads, macros and
partitions by query, so only the die and core areas in ``config.mk`` change
when the partition's outline does.

Partitions
----------

One partition layout is placed four times, so that its port corner always
faces the centre of the core:

========  ===========  ===========  ==================
Instance  Quadrant     Orientation  Port corner
========  ===========  ===========  ==================
u_corr0   northwest    R0           southeast
u_corr1   northeast    MY           southwest
u_corr2   southwest    MX           northeast
u_corr3   southeast    R180         northwest
========  ===========  ===========  ==================

Each partition lies against its corner of the core, with plain channels to
the core edge:

=======  =========  ============================================
Channel  Width      Use
=======  =========  ============================================
west     39.84 um   clock trunk from the southwest corner pad
east     10.08 um   clearance to the core ring
south    11.34 um   clearance to the core ring (3 rows)
north    11.34 um   clearance to the core ring (3 rows)
=======  =========  ============================================

No channel is wider than the 40 um that the specification allows. The
partition's outline is 1661.28 x 1474.20 um, as the floorplan of the
reworked partition gives it (its placed DEF in build/ddt_corr), against the
plan's first estimate of 1.16 x 1.03 mm.

Top region
----------

The band holds, from west to east, the direct capture buffer, the
translated capture buffer west of the stem, the sequencer and the regional
gates at the centre, and the measurement FIFO east of the stem. The
partitions' pins on their band edges lie within the last 320 um before the
stem, so the translated capture buffer and the FIFO stand clear of them: with
a macro in front of the pins, global routing overflowed by 7,318 at their
mouths (runs/routing.rst). Every SRAM
lies against the band's north edge in R0, 10.08 um below the northern
partitions, with its pins facing down into the band, where its logic is
placed. The stem holds the packet port north of the band, next to the
packet pads, and the translated ADC input registers south of it, next to
the south pads. Every macro and partition has a 4 um placement keep-out.

The band's height is set by the capture buffers, which are the tallest
macros of the top (219.77 um). A band of 64 rows (241.92 um) leaves three
rows under them, and 26 rows under the FIFO. The stem is 120 um wide
(250 sites), which gives the packet port 0.18 mm2 north of the band.

The three rows under a capture buffer do not hold its 64 read registers,
so the placer puts some copies beyond the macro's end, up to 420 um from
the data pin that feeds them. At the placement of the top these were the
only setup misses (translated capture, -0.66 ns at worst). A taller band
would give them room at the cost of top-region utilization.

Two groups of registers are moved after global placement, before the
placement is legalized:

- The engine enable registers of the sequencer go beside the partitions'
  ``eng_en`` pins, because ``eng_en`` is the one partition input that is
  not registered inside the partition. The same registers also feed the
  sequencer's own logic and the scan chain, so those loads are put behind a
  buffer beside the register, and the net to the pin carries the pin alone.
- The registers of the data pads go to the core edge, at the point of the
  top region nearest to their pads. Most north and south pads stand over a
  partition, and without this the placer left the packet-out registers in
  the band, 1.5 mm from their pads. Each such register then sits at the
  end of the stem, so that its reset and data come up the stem, and its
  wire to the pad runs along the edge channel.

The stages of the reset synchronizers stay plain flip-flops, off the scan
chains, because shifting through them would reset the logic behind them in
the middle of a load.

Die and core
------------

The core is the sum of the partitions, the top region and the channels:

- width: 39.84 + 2 x 1604.64 + 120.00 + 10.08 = 3379.20 um (7040 sites)
- height: 11.34 + 2 x 1425.06 + 241.92 + 11.34 = 3114.72 um (824 rows)

The pad ring is 320 um deep: the seal ring offset and the bond pads take
140 um and the pad cells 180 um. A gap of about 40 um between the pads and
the core holds the core ring (two 10 um rings, 3 um apart, 4 um from the
core). The core's lower left corner is at (360, 362.88), so that it lies on
the site grid, and the die is rounded up to whole microns with at least
360 um beyond the core on every side.

=========================  ====================  ==========
Area                       Size (um)             mm2
=========================  ====================  ==========
die                        4100 x 3838           15.74
core                       3379.20 x 3114.72     10.53
partitions (4)             1604.64 x 1425.06     9.15
band                       3379.20 x 241.92      0.82
stem, outside the band     120.00 x 2872.80      0.34
plain channels                                   0.22
=========================  ====================  ==========

The top region is therefore 1.20 mm2. Its utilization counts the top's
standard cells and its three SRAMs (0.27 mm2) over that area, and leaves
out the partitions and the plain channels. At the placement of the top on
this outline, made with the partition's own views (written from its clock
tree stage), the top had 15,098 cells of 0.306 mm2, so the top region was
48.0% used (floorplan check on build/ddt_chip/ddt_chip_placed.def). The
specification's 62% is not reached. The band runs the whole width of the core and cannot be lower
than the capture buffers, so the band alone (0.84 mm2) is larger than the
0.74 mm2 of cells and macros that 62% of the region would need. The
floorplan check holds the top region to 52 to 62%, and fails on this
layout.

Pad ring
--------

Signal pads are the ``ddt_pad_in`` and ``ddt_pad_out`` cells of the RTL, and
are found by the port on their pad pin. Supply pads are the RTL's
``ddt_pad_vdd``, ``ddt_pad_vss``, ``ddt_pad_iovdd`` and ``ddt_pad_iovss``
cells, each placed on the edge that its name gives. The RTL has two core
pairs and one I/O pair on every edge. Pads stand at a pitch of 85 um, and
the 5 um gaps are filled with I/O fillers, so that no two supply pads
abut. On every edge the signal pads are centred on the band or on the
stem, and a core pair stands halfway between them and each end of the edge.

=====  =========================================================================
Edge   Pads, in order (west to east, south to north)
=====  =========================================================================
west   clk_core at the southwest corner; VDD, VSS; IOVSS, adc_d_data[0:3],
       adc_d_clk, adc_d_data[4:7], IOVDD centred on the band; VSS, VDD
south  VDD, VSS; IOVSS, adc_t_data[0:3], adc_t_clk, adc_t_data[4:7], IOVDD
       centred on the stem; VSS, VDD
north  VDD, VSS; pkt_in_data[0:3], pkt_in_clk, pkt_in_data[4:7],
       pkt_in_frame west of the stem, IOVDD, IOVSS on it, pkt_out_frame,
       pkt_out_data[0:3], pkt_out_clk, pkt_out_data[4:7] east of it; VSS, VDD
east   VDD, VSS; IOVSS, rst_n, test_mode, scan_en, scan_in[0:7],
       scan_out[0:7], IOVDD centred on the band; VSS, VDD
=====  =========================================================================

The corners are sg13g2_Corner cells. Each pad has a 70 um bond pad, and the
chip's ports are placed on the bond pads.

Power grid
----------

The core ring is on TopMetal1 (vertical sides) and TopMetal2 (horizontal
sides), 10 um wide, and is wired to the core supply pads on every edge.
Inside it:

- Metal1 rails follow the rows of the top region and the channels;
- TopMetal1 stripes, 5 um wide at a pitch of 75.6 um, cross the rails by
  via stacks wherever there are rows, and stop at the partitions, whose own
  TopMetal1 grid forms their supply pins;
- TopMetal2 stripes, 10 um wide at a pitch of 100.8 um, run across the whole
  core and join the partitions' TopMetal1 pins by vias;
- each SRAM has Metal5 straps, 2 um wide at a pitch of 20 um, across its
  upright Metal4 supply pins, joined to the TopMetal1 stripes above.

The top routes signals from Metal2 to TopMetal1 and uses TopMetal2 for
power alone. Metal1 carries the cell pins and rails.
