Release 1.2 partition utilization
=================================

Release 1.2's partition routed at 66.1% utilization (64.5% placed), over
the specification's 64% for partitions, inside the outline that the
die-area goal of 2.2 mm2 fixes. At the core of 2,174,114 um2 and the
memories' 272,253 um2 the standard cells may take at most 1,119,180 um2
after routing, and they took 1,164,000 um2. Two changes bring the
partition to 63.6% routed (61.9% placed) with timing met. Both are in
release 1.2's own hooks, so that release 1.0's layout, from which release
1.1's ECO starts, stays as it was.

Causes
------

- Tie cells without a load. The floorplan's tie repair gives every tied
  pin a cell of its own. The scan swap then wires the test enables of the
  1,341 inferred clock gates to test_mode, and their 1,341 sg13g2_tielo
  cells (9,733 um2) drove nothing. Two more were left by global
  placement, which takes out the port buffers between the scan outputs'
  tie cells and the ports.
- Clock gates split at their fanout. Synthesis stops every gate at 8
  registers, the fanout of sg13g2_slgcp_1, so the 124 enables took 1,341
  gates, and the two largest 320 gates each. The tree builder then put a
  buffer behind every gate (all 1,343 gates of run 39 drive exactly one
  buffer). The limit on the registers behind a gate changes nothing here:
  16, 32 and 64 give the same netlist, and no limit gives 2,172 gates.
- The reset and test_mode trees. The placement's repair buffers the reset
  from the reset register like a data net, with 2,218 buffers for its
  11,284 loads, about five loads a buffer where the fanout limit allows
  eight.

Fixes
-----

- flow/ddt_corr/scan_swap_1p2.tcl runs release 1.0's swap and then removes
  every tie cell without a load, with its net (1,341 cells).
- flow/ddt_corr/fanout_1p2.tcl, before the repair that follows global
  placement, joins the gates of each enable into one at their centre
  (1,192 gates removed), takes the enable's repeaters out so that repair
  buffers it for the gates that stay, and removes repeaters left without
  a load (26). The reset and test_mode get trees by location, groups of
  eight behind a buffer at their centre, level by level. It also removes
  the two tie cells of the scan outputs.
- The joined gates need a bound on the tree builder's skew: without it the
  tree spent 0.603 ns of skew for timing, over the specification's 0.5 ns.
  The bound is an option of the layout tool's own (tools/corr_1p2.mk,
  0.2 ns); the tree then reports 0.277 ns.

Results
-------

Runs 39 and 40 are whole flows from synthesis (``make corr-1p2``, 8
threads) followed by ``make corr-1p2-timing``, on release 1.2's sources of
ec9eb81. Utilization is the floorplan check's; slack is the flow's own
timing of the final layout with each corner's SPEF; skew and insertion are
the spread of late clock arrivals over the partition's 11,283 flops at
the slow corner, extracted.

=========================================  ===========  ===========  ===========
Figure                                     runs 34-38   run 39       run 40
=========================================  ===========  ===========  ===========
utilization, placed                        64.5%        63.6%        61.9%
utilization, routed                        66.1%        65.6%        63.6%
standard cells after routing (um2)         1,164,000    1,153,650    1,109,780
clock gates                                1,343        1,343        151
clock buffers (um2)                        34,481       --           34,740
repair buffers and both trees (um2)        71,805       --           64,128
setup, func slow (ns)                      --           +0.322       +0.346
hold, func fast (ns)                       --           +0.068       +0.051
hold, shift fast (ns)                      --           +0.096       +0.076
router DRC violations                      0            0            0
skew over the flops (ns)                   0.209        --           0.249
partition insertion (ns)                   1.819-2.027  --           2.135-2.384
=========================================  ===========  ===========  ===========

The timing of runs 34 to 38 came from sign-off (+0.275 ns setup, +0.038 ns
hold), not from the flow's own report, so it is left out above. A whole
flow takes 145 to 151 s from synthesis to the final DEF and GDS, and the
timing sessions another 40 to 44 s. Run 40 was repeated twice from a clean
build folder and gave the same routed DEF each time. The routed netlist of
run 40 is equivalent to release 1.2's RTL (``eqcheck-corr`` on
build/ddt_corr_1p2, exit 0 after 12 s).

Sign-off read run 40's layout with CI's routed checks and, in a second
run, the electrical check (run 41, ``signoff run signoff/ddt_corr_1p2.toml
--only ...`` with an --out folder of its own). All 11 passed::

    PASS  slack        42 of 42 items passed, 105 s
    PASS  clocks       10 of 10 items passed, 197 s
    PASS  routing      6 of 6 items passed, 204 s
    PASS  electrical   19 of 19 items passed, 80 s
    figures: ... setup_slack_ns=0.44137 hold_slack_ns=0.050359

Its clock figures are a latency of 2.145 ns, a skew of 0.237 ns and a
clock slew of 66 ps, and its cell area is 1.1098 mm2 (the record of
runs 34 and 38: 1.1644 mm2, +0.275 ns setup, +0.038 ns hold).

Tried and not kept
------------------

Each was judged at placement or global route against the run that it
changed.

- The floorplan's setup repair under ideal clocks judges no real path. Its
  worst path runs from the reset register to the 11,284 reset pins, which
  are not yet buffered, at -141 ns under the wire-load model. It inserts
  1,009 buffers and removes 1,095, and global placement then removes all
  1,427 buffers that it finds, so it leaves nothing behind. It was left as
  it is.
- Global placement's own repair (+52,353 um2 in run 39) is not wasted.
  Without it (-keep_resize_below_overflow 0) the repair after placement
  inserted 7,469 buffers in 1,598 nets: 64.3% placed and 65.8% at global
  route, against 63.6% and 65.6%. Keeping only its later pass gained
  nothing either (64.60% at global route against 64.55% in the same
  setting).
- A tree by location for scan_en. Timing repair rebuilt it to 2,615
  buffers (22,704 um2) against the repair's own 2,339 (21,232 um2), since
  scan_en's port budget of 4.70 ns leaves its tree little time. scan_en
  stays with the repair.
- One tie cell for up to eight memory pins (619 pins take a tie cell
  each). The repair after placement split them again (RSZ-9912, 538
  added), so nothing was gained.
- A looser slew aim for the tree (leaves are sg13g2_buf_4 behind most
  gates at the aim of 83.6 ps): at 0.16 and 0.20 ns the skew rose to 0.70
  and 0.78 ns; at 0.12 ns with the skew bound it saved 2,400 um2 at global
  route for 0.244 ns of skew.
- Sizing cells down within the slack left after the tree's repair
  (repair_timing -recover_power): 1,500 um2 at global route, within the
  spread between runs.
- Synthesis for area: the area goal gave the same netlist, and high effort
  3,600 um2 less at synthesis with 0.009 ns to spare by its estimate,
  against 0.14 ns.
- Joining fewer gates: groups of up to 8 gates reached 63.9% and groups of
  16 63.8% at global route, against 63.5% for one gate to an enable, all
  three with the down-sizing step above.
- The core's margins to the die (4.80 um at the sides, 3.78 um at top and
  bottom) hold no ring, and the memories lie flush with the core edge. A
  core equal to the die would add 25,238 um2 and take about 0.7 points
  off. It is not needed now and was not made, since the floorplan check
  reads the core from release 1.0's settings.

Open
----

- Run 40's layout has had no whole sign-off run: lock, bench, gatesim,
  power, ir, drc, lvs, frozen, record and the rest were not run on it. Its
  clock arrives 0.32 to 0.36 ns later than that of runs 34 to 38, and the
  top, which balances its tree against the partition's views, has not been
  laid out on views of this layout (``make corr-1p2-views`` was not run).
- Power was not measured on run 40. The same enables gate the same
  registers, while the tree above the gates now feeds 151 gates instead of
  1,343 and the trees behind them are deeper.
- The scan chains of run 40 were checked by the floorplan check alone; the
  scan shift simulation (``make scan-sim-1p2``) needs the top and was not
  run.

With patch 09's RTL (d4ef5f7, run 42) the partition routes at 64.0%
(63.955% in sign-off's placement figure: 1,118,204 um2 of cells), 62.5%
placed, and run 52 signs it off.
