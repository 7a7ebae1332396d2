# Weidenbach-DDT differential-delay tracker

The differential-delay tracker is a 32-satellite GPS C/A correlator chip for
range ground stations, in IHP SG13G2 with a 127.875 MHz core clock. It
correlates each satellite's signal as the station receives it with the same
signal relayed through a vehicle's translator, and every millisecond reports
the differential delay and the Doppler of each satellite. The chip top
`ddt_chip` holds the pad ring, two ADC capture front ends, the sequencer, the
packet port and the measurement path; four copies of the hardened correlator
partition `ddt_corr` serve eight satellites each.

![Release 1.2's chip GDS with seal ring and fill: four partitions on either side of the band, inside the pad ring](doc/images/ddt_chip_1p2_gds.png)

Release 1.0 is signed off (runs/release-1.0.rst): from a clean clone of
da4d068, `make signoff SIGNOFF_FLAGS=--release` (now `make signoff-1.0`)
gave SIGNOFF PASS at both levels with the release bars, the partition
`ddt_corr` with 30 checks and the chip top `ddt_chip` with 31, each with
its record check against runs/signoff.csv, and every own script passed;
it ended with the hand-off views and their manifest. The release is tagged
v1.0 on the commit that carries its record, whose design inputs equal
da4d068's. Both die-area goals of the locked limits are met: the
partition's die is 2,199,352 um2 (at most 2,200,000) and the chip's
15,082,956 um2 (at most 15,100,000). The top's run takes each partition as
a black box that the partition's own run has cleared.

Release 1.1 is an ECO of release 1.0 (runs/release-1.1.rst): it mends the
tracking unit's frequency loop at data-bit edges and the translated noise
field's saturation as a functional ECO of the routed partition, times the
scan capture cycle with a timing ECO of the routed top, and closes release
1.0's open sign-off items. Release 1.0's RTL, constraints and flow scripts
stay as they were; release 1.1's RTL, model and bench changes are patches
in eco/1.1. Release 1.1 is signed off: from a clean clone of a1c2a44,
`make signoff SIGNOFF_FLAGS=--release THREADS=8` gave SIGNOFF PASS for
`ddt_corr_1p1` and `ddt_chip_1p1` (32 checks each, the lock among them),
with every own script passing, and ended with release 1.1's hand-off
views; it is tagged v1.1.

Release 1.2 lowers the partition's power at release 1.1's function, die
and pins (runs/release-1.2.rst, runs/power-1p2.rst), and mends faults
found at the chip's pins and the partition's ports: seed sets load at the
start of their start block's pass with the registers as they then stand,
at one to three engines, at the least pass spacing, after a partition
reset and beside the heaviest windows with configuration writes at the
stated rate; a record carries the carrier rates after its own pass's loop
update; the status words of a packet belong to one block; the record
names every slot at three engines; four assertions hold on all allowed
input; and the tracking unit meets its deadlines under configuration
writes at the stated rate (runs/mends-1p2.rst, runs/seed-staging-1p2.rst,
runs/state-reads-1p2.rst). Its RTL changes are patches 01 to 11 in
eco/1.2, beside the locked chip bench's own patch. Both levels are laid
out anew from the mended sources: the partition at release 1.1's die and
pins, with a core that reaches the die's edges but at the pins, and
release 1.2's own hooks (runs/utilization-1p2.rst,
runs/state-reads-1p2.rst), the top with release 1.0's flow on the new
partition. Both levels sign off in the working build (runs 72 and 75).
Release 1.2 is not released: at a release the mutant bars count the
design's own bench alone, which catches 23 of the partition's 30 drawn
mutants until the chip bench takes in the chip gating bench's runs
(Release, below).

Each figure below names the run that made it (runs/README.rst): for
release 1.0 its release run (runs 19 and 20) unless a row says otherwise,
for release 1.1 its release run on a1c2a44 (runs 26 and 27) unless a row
says otherwise, and for release 1.2 the working build's runs 67 to 75:
the partition and the top laid out from the sources of 2abc8ca (runs 67
and 68), which a clean clone of 8956411 laid out again byte for byte, and
its own scripts on those layouts; the commits after 2abc8ca change
records, tests, documents, sign-off configurations and the own
measurement scripts, not the layouts.

## Targets and results

| Target (specification) | Value | Release 1.0 | Release 1.1 | Release 1.2 (working build, mended) | Source |
|---|---|---|---|---|---|
| Core clock, slow corner, 5% OCV, 250 ps setup uncertainty | 7.820 ns | partition +0.476 ns, top +0.077 ns at sign-off; flat +0.077 ns (slow), +2.515 ns (fast) | partition +0.190 ns, top +0.077 ns at sign-off; flat +0.054 ns (slow), +2.515 ns (fast) | partition +0.424 ns, top +0.076 ns at sign-off; flat +0.076 ns (slow) | sign-off slack, and flow/measure (flat) |
| Hold, 50 ps uncertainty | >= 0 | partition +0.080 ns; top +0.052 ns (func) and +0.089 ns (shift) at the fast corner; flat +0.194 ns (slow), +0.052 ns (fast) | partition +0.076 ns; top +0.052 ns (func) and +0.089 ns (shift, scan_en free) at the fast corner; flat +0.182 ns (slow), +0.052 ns (fast) | partition +0.044 ns; top +0.064 ns at sign-off (fast); flat +0.189 ns (slow), +0.047 ns (fast) | sign-off slack, and flow/measure (flat) |
| Reports with 32 slots busy | at least 32 per ms | 32 per ms (bench run workload) | 32 per ms | 32 per ms | bench |
| Broadcast latency | at most 4 cycles | 3 cycles, held by assertions in every bench run | the same | the same | bench (assertions in rtl/ddt_sequencer.sv, rtl/ddt_corr.sv) |
| Satellites | 32 | 32 (ENGINES = 2) | 32 | 32 | bench; runs/size-rework.rst |
| Cells at synthesis (estimate 112,000) | -- | 4 x 43,172 + 11,858 | 4 x 43,171 + 11,858 (the partition's ECO: 2,081 cells added, 1,703 removed) | 4 x 44,965 + 12,037 | size; the ECO's report |
| Utilization, partition | 64% | 62.0% at placement, 63.6% after routing | 62.0% at placement (release 1.0's), 63.8% after the ECO | 62.1% at placement, 63.7% after routing, on a core that reaches the die's edges but at the pins | floorplan check |
| Utilization, top | 62% | 58.7% at placement, 61.7% after routing (band) | 58.7% at placement, 61.7% after the ECO (band) | 59.2% at placement, 61.5% after routing (band; laid out anew) | floorplan check |
| Plain channels | at most 40 um | centre 20.16, west 29.76, east 10.08, north and south 11.34 um | unchanged | unchanged | floorplan check |
| Core / die area (estimate 4.2 / 6.9 mm2) | -- | 10.0 / 15.1 mm2 | unchanged (outline frozen) | unchanged (die and pins kept; the partition's core larger inside its die) | goals (die), doc/chip_floorplan.rst |
| Insertion delay, pad to every flop | at most 5.9 ns | 4.088 ns (slow) | 4.104 ns (slow) | 4.549 ns (slow) | flow/measure |
| Skew within a partition / across the core domain | 0.5 / 0.8 ns | 0.161 ns / 0.229 ns (slow) | 0.180 ns / 0.245 ns (slow) | 0.226 ns / 0.556 ns (slow) | flow/measure |
| Trunk arrival at the partition-entry gates | within 150 ps | 4 ps (slow), 3 ps (fast) | 4 ps (slow), 3 ps (fast) | 2 ps (slow), 2 ps (fast) | flow/measure |
| Gate enables | one cycle | all 15 within one cycle at both corners | the same | all 15 within one cycle at both corners | flow/measure |
| Static IR drop (1% partition, 2% top, 3% in all) | 3% | sign-off ir passes at both levels; own grid run at an activity of 0.1, fed over any supply pad: top 1.305% VDD / 1.161% VSS, partition 0.182% / 0.195%, 1.487% / 1.356% in all | sign-off ir passes at both levels; own grid run fed at each rail's own pads: top 1.967% VDD / 1.584% VSS, partition 0.182% / 0.228%, 2.149% / 1.811% in all | sign-off ir passes at both levels (partition 0.03%, top 0.97%); own grid run fed at each rail's own pads, the partitions at their TopMetal1 pins: top 1.627% VDD / 1.412% VSS, partition 0.154% / 0.150%, 1.781% / 1.562% in all | ir, and flow/measure (own grid run) |
| Current density | DC limits of the technology | 15.5% of the limit at worst (TopMetal2, VDD, top) | 22.6% of the limit at worst (TopMetal1, top) | 16.1% of the limit at worst (TopMetal1, top) | flow/measure |
| Line and branch coverage | 90% | chip 99.2% / 98.0%; partition 99.1% / 97.9% | chip 99.3% / 98.3%; partition 99.3% / 98.4% | partition 99.6% / 98.7%; chip 99.5% / 98.5% (chip bench alone) | coverage |
| Mutants (all / control) | 26 of 30 / 14 of 20 | chip 26 / 17, by the bench's own runs; partition 26 / 15 | chip 27 / 17 (90% / 85%); partition 26 / 15 (86.7% / 75.0%); runs/mutants-1p1.rst for the chip's survivors | chip 26 / 19 with the chip gating bench (26 / 18 by the chip bench alone); partition 27 / 18 with the extra benches, and with the chip gating bench alone (23 / 18 by the chip bench alone); extra benches do not count at a release | mutants |
| Bench run time, all runs | under 40 s | 25.9 s for the 12 runs (top's run; 22.4 s in run 18) | 52 s for the chip's 12 runs and 58 s for the partition's 14 (release run, loaded machine); at a load of about 4, 46 s for the chip's runs and 47 s for release 1.0's unchanged bench (working build); not met | 24.8 s for the chip's 12 runs with the gating part (run 75) and 22.0 s for the partition's 11 (run 72; sign-off's rtl_simulation_s) | bench |
| Routing | 0 violations | 0 at both levels; partition drc (with the kit's extra rules) and lvs pass; top lvs and drc pass | 0 at both levels; lvs and drc pass at both levels; drc with the kit's extra rules passes at both levels (working build, `--only drc`; the top with the fill-space step that removed 901 fill shapes under the filler space; runs/release-1.1.rst) | 0 at both levels; the partition's drc with the kit's extra rules and lvs pass; the top's lvs and drc with density pass | routing, drc, lvs |
| Power on the workload (typical corner) | -- | 248.2 mW for the chip, 54.0 mW a partition | 248.4 mW for the chip, 54.1 mW a partition | 184.65 mW for the chip (goal 216.0), 38.08 mW a partition (goal 45.9) | power |

## Status

Closed:

- specification, interface, unit interfaces and review table in doc/, with
  the review of the floorplan change;
- the whole RTL at full size, ENGINES = 2, frozen at 6137efd, with one
  assertion-only change (ef6a4db);
- the reference model and its cases, with records compared bit for bit;
- the chip testbench: all 12 runs pass (with the partition tested where it
  stands); the scan configuration run checks whole packets and the soft
  resets of that configuration with every assertion on; coverage above
  90%;
- gate-level runs at both levels from random starts and from all ones;
- the four-state simulation with the slot table empty (tests/xprop) and
  the scan shift simulation through all eight chains (tests/scan);
- synthesis, floorplan, placement, clock tree, routing, the timing ECO and
  GDS of both levels on the new outline, with seal ring and fill at the
  top and one definition of each cell in the GDS of both levels, the
  memories taken from the kit's streams; the equivalence of both final
  netlists with the RTL;
- release 1.0: the whole sign-off of both levels with `--release` from a
  clean checkout of da4d068 (runs/release-1.0.rst), among them the
  die-area goals, lvs and drc, levels and the record against
  runs/signoff.csv; the scan shift simulation, the four-state simulation,
  the floorplan check, insertion, skews, trunk arrival, gate enables, flat
  timing, the static drop and current density within their targets;
  tagged v1.0;
- hand-off views from one make target (`make handoff`), with the
  partition's SDC written as plain numbers from its final database, the
  clock tables (doc/clock_tables.rst) and the integration notes
  (doc/integration.rst).

Release 1.1, closed (runs/release-1.1.rst):

- the whole sign-off of release 1.1 with `--release` from a clean clone
  of a1c2a44 (runs 26 and 27): SIGNOFF PASS for both configurations, with
  the lock, frozen, goals, faults and record checks, the scan shift
  simulation through all eight chains, the four-state simulation, the
  floorplan check, insertion, skews, trunk spread, the 15 gate enables at
  both corners, flat setup and hold at both corners with the ECO
  partition, the static drop at each rail's own pads, current density and
  the equivalence checks, ending with release 1.1's hand-off views and
  their manifest; tagged v1.1;
- the frequency loop's discriminator takes the dot product's sign, and the
  translated noise power is a floating field that cannot saturate, in the
  model and the RTL (specification, Frequency loop and Translated noise
  power); the bench's frequency run and noise checks fail on release
  1.0's RTL and pass on release 1.1's, and release 1.1's partition
  sign-off plants release 1.0's logic back as two faults that its bench
  catches;
- the sequencer's arrival history is bounded at 6 words within the ADC
  limits that the specification now states, and the adc_clocks run drives
  those limits with every slot busy and packets back to back; no top ECO
  is needed for it;
- the partition's functional ECO as a script on release 1.0's final
  database (`make eco-corr`): 238 registers and 43 memory pins changed,
  2,081 cells added and 1,703 removed, 0 resized or moved, 4,413 nets
  routed again, 0 router violations, and the ECO netlist proved equal to
  the patched RTL and to its synthesis; its own sign-off configuration
  with a [frozen] table on release 1.0's final DEF and the ECO's bounds;
  the ECO's plan no longer depends on the thread count;
- the scan capture cycle timed in release 1.1's shift mode (scan_en free),
  with a timing ECO of the routed top (15 delay cells;
  runs/capture-cycle.rst), on the partition's ECO views;
- the top's drc with the kit's extra rules: the top's own fill left 1,081
  pairs of fill shapes under the filler space; release 1.1's stream
  removes one shape of each (flow/ddt_chip/fill_space.py), and the drc
  with the extra rules then passed at the top, as it did at the partition;
- the own static-drop run feeds each rail at its own supply pads
  (runs/pad-sources.rst);
- chip mutant 15 caught by the scan configuration run, mutants 10 and 29
  proved equal to the design (runs/mutants-1p1.rst);
- the partition's views, and the top's capture-cycle ECO and stream, are
  made again only when the content of their inputs changes;
- release 1.0 still builds and signs off by its own target: `make signoff-1.0 SIGNOFF_FLAGS=--release THREADS=8` from a fresh clone of 6537076 gave SIGNOFF PASS at both levels with the same final DEFs (runs/release-1.0.rst).

Release 1.2, closed in the working build (runs/release-1.2.rst for the
power changes, runs/mends-1p2.rst, runs/seed-staging-1p2.rst and
runs/state-reads-1p2.rst for the mends and the last layouts,
runs/utilization-1p2.rst, runs/mutants-1p2.rst):

- the power breakdown of release 1.1's partition by group, unit and clock
  tree share, by an own script that reproduces sign-off's power_mw
  (flow/power/breakdown.py, runs/power-1p2.rst);
- release 1.2's RTL as patches in eco/1.2 on a copy of release 1.1's
  sources (`make eco12-src`), with the model and cases unchanged and the
  locked chip bench's own patch (its gating part) applied after them: the
  power changes (01 to 03), and the mends of seed loads at their start
  block (04), record rates after their own pass's update (05), the local
  slot at three engines (06), three assertions that stopped simulations
  on allowed input (07), status words of one block (08), the seed staging
  and window schedule (09: bc_slot names the next pass between passes, a
  seed bank of its own at three engines, a shorter window for loading
  passes), the slot state reads of a window that ends a direct interval
  (10: seed sets committed ahead load on time at two engines beside the
  heaviest windows and full-rate writes), and the first-read assertion at
  a capture reset (11);
- the review of the power changes and of the mends (doc/design_review.rst,
  Release 1.2 power changes and Release 1.2 mends, rows 1 to 13), and the
  interface note and specification brought to what the design does, with
  the seed-load leads (60 cycles, 50 at three engines) at every allowed
  ENGINES;
- release 1.2's unit benches (`make unit-1p2`): the partition rules bench
  at one to three engines (seed loads at the least pass spacing, after a
  partition reset, under configuration writes at the stated rate and
  beside the heaviest windows, the COMMIT lead, record rates, slot
  numbers, resets, test mode, the write rate, writes around a pass start,
  powers after a load, scan order), the chip rules bench (status words,
  seed loads by packet, a set loaded after an array reset, capture resets
  aimed at a pass's first read in both modes), the chip gating bench at
  the pins (stopped engines, a load beside running slots, scan order,
  start blocks over all 24 bits, slip counts, powers after a reload),
  each case seen to fail before its mend or on its mutant; the lock-step
  bench of the power patches against release 1.1, the noise-field bench
  and the engine bench, each with its planted faults;
- the partition's utilization: unloaded tie cells removed, the clock gates
  of each enable joined, the reset and test_mode given trees by location,
  and a core that reaches the die's north, east and west edges; 62.1%
  placed and 63.7% routed (run 67);
- both levels laid out anew from the sources of 2abc8ca: the partition at
  release 1.1's die and pins (run 67), the top with release 1.0's flow,
  release 1.1's shift constraints, release 1.2's functional constraints
  and ten delay cells ahead of its own tree (run 68); a clean clone of
  8956411 laid both out again with the same final DEF and GDS;
- sign-off of both levels in the working build: the partition's whole run
  72 gave SIGNOFF PASS (31 checks, among them frozen with the core
  excepted, drc with the kit's extra rules, lvs, slack, power 38.08 mW
  against a goal of 45.9 mW, ir, gatesim, mutants, coverage and faults),
  and the top's whole run 75 gave SIGNOFF PASS (31 checks, among them
  frozen, crossings, slack, power 184.65 mW against 216.0 mW, gatesim, ir,
  lvs, drc with density, mutants, coverage, levels against run 72's
  report, and goals);
- mutants on the final RTL (runs 59, 69 and 71): the chip 26 of 30 and
  control 19 of 20 with the chip gating bench, 26 and 18 by the chip bench
  alone; the partition 27 of 30 and control 18 of 20 with the extra
  benches, and the same with the chip gating bench alone at the chip's
  pins, 23 and 18 by the chip bench alone; survivors explained in
  runs/mutants-1p2.rst;
- the own scripts on these layouts: model tests, four-state simulation,
  unit benches, floorplan check, scan shift simulation through all eight
  chains and the equivalence of both 1.2 netlists with the 1.2 RTL;
  clock measurements (insertion 4.549 ns, skews 0.226 and 0.556 ns, trunk
  spread 2 ps, the 15 gate enables), flat timing (+0.076 ns setup at the
  slow corner, +0.047 ns hold at the fast), the static drop at each rail's
  own pads with the partitions fed at their TopMetal1 pins (1.781% VDD,
  1.562% VSS in all) and current density (16.1%) on the layouts of runs
  67 and 68;
- GDS streams repeat byte for byte; releases 1.0 and 1.1 still build, their
  final DEFs equal to their records (runs/release-1.2.rst).

Open:

- release 1.2's release run. At a release the mutant bars count the
  design's own bench alone, which catches 26 of 30 at the chip and 23 of
  30 at the partition. The chip bench is locked; with the chip gating
  bench's scan_order, start_bits, slip_count and reload_powers runs taken
  into it, as its engine_stop and load_beside runs were, the partition
  reaches 27 of 30 (run 71). The release run from a clean clone of 8956411
  (run 76) is described under Release. No tag v1.2 is made;
- the chip's drc with the partitions drawn in (signoff/ddt_chip_1p2_drc.toml)
  stays pending with its 'tool:' reason. Run again with sign-off 1.6d on
  the GDS of run 68 (run 73), every rule passed but metal1_pin_Offgrid,
  with 2,048 markers in the kit memory's own GDS inside the partitions;
  the chip's density rules and its whole-run drc with the partitions
  boxed pass;
- weaknesses in doc/design_review.rst: at two engines the staging margin
  beside the heaviest windows and full-rate writes is one cycle on the
  inputs measured, not proved; the configuration write rate rests on
  simulation; status word 0's lost bits are live; and from earlier
  releases the translated noise field's Gold cross-correlation (a limit),
  the direct noise field's saturation at a low DSHIFT, blocks left out
  after an ADC clock restarts, and five north and south pad paths routed
  round the partitions;
- partition mutant 15 is caught by no bench, and 26, 28, 90 and 94 rest on
  arguments (runs/mutants-1p2.rst);
- tests/unit/track (the tracking unit's first unit bench) no longer
  builds, and no make target runs it;
- the scripts that no release 1.2 layout needs stay in the tree outside
  `make signoff` and CI: release 1.1's partition ECO and top timing ECO
  run in `make signoff-1.1` (its release run was made at a1c2a44);
  release 1.2's earlier top, release 1.1's top with a timing ECO
  (`make chip-1p2-on-1p1`, `make chip-1p2-unchanged`), ran at dd54292;
  the partition layout of runs 34 to 38, before release 1.2's own
  partition hooks and patch 09, builds at ec9eb81; and the partition
  inside release 1.0's core, on patches 01 to 09 (runs 42 to 55), builds
  at ec94e66.

ENGINES = 1 would bring the chip to about 111,600 cells, nearest the
specification's estimate, but it serves 16 satellites; two engines are kept
for the 32 satellites and the goal of 32 reports a millisecond
(runs/size-rework.rst).

## Release

Release 1.0 is da4d068 as built and signed off by `make signoff
SIGNOFF_FLAGS=--release THREADS=8` from a fresh clone (the target is now
`make signoff-1.0`), 2 h 16 min in all
(partition 40 min, top 73 min). Both levels gave SIGNOFF PASS, every own
script passed, and the run ended with the hand-off views and their
manifest. runs/release-1.0.rst has the verdict lines, the figures beside
the earlier whole runs, the wall times and the SHA-256 of both GDS files
(partition 9a839255..., chip 7506fe08...). The tag v1.0 marks f96ef43,
the commit that carries that record; its design inputs (all but runs/,
doc/ and this README) equal da4d068's. Where the tag does not travel with
the repository, f96ef43 is the release commit.

Release 1.1 is a1c2a44 as built and signed off by `make signoff
SIGNOFF_FLAGS=--release THREADS=8` (the target is now `make
signoff-1.1`) from a fresh clone, 4 h 17 min in all
(builds and ECOs 52 min, partition 80 min, top 2 h 02 min) on a shared
machine (runs 26 and 27). Both levels gave SIGNOFF PASS, every own script
passed, and the run ended with release 1.1's hand-off views and their
manifest. runs/release-1.1.rst has the verdict lines, the figures, the
wall times and the SHA-256 of both GDS files (partition 913c1648...,
chip 293c0749...). The tag v1.1 marks 2ba04c2, the commit that carries
that record; its design inputs (all but runs/, doc/, this README and
.gitignore) equal a1c2a44's. Where the tag does not travel with the
repository, 2ba04c2 is release 1.1's release commit.

Release 1.2 is not released. Its release run, `make signoff
SIGNOFF_FLAGS=--release` from a clean clone of 8956411 (run 76), laid out
both levels again with the same final DEFs and GDS as the working build.
It first stopped in the scan shift simulation's build when the machine's
disk filled; the same target, started again in the same clone with
`SIGNOFF_FLAGS="--release -j 4" THREADS=4`, went on from there and ended
at the partition's sign-off: SIGNOFF FAIL, 30 checks passed (record
among them, against run 72's figures) and mutants failed, 23 of 30 by the
chip bench alone under the release bar of 85%. The clone stood outside
the folder with the locked limits, so its lock check did not apply, and
the top's release run was not reached (runs/state-reads-1p2.rst). At a release the mutant bars count the design's own bench
alone, which catches 23 of the partition's 30 until the chip bench takes
in the chip gating bench's runs, so no release run can pass as the
repository stands. The working build's whole runs 72 and 75 sign off both
levels, and `make handoff-1p2` wrote the hand-off views from them
(build/handoff, MANIFEST.json with both verdicts).

## Hand-off views

`make handoff-1p2` writes the hand-off views of both levels of release
1.2 to build/handoff (`HANDOFF=DIR` names another folder), and
`make signoff` ends with it; `make handoff-1p1` writes those of release
1.1 (into build/handoff-1.1 from `make signoff-1.1`), and `make handoff`
those of release 1.0.
The views are taken from the final databases that the sign-off runs read, and
nothing is rebuilt. The target fails when a view cannot be made, when a
database differs from the DEF that sign-off read, or when a source has
changed since its sign-off run.

| View | ddt_corr | ddt_chip |
|---|---|---|
| GDS | ddt_corr.gds (final stage, one definition per cell) | ddt_chip.gds, with seal ring and fill |
| LEF abstract | ddt_corr.lef (partition views) | ddt_chip.lef, from the final database |
| Liberty, slow, typical and fast | partition views | one timing model of the functional mode per corner, with the sign-off extraction |
| Netlist | ddt_corr.v, and ddt_corr_pg.v with supplies | ddt_chip.v, and ddt_chip_pg.v with supplies |
| SPEF per corner | final stage | sign-off extraction |
| SDC per mode | func and shift, written from the final database | func and shift, copied from constraints/ (release 1.1 hands off ddt_chip_shift_1p1.sdc as its shift mode, and release 1.2 ddt_chip_func_1p2.sdc and ddt_chip_shift_1p1.sdc) |

build/handoff/MANIFEST.json lists every view with its stage, its sources,
its size, its sha256, the commit and the verdict of each level's sign-off
run. The partition's constraints in constraints/ read the sign-off
command's helper for their port budgets; the hand-off writes them out from
a timing session on the final database instead, so that the budgets stand
as numbers and the files read alone (doc/integration.rst).

## Building and testing

The test command, which CI runs on every landing, is

    make ci

It runs on release 1.2, the delivered release. The model's self-tests and
the four-state simulation run on the 1.2 sources first. Then, side by
side, the function side runs `signoff run --only
lock,design,bench,coverage,mutants` on both 1.2 configurations with
release 1.2's unit benches and release 1.1's bench runs, and the layout
side lays out release 1.2's partition and top at full size through
detailed routing, the final stage and the top's timing ECO. It runs
`signoff run --early` on each level's placed DEF, the floorplan check on
the placed and routed DEFs, sign-off's checks of the routed layouts
(placement, macros, grid, routing, antenna, slack, constrained, sdc,
exceptions, clocks) with the 1.2 configurations, and the equivalence
check of both final netlists with release 1.2's RTL. Release 1.0's
layouts are no longer built in CI. `.ci/run` on a clean clone of
10671bb passed in 50 minutes, pinned to five cores beside two sign-off
runs: function checks exit 0 (the partition's mutants with the partition
rules and chip gating benches, the top's with the chip gating bench) and
layout exit 0. `make pad-table` writes the pad
table of the integration notes.

`make signoff` signs off release 1.2 from a clean checkout. It builds
release 1.0's layouts, whose final DEFs are the starts of both frozen
checks, lays out release 1.2's partition and top anew from the patched
sources (build/eco12/src) into build/ddt_corr_1p2 and build/ddt_chip_1p2,
and runs both sign-off configurations of release 1.2 with the model's
self-tests, the four-state simulation and the unit benches on the 1.2
sources, the scan shift simulation and the floorplan check on the 1.2
layouts, the project's own measurements, the equivalence checks, the
hand-off views and the clock tables (build/handoff, with
clock_tables.rst). `make clock-tables` writes the same tables into
doc/clock_tables.rst, from the built layouts and sign-off runs. `make
signoff-1.1` is release 1.1's own sign-off, with its hand-off views in
build/handoff-1.1, and `make signoff-1.0` release 1.0's, in
build/handoff-1.0. Release 1.2's earlier top, release 1.1's routed top with
a timing ECO for the 1.2 partition, is still built by `make
chip-1p2-on-1p1`, outside sign-off and CI.
`SIGNOFF_FLAGS=--release` holds each to the release bars, and
`THREADS=N` pins the thread count.

The project needs the machine's `signoff` command (the sign-off of record),
the synthesis, layout, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst), OpenROAD-flow-scripts in `$FLOW_HOME`,
the IHP SG13G2 kit in `$PDK_ROOT`, Verilator, Python 3 with NumPy, and GNU
make. `build/` holds every generated file and is not committed.

## Layout of the repository

| Folder | Content |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file, with the package `ddt_pkg` |
| tb/ | the self-checking chip testbench |
| model/ | the Python reference model and stimulus generator |
| tests/cases/ | test cases written by the model, with their generator |
| tests/unit/ | unit benches of the RTL units |
| constraints/ | SDC of each level and mode |
| flow/ | floorplan, power grid, placement and scan scripts of each level, and the floorplan check |
| signoff/ | sign-off configuration and locked limits of each level |
| designs/ | design descriptions of each level |
| doc/ | specification, interface, unit interfaces, budgets, floorplan, review, clock tables, integration notes |
| runs/ | the table of runs and a record of each run that decided something |
| tools/ | everything that names the tools, with their versions |
