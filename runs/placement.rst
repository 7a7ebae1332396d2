Placement of both levels
========================

Both levels were taken through floorplan and placement with the flow of
tools/tools.mk (``make flow``, eight threads, 2 minutes 6 seconds for both
on commit 6860d17). Timing below is setup at the slow corner with ideal
clocks and placement parasitics, read in a session with that corner alone
and the committed functional constraints.

Partition
---------

The reworked partition (42,655 cells at synthesis) placed in a core of
1595.04 x 1417.50 um at 59.2% utilization by the plan's definition, with
both scan chains of 5,231 flops stitched. Setup met with +0.354 ns; the
worst path is scan_en through its buffer tree to engine 1's lag-sum flops.
After the clock tree (run on commit cf79f63) setup was +0.325 ns, the
worst path from engine 1's finished-slot context through about 45 levels
of adder and compare in the tracking unit to the partition store's data
pins, and hold +0.27 ns (slow) and +0.078 ns (fast). The flow's own
multi-corner report showed -0.33 ns and -1.42 ns there, which single-corner
timing does not; its figures are not used.

Chip top
--------

On the first die (4213 x 3936 um, from the partition's earlier outline)
the top's worst path was a read register of the translated capture
buffer, -0.663 ns: the three rows under each capture buffer cannot hold
its 64 read registers, so some copies sit up to 420 um from the macro.
The sequencer's reset-bypass recovery miss of the first placement (-1.4
ns) was gone once the reset synchronizers lost their bypass.

On the present die (4100 x 3838 um) the first run, on the tree of commit
a002252 with the new die settings, first
missed by -1.033 ns in the sequencer's timer compare, which fed the start
decision and the timer's own reset; the compare is now registered a cycle
ahead. The run on commit 6860d17 gives:

=============================================================  ========
Path (slow corner, ideal clocks)                               Slack
=============================================================  ========
scan_en to the SCE pins of the packet-out pad registers        -1.394
u_cap_t read step register                                     -0.488
packet-out pad register data                                   -0.09
=============================================================  ========

TNS is -4.881 ns. The flow runs no timing repair before the clock tree,
and scan_en carries a 1.0 ns input budget in the functional mode, so its
tree does not yet reach the pad registers at the stem's north end in
time. These misses are above the aim of about -0.39 ns at placement and
stay open. Hold (-0.56 ns at the capture buffers' data pins) is before
any tree or hold repair and was not judged.

The top region is 49.4% used against the specification's 62% (floorplan
check, listed in signoff/pending), because the band spans the whole core
and is as tall as the capture buffers.
