Chip floorplan
==============

The chip top ``ddt_chip`` is a pad ring around a core of four copies of the
hardened partition ``ddt_corr`` and a top region between them. The
partitions fill the four quadrants, and the top region is a horizontal band
through the middle of the core, from the west edge to the east edge.
Between the two partition columns a plain channel of 20.16 um carries the
wires of the north and south pads to the band. The layout scripts are in
``flow/ddt_chip``. They take the partition's size from its abstract and find
the pads, macros and partitions by query, so only the die and core areas in
``config.mk`` change when the partition's outline does.

Partitions
----------

One partition layout is placed four times, so that its port corner always
faces the centre of the band:

========  ===========  ===========  ==================
Instance  Quadrant     Orientation  Port corner
========  ===========  ===========  ==================
u_corr0   northwest    R0           southeast
u_corr1   northeast    MY           southwest
u_corr2   southwest    MX           northeast
u_corr3   southeast    R180         northwest
========  ===========  ===========  ==================

Every partition pin lies on the partition's band edge, within 320 um of the
port corner, so the pins of all four partitions face the band within 330 um
of its centre. Each partition lies against its corner of the core, with
plain channels to the core edge and between the columns:

=======  =========  ============================================
Channel  Width      Use
=======  =========  ============================================
west     29.76 um   clock trunk from the southwest corner pad
centre   20.16 um   north and south pad wires to the band
east     10.08 um   east pad wires and their repeaters
south    11.34 um   clearance to the core ring (3 rows)
north    11.34 um   clearance to the core ring (3 rows)
=======  =========  ============================================

No channel is wider than the 40 um that the specification allows, and no
cell is placed in the centre channel. The partition's outline is
1576.80 x 1394.82 um (2.199 mm2), as the partition budgets note derives it.

Top region
----------

The band holds, from west to east, the direct capture buffer at the west
end, the translated capture buffer, the sequencer, the regional clock gates
and the pad registers of the north and south pads at the centre, and the
measurement FIFO, the configuration registers and the packet receiver east
of the centre. Every SRAM lies against the band's north edge in R0, 10.08 um
below the northern partitions, with its pins facing down into the band,
where its logic is placed. The partitions' pins take the band's middle
680 um, so the translated capture buffer and the FIFO stand 20.16 um clear
of them on either side: with a macro in front of the pins, global routing
overflowed by 7,318 at their mouths (runs/routing.rst). Every macro and
partition has a 4 um placement keep-out.

=============================  =====================  ==============
Macro                          x (um)                 Size (um)
=============================  =====================  ==============
direct capture buffer          399.84 to 802.45       402.61 x 219.77
translated capture buffer      1234.09 to 1636.70     402.61 x 219.77
measurement FIFO               2326.66 to 3111.14     784.48 x 118.78
=============================  =====================  ==============

The band's height sets the top region's utilization. The top's standard
cells after routing (0.319 mm2 at the sign-off of the earlier outline) and
its three SRAMs (0.270 mm2) need 0.950 mm2 at the specification's 62%,
which over the core's width of 3213.60 um is 295.6 um. We take 79 rows
(298.62 um). Below each capture buffer that leaves 68.77 um (18 rows) for
its 64 read registers and the write logic, which earlier stood beyond the
macro's ends and missed setup there.

Two groups of registers are moved after global placement, before the
placement is legalized:

- The engine enable registers of the sequencer go beside the partitions'
  ``eng_en`` pins, because ``eng_en`` is the one partition input that is
  not registered inside the partition. The same registers also feed the
  sequencer's own logic and the scan chain, so those loads are put behind a
  buffer beside the register, and the net to the pin carries the pin alone.
- The registers of the data pads go to the point of the band nearest to
  their pads' wires. A west or east pad's register stands at the core edge
  inside the band. A north or south pad's register stands at the band's
  edge at the mouth of the centre channel, so that its wire runs along the
  edge channel to the centre channel and down it to the band. On the
  final layout 24 of the 29 north and south pad paths run down the
  centre channel, 1.5 to 2.6 mm from pad to register (pkt_in_data[0],
  with its hold delay cells, 3.9 mm). The router takes
  the other five (pkt_in_clk, pkt_in_data[1] and [3], adc_t_data[6] and
  [7]) round the partitions through the west and east channels, 3.9 to
  4.5 mm; their timing is met with several nanoseconds to spare.

The stages of the reset synchronizers stay plain flip-flops, off the scan
chains, because shifting through them would reset the logic behind them in
the middle of a load.

Clock
-----

The trunk runs from the clock pad at the southwest corner north through the
west channel to the band, then east along the band's centre line to the hub
at the centre of the band. The hub drives the four partition-entry gates
and, behind a delay chain, the three region gates and one tap for the
ungated leaves. Each partition-entry gate stands at the band's edge in front
of its partition's clock pin. The four pins are mirror images about the hub,
so the four wires from the hub to the gates are alike.

Die and core
------------

The core is the sum of the partitions, the band and the channels:

- width: 29.76 + 2 x 1576.80 + 20.16 + 10.08 = 3213.60 um (6695 sites)
- height: 11.34 + 2 x 1394.82 + 298.62 + 11.34 = 3110.94 um (823 rows)

The pad ring is 320 um deep: the seal ring offset and the bond pads take
140 um and the pad cells 180 um. A gap of about 40 um between the pads and
the core holds the core ring (two 10 um rings, 3 um apart, 4 um from the
core). The core's lower left corner is at (360, 362.88), so that it lies on
the site grid, and the die is rounded up to whole microns with at least
360 um beyond the core on every side.

=========================  ====================  ==========
Area                       Size (um)             mm2
=========================  ====================  ==========
die                        3934 x 3834           15.083
core                       3213.60 x 3110.94     9.997
partitions (4)             1576.80 x 1394.82     8.797
band (top region)          3213.60 x 298.62      0.960
plain channels                                   0.240
=========================  ====================  ==========

The top region's utilization counts the top's standard cells (fill, tap and
decap left out) and its three SRAMs over the band, and leaves out the
partitions and the plain channels. The floorplan check holds it to 59 to 62%
on the routed layout, and to at most 62% at placement, since the clock
tree, the hold repair and the antenna cells add about 5% of the area after
placement.

Pad ring
--------

Signal pads are the ``ddt_pad_in`` and ``ddt_pad_out`` cells of the RTL, and
are found by the port on their pad pin. Supply pads are the RTL's
``ddt_pad_vdd``, ``ddt_pad_vss``, ``ddt_pad_iovdd`` and ``ddt_pad_iovss``
cells, each placed on the edge that its name gives. The RTL has two core
pairs and one I/O pair on every edge. Pads stand at a pitch of 85 um, and
the 5 um gaps are filled with I/O fillers, so that no two supply pads
abut. On every edge the signal pads are centred on the band or on the
centre channel, and a core pair stands halfway between them and each end of the edge.

=====  =========================================================================
Edge   Pads, in order (west to east, south to north)
=====  =========================================================================
west   clk_core at the southwest corner; VDD, VSS; IOVSS, adc_d_data[0:3],
       adc_d_clk, adc_d_data[4:7], IOVDD centred on the band; VSS, VDD
south  VDD, VSS; IOVSS, adc_t_data[0:3], adc_t_clk, adc_t_data[4:7], IOVDD
       centred on the centre channel; VSS, VDD
north  VDD, VSS; pkt_in_data[0:3], pkt_in_clk, pkt_in_data[4:7],
       pkt_in_frame west of the centre channel, IOVDD, IOVSS on it, pkt_out_frame,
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
- a VDD and VSS pair of TopMetal1 stripes, 2.4 um wide and 1.8 um apart,
  runs the centre channel from ring to ring, 6.78 um clear of the
  partitions, so that the north and south core pads feed the middle of the
  band directly;
- TopMetal2 stripes, 10 um wide at a pitch of 50.4 um, run across the whole
  core and join the partitions' TopMetal1 pins by vias;
- each SRAM has Metal5 straps, 2 um wide at a pitch of 20 um, across its
  upright Metal4 supply pins, joined to the TopMetal1 stripes above.

The top routes signals from Metal2 to TopMetal1 and uses TopMetal2 for
power alone. Metal1 carries the cell pins and rails.
