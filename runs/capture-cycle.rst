Scan capture cycle
==================

Release 1.0 timed the scan configuration in one mode, shift, with
test_mode and scan_en both held at 1. A tester also runs capture cycles
(scan_en low for one core edge), and in that configuration the ADC,
packet-in and packet-out pad registers take clk_core through the test
clock selects. Release 1.1 times shift and capture in one mode whose
constraints (constraints/ddt_chip_shift_1p1.sdc) leave scan_en free, with
the tester's budgets of 1 ns and 10 ns on the core clock, as for scan_in.
The release 1.0 file is unchanged.

What the release mode left out
------------------------------

The kit's scan flop (sg13g2_sdfrbpq) has setup and hold checks on D that
do not depend on SCE, so holding scan_en at 1 did not take the functional
paths out of the release shift mode: the pad registers' paths to and from
the core were already timed there on clk_core with setup and hold. Our own
timing sessions on sign-off's extraction of the release layout at the slow
corner give the same endpoints and slacks with both constraint files:

==============================  =========  ============  =========================================================
Paths                           Endpoints  Worst hold    Endpoint of the worst hold
==============================  =========  ============  =========================================================
core to pad registers           51         +0.268 ns     u_cap_t.u_rd_sync.stage1[2] (D)
pad registers to core           209        +0.990 ns     u_pkt_rx.u_sync_wr_gray.stage1[4] (D)
input pins to pad registers     25         +0.149 ns     u_pkt_rx.in_data[0] (D), from pkt_in_data[0]
pad registers to output pins    9          +8.343 ns     pkt_out_data[1]
==============================  =========  ============  =========================================================

What no mode timed was scan_en itself as data: its edges into the scan
enable of every flop and into each partition's scan_en pin, which in a
capture cycle fall after the last shift edge and rise after the capture
edge. In func those paths into the ADC and packet-in registers are clock
crossings without a hold check.

Before the ECO
--------------

Sign-off's slack check (``--only slack``) of the release top's final
layout, with the release 1.1 shift constraints and release 1.0's partition
views, failed at the slow corner alone::

    fail hold/shift/slow_1p08V_125C: -0.13068 ns (at least 0), scan_en to u_cap_d.drop_gray[3]$_DFF_PN0_/SCE; 111 of 9627 endpoints miss, by 5.193 ns in all

Every one of the 111 misses runs from scan_en to the scan enable of a
register of a capture front end's ADC domain:

===========  ==========================================================================  ======
Front end    Registers (scan enable pin)                                                  Misses
===========  ==========================================================================  ======
u_cap_d      drop_count (16), drop_gray (16), wr_gray (8), word_count (7),                54
             u_rd_sync.q (4), wr_addr (2), wr_en
u_cap_t      drop_count (16), drop_gray (15), early_sample (8), pin_data (8),             57
             wr_data (8), pin_valid, second_half
===========  ==========================================================================  ======

The worst is -0.131 ns and the least -0.001 ns. No setup path misses in
either mode, and the typical and fast corners have no miss. At the slow
corner the clock reaches these registers through the test clock select and
the ADC domain's own tree at 5.22 ns, while scan_en arrives at 4.90 ns. The
release's timing ECO had made three delay cells of the scan_en pad smaller
(hold4886 to hold4888) for a functional setup miss into the same
registers, because no mode then saw this hold check.

The ECO
-------

``make chip-eco-1p1`` starts from the release top's final layout and
leaves it unchanged. It follows the repeater tree above each pin short of
the 0.05 ns target in any mode and corner, and puts one delay cell before
each branch that leads only to such pins, on the sites of the nearest
filler cells with every other cell locked. Each mode and corner first
measures a cell of each size before the branch heads, since a cell before
inverters is slower than the layout's own delay cells that the release's
plan gauges (capture_r1_delay_0, before three inverters: 0.56 ns at the
slow corner, against quartiles of 0.19 and 0.22 ns). Only the touched
nets are routed again. A branch that gives up loads speeds up its
siblings, so the second round found 31 pins between +0.023 and +0.050 ns,
below five branch heads, and added four cells; the third round found
nothing.

=====  ===============  ===========  ======================  ================
Round  Pins short       Cells added  Filler cells replaced   Nets routed again
=====  ===============  ===========  ======================  ================
1      156              11           11 (sg13g2_fill_8)      22
2      31               4            4 (sg13g2_fill_8)       8
3      0                --           --                      --
=====  ===============  ===========  ======================  ================

Every added cell is sg13g2_dlygate4sd1_1 (capture_r1_delay_0 to _10,
capture_r2_delay_0 to _3). The router left no violation and the antenna
check none. Sign-off's frozen check of the new layout against the release
DEF, with ports, pins, pin_order, outline, logic, clock_tree, placement and
the TopVia1 to TopMetal2 layers kept, passed with 15 cells added, none
removed, resized or moved, and 31 nets rerouted (15 new nets, 12 whose
loads changed and 4 neighbours that the router moved). Placement, routing,
antenna, parasitics, electrical, clocks, sdc, constrained and exceptions
pass on it.

After the ECO
-------------

Sign-off's slack check, worst slack in ns, before and after:

=====  =======  ===============  ===============  ================================================
Mode   Corner   Setup            Hold             Worst hold after
=====  =======  ===============  ===============  ================================================
shift  slow     +21.018 / same   -0.131 / +0.058  scan_en to u_pkt_rx.fifo_mem[3][3] (SCE)
shift  typical  +22.296 / same   +0.148 / +0.148  u_cap_t.rd_gray[2] to u_cap_t.u_rd_sync.stage1[2]
shift  fast     +23.086 / same   +0.089 / +0.089  u_cap_t.rd_gray[9] to u_cap_t.u_rd_sync.stage1[9]
func   slow     +0.077 / same    +0.194 / +0.181  scan_en to u_pkt_tx.pkt_out_data[0] (SCE)
func   typical  +2.020 / same    +0.099 / +0.099  u_cap_d.wr_addr[0] to the capture buffer's A_ADDR[0]
func   fast     +2.515 / same    +0.052 / +0.052  u_cap_d.wr_addr[0] to the capture buffer's A_ADDR[0]
=====  =======  ===============  ===============  ================================================

Every mode's worst setup path and its slack are unchanged. The functional
hold at the slow corner moved by 13 ps on a scan_en branch that lost
loads. The delayed branches cost their registers functional setup on the
bound of the scan_en crossing (7.82 ns): its worst slack at the slow corner
fell from +0.499 ns (u_cap_d.wr_data[0]) to +0.270 ns (u_cap_d.wr_addr[1]). The scan_en paths into the pad registers, from our own sessions on
each layout's extraction (worst hold, setup):

=======  ==================  ==================
Corner   Before              After
=======  ==================  ==================
slow     -0.119, +35.951     +0.069, +36.029
typical  +0.253, +37.262     +0.344, +37.314
fast     +0.462, +38.012     +0.509, +38.049
=======  ==================  ==================

Our sessions read 12 ps less hold miss than sign-off's at the slow corner,
which the ECO's 0.05 ns target covers.

The partition
-------------

Inside the partition test_mode only opens the engine clock gates and
holds the memories off, so its functional mode (scan_en free) times every
capture path, and the views that the top reads, written from those
constraints, carry the scan_en pin's setup and hold. A scratch timing of
the partition's final layout with its shift constraints less the scan_en
case gave the same worst slacks as its shift mode (hold +0.306 ns slow and
+0.080 ns fast, setup +22.224 and +22.506 ns). The partition keeps its
release shift constraints.

Not run
-------

- The ECO used release 1.0's partition views. It must run again on the
  functional ECO's views before release 1.1 is signed off.
- Equivalence, gate-level simulation, the scan shift simulation, drc and
  lvs of the new layout were not run, and no GDS was streamed from it.
