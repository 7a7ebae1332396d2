Release 1.1
===========

Release 1.1 is an ECO of release 1.0 (da4d068): two faults of the
partition's tracking unit that a range station would see in its
measurements, the scan capture cycle that no mode timed, and the sign-off
items that release 1.0 left open. Release 1.0's RTL, constraints and flow
scripts are unchanged, so make still rebuilds its databases, and
``make signoff-1.0`` signs it off. Release 1.1's RTL, model and bench
changes stand as patches in eco/1.1, which ``make eco-src`` applies to a
copy (build/eco/src). This record gives the cases, the ECOs, the runs in
the working build that led to the release run, the release run itself
and what is still open (at the end). Release 1.1 is signed off: the
release run from a clean clone of a1c2a44 gave SIGNOFF PASS at both
levels with every own script passing (below).

The faults and their cases
--------------------------

Both cases were written from the specification and seen to fail on the
release RTL before the fix. Each check depends only on what the case's
stimulus sets, not on the fixed formula.

Frequency loop. The new ``frequency`` run (the partition's bench list, and
an extra bench run at the chip, whose own list is full) tracks two
satellites whose data bits change every lag interval, with the translated
carrier seeded 4 kHz off and the loops on. Every trim step taken while the
error is over 1 kHz must reduce it without overshoot. On the release RTL
eight steps, each right after a bit edge, went the wrong way::

    BENCH FAIL t=322414.690 ns: partition 0 slot 0 block 126: trim stepped 78.7 Hz with the translated carrier 3667.5 Hz off

Release 1.1 takes the cross product with the sign of the dot product of
the two peaks (specification, Frequency loop, with the gain and pull-in
range). All 128 judged steps then move toward the carrier.

Translated noise field. Every case run now fails a record whose
translated noise power reads 65535, and ranks records whose raw noise
power differs fourfold or more. On the release RTL the strong, track and
workload runs failed (4, 5 and 18 saturated records)::

    BENCH FAIL ... partition 1 slot 0 block 428: translated noise power reads 65535, saturated

Release 1.1 keeps bits 23:8 of the sums and writes the power in a floating
field {e, m}, exact below 2^14 and within 1/256 above, which cannot
saturate over the whole input range (specification, Translated noise
power). The largest fields in the cases are 1808 (strong) and 333
(workload). The Gold cross-correlation stays a limit of the field: at most
65/1023 of the prompt amplitude, 23.9 dB below the prompt power.

Release 1.1's partition configuration plants each release-1.0 fault back
into the patched RTL (tests/faults); its faults check passed, each caught
by the bench (``--only lock,design,bench,faults``, build/so-corr11-bench)::

    PASS  faults       2 of 2 items passed, 423 s
    release_noise_field: caught by bench:run/test=workload: ... translated noise power reads 65535, saturated
    release_discriminator: caught by bench:run/test=workload: ... beat 0 454000d4800148ce, expected 454000d48001488e

and in the same copy the frequency run failed on its own check ("trim
stepped 78.7 Hz with the translated carrier 3667.5 Hz off").

The sequencer's arrival history
-------------------------------

Within the ADC limits that the specification now states (each ADC clock at
most 10% fast against the core, the two within 1/64 of each other) no
block is held back by more than 6 words, against 16 kept (derivation in
the specification's sequencer section). The adc_clocks run of release
1.1's bench drives both clocks at the four corners of those limits, with
every slot busy and configuration packets back to back, and holds every
block to 6 words and every packet's time-offset sum to the start rule; it
saw 3 words (direct) and 2 (translated). With the bound tightened to 2 in
a scratch build it failed::

    BENCH FAIL t=14079.910 ns: block 5: direct end word held back by 3 words, bound 2 (count difference -3)

So no top ECO is needed for item 3. An ADC clock that stops and restarts
can still hold blocks back by more than 16 words (31 in a scratch sweep);
the specification lists that as a limit.

The partition's functional ECO
------------------------------

``make eco-corr`` synthesizes the patched RTL with the release's recipe,
compares every register's next state and clock enable, every memory input
pin and every output of the release's final layout with the patched
synthesis (simulation, then ABC's cec until all others are proved equal),
copies the changed cones into the release database with proved reuse of
release nets, sweeps what is left unread, places the new cells with every
release cell locked, repairs timing on new cells alone, and routes the
touched nets (flow/eco). The first ECO compared registers alone; its
equivalence check with the patched RTL then found 43 store pins that
differed (A_ADDR and the enables), since the patch moves the store's
address and data logic, so memory pins and outputs are compared too.

==========================================  ==================================
ECO (``make eco-corr`` at 6537076)          figure
==========================================  ==================================
changed registers / memory pins             238 / 43
new registers                               1 (u_track.acc[38], the dot
                                            product's sign; on a scan chain)
cells added / removed / resized / moved     2,081 / 1,703 / 0 / 0
nets routed again                           4,413 (2,081 new, 2,332 existing)
router violations, antenna violations       0, 0
equivalence with the patched RTL            EQUIVALENT (eqcheck, 31 s)
equivalence with the patched synthesis      EQUIVALENT (eqcheck, 40 s)
wall time                                   18 s synthesis, 105 s planning,
                                            35 s layout, 33 s GDS
==========================================  ==================================

The first ECO run (scripts of 6d0a044) planned in 28 minutes and gave
2,085 cells added, 1,701 removed and 4,410 nets routed again. The planner
was then made faster (comparisons in chunks of the outputs' cones, several
prover runs side by side), which changes the order in which equal cones
are found and so a few cells. The figures above are of a plan made at 4
threads, which two builds gave alike; a plan at 8 threads differed (the
release run, below) until the planner's chunks were fixed (20d48d4), after
which 8 threads give the 4-thread plan file for file. The [frozen] table
was written again from this run's log.

Worst slack of the project's own timing sessions (flow/ddt_corr/timing.tcl,
final-stage extraction), release -> ECO, in ns:

==============  =================  =================
mode, corner    setup              hold
==============  =================  =================
func, slow      0.396 -> 0.054     0.250 -> 0.250
func, fast      1.416 -> 1.423     0.080 -> 0.076
shift, slow     22.224 -> 22.228   0.306 -> 0.304
shift, fast     22.506 -> 22.513   0.080 -> 0.077
==============  =================  =================

The worst setup path after the ECO runs from an engine's sample ring into
the tracking unit's store (its data pins, which the patch moves); before
the repair of new cells the worst path, from the post-processing step
counter through the new store-tag decode, missed by 2.005 ns. Sign-off's
own extraction reads the partition at +0.190 ns setup and +0.076 ns hold
(``--record`` run below).

Release 1.1's partition configuration (signoff/ddt_corr_1p1.toml) holds the
locked limits, a [frozen] table on release 1.0's final DEF that keeps
ports, pins, pin order, outline, clock tree and placement, with the new
register and the 1,703 swept cells as exceptions (written from the ECO's
log by ``make eco-frozen``), and the ECO's own bounds (cells added at most
2,300, removed at most 1,900, moved 0, nets rerouted at most 6,750 as sign-off counts them, with the removed nets; the first bound, 4,850, is given below).

Function of release 1.1 at the partition (``--only
lock,design,bench,coverage,mutants``, build/so-corr11-func): bench 14 of 14
runs; coverage 99.3% lines and 98.4% branches; mutants 26 of 30 (86.7%) and
15 of 20 control (75.0%), over the bars of 85% and 70%.

The scan capture cycle
----------------------

runs/capture-cycle.rst has the paths. Release 1.0's shift mode held scan_en
at 1, so its own hold into the ADC-domain registers was timed nowhere; the
functional paths between the pad registers and the core were already timed
with setup and hold in that mode, since the kit's scan flop checks D
whatever scan_en is. Release 1.1's shift constraints
(constraints/ddt_chip_shift_1p1.sdc) leave scan_en free. On release 1.0's
top with release 1.0's partition views, sign-off's slack check then read
111 hold misses at the slow corner, worst -0.131 ns; the capture-cycle
timing ECO (``make chip-eco-1p1``) put 15 delay cells on the scan enable's
repeater tree, and the check passed all 48 items (shift hold +0.058 ns,
every mode's worst setup unchanged). The stage ran again on the
partition's ECO views (``make chip-eco-1p1`` with those views, as ``make
chip-1p1`` runs it), with the same outcome::

    FAIL  slack        47 of 48 items passed, 54 s
            fail hold/shift/slow_1p08V_125C: -0.13068 ns (at least 0), scan_en to u_cap_d.drop_gray[3]$_DFF_PN0_/SCE; 111 of 9627 endpoints miss, by 5.193 ns in all
    eco plan: 0 delay cells made smaller, 11 delay cells added before 24 pins, 0 misses unresolved
    PASS  slack        48 of 48 items passed, 69 s
    eco plan: 0 delay cells made smaller, 4 delay cells added before 5 pins, 0 misses unresolved
    PASS  slack        48 of 48 items passed, 75 s
    round 3: nothing short of 0.05 ns; the layout of capture_eco/round2/layout is final

15 delay cells in all, each on a filler's sites, and 30 nets routed again.
The ECO partition's views move no path of the top: the misses before the
ECO are those of release 1.0's views to the picosecond.

Sign-off runs in the working build
----------------------------------

Earlier ``--only`` runs on the first ECO (scripts of 6d0a044) passed at
the partition (frozen 7 of 7, slack 42 of 42, lvs and the logic checks)
and at the top (19 checks, slack 48 of 48). The top's crossings check
failed once there::

    fail unlisted/shift: 8 crossings with no [[crossing]] entry: rst_n (asynchronous) to u_reset_ctrl.u_sync_pkt_in.stage1 (clk_core)

since the free scan enable lets sign-off search the shift mode, where
each domain's reset synchronizer takes clk_core; with the reset pin's entry
for that mode it passed (9 of 9).

On the current ECO (6537076 and later), in the working build:

- ``--record`` runs of both levels (``--only
  lock,design,bench,size,structure,placement,routing,power,timing``)
  passed every check they ran and wrote release 1.1's rows of
  runs/signoff.csv: partition setup +0.190 ns, hold +0.076 ns, 54.06 mW;
  top setup +0.077 ns, hold +0.052 ns. The top's power check needs the
  partition's whole run for the partitions' power; run with only the
  partition's ``--only`` report, it counted the partitions at their
  Liberty power alone (32.17 mW in all), so that figure was not kept, and
  the top's power was recorded (248.42 mW) once the partition's whole run
  below had its power check.
- A whole ``--release`` run of the partition (build/signoff/ddt_corr_1p1)
  was stopped once when its power check timed out: the gate-level
  workload on the final netlist gave no verdict within 40 minutes on a
  machine with a load of 19 on 15 cores; the ``--record`` run beside it
  had taken 38 minutes for the same step. Both 1.1 configurations now set
  patience = 2. The second whole run passed 31 checks (frozen, slack 42 of
  42, lvs, drc, gatesim 22 of 22, mutants, power, ir, faults 2 of 2 and
  record 16 of 16 among them) and failed one::

      FAIL  goals        4 of 5 items passed, 0 s
              fail nets_rerouted: 6116 (at most 4850)

  Sign-off's count equals the ECO's own count of nets routed again
  (4,413) plus the 1,703 nets that the ECO removed (the two lists were not
  compared net by net); the first bound had been written from the ECO's
  own count alone. The bound is now 6,750,
  10% over sign-off's count, as the other two bounds are over theirs.

The top's drc with the kit's extra rules
----------------------------------------

``signoff run signoff/ddt_chip_1p1.toml --only drc`` (no ``--release``, so
with the extra rules; build/signoff/drc-extra-1p1 in the working build, on
build/ddt_chip/final_1p1 of 8e43116) ran for 2 h 24 min and failed on five
rules::

    FAIL  drc          3 of 8 items passed, 8661 s
            fail rule/M1Fil.b: 23 of 'Min. Metal1:filler space = 0.42' at (1497.86, 1487.31) in ddt_chip, ...
            fail rule/M2Fil.b: 243 of 'Min. Metal2:filler space = 0.42' at (3441.02, 2610.64) in ddt_chip, ...
            fail rule/M3Fil.b: 531 of 'Min. Metal3:filler space = 0.42' at (2806.36, 2960.94) in ddt_chip, ...
            fail rule/M4Fil.b: 105 of 'Min. Metal4:filler space = 0.42' at (2216.49, 3075.39) in ddt_chip, ...
            fail rule/M5Fil.b: 179 of 'Min. Metal5:filler space = 0.42' at (2198.68, 2677.36) in ddt_chip, ...
            note: black boxes, not checked inside: ddt_corr (passed in build/signoff/ddt_corr_1p1/report.json)

The partition was a black box (its whole run in that build had passed drc
and lvs on the same GDS), and every other rule, the main rules among them,
passed. All 1,081 markers are spacings under 0.42 um between metal fill
shapes of the top's own fill (flow/ddt_chip/fill.py), 100 of them outside
the partitions' outlines and the rest over the partitions, where the top's
fill also goes between the partitions' own shapes.

The cause, traced at the first Metal1 marker: two 1 um fill squares of the
last fill step, (1497.355, 1486.19) to (1498.355, 1487.19) and (1497.365,
1487.435) to (1498.365, 1488.435), 0.245 um apart in a free space of
1.09 x 2.48 um between a cell's Metal1 and two rails. Both come from one
free polygon of ten corners (its left edge steps twice, by 55 and 10 nm,
where the keep-outs of cells' Metal1 meet). Filled alone with the same call (the layout reader's fill
of a region with the origin left to it), that polygon again gets the two
squares 0.245 um apart: the reader splits an uneven polygon into parts and
starts each part's grid at its own origin, and keeps the pattern's space
only within a part. The fill's steps rely on that space, so every uneven
free polygon could take two shapes too close. The tile edges are not the
cause: the marker lies about 70 um from the nearest tile edge.

The mend is a step of release 1.1's stream after the fill
(flow/ddt_chip/fill_space.py, 888de3a, called from the 1.1 stream in
a1c2a44): it finds every pair of Metal1 to Metal5 fill shapes under
0.42 um and removes one of each pair (the smaller, or the later on a tie),
until none is left; release 1.0's fill script and layout are unchanged.
On the working build's 1.1 GDS it found 23, 243, 531, 105 and 179 pairs
on Metal1 to Metal5, the counts of the drc above, and removed 23, 203,
430, 92 and 153 shapes (901 in all; one removal can clear two pairs).
Run again on its own output it finds none, and with no pass allowed it
stops with exit 2 on the unmended GDS ("Metal1: 23 fill pairs under
0.42 um after 0 passes"). ``make chip-1p1`` then made the 1.1 top again in
the working build (the stamp saw the new script), and the same drc
(build/signoff/drc-extra-1p1b) passed::

    PASS  drc          3 of 3 items passed, 7303 s
            note: black boxes, not checked inside: ddt_corr (passed in build/signoff/ddt_corr_1p1/report.json)
            note: not counted: 1064 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, ...)

with 863 rules and density, and drc_violations = 0. The markers of other
rules that the deck wrote inside the partitions' outlines in the first run
(M2.d, M3.d, M4.d, M2.a, M2.b and M4.a, 1,684 in all) were not counted by
sign-off, the partition being a black box; at the first M2.d marker probed,
sign-off's flattened copy (drc/checked.gds) holds a 0.2 x 0.52 um Metal2
wire piece of the partition without the Metal2 of the two vias that the
chip's GDS has on it, which together make 0.1449 um2 against the 0.144 of
M2.d.

The partition's drc with the kit's extra rules
----------------------------------------------

The release drc of the partition leaves the extra rules out above 10,000
cells, and the top takes the partition as a black box. ``signoff run
signoff/ddt_corr_1p1.toml --only drc`` (no ``--release``; the working
build's ECO partition of the same plan as the release run's,
build/signoff/drc-extra-corr-1p1) ran 862 rules and passed::

    PASS  drc          3 of 3 items passed, 4973 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_512x32_c2_bm_bist, RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
            note: density was not checked

Own static drop at each supply's own pads
-----------------------------------------

runs/pad-sources.rst: with each rail fed at the bond pads of its own
supply pads, release 1.0's layouts give a top drop of 2.001% on VDD and
1.602% on VSS (1.305% and 1.161% with the sources over any supply pad),
2.182% and 1.797% in all against 3%. On release 1.1's layouts the own
measurement (make measure-1p1) gives a top drop of 1.967% on VDD and 1.584% on VSS, 2.149% and 1.811% in all, and a worst current density of 22.6% of the limit (TopMetal1, top); first in the working build on the top's extraction of a --record run (build/measure_1p1), and the release run on a1c2a44 (below) gave the same figures.

The release run
---------------

On 2026-12-25 a fresh clone of a1c2a44 (build/ a new, empty link to a
folder under /var/cache; an empty environment but PATH, PDK_ROOT,
FLOW_HOME and an empty HOME; the clone in the folder beside the locked
limits, so that the lock check compares them) ran::

    make signoff SIGNOFF_FLAGS=--release THREADS=8

It ended with exit 0 after 4 h 17 min (11:52:50 to 16:09:50), on a
machine shared with other runs (a load of up to 35 on 15 cores for the
first two hours, about 3 at the end)::

    SIGNOFF PASS ddt_corr_1p1: 32 passed; not applicable: rebuilt, levels
    SIGNOFF PASS ddt_chip_1p1: 32 passed; not applicable: rebuilt, faults
    ddt_corr: 12 views, sign-off PASS, 4 sources unchanged since that run
    ddt_chip: 12 views, sign-off PASS, 7 sources unchanged since that run

Wall times: release 1.0's databases, both ECOs, the model's self-tests,
the four-state simulation, the scan shift simulation and the floorplan
checks 52 min; the partition's sign-off 80 min (12:44 to 14:04); the
top's 2 h 02 min (14:05 to 16:07; the drc finished last, 7,348 s after
the start, its density rules having run from 14:47 to about 16:07); the
measurements, the top's equivalence check and the hand-off about 2 min.
The seconds after each check below count from the start of that level's
sign-off, whose checks run side by side.

The partition's checks, among them::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  bench        14 of 14 items passed, 233 s
    PASS  frozen       7 of 7 items passed, 589 s
            note: placement: frozen.except allows 1703 changes
    PASS  slack        42 of 42 items passed, 668 s
    PASS  lvs          11 of 11 items passed, 3297 s
    PASS  drc          3 of 3 items passed, 3886 s
    PASS  gatesim      22 of 22 items passed, 4117 s
    PASS  mutants      2 of 2 items passed, 4274 s
    PASS  power        3 of 3 items passed, 4347 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  faults       2 of 2 items passed, 237 s
    PASS  record       16 of 16 items passed, 0 s

and the top's::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  slack        48 of 48 items passed, 157 s
    PASS  bench        18 of 18 items passed, 171 s
    PASS  frozen       11 of 11 items passed, 234 s
    PASS  gatesim      24 of 24 items passed, 396 s
    PASS  power        6 of 6 items passed, 412 s
    PASS  lvs          26 of 26 items passed, 2780 s
    PASS  mutants      2 of 2 items passed, 2947 s
    PASS  drc          3 of 3 items passed, 7348 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s

Figures of the run (report.json of each level in the clone's build/signoff):

=============================================  ======================  ======================
Figure                                         ddt_corr_1p1            ddt_chip_1p1
=============================================  ======================  ======================
setup slack, slow, func (ns)                   +0.190                  +0.077
hold slack, fast, func / shift (ns)            +0.076 / +0.077         +0.052 / +0.089
cells added / removed (goals)                  2,081 / 1,703           15 / 0
nets rerouted (sign-off's count)               6,116                   31
coverage lines / branches (%)                  99.28 / 98.40           99.28 / 98.30
mutants all / control                          26 of 30 / 15 of 20     27 of 30 / 17 of 20
power on the workload, typical (mW)            54.06                   248.42
sign-off ir drop (%)                           0.039                   1.34
bench, the runs' time in all (s)               58                      52
=============================================  ======================  ======================

The chip's mutant figures are release 1.1's first by sign-off's own
check: 27 of 30 caught (90%) and 17 of 20 control mutants (85%), with 4
other control mutants proved equivalent. The record check compared the
main figures with release 1.1's rows in runs/signoff.csv and passed.

Own scripts, every one passing in the run::

    XPROP 7688 checks of pkt_out_clk, pkt_out_frame, pkt_out_data[7:0], scan_out[7:0] and the partitions' busy and result ports over 24 blocks
    XPROP PASS
    SCAN 14102 shift cycles at 20.0 MHz, 512 bits compared a chain at least
    SCAN PASS
    PASSED: 0 checks failed        (floorplan check, four times: each level placed and routed)
    corr_clock slow: PASS
    corr_clock fast: PASS
    chip_clock slow: PASS
    chip_clock fast: PASS
    flat slow: PASS
    flat fast: PASS
    rail drop over the levels (limit 3.0%)
      VDD: ddt_chip 1.967% + ddt_corr 0.182% = 2.149%
      VSS: ddt_chip 1.584% + ddt_corr 0.228% = 1.811%
    eco_ddt_corr_rtl: eqcheck exit 0 after 23 s
    eco_ddt_corr_synth: eqcheck exit 0 after 33 s
    eco_ddt_corr_release: eqcheck exit 2 after 71 s   (release 1.0's netlist as the candidate: not proved equal, as required)
    ddt_chip_1p1: eqcheck exit 0 after 2 s

The scan shift simulation ran all eight chains (a top segment of 380
flops and a partition chain of 5,276 or 5,277 flops each). The clock
measurements give an insertion delay of 4.104 ns (slow; 1.760 ns fast),
a skew of 0.180 ns within a partition and 0.245 ns across the core
domain (slow), a trunk spread of 4 ps (slow) and 3 ps (fast), and the 15
gate enables within a cycle at both corners. Flat timing with the ECO
partition: setup +0.054 ns (slow) and +2.515 ns (fast), hold +0.182 ns
(slow) and +0.052 ns (fast). The own static drop at each rail's own pads
is 1.967% / 1.584% at the top and 2.149% / 1.811% in all, and the worst
current density 22.6% of the limit (TopMetal1, top). These equal the
working build's figures given above.

GDS files
~~~~~~~~~

From build/handoff/MANIFEST.json of the run::

    ddt_corr/ddt_corr.gds  913c1648f989f46ace4c240ef6ef303ba6011b21b1719baed62f075d646e95ad
    ddt_chip/ddt_chip.gds  293c074979adc9af187195886a5a587c915677550557f4f298b4361ca0a3b003

Both GDS files carry the date of their writing, so a rebuild gives other
checksums. The manifest names the commit as
a1c2a44ed1bc832d6cac902ed8e3883f96c74b06-dirty: the clone's tracked files
were unchanged (git diff empty), and the mark came from the byte-code
folders that Python wrote into flow/ during the run, which .gitignore now
leaves out.

The chip GDS of this run is the one with the fill-space step; its drc with
the extra rules was run on the working build's GDS of the same commit
(above), not on this file.

Earlier attempts
~~~~~~~~~~~~~~~~

A spare release run on a fresh clone of 8e43116 (without the fill-space
step) started 11 min earlier beside it. Its partition's frozen check
passed, which showed the planner's mend at 8 threads in a clean build.
It was then set to the lowest priority to leave the processors to the run
above, and its partition's gatesim failed on a time-out (the workload run
from all ones had no verdict after 20 minutes); it was stopped by hand
(run 25).


The first release run. A fresh clone of bbb7950, with build/ a new, empty link to a folder
under /var/cache and an empty environment but PATH, PDK_ROOT, FLOW_HOME
and an empty HOME, ran ``make signoff SIGNOFF_FLAGS=--release THREADS=8``.
It built release 1.0's databases (the same final DEFs as release 1.0's,
partition 16ac5e10..., top f0306e29...), ran the model's self-tests, the
four-state simulation, the partition's ECO, the top's capture-cycle ECO
(11 and then 4 delay cells, slack 48 of 48, as in the working build), the
scan shift simulation through all eight chains and the floorplan check,
all passing, and then the partition's sign-off::

    FAIL  frozen       6 of 7 items passed, 632 s
            fail placement: 2 changes: _33366_ (removed), _56166_ (removed)
    SIGNOFF FAIL ddt_corr_1p1 (not signed off): 30 passed; failed: frozen; not applicable: lock, rebuilt, levels

make stopped there after 2 h 26 min, before the top's sign-off, the
measurements and the hand-off. The other 30 checks passed, among them
slack (setup +0.145 ns, hold +0.076 ns), lvs, drc, gatesim 22 of 22,
coverage 99.3% / 98.4%, mutants 86.7% / 75.0%, power, ir, goals (2,092
added, 1,705 removed, 0 moved, 6,118 nets rerouted), faults 2 of 2 and
record 16 of 16. The lock check was not applicable there, since the clone
stood outside the folder that holds the locked limits.

The cause: the ECO in the clean build added 2,092 cells and removed 1,705,
where the working build's ECO, from which the [frozen] table was written,
added 2,081 and removed 1,703. The patched synthesis and both netlist
dumps were the same file for file; the plans differed (1,862 new cells
against 1,856). The planner cut its proofs into chunks and batches by the
thread count, and the counterexamples of each batch feed the simulation
that matches nets for reuse, so the plan followed THREADS: the working
build's plan had been made at 4 threads, the release run's at 8. Two
plans at 4 threads with different hash seeds were the same file, and the
planner with chunks and batches fixed at 4 (20d48d4) gives the 4-thread
plan, the one that the [frozen] table and the recorded figures come from,
at 8 threads too. The release run has to be made again on that commit.


Tag
---

v1.1 marks 2ba04c2, the commit that carries this record. Its design
inputs, everything but runs/, doc/, the README and .gitignore, equal
those of a1c2a44, which the release run built (``git diff --stat a1c2a44
v1.1 -- . ':!runs' ':!doc' ':!README.md' ':!.gitignore'`` is empty).

Open
----

- Bench time: the chip's runs took 52 s in all in the release run, and
  46 s for release 1.1's bench and 47 s for release 1.0's unchanged bench
  in the same quarter hour at a load of about 4 on 15 cores
  (``--only bench``, build/signoff/bench-chip-1p1-quiet and
  bench-chip-1p0-quiet in the working build), against the 40 s aim;
  release 1.0 measured 25.9 s at its release run. The extra runs of
  release 1.1 do not show in the figure; the machine does.
- The partition's density rules are not checked (sign-off leaves them out
  at the partition), and its extra rules ran only with ``--only drc`` in
  the working build (above), since ``--release`` leaves them out above
  10,000 cells.
- The chip GDS of the release run was not itself checked with the extra
  rules; the working build's GDS of the same commit was.
- The first bound on nets rerouted left out the removed nets that
  sign-off counts; it was set again after the first whole run (above).
