# Weidenbach-DDT differential-delay tracker

The differential-delay tracker is a 32-satellite GPS C/A correlator chip for
range ground stations, in IHP SG13G2 with a 127.875 MHz core clock. It
correlates each satellite's signal as the station receives it with the same
signal relayed through a vehicle's translator, and every millisecond reports
the differential delay and the Doppler of each satellite. The chip top
`ddt_chip` holds the pad ring, two ADC capture front ends, the sequencer, the
packet port and the measurement path; four copies of the hardened correlator
partition `ddt_corr` serve eight satellites each.

![The chip's GDS with seal ring and fill: four partitions on either side of the band, inside the pad ring](doc/images/ddt_chip_gds.png)

Both levels are signed off on the outline that the specification's
utilization gives (runs/outline.rst): the partition `ddt_corr` passes its
whole sign-off run with `--record` (SIGNOFF PASS, 29 checks, files of
307993f, layout unchanged at 380439b), and the chip top `ddt_chip` passes
its whole run with `--record` (SIGNOFF PASS, 30 checks, files of 563861f). Both
die-area goals of the locked limits are met: the partition's die is
2,199,352 um2 (at most 2,200,000) and the chip's 15,082,956 um2 (at most
15,100,000). The top's run takes each partition as a black box that the
partition's own run has cleared. Release 1.0 is not made yet: its run from
a clean checkout with `--release` is still to be run (see Release). The
RTL is frozen at 6137efd. Figures below come from those whole runs and the
project's own measurements on their layouts, unless a row says otherwise.

## Targets and results

| Target (specification) | Value | Measured | Source |
|---|---|---|---|
| Core clock, slow corner, 5% OCV, 250 ps setup uncertainty | 7.820 ns | partition +0.476 ns, top +0.077 ns at sign-off; flat +0.077 ns (slow), +2.515 ns (fast) | runs/outline.rst |
| Hold, 50 ps uncertainty | >= 0 | partition +0.080 ns; top +0.052 ns (func) and +0.089 ns (shift) at the fast corner; flat +0.194 ns (slow), +0.052 ns (fast) | runs/outline.rst |
| Reports with 32 slots busy | at least 32 per ms | 32 per ms (bench run workload) | `signoff run --only bench` |
| Broadcast latency | at most 4 cycles | 3 cycles, held by assertions in every bench run | rtl/ddt_sequencer.sv, rtl/ddt_corr.sv |
| Satellites | 32 | 32 (ENGINES = 2) | runs/size-rework.rst |
| Cells at synthesis (estimate 112,000) | -- | 4 x 43,172 + 11,858 | runs/outline.rst |
| Utilization, partition | 64% | 62.0% at placement, 63.6% after routing | floorplan check, runs/outline.rst |
| Utilization, top | 62% | 58.7% at placement, 61.7% after routing (band) | floorplan check, runs/outline.rst |
| Plain channels | at most 40 um | centre 20.16, west 29.76, east 10.08, north and south 11.34 um | floorplan check |
| Core / die area (estimate 4.2 / 6.9 mm2) | -- | 10.0 / 15.1 mm2 | doc/chip_floorplan.rst |
| Insertion delay, pad to every flop | at most 5.9 ns | 4.088 ns (slow) | flow/measure, runs/outline.rst |
| Skew within a partition / across the core domain | 0.5 / 0.8 ns | 0.161 ns / 0.229 ns (slow) | flow/measure, runs/outline.rst |
| Trunk arrival at the partition-entry gates | within 150 ps | 4 ps (slow), 3 ps (fast) | flow/measure, doc/clock_tables.rst |
| Gate enables | one cycle | all 15 within one cycle at both corners | flow/measure, doc/clock_tables.rst |
| Static IR drop (1% partition, 2% top, 3% in all) | 3% | sign-off ir passes at both levels; own grid run at an activity of 0.1: top 1.305% VDD / 1.161% VSS, partition 0.182% / 0.195%, 1.487% / 1.356% in all | runs/outline.rst |
| Current density | DC limits of the technology | 15.5% of the limit at worst (TopMetal2, VDD, top) | flow/measure, runs/outline.rst |
| Line and branch coverage | 90% | chip 99.2% / 98.0%; partition 99.1% / 97.9% | whole runs |
| Mutants (all / control) | 26 of 30 / 14 of 20 | chip 26 / 17, by the bench's own runs; partition 26 / 15 | whole runs |
| Bench run time, all runs | under 40 s | 22.4 s for the 12 runs (top's whole run) | whole runs |
| Routing | 0 violations | 0 at both levels; partition drc (with the kit's extra rules) and lvs pass; top lvs and drc pass | runs/outline.rst |
| Power on the workload (typical corner) | -- | 248.2 mW for the chip, 54.0 mW a partition | whole runs |

## Status

Closed:

- specification, interface, unit interfaces and review table in doc/, with
  the review of the floorplan change;
- the whole RTL at full size, ENGINES = 2, frozen at 6137efd;
- the reference model and its cases, with records compared bit for bit;
- the chip testbench: all 12 runs pass (with the partition tested where it
  stands); the scan configuration run checks whole packets and the soft
  resets of that configuration; coverage above 90%;
- gate-level runs at both levels from random starts and from all ones;
- the four-state simulation with the slot table empty (tests/xprop) and
  the scan shift simulation through all eight chains (tests/scan);
- synthesis, floorplan, placement, clock tree, routing, the timing ECO and
  GDS of both levels on the new outline, with seal ring and fill at the
  top and one definition of each cell in the chip's GDS; the equivalence
  of both final netlists with the RTL;
- the whole sign-off of both levels with `--record`, among them the
  die-area goals, lvs and drc, levels and the record in runs/signoff.csv;
  insertion, skews, trunk arrival, gate enables, flat timing and the
  static drop within their targets;
- hand-off views from one make target (`make handoff`), the clock tables
  (doc/clock_tables.rst) and the integration notes (doc/integration.rst).

Open:

- release 1.0: `make signoff SIGNOFF_FLAGS=--release` from a clean
  checkout has not been run on this outline (about three and a half
  hours), so no release is recorded or tagged;
- the top's drc leaves out the kit's extra rules, as a release does for a
  design of over 10,000 cells; the partition's runs take them;
- the partition's own GDS keeps the flow's merge, in which the leaf cells
  that its two memory types share hold their shapes twice (drc and lvs of
  the partition pass); the chip's GDS takes those cells from the kit;
- weaknesses in doc/design_review.rst: the translated noise field
  saturates on strong satellites, the frequency loop's cross product
  changes sign at data-bit edges, the sequencer's 16-word arrival history,
  the scan configuration's packet-out assertion (turned off by the bench
  from byte 12 of each packet there), and five north and south pad paths
  routed round the partitions.

ENGINES = 1 would bring the chip to about 111,600 cells, nearest the
specification's estimate, but it serves 16 satellites; two engines are kept
for the 32 satellites and the goal of 32 reports a millisecond
(runs/size-rework.rst).

## Release

No release is made yet. Release 1.0 will be the commit on which `make
signoff SIGNOFF_FLAGS=--release` from a clean checkout gives SIGNOFF PASS
at both levels with every own script passing; it will be tagged v1.0 and
recorded in runs/.

## Hand-off views

`make handoff` writes the hand-off views of both levels to build/handoff
(`HANDOFF=DIR` names another folder), and `make signoff` ends with it. The
views are taken from the final databases that the sign-off runs read, and
nothing is rebuilt. The target fails when a view cannot be made, when a
database differs from the DEF that sign-off read, or when a source has
changed since its sign-off run.

| View | ddt_corr | ddt_chip |
|---|---|---|
| GDS | ddt_corr.gds (final stage) | ddt_chip.gds, with seal ring and fill |
| LEF abstract | ddt_corr.lef (partition views) | ddt_chip.lef, from the final database |
| Liberty, slow, typical and fast | partition views | one timing model of the functional mode per corner, with the sign-off extraction |
| Netlist | ddt_corr.v, and ddt_corr_pg.v with supplies | ddt_chip.v, and ddt_chip_pg.v with supplies |
| SPEF per corner | final stage | sign-off extraction |
| SDC per mode | func and shift | func and shift |

build/handoff/MANIFEST.json lists every view with its stage, its sources,
its size, its sha256, the commit and the verdict of each level's sign-off
run. The partition's SDC files read the sign-off command's helper for their
port budgets, so they need that command wherever they are read.

## Building and testing

The test command, which CI runs on every landing, is

    make ci

It runs the reference model's self-tests and the four-state simulation,
then side by side `signoff run --only lock,design,bench,coverage,mutants`
at both levels, and the layout flow at full size through detailed routing,
the final stage and the top's timing ECO, with `signoff run --early` on
each level's placed DEF, the floorplan check on the placed and routed
DEFs, sign-off's checks of the routed layouts (placement, macros, grid,
routing, antenna, slack, constrained, sdc, exceptions, clocks) and the
equivalence check of both final netlists; a clean clone of 563861f took
21 minutes and failed only on the chip's equivalence check, whose cause
(bond pads in the ECO's netlist) 380439b removed; the equivalence of both
levels then passed on that clone. `make signoff` rebuilds every level to GDS from a
clean checkout and runs the whole sign-off, the scan shift simulation, the
floorplan check, the project's own measurements and the hand-off views;
`make signoff SIGNOFF_FLAGS=--release` holds it to the release bars.
`make clock-tables` writes doc/clock_tables.rst from the final layouts and
a whole run's extraction, and `make pad-table` the pad table of the
integration notes.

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
