Release 1.2 mends
=================

Faults were found in release 1.2 at the chip's pins and the partition's
ports, each against the interface note and the specification. They are
mended in RTL patches 04 to 08 of eco/1.2, and both levels are laid out
anew from the mended sources in one layout each. This record gives the
causes, the tests that show each fault, the layouts, the sign-off runs
from run 34 on, and what is open. The design review's table (Release 1.2
mends) lists each case with its patch and the test that covers it.

Faults and causes
-----------------

- Seed loads (04). The load decision was taken one cycle after the
  engine's pass_done of the slot's pass in block b - 1, and lane B then
  read the set from the store and wrote it into the slot's context. A
  COMMIT after that pass waited a block, a set replaced after it had
  already been read, an engine whose clock was off in block b - 1 or a
  first block gave no decision before block b, and the oldest past
  START_BLOCK was judged against the block before the first one seen. The
  decision is now taken at the first sample of the slot's pass, against
  that pass's block, from a staging register that holds the next pass's
  seed set for each engine: it is read from the store while the set is
  pending or written since the slot's last load, and later writes go into
  it directly. The engine takes the set with the pass's first sample.
- Record rates (05). Lane B's record copy took the carrier rates at its
  steps 2 and 3, but waited for the engine's pending direct update only
  from step 6, so a copy that overtook its own pass's direct job carried
  the rates from before the update. The copy now waits from step 2.
- Status words (08). The sequencer showed the new block a cycle after its
  start register, the slip count a cycle later and the time-offset sum
  five cycles after the block, and the measurement path took status word
  1 a cycle after word 0. The block number, pacing, slip count and sum are
  now loaded together at the sum's last stage, and word 1's slip count is
  held with word 0.
- Slot number (06). At ENGINES = 3 the record wrote 3'(slot), dropping
  bit 3. Bit 3 now goes in beat 4 bit 32, and the slot registers stand at
  {4'b0, slot[3:0], index[3:0]}.
- Assertions (07). a_first_in took a first sample on the port while the
  partition's reset register still held the array in reset, and the lag
  update checks read block numbers from the idle store in the scan
  configuration. The first now skips a sample taken in reset, and the
  others stand down while test_mode is high.

Tests
-----

Two unit benches were written from the documents for the faults, each
case failing on release 1.2 before the mends and passing after them.
tests/unit/partition_rules drives the partition at ENGINES = 1 to 3, and
tests/unit/chip_rules the chip at its pins. Before the mends they printed,
among others::

    COMMIT 8 cycles before slot 1's pass of block 1339, idle slot ... first record: block 1345
    start block 4990 ... first record: block 5004
    start block 8393609: ... sent no record
    record rates: 200 records ..., 29 with stale or wrong rates
    records 0 and 6 are equal in every beat (... local slot field 0)
    a_first_in: engine 0: a first sample at the port did not reach the engine two cycles later
    a_update_range: lag update of slot 0 for block 9891801 is more than 9 blocks ahead
    ERROR packet 74 names block 164 with sum 328, expected 330 (blocks 0 to 164 at 2 each)
    ERROR START_BLOCK and COMMIT 100 cycles into the block before: first record of slot 0 has PRN 5 and names block 6, expected PRN 5, block 5

With the mends every case passed. A review of the mends worked further
cases (a COMMIT, a START_BLOCK write and seed writes in the cycles around
the pass's start, a reload with a lag update in flight, a slip in the
loading block, a reload by COMMIT alone) and found no fault; four of them
are now cases of the partition bench, each seen to fail on a copy of the
RTL with its rule broken.

The partition bench at ENGINES = 3 also showed the tracking unit's window
deadline assertion firing when configuration writes come back to back for
about 60 cycles, with and without the mends. The chip cannot deliver that:
its packet path gives runs of at most 8 writes, each run of m after at
least 6m + 4 cycles without a write (measured at the chip in both modes).
The interface note now states that rate, the bench drives writes at it,
and a probe outside the verdict shows the partition's own limit.

The engine's new load ports broke three earlier unit benches: the
noise-field bench and the engine bench now drive the load, and the
lock-step bench compares release 1.1 with the power patches 01 to 03
alone, since 04 to 08 change function on purpose.

Partition layout
----------------

The partition is laid out anew from the mended sources with release
1.2's settings. Sign-off's present version also asks for a buffer or pad
at every digital port, and the first whole run of the mended layout
failed electrical on scan_in[0] and scan_in[1], which the stitch joined
straight to the first flop of each chain; global placement removes any
buffer made before it, so the buffers go in after the tree
(flow/ddt_corr/cts_1p2.tcl).

======================================  ==================  ==================
Figure                                  Release 1.2 before  Mended
======================================  ==================  ==================
synthesized cells                       43,245              44,582
registers                               10,616              11,283
routed cell area (um2)                  1,105,404           1,164,427
routed utilization (floorplan check)    63.4%               66.1%
power on the workload (sign-off)        41.08 mW            43.76 mW
setup slack, slow (sign-off)            +0.560 ns           +0.275 ns
hold slack, fast (sign-off)             +0.053 ns           +0.038 ns
======================================  ==================  ==================

The staging registers (618 of the 667 new registers) and their
multiplexers take 2.7 points of utilization inside the outline that the
die-area goal fixes, so the partition misses the specification's 64% and
stands in signoff/pending with its figure. Two trial layouts did not
bring it down: a clock-gate limit of 64 bits gave the same netlist, since
every gated bank is smaller, and synthesis at high effort gave 0.3% less
cell area at synthesis and 0.3% more after routing, with the estimated
setup margin down from 0.14 to 0.009 ns. Power rose by 2.7 mW and stays
within the goal of 45.9 mW.

Top layout
----------

The top is laid out anew from the mended sources with release 1.0's flow
and release 1.1's shift constraints, on the mended partition's views
(tools/chip_1p2.mk). Its first layouts missed the functional bound of one
core period from scan_en into the capture and packet-in registers: the
functional hold repair of scan_en into the core registers put 4.9 ns of
delay cells on the shared scan-enable trunk.

========================================================  ===========================================
Layout                                                    Worst functional setup, slow
========================================================  ===========================================
patches 01 to 03, shift constraints of release 1.1        +0.131 ns
mended, release 1.1's shift constraints in the hold step  -0.433 ns, 63 endpoints, no ECO change
mended, release 1.0's shift constraints in the hold step  -0.578 ns, 410 endpoints, no ECO change
mended, a scan-enable tree of their own for those         -1.830 ns at the partitions' scan_en,
registers (not kept)                                      and -0.495 ns of shift hold
mended, scan_en held at 0 in the functional mode          +0.198 ns
========================================================  ===========================================

scan_en changes only in the scan configuration, whose capture cycle
release 1.1's shift mode times with scan_en free, and the integration
notes ask the board to hold it at 0 in the functional mode. Release 1.2's
functional constraints (constraints/ddt_chip_func_1p2.sdc) take it so, and
its functional port budget goes. The ECO rounds then ended in their second
round with nothing short of 0.05 ns: setup +0.198 ns (functional, slow),
hold +0.054 ns (functional, fast) and +0.066 ns (shift, slow), with two
delay cells added by the first round. The floorplan check passed every
check: 61.3% of the top region routed, channels as release 1.0's.

Sign-off runs in the working build
----------------------------------

Both levels were signed off in a clone of the repository whose layouts
came from 4a2636f's layout inputs; the commits after it change records,
tests and sign-off configurations. The clone has no lock folder beside it,
so its runs give lock as N/A; ``signoff lock`` on the repository itself
passed. Each level's recorded figures were written first by ``--record``
with the checks that give them (runs 34 and 36), so that the whole runs'
record checks compare with this layout.

The partition's whole run (run 35) passed 30 checks and failed mutants::

    PASS  frozen       4 of 4 items passed, 190 s
    PASS  electrical   19 of 19 items passed, 382 s
    PASS  slack        42 of 42 items passed, 389 s
    PASS  gatesim      22 of 22 items passed, 3039 s
    PASS  drc          3 of 3 items passed, 3258 s
    FAIL  mutants      1 of 2 items passed, 3417 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent, 3 set aside)
    PASS  power        3 of 3 items passed, 3782 s
    PASS  faults       2 of 2 items passed, 123 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF FAIL ddt_corr_1p2 (not signed off): 30 passed; failed: mutants; not applicable: lock, rebuilt, levels

The mended RTL gives a new draw, and the locked chip bench, through which
the partition is tested, catches 25 of 30 (control 18 of 20). The
survivors lie in the new seed-load logic (the scan age, the staging
state, a start block register's write) and in the slip input register.
The partition rules bench now also runs as an extra bench of the
partition with three cases written for them (slip count, start order,
scan order); with it the check passed, 28 of 30 and 19 of 20 (survivors
15, 28 and control 90). An extra bench does not count at a release, where
the locked bench alone binds.

The top's whole run (run 37) read run 35's report for the partitions'
power and boxes, and passed 29 checks::

    PASS  frozen       4 of 4 items passed, 121 s
    PASS  slack        48 of 48 items passed, 97 s
    PASS  crossings    9 of 9 items passed, 106 s
    PASS  power        6 of 6 items passed, 386 s
    PASS  gatesim      24 of 24 items passed, 430 s
    PASS  ir           2 of 2 items passed, 691 s
    PASS  lvs          26 of 26 items passed, 1178 s
    FAIL  mutants      1 of 2 items passed, 2541 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
    PASS  drc          3 of 3 items passed, 3940 s
    FAIL  levels       0 of 1 items passed, 0 s
            fail ddt_corr: build/signoff/ddt_corr_1p2/report.json says FAIL
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF FAIL ddt_chip_1p2 (not signed off): 29 passed; failed: mutants, levels; not applicable: lock, rebuilt, faults

Its frozen check now judges a new layout against release 1.0's ports,
pins, pin order and outline, and passed; the earlier 'tool:' row of it is
gone. levels failed only on run 35's mutants. The chip's mutants, 25 of 30
(control 15 of 20), survive in the capture occupancy, an engine gate's
reset term, a synchronizer stage without reset, the tracking unit's
wr_valid without reset and the engine's busy term; no extra bench of the
chip catches them yet, and the miss stands in signoff/pending.

The partition's second whole run with the extra bench (run 38) went to a
folder of its own, so that the top's run kept reading run 35's report. It
had passed 26 checks, among them drc with the kit's extra rules, lvs,
slack, power and ir, when the session ended with gatesim, mutants, faults
and record still running, so it gave no verdict, and the top's levels
check has not read a passing partition run.

Own scripts
-----------

Run on the same layouts in the working build, all passing: ``make
model-test-1p2 xprop-1p2 unit-1p2`` (13 tests; XPROP PASS, 7,688 checks;
every unit bench and planted fault), ``make scan-sim-1p2`` (8 chains,
14,893 shift cycles), ``make floorplan-check-1p2`` (the partition's
utilization a listed miss; the top at 59.1% placed and 61.3% routed),
``make eqcheck-1p2`` (both netlists EQUIVALENT), and ``make measure-1p2``
on run 37's extraction: insertion 4.032 ns (slow), skew 0.209 ns within a
partition and 0.264 ns across the core domain, trunk spread 4 ps at both
corners, all 15 gate enables within a cycle, flat setup +0.197 ns (slow)
and +2.418 ns (fast) and hold +0.207 ns (slow) and +0.041 ns (fast),
static drop at each rail's own pads 1.668% / 1.456% at the top and
0.161% / 0.167% in the partition, 1.829% / 1.623% in all, and the worst
current density 17.3% of the limit (TopMetal1, top). ``make
clock-tables`` wrote doc/clock_tables.rst from runs 35 and 37.

The chip's drc with the partitions drawn in (signoff/ddt_chip_1p2_drc.toml)
was run again with sign-off 1.6d on the new GDS: its back deck marked
metal1_pin_Offgrid 2,048 times in the kit memory's own GDS, as on release
1.1's, with recommended-rule markers at the pad ring (Pad.fR_M2 and
others), and its front deck was killed (exit -9) while three other
sign-off runs and CI filled the machine. The row stays pending.

CI
--

``.ci/run`` on a clean clone of f6bc7c5 passed in 84 minutes on four
cores beside three sign-off runs, with the partition's mutants through the
extra bench and the top's open as pending. An earlier clean clone of
eb56c4c failed on the partition's mutants, before the extra bench.

Open
----

- No whole run of either level passes yet: run 38 gave no verdict, and
  the top's mutants (25 of 30) are pending.
- The partition's utilization, 66.1% against 64%, pending.
- At a release the mutants of the design's own bench alone count, 25 of
  30 at each level, below the bar.
- The release run and the tag v1.2.
