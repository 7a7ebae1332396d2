Outline at the specification's utilization
===========================================

The third pass signed off both levels on an outline that was larger than
the specification's utilization gives: the partition's core was 61.1%
used, and the cross-shaped top region 50.7%. The outline now follows the
specification. The partition's core is sized to 64% of its routed cells
and memories, and the top region is a band sized to 62%, with a plain
channel of 20.16 um between the partition columns in place of the stem
(chip floorplan note, partition budgets note). The die-area goals of the
locked limits (2,200,000 um2 for the partition, 15,100,000 um2 for the die)
joined the sign-off with this change.

Partition
---------

The core keeps its margins and height (367 rows) and takes 3265 sites of
width: 1567.20 x 1387.26 um, die 1576.80 x 1394.82 um. A first try at
1573.92 um came to 64.0% after routing, just over the target, because its
clock tree took 4,458 buffers against 2,314 on the final outline. The
partition's east edge now faces the centre channel, which has no room for
70 output wires, so every pin moved to the south (band) edge within 320 um
of the port corner. The flow is the same at four and at eight threads:
the placed, clock-tree and routed databases had equal checksums.

The whole run with ``--record`` (build/signoff/ddt_corr, files of 307993f)
first failed only on its pending row, since the goal it listed was met::

    fail pending/die_area_um2: nothing fails under the pending row ddt_corr:goals:die_area_um2: remove the row

With the row removed, the second whole run gave::

    PASS  ir           2 of 2 items passed, 1849 s
    SIGNOFF PASS ddt_corr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Setup +0.476 ns, hold +0.080 ns, 54.0 mW, drc with the kit's extra rules
passing. Its bench is the chip testbench before the scan configuration
run was extended (tb/ changed in 1457b06); the partition's layout inputs
are the same at 380439b.

Top
---

The band is 79 rows (298.62 um) over the core's width of 3213.60 um. The
first layout with a 10.08 um channel routed with no overflow, but sign-off
found two classes of miss, and the design review of the change found two
more (doc/design_review.rst, Floorplan change)::

    fail setup/func/slow_1p08V_125C: -0.087346 ns (at least 0), scan_en to u_seq.ring_stamp[295]$_DFFE_PN0P_/SCE; 35 of 9775 endpoints miss
    fail hold/shift/slow_1p08V_125C: -0.48277 ns (at least 0), pkt_in_data[0] to u_pkt_rx.in_data[0]$_DFF_PN0_/D; 1 of 6582 endpoints miss

- The scan_en paths carried 3.3 ns of hold delay cells at the pad, and
  their hold slack was still 1.06 ns at the fast corner. The flow's own
  hold repairs after the clock tree and after global routing time both
  corners in one session, where the generated packet-out clocks take
  mixed latencies; that repair saw -3.6 ns of hold at the packet-out
  registers (2,249 endpoints) and padded the whole scan_en tree. Hold is
  now repaired only in sessions of one mode and corner: shift at both
  corners, then functional at the fast and at the slow corner
  (flow/ddt_chip/mode_hold.tcl), and the flow's own repairs are held to
  setup.
- The long north and south pad wires run on upper metal after routing and
  come out faster than their placement estimate, which took
  pkt_in_data[0] below its shift hold requirement.
- A timing ECO on the routed top (tools/eco_rounds.sh) now closes what is
  left. Each round has sign-off extract the layout, times each mode and
  corner in a session of its own, makes delay cells smaller where every
  mode and corner keeps 0.05 ns of hold slack through them, and puts delay
  cells before pins short of hold. On the final layout the first round
  made four delay cells smaller and added three; the second found nothing
  short of 0.05 ns.
- Eight of the 29 north and south pad wires went round the partitions. The
  centre channel was widened to 20.16 um at the expense of the west
  channel (29.76 um), with the die unchanged, and global routing may use
  its whole Metal2 and Metal4. Five paths still go round (design review,
  weaknesses).
- A VDD and VSS TopMetal1 pair now runs the centre channel. Moving the
  translated capture buffer with the channel put a TopMetal1 stripe over
  its edge, where the router found six via errors on VDD; each SRAM now
  keeps both edges 4 um clear of the stripes.

The whole run with ``--record`` (build/signoff/ddt_chip, files of 563861f,
with the partition's run above as its black box)::

    PASS  lvs          26 of 26 items passed, 1489 s
    PASS  mutants      2 of 2 items passed, 1738 s
    PASS  drc          3 of 3 items passed, 4486 s
    SIGNOFF PASS ddt_chip: 30 passed; not applicable: frozen, rebuilt, faults, record

Setup +0.077 ns (functional mode, slow corner), hold +0.052 ns (functional
mode, fast corner) and +0.089 ns (shift, fast corner), 248.2 mW on the
workload, sign-off's static drop 1.339% VDD and 0.845% VSS at the top.
The bench's 12 runs took 22.4 s; coverage 99.2% of lines and 98.0% of
branches; mutants 26 of 30 and 17 of 20 of control, by the bench's own
runs. The timing ECO's netlist then still held the 82 bond pads, which the
equivalence check refused (CI dry run of 563861f); the layout was not
changed by the fix (380439b), and the final DEF is the one that this run
read (same checksum).

The chip GDS is merged from the ECO's DEF with one definition of each cell
name (flow/ddt_chip/merge_gds.py). On the final layout 283 names came from
more than one stream; three memory cells that differ on drawn Metal2 labels
between the kit's memories are kept under names of their own, and the
rest were dropped as equal on every drawn layer (flow/ddt_chip/check_cells.py,
which fails on a name written twice or a dropped version that differs; it
failed on a moved Metal1 polygon, on a doubled cell and on the flow's own
GDS). The partition's own GDS keeps the flow's merge, in which the leaf
cells that its two memory types share hold their shapes twice; the chip's
GDS takes those cells from the kit's streams instead.

Before and after
----------------

Figures of the third pass (run 15 and 16) and of this outline's whole runs
(runs 17 and 18). WNS and hold are sign-off's worst slack over modes and
corners. Overflow is the last global-routing figure. Run time is the
flow's wall time at eight threads from synthesis to the final stage,
which the third pass did not record.

==================  ================  ================  ================  ================
Figure              ddt_corr before   ddt_corr after    ddt_chip before   ddt_chip after
==================  ================  ================  ================  ================
die (um2)           2,286,708         2,199,352         15,735,800        15,082,956
core (um2)          2,260,969         2,174,114         10,525,262        9,997,317
utilization         59.5% / 61.1%     62.0% / 63.6%     48.4% / 50.7%     58.7% / 61.7%
cells (routed)      53,661            53,442            16,177            16,301
WNS (ns)            +0.340            +0.476            +0.061            +0.077
TNS (ns)            0                 0                 0                 0
hold (ns)           +0.055            +0.080            +0.045            +0.052
overflow            39                12                163               1
router DRC          0                 0                 0                 0
run time            not recorded      1 min 28 s        not recorded      about 4 min, ECO 1 min
==================  ================  ================  ================  ================

Utilization is given at placement and after routing, by the floorplan
check (the top's over the band alone; before, over the cross). The
floorplan check now holds it to 61 to 64% and 59 to 62% on the routed
layout, and to at most the target at placement; on the earlier outline's
routed top it fails both the utilization (72.0% of the band, with the stem
counted as a channel) and the 40 um channel width (the 120 um stem).

Own measurements
----------------

On the final layouts, with the top's extraction from its whole run
(build/measure, make measure):

- insertion delay, clock pad to the latest flop: 4.088 ns slow, 1.757 ns
  fast (target 5.9 ns);
- skew within a partition 0.161 ns; across the core domain 0.229 ns slow,
  0.099 ns fast (targets 0.5 and 0.8 ns);
- trunk arrival at the four partition-entry gates: 1.578 to 1.582 ns slow,
  spread 4 ps (target 150 ps);
- gate enables: all 15 within one cycle at both corners;
- flat timing: setup +0.077 ns slow and +2.515 ns fast, hold +0.194 ns
  slow and +0.052 ns fast;
- static drop at an activity of 0.1, pads' own current left out: top
  1.305% VDD and 1.161% VSS, partition 0.182% and 0.195%, 1.487% and
  1.356% in all;
- current density: at worst 15.5% of the technology LEF's DC limit
  (TopMetal2, VDD, at the top).

Not run here
------------

The release run from a clean checkout (``make signoff
SIGNOFF_FLAGS=--release``) has not been run on this outline. A first try
combined ``--release`` with ``--record``, which sign-off refuses (releases
compare figures with the record). A clean checkout's run takes about three
and a half hours, and the record it compares with is the one these whole
runs wrote.
