# Weidenbach-DDT differential-delay tracker

The differential-delay tracker is a 32-satellite GPS C/A correlator chip for
range ground stations, in IHP SG13G2 with a 127.875 MHz core clock. It
correlates each satellite's signal as the station receives it with the same
signal relayed through a vehicle's translator, and every millisecond reports
the differential delay and the Doppler of each satellite. The chip top
`ddt_chip` holds the pad ring, two ADC capture front ends, the sequencer, the
packet port and the measurement path; four copies of the hardened correlator
partition `ddt_corr` serve eight satellites each.

![The routed chip: four partitions around the cross-shaped top region, inside the pad ring](doc/images/ddt_chip_routed.png)

The design is not signed off. Both levels have been routed and streamed to
GDS, the partition has been through the whole sign-off, and the top through
all of it but drc; the misses are listed in signoff/pending. The figures
below come from the layouts of the RTL of commit a21ba73 (runs/routing.rst)
unless a row says otherwise.

## Targets and results

| Target (specification) | Value | Measured | Source |
|---|---|---|---|
| Core clock, slow corner, 5% OCV, 250 ps setup uncertainty | 7.820 ns | partition +0.340 ns, top +0.318 ns at sign-off; flat +0.287 ns | runs/routing.rst |
| Hold, 50 ps uncertainty | >= 0 | partition +0.232 ns slow, +0.055 ns fast; top -0.080 ns (one endpoint, func) and -0.214 ns (one endpoint, shift), listed misses | runs/routing.rst |
| Reports with 32 slots busy | at least 32 per ms | 32 per ms (bench run workload) | `signoff run --only bench` |
| Broadcast latency | at most 4 cycles | 3 cycles, held by assertions in every bench run | rtl/ddt_sequencer.sv, rtl/ddt_corr.sv |
| Satellites | 32 | 32 (ENGINES = 2) | runs/size-rework.rst |
| Cells at synthesis (estimate 112,000) | -- | 4 x 43,175 + about 12,000 | runs/routing.rst |
| Utilization, partition | 64% | 61.1% after routing | runs/routing.rst |
| Utilization, top | 62% | 50.6% after routing (listed miss) | runs/routing.rst |
| Core / die area (estimate 4.2 / 6.9 mm2) | -- | 10.5 / 15.7 mm2 | doc/chip_floorplan.rst |
| Insertion delay, pad to every flop | at most 5.9 ns | 4.250 ns (slow) | flow/measure, runs/routing.rst |
| Skew within a partition / across the core domain | 0.5 / 0.8 ns | 0.157 ns / 0.938 ns (missed: the packet-out divider's flop is early) | flow/measure, runs/routing.rst |
| Trunk arrival at the partition-entry gates | within 150 ps | 3 ps | flow/measure, runs/routing.rst |
| Gate enables | one cycle | all 15 within one cycle at both corners | flow/measure, runs/routing.rst |
| Static IR drop (1% partition, 2% top, 3% in all) | 3% | sign-off ir passes at both levels (partition 0.032%); own grid run at an activity of 0.1: top 2.71%, partition 0.24%, 2.95% in all | runs/routing.rst |
| Current density | DC limits of the technology | 29.5% of the limit at worst | flow/measure |
| Line and branch coverage | 90% | chip 98.96% / 97.04%; partition 99.10% / 97.86% | `make ci` on a clean clone of 55036d3 |
| Mutants (all / control) | 26 of 30 / 14 of 20 | chip 23 / 15 (all missed); partition 26 / 15 | `make ci` on a clean clone of 55036d3 |
| Bench run time, all runs | under 40 s | 42 s in that CI run, on a loaded machine (40 s unloaded) | `make ci` on a clean clone of 55036d3 |
| Routing | 0 violations | 0 at both levels; partition drc and lvs pass; top drc not run | runs/routing.rst |

## Status

Closed:

- specification, interface, unit interfaces and review table in doc/;
- the whole RTL at full size, ENGINES = 2, with the fixes of both review rounds;
- the reference model and its cases, with records compared bit for bit;
- the chip testbench: all 10 runs pass (with the partition tested where it
  stands), with an extra run for longer lag intervals; coverage above 90%;
- the four-state simulation with the slot table empty (tests/xprop) and
  the scan shift simulation through all eight chains (tests/scan);
- synthesis, floorplan, placement, clock tree, routing and GDS of both
  levels; the partition's views written from its routed database, one corner
  a session; the equivalence of both final netlists with the RTL;
- the partition's whole sign-off but gatesim and the record.

Open (listed in signoff/pending):

- the top misses hold at two endpoints (pkt_out_data[5] in the functional
  mode, a capture input register's scan input in shift mode); the hold ECO
  (make chip-eco) mends both, and sign-off's slack check passed on its DEF,
  but it is not yet the input of sign-off and the GDS;
- chip mutants: 23 of 30 caught against 26;
- gate-level runs fail at both levels: a reset that comes out of a
  register can start at 0 in a two-state simulation and never fall, and
  the packet-out gap assertion reads the pad registers' random start; the
  RTL bench fails the same way from most random seeds of the idle run;
- the top: crossings (a lockup latch behind two synchronizers' first
  stages), equiv and rtl (the partitions' scan inputs come from lockup
  latches in the layout), lvs at the east pad row, drc not run and the fill
  of the lower layers not in, utilization 50.6% against 62%;
- core-domain skew 0.938 ns against 0.8 ns, and the top's own static drop
  over its 2% share in the project's own grid run;
- the bench's runs take 40 to 42 s together, at or over the 40 s aim;
- no whole run with `--record` yet; RTL freeze not declared.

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
took 27 minutes. `make signoff`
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
