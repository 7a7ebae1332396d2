# Weidenbach-DDT differential-delay tracker

The differential-delay tracker is a 32-satellite GPS C/A correlator chip for
range ground stations, in IHP SG13G2 with a 127.875 MHz core clock. It
correlates each satellite's signal as the station receives it with the same
signal relayed through a vehicle's translator, and every millisecond reports
the differential delay and the Doppler of each satellite. The chip top
`ddt_chip` holds the pad ring, two ADC capture front ends, the sequencer, the
packet port and the measurement path; four copies of the hardened correlator
partition `ddt_corr` serve eight satellites each.

![The chip's GDS with seal ring and fill: four partitions around the cross-shaped top region, inside the pad ring](doc/images/ddt_chip_gds.png)

Both levels are signed off: the partition `ddt_corr` and the chip top
`ddt_chip` each pass their whole sign-off run with `--record` (SIGNOFF
PASS, 28 and 30 checks). The top's run takes each partition as a black box
that the partition's own run has cleared. One own floorplan target stays
open: the top region is 48.4% used against 62%. The figures below come
from this pass's rebuild and the whole runs on the files of commits 1ac77cb
(partition) and d19b645 (top) (runs/third-pass.rst), on the RTL of commit
6137efd, at which the RTL is frozen, unless a row says otherwise.

## Targets and results

| Target (specification) | Value | Measured | Source |
|---|---|---|---|
| Core clock, slow corner, 5% OCV, 250 ps setup uncertainty | 7.820 ns | partition +0.340 ns, top +0.061 ns at sign-off; flat +0.060 ns | runs/third-pass.rst |
| Hold, 50 ps uncertainty | >= 0 | partition +0.055 ns fast; top +0.045 ns func and +0.109 ns shift (fast); flat +0.232 ns slow | runs/third-pass.rst |
| Reports with 32 slots busy | at least 32 per ms | 32 per ms (bench run workload) | `signoff run --only bench` |
| Broadcast latency | at most 4 cycles | 3 cycles, held by assertions in every bench run | rtl/ddt_sequencer.sv, rtl/ddt_corr.sv |
| Satellites | 32 | 32 (ENGINES = 2) | runs/size-rework.rst |
| Cells at synthesis (estimate 112,000) | -- | 4 x 43,175 + about 12,000 | runs/routing.rst |
| Utilization, partition | 64% | 61.1% after routing | runs/routing.rst |
| Utilization, top | 62% | 48.4% at placement, 50.7% after routing (listed miss) | `flow/check_floorplan.py` on this pass's DEFs |
| Core / die area (estimate 4.2 / 6.9 mm2) | -- | 10.5 / 15.7 mm2 | doc/chip_floorplan.rst |
| Insertion delay, pad to every flop | at most 5.9 ns | 4.214 ns (slow) | flow/measure, runs/third-pass.rst |
| Skew within a partition / across the core domain | 0.5 / 0.8 ns | 0.157 ns / 0.300 ns | flow/measure, runs/third-pass.rst |
| Trunk arrival at the partition-entry gates | within 150 ps | 0 ps | flow/measure, runs/third-pass.rst |
| Gate enables | one cycle | all 15 within one cycle at both corners | flow/measure, runs/third-pass.rst |
| Static IR drop (1% partition, 2% top, 3% in all) | 3% | sign-off ir passes at both levels; own grid run at an activity of 0.1, pads' own current left out: top 1.312% VDD / 1.734% VSS, partition 0.239% / 0.200%, 1.551% / 1.933% in all | runs/third-pass.rst |
| Current density | DC limits of the technology | 14.9% of the limit at worst (TopMetal2, VDD, top) | flow/measure, runs/third-pass.rst |
| Line and branch coverage | 90% | chip 99.1% / 97.7%; partition 99.1% / 97.9% | `make ci` on a clean clone of a202930 |
| Mutants (all / control) | 26 of 30 / 14 of 20 | chip 26 / 17, by the bench's own runs alone; partition 26 / 15, by the design's own bench alone | runs/third-pass.rst |
| Bench run time, all runs | under 40 s | 39.0 s for the 12 runs in the second whole run of the top, with CI running beside it | runs/third-pass.rst |
| Routing | 0 violations | 0 at both levels; partition drc (with the extra rules) and lvs pass; top lvs and drc (main and density rules) pass | runs/third-pass.rst |

## Status

Closed:

- specification, interface, unit interfaces and review table in doc/;
- the whole RTL at full size, ENGINES = 2, frozen at 6137efd;
- the reference model and its cases, with records compared bit for bit;
- the chip testbench: all 12 runs pass (with the partition tested where it
  stands), among them the scan configuration run; coverage above 90%;
- gate-level runs at both levels from random starts and from all ones;
- the four-state simulation with the slot table empty (tests/xprop) and
  the scan shift simulation through all eight chains (tests/scan);
- synthesis, floorplan, placement, clock tree, routing and GDS of both
  levels, with seal ring and fill at the top; the equivalence of both final
  netlists with the RTL;
- the partition's whole sign-off (SIGNOFF PASS);
- the top's whole sign-off (SIGNOFF PASS), among them the mutant bars
  by the bench's own runs, lvs, drc with the kit's main and density rules,
  levels and the record in runs/signoff.csv; insertion, skews, trunk
  arrival, gate enables and the static drop within their targets.

Open:

- the top region is 48.4% used against 62% (listed miss of the floorplan
  check, signoff/pending);
- the top's drc leaves out the kit's extra rules, as a release does for a
  design of over 10,000 cells; the partition's runs take them;
- weaknesses in doc/design_review.rst, among them two in the scan
  configuration: the pad registers' assertion stops whole packets there,
  and a translated capture soft reset still acts on the sequencer.

ENGINES = 1 would bring the chip to about 111,600 cells, nearest the
specification's estimate, but it serves 16 satellites; two engines are kept
for the 32 satellites and the goal of 32 reports a millisecond
(runs/size-rework.rst).

## Building and testing

The test command, which CI runs on every landing, is

    make ci

It runs the reference model's self-tests and the four-state simulation,
then side by side `signoff run --only lock,design,bench,coverage,mutants`
at both levels, and the layout flow at full size through detailed routing
and the final stage, with `signoff run --early` on each level's placed DEF,
the floorplan check, sign-off's checks of the routed layouts (placement,
macros, grid, routing, antenna, slack, constrained, sdc, exceptions,
clocks) and the equivalence check of both final netlists; a clean clone
of a202930 took 27 minutes. `make signoff`
rebuilds every level to GDS and runs the whole sign-off, the scan shift
simulation and the project's own measurements.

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
| doc/ | specification, interface, unit interfaces, budgets, floorplan, review |
| runs/ | the table of runs and a record of each run that decided something |
| tools/ | everything that names the tools, with their versions |
