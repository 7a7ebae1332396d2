First full pass: routing, GDS and sign-off
==========================================

Both levels were taken from the RTL of commit a21ba73 through the clock
tree, routing and the final stage, with the make rules of tools/corr.mk and
tools/chip.mk. The partition went first; the top was built on the views
written from the routed partition. Slack figures are sign-off's own unless
a line says otherwise.

Partition
---------

Synthesis gave 43,175 cells (the seed flags of commit 26ab579 added about
500). Floorplan to GDS took about 3 minutes on six threads, and the flow
repeats exactly: a second run gave the same checksums.

=====================  ========  ========  ====  ===========  ===========  ========  =====
Stage                  Cells     WNS       TNS   Hold slow    Hold fast    Overflow  Util.
=====================  ========  ========  ====  ===========  ===========  ========  =====
synthesis              43,175    -0.927    -27.5  --          --           --        --
placement              50,570    +0.271    0     -0.358       -0.166       --        59.7%
clock tree             53,067    +0.350    0     +0.242       +0.100       --        61.2%
global route           53,664    +0.533    0     +0.237       +0.101       0         61.3%
final (sign-off)       53,661    +0.340    0     +0.232       +0.055       --        61.1%
=====================  ========  ========  ====  ===========  ===========  ========  =====

Placement and clock-tree figures are from the flow's parasitics, one
corner a session; synthesis slack is with ideal clocks and fan-out wires.

- Detailed routing went from 272 to 0 violations in six passes, and 121
  antenna faults were repaired to 0. Global routing had no overflow; 30
  gcell edges near (1100, 900) um are over the adjusted capacity and still
  have free tracks.
- The cells' tracks (0.48 and 0.42 um), global-route adjustments of 0.65 on
  Metal2, 0.5 on Metal3 and 0.15 above, and plain fill cells (decaps break
  M1.b) were set before the first route. An antenna diode stands beside each
  of the 101 input ports, because the top routes against an abstract that
  carries no antenna values.
- Worst setup ends at the partition store's data input (A_DIN[6]), worst
  fast hold at A_DIN[28]. The clock tree has 1.90 ns latency and 0.145 ns
  skew.
- The views for the top (LEF, GDS and a Liberty view each for slow, typical
  and fast) were written from the final database, each corner in a session
  of its own with that corner's SPEF. The fast view's clock-to-output is
  1.15 ns against 2.75 ns slow.

The whole sign-off of the partition (build/corr/so-full, started before
a21ba73, then rtl, power, ir and gatesim again on a21ba73, whose netlist is
identical) passed 23 checks, among them drc with the main and extra rules
(0 markers, 8,574 s), lvs, routing, antenna, slack (42 of 42), electrical,
grid and ir (0.032% drop). Excerpt::

    PASS  slack        42 of 42 items passed, 353 s
    PASS  routing      6 of 6 items passed, 856 s
    PASS  lvs          11 of 11 items passed, 1170 s
    PASS  drc          3 of 3 items passed, 8574 s
    ERROR gatesim      0 of 2 items passed, 231 s

gatesim fails (listed): the workload run from seed 1 stops at 113 ns on
the packet-out gap assertion of the top's RTL, on both netlists. The pad
registers' clock stands still through the pin reset, so pkt_out_frame and
the assertion's gap count keep their random start, and the first pad edge
after release reads a rising frame. The chip's gate-level runs fail for a
kindred reason: a reset that comes out of a register (corr_q, reset_q) can
start at 0 in a two-state simulation and never fall, so the flops behind it
keep their random start until their first clock edge. The RTL bench fails
the same way from 11 of 16 random seeds of the idle run (build/gsim/rtlrand).
Neither fix is in yet. The first
whole run also showed the chip assertion of the broadcast latency reaching
into the partitions, which kept the bench from building once a partition
was a netlist; commit a21ba73 moved it to each side of the partition port.
Density was not checked, and no run with ``--record`` has been made.

Chip top
--------

=====  ===========  ======================  ==========================  =====  ========  ====  =========
Run    Views        Stage reached           WNS                         TNS    Hold      DRC   Cell area
=====  ===========  ======================  ==========================  =====  ========  ====  =========
--     4_cts        placement (6860d17)     -1.394                      -4.88  -0.56     --    0.30 mm2
1      4_cts        clock tree              +0.31 placed, >= 0 tree     0      +0.14     --    --
3      routed       global route failed     --                          --     --        --    --
4      routed       routed                  +0.331 placed, +0.086 tree  0      +0.232    0     0.318 mm2
7      routed       final and GDS           +0.318                      0      -0.080    0     0.318 mm2
=====  ===========  ======================  ==========================  =====  ========  ====  =========

- The placed miss of -1.394 ns was scan_en into the packet-out pad
  registers' SCE pins, through a 25-stage inverter chain that the placer
  had built with 1.6 ns slew. A buffer tree by location (3,124 loads, 448
  buffers in four levels) and placement repair took placed slack to +0.33
  ns with TNS 0; the translated capture read step (-0.488 ns) went with it.
- Run 3 overflowed by 7,318 at the partitions' pin edges, under the
  translated capture buffer and the FIFO. Both macros were moved clear of
  the pin edges, and run 4 routed without overflow.
- The trunk runs from the southwest pad through the west channel and along
  the band to the hub, with the seven regional gates around the hub and
  each enable register beside its gate. Hold of scan shift and functional
  hold at the fast corner are repaired after the tree, each in a session of
  its own.
- Run 7 renamed the gate-enable buffers, whose escaped names had broken the
  SPEF that sign-off reads.

Sign-off of run 7, all checks but drc, coverage and mutants
(build/chip/so-run7), and the routed checks again (build/so/chip-routed)::

    FAIL  slack        44 of 48 items passed, 40 s
            fail hold/func/slow_1p08V_125C: -0.080361 ns (at least 0), u_pkt_tx.frame_byte[5]$_DFFE_PP0P_/Q to u_pkt_tx.pkt_out_data[5]$_DFF_PP0_/D
            fail hold/shift/slow_1p08V_125C: -0.21378 ns (at least 0), scan_in[0] to u_cap_d.pin_data[4]$_DFF_PN0_/SCD
    PASS  routing      6 of 6 items passed, 136 s
    figures: ... cell_area_um2=3.1807e+05 ... setup_slack_ns=0.3177 hold_slack_ns=-0.21378

Twenty checks passed, among them routing, antenna, grid, ir, power (31.7
mW), clocks, electrical, sdc, constrained, exceptions and bench. The misses
are listed in signoff/pending: two hold endpoints (above), crossings (the
stitching puts a lockup latch behind the first stages of two pointer
synchronizers), equiv and rtl (the partitions' scan inputs come from
lockup latches in the layout), lvs (wires touching the inner metal of pads
in the east row), gatesim (every run fails, cause not found), and drc, not
run: the kit's fill of Activ and Metal1 to Metal5 had not ended after 15
minutes, so only the top metals are filled. The top region is 50.6% used
after routing against 62%; only the stem could shrink, and it is the most
crowded part of the routing.

Hold ECO
--------

flow/ddt_chip/eco_hold.tcl (``make chip-eco``) puts a delay cell before
the two failing pins and five neighbouring packet-out registers that passed
by under 0.13 ns, legalises only the seven new cells (the largest move 29
um), routes the 14 touched nets again and refills; the router reports no
violation. Sign-off's slack check on the ECO's DEF (build/ecochk/so, a
copy of the configuration with that DEF) passed all 48 items: setup
+0.318 ns, hold +0.050 ns at worst, in both modes. The ECO's layout is not
yet the input of sign-off or of the GDS, so the two hold rows stay listed.
The router's own check also found two Metal spacing faults on untouched
nets (net211 on Metal2 at an SRAM's pins, net2213 on Metal5) in the final
layout before the ECO; sign-off's routing check did not report them.

Measurements of the project's own
---------------------------------

On the routed partition and the run-6 chip (flow/measure, build/meas/run_final):

- insertion delay 4.250 ns (slow) against 5.9 ns; skew 0.157 ns within each
  partition against 0.5 ns; trunk spread at the four partition-entry gates
  0.003 ns against 0.150 ns;
- core-domain skew 0.938 ns against 0.8 ns: the packet-out divider's flop
  arrives at 3.312 ns, the partitions' flops at 4.011 to 4.250 ns (missed);
- all 15 gate enables are captured within one cycle at both corners, setup
  slack +2.895 ns or more;
- flat timing across the hierarchy: functional setup +0.287 ns slow, hold
  -0.080 ns slow and -0.037 ns fast at the same pkt_out_data[5] endpoint,
  shift hold -0.209 ns slow;
- static drop with the supply pads as sources and an activity of 0.1: VDD
  2.713% at the top and 0.239% in the partition (2.952% in all against 3%),
  VSS 2.400% and 0.200%; the worst current density is 29.5% of the DC limit
  (TopMetal2). The top's own share is over its 2%; sign-off's ir check,
  with the workload's activity, passed.

Equivalence (tools/eqcheck.mk) proved both final netlists equal to the RTL
with scan_en and test_mode at 0: the partition in 21 s, the top in 2 s.
The scan shift simulation (tests/scan) passed on all eight chains of 5,666
flops, from the placed netlists; the four-state simulation (tests/xprop)
passed 7,688 checks.
