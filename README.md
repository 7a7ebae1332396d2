# Weidenbach-DDT differential-delay tracker

The differential-delay tracker is a 32-satellite GPS C/A correlator chip for
range ground stations, in IHP SG13G2 with a 127.875 MHz core clock. It
correlates each satellite's signal as the station receives it with the same
signal relayed through a vehicle's translator, and every millisecond reports
the differential delay and the Doppler of each satellite. The chip top
`ddt_chip` holds the pad ring, two ADC capture front ends, the sequencer, the
packet port and the measurement path; four copies of the hardened correlator
partition `ddt_corr` serve eight satellites each.

![The placed chip: four partitions around the cross-shaped top region, inside the pad ring](doc/images/ddt_chip_placed.png)

The design is not signed off: it has been taken through placement at both
levels, and no level has been routed or run through the whole sign-off.
The figures below come from commit 6860d17 (the flow run recorded in
runs/placement.rst) unless a row says otherwise.

## Targets and results

| Target (specification) | Value | Measured | Source |
|---|---|---|---|
| Core clock, slow corner, 5% OCV, 250 ps setup uncertainty | 7.820 ns | partition +0.354 ns at placement, +0.325 ns after its clock tree; top -1.394 ns at placement (no repair yet) | runs/placement.rst |
| Hold uncertainty | 50 ps | partition +0.27 ns slow, +0.078 ns fast after its tree; top not judged | runs/placement.rst |
| Reports with 32 slots busy | at least 32 per ms | 32 per ms (bench run workload) | `signoff run --only bench` |
| Broadcast latency | at most 4 cycles | 3 cycles, held by assertions in every bench run | rtl/ddt_sequencer.sv, rtl/ddt_corr.sv |
| Satellites | 32 | 32 (ENGINES = 2) | runs/size-rework.rst |
| Cells, chip (estimate 112,000) | -- | 4 x 42,655 + 11,898 at synthesis | runs/size-rework.rst |
| Utilization, partition | 64% | 59.2% at placement | floorplan check |
| Utilization, top | 62% | 49.4% at placement (listed miss) | floorplan check |
| Plain channels | at most 40 um | 39.84 um widest | doc/chip_floorplan.rst |
| Core / die area (estimate 4.2 / 6.9 mm2) | -- | 10.5 / 15.7 mm2 | doc/chip_floorplan.rst |
| Insertion delay, skews, trunk arrival | 5.9 ns; 0.5 / 0.8 ns; 150 ps | not built yet (no trunk) | -- |
| Gate enables | one cycle | not measured yet | -- |
| Static IR drop | 3% (1% partition, 2% top) | not run yet | -- |
| Routing layers | partition Metal1 to Metal5; top to TopMetal1 | set in the flow; not routed yet | flow/*/config.mk |

## Status

Closed:

- specification, interface, unit interfaces and review table in doc/;
- the whole RTL at full size, ENGINES = 2, with the fixes of both review rounds;
- the reference model and its cases, with records compared bit for bit;
- the chip testbench: 8 of its 10 runs pass, and the partition's check
  (workload, tested where it stands) passes;
- synthesis, floorplan and placement of both levels, scan swap and stitching,
  partition views, and the early sign-off and floorplan check in CI.

Open (listed in signoff/pending):

- two reset runs of the testbench fail (random start state, soft array
  reset in traffic): records carry a window offset that the seeds did not
  give, most likely because the seed registers live in the partition store,
  which no reset clears;
- the top misses setup at placement by -1.394 ns (scan_en to the packet-out
  pad registers) and -0.488 ns (translated capture read);
- the top region's utilization is 49.4% against 62%;
- not built yet: clock trunk and trees at the top, routing, GDS, the whole
  sign-off in both modes, coverage, mutants, the scan shift simulation, the
  four-state simulation and flat timing.

ENGINES = 1 would bring the chip to about 111,600 cells, nearest the
specification's estimate, but it serves 16 satellites; two engines are kept
for the 32 satellites and the goal of 32 reports a millisecond
(runs/size-rework.rst).

## Building and testing

The test command, which CI runs on every landing, is

    make ci

It runs the reference model's self-tests, `signoff run --only
lock,design,bench` at both levels, the layout flow at full size as far as it
goes, `signoff run --early` on each level's placed DEF, and the floorplan
check. `make signoff` rebuilds every level and runs the whole sign-off.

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
