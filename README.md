# Weidenbach-DDT differential-delay tracker

The differential-delay tracker is a 32-satellite GPS C/A correlator chip for
range ground stations, in IHP SG13G2 with a 127.875 MHz core clock. It
correlates each satellite's signal as the station receives it with the same
signal relayed through a vehicle's translator, and every millisecond reports
the differential delay and the Doppler of each satellite. The chip top
`ddt_chip` holds the pad ring, two ADC capture front ends, the sequencer, the
packet port and the measurement path; four copies of the hardened correlator
partition `ddt_corr` serve eight satellites each.

LAYOUT_PICTURE

The design is not signed off. FIGURES_SOURCE

## Targets and results

RESULTS_TABLE

## Status

STATUS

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
