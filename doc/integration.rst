Chip integration
================

``ddt_chip`` is a die of 3934 x 3834 um in IHP SG13G2 with a seal ring, 82
pads and a 127.875 MHz core clock. Its core holds four copies of the
hardened correlator partition ``ddt_corr`` and the top region between them
(Chip floorplan). These notes give what a chip team needs to bond, clock,
reset, test and time the die on its board. Functions, pins and registers
are in the specification and in Interfaces, and are not repeated here.

Each figure below names the run that gave it, so that it can be renewed
from a later run. Timing, power and static drop come from the whole
sign-off runs of the new outline, run 17 of the partition and run 18 of
the top (Runs, Table of runs).

Pad ring
--------

The pad ring has 58 signal pads, 16 core supply pads and 8 I/O supply
pads at a pitch of 85 um, with an ``sg13g2_Corner`` cell in each corner and
I/O fillers in the gaps. Every pad has its own 70 x 70 um bond pad
(``bondpad_70x70``) between the pad cell and the seal ring, and every bond
pad centre lies 105 um from its die edge. Inputs are ``sg13g2_IOPadIn`` and
outputs ``sg13g2_IOPadOut30mA``, all at 3.3 V. Signal pads are grouped by
interface and centred on the band or the centre channel, as Chip floorplan
(Pad ring) describes. The core clock pad is the first pad of the west edge,
at the southwest corner.

.. include:: pad_ring.rst

``make pad-table`` writes that table again from the top's final DEF.

Supplies
--------

==========  ==================  ====  =============================================
Net         Use                 Pads  Voltage (slow, typical, fast corner)
==========  ==================  ====  =============================================
VDD         core supply         8     1.08, 1.20, 1.32 V
VSS         core ground         8     0 V
IOVDD       I/O supply          4     3.0, 3.3, 3.6 V
IOVSS       I/O ground          4     0 V
==========  ==================  ====  =============================================

Every edge has two VDD and VSS pairs, halfway between its signal pads and
each end of the edge, and one IOVDD and one IOVSS pad beside or among its
signal pads. IOVDD, IOVSS and the pads' own core supply run through the
ring of pad cells, fillers and corners by abutment.

The core supply pads feed a core ring of two 10 um rings, 3 um apart and
4 um from the core, on TopMetal1 along the west and east sides and on
TopMetal2 along the south and north sides. The ring is joined to the core
supply pads on every edge, and the core grid behind it (TopMetal1 and
TopMetal2 stripes over the whole core, the partitions fed from TopMetal2)
is given in Chip floorplan (Power grid). The static-drop figures below take
every core supply pad as a source, so every core supply pad must be bonded.

Clocks and modes
----------------

===============  ============================  =========  =========  ==============================
SDC clock        Source                        func (ns)  shift      Relation
===============  ============================  =========  =========  ==============================
clk_core         pin clk_core                  7.820      50.000     core clock
clk_pkt_out      clk_core, edges 1 5 9, at     31.280     --         generated, forwarded
                 pin pkt_out_clk
clk_pkt_out_q    clk_core, edges 3 7 11, at    31.280     --         generated, clocks the
                 u_pkt_tx.u_pad_clock_mux                            packet-out pad registers
clk_adc_d        pin adc_d_clk                 39.100     --         asynchronous
clk_adc_t        pin adc_t_clk                 39.100     --         asynchronous
clk_pkt_in       pin pkt_in_clk                20.000     --         asynchronous
===============  ============================  =========  =========  ==============================

The two packet-out clocks come from a divider by four on the ungated core
trunk, which runs whenever the core is out of reset. clk_pkt_out is the
clock at the pkt_out_clk pin, against which the receiver samples, and
clk_pkt_out_q is one core cycle later, so data and frame change 7.82 ns
after each rising edge of pkt_out_clk. The ADC and packet-in clocks are
asynchronous to the core. Each crossing passes a two-flop synchronizer, or
is FIFO data read only after its pointer has crossed, and the constraints
bound it by one core period without a hold check (Differential-delay
tracker: specification, Clocks and modes).

=====  ===================================  =========  ========  =========================================
Mode   Constraints                          test_mode  scan_en   Clocks
=====  ===================================  =========  ========  =========================================
func   constraints/ddt_chip_func_1p2.sdc    0 (case)   0 (case)  all six at their periods
shift  constraints/ddt_chip_shift_1p1.sdc   1 (case)   free      clk_core at 20 MHz through the core pad
=====  ===================================  =========  ========  =========================================

The shift mode times the shift and the capture cycle together, so it times
every path of scan_en, and the functional mode holds scan_en at 0 as the
board does. Releases 1.0 and 1.1 left scan_en free in the functional mode
(constraints/ddt_chip_func.sdc), and release 1.0 held it at 1 in the shift
mode (constraints/ddt_chip_shift.sdc). The pad
registers' data paths were timed there all the same, since the kit's scan
flop checks D whatever its scan enable, but the paths of scan_en itself,
which changes before and after each capture edge, were timed in no mode.

Both modes take 5% early and late derates on cells and nets, 250 ps of
setup and 50 ps of hold uncertainty, a 0.5 ns transition on every input
and 10 pF on every output pad. The constraints take a 50% duty cycle,
because the lockup latches of the scan chains open on the falling edge.
The trunk arrival at every clock gate and the enable slack of each gate at
both corners are in Clock tables, which ``make clock-tables`` writes from
the sign-off extraction.

In the top's whole run (run 18) the worst setup slack over both modes and
all three corners is +0.077 ns (func, slow, from scan_in[4]). The worst
hold slack is +0.052 ns in func at the fast corner, at an address input of
the direct capture buffer, and +0.089 ns in shift at the fast corner, at a
read-pointer synchronizer of the translated capture.

Reset
-----

rst_n asserts asynchronously and is released through a reset synchronizer
in each of the core, direct ADC, translated ADC and packet-in domains. The
board sequence is:

1. Hold test_mode and scan_en at 0 for the functional mode, and rst_n at 0.
2. Run clk_core and keep rst_n low for at least 4 clk_core cycles. The ADC
   and packet-in clocks may be stopped meanwhile.
3. Release rst_n. pkt_out_clk runs from the end of the core's reset.
4. The first ADC sample written is the one on the pins at the third rising
   edge of its ADC clock after rst_n rises, as long as rst_n does not
   change within 2 ns of a rising edge of that clock.
5. A packet whose first byte is taken at the eighth rising edge of
   pkt_in_clk after rst_n rises, or later, is accepted. An earlier packet
   may be discarded whole, and is then not counted as an error.

The soft resets of the SOFT_RESET register have lengths fixed by the
hardware: 32 core cycles for each capture front end and 16 for the
correlator array and for the measurement path. Writes take effect in
packet order and partition writes during the array reset are discarded, so
a packet that starts an array reset should carry no partition writes after
it. What each reset clears is in Interfaces (Resets).

Scan
----

The chip has full scan on eight chains. With test_mode at 1, every register
runs on clk_core, every clock gate is open and the memories are disabled.
scan_en at 1 shifts the chains at 20 MHz through the core clock pad, and
scan_en at 0 gives a capture cycle. rst_n must stay high during shift,
because the reset synchronizers stay off the chains and hold the logic out
of reset. Chip chain c runs from scan_in[c] through a segment of top flops
and then chain c mod 2 of partition c / 2 to scan_out[c], with a lockup
latch at every level and domain boundary. scan_out is 0 in the functional
mode.

=====  ============  ===============  ======================  ===========
Chain  Top flops     Partition chain  Partition chain flops   Total flops
=====  ============  ===============  ======================  ===========
0      380           u_corr0 chain 0  5,276                   5,656
1      380           u_corr0 chain 1  5,276                   5,656
2      380           u_corr1 chain 0  5,276                   5,656
3      380           u_corr1 chain 1  5,276                   5,656
4      380           u_corr2 chain 0  5,276                   5,656
5      380           u_corr2 chain 1  5,276                   5,656
6      380           u_corr3 chain 0  5,276                   5,656
7      377           u_corr3 chain 1  5,276                   5,653
=====  ============  ===============  ======================  ===========

The counts are those of the floorplan check on the top's final DEF and the
partition's routed DEF of the new outline, and equal the scan stitching
lines of both placements. The top has 3,037 scan flops and 30 lockup
latches. A load takes 5,656 shift cycles, 282.8 us at 20 MHz.

The tester drives scan_in and scan_en and strobes scan_out on clk_core
with 10 ns of the 50 ns shift period on each side of the chip (the shift
constraints). In the capture cycle it drives the ADC and packet-in data
pins and strobes the packet-out pins with the same budgets, and the ADC,
packet-in and packet-out pad registers take clk_core, so their paths to
and from the core are timed with setup and hold on clk_core. Their clock
passes the test clock selects and the ADC domains' own trees, so at the
slow corner scan_en reached the ADC registers up to 0.13 ns too early for
their hold, and the branches of the scan_en tree that lead to them took
15 delay cells (Scan capture cycle, in Runs). In
the top's whole run (run 18) the shift paths have these slacks (ns):

===========  ===========  ===========  ===========  ===========
Pins         Setup, slow  Setup, fast  Hold, slow   Hold, fast
===========  ===========  ===========  ===========  ===========
scan_in      +37.057      +38.548      +0.526       +0.739
scan_out     +27.588      +34.792      +8.724       +3.453
===========  ===========  ===========  ===========  ===========

Board timing
------------

The ADC and packet-in inputs are sampled on the rising edge of their own
forwarded clock, and packet-out data and frame are sampled by the receiver
on the rising edge of pkt_out_clk. The budgets below are those of the
functional constraints, and each output pad carries 10 pF. The slacks (ns)
are from the top's whole run (run 18), mode func, with sign-off's
extraction at each corner.

.. list-table::
   :header-rows: 1

   * - Pins
     - Clock
     - Budget (ns)
     - Setup, slow
     - Setup, fast
     - Hold, slow
     - Hold, fast
   * - adc_d_data[7:0]
     - adc_d_clk
     - input delay 17 max, 2 min
     - +16.615
     - +19.490
     - +5.185
     - +3.355
   * - adc_t_data[7:0]
     - adc_t_clk
     - input delay 17 max, 2 min
     - +15.773
     - +19.119
     - +4.948
     - +3.262
   * - pkt_in_data[7:0], pkt_in_frame
     - pkt_in_clk
     - input delay 9 max, 1.5 min
     - +6.626
     - +8.879
     - +3.061
     - +2.140
   * - pkt_out_data[7:0], pkt_out_frame
     - pkt_out_clk
     - receiver setup 14, hold 2
     - +7.621
     - +8.533
     - +4.748
     - +5.047

Every figure is the worst over the pins of its row. The pkt_out paths
include the output pad's own delay into 10 pF (5.12 ns at the slow corner
on pkt_out_data[5]), and the forwarded clock passes the same pad type into
the same load. The constraints take no skew between the board traces of
pkt_out_clk and its data, so that skew must come out of the slacks above.

Power and static drop
---------------------

Both tables come from the whole runs of the new outline (Outline at the
specification's utilization).

====================================  ========  =====================================================
Figure                                Value     Run
====================================  ========  =====================================================
chip, workload, typical corner        248.2 mW  run 18, sign-off power check
each partition, the same workload     54.0 mW   run 17, sign-off power check
pad cells, within the chip figure     5.5 mW    run 18, sign-off power check
====================================  ========  =====================================================

The workload is the bench's run with all 32 slots busy. The chip figure
counts each partition copy with its own run's power. Activity comes from a
run without cell delays, so glitch power is left out.

The specification allows 3% static drop per rail, which we share as 1% in
a partition and 2% at the top, because the drops add.

=========  =======  ===========================  ============================  ==================================
Level      Limit    Sign-off ir, VDD / VSS       Own grid run, VDD / VSS       Run
=========  =======  ===========================  ============================  ==================================
partition  1%       0.039% / 0.033%              0.182% / 0.195%               run 17; own run on its final layout
top        2%       1.339% / 0.845%              1.305% / 1.161%               run 18; own run on its final layout
in all     3%       1.377% / 0.878%              1.487% / 1.356%               sums of the rows above
=========  =======  ===========================  ============================  ==================================

Sign-off's ir check uses the workload's activity with the supply pads (or
the partition's pins) as ideal sources, and leaves out the pads' own
current. The top's VDD figure is 16.1 mV. The project's own grid run
(``flow/measure``) uses an activity of 0.1, reads the top's extraction
from run 18 and also leaves out the pads' current (Outline at the
specification's utilization, Own measurements). The worst current density
in that run is 15.5% of the DC limit of the technology LEF, on TopMetal2
of VDD at the top.

Release 1.1's layouts, from its release run (a clean clone of a1c2a44,
runs 26 and 27; Release 1.1, in Runs): the chip draws 248.4 mW on the
workload at the typical corner, each partition 54.06 mW and the pad cells
5.5 mW within the chip figure. Its own grid run feeds each rail at the
bond pads of that rail's own supply pads, so the pad ring's rail
resistance is in the top's figure (Own static drop at each supply's own
pads, in Runs).

=========  =======  ===========================  ============================
Level      Limit    Sign-off ir, VDD / VSS       Own grid run, VDD / VSS
=========  =======  ===========================  ============================
partition  1%       0.039% / 0.033%              0.182% / 0.228%
top        2%       1.340% / 0.845%              1.967% / 1.584%
in all     3%       1.379% / 0.878%              2.149% / 1.811%
=========  =======  ===========================  ============================

The worst current density in release 1.1's own run is 22.6% of the DC
limit, on TopMetal1 at the top.

Release 1.2's layouts, from the working build's sign-off runs (runs 30 and
32; Release 1.2, in Runs): the chip draws 196.46 mW on the workload at
the typical corner and each partition 41.08 mW. The own grid run is fed as
for release 1.1. The top's layout is release 1.1's.

=========  =======  ===========================  ============================
Level      Limit    Sign-off ir, VDD / VSS       Own grid run, VDD / VSS
=========  =======  ===========================  ============================
partition  1%       0.032% / 0.027%              0.177% / 0.180%
top        2%       1.046% / 0.735%              1.899% / 1.541%
in all     3%       1.078% / 0.762%              2.076% / 1.721%
=========  =======  ===========================  ============================

The worst current density in release 1.2's own run is 21.3% of the DC
limit, on TopMetal1 at the top.

Hand-off views
--------------

``make signoff`` ends with ``make handoff-1p1``, which can also be run
alone once both whole sign-off runs of release 1.1 are in
``build/signoff`` (``ddt_corr_1p1`` and ``ddt_chip_1p1``). It builds
nothing: the views are copied or written from the databases that sign-off
read, and a missing input fails. The views go to ``build/handoff``, one
folder for each level, with ``MANIFEST.json`` beside them and the logs in
``build/handoff/work``. Release 1.0's views come from ``make handoff`` on
its own runs, which ``make signoff-1.0`` writes to ``build/handoff-1.0``.

.. list-table::
   :header-rows: 1

   * - File (LEVEL is ddt_chip or ddt_corr)
     - View
     - Taken from
   * - LEVEL.gds
     - layout, the chip's with seal ring and fill
     - final stage; each cell name has one definition, the memories are
       the kit's own streams
   * - LEVEL.v, LEVEL_pg.v
     - netlist without and with supplies
     - final database
   * - LEVEL.lef
     - abstract
     - chip: final database; partition: the views the top was built with
   * - LEVEL_slow.lib, LEVEL_typ.lib, LEVEL_fast.lib
     - timing model of each corner
     - chip: final database with sign-off's extraction of that corner;
       partition: the views the top was built with
   * - LEVEL_slow.spef, LEVEL_typ.spef, LEVEL_fast.spef
     - extraction of each corner
     - chip: the sign-off run; partition: its final stage
   * - LEVEL_func.sdc, LEVEL_shift.sdc
     - constraints of each mode
     - chip: constraints/; partition: written from a timing session on the
       final database (below)

The partition's constraints in constraints/ take their port budgets from
the mean clock arrival of the routed tree, computed by a helper of the
sign-off command while the file is read, so they cannot be read where that
command is missing. The hand-off writes each mode's SDC instead: the mode's
constraints are read in a timing session on the final database with the
Liberty and final-stage extraction of all three corners, and written out.
The budgets and the reference register then stand in the file as numbers
and names, and the file holds nothing else. ``make handoff`` fails when a
written file still names the helper, and when it gives any error or
warning read alone with the hand-off netlist and the slow Liberty.

The chip's timing models are written with only their own corner's
libraries loaded and with the functional constraints without driving
cells. ``make handoff`` stops when the final database no longer gives the
final DEF, or when the functional constraints changed after the layout
read them. The manifest is written only when every view is present and
every source is unchanged since the sign-off run that read it. It records
the commit (marked dirty for a changed checkout), each level's sign-off
report and verdict, the sources that the run read, and for each file its
stage, kind, sources, size and SHA-256.

Known limits
------------

Release 1.0 is signed off: ``make signoff SIGNOFF_FLAGS=--release`` (now
``make signoff-1.0``) from a clean checkout gave SIGNOFF PASS at the partition (30 checks) and the
top (31 checks), with power, static drop, drc, lvs, mutants and the record
among them, on layouts equal to those of the whole runs 17 and 18 from
which the figures here come (runs/release-1.0.rst). The die areas of both
levels meet their goals, and signoff/pending is empty. Still open:

- The top's drc leaves out the kit's extra rules, as a release does for a
  design of over 10,000 cells; the release run leaves them out at the
  partition too, whose extra rules passed in a drc run on the same
  geometry. The partition's density rules are not checked.

Found by sign-off, our checks or review:

- In the top's routed DEF each signal port is on TopMetal2, over its pad
  cell's pad pin and over its bond pad. The final stage leaves only a 3 um
  strip on TopMetal1 over the pad pin, at the inner edge of the bond pad,
  so the floorplan check's "pins on bond pads" fails on the final DEF
  (0 of 58) while it passes on the routed DEF that CI checks. The chip's
  abstract is written from the same database. The bond pads themselves
  carry their nets, and the table above gives their centres.
- Sign-off's antenna check cannot check the inputs of ``bondpad_70x70`` and
  ``sg13g2_IOPadOut30mA``, for want of ANTENNAGATEAREA in the kit's LEF.
- The kit's extraction rules are nominal only, so sign-off takes the slow
  and fast corners' RC as the nominal capacitance times 1.12 and 0.88.
- Equivalence and the crossing check run with scan_en and test_mode at 0.
  The scan paths are covered by the scan shift simulation through all
  eight chains, whose last recorded pass was on an earlier layout, with
  chains of 5,666 flops (First full pass: routing, GDS and sign-off).
- The capture cycle is timed since release 1.1. Its figures (Scan capture
  cycle, in Runs) were taken with release 1.0's partition views.
- The partition's equivalence with its RTL rests 44 of its 32,501 compare
  points on 64 random runs of 20,000 cycles rather than a proof (run 17,
  ``u_track.u_mul``).
- Four mutants of the top survive in run 18, the same four as in the third
  pass (Third pass, Mutants). With release 1.1's scan configuration run
  one of them (15) is caught, and two (10 and 29) are proved equal to the
  design by the equivalence checker; mutant 24 rests on reasoning alone
  (Release 1.1 mutants, in Runs).

Weaknesses of the design (Design review, Weaknesses found later):

- In release 1.0 the translated noise field of the record saturates at
  65535 for strong satellites, and the frequency loop steps the wrong way
  once at each data-bit edge. Release 1.1 mends both (a floating noise
  power field, and the cross product taken with the dot product's sign);
  the noise correlator's pick-up of the satellite's own Gold
  cross-correlation, at most 23.9 dB below the prompt power, stays.
- The sequencer keeps arrival times for the last 16 words of each stream.
  Within the ADC limits of the specification no block is held back by
  more than 6 words; after an ADC clock stops and restarts, blocks can be
  held back further and are then left out of the time-offset sum.
- In the scan configuration the packet-out pad registers' assertion counts
  core edges as byte times and stops a simulation after 15 bytes of a
  packet, so the scan configuration run checks neither CRC nor status words.
- In the scan configuration a soft reset of the translated capture still
  acts on the sequencer.
- Five of the 29 north and south pad paths (pkt_in_clk, pkt_in_data[1] and
  [3], adc_t_data[6] and [7]) are routed round the partitions through the
  west and east channels rather than down the centre channel, so the
  packet-in clock takes another path than most of its data. Their timing
  is within the slacks above.
