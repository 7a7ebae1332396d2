Release 1.2 state reads, first-read check and last layout (patches 10, 11)
==========================================================================

Two faults remained after patch 09. At ENGINES = 2 a seed set committed
blocks ahead loaded a block late when the windows of the pass before
carried a direct and a lag epoch in both engines and configuration writes
came at the interface note's rate; the interface note listed it as an
exception. The sequencer's assertion on a pass's first read fired when a
capture reset cleared the block starts at the edge that issued the read.
Both were mended in RTL, so both levels were laid out again and signed
off.

Late loads at two engines
-------------------------

The partition rules bench's cases heavy_load and heavy_sweep
(tests/unit/partition_rules) build the input from the interface note: L =
1 and N = 1 with the least loop gains, every slot at one code rate near
one chip a sample so that all direct and lag intervals end in one block,
new sets for one engine slot of every engine committed six blocks ahead,
and two runs of 8 uncommitted writes 52 cycles apart in the pass before.
heavy_sweep runs 88 inputs (each engine slot, the heavy block or the one
after it, the first run -2 to +8 cycles after bc_first). On the sources
with patch 09 both failed at ENGINES = 2 alone, always on engine 1's
slot::

    ERROR cycle 20063: heavy block 70081, engine slot 0, start block 70082, first run 3 cycles after slot 3's bc_first of block 70081: slot 4 PRN 21 loaded at block 70083, 1 after its start block
    heavy sweep: 88 scenarios, 10 with a late load

Cause. At ENGINES = 1 and 2 the staging reads take the store in the cycles
that configuration writes and the two lanes leave, between the first
samples of the pass before and of the pass itself. In that span the 16
writes, the two windows (34 store cycles: a slot state read of three
words, a direct update of five and a record copy of nine, in each engine)
and the 22 staging reads of two engines need more than the 71 cycles that
the span has. A window whose pass ends a direct interval read the slot's
prompt and noise powers, which its direct update replaces before the
record copy takes them.

Fix. eco/1.2/10-state-reads.patch: such a window reads the first flag and
PRN alone (one store cycle an engine instead of three). The heaviest span
then needs about 69 of its 71 cycles by count, and a window that also
loads a set takes one more an engine (design review, Weaknesses found
later). With the patch heavy_load and heavy_sweep pass at one to three
engines, and heavy_sweep at ENGINES = 2 on seeds 4 to 8 gave 0 late loads
in 88 inputs each. The whole partition rules bench passes (``make
unit-1p2``, exit 0).

The partition rules cases heavy_reload and heavy_reload_sweep then made
the span heavier: new sets for two engine slots of every engine at the
same start, those of the first seeded so that their first pass ends a
direct and a lag interval, and the write runs in the span that stages the
second (88 inputs at one to three engines). They pass on the mended RTL.
A probe of the tracking unit's signals, in a copy of the bench, measured
how many cycles the staging register of the next pass was complete
before its load decision at ENGINES = 2: at least 3 on heavy_sweep's
inputs and 1 on heavy_reload_sweep's. Copies of the tracking unit whose
staging reads skip their first K free store cycles gave:

====  ===============================  ===================================
K     heavy_sweep, ENGINES = 2         heavy_reload_sweep, ENGINES = 2
====  ===============================  ===================================
1     pass                             pass
2     pass                             10 of 88 late
3     pass                             25 of 88 late
4     16 of 88 late                    44 of 88 late
====  ===============================  ===================================

At ENGINES = 1 and 3 every K passed (margins of at least 47 and 29
cycles). The margin of one cycle rests on these inputs, not on a proof
(design review, Weaknesses found later).

First read at a capture reset
-----------------------------

The chip rules cases capture_reset_moments (SOFT_RESET = 1, 2 and 3 in the
functional mode, 36 writes aimed at the edge that issues a pass's first
read) and capture_reset_scan (SOFT_RESET = 0xF in the scan configuration)
stopped on the sequencer's assertion on the sources with patch 09. The
assertion compared the read issued at an edge with the block starts as
they stood after it, which a capture reset clears at that edge.
eco/1.2/11-first-read-check.patch leaves a stream out of the comparison
in the cycle after its capture reset was high. Both cases then pass (10
and 4 resets met a first read), and a probe that reads from a block start
plus one still fires the check.

Utilization
-----------

The partition laid out on patch 10's RTL routed at 64.2% (run 56),
against 64.0% for run 42 on patch 09's; the patch changes a few gates, so
the difference is the spread of the flow itself. The clock tree takes
about 31,000 um2 of the routed cell area (571 of its 1,449 leaf buffers
are sg13g2_buf_8), hold repair about 3,000 um2 and the 624 tie cells
3,400 um2. Each trial below is a whole layout from synthesis in a build
folder of its own, judged by the floorplan check after routing:

===========================================  ===========  =====================================
Trial                                        Routed       Notes
===========================================  ===========  =====================================
run 56, release 1.0's core                   64.2%        231 + 117 hold buffers
tree of sg13g2_buf_4 alone (run 60)          65.0%        587 + 853 hold buffers
tree of sg13g2_buf_2 and buf_4 (run 61)      64.9%        677 + 1,135 hold buffers
skew bound 0.26 ns (run 62)                  64.2%        tree skew 260 ps
placement density 0.68 (run 64)              64.3%
hold margin 0.06 ns (run 65)                 64.3%        57 + 133 hold buffers
core equal to the die (run 63)               --           12 pin nets touched other metal at
                                                          the south edge; extraction stopped
core to the die, not at the pin (run 66)     63.7%        adopted
===========================================  ===========  =====================================

flow/ddt_corr/config_1p2.mk now takes the core to the die's north, east
and west edges, where no pin stands, and keeps one row of margin at the
south edge (2,193,392 um2 against 2,174,114). The memories move with the
core's edges. The floorplan check reads release 1.2's settings through
flow/ddt_corr/targets_1p2.json, and its settings reader follows the
include of release 1.0's settings. Sign-off's frozen check counts the core
as part of the outline: the partition's configuration keeps the die and
lets the core differ (``except = ["core"]``, with its reason), and run 70,
started before that change, failed there alone::

    FAIL  frozen       3 of 4 items passed, 531 s
            fail outline: 1 changes: core (was 4.8 3.78 1572.0 1391.04, is 0.0 3.78 1576.8 1394.82)

Layouts
-------

Run 67 (``make corr-1p2-views THREADS=8``, 2 min 47 s) laid the partition
out from the sources of ebff752: 62.1% placed and 63.7% routed, the
views' worst slack +0.37 ns setup (slow) and +0.05 ns hold (fast). Run
68 (``make chip-1p2 THREADS=6``, 11 min) laid out the top on its views;
the timing ECO added one delay cell (u_meas.u_fifo.u_macro/A_DIN[20]) in
its first round and found nothing short of 0.05 ns in its second. The top
measures 59.2% placed and 61.5% routed in its band.

Sign-off and own scripts
------------------------

Run 72 (``signoff run signoff/ddt_corr_1p2.toml --record -j 6``, 66 min)
gave SIGNOFF PASS for the partition with 31 checks::

    SIGNOFF PASS ddt_corr_1p2: 31 passed; not applicable: rebuilt, levels, record
    figures: ... synth_cells=44965 die_area_um2=2.1994e+06 core_area_um2=2.1934e+06 cell_area_um2=1.1242e+06 ... power_mw=38.081 period_ns=7.82 setup_slack_ns=0.42409 hold_slack_ns=0.044252

The top's first whole run on run 68 (run 74) stopped in the mutants
check when the machine's disk filled (``OSError(28, 'No space left on
device')``), after 27 checks had passed; older build folders and clones
were removed, and run 75 ran the whole
configuration again (``signoff run signoff/ddt_chip_1p2.toml --record -j
6``, 64 min) and gave SIGNOFF PASS with 31 checks, levels among them
against run 72's report::

    SIGNOFF PASS ddt_chip_1p2: 31 passed; not applicable: rebuilt, faults, record
    figures: ... synth_cells=12037 ... power_mw=184.65 period_ns=7.82 setup_slack_ns=0.076348 hold_slack_ns=0.063861

Its mutants are those of run 59 (26 of 30, control 19 of 20; the chip
bench alone 26 and 18), and its coverage by the chip bench alone 99.5%
of lines and 98.5% of branches.

Own scripts on runs 67 and 68: ``make floorplan-check-1p2`` (all pass,
figures above), ``make eqcheck-1p2`` (both netlists EQUIVALENT, 14 s and
1 s), ``make scan-sim-1p2`` (SCAN PASS through all eight chains, 14,919
shift cycles), ``make unit-1p2`` (exit 0) and ``make measure-1p2``:

========================================  ===========================
Measurement (slow corner unless named)    Runs 67 and 68
========================================  ===========================
insertion, clock pad to latest flop       4.549 ns
skew within a partition / core domain     0.226 ns / 0.556 ns
trunk spread at the partition gates       2 ps (slow and fast)
gate enables within one cycle             all 15, both corners
flat setup, slow / fast                   +0.076 ns / +2.537 ns
flat hold, slow / fast                    +0.189 ns / +0.047 ns
static drop, partition (own grid run)     0.154% VDD, 0.150% VSS
static drop, top (own grid run)           1.627% VDD, 1.412% VSS
static drop in all                        1.781% VDD, 1.562% VSS
current density, worst                    16.1% (TopMetal1, top)
========================================  ===========================

The first own static-drop run on these layouts failed its rail limit:
3.006% VDD in all (top 2.852%), over 3%. Its worst node was each
partition's own supply terminal, which the grid analysis places at the
centre of the partition on Metal1 (1.16577 V for u_corr1 at 2757.53,
2746.39). Since the core reaches the die's edges, the partition's abstract
carries VDD and VSS pins on Metal1 (the row rails, 304 and 306 shapes)
and Metal5 at its east and west edges, which the earlier abstract did
not, and the analysis joined them to the TopMetal1 pins through 7,190
connections of its own model. No top shape meets those edge pins: the
top's Metal1 rails in the centre channel end 2.4 um from both partitions
(1968.96 to 1984.32 um), and no top Metal5 stripe ends at a partition
edge. The run now feeds each partition at its TopMetal1 pins, from a copy
of its abstract and typical view with those pins alone
(flow/measure/supply_lef.py, the partition renamed ddt_corr_supply for
the analysis), and the script leaves connections between layers inside a
partition to the partition's own run, as it did its wires. The top's worst
node is then one of its own cells (clk_trunk_6, 1.180473 V): 1.627% VDD
and 1.781% in all. Sign-off's ir check passes at both levels (the top's
VDD 0.97%, the partition's 0.03%, in its own analysis).

Hand-off views
--------------

``make handoff-1p2`` at 1cd8059 wrote 12 views a level to build/handoff
from the databases that runs 72 and 75 read, with MANIFEST.json naming
both verdicts (PASS) and the sources unchanged since those runs. The GDS
files are those of runs 67 and 68 and of the clean clone of 8956411:

============  ====================================================================
GDS           SHA-256
============  ====================================================================
ddt_corr.gds  bc0e7730532b6a8f9044629287951f16b8cf1e7c475f9987df91004662a46476
ddt_chip.gds  7954b9cf3a4af936c4a67bae0f5de74ba7ef2d92e0f070a1a78fe265475f159e
============  ====================================================================

Release run
-----------

Run 76 was ``make signoff SIGNOFF_FLAGS=--release`` in a clean clone of
8956411. It laid out release 1.0's layouts and both release 1.2 levels
again, with final DEFs and GDS equal to those of runs 67 and 68, and its
model tests, four-state simulation and unit benches passed. It first
stopped in the scan shift simulation's build when the machine's disk
filled (37 minutes in); the same target, started again in the same clone
with ``SIGNOFF_FLAGS="--release -j 4" THREADS=4``, went on from there (87
minutes) and ended at the partition's sign-off::

    FAIL  mutants      1 of 2 items passed, 3713 s
            fail all: 76.667 % (at least 85), 23 of 30 caught (2 others proved equivalent, 3 set aside)
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF FAIL ddt_corr_1p2 (not signed off): 30 passed; failed: mutants; not applicable: lock, rebuilt, levels

At a release the chip bench alone counts, and its survivors at the
partition are 12, 15, 17, 22, 26, 28 and 34 of those drawn; the chip
gating bench catches 12, 17, 22 and 34 at the pins, and counts once the
chip bench takes those runs in. The clone stands outside the folder that
holds the locked limits, so its lock check did not apply. ``make
signoff`` stops at the first failing level, so the top's release run, the
measurements, the equivalence checks and the hand-off of the release were
not reached.
