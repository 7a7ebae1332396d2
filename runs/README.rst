Runs
====

RTL freeze
----------

The RTL is frozen at the commit that follows a63591b and gives each
assertion helper register an else branch. Commit a63591b let each unit's
assertions start only once the reset has reached its registers, as the
gate-level runs from random starts required, and sign-off's own RTL reader
refused its helper registers (an asynchronous load without an else), so
its rtl and mutants checks could not run. Synthesis gives the same netlists
at both levels as before either change, byte for byte, so the layouts made
from a21ba73 stand for the frozen RTL. An RTL change after the freeze needs
a reason from a report, a review or a failing test, named in its commit.
One such change followed, in ef6a4db: the pad registers' frame-length
assertion counts four core edges to a byte time while test_mode is high,
so that the scan configuration run keeps every assertion on. It touches an
assertion alone; synthesis and the layouts are unchanged (release 1.0).

Table of runs
-------------

One row for every run of a level's flow that was judged, newest last.
Slack figures are at the slow corner (1.08 V, 125 C) with 5% derates; WNS
and TNS are setup, in ns. Area is standard-cell area after the stage,
macros excluded; rows 9 to 16 give sign-off's cell area, which also
leaves the memories out. A dash is a figure that the stage does not give.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - RTL
     - Stage reached
     - Cells
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area (mm2)
     - Record
   * - 1
     - ddt_corr
     - b01b156
     - synthesis
     - 85,379
     - -1.31
     - -56.5
     - --
     - --
     - --
     - 1.46
     - first-synthesis
   * - 2
     - ddt_corr
     - b01b156 at ENGINES = 1
     - synthesis
     - 45,898
     - -1.08
     - -44.2
     - --
     - --
     - --
     - 0.69
     - first-synthesis
   * - 3
     - ddt_chip
     - e377c89 (working tree)
     - synthesis
     - 12,071
     - --
     - --
     - --
     - --
     - --
     - 0.23
     - first-synthesis
   * - 4
     - ddt_corr
     - 868608a
     - synthesis
     - 42,655
     - -0.96
     - --
     - --
     - --
     - --
     - 1.12 with macros
     - size-rework
   * - 5
     - ddt_corr
     - 6860d17
     - placement
     - 49,883
     - +0.354
     - 0
     - -0.41 (before repair)
     - --
     - --
     - 1.07
     - placement
   * - 6
     - ddt_corr
     - cf79f63
     - clock tree
     - --
     - +0.325
     - 0
     - +0.27 slow, +0.078 fast
     - --
     - --
     - --
     - placement
   * - 7
     - ddt_chip
     - cf79f63
     - placement (earlier die)
     - 15,098
     - -0.663
     - -2.79
     - --
     - --
     - --
     - 0.31
     - placement
   * - 8
     - ddt_chip
     - 6860d17
     - placement
     - 14,711
     - -1.394
     - -4.88
     - -0.56 (before tree)
     - --
     - --
     - 0.30
     - placement
   * - 9
     - ddt_corr
     - a21ba73
     - final, GDS, whole sign-off
     - 53,661
     - +0.340
     - 0
     - +0.232 / +0.055 fast
     - 0
     - 0 (router and drc)
     - 1.110
     - routing
   * - 10
     - ddt_chip
     - a21ba73, run 3
     - global route (failed)
     - --
     - --
     - --
     - --
     - 7,318
     - --
     - --
     - routing
   * - 11
     - ddt_chip
     - a21ba73, run 4
     - detailed route
     - --
     - +0.086 (after tree)
     - 0
     - +0.232
     - 0
     - 0 (router)
     - 0.318
     - routing
   * - 12
     - ddt_chip
     - a21ba73, run 7
     - final, GDS, sign-off without drc
     - --
     - +0.318
     - 0
     - -0.080 func, -0.214 shift
     - 0
     - 0 (router); drc not run
     - 0.318
     - routing
   * - 13
     - ddt_chip
     - 6137efd, run 13
     - final, GDS, sign-off without drc
     - 16,177
     - +0.061
     - 0
     - +0.045 fast func, +0.109 fast shift
     - 0
     - 0 (router); drc not run
     - 0.319
     - second-pass
   * - 14
     - ddt_corr
     - 6137efd (layout of a21ba73)
     - whole sign-off, SIGNOFF PASS
     - 53,661
     - +0.340
     - 0
     - +0.055 fast
     - 0
     - 0 (router and drc)
     - 1.110
     - second-pass
   * - 15
     - ddt_corr
     - 6137efd (rebuilt at 1ac77cb)
     - whole sign-off, SIGNOFF PASS
     - 53,661
     - +0.340
     - 0
     - +0.055 fast
     - 0
     - 0 (router and drc)
     - 1.110
     - third-pass
   * - 16
     - ddt_chip
     - 6137efd (rebuilt at d19b645)
     - whole sign-off, SIGNOFF PASS
     - 16,177
     - +0.061
     - 0
     - +0.045 fast func, +0.109 fast shift
     - 0
     - 0 (router); drc: 2048 markers of one rule in the kit's memory layout (tool item)
     - 0.319
     - third-pass
   * - 17
     - ddt_corr
     - 6137efd (new outline, files of 307993f)
     - whole sign-off, SIGNOFF PASS
     - 53,442
     - +0.476
     - 0
     - +0.080
     - 12
     - 0 (router and drc)
     - 1.111
     - outline
   * - 18
     - ddt_chip
     - 6137efd (new outline, files of 563861f)
     - whole sign-off, SIGNOFF PASS
     - 16,301
     - +0.077
     - 0
     - +0.052 fast func, +0.089 fast shift
     - 1
     - 0 (router and drc)
     - 0.322
     - outline
   * - 19
     - ddt_corr
     - ef6a4db (release 1.0, files of da4d068)
     - whole sign-off with --release, SIGNOFF PASS
     - 53,442
     - +0.476
     - 0
     - +0.080
     - 12
     - 0 (router and drc)
     - 1.111
     - release-1.0
   * - 20
     - ddt_chip
     - ef6a4db (release 1.0, files of da4d068)
     - whole sign-off with --release, SIGNOFF PASS
     - 16,301
     - +0.077
     - 0
     - +0.052 fast func, +0.089 fast shift
     - 1
     - 0 (router and drc)
     - 0.322
     - release-1.0
   * - 21
     - ddt_corr
     - release 1.1 patches (ECO scripts of 6d0a044)
     - functional ECO of run 19's final layout; sign-off --only (all but drc, bench, coverage, mutants, faults and the project checks), slack passing
     - 53,442 + 2,085 - 1,701
     - +0.098 (own timing)
     - 0
     - +0.078 (own timing, fast)
     - --
     - 0 (router)
     - --
     - release-1.1
   * - 22
     - ddt_chip
     - release 1.1 patches, on run 21's views
     - capture-cycle timing ECO of run 20's final layout (15 delay cells); sign-off --only (timing, layout, frozen, equiv, crossings)
     - 16,301 + 15
     - +0.077
     - 0
     - +0.052 fast func
     - --
     - 0 (router)
     - 0.322
     - release-1.1
   * - 23
     - ddt_corr
     - release 1.1 patches (ECO scripts as at 6537076)
     - functional ECO of run 19's final layout, current scripts; whole sign-off with --release in the working build: 31 checks passed, goals failed on the first nets_rerouted bound (6,116 counted, 4,850 allowed; the bound is now 6,750)
     - 53,442 + 2,081 - 1,703
     - +0.190
     - 0
     - +0.076
     - --
     - 0 (router and drc)
     - --
     - release-1.1
   * - 24
     - ddt_corr
     - release 1.1 patches, clean clone of bbb7950
     - release run (make signoff SIGNOFF_FLAGS=--release THREADS=8): release 1.0's databases, both ECOs, scan shift simulation and floorplan check passed; the partition's sign-off passed 30 checks and failed frozen (2 removed cells not in the table: the ECO's plan followed the thread count, 2,092 added and 1,705 removed at 8 threads); make stopped before the top
     - 53,442 + 2,092 - 1,705
     - +0.145
     - 0
     - +0.076
     - --
     - 0 (router and drc)
     - --
     - release-1.1
   * - 25
     - ddt_corr
     - release 1.1 patches, clean clone of 8e43116
     - release run started as a spare beside run 26, later set to the lowest priority: builds, both ECOs, scan shift simulation and floorplan check passed, frozen passed; gatesim failed on a time-out (the workload run from all ones had no verdict after 20 minutes, starved of processor time); stopped by hand, before the top
     - 53,442 + 2,081 - 1,703
     - --
     - --
     - --
     - --
     - 0 (drc)
     - --
     - release-1.1
   * - 26
     - ddt_corr
     - release 1.1 patches, clean clone of a1c2a44
     - release run (make signoff SIGNOFF_FLAGS=--release THREADS=8): whole sign-off with --release, SIGNOFF PASS (32 checks, lock among them)
     - 53,442 + 2,081 - 1,703
     - +0.190
     - 0
     - +0.076
     - --
     - 0 (router and drc)
     - --
     - release-1.1
   * - 27
     - ddt_chip
     - release 1.1 patches, clean clone of a1c2a44
     - the same release run: whole sign-off with --release, SIGNOFF PASS (32 checks), then the own measurements, equivalence checks and hand-off views of release 1.1
     - 16,301 + 15
     - +0.077
     - 0
     - +0.052 fast func, +0.089 fast shift
     - --
     - 0 (router and drc)
     - 0.322
     - release-1.1
   * - 28
     - ddt_corr
     - release 1.2 patches 01 and 02, working tree after e7c8797
     - first layout of release 1.2, release 1.1's synthesis settings: 2,068 enable gates, an inverter tree of 5,883 cells, the pin placer's own pins; sign-off's power check alone (--only power) read 46.176 mW; with release 1.1's pins, 65.7% routed utilization and +0.066 / +0.025 ns setup / hold at the layout's own timing
     - 43,970
     - +0.066
     - 0
     - +0.025
     - --
     - 0 (router)
     - --
     - power-1p2
   * - 29
     - ddt_corr
     - release 1.2 patches 01 and 02, f9352ee to d73a204
     - release 1.2's layout: up to 32 registers behind a gate (1,278 gates), a tree of 1,782 buffers, release 1.1's pins; 63.4% routed utilization; the same DEF at 4 and 8 threads
     - 43,245
     - +0.546
     - 0
     - +0.055
     - --
     - 0 (router)
     - 1.106
     - release-1.2
   * - 30
     - ddt_corr
     - release 1.2 patches 01 and 02, d73a204 (working build)
     - whole sign-off without --release: 31 checks passed, record failed (no row yet); power 41.076 mW (goal 45.9), frozen on release 1.1's pins and outline, faults 2/2, mutants 26/15
     - 52,792
     - +0.560
     - 0
     - +0.053
     - --
     - 0 (router and drc)
     - 1.106
     - release-1.2
   * - 31
     - ddt_corr
     - release 1.2, 3e2a127 (working build)
     - ``--record --only`` on the checks that give the recorded figures (lock, design, bench, size, placement, routing, slack, constrained, exceptions, sdc, power): 14 figures written to runs/signoff.csv; power 41.0765 mW again
     - 52,792
     - +0.560
     - 0
     - +0.053
     - --
     - 0 (router)
     - 1.106
     - release-1.2
   * - 32
     - ddt_chip
     - release 1.2, 3e2a127 (working build)
     - whole sign-off without --release, on the 1.2 partition's views and report: 30 checks passed (power 196.46 mW with each partition at its own run's 41.08 mW, goals, drc with density, lvs, mutants 26/17, gatesim, ir, record); failed frozen (start equal to the final layout, pending with a 'tool:' reason) and levels (run 30's report FAIL for its missing record row)
     - 16,301 + 15 (release 1.1's top)
     - +0.077
     - 0
     - +0.052 fast func, +0.087 fast shift
     - --
     - 0 (router and drc)
     - 0.322
     - release-1.2
   * - 33
     - ddt_chip
     - release 1.2, 3e2a127 (working build)
     - ``--record --only`` on the same checks: 15 figures written to runs/signoff.csv; power 196.459 mW (goal 216.0), each partition counted with its own run's 41.08 mW
     - 16,301 + 15 (release 1.1's top)
     - +0.077
     - 0
     - +0.052 fast func
     - --
     - 0 (router)
     - 0.322
     - release-1.2
   * - 34
     - ddt_corr
     - release 1.2 mended, patches 01 to 08, layout inputs of 4a2636f (working build)
     - ``--record --only`` on the checks that give the recorded figures (bench, placement, exceptions, slack, power, size, constrained, routing): 14 figures; power 43.76 mW (goal 45.9)
     - 54,943
     - +0.275
     - 0
     - +0.038
     - --
     - 0 (router)
     - 1.164
     - mends-1p2
   * - 35
     - ddt_corr
     - the same
     - whole sign-off without --release: 30 checks passed (frozen on release 1.0's pins and outline, electrical with the scan-input buffers, gatesim 22/22, drc with the kit's extra rules, lvs, power, ir, faults 2/2, goals, record 16/16); failed mutants, 25 of 30 by the locked chip bench (control 18 of 20)
     - 54,943
     - +0.275
     - 0
     - +0.038
     - --
     - 0 (router and drc)
     - 1.164
     - mends-1p2
   * - 36
     - ddt_chip
     - the same
     - ``--record --only`` on the same checks: 15 figures; power 207.02 mW (goal 216.0), each partition counted with run 35's 43.76 mW
     - 16,023
     - +0.198
     - 0
     - +0.054 fast func
     - --
     - 0 (router)
     - 0.318
     - mends-1p2
   * - 37
     - ddt_chip
     - the same
     - whole sign-off without --release, on run 35's report: 29 checks passed (frozen on release 1.0's ports, pins and outline, slack, crossings, power, gatesim 24/24, ir, lvs 26/26, drc with density, goals, record 17/17); failed mutants, 25 of 30 (control 15 of 20), and levels (run 35 FAIL)
     - 16,023
     - +0.198
     - 0
     - +0.054 fast func, +0.066 slow shift
     - --
     - 0 (router and drc)
     - 0.318
     - mends-1p2
   * - 38
     - ddt_corr
     - the same, with the partition rules bench as an extra bench (02b8175's configuration)
     - whole sign-off without --release into a folder of its own: 26 checks had passed (drc with the kit's extra rules, lvs, slack, power, ir among them) when the session ended with gatesim, mutants, faults and record still running; no verdict. The mutants check with the extra bench passed alone: 28 of 30, control 19 of 20
     - 54,943
     - +0.275
     - 0
     - +0.038
     - --
     - 0 (router and drc)
     - 1.164
     - mends-1p2
   * - 39
     - ddt_corr
     - release 1.2 (ec9eb81's sources)
     - whole flow from synthesis and the flow's own timing, with the unloaded tie cells of the clock gates' test enables removed: 63.6% placed, 65.6% routed
     - 54,130
     - +0.322
     - 0
     - +0.068
     - --
     - 0 (router)
     - 1.154
     - utilization-1p2
   * - 40
     - ddt_corr
     - the same
     - whole flow from synthesis and the flow's own timing, with one clock gate to an enable and trees by location for the reset and test_mode: 61.9% placed, 63.6% routed; not signed off
     - 51,943
     - +0.346
     - 0
     - +0.051
     - --
     - 0 (router)
     - 1.110
     - utilization-1p2
   * - 41
     - ddt_corr
     - the same
     - sign-off of run 40's layout with CI's routed checks and then electrical, each --only into a folder of its own: 11 checks passed (placement, macros, grid, routing, antenna, slack, constrained, sdc, exceptions, clocks, electrical); not signed off
     - 51,943
     - +0.441
     - 0
     - +0.050
     - --
     - 0 (router)
     - 1.110
     - utilization-1p2
   * - 42
     - ddt_corr
     - release 1.2 with patch 09 (d4ef5f7)
     - whole flow from synthesis with release 1.2's partition hooks (tie removal, joined clock gates, reset and test_mode trees) and views: 62.5% placed, 64.0% routed
     - 44,965
     - +0.384 (flow)
     - 0
     - --
     - --
     - 0 (router)
     - 1.118
     - seed-staging-1p2
   * - 43
     - ddt_chip
     - the same
     - whole flow on run 42's views, timing ECO: round 1 added one delay cell (shift hold -0.017 ns at pkt_in_data[0]), round 2 found nothing short of 0.05 ns; stream with seal ring and fill: 59.3% placed, 61.6% routed (band)
     - 12,085
     - --
     - --
     - --
     - --
     - 0 (router)
     - --
     - seed-staging-1p2
   * - 44
     - ddt_corr
     - the same
     - whole sign-off of run 42 without --record: every check up to goals passed (drc, lvs, slack, power, ir, gatesim, mutants, coverage among them); the run was stopped by mistake during faults, so faults, record and levels have no verdict
     - 44,965
     - --
     - --
     - --
     - --
     - --
     - --
     - seed-staging-1p2
   * - 45
     - ddt_corr
     - 092167e's sources
     - --only mutants with the extra benches of 881990e: PASS, 26 of 30, control 18 of 20; survivors 15, 26, 28, 34 and control 90, 94
     - --
     - --
     - --
     - --
     - --
     - --
     - --
     - mutants-1p2
   * - 46
     - ddt_chip
     - the same
     - --only mutants with the chip gating bench's engine_stop runs: PASS, 26 of 30, control 15 of 20; survivors 11, 24, 28, 30 and control 94, 99, 103, 107, 109
     - --
     - --
     - --
     - --
     - --
     - --
     - --
     - mutants-1p2
   * - 49
     - ddt_chip
     - the same sources
     - --only mutants with the load_beside run added: PASS, 26 of 30, control 20 of 20; survivors 11, 28 and 30 proved equal to the design, 24 argued
     - --
     - --
     - --
     - --
     - --
     - --
     - --
     - mutants-1p2
   * - 50
     - ddt_corr
     - the same sources
     - --only mutants with the load_powers and scan_age runs added: PASS, 27 of 30, control 18 of 20; survivors 15, 26, 28 and control 90, 94
     - --
     - --
     - --
     - --
     - --
     - --
     - --
     - mutants-1p2
   * - 47
     - ddt_corr
     - run 42's layout (d4ef5f7)
     - whole sign-off with --record: 30 checks passed, among them drc, lvs, slack, power (37.69 mW), ir, gatesim, mutants and coverage; faults failed because the noise-field fault no longer applied under patch 09 (its build failed, no catch), mended in 5093916; figures written to runs/signoff.csv
     - 44,962
     - +0.368
     - 0
     - +0.043
     - --
     - 0 (router and drc)
     - 1.118
     - seed-staging-1p2
   * - 48
     - ddt_chip
     - run 43's layout (d4ef5f7)
     - whole sign-off with --record, stopped after corners when the own clock measurement found a core-domain skew of 0.965 ns; every check that had run passed
     - 12,085
     - --
     - --
     - --
     - --
     - --
     - --
     - seed-staging-1p2
   * - 51
     - ddt_chip
     - run 43's GDS
     - drc with the partitions drawn in (the 'tool:' row, signoff/ddt_chip_1p2_drc.toml): both decks ran to the end in 52 min; every rule passed but metal1_pin_Offgrid, 2,048 markers in the kit memory's own GDS
     - --
     - --
     - --
     - --
     - --
     - 2,048 (tool row)
     - --
     - seed-staging-1p2
   * - 53
     - ddt_chip
     - 3633cea (partition of run 42)
     - whole flow with ten delay cells ahead of the top's tap and region gates, timing ECO: round 1 fixed a shift hold miss and a setup miss of 6 ps, round 2 nothing short of 0.05 ns; 59.3% placed, 61.6% routed (band); core-domain skew 0.659 ns, insertion 4.751 ns (own measurement)
     - 12,085
     - +0.091
     - 0
     - +0.065
     - --
     - 0 (router)
     - --
     - seed-staging-1p2
   * - 52
     - ddt_corr
     - run 42's layout, with 5093916's fault patch
     - whole sign-off: SIGNOFF PASS, 32 checks (faults 2 of 2, record 16 of 16 against run 47's figures, mutants 27 of 30 and control 18 of 20 with the extra benches, 23 of 30 by the chip bench alone)
     - 44,962
     - +0.368
     - 0
     - +0.043
     - --
     - 0 (router and drc)
     - 1.118
     - seed-staging-1p2
   * - 54
     - ddt_chip
     - run 53's layout (3633cea)
     - whole sign-off with --record: 30 checks passed (frozen, crossings, slack, power 182.85 mW, gatesim, ir, lvs, drc, mutants 26 of 30 and control 20 of 20, coverage, goals); levels failed, reading run 47's failed partition report; figures written to runs/signoff.csv
     - 12,054
     - +0.091
     - 0
     - +0.065
     - --
     - 0 (router and drc)
     - 0.321
     - seed-staging-1p2
   * - 55
     - ddt_chip
     - the same
     - levels alone, with run 52's passing partition report in the folder that levels reads: PASS
     - --
     - --
     - --
     - --
     - --
     - --
     - --
     - seed-staging-1p2
   * - 56
     - ddt_corr
     - patches 01 to 11, release 1.0's core
     - whole flow with release 1.0's core: 62.5% placed, 64.2% routed, over the 64% target
     - 44,965
     - --
     - --
     - --
     - --
     - 0 (router)
     - 1.125
     - state-reads-1p2
   * - 57
     - ddt_chip
     - the same, partition of run 56
     - whole flow and timing ECO on run 56's views; superseded by run 68
     - --
     - --
     - --
     - --
     - --
     - 0 (router)
     - --
     - state-reads-1p2
   * - 58
     - ddt_corr
     - patches 01 to 11
     - mutants alone, extra benches the chip bench's loop_length run and the partition rules bench: all 27 of 30, control 18 of 20 (chip bench alone 23 and 18)
     - --
     - --
     - --
     - --
     - --
     - --
     - --
     - mutants-1p2
   * - 59
     - ddt_chip
     - patches 01 to 11
     - mutants alone with the chip gating bench: all 26 of 30, control 19 of 20 (chip bench alone 26 and 18)
     - --
     - --
     - --
     - --
     - --
     - --
     - --
     - mutants-1p2
   * - 60
     - ddt_corr
     - the same
     - trial: tree of sg13g2_buf_4 alone; 65.0% routed, 587 + 853 hold buffers
     - --
     - --
     - --
     - --
     - --
     - --
     - --
     - state-reads-1p2
   * - 61
     - ddt_corr
     - the same
     - trial: tree of sg13g2_buf_2 and buf_4; 64.9% routed, 677 + 1,135 hold buffers
     - --
     - --
     - --
     - --
     - --
     - --
     - --
     - state-reads-1p2
   * - 62
     - ddt_corr
     - the same
     - trial: tree skew bound 0.26 ns; 64.2% routed
     - --
     - --
     - --
     - --
     - --
     - --
     - --
     - state-reads-1p2
   * - 63
     - ddt_corr
     - the same
     - trial: core equal to the die; 12 pin nets touched other metal, extraction stopped
     - --
     - --
     - --
     - --
     - --
     - --
     - --
     - state-reads-1p2
   * - 64
     - ddt_corr
     - the same
     - trial: placement density 0.68; 64.3% routed
     - --
     - --
     - --
     - --
     - --
     - --
     - --
     - state-reads-1p2
   * - 65
     - ddt_corr
     - the same
     - trial: hold margin 0.06 ns; 64.3% routed
     - --
     - --
     - --
     - --
     - --
     - --
     - --
     - state-reads-1p2
   * - 66
     - ddt_corr
     - the same
     - trial: core to the die's north, east and west edges; 63.7% routed
     - --
     - --
     - --
     - --
     - --
     - --
     - --
     - state-reads-1p2
   * - 67
     - ddt_corr
     - 2abc8ca's sources
     - whole flow with run 66's core: 62.1% placed, 63.7% routed; views +0.37 ns setup (slow), +0.05 ns hold (fast)
     - 44,965
     - +0.37
     - 0
     - +0.05
     - --
     - 0 (router)
     - 1.124
     - state-reads-1p2
   * - 68
     - ddt_chip
     - 2abc8ca's sources (partition of run 67)
     - whole flow, timing ECO: round 1 added one delay cell, round 2 nothing short of 0.05 ns; 59.2% placed, 61.5% routed (band)
     - --
     - --
     - --
     - --
     - --
     - 0 (router)
     - --
     - state-reads-1p2
   * - 69
     - ddt_corr
     - the same
     - mutants alone with the chip gating bench's four new cases as an extra bench: all 27 of 30, control 18 of 20 (chip bench alone 23 and 18)
     - --
     - --
     - --
     - --
     - --
     - --
     - --
     - mutants-1p2
   * - 70
     - ddt_corr
     - run 67's layout
     - whole sign-off, stopped after frozen failed on the core alone (the configuration still kept the whole outline)
     - --
     - --
     - --
     - --
     - --
     - --
     - --
     - state-reads-1p2
   * - 71
     - ddt_corr
     - the same
     - mutants alone with the chip gating bench as the only added extra bench: all 27 of 30, control 18 of 20
     - --
     - --
     - --
     - --
     - --
     - --
     - --
     - mutants-1p2
   * - 72
     - ddt_corr
     - run 67's layout (385ddf6's configuration)
     - whole sign-off with --record: SIGNOFF PASS, 31 checks (frozen with the core excepted, drc, lvs, slack, power 38.08 mW, ir, gatesim, mutants 27 of 30 and 18 of 20, coverage, faults); figures written to runs/signoff.csv
     - 44,965
     - +0.424
     - 0
     - +0.044
     - --
     - 0 (router and drc)
     - 1.124
     - state-reads-1p2
   * - 73
     - ddt_chip
     - run 68's GDS
     - drc with the partitions drawn in (the 'tool:' row, signoff/ddt_chip_1p2_drc.toml): 63 min, 3 of 4 items passed; every rule but metal1_pin_Offgrid passed, 2,048 markers in the kit memory's own GDS
     - --
     - --
     - --
     - --
     - --
     - 2,048 (tool row)
     - --
     - state-reads-1p2
   * - 74
     - ddt_chip
     - run 68's layout
     - whole sign-off with --record, stopped in mutants when the disk filled (27 checks passed before)
     - --
     - --
     - --
     - --
     - --
     - --
     - --
     - state-reads-1p2
   * - 75
     - ddt_chip
     - run 68's layout
     - whole sign-off with --record: SIGNOFF PASS, 31 checks (frozen, crossings, slack, power 184.65 mW, gatesim, ir, lvs, drc with density, mutants 26 of 30 and 19 of 20, coverage, levels against run 72, goals); figures written to runs/signoff.csv
     - 12,037
     - +0.076
     - 0
     - +0.064
     - --
     - 0 (router and drc)
     - 0.320
     - state-reads-1p2
   * - 76
     - both
     - a clean clone of 8956411
     - release run, ``make signoff SIGNOFF_FLAGS=--release``: both layouts again, DEF and GDS equal to runs 67 and 68; the first attempt stopped at the scan shift simulation's build on a full disk (37 min), the same target started again in the same clone with ``SIGNOFF_FLAGS="--release -j 4" THREADS=4`` (87 min): partition SIGNOFF FAIL, 30 passed (record 16 of 16 against run 72), mutants 23 of 30 by the chip bench alone under the release bar of 85%; lock not applicable in the clone; the top's run not reached
     - 44,965
     - +0.424
     - 0
     - +0.044
     - --
     - 0 (router and drc)
     - 1.124
     - state-reads-1p2
