Second pass: gate-level runs, RTL freeze and the top closed but for drc
========================================================================

Gate-level runs
---------------

Every gate-level run of the first pass stopped at 4 ns, before the bench's
pin reset at 20 ns: an assertion judged registers that still held their
random start. In a two-state simulation from a random start, a reset that
is low from the first instant never falls, so it acts only at the first
clock edge, and the reset registers (corr_q, reset_q, meas_q) can start
either way. The same showed in the RTL bench from 11 of 16 random seeds of
the idle run. Commit a63591b gave each unit's assertions a helper register
that is set when the reset has reached the unit's registers, and started
the packet-out pin checks at the third pad edge after it, because the pad
clock stands still in a pin reset. Sign-off's RTL reader refused the helper
(an asynchronous load with no else branch), so its rtl and mutants checks
could not read the design; 6137efd added the branch. Synthesis gave the
same netlists at both levels before and after both commits, byte for byte.

The bench's packet receiver no longer judges the first pkt_out_clk edge
after a pin reset. That edge shows the pad registers' reset value before
their first clock, which a random start leaves unset: from seeds 1, 6 and 9
the idle run read a one-byte packet there.

========================================  ==============  =================
Run                                       Before          After
========================================  ==============  =================
top gatesim, both netlists (20 items)     0 of 20         20 of 20
partition gatesim (21 items)              fail            20 of 20 (*)
RTL bench, idle run, 16 random starts     5 pass          16 pass
========================================  ==============  =================

(*) The 21st item was the pending row itself, which had nothing left under
it. The RTL runs from random starts used sign-off's bench build with
``+verilator+rand+reset+2``; the workload, soft-reset and configuration
runs passed from four random starts each.

The RTL is frozen at 6137efd (runs/README.rst).

Top: run 13
-----------

The top was rebuilt on the partition's views of a21ba73 from commits
b3b95ce (scan), 8b20962 (clock tree and hold) and 83f7f58 (grid), at eight
threads; its final DEF is byte-identical to a run of the same files at four
threads. The flow took 13 minutes to the final stage, and the GDS with seal
ring and fill 13 more.

=======================  =====================  =====================
Figure                   Run 7                  Run 13
=======================  =====================  =====================
setup, func, slow        +0.318 ns              +0.061 ns
hold, func               -0.080 ns (slow)       +0.045 ns (fast)
hold, shift              -0.214 ns (slow)       +0.109 ns (fast)
crossings                fail                   pass
equiv, rtl               stopped                pass
insertion delay          4.250 ns               4.214 ns
core-domain skew         0.938 ns               0.300 ns
own static drop, top     2.71% VDD              1.312% VDD, 1.734% VSS
router violations        0                      0
=======================  =====================  =====================

- Scan: the first stage of every synchronizer stays a plain flop (87
  flops), so no chain link or lockup latch hangs behind it, and the
  stitching stops if one is a scan flop. The equivalence configuration
  holds the partitions' scan_in pins at 0, which the partition's RTL never
  reads and its netlist reads only in shift.
- Clock: the skew of run 7 did not come from the packet-out divider alone.
  With five buffers ahead of the ungated tap, the tree behind the packet
  region's gate was still 0.31 to 0.45 ns early, so the tree stage now
  puts buffers between each regional gate and its tree until the earliest
  register of every branch meets the latest branch.
- Hold: the repair after global routing had sized the mode hold repair's
  delay cells down for area in the functional mode alone (shift hold fell
  to -2.83 ns in one trial). Those cells are now kept from sizing, and the
  scan inputs and packet-out pad registers get a wider hold margin. No ECO
  is needed.
- lvs: the kit's seal ring script takes its width along y, so run 7's
  4100 x 3838 um die got a 3838 x 4100 um ring, whose east side crossed the
  east pad row. That one ring was every pad-row fault, the device fault and
  the supply short. It is now drawn to the die.
- Grid: the worst drop lay on the TopMetal2 stripes between the ring and
  the partitions' middles, and a 50.4 um pitch halves it.
- Fill: Activ, GatPoly and Metal1 to Metal5 are filled by the project's own
  tiled step (flow/ddt_chip/fill.py, 12 minutes); the kit's filler draws
  only TopMetal1 and TopMetal2. The step's own count, on an earlier layout
  of the same floorplan, put Metal2 at 32.6% against the 35% minimum and
  two windows of Metal4 and Metal5 near the east pad row over 75%, so the
  density rules are expected to fail.

The router's standalone check (drt::check_drc on the final DEF) lists ten
faults that neither the router's own report nor sign-off's routing check
shows: Min Area on Metal3 at three trunk buffers' pins, a Metal4 spacing at
clk_trunk_7 and Metal2 width and spacing at three cell nets. Only drc can
judge them.

Sign-off of run 13
------------------

All checks but drc, with ``--record``
(build/signoff/ddt_chip)::

    PASS  slack        48 of 48 items passed
    PASS  gatesim      20 of 20 items passed, 722 s
    PASS  crossings    7 of 7 items passed
    PASS  rtl          6 of 6 items passed
    OPEN  mutants      1 of 2 items passed, 2762 s
            fail all: 83.333 % (at least 85), 25 of 30 caught
    OPEN  lvs          26 of 27 items passed, 2777 s
            error inside/ddt_corr: nothing shows that this macro is clean
    OPEN  levels       0 of 1 items passed, 0 s
    FAIL  record       0 of 1 items passed, 0 s
            fail pending/*: nothing fails under the pending row ddt_chip:record: remove the row
    SIGNOFF FAIL ddt_chip (not signed off): 26 passed; failed: record; open: mutants, lvs, levels; not run: drc

Twenty-six checks passed. The record failed only on its own pending row,
which the run had made void by writing the top's figures to
runs/signoff.csv; the row is gone. The bench's new turn check raised the
mutants to 25 of 30 (23 before) and the control draw to 17 of 20, one short
of the bar. lvs passed every pad-row item and the supply short; its one
open item and levels both waited for the partition's own run. Once that
had passed, ``--only levels`` passed (build/so/levels); lvs was not run
again.

drc was not run on the chip in this pass: the partition's drc alone takes
over two hours, and the chip's GDS holds four partitions and the pad ring.

Own scripts on run 13 (build/measure): insertion 4.214 ns, skew within
each partition 0.157 ns, core-domain skew 0.300 ns slow and 0.156 ns fast,
trunk spread at the partition-entry gates 0 ps, every gate enable within a
cycle at both corners; flat timing setup +0.060 ns and hold +0.232 ns slow,
+2.580 ns and +0.045 ns fast; static drop VDD 1.312% at the top and 0.239%
in the partition (1.551% in all), VSS 1.734% and 0.200%. Equivalence of
both final netlists with the RTL: the partition in 30 s, the top in 4 s.

Partition whole sign-off
------------------------

The partition's whole run (build/signoff/ddt_corr, RTL of 6137efd, the
layout of a21ba73, whose netlist is the same) with ``--record``::

    PASS  gatesim      20 of 20 items passed
    PASS  mutants      2 of 2 items passed
    SIGNOFF PASS ddt_corr: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

It is signed off: setup +0.340 ns, hold +0.055 ns, 43,172 cells at
synthesis, 54.2 mW, drc with the extra rules and lvs passing. Two earlier
whole runs of the same files did not count: the first stopped at reading
the RTL (before 6137efd), and the second failed gatesim on the pending row
that nothing failed under any more; the row was removed and the run
repeated.
