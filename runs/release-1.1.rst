Release 1.1 (in progress)
=========================

Release 1.1 is an ECO of release 1.0 (da4d068): two faults of the
partition's tracking unit that a range station would see in its
measurements, the scan capture cycle that no mode timed, and the sign-off
items that release 1.0 left open. Release 1.0's RTL, constraints and flow
scripts are unchanged, so make still rebuilds its databases, and
``make signoff-1.0`` signs it off. Release 1.1's RTL, model and bench
changes stand as patches in eco/1.1, which ``make eco-src`` applies to a
copy (build/eco/src). This record gives what was run in the first session
of the ECO, on the files of the commit that carries it; release 1.1 is not
signed off yet (Open, at the end).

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
ECO, scripts of 6d0a044                     figure
==========================================  ==================================
changed registers / memory pins             238 / 43
new registers                               1 (u_track.acc[38], the dot
                                            product's sign; on a scan chain)
cells added / removed / resized / moved     2,085 / 1,701 / 0 / 0
nets routed again                           4,410
router violations, antenna violations       0, 0
equivalence with the patched RTL            EQUIVALENT (eqcheck, 23 s)
equivalence with the patched synthesis      EQUIVALENT (eqcheck, 32 s)
wall time                                   28 min planning, 68 s layout
==========================================  ==================================

The planner has since been made faster (comparisons in chunks of the
outputs' cones, several prover runs side by side; about 2 minutes in place
of 28). A run of those scripts (2b86c1d) in another build gave 2,081 cells
added, 1,703 removed, slow setup +0.054 ns and fast hold +0.076 ns, with
both equivalence checks passing; the figures below are of 6d0a044's run,
which the sign-off checks of this session read.

Worst slack of the project's own timing sessions (flow/ddt_corr/timing.tcl,
final-stage extraction), release -> ECO, in ns:

==============  =================  =================
mode, corner    setup              hold
==============  =================  =================
func, slow      0.396 -> 0.098     0.250 -> 0.250
func, fast      1.416 -> 1.403     0.080 -> 0.078
shift, slow     22.224 -> 22.217   0.306 -> 0.303
shift, fast     22.506 -> 22.493   0.080 -> 0.078
==============  =================  =================

The worst setup path after the ECO runs from the post-processing step
counter through the new store-tag decode; before the repair of new cells
it missed by 2.005 ns.

Release 1.1's partition configuration (signoff/ddt_corr_1p1.toml) holds the
locked limits, a [frozen] table on release 1.0's final DEF that keeps
ports, pins, pin order, outline, clock tree and placement, with the new
register and the 1,701 swept cells as exceptions (written from the ECO's
log by ``make eco-frozen``), and the ECO's own bounds (cells added at most
2,300, removed at most 1,900, moved 0, nets routed again at most 4,850).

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

Sign-off checks of this session
-------------------------------

These are ``--only`` runs on the layouts above, not the whole sign-off.

The partition (signoff/ddt_corr_1p1.toml, build/signoff/ddt_corr_1p1, with
``--record``): lock, design, size, structure, equiv, rtl, crossings,
frozen, placement, macros, grid, routing, antenna, corners, parasitics,
slack (42 items), clocks, electrical, sdc, constrained, exceptions and lvs
passed; among them::

    PASS  frozen       7 of 7 items passed, 571 s
            note: clock_tree: frozen.except allows 1 changes
            note: placement: frozen.except allows 1701 changes
    PASS  slack        42 of 42 items passed, 486 s
    PASS  lvs          11 of 11 items passed, 1686 s

Power, ir, gatesim and goals were still running when this record was
written (Open). drc was not run.

The top (signoff/ddt_chip_1p1.toml, build/signoff/ddt_chip_1p1), on
build/ddt_chip/final_1p1 with the ECO partition's views: lock, design,
size, structure, equiv, frozen (11 items), placement, macros, grid,
routing, antenna, corners, parasitics, slack (48 items), clocks,
electrical, sdc, constrained and exceptions passed, with setup +0.077 ns
and hold +0.052 ns as in release 1.0. crossings failed once::

    fail unlisted/shift: 8 crossings with no [[crossing]] entry: rst_n (asynchronous) to u_reset_ctrl.u_sync_pkt_in.stage1 (clk_core)

since the free scan enable now lets sign-off search the shift mode, where
each domain's reset synchronizer takes clk_core. With the reset pin's
entry for that mode it passed (build/so-t11-cross, 9 of 9).

Release 1.1's bench at the chip (``--only lock,design,bench``,
build/so-chip11-bench) passed; sign-off noted 55 s for the runs on the
loaded machine.

Own static drop at each supply's own pads
-----------------------------------------

runs/pad-sources.rst: with each rail fed at the bond pads of its own
supply pads, the release layouts give a top drop of 2.001% on VDD and
1.602% on VSS (1.305% and 1.161% before), 2.182% and 1.797% in all against
3%, and a worst current density of 23.2% of the limit.

Open
----

- The whole sign-off of release 1.1 (``make signoff
  SIGNOFF_FLAGS=--release`` from a clean clone) has not run, nor the top's
  drc, lvs, gatesim, power, ir and levels, the scan shift simulation on
  the 1.1 netlists in make signoff's form, the own measurements on release
  1.1, or the hand-off views of release 1.1. A trial of the scan shift
  simulation, the floorplan check, the top's equivalence and the clock
  measurements on an earlier ECO passed in a separate build; its flat
  setup failed there at -2.005 ns, on the ECO before the repair of new
  cells, and was not repeated.
- The ECO scripts of this record (6d0a044) have since been changed for
  speed (b712fe6); a run of the later scripts gave slightly different
  counts (2,081 added, 1,703 removed) and has not been signed off.
- drc of the top with the kit's extra rules has not run: a probe on release
  1.0's GDS waited for the partition's whole run and was stopped with it
  for time.
- Bench time: sign-off notes 59 to 73 s for the partition's runs on the
  loaded machine; release 1.0's 12 runs took 25.9 s unloaded. Not measured
  unloaded for release 1.1.
- Tag v1.1 is not made.
